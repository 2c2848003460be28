Top closure: the lane select's causes, tree skew, estimates and route capacity
==============================================================================

The top built from its tree stage (runs/top-clock.rst) missed setup by
0.285 ns on one endpoint of the cluster finder's lane select
(u_cluster_finder.here_q[53] to lanes[3].u_select.span_q[9]). That record
read the miss as a capture clock 0.44 ns before the launch clock. This
record covers what the sign-off path report shows on a second reading, the
three changes made at their causes, and the trial build jtf_top_c9 that
ran them from the floorplan (commits 799dd27 to 8f65e27).

Causes
------

Clock skew. In the sign-off report at commit 96552d8 the two registers'
clock pins arrive at 3.872 ns (launch) and 3.816 ns (capture) on nominal
delays, 0.056 ns apart. The 0.44 ns of the earlier reading is the derate
of the SDC (5% late on the launch path, 5% early on the capture path) on
3.8 ns of tree, less the 0.231 ns of reconvergence pessimism that the
timer gives back for the common path up to clkbuf_0_clk_tap_south. The
tree below that buffer is ten stages (1.45 ns) deep on both sides::

  3.8723 ^ u_cluster_finder.here_q[53]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  11.7692 ^ u_cluster_finder.lanes[3].u_select.span_q[9]$_DFF_PN0_/CLK (sg13g2_sdfr...
   0.2308   11.7501   clock reconvergence pessimism

The south tap's registers still spread over 0.28 ns at the tree stage and
0.31 ns extracted (cluster finder), against the sector's budget of 150 ps,
because the tree builder balances on its own wire model and the leaf and
fanout splits add a stage on some leaves.

Estimates. The data path is 7.65 ns of weak AND-OR and NAND gates with
slews of 0.6 to 1.1 ns. Global route read it 0.82 ns better than
extraction on average over the 20 worst paths, mostly because the
estimates gave Metal5 half its extracted capacitance
(runs/top-estimates.rst), so the repair at global route left those gates
at their smallest drive.

Route capacity. The vertical-layer regions that keep a tenth of Metal2
and Metal4 back outside the channel wrapped the capacity of blocked
border gcells to 65,5xx tracks (288 GRT-0114 messages). A test of each
region alone found three kinds of border that wrap: gcells partly over a
sector, gcells at the die's edge pins, and gcell columns under a
TopMetal1 strap, whose via stacks down to Metal1 close Metal2 to Metal5
over 10 um. The wrapped capacity had also hidden four real overflows.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 799dd27
     - each tap's leaves balanced to the tap's 90% arrival: every subtree
       whose latest leaf lies more than 0.06 ns early gets a buffer at its
       highest such node, before the balance of taps and sectors
   * - 4cc4356
     - regions kept off the sectors, the die's edges and the straps' via
       stacks, cut to whole gcells with a gcell between regions that
       meet (the north strip west of the channel keeps full capacity);
       layer RC of the global-route estimates fitted to extraction; setup
       margin at global route 0.2 ns (0.3 before); 60 congestion rounds
   * - 45f0074
     - the route stage's antenna diodes for 30% under the limit
   * - 8f65e27
     - rows two rows (8 um) short of the sectors above and below

Once every capacity was true, the global route left four overflows on
horizontal edges of no capacity at the north sectors' halo pins
(halo_next[392], [162], [237], [185]). Each pin lies under a TopMetal1
strap, and the strap's via stack on the last channel rail, 4.6 um below
the sectors' edge, closed every layer under it. Sixty congestion rounds
cleared them in a trial from the tree database, but not in the stage
itself, and a shifted gcell origin (global_route -grid_origin) changed
nothing. With the rows two rows short of the sectors, the stack lies
outside the pins' gcell row.

Trial build jtf_top_c9
----------------------

The trial ran with the committed scripts of 8f65e27 from the floorplan
(synthesis repeated byte for byte), on the signed-off sector's views.

Tree stage (reports/4_1_clock.txt, placement estimates at Metal4 RC for
clock nets), the south tap by unit before and after the leaf balance::

  tap leaves: 111 buffers in 5 rounds, targets west 1.765, east 1.834, south 2.817 (quantile 0.90, tolerance 0.06 ns)
  tap south at the end of the tree stage:
    receive\[0\]             217 registers, insertion 3.787 to 3.908 ns, skew 0.121 ns
    u_cluster_finder        1053 registers, insertion 3.784 to 3.918 ns, skew 0.135 ns

.. list-table:: South tap, skew by unit (ns)
   :header-rows: 1

   * - unit
     - registers
     - previous build, tree stage
     - previous build, extracted
     - jtf_top_c9, before the leaf balance
     - jtf_top_c9, end of the tree stage
   * - receive[0] to receive[3]
     - 865
     - 0.130 to 0.187
     - 0.092 to 0.170
     - 0.129 to 0.159
     - 0.118 to 0.123
   * - u_candidate_output
     - 97
     - 0.147
     - 0.227
     - 0.091
     - 0.079
   * - u_cluster_finder
     - 1,053
     - 0.260
     - 0.310
     - 0.168
     - 0.135
   * - u_control
     - 115
     - 0.126
     - 0.106
     - 0.127
     - 0.099
   * - u_segment_input
     - 40
     - 0.117
     - 0.232
     - 0.062
     - 0.040

The previous build's figures come from a session on its tree and final
databases (placement estimates, and the final SPEF at the slow corner).
Insertion delay of the south tap's registers at the end of the tree
stage is 3.784 to 3.918 ns, with the west tap at 3.790 to 3.901 ns, the
east tap at 3.884 to 3.900 ns and the sectors' registers at 3.822 to
3.906 ns (pin and the views' latency).

.. list-table:: Stage results
   :header-rows: 1

   * - stage
     - previous build (96552d8)
     - jtf_top_c9
   * - tree stage, setup and hold (estimate)
     - -0.353 ns, +0.053 ns
     - -0.333 ns, +0.052 ns
   * - GRT-0114 messages
     - 288
     - 0
   * - global route, overflow before and after repair
     - 0 and 0 (4 hidden by wrapped capacity)
     - 0 and 0
   * - global route, setup (estimate)
     - -0.076 ns (lane select +0.294 ns, extracted later -0.563 ns)
     - +0.208 ns
   * - global route, hold slow and fast
     - +0.249 ns, +0.051 ns
     - +0.201 ns, +0.102 ns

Route stage of the trial (12 threads, beside the closing run's sector
build at 6 threads): the first detailed route went from 30,674 violations
at its first pass to 0 after 42 passes, with a long tail of 7 to 120
shorts in the cluster finder's rows that took most of its 2 h 20 min. The
one antenna round with the 30% margin took decap out beside 117 gates,
and its router pass stood at 80 violations in a guides-tiles iteration,
running on one core, when the session ended. The trial's extraction,
ECO and sign-off were therefore not reached.

Closing run
-----------

`make signoff` in a clean checkout at commit 8f65e27, from an empty build
folder, built the sector byte for byte as build jtf_sector and signed it
off (SIGNOFF PASS, 29 checks, the die-area goal included), wrote the
sector's views from its final database, and built the top through its
global route with exactly the trial's figures (runs/run-times.rst, The
closing run). It was stopped in the top's route stage, so that the trial,
two hours ahead on the same scripts and inputs, had the machine to itself.

In the next session the checkout was brought to 8c507b4, which changes no
flow input of either level, and `make build/jtf_top/6_final.gds` resumed
the top at its route stage and ran through the ECO and the GDS with
nothing else on the machine (times in runs/run-times.rst). The first
detailed route repeated the trial's passes exactly (30,674 markers at the
first pass, 0 after 42), and both antenna rounds ran (117 gates, then
13), leaving one net over the limit. The ECO stage then found no setup or
hold miss, balanced the port registers' leaves (17 buffers), routed 19
nets again, and cleared the last antenna net in one round: 0 router
markers and 0 antenna violations.

.. list-table:: The lane select and the worst paths, before and after the closure
   :header-rows: 1

   * - figure
     - build jtf_top (96552d8)
     - closing build
   * - global route, worst setup (estimate)
     - -0.076 ns
     - +0.208 ns (lanes[0].u_select.half_rank_q[0])
   * - extraction after the route (the flow's, at each corner's RC), setup slow
     - -0.563 ns
     - +0.159 ns (here_q[53] to lanes[3].u_select.span_q[31])
   * - extraction after the route, hold fast and slow
     - not recorded here
     - +0.052 ns and +0.218 ns
   * - sign-off, setup (worst over modes and corners)
     - -0.28455 ns (full run)
     - +0.15875 ns (checks slack, clocks, electrical, parasitics, corners)
   * - sign-off, hold
     - +0.0333 ns (full run)
     - +0.085485 ns (same run)
   * - flat timing over both levels, setup and hold
     - -0.285 ns, +0.040 ns
     - +0.159 ns, +0.043 ns; port-register skew 0.149 to 0.272 ns

The worst estimate at global route (+0.208 ns) lies 0.049 ns above the
worst extracted slack (+0.159 ns), within the 50 ps aimed at; the two are
on different endpoints of the same lane select. The extracted worst path
keeps 0.059 ns over the 0.10 ns that the fill bound asks of the top.

The sign-off figures above come from `signoff run signoff/jtf_top.toml
--only slack,clocks,electrical,parasitics,corners -j 8` with an output
folder of its own, on the closing build at b5b2506. clocks (33 of 33),
electrical (28 of 28), parasitics and corners passed. slack passed 60 of
61 items; the one that failed was the pending row jtf_top:slack, since
nothing failed under it, so the row went out of signoff/pending. Flat
timing is `make check-flat-timing` on that run's netlist and SPEF with
the sector's sign-off run of the closing build; it passes in func, shift
and bist at both corners, so the row flat_timing went out too.

The ECO's reset step
--------------------

`make fill-timing` on this build found the flat reset recovery into
u_sector1's table words at -0.131 ns with the kit's fill. The top's ECO
now sizes the core reset's repeater chain into each sector whose rst_n
reads under 1.1 ns in the top's view (commits 8ff147a and 2957ff4), and
`make build/jtf_top/6_final.gds` ran the ECO stage and the GDS again from
the saved 6_1_fill.odb (runs/fill-timing.rst, section The reset chain's
repair; times in runs/run-times.rst). The stage reported no setup or hold
miss before it, sized 8 cells of the reset chain, added the clock step's
17 port-leaf buffers as before, routed 31 nets again and left 0 router
markers and 0 antenna violations after one antenna round; 17 nets were
renamed apart from instances. u_sector1/rst_n went from +0.774 to
+1.146 ns in the top's view, and the flat recovery into its table words
from +0.397 to +0.767 ns (+0.254 ns with fill).

Sign-off and release
--------------------

The top's figures in runs/signoff.csv were those of 96552d8 (setup
-0.285 ns), and sign-off's record check holds every run to them within
2%, while `--release` refuses to write them. So `signoff run
signoff/jtf_top.toml --record -j 10` ran first, with an output folder of
its own, on the closing build at 2957ff4: SIGNOFF PASS, 29 checks (record
not compared, lock not applicable in that checkout). Its figures went
into runs/signoff.csv at commit 8392e00. The sign-off run that `make
signoff` had started at 2957ff4 was stopped for it; its sector part had
ended in SIGNOFF PASS.

`make signoff SIGNOFF_CORES=8` at 8392e00 in the closing checkout then
brought the flow up to date (nothing to run), signed off both levels and
ran every own check and its cases, and ended in SIGNOFF AND OWN CHECKS
PASS (18:53 to 19:43, beside the two release runs):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (ns)
     - hold (ns)
     - other figures
   * - jtf_sector, `make signoff`
     - SIGNOFF PASS, 29 checks
     - +0.51072
     - +0.04298
     - 32.03 mW, 0 DRC markers, LVS and antennas pass, IR 0.070%
   * - jtf_top, `make signoff`
     - SIGNOFF PASS, 30 checks (record compared)
     - +0.15833
     - +0.084467
     - 170.7 mW, DRC with density, LVS (136,997 instances) and antennas
       pass, IR VDD 1.064%, VSS 0.725%, clocks 33 of 33
   * - flat timing (check-flat-timing)
     - FLAT TIMING PASS in func, shift and bist at both corners
     - +0.158
     - +0.107 slow, +0.043 fast
     - port-register skew to the sectors 0.227 to 0.272 ns slow, 0.150
       to 0.182 ns fast
   * - jtf_sector, `--release -j 4`
     - SIGNOFF PASS, 30 checks (lock compared)
     - +0.51072
     - +0.04298
     - the kit's extra DRC rules left out, as for every release of over
       10,000 cells; mutants by the chip bench alone 93.3% and 85.0%
   * - jtf_top, `--release -j 12` (second run, 19:52 to 20:23)
     - SIGNOFF PASS, 31 checks (lock and record compared)
     - +0.15833
     - +0.084467
     - DRC with the sector as a signed-off black box and the kit's extra
       rules left out (a release of over 10,000 cells), LVS, levels and
       power with each sector at the 32.03 mW of its run; the one surviving
       mutant is u_sector1.u_reset_retime.stage2 stuck at 1 (tb/README.rst)

The tools' last lines::

  make signoff (8392e00):
  SIGNOFF PASS jtf_sector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS jtf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  CHECK FLAT TIMING CASES PASS: both bad inputs fail
  SIGNOFF AND OWN CHECKS PASS

  signoff run signoff/jtf_sector.toml --release -j 4 (8392e00):
  SIGNOFF PASS jtf_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/jtf_top.toml --release -j 12 (8392e00, second run):
  PASS  drc          3 of 3 items passed, 1883 s
          note: black boxes, not checked inside: jtf_sector (passed in .../build/signoff/jtf_sector/report.json)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS jtf_top: 31 passed; not applicable: frozen, rebuilt, faults

The first top release run (-j 4, 18:54 to 19:51) ended in SIGNOFF FAIL:
drc (M2Fil.c to M5Fil.c at the sectors' edges, 807, 558, 281 and 415
markers), lvs ("nothing shows that this macro is clean"), levels ("no run
of its own has judged this GDS") and record (power_mw 42.574 against
170.7). It had run beside `make signoff`, whose sector sign-off emptied
build/signoff/jtf_sector at its start, so the top's run found no sector
verdict: it drew the sector's layout into its DRC instead of taking the
signed-off block as a black box, gave LVS and levels nothing to stand on,
and counted no sector power. The second top release run, with the
sector's run of `make signoff` in place (with only a CI trial of the
repository and short timing sessions beside it), is the one in the table. A release run must not share its time with a
sign-off run of a level below it.

That failed run also shows what the top's DRC leaves out when it takes
the signed-off sector as a black box, since it drew the merged GDS whole:
M2Fil.c (807 markers), M3Fil.c (558), M4Fil.c (281) and M5Fil.c (415),
filler within 0.42 um of metal, along the sectors' edges, for instance at
x = 3,108.19 um beside u_sector1's east edge (3,108.00 um) and at
y = 3,255.16 um along the north sectors' north edge (3,255.00 um); and
metal1_pin_Offgrid (16,384 markers) inside u_sector1, the first at
(3,067.41, 3,093.48) um. runs/fill-timing.rst had counted 495 places on
Metal2 and 426 on Metal4 where a top wire in a channel runs within 0.42 um
of a sector's own fill, which reaches the sector's outline. These markers
were not read one by one, and no sign-off check judges them: the sector's
own DRC passes on its GDS, and the top's passes with the sector as a black
box. The next section gives the fix (the sector's fill kept inside its
outline, both GDS files and both levels' sign-off again) and where the
offgrid pin shapes come from.

The release runs ran from a clean clone at 8392e00 beside the project's
locked limits, with build/ linked to the closing build, so that lock was
compared; `make signoff` ran in the closing checkout, where it is not
applicable. Not run: a build from an empty folder at 8392e00 in one go
(about nine hours). The build at 8392e00 is the closing run's, resumed
across sessions, and every stage ran again whose inputs' content had
changed: at the end only the ECO stage and what follows it.

The sectors' fill band
----------------------

The failed release run above had drawn the merged GDS whole and found the
sectors' fill within 0.42 um of the top's wires along the sectors' edges.
A probe of the merged GDS of 8392e00 (KLayout, flattened) put numbers on
it: the sector's Metal2 fill ran up to the outline, for instance (3,105.58,
3,079.39) to (3,108.00, 3,081.76) um in u_sector1, beside a top Metal2 wire
at x = 3,108.38 um; on the north edge, top Metal3 at y = 3,255.32 um
against fill ending at 3,255.00 um, and a top Metal4 via at 3,255.275 um.

Commit 6bb0f92 keeps the sector's fill 1.5 um inside its outline (the
0.72 um of a pin that the top's wire may cover, the rules' 0.42 um and a
margin): the kit's fill sees the seal-ring frame at that inner edge, and
only whole fill shapes inside it are kept. `make build/jtf_top/6_final.gds`
then wrote the sector's GDS again (12 min; no fill shape had to be
dropped) and the top's merged GDS (8 min); no database, netlist, SPEF or
view changed.

A probe script (not a committed check) measured fill-to-metal spacing
under 0.42 um on Metal1 to Metal5 in a band of 3 um on each side of every
sector outline of the new merged GDS, drawn whole: 0 pairs, with 2,002
Metal2, 1,380 Metal3, 249 Metal4 and 96 Metal5 drawn shapes and 13,241 to
25,263 fill shapes a layer in the band. The same probe with the old fill
shape above planted back finds it (1 pair, at x = 3,108.38 um). The kit's
full deck was not run on the merged GDS drawn whole.

The 16,384 metal1_pin_Offgrid markers are the kit's SRAM: its layout
(subcell RM_IHPSG13_1P_BLDRV) holds 1,024 metal1_pin points off the 5 nm
grid in its own coordinates, and the chip has 16 SRAMs. Sign-off takes
the kit's SRAM as a black box at the sector, as it does every kit macro.

`make signoff SIGNOFF_CORES=8` at 6bb0f92 in the closing checkout found
the flow up to date and ran both levels' sign-off and every own check with
its cases (20:48 to 21:51): SIGNOFF AND OWN CHECKS PASS. The release runs
ran from the clean clone at 6bb0f92: the sector's beside `make signoff`'s
sector part (its own output folder; it reads no other run), and the top's
only once `make signoff`'s sector run had written its verdict (21:07),
beside `make signoff`'s top part.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (ns)
     - hold (ns)
     - other figures
   * - jtf_sector, `make signoff` (20:48 to 21:07)
     - SIGNOFF PASS, 29 checks
     - +0.51072
     - +0.04298
     - DRC (0 markers), LVS (100,044 instances) and antennas pass on the
       new GDS, IR 0.070%, 32.03 mW
   * - jtf_top, `make signoff` (to 21:43)
     - SIGNOFF PASS, 30 checks
     - +0.15833
     - +0.084467
     - DRC with density, LVS and antennas pass on the new merged GDS, IR
       VDD 1.064%, VSS 0.725%, 170.7 mW
   * - own checks, `make signoff`
     - every check and case passes
     - flat +0.158
     - flat +0.107 slow, +0.043 fast
     - port-register skew 0.150 to 0.272 ns; layout targets, scan shift
       (8 and 40 chains), BIST at gate level, four-state reset, TopMetal2
       (0 places) and the strict antenna deck (two gates at 200.48) pass
   * - jtf_sector, `--release -j 4` (20:49 to 21:08)
     - SIGNOFF PASS, 30 checks (lock compared)
     - +0.51072
     - +0.04298
     - the kit's extra DRC rules left out (a release of over 10,000 cells)
   * - jtf_top, `--release -j 6` (21:13 to 21:47)
     - SIGNOFF PASS, 31 checks (lock and record compared)
     - +0.15833
     - +0.084467
     - DRC with the sector as a signed-off black box, LVS, levels and
       power with each sector at the 32.03 mW of its run

The tools' last lines::

  make signoff (6bb0f92):
  SIGNOFF PASS jtf_sector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS jtf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF AND OWN CHECKS PASS

  signoff run signoff/jtf_sector.toml --release -j 4 (6bb0f92):
  SIGNOFF PASS jtf_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/jtf_top.toml --release -j 6 (6bb0f92):
  SIGNOFF PASS jtf_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.0 is commit 6bb0f92, with these runs. `make
handoff` at 6bb0f92 copied the two new GDS files into build/handoff and
kept the rest, whose inputs had not changed (29 files, every one listed
at 6bb0f92 in MANIFEST.tsv).
