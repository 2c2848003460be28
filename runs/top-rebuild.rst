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
