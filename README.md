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

![Routed jtf_top](doc/images/jtf_top_routed.png)

The picture is the routed top level (3,267.84 x 3,394.86 um) of build
jtf_top, signed off at commit 96552d8: the four sectors as grey abstracts,
the top's Metal2 to Metal5 wiring in blue, green, red and violet in the
strips and channels, and the five TopMetal2 supply taps of each rail
(orange). It is drawn by `make readme-picture` from the build's 6_final.def.

## Status

The design is not signed off yet: the closing run's full `make signoff`
has not run. The closing run is `make signoff` from an empty build folder
in a clean checkout, started at commit 8f65e27 and resumed from its saved
stages at 8c507b4, which changes no flow input. It rebuilt the sector
byte for byte and signed it off (SIGNOFF PASS, 29 checks, the die-area goal
included), and it has now built the top through its route, ECO and merged
GDS (runs/top-closure.rst, section Closing run). On that build, `signoff
run signoff/jtf_top.toml --only slack,clocks,electrical,parasitics,corners`
reads setup +0.159 ns and hold +0.085 ns, where the last full sign-off of
the top (96552d8) missed setup by 0.285 ns on the cluster finder's lane
select. Flat timing over both levels passes on that run. signoff/pending is
empty. The rest of `make signoff` on this build (both levels' whole
sign-off and the own checks), the hand-off views and release 1.0 have not
run. Rows below name the run that gave each figure.

## Targets and measured results

Sector figures come from the build jtf_sector, rebuilt from synthesis at
commit df61314 (every flow figure repeated exactly), its GDS made again with
the Metal2 fill of commit 48bbdd4, and its full sign-off at that commit.
Top figures come from the build jtf_top, built from its clock tree stage with
commits 48bbdd4 to 96552d8, and its full sign-off `signoff run
signoff/jtf_top.toml -j 10 --record` at commit 96552d8 (runs/top-clock.rst,
figures in runs/signoff.csv), unless the row names the trial jtf_top_c9.
Function figures come from `signoff run --only design,bench,coverage,mutants`
on the RTL of commit def26c1. Slack is at the slow corner (1.08 V, 125 C)
with 5% derate and 3% setup uncertainty, hold at the fast corner.

| target | limit | measured | run |
|---|---|---|---|
| cycles per crossing | at most 3 | 3.000 | bench run workload, RTL of def26c1 |
| latency, slot 0 to cand_frame | at most 17, no spread | 17, min 17, max 17 | bench, all 12 runs, RTL of def26c1 |
| bench on the RTL | every run passes | 12 of 12 at the top, plus 2 sector runs at the sector's ports | bench, RTL of def26c1 |
| mutants caught | 85% of 30, 70% of 20 in control | top 30/30 and 19/20; sector 30/30 and 20/20 | mutants, RTL of def26c1 |
| coverage | 90% of lines and branches | top 99.3% and 98.9%; sector 100% and 100% | coverage, RTL of def26c1 |
| placed standard cells (no fill, decap or tap; diodes and spares counted) | about 18,000 a sector, 12,000 at the top, 84,000 in the chip (estimates) | sector 31,209 (467 diodes), top 24,250 (2,013 diodes), chip 149,086 | count on the final databases of build jtf_sector (df61314) and build jtf_top (96552d8) |
| cells after synthesis | at most 36,000 a sector, 24,000 at the top | sector 26,878, top 14,468 (its four sectors not counted) | flow synthesis in the closing run at 8f65e27, netlists identical to builds jtf_sector and jtf_top (runs/nbins-flow-synthesis.rst at ce5899d) |
| die outline | sector at most 2,098,000 um2, top at most 11,094,000 um2 | 1,449.12 x 1,447.74 um and 3,267.84 x 3,394.86 um, fixed at RTL freeze | runs/rtl-freeze.rst (def26c1), goals checked by `signoff run --only lock` at 8534593 |
| sector utilization at the start | 46% | 46.0% | build jtf_sector at df61314 (runs/sector-placement.rst) |
| sector slack, every mode at both corners | at least 0 | setup +0.511 ns, hold +0.043 ns; with the kit's fill extracted +0.389 ns and +0.049 ns | sign-off at 48bbdd4, runs/fill-timing.rst |
| sector DRC, LVS, antennas | clean, no waiver | 0 DRC markers, LVS passes, 0 antenna violations | sign-off at 48bbdd4 |
| sector static IR drop | at most 0.3% | 0.070% at 32.0 mW | sign-off at 48bbdd4 |
| top slack, every mode at three corners | at least 0 | closing build: setup +0.159 ns (here_q[53] to lanes[3].u_select.span_q[31]), hold +0.085 ns; with the fill extracted +0.131 ns at the top alone, and -0.131 ns flat on the reset recovery into u_sector1 (open); 96552d8: setup -0.285 ns | closing build, `signoff run --only slack,clocks,electrical,parasitics,corners` at b5b2506 (runs/top-closure.rst) and `make fill-timing` on it (runs/fill-timing.rst); 96552d8 full sign-off |
| top clock tree | port registers within 0.5 ns of their mean, clock slew at most 150 ps | passes (33 of 33 items) | sign-off at 96552d8 |
| skew inside a clock group | at most 150 ps | sector 136 ps; top's south tap at the tree stage: cluster finder 0.310 ns extracted at 96552d8, 0.135 ns in jtf_top_c9 | sector: final database of build jtf_sector at df61314 (runs/sector-route.rst); top: build jtf_top at 96552d8 and trial jtf_top_c9 at 8f65e27 (runs/top-closure.rst) |
| top flat timing over both levels | at least 0, port-register skew at most 300 ps | closing build: passes in every mode and corner, setup +0.159 ns, hold +0.043 ns fast, skew 149 to 272 ps | check-flat-timing on the closing build's sector sign-off and the top's `--only` run above (runs/top-closure.rst) |
| top DRC, LVS, antennas | clean, no waiver | DRC passes with its density rules, LVS passes, antennas pass; stricter deck: one net at 200.06, none over 220; on the closing build's GDS two gates at up to 200.48, none over 220 | sign-off at 96552d8; check-antenna-strict on 96552d8 and on the closing build (runs/top-antenna-strict.rst) |
| top static IR drop | at most 1.3% | VDD 1.08%, VSS 0.71% (170.8 mW) | sign-off at 96552d8 |
| top global route | 0 overflow, no wrapped capacity | jtf_top_c9: 0 before and after repair, no GRT-0114 (96552d8: 0 with 288 GRT-0114 messages) | trial jtf_top_c9 and the closing run at 8f65e27 (runs/top-closure.rst) |
| top WNS at global route | at least 0 | +0.208 ns on estimates fitted to extraction (0.049 ns above the extracted worst); hold +0.201 ns slow, +0.102 ns fast | trial jtf_top_c9 and the closing run, identical (runs/top-closure.rst) |
| global-route estimate against extraction | within about 50 ps | 20 worst paths: mean +0.820 ns before the fit, +0.008 ns after, largest 0.189 ns | build jtf_top at 96552d8 (runs/top-estimates.rst) |
| scan chains | at most 500 flops | sector 8 of at most 368; top 40 chains of at most 436 | layout targets check on the final databases of jtf_sector (df61314) and jtf_top (96552d8) |
| spare gates | about 1.5%, every flop within 150 um of each kind | sector 518 (1.7%), 133.7 um; top 350 (1.57%), 132.1 um | layout targets check on the final databases of jtf_sector (df61314) and jtf_top (96552d8) |
| decap | at least half of the free sites | sector 70.3%, top 77.7% | layout targets check on the final databases of jtf_sector (df61314) and jtf_top (96552d8) |
| sign-off (`signoff run`, full) | SIGNOFF PASS at every level | jtf_sector: SIGNOFF PASS (28 checks at 48bbdd4, 29 in the closing run); jtf_top: last full run SIGNOFF OPEN (96552d8, slack only); the closing build's full run has not been made | sector at 48bbdd4 and again in the closing run at 8f65e27; top at 96552d8 (runs/top-clock.rst, runs/top-closure.rst) |

Closed: the specification and interface, the reference model, the RTL of
both levels at full size (NBINS = 32), frozen at commit def26c1
(runs/rtl-freeze.rst), the chip-level testbench and a sector-level bench
that pass on the RTL, mutants and coverage above their bars, the
constraints of both levels for func, shift and bist, a flow that takes both
levels from synthesis to a routed database, a merged GDS and timing views,
the sector's sign-off (at 48bbdd4, and again from an empty build folder in
the closing run at 8f65e27), and every sign-off check of the top but slack
(96552d8), and slack, clocks, electrical, parasitics, corners and flat
timing on the closing build. The global route of the top has true capacities (no GRT-0114)
and estimates fitted to extraction, and the south tap's units lie within
0.135 ns at the tree stage (trial jtf_top_c9 at 8f65e27,
runs/top-closure.rst). The project's own checks are written and each fails
on its bad input. `make handoff` writes the hand-off views of both levels
(doc/integration.rst). No locked limit misstates the requirements: the
cells limits are ceilings against a runaway synthesis, and the
requirements' cell counts are estimates.

Open (signoff/pending is empty; the fill miss below is outside sign-off):

- The closing build's full `make signoff` (both levels' whole sign-off,
  including DRC, LVS, antennas and IR drop on the new top GDS, and the own
  checks with their cases), the top's views, `make handoff` and release
  1.0 with its `--release` runs. The top's slack, clocks, electrical,
  parasitics and corners checks and flat timing pass on that build
  (runs/top-closure.rst).
- Timing with the kit's fill (`make fill-timing` on the closing build,
  runs/fill-timing.rst, section The closing build): the sector keeps
  +0.389 ns and the top +0.131 ns, hold stays positive everywhere, but
  flat recovery from the top's core reset synchronizer to u_sector1's
  table words falls from +0.397 to -0.131 ns on 8 endpoints. The cause is
  two sg13g2_buf_2 on the sector's reset branch driving 0.43 and 0.20 pF.
  This is not a sign-off check (sign-off times the layout without fill),
  so signoff/pending does not list it, but it misses the requirements'
  timing after fill and is not fixed.
- The cell counts are over the requirements' estimates, with the function
  neither padded nor cut. The flow's synthesis at NBINS = 24 would count
  20,958 a sector (runs/nbins-flow-synthesis.rst).
- One top mutant survives (tb/README.rst).
- Weaknesses: the top's route stage took 4 h 42 min in the closing run,
  most of it in passes of the detailed router that run on one thread at a
  crowded spot where the south strip meets the channel between the south
  sectors, and it cannot resume inside the stage (runs/run-times.rst);
  timing figures before fill read up to 0.08 ns better at the top and
  0.25 ns better in the sector than with the fill extracted.

## Own checks

The checks of the requirements' targets that `signoff` does not measure run
from `make signoff`: those that read only the flow's final files run beside
the two sign-off runs, and flat timing and the layout targets, which read
the sign-off netlists and SPEF, after them. Each reads final data only, fails
when an input is missing, and has a `-cases` target that must see it fail on
a bad input kept in tests/cases/. The figures below come from the final
databases and netlists of build/jtf_sector (commit df61314) and of
build/jtf_top built from its tree stage (commits 48bbdd4 to 96552d8), and
flat timing from the sign-off runs of both levels at commits 48bbdd4 and
96552d8 (runs/top-clock.rst), unless a row names the closing build. The
closing build's scan shift, BIST, four-state reset, layout targets and
TopMetal2 checks have not run yet; they run in its `make signoff`. The simulation checks ran as
`make -o build/jtf_top/6_final.v -o build/jtf_sector/6_final.v ...`, so
that make took the netlists as they stood.

| check | command | on the data run so far |
|---|---|---|
| scan shift through every chain, gate level | `make check-scan-shift` | passes on the final sector netlist (8 chains, 2,943 flops, 496 shift cycles) and on the final top netlist with four final sector netlists (40 chains, 564 shift cycles); both bad cases fail |
| March C- from the TAP, gate level, and a stuck-at SRAM | `make check-bist-gate` | passes on the final top netlist with the final sector netlists (5,120 operations, no fail bit); the stuck cell sets fail bit 11 alone |
| four-state reset, no unknown control output | `make check-reset-x` | passes on the final sector netlist and on the final top netlist (200 core cycles) |
| flat timing over both levels, every mode and corner | `make check-flat-timing` | closing build (the sector's sign-off run and the top's `--only` sign-off run at b5b2506): passes in every mode and corner, setup +0.159 ns (the lane select), hold +0.104 ns slow and +0.043 ns fast, port-register skew to each sector 149 to 272 ps (runs/top-closure.rst). At 96552d8 it failed on setup only (-0.285 ns) |
| utilization, skew, spares, decap, chains, clock slew, no clock gates | `make check-layout-targets` | passes at both levels, every mode and corner, on the final databases (top: 350 spares, 1.57% of 22,241 instances, reach 132.1 um, decap 77.7%, 40 chains of at most 436 flops) |
| TopMetal2 spacing | `make check-tm2-spacing` | passes on the merged top GDS (71 TopMetal2 polygons, 20 um straps, 0 places too close) |
| stricter antenna deck on the merged top GDS, ratio up to 220 | `make check-antenna-strict` | passes on the closing build's GDS at b5b2506: two gates at up to 200.48, none over 220; one net at 200.06 on the GDS signed off at 96552d8 (runs/top-antenna-strict.rst); the bad case fails |
| timing with the kit's fill extracted | `make fill-timing` | closing build at b5b2506: sector setup +0.389 ns, top +0.131 ns, hold no worse than -0.009 ns and positive everywhere, but flat reset recovery into u_sector1 -0.131 ns on 8 endpoints (open). At 96552d8: top -0.353 ns (runs/fill-timing.rst) |
| floorplan and scan targets of the placed sector | `make check-floorplan` | passes in CI |

`make fill-timing` runs on its own (about half an hour), outside `make
signoff`. scripts/sim/README.md and scripts/phys/README.md give the details
and the results on each input.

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
| `make signoff` | the flow of both levels brought up to date, then `signoff run` in full at the sector and then the top beside the own checks and failing cases that read only final files, then flat timing, the layout targets and the flat timing cases on the sign-off runs; `SIGNOFF_CORES` (8) and `SIGNOFF_JOBS` (6) set its parallelism |
| `make handoff` | the hand-off views of both levels, the scan shift and March C- logs and a manifest, from the final databases and sign-off runs, into build/handoff |
| `make readme-picture` | the README's picture from the top's final DEF |
| `make fill-timing` | both levels extracted with the kit's fill and timed against the extraction without it |

A top trial can run in a build folder of its own on other sector views,
for instance those of the sector's clock tree database: `make top-route_global
TOP_BUILD=build/jtf_top_NAME TOP_SECTOR_VIEWS=FOLDER` (runs/top-c7.rst).

build/ is meant to be a link to a cache folder. Every stage reruns when the
content of its inputs or its thread count changes, and a stage stopped
before its end runs again, so a stopped `make signoff` resumes from its last
saved stage. A second make on the same build folder stops at once.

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
