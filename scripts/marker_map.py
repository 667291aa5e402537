#!/usr/bin/env python3
"""Map of a detailed-route violation report: markers per 2 um square over the die, as a PNG picture
(through ImageMagick's convert), and the count in each zone of the floorplan.

Usage: marker_map.py REPORT OUT.png

The zones are read off run full-10's layout picture: the west zone left of x = 79 um, the east zone right
of x = 492 um, and between them the SRAM band (y from 47 um up: the bank channels, as the SRAMs hold no
cells) and the logic band under the banks. A line of the report that is not understood stops the script.
"""
import re
import subprocess
import sys

import numpy

DIE = (526.77, 132.84)
BIN = 2.0
WEST, EAST, BAND = 79.0, 492.0, 47.0


def zone(x, y):
    if x < WEST:
        return "west zone"
    if x > EAST:
        return "east zone"
    return "bank channels" if y >= BAND else "logic band under the banks"


def main():
    report, out = sys.argv[1], sys.argv[2]
    box = re.compile(r"^bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")
    nx, ny = int(DIE[0] / BIN) + 1, int(DIE[1] / BIN) + 1
    grid = numpy.zeros((ny, nx))
    zones = {}
    layers = {}
    count = 0
    with open(report) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("violation type:") or line.startswith("srcs:"):
                continue
            match = box.match(line)
            if not match:
                sys.exit(f"marker_map: unread line: {line}")
            x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            grid[min(int(y / BIN), ny - 1), min(int(x / BIN), nx - 1)] += 1
            zones[zone(x, y)] = zones.get(zone(x, y), 0) + 1
            layers[match.group(5)] = layers.get(match.group(5), 0) + 1
            count += 1
    if count == 0:
        sys.exit("marker_map: no marker in the report")
    areas = {
        "west zone": WEST * DIE[1],
        "east zone": (DIE[0] - EAST) * DIE[1],
        "bank channels": (EAST - WEST) * (DIE[1] - BAND),
        "logic band under the banks": (EAST - WEST) * BAND,
    }
    print(f"{count} markers in {report}")
    for name in areas:
        n = zones.get(name, 0)
        print(f"  {name}: {n} ({100.0 * n / count:.1f}%), {100.0 * n / areas[name]:.1f} per 100 um2 of zone")
    print("  by layer: " + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))
    # Colour ramp from dark blue (none) through yellow to red (the top 1% of squares and above).
    top = max(numpy.percentile(grid, 99), 1.0)
    scale = numpy.clip(grid / top, 0.0, 1.0)[::-1]
    red = numpy.clip(2 * scale, 0, 1)
    green = numpy.clip(2 - 2 * scale, 0, 1) * numpy.clip(2 * scale, 0, 1)
    blue = 0.35 * (1 - scale)
    pixels = (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)
    pixels = pixels.repeat(4, axis=0).repeat(4, axis=1)
    header = f"P6 {pixels.shape[1]} {pixels.shape[0]} 255\n".encode()
    subprocess.run(["convert", "ppm:-", out], input=header + pixels.tobytes(), check=True)
    print(f"  picture: {out} (2 um squares, red at {top:.0f} markers a square and above)")


if __name__ == "__main__":
    main()
