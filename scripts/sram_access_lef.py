#!/usr/bin/env python3
"""Copy of a fakeram LEF whose M4 obstruction and supply stripes stop short of the pin edge."""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")


def fail(message):
    sys.exit(f"sram_access_lef: {message}")


def number(text):
    return f"{float(text):.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--band", type=float, required=True, help="width of the access band, um")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as source:
        lines = source.read().split("\n")

    # Signal pins and the edge they share
    pin = None
    use = None
    layer = None
    signal_x = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, layer = words[1], None, None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and use == "SIGNAL" and layer == args.layer and RECT.match(line):
            x0, x1 = (float(value) for value in RECT.match(line).group(2, 4))
            signal_x.append((x0, x1))
    if not signal_x:
        fail(f"no signal pin on {args.layer} in {args.input}")
    if any(x0 != 0.0 for x0, _ in signal_x):
        fail("the signal pins do not all lie on the west edge (x = 0)")
    pin_depth = max(x1 for _, x1 in signal_x)
    if args.band <= pin_depth:
        fail(f"a band of {args.band} um does not clear the pins, which reach {pin_depth} um in")

    # Cut the obstruction and the supply stripes back
    out = []
    section = None
    pin = None
    layer = None
    cut_obstructions = 0
    cut_stripes = 0
    for line in lines:
        words = line.split()
        if words:
            if words[0] == "PIN":
                section, pin, use = "pin", words[1], None
            elif words[0] == "OBS":
                section, pin = "obs", None
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section, pin = None, None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
            elif words[0] == "USE" and section == "pin":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
        match = RECT.match(line)
        cut = (section == "obs" or (section == "pin" and use in ("POWER", "GROUND"))) and layer == args.layer
        if match and cut:
            head, x0, y0, x1, y1, tail = match.groups()
            if float(x0) < args.band:
                if float(x1) <= args.band:
                    fail(f"a {layer} shape at x {x0} to {x1} lies inside the band")
                line = f"{head}{number(args.band)} {y0} {x1} {y1}{tail}"
                if section == "obs":
                    cut_obstructions += 1
                else:
                    cut_stripes += 1
        out.append(line)
    if not cut_obstructions:
        fail(f"no {args.layer} obstruction reaches the pin edge in {args.input}")
    if not cut_stripes:
        fail(f"no {args.layer} supply stripe reaches near the pin edge in {args.input}")

    header = f"# {args.input} with a {args.band} um {args.layer} access band at the pin edge, written by sram_access_lef.py"
    with open(args.output, "w") as sink:
        sink.write(header + "\n" + "\n".join(out))
    print(f"{args.output}: {cut_obstructions} obstruction and {cut_stripes} stripe shapes start at x = {args.band} um")


if __name__ == "__main__":
    main()
