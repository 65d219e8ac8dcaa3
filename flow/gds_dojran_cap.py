import os
import sys

import klayout.db as db


def merge(def_file, out_file, top_name, partition_lef, partition_gds):
    platform = os.environ["PLATFORM_DIR"]
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The layer map's LEF paths count from the DEF's folder, and a missing LEF only warns and
    # drops the vias, so the LEFs are named here by their full paths.
    lefdef = options.lefdef_config
    lefdef.lef_files = [
        os.path.join(platform, "lef", name)
        for name in (
            "asap7_tech_1x_201209.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
            "fakeram7_256x256.lef",
            "fakeram7_256x32.lef",
        )
    ] + [os.path.abspath(partition_lef)]

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in {def_file}")
    if not [cell for cell in layout.each_cell() if cell.name.startswith("VIA")]:
        sys.exit(f"{def_file} gave no vias; the technology LEF was not read")

    # cells from the kit's GDS in place of their LEF views
    # The platform ships no layout for the fakeram banks; like the kit's own flow, they stay empty
    # cells, which sign-off takes as black boxes by their LEF.
    banks = {cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram7_")}
    partition = layout.cell("cap_lane")
    if partition is None:
        sys.exit(f"no cap_lane instance in {def_file}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds"):
        layout.read(os.path.join(platform, "gds", name))

    # the partition's own layout
    # Read apart and copied in, so that its vias and cells can't merge with the top's of the same name.
    routed = db.Layout()
    routed.read(partition_gds)
    source = routed.cell("cap_lane")
    if source is None:
        sys.exit(f"no cell cap_lane in {partition_gds}")
    if abs(routed.dbu - layout.dbu) > 1e-9:
        sys.exit(f"{partition_gds} has a database unit of {routed.dbu}, the top {layout.dbu}")
    partition.copy_tree(source)

    # the design's tree alone, cells kept as instances
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name not in banks)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")
    # no time stamps in the library header, so that a rebuild gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(out_file, options)
    used = [cell for cell in merged.each_cell() if cell.name != top_name]
    print(f"{out_file}: {len(used)} cells, {merged.cell(top_name).child_instances()} instances in {top_name}, banks left empty: {' '.join(sorted(banks))}")


if __name__ == "__main__":
    merge(*sys.argv[1:6])
