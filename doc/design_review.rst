Design review
=============

Before design work started, the plan (now the chapter Specification) was
worked through with concrete cases for normal operation, for limits, errors
and mode changes, and for its budgets. Each fault below was shown with a
failing case and checked against the plan and the kit's files, and the plan
now carries every fix. Rows R1 to R13 come from the first plan. Rows C1 to
C7 come from later changes to the architecture, which were worked through in
the same way. Rows L1 to L11 are faults in the flow, the clock tree and
the timing views that the top's layout closure found, each shown by a
failing check on a built database. Rows N1 to N3 are faults at settings of
NBINS other than 32, found when the benches and the flow's synthesis were
run at every setting from 24 to 40.

A fault is rated high when normal operation loses tracks, data or transfers,
and medium when it fails in a special case or leaves a margin short. The
last column names the bench run or check that covers the fault and its
result on the closing build: both levels built by `make signoff` in a clean
checkout from an empty build folder at commit 8f65e27 and brought up to
date at 6bb0f92, where only the top's ECO stage and what follows it and
the sector's GDS had changed inputs (run records Top closure, sections
Closing run and The sectors' fill band, and Metal fill on the final timing
of both levels, section The reset chain's repair). `make signoff` at 6bb0f92 signed off both levels (SIGNOFF PASS
at jtf_sector and jtf_top) and ran the project's own checks; the
`--release` runs at that commit are recorded in Top closure too. In every
sign-off run the bench check passes the testbench's twelve runs on the
RTL, and the gatesim check passes them on the synthesized and final
netlists. Run records are named by their titles.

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
     - Bench run tracks, with tracks across all four sector edges at
       threshold 4, the wrap included. It passes in the sign-off runs of
       both levels, on the RTL and on the netlists.
   * - R2
     - With one cluster per octant, a class 0 cluster at bins 2 and 3 and a
       class 2 cluster at bins 10 and 11 fell in one octant, and only one was
       sent while the bus had free places.
     - high
     - Every cluster is kept when a crossing has eight or fewer, otherwise
       the first eight in class-then-bin order. Start counts at E13,
       selection at E14.
     - Bench runs tracks and workload, with two to eight clusters in one
       eighth of the ring and nine or more over the ring. Both pass in the
       sign-off runs of both levels, on the RTL and on the netlists.
   * - R3
     - The handshake kept the holding register busy for five to seven fab_clk
       cycles, so the second half of a table word, written in the next
       cycle, got ERROR and was lost.
     - high
     - HREADYOUT is held low during the handshake, which is bounded. ERROR
       is kept for a core in reset, a running BIST or a full link receiver,
       each shown in STATUS.
     - Bench runs ahb, bist and loads, with back-to-back table writes and
       their wait states checked, and one refused write for each cause. They
       pass in the sign-off runs of both levels, on the RTL and on the
       netlists.
   * - R4
     - The one-hot bin register at E4 was decoded from the E2 register,
       which already held slot 1 when slot 0's word was captured. The roads
       of phi 300 landed at the bins of phi 100.
     - medium
     - Base, valid and slot tag are registered at E3, and only the one-hot
       decode lies between E3 and E4.
     - Bench run workload, with a different base in every slot of a
       crossing. It passes in the sign-off runs of both levels, on the RTL
       and on the netlists.
   * - R5
     - With run low a table write took a slot that held a segment. The SRAM
       wrote with A_REN low, A_DOUT kept the previous word, and that word was
       placed at the new segment's bin.
     - medium
     - The top gates every seg_valid with the synchronized run at crossing
       boundaries, so a load never meets a read while run is low. With run
       high a load waits for an empty slot.
     - Bench runs loads, ahb and core_reset, with table loads under traffic
       at run low and at run high with partly filled slots. They pass in the
       sign-off runs of both levels, on the RTL and on the netlists.
   * - R6
     - With fab_rst_n asserted one core cycle after the request rose, the
       payload was cleared while the core still saw the request. The core
       took an all-zero payload as a threshold write to sector 0.
     - high
     - The payload bits have no reset. A fabric reset clears only the
       request and the slave's state.
     - Bench run fab_reset, with fab_rst_n asserted in each core cycle from
       the request rising to the acknowledge falling, and every write applied
       whole or not at all. It passes in the sign-off runs of both levels, on
       the RTL and on the netlists.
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
     - Sign-off timing in bist. The sector meets setup and hold in every
       mode, bist included (+0.511 ns and +0.043 ns over all modes), and
       the top too (+0.158 ns and +0.084 ns over all modes and corners, bist
       +0.158 ns and +0.084 ns). Bench run bist passes in the sign-off runs
       of both levels, and the sector bench checks the idle cycles at the
       sector's ports. March C- from the TAP passes on the closing build's
       final netlists (5,120 operations, no fail bit), and a planted stuck-at
       cell sets its own fail bit alone (check-bist-gate and its case in
       `make signoff` at 6bb0f92).
   * - R8
     - Shifting a 0 into the second stage of the core reset synchronizer
       reset every core_clk flop of the top and the sectors in mid-shift.
     - medium
     - A test_mode mux after each synchronizer takes the reset from its pin,
       under case analysis in shift, with a crossing entry of its own for the
       test modes.
     - Scan shift simulation through every chain with random patterns on the
       final netlists. It passes on the closing build's sector netlist (8
       chains, 2,943 flops, 496 shift cycles) and on its top netlist with
       the four sector netlists (40 chains, 564 shift cycles), and both of
       its failing cases fail (check-scan-shift and its cases in `make
       signoff` at 6bb0f92). Bench run bypass passes in the sign-off runs.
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
       repair, in the signed-off build too (run records Sector clock tree,
       routing and post-route ECO, and Run times of the flow stages).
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
       channel at 85% of Metal3 and 65% of Metal5. The closing build's top
       routes with 0 overflows before and after repair, with true
       capacities (row L5), and sign-off's routing check finds 0 opens, 0
       shorts and 0 rule violations on its final database (6bb0f92).
   * - R11
     - The read budget left out the clock gate on A_CLK. Its 0.25 to 0.29 ns
       at the slow corner left about 0.65 ns rather than 1 ns, and alone
       exceeded the 150 ps skew budget.
     - medium
     - No gate on the SRAM clock pins. About 0.9 ns is left for the A_DOUT
       wire and the clock skew to the word register.
     - Timing of the A_DOUT to word register paths at the slow corner on
       extracted wires of the routed sector: 0.885 ns of slack, with the SRAM
       clock pins inside the arrival spread of their word registers, and
       0.882 ns on the final database (run record Sector clock tree, routing
       and post-route ECO). Sign-off slack of the final sector passes in
       every mode (+0.511 ns setup, +0.043 ns hold).
   * - R12
     - The top's grid had no vertical conductor from the north and south
       taps. Current from the middle north tap ran 1,800 um along a 10 um
       ring before it reached a strap, about 65 mV or 5.4% of the supply.
     - medium
     - TopMetal1 straps in the strips and channels, and TopMetal1 ring sides,
       tie the TopMetal2 ring into the mesh. The routed top also needed
       TopMetal2 straps 20 um wide and a second TopMetal1 pair in each side
       strip.
     - Sign-off ir at the top with the five taps per rail as sources. The
       first routed top dropped 1.554% on VDD beside the vertical channel at
       mid-height, and the new grid brought the same database to 1.09% (run
       record Top rebuilt with corner RC). The closing build's top drops
       1.064% on VDD (12.8 mV) and 0.725% on VSS (8.7 mV) at 170.7 mW,
       within its 1.3%, and the grid check passes (sign-off at 6bb0f92).
       Closed.
   * - R13
     - The IR-drop split gave 0.6% to a sector and 1.0% to the top, while a
       sector fed at its TopMetal1 pins drops well under 0.1% and the top
       about 1.1%.
     - medium
     - 1.3% at the top and 0.3% in a sector, 1.6% at the workload's power
       and 2% at 1.25 times it.
     - Sign-off ir at both levels. The sector drops 0.070% on VDD and 0.042%
       on VSS at 32.0 mW, and the top 1.064% and 0.725% at 170.7 mW (both
       in the sign-off at 6bb0f92), each within its share, 1.13% together
       on VDD at the workload's power. Closed.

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
     - Bench runs core_reset, min_resets and bypass, with the core reset
       asserted in each cycle of a table write and under traffic, and the
       tables checked through their roads afterwards. They pass in the
       sign-off runs of both levels, on the RTL and on the netlists, and the
       crossings check passes at both levels.
   * - C2
     - A core reset alone could lose the link credit of the toggle scheme,
       and a pending write then waited without bound.
     - high
     - Change to the plan. The link receiver's full flag is a level, reset
       to empty by the core reset and synchronized to fab_clk. A core ready
       level lets the fabric side end a pending write with ERROR.
     - Bench run core_reset, with a core reset alone during a pending link
       write, the write ended with ERROR within its bound and the next write
       taken. It passes in the sign-off runs of both levels, on the RTL and
       on the netlists.
   * - C3
     - An AHB write taken with OKAY while the slave was still in reset, just
       after fab_rst_n rose, was lost.
     - medium
     - Change to the plan. HREADYOUT stays low until the slave's
       synchronized reset is released.
     - Bench runs fab_reset and bypass, with an AHB write in the first cycle
       after fab_rst_n rises, waited and then taken. They pass in the
       sign-off runs of both levels, on the RTL and on the netlists.
   * - C4
     - After a core reset the thresholds were undefined, and the trigger
       restarted by itself.
     - medium
     - Change to the plan. The thresholds reset to four superlayers,
       THRESHOLD reads the value last sent to the sectors through a
       synchronizer, and CONTROL.run is held at 0 while the core is seen in
       reset.
     - Bench runs core_reset, min_resets, ahb and bypass, with THRESHOLD
       reading 0xF, CONTROL.run reading 0 and the candidates zero after a
       core reset alone, until software sets run. They pass in the sign-off
       runs of both levels, on the RTL and on the netlists.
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
       placed sector and fails on a copy with one added. The layout targets
       check finds 0 clock-gate cells in the closing build's final databases
       of both levels and fails on a bad sector database with one added
       (check-layout-targets and its cases in `make signoff` at 6bb0f92).
       The A_DOUT timing of R11 holds on the final sector (0.882 ns).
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
     - All twelve bench runs and the mutants, now at the latency of 17 of
       row C7, pass in the sign-off runs of both levels (17 cycles, 3 cycles
       a crossing). The top's placement had no failing endpoint (run record
       Top selection in two stages), and at sign-off the selection into the
       places and cand_data meets setup.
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
       the mutants, pass in the sign-off runs of both levels. The routed top
       meets setup on every path at sign-off (6bb0f92, +0.158 ns), the E12
       to E15 paths of this row and row L3's lane select included.

Layout closure
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The tree stage timed the clock nets at the signal layers' mean RC,
       about twice the extracted delay on the trunk's long wires. After
       routing, the south and east taps and the sectors' clock pins came out
       0.4 to 0.6 ns early against the west tap, whose delay lies in
       buffers. The rebuilt top's sign-off read port registers up to
       0.643 ns after their mean (limit 0.5 ns), and flat timing read 604 to
       728 ps between the top's port registers and a sector's (limit 300 ps).
     - medium
     - The tree stage estimates clock nets at Metal4's RC, runs the balance
       to its end and raises port-register leaves more than 0.05 ns early.
       The ECO raises those more than 0.10 ns before the sectors' mean on
       extracted wires.
     - Sign-off clocks passes on the closing build (33 of 33 items at
       6bb0f92), and flat timing reads 150 to 272 ps between the top's port
       registers and each sector's (check-flat-timing in `make signoff` at
       6bb0f92). Closed.
   * - L2
     - The tree builder's clusters kept to 60 um where registers stand
       densely, but in the west strip's column its leaves gathered up to
       eight registers each over 150 to 1,456 um. The longest leaf's buffer
       (sg13g2_buf_8) drove 0.28 pF of wire, and sign-off read 162 ps of
       clock slew at the typical corner (limit 150 ps).
     - medium
     - Leaves spread over more than 300 um are cut into groups of 150 um
       (20 leaves split with 22 buffers in the current build).
     - Sign-off clocks passes on the closing build, clock slew included
       (61.2 ps at most at the typical corner, sign-off at 6bb0f92).
       Closed.
   * - L3
     - The south tap's tree spreads its 2,170 registers over about 0.3 ns
       (3.680 to 3.962 ns at the tree stage), and the balance of taps and
       port-register leaves does not reach inside it. In the E14 to E15 lane
       select, the capture register lanes[3].u_select.span_q[9] hangs on the
       other half of that tree from the launch register here_q[53]
       (clkbuf_1_0_* against clkbuf_1_1_*), and its clock arrives 0.44 ns
       earlier.
     - medium
     - At nominal delay the two clock pins are 0.056 ns apart; the rest of
       the 0.44 ns is the SDC's 5% derate on the ten stages below the
       tap's root. The tree stage now balances each tap's leaves to the
       tap's 90% arrival (commit 799dd27).
     - Sign-off slack at 96552d8: setup -0.285 ns on that one endpoint.
       In the trial build jtf_top_c9 and the closing run, identical at the
       tree stage, the cluster finder's skew is 0.135 ns, every unit of the
       south tap at most that (run record Top closure). Sign-off of the
       closing build at 6bb0f92: setup +0.158 ns (here_q[53] to
       lanes[3].u_select.span_q[31]), hold +0.084 ns. Closed.
   * - L4
     - The top's global-route estimates read setup about 0.5 ns better than
       extraction on the lane select (+0.056 ns against -0.477 ns in the
       rebuilt top), and the port registers' clock arrivals 0.1 to 0.55 ns
       off, so a balance at that stage would have been worse than at the
       tree stage.
     - medium
     - The global route's layer RC is fitted to extraction over 20,666
       nets (Metal5 had half its capacitance), with a setup margin of
       0.2 ns (commit 4cc4356).
     - Over the 20 worst extracted paths the estimate read 0.820 ns
       optimistic on average before the fit and 0.008 ns after, with at
       most 0.189 ns on one path (run record Global-route estimates
       against extraction). In the closing run the worst estimate at
       global route (+0.208 ns) lies 0.049 ns above the worst extracted
       slack after the route (+0.159 ns), within the 50 ps aimed at (run
       record Top closure, section Closing run). Closed.
   * - L5
     - The top's global route reports GRT-0114 (a capacity of 0 wrapped to
       65,529 tracks) on one column of gcells where the west routing
       region's border runs along the west sectors' east edge, so it sees
       Metal2 and Metal4 room that the sectors' obstruction does not leave.
       Its resource table gives each of these layers six times its tracks,
       and the congestion report of the final route lists 14 gcells of a
       region border in the south strip at capacity 0 with wires through
       them while the route counts 0 overflows.
     - medium
     - The regions keep off the sectors, the die's edge pins and the
       straps' via stacks and are cut to whole gcells (commit 4cc4356).
       The four overflows that the wrapped capacity had hidden, at the
       north sectors' halo pins under a strap's via stack, went with rows
       two rows short of the sectors (commit 8f65e27).
     - The trial build's and the closing run's global route: no GRT-0114
       message, 0 overflow before and after repair (run record Top
       closure). Closed.
   * - L6
     - The ECO's clock step named each new net after its buffer, so
       clk_eco_port_delay_9 stood in the final netlist as both a net and an
       instance. Icarus Verilog stopped the scan shift check on it, and
       Yosys and Verilator refuse the same. The tree stage's names did the
       same to 43 clock nets, whose parasitics OpenSTA then dropped from the
       SPEF (STA-1652), and the first extraction read hold misses of
       -0.114 ns that the renamed nets do not show.
     - medium
     - The fill stage renames the clock nets apart from their buffers, and
       the ECO renames every net that bears an instance's name before it
       writes (11 nets).
     - Scan shift on the final netlist after the renaming passes (40 chains,
       564 shift cycles), and LVS and gatesim pass at 96552d8 (run record
       Top rebuilt from its tree stage). In the closing build the committed
       ECO ran from end to end and renamed 17 nets, and scan shift, LVS and
       gatesim pass on its netlist (`make signoff` at 6bb0f92). Closed.
   * - L7
     - The merged top GDS failed the kit's density rules. The first build
       was under the 35% global minimum on Metal1 to Metal5, with 66 windows
       of 800 um under 25%. After closer fill, 8 windows over the sectors'
       road arrays beside the vertical channel still read 23.0% to 24.8% of
       Metal2 (M2Fil.h), and the top's Metal3 fill kept 0.42 um from its own
       Metal3 only, which broke M3Fil.c at 2 places on u_sector0's east
       edge.
     - medium
     - The kit's metal fill at 0.42 um (Metal1 to Metal4) and 1.0 um
       (Metal5) at both levels, Metal2 fill with an origin of its own in
       each free polygon, and the top's no-fill marks over the sectors 1 um
       past their outline.
     - Sign-off drc of the top, density rules included, passes on the
       closing build's merged GDS (6bb0f92), as it did at 96552d8. The
       sector's sign-off passes with 0 markers, with no density rules at
       that level. Closed.
   * - L8
     - With the kit's fill extracted, flat recovery from the core reset's
       synchronizer to u_sector1's table words fell from +0.397 to
       -0.131 ns on 8 endpoints (`make fill-timing` at b5b2506). The top
       timed u_sector1/rst_n against the sector's Liberty view at
       +0.774 ns, 0.38 ns more than the flat timing of the same wires, so
       its repair left a chain of buf_4 and buf_8 repeaters over about
       5 mm, and two sg13g2_buf_2 inside the sector drive 0.43 and 0.20 pF.
     - medium
     - The top's ECO sizes the reset chain into each sector whose rst_n
       reads under 1.1 ns in the top's view: every buffer to buf_16 and the
       test-mode mux to mux2_2 (commits 8ff147a and 2957ff4). The sector's
       branch and its view are unchanged; doc/integration.rst gives the
       view's optimism on rst_n.
     - `make fill-timing` at 2957ff4: u_sector1's table words +0.767 ns
       without fill and +0.254 ns with it, u_sector2's +1.253 and
       +0.765 ns; with fill every level and mode meets setup and hold (run
       record Metal fill on the final timing of both levels, section The
       reset chain's repair); again at 6bb0f92, with the sectors' fill
       band, +0.255 ns with fill. Closed; the view's optimism stands as a
       listed weakness.
   * - L9
     - The reset step's first ECO run stopped at DPL-0036: wire6492, sized
       in the channel between the north and south sectors, found no free
       site, since repeaters fill every site within 30 um and one row and
       the ECO cleared decap only within 6 um.
     - medium
     - The ECO clears decap within 60 um and three rows of the reset
       step's cells (commit 2957ff4).
     - The closing build's ECO: 25 cells legalised, 0 router markers and 0
       antenna violations (run record Metal fill on the final timing of
       both levels, section The reset chain's repair). Closed.
   * - L10
     - After the ECO changed, `make build/jtf_top/6_final.gds` and `make
       signoff` left the top's final SPEF and views from the database
       before it, and the hand-off would have copied them.
     - medium
     - `make signoff` brings the top's final extraction and views up to
       date with the rest of the flow (commit dfadc24).
     - The closing build's SPEF and views were written from its final
       database (run record Run times of the flow stages). Closed.
   * - L11
     - A DRC of the merged top GDS drawn whole, with no sector taken as a
       black box, finds filler within 0.42 um of metal along the sectors'
       edges (M2Fil.c to M5Fil.c, 2,061 markers) and metal1_pin_Offgrid
       markers inside u_sector1 (16,384). The sectors' own fill reaches
       their outline, and top wires run beside it. Sign-off takes the
       signed-off sector as a black box at the top and does not see them.
     - medium
     - The sector's fill keeps 1.5 um inside its outline (commit 6bb0f92),
       and both GDS files were written again. The offgrid points lie in the
       kit's SRAM layout (1,024 in each of the 16 macros), which sign-off
       takes as a black box.
     - The first release run of the top at 8392e00, which found no sector
       verdict, found the markers (run record Top closure, section Sign-off
       and release). A probe of the new merged GDS drawn whole finds no
       fill within 0.42 um of metal in a band of 3 um on each side of every
       sector outline, and finds a planted one; sign-off at 6bb0f92 passes
       at both levels (section The sectors' fill band). The kit's full deck
       was not run on the GDS drawn whole. Closed.

Other settings of NBINS
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - At NBINS 36 and 40 the top's cluster count took eight units of two
       bins from each half of a sector, with the rest cut off, so clusters
       that start in bins 16 to NBINS / 2 - 1 or NBINS / 2 + 16 to NBINS - 1
       were never counted and the candidates after them moved up (chip
       bench at 40, road sweep at base 17: no candidate for eight expected;
       every run failed at 36 and 40).
     - high
     - A half of more than eight units is counted with a plain sum
       (commit c13f929); the carry-save count stays for 32 bins or fewer.
     - Chip bench at every NBINS from 24 to 40 on c13f929's successors
       (tb/README.rst, section Track-phi bins; run record Function checks
       over NBINS). The netlists at 32 are the same byte for byte (run
       record Flow synthesis of both levels over NBINS). Closed.
   * - N2
     - At an NBINS that is not a multiple of four the cluster count and
       the lanes split a sector into halves of NBINS / 4 units of two bins,
       which leaves bins out of both halves, and at an odd NBINS the units
       straddle the sector edges. At 26 a single matched bin 25 of sector 3
       was placed at 182 instead of 206, and at 25, 600 of the road sweep's
       1,576 crossings failed.
     - high
     - The lower half is the first 2 ceil(NBINS / 4) bins and the upper
       half the rest, units start at each sector's first bin with a
       single-bin unit last at an odd NBINS, and the upper half takes no
       start beyond its sector (commit f67073d; specification, section
       Pipeline).
     - Chip bench at every NBINS from 24 to 40 (tb/README.rst, section
       Track-phi bins); the netlists at 24, 28, 32, 36 and 40 are the same
       byte for byte before and after the change. Closed.
   * - N3
     - The sector's pin script listed the 43 map beat bits of NBINS 32, so
       the pin stage stopped at every other setting ("Pins {map_beat[32]}
       for place_pin command were not found" at 24, "ports without a pin:
       {map_beat[43]} ..." at 36 and 40).
     - medium
     - The script counts the block's map_beat ports (commit c3bd929); at 32
       its pins database is the same byte for byte.
     - The sector placed at 24, 28, 32, 36 and 40 (run record Flow
       synthesis of both levels over NBINS). Closed.


Derivative plan at NBINS 24
---------------------------

The plan for 24 bins (the specification's floorplan, clocking and power
sections and its sizes and margins) was worked through once with concrete
cases, from the requirements and the plan alone, with the kit's LEF and
Liberty files for figures. Wire delays in these rows are estimates from
the kit's sheet resistance and an assumed 0.15 to 0.20 fF/um.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The halo budgets, 0.60 of the period at a sector's output and 0.40
       at the next sector's input, sum to one period. Two sectors that each
       use their full share leave 0.249 ns for the wire between the pins
       and the skew between the sectors. The halo of sectors 0 and 1, and
       of 2 and 3, runs 110 to 1,205 um through the strips, 0.21 to 0.33 ns
       for the longest wire.
     - high
     - The halo input budget is 0.50 of the period (constraints of the
       sector and its sign-off ports), so the pair leaves the top 0.1 of
       the period, 0.832 ns. The sector's halo inputs had 2.46 ns of slack
       at 0.40 on the routed sector at 17edaca.
     - Sector sign-off at 24 with the new budget (build jtf_sector at
       69389da): slack passes in every mode and corner, setup +0.341 ns.
       Flat timing of the halo paths (check-flat-timing) once the top is
       built at 24. Open until then.
   * - P2
     - At the vertical channel's south end the south strip's east-west
       traffic (192 halo wires of sectors 2 and 3, the 41 or more inputs
       of u_sector2 from the west strip) and the 132 map wires that turn
       there meet 428 horizontal tracks in the 90 um mouth, 86 to 105%.
       The same count at 32 gives 96 to 116%, where release 1.0's router
       stalled. Fewer map wires at 24 do not remove the cause.
     - high
     - The top's floorplan is to keep the turn and the crossing apart (a
       routing band without cells under the sectors, or u_sector2's inputs
       by the north and east strips), with the horizontal track count in
       the specification beside the vertical one.
     - The top's first global route at 24 with no overflow and no hotspot
       there, and its detailed route without a stalled window. At 7df15ac
       the route stage's global route has no overflow, but its hottest
       windows still lie at the channel's foot at 97 to 99% use (run
       record Top at NBINS 24 on the final sector, through global route);
       the detailed route has not run. Open.
   * - P3
     - The test ports' budget of 0.10 of the period reads as 0.832 ns, too
       short for the 2.7 to 4.2 mm from the south pins to sectors 1 and 2,
       whose test pins face the east strip.
     - medium
     - The budget is a share of the mode's period, and the test ports are
       timed in shift at 40 ns (4 ns); in func and bist scan_en is held
       by case analysis, and test_mode has no load in the sector. The specification says so and
       names the east strip for sectors 1 and 2.
     - Sign-off of both levels in shift mode. The sector's passes at
       69389da; the top's is open until its first full pass at 24.
   * - P4
     - The reset tree was described as root, branch and leaf, which reaches
       8 x 8 x 8 = 512 sinks, against 2,224.
     - medium
     - The specification gives the tree as built: 322 buffers in four
       levels under the port (root, two branch levels, leaves) and how the
       root net reaches the channel mouths.
     - The placement log's reset tree line at 69389da (322 buffers, six
       branches under the root, sinks 136, 1,963 and 125 by region), and
       the sector's sign-off at 69389da, whose slack check passes in every
       mode and corner with recovery included. Closed.
   * - P5
     - The top's reset to u_sector1, from a synchronizer in the west strip
       along the north strip, is about 5.5 mm, 1.5 to 2.3 ns against the
       2.079 ns input budget of rst_n.
     - medium
     - The top's placement keeps the reset repeaters on the short route
       (through the horizontal channel, 3.4 mm), and the repair closes
       the rest.
     - The top's placed timing and sign-off at 24, recovery at each
       sector's rst_n, and flat timing. Open.
   * - P6
     - The sector's view may differ from flat timing by 50 ps a port group,
       but the plan gave no margin for the top's repair of sector paths.
     - medium
     - The top's repair keeps 0.1 ns of setup margin at the tree and ECO
       stages and 0.2 ns at global route, and 0.05 ns of hold margin
       (flow/jtf_top/cts.tcl, routing.tcl, eco.tcl). The specification
       states them.
     - The view check (make check-sector-view) at each corner and flat
       timing at both corners. Open.
   * - P7
     - The plan put each SRAM's clock pins and its 64 word registers on
       one leaf: 66 sinks over 763 um against a fanout limit of 8.
     - medium
     - The clock tree stage builds a subtree for each SRAM with the clock
       pins and the word registers, and the specification says so, with
       the 150 ps skew limit inside a clock group.
     - The tree figures of the routed sector at 17edaca: clock pins at
       1.359 to 1.404 ns, word registers at 1.322 to 1.447 ns, A_DOUT
       setup slack +0.743 ns (reports/eco_figures.txt). Sign-off skew
       check open until the first full pass.
   * - P8
     - The plan gave no power figure, strap or ring widths for the split of
       the drop limit, and four of the five taps are 490 to 764 um from a
       vertical TopMetal1 strap. A resistive model with 10 um TopMetal1
       straps put the top at 1.76%.
     - medium
     - The specification gives the grid's widths and pitches (20 um ring,
       10 um TopMetal1 and 20 um TopMetal2 straps, two TopMetal1 pairs in
       each side strip) and release 1.0's measured drop (1.064% at
       170.7 mW on the same grid) as the basis of the split.
     - Sign-off ir at both levels at 24. Open.
   * - P9
     - The top's ring sides and strip straps are on TopMetal1, where the
       requirements name TopMetal2 for the top's power, and signals start
       at Metal2 where the requirements say Metal1.
     - medium
     - TopMetal1 carries power at the top only where TopMetal2 straps
       cannot cross each other, as in release 1.0. Metal1 stays inside the
       cells and under the rails, so signal routing starts at Metal2 at
       both levels. The specification states both.
     - The floorplan check and sign-off's grid check at both levels.
       Stands as in release 1.0.
   * - P10
     - Spares and decap were not in the plan.
     - medium
     - The specification's Floorplan section gives the spare clusters
       (seven kinds, on a grid of 130 um east of the column and on each
       channel's centre line) and decap in every free site after routing,
       with instances counted without decap, fill and taps.
     - check-layout-targets at both levels. The routed sector at 17edaca
       has decap in 77.1% of the free sites (reports/eco_figures.txt).
       Open until the first full pass.
   * - P11
     - At NBINS 40 the top's six core_clk chains would hold about 501
       flops each.
     - low
     - The top's scan stitch stops with an error when a chain would exceed
       500 (flow/jtf_top/scan_stitch.tcl), so no long chain is built. A
       setting of 40 needs a seventh core_clk chain and is not built now.
     - Not run at 40. Open, listed as a limit of the flow.
   * - P12
     - Sector outputs are timed with 20 fF, although a halo or map pin
       drives 100 to 360 fF of the top's wire.
     - low
     - The top buffers each sector output at the pin (its global
       placement puts a buffer there), and the view check compares the
       output groups with the top's real loads.
     - make check-sector-view on the output groups. Open.
   * - P13
     - Documentation: the opening section cut off mid-sentence in the
       extract, release 1.0's die widths off by 0.4 and 0.5 um against
       their parts, the 32-bin flop count in the cell-area estimate, a
       cluster finder flop sum of 1,049 against 1,053, 39 usable rows in a
       160 um channel after the halos, and no route for the clock trunk.
     - low
     - Corrected in the specification where the figure was wrong; the
       die widths are the measured ones of release 1.0 and include the
       rounding of the strips to the grid.
     - Reading of the specification. Closed with the commit that follows
       this table.
   * - P14
     - The SRAM datasheet's idle cycle with A_MEN and A_BIST_MEN low
       around each change of A_BIST_EN was not in the plan's extract.
     - low
     - Already in the specification's BIST section and in the BIST
       controller; the extract left it out.
     - The BIST checks of both levels. Closed as in release 1.0.
