# ----------------------------------------------------------------------
#  floorplan.py    outline and macro sites from synthesized area
# ----------------------------------------------------------------------
#
# Run under OpenROAD's Python: openroad -python -exit flow/floorplan.py SYNTH_ODB OUT_DIR

import math
import sys
from pathlib import Path

import odb

UTILIZATION    = 0.46       # cells and macros over the core
ASPECT_MAX     = 1.5
SIDE_CHANNEL   = 10.0       # end bank to core side edge, under a hard blockage
MACRO_GAP      = 60.0       # least space between banks
MOUTH_DEPTH    = 20.0       # centre-band keep-out below and above each bank gap
MOUTH_MARGIN   = 10.0       # its overhang past the bank corners on each side
DIE_AREA_MAX   = 5861000.0  # the specification's outline limit
NORTH_CHANNEL  = 130.0      # row link logic and pins
SOUTH_CHANNEL  = 100.0      # packer and bf_* pins
EDGE_PITCH     = 6.9        # global-route cell height
EDGE_OFFSET    = 6.6        # SRAM top edges sit this far above a multiple of the pitch
SITE_WIDTH     = 0.46
ROW_HEIGHT     = 2.72
DIE_MARGIN_X   = 22 * SITE_WIDTH
DIE_MARGIN_Y   = 4 * ROW_HEIGHT
BF_SPAN        = 1500.0     # bf_* pins in the middle of the south edge
CLOCK_SPAN     = 40.0       # clock pins at mid-height of the west edge
ROOT_CLUSTER   = (60.0, 80.0)  # root mux, root gates and divide counter by the clk_root pin

ROW_BANKS      = [f"u_row_bank{index}/u_sram" for index in range(4)]
COLUMN_BANKS   = [f"u_col_bank{index}/u_sram" for index in range(4)]


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def areas(block):
    microns = block.getDbUnitsPerMicron()
    cells = 0.0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / microns ** 2
        if master.isBlock():
            macros[inst.getName()] = (master.getWidth() / microns, master.getHeight() / microns)
        else:
            cells += area
    return cells, macros


def main(synth_odb, out_dir):
    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    cell_area, macros = areas(block)

    missing = [name for name in ROW_BANKS + COLUMN_BANKS if name not in macros]
    if missing or len(macros) != 8:
        sys.exit(f"floorplan: expected the eight banks, found {sorted(macros)}")
    width, height = macros[ROW_BANKS[0]]
    macro_area = 8 * width * height

    # Outline
    gap = snap_up(MACRO_GAP, SITE_WIDTH)
    core_width = snap_up(4 * width + 3 * gap + 2 * SIDE_CHANNEL, SITE_WIDTH)
    # The height is rounded down to whole rows, so the start is 46% or just
    # above, unless the aspect limit asks for more rows. It is also capped
    # at the die limit, because the outline was fixed with the frozen
    # netlist: a netlist that has since grown by a row's worth of cells
    # starts a little above 46% on the same outline instead.
    core_area = (cell_area + macro_area) / UTILIZATION
    core_height = max(snap_down(core_area / core_width, ROW_HEIGHT), snap_up(core_width / ASPECT_MAX, ROW_HEIGHT))
    die_width = core_width + 2 * DIE_MARGIN_X
    core_height = min(core_height, snap_down(DIE_AREA_MAX / die_width - 2 * DIE_MARGIN_Y, ROW_HEIGHT))
    core_x0, core_y0 = DIE_MARGIN_X, DIE_MARGIN_Y
    core_x1, core_y1 = core_x0 + core_width, core_y0 + core_height
    die_x1, die_y1 = core_x1 + DIE_MARGIN_X, core_y1 + DIE_MARGIN_Y
    if die_x1 * die_y1 > DIE_AREA_MAX:
        sys.exit(f"floorplan: die of {die_x1 * die_y1:.0f} um2 is over {DIE_AREA_MAX:.0f} um2")

    # Macro rows
    north_top = snap_down(core_y1 - NORTH_CHANNEL - EDGE_OFFSET, EDGE_PITCH) + EDGE_OFFSET
    south_top = snap_up(core_y0 + SOUTH_CHANNEL + height - EDGE_OFFSET, EDGE_PITCH) + EDGE_OFFSET
    north_y = round(north_top - height, 3)
    south_y = round(south_top - height, 3)
    centre_band = north_y - south_top
    if centre_band < 400:
        sys.exit(f"floorplan: centre band of {centre_band:.0f} um is too narrow")

    side = (core_width - 4 * width - 3 * gap) / 2
    columns = [round(core_x0 + side + index * (width + gap), 3) for index in range(4)]

    sites = []
    for index, x in enumerate(columns):
        sites.append((ROW_BANKS[index], x, north_y, "MX"))
        sites.append((COLUMN_BANKS[index], x, south_y, "R180"))

    # Keep-outs
    hard = []
    soft = []
    for y in (north_y, south_y):
        hard.append((core_x0, y, columns[0], y + height))
        hard.append((columns[3] + width, y, core_x1, y + height))
        for index in range(3):
            left = columns[index] + width
            soft.append((left, y, columns[index + 1], y + height))

    # Every route into a bank gap turns the corners of its two banks at the
    # gap's mouth in the centre band. Placed up to 93% there, with the
    # repeaters of the gap's routes and the clock cells on top, the mouth
    # between row banks 0 and 1 held the only met1 and met2 shorts that
    # detailed routing could not clear (rx64-r18, release 1.5). The mouths
    # are kept free of cells, so that the turns have every track.
    mouths = []
    for index in range(3):
        left = columns[index] + width - MOUTH_MARGIN
        right = columns[index + 1] + MOUTH_MARGIN
        mouths.append((left, north_y - MOUTH_DEPTH, right, north_y))
        mouths.append((left, south_top, right, south_top + MOUTH_DEPTH))

    # Pin regions along each edge, in die coordinates
    middle_x = die_x1 / 2
    middle_y = die_y1 / 2
    centre_y0 = south_top
    centre_y1 = north_y
    band = (centre_y1 - centre_y0) / 3
    regions = {
        "west_clock": ("left", middle_y - CLOCK_SPAN / 2, middle_y + CLOCK_SPAN / 2),
        "west": ("left", centre_y0, centre_y1),
        "south_beamformer": ("bottom", middle_x - BF_SPAN / 2, middle_x + BF_SPAN / 2),
    }
    for link in range(3):
        bank = columns[link + 1]
        regions[f"north_link{link}"] = ("top", bank, bank + width)
        regions[f"east_link{link}"] = ("right", centre_y1 - (link + 1) * band, centre_y1 - link * band)

    cluster = (core_x0, middle_y - ROOT_CLUSTER[1] / 2,
               core_x0 + ROOT_CLUSTER[0], middle_y + ROOT_CLUSTER[1] / 2)

    utilization = (cell_area + macro_area) / (core_width * core_height)

    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "floorplan.mk", "w") as mk:
        mk.write("# Generated by flow/floorplan.py, do not edit\n")
        mk.write(f"export DIE_AREA  = 0 0 {die_x1:.3f} {die_y1:.3f}\n")
        mk.write(f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")

    with open(out / "floorplan.tcl", "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py, do not edit\n")
        tcl.write(f"set floorplan_cell_area   {cell_area:.1f}\n")
        tcl.write(f"set floorplan_macro_area  {macro_area:.1f}\n")
        tcl.write(f"set floorplan_utilization {utilization:.4f}\n")
        tcl.write("set floorplan_macros {\n")
        for name, x, y, orient in sites:
            tcl.write(f"    {{{name} {x:.3f} {y:.3f} {orient}}}\n")
        tcl.write("}\n")
        tcl.write("set floorplan_hard_blockages {\n")
        for box in hard:
            tcl.write("    {" + " ".join(f"{value:.3f}" for value in box) + "}\n")
        tcl.write("}\n")
        tcl.write("set floorplan_mouth_blockages {\n")
        for box in mouths:
            tcl.write("    {" + " ".join(f"{value:.3f}" for value in box) + "}\n")
        tcl.write("}\n")
        tcl.write("set floorplan_soft_blockages {\n")
        for box in soft:
            tcl.write("    {" + " ".join(f"{value:.3f}" for value in box) + "}\n")
        tcl.write("}\n")
        tcl.write("set floorplan_root_cluster {" + " ".join(f"{value:.3f}" for value in cluster) + "}\n")
        tcl.write("array set floorplan_pins {\n")
        for name, (edge, start, end) in regions.items():
            tcl.write(f"    {name:<18} {{{edge} {start:.3f} {end:.3f}}}\n")
        tcl.write("}\n")

    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, "
          f"aspect {core_width / core_height:.3f}, utilization {100 * utilization:.1f}%")
    print(f"floorplan: north row top {north_top:.2f}, south row top {south_top:.2f}, "
          f"centre band {centre_band:.0f} um, bank gap {gap:.2f} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit flow/floorplan.py SYNTH_ODB OUT_DIR")
    main(sys.argv[1], sys.argv[2])
