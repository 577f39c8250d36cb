#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db


def main():
    env = os.environ
    flow_dir = env["FLOW_DIR"]

    # ROUTED DESIGN
    # The DEF is read with every LEF given by absolute path, since a relative
    # path would count from the DEF's folder and lose the signal vias.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in
                        [env["TECH_LEF"], env["SC_LEF"]] + env["ADDITIONAL_LEFS"].split()]
    lefdef.map_file = os.path.abspath(env["GDS_LAYER_MAP"])
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    layout = db.Layout()
    layout.read(os.path.join(flow_dir, "final.def"), options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each cell that the DEF placed takes its drawn layout in place of the
    # LEF abstract.
    used = {layout.cell(index).name for index in top.called_cells()}
    drawn = set()
    for path in env["GDS_FILES"].split():
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in used or cell.name in drawn:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            drawn.add(cell.name)
    macros = set()
    for path in lefdef.lef_files:
        with open(path) as handle:
            macros.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    missing = sorted((used & macros) - drawn)
    if missing:
        print(f"gds: no drawn layout for {' '.join(missing)}", file=sys.stderr)
        return 1

    output = os.path.join(flow_dir, "final.gds")
    layout.write(output)
    print(f"gds: {len(drawn)} cells drawn, top {top.name}, written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
