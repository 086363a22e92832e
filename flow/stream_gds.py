#!/usr/bin/env python3
"""GDS of a routed level: its DEF, with each cell's layout taken from GDS.

The DEF is read with the platform's technology file and layer map, so wires,
vias and pins land on the kit's layers. Every cell that a LEF defines keeps
its name and is filled from the first GDS file that has it; cells inside a
hardened block's GDS that no LEF defines (its vias) are copied under the
block's name. A cell left without a layout is an error unless its name
matches --allow-empty.
"""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


class Importer:
    def __init__(self, target, library, sources):
        self.target = target
        self.library = library
        self.sources = sources
        self.filled = {}
        self.copies = {}

    def layer(self, source, index):
        return self.target.layer(source.get_info(index))

    def fill(self, name):
        """Fills the target's cell NAME from its source; returns whether one was found."""
        if name in self.filled:
            return self.filled[name]
        found = self.sources.get(name)
        self.filled[name] = found is not None
        if found is None:
            return False
        source, cell = found
        target_cell = self.target.cell(name)
        target_cell.clear()
        self.copy(source, cell, target_cell, prefix=name)
        return True

    def copy(self, source, cell, target_cell, prefix):
        if source.dbu != self.target.dbu:
            sys.exit(f"stream_gds: {cell.name} has a database unit of {source.dbu}, not {self.target.dbu}")
        for index in source.layer_indexes():
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                target_cell.shapes(self.layer(source, index)).insert(shapes)
        for instance in cell.each_inst():
            child = source.cell(instance.cell_index)
            if child.name in self.library:
                if self.target.cell(child.name) is None:
                    self.target.create_cell(child.name)
                if not self.fill(child.name):
                    sys.exit(f"stream_gds: {cell.name} places {child.name}, which has no layout")
                child_index = self.target.cell(child.name).cell_index()
            else:
                child_index = self.private(source, child, prefix)
            array = instance.cell_inst.dup()
            array.cell_index = child_index
            target_cell.insert(array)

    def private(self, source, cell, prefix):
        """A block's own cell, copied once under the block's name."""
        key = (id(source), cell.cell_index())
        if key not in self.copies:
            copy = self.target.create_cell(f"{prefix}_{cell.name}")
            self.copies[key] = copy.cell_index()
            self.copy(source, cell, copy, prefix)
        return self.copies[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells, in order of preference")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_regions = False
    config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")

    sources = {}
    kept = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        kept.append(source)
        for cell in source.each_cell():
            sources.setdefault(cell.name, (source, cell))

    library = lef_macros(args.lef)
    importer = Importer(layout, library, sources)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set()
    for index in top.each_child_cell():
        used.add(layout.cell(index).name)
    empty = []
    for name in sorted(used & library):
        if not importer.fill(name):
            if allowed and allowed.fullmatch(name):
                layout.cell(name).clear()
            else:
                empty.append(name)
    if empty:
        sys.exit(f"stream_gds: no layout for {', '.join(empty)}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"stream_gds: {args.out}, {len(used & library)} cells, "
          f"{sum(1 for name in used & library if not importer.filled.get(name))} without layout")


if __name__ == "__main__":
    main()
