#!/usr/bin/env python3
# ============================================================================
# gds.py : routed DEF and cell layouts merged into GDS
# ============================================================================

import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def component_masters(def_file):
    masters = set()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return masters


def main():
    flow_dir = os.environ["FLOW_DIR"]
    top = os.environ["DESIGN_TOP"]
    platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    sram_name = os.environ["SRAM_NAME"]
    kit_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")

    lef_files = [
        os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
        os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
        os.path.join(kit_dir, "sky130_sram_macros", "lef", sram_name + ".lef"),
    ]

    # Cell layouts from the kit
    # The platform's copy of the cell GDS differs from the kit's in six cells,
    # and its buf_16 breaks licon.8a in Magic's full rules, so the kit's copy
    # is streamed instead.
    cell_gds = [
        os.path.join(kit_dir, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
        os.path.join(kit_dir, "sky130_sram_macros", "gds", sram_name + ".gds"),
    ]
    def_file = os.path.join(flow_dir, "routed.def")
    out_file = os.path.join(flow_dir, top + ".gds")

    # DEF with absolute LEF paths
    # The technology's LEF list counts from the DEF's folder, and a DEF read
    # from elsewhere would lose its vias with warnings only.
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds: no cell {top} in {def_file}")
    masters = component_masters(def_file)

    # Cell layouts over the LEF abstracts
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, gds_options)
    missing = sorted(name for name in masters if name not in drawn)
    if missing:
        sys.exit(f"gds: {len(missing)} masters have no layout: {' '.join(missing[:10])}")

    # Pin shapes onto drawing
    # The top's pins come on datatype 16 alone, so that a wire of the parent
    # could stop short of metal. They are copied to drawing.
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, DRAWING_DATATYPE)
        shapes = top_cell.shapes(layer_index)
        top_cell.shapes(target).insert(shapes)
        copied += shapes.size()

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != top:
            layout.prune_cell(cell.cell_index(), -1)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        sys.exit(f"gds: top cells {tops}, expected {top}")

    layout.write(out_file)
    print(f"gds: {out_file}, {len(masters)} masters, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
