import os
import re
import sys

import klayout.db as db

TOP = "lionfish_cac"
# Cells with no layout of their own, left empty in the GDS
NO_LAYOUT = re.compile(r"fakeregfile_.*")


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as stream:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))
    return names


def main():
    def_file, gds_file = sys.argv[1:3]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    macro_lef = os.path.join(platform, "lef", "fakeregfile_128x64.lef")
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

    # The platform's layer map and reader options, with every LEF named by its full path
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [tech_lef, *cell_lefs, macro_lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    if not layout.has_cell(TOP):
        sys.exit(f"error: {def_file} has no top cell {TOP}")

    # Abstracts of the cells are replaced by their drawn layout
    masters = macro_names([*cell_lefs, macro_lef])
    used = {cell.name for cell in layout.each_cell() if cell.name in masters}
    for name in used:
        layout.cell(name).clear()
    for path in cell_gds:
        layout.read(path)

    empty = sorted(name for name in used if layout.cell(name).is_empty())
    missing = [name for name in empty if not NO_LAYOUT.fullmatch(name)]
    if missing:
        sys.exit(f"error: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Only the design's tree goes out, without the libraries' unused cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(TOP)
    top.copy_tree(layout.cell(TOP))
    # No timestamps, so that the same layout streams to the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(gds_file, save)
    print(f"wrote {gds_file}: {len(used)} masters, empty {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
