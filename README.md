# Joensuu-TF

Joensuu-TF is the two-dimensional track finder of a drift chamber's Level-1
trigger. Every bunch crossing (three cycles of the 120.24 MHz core clock) it
looks up up to three segments from each of four axial superlayers in pattern
SRAMs, accumulates the roads that they fit, matches the roads on three or four
superlayers and sends up to eight track candidates, sorted by curvature class,
16 cycles after the crossing. The core is built in IHP SG13G2 as four sector
partitions (jtf_sector, each with four RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs)
under a top level (jtf_top) with an AHB-Lite slave for the tables, a 160-bit
pass-through bus and an IEEE 1149.1 TAP that runs March C- on all 16 SRAMs.

![Placed jtf_top](doc/images/jtf_top_placed.png)

The picture is the placed top level (3,267.8 x 3,394.9 um): the four sectors
as grey abstracts in ring order, the cluster finder and control in the south
strip, the segment input and pass-through in the west and east strips, and
the five TopMetal2 supply taps (orange). It is drawn by `make readme-picture`
from the placement of build/jtf_top, made with the signed-off sector's views
and the sources of commit 4534d44.

## Targets and measured results

Sector figures come from the build jtf_sector (route at commit 45a00a3,
post-route ECO at 19eff88, antenna stage and finish at bab28e9) and from its
full sign-off run, SIGNOFF PASS, with the configuration of commit b82e5fb
(figures in runs/signoff.csv, commit c04f5dd). Top figures come from the
build jtf_top with the signed-off sector's views and the sources of commit
4534d44 (placed timing from the earlier builds jtf_top_c4 and jtf_top_scan,
commit d5a7a8c), and function figures from `make ci-function` in the
clean-clone CI run of commit 4157396, which passed in 21.5 minutes. Each row names
its run record. Slack is at the slow corner (1.08 V, 125 C) with 5% derate
and 3% setup uncertainty, hold at the fast corner. jtf_sector is signed off;
jtf_top is not, since it has no final database yet.

| target | limit | measured | run |
|---|---|---|---|
| cycles per crossing | at most 3 | 3.000 | bench run workload, `make ci-function` |
| latency, slot 0 to cand_frame | at most 17, no spread | 16, min 16, max 16 | bench, all 12 runs |
| bench on the RTL | every run passes | 12 of 12 at the top, plus 2 sector runs at the sector's ports | `make ci-function` |
| mutants caught | 85% of 30, 70% of 20 in control | top 30/30 and 19/20; sector 30/30 and 20/20 | `make ci-function` |
| coverage | 90% of lines and branches | top 99.3% and 98.9%; sector 100% and 100% (98.5% and 97.7% by the chip bench alone) | `make ci-function` |
| sector cells (estimate) | about 18,000 | 26,878 after synthesis | build/jtf_sector, runs/sector-route.rst |
| top's own cells (estimate) | about 12,000 | 15,910 after synthesis | runs/top-e14.rst |
| sector utilization at the start | 46% | 46.0% (1,440.0 x 1,440.2 um core) | runs/sector-placement.rst |
| sector placed WNS | no worse than -0.42 ns | +0.01 ns | build/jtf_sector |
| sector slack, every mode at both corners | at least 0 | sign-off setup +0.511 ns, hold +0.043 ns (flow's own extraction: +0.069 and +0.043 ns) | `signoff run signoff/jtf_sector.toml`, runs/sector-route.rst |
| sector DRC, LVS, antennas | clean, no waiver | 0 DRC markers (862 rules), LVS passes, 0 antenna violations | sign-off, runs/sector-route.rst |
| sector static IR drop | at most 0.3% | 0.070% VDD, 0.042% VSS at 32.0 mW (typ, workload) | sign-off ir and power |
| top placed WNS | no worse than -0.42 ns | -0.033 ns (TNS -0.033 ns), global route 0 overflows | runs/top-route.rst, build/jtf_top_c4 |
| top WNS at global route after the tree | at least 0 | -0.838 ns (TNS -24.7 ns), E12 to E13, whose logic is 0.64 ns over its budget; hold -0.047 ns fast | runs/top-route.rst, runs/rtl-freeze.rst |
| top global route | 0 overflows | 0 before and after repair and 1,864 sector diodes | runs/top-route.rst |
| top detailed routing | 0 violations | not finished: 2,353 after 6 iterations (31,903 after the first), most at the vertical channel's mouth | runs/top-route.rst |
| clock skew in a sector | at most 150 ps | 136 ps slow, 57 ps fast (final database, extracted) | runs/sector-route.rst |
| SRAM read path (A_DOUT to word register) | positive | 0.882 ns | runs/sector-route.rst |
| scan chains | at most 500 flops | sector 8 of at most 368; top 32 to 39 of at most 329, one clock each | build/jtf_sector, build/jtf_top |
| spare gates | about 1.5%, every flop within 150 um of each kind | sector 518 (1.7%), 133.7 um; top 343 (1.54%), 144.7 um | runs/sector-route.rst, runs/top-route.rst |
| decap | at least half of the free sites | sector 70.3% | runs/sector-route.rst |
| sign-off (`signoff run`, full) | SIGNOFF PASS at every level | jtf_sector: SIGNOFF PASS (28 checks); jtf_top: not run, no final database | runs/sector-route.rst |

## Status

Closed: the specification and interface, the reference model, the RTL of
both levels at full size (NBINS = 32) with the cluster finder's selection in
two stages, the chip-level testbench and a sector-level bench that pass on
the RTL at both levels, mutants and coverage above their bars, the
constraints of both levels for func, shift and bist, and a flow that places
both levels on the designed floorplan at the real clock within 5% of the
period, with scan stitched by placement at both levels and a global route
without overflow at both levels. jtf_sector is routed, repaired, filled,
streamed to GDS with its timing views, and signed off: `signoff run` in full
ends in SIGNOFF PASS. The die outlines are fixed: the sector 1,449.12 x
1,447.74 um (2.098 mm2), the top 3,267.84 x 3,394.86 um (11.094 mm2)
(runs/rtl-freeze.rst). The project's own checks are written
and each fails on its bad input; on the final sector netlist the scan shift
through all eight chains and the four-state reset check pass.

Open:

- The top, built again with the signed-off sector's views (build/jtf_top),
  routes globally without overflow, but its detailed routing had not
  converged when this README was written: 2,353 violations after six
  iterations, most of them in one 250 um square at the vertical channel's
  mouth, which global placement leaves free but the map receivers'
  registers and repair buffers then fill to 76% of its area. Commit 356ec7b
  keeps the mouth free with a placement blockage through every stage; the
  flow has not run with it yet (runs/top-route.rst). So the top has no
  final database, GDS or views.
- `signoff run` in full has not run at the top, and flat timing, the layout
  targets, TopMetal2 spacing and the gate-level BIST check need the top's
  final data, so they have not run on final data either.
- RTL freeze is not declared: the top's global route with the final
  sector's views misses setup by 0.838 ns on paths from the E12 map
  registers to the E13 column registers, whose logic is 0.64 ns over its
  budget; that calls for one more RTL change in the cluster finder
  (runs/rtl-freeze.rst).
- Cell counts are over the estimates (sector 26,878 against 18,000, top
  15,910 against 12,000), with the function neither padded nor cut.
- Every open item stands in signoff/pending with its figure. One top mutant
  survives, and tb/README.rst gives why and the bench's other holes.

## Own checks

The checks of the requirements' targets that `signoff` does not measure run
from `make signoff` after the sign-off runs. Each reads final data only, fails
when an input is missing, and has a `-cases` target that must see it fail on
a bad input kept in tests/cases/.

| check | command | on the data run so far |
|---|---|---|
| scan shift through every chain, gate level | `make check-scan-shift` | passes on the final sector netlist (8 chains, 2,943 flops, 496 shift cycles) and on the placed top of build/jtf_top with four final sector netlists (40 chains); not run on a final top |
| March C- from the TAP, gate level, and a stuck-at SRAM | `make check-bist-gate` | passes on the placed top of build/jtf_top with the final sector netlists (5,120 operations, no fail bit); the stuck cell sets fail bit 11 alone (earlier placed top) |
| four-state reset, no unknown control output | `make check-reset-x` | passes on the final sector netlist and on the placed top of build/jtf_top; not run on a final top |
| flat timing over both levels, every mode and corner | `make check-flat-timing` | not run on final data |
| utilization, skew, spares, decap, chains, clock slew, no clock gates | `make check-layout-targets` | its sector half passes on the final sector (every mode and corner, skew 136 ps, 0 clock gates); the top's final database does not exist yet, so the target as a whole fails |
| TopMetal2 spacing | `make check-tm2-spacing` | not run on a top GDS |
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
