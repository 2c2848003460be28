Antenna diodes at the sector edges and the SRAM inputs
======================================================

A diode or a driver protects a gate only from the metal layer on which it
joins the gate's wire. The stricter antenna deck (the kit's antenna deck
with the diode flag held at 0 and each layer counted only while no
diffusion has joined the gate's wire on that layer or below; ``make
check-antenna-strict``) therefore charges a gate with all the metal below
the layer on which its net's first diffusion joins. Two kinds of wire
escape the flow's own antenna check, which sees a sector only through its
abstract and an SRAM only through its LEF: the wire on both sides of a
sector's edge, and the wire inside an SRAM behind each input pin. The
kit's limit is 200; a cumulative ratio up to 220 may stand.

What the flow puts in
---------------------

- The top's global route stage puts an sg13g2_antennanp just outside every
  sector input pin, clock pins included, and beside every gate that a
  sector drives, then legalizes them off the sectors, before the final
  global route (flow/jtf_top/global_route_final.tcl; the count is the line
  "sector antenna diodes" of reports/5_1_groute.txt). The check_antennas
  repair after it stays.
- The sector puts a diode beside every SRAM data, address and control input
  (the two clock pins of each SRAM excepted) at placement
  (flow/jtf_sector/place.tcl, cells sram_diode_*), beside the diode and
  port buffer of every sector input pin.

Build
-----

The build folder was empty at the start, and every stage ran from the
committed files:

- ``make signoff`` at 80b53ea (2026-12-30, from 05:59 UTC) ran the
  sector's flow to its GDS (route 4,294 s, ECO 1,787 s, GDS 1,053 s).
- ``make signoff SIGNOFF_RECORD=--record`` at 51450b7 (from 08:03 UTC)
  found the sector's stages up to date by their content stamps, ran the
  sector's sign-off and own checks and the top's flow from synthesis to
  its ECO, extraction and views (10:06 UTC). It wrote no top GDS: the GDS
  stage stopped on the build folder's lock, which the final extraction
  running beside it held, so the top's sign-off failed on DRC and LVS for
  want of the file. 0491242 runs the top's stages one at a time.
- ``make signoff SIGNOFF_RECORD=--record`` at 0491242 (14:25 to 16:25
  UTC) wrote the top GDS (its only stage whose inputs' content had
  changed), then ran both levels' sign-off with --record and every own
  check.

0491242 changes the Makefile alone, which is an input of no stage. The
figures below come from this last run, and the sign-off figures in
runs/signoff.csv are its --record rows. With --record the record check is
not judged (N/A at both levels).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sector sign-off
     - SIGNOFF PASS (29 checks, record N/A); setup +0.704 ns, hold
       +0.050 ns; antenna passes
   * - top sign-off
     - SIGNOFF PASS (30 checks, record N/A); setup +0.429 ns, hold
       +0.056 ns; antenna, DRC and LVS pass
   * - sector diodes
     - 1,616 placed: 306 beside the input pins, 1,128 beside the SRAM
       inputs, the rest from the route's antenna repair (two rounds,
       none left)
   * - top diodes
     - 1,647 placed, of which 1,581 at the sector edges; the global
       route's repair added 33, the detailed route's one round left no
       violation, the ECO's check found none
   * - stricter deck on the sector GDS alone (SHA-256 b89323e0..., the
       GDS that the sector's sign-off judged), run as
       ``scripts/phys/antenna_strict.py`` outside make, 11 min 49 s
     - ANTENNA STRICT PASS: 21,737,302 polygons, 31 of 31 rules without
       a marker, no gate over 200
   * - stricter deck on the merged top GDS (SHA-256 10898c64..., the GDS
       that the top's sign-off judged), ``make check-antenna-strict`` in
       ``make signoff``, 36 min 45 s
     - ANTENNA STRICT PASS: 94,772,405 polygons, 27 of 31 rules without
       a marker, no gate over 220; 2 gate polygons of one input at 200.22
       (next section)

The gate between 200 and 220
----------------------------

The two markers are the gate of the SCD input of the top's scan flop
u_cluster_finder.map_q[134] at (1,029.93, 235.58) um, below u_sector3's
south edge (y = 299.88 um) and outside every sector. Its net,
scan_in_35_buffered, joins the flop to its scan-chain buffer. The deck
reports it under Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1 and
Ant.b_TopMetal2, since the cumulative figure stops growing where the
driver joins: Metal1 2.45, Metal2 1.47, Metal3 42.29, Metal4 154.01,
200.22 in all. It stands within the 220 that may stand.

Not checked
-----------

- The deck lists no gate under 200, so the margin of the other nets is not
  known from these runs.
- The marker was tied to the layout by position and the cell's pin shape
  in the DEF, not by an extracted netlist.
- The kit's own antenna deck was not run on these GDS files.
