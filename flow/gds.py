import os
import sys

import klayout.db as db


def merge(def_file, out_file, top_name):
    platform = os.environ["PLATFORM_DIR"]
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The layer map's LEF paths count from the DEF's folder, and a missing LEF only warns and
    # drops the vias, so the LEFs are named here by their full paths.
    lefdef = options.lefdef_config
    lefdef.lef_files = [
        os.path.join(platform, "lef", name)
        for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef")
    ]

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in {def_file}")
    vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA")]
    if not vias:
        sys.exit(f"{def_file} gave no vias; the technology LEF was not read")

    # cells from the kit's GDS in place of their LEF views
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds"):
        layout.read(os.path.join(platform, "gds", name))

    # the design's tree alone, cells kept as instances
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    if empty:
        sys.exit(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")
    used = [cell for cell in merged.each_cell() if cell.name != top_name]
    # no time stamps in the library header, so that a rebuild gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(out_file, options)
    print(f"{out_file}: {len(used)} cells, {merged.cell(top_name).child_instances()} instances in {top_name}")


if __name__ == "__main__":
    merge(*sys.argv[1:4])
