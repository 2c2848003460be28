"""Stream the routed top from its DEF, merge the sectors' and the cells' layout
and the kit's fill. Run as klayout -b -r gds.py -rd def_file=DEF
-rd top_file=GDS -rd gds_file=GDS from the build folder."""

import os
import re
import shutil
import subprocess
import tempfile

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
klayout_tech = os.path.join(pdk, "libs.tech", "klayout")
layer_map = os.path.join(klayout_tech, "tech", "sg13g2.map")
top_name = "jtf_top"
sector_name = "jtf_sector"


# KLayout ends a script quietly, with status 0, on sys.exit.
def fail(message):
    raise RuntimeError(f"GDS FAIL: {message}")


allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# layers (layer, datatype)
fill_datatype = 22
nofill_datatype = 23
edge_seal = (39, 0)
device_layers = (1, 5)
sector_filled_layers = (1, 5, 8, 10, 30, 50, 67)
top_metal1 = (126, 0)
boundary = (189, 4)

# DEF with the kit's layer map; the LEF files by full path, since a LEF
# that the technology finds from the DEF's folder loses the vias quietly
tech = pya.Technology()
tech.load(os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"], os.environ["SECTOR_LEF"]]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (set by -rd)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")  # noqa: F821

# Cells other than the DEF's own vias keep only their name; the standard
# cells' layout comes from the kit, the sector's from its own GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.environ["STD_GDS"])

design = pya.Layout()
design.dbu = layout.dbu
design_top = design.create_cell(top_name)
design_top.copy_tree(top)
die = design_top.dbbox_per_layer(design.layer(*boundary))
if die.empty():
    fail("the DEF gave no die area")

# the top alone, with the sectors as empty cells, which the fill's scratch
# copy starts from
design.write(top_file)  # noqa: F821 (set by -rd)
print(f"GDS wrote {top_file}")  # noqa: F821
scratch = pya.Layout()
scratch.dbu = design.dbu
scratch_top = scratch.create_cell(top_name)
scratch_top.copy_tree(design_top)

# Sector layout. Its cells come in under new names where a name is taken;
# the kit's cells among them are the same layout, so their instances go
# back to the top's copy.
sector_options = pya.LoadLayoutOptions()
sector_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.RenameCell
before = {cell.name for cell in design.each_cell()}
design.read(os.environ["SECTOR_GDS"], sector_options)
sector_cells = [cell for cell in design.each_cell() if cell.name not in before]
# The sectors' empty cell is a ghost cell, which the read fills in place.
sector = design.cell(sector_name)
if sector is None or sector.child_cells() == 0:
    fail(f"no cell {sector_name} with layout in {os.environ['SECTOR_GDS']}")
placed = sum(1 for instance in design_top.each_inst() if instance.cell_index == sector.cell_index())
if placed != 4:
    fail(f"{placed} sector instances in the top, not four")
merged = 0
for cell in list(sector_cells):
    base = cell.name.split("$")[0]
    if base == cell.name or not base.startswith("sg13g2_") or design.cell(base) is None:
        continue
    target = design.cell(base).cell_index()
    for parent in list(cell.each_parent_inst()):
        parent.child_inst().cell_index = target
    design.delete_cell(cell.cell_index())
    merged += 1
print(f"figure gds sector_instances {placed}")
print(f"figure gds cells_merged {merged}")
empty = [cell.name for cell in design.each_cell()
         if cell.is_empty() and cell.cell_index() != design_top.cell_index() and not allowed_empty.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout, the first: {', '.join(empty[:5])}")

# kit fill
# The kit's fill runs on a scratch copy of the top's own shapes and cells,
# inside a seal ring frame just outside the die, with no-fill marks over
# every cell on the device layers. The sectors carry their own fill up to
# Metal5 and get no-fill marks there; over them only the top metals are
# filled, against the sectors' TopMetal1 supply straps. The sectors' marks
# reach sector_fill_margin past their outline: at the outline itself, the
# rebuilt top's Metal3 fill stood under 0.42 um from a sector's pins in two
# places (M3Fil.c).
sector_fill_margin = 1.0
frame = pya.Region(pya.Box(die.enlarged(20.0, 20.0).to_itype(scratch.dbu)))
frame -= pya.Region(die.to_itype(scratch.dbu))
scratch_top.shapes(scratch.layer(*edge_seal)).insert(frame)
sector_tm1 = pya.Region(sector.begin_shapes_rec(design.layer(*top_metal1)))
for instance in design_top.each_inst():
    box = instance.bbox()
    if instance.cell_index == sector.cell_index():
        margin = int(round(sector_fill_margin / scratch.dbu))
        for layer in sector_filled_layers:
            scratch_top.shapes(scratch.layer(layer, nofill_datatype)).insert(box.enlarged(margin, margin))
        scratch_top.shapes(scratch.layer(*top_metal1)).insert(sector_tm1.transformed(instance.cplx_trans))
    else:
        for layer in device_layers:
            scratch_top.shapes(scratch.layer(layer, nofill_datatype)).insert(box)

work = tempfile.mkdtemp(prefix="fill_", dir=".")
scratch_in = os.path.join(work, "scratch.gds")
scratch_out = os.path.join(work, "filled.gds")
scratch.write(scratch_in)
env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_tech)
# Metal1 to Metal4 fill at the rules' closest spacing, Metal5 a little wider,
# which keeps it under the global maximum of 60% over the sector's straps
metal_distances = "0.42,0.42,0.42,0.42,1.0"
command = ["klayout", "-n", "sg13g2", "-zz", "-r", fill_script, "-rd", f"output_file={scratch_out}",  # noqa: F821
           "-rd", f"metal_distances={metal_distances}", scratch_in]
print("GDS fill: " + " ".join(command), flush=True)
result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(result.stdout)
if result.returncode != 0 or not os.path.exists(scratch_out):
    fail(f"the kit's fill stopped with {result.returncode}")

filled = pya.Layout()
filled.read(scratch_out)
filled_top = filled.cell(top_name)
counts = {}
for index in filled.layer_indexes():
    info = filled.get_info(index)
    if info.datatype != fill_datatype:
        continue
    region = pya.Region(filled_top.begin_shapes_rec(index))
    region &= pya.Region(die.to_itype(filled.dbu))
    if region.is_empty():
        continue
    design_top.shapes(design.layer(info.layer, info.datatype)).insert(region)
    counts[f"{info.layer}/{info.datatype}"] = region.count()
for key, count in sorted(counts.items()):
    print(f"figure gds fill_shapes_{key.replace('/', '_')} {count}")

design.write(gds_file)  # noqa: F821 (set by -rd)
shutil.rmtree(work)
print(f"GDS wrote {gds_file}")  # noqa: F821
