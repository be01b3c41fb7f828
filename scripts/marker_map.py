#!/usr/bin/env python3
# ==============================================================================
# marker_map.py
# Router markers of the top by region and hot spot
# ==============================================================================
"""Usage: scripts/marker_map.py ROUTE_DRC_REPORT [BIN_UM]"""

import collections
import re
import sys

# Regions of the top's floorplan, in um (specification, section 9.4)
ARRAY_X = (206.55, 653.67)
ARRAY_Y = (36.72, 262.44)


def region(x, y):
    if x < ARRAY_X[0]:
        return "west"
    if x > ARRAY_X[1]:
        return "east"
    if y < ARRAY_Y[0]:
        return "south band"
    if y > ARRAY_Y[1]:
        return "north band"
    return "array"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    size = float(sys.argv[2]) if len(sys.argv) == 3 else 20.0
    pattern = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)")
    kinds, regions, layers, bins, nets = (collections.Counter() for _ in range(5))
    kind = None
    sources = ""
    markers = 0
    with open(sys.argv[1]) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.startswith("srcs:"):
                sources = line.split(":", 1)[1]
            elif line.startswith("bbox"):
                match = pattern.search(line)
                if not match or kind is None:
                    sys.exit(f"unparsed marker line: {line}")
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                markers += 1
                kinds[kind] += 1
                layers[match.group(5)] += 1
                regions[region(x, y)] += 1
                bins[(int(x // size), int(y // size))] += 1
                for source in sources.split():
                    if source.startswith("net:"):
                        name = source[4:]
                        nets[name.split("/")[0] if "/" in name else "top level"] += 1
                kind = None
    if markers == 0:
        sys.exit("no markers parsed")
    print(f"{markers} markers")
    for title, counter, count in (("by region", regions, 10), ("by layer", layers, 12),
                                  ("by type", kinds, 10), ("by unit of their nets", nets, 12)):
        print(f"\n{title}")
        for key, value in counter.most_common(count):
            print(f"  {key:<28} {value:7d}")
    print(f"\nhot spots, {size:g} um bins")
    for (column, row), value in bins.most_common(15):
        print(f"  x {column * size:6.0f} to {(column + 1) * size:6.0f}  y {row * size:5.0f} to "
              f"{(row + 1) * size:5.0f}  {value:6d}  {region((column + 0.5) * size, (row + 0.5) * size)}")


if __name__ == "__main__":
    main()
