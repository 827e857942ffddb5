"""Stream a routed DEF to GDS and merge in the layouts of its cells."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def is_empty(cell):
    return cell.is_ghost_cell() or (cell.child_cells() == 0 and cell.bbox().empty())


def copy_cell(target, source, name, done):
    """Copy a cell of another layout, with its children, into an empty cell of
    the same name. Children that the target already holds are used as they are."""
    if name in done:
        return done[name]
    index = target.cell_by_name(name) if target.has_cell(name) else target.add_cell(name)
    cell = target.cell(index)
    done[name] = index
    if not is_empty(cell):
        return index
    cell.ghost_cell = False
    original = source.cell(name)
    scale = db.ICplxTrans(source.dbu / target.dbu)
    for layer in source.layer_indexes():
        shapes = original.shapes(layer)
        if shapes.is_empty():
            continue
        cell.shapes(target.layer(source.get_info(layer))).insert(shapes, scale)
    for instance in original.each_inst():
        child = copy_cell(target, source, instance.cell.name, done)
        array = instance.cell_inst.dup()
        array.cell_index = child
        cell.insert(array.transformed(scale) if source.dbu != target.dbu else array)
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="platform technology file, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, read in this order")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map. LEFs are given by absolute path,
    # because the technology file names them relative to the DEF's folder,
    # where a missing LEF only warns and the vias are lost.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts, into the cells that the DEF left empty
    done = {}
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for cell in list(top.each_child_cell()):
            name = layout.cell(cell).name
            if name not in done and source.has_cell(name) and is_empty(layout.cell(cell)):
                copy_cell(layout, source, name, done)

    # What stays empty must be allowed to
    missing = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if not is_empty(child):
            continue
        if any(fnmatch.fnmatchcase(child.name, pattern) for pattern in args.allow_empty):
            child.ghost_cell = False
            print(f"empty cell {child.name} (no layout given)")
        else:
            missing.append(child.name)
    if missing:
        print("no layout for: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    # Leftovers of the libraries that nothing places
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {len(done)} cell layouts merged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
