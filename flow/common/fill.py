"""The kit's fill with closer metal fill. Run as klayout -n sg13g2 -zz -r fill.py
-rd output_file=GDS -rd metal_distances=M1,M2,M3,M4,M5 [-rd no_activ]
[-rd no_topmetal] INPUT, with PDK and KLAYOUT_PATH set as for the kit's
filler.py.

The kit's Metal1 to Metal5 fill keeps 1.5 to 2 um between its squares, which
left the sector's Metal2 at 24% and the top's global Metal2 density at 25%,
under the minimum of 35%. A run-time copy of the kit's metal fill takes the
distances given here, down to the rules' 0.42 um; the device and top metal
fill run as the kit ships them.

Metal2 fill also takes an origin of its own in each free polygon
(multi_origin). On the kit's single grid, the sector's routed logic held
17% Metal2 and the merged top's 800 um windows over it 23.0% to 24.8%, under
the minimum of 25% (M2Fil.h); with an origin per polygon the same logic
holds 20% to 21%."""

import os
import re
import shutil
import tempfile

import pya

macros = os.path.join(os.environ["KLAYOUT_PATH"], "tech", "macros")
distances = [float(value) for value in metal_distances.split(",")]  # noqa: F821 (set by -rd)
if len(distances) != 5 or min(distances) < 0.42:
    raise RuntimeError(f"FILL FAIL: five metal distances of at least 0.42 um, not {metal_distances}")  # noqa: F821

work = tempfile.mkdtemp(prefix="metal_fill_", dir=".")
steps = []
if "no_activ" not in globals():
    steps.append(os.path.join(macros, "sg13g2_filler_ActGatP.lym"))

# metal fill at the given distances
text = open(os.path.join(macros, "sg13g2_filler_Metal.lym")).read()
for number, distance in enumerate(distances, start=1):
    text, count = re.subn(rf"('distance_m{number}' => )[0-9.]+", rf"\g<1>{distance}", text)
    if count != 1:
        raise RuntimeError(f"FILL FAIL: the kit's metal fill has no default distance for Metal{number}")
text, count = re.subn(r"(M2Fil(?:_left)?\.fill(?:_with_left)?\(pattern_m2_[sm], hstep\([^)]*\), vstep\([^)]*\))\)",
                     r"\1, multi_origin)", text)
if count != 2:
    raise RuntimeError(f"FILL FAIL: the kit's metal fill has {count} Metal2 fill steps, not 2")
metal = os.path.join(work, "sg13g2_filler_Metal.lym")
with open(metal, "w") as channel:
    channel.write(text)
steps.append(metal)

if "no_topmetal" not in globals():
    steps.append(os.path.join(macros, "sg13g2_filler_TopMetal.lym"))

for step in steps:
    print(f"fill: {os.path.basename(step)}", flush=True)
    pya.Macro(step).run()

pya.CellView.active().layout().write(output_file)  # noqa: F821 (set by -rd)
shutil.rmtree(work)
print(f"fill: wrote {output_file} with metal distances {distances}")  # noqa: F821
