Top selection in two stages
===========================

The top placement record ended with 46 failing endpoints, all in the E14
selection of the cluster finder. Each of the four lanes located the group of
its place from the E13 column registers, selected that group's 36-bit window
of the map, its offset and its lower-half count, compared the rank to choose
the half, found the run inside the half and added its position, all in one
cycle. Places 0 to 3 ended in the finder's register and places 4 to 7 went
straight into cand_data. The worst path, from the flow's own report:

.. code-block:: text

   Startpoint: u_cluster_finder.column_q[47]$_DFF_PN0_
   Endpoint: u_candidate_output.cand_data[79]$_DFFE_PN0P_
        5    0.059    0.397    0.364    1.034 ^ _12339_/Y (sg13g2_nor2_2)
        7    0.054    0.040    0.120    2.435 v fanout1916/X (sg13g2_buf_16)
        4    0.081    0.097    0.323    5.249 ^ wire1588/X (sg13g2_buf_8)
                                        8.423   data arrival time
                                        7.719   data required time
                                       -0.704   slack (VIOLATED)

About 50 cells lie on it. The first 2.4 ns are the decode of the column
selects and their fan-out buffering to the 16 group windows, then the window
select, the rank compare (5.2 ns), the half select and the run search. Since
the map register holds a crossing for three cycles and the lanes use it in
the first two, a register could not go in front of the select. It goes
behind the window select instead, and one of the two spare latency cycles
pays for it.

Change
------

Each lane (jtf_cluster_select) now registers at E14 the place's valid bit,
group, half, rank in that half and the group's 36-bit window, 46 flops a
lane. At E15 the lane picks the half from the registered window, finds the
run and its position. Places 0 to 3 are registered at E15, places 4 to 7 go
from the lanes into the candidate register at E16, and candidate_load is
delayed by one more flop. The latency from slot 0 to cand_frame goes from 15
to 16 cycles, and a crossing still takes three cycles.

A first version registered the selected 20-bit half at E14 instead of the
window (30 flops a lane). After repair it failed only at one E13 endpoint, by
3 ps, but before repair E14 was 1.3 ns deeper than E13 while E15 had 2.9 ns to
spare, so the window version, which moves the half select into E15, was
kept.

Results
-------

Every run below was synthesized and placed with make top-timing at four
threads, with TOP_FLOW set to a copy of the top flow as committed at c28ad79,
because the flow in the working tree was being changed, and on the sector
abstract of commit 9e34d1b. The rerun of the old RTL gave the figures of the top
placement record exactly. Slack is at the slow corner with 5% derate, 3%
uncertainty, ideal clocks and placement parasitics.

.. list-table:: Placed timing and size
   :header-rows: 1

   * - RTL
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - cells (synthesis)
     - flops
     - placed instances
   * - one-stage selection (679d920)
     - -0.704
     - -11.996
     - 46
     - 14,494
     - 1,932
     - 20,482
   * - two stages, half registered
     - -0.003
     - -0.003
     - 1 (E13)
     - 16,037
     - 2,053
     - 21,575
   * - two stages, window registered (kept)
     - +0.009
     - 0
     - 0
     - 15,910
     - 2,117
     - 21,589

.. list-table:: Worst slack by stage (ns), after global placement and after placement with repair
   :header-rows: 1

   * - endpoints
     - one stage, global
     - one stage, placed
     - half registered, global
     - half registered, placed
     - window registered, global
     - window registered, placed
   * - E13 column, offset and count registers
     - -3.75
     - +0.01
     - -4.67
     - -0.003
     - -4.33
     - +0.01
   * - E14 lane registers
     - n/a
     - n/a
     - -5.94
     - +0.01
     - -3.75
     - +0.04
   * - register of places 0 to 3
     - -6.59
     - -0.60
     - +3.05
     - +2.95
     - +0.26
     - +0.37
   * - cand_data
     - -6.68
     - -0.70
     - +2.86
     - +2.76
     - +0.06
     - +0.17

With the window registered, the worst path of the design is an E13 path from
the map register of sector 3 into offset_q[27], which this change does not
touch, at +0.009 ns. The worst E14 path (column_q[49] to half_rank_q[0] of
lane 3, +0.040 ns) and the worst path into cand_data (upper_q of lane 2 to
cand_data[79], +0.172 ns) both meet. The cluster block holds 15,446 cells at
71.6% of its region, against 14,251 at 74.5% before, because the region is
sized from its cells. Repair ends at zero slack, so the placed figures show
where repair stopped rather than a margin. The global placement figures,
before repair, show the balance: the window version leaves E13 as the
deepest stage.

Synthesis gave the top 1,231 more logic cells besides the 185 new flops,
most of them sg13g2_buf_1, nand2 and nor2 cells in place of complex gates.
One lane synthesized alone with the same ABC script grew by its 46 flops and
3 more cells, so the growth comes from the mapping of the whole finder and
not from new function. Some of these buf_1 fan-out trees stay on the worst
E14 path after repair, with slews of 0.6 to 0.7 ns, and sizing them up is
the first margin that repair leaves unused.

Bench
-----

The bench ran through signoff run --only lock,design,bench,mutants on a
configuration that differs from signoff/jtf_top.toml only in its bench file,
tb/jtf_tb.sv with its LATENCY constant set to 16.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, twelve runs
     - PASS, latency 16 (min 16, max 16), 3 cycles a crossing
   * - mutants, all modules
     - 30 of 30 caught
   * - mutants, control logic
     - 19 of 20 caught, the survivor a stuck stage of u_sector1's reset
       retime

With the committed constant of 15 every run fails (signoff run --only
lock,design,bench on signoff/jtf_top.toml), first with "cand_frame high in
cycle 2 of three", which is the bench seeing the new latency.

Not run or failed
-----------------

- The bench in tb/ still expects 15 cycles, so signoff run --only bench
  fails until its constant follows the specification. Mutants were not run
  on that bench.
- Clock tree, routing and hold were not run. The sector is its placed
  abstract, so all figures are estimates.
- The top flow in the working tree, which is being changed, was not used.
