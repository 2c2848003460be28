RTL freeze
==========

The RTL is frozen at commit 027ca35 (the E14 selection in two stages,
latency 16). No file in rtl/ or constraints/ has changed since that commit.
From here on an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit and in this record.

Why now
-------

- Both levels place at the real clock within 5% of the period, and the
  sector is routed, repaired and extracted with setup and hold met
  (runs/sector-route.rst).
- The top's remaining setup miss at global route (E12 map registers to the
  E13 column and offset registers, -0.99 ns in build/jtf_top_scan with the
  placed sector's views) comes from 0.47 ns of arrival spread inside the
  south strip's clock tree, with both registers on the same tap: a clock
  tree matter, not the logic's depth. The same paths had positive slack
  with ideal clocks at placement (runs/top-e14.rst).
- The bench, its mutants and coverage pass on this RTL at both levels in
  CI.

Die outline
-----------

Both outlines follow from the floorplan scripts and the RTL's cell area;
they are the ones in the final databases.

.. list-table::
   :header-rows: 1

   * - block
     - width (um)
     - height (um)
     - area (mm2)
     - how it is set
   * - jtf_sector
     - 1,449.12
     - 1,447.74
     - 2.099
     - core of 1,439.52 x 1,440.18 um from the cells (scan twins) and the
       four SRAMs at 46.0% utilization, near-square on the row and site
       grid, with 4.80 and 3.78 um margins (flow/jtf_sector/floorplan.tcl,
       reports/floorplan.txt). The final DEF's DIEAREA and the abstract LEF
       written from the final database agree. The earlier trial abstract
       was 1,449.6 um wide, so the pins of the north and south edges stood
       0.48 um further east there.
   * - jtf_top
     - 3,267.84
     - 3,394.86
     - 11.094
     - 149.76 + 2 x 1,449.12 + 60.00 + 159.84 um by 299.88 + 2 x 1,447.74
       + 59.64 + 139.86 um: the west strip, two sectors and the 60 um
       vertical channel, the east strip; the south strip, two sectors and the
       horizontal channel, the north strip (reports/2_1_floorplan.txt of the
       top build).
