#!/usr/bin/env python3
# IR drop maps at peak load
# Usage: ir_maps.py OUT LEVEL=RUN [LEVEL=RUN...] [--supply VOLTS]
# RUN is a sign-off run folder with ir/NET.voltage.csv for VDD and VSS.
import argparse
import csv
import json
import math
import os
import subprocess
import sys

RAILS = ("VDD", "VSS")
BINS = 400
SIZE_PX = 1200
FONT = "DejaVu-Sans"
NO_CELL = (128, 128, 128)
# viridis, sampled at five points
RAMP = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]


def fail(text):
    print(f"ir-maps: FAIL: {text}")
    sys.exit(1)


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    part = position - index
    return tuple(round(low + (high - low) * part) for low, high in zip(RAMP[index], RAMP[index + 1]))


def read_voltages(path):
    """(x, y, volts) of every pin in signoff's voltage file."""
    points = []
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not points:
        fail(f"{path} holds no voltage")
    if not all(math.isfinite(value) for point in points for value in point):
        fail(f"{path} holds a value that is not a number")
    return points


def outline(run, points):
    """The die in um: from the run's placement figures, else from the pins."""
    try:
        with open(os.path.join(run, "report.json")) as stream:
            figures = json.load(stream)["figures"]
        return figures["die_width_um"], figures["die_height_um"], "die from report.json"
    except (OSError, KeyError, ValueError):
        return max(x for x, _, _ in points) + 1, max(y for _, y, _ in points) + 1, "die bounded by the pins"


def draw(level, rail, run, supply, out):
    path = os.path.join(run, "ir", f"{rail}.voltage.csv")
    print(f"ir-maps: reading {path}")
    points = read_voltages(path)
    width_um, height_um, bounds = outline(run, points)

    # Ground rises and power sags, so the drop is taken from the ideal rail.
    ground = sorted(volts for _, _, volts in points)[len(points) // 2] < supply / 2
    ideal = 0.0 if ground else supply
    bin_um = max(1.0, round(2 * max(width_um, height_um) / BINS) / 2)
    columns = max(1, int(width_um / bin_um + 0.999))
    rows = max(1, int(height_um / bin_um + 0.999))

    # keep the worst drop in each bin
    worst = {}
    for x, y, volts in points:
        key = (min(int(x / bin_um), columns - 1), min(int(y / bin_um), rows - 1))
        drop = abs(volts - ideal) * 1e3
        worst[key] = max(drop, worst.get(key, 0.0))
    top = max(worst.values())
    low = min(worst.values())
    if top <= 0:
        fail(f"{path} shows no drop at all")

    # write the map, one pixel a bin, north up, and a colour bar
    pixels = bytearray()
    for row in range(rows - 1, -1, -1):
        for column in range(columns):
            drop = worst.get((column, row))
            pixels += bytes(NO_CELL if drop is None else colour(drop / top))
    ppm = os.path.join(out, f"{level}_{rail}.ppm")
    with open(ppm, "wb") as stream:
        stream.write(f"P6 {columns} {rows} 255\n".encode() + bytes(pixels))
    scale = SIZE_PX / max(columns, rows)
    image_width = round(columns * scale)
    image_height = round(rows * scale)
    bar = bytearray()
    for column in range(image_width):
        bar += bytes(colour(column / max(1, image_width - 1)))
    bar_ppm = os.path.join(out, f"{level}_{rail}_bar.ppm")
    with open(bar_ppm, "wb") as stream:
        stream.write(f"P6 {image_width} 12 255\n".encode() + bytes(bar) * 12)

    # add the title and the scale's range
    title = (f"{level} {rail} static IR drop at peak load: {low:.2f} to {top:.2f} mV "
             f"({low / supply / 10:.2f} to {top / supply / 10:.2f}% of {supply:g} V)")
    legend = f"colour bar: 0 mV (left) to {top:.2f} mV (right); grey: no cell of this level; {bin_um:g} um bins, worst pin in each"
    png = os.path.join(out, f"{level}_{rail}.png")
    command = ["convert", ppm, "-filter", "point", "-resize", f"{image_width}x{image_height}!",
               "-background", "white", "-gravity", "south", "-splice", "0x4", bar_ppm, "-append", "+repage",
               "-font", FONT, "-pointsize", "16",
               "-gravity", "north", "-splice", "0x28", "-annotate", "+0+6", title,
               "-gravity", "south", "-splice", "0x30", "-annotate", "+0+5", legend, png]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(png):
        fail(f"convert could not write {png}: {result.stderr.strip()}")
    os.remove(ppm)
    os.remove(bar_ppm)
    print(f"ir-maps: {level} {rail}: {len(points)} pins, {columns} x {rows} bins ({bounds}), "
          f"drop {low:.2f} to {top:.2f} mV, worst {top / supply / 10:.2f}% of {supply:g} V")
    print(f"ir-maps: wrote {png}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("runs", nargs="+", metavar="LEVEL=RUN")
    # signoff judges power and drop at the typical corner, 0.7 V in ASAP7
    parser.add_argument("--supply", type=float, default=0.7)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for entry in arguments.runs:
        level, _, run = entry.partition("=")
        if not run:
            fail(f"'{entry}' is not LEVEL=RUN")
        for rail in RAILS:
            draw(level, rail, run, arguments.supply, arguments.out)
    print(f"ir-maps: PASS ({len(arguments.runs) * len(RAILS)} maps written)")


main()
