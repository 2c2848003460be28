Top GDS under the stricter antenna deck
=======================================

The top's merged GDS joins the four sectors' layout to the top's own cells,
and the nets that cross a sector's edge carry an sg13g2_antennanp placed by
the global route stage (1,856 antenna_sector cells) beside every sector
input and beside every gate that a sector drives. The kit's antenna deck
counts a gate as protected once any diffusion joins its net, even where
that diffusion is reached only through a higher metal. The stricter copy
given in `signoff help closing` counts the metal below that point against
the gate. A ratio up to 220 against the kit's limit of 200 may stand. The
deck had been run on the sector alone (runs/top-final.rst, Antenna probe
with a stricter deck), and this record covers its first run on the merged
top.

Run
---

The input is build/jtf_top/6_final.gds, the GDS that sign-off judged at
commit 96552d8 (2026-12-27 03:57 UTC, runs/top-clock.rst). Its SHA-256
(5bd0c90b...) equals the one in that sign-off's report. The deck was made
at run time outside the repository, in /var/cache/jtf/ana/antenna_top,
with the line from `signoff help closing`::

  D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc

The copy is byte for byte the one used for the sector. Apart from the
script folder, it differs from the kit's deck in three lines. The diode
flag is held at 0, so every gate is judged against Ant.b (200) and Ant.d
(20), and each layer's ratio counts only while no diffusion (a driver's
drain or a diode) has joined the net on that layer or below. Ant.e and
Ant.f cannot fire in this copy.

::

  nice -n 10 klayout -b -r strict.drc -rd input=/work/main/build/jtf_top/6_final.gds -rd topcell=jtf_top \
    -rd report=top_strict_antenna.lyrdb -rd threads=2 -rd log=top_strict_deck.log

It read 97,442,221 polygons (3,267.84 x 3,394.86 um), ran 35 min 39 s
(2026-12-27 05:39 to 06:15 UTC) at about one core despite two threads, and
peaked at 4.4 GB. The kit's own deck then ran in the same way on the same
GDS in 36 min 33 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - class
     - markers
     - gates
     - nets
   * - ratio over 220, must be fixed
     - 0
     - 0
     - 0
   * - ratio over 200, up to 220, may stand
     - 24
     - 1 input (6 gate polygons)
     - 1
   * - Ant.a, Ant.c, Ant.d, Ant.g, Ant.h, Ant.i, Ant.b on Metal1 to Metal3
     - 0
     - 0
     - 0

The 24 markers are the six gate polygons of one input, reported once under
each of Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1 and Ant.b_TopMetal2,
since the cumulative figure stops growing where the driver joins. The deck
writes each layer's ratio beside the marker (top_strict_antenna.lyrdb)::

  polygon: (1617.15,892.68;1617.15,893.8;1617.28,893.8;1617.28,892.68)
  [#m1_ratio] float: 0.472980424593
  [#m2_ratio] float: 193.777088503
  [#m3_ratio] float: 5.37758478081
  [#m4_ratio] float: 0.431348221671
  [#m5_ratio] float: 0
  [#sum_m1_m4] float: 200.05900193

The six polygons (1,616.64 to 1,617.79 um by 892.68 to 895.27 um) add up
to 0.7254 um2, the ANTENNAGATEAREA of sg13g2_buf_8's A pin, and lie in
wire4358 of the final database.

.. list-table::
   :header-rows: 1

   * - check on this GDS or database
     - result
   * - stricter deck (this run)
     - 1 net at 200.06, none over 220
   * - kit's antenna.drc, same command with the kit's deck
     - 0 markers in 31 rules
   * - sign-off's antenna check (runs/top-clock.rst, commit 96552d8)
     - pass with 0 nets, with a note that the inputs of jtf_sector were
       not checked for want of ANTENNAGATEAREA in the LEF
   * - OpenROAD check_antennas -net net4351 on 6_final.odb
     - 0 violations, Metal4 cumulative 199.59 against 200

The worst net
-------------

net4351 runs from wire4359/X (sg13g2_buf_8 at 819.36, 279.72 um) to
wire4358/A (1,616.16, 892.08 um), with no other pin and no diode. It joins
the first two of seven long-wire buffers that carry a table-load data bit
from u_control.u_load_distributor.data_low[1] (top net load_data[32]) to
u_sector1's load_data[0]. It lies neither beside a sector's input pin nor
at a gate driven by a sector. The sector's pin sits five buffers further on
and has its own diode (antenna_sector_685).

From the driver the route climbs to Metal5 and runs east below the southern
sectors at y = 190 to 194 um, comes down to Metal3 at the channel between
u_sector3 and u_sector2, and then runs 690 um north on Metal2 in that
channel to the gate (DEF, 1,616.64 um from y = 204.12 to 894.18 um). The
driver's diffusion is therefore reached only through Metal5, and the
Metal2 run alone gives the gate 193.8 of its 200.06.

The flow's checker reads the same net at 199.59 on Metal4, because its
cumulative sum starts at Metal2 while the deck's includes Metal1 (0.47),
so the flow's own check does not count the net as a violation. The ECO's
antenna round, run with a 30% ratio margin, did not add a diode to it
either. Why the margin did not take in this net was not examined.

Fix
---

No marker exceeds 220, so the build stands as it is. The net is 0.03%
over the kit's limit. Should a later build push such a net past 220, a
diode beside the gate (here wire4358) would protect it where the charge
collects, since the Metal2 run lies below the layer on which the driver
joins.

Not checked
-----------

- Nets under 200 are not listed by the deck, so the margin of the other
  sector-edge nets is not known from this run.
- Markers were tied to the database by position and gate area, not by an
  extracted netlist.
- The sector's own database was not read, since no marker lies inside a
  sector's outline.
- Sign-off was not run again, and the ECO's antenna round was not repeated.

The closing build
-----------------

`make check-antenna-strict` on the closing run's merged top GDS (route,
ECO and GDS of the resumed closing run, checkout at b5b2506) passed:
ANTENNA STRICT PASS, 97,296,815 polygons read. Two gate polygons stand
between the kit's limit and 220, the worst at 200.48 at (1,816.34,
259.86) um on the Ant.b rules of Metal3 to TopMetal2; none is over 220.
26 of the 31 rules have no marker.

After the ECO's reset step (2957ff4) the GDS was written again, and the
check ran on it in `make signoff` at 8392e00: ANTENNA STRICT PASS,
97,281,812 polygons read, the same two gate polygons at up to 200.48 at
(1,816.34, 259.86) um, none over 220, 26 of 31 rules without a marker.

With the sectors' fill band (6bb0f92) the merged GDS was written again,
and `make signoff` at that commit ran the check on it with the same
result: 97,281,812 polygons, two gate polygons at up to 200.48, none over
220.
