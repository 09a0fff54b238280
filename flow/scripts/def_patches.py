#!/usr/bin/env python3
"""Patch rectangles of the regular wiring in a DEF, one per line.

The router's patch wires (DEF "RECT ( dx1 dy1 dx2 dy2 )" after a point of
a net's regular wiring) are not returned by the database's path iterator,
so route_touched.tcl reads them from a DEF of the same database. Output:
net name, layer and the absolute rectangle in database units. A DEF
without a NETS section, or a RECT that this parser cannot place, stops it
with an error.
"""
import re
import sys

POINT_RECT = re.compile(
    r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+STYLE\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
    r"\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main(def_path, out_path):
    in_nets = False
    net = None
    found_nets = False
    count = 0
    with open(def_path) as src, open(out_path, "w") as out:
        for line in src:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                    found_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if "RECT" not in line:
                continue
            matches = POINT_RECT.findall(line)
            if len(matches) != line.count("RECT"):
                sys.exit(f"def_patches: cannot place the RECT in: {line.strip()}")
            if net is None:
                sys.exit("def_patches: RECT before any net")
            for layer, x, y, x1, y1, x2, y2 in matches:
                x, y = int(x), int(y)
                out.write(f"{net} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)}\n")
                count += 1
    if not found_nets:
        sys.exit(f"def_patches: no NETS section in {def_path}")
    print(f"def_patches: {count} patch rectangles")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: def_patches.py DEF OUT")
    main(sys.argv[1], sys.argv[2])
