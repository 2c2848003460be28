Top rebuilt with corner RC, per-chain scan timing, a stronger grid and closer fill
=================================================================================

The first final database of the top (runs/top-final.rst) missed setup by
0.999 ns at sign-off where the flow's own extraction had read -0.344 ns,
missed hold in shift at the scan inputs, and failed IR drop, metal density
and a few routing items. This record covers the causes found on that
database, the changes made for them, and the top rebuilt from synthesis with
them in build/jtf_top (the signed-off sector's views, twelve threads from
the detailed route on).

Causes on the first final database
----------------------------------

Setup. Placement estimates on the final database, with the platform's RC
values, read +0.018 ns for the worst path where sign-off read -0.999 ns. On
the worst path (here_q[51] to lanes[3].u_select.span_q[9]) the nets' loads
read 130, 109, 46 and 32 fF in the estimate and 187, 165, 73 and 52 fF in
sign-off's SPEF, and the weak AND-OR gates' slews grew from 0.66 to
1.02 ns. Over a sample of 58 signal nets, extraction gives 1.22 times the
estimated wire capacitance (median 1.21), sign-off scales capacitance by
1.12 at the slow corner, and the flow's extraction used the platform's 2 ohm
cuts at nominal capacitance. With the estimates scaled by 1.22 times the
corner's factor and the kit's cut resistances, the placement estimate of the
same database reads -0.920 ns.

Shift hold. Every scan port was timed against tck, whose registers sit about
1 ns down its tree, while the core_clk chains' first flops sit 3.1 ns down
theirs. With each chain's ports timed against its own chain's clock, the
same database reads -0.190 ns at scan_in[37] (no hold repair had been done
on these inputs), and the paths between clocks, which end at D inputs that
the scan muxes ignore in shift, read up to -1.707 ns until they are false in
shift.

IR drop. The drop rose from about 3 mV beside the taps to 17 to 18.6 mV
across the whole die at mid-height, on VDD and less so on VSS (11.2 mV).
Halving the resistance of TopMetal1 in the analysis gave 15.4 mV, halving
TopMetal2's 13.7 mV. The analysis takes the sectors' TopMetal1 pins as
points, so the middle of the die is fed only through the TopMetal2 straps
and the TopMetal1 in the side strips.

Density. Over the sector's outline, Metal1 to Metal5 read 33.2%, 23.9%,
28.9%, 28.7% and 28.0%, with 7.6% of kit fill on Metal2: the kit's metal
fill keeps 1.5 to 2 um between its squares.

Short. The ECO's short to VSS was on a net whose two cells sat under a
10 um TopMetal1 strap, whose via stacks block Metal2 to Metal5 at every
row. Ripping up the net and routing it again from new guides (ten router
iterations) left the same short.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 6f12390
     - scan ports timed against their chain's clock in shift and in the flow,
       paths between clocks false in shift, the top chains' 16 ports buffered,
       estimates at each corner's RC, extraction and the ECO on corner SPEF,
       markers' nets ripped up and routed again in the ECO
   * - c8271e5
     - the flow's scan port setup budgets moved back by the difference to the
       40 ns shift period (the first rebuild read -0.39 ns into
       u_sector1/scan_in[7] at the func period)
   * - a8611d3
     - the kit's metal fill at 0.42 um (Metal1 to Metal4) and 1.0 um (Metal5)
       at both levels
   * - 79727c0
     - TopMetal2 straps 20 um wide, a second TopMetal1 pair in each side
       strip; repair slew limit 1.0 ns on the scaled estimates
   * - 3d75f5b
     - twelve threads from the detailed route on
   * - 9106d6c
     - in shift, paths between clocks bounded by one shift period with
       set_max_delay and no hold check, as sign-off's constrained check asks
       of every crossing (the flow's mode is unchanged)

The grid change was judged before the rebuild on the first final database:
its power grid was taken out and made again with the new settings, and
`signoff run signoff/jtf_top.toml --only ir -D top_build=build/jtf_top_irexp`
read VDD 1.09% (13.1 mV) and VSS 0.69% (8.3 mV), where the same run of the
old settings had read 1.554% and 0.93%. The new fill was judged on the
sector's GDS, whose sign-off was run again in full at commit a8611d3:
SIGNOFF PASS, 28 checks, every figure as before (runs/signoff.csv).

Rebuild (commits 6f12390 to 9106d6c)
------------------------------------

The first rebuild stopped in global route (GRT-0232) at the channels'
cross, where repair had put 528 wire repeaters in the vertical channel at
the old slew limit. With the limit at 1.0 ns the placement's share of each
region is back to that of the first build (reports/3_2_place.txt)::

  cluster             14254     248540     528471    47.0%
  vertical_channel      362       8539      34787    24.5%
  horizontal_channel    704      16605     145756    11.4%

.. list-table::
   :header-rows: 1

   * - stage
     - first build
     - rebuild
   * - placement, worst setup after repair (estimate)
     - +0.007 ns
     - +0.001 ns
   * - clock tree, mean tap arrival (estimate)
     - 2.96 ns
     - 3.91 to 3.93 ns
   * - global route, overflow
     - 0
     - 0
   * - global route, setup and hold (estimate)
     - +0.059 ns, fast hold -0.031 ns
     - +0.056 ns, slow hold -0.076 ns
   * - detailed route, first pass to 0
     - 27,331, 58 min
     - 26,674, 63 min
   * - antenna rounds
     - 169 and 16 diodes, 3 nets left
     - 132 and 20 diodes, 1 net left
   * - route stage
     - 2 h 27 min
     - 1 h 58 min
   * - extracted before the ECO, setup
     - -0.841 ns (nominal RC, 2 ohm cuts)
     - -0.477 ns (corner RC, kit cuts)
   * - sign-off before the ECO, setup
     - -1.528 ns
     - see below

The detailed route ran at twelve threads, with a CI run of the repository
on the same machine for its first half hour, and took 63 minutes to 0
against 58 at eight threads in the first build.

The clock tree's latency rose by about 1 ns with the scaled wire
estimates, and the tree stage put 60 delay buffers ahead of the sectors'
clock pins (24 before). The 16 chain-port buffers went in at detailed
placement, and the chains came out as before (six core_clk chains of 432 to
436 flops, fab_clk 82, tck 64). The extraction of the routed and filled
database (reports/6_1_fill_timing.txt)::

  slow: worst setup slack -0.477 ns, total -1.526 ns; worst hold slack -0.194 ns, total -0.496 ns
  fast: worst setup slack 2.786 ns, total 0.000 ns; worst hold slack -0.015 ns, total -0.026 ns

The setup misses are on the same lane select (here_q to span_q and
half_rank_q), -0.477 ns on lanes[1].u_select.span_q[31]. The fast corner's
worst hold is at the segment inputs (seg_phi[141], -0.015 ns); the slow
corner's paths were not read. Both are left to the ECO.

ECO and sign-off (commit ac3e088)
---------------------------------

The ECO read the fill stage's SPEF at each corner's RC (reports/6_eco.txt)::

  before the ECO; slow setup -0.477 (-1.526) hold -0.194 (-0.496); fast setup 2.786 (0.000) hold -0.015 (-0.026)
  fill cells removed 31727, cells new or changed 20, decap cells cleared beside them 33
  nets routed again 40
  antenna round 0: fill cells removed 31756, decap cells taken out beside 3 gates: 3
  router violations 0
  antenna rounds 1, violations 0

and the final extraction read -0.210 ns (TNS -0.221 ns) for setup, -0.035 ns
for slow hold and +0.017 ns for fast hold (reports/6_final_timing.txt). The
ECO's reroute rounds did not run, since its router ended at 0. The GDS stage
merged the four sectors and the fill; the merged GDS reads, over the die,
Metal1 40.6%, Metal2 37.5%, Metal3 42.3%, Metal4 47.4%, Metal5 43.5% and
TopMetal2 56.9% (a KLayout sum of drawn and fill shapes).

A full sign-off of the routed database before the ECO ran first as a trial
(build jtf_top_pre2, the fill stage's database with its GDS made by the
flow's gds.py, at commit 9106d6c) and was stopped once the final
database existed. It had read setup -0.477 ns, slow-corner hold -0.125 ns at
seg_frame, electrical, routing, LVS and ir passing (VDD 1.07%, VSS 0.69%),
one antenna net (ratio 206 against 200), and the clock tree misses below.

`signoff run signoff/jtf_top.toml -j 10 --record` on the final database
(41 minutes)::

  FAIL  drc          3 of 5 items passed, 2441 s
        fail rule/M2Fil.h: 8 of 'M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
          800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00), (1600.00, 800.00),
          (1200.00, 2400.00) and 5 more
        fail rule/M3Fil.c: 2 of 'M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um' at
          (1598.90, 2561.48) and (1598.90, 2561.49)
  SIGNOFF FAIL jtf_top (not signed off): 27 passed; failed: drc; open: slack, clocks

Slack and clocks are open with their rows in signoff/pending, and the
figures are in runs/signoff.csv (setup -0.21033 ns, hold +0.035224 ns,
170.313 mW). A KLayout sum of the merged GDS over 800 um windows at a step
of 400 um reads Metal2 at 23.0% to 24.8% in the same 8 windows, over the
sectors' road arrays beside the vertical channel, and every other layer's
windows at 28.4% to 71.3%. The M3Fil.c places are on u_sector0's east edge:
the top's fill keeps 0.42 um from its own Metal3 only, and its no-fill marks
stop at the sectors' outline.

.. list-table::
   :header-rows: 1

   * - check
     - first build (c45692c)
     - rebuild (ac3e088)
   * - slack, setup
     - -0.999 ns, 57 endpoints
     - -0.210 ns, 2 endpoints
   * - slack, hold
     - -2.173 ns in shift at the scan inputs
     - met in every mode and corner
   * - clocks
     - pass
     - port registers up to 0.643 ns after their mean (limit 0.5), clock
       slew 162 ps at typ (limit 150)
   * - electrical
     - 4 scan ports without a buffer
     - pass
   * - routing, LVS
     - one Metal3 short to VSS
     - pass
   * - antenna
     - 1 net
     - pass
   * - ir
     - VDD 1.554%
     - VDD 1.07%, VSS 0.69%
   * - drc
     - density: Metal1 to Metal5 25.1% to 34.8% global, 66 windows under 25%
     - 8 M2Fil.h windows, 2 M3Fil.c places; global density passes

The clock tree misses are both in the west tap's tree. The latest port
register is the segment input's seg_phi_q[118] (3.861 ns against a mean of
3.218 ns), and the leaf clkbuf_leaf_10_clk_tap_west (sg13g2_buf_8) drives 8
registers spread from y = 1,865 to 3,321 um along the west strip's column,
0.28 pF of wire, which gives the slew. The same late registers set the flat
skew below. The first build's tree passed both
checks; its sinks there were clustered differently.

Own checks on the rebuilt top
-----------------------------

- scan shift: SCAN PASS 40 chains, 564 shift cycles;
- four-state reset: RESET PASS, no control output unknown after reset, 200
  core cycles;
- March C- from the TAP: BIST PASS, 5,120 operations, no fail bit; the
  planted stuck-at cell gives status 000000100000000001 (fail bit 11 and
  done), as it must;
- layout targets: CHECK LAYOUT TARGETS PASS (350 spares, 1.59% of 22,057
  instances, reach 132.1 um, decap 79.6%, 0 clock gates, chains of at most
  436 flops);
- TopMetal2 spacing: TM2 SPACING PASS (71 polygons, 0 places too close);
- flat timing: CHECK FLAT TIMING FAIL. At the slow corner setup -0.210 ns
  (the lane select) and skew from the top's port registers (3.252 to
  4.054 ns) to each sector's registers of 604 to 728 ps against 300 ps; hold
  met in every mode (worst +0.043 ns fast, +0.095 ns slow); the fast corner
  passes in every mode.

The flat check printed its worst slack beside the first path group's path,
not beside the worst path: on the first build, -1.528 ns stood beside a
reset recovery path into u_sector1. The figures were right. Commit 6c9ef3f
names the worst path, and the run above is with it.

The flat check's failing cases stopped before they ran: the script that
drops a net into a sector from the top's SPEF looked for the sectors' names
in the nets' connections, where the SPEF gives only name-map indices, so it
found none on this SPEF or on the first build's. It now looks the sector
instances up in the name map, and `make check-flat-timing-cases` reads::

  dropped net *11251
  flat MISS: 2 drivers with loads have no parasitics (at most 0), the first antenna_sector_13/A
  flat MISS: FLAT_SECTOR_SPEF .../cases/flat/missing/slow_1p08V_125C.spef cannot be read
  CHECK FLAT TIMING CASES PASS: both bad inputs fail

Not run again on the rebuilt top: the failing cases of the scan shift
check, and the stricter antenna deck of `signoff help closing`.
