# Final GDS merge

import glob
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: merge_gds.py FINAL.def FINAL.gds")
    def_path, gds_path = sys.argv[1:]
    platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")

    # Read the DEF with the kit's layer map and cell layouts
    # The technology names its LEF relative to the DEF's folder, and a missing LEF drops every via with only a
    # warning, so every LEF is given by its full path. The cell LEFs give each cell's size, without which a
    # flipped cell lands off its place, and the cells' layouts come from the kit's GDS.
    cell_gds = sorted(glob.glob(os.path.join(platform_dir, "gds/asap7sc7p5t_28_*_220121a.gds")))
    cell_lefs = sorted(glob.glob(os.path.join(platform_dir, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    if not cell_gds or not cell_lefs:
        fail(f"no cell layouts or cell LEFs in {platform_dir}")
    # Hardened blocks add their own layouts and abstracts
    # Relative paths would count from the DEF's folder.
    cell_gds += [os.path.abspath(path) for path in os.environ.get("EXTRA_GDS", "").split()]
    cell_lefs += [os.path.abspath(path) for path in os.environ.get("EXTRA_LEFS", "").split()]
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.join(platform_dir, "lef/asap7_tech_1x_201209.lef")] + cell_lefs
    options.lefdef_config.macro_layout_files = cell_gds
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_path, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        fail(f"the DEF gave {len(top_cells)} top cells")
    top = top_cells[0]
    print(f"merge_gds: read {def_path}, top cell {top.name}, cells from {len(cell_gds)} GDS files")

    # Drop the library cells that the design does not use
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Fail on a cell without a layout
    # The register-file macros of the kit have an abstract and no layout, so they stay empty cells, named in
    # ALLOW_EMPTY.
    allowed = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
    empty = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if (layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell())
        and not allowed.fullmatch(layout.cell(index).name)
    )
    if empty:
        fail(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

    # Fail on a layout without vias
    for name, number in VIA_LAYERS.items():
        layer = layout.find_layer(number, 0)
        if layer is None or top.begin_shapes_rec(layer).at_end():
            fail(f"no {name} shapes in the merged layout")

    layout.write(gds_path)
    print(f"merge_gds: wrote {gds_path} with {len(list(top.each_child_cell()))} cell layouts")


# GDS layers of the lower vias in the kit's layer map
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}


if __name__ == "__main__":
    main()
