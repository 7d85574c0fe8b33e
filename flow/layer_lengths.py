"""Routed length of each net on each metal layer, from a DEF's NETS section.

Prints one line a net: its DEF name, then layer=length pairs in microns. A via or a patch
(RECT) adds no length.
"""
import re
import sys


def main(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    segment = re.compile(r"(?:ROUTED|NEW) (\w+) \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")
    for net in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = net.split()[0]
        lengths = {}
        for layer, x1, y1, x2, y2 in segment.findall(net):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            lengths[layer] = lengths.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
        print(name, " ".join(f"{layer}={length / dbu:.2f}" for layer, length in sorted(lengths.items())))


if __name__ == "__main__":
    main(sys.argv[1])
