#!/usr/bin/env python3
# ==============================================================================
# stream_gds.py : routed DEF to GDS with the kit's layouts
# ==============================================================================

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

SRAMS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]


def kit_files(pdk_root):
    kit = Path(pdk_root) / "ihp-sg13g2"
    cells = kit / "libs.ref" / "sg13g2_stdcell"
    srams = kit / "libs.ref" / "sg13g2_sram"
    lefs = [cells / "lef" / "sg13g2_tech.lef", cells / "lef" / "sg13g2_stdcell.lef"]
    lefs += [srams / "lef" / f"{name}.lef" for name in SRAMS]
    layouts = [cells / "gds" / "sg13g2_stdcell.gds"]
    layouts += [srams / "gds" / f"{name}.gds" for name in SRAMS]
    layer_map = kit / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
    return lefs, layouts, layer_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--out", default="build/pnr/final.gds")
    parser.add_argument("--top", default="jessheim_dpd")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    lefs, layouts, layer_map = kit_files(args.pdk_root)
    missing = [str(path) for path in lefs + layouts + [layer_map] if not path.is_file()]
    if missing or not Path(args.def_file).is_file():
        print("stream_gds: missing input: " + " ".join(missing or [args.def_file]))
        return 1

    # ------------------------------------------------------------------------------
    #  DEF with the kit's layouts
    # ------------------------------------------------------------------------------
    # Each cell and SRAM carries FOREIGN in its LEF, so its drawn layout is
    # taken from the GDS files and the LEF serves only for pins and vias.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = str(layer_map)
    config.lef_files = [str(path) for path in lefs]
    config.macro_layout_files = [str(path) for path in layouts]
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.dbu = 0.001

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        print(f"stream_gds: no top cell {args.top} in {args.def_file}")
        return 1

    # ------------------------------------------------------------------------------
    #  Empty masters
    # ------------------------------------------------------------------------------
    # A master without shapes means that its layout was not found, which would
    # leave a hole in the GDS that only the sign-off decks would show.
    empty = set()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty() and cell.child_cells() == 0:
            empty.add(cell.name)
    if empty:
        print("stream_gds: masters without layout: " + " ".join(sorted(empty)))
        return 1

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            print(f"stream_gds: stray top cell {cell.name}")
            return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out)
    print(f"stream_gds: wrote {args.out} with {top.child_cells()} masters "
          f"and {sum(1 for _ in top.each_inst())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
