Top at NBINS 24 on the final sector, through global route
==========================================================

jtf_top was built in build/jtf_top at commit 7df15ac, with the floorplan of
that commit (cluster region at 34% before repair, mouths of 100 um either
side of the vertical channel, placement target 0.45) and on the views of
the sector of the first pass (run B of runs/sector-24.rst, views written
again for the antenna figures of the abstract LEF). The command was ``make
top-place build/jtf_top/5_1_groute.odb NUM_CORES=8``, which keeps the
top's own thread counts (four up to the global route). It stopped before
the detailed route, which could not finish in the time left.

.. image:: ../doc/images/jtf_top_route_congestion_24.png
   :width: 400

The picture is the congestion map of the first global route in the route
stage (jtf_top_5_1_first_congestion.png): use over capacity of each gcell
outside the sectors, yellow to red above 80%, cells in grey.

Results
-------

.. list-table:: build/jtf_top at 7df15ac
   :header-rows: 1

   * - figure
     - value
     - source
   * - die
     - 3,154.0 x 3,282.1 um (planned; no outline check run)
     - floorplan stage
   * - cluster region, control region
     - 9,215 cells at 34.2%, 1,233 cells at 26.2%
     - reports/3_1_strips.txt
   * - placed WNS and TNS, slow, func
     - -0.112 ns, -0.171 ns (group_count_q[10] to here_q[45] in the
       cluster finder)
     - reports/3_timing.rpt
   * - global route of the placed top, overflow
     - 2
     - logs/4_groute.log
   * - route stage's global route, overflow before and after repair
     - 0, 0
     - reports/5_1_groute.txt
   * - antenna nets on the global routes, diodes inserted, nets left
     - 97, 33, 0
     - reports/5_1_groute.txt
   * - worst setup and hold slack at global route, slow
     - +0.205 ns, +0.229 ns
     - reports/5_1_groute.txt
   * - worst hold slack at global route, fast
     - +0.104 ns
     - reports/5_1_groute.txt
   * - gcells outside the sectors at 90% use or more, at 100% or more
     - 4,873 and 1,228 of 48,358
     - reports/5_1_first_hotspots.txt

Release 1.0 put about 2,040 diodes in ahead of need at this stage. With the
sector's pins annotated in its abstract LEF, the stage now adds 33 where the
global routes cross the ratio with a 30% margin.

The crowded windows are still where the south strip meets the vertical
channel. The hottest 22 um windows of the route stage's first global route
lie at x = 1,404 to 1,929 um and y = 80 to 295 um at 97 to 99% use, with 50
to 78% of their area in cells, and one at x = 1,505 to 1,526 um, y = 274 to
295 um at 97.7% with 10% cells, at the channel's foot. The map shows the
foot of the vertical channel and the horizontal channel hot over their
length. There is no overflow, but the detailed route has not shown whether
the router stalls there, as in release 1.0.

Placed counts by class
----------------------

After detailed placement (3_2_place.odb), before the clock tree and the
spares, the top has 4 sector cells and 17,172 standard cells, against
12,118 of its own after synthesis:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - cause
   * - logic
     - 7,320
     - synthesis
   * - flops
     - 2,366
     - synthesis, with their scan twins
   * - buffers and inverters of synthesis
     - 1,149
     - synthesis (instance names of the netlist)
   * - ties
     - 683
     - a tie cell for each flop without a reset, whose RESET_B is tied high
   * - long-wire repeaters (wire*)
     - 2,805
     - repair of long nets in the strips and channels
   * - fanout buffers (fanout*)
     - 2,020
     - repair of fanout over 8
   * - port buffers (input*, output*)
     - 725
     - one at each port of the top
   * - slew buffers (load_slew*, rebuffer*)
     - 85
     - repair of slew
   * - other buffers of placement and repair
     - 19
     - names not read one by one

The clock tree buffers, hold buffers, spares, diodes and decap come in the
later stages; the counts after routing are not known yet.

Stage times
-----------

.. list-table:: build/jtf_top at 7df15ac, four threads (stamps and outputs)
   :header-rows: 1

   * - stage
     - wall time
   * - sector views again (three sessions)
     - about 1 min 30 s
   * - synthesis
     - 23 s
   * - floorplan, macros, pins, scan, power grid
     - 5 s
   * - global placement
     - 4 min 1 s
   * - detailed placement and chains
     - 42 s
   * - placed timing, global route, picture and congestion map
     - 1 min 27 s
   * - clock tree
     - 1 min 15 s
   * - spares
     - 5 s
   * - global route, repair and diodes
     - 7 min 33 s

Not run
-------

The detailed route, fill, ECO, GDS, the top's views and sign-off, flat
timing and the layout targets at 24.
