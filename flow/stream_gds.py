# ------------------------------------------------------------------------------
# stream_gds.py
# Routed DEF to GDS with the kit's cell layouts
# ------------------------------------------------------------------------------
"""Run under KLayout (klayout -zz -r) with the STREAM_* and GDS_ALLOW_EMPTY
variables that the Makefile sets. Standard cells take their layout from the
kit's GDS, and the cells that GDS_ALLOW_EMPTY names keep their LEF abstract.
"""

import os
import re
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    environment = {}
    for name in ("STREAM_DEF", "STREAM_GDS", "STREAM_TECH", "STREAM_LEFS", "STREAM_CELLS", "GDS_ALLOW_EMPTY"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
        environment[name] = os.environ[name]
    lefs = [os.path.abspath(path) for path in environment["STREAM_LEFS"].split()]
    cell_files = environment["STREAM_CELLS"].split()
    allow_empty = re.compile(environment["GDS_ALLOW_EMPTY"])
    for path in lefs + cell_files + [environment["STREAM_DEF"], environment["STREAM_TECH"]]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # The technology's LEF paths are relative to where it was installed, so
    # every LEF is given here with its full path.
    technology = pya.Technology()
    technology.load(environment["STREAM_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = pya.Layout()
    layout.read(environment["STREAM_DEF"], options)
    top = layout.top_cell()
    if top is None:
        fail("the DEF gives no top cell")

    # The libraries are kept, since a cell dies with its layout.
    libraries = []
    kit = {}
    for path in cell_files:
        library = pya.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            kit[cell.name] = cell

    macros = lef_macros(lefs)
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        if cell.name in kit:
            cell.clear()
            cell.copy_tree(kit[cell.name])
            replaced += 1
        elif allow_empty.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        fail(f"no layout for {len(missing)} cells, first {sorted(missing)[0]}")
    if not replaced:
        fail("no standard cell was replaced by its layout")

    layout.write(environment["STREAM_GDS"])
    print(f"stream_gds: {replaced} cells from the kit, {len(empty)} kept as abstracts ({', '.join(sorted(empty))}), "
          f"top {top.name}, written to {environment['STREAM_GDS']}")


main()
