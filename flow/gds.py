# ============================================================================
# gds.py : routed DEF and cell layouts merged into one GDS
# ============================================================================

import fnmatch
import os
import sys

import klayout.db as db


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"gds: {name} is not set; run the stream-out through make")
    return value


def readable(path):
    if not os.access(path, os.R_OK):
        sys.exit(f"gds: {path} is missing")
    return os.path.abspath(path)


def_file = readable(setting("GDS_DEF"))
gds_out = setting("GDS_OUT")
top_name = setting("DESIGN_TOP")
allow_empty = setting("GDS_ALLOW_EMPTY").split()
lef_files = [readable(path) for path in
             [setting("TECH_LEF")] + setting("CELL_LEFS").split() + setting("MACRO_LEFS").split()]
cell_gds = [readable(path) for path in setting("GDS_FILES").split()]

# ----------------------------------------------------------------------------
# Layer map of the kit
# ----------------------------------------------------------------------------

# The technology file gives the layer map. Its LEF paths would count from
# the DEF's folder, so the LEF files are named here in full instead.
technology = db.Technology()
technology.load(readable(setting("KLAYOUT_TECH")))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True

# Placement blockages and regions guide the placer only and are no layout.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# ----------------------------------------------------------------------------
# Cells from their layouts
# ----------------------------------------------------------------------------

# Every macro of the DEF is taken from the cell layouts, never from its LEF
# abstract. The register files have no layout and stay empty references.
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = libraries

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {top_name}")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + 1

empty = sorted(name for name in placed if layout.cell(name).is_empty())
unexpected = [name for name in empty
              if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allow_empty)]
if unexpected:
    sys.exit(f"gds: no layout for {len(unexpected)} cells, such as {', '.join(unexpected[:5])}")
if not placed:
    sys.exit("gds: the top cell places no instance")

top_count = sum(1 for cell in layout.each_cell() if cell.is_top())
if top_count != 1:
    sys.exit(f"gds: {top_count} top cells, where {top_name} alone is expected")

layout.write(gds_out)

print(f"gds: {sum(placed.values())} instances of {len(placed)} cells in {gds_out}")
for name in empty:
    print(f"gds: {name} ({placed[name]} placed) is an empty reference")
