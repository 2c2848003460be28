Top rebuilt from its tree stage: clock balance, setup margin and fill
=====================================================================

The rebuilt top (runs/top-rebuild.rst) failed sign-off's clocks check (port
registers up to 0.643 ns after their mean, clock slew 162 ps at typ), the
flat check's skew between its port registers and the sectors (604 to
728 ps against 300 ps), setup by 0.210 ns on the cluster finder's lane
select, and DRC on two fill rules. This record covers the causes read on
that database (kept as build jtf_top_r1), the changes made for them, and the
top built again in build/jtf_top with them.

Causes on the rebuilt top's database
------------------------------------

Clock balance. The tree stage balances the taps' trees against the sectors'
clock pins plus the views' latency on placement estimates. On the final
database, the arrival at the trunk buffers and taps at the slow corner read
(ns):

.. list-table::
   :header-rows: 1

   * - pin
     - estimate, signal RC
     - estimate, Metal4 RC
     - extracted, final
   * - clk_trunk_cross/A
     - 0.725
     - 0.485
     - 0.472
   * - clk_tap_south/A
     - 2.205
     - 1.611
     - 1.658
   * - clk_tap_east/A
     - 3.375
     - 2.843
     - 2.871
   * - clk_tap_west/A
     - 2.519
     - 2.551
     - 2.549
   * - u_sector1/core_clk
     - 2.567
     - 2.163
     - 2.102

The clock nets were estimated at the signal layers' mean RC, which puts
about twice the extracted delay on the trunk's long wires. The west tap sits
behind a chain of delay buffers, whose delay the estimate gets right, while
the south and east taps and the sectors sit behind long wires, so after
routing they came out 0.4 to 0.6 ns early against the west tap. Extracted,
the port registers read west 3.751 to 4.054 ns, south 3.252 to 3.504 ns and
east 3.465 to 3.491 ns. With Metal4's RC the estimate of each south and east
port-register leaf was within 0.05 ns of its extracted arrival; the west
tap's leaves still read 0.12 to 0.27 ns late.

The balance also stopped at its cap of 60 delay buffers, one a round, with
the sectors' pins 0.127 ns apart.

Spread leaves. The tree builder's sink clustering kept to its 60 um
diameter where registers stand densely, but in the west strip's column it
gathered up to eight registers over 150 to 1,456 um; the 1.46 mm leaf gave
the clock slew miss.

Global route estimates. The same port registers at global route, with the
estimates from the global routes, read west +0.40 ns, south +0.55 ns and
east -0.10 ns against extraction on average, so a balance at that stage
would have been worse than at the tree stage; a trial of one was dropped
before it ran to an end. Setup read +0.056 ns at global route and -0.477 ns
extracted on the same paths.

Fill. The kit's Metal2 fill on its one grid leaves the sector's routed
logic at 17% Metal2 (100 um tiles of the sector's layout); the merged top's
800 um windows over that logic beside the vertical channel read 23.0% to
24.8% against the 25% of M2Fil.h. With an origin of its own in each free
polygon (KLayout's multi_origin) the same logic holds 20% to 21%. The top's
Metal3 fill kept 0.42 um from its own Metal3 only, and its no-fill marks
over the sectors stopped at their outline (M3Fil.c at u_sector0's east
edge).

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 48bbdd4
     - Metal2 fill with an origin per free polygon, at both levels
   * - dbd767e
     - the top's no-fill marks over the sectors 1 um past their outline
   * - 6be38c5
     - the tree stage estimates clock nets at Metal4's RC, cuts leaves
       spread over more than 300 um into groups of 150 um, balances every
       early group in each round to the end (80 rounds at most), and raises
       each port-register leaf that is more than 0.05 ns early
   * - aa9ef10
     - setup margin 0.3 ns at global route; the ECO's setup repair with the
       last gasp and a 0.1 ns margin
   * - 574ea4d
     - the ECO's clock step: on the extracted fill-stage database, buffers at
       each port-register leaf more than 0.10 ns before the sectors' mean
       register arrival, ahead of the repairs

Each change was tried on the rebuilt top's database before it went into
the flow: the clock estimates by timing the final database's tree at the
placement estimates and against its SPEF, the fill on that database's DEF
merged with the sector's new GDS (build jtf_top_gdstest, where a KLayout
sum of 800 um windows at a 400 um step reads Metal2 at 26.3% at least,
Metal1 34.7%, Metal3 31.5%, Metal4 28.2%, Metal5 38.6%), and the ECO's
clock step in a session that stopped short of the router (20 buffers, the
first port register from 3.252 to 3.341 ns against sectors at 3.359 to
3.486 ns).

The sector's GDS was made again with the new fill and its full sign-off
run at commit 48bbdd4 (`signoff run signoff/jtf_sector.toml -j 3
--record`): SIGNOFF PASS, 28 checks, every recorded figure as before.

Build from the tree stage (commits 48bbdd4 to 574ea4d)
-------------------------------------------------------

Synthesis to detailed placement ran again first, as the top's constraints
had changed in shift since the last build, and gave the same netlist and
placed database byte for byte. The tree stage then read
(reports/4_1_clock.txt)::

  sector latency in the views 1.384 ns, delay buffers 77, latest tap before them 2.759 ns, balanced yes
  spread leaves split 20, buffers added 22
  port register leaves: target 3.759 ns, buffers added 23, arrival 3.631 to 3.962 ns before, 3.708 to 3.962 after
  tap_west        282 pins, arrival 3.708 to 3.863 ns, mean 3.778, with the sector's latency 3.778
  tap_east        160 pins, arrival 3.756 to 3.772 ns, mean 3.765, with the sector's latency 3.765
  tap_south      2170 pins, arrival 3.680 to 3.962 ns, mean 3.785, with the sector's latency 3.785
  u_sector1         1 pins, arrival 2.394 to 2.394 ns, mean 2.394, with the sector's latency 3.778
  u_sector0         1 pins, arrival 2.395 to 2.395 ns, mean 2.395, with the sector's latency 3.779
  u_sector3         1 pins, arrival 2.438 to 2.438 ns, mean 2.438, with the sector's latency 3.822
  u_sector2         1 pins, arrival 2.438 to 2.438 ns, mean 2.438, with the sector's latency 3.822

.. list-table::
   :header-rows: 1

   * - stage
     - rebuild (runs/top-rebuild.rst)
     - this build
   * - tree stage, setup and hold (estimate)
     - -0.276 ns, +0.066 ns
     - -0.353 ns, +0.053 ns
   * - global route, overflow
     - 0
     - 0
   * - global route, setup and hold (estimate)
     - +0.056 ns, slow hold -0.076 ns
     - -0.076 ns (seg_frame into seg_valid_q[10]; the lane select at
       +0.294 ns at least), hold +0.249 ns slow, +0.051 ns fast
   * - antenna rounds in the route stage
     - 132 and 20 diodes, 1 net left
     - 174 and 18 gates, 1 net left
   * - route stage
     - 1 h 58 min
     - 2 h 50 min
   * - extracted before the ECO
     - setup -0.477 ns (TNS -1.526), slow hold -0.194 ns
     - setup -0.563 ns (TNS -2.668), hold met (+0.108 ns slow, +0.042 ns
       fast)
   * - ECO
     - 20 cells new or changed, router 0
     - 11 clock buffers, 12 cells resized, router 0
   * - extracted after the ECO
     - setup -0.210 ns (2 endpoints), slow hold -0.035 ns
     - setup -0.285 ns (1 endpoint), hold met (+0.060 ns slow, +0.042 ns
       fast)

The tree stage split 20 spread leaves with 22 buffers and ran its balance
to the end with 77 delay buffers (all seven groups within 0.05 ns); 23
buffers raised the early port-register leaves. The 0.3 ns margin at global
route took the lane select to +0.294 ns at least on the global routes,
against +0.056 ns before; the worst path there was an input's
(seg_frame into seg_valid_q[10], -0.076 ns).

ECO
---

The extracted fill-stage database read setup -0.563 ns (TNS -2.668 ns) on
the lane select, and met hold at both corners. The ECO's clock step then
read, and its repair resized 12 cells and reported +0.108 ns on its own
estimates::

  clock: sectors' registers 3.818 to 3.876 ns (pins and the views' latency), port registers 3.693 to 3.999 ns, 11 buffers at early port leaves (tolerance 0.10 ns), then 3.745 to 3.999 ns
  fill cells removed 33428, cells new or changed 23, decap cells cleared beside them 52

Its router ended at 0 violations, with one antenna round. These lines are
from a session of the same ECO script on the same database that stopped
short of the router: the stage's own report and log were overwritten when a
second make invocation, whose makefile listed the two clock files among the
stage's inputs, started the stage again and was stopped. The database, with
11 clk_eco_port_delay buffers and 12 upsized cells, is the first run's.

The scan shift check then stopped in Icarus Verilog: the clock step names
each new net after its buffer, and clk_eco_port_delay_9 stood in the
netlist as both a net and an instance, which Yosys and Verilator refuse as
well. Commit 96552d8 makes the ECO rename such nets before it writes; the
same code was run on the ECO's database in a session of its own (11 nets
renamed), the stage's stamp taken over, and the final extraction, GDS and
views made again from it. A clean build runs the committed ECO, which gives
the same. The final extraction (reports/6_final_timing.txt)::

  slow: worst setup slack -0.285 ns, total -0.285 ns; worst hold slack 0.052 ns, total 0.000 ns
  fast: worst setup slack 2.759 ns, total 0.000 ns; worst hold slack 0.042 ns, total 0.000 ns

The one miss is here_q[53] to lanes[3].u_select.span_q[9]. Its data path is
the lane select's usual one (three fanout buffers, then weak AND-OR and
NAND gates with slews of 0.6 to 1.1 ns), and its capture register's clock
arrives 0.44 ns before the launch register's: they hang on the two halves
of the south tap's tree (clkbuf_1_0_* and clkbuf_1_1_*) below the same
eight delay buffers. The same endpoint read -0.306 ns before the ECO
(reports/6_1_fill_setup.rpt); the repair's own figure after its resizing,
+0.108 ns, rests on placement estimates for the nets that it touched, and
the routed, extracted result gained 0.021 ns.

Sign-off (commit 96552d8)
-------------------------

`signoff run signoff/jtf_top.toml -j 10 --record` on the final database
(about 53 minutes)::

  OPEN  slack        58 of 60 items passed, 153 s
        fail setup/func/slow_1p08V_125C: -0.28455 ns (at least 0), u_cluster_finder.here_q[53]$_DFF_PN0_/Q
          to u_cluster_finder.lanes[3].u_select.span_q[9]$_DFF_PN0_/D; 1 of 6728 endpoints miss, by 0.2846 ns in all
  PASS  clocks       33 of 33 items passed, 311 s
  PASS  ir           2 of 2 items passed, 874 s
  PASS  routing      6 of 6 items passed, 1039 s
  PASS  lvs          10 of 10 items passed, 1269 s
  PASS  drc          3 of 3 items passed, 2803 s
  SIGNOFF OPEN jtf_top (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record

(bist at the slow corner reads the same miss.) Recorded figures
(runs/signoff.csv): setup -0.284553 ns, hold +0.0333 ns, 170.774 mW,
426,010 um2 of cells, 4.086 m of wire. The drop analysis read VDD 13.0 mV
(1.08%) and VSS 8.57 mV (0.71%).

.. list-table::
   :header-rows: 1

   * - check
     - rebuild (ac3e088)
     - this build (96552d8)
   * - slack, setup
     - -0.210 ns, 2 endpoints
     - -0.285 ns, 1 endpoint
   * - slack, hold
     - met in every mode and corner
     - met in every mode and corner
   * - clocks
     - port registers up to 0.643 ns after their mean, clock slew 162 ps
     - pass
   * - drc
     - 8 M2Fil.h windows, 2 M3Fil.c places
     - pass
   * - ir
     - VDD 1.07%, VSS 0.69%
     - VDD 1.08%, VSS 0.71%

Own checks on this build
------------------------

- scan shift: SCAN PASS 40 chains, 564 shift cycles (after the renaming
  above); both failing cases fail;
- four-state reset: RESET PASS, 200 core cycles; its failing case fails;
- March C- from the TAP: BIST PASS, 5,120 operations, no fail bit; the
  planted stuck-at cell gives status 000000100000000001;
- layout targets: CHECK LAYOUT TARGETS PASS (350 spares, 1.57% of 22,241
  instances, reach 132.1 um, decap 77.7%, 0 clock gates, chains of at most
  436 flops), and its failing cases fail;
- TopMetal2 spacing: TM2 SPACING PASS (71 polygons, 0 places too close),
  and its failing case fails;
- flat timing: CHECK FLAT TIMING FAIL, on setup only: -0.285 ns in func and
  bist at the slow corner. Skew from the top's port registers (3.748 to
  4.063 ns at slow, 1.398 to 1.616 ns at fast) to each sector's registers
  is 159 to 281 ps against 300 ps, and hold is met in every mode (+0.084 ns
  slow, +0.040 ns fast). Its failing cases fail.

Not run on this build: the stricter antenna deck of `signoff help closing`.

Weaknesses
----------

- The global route reports GRT-0114 on one column of gcells: the west
  routing region's border runs along the west sectors' east edge, where the
  sectors' obstruction leaves a capacity of 0, and the region's reduction
  wraps it to 65,529 tracks on Metal2 and Metal4. It was there in the
  earlier builds too.
- The global route's estimates read setup about 0.5 ns better than
  extraction on the lane select, and clock arrivals 0.1 to 0.55 ns off.
- The south tap's tree spreads its registers over about 0.3 ns, which the
  balance of taps and port-register leaves does not touch; the remaining
  setup miss comes from it.
