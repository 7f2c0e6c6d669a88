#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    import numpy as np
    from matplotlib.colors import LinearSegmentedColormap
    from matplotlib.patches import Rectangle
except ImportError as error:
    sys.exit(f"ir_map.py: {error}; run it with the interpreter of build/ir_venv, which make ir-maps installs")

LEVELS = {
    "top": "Top (moco)",
    "eco": "Top after the IR ECO (moco_eco)",
    "lane": "Lane (moco_lane)",
}
WORKLOADS = {"virus": "power virus", "sustained": "sustained workload"}

# The keep-out is the one hard placement blockage that also blocks both ends of the metal stack
KEEPOUT_LAYERS = ("Metal1", "TopMetal2")


def fail(message):
    sys.exit(f"ir_map.py: error: {message}")


def read_drops(path, net, supply):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    xs, ys, drops, names = [], [], [], []
    with handle:
        rows = csv.DictReader(handle)
        columns = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if rows.fieldnames is None:
            fail(f"{path}: empty file")
        if not columns <= set(rows.fieldnames):
            fail(f"{path}: header lacks {', '.join(sorted(columns - set(rows.fieldnames)))}")
        for row in rows:
            if None in row or None in row.values():
                fail(f"{path}:{rows.line_num}: expected {len(rows.fieldnames)} fields")
            if not row["Terminal"].startswith(net):
                fail(f"{path}:{rows.line_num}: terminal {row['Terminal']} is not on {net}")
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                fail(f"{path}:{rows.line_num}: cannot read a location or voltage")
            drop = supply - volts if net == "VDD" else volts
            # A negative drop means that the supply or the rail given does not match the run
            if drop < -1e-6:
                fail(f"{path}:{rows.line_num}: {volts} V lies outside 0 to {supply} V")
            xs.append(x)
            ys.append(y)
            drops.append(drop)
            names.append(row["Instance"].replace("\\", ""))
    if not drops:
        fail(f"{path}: no instance voltages")
    return np.array(xs), np.array(ys), np.array(drops), names


def lef_size(path, macro):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not found:
        fail(f"{path}: no MACRO {macro}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", found.group(1))
    if not size:
        fail(f"{path}: MACRO {macro} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def read_def(path, macro):
    units = None
    die = None
    section = None
    statement = ""
    placed = []
    layer_rects = {layer: set() for layer in KEEPOUT_LAYERS}
    placement_rects = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                if len(points) != 2:
                    fail(f"{path}: DIEAREA is not a rectangle")
                die = tuple(int(value) for point in points for value in point)
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section and (statement or words[0] == "-"):
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                if section == "COMPONENTS" and fields[2] == macro:
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(fields))
                    if not place:
                        fail(f"{path}: {fields[1]} ({macro}) is not placed")
                    placed.append((fields[1], int(place.group(1)), int(place.group(2)), place.group(3)))
                elif section == "BLOCKAGES":
                    rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(fields))
                    if not rect:
                        continue
                    box = tuple(int(value) for value in rect.groups())
                    if fields[1] == "LAYER" and fields[2] in layer_rects:
                        layer_rects[fields[2]].add(box)
                    elif fields[1] == "PLACEMENT" and "SOFT" not in fields and "PARTIAL" not in fields:
                        placement_rects.add(box)
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    keepouts = placement_rects.intersection(*layer_rects.values())
    return units, die, placed, keepouts


def outlines(def_path, lef_path, macro, units, placed, keepouts):
    if not placed:
        fail(f"{def_path}: no instance of {macro}")
    if len(keepouts) != 1:
        fail(f"{def_path}: {len(keepouts)} placement blockages also block {' and '.join(KEEPOUT_LAYERS)}, expected one")
    width, height = lef_size(lef_path, macro)
    boxes = []
    for name, x, y, orient in sorted(placed):
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x / units, y / units, across, up))
    x0, y0, x1, y1 = (value / units for value in keepouts.pop())
    return boxes, (x0, y0, x1 - x0, y1 - y0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the IR run")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="nominal supply in V")
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose die the map covers")
    parser.add_argument("--lane-lef", help="outline the lanes and the keep-out, with the lane's size from this LEF")
    parser.add_argument("--lane-macro", default="moco_lane")
    parser.add_argument("--limit-pct", type=float, required=True, help="the level's share of the limit, in %%")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--workload", required=True, choices=sorted(WORKLOADS))
    parser.add_argument("--run", required=True, help="run name for the title")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DATA
    xs, ys, drops, names = read_drops(args.voltage, args.net, args.supply)
    units, die, placed, keepouts = read_def(args.def_path, args.lane_macro)
    die_x0, die_y0, die_x1, die_y1 = (value / units for value in die)
    die_w, die_h = die_x1 - die_x0, die_y1 - die_y0
    outside = (xs < die_x0) | (xs > die_x1) | (ys < die_y0) | (ys > die_y1)
    if outside.any():
        first = int(np.argmax(outside))
        fail(f"{outside.sum()} instances lie outside the die of {args.def_path}, first {names[first]}")
    lanes, keepout = [], None
    if args.lane_lef:
        lanes, keepout = outlines(args.def_path, args.lane_lef, args.lane_macro, units, placed, keepouts)

    # TILES
    columns = math.ceil(die_w / args.tile)
    rows = math.ceil(die_h / args.tile)
    grid = np.full((rows, columns), np.nan)
    column = np.minimum(((xs - die_x0) / args.tile).astype(int), columns - 1)
    row = np.minimum(((ys - die_y0) / args.tile).astype(int), rows - 1)
    np.fmax.at(grid, (row, column), drops * 1000.0)

    worst = int(np.argmax(drops))
    worst_mv = drops[worst] * 1000.0
    worst_pct = 100.0 * drops[worst] / args.supply
    limit_mv = args.supply * args.limit_pct * 10.0

    # FIGURE
    map_w = 6.0
    map_h = map_w * die_h / die_w
    fig_w, fig_h = map_w + 2.3, map_h + 1.45
    fig = plt.figure(figsize=(fig_w, fig_h), dpi=100)
    axes = fig.add_axes((0.75 / fig_w, 0.85 / fig_h, map_w / fig_w, map_h / fig_h))
    bar = fig.add_axes(((0.75 + map_w + 0.65) / fig_w, 0.85 / fig_h, 0.2 / fig_w, map_h / fig_h))

    colours = LinearSegmentedColormap.from_list(
        "drop", [(0.0, "#1428a0"), (0.35, "#1eaa5a"), (0.7, "#f0d228"), (1.0, "#dc1e1e")])
    colours.set_bad("#ebebeb")
    colours.set_over("#c800c8")
    image = axes.imshow(grid, origin="lower", extent=(die_x0, die_x1, die_y0, die_y1), cmap=colours,
                        vmin=0.0, vmax=limit_mv, interpolation="nearest")
    axes.set_xlim(die_x0, die_x1)
    axes.set_ylim(die_y0, die_y1)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.tick_params(labelsize=8)

    # LANES AND KEEP-OUT
    for name, x, y, width, height in lanes:
        axes.add_patch(Rectangle((x, y), width, height, fill=False, edgecolor="black", linewidth=1.0))
        axes.text(x + 0.02 * die_w, y + 0.02 * die_h, name, ha="left", va="bottom", fontsize=8)
    if keepout:
        axes.add_patch(Rectangle(keepout[:2], *keepout[2:], fill=False, edgecolor="black", linewidth=1.0,
                                 hatch="//"))
        axes.text(keepout[0] + keepout[2] / 2, keepout[1] - 0.02 * die_h, "keep-out", ha="center", va="top",
                  fontsize=8)

    # WORST POINT
    worst_x, worst_y = xs[worst], ys[worst]
    axes.plot(worst_x, worst_y, marker="o", markersize=11, markerfacecolor="none", markeredgecolor="white",
              markeredgewidth=3.0)
    axes.plot(worst_x, worst_y, marker="o", markersize=11, markerfacecolor="none", markeredgecolor="black",
              markeredgewidth=1.5)
    toward_x = 1 if worst_x < die_x0 + die_w / 2 else -1
    toward_y = 1 if worst_y < die_y0 + die_h / 2 else -1
    axes.annotate(f"worst {worst_mv:#.3g} mV ({worst_pct:#.3g}%)\nat ({worst_x:.1f}, {worst_y:.1f}) um",
                  (worst_x, worst_y), xytext=(worst_x + toward_x * 0.12 * die_w, worst_y + toward_y * 0.12 * die_h),
                  ha="left" if toward_x > 0 else "right", va="center", fontsize=8,
                  bbox={"boxstyle": "round", "facecolor": "white", "edgecolor": "black", "alpha": 0.9},
                  arrowprops={"arrowstyle": "-", "color": "black", "linewidth": 1.0})

    # SCALE
    scale = fig.colorbar(image, cax=bar, extend="max")
    scale.set_label("drop (mV)", fontsize=8)
    scale.ax.tick_params(labelsize=8)
    share = scale.ax.secondary_yaxis("left", functions=(lambda mv: mv / args.supply / 10.0,
                                                        lambda pct: pct * args.supply * 10.0))
    share.set_ylabel("drop (% of supply)", fontsize=8)
    share.tick_params(labelsize=8)
    scale.ax.axhline(limit_mv, color="black", linewidth=2.0)
    scale.ax.text(0.5, 1.08, f"limit\n{args.limit_pct:.1f}%\n{limit_mv:.1f} mV", transform=scale.ax.transAxes,
                  ha="center", va="bottom", fontsize=8)
    scale.ax.axhline(min(worst_mv, limit_mv), color="white", linewidth=3.0)
    scale.ax.axhline(min(worst_mv, limit_mv), color="black", linewidth=1.0, linestyle="--")

    # TEXT
    lane_note = " Each lane is one instance of the top, placed at its centre." if lanes else ""
    fig.text(0.75 / fig_w, 1 - 0.2 / fig_h,
             f"{LEVELS[args.level]}, {args.net}, {WORKLOADS[args.workload]}, run {args.run}",
             fontsize=11, fontweight="bold", va="top")
    fig.text(0.75 / fig_w, 1 - 0.45 / fig_h,
             f"Static IR drop at {args.supply:g} V, worst instance per {args.tile:g} um tile, "
             f"red at the level's {args.limit_pct:.1f}% share of the limit",
             fontsize=8, va="top")
    fig.text(0.75 / fig_w, 0.08 / fig_h,
             f"Worst instance {names[worst]} of {len(drops):,}. Dashed line on the scale: worst.\n"
             f"Magenta: over the limit. Grey: no instance of this level.{lane_note}", fontsize=7, va="bottom")

    fig.savefig(args.out, dpi=100, metadata={"Software": None})
    plt.close(fig)

    print(f"{args.net}: worst drop {worst_mv:#.3g} mV ({worst_pct:#.3g}%) at {names[worst]} "
          f"({worst_x:.1f}, {worst_y:.1f}) um, {len(drops)} instances, limit {args.limit_pct:.1f}% ({limit_mv:.1f} mV)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
