Flow synthesis of both levels over NBINS
========================================

NBINS is set for a whole build by the define JTF_NBINS, whose default of 32
stands in rtl/jtf_defines.svh. ``make NBINS=N`` passes it to synthesis and
builds in folders of its own (build/jtf_sector_nN, build/jtf_top_nN). Both
levels were synthesized by the Makefile's own rules at NBINS = 24, 28, 32, 36
and 40 (commit c3bd929, and c13f929 for the top at 36 and 40, below), to
see which setting puts the chip nearest the requirements'
estimate of about 84,000 standard cells (18,000 a sector and 12,000 of the
top's own). The default stays 32. The sweep
repeats for both levels the sector's sweep at 24, 28 and 32 of commit
ce5899d, and gives the same sector counts (20,958, 24,049 and 26,878 cells
with the four SRAMs).

The top's synthesis reads the sector as a cell of the sector's timing view,
so each setting first took the sector through placement and wrote its views
from the placed database, as CI does::

  make sector-abstract NBINS=24 SECTOR_ABSTRACT_SOURCE=3_place.odb
  make top-synth NBINS=24 SECTOR_ABSTRACT_SOURCE=3_place.odb

The default build (no NBINS) ran the same two targets.

Release 1.0 unchanged
---------------------

Release 1.0's sources (commit 6bb0f92; commit 4778b99, whose checkout was
used, differs from it in documents only) were synthesized again in a second
checkout, and the top there was given the views of the default sector of
this sweep. At the default setting the new sources give the same netlists
byte for byte, after each of the three commits that changed the RTL (the
define, and the cluster count and cluster finder below); the RTL has not
changed since f67073d.

.. list-table:: 1_synth.v at NBINS = 32
   :header-rows: 1

   * - level
     - release 1.0 sources
     - sources with the define (b318b78, c13f929 and f67073d)
   * - jtf_sector
     - be667f1325b936eeb9ec7991d53ff6776fd52c33207a1fbf5b1c5809480dc8bc
     - the same
   * - jtf_top
     - 709f841782f909926fd2d07a246ebe0d214da0753b17ff590b0984ca884c1da8
     - the same

The sector's synth_stat.txt is also the same, and its placed database
counts 29,430 cells as in the closing build. The sector's pin script was
changed at c3bd929 to read the map beat width from the block's ports
(below); at the default setting its pins database is byte for byte the one
that the old script wrote.

Results
-------

Cells are the standard cells of reports/synth_stat.txt, without the four
SRAMs of a sector and the four sector cells of the top. Buffers are the
sg13g2_buf_* cells, which the floorplan stage removes before placement
(runs of commit ce5899d: "Removed 2996 buffers" at NBINS = 32), so the
count without them is what goes on to placement. Standard-cell area is the
chip area less the macros (150,102.4 um2 an SRAM, and the area of the
sector's view at that setting in the top). The chip's total is four
sectors and the top.

.. list-table:: Flow synthesis, build/jtf_sector_nN and build/jtf_top_nN
   :header-rows: 1

   * - NBINS
     - sector cells (without buffers)
     - sector flops
     - sector cell area (um2)
     - top cells (without buffers)
     - top flops
     - top cell area (um2)
     - chip cells (without buffers)
   * - 24
     - 20,954 (18,612)
     - 2,356
     - 262,077
     - 12,118 (10,837)
     - 2,366
     - 202,476
     - 95,934 (85,285)
   * - 28
     - 24,045 (21,258)
     - 2,650
     - 298,251
     - 13,088 (11,664)
     - 2,558
     - 218,899
     - 109,268 (96,696)
   * - 32
     - 26,874 (23,878)
     - 2,943
     - 338,761
     - 14,468 (12,922)
     - 2,758
     - 238,100
     - 121,964 (108,434)
   * - 36
     - 30,132 (26,834)
     - 3,240
     - 370,593
     - 16,737 (14,944)
     - 2,942
     - 262,659
     - 137,265 (122,280)
   * - 40
     - 36,526 (29,628)
     - 3,534
     - 439,889
     - 16,855 (15,071)
     - 3,134
     - 274,505
     - 162,959 (133,583)

The sector's floorplan sizes its outline for 46% utilization, so the
outline follows the setting: 1,392.0 x 1,391.0 um at 24, 1,420.8 x 1,421.3
at 28, 1,449.1 x 1,447.7 at 32, 1,478.4 x 1,478.0 at 36 and 1,507.7 x
1,504.4 at 40 (logs/2_1_floorplan.log). Placement met setup at every
setting (wns max 0.00 in logs/3_place.log) and counted 23,190, 26,264,
29,430, 33,003 and 36,254 cells.

Finding
-------

NBINS = 24 puts the chip nearest 84,000 cells, at 95,934 with buffers (14%
over) and 85,285 without them (1.5% over). It also puts the sector nearest
18,000 (20,954 and 18,612). The top comes nearest 12,000 at 24 with buffers
(12,118) and at 28 without them (11,664, against 10,837 at 24). Each step
of four bins adds about 2,700 to 3,000 cells a sector without buffers. At
40, ABC gives the sector 6,898 buffers against 3,298 at 36, so its count
with buffers jumps by 6,400.

The pin script
--------------

The first sweep stopped in the sector's pin stage at 24, 28, 36 and 40
("Pins {map_beat[32]} for place_pin command were not found" at 24, "ports
without a pin: {map_beat[43]} ..." at 36 and 40), because the script
listed the 43 map beat bits of NBINS = 32. It now counts the block's
map_beat ports and places the lower half, the clock, the frame and the
upper half as before.

The cluster count at 36 and 40
------------------------------

The top's cluster count adds up run starts in units of two bins, half a
sector's group at a time, with a carry-save adder written for the eight
units of a half at 32 bins. Its input was cut to eight bits, so at 36 and 40
bins (nine and ten units) the starts in the last units of each half were
dropped, and the group offsets that place the candidates came out short.
This was found by reading the RTL for this sweep. Commit c13f929 counts a
half of more than eight units with a plain sum and leaves the carry-save
count for 32 bins or fewer. The top's netlist at 32 is the same byte for
byte after the change (709f8417...), and at 36 and 40 the top has 944 and
382 more cells than before it. The table gives the counts after it.
Commit f67073d then made the cluster finder work at any NBINS from 24 to 40
(section Clusters of the specification gives the halves), and the top's
netlists at 24, 28, 32, 36 and 40 are the same byte for byte before and
after it.

With 24 as the default
----------------------

After the default changed to 24 (94408fc), both levels were synthesized
again at NBINS = 32 in main's build folders (``make top-synth NBINS=32
SECTOR_ABSTRACT_SOURCE=3_place.odb NUM_CORES=2``, which ran the sector's
synthesis, floorplan stages and placement with release 1.0's floorplan
settings first) at commit ac5ff2f. build/jtf_sector_n32/1_synth.v has sha256
be667f1325b9... and build/jtf_top_n32/1_synth.v 709f841782f9..., release
1.0's netlists byte for byte. Their sign-off was not run again.

Not run
-------

- No clock tree, routing or sign-off at any setting but 32, and no top
  placement at any setting, so the as-placed chip count and the timing of
  the other settings are not known.
- The sector's views for the top's synthesis come from the placed
  database, not the final one that a release uses. The top's netlist at 32
  was compared only on such views.
- Why ABC's buffer count doubles between 36 and 40 was not examined.
