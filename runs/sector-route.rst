Sector clock tree, routing and post-route ECO
=============================================

The sector was built in its main build from the RTL after the load-port and
BIST changes: synthesis, floorplan, placement, the clock tree, global and
detailed routing with decap and antenna repair, a post-route ECO stage, fill
and GDS. The ECO stage (eco.tcl, 5_route.odb to 5_2_eco.odb) repairs on
extracted parasitics. Extraction runs in an OpenROAD session of its own on
the routed database, with the kit's cut resistances and the platform's rcx
rules, and writes a nominal SPEF. The slow corner reads it with every
capacitance times 1.12 and the fast corner times 0.88, which is how sign-off
builds its corners. The flow's SDC already drives the inputs with
sg13g2_buf_2, the clock with sg13g2_buf_8 and loads the outputs with 20 fF,
as signoff/jtf_sector.toml does.

Cause of the earlier trial's misses
-----------------------------------

The trial database (build/jtf_sector_route_dr1) failed sign-off on setup at
the slow corner (-0.33 ns, bist_en to u_input.base_valid[3]) and on slew and
capacitance (23 and 19 pins at slow, A_BIST_MEN of superlayer 2 at typ and
fast). Its finish stage had read one nominal SPEF for both corners and read
+0.07 ns. The nets that fail are the ones that leave one SRAM channel for the
other: their routes run around the SRAM column, which no estimate before
routing sees, and a sg13g2_nor2_1 was left driving 198 fF of such wire.

The ECO's extraction of that database gives sign-off's figures exactly:

.. code-block:: text

   figure eco_before wns_setup_slow_ns -0.329
   figure eco_before wns_hold_fast_ns 0.006
   figure eco_before slew_violations 23
   figure eco_before capacitance_violations 19

   sign-off:  setup/func/slow_1p08V_125C: -0.32871 ns, bist_en to u_input.base_valid[3]$_SDFF_PN0_/D
              hold/func/fast_1p32V_m40C: 0.00647 ns

ECO stage
---------

Each round extracts, repairs and routes again:

- repair_design with 10% slew and capacitance margin, then repair_timing for
  setup (0.05 ns margin) and hold (0.02 ns) at both corners. Nets that a
  repair creates or splits get placement estimates; untouched nets keep
  their extracted values.
- SRAM input pins within 85% of their slew limit get a sg13g2_buf_2 beside
  the pin. Repair cannot mend these by sizing, because the estimate of the
  net misses the detour to the macro edge (superlayer[0] A_WEN stayed at
  0.69 ns against 0.60 ns through a round without them).
- Only new and resized cells are legalized: every other cell is locked, and
  decap within 8 um and two rows of each new cell is taken out first.
- Nets whose pins changed or moved lose their wires, global routing is
  finished incrementally, and the detailed router and the antenna rounds run
  as in the route stage.
- Buffers are not removed, because the estimate of a merged net misses the
  detours of the routed wires that the buffers split.

A round's own repairs are judged on estimates, so a second round follows
whenever the extraction after the first still shows a miss. On the trial
database the first round left superlayer[3].u_collar.fail at -0.42 ns: a
buffer that repair put on a net across the SRAM column was estimated on the
straight line, and the route went round. The second round resized one cell
and met it.

Extraction drops the router's patches from the database it runs in: a
detailed route after an in-session extraction stopped with DRT-1010
(non-orthogonal wires at off-grid SRAM and port pins). Each round therefore
writes a scratch database and extracts it in a separate session, and the
finish stage writes its database, DEF and netlist before it extracts.

The same extraction now serves the finish stage's figures and the timing
views (abstract.tcl extracts the final database at the view's corner, one
corner a session, and writes views/jtf_sector_CORNER.spef beside the
Liberty).

Figures
-------

.. list-table:: Slow-corner setup and fast-corner hold on extracted parasitics at sign-off's RC
   :header-rows: 1

   * - database
     - setup WNS (ns)
     - hold WNS (ns)
     - slew / capacitance pins over
     - source
   * - trial, routed
     - -0.329
     - +0.006
     - 23 / 19
     - sign-off and the ECO's extraction
   * - trial, ECO round 1
     - -0.421 (one endpoint)
     - +0.025
     - 0 / 2
     - the ECO's extraction
   * - trial, ECO round 2
     - +0.128
     - +0.025
     - 0 / 2
     - the ECO's extraction, and sign-off on its final database
   * - main build, routed
     - +0.098
     - +0.043
     - 1 / 0
     - the ECO's extraction
   * - main build, after the ECO
     - +0.097
     - +0.043
     - 0 / 0
     - the ECO's extraction

Two rounds closed the trial database. Its second round changed 4 cells and
rerouted 10 nets, with no antenna round. Sign-off's timing groups on the
finished trial database (placement, antenna, parasitics, corners, electrical,
slack, clocks; build/jtf_sector_eco2/signoff_timing) then read:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed
   FAIL  electrical   25 of 28 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place10520/X 628.6 fF (at most 600), place10512/X 606.9 fF (at most 600)
   figures: setup_slack_ns=0.12779 hold_slack_ns=0.024546

The two buffers left over their limit drive nets that cross the SRAM column.
Repair split them once in each round, but each time the estimate of the new
nets missed the detour, so they stay 1% and 5% over.

The main build's routed database, before the ECO, with its own tool lines:

.. code-block:: text

   figure route drc_violations 0
   figure route antenna_violations 0
   figure route decap_share_pct 71.2
   figure route cell_area_um2 424228
   figure route utilization_pct 49.42
   figure route_extracted core_clk_skew_slow_ns 0.136
   figure route_extracted core_clk_skew_fast_ns 0.059
   figure route_extracted dout_setup_slack_ns 0.885

   report_clock_latency (slow, derates off)
      1.36         network latency u_road_array.road[2081]$_DFF_PN0_/CLK
              1.49 network latency u_road_array.road[656]$_DFF_PN0_/CLK
      1.36    1.49 latency
              0.13 skew

   check ok: 518 spare gates of 7 kinds (0.72% of instances), every flop within 133.7 um of each

Clock skew at the registers is 136 ps at the slow corner against the 150 ps
budget (166 ps on the placement estimate after the tree). The SRAM clock
pins arrive within the spread of their own word registers (superlayer 0:
pins 1.523 ns, word registers 1.507 to 1.551 ns). The 518 spare gates are
1.7% of the logic instances; the checker's 0.72% counts decap cells too.

Open items
----------

- The floorplan check no longer confirms the scan chains after the clock
  tree: chain 7 is lost after 3 flops at hold13351, a sg13g2_dlygate4sd3_1
  that hold repair put on the shift path, because the check follows only
  sg13g2_buf_* cells. On the placed database the eight chains hold 367 to
  368 flops. A scan shift simulation on the final netlist has not been run.
- The typical corner is not repaired by the flow (slow and fast only). The
  SRAM pin buffers are sized for the fast corner's 0.38 ns limit with a 15%
  margin, which also covers typ's 0.476 ns.
- The main build's ECO round 1 changed 18 cells (one SRAM pin buffer, at
  superlayer[1] A_ADDR[1], 0.70 ns against 0.60 ns) and rerouted 33 nets,
  and its antenna rounds did not settle: after the first, which took four
  nets, each round mended one collar input of superlayer 0 and broke its
  neighbour (word[38], then word[37]), and the third and last round was
  still routing. Its extraction, finish, GDS, the timing
  views from 6_final.odb and the full sign-off run
  (signoff run signoff/jtf_sector.toml -j 6 --out build/signoff_sector) had
  not finished when this record was written. The function checks, LVS, DRC,
  IR and power were not run on any database of this record.
- The trial's sign-off covers only the timing and placement groups, and its
  database comes from the RTL before the latest changes, so it signs off
  nothing by itself.

The main build's ECO
--------------------

A second run of the ECO in the main build (19eff88) ended after one repair
round in 4,077 s. Round 1 changed 18 cells and rerouted 33 nets, and the
extraction after it met timing and the electrical limits, so no second round
ran. Its three antenna rounds did not settle, and the finish stage then
stopped on the two violations left, as it must::

  figure eco wns_setup_slow_ns 0.097
  figure eco wns_hold_fast_ns 0.043
  figure eco slew_violations 0
  figure eco capacitance_violations 0
  figure eco fanout_violations 1
  figure eco drc_violations 0
  figure eco antenna_violations 2
  figure eco core_clk_skew_slow_ns 0.135
  figure eco dout_setup_slack_ns 0.882
  FLOW FAIL: 2 antenna violations (reports/finish_antennas.rpt)

Both are inputs of superlayer 0's BIST collar from its word register
(u_collar.word[45] and word[46], Metal2 cumulative ratio 84.5 and Metal3
114.5 on the first's nand2 input), the same neighbours whose repair moved
from one net to the next in each round. The fanout miss and these two nets
are the next work, before fill, GDS, the views and sign-off.

Antenna stage, finish and sign-off
----------------------------------

The antenna rounds of the ECO add a diode at each violating gate and route
again, and the new routes then pushed a neighbouring collar input over the
limit. A stage of its own now runs between the ECO and the finish
(flow/jtf_sector/antenna.tcl, commit bab28e9): repair_antennas with diodes
only and a ratio margin of 30%, so that nets near the limit get their diode
in the same round, then one detailed route. On the ECO's database (build
jtf_sector, 967 s)::

  figure antenna violations_before 2
  figure antenna round1_decap_cleared 181
  figure antenna round1_violations 0
  figure antenna drc_violations 0
  figure antenna decap_share_pct 70.3

The finish stage then filled the rows and wrote the final database, DEF and
netlist; on its own extraction::

  figure finish utilization_pct 49.43
  figure finish decap_share_pct 70.3
  figure finish antenna_violations 0
  figure finish core_clk_skew_slow_ns 0.136
  figure finish core_clk_skew_fast_ns 0.057
  figure finish dout_setup_slack_ns 0.882
  figure finish wns_setup_slow_ns 0.069
  figure finish wns_hold_fast_ns 0.043
  figure finish max_slew_violations 0
  figure finish max_capacitance_violations 0
  figure finish max_fanout_violations 2

The two fanout figures count antenna diodes as loads; sign-off counts
them as capacitance only and found no fanout miss. The GDS (klayout, the
kit's fill merged) and the three timing views, each written in an openroad
session of its own from the final database, followed. The views' clock tree
path on core_clk is 1.254 to 1.384 ns at the slow corner.

The first full sign-off run on that GDS (signoff run signoff/jtf_sector.toml
-j 6, 1,956 s) passed 25 checks, among them LVS, DRC, antenna, IR, slack
(63 items, every mode at both corners), electrical, crossings, gatesim,
coverage and mutants. It failed on four:

- structure: test_mode is an unread input. The sector has no reset
  synchronizer of its own (the top deasserts its reset and bypasses the
  synchronizers in test_mode), so the port is listed under [[allow]] with
  that reason (commit b82e5fb).
- routing and electrical: nothing failed under their pending rows, so the
  rows were removed.
- record: runs/signoff.csv had no row for jtf_sector.

Its figures::

  synth_cells=26874 die_area_um2=2.0979e+06 cell_area_um2=4.2446e+05
  wire_length_um=2.2707e+06 power_mw=32.032 period_ns=8.3166
  setup_slack_ns=0.51072 hold_slack_ns=0.04298 timed_endpoints=28863

The scan shift simulation through all eight chains (2,943 flops, 496 shift
cycles) and the four-state reset check pass on the final netlist
(build/jtf_sector/6_final.v; make check-scan-shift-sector
check-reset-x-sector).

The second full run (signoff run signoff/jtf_sector.toml -j 6 --record, on
the configuration of commit b82e5fb) ended in SIGNOFF PASS with 28 checks
passed, and wrote its figures to runs/signoff.csv::

  SIGNOFF PASS jtf_sector: 28 passed; not applicable: frozen, rebuilt,
  levels, goals, faults, record

From its report: DRC 0 markers over 862 rules (density not checked by the
deck run), LVS passes with the SRAMs as black boxes, static IR drop 0.070%
on VDD (0.834 mV) and 0.042% on VSS against 0.3%, 32.03 mW at the typical
corner on the workload, clock slew at most 35.8 ps at the typical corner,
port-register skew 67 ps at the slow corner against 0.5 ns, 0 open nets and
0 shorts among 30,787 signal nets.
