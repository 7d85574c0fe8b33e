#!/usr/bin/env python3
"""Copy a SPEF whose hierarchy divider is not '/' into one that a netlist-linked STA reads.

Sign-off writes each level's SPEF from its flat database with '|' as the divider, so that a
'/' inside a flat name stays part of the name. The netlists name the same nets with escaped
identifiers, and read that way the names miss: read from the cluster's netlist, sign-off's
SPEF of run bc-7 left 53,152 of 56,388 drivers unannotated. This copy sets the divider to
'/' and escapes every '/' inside the names of the name map, which then match.

usage: spef_divider.py SOURCE COPY
"""
import sys


def main(source, copy):
    in_map = False
    divider_seen = False
    with open(source) as src, open(copy, "w") as out:
        for line in src:
            if line.startswith("*DIVIDER"):
                divider_seen = True
                out.write("*DIVIDER /\n")
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                if line.startswith("*") and len(line) > 1 and line[1].isdigit():
                    index, _, name = line.rstrip("\n").partition(" ")
                    if not name:
                        sys.exit(f"spef_divider: unparsed name map line: {line.strip()}")
                    out.write(f"{index} {name.replace('/', chr(92) + '/')}\n")
                    continue
                if line.strip():
                    in_map = False
            out.write(line)
    if not divider_seen:
        sys.exit(f"spef_divider: {source} has no *DIVIDER line")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
