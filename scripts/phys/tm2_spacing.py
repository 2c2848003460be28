import sys

import klayout.db as db


def fail(message):
    print(f"tm2 MISS: {message}")
    print("TM2 SPACING FAIL: the check could not run")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: tm2_spacing.py GDS TOPCELL")
gds_file, top_name = sys.argv[1:]

# rule: lines wider than 5 um keep 5 um from any TopMetal2 beside them over
# a parallel run of more than 50 um (the kit's TM2.bR)
topmetal2 = (134, 0)
wide_um = 5.0
space_um = 5.0
run_um = 50.0

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"{gds_file} cannot be read: {error}")
top = layout.cell(top_name)
if top is None:
    fail(f"{gds_file} has no cell {top_name}")
print(f"tm2 inputs: {gds_file}, cell {top_name}")

dbu = layout.dbu
layer = layout.find_layer(*topmetal2)
if layer is None:
    fail(f"{gds_file} has no TopMetal2 layer {topmetal2[0]}/{topmetal2[1]}")
metal = db.Region(top.begin_shapes_rec(layer)).merged()
if metal.is_empty():
    fail(f"{top_name} has no TopMetal2 shapes")

# Opening by just over half the width keeps the parts wider than 5 um.
half = int(round(wide_um / 2 / dbu)) + 1
wide = metal.sized(-half).sized(half) & metal
print(f"tm2 figure: {metal.count()} TopMetal2 polygons, {wide.count()} of them with parts wider than {wide_um} um")
if wide.is_empty():
    print(f"tm2 ok: no TopMetal2 line wider than {wide_um} um, so nothing to space")
    print("TM2 SPACING PASS")
    sys.exit(0)

# Every space under 5 um along a parallel run of more than 50 um, kept where
# one of its two edges lies on a wide part.
candidates = metal.space_check(int(round(space_um / dbu)), False, db.Metrics.Projection, None,
                               int(round(run_um / dbu)) + 1, None)
pairs = [pair for pair in candidates.each()
         if not db.Edges([pair.first]).interacting(wide).is_empty()
         or not db.Edges([pair.second]).interacting(wide).is_empty()]
closest = min(pairs, key=lambda pair: pair.distance(), default=None)
line = (f"TopMetal2 {len(pairs)} places under {space_um} um beside a line wider than {wide_um} um "
        f"over more than {run_um} um (at most 0)")
if len(pairs):
    box = closest.bbox()
    print(f"tm2 MISS: {line}, the closest {closest.distance() * dbu:.3f} um at "
          f"({box.center().x * dbu:.1f}, {box.center().y * dbu:.1f})")
    print("TM2 SPACING FAIL")
    sys.exit(1)
print(f"tm2 ok: {line}")
print("TM2 SPACING PASS")
