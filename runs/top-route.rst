Top congestion and route
========================

The placed top of the last placement record could not be routed: its global
route ended with 10,244 overflows, 10,159 of them inside the sector outlines,
where the obstruction of the sector's abstract leaves no capacity. The router
had pushed there what did not fit elsewhere. A trace of the 659 nets with
overflow back to their drivers and loads gave the causes.

- 242 segments of the pass-through bus and 219 of the map buses, which the
  router led around the repeater clusters in the channels.
- 70 scan chain nets, 12 BIST fail nets and the load ports of sectors 1 and
  2, whose port buffers and logic the placement script had put into the
  control block west of the cluster finder, far from both their pins and
  the sectors. Each of them crossed the vertical channel twice.
- 86 lanes of sectors 1 and 2, which took the channels because the south
  strip over the cluster finder was full.
- The cluster finder itself, 13,964 cells at 73% utilization, where the
  demand on the vertical layers reached twice the capacity in places.

A demand map of the global route guides showed the vertical channel south of
the south sectors' map pins at 1.13 times its capacity on average, the cluster
finder's region at 0.89 (up to 2.3) on Metal2 and Metal4, and the channel
mouth above it at 1.08 on the horizontal layers.

Fixes
-----

The die, the channels, the sector orientations and the supply taps are
unchanged: the requirements hold the channels to 60 um, so the vertical
channel could not be widened, and its 250 vertical tracks carry the 176 map
wires with room once nothing else uses them.

- The cluster finder's region is sized at 40% before repair (49% after it),
  1,902 um wide on the south strip and centred on the vertical channel. The
  control block keeps the 520 um west of it.
- The control block now holds only the control units' registers and their
  input logic. A cell that no strip claims goes to the strip nearest the
  middle of the ports and sector pins that it joins, so that the scan, test
  and BIST nets of the east sectors stay in the east strip.
- The registers of sector 2's lanes stand in the east strip's south corner.
  The lanes then cross the south strip at its foot, from the west pins to
  those registers, where no way up the vertical channel is shorter.
- The rows below the vertical channel's mouth (360 x 90 um) take no cells in
  global placement, so that the map buses turn into the south strip there.
- The global route keeps back a tenth of Metal2 and Metal4 only west and east
  of the vertical channel. Inside it and at its two ends every vertical track
  counts: at a tenth there, the mouth's gcells ran out by 132 routes.
- The AHB-Lite pins stand ten Metal2 tracks apart. Packed as a group, three
  shared a gcell at the die edge, which holds two vertical routes.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - cluster region
     - channel use, V (M2 / M4)
   * - last placement (build/jtf_top)
     - -0.704
     - -12.00
     - not run
     - 10,244
     - 74.5%
     - 83% / 82%
   * - cluster region 40%, control by registers (c1)
     - +0.032
     - 0
     - not run
     - 3,161
     - 40% before repair
     - 83% / 79%
   * - lanes of sector 2 east, mouth kept clear (c2)
     - +0.028
     - 0
     - not run
     - 132
     - 49.1%
     - 82% / 71%
   * - no adjustment in the channel column (c3)
     - +0.022
     - 0
     - not run
     - 5
     - 48.9%
     - 82% / 69%
   * - AHB-Lite pins spread (c4)
     - -0.033
     - -0.033
     - not run
     - 0
     - 49.1%
     - 81% / 66%

Runs c1 and c2 were synthesized from the RTL before the E14 lanes were
registered, c3 and c4 from the RTL with them (15,910 cells). The slack is
placed timing at the slow corner with ideal clocks, from the flow's
reports/3_timing.rpt.

The router's final report of c4 at placement::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          563524        123609           21.94%             0 /  0 /  0
  Total          2654303        513838           19.36%             0 /  0 /  0

and the channels::

  channel     layer   tracks  used(max)  used(mean)  share(max)
  horizontal  Metal3     142        120       105.7         85%
  horizontal  Metal5     142         92        71.8         65%
  vertical    Metal2     125        101        64.5         81%
  vertical    Metal4     125         83        36.5         66%

Clock tree, spares and route
----------------------------

The stages after placement run on c4 (build/jtf_top_c4) with the trial copy
of the placed sector's views (LEF and Liberty written at commit 9e34d1b) and
the sector GDS of the trial route build/jtf_sector_route_dr1.

core_clk runs as a trunk from the west pin along the horizontal channel to
the crossing of the channels, where it splits north and south to one buffer
beside each sector's clock pin. Three taps feed the tree builder's trees for
the top's own registers: the west strip from the first trunk buffer, the
east strip from a branch along the horizontal channel, and the south strip
from a branch down the vertical channel to its mouth. fab_clk and tck get
trees of their own. The views give the sectors no clock latency (their
clock tree path arc is zero), so the balance aims the sector pins at the
registers' mean arrival.

.. list-table:: Clock arrival after the tree, slow corner (reports/4_1_clock.txt)
   :header-rows: 1

   * - group
     - sinks
     - arrival (ns)
   * - west tap
     - 282
     - 3.848 to 4.174
   * - east tap
     - 160
     - 3.858 to 3.891
   * - south tap
     - 1,529
     - 3.815 to 4.071
   * - sector clock pins
     - 4
     - 4.108 to 4.284

The views load each sector's clock pin with every register clock pin of the
placed sector, 8.25 pF. The buffer beside the pin (sg13g2_buf_16, a limit of
4.8 pF) gives it a slew of 3.9 ns and 2.3 ns of delay, so the sector pins
arrive late however the trunk is built. The balance adds 1.0 ns of delay at
the taps, its limit, and leaves the sectors 0.2 to 0.4 ns late. The routed
sector's views, with a buffer at its clock pin, remove this. Before those
views the paths that start at a sector carry it (0.93 ns of setup skew on
the worst of them).

Spare gates (reports/4_2_spares.txt)::

  spare clusters 48, spare gates 336 of 23104 instances (1.45%)
  farthest flop from a spare of some kind 146.6 um (Manhattan), limit 150.0 um

The global route of the final stage (reports/5_1_groute.txt) ran on the
database with the trees, hold buffers, spares and 1,977 sector diodes, and
again after the repair on routed lengths::

  overflow before repair 0, after repair and diodes 0
  slow: worst setup slack -0.947 ns, total -25.304 ns; worst hold slack 0.001 ns, total 0.000 ns
  fast: worst setup slack 2.319 ns, total 0.000 ns; worst hold slack -0.001 ns, total -0.001 ns

Every one of the 20 worst setup paths runs from a map register (E12) to the
cluster finder's column or offset register (E13), 40 cells deep. Launch and
capture are both on the south tap's tree, whose arrivals spread by 0.47 ns
between those registers at the routed estimate. Decap took 89,712 cells, and
the grid's analysis before detailed routing gave a worst static drop of
7.5 mV (0.70%) at the slow corner.

Open items
----------

- The sector clock pins: 3.9 to 4.1 ns of slew, against the Liberty limit of
  2.5 ns, and 9.45 pF on each buffer beside them, against its limit of
  4.8 pF. Both come from the views of the placed sector, whose clock pin
  carries every register's clock pin. Views of the routed sector, with its
  root buffer at the pin, are needed; the top is then run again from the
  clock tree on.
- The tck tree's root buffer drives 16 loads, against the fanout limit of 8.
- Setup at the routed estimate: -0.947 ns (E12 to E13, skew inside the south
  tree) and the paths that start at a sector's late clock pin.
- The slews of the scan outputs of sectors 1 and 2 (up to 2.04 ns) exceed the
  flow's own target of 0.75 ns, though not the Liberty limit: their port
  buffers stand halfway between the sector pins and the ports.
- c4's scan chains are not stitched: every scan flop there takes its own
  output, as after the scan stage. The detailed placement stage now stitches
  chains 32 to 39 (scan_stitch.tcl, below).

Not run
-------

Detailed routing of c4 was still running when this record was written. Its
first pass took 41 minutes at four threads and ended with 34,022 violations,
and the second pass had begun::

  Completing 100% with 27882 violations.
      elapsed time = 00:40:55, memory = 2524.37 (MB).
  [INFO DRT-0199]   Number of violations = 34022.

The fill, the ECO round, the extraction, the GDS of the routed top and the
sign-off run on the final GDS had not run, so there is no DRC, LVS, antenna
or extracted timing figure for the top yet. The GDS stage was run on a placed trial database
(build/jtf_top_t2) only: the top GDS, the sectors' layout from the trial
sector route and the kit's fill, Activ included, in five minutes. No figure
here rests on the routed sector: the sector's views are those of the placed
sector, with ideal clocks, so every slack above is an estimate.

Scan chains of the top
----------------------

The detailed placement stage ends by stitching the top's own 1,932 scan
flops into chains 32 to 39. A chain holds flops of one clock and edge, since
no lockup latch is used: each clock gets one chain and the rest go to the
clock with the longest chains. The falling-edge flop of the TAP (tdo) leads
the tck chain. Run build/jtf_top_scan, the same sources as c4 with the
stitching (reports/scan_chains.txt, logs/3_2_place.log)::

  top scan chains 32:core_clk:329 33:core_clk:329 34:core_clk:329 35:core_clk:329 36:core_clk:329 37:core_clk:326 38:fab_clk:82 39:tck:64

Its global route after the tree, spares and diodes had 0 overflows at every
step and read -0.991 ns setup (TNS -29.8 ns) and +0.011 ns hold at the
routed estimate (reports/5_1_groute.txt), E12 to E13 as in c4. Its detailed
routing had not finished when this record was written, so neither run has a
routed database.

Detailed routing of build/jtf_top_scan
--------------------------------------

The first pass of the detailed router took 41 minutes at four threads and
left 36,090 violations, two fifths of them Metal2 shorts::

  [INFO DRT-0199]   Number of violations = 36090.
  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Cut Spacing          0      2      0      5      0      0      0     95      0
  Metal Spacing        0      0   4548      0    249      0    388      0    596
  Recheck             41      0   2199      0   1694      0    984      0   1248
  Short                0     43  14447     71   6771     13    697     40   1958

The global route that it follows keeps back nothing of Metal2 and Metal4 in
the vertical channel and a tenth elsewhere, while the cells' pin access
takes much of Metal2 in the cluster finder's region. The next run keeps the
full tracks only in the channel column and gives Metal2 a keep-back of about
0.6 and Metal3 about 0.5 elsewhere, judged again at global route, before
detailed routing starts.

A global route of build/jtf_top_scan's spares database with those layer
keep-backs and a region adjustment of 0 over the channel column
(build/jtf_top_gr1) warned of capacity underflow (GRT-0114) in the channel
and was still in its overflow iterations after 30 minutes, so it was stopped
and decided nothing. The keep-backs are better set as region adjustments
outside the channel column, as the stage already does for its tenth.

Keep-backs outside the channel column (stopped)
-----------------------------------------------

A global route of the new top build (build/jtf_top, with the final sector's
views) raised the keep-back by region adjustments: 0.65 of Metal2 and 0.15
of Metal4 in the strips and in the south strip outside the channel's mouth,
0.15 of Metal3 and Metal5 in the south strip, the channels as before. Two
things went wrong:

- The router's region adjustment wrapped the capacity of 1,081 gcell edges
  at the regions' borders (GRT-0113, "cap, reducedCap: 0, 65526"), edges
  that had no capacity to start with, so its resource table read Metal2 and
  Metal4 at -561% and -591% of reduction. Border tiles get a part of the
  reduction, which on an edge already at zero comes out negative.
- The global route was still in its second round of 30 overflow iterations
  after 25 minutes, with the south tree's root net stripped of its
  non-default rule to relieve congestion. The cluster finder's strip, 246
  um tall at 49% utilization, cannot give up two thirds of Metal2.

The run was stopped, and routing.tcl is back at the keep-backs with which
every global route of this record reached 0 overflows. The detailed router
is then left to settle the Metal2 shorts of its first pass in its later
passes, which the stopped run never reached.

Top with the final sector's views (build/jtf_top)
-------------------------------------------------

The signed-off sector is 1,449.12 um wide, 0.48 um narrower than the trial
views, so the top was built again from synthesis with the final views: die
3,267.84 x 3,394.86 um, the same strips and channels. Its tree balances the
sectors' own clock latency from the views, 1.384 ns at the slow corner
(reports/4_1_clock.txt)::

  sector latency in the views 1.384 ns, delay buffers 23, latest tap before them 2.940 ns
  tap_west        282 pins, arrival 2.822 to 3.202 ns, mean 2.922
  tap_east        160 pins, arrival 2.942 to 2.957 ns, mean 2.950
  tap_south      1529 pins, arrival 2.857 to 3.030 ns, mean 2.922
  u_sector0         1 pins, arrival 1.548 ns, with the sector's latency 2.932

and the spares (reports/4_2_spares.txt)::

  spare clusters 49, spare gates 343 of 22257 instances (1.54%)
  farthest flop from a spare of some kind 144.7 um (Manhattan), limit 150.0 um

Global route: the strip keep-back regions had to move. With the narrower
sector, a region from the east sectors' west edge to the die's east edge
wrapped the capacity of 444 gcell edges of one column to 65,511 tracks
(GRT-0114), a false vertical route the height of the die. Short test runs of
the global router on the spares database, one region layout each, placed
the cause at regions that end on the sectors' edges or at the die's edges.
The regions now stop 10 um from the die's edges; the east side has one over
the south strip from 10 um inside the channel's mouth and one over the
whole east strip. 144 border edges still wrap (reports from the stage's
log). A first layout with the two east regions meeting across the foot of
the east strip reduced those gcells twice, to 2 vertical tracks where every
east port's wire turns north, and ended with 196 overflows; with a vertical
border between them the route has none (reports/5_1_groute.txt)::

  overflow before repair 0, after repair and diodes 0
  sector antenna diodes 1864
  slow: worst setup slack -0.838 ns, total -24.740 ns; worst hold slack -0.147 ns, total -1.053 ns
  fast: worst setup slack 2.334 ns, total 0.000 ns; worst hold slack -0.047 ns, total -0.230 ns

The setup misses are the E12 to E13 paths again, now with 0.20 ns of clock
skew and a data path 0.64 ns over its budget (runs/rtl-freeze.rst).

Detailed routing of build/jtf_top
---------------------------------

Detailed routing started from that global route at eight threads, after
decap insertion. The router's own counts (logs/5_2_route.log)::

  iteration   violations   time
  0           31,903       20 min
  1           18,934       10 min
  2           18,458       14 min
  3            5,646       20 min
  4            3,314       20 min
  5            2,670       13 min

The first pass left 11,970 Metal2 shorts. The report after iteration 5
(reports/5_2_route_drc.rpt-5.rpt) puts 1,846 of the 2,670 violations in one
250 x 250 um square and 1,096 in one 50 x 50 um square, at x 1,600 to 1,650
um and y 200 to 250 um: the mouth of the vertical channel, where the four
map buses turn into the south strip. Metal2 shorts and spacing are 1,710 of
them, and the nets are the map receivers' registers (map, beat_last,
map_beat) and the supply rails.

The mouth was meant to stay free: global placement keeps the cluster
finder's region out of it. A count of the placed cells of the global
route's database over the mouth (x 1,448.6 to 1,809.1 um, y 204.1 to 294.8
um) found 1,433 instances covering 76% of its area, among them the map
receivers' registers and the buffers of repair, which belong to no region.
So the rows where every vertical track was kept for the buses are the
densest of the die, and the router has no room for both. Commit 356ec7b
keeps the mouth free through every stage with a placement blockage, instead
of leaving it out of one region only. A trial legalization of the placed
database with the blockage moved every cell out of the mouth (mean
displacement 9.2 um, at most 181.6 um); the flow has not run with it yet.

Gate-level checks on the placed top of build/jtf_top
----------------------------------------------------

The netlist of the placed database (make sim-top-placed-netlist
SIM_TOP_ODB=build/jtf_top/3_2_place.odb) with the four final sector
netlists, under make check-scan-shift-top check-reset-x-top check-bist-gate
SIM_TOP_NETLIST=build/checks_sim/jtf_top_placed.v::

  scan jtf_top: 40 chains, 2117 flops and latches, lengths 63 to 368
  SCAN PASS 40 chains, 496 shift cycles
  RESET PASS no control output unknown after reset, 200 core cycles checked
  BIST PASS March C- done, 5120 operations, no fail bit

The placed netlist has no clock tree, so these runs do not cover the tree's
buffers; the final netlist does not exist yet.
