import os
import sys

import pya


# This KLayout exits with status 0 on sys.exit("text"), so a failure prints
# its message and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# KLayout passes routed_def, stream and top with -rd.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["L", "R", "SL"]
macros = os.environ["MACROS"].split()

# The LEF paths of the kit's .lyt count from the DEF's folder, and a DEF
# streamed from elsewhere loses its vias with only a warning, so they are
# given here in full.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavours]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in flavours]

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs

# The kit's LEFs name a foreign layout for every cell. LEF geometry is taken
# instead, and the standard cells are replaced below.
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# DEF
layout = pya.Layout()
layout.read(routed_def, options)
if not layout.has_cell(top):
    fail(f"{top} is not in the DEF")

# CELLS
# Each standard cell is emptied of what the LEF gave it and takes the kit's
# layout under the same name.
kit_names = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    kit_names.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in kit_names:
        cell.clear()
for path in cell_layouts:
    layout.read(path)

# SRAMS
# The kit has no layout for the SRAMs, so they are streamed as empty cells.
# Sign-off then draws their LEF pins itself and sets aside faults within an
# abstract. Drawn here, the pins of the 256x128 and 256x32 read as our own
# metal and fail M4.S.2, since their edge pins lie 24 nm from the end of the
# supply stripe on the same track.
for name in macros:
    if layout.has_cell(name):
        layout.cell(name).clear()

# TOP ONLY
# The kit's files hold every cell of the library; only those placed are kept.
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# Besides the top, the SRAMs and the vias that the DEF reader makes, every
# cell must be one of the kit's.
foreign = [cell.name for cell in streamed.each_cell()
           if cell.name not in kit_names and cell.name not in macros and cell.name != top
           and not cell.name.startswith("VIA_")]
if foreign:
    fail(f"no layout in the kit for {len(foreign)} cells, such as {', '.join(sorted(foreign)[:5])}")
tops = [cell.name for cell in streamed.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected {top} alone")

# No time stamps, so that the same DEF gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
streamed.write(stream, save)
print(f"wrote {stream}: {sum(1 for _ in streamed.each_cell())} cells under {top}")
