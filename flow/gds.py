"""GDS of a routed DEF: the DEF's own shapes with the cells' layouts as instances."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="tru")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--flavours", default="R L SL")
    parser.add_argument("--macros", default="fakeram7_64x21 fakeram7_128x64")
    args = parser.parse_args()

    platform = args.platform
    flavours = args.flavours.split()
    macros = args.macros.split()

    # Views
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
    macro_lefs = [os.path.join(platform, "lef", f"{name}.lef") for name in macros]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in flavours]
    for path in [tech_lef] + cell_lefs + macro_lefs + cell_gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing {path}")

    # The platform's layer map, with the LEFs named by absolute path. The
    # .lyt names its LEF relative to the DEF's folder, and a DEF streamed
    # from elsewhere then loses its vias with only a warning.
    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef] + cell_lefs + macro_lefs
    config.read_lef_with_def = False
    pin_suffix = config.pins_suffix
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # The chip's top joins our ports on drawn metal, but the DEF reader puts
    # the port shapes on the pin layers only (M4.PIN and so on). They are
    # copied to the drawn layer of the same name.
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    copied = 0
    for name, index in layers.items():
        if not name.endswith(pin_suffix):
            continue
        metal = name[: -len(pin_suffix)]
        if metal not in layers:
            sys.exit(f"gds: no drawn layer {metal} for {name}")
        for shape in top.shapes(index).each():
            top.shapes(layers[metal]).insert(shape.polygon)
            copied += 1
    print(f"gds: {copied} port shapes copied to drawn metal")

    # Cell layouts
    # The DEF reader fills each cell with its LEF abstract. These are emptied
    # and filled again from the cells' GDS, which merges by name. Vias the
    # DEF made are kept.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    # Only the top and what it places go out
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(args.top)
    out_top.copy_tree(top)

    # The SRAMs ship no layout and stay empty, as black boxes. Any other
    # empty cell is a fault.
    allowed_empty = re.compile("|".join(re.escape(name) for name in macros))
    errors = 0
    for cell in out.each_cell():
        if cell.cell_index() == out_top.cell_index():
            continue
        if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} faults, nothing written")

    out.write(args.out)
    print(f"gds: wrote {args.out}, {sum(1 for _ in out.each_cell())} cells")


if __name__ == "__main__":
    main()
