Sector at NBINS 24: floorplan, reset tree and first full pass
=============================================================

jtf_sector at the default NBINS of 24 was taken from synthesis to GDS and
timing views twice in build/jtf_sector, at eight threads
(``make build/jtf_sector/6_final.gds build/jtf_sector/views/jtf_sector.lef
NUM_CORES=8``). Run A used the flow of commit ac5ff2f, run B that of
69389da, which raised the sector's halo input budget from 0.40 to 0.50 of
the period (design review, row P1) and wrote the views with the
abstract.tcl of 037470a, merged before its view stage began. Run B is the
sector of the first full pass.

Floorplan and SRAM channels
---------------------------

The floorplan sizes the outline from the synthesized area at 46%
(specification, section Sector outline): 19,015 cells and 2,356 flops with
their scan twins, 279,047 um2 of cells and 600,410 um2 of SRAM, a core of
1,382.40 x 1,383.48 um and a die of 1,392.00 x 1,391.04 um at 45.98%.

With release 1.0's 130 um SRAM channels, the first global route at 24 bins
(build jtf_sector_n24, commit 94408fc) left 103 overflows and the route
after repair 306, at the south channel's mouth and over SL2's east end, on
Metal3 and Metal4. The nets there were channel bridges, word and base bins
and core_clk, and on Metal2 scan_in[5], scan_in[6] and scan_out[5], which
leave the south channel's pins and cross SL2. Two trials at four threads,
from the same netlist, tried a wider channel alone and a wider channel with
the upper scan ports moved to the north channel:

.. list-table:: Global route of the placed sector at 24 bins (logs/4_groute.log)
   :header-rows: 1

   * - build
     - channel
     - overflow, first route
     - overflow after repair
     - WNS before repair (ns)
     - WNS after repair (ns)
   * - jtf_sector_n24
     - 130 um
     - 103
     - 306
     - -1.73
     - -0.07
   * - trial v1
     - 160 um
     - 0
     - 0
     - -0.76
     - 0.00
   * - trial v2
     - 160 um, scan_in/out[7:4] north
     - 0
     - 0
     - -0.95
     - 0.00
   * - jtf_sector_n32 (release 1.0's floorplan)
     - 130 um
     - 0
     - 9
     - -0.86
     - -0.04
   * - run B, 4_groute.odb
     - 160 um
     - 0
     - 0
     - -1.90
     - -0.08

The channel alone removed the overflow, so the scan pins stayed where the
top expects them, and settings.tcl sets 160 um (a8850dc). Release 1.0's
130 um stays in settings_n32.tcl for NBINS=32.

Reset tree
----------

The timing-driven placer had buffered rst_n with 401 sg13g2_buf_1 cells
in chains up to eight deep. The placement stage now takes them out and
builds the tree described in the specification (section Clock and reset
trees). The log of run B::

  reset tree: 401 placer buffers taken out
  reset tree: 322 buffers, 6 branches under the root, sinks by region 0 136 -1 1963 1 125

Region 0 is the north channel, 1 the south channel and -1 the area east of
the column. The first try stopped at ODB-0369, since a buffer marked
do-not-touch cannot be connected; the marks now go on after the whole tree
is wired. A second try found only the placer's two buffers on the net and
built a tree of two buffers; the stage now walks through the placer's
buffers to the real sinks.

The view check (runs/sector-view-check.rst) reads rst_n within 6 ps of
flat timing on run B at every corner.

Results
-------

.. list-table:: Figures of the two runs (``reports/*_figures.txt``, logs)
   :header-rows: 1

   * - figure
     - run A (ac5ff2f)
     - run B (69389da)
   * - placed WNS, slow (place_setup_paths.rpt)
     - +0.16 ns
     - -0.20 ns
   * - global route overflow, first and after repair
     - 0, 0
     - 0, 0
   * - WNS at global route, before and after repair
     - -0.647, -0.099 ns
     - -0.625, +0.009 ns
   * - routed DRC violations
     - 0
     - 0
   * - ECO rounds 1 and 2: changed cells, decap cleared
     - 20 and 4, 214 and 35
     - 11 and 1, 115 and 36
   * - ECO: SRAM pin buffers after round 2
     - 7
     - 4
   * - antenna violations after the ECO, diodes added by the antenna stage
     - 0, 0
     - 0, 0
   * - final setup WNS, slow and fast (flow's extraction)
     - +0.327, +2.685 ns
     - +0.323, +2.699 ns
   * - final hold WNS, slow and fast
     - +0.110, +0.050 ns
     - +0.158, +0.044 ns
   * - A_DOUT to word register setup slack
     - +0.743 ns
     - +0.648 ns
   * - core_clk insertion, slow (min to max)
     - 1.301 to 1.466 ns
     - 1.324 to 1.538 ns
   * - core_clk skew, slow and fast (flow's figure)
     - 0.165, 0.067 ns
     - 0.214, 0.086 ns
   * - decap share of the free sites
     - 77.1%
     - 80.7%
   * - instances, cell area, utilization (with decap and fill)
     - 91,559, 340,316 um2, 49.19%
     - 91,693, 341,574 um2, 49.25%

The placed worst path of run B runs from bist_en through two channel
bridges to u_load_port.full (-0.20 ns, within the 0.416 ns that the
requirements allow before routing). The clock skew of run B, 0.214 ns at
the slow corner in the flow's own figure, is over the 150 ps limit inside a
clock group; release 1.0's sector had 136 ps. Its cause has not been read
yet.

The SRAM output load
--------------------

Run B's sign-off failed electrical on one pin at slow and typ in every
mode: superlayer[2].u_table.u_sram/A_DOUT[32] at 72.36 fF (slow) against
the macro's 64 fF. The ECO buffered SRAM inputs near their slew limit but
not SRAM outputs near their load limit, and sign-off's extraction reads
the route heavier than the flow's. The ECO stage now puts an sg13g2_buf_2
beside each SRAM output whose load passes 80% of its limit in the flow's
extraction, on the pin's side of the macro, and the buffer drives the word
register.

Run C reran the stages from the ECO on run B's routed database, in a copy
of the build. Its log::

  eco_sram_output10119 at superlayer\[2\].u_table.u_sram/A_DOUT[32]
  eco_sram_output10120 at superlayer\[2\].u_table.u_sram/A_DOUT[53]

``signoff run signoff/jtf_sector.toml --only electrical,slack`` on run C:
every electrical item passes (the only failure was the pending row, now
removed, under which nothing failed) and the slack check passes with setup
+0.232 ns and hold +0.044 ns. Setup lost 0.109 ns to the buffer on the
A_DOUT path, which ends at a word register. The full sign-off of run C has
not run.

Run B's full sign-off (``make signoff-sector-checks NUM_CORES=8
SIGNOFF_SECTOR_CORES=6``) ended in SIGNOFF FAIL with 28 checks passed:
electrical as above, and record, since runs/signoff.csv still held release
1.0's figures at 32 bins (cell area 424,459 um2 recorded against 341,574,
setup slack 0.511 against 0.341 ns). ``signoff run signoff/jtf_sector.toml
--record -j 8`` on the same build wrote the derivative's 16 figures; its
verdict was FAIL on electrical alone. The own checks beside it passed:
check-floorplan (after its planned channel was set to 160 um at 24),
scan shift and four-state reset on the final netlist, the view check and
every bad-input case.

Stage times
-----------

.. list-table:: Wall time of run B at eight threads (stamps, outputs and ``*_runtime.txt``)
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis (run A; run B reused it)
     - about 20 s
   * - floorplan, macros, pins, scan, power grid
     - 6 s
   * - placement
     - 56 s
   * - clock tree
     - 42 s
   * - global route, detailed route and antenna round
     - 30 min 53 s
   * - ECO
     - 12 min 46 s
   * - antenna stage
     - 7 s
   * - finish
     - 1 min 53 s
   * - merged GDS with fill
     - 11 min 54 s
   * - views, three sessions
     - 1 min 21 s
   * - sum
     - about 60 min 40 s

Run A took 69 min 27 s from the start of its placement, of which the ECO
took 26 min 44 s and the GDS 10 min 0 s.

Not done here
-------------

- The congestion picture of run B was not drawn: the global router writes
  no congestion report when no gcell overflows, and the picture script
  stopped at the missing file.
- The clock skew was not analysed.
- The sector's 306 input diodes are still put in ahead of need, beside
  every data input, because the top saw no antenna figures in the abstract.
