#!/usr/bin/env python3
"""Cluster outline, tile and SRAM slots, regions, pin edges and bumps (see flow/README.rst)."""

import argparse
import math

from plan_file import read_plan, write_plan

X_GRID = 0.432
Y_GRID = 2.16

# Channels and border, before snapping up to the grids
VERTICAL_CHANNEL = 10.0
CENTRAL_CHANNEL = 10.0
BORDER = 6.0
BUMP_PITCH = 50.0

COLUMNS = 4
ROWS = 2


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def tile_place(tile):
    """Serpentine: row 0 holds tiles 0..3 west to east, row 1 tiles 7..4."""
    row = tile // COLUMNS
    column = tile if row == 0 else 2 * COLUMNS - 1 - tile
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-plan", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--density", type=float, default=0.35)
    parser.add_argument("--ring-density", type=float, default=0.6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tile = read_plan(args.tile_plan)
    unit_area = {row[0]: float(row[1]) for row in read_plan(args.units).get("unit", [])}
    tile_width, tile_height = (float(value) for value in tile["die"][0][2:4])
    west, south = (float(value) for value in tile["notch"][0][0:2])

    vertical = snap_up(VERTICAL_CHANNEL, X_GRID)
    central = snap_up(CENTRAL_CHANNEL, Y_GRID)
    border_x = snap_up(BORDER, X_GRID)
    border_y = snap_up(BORDER, Y_GRID)
    width = 2 * border_x + COLUMNS * tile_width + (COLUMNS - 1) * vertical
    height = 2 * border_y + ROWS * tile_height + central

    plan = [("die", 0, 0, f"{width:.3f}", f"{height:.3f}"),
            ("tile_size", f"{tile_width:.3f}", f"{tile_height:.3f}")]
    column_x = [border_x + column * (tile_width + vertical) for column in range(COLUMNS)]
    row_y = [border_y + row * (tile_height + central) for row in range(ROWS)]
    for index in range(COLUMNS * ROWS):
        column, row = tile_place(index)
        plan.append(("tile", index, column, row, f"{column_x[column]:.3f}", f"{row_y[row]:.3f}"))
    for index in range(COLUMNS * ROWS):
        column, row = tile_place(index)
        for slot, master, orient, x, y, w, h, edge in tile["sram"]:
            plan.append(("sram", index, slot, master, orient, f"{column_x[column] + float(x):.3f}",
                         f"{row_y[row] + float(y):.3f}", w, h, edge))

    # Channels, which hold no tile or SRAM
    for column in range(COLUMNS - 1):
        x0 = column_x[column] + tile_width
        plan.append(("channel", "vertical", f"{x0:.3f}", 0, f"{x0 + vertical:.3f}", f"{height:.3f}"))
    y0 = row_y[0] + tile_height
    plan.append(("channel", "central", 0, f"{y0:.3f}", f"{width:.3f}", f"{y0 + central:.3f}"))

    # Regions in the channels are kept sparse: the channels also carry the
    # wires between tiles, and a dense unit in a 10 um strip overflows its
    # own horizontal tracks.
    density = args.density
    central_y0 = row_y[0] + tile_height

    # Scalar unit in the central channel from column 0, where it watches the
    # column-0 link between tiles 7 and 0
    scalar_length = unit_area.get("scalar", 0.0) / density / central

    # Stream unit in the central channel over the middle vertical channel: it
    # faces the second row's load and unload pins there, and reaches the first
    # row's and the south ports down the middle channel. The south border, at
    # 6 um, cannot carry four tiles' unload buses beside the unit.
    middle_x0 = column_x[1] + tile_width
    middle_x1 = middle_x0 + vertical
    middle = (middle_x0 + middle_x1) / 2
    stream_length = min(unit_area.get("stream", 0.0) / density / central, width - 2 * border_x)
    stream_x0 = middle - stream_length / 2
    plan.append(("region", "stream", f"{stream_x0:.3f}", f"{central_y0:.3f}",
                 f"{middle + stream_length / 2:.3f}", f"{central_y0 + central:.3f}"))

    # The scalar unit ends a channel width short of the stream unit.
    scalar_x1 = min(border_x + scalar_length, stream_x0 - vertical)
    plan.append(("region", "scalar", f"{border_x:.3f}", f"{central_y0:.3f}", f"{scalar_x1:.3f}",
                 f"{central_y0 + central:.3f}"))

    # Ring node at the foot of the middle channel, beside its ports. It runs
    # on the slow ring clock, so it is packed tighter than the core's units.
    ring_height = min(unit_area.get("ring", 0.0) / args.ring_density / vertical, tile_height)
    plan.append(("region", "ring", f"{middle_x0:.3f}", 0, f"{middle_x1:.3f}", f"{ring_height:.3f}"))

    # Pins: links at their tiles' own link pins, streams and ring in the
    # south middle, clocks, resets, test and scan at the central channel.
    for column in range(COLUMNS):
        x0, x1 = column_x[column], column_x[column] + west
        plan.append(("pins", "top", f"{x0:.3f}", f"{x1:.3f}", f"halo_n{column}_*", f"col{column}_in_*"))
        plan.append(("pins", "bottom", f"{x0:.3f}", f"{x1:.3f}", f"halo_s{column}_*", f"col{column}_out_*"))
    for row in range(ROWS):
        y0, y1 = row_y[row], row_y[row] + south
        plan.append(("pins", "left", f"{y0:.3f}", f"{y1:.3f}", f"halo_w{row}_*", f"row{row}_in_*"))
        plan.append(("pins", "right", f"{y0:.3f}", f"{y1:.3f}", f"halo_e{row}_*", f"row{row}_out_*"))
    stream_x0 = column_x[1] + west
    stream_x1 = column_x[2]
    plan.append(("pins", "bottom", f"{stream_x0:.3f}", f"{stream_x1:.3f}", "s_axis_*", "m_axis_*", "ring_in_*",
                 "ring_out_*"))
    y0 = row_y[0] + tile_height
    plan.append(("pins", "left", f"{y0:.3f}", f"{y0 + central:.3f}", "clk", "rst_n", "ring_clk", "ring_rst_n",
                 "scan_clk*", "test_mode", "scan_en", "scan_in*", "scan_out*"))

    # Bumps on a 50 um grid, VDD and VSS alternating in both directions
    columns = int(width // BUMP_PITCH)
    rows = int(height // BUMP_PITCH)
    bump_x0 = (width - (columns - 1) * BUMP_PITCH) / 2
    bump_y0 = (height - (rows - 1) * BUMP_PITCH) / 2
    plan.append(("bump_grid", f"{bump_x0:.3f}", f"{bump_y0:.3f}", columns, rows, f"{BUMP_PITCH:.3f}"))
    for i in range(columns):
        for j in range(rows):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            plan.append(("bump", f"{bump_x0 + i * BUMP_PITCH:.3f}", f"{bump_y0 + j * BUMP_PITCH:.3f}", net))
    write_plan(args.out, plan)


if __name__ == "__main__":
    main()
