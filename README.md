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
(every flow figure repeated exactly), and from its full sign-off run at
commit be14f43, SIGNOFF PASS (figures in runs/signoff.csv). Top figures come
from the build jtf_top: placement to global route at commit ba7ff42 with the
signed-off sector's views, detailed routing at 7142b11, the fill, ECO and
GDS stages at ecc6152, and its full sign-off run `signoff run
signoff/jtf_top.toml --record` at commit c45692c, SIGNOFF FAIL (runs/top-final.rst).
Function figures come from `signoff run --only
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
| sector DRC, LVS, antennas | clean, no waiver | 0 DRC markers, LVS passes, 0 antenna violations | sign-off, runs/top-c7.rst |
| sector static IR drop | at most 0.3% | 0.070% at 32.0 mW (typ, workload) | sign-off ir and power |
| top slack, every mode at three corners | at least 0 | sign-off setup -0.999 ns (57 endpoints, the cluster finder's E14 to E15 lane select; flow -0.344 ns after the ECO); hold in func and bist met, in shift -2.173 ns at the scan_in ports | runs/top-final.rst |
| top flat timing over both levels | at least 0, port-register skew at most 300 ps | fails: setup and shift hold as above; skew between the top's port registers and a sector's 466 to 545 ps at the slow corner, 100 to 132 ps fast | runs/top-final.rst |
| top DRC, LVS, antennas | clean, no waiver | DRC: global density of Metal1 to Metal5 25.1% to 34.8% (minimum 35%) and 66 windows under 25%, every other rule passes; LVS fails on one short to VSS that the ECO's router left (passes on the routed top before the ECO); 1 antenna net | runs/top-final.rst |
| top static IR drop | at most 1.3% | 1.554% on VDD, 18.6 mV, in both sign-off runs (170.2 mW) | runs/top-final.rst |
| top placed WNS | no worse than -0.42 ns | +0.007 ns after repair (-0.93 ns before it, E13 to E14) | runs/top-c7.rst |
| top WNS at global route after the tree | at least 0 | +0.059 ns (TNS 0); hold -0.031 ns fast, left to the ECO | runs/top-c7.rst |
| top global route | 0 overflows | 0 before and after repair and 1,846 sector diodes | runs/top-c7.rst |
| top detailed routing | 0 violations | route stage 0 (two antenna rounds, 185 diodes, 3 nets left over); after the ECO's resizing and four antenna rounds with the router capped at iteration 10, 5 shorts in one place | runs/top-final.rst |
| clock skew in a sector | at most 150 ps | 136 ps slow, 57 ps fast (final database, extracted) | runs/sector-route.rst |
| SRAM read path (A_DOUT to word register) | positive | 0.882 ns | runs/sector-route.rst |
| scan chains | at most 500 flops | sector 8 of at most 368; top six core_clk chains of 432 to 436, one fab_clk of 82, one tck of 64, one clock each | runs/top-c7.rst |
| spare gates | about 1.5%, every flop within 150 um of each kind | sector 518 (1.7%), 133.7 um; top 343 (1.55% of the final instances), 132.1 um on its final database | runs/sector-route.rst, runs/top-final.rst |
| decap | at least half of the free sites | sector 70.3%; top 79.8% (final database) | runs/sector-route.rst, runs/top-final.rst |
| sign-off (`signoff run`, full) | SIGNOFF PASS at every level | jtf_sector: SIGNOFF PASS (29 checks); jtf_top: SIGNOFF FAIL on slack, electrical, antenna, routing, lvs, ir and drc | runs/top-c7.rst, runs/top-final.rst |

## Status

Closed: the specification and interface, the reference model, the RTL of
both levels at full size (NBINS = 32), frozen at commit def26c1 with the
cluster finder's offsets in a stage of their own (runs/rtl-freeze.rst), the
chip-level testbench and a sector-level bench that pass on the RTL at both
levels, mutants and coverage above their bars, the constraints of both
levels for func, shift and bist, and a flow that takes both levels from
synthesis to a routed database, a GDS and timing views. jtf_sector is
signed off: rebuilt from synthesis with the committed files, its flow
repeated every figure, and `signoff run` in full ends in SIGNOFF PASS. The
top is routed (0 router violations after its route stage), repaired on
extracted wires by a scripted ECO, filled and merged with the four sector
GDS into one GDS with the kit's fill, and its full sign-off runs; of its
checks, function, equivalence with the RTL and the synthesised netlist,
crossings, constraints, clocks, the power grid, power, placement and
gate-level simulation pass, and LVS passes on the routed top before the ECO. The die outlines are fixed: the sector
1,449.12 x 1,447.74 um (2.098 mm2), the top 3,267.84 x 3,394.86 um (11.094
mm2) (runs/rtl-freeze.rst). The project's own checks are written and each
fails on its bad input; on the final netlists the scan shift through all
40 chains, the four-state reset check and March C- from the TAP pass, and
the layout targets (utilization, spares, decap, chains, clock gates) and
TopMetal2 spacing pass at both levels.

Open (each in signoff/pending with its figures; runs/top-final.rst):

- Setup at the top: the cluster finder's E14 to E15 lane select misses by
  0.999 ns at sign-off (max RC, slow corner) after the ECO, from 1.528 ns
  before it. The path's one-hot register fans out through chains of small
  buffers into an AND-OR tree of weak cells with long wires.
- Shift-mode hold at the scan_in ports (-2.173 ns): the constraints time
  every scan port against tck's registers, and the core_clk chains' first
  flops sit 3.1 ns down the core_clk tree. Each chain's ports need their
  own chain's clock, a change of the constraints that reruns the top.
- Flat timing: besides the two above, the top's port registers spread
  over 0.6 ns of core_clk insertion at the slow corner, so their skew to a
  sector's registers is 466 to 545 ps against 300 ps.
- DRC: the merged GDS is under the global density minimum of 35% on
  Metal1 to Metal5 (25.1% to 34.8%) and under 25% in 66 windows of 800 um;
  every other rule passes. The fill must grow, in the sectors too.
- Static IR drop on VDD 1.554% against 1.3% beside the vertical channel
  (review rows R12 and R13).
- One short between VSS and a signal net on Metal3 in the south strip,
  left by the ECO's router passes (capped at iteration 10), fails routing
  and LVS on the final database; four scan ports have no port buffer, and
  1 net is over the antenna ratio.
- Cell counts are over the estimates (sector 26,878 against 18,000, top
  14,468 against 12,000), with the function neither padded nor cut.
- One top mutant survives, and tb/README.rst gives why and the bench's
  other holes.

## Own checks

The checks of the requirements' targets that `signoff` does not measure run
from `make signoff` after the sign-off runs. Each reads final data only, fails
when an input is missing, and has a `-cases` target that must see it fail on
a bad input kept in tests/cases/. The figures below come from the final
databases and netlists of build/jtf_sector (commit df61314) and build/jtf_top
(its ECO at commit ecc6152), and flat timing from the sign-off run of the
routed top before its ECO (commit dc4e059); runs/top-final.rst gives the
commands and output.

| check | command | on the data run so far |
|---|---|---|
| scan shift through every chain, gate level | `make check-scan-shift` | passes on the final sector netlist (8 chains, 2,943 flops, 496 shift cycles) and on the final top netlist with four final sector netlists (40 chains, 564 shift cycles) |
| March C- from the TAP, gate level, and a stuck-at SRAM | `make check-bist-gate` | passes on the final top netlist with the final sector netlists (5,120 operations, no fail bit); the stuck cell sets fail bit 11 alone (earlier placed top) |
| four-state reset, no unknown control output | `make check-reset-x` | passes on the final sector netlist and on the final top netlist (200 core cycles) |
| flat timing over both levels, every mode and corner | `make check-flat-timing` | fails on the sign-off netlists and SPEF of the routed top before the ECO: setup -1.528 ns, shift hold -2.173 ns, port-register skew to the sectors up to 545 ps at the slow corner (100 to 132 ps fast) |
| utilization, skew, spares, decap, chains, clock slew, no clock gates | `make check-layout-targets` | passes at both levels, every mode and corner, on the final databases (top: 343 spares, reach 132.1 um, decap 79.8%, 40 chains of at most 436 flops) |
| TopMetal2 spacing | `make check-tm2-spacing` | passes on the merged top GDS (71 TopMetal2 polygons, 0 places too close) |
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
