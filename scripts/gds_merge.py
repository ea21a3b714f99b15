import argparse
import sys

import klayout.db as db


def read_libraries(paths):
    libraries = []
    for path in paths:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    return libraries


def read_design(def_file, lef_files, map_file, libraries):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.map_file = map_file
    config.read_lef_with_def = False
    # Every cell and macro is drawn from its GDS, never from its abstract.
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def empty_masters(layout, top):
    names = set()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.is_ghost_cell() or cell.is_empty():
            names.add(cell.name)
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of the kit's cells and macros into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro GDS")
    parser.add_argument("--map", required=True, help="layer map of the kit (LEF/DEF to GDS)")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="merged GDS")
    args = parser.parse_args()

    libraries = read_libraries(args.gds)
    layout = read_design(args.def_file, args.lef, args.map, libraries)

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        sys.exit(f"gds_merge: expected the one top cell {args.top}, found {[cell.name for cell in tops]}")
    top = tops[0]

    # A placed cell or macro without a layout would reach the decks as a hole.
    # Some of the kit's SRAM leaf cells are empty by design, so only the
    # masters placed in the top cell are checked.
    missing = empty_masters(layout, top)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds_merge: wrote {args.out}, top {args.top}, {instances} instances, "
          f"{len(list(top.called_cells()))} cells")


if __name__ == "__main__":
    main()
