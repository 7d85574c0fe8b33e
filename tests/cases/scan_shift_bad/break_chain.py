#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks" / "scan_shift"))
import chains  # noqa: E402

POSITION = 100


def statement_span(text, name):
    match = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        sys.exit(f"instance {name} not found")
    return match.start(), text.index(";", match.start())


def connection(text, span, pin):
    match = re.compile(r"\." + pin + r"\((.*?)\)", re.S).search(text, *span)
    if not match:
        sys.exit(f"pin {pin} not found")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["swap", "enable"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    # TWO FLOPS ON CHAINS 1 AND 2
    design = chains.Design(chains.parse([arguments.netlist], arguments.models), "beam_cluster")
    picked = []
    for index in (1, 2):
        flops, _ = design.walk(design.top, f"scan_in[{index}]", "", lambda module, flop: "")
        picked.append(flops[POSITION][0])
    with open(arguments.netlist) as handle:
        text = handle.read()

    # BREAK
    # swap: the two flops take each other's scan input, so chains 1 and 2 cross over.
    # enable: one flop on chain 2 loses its scan enable and captures its functional input,
    # which the netlist walk cannot see.
    if arguments.mode == "swap":
        first, second = (connection(text, statement_span(text, name), "SCD") for name in picked)
        if first.start() > second.start():
            first, second = second, first
        text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
                + first.group(1) + text[second.end(1):])
    else:
        enable = connection(text, statement_span(text, picked[1]), "SCE")
        text = text[:enable.start(1)] + "scan_break_low" + text[enable.end(1):]
        header = text.index(";", text.index("module beam_cluster")) + 1
        tie = "\n wire scan_break_low;\n sg13g2_tielo scan_break_tie (.L_LO(scan_break_low));"
        text = text[:header] + tie + text[header:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    broken = " and ".join(picked) if arguments.mode == "swap" else picked[1]
    print(f"{arguments.mode}: {broken} broken in {arguments.out}")


if __name__ == "__main__":
    main()
