Top floorplan at NBINS 24
=========================

The top was floorplanned, placed and globally routed at NBINS = 24 on views
of the placed sector (1,392.00 x 1,391.04 um). The sector is the main flow's
placed database of commit ac5ff2f, copied into the build with its stamps. Its
content hashes matched the flow's inputs, so no sector stage ran again
(`make -n` listed every stage only because its stamp holds 8 threads and the
runs here use 4, and the runs held 3_place.odb with `-o`). The views come
from `make sector-abstract SECTOR_ABSTRACT_SOURCE=3_place.odb NUM_CORES=4`.
They carry ideal sector clocks, so every slack below is an estimate. The
final build is jtf_top at commit c0a7850, made with::

  make -o build/jtf_sector/3_place.odb top-place build/jtf_top/5_1_groute.odb \
    SECTOR_ABSTRACT_SOURCE=3_place.odb NUM_CORES=4

It ran the top's stages from the floorplan through the route_global stage
(clock trees, spares, global route with repair and antenna diodes) in
23 min at 4 threads, 15 min 23 s of it in the route_global stage.

Floorplan
---------

The die follows from the sector and the strips of release 1.0, each snapped
to the routing grid (reports/2_1_floorplan.txt)::

  die 3153.60 x 3281.46 um = 149.76 + 2 x 1392.00 + 60.00 + 159.84 by 299.88 + 2 x 1391.04 + 59.64 + 139.86

.. list-table::
   :header-rows: 1

   * - item
     - measured
   * - die
     - 3,153.60 x 3,281.46 um (10.35 mm2)
   * - strips, west / east / south / north
     - 149.76 / 159.84 / 299.88 / 139.86 um
   * - channels, vertical / horizontal
     - 60.00 / 59.64 um
   * - u_sector3 (R0), u_sector2 (R180)
     - lower left at (149.76, 299.88) and (1,601.76, 299.88) um
   * - u_sector0 (R0), u_sector1 (R180)
     - lower left at (149.76, 1,750.56) and (1,601.76, 1,750.56) um
   * - pins, west / east / south
     - 323 / 257 / 180 (segments and pt_in west, candidates and pt_out east, AHB-Lite and test south)
   * - supply taps on TopMetal2, each rail
     - north at x = 788.40, 1,576.80, 2,365.20 um, south at 1,051.20 and 2,102.40 um

The strips were kept. A south strip of 340 um was tried (runs e2 and e6
below): it does not remove the crowded rows beside the mouth, and with the
other changes it left more crowded windows (101) than the same settings on
the 300 um strip (80, e4).

.. image:: ../doc/images/jtf_top_placed_24.png
   :width: 480

Placement
---------

The regions at global placement (reports/3_1_strips.txt) and the
utilization after detailed placement (reports/3_2_place.txt):

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - before repair
     - after placement
   * - west strip
     - 899
     - 8.2%
     - 11.5%
   * - west strip, north corner
     - 196
     - 50.2%
     - 52.8%
   * - west strip, south corner
     - 116
     - 4.7%
     - 5.9%
   * - east strip
     - 512
     - 4.8%
     - 7.0%
   * - east strip, south corner
     - 80
     - 11.1%
     - 11.6%
   * - cluster finder, x 543.4 to 2,600.2 um
     - 9,215
     - 34.2%
     - 42.1%
   * - control, x 149.8 to 538.6 um
     - 1,233
     - 26.2%
     - 30.3%
   * - vertical channel
     -
     -
     - 10.2%
   * - horizontal channel
     -
     -
     - 17.0%

The mouth of the cluster finder's region lies at x 1,441.4 to 1,702.1 um
and y 204.1 to 294.8 um.

Placed timing at the slow corner (reports/3_timing.rpt, func, ideal clocks,
5% derate, 3% setup uncertainty) is WNS -0.112 ns and TNS -0.171 ns over four
endpoints, all in the cluster finder's E13 to E14 stage, within the target
of -0.416 ns:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
   * - u_cluster_finder.group_count_q[10]
     - u_cluster_finder.here_q[45]
     - -0.112
   * - u_cluster_finder.here_q[32]
     - u_cluster_finder.lanes[2].u_select.span_q[7]
     - -0.028
   * - u_cluster_finder.group_count_q[10]
     - u_cluster_finder.here_q[46]
     - -0.026
   * - u_cluster_finder.here_q[48]
     - u_cluster_finder.lanes[3].u_select.span_q[9]
     - -0.004

The first build at 24 with release 1.0's scripts read -0.836 ns on
pt_out[20]. The scan stitching of detailed placement had made that
register the last flop of chain 36, whose Q then drove the scan_out[36]
buffer at (414, 49) um, 4 mm away, with 0.994 pF and a slew of 5.19 ns.
The chain nets had no repair after the stitching. Detailed placement now
repairs them (commit 3dafdb2), and the RTL was not changed.

Global route
------------

The placement stage's trial route (20 congestion rounds, clock nets left
out) ended with 42 overflows, all at the crossing of the channels west of
the vertical one (x 1,418 to 1,541 um, y 1,677 to 1,764 um), where the
pass-through bus meets the halo of sectors 3 and 0. The route_global
stage's first route, after the trees, routed without overflow, and so did
the route after repair (reports/5_1_groute.txt)::

  overflow before repair 0, after repair and diodes 0
  antenna nets on the global routes 84, diodes 32, nets left 0
  slow: worst setup slack 0.197 ns, total 0.000 ns; worst hold slack 0.164 ns, total 0.000 ns
  fast: worst setup slack 2.606 ns, total 0.000 ns; worst hold slack 0.080 ns, total 0.000 ns

The worst setup path at global route runs from
u_control.u_bist_controller.bist_en into u_sector1.

The hotspot
-----------

The congestion map (flow/jtf_top/congestion_map.tcl) gives every gcell
outside the sectors its use over capacity, from the router's own grid, and
the share of its area that cells fill. A 22 um window (3 x 3 gcells, the
size of the window where release 1.0's detailed router stalled) counts as
crowded when its tracks are 90% used or more and cells fill 90% of it or
more. Such a window leaves the detailed router neither free tracks nor room
between the cells.

With release 1.0's floorplan settings the first global route at 24 had 261
crowded windows, 177 of them in the rows of the south strip beside the
mouth (x 1,100 to 2,100 um, y 200 to 300 um), up to 137% cells by their
centres. At the channel's foot, the window x 1,598.4 to 1,620.0 um,
y 266.4 to 288.0 um is release 1.0's stalled window at the same place:
cells on 94% of it, tracks 92% used. A count of the cells there and beside
the mouth gave the cause. At the foot they were only the map buses'
repeaters. The channel had rows only beside the sectors' map pins, so the
repeaters that repair wanted between the south sectors' pins and the foot
were legalized into the foot's rows: 208 of them stood in the rows from
y 260 to 300 um below the mouth in build e4, and 114 once the channel kept
its rows. Beside the mouth sat the map receivers, the
E12 map copies and more repeaters, packed by the placer toward the channel
at its target density of 0.55 and then closed up by the mouth band's
compression.

Four settings changed (settings.tcl at 24, release 1.0's values in
settings_n32.tcl):

- the vertical channel keeps every row (channel_rows all), so that the
  repeaters spread along it, about 20 to 50 in every 100 um of its south
  half;
- the cluster finder's region is sized for 34% before repair (40%), 2,057
  um wide;
- the mouth reaches 100 um either side of the channel (150 um), since the
  map buses carry 132 wires against 176;
- global placement aims at a density of 0.45 (0.55).

.. list-table:: First global route after the trees, route_global stage
   :header-rows: 1

   * - build
     - floorplan
     - crowded windows
     - beside the mouth
     - at the channel's foot (max cells)
     - 1.0's window, cells / use
     - gcells at 90% use
     - placed WNS (ns)
   * - r0
     - release 1.0's scripts and settings
     - 264
     - 171
     - 5 (109%)
     - 94% / 92%
     - 5,338
     - -0.836
   * - r1
     - 1.0's settings, this flow
     - 261
     - 177
     - 4 (109%)
     - 94% / 92%
     - 5,305
     - -0.293
   * - e1
     - cluster 34%, mouth 100 um
     - 178
     - 107
     - 4 (116%)
     - 109% / 91%
     - 5,084
     - -0.014
   * - e2
     - south strip 340 um, mouth 100 um
     - 199
     - 130
     - 0 (116%)
     -
     - 5,231
     - +0.042
   * - e4
     - e1 and density 0.45
     - 80
     - 50
     - 2 (116%)
     - 104% / 91%
     - 5,324
     - -0.112
   * - e5
     - e1 and density 0.40
     - 51
     - 34
     - 0 (111%)
     -
     - 5,407
     - -0.371
   * - e6
     - e4 and south strip 340 um
     - 101
     - 53
     - 2 (116%)
     -
     - 5,199
     - -0.075
   * - jtf_top (final)
     - e4 and rows along the channel
     - 76
     - 42
     - 0 (45%)
     - 10% / 92%
     - 5,388
     - -0.112

The region beside the mouth is x 1,100 to 2,100 um over the 100 um below
the south sectors, the foot x 1,480 to 1,670 um over the same rows (for e2
and e6, whose sectors start 40 um higher, the rows under their sectors). On
the database that leaves the stage, after repair and diodes, the crowded
windows were 409 with release 1.0's scripts (r0, with its 1,957 diodes), 336
in r1 and 127 in the final build, none of them at the foot. Every run routed
the stage without overflow and ended with setup and hold met at the
estimates. e5 spread the cells furthest but placed at -0.371 ns (TNS
-4.47 ns), close to the target, so the final floorplan keeps 0.45.

.. image:: ../doc/images/jtf_top_congestion_24_south_before.png
   :width: 780

.. image:: ../doc/images/jtf_top_congestion_24_south_after.png
   :width: 780

The south strip from x 900 to 2,200 um on the first global route, with
release 1.0's settings (r1, above) and the final floorplan (below); yellow
is 70%, orange 80%, red 90% and purple 100% of a gcell's tracks used. The
whole die is in doc/images/jtf_top_congestion_24.png (`make
floorplan-pictures`).

What remains crowded is the top row of the cluster finder's region on both
sides of the mouth: the map receivers there fill 89 to 95% of the corners,
with the tracks 94 to 98% used (x 1,404 to 1,426 um and 1,901 to 1,922 um,
y 266 to 288 um, reports/5_1_first_hotspots.txt). Whether the detailed
router passes them in reasonable time is not known until it runs.

Antenna figures in the sector's abstract
----------------------------------------

The kit's technology LEF gives the metal layers a cumulative area ratio of
200, and a diffusion-dependent one (PWL) that rises to 3,200 and more
once 0.16 um2 of diffusion is on the net, under the default model OXIDE1.
The standard cells give their inputs ANTENNAMODEL OXIDE1 and
ANTENNAGATEAREA and their outputs ANTENNADIFFAREA. OpenROAD's checker takes
a pin as a gate only if it is an input with a gate area in its default
model, and adds ANTENNADIFFAREA of every pin on a node. So each sector pin
now gets, in the abstract step (commit 48509d1), the sum of the
ANTENNAGATEAREA of every cell input on its net inside the sector and the
sum of the ANTENNADIFFAREA of its driver and diodes, read from the kit's
standard-cell and SRAM LEF views, on the pin's layer::

  PIN seg_phi[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2418 LAYER Metal3 ;

545 of the 547 pins carry figures (the supplies have none). The placed
sector has a diode at every input, so every input pin carries 2.0154 um2
of diffusion. core_clk carries 571.29 um2 of gate area on the placed
database, where it still reaches every clock pin, and will carry the root
buffer's alone on the final one.

The route_global stage now inserts diodes only where check_antennas finds
the global routes over the ratio (repair_antennas with a 30% margin, commit
75ee94f). In the final build 84 nets broke the rule on the global routes;
the repair moved 60 jumpers onto 56 nets and put in 32 diodes, and none was
left. Release 1.0's scripts put in 1,957 diodes at the same stage at 24
(r0), one at every sector input and one beside every gate that a sector
drives.

That the checker reads the new figures was seen on one net, net6358 from
fanout6364 to u_sector2/scan_en, checked with `check_antennas -net
-verbose` on the first global route of the spares database of r0 (views
without antenna figures) and r1 (with them). With the old view the report
lists the buffer's input alone. With the new one it lists the sector pin as
a gate, with its diffusion counted::

  Pin:   u_sector2/scan_en (jtf_sector)
    Layer: Metal3
      Cumulative area ratio:    8.90
      Required ratio: 96852.00 (Cumulative area)

A map_beat net checked the same way showed the receiver's gate at a
required ratio of 200 up to Metal3 in both runs; why the sector pin's
diffusion did not count there was not examined. Note that the checker
counts a pin's diffusion on whatever layer the top reaches the pin, while
inside the sector the driver may join the pin only through a higher metal,
so the stricter deck on the merged GDS (runs/top-antenna-strict.rst) stays
the check of record. The detailed route was not run, so the number of
diodes that the routed top needs is not known.

NBINS 32
--------

`make -o build/jtf_sector_n32/3_place.odb top-gpl NBINS=32
SECTOR_ABSTRACT_SOURCE=3_place.odb NUM_CORES=4` on the main flow's placed
sector at 32 (1,449.12 x 1,447.74 um) built release 1.0's floorplan: die
3,267.84 x 3,394.86 um with the same strips, the cluster finder's region at
40.3% and the mouth at x 1,448.6 to 1,809.1 um, y 204.1 to 294.8 um, as in
release 1.0, and the vertical channel with rows only beside the map pins
(54,744 um2 of rows against 146,277 um2 at 24). The top's stages now get
NBINS in their environment and stamps, and hash settings_n32.tcl.

Not run
-------

The detailed route, fill, ECO, extraction and sign-off of the top were not
run, and no top was built on the final sector's views. The route stage's
time is therefore not measured, nor the diodes that the detailed route
needs. The runs r0 to e7 are trial builds in folders of their own, with
release 1.0's scripts (r0) or this flow's scripts and the settings in the
table. e7 was the final floorplan before it was committed and gave exactly
the final build's reports. A trial that kept the mouth free with a
placement blockage during global placement alone stopped with GPL-0301
(141% utilization in a region) and was dropped.
