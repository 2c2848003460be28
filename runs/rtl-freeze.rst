RTL freeze
==========

The RTL is frozen at commit def26c1. From there on an RTL change needs a
reason from a report, a review or a failing test, and this record lists it.

The last change before the freeze
---------------------------------

Commit def26c1 changes the cluster finder only (review row C7 of the design
review, stage table of the specification). Its reason is the top's global
route with the final sector's views (build/jtf_top of commit 4534d44,
reports/5_1_setup.rpt of the route_global stage):

- The 20 worst setup paths ran from the E12 map registers to the E13 column
  and offset registers of the cluster finder, and one from an E13 column
  register to an E14 lane register. The worst had -0.838 ns. Its clock skew
  was 0.20 ns (launch 2.482 ns, capture 2.281 ns), so the data path itself,
  8.51 ns over about 40 cells, was 0.64 ns longer than its budget of 7.87 ns
  (8.317 ns period, 0.25 ns uncertainty, 0.36 ns setup, 0.17 ns pessimism
  removed).
- At placement with ideal clocks the same paths had -0.033 to +0.009 ns
  (runs/top-e14.rst), so the routed wires of the 1,900 um wide cluster
  finder added about 0.6 ns, more than repair after routing could be
  expected to recover.

E13 now registers the start counts, the lower half counts, the full flags
and a copy of the map; E14 forms the group offsets by parallel prefix and
each lane's group, one-hot; the lanes select by AND and OR at E15 and search
at E16. The latency goes from 16 to 17 cycles, the limit. On the RTL:
`signoff run signoff/jtf_top.toml --only design,bench` passes (latency 17,
min 17, max 17, 3 cycles a crossing), `--only coverage,mutants` passes
(lines 99.3%, branches 98.9%, mutants 100% and 95% in control, the same
survivor as before). Synthesis gives 14,472 cells and 2,758 flops.

The top built from this RTL on views of the sector after its clock tree
(build/jtf_top_cv, commit 9ae32ee, reports/5_1_groute.txt) met setup at
global route::

  overflow before repair 0, after repair and diodes 0
  sector antenna diodes 1841
  slow: worst setup slack 0.068 ns, total 0.000 ns; worst hold slack -0.016 ns, total -0.033 ns
  fast: worst setup slack 2.444 ns, total 0.000 ns; worst hold slack -0.010 ns, total -0.033 ns

Its worst path now runs from an E13 count register through the E14 prefix
to a lane's group register (u_cluster_finder.group_count_q[8] to
here_q[26]). Built again on the final sector's views (build/jtf_top,
commit ba7ff42), the top's global route has 0 overflows and setup slack
+0.059 ns at the slow corner (runs/top-c7.rst).

Die outline
-----------

Both outlines follow from the floorplan scripts and the RTL's cell area;
they are the ones in the final sector database and the top's placement. The
change above is inside the top's cluster finder, whose strip keeps its
height; the die's outline is set by the floorplan and stays as it is.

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
