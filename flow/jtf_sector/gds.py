"""Stream the routed sector from its DEF, with the cells' and SRAMs' layout,
and merge the kit's fill. Run as klayout -b -r gds.py -rd def_file=DEF
-rd gds_file=GDS from the build folder."""

import os
import re
import shutil
import subprocess
import tempfile

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
klayout_tech = os.path.join(pdk, "libs.tech", "klayout")
layer_map = os.path.join(klayout_tech, "tech", "sg13g2.map")
top_name = "jtf_sector"


# KLayout ends a script quietly, with status 0, on sys.exit.
def fail(message):
    raise RuntimeError(f"GDS FAIL: {message}")


# The SRAM's layout holds empty placeholder cells of its bit kit.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# layers (layer, datatype)
fill_datatype = 22
nofill_datatype = 23
edge_seal = (39, 0)
device_layers = (1, 5)
boundary = (189, 4)

# DEF with the kit's layer map
# The LEF files are named with full paths: the technology's own LEF list
# counts from the DEF's folder, and a missing LEF loses the vias quietly.
tech = pya.Technology()
tech.load(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"], os.environ["SRAM_LEF"]]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (set by -rd)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")  # noqa: F821

# Cells other than the DEF's own vias keep only their name; their layout
# comes from the kit's files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in (os.environ["STD_GDS"], os.environ["SRAM_GDS"]):
    layout.read(path)

# Only the design's tree goes on, and each of its cells must have layout.
design = pya.Layout()
design.dbu = layout.dbu
design_top = design.create_cell(top_name)
design_top.copy_tree(top)
empty = [cell.name for cell in design.each_cell()
         if cell.is_empty() and cell.cell_index() != design_top.cell_index() and not allowed_empty.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout, the first: {', '.join(empty[:5])}")
die = design_top.dbbox_per_layer(design.layer(*boundary))
if die.empty():
    fail("the DEF gave no die area")
print(f"figure gds cells {sum(1 for _ in design.each_cell())}")

# kit fill
# The kit's fill scripts fill only inside a seal ring and know nothing of
# cell outlines. A scratch copy gets a seal ring frame just outside the die
# and no-fill marks over every instance on Activ and GatPoly, so that no
# device layer lands on a cell. TopMetal1 and TopMetal2 are left to the top
# level, whose straps cross the sector on TopMetal2.
#
# The fill keeps fill_band inside the outline. Where it ran up to the
# outline, the top's wires beside a sector (from 0.275 um outside it) and
# on its pins (up to 0.72 um inside) came within the rules' 0.42 um of the
# sector's fill (M2Fil.c to M5Fil.c in a DRC of the merged top GDS drawn
# whole): 0.72 + 0.42 um and a margin.
fill_band = 1.5
scratch = pya.Layout()
scratch.dbu = design.dbu
scratch_top = scratch.create_cell(top_name)
scratch_top.copy_tree(design_top)
fill_area = die.enlarged(-fill_band, -fill_band)
frame = pya.Region(pya.Box(die.enlarged(20.0, 20.0).to_itype(scratch.dbu)))
frame -= pya.Region(fill_area.to_itype(scratch.dbu))
scratch_top.shapes(scratch.layer(*edge_seal)).insert(frame)
# Outlines stay single boxes: merged, they give polygons past the stream
# format's vertex limit.
for layer in device_layers:
    shapes = scratch_top.shapes(scratch.layer(layer, nofill_datatype))
    for instance in scratch_top.each_inst():
        shapes.insert(instance.bbox())

work = tempfile.mkdtemp(prefix="fill_", dir=".")
scratch_in = os.path.join(work, "scratch.gds")
scratch_out = os.path.join(work, "filled.gds")
scratch.write(scratch_in)
env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_tech)
# Metal1 to Metal4 fill at the rules' closest spacing, Metal5 a little wider,
# which keeps it under the global maximum of 60% over the sector's straps
metal_distances = "0.42,0.42,0.42,0.42,1.0"
command = ["klayout", "-n", "sg13g2", "-zz", "-r", fill_script, "-rd", f"output_file={scratch_out}",  # noqa: F821
           "-rd", f"metal_distances={metal_distances}", "-rd", "no_topmetal", scratch_in]
print("GDS fill: " + " ".join(command), flush=True)
result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(result.stdout)
if result.returncode != 0 or not os.path.exists(scratch_out):
    fail(f"the kit's fill stopped with {result.returncode}")

# Fill shapes, and only those, go into the design's top cell.
filled = pya.Layout()
filled.read(scratch_out)
filled_top = filled.cell(top_name)
counts = {}
for index in filled.layer_indexes():
    info = filled.get_info(index)
    if info.datatype != fill_datatype:
        continue
    # only whole fill shapes inside the band's inner edge, so that no cut
    # sliver stays
    region = pya.Region(filled_top.begin_shapes_rec(index))
    inside = region.inside(pya.Region(fill_area.to_itype(filled.dbu)))
    if inside.count() != region.count():
        print(f"figure gds fill_dropped_{info.layer}_{info.datatype} {region.count() - inside.count()}")
    region = inside
    if region.is_empty():
        continue
    target = design.layer(info.layer, info.datatype)
    design_top.shapes(target).insert(region)
    counts[f"{info.layer}/{info.datatype}"] = region.count()
for key, count in sorted(counts.items()):
    print(f"figure gds fill_shapes_{key.replace('/', '_')} {count}")

design.write(gds_file)  # noqa: F821 (set by -rd)
shutil.rmtree(work)
print(f"GDS wrote {gds_file}")  # noqa: F821
