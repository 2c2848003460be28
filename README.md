# Joensuu-TF

Joensuu-TF is the two-dimensional track finder of a drift chamber's Level-1
trigger. Every bunch crossing (three cycles of the 120.24 MHz core clock) it
looks up up to three segments from each of four axial superlayers in pattern
SRAMs, accumulates the roads that they fit, matches the roads on three or four
superlayers and sends up to eight track candidates, sorted by curvature class,
17 cycles after the crossing. The core is built in IHP SG13G2 as four sector
partitions (jtf_sector, each with four RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs)
under a top level (jtf_top) with an AHB-Lite slave for the tables, a 160-bit
pass-through bus and a TAP that runs March C- on all 16 SRAMs.

Release 1.0 was built and signed off at NBINS = 32 track-phi bins per
sector. The design now defaults to NBINS = 24, the lowest accepted value,
which puts the chip nearest the requirements' cell estimate, and this
derivative has been laid out at both levels with outlines of its own. The
RTL is the same at every setting, read through one define.

![Routed jtf_top](doc/images/jtf_top_routed.png)

The picture is the derivative's routed top level (3,156.48 x 3,281.46 um,
flow inputs of commit 80b53ea): the four sectors as grey abstracts, the
top's Metal2 to Metal5 wiring in blue, green, red and violet in the strips
and channels, and the TopMetal2 supply taps (orange). It is drawn by `make
readme-picture` from the build's 6_final.def.

## The derivative at NBINS 24

Closed: both levels give SIGNOFF PASS on the mended RTL in a build from
an empty build folder, jtf_sector with 29 checks and jtf_top with 30
checks (the record check not judged, since these runs renewed
runs/signoff.csv with --record), and every own check passes but one. The
stricter antenna deck finds no gate over 220 on the merged top GDS and no
marker on the sector's GDS. Open: the four-state reset check fails with
ahb_hready tied to the slave's own ahb_hreadyout, and stands in
signoff/pending. The RTL is not frozen.

The RTL carries four reset mends (commits 80f23fa and f56796a,
runs/reset-mends.rst and runs/layout-24-signoff.rst): a transfer handed to
the AHB slave while it is in reset, or whose data phase a fabric reset
cuts, ends with ERROR after the release; table writes answered OKAY reach
their SRAMs through a core reset; and MBIST_STATUS shows the fail bits only
in step with done. Each has a bench case that fails on the RTL before the
mend.

All figures below come from one build of flow inputs of 80b53ea, made
from an empty build folder by `make signoff` at 80b53ea and resumed by
`make signoff SIGNOFF_RECORD=--record` at 51450b7 and at 0491242; the last
of these wrote the top GDS and ran both levels' sign-off with --record and
every own check (runs/antenna-diodes.rst). Every diode at the sector
edges and the SRAM inputs is placed by the flow (same record).

| target | limit | measured at NBINS 24 | run |
|---|---|---|---|
| cycles per crossing, latency | at most 3, at most 17 with no spread | 3, 17 (min 17, max 17) | bench in both sign-off runs |
| bench on the RTL and the netlists | every run passes | top 17 of 17, sector bench 15 of 15; gatesim 24 of 24 at each level | sign-off runs |
| mutants caught | 85% of 30, 70% of 20 in control | top 29/30 and 20/20, sector 30/30 and 20/20; the one top survivor argued in tb/README.rst | sign-off runs |
| coverage | 90% of lines and branches | top 99.66% and 99.25%, sector 100% and 100% | sign-off runs |
| die outline | sector at most 2,098,000 um2, top at most 11,094,000 um2 | 1,393.44 x 1,391.04 um (1,938,331 um2) and 3,156.48 x 3,281.46 um (10,357,863 um2) | goals checks of both sign-off runs |
| cells after synthesis | at most 36,000 a sector, 24,000 at the top | sector 20,967, top 12,198 | sign-off runs |
| placed standard cells | about 18,000 a sector, 12,000 at the top (estimates) | sector 26,095 (1,616 diodes), top 21,026 (1,647 diodes) | check-layout-targets |
| sector utilization at the start | 46% | 45.99% | check-layout-targets |
| slack, every mode and corner | at least 0 | sector setup +0.704 ns, hold +0.050 ns; top setup +0.429 ns, hold +0.056 ns | sign-off runs |
| flat timing over both levels | at least 0, port-register skew at most 300 ps | passes in func, shift and bist at both corners: setup +0.429 ns, hold +0.050 ns; skew to the sectors 0.190 to 0.198 ns slow | check-flat-timing |
| skew inside a clock group | at most 150 ps | sector 0.129 ns (extracted, slow) | check-layout-targets |
| DRC, LVS, antennas | clean, no waiver | pass at both levels | sign-off runs |
| stricter antenna deck | no gate over 220 (kit's limit 200) | top GDS: none over 220, one gate at 200.22 (the SCD input of u_cluster_finder.map_q[134], outside the sectors); sector GDS: no marker | check-antenna-strict (top), antenna_strict.py (sector) |
| static IR drop | sector at most 0.3%, top at most 1.3% | sector 0.126% (27.2 mW), top 1.225% VDD and 0.659% VSS (147.5 mW) | sign-off runs |
| scan chains | at most 500 flops | sector 8 of at most 296; top 40 chains, 500 shift cycles | check-layout-targets, check-scan-shift |
| four-state reset | no control output unknown after reset | passes with ahb_hready high until the release; with ahb_hready tied to ahb_hreadyout 163 unknown samples of ahb_hreadyout and ahb_hresp (listed) | check-reset-x |
| spare gates | about 1.5%, every flop within 150 um of each kind | sector 483 (1.97%), 127.4 um; top 357 (1.84%), 148.1 um | check-layout-targets |
| decap | at least half of the free sites | sector 76.5%, top 83.0% | check-layout-targets |
| sign-off | SIGNOFF PASS at every level | jtf_sector SIGNOFF PASS (29 checks); jtf_top SIGNOFF PASS (30 checks); both with --record, which renewed their rows of runs/signoff.csv | sign-off runs |

Open at NBINS 24:

- The AHB slave's two flops that carry a transfer through a fabric reset
  have no reset. Where ahb_hready is the slave's own ahb_hreadyout they
  keep their power-up value, so the four-state reset check fails in that
  drive and the first release can give one ERROR with no transfer pending
  (doc/interface.rst, section AHB-Lite slave).
- No bench can make a BIST fail bit at jtf_top's ports, so the TAP's half
  of the MBIST_STATUS mend is tested by no bench (runs/reset-mends.rst).
- The stricter antenna deck lists no gate under 200, so the margin of the
  other nets on the top GDS is not known; one gate stands at 200.22.
- The top's ECO keeps release 1.0's 1.1 ns reset margin, which has not been
  tried lower.

No ECO or metal-change script of an earlier layout stands outside the
flow: the ECO stages of both levels (flow/jtf_sector/eco.tcl,
flow/jtf_top/eco*.tcl) run in every build.

## Release 1.0

Both levels are signed off, and release 1.0 is commit 6bb0f92.

- The closing build: `make signoff` in a clean checkout from an empty build
  folder at commit 8f65e27, resumed from its saved stages across sessions.
  Every stage reran whose inputs' content changed; at the end only the
  top's ECO stage and what follows it (the reset step of commits 8ff147a
  and 2957ff4) and the sector's GDS (its fill band, 6bb0f92) had changed
  (runs/top-closure.rst, sections Closing run, The ECO's reset step and
  The sectors' fill band).
  A build from an empty folder at 6bb0f92 in one go was not made (about
  nine hours); the flow repeats exactly at its fixed thread counts, as
  the closing run's sector (byte for byte) and the top's global and first
  detailed route (the trial's figures) showed.
- `make signoff` at 6bb0f92 on that build: SIGNOFF PASS at jtf_sector (29
  checks) and at jtf_top (30 checks), and SIGNOFF AND OWN CHECKS PASS, every
  own check and every bad-input case included.
- Release 1.0: `signoff run signoff/NAME.toml --release` at 6bb0f92 on the
  same build, with the locked limits compared: SIGNOFF PASS at jtf_sector
  (30 checks) and at jtf_top (31 checks) (runs/top-closure.rst, section
  The sectors' fill band). The same runs at 8392e00, before the fill band,
  are recorded in its section Sign-off and release.
- With the kit's fill extracted (`make fill-timing`, 6bb0f92), every level
  and mode meets setup and hold: flat +0.130 ns setup and +0.042 ns hold.
- signoff/pending is empty. `make handoff` wrote the hand-off of both levels
  from this build (doc/integration.rst).
- NBINS, the track-phi bins per sector, is set for a whole build by one
  define (rtl/jtf_defines.svh, now 24 unless `make NBINS=N` gives 24 to 40).
  The RTL, the model and both benches read it. Before the reset mends, the
  flow's synthesis at 32 gave both levels' netlists byte for byte as
  release 1.0's sources did, so release 1.0's layout and sign-off figures
  stood for that RTL
  (runs/nbins-flow-synthesis.rst, flow synthesis at c3bd929 and c13f929).
  The function checks pass at both levels at NBINS 24, 28, 32, 36 and 40,
  and the chip bench at every value from 24 to 40, at commit 3acb5ab, after
  fixes to the top's cluster finder away from 32
  (runs/nbins-function.rst; doc/design_review.rst, rows N1 to N3). CI runs
  the function checks, mutants included, at 24 beside 32; `.ci/run` on a
  clean clone with an empty HOME passed at 60bbcbf in 19 min 49 s, of which
  the four function runs side by side took about 11 min. The flow's
  synthesis puts the chip nearest the 84,000-cell estimate at NBINS = 24: 95,934 cells, 85,285
  without the buffers that placement removes.

### Targets and measured results of release 1.0

Figures come from the closing build and `make signoff` at commit 6bb0f92
(both levels' sign-off and the own checks), unless the row names another
run. The top's sign-off figures equal those that `signoff run
signoff/jtf_top.toml --record` wrote to runs/signoff.csv from the same
build at 2957ff4. Function figures (the first five rows) come from the
function checks at commit 3acb5ab (runs/nbins-function.rst) unless the row
names another run. The RTL has changed since release 1.0 only where NBINS
is read and in the cluster finder's handling of other settings, and at 32
the synthesized netlists are byte for byte release 1.0's.
Slack is at the slow corner (1.08 V, 125 C) with 5% derate and 3% setup
uncertainty, hold at the fast corner.

| target | limit | measured | run |
|---|---|---|---|
| cycles per crossing | at most 3 | 3.000 | bench run workload in the sign-off runs |
| latency, slot 0 to cand_frame | at most 17, no spread | 17, min 17, max 17 | bench, all 12 runs |
| bench on the RTL and the netlists | every run passes | 12 of 12 at the top on the RTL at every NBINS from 24 to 40; 2 sector runs at the sector's ports at 24, 28, 32, 36 and 40; on the synthesized and final netlists at 32, 12 of 12 with the bench of release 1.0 | function checks at 3acb5ab (runs/nbins-function.rst); gatesim in the sign-off runs at 6bb0f92 |
| mutants caught | 85% of 30, 70% of 20 in control | top 30/30 and 19/20 at NBINS 32 and 24; sector 30/30 and 20/20 with both benches at 32 and 24, by the chip bench alone (the release bar) 28/30 and 17/20 at 32, 29/30 and 17/20 at 24; every survivor argued in tb/README.rst | function checks at 3acb5ab (runs/nbins-function.rst) |
| coverage | 90% of lines and branches | top 99.3% and 98.9%, sector 100% and 100%, at each of NBINS 24, 28, 32, 36 and 40 | function checks at 3acb5ab (runs/nbins-function.rst) |
| placed standard cells (no fill, decap or tap; diodes and spares counted) | about 18,000 a sector, 12,000 at the top, 84,000 in the chip (estimates) | sector 31,209 (467 diodes), top 24,329 (2,040 diodes), chip 149,165 | check-layout-targets in `make signoff` at 6bb0f92 |
| cells after synthesis | at most 36,000 a sector, 24,000 at the top | sector 26,874, top 14,468 (its four sectors not counted); at NBINS 24 sector 20,954, top 12,118 | sign-off at 6bb0f92; flow synthesis at c3bd929 (runs/nbins-flow-synthesis.rst) |
| die outline | sector at most 2,098,000 um2, top at most 11,094,000 um2 | 1,449.12 x 1,447.74 um and 3,267.84 x 3,394.86 um, fixed at RTL freeze | goals checks of the sign-off runs |
| sector utilization at the start | 46% | 45.99% | check-layout-targets at 6bb0f92 |
| sector slack, every mode at both corners | at least 0 | setup +0.511 ns, hold +0.043 ns; with the kit's fill extracted +0.389 ns and +0.049 ns | sign-off at 6bb0f92; `make fill-timing` at 6bb0f92 (runs/fill-timing.rst) |
| sector DRC, LVS, antennas | clean, no waiver | 0 DRC markers, LVS passes, 0 antenna violations | sign-off at 6bb0f92 |
| sector static IR drop | at most 0.3% | 0.070% at 32.0 mW | sign-off at 6bb0f92 |
| top slack, every mode at three corners | at least 0 | setup +0.158 ns (here_q[53] to lanes[3].u_select.span_q[31]), hold +0.084 ns; with the fill extracted +0.130 ns and +0.077 ns | sign-off at 6bb0f92; `make fill-timing` at 6bb0f92 |
| top clock tree | port registers within 0.5 ns of their mean, clock slew at most 150 ps | 0.175 ns at most from the mean, clock slew 61.2 ps (33 of 33 items) | sign-off at 6bb0f92 |
| skew inside a clock group | at most 150 ps | sector 136 ps (extracted, func slow); top's cluster finder 0.135 ns at the tree stage | sector: check-layout-targets at 6bb0f92; top: closing run's tree stage at 8f65e27 (runs/top-closure.rst) |
| flat timing over both levels | at least 0, port-register skew at most 300 ps | passes in every mode and corner: setup +0.158 ns, hold +0.107 ns slow and +0.043 ns fast, port-register skew 150 to 272 ps | check-flat-timing in `make signoff` at 6bb0f92 |
| flat timing with the kit's fill | at least 0 | setup +0.130 ns, hold +0.042 ns; reset recovery into u_sector1 +0.255 ns (-0.131 ns before the ECO's reset step) | `make fill-timing` at 6bb0f92 (runs/fill-timing.rst, section The reset chain's repair) |
| top DRC, LVS, antennas | clean, no waiver | DRC passes with its density rules, LVS passes, antennas pass; stricter deck: two gates at up to 200.48, none over 220 | sign-off at 6bb0f92; check-antenna-strict at 6bb0f92 (runs/top-antenna-strict.rst) |
| top static IR drop | at most 1.3% | VDD 1.064%, VSS 0.725% (170.7 mW) | sign-off at 6bb0f92 |
| top global route | 0 overflow, no wrapped capacity | 0 before and after repair, no GRT-0114 | closing run at 8f65e27 (runs/top-closure.rst) |
| top WNS at global route | at least 0 | +0.208 ns on estimates fitted to extraction (0.049 ns above the extracted worst); hold +0.201 ns slow, +0.102 ns fast | closing run at 8f65e27 (runs/top-closure.rst) |
| global-route estimate against extraction | within about 50 ps | 20 worst paths: mean +0.820 ns before the fit, +0.008 ns after, largest 0.189 ns; closing run's worst 0.049 ns | build jtf_top at 96552d8 (runs/top-estimates.rst); closing run |
| scan chains | at most 500 flops | sector 8 of at most 368 flops; top 40 of at most 436 | check-layout-targets at 6bb0f92 |
| spare gates | about 1.5%, every flop within 150 um of each kind | sector 518 (1.68%), 133.7 um; top 329 (1.48%), 132.1 um | check-layout-targets at 6bb0f92 |
| decap | at least half of the free sites | sector 70.3%, top 76.9% | check-layout-targets at 6bb0f92 |
| sign-off (`signoff run`, full) | SIGNOFF PASS at every level | jtf_sector SIGNOFF PASS (29 checks), jtf_top SIGNOFF PASS (30 checks); `--release`: jtf_sector SIGNOFF PASS (30), jtf_top SIGNOFF PASS (31) | `make signoff` and the release runs at 6bb0f92 (runs/top-closure.rst) |

Closed: the specification and interface, the reference model, the RTL of
both levels at full size (NBINS = 32), frozen at commit def26c1
(runs/rtl-freeze.rst) and since then changed only so that NBINS can be set
from 24 to 40 with the netlists at 32 unchanged, the chip-level testbench
and a sector-level bench that pass on the RTL at every NBINS from 24 to 40
(both levels' function checks at 24, 28, 32, 36 and 40), mutants and
coverage above their bars, the
constraints of both levels for func, shift and bist, the flow that takes
both levels from synthesis to a routed database, a merged GDS and timing
views, the sign-off of both levels with every own check (`make signoff` at
6bb0f92), timing with the kit's fill at every level, the hand-off views of
both levels (`make handoff`, doc/integration.rst) and release 1.0. No
locked limit misstates the requirements: the cells limits are ceilings
against a runaway synthesis, and the requirements' cell counts are
estimates.

Open at release 1.0 (its signoff/pending was empty; these are weaknesses, listed):

- The cell counts of release 1.0 (NBINS = 32) are over the requirements'
  estimates, with the function neither padded nor cut. The flow's
  synthesis at NBINS = 24 counts 20,954 a sector and 95,934 in the chip
  (85,285 without buffers); no setting but 32 has been laid out
  (runs/nbins-flow-synthesis.rst).
- One top mutant survives at NBINS 32 and 24, and at a release the
  sector's mutants count the chip bench alone, which leaves five alive at
  32 and four at 24 that the sector bench kills. tb/README.rst argues for
  each why no port of jtf_top can show it under the rules of use.
- Away from 32 the benches ran on the RTL only: no gate-level simulation,
  and mutants only at 24. At the values that are not multiples of four
  only the top's design and bench checks ran (runs/nbins-function.rst).
  The bench of this commit has not run on the netlists of release 1.0.
- Release 1.0's sector view reads rst_n 0.36 to 0.38 ns more optimistic
  than the flat timing of the same wires; the top's ECO makes up for it
  with a margin of 1.1 ns, and the sector's own reset branch still has two
  sg13g2_buf_2 at 0.43 and 0.20 pF (runs/fill-timing.rst). write_timing_model
  had left out the derates and taken ideal slews. The views written since
  a100816 agree with flat timing within 9 ps on every port group at every
  corner on the NBINS 24 sector build, and `make check-sector-view` holds
  them to 50 ps (runs/sector-view-check.rst); no top has been built on them.
- The top's route stage took 4 h 42 min in the closing run, most of it in
  passes of the detailed router that run on one thread at a crowded spot
  where the south strip meets the channel between the south sectors, and
  it cannot resume inside the stage (runs/run-times.rst).
- The kit's full DRC deck has not been run on the merged top GDS drawn
  whole; sign-off runs it with each sector as a signed-off block. Drawn
  whole at 8392e00 it had found the sectors' fill within 0.42 um of top
  wires along their edges (2,061 markers), which the fill band of 6bb0f92
  removes (a probe finds 0 such pairs), and 16,384 metal1_pin_Offgrid
  markers, which lie in the kit's SRAM layout (1,024 points in each of the
  16 macros) (runs/top-closure.rst, section The sectors' fill band).
- Sign-off times the layout without fill. With the fill extracted the
  worst setup slack reads 0.03 ns lower at the top and 0.12 ns lower in
  the sector, and single endpoints lose up to 0.42 ns in the sector and
  0.51 ns on the reset recovery into u_sector1 (runs/fill-timing.rst).

## Own checks

The checks of the requirements' targets that `signoff` does not measure run
from `make signoff`: those that read only the flow's final files run beside
the two sign-off runs, and flat timing and the layout targets, which read
the sign-off netlists and SPEF, after them. Each reads final data only, fails
when an input is missing, and has a `-cases` target that must see it fail on
a bad input kept in tests/cases/. Every figure below comes from `make
signoff` at 6bb0f92 on the closing build, where every check and every case
passed, unless the row names another run.

| check | command | result |
|---|---|---|
| scan shift through every chain, gate level | `make check-scan-shift` | passes on the final sector netlist (8 chains, 2,943 flops, 496 shift cycles) and on the final top netlist with four final sector netlists (40 chains, 564 shift cycles); both bad cases fail |
| March C- from the TAP, gate level, and a stuck-at SRAM | `make check-bist-gate` | passes on the final top netlist with the final sector netlists (5,120 operations, no fail bit); the stuck cell sets fail bit 11 alone |
| four-state reset, no unknown control output | `make check-reset-x` | passes on the final sector netlist and on the final top netlist (200 core cycles) |
| flat timing over both levels, every mode and corner | `make check-flat-timing` | passes in func, shift and bist at both corners: setup +0.158 ns (the lane select), hold +0.107 ns slow and +0.043 ns fast, port-register skew to each sector 150 to 272 ps; both bad inputs fail |
| utilization, skew, spares, decap, chains, clock slew, no clock gates | `make check-layout-targets` | passes at both levels, every mode and corner (top: 329 spares, 1.48% of 22,293 instances, reach 132.1 um, decap 76.9%, 40 chains of at most 436 flops, no clock gate); the bad database fails on every figure |
| TopMetal2 spacing | `make check-tm2-spacing` | passes on the merged top GDS (71 TopMetal2 polygons, 0 places too close); the bad GDS fails at its one close pair |
| stricter antenna deck on the merged top GDS, ratio up to 220 | `make check-antenna-strict` | passes: two gates at up to 200.48, none over 220 (runs/top-antenna-strict.rst); the bad case fails |
| timing with the kit's fill extracted | `make fill-timing` | 6bb0f92, same build: every level and mode meets setup and hold; sector +0.389 ns and +0.049 ns, top +0.130 ns and +0.077 ns, flat +0.130 ns and +0.042 ns (runs/fill-timing.rst) |
| floorplan and scan targets of the placed sector | `make check-floorplan` | passes, in CI too; its cases fail |
| sector Liberty views against flat timing, every port group, within 50 ps | `make check-sector-view` | part of `make signoff` (with the sector); on run B of the NBINS 24 sector (69389da, views of 037470a) every group at slow, typ and fast within 9 ps, test_mode untimed on both sides; 87 misses with release 1.0's view script on the build of 95b31ef (runs/sector-view-check.rst); both bad cases fail |

`make fill-timing` runs on its own (about 20 minutes), outside `make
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
| `make ci` | function checks with coverage at both levels (lock, design, bench, coverage, mutants) at the default NBINS (24) and at 32, the sector flow through global route with the floorplan check and its failing cases, and early sign-off at both levels |
| `make nbins-designs NBINS=N`, `make function-nbins NBINS=N` | design descriptions with the define for NBINS = N under build/nbins/nN, and the function checks of both levels on them |
| `make sector-synth NBINS=N`, `make top-synth NBINS=N` | any flow target at another NBINS, in build folders of its own (build/jtf_sector_nN, build/jtf_top_nN) |
| `make sector-place`, `sector-groute`, `sector-cts`, `sector-route`, `sector-eco`, `sector-finish`, `sector-gds` | sector stages, each saving a database under build/jtf_sector |
| `make sector-abstract` | the sector's LEF and a Liberty for each corner, a session each, from the final database once it exists |
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-gds` | top stages under build/jtf_top, through the merged GDS |
| `make top-views` | the top's abstract LEF and a Liberty model for each corner, a session each, from the final database |
| `make signoff` | the sector's flow brought up to date, then the top's flow beside the sector's `signoff run` and its own checks, then the top's `signoff run` beside the checks that read both levels' final files, then flat timing, the layout targets and the flat timing cases on the sign-off runs; `SIGNOFF_SECTOR_CORES` (3), `SIGNOFF_CORES` (8) and `SIGNOFF_JOBS` (6) set its parallelism, and `SIGNOFF_RECORD=--record` makes both levels' sign-off renew their rows of runs/signoff.csv, as a new layout needs (the record check is then not judged); the top's stages run one at a time |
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
