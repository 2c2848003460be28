Top with the offsets in their own stage
=======================================

This record covers the sector rebuilt from the committed files, the top
built from the RTL of commit def26c1 (review row C7) first on views of the
sector after its clock tree and then on the final sector's views, and the
placement change at the channel's mouth that its first global route called
for. Every build ran on one machine at the flow's fixed thread counts (six
for the sector, four for the top up to global route, eight from detailed
routing on).

Sector rebuilt
--------------

The build folder was empty, so the sector ran again from synthesis, at
commit df61314, with the sources and scripts of its sign-off (no file of the sector's RTL, scripts
or constraints has changed since). Its route stage, from the log::

  route took 5092 s
  figure route drc_violations 0
  figure route antenna_rounds 1
  figure route antenna_violations 0
  figure route decap_share_pct 71.2
  figure route utilization_pct 49.42

Top on views of the sector after its tree (build/jtf_top_cv)
-------------------------------------------------------------

To start the top before the sector was routed, its views were written from
the sector's clock tree database (4_cts.odb, one openroad session a corner,
flow/jtf_sector/abstract.tcl) into a folder of their own and named by
TOP_SECTOR_VIEWS. Their clock latency on core_clk is 1.498 ns at the slow
corner. Synthesis of the new RTL: 14,472 cells with the four sectors, 2,758
flops. Scan stitched by placement: six core_clk chains of 432 to 436 flops,
one fab_clk chain of 82, one tck chain of 64 (reports/scan_chains.txt).

At placement the E14 prefix to the lanes' group registers came out at
-0.938 ns before repair and +0.050 ns after it (logs/3_2_place.log). The
tree's report (reports/4_1_clock.txt)::

  sector latency in the views 1.498 ns, delay buffers 60, latest tap before them 2.976 ns
  tap_west        282 pins, arrival 3.532 to 3.781 ns, mean 3.608, with the sector's latency 3.608
  tap_east        160 pins, arrival 3.713 to 3.731 ns, mean 3.722, with the sector's latency 3.722
  tap_south      2170 pins, arrival 3.486 to 3.835 ns, mean 3.595, with the sector's latency 3.595

The first global route (commit def26c1) did not settle: 770 overflows after
30 congestion iterations (Metal3 381, Metal5 243, Metal2 97, Metal4 49),
312 of them in gcells inside the sectors' outlines that have no capacity,
where the router had pushed what did not fit, and most of the rest within
200 um of the vertical channel's mouth. A density map of the spares
database in 50 um bins put the rows under the mouth at 88 to 101% of their
area, against 50 to 65% elsewhere in the cluster strip. The placement
before legalization (the stage's script stopped after global placement)
showed why: the placer had spread the cluster finder evenly at about 50%
over the whole strip, the mouth included, since it treats a region as its
bounding box; the mouth's placement blockage, which goes in after global
placement, then made the legaliser push every cell of the mouth into the
nearest free rows.

Commit 9ae32ee closes up the rows level with the mouth after global
placement instead: in that 90 um band, each half of the cluster strip is
compressed into the part beside the mouth, which keeps every cell's order
and raises the band's density by about a fifth (3,828 cells moved, at most
188.5 um). The same placement legalized with the blockage then had the
rows under the mouth at 50 to 96% in 50 um bins and the band mostly at 50
to 80%. The global
route of the run with that change (reports/5_1_groute.txt)::

  overflow before repair 0, after repair and diodes 0
  sector antenna diodes 1841
  slow: worst setup slack 0.068 ns, total 0.000 ns; worst hold slack -0.016 ns, total -0.033 ns
  fast: worst setup slack 2.444 ns, total 0.000 ns; worst hold slack -0.010 ns, total -0.033 ns

The worst setup path runs from an E13 count register through the E14
prefix to a lane's group register (u_cluster_finder.group_count_q[8] to
here_q[26]); the hold misses are pass-through inputs (pt_in to
stage_west), left to the ECO on extracted wires.

Detailed routing of build/jtf_top_cv ran at eight threads from that global
route, with the mouth's placement blockage still in place. The router's
counts by iteration (logs/5_2_route.log)::

  iteration    0       1       2       3      4      5      6      7
  violations   28,744  17,735  16,254  4,395  3,243  2,855  2,705  2,559

It was stopped there, at about 10 minutes an iteration and 150 fewer
violations each. The report after iteration 5 (reports/5_2_route_drc.rpt-5.rpt)
put 2,538 of its 2,855 violations in one 250 um square and 2,461 of them in
x 1,550 to 1,700 um, y 100 to 200 um: the rows just below the mouth's
blockage. Three quarters were shorts, and two thirds lay on Metal2; the
nets there were the
lanes' window inputs, the map receivers' map and beat_last outputs and the
supply rails. A count of the cells of the global route's database in that
box found 334 buffers among about 700 cells (buffers counted to y 210 um),
208 of them wire repeaters driven by other repeaters: the chains that
repair strings down the vertical channel on the map buses. Their last
repeaters would stand in the mouth; with the blockage the legaliser puts
them in the nearest rows below it, which came to up to 118% of their area
in 25 um bins.

A trial placement without the blockage (the same global placement with the
band closed up, then the detailed placement stage). In 25 um bins over the
box x 1,450 to 1,800 um, y 100 to 200 um under the mouth (56 bins), and
over the channel's foot in the mouth (x 1,575 to 1,675 um, y 225 to 300 um):

- with the blockage (the flow at commit 9ae32ee), placed: 37 to 108% under
  the mouth, 15 bins over 80%; at global route 45 to 118%, 24 bins over
  80%; the mouth empty;
- without it, placed: 30 to 92% under the mouth, 3 bins over 80%; the
  channel's foot, where the repeaters now stand, up to 90%;
- without it and with one site of padding on each side of the 2,874 cells
  around the mouth in the legaliser: no further change (at most 90%), so
  the padding was left out.

Commit ba7ff42 takes the blockage out; the band closing stays.

Top with the signed-off sector's views (build/jtf_top)
------------------------------------------------------

Built from synthesis at commit ba7ff42 on the rebuilt sector's final views
(clock latency on core_clk 1.384 ns at the slow corner; the abstract LEF is
byte for byte the one of the clock tree database). Placement: -0.932 ns
before repair (E13 count registers to E14 group registers), +0.007 ns after
it. The tree (reports/4_1_clock.txt)::

  sector latency in the views 1.384 ns, delay buffers 24, latest tap before them 2.975 ns
  tap_west        282 pins, arrival 2.889 to 3.140 ns, mean 2.968, with the sector's latency 2.968
  tap_east        160 pins, arrival 2.947 to 2.965 ns, mean 2.956, with the sector's latency 2.956
  tap_south      2170 pins, arrival 2.848 to 3.197 ns, mean 2.957, with the sector's latency 2.957

Spares (reports/4_2_spares.txt)::

  spare clusters 49, spare gates 343 of 21224 instances (1.62%)
  farthest flop from a spare of some kind 134.5 um (Manhattan), limit 150.0 um

Global route (reports/5_1_groute.txt), after 25 congestion iterations of
the first route::

  overflow before repair 0, after repair and diodes 0
  sector antenna diodes 1846
  slow: worst setup slack 0.059 ns, total 0.000 ns; worst hold slack 0.245 ns, total 0.000 ns
  fast: worst setup slack 2.399 ns, total 0.000 ns; worst hold slack -0.031 ns, total -0.079 ns

In the same bins the rows under the mouth stand at 36 to 97%, 6 bins over
80%, and the channel's foot at up to 88%.

Gate-level checks of the placed top
-----------------------------------

The netlist of the placed database (make sim-top-placed-netlist
SIM_TOP_ODB=build/jtf_top/3_2_place.odb) with the four final sector
netlists, under make check-scan-shift-top check-reset-x-top check-bist-gate
SIM_TOP_NETLIST=build/checks_sim/jtf_top_placed.v::

  SCAN PASS 40 chains, 564 shift cycles
  RESET PASS no control output unknown after reset, 200 core cycles checked
  BIST PASS March C- done, 5120 operations, no fail bit

On the final sector netlist, make check-scan-shift-sector
check-reset-x-sector::

  SCAN PASS 8 chains, 496 shift cycles
  RESET PASS no control output unknown after reset, 200 core cycles checked

The placed netlist has no clock tree, so these runs do not cover the tree's
buffers.

Sector sign-off
---------------

The first full run on the rebuilt GDS (signoff run signoff/jtf_sector.toml
-j 4) passed 28 checks and failed record: runs/signoff.csv held the bench
latency of 16, and the sector's bench figures come from the chip bench,
whose latency is now 17. The other 15 recorded figures passed.
With the record at 17 (commit be14f43), the second full run (-j 3)::

  SIGNOFF PASS jtf_sector: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

with setup +0.511 ns, hold +0.043 ns, 0 DRC markers (DRC ended 1,523 s
into the run), IR drop 0.070% at 32.0 mW.

Back-end scripts on an unrouted trial
-------------------------------------

The stages after detailed routing had never run on a top database. On a
copy of build/jtf_top_cv's global route database (no wires), the fill
stage, the GDS script (top GDS, the final sector GDS merged, the kit's fill)
and the views script for the slow corner (with the SPEF read left out) ran
to their end; extraction found no wires, as it must, and stopped
(RCX-0107). The ECO stage was not run there. Reading the ECO script showed
that its remove_fillers would also take out every decap cell, which the
kit defines as a spacer like the fill; commit d91ee01 removes only the
plain fill and clears decap just beside the cells that the ECO adds or
changes.

Detailed routing of build/jtf_top
---------------------------------

Detailed routing started from the global route of commit ba7ff42 at eight
threads, after decap insertion. The router's counts by iteration
(logs/5_2_route.log)::

  iteration    0       1       2       3      4    5    6    7    8    9    10   11   12   13
  violations   27,331  14,475  13,696  1,819  653  410  302  200  171  157  107  90   74   66

  iteration    14   15   16   17   18   19   20   21   22   23   24   25   26
  violations   66   57   56   74   48   45   39   36   36   34   34   32   32

Iteration 3 came to 1,819 against 4,395 with the blockage, and iteration 7
to 200 against 2,559. The report after iteration 25 (reports/5_2_route_drc.rpt-25.rpt)
listed 32 violations, all of them shorts between a signal wire and VDD or
VSS, 22 on Metal2, 7 on Metal3 and 3 on Metal4, spread over the cluster
strip (x 1,066 to 2,082 um, y 86 to 231 um). The supply shapes there, read
from the global route's database, are the via stacks that join the Metal1
rails to the 10 um wide TopMetal1 straps: at every rail of the strap's net
(every 7.56 um along the strap) a via array 9.7 um wide and 0.3 um tall on
each cut layer from Via1 up, with its enclosures on Metal2 to Metal4 and a
pad on Metal5, so a cell's pins under a strap have little access left. The
router's next stubborn-tiles iteration (27) then cleared all but one, and
iteration 30 ended with none::

  iteration    27  28  29  30
  violations   1   1   1   0

in 58 minutes of detailed routing (DRT-0267). The antenna check after it
found 123 nets over the ratio (logs/5_2_route.log, ANT-0002), and the
stage's antenna rounds (diodes, then the router again) were running when
this record was written.

The first antenna round put diodes beside the 123 nets' gates with every
free site already taken by decap, so the legaliser moved routed cells to
make room, and the router's passes after it came back with::

  iteration    0      1      2      3    4    5   6   7   8   9   10
  violations   8,714  1,860  1,566  493  240  95  60  57  56  56  44

and were still running when work on this record stopped (at most 64
iterations, then the antenna check again and at most one more round).
The sector's route stage avoids that by clearing decap beside each gate
before its diodes go in (flow/jtf_sector/route.tcl). Commit
7142b11 does the same in the top's stage; the run of this record began
before it and goes on without it.
