#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys

# Colour scale from no drop (dark blue) to the worst drop (yellow)
SCALE = [(0.0, (48, 18, 59)), (0.25, (40, 110, 220)), (0.5, (30, 190, 150)),
         (0.75, (200, 220, 40)), (1.0, (250, 250, 30))]


def fail(key, message):
    print(f"FAIL {key}: {message}")
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            rgb = [round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return "#%02x%02x%02x" % tuple(rgb)
    return "#%02x%02x%02x" % SCALE[-1][1]


def column(header, *names):
    for index, name in enumerate(header):
        if name.strip().lower() in names:
            return index
    return None


def read_points(path):
    """Rows of the voltage file as (x, y, volts); '#' lines are comments."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail("read", f"cannot open {path}: {error.strerror}")
    with handle:
        rows = csv.reader(line for line in handle if not line.startswith("#"))
        header = next(rows, None)
        if header is None:
            fail("read", f"{path} is empty")
        x_column = column(header, "x location", "x", "x_um")
        y_column = column(header, "y location", "y", "y_um")
        v_column = column(header, "voltage", "v", "volts")
        if None in (x_column, y_column, v_column):
            fail("columns", f"{path} has no x, y and voltage columns: {','.join(header)}")
        points = []
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                points.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
            except (ValueError, IndexError):
                fail("read", f"{path} line {number} is not a point: {','.join(row)}")
    if not points:
        fail("read", f"{path} holds no points")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--title", required=True)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--columns", type=int, default=140)
    arguments = parser.parse_args()

    # DROP
    # The feed points hold the rail's own voltage, so the drop counts from the
    # highest voltage on a supply and from the lowest on a ground.
    points = read_points(arguments.voltage_csv)
    volts = [v for _, _, v in points]
    ground = max(abs(v) for v in volts) < arguments.supply / 2
    reference = min(volts) if ground else max(volts)
    drops = [abs(v - reference) for v in volts]
    draw(points, drops, arguments.png, arguments.title, arguments.supply, arguments.columns)


def draw(points, drops, png, title, supply, columns):
    """Map of the drops at points (x, y, anything), with the worst point framed."""
    worst_index = max(range(len(points)), key=drops.__getitem__)
    worst = drops[worst_index]
    worst_x, worst_y, _ = points[worst_index]

    # GRID
    # Each tile shows the worst drop of the points inside it.
    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    width = max(x_high - x_low, 1e-3)
    height = max(y_high - y_low, 1e-3)
    tile = width / columns
    rows = max(1, round(height / tile))
    tiles = {}
    for (x, y, _), drop in zip(points, drops):
        key = (min(int((x - x_low) / tile), columns - 1), min(int((y - y_low) / tile), rows - 1))
        tiles[key] = max(tiles.get(key, 0.0), drop)

    # The file holds points on wires and pins only, so a tile between rails
    # can be empty. It takes the worst of its filled neighbours, twice over.
    for _ in range(2):
        grown = dict(tiles)
        for column_index in range(columns):
            for row_index in range(rows):
                if (column_index, row_index) in tiles:
                    continue
                near = [tiles[(column_index + dx, row_index + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                        if (column_index + dx, row_index + dy) in tiles]
                if near:
                    grown[(column_index, row_index)] = max(near)
        tiles = grown

    # PICTURE
    pixels = max(2, 960 // max(columns, rows))
    margin = 40
    legend = 110
    map_width = columns * pixels
    map_height = rows * pixels
    bar_height = max(map_height, 150)
    svg_width = max(map_width + 2 * margin + legend, 560)
    svg_height = max(map_height, bar_height) + 2 * margin + 40
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{svg_width}" height="{svg_height}" '
             f'font-family="sans-serif" font-size="13">',
             f'<rect width="{svg_width}" height="{svg_height}" fill="white"/>',
             f'<text x="{margin}" y="24" font-size="15">{title}</text>',
             f'<rect x="{margin}" y="{margin}" width="{map_width}" height="{map_height}" fill="#dddddd"/>']
    for (column_index, row_index), drop in sorted(tiles.items()):
        fill = colour(drop / worst if worst > 0 else 0.0)
        x = margin + column_index * pixels
        y = margin + map_height - (row_index + 1) * pixels
        lines.append(f'<rect x="{x}" y="{y}" width="{pixels}" height="{pixels}" fill="{fill}"/>')
    mark_x = margin + (worst_x - x_low) / width * map_width
    mark_y = margin + map_height - (worst_y - y_low) / height * map_height

    # ImageMagick's own renderer draws no stroke, so the worst point is
    # framed by four filled bars.
    for x, y, w, h in ((-12, -12, 24, 3), (-12, 9, 24, 3), (-12, -12, 3, 24), (9, -12, 3, 24)):
        lines.append(f'<rect x="{mark_x + x:.1f}" y="{mark_y + y:.1f}" width="{w}" height="{h}" fill="#ff2020"/>')
    lines.append(f'<text x="{margin}" y="{margin + map_height + 20}">x {x_low:.1f} to {x_high:.1f} um, '
                 f'y {y_low:.1f} to {y_high:.1f} um</text>')
    lines.append(f'<text x="{margin}" y="{margin + map_height + 38}">worst {worst * 1000:.2f} mV '
                 f'({100 * worst / supply:.2f}% of {supply:.2f} V) '
                 f'at ({worst_x:.1f}, {worst_y:.1f}) um, framed in red</text>')

    # SCALE
    bar_x = margin + map_width + 25
    steps = 50
    for step in range(steps):
        y = margin + bar_height * (1 - (step + 1) / steps)
        lines.append(f'<rect x="{bar_x}" y="{y:.1f}" width="18" height="{bar_height / steps + 0.5:.1f}" '
                     f'fill="{colour((step + 0.5) / steps)}"/>')
    for tick in range(5):
        fraction = tick / 4
        y = margin + bar_height * (1 - fraction)
        lines.append(f'<text x="{bar_x + 24}" y="{y + 4:.1f}">{fraction * worst * 1000:.2f} mV</text>')
    lines.append("</svg>")

    svg = os.path.splitext(png)[0] + ".svg"
    with open(svg, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["convert", "-font", "DejaVu-Sans", svg, png], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(png):
        fail("picture", f"convert failed: {result.stderr.strip()}")
    print(f"{png}: {len(points)} points, worst {worst * 1000:.2f} mV "
          f"({100 * worst / supply:.2f}%) at ({worst_x:.1f}, {worst_y:.1f}) um, "
          f"{os.path.getsize(png) // 1024} kB")


if __name__ == "__main__":
    main()
