#!/usr/bin/env python3
"""Print the top's [power] feed points: where the chip's M8 straps cross our M7 straps in a DEF."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"power_sources: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--rows", type=int, default=20, help="chip straps of each net over the unit's height")
    args = parser.parse_args()

    with open(args.def_file) as source:
        text = source.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        fail(f"{args.def_file} lacks UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    height = (int(die.group(4)) - int(die.group(2))) / scale

    # Vertical M7 wires of each supply net: centre x and the span of each. The straps at the
    # die's east and west edges stop at the strips' pins, so each strap keeps its own span, and
    # a feed point stands only where a chip strap crosses it.
    straps = {"VDD": {}, "VSS": {}}
    for entry in special.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name or name.group(1) not in straps:
            continue
        for width, x1, y1, x2, y2 in re.findall(
                r"M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", entry):
            if x2 in ("*", x1) and y2 != "*" and abs(int(y2) - int(y1)) > 0.25 * height * scale:
                low, high = sorted((int(y1) / scale, int(y2) / scale))
                span = straps[name.group(1)].setdefault(int(x1) / scale, [low, high])
                span[0], span[1] = min(span[0], low), max(span[1], high)
    if not straps["VDD"] or not straps["VSS"] or len(straps["VDD"]) != len(straps["VSS"]):
        fail(f"found {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on M7")

    # One VDD strap of the chip every pitch, a quarter pitch up, and the VSS strap half a pitch above it
    pitch = height / args.rows
    print(f"# written by scripts/power_sources.py from {args.def_file}: "
          f"{len(straps['VDD'])} M7 straps of each net, chip straps every {pitch:.3f} um")
    for net, first in (("VDD", 0.25), ("VSS", 0.75)):
        print(f"sources.{net} = [")
        for x in sorted(straps[net]):
            low, high = straps[net][x]
            rows = [(first + row) * pitch for row in range(args.rows)]
            points = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for y in rows if low <= y <= high)
            if not points:
                fail(f"the {net} strap at x = {x:.3f} um meets no chip strap")
            print(f"    {points},")
        print("]")


if __name__ == "__main__":
    main()
