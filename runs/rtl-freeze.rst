RTL freeze
==========

The RTL is not frozen yet. No file in rtl/ or constraints/ has changed since
commit 027ca35 (the E14 selection in two stages, latency 16), and the die
outlines below are fixed, but the top's global route with the final
sector's views (build/jtf_top, reports/5_1_setup.rpt of the route_global
stage) calls for one more RTL change:

- The 20 worst setup paths run from the E12 map registers to the E13 column
  and offset registers of the cluster finder, and one from an E13 column
  register to an E14 lane register. The worst has -0.838 ns. Its clock
  skew is 0.20 ns (launch 2.482 ns, capture 2.281 ns), so the data path
  itself, 8.51 ns over about 40 cells, is 0.64 ns longer than its budget of
  7.87 ns (8.317 ns period, 0.25 ns uncertainty, 0.36 ns setup, 0.17 ns
  pessimism removed).
- At placement with ideal clocks the same paths had -0.033 to +0.009 ns
  (runs/top-e14.rst), so the routed wires of the 1,900 um wide cluster
  finder add about 0.6 ns, more than repair after routing can be expected
  to recover.

The change splits the E13 column and offset logic over one more register
stage or moves part of it into E12; the latency budget of 17 cycles leaves
one cycle. Freeze is declared with that change, this report as its reason,
once the top's route meets timing.

Die outline
-----------

Both outlines follow from the floorplan scripts and the RTL's cell area;
they are the ones in the final sector database and the top's placement. The
change above is inside the top's cluster finder, whose strip keeps its size,
so it leaves both outlines as they are.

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
     - 2.098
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
