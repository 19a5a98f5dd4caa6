# GDS from the final DEF, with the cells' layouts merged in
#
# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
# FLOW_HOME names the installed flow, whose asap7 platform gives the technology, LEFs and GDS.

import os
import re
import sys

import pya


def fail(message):
    # KLayout returns 0 for sys.exit with a message, so the code is given explicitly
    print(f"ERROR: {message}")
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Design name from the DEF header
with open(def_file) as handle:
    match = re.search(r"^DESIGN\s+(\S+)\s*;", handle.read(100000), re.MULTILINE)
if match is None:
    fail(f"no DESIGN line in the header of {def_file}")
design = match.group(1)

# Technology and LEFs
# KLayout resolves a relative LEF path from the DEF's folder, and a DEF read from elsewhere then
# loses its vias with only a warning. Every LEF is therefore given by its absolute path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x128", "fakeregfile_64x64")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_file}")

vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
print(f"Via cells: {len(vias)}")
if not vias:
    fail("the DEF was read without its vias")

# Cell layouts
# The DEF reader gives each cell its LEF abstract. Those are emptied and the kit's GDS fills them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]:
    print(f"Merging {gds}")
    layout.read(gds)

# Only the design's own hierarchy is kept
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# The kit ships no layout for the fakeram and fakeregfile macros, so they stay empty
allowed_empty = re.compile(r"fake(ram|regfile).*")
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"Empty cell {cell.name}: the kit has no layout for this macro")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
for cell in final.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    fail(f"{errors} cells without layout")

# The GDS header carries no dates, so a stream of the same DEF gives the same bytes and the
# hand-off manifest's digest repeats.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
final.write(gds_file, save_options)
print(f"Wrote {gds_file}")
