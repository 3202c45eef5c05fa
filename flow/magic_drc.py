#!/usr/bin/env python3
# ============================================================================
# magic_drc.py : Magic's full sky130 rules on the GDS in tiles
# ============================================================================

"""Run Magic's full DRC style over the block, one flat tile at a time.

Magic reads a flat copy of the whole block far too slowly, so the layout is
cut into tiles with a margin, and a marker is kept by the tile whose core
holds its centre. The SRAMs are black boxes: each keeps only the metal and
well shapes that come within 3 um of the block's own, and a marker inside
an SRAM counts only where a shape of the block lies on its layer.
"""

import argparse
import multiprocessing
import os
import re
import subprocess
import sys

import klayout.db as db

SRAM_PATTERN = re.compile(r"^sky130_sram_")
KEPT_LAYERS = {layer: (20, 16) for layer in range(67, 73)} | {64: (20,)}
METAL_PREFIXES = {67: "li", 68: "m1", 69: "m2", 70: "m3", 71: "m4", 72: "m5"}
REACH_UM = 3.0
TILE_MINUTES = 15

MAGIC_SCRIPT = """crashbackups stop
drc off
if {[catch {
gds read tile.gds
if {[cellname list exists flat_layout] eq 0} { error "the tile was not read" }
load flat_layout
select top cell
expand
units internal
drc euclidean on
drc style drc(full)
puts "STYLE [drc list style]"
box grow center 10um
drc check
drc catchup
units microns print
foreach {why boxes} [drc listall why] {
    foreach box $boxes { puts "MARK [lmap value $box { format %.3f [string trimright $value um] }] $why" }
}
} problem]} { puts "Error: $problem" } else { puts "\\nSCRIPT FINISHED" }
quit -noprompt
"""

layout = None
top = None
black_box_cells = []


# ----------------------------------------------------------------------------
# Layout with the SRAMs as black boxes
# ----------------------------------------------------------------------------

def read_layout(gds, top_name):
    global layout, top, black_box_cells
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"magic_drc: no cell {top_name} in {gds}")
    reach = round(REACH_UM / layout.dbu)
    placed = [inst for inst in top.each_inst() if SRAM_PATTERN.match(inst.cell.name)]
    masters = {inst.cell_index for inst in placed}
    edges = layout.create_cell("sram_edges")

    # An SRAM keeps each whole metal or well shape that comes within reach
    # of a shape of the block, so that spacing to it is checked.
    whole = {}
    for inst in placed:
        zone = inst.bbox().enlarged(reach, reach)
        for layer, purposes in KEPT_LAYERS.items():
            indexes = [index for index in (layout.find_layer(layer, purpose) for purpose in purposes) if index is not None]
            near = db.Region()
            for index in indexes:
                shapes = top.begin_shapes_rec_touching(index, zone)
                shapes.unselect_cells(list(masters))
                near.insert(shapes)
            if near.is_empty():
                continue
            if (inst.cell_index, layer) not in whole:
                drawn = db.Region()
                for index in indexes:
                    drawn.insert(inst.cell.begin_shapes_rec(index))
                whole[inst.cell_index, layer] = drawn.merged()
            kept = whole[inst.cell_index, layer].transformed(inst.trans).interacting(near.sized(reach))
            edges.shapes(indexes[0]).insert(kept)

    outlines = [inst.bbox() for inst in placed]
    for inst in placed:
        inst.delete()
    top.insert(db.CellInstArray(edges.cell_index(), db.Trans()))
    black_box_cells = [edges.cell_index()]
    return outlines


def block_shapes_at(index, box):
    """Shapes of the block itself, SRAM edges left out, that touch box."""
    shapes = top.begin_shapes_rec_touching(index, box)
    shapes.unselect_cells(black_box_cells)
    return not db.Region(shapes).is_empty()


def rule_layers(rule):
    name = re.sub(r"^met", "m", rule)
    found = [layer for layer, prefix in METAL_PREFIXES.items() if re.search(rf"^{prefix}[._]|\.{prefix}$", name)]
    return found or list(METAL_PREFIXES)


def belongs_to_black_box(marker, covered):
    rule, box = marker[0], marker[1]
    spot = db.DBox(*box).to_itype(layout.dbu).enlarged(1)
    if not (db.Region(spot) - covered).is_empty():
        return False
    if re.match(r"nwell", rule):
        return True
    for metal in rule_layers(rule):
        for purpose in (20, 16):
            index = layout.find_layer(metal, purpose)
            if index is not None and block_shapes_at(index, spot):
                return False
    return True


# ----------------------------------------------------------------------------
# One tile
# ----------------------------------------------------------------------------

def rule_name(why):
    named = re.search(r"\(([^()]*\.[^()]*)\)\s*$", why)
    return re.sub(r"\s+", "", named[1]) if named else re.sub(r"\W+", "_", why)[:40]


def check_tile(job):
    name, core, halo, folder = job
    window = db.DBox(*core).enlarged(halo, halo).to_itype(layout.dbu)
    tile_layout = db.Layout()
    tile_layout.dbu = layout.dbu
    cell = tile_layout.create_cell("flat_layout")
    clip = db.Region(window)
    shapes = 0
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_touching(index, window)) & clip
        if not region.is_empty():
            cell.shapes(tile_layout.layer(layout.get_info(index))).insert(region)
            shapes += region.count()
    if shapes == 0:
        return name, [], None

    tile_dir = os.path.join(folder, "tiles", name)
    os.makedirs(tile_dir, exist_ok=True)
    tile_layout.write(os.path.join(tile_dir, "tile.gds"))
    with open(os.path.join(tile_dir, "tile.tcl"), "w") as script:
        script.write(MAGIC_SCRIPT)
    magicrc = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.tech", "magic", "sky130A.magicrc")
    try:
        run = subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", magicrc, "tile.tcl"], cwd=tile_dir,
                             capture_output=True, text=True, timeout=TILE_MINUTES * 60)
    except subprocess.TimeoutExpired:
        return name, [], f"Magic had not finished after {TILE_MINUTES} minutes"
    text = run.stdout
    with open(os.path.join(tile_dir, "magic.log"), "w") as log:
        log.write(text + run.stderr)
    if "STYLE drc(full)" not in text:
        return name, [], "Magic did not take its full rules"
    if not re.search(r"^SCRIPT FINISHED$", text, re.M):
        return name, [], "Magic stopped early: " + " ".join(re.findall(r"^Error.*$", text, re.M))[:200]

    left, bottom, right, top_edge = core
    markers = []
    for box, why in re.findall(r"^MARK (\S+ \S+ \S+ \S+) (.*)$", text, re.M):
        x0, y0, x1, y1 = map(float, box.split())
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        if left <= centre_x < right and bottom <= centre_y < top_edge:
            markers.append((rule_name(why), (x0, y0, x1, y1), why))
    os.remove(os.path.join(tile_dir, "tile.gds"))
    return name, markers, None


# ----------------------------------------------------------------------------
# Tiles over the die
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", type=float, default=100.0, help="tile core, um")
    parser.add_argument("--halo", type=float, default=5.0, help="margin read around each core, um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="check only the tiles that touch this box, um")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("folder")
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    outlines = read_layout(args.gds, args.top)
    covered = db.Region([db.Polygon(outline.enlarged(2)) for outline in outlines]).merged()
    die = top.dbbox()
    area = db.DBox(*args.window) & die if args.window else die

    jobs = []
    row = 0
    y = die.bottom
    while y < die.top:
        column = 0
        x = die.left
        while x < die.right:
            core = (x, y, min(x + args.tile, die.right), min(y + args.tile, die.top))
            if db.DBox(*core).overlaps(area):
                jobs.append((f"r{row:03d}c{column:03d}", core, args.halo, args.folder))
            x += args.tile
            column += 1
        y += args.tile
        row += 1

    # Tiles run in forked workers that share the layout read above
    context = multiprocessing.get_context("fork")
    with context.Pool(args.jobs) as pool:
        results = pool.map(check_tile, jobs, chunksize=1)

    failed = [(name, problem) for name, _, problem in results if problem]
    markers = [marker for _, found, _ in results for marker in found]
    counted = [marker for marker in markers if not belongs_to_black_box(marker, covered)]

    with open(os.path.join(args.folder, "markers.txt"), "w") as listing:
        for rule, box, why in sorted(counted):
            listing.write(f"{rule}\t{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\t{why}\n")
    by_rule = {}
    for rule, box, _ in counted:
        by_rule.setdefault(rule, []).append(box)
    for rule, boxes in sorted(by_rule.items()):
        x0, y0, x1, y1 = boxes[0]
        print(f"magic_drc: {rule}: {len(boxes)} markers, first at ({x0:.3f}, {y0:.3f}) ({x1:.3f}, {y1:.3f})")
    for name, problem in failed:
        print(f"magic_drc: tile {name} not checked: {problem}")

    checked = sum(1 for _, _, problem in results if not problem)
    summary = (f"{len(jobs)} tiles of {args.tile:g} um, {checked} checked, {len(counted)} markers "
               f"({len(markers) - len(counted)} inside the SRAMs left out)")
    if failed or counted:
        print(f"magic_drc: FAIL, {summary}")
        sys.exit(1)
    print(f"magic_drc: PASS, {summary}")


if __name__ == "__main__":
    main()
