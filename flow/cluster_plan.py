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

# The south border holds the stream unit, the ring node and the scalar unit,
# and carries the first row's shared buses (load, scalar, control, scan
# strings) and its unload buses along the tiles' south edges.
SOUTH_BORDER = 16.0
BUMP_PITCH = 50.0

COLUMNS = 4
ROWS = 2

# Rows stop this far short of a tile's box
ROW_HALO = 0.54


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
    parser.add_argument("--south-border", type=float, default=SOUTH_BORDER)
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
    south_y = snap_up(args.south_border, Y_GRID)
    width = 2 * border_x + COLUMNS * tile_width + (COLUMNS - 1) * vertical
    height = south_y + border_y + ROWS * tile_height + central

    plan = [("die", 0, 0, f"{width:.3f}", f"{height:.3f}"),
            ("tile_size", f"{tile_width:.3f}", f"{tile_height:.3f}")]
    # The M7 straps that the tile's outer pins keep clear of, in the tile's
    # terms; the tile pitch is a whole number of strap pitches.
    plan.append(("top_m7",) + tuple(tile["top_m7"][0]))
    column_x = [border_x + column * (tile_width + vertical) for column in range(COLUMNS)]
    row_y = [south_y + row * (tile_height + central) for row in range(ROWS)]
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

    # Regions are kept sparse: the border and the channels also carry the
    # wires between tiles, and a dense unit in a narrow strip overflows its
    # own horizontal tracks.
    density = args.density

    # Stream unit in the south border under the middle channel, beside its
    # ports: its 256 data wires stay in the border, and the second row's
    # unload buses come down the middle channel into it. The ring node, on the
    # slow ring clock and packed tighter, stands west of it beside its own
    # ports. Both keep clear of the tiles' boxes.
    middle = column_x[1] + tile_width + vertical / 2
    unit_height = south_y - ROW_HALO
    stream_length = unit_area.get("stream", 0.0) / density / unit_height
    stream_x0 = middle - stream_length / 2
    stream_x1 = middle + stream_length / 2
    plan.append(("region", "stream", f"{stream_x0:.3f}", 0, f"{stream_x1:.3f}", f"{unit_height:.3f}"))
    ring_x0 = stream_x0 - unit_area.get("ring", 0.0) / args.ring_density / unit_height
    plan.append(("region", "ring", f"{ring_x0:.3f}", 0, f"{stream_x0:.3f}", f"{unit_height:.3f}"))

    # Scalar unit in the south border west of the ring node. The central
    # channel, 10.8 um under the 12 um limit, holds the north-south link
    # stages and the clock spine and faces the second row's shared pins; with
    # the scalar unit in it, global routing stayed one or two tracks short
    # there wherever the unit stood. From the border the broadcast reaches
    # the first row's pins directly and the second row's beside the stream
    # buses; the column-0 link that it watches is a register away.
    scalar_length = unit_area.get("scalar", 0.0) / density / unit_height
    plan.append(("region", "scalar", f"{ring_x0 - scalar_length:.3f}", 0, f"{ring_x0:.3f}", f"{unit_height:.3f}"))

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

    # The stream and ring ports share the south edge between the halo spans
    # of columns 1 and 2, each part beside its unit.
    free_x0, free_x1 = column_x[1] + west, column_x[2]
    split = min(max(stream_x0, free_x0), free_x1)
    plan.append(("pins", "bottom", f"{free_x0:.3f}", f"{split:.3f}", "ring_in_*", "ring_out_*"))
    plan.append(("pins", "bottom", f"{split:.3f}", f"{free_x1:.3f}", "s_axis_*", "m_axis_*"))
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
