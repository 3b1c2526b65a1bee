#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--platform", type=Path, required=True, help="run-time copy of the platform")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", action="append", default=[], type=Path, help="macro abstracts beside the platform's")
    parser.add_argument("--black-box", action="append", default=[], help="pattern of cells that may stay without layout")
    parser.add_argument("--block-gds", action="append", default=[], type=Path, help="GDS of a hardened block placed in the DEF")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    platform = arguments.platform.resolve()
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    # the technology names its LEF relative to a flow folder, so every LEF is given by its full path here
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [path.resolve() for path in arguments.lef]
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(arguments.def_file.resolve()), options)
    top = layout.top_cell()
    print(f"read {arguments.def_file}: top cell {top.name}, {len(lefs)} LEF files")

    # cell outlines from the LEF give way to the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    library_cells = set()
    for gds in sorted((platform / "gds").glob("*.gds")):
        library = db.Layout()
        library.read(str(gds))
        library_cells.update(cell.name for cell in library.each_cell())
        layout.read(str(gds))
        print(f"merged {gds.name}")

    # a block brings its own copies of the library cells, which are emptied so that the shapes are not doubled,
    # and its own via cells, which are renamed where the top has a cell of the same name
    for path in arguments.block_gds:
        block = db.Layout()
        block.read(str(path))
        block_top = block.top_cell()
        if layout.cell(block_top.name) is None:
            print(f"{path}: block {block_top.name} is not placed in {arguments.def_file}", file=sys.stderr)
            return 1
        for cell in list(block.each_cell()):
            if cell.cell_index() == block_top.cell_index():
                continue
            if cell.name in library_cells:
                cell.clear()
            elif layout.cell(cell.name) is not None:
                cell.name = f"{block_top.name}_{cell.name}"
        copy = arguments.out.parent / f"{block_top.name}_for_merge.gds"
        copy.parent.mkdir(parents=True, exist_ok=True)
        block.write(str(copy))
        layout.read(str(copy))
        copy.unlink()
        print(f"merged block {block_top.name} from {path}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    missing = []
    for cell in merged.each_cell():
        if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.black_box):
                print(f"black box without layout: {cell.name}")
            else:
                missing.append(cell.name)
    if missing:
        print(f"cells without layout: {' '.join(sorted(missing))}", file=sys.stderr)
        return 1

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    merged.write(str(arguments.out))
    print(f"wrote {arguments.out}: {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
