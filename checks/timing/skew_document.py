#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

CHECK = "SKEW SCHEDULE DOCUMENT"
TOLERANCE = 0.1
LARGEST = 1.0
CORNERS = ("slow", "fast")
CORNER_TITLES = {"slow": "slow (1.08 V, 125 C)", "fast": "fast (1.32 V, -40 C)"}


class Failure(Exception):
    pass


def pairs(values, option):
    found = {}
    for value in values:
        name, separator, text = value.partition("=")
        if not separator or not name:
            raise Failure(f"{option} takes LEVEL=VALUE, not {value}")
        found[name] = text
    return found


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing: make check-skew-schedule writes it")
    with open(path, encoding="utf-8") as handle:
        return [line.rstrip("\n") for line in handle]


def number(text, where, kind=float):
    try:
        return kind(text)
    except ValueError:
        raise Failure(f"{where}: {text!r} is not a number") from None


# SCHEDULE
def read_schedule(path):
    if not os.path.isfile(path):
        raise Failure(f"skew schedule {path} is missing")
    rows = []
    header = None
    for index, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            header = fields
            for name in ("pins", "path", "slow_ns", "fast_ns", "reason"):
                if name not in header:
                    raise Failure(f"{path}: the header has no {name} column")
            continue
        if len(fields) != len(header):
            raise Failure(f"{path} line {index} has {len(fields)} fields, the header {len(header)}")
        cell = dict(zip(header, fields))
        rows.append({
            "pins": cell["pins"],
            "path": cell["path"],
            "taps": cell.get("taps") or cell["pins"],
            "reason": cell["reason"],
            "intent": {
                "slow": number(cell["slow_ns"], f"{path} line {index}"),
                "fast": number(cell["fast_ns"], f"{path} line {index}"),
            },
        })
    if header is None:
        raise Failure(f"{path} has no header line")
    return rows


# CHECK TABLES
def read_rows(path):
    rows = {}
    for index, line in enumerate(read_lines(path), 1):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            raise Failure(f"{path} line {index} has {len(fields)} fields, not 8")
        rows[(fields[0], fields[1])] = {
            "count": number(fields[2], f"{path} line {index}", int),
            "intent": number(fields[3], f"{path} line {index}"),
        }
    return rows


def read_pins(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["pin", "row", "tap", "offset_ns"]:
        raise Failure(f"{path} has no pin table header")
    pins = {}
    for index, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise Failure(f"{path} line {index} has {len(fields)} fields, not 4")
        pin, row, tap, offset = fields
        pins[pin] = {"row": row, "tap": tap, "offset": number(offset, f"{path} line {index}")}
    return pins


def read_reference(path):
    clocks = {}
    parasitics = []
    for index, line in enumerate(read_lines(path), 1):
        if not line:
            continue
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = (number(fields[2], f"{path} line {index}", int), number(fields[3], f"{path} line {index}"))
        elif fields[0] == "parasitics" and len(fields) == 3:
            parasitics.append(fields[2])
        else:
            raise Failure(f"{path} line {index} cannot be read: {line}")
    if not clocks:
        raise Failure(f"{path} names no reference clock")
    if not parasitics:
        raise Failure(f"{path}: the offsets were timed without parasitics")
    return clocks, parasitics


# JOIN AND JUDGE
def measure(level, schedule, tables):
    corners = {}
    for corner in CORNERS:
        stem = os.path.join(tables, f"{level}.skew")
        corners[corner] = {
            "rows": read_rows(f"{stem}.{corner}.tsv"),
            "pins": read_pins(f"{stem}.pins.{corner}.tsv"),
            "reference": read_reference(f"{stem}.reference.{corner}.tsv"),
        }

    offsets = []
    for row in schedule:
        misses = []
        for corner in CORNERS:
            intent = row["intent"][corner]
            measured = corners[corner]["rows"].get((row["pins"], row["path"]))
            if measured is None:
                raise Failure(f"{level} {row['pins']} was not measured at {corner}: make check-skew-schedule again")
            if abs(measured["intent"] - intent) > 1e-6:
                raise Failure(f"{level} {row['pins']} was measured against {measured['intent']} ns at {corner}, "
                              f"the schedule now says {intent} ns: make check-skew-schedule again")
            if abs(intent) > LARGEST:
                misses.append(f"intends {intent:+.3f} ns at {corner}, more than {LARGEST} ns")

        pins = {}
        for corner in CORNERS:
            for pin, entry in corners[corner]["pins"].items():
                if entry["row"] == row["pins"]:
                    pins.setdefault(pin, {"tap": entry["tap"]})[corner] = entry["offset"]
        if not pins:
            misses.append("matches no clock pin")
        for pin, entry in pins.items():
            for corner in CORNERS:
                if corner not in entry:
                    raise Failure(f"{level} {pin} has an offset at one corner only")
        for corner in CORNERS:
            if pins and corners[corner]["rows"][(row["pins"], row["path"])]["count"] != len(pins):
                raise Failure(f"{level} {row['pins']}: the row and pin tables disagree at {corner}")

        untapped = sum(1 for entry in pins.values() if entry["tap"] == "-")
        if untapped:
            misses.append(f"{count(untapped)} of {count(len(pins))} pins are behind none of its taps ({row['taps']})")
        for corner in CORNERS:
            intent = row["intent"][corner]
            off = [pin for pin, entry in pins.items() if abs(entry[corner] - intent) > TOLERANCE + 1e-9]
            large = [pin for pin, entry in pins.items() if abs(entry[corner]) > LARGEST]
            if off:
                worst = max(off, key=lambda pin: abs(pins[pin][corner] - intent))
                misses.append(f"{count(len(off))} of {count(len(pins))} pins more than {TOLERANCE} ns from {intent:+.3f} ns at {corner} "
                              f"({worst} at {pins[worst][corner]:+.3f} ns)")
            if large:
                misses.append(f"{count(len(large))} pins beyond {LARGEST} ns at {corner}")
        offsets.append({"row": row, "pins": pins, "misses": misses})

    return offsets, {corner: corners[corner]["reference"] for corner in CORNERS}


# DOCUMENT
def literal(text):
    return f"``{text}``"


def signed(value):
    return f"{value:+.3f}"


def count(value):
    return f"{value:,}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        for position, cell in enumerate(cells):
            lines.append(("   * - " if position == 0 else "     - ") + str(cell))
    return lines + [""]


def spread(values, intent):
    ordered = sorted(values, key=lambda value: abs(value - intent))
    return ordered[0], ordered[-1]


def achieved(offset, corner):
    values = [entry[corner] for entry in offset["pins"].values()]
    if not values:
        return "none"
    if len(values) == 1:
        return signed(values[0])
    mean = sum(values) / len(values)
    return f"{signed(mean)} ({signed(min(values))} to {signed(max(values))})"


def level_section(level, run, offsets):
    lines = [f"{level}", "-" * len(level), ""]
    table = []
    for offset in offsets:
        row = offset["row"]
        pins = len(offset["pins"])
        name = literal(row["pins"]) + (f", {count(pins)} pins" if pins > 1 else "")
        table.append([name, row["path"],
                      signed(row["intent"]["slow"]), achieved(offset, "slow"),
                      signed(row["intent"]["fast"]), achieved(offset, "fast"),
                      "miss" if offset["misses"] else "pass"])
    lines += list_table(f"Offsets of {literal(level)}, run {run} (ns, positive is late)",
                        ["clock pins", "path served", "intended at slow", "achieved at slow",
                         "intended at fast", "achieved at fast", "result"], table)

    lines += ["The written reasons:", ""]
    for offset in offsets:
        row = offset["row"]
        reason = row["reason"][0].upper() + row["reason"][1:]
        lines.append(f"* {literal(row['pins'])}: {reason.rstrip('.')}.")
    lines.append("")

    for offset in offsets:
        row = offset["row"]
        if row["taps"] == row["pins"] or not offset["pins"]:
            continue
        lines.append(f"The pins of {literal(row['pins'])} take their delay at the taps "
                     f"{literal(row['taps'])}. For each tap the best value is the one nearest the "
                     "intent and the worst the one farthest from it.")
        lines.append("")
        taps = {}
        for pin, entry in offset["pins"].items():
            taps.setdefault(entry["tap"], []).append(entry)
        table = []
        for tap in sorted(taps):
            entries = taps[tap]
            cells = [literal(tap) if tap != "-" else "none", count(len(entries))]
            off = []
            for corner in CORNERS:
                intent = row["intent"][corner]
                best, worst = spread([entry[corner] for entry in entries], intent)
                cells += [signed(best), signed(worst)]
                missed = sum(1 for entry in entries if abs(entry[corner] - intent) > TOLERANCE + 1e-9)
                if missed:
                    off.append(f"{count(missed)} at {corner}")
            table.append(cells + [", ".join(off) or "none"])
        lines += list_table(f"Taps of {literal(row['pins'])} (ns)",
                            ["tap", "clock pins", "best at slow", "worst at slow",
                             "best at fast", "worst at fast", "pins more than 0.1 ns off"], table)
    return lines


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"], capture_output=True).returncode
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"cannot read the commit: {error}") from None
    return head + (" with uncommitted changes" if changed else "")


def document(levels, runs, measured, pins_name):
    title = "Pennywort-CPT skew schedule"
    run_text = " and ".join(f"run {runs[level]} (``{level}``)" for level in levels)
    lines = [title, "=" * len(title), ""]
    lines.append(f"This document is generated by ``checks/timing/skew_document.py`` "
                 f"(``make skew-schedule-document``) from the final routed databases of {run_text}, "
                 f"at commit {commit()}. Edit the schedules in ``constraints/LEVEL.skew``, not this file.")
    lines.append("")
    lines.append("The skew stage moves a few clock pins away from the balanced tree on purpose, on "
                 "placement estimates, and the ECO stage trims each offset on extracted parasitics by "
                 "resizing or adding delay cells ahead of its pins. At the top a last stage resizes the "
                 "SRAM clocks' delay cells once more against the top timed flat through the clusters, "
                 "since the cluster's timing model, with which the ECO times them, reads them late. Each one "
                 "serves a named path and has a written reason. An offset is the clock arrival at the pin "
                 "less the mean arrival of the unscheduled registers of the same clock, at the same corner, "
                 "and each arrival is the midpoint of the early and late rising arrivals. The arrivals are "
                 "timed by OpenSTA on the sign-off netlists and extracted parasitics, in the "
                 "functional mode, at slow and fast. Every offset must be 1.0 ns or less, and every clock "
                 "pin must lie within 0.1 ns of its intent at both corners. Where a row covers several "
                 "pins, the tables give their mean with the least and most in parentheses, and the value "
                 f"at every pin is listed in ``{pins_name}`` beside this document.")
    lines.append("")

    table = []
    parasitics = []
    for level in levels:
        references = measured[level][1]
        for clock in references["slow"][0]:
            slow_count, slow_mean = references["slow"][0][clock]
            fast_count, fast_mean = references["fast"][0].get(clock, (None, None))
            if fast_count is None:
                raise Failure(f"{level} has no {clock} reference at fast")
            registers = count(slow_count) if slow_count == fast_count else f"{count(slow_count)} and {count(fast_count)}"
            table.append([literal(level), literal(clock), registers, f"{slow_mean:.3f}", f"{fast_mean:.3f}"])
        for corner in CORNERS:
            files = sorted(set(references[corner][1]))
            parasitics.append(f"* ``{level}`` at {CORNER_TITLES[corner]}: "
                              + ", ".join(literal(name) for name in files))
    lines += ["Reference arrivals", "-" * 18, ""]
    lines += list_table("Mean arrival of the unscheduled registers (ns)",
                        ["level", "clock", "registers", "at slow", "at fast"], table)
    lines += ["The parasitics read:", ""] + parasitics + [""]

    for level in levels:
        lines += level_section(level, runs[level], measured[level][0])

    misses = [(level, offset) for level in levels for offset in measured[level][0] if offset["misses"]]
    total = sum(len(measured[level][0]) for level in levels)
    lines += ["Result", "-" * 6, ""]
    if misses:
        lines.append(f"Of the {total} offsets, {len(misses)} {'misses' if len(misses) == 1 else 'miss'}:")
        lines.append("")
        for level, offset in misses:
            lines.append(f"* {literal(offset['row']['pins'])} in {literal(level)}: " + ", ".join(offset["misses"]) + ".")
    else:
        lines.append(f"All {total} offsets are 1.0 ns or less and lie within 0.1 ns of their intent at both corners.")
    lines.append("")
    return lines, misses, total


def write_pins(path, levels, measured):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("level\trow\ttap\tpin\tslow_intended_ns\tslow_ns\tfast_intended_ns\tfast_ns\n")
        for level in levels:
            for offset in measured[level][0]:
                row = offset["row"]
                for pin in sorted(offset["pins"]):
                    entry = offset["pins"][pin]
                    handle.write(f"{level}\t{row['pins']}\t{entry['tap']}\t{pin}\t"
                                 f"{row['intent']['slow']:.3f}\t{entry['slow']:.4f}\t"
                                 f"{row['intent']['fast']:.3f}\t{entry['fast']:.4f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of the schedule check's tables")
    parser.add_argument("--run", action="append", required=True, help="LEVEL=RUN, in the order of the document")
    parser.add_argument("--schedule", action="append", default=[], help="LEVEL=PATH, constraints/LEVEL.skew unless given")
    parser.add_argument("--after", action="append", default=[], help="a file that the tables must be newer than")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pins", required=True)
    arguments = parser.parse_args()

    try:
        runs = pairs(arguments.run, "--run")
        for level, run in runs.items():
            if not run:
                raise Failure(f"no run is named for {level} (RUN_{level}=...)")
        schedules = pairs(arguments.schedule, "--schedule")
        levels = list(runs)

        # Tables older than their sources stand for another layout
        tables = [os.path.join(arguments.tables, f"{level}.skew.{kind}{corner}.tsv")
                  for level in levels for corner in CORNERS for kind in ("", "pins.", "reference.")]
        for path in tables:
            read_lines(path)
        oldest = min(os.path.getmtime(path) for path in tables)
        for source in arguments.after:
            if not os.path.isfile(source):
                raise Failure(f"{source} is missing")
            if os.path.getmtime(source) > oldest:
                raise Failure(f"the tables in {arguments.tables} are older than {source}: make check-skew-schedule again")

        measured = {}
        for level in levels:
            schedule = read_schedule(schedules.get(level, f"constraints/{level}.skew"))
            measured[level] = measure(level, schedule, arguments.tables)

        lines, misses, total = document(levels, runs, measured, os.path.basename(arguments.pins))
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines))
        write_pins(arguments.pins, levels, measured)
    except Failure as failure:
        print(f"{CHECK} FAIL: {failure}")
        return 1

    for level in levels:
        for offset in measured[level][0]:
            row = offset["row"]
            print(f"{level} {row['pins']}: {len(offset['pins'])} {'pin' if len(offset['pins']) == 1 else 'pins'}, "
                  + ", ".join(f"{signed(row['intent'][corner])} ns intended, {achieved(offset, corner)} achieved at {corner}"
                              for corner in CORNERS)
                  + ("" if not offset["misses"] else "; " + "; ".join(offset["misses"])))
    if misses:
        print(f"{CHECK} FAIL: {len(misses)} of {total} offsets miss ({arguments.out})")
        return 1
    print(f"{CHECK} PASS: {total} offsets within {TOLERANCE} ns of intent at both corners ({arguments.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
