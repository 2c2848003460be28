Metal fill on the final timing of both levels
=============================================

The kit's metal fill is merged into each level's final GDS and nowhere else.
The routed databases, the flow's extraction and the SPEF that sign-off and
the flat check read hold no fill, so none of their timing figures includes
the fill's capacitance. This record measures that capacitance on build
jtf_sector (sign-off at 48bbdd4) and build jtf_top (sign-off at 96552d8) and
times both levels with it. With fill, the sector keeps +0.389 ns of setup
slack, the top's one failing endpoint moves from -0.285 to -0.353 ns and two
more endpoints fail by 0.026 ns and 0.005 ns, and hold gets better at every
level.

Method
------

The fill of each final GDS (datatype 22) was put into a copy of the routed
database as special wires of a new ground net, and the copy was extracted
with the flow's rules, cut resistances and corner scaling (1.12 at slow, 0.88
at fast). Each level was then timed on that extraction and on the same
extraction without fill, in every mode at the slow and fast corners, with
the flow's Liberty, the level's SDC and propagated clocks. The top was timed
twice: on its database with the sectors' Liberty views, as sign-off times it,
and flat from both netlists with each sector's SPEF read under its instance,
as the flat check times it.

This replaces a per-net estimate from the rules' capacitance per um. The
extractor places each fill shape as the nearest neighbour of a wire, above
and below it as well as beside it, exactly as it treats any other shape, so
no hand-made table of spacing or context is needed. OpenRCX takes the
special wires of supply nets into its search and turns their coupling into
ground capacitance. Obstructions it leaves out, which is why the fill goes
in as a net and not as blockage. The top's database gets its own fill and
every sector fill shape within 5 um of a sector outline. No top wire on
Metal1 to Metal5 reaches more than 5 um into a sector in the GDS, so the
rest of the sectors' fill has no neighbour there.

Two checks tie the harness to the sign-off figures. The extraction without
fill reproduces 6_final.spef of both levels line for line, apart from its
header. The timing without fill reproduces sign-off and the flat check:
sector setup +0.511 ns and hold +0.043 ns, top setup -0.285 ns and hold
+0.033 ns, flat hold +0.040 ns at fast.

The kit's fill is floating, and the extraction grounds it. With every other
net quiet, which is how both sign-off and this run time a path (neither
analyses crosstalk), a wire sees a floating shape through its coupling to
the shape in series with the shape's capacitance to everything else. That
is less than the coupling alone, so grounded fill gives the larger load on
every net. Where a shape lies between two wires, the grounded shape takes
the place of their mutual coupling at a smaller spacing, while a floating
one passes on at most that same coupling. The figures below therefore bound
the load and the stage delays from above. The bound is not strict for a
slack whose capture clock gains more delay than its launch clock; hold is
the case where that matters, and it improves at every level here.

The run:

.. code-block:: sh

   cd /work/main
   $PYTHON_EXE scripts/phys/fill_timing.py --work /var/cache/jtf/ana/fill_bound/run --threads 2

It took 12 minutes for the GDS measurement, 4 minutes for the four
extractions and about 13 minutes for the 36 timing sessions on two threads.
Two further runs with ``--timing-only`` gave the same figures. The script
prints the worst slack, failing endpoints and largest losses; the recovery
rows below were read from its endpoint lists in the work folder
(LEVEL_MODE_slow_CASE.tsv, the endpoints on RESET_B pins).

Fill beside the wires
---------------------

Spacing from fill to drawn metal on the same layer, along facing edges, and
the length of drawn edge that has fill within a given spacing. Drawn metal
includes the cells' and SRAMs' own metal and the supply straps. The reach
is the largest spacing in the extraction rules' tables for the layer.

.. list-table:: Sector (build jtf_sector, 6_final.gds)
   :header-rows: 1

   * - layer
     - fill shapes
     - closest (um)
     - edge within 0.6 um (um)
     - within 1.05 um (um)
     - within reach (um)
     - reach (um)
   * - Metal1
     - 82,263
     - 0.42
     - 11,378
     - 58,797
     - 158,951
     - 2.16
   * - Metal2
     - 148,299
     - 0.42
     - 65,256
     - 99,111
     - 286,265
     - 2.52
   * - Metal3
     - 106,088
     - 0.42
     - 5,059
     - 25,151
     - 99,761
     - 2.52
   * - Metal4
     - 174,003
     - 0.42
     - 16,297
     - 75,040
     - 221,953
     - 2.52
   * - Metal5
     - 161,557
     - 0.43
     - 1,462
     - 5,198
     - 70,472
     - 2.52

.. list-table:: Top outside the sectors (build jtf_top, 6_final.gds)
   :header-rows: 1

   * - layer
     - fill shapes
     - closest (um)
     - edge within 0.6 um (um)
     - within 1.05 um (um)
     - within reach (um)
     - reach (um)
   * - Metal1
     - 179,297
     - 0.42
     - 9,960
     - 39,103
     - 113,468
     - 2.16
   * - Metal2
     - 284,978
     - 0.275
     - 88,121
     - 136,264
     - 380,278
     - 2.52
   * - Metal3
     - 258,628
     - 0.315
     - 12,745
     - 52,805
     - 204,461
     - 2.52
   * - Metal4
     - 330,985
     - 0.275
     - 16,243
     - 70,938
     - 292,897
     - 2.52
   * - Metal5
     - 162,709
     - 0.32
     - 4,735
     - 15,587
     - 82,081
     - 2.52
   * - TopMetal1
     - 11,148
     - 3.17
     - 0
     - 0
     - 48,630
     - 19.68
   * - TopMetal2
     - 7,345
     - 5.16
     - 0
     - 0
     - 27,368
     - 24.0

Every spacing under the fill distance of 0.42 um at the top (495 places on
Metal2, 426 on Metal4) is a top wire in a channel beside a sector's own fill.
The sector's fill runs up to its outline, since the sector's fill sees none
of the top's wires, and a top wire 0.275 to 0.42 um outside the outline then
faces it. The layers' spacing rules are still kept there.

Added capacitance
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - net capacitance without fill (pF)
     - with fill (pF)
     - median per net
     - largest addition
   * - sector
     - 418.16
     - 441.03 (+5.5%)
     - +1.1%
     - 95.6 fF on net10533 (+44%)
   * - top
     - 822.59
     - 866.11 (+5.3%)
     - +1.7%
     - 155.9 fF on scan_out[10] (+54%)

net10533 is a branch of the sector's reset tree, driven by place11705
(sg13g2_buf_2). Its load goes from 334 to 429 fF at slow and its slew from
1.06 to 1.36 ns. A few nets lose up to 5%, where a fill shape takes the place
of a farther neighbour in the rules' context tables; this was not followed
further.

Before and after
----------------

Worst slack in ns. Setup is at slow and hold at fast unless the row says
otherwise. Modes that give the same figure are named together.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - mode
     - without fill
     - with fill
     - change
     - failing endpoints
   * - sector
     - setup
     - func
     - +0.511
     - +0.389
     - -0.122
     - 0, 0
   * - sector
     - setup
     - bist
     - +0.859
     - +0.659
     - -0.200
     - 0, 0
   * - sector
     - setup
     - shift
     - +13.658
     - +13.610
     - -0.047
     - 0, 0
   * - sector
     - recovery
     - func, bist
     - +1.521
     - +1.105
     - -0.416
     - 0, 0
   * - sector
     - hold
     - func, shift
     - +0.043
     - +0.049
     - +0.006
     - 0, 0
   * - sector
     - hold
     - bist
     - +0.093
     - +0.095
     - +0.002
     - 0, 0
   * - top
     - setup
     - func, bist
     - -0.285
     - -0.353
     - -0.069
     - 1, 3
   * - top
     - setup
     - shift
     - +13.356
     - +13.332
     - -0.024
     - 0, 0
   * - top
     - hold
     - func, bist
     - +0.050
     - +0.056
     - +0.005
     - 0, 0
   * - top
     - hold
     - shift
     - +0.033
     - +0.049
     - +0.016
     - 0, 0
   * - flat
     - setup
     - func, bist
     - -0.285
     - -0.353
     - -0.069
     - 1, 3
   * - flat
     - recovery
     - func, bist
     - +0.696
     - +0.218
     - -0.478
     - 0, 0
   * - flat
     - hold
     - func, bist
     - +0.043
     - +0.049
     - +0.006
     - 0, 0
   * - flat
     - hold
     - shift
     - +0.040
     - +0.049
     - +0.009
     - 0, 0

No level breaks a slew or capacitance limit with fill, in any mode or
corner. At the top, fill adds 0.048 ns to the worst path's launch clock,
0.049 ns to its capture clock and 0.073 ns to its data path, about half of
that on the fanout buffers of u_cluster_finder.here_q[53]. The endpoints that newly fail are
u_cluster_finder.lanes[1].u_select.span_q[21] (+0.039 to -0.026 ns) and
span_q[7] (+0.076 to -0.005 ns).

Bound
-----

Largest loss of slack in ns over the three modes and both corners.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup slack
     - one of the 20 worst setup paths
     - any setup endpoint
     - any hold endpoint, fast
     - any hold endpoint, slow
   * - sector
     - 0.200 (bist)
     - 0.250 (superlayer[2].u_collar.fail)
     - 0.416 (reset of superlayer[3].u_table.word[31]); 0.409 on a data pin (superlayer[2].u_table.u_sram/A_DIN[43])
     - 0.005
     - 0.015
   * - top
     - 0.069 (func, bist)
     - 0.080 (u_cluster_finder.lanes[1].u_select.span_q[11])
     - 0.287 (reset of u_cluster_finder.group_count_q[93], shift); 0.266 on u_sector1/seg_phi[19]
     - 0.014
     - 0.044
   * - flat
     - 0.069 (func, bist)
     - 0.507 (reset of u_sector1 superlayer[3].u_table.word[31])
     - 0.538 in func (reset of u_sector0 superlayer[3].u_table.word[29]), 0.710 in shift; 0.409 on a data pin
     - 0.014
     - 0.044

The path that fill moves most is the sector's reset distribution to
superlayer[3].u_table, which loses 0.416 ns in the sector and up to 0.54 ns
flat in func mode, through the long buf_2 branch above. It keeps +0.218 ns.
Among register paths the top's worst 20 lose at most 0.080 ns, and the
sector's at most 0.250 ns.

The closing run should keep these margins before fill, at slow:

- top core_clk register paths: +0.10 ns of setup slack, which covers the
  0.080 ns loss of its 20 worst paths;
- sector register and SRAM paths: +0.25 ns;
- reset recovery across the hierarchy: +0.55 ns in func mode (+0.696 ns
  now), or a stronger driver on the sector's reset branch;
- hold: +0.015 ns at fast, the largest loss of any hold endpoint there,
  which the present +0.033 ns already covers.

Paths with more slack than these lose more in absolute terms (up to 0.41 ns
on a data pin), so the closing run must be timed with fill by this script,
and not only checked against the margins.

Not checked
-----------

- The typical corner was not timed.
- Crosstalk was analysed neither with nor without fill.
- The top's TopMetal1 fill over a sector is not in the sector's extraction.
  Sector signals route on Metal1 to Metal4 under the Metal5 grid and its
  fill.
- Activ and GatPoly fill are not extracted, since the rules have no such
  layers.
- The sectors' Liberty views were not rebuilt with fill, so the top's timing
  on its database leaves out the fill inside the sectors. The flat timing
  includes it.
- The rules give no coupling beyond the minimum spacing and model a nearer
  neighbour as more fringe capacitance; no field solver was run against
  them.
- ``signoff`` was not run on the extractions with fill.

The closing build
-----------------

`make fill-timing` on the closing run's final databases (sector as build
jtf_sector; top after its route, ECO and GDS, runs/top-closure.rst,
section Closing run), run from the closing checkout at b5b2506 with the
script of b27b8e6. Figures from its fill_timing.txt, slow corner for
setup and recovery, fast for hold:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - mode
     - without fill (ns)
     - with fill (ns)
     - failing endpoints with fill
   * - sector
     - setup
     - func
     - +0.511
     - +0.389
     - 0
   * - sector
     - hold
     - func, shift
     - +0.043
     - +0.049
     - 0
   * - top
     - setup
     - func, bist
     - +0.159
     - +0.131
     - 0
   * - top
     - hold
     - func, shift
     - +0.086
     - +0.077
     - 0
   * - flat
     - setup and recovery
     - func, bist
     - +0.159
     - -0.131
     - 8
   * - flat
     - hold
     - func, shift
     - +0.043
     - +0.043
     - 0

The top alone keeps its margin: its worst register path loses 0.028 ns,
and the 0.10 ns asked of it before fill covered that. The flat timing
does not. Its eight failing endpoints are the recovery checks of
u_sector1/superlayer[3].u_table.word[24] to word[31] RESET_B, launched by
u_control.u_core_reset_sync.stage2: +0.397 ns without fill and -0.131 ns
with it (loss 0.528 ns). The worst register path with fill stays at
+0.131 ns (the lane select). The path with fill, read from
flat_func_slow_fill.rpt:

- in the top, 3.0 ns from the synchronizer through a mux2 and six buf_8
  and buf_16 repeaters to u_sector1's reset input;
- in the sector, place11705 (sg13g2_buf_2) drives 0.429 pF with a 1.36 ns
  slew and 1.011 ns of delay, and bridge_54 (sg13g2_buf_2) drives
  0.202 pF in 1.123 ns, ahead of three buf_1 to the table words.

The margin that this record set before (reset recovery across the
hierarchy at +0.55 ns before fill) was not met: this build has +0.397 ns,
where build jtf_top at 96552d8 had +0.696 ns. The weak branch is the
sector's own (the 0.416 ns that the sector loses alone), and the top's
delivery to u_sector1 is later in this build than in the last.

Where the top's part runs, from the cells' places in the closing build's
6_final.odb: the synchronizer sits at (154, 287) um in the south-west
corner, and u_sector1's rst_n pin on that sector's east edge at (3,107,
2,096) um, since the sectors are one partition placed without mirroring.
The repeaters stand at (185, 200), (1,157, 200), (1,843, 280), (1,645,
897) and (2,481, 1,760) um: about 5.2 mm by Manhattan distance, with
970, 770, 820, 1,700 and 960 um between them. The 1,700 um stage alone
takes 0.597 ns.

Not yet done: the fix. Two places are open to it. In the sector, the
reset branch's buf_2 drivers at 0.43 and 0.20 pF are the cause; a fix
there changes the sector's views and so reruns the whole top. At the top,
a repair of the reset branches into the sectors in the ECO stage reruns
only the ECO and the GDS, but must win back at least 0.15 ns before fill
on a path whose top part is 3.0 ns of repeaters.

The reset chain's repair
------------------------

The fix went into the top's ECO stage (flow/jtf_top/eco_reset.tcl, commits
8ff147a and 2957ff4), since the sector's branch is the sector's own and a
change there reruns the whole top.

Why the top left the chain weak: the top times u_sector1/rst_n against the
sector's Liberty view, and on the closing build's extraction that view
reads the pin at +0.774 ns (u_sector2/rst_n +0.985 ns) where the flat
timing of the same wires reads the table words behind it at +0.397 ns
(+0.628 ns). The view is 0.36 to 0.38 ns optimistic on this pin, so the
top's repair saw no reason to strengthen a chain of sg13g2_buf_4 and buf_8
repeaters at 0.25 to 0.55 ns a stage.

The step: each sector whose rst_n reads under 1.1 ns in the top's own view
(the view's 0.38 ns, the fill's 0.53 ns on this path and 0.19 ns kept) gets
every buffer from that pin back to the first cell that is not a buffer
sized to sg13g2_buf_16, and that cell (the test-mode mux after the
synchronizer) to its strongest drive. Places and wires stay; the ECO's
legaliser moves only the resized cells, and their nets are routed again.
A what-if on the closing build's extraction, before the run, put the gain
at +0.380 ns for u_sector1 and +0.630 ns for u_sector2; upsizing alone was
chosen over more repeaters, since the wires' own delay is 0.1 to 0.2 ns a
stage and the cells' 0.25 to 0.37 ns.

First run: the legaliser stopped at DPL-0036 on wire6492, sized in the
horizontal channel, where repeaters fill every site within 30 um and one
row (0.48 um of free sites). The ECO's decap clearing, 6 um and one row
beside each changed cell, had found no decap there; within 60 um and three
rows there were 82.6 um of decap. The second run (2957ff4) clears decap
that far from the reset step's cells only; wire6492 moved 48 um and 7 um.

The ECO's report (reports/6_eco.txt):

- reset: u_sector1/rst_n at 0.773 ns, chain: wire6492 and wire6526
  buf_8 to buf_16, wire2814 buf_16 kept, wire2815, load_slew2816 and
  fanout2809 buf_8 to buf_16, _22818_ mux2_1 to mux2_2;
- reset: u_sector2/rst_n at 0.984 ns, chain: wire2808 buf_8 and
  fanout2807 buf_4 to buf_16, the rest shared with u_sector1's;
- 25 cells new or changed (8 of them the reset step's, 17 the clock
  step's port-leaf buffers), 835 decap cells cleared, 31 nets routed
  again, one antenna round, 0 router markers and 0 antenna violations.

The stage took 15.0 minutes at 12 threads, the merged GDS 8.0 minutes.

.. list-table:: Reset recovery into the sectors, slow corner, func (ns)
   :header-rows: 1

   * - figure
     - before (b5b2506)
     - after (2957ff4)
   * - top's view, u_sector1/rst_n (flow's extraction)
     - +0.774
     - +1.146
   * - top's view, u_sector2/rst_n
     - +0.985
     - +1.589
   * - arrival at u_sector1/rst_n
     - 6.909
     - 6.537
   * - flat, u_sector1 table words, without fill
     - +0.397
     - +0.767
   * - flat, u_sector1 table words, with fill
     - -0.131
     - +0.254
   * - flat, u_sector2 table words, without and with fill
     - +0.628, +0.113
     - +1.253, +0.765
   * - flat, u_sector0 and u_sector3, with fill
     - +1.242, +1.456
     - +1.324, +1.555
   * - worst flat setup (any endpoint), without and with fill
     - +0.159, -0.131
     - +0.158, +0.130
   * - worst flat hold, fast, without and with fill
     - +0.043, +0.043
     - +0.043, +0.042

The flat figures come from `make fill-timing` in the closing checkout at
2957ff4 (its fill_timing.txt and flat_func_slow_*.tsv), the top's view
from a session on the ECO's database with the flow's extraction
(6_final_slow.spef, written again at dfadc24, since `make
build/jtf_top/6_final.gds` had not rerun the final extraction). With fill,
every level and mode now meets setup and hold: sector +0.389 and +0.049 ns,
top +0.130 and +0.077 ns, flat +0.130 and +0.042 ns. The fill takes 0.514
ns from the reset recovery into u_sector1, and its margin before fill is
0.767 ns, above the +0.55 ns this record had asked. The worst register path
loses 0.028 ns to fill against a margin of 0.158 ns.

Still as before: the sector's own reset branch (place11705 and bridge_54,
sg13g2_buf_2 at 0.43 and 0.20 pF) is unchanged, and the sector's Liberty
view stays 0.36 to 0.38 ns optimistic on rst_n. doc/integration.rst gives
integrators that figure.

`make fill-timing` ran again at 6bb0f92, whose sector fill keeps 1.5 um
inside the outline (runs/top-closure.rst, section The sectors' fill band).
The sector's nets carry 440.84 pF with fill against 441.03 pF before; the
worst figures stay as above to the picosecond (sector +0.389 and
+0.049 ns, loss 0.121 ns; top +0.130 and +0.077 ns; flat +0.130 and
+0.042 ns), and the reset recovery into u_sector1 reads +0.255 ns with
fill.
