Design review
=============

Before design work started, the plan (now the chapter Specification) was
worked through with concrete cases for normal operation, for limits, errors
and mode changes, and for its budgets. Each fault below was shown with a
failing case and checked against the plan and the kit's files, and the plan
now carries every fix. Rows R1 to
R13 come from the first plan. Rows C1 to C7 come from later changes to the
architecture, which were worked through in the same way.

A fault is rated high when normal operation loses tracks, data or transfers,
and medium when it fails in a special case or leaves a margin short. The
last column names the bench run or sign-off check that must show the fault
is gone. None of them has run yet, because the testbench and the layout are
still being written.

First plan
----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A track at ring bin 32 whose SL0 and SL1 segments have bases 30 and 31
       in sector 0 sets those roads at bin 32, outside sector 0. They were
       dropped, and sector 1 saw two superlayers. About 3 bins in 32 lost
       efficiency at every sector edge, the wrap from bin 127 to bin 0
       included.
     - high
     - Halo bins -1, NBINS and NBINS + 1 in every sector, 192 bits each way,
       registered at E7 and ORed into the neighbour's edge bins before the
       match at E8. The orientations put ring neighbours face to face.
     - Bench run halo, with tracks across all four sector edges at threshold
       4, the wrap included: bench run tracks, which passes at commit 50c5719.
   * - R2
     - With one cluster per octant, a class 0 cluster at bins 2 and 3 and a
       class 2 cluster at bins 10 and 11 fell in one octant, and only one was
       sent while the bus had free places.
     - high
     - Every cluster is kept when a crossing has eight or fewer, otherwise
       the first eight in class-then-bin order. Start counts at E13,
       selection at E14.
     - Bench run clusters, with two to eight clusters in one eighth of the
       ring and nine or more over the ring: bench runs tracks and workload,
       which pass at commit 50c5719.
   * - R3
     - The handshake kept the holding register busy for five to seven fab_clk
       cycles, so the second half of a table word, written in the next
       cycle, got ERROR and was lost.
     - high
     - HREADYOUT is held low during the handshake, which is bounded. ERROR
       is kept for a core in reset, a running BIST or a full link receiver,
       each shown in STATUS.
     - Bench run AHB, with back-to-back table writes and their wait states
       checked, and one refused write for each cause: bench runs ahb, bist
       and loads, which pass at commit 50c5719.
   * - R4
     - The one-hot bin register at E4 was decoded from the E2 register,
       which already held slot 1 when slot 0's word was captured. The roads
       of phi 300 landed at the bins of phi 100.
     - medium
     - Base, valid and slot tag are registered at E3, and only the one-hot
       decode lies between E3 and E4.
     - Bench workload with a different base in every slot of a crossing:
       bench run workload, which passes at commit 50c5719.
   * - R5
     - With run low a table write took a slot that held a segment. The SRAM
       wrote with A_REN low, A_DOUT kept the previous word, and that word was
       placed at the new segment's bin.
     - medium
     - The top gates every seg_valid with the synchronized run at crossing
       boundaries, so a load never meets a read while run is low. With run
       high a load waits for an empty slot.
     - Bench run loads, with table loads under traffic at run low and at run
       high with partly filled slots: bench runs loads, ahb and core_reset,
       which pass at commit 50c5719.
   * - R6
     - With fab_rst_n asserted one core cycle after the request rose, the
       payload was cleared while the core still saw the request. The core
       took an all-zero payload as a threshold write to sector 0.
     - high
     - The payload bits have no reset. A fabric reset clears only the
       request and the slave's state.
     - Bench run resets, with fab_rst_n asserted in each core cycle from the
       request rising to the acknowledge falling, and every write applied
       whole or not at all: bench run fab_reset, which passes at commit
       50c5719.
   * - R7
     - With A_CLK gated in bist, the A_DOUT to collar paths had no launch
       clock, since the macro's only A_DOUT arc is from A_CLK. In func the
       same pins fed tck collars. A_BIST_EN also changed while segment reads
       held A_MEN high, against the datasheet.
     - medium
     - BIST controller and collars run at core_clk, with both SRAM clock
       pins on one core_clk branch and the TAP reached through
       synchronizers. Both ports idle for a cycle around each change of
       A_BIST_EN, and table writes are refused during BIST.
     - Sign-off timing in bist at both corners. Bench run BIST from the TAP,
       with traffic before and after and a table write during the run: bench
       run bist passes at commit 50c5719. Sign-off timing not yet run.
   * - R8
     - Shifting a 0 into the second stage of the core reset synchronizer
       reset every core_clk flop of the top and the sectors in mid-shift.
     - medium
     - A test_mode mux after each synchronizer takes the reset from its pin,
       under case analysis in shift, with a crossing entry of its own for the
       test modes.
     - Scan shift simulation through every chain with random patterns on the
       final netlists. Not yet run.
   * - R9
     - The sector's 127 input pins did not fit the 60 um gap between the
       south SRAMs. They needed 51% of both vertical layers at the edge, and
       the wires then ran 191 um past blocked Metal1 to Metal4.
     - high
     - The SRAMs stand in one column on the west side in two facing pairs.
       Inputs enter at the channel ends on the west edge, and the other edges
       take the map, clock and halo pins.
     - Pin-side check of the placed sector in CI (check-floorplan, passes),
       and the sector's global route with 0 overflows before and after
       repair in the main build (run record Sector clock tree, routing and
       post-route ECO).
   * - R10
     - The north sectors' inputs had no route, and at 40 bins the vertical
       channel would carry 220 map wires on 250 tracks.
     - high
     - North inputs run through the west, north and east strips. The
       vertical channel carries only the maps and the clock trunk, and 36
       bins or more needs another path for the north maps.
     - Top global route with the track use of each channel (run record Top
       congestion and route): 0 overflows, the vertical channel at 81% of
       its Metal2 and 66% of its Metal4 tracks at most, the horizontal
       channel at 85% of Metal3 and 65% of Metal5.
   * - R11
     - The read budget left out the clock gate on A_CLK. Its 0.25 to 0.29 ns
       at the slow corner left about 0.65 ns rather than 1 ns, and alone
       exceeded the 150 ps skew budget.
     - medium
     - No gate on the SRAM clock pins. About 0.9 ns is left for the A_DOUT
       wire and the clock skew to the word register.
     - Timing of the A_DOUT to word register paths at the slow corner on
       extracted wires of the routed sector: 0.885 ns of slack, with the SRAM
       clock pins inside the arrival spread of their word registers (run
       record Sector clock tree, routing and post-route ECO; 0.882 ns on the
       final database). Sign-off slack on the final sector passes at every
       mode and corner (+0.511 ns setup, +0.043 ns hold).
   * - R12
     - The top's grid had no vertical conductor from the north and south
       taps. Current from the middle north tap ran 1,800 um along a 10 um
       ring before it reached a strap, about 65 mV or 5.4% of the supply.
     - medium
     - TopMetal1 straps in the strips and channels, and TopMetal1 ring sides,
       tie the TopMetal2 ring into the mesh.
     - Sign-off ir at the top with the five taps per rail as sources, on the
       routed top before its ECO (run record Top routed to GDS and its first
       full sign-off): the grid check passes (7 of 7), and VDD drops 18.6 mV,
       1.554%, near the vertical channel at (1,843, 1,761) um, over the limit
       of 1.3%. The flow's static analysis before detailed routing had read
       7.5 mV (0.70%) at the slow corner. Open: the drop peaks in the vertical
       channel at mid-height, the point farthest from the taps; the cause
       in the grid has not been read yet.
   * - R13
     - The IR-drop split gave 0.6% to a sector and 1.0% to the top, while a
       sector fed at its TopMetal1 pins drops well under 0.1% and the top
       about 1.1%.
     - medium
     - 1.3% at the top and 0.3% in a sector, 1.6% at the workload's power
       and 2% at 1.25 times it.
     - Sign-off ir at both levels. The final sector passes: 0.070% on VDD
       and 0.042% on VSS against 0.3%, at its sign-off power of 32.0 mW (run
       record Sector clock tree, routing and post-route ECO). The top misses:
       1.554% on VDD against 1.3% at 170.2 mW (run record Top routed to GDS
       and its first full sign-off); open with R12.

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An asynchronous core reset can change SRAM pins inside the macro's
       setup and hold window and corrupt tables that a core reset must keep.
     - high
     - Change to the plan. The registers in the fan-in cone of every SRAM pin
       are cleared synchronously by a retimed copy of the core reset, and
       A_MEN and A_BIST_MEN fall one edge earlier. Synchronizer flops into
       the cone have no reset.
     - Bench run resets, with the core reset asserted in each cycle of a
       table write and under traffic, and the tables checked through their
       roads afterwards: bench runs core_reset, min_resets and bypass pass at
       commit 50c5719. Sign-off crossings in func not yet run.
   * - C2
     - A core reset alone could lose the link credit of the toggle scheme,
       and a pending write then waited without bound.
     - high
     - Change to the plan. The link receiver's full flag is a level, reset
       to empty by the core reset and synchronized to fab_clk. A core ready
       level lets the fabric side end a pending write with ERROR.
     - Bench run resets, with a core reset alone during a pending link write,
       the write ended with ERROR within its bound and the next write taken:
       bench run core_reset passes at commit 50c5719.
   * - C3
     - An AHB write taken with OKAY while the slave was still in reset, just
       after fab_rst_n rose, was lost.
     - medium
     - Change to the plan. HREADYOUT stays low until the slave's
       synchronized reset is released.
     - Bench run resets, with an AHB write in the first cycle after fab_rst_n
       rises, waited and then taken: bench runs fab_reset and bypass pass at
       commit 50c5719.
   * - C4
     - After a core reset the thresholds were undefined, and the trigger
       restarted by itself.
     - medium
     - Change to the plan. The thresholds reset to four superlayers,
       THRESHOLD reads the core's values through a synchronizer, and
       CONTROL.run is cleared when the core is seen in reset.
     - Bench run resets, with THRESHOLD reading 0xF, CONTROL.run reading 0
       and the candidates zero after a core reset alone, until software sets
       run: bench runs core_reset, min_resets, ahb and bypass pass at commit
       50c5719.
   * - C5
     - The plan's section Test allowed clock gates (sg13g2_slgcp_1). A gate
       in front of the SRAM clock pins takes 0.25 to 0.29 ns of the 0.9 ns
       read margin, and gates on registers that load every cycle save
       nothing.
     - medium
     - Change to the plan. The design has no clock gates, because every
       register but a few loads every cycle and the SRAM clock pins must not
       be gated. The few use enables.
     - The floorplan and scan check in CI finds no clock-gate cell in the
       placed sector and fails on a copy with one added, and the A_DOUT
       timing of R11 on the routed sector (0.885 ns). The layout targets
       check counts clock-gate cells in both final databases and fails on a
       bad sector database with one added; it finds none in the final
       sector. The top's final database is not checked yet.
   * - C6
     - The top's placement missed setup by 0.70 ns (TNS -12.0 ns) with 46
       failing endpoints, every one in the E14 selection: 27 at cand_data
       and 19 at the register of places 0 to 3. The worst path ran 8.42 ns
       against 7.72 ns from a column register through the group select, its
       fan-out buffering, the half select and the run search into
       cand_data[79]. The same logic without wire parasitics had +0.34 ns.
     - medium
     - Change to the plan. Selection takes two stages. E14 registers each
       place's group window, half and rank in the half, and E15 finds the
       run and its position, so places 4 to 7 reach the candidate register
       from E15. The latency goes from 15 to 16 cycles and throughput stays
       at one crossing every three cycles.
     - All twelve bench runs at a latency of 16 and 3 cycles a crossing,
       mutants, and the top's placement with no failing endpoint (run record
       Top selection in two stages): the bench and its mutants passed in CI
       with the specification's latency of 16, which row C7 later raised to
       17.
   * - C7
     - The top's global route with the final sector's views and the clock
       tree built missed setup by 0.838 ns (TNS -24.7 ns). The 20 worst paths
       ran from the E12 map registers through the start counts, the group
       offsets' parallel prefix and the column select into the E13 column
       and offset registers: a data path of 8.51 ns over about 40 cells
       against a budget of 7.87 ns. The lanes' E14 rank registers missed by
       up to 0.666 ns behind the fan-out trees of the binary group select.
     - medium
     - Change to the plan. E13 registers the start counts, the lower half
       counts and a copy of the map; E14 adds the counts by parallel prefix
       and registers each lane's group one-hot with the group offsets; the
       lanes select the group's fields by AND and OR at E15 and search at
       E16. The latency goes from 16 to 17 cycles, the limit, and
       throughput stays at one crossing every three cycles.
     - All twelve bench runs at a latency of 17 and 3 cycles a crossing, and
       the mutants: the bench and its mutants pass in CI with the
       specification's latency of 17. The top's global route with this RTL
       on the final sector's views meets setup, +0.059 ns (run record Top
       with the offsets in their own stage); its routed timing is not
       known yet.
