# Joensuu-TF

Joensuu-TF is the two-dimensional track finder of a drift chamber's Level-1
trigger. Every bunch crossing (three cycles of the 120.24 MHz core clock) it
looks up up to three segments from each of four axial superlayers in pattern
SRAMs, accumulates the roads that they fit, matches the roads on three or four
superlayers and sends up to eight track candidates, sorted by curvature class,
17 cycles after the crossing. The core is built in IHP SG13G2 as four sector
partitions (jtf_sector, each with four RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs)
under a top level (jtf_top) with an AHB-Lite slave for the tables, a 160-bit
pass-through bus and an IEEE 1149.1 TAP that runs March C- on all 16 SRAMs.

![Placed jtf_top](doc/images/jtf_top_placed.png)

The picture is the placed top level (3,267.84 x 3,394.86 um): the four
sectors as grey abstracts in ring order, the cluster finder and control in
the south strip, with the rows level with the vertical channel's mouth left
to the map buses' repeaters, the segment input and pass-through in the west and
east strips, and the five TopMetal2 supply taps (orange). It is drawn by
`make readme-picture` from the placement of build/jtf_top, made with the
signed-off sector's views and the sources of commit ba7ff42.

## Targets and measured results

Sector figures come from the build jtf_sector, rebuilt from synthesis at
commit df61314 with the same sources and scripts as its earlier sign-off
(every flow figure repeated exactly), its GDS made again with the closer
metal fill at commit a8611d3, and its full sign-off run at that commit,
SIGNOFF PASS (figures in runs/signoff.csv, equal to the earlier run's). Top
figures come from the build jtf_top, rebuilt from synthesis through the
merged GDS and views with the commits 6f12390 to 9106d6c and the signed-off
sector's views, and from its full sign-off run `signoff run
signoff/jtf_top.toml -j 10 --record` at commit ac3e088, SIGNOFF FAIL: 27 checks pass, drc
fails, slack and clocks are open (runs/top-rebuild.rst, figures in
runs/signoff.csv). The first build's figures are in
runs/top-final.rst. Function figures come from `signoff run --only
design,bench,coverage,mutants` on the RTL of commit def26c1. Each row names
its run record. Slack is at the slow corner (1.08 V, 125 C) with 5% derate
and 3% setup uncertainty, hold at the fast corner. jtf_sector is signed off;
jtf_top is routed to a merged GDS and not signed off: its misses are below
and in signoff/pending.

| target | limit | measured | run |
|---|---|---|---|
| cycles per crossing | at most 3 | 3.000 | bench run workload |
| latency, slot 0 to cand_frame | at most 17, no spread | 17, min 17, max 17 | bench, all 12 runs |
| bench on the RTL | every run passes | 12 of 12 at the top, plus 2 sector runs at the sector's ports | bench |
| mutants caught | 85% of 30, 70% of 20 in control | top 30/30 and 19/20; sector 30/30 and 20/20 | mutants |
| coverage | 90% of lines and branches | top 99.3% and 98.9%; sector 100% and 100% (98.5% and 97.7% by the chip bench alone) | coverage |
| sector cells (estimate) | about 18,000 | 26,878 after synthesis | runs/sector-route.rst |
| top's own cells (estimate) | about 12,000 | 14,468 after synthesis, 2,758 flops | runs/top-c7.rst |
| sector utilization at the start | 46% | 46.0% (1,440.0 x 1,440.2 um core) | runs/sector-placement.rst |
| sector slack, every mode at both corners | at least 0 | sign-off setup +0.511 ns, hold +0.043 ns (flow's own extraction: +0.069 and +0.043 ns) | `signoff run signoff/jtf_sector.toml`, runs/top-c7.rst |
| sector DRC, LVS, antennas | clean, no waiver | 0 DRC markers with the closer fill (sign-off checks no density at this level), LVS passes, 0 antenna violations | sign-off at a8611d3, runs/top-rebuild.rst |
| sector static IR drop | at most 0.3% | 0.070% at 32.0 mW (typ, workload) | sign-off ir and power |
| top slack, every mode at three corners | at least 0 | sign-off setup -0.210 ns (2 endpoints, the cluster finder's E14 to E15 lane select; -0.999 ns in the first build); hold met in every mode and corner, shift included (-2.173 ns at the scan inputs in the first build) | runs/top-rebuild.rst |
| top clock tree at sign-off | port registers within 0.5 ns of their mean, clock slew at most 150 ps | fails: port registers up to 0.643 ns late (32 of 579, the west strip), clock slew 162 ps at the typical corner on 8 pins, one leaf of the west tap spread over 1.46 mm | runs/top-rebuild.rst |
| top flat timing over both levels | at least 0, port-register skew at most 300 ps | fails: setup -0.210 ns as above, hold met; skew between the top's port registers and a sector's 604 to 728 ps at the slow corner | runs/top-rebuild.rst |
| top DRC, LVS, antennas | clean, no waiver | DRC fails: 8 Metal2 windows of 800 um under 25% (M2Fil.h) and 2 places of Metal3 fill too close to a sector's edge (M3Fil.c); the global density passes (Metal1 to Metal5 37.5% to 47.4% by a KLayout sum); LVS passes; 0 antenna nets | runs/top-rebuild.rst |
| top static IR drop | at most 1.3% | VDD 1.07% (12.9 mV), VSS 0.69% (170.3 mW) | runs/top-rebuild.rst |
| top placed WNS | no worse than -0.42 ns | +0.001 ns after repair, on corner-scaled estimates | runs/top-rebuild.rst |
| top WNS at global route after the tree | at least 0 | +0.056 ns (TNS 0); hold -0.076 ns slow, left to the ECO | runs/top-rebuild.rst |
| top global route | 0 overflows | 0 before and after repair and 1,851 sector diodes | runs/top-rebuild.rst |
| top detailed routing | 0 violations | route stage 0 (two antenna rounds, 152 diodes, 1 net left over); after the ECO 0, with 0 antenna nets | runs/top-rebuild.rst |
| clock skew in a sector | at most 150 ps | 136 ps slow, 57 ps fast (final database, extracted) | runs/sector-route.rst |
| SRAM read path (A_DOUT to word register) | positive | 0.882 ns | runs/sector-route.rst |
| scan chains | at most 500 flops | sector 8 of at most 368; top six core_clk chains of 432 to 436, one fab_clk of 82, one tck of 64, one clock each, each port buffered | runs/top-rebuild.rst |
| spare gates | about 1.5%, every flop within 150 um of each kind | sector 518 (1.7%), 133.7 um; top 350 (1.59% of the final instances), 132.1 um on its final database | runs/sector-route.rst, runs/top-rebuild.rst |
| decap | at least half of the free sites | sector 70.3%; top 79.6% (final database) | runs/sector-route.rst, runs/top-rebuild.rst |
| sign-off (`signoff run`, full) | SIGNOFF PASS at every level | jtf_sector: SIGNOFF PASS (28 checks); jtf_top: SIGNOFF FAIL, 27 checks pass, drc fails, slack and clocks open | runs/top-rebuild.rst |

## Status

Closed: the specification and interface, the reference model, the RTL of
both levels at full size (NBINS = 32), frozen at commit def26c1 with the
cluster finder's offsets in a stage of their own (runs/rtl-freeze.rst), the
chip-level testbench and a sector-level bench that pass on the RTL at both
levels, mutants and coverage above their bars, the constraints of both
levels for func, shift and bist, and a flow that takes both levels from
synthesis to a routed database, a GDS and timing views. jtf_sector is
signed off: rebuilt from synthesis with the committed files, its flow
repeated every figure, and `signoff run` in full ends in SIGNOFF PASS, also
with its GDS made again with the closer metal fill. The top was rebuilt
from synthesis with each scan chain's ports timed against its own clock,
the flow's estimates, extraction and ECO at each corner's RC, a stronger
grid and the closer fill (runs/top-rebuild.rst). Its route stage and ECO end
with 0 router violations and 0 antenna nets, and of its sign-off checks,
function, equivalence, crossings, constraints, electrical rules, the power
grid, static IR drop (VDD 1.07%), power, placement, routing, antennas, LVS
and gate-level simulation pass. Hold is met in every mode at every corner.
The die outlines are fixed: the sector 1,449.12 x 1,447.74 um (2.098 mm2),
the top 3,267.84 x 3,394.86 um (11.094 mm2) (runs/rtl-freeze.rst). The
project's own checks are written and each fails on its bad input; on the
final netlists the scan shift through all 40 chains, the four-state reset
check and March C- from the TAP pass, and the layout targets (utilization,
spares, decap, chains, clock gates) and TopMetal2 spacing pass at both
levels.

Open (each in signoff/pending with its figures; runs/top-rebuild.rst):

- Setup at the top: the cluster finder's E14 to E15 lane select misses by
  0.210 ns on 2 endpoints at sign-off (slow corner, max RC), from 0.477 ns
  before the ECO, whose resizing took it there. A second ECO round on the
  final database is the next step.
- The rebuilt top's clock tree: port registers up to 0.643 ns after their
  mean at the slow corner (limit 0.5 ns) and a clock slew of 162 ps at the
  typical corner (limit 150 ps), both in the west tap's tree: the latest
  port register is the segment input's seg_phi_q[118] in the west strip,
  and one leaf drives 8 registers spread over 1.46 mm of the strip. The
  first build's tree passed both. The same late registers set the flat
  skew between the top's port registers and the sectors' registers, 604 to
  728 ps at the slow corner against 300 ps.
- DRC: the closer fill lifted the merged GDS's global density of Metal1
  to Metal5 to 37.5% to 47.4% (minimum 35%), but 8 Metal2 windows of
  800 um over the sectors' road arrays beside the vertical channel stay
  under 25% (23.0% to 24.8% by a KLayout sum), and the top's Metal3 fill
  stands under 0.42 um from a sector's Metal3 in 2 places at its east
  edge, since the top's no-fill marks stop at the sectors' outline.
- Cell counts are over the estimates (sector 26,878 against 18,000, top
  14,468 against 12,000), with the function neither padded nor cut.
- One top mutant survives, and tb/README.rst gives why and the bench's
  other holes.

## Own checks

The checks of the requirements' targets that `signoff` does not measure run
from `make signoff` after the sign-off runs. Each reads final data only, fails
when an input is missing, and has a `-cases` target that must see it fail on
a bad input kept in tests/cases/. The figures below come from the final
databases and netlists of build/jtf_sector (commit df61314) and of the
rebuilt build/jtf_top (commits 6f12390 to 9106d6c), and flat timing from the
sign-off runs of both levels at commits a8611d3 and ac3e088, with the flat
check of commit 6c9ef3f; runs/top-rebuild.rst gives the output. The
simulation checks ran as `make -o build/jtf_top/6_final.v -o
build/jtf_sector/6_final.v ...`, so that make took the netlists as they
stood.

| check | command | on the data run so far |
|---|---|---|
| scan shift through every chain, gate level | `make check-scan-shift` | passes on the final sector netlist (8 chains, 2,943 flops, 496 shift cycles) and on the final top netlist with four final sector netlists (40 chains, 564 shift cycles) |
| March C- from the TAP, gate level, and a stuck-at SRAM | `make check-bist-gate` | passes on the final top netlist with the final sector netlists (5,120 operations, no fail bit); the stuck cell sets fail bit 11 alone |
| four-state reset, no unknown control output | `make check-reset-x` | passes on the final sector netlist and on the final top netlist (200 core cycles) |
| flat timing over both levels, every mode and corner | `make check-flat-timing` | fails at the slow corner: setup -0.210 ns (the lane select), port-register skew to the sectors 604 to 728 ps; hold met in every mode, and the fast corner passes |
| utilization, skew, spares, decap, chains, clock slew, no clock gates | `make check-layout-targets` | passes at both levels, every mode and corner, on the final databases (top: 350 spares, reach 132.1 um, decap 79.6%, 40 chains of at most 436 flops) |
| TopMetal2 spacing | `make check-tm2-spacing` | passes on the merged top GDS (71 TopMetal2 polygons, 20 um straps, 0 places too close) |
| floorplan and scan targets of the placed sector | `make check-floorplan` | passes in CI |

scripts/sim/README.md and scripts/phys/README.md give the details and the
results on each input.

## Tools

The project needs the machine's installed tools and the IHP SG13G2 kit in
$PDK_ROOT: `signoff` (the sign-off command; only its SIGNOFF PASS is signed
off), OpenROAD and OpenSTA, Yosys with read_slang, OpenROAD-flow-scripts in
$FLOW_HOME (synthesis only), Verilator, Icarus Verilog and KLayout with its
Python module. .ci/run installs the few Debian packages the scripts call.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | function checks with coverage at both levels (lock, design, bench, coverage, mutants), the sector flow through global route with the floorplan check and its failing cases, and early sign-off at both levels |
| `make sector-place`, `sector-groute`, `sector-cts`, `sector-route`, `sector-eco`, `sector-finish`, `sector-gds` | sector stages, each saving a database under build/jtf_sector |
| `make sector-abstract` | the sector's LEF and a Liberty for each corner, a session each, from the final database once it exists |
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-gds` | top stages under build/jtf_top, through the merged GDS |
| `make top-views` | the top's abstract LEF and a Liberty model for each corner, a session each, from the final database |
| `make signoff` | `signoff run` in full at the sector and then the top, and the own checks with their failing cases |

A top trial can run in a build folder of its own on other sector views,
for instance those of the sector's clock tree database: `make top-route_global
TOP_BUILD=build/jtf_top_NAME TOP_SECTOR_VIEWS=FOLDER` (runs/top-c7.rst).

build/ is meant to be a link to a cache folder; every stage rebuilds when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | reference model of the candidates |
| tb/ | chip-level testbench and its description |
| doc/ | specification, interface, integration notes, design review |
| constraints/ | SDC of both levels for the modes func, shift and bist |
| flow/ | synthesis settings and the OpenROAD stages of both levels |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, the specification's locked limits and the open items (signoff/pending) |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | inputs that make the project's own checks fail |
