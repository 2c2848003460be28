Top placement and global route
==============================

jtf_top was synthesized with the ORFS Yosys flow with jtf_sector as a black
box (14,494 cells of its own, 1,920 flops) and placed by the project's own
stages on the sector's abstract (the LEF and Liberty written from the placed
sector at commit 9e34d1b, ideal clocks, so an estimate). The die is
3,249.6 x 3,399.1 um: the west strip 149.8 um, two sectors of 1,440.0 um with
the 60 um vertical channel, the east strip 159.8 um, and 299.9 um of south
strip, two sectors of 1,449.8 um with the 59.6 um horizontal channel and
139.9 um of north strip. u_sector0 (NW) and u_sector3 (SW) stand in R0,
u_sector1 (NE) and u_sector2 (SE) in R180. The supply taps are at a quarter,
a half and three quarters of the width on the north side and at a third and
two thirds on the south side, on TopMetal2.

The first placement put the cluster finder and the control units together in
one south region at 23.8% and ran with WNS -3.01 ns, worst on the core reset
synchronizer's fan-out to the candidate register across the die. With the
strips split into regions by unit (cluster finder below the vertical channel,
control to its west), WNS came to -0.45 ns and then -0.50 ns (TNS -11.1 ns)
in the last run read, now worst from the cluster finder's E14 lane registers
to the candidate output register in the east strip.

.. list-table:: Regions at the last placement
   :header-rows: 1

   * - region
     - cells
     - utilization
   * - west strip
     - 1,103
     - 10.7%
   * - east strip
     - 626
     - 6.2%
   * - cluster finder
     - 13,964
     - 73.2%
   * - control
     - 1,451
     - 13.8%
   * - vertical channel
     - 723
     - 34.3%
   * - horizontal channel
     - 828
     - 12.8%

.. list-table:: Track use in the channels at global route
   :header-rows: 1

   * - channel
     - layer
     - tracks
     - most used
     - mean used
   * - horizontal
     - Metal3
     - 142
     - 119 (84%)
     - 114.3
   * - horizontal
     - Metal5
     - 142
     - 111 (78%)
     - 100.2
   * - vertical
     - Metal2
     - 125
     - 102 (82%)
     - 73.0
   * - vertical
     - Metal4
     - 125
     - 101 (81%)
     - 54.2

Global route ended with 11,355 overflows, most of them on Metal2 and Metal3
inside the cluster finder's region at 73% utilization (6,986 of the markers
lie outside the channels). The channels themselves carry their buses within
their tracks. The cluster finder needs a larger region, or its selection
lanes spread along the south strip, before detailed routing can start.

Not run: clock tree, detailed routing, timing with the routed sector's views.

A later run with changes to the top's stages that are not committed (a tie
cell for each no-reset flop, scan inputs tied until stitching, reset ports
given a zero input delay, lane registers of sectors 1 and 2 in the corners of
the west strip) gave WNS -0.704 ns and TNS -12.0 ns with 46 failing
endpoints, every one in the E14 selection: 27 at cand_data and 19 at the
finder's candidate register, through up to 45 cells of fan-out buffering of
the column selects. Without wire parasitics the same logic had +0.34 ns, so
about 2 ns is wire. Its global route ended with 10,244 overflows, 10,159 of
them inside the sector outlines: map wires and their repeaters that did not
fit the vertical channel. The cause sits in the RTL, where places 4 to 7 go
from the E14 lanes straight into the candidate register; registering the
lanes in one of the two spare latency cycles, or a shallower E14, is the
next change. Run-to-run repair results moved by about 0.2 ns.

The overflow of that later run was traced to its nets (the record Top
congestion and route). Most of it was not map wiring that the vertical
channel could not hold: the router had pushed into the sectors the
pass-through and map segments around repeater clusters, the scan, BIST and
load nets of the east sectors, whose cells the placement script had put into
the control block, and the lanes of sector 2, which climbed the vertical
channel because the south strip over the cluster finder was full. With the
cluster finder's region sized for 49% after repair, those cells placed by
their pins, sector 2's lane registers in the east strip's south corner, the
channel mouth kept clear and the vertical layers of the channel column given
their full capacity, the placed top routed globally without overflow on the
same die, at a placed WNS of -0.033 ns (build/jtf_top_c4, RTL with the E14
lanes registered).
