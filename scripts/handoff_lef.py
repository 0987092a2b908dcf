#!/usr/bin/env python3
"""Supply pins at the strap ends for the block's LEF abstract"""

import argparse
import os
import re
import sys

NAME = "handoff_lef"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
STRAP_LAYER = "met5"
KEPT_OBSTRUCTIONS = ["li1", "met1", "met2", "met3", "met4"]


class LefError(Exception):
    """An abstract that this script cannot convert"""


def number(value):
    """A LEF coordinate in microns, to the database's 1 nm"""
    return f"{value:.3f}".rstrip("0").rstrip(".")


def read_macro(text):
    """Size, pin blocks and obstruction rectangles of the one macro"""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise LefError("no SIZE line")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pins[match.group(1)] = (match.start(), match.end(), match.group(2))
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        raise LefError("no OBS section")
    return float(size.group(1)), float(size.group(2)), pins, obs


def layer_rects(body):
    """(layer, x0, y0, x1, y1) of every RECT in a PORT or OBS body"""
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise LefError(f"RECT before any LAYER: {line.strip()}")
            rects.append((layer, *[float(value) for value in words[1:5]]))
    return rects


def split_straps(rects, width, height):
    """Strap ends on the die edge, and the strap bodies between them"""
    ends = set()
    bodies = set()
    for layer, *box in rects:
        if layer != STRAP_LAYER:
            raise LefError(f"supply shape on {layer}, not {STRAP_LAYER}")
        # Round to the database's 1 nm, so that a square end reads as one
        x0, y0, x1, y1 = (round(value, 3) for value in box)
        horizontal = round(x1 - x0, 3) >= round(y1 - y0, 3)
        size = round((y1 - y0) if horizontal else (x1 - x0), 3)
        # Cut a square of the strap's width off each end on the die edge,
        # where the chip's strap abuts the block, and keep the rest as
        # obstruction. The abstract holds both the grid's pin squares and the
        # whole straps, so the same end can come twice.
        body = [x0, y0, x1, y1]
        if horizontal and x0 <= 0:
            ends.add((x0, y0, round(min(x0 + size, x1), 3), y1))
            body[0] = round(min(x0 + size, x1), 3)
        if horizontal and x1 >= width:
            ends.add((round(max(x1 - size, x0), 3), y0, x1, y1))
            body[2] = round(max(x1 - size, x0), 3)
        if not horizontal and y0 <= 0:
            ends.add((x0, y0, x1, round(min(y0 + size, y1), 3)))
            body[1] = round(min(y0 + size, y1), 3)
        if not horizontal and y1 >= height:
            ends.add((x0, round(max(y1 - size, y0), 3), x1, y1))
            body[3] = round(max(y1 - size, y0), 3)
        if body[2] > body[0] and body[3] > body[1]:
            bodies.add(tuple(body))
    return sorted(ends), sorted(bodies)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF written by write_abstract_lef")
    parser.add_argument("out", help="LEF to write")
    parser.add_argument("--source", required=True, help="database named in the header")
    args = parser.parse_args()

    try:
        with open(args.abstract) as handle:
            text = handle.read()
        width, height, pins, obs = read_macro(text)
        print(f"{NAME}: {args.abstract}: {width} x {height} um, {len(pins)} pins")
        straps = []
        replacements = []
        for name, use in SUPPLIES.items():
            if name not in pins:
                raise LefError(f"no PIN {name}")
            start, end, body = pins[name]
            ends, bodies = split_straps(layer_rects(body), width, height)
            west = sum(1 for x0, _, _, _ in ends if x0 <= 0)
            east = sum(1 for _, _, x1, _ in ends if x1 >= width)
            if not west or not east:
                raise LefError(f"{name}: {west} strap ends on the west edge, {east} on the east edge")
            print(f"{NAME}: {name}: {len(ends)} strap ends on the die edge ({west} west, {east} east), "
                  f"{len(bodies)} strap bodies to the obstructions")
            lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
            for x0, y0, x1, y1 in sorted(ends):
                lines += ["    PORT", f"      LAYER {STRAP_LAYER} ;",
                          f"        RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;", "    END"]
            lines.append(f"  END {name}\n")
            replacements.append((start, end, "\n".join(lines)))
            straps += bodies

        # Obstructions on the routing layers below the straps, and the straps
        obstructions = [rect for rect in layer_rects(obs.group(1)) if rect[0] in KEPT_OBSTRUCTIONS]
        missing = [layer for layer in KEPT_OBSTRUCTIONS if layer not in {rect[0] for rect in obstructions}]
        if missing:
            raise LefError(f"abstract has no obstruction on {', '.join(missing)}")
        lines = ["  OBS"]
        for layer in KEPT_OBSTRUCTIONS:
            lines.append(f"    LAYER {layer} ;")
            lines += [f"     RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;"
                      for name, x0, y0, x1, y1 in obstructions if name == layer]
        lines.append(f"    LAYER {STRAP_LAYER} ;")
        lines += [f"     RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;" for x0, y0, x1, y1 in sorted(straps)]
        lines.append("  END\n")
        replacements.append((obs.start(), obs.end(), "\n".join(lines)))

        for start, end, new in sorted(replacements, reverse=True):
            text = text[:start] + new + text[end:]
        header = (f"# gdc abstract, generated by scripts/handoff_lef.py from OpenROAD's write_abstract_lef\n"
                  f"# of {args.source}. VDD and VSS are the met5 strap ends on the die edge.\n")
        with open(args.out + ".partial", "w") as handle:
            handle.write(header + text)
    except (LefError, OSError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1
    os.replace(args.out + ".partial", args.out)
    print(f"{NAME}: wrote {args.out}, {len(straps)} met5 strap bodies as obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
