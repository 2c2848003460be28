Specification
=============

Joensuu-TF is the two-dimensional track finder of a drift chamber's Level-1
trigger. It looks up the axial segments of four superlayers in pattern
memories, accumulates the roads that they fit, matches the roads against a
programmed number of superlayers and drives up to eight track candidates per
bunch crossing, sorted by curvature class. One chip covers the chamber's full
azimuth, and this block is its core.

The block is built in IHP SG13G2 at 120.24 MHz. It holds four identical
sector partitions (jtf_sector, instances u_sector0 to u_sector3) under a top
level (jtf_top). Each sector has one RM_IHPSG13_1P_512x64_c2_bm_bist SRAM per
superlayer and about 18,000 standard cells, and the top has about 12,000
cells of its own. NBINS, the number of track-phi bins per sector, is 24
(package jtf_pkg), the lowest accepted value. A build may set any other value
from 24 to 40 through the define JTF_NBINS that rtl/jtf_defines.svh reads
(``make NBINS=32``). Release 1.0 was built at 32, and the floorplan figures
of that release are given as such below. The
ports, the registers and every rule that a testbench checks are given in the
chapter Interface, which this chapter does not repeat.

Function
--------

Crossings and slots
~~~~~~~~~~~~~~~~~~~

A bunch crossing lasts three core_clk cycles, called slots 0, 1 and 2, and
seg_frame is high in slot 0. In each slot a sector takes at most one segment
per superlayer, so each single-port SRAM makes exactly one read per slot and
the block takes a crossing every three cycles without dead time. The top
gates every seg_valid with the synchronized CONTROL.run, and the gate changes
only in slot 0. A crossing is therefore processed whole or not at all, and
the candidates are zero while run is low.

Bin and road mapping
~~~~~~~~~~~~~~~~~~~~

Each SRAM is addressed by the segment's phi within its sector (0 to 511). Its
64-bit word holds the roads that this position fits, 16 curvature bins by
four track-phi offsets. The word is placed at the segment's base bin,
floor(phi NBINS / 512), and ORed into the road register of its superlayer.
Each road register covers the sector's own bins 0 to NBINS - 1 and the halo
bins -1, NBINS and NBINS + 1, which belong to the ring neighbours and are
sent to them. The bit assignment is given in Interface, section Bin and road
mapping.

Match and map
~~~~~~~~~~~~~

A road matches when at least three or four superlayers hit it, with the
threshold set per sector by THRESHOLD. For the edge bins the hits include the
halo that the neighbours send. Class k of a bin is the OR of the matches of
curvature bins 4k to 4k + 3, so a sector's map has 4 NBINS bits (128 at 32
bins). The sector sends it to the top in three beats of MAPW bits, 43 at 32
bins (Interface,
sections Halo ports and Map beats).

Clusters
~~~~~~~~

The top joins the four maps into a ring of 4 NBINS bins in each class.
A cluster is a maximal run of matched bins in one class, and it may cross a
sector edge or the wrap from bin 4 NBINS - 1 to bin 0. Its position is the run's
centre in half-bins, and a run longer than four bins is placed by its first
four. At most eight clusters are kept, in class-then-bin order, and places
without a cluster are zero (Interface, section Candidate output).

Pipeline
--------

Edges are counted from the core_clk edge at which the top's segment input
register samples slot 0 (E1). Every stage is a register stage at core_clk.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Edge
     - Place
     - Stage
   * - E1
     - top, west strip
     - segment input register, run gate
   * - E2
     - sector input
     - sector input register, slot count, SRAM address select
   * - E3
     - SRAM, sector input
     - address sampled by the macro, base bin, valid and slot tag registered
   * - E4
     - SRAM channel
     - word register at A_DOUT, one-hot bin register decoded from the E3 base
   * - E5
     - road array
     - slot 0 written into the road registers (overwrite)
   * - E6
     - road array
     - slot 1 ORed in
   * - E7
     - road array
     - slot 2 ORed in, so the halo outputs hold the whole crossing
   * - E8
     - road array
     - neighbours' halo ORed into bins NBINS - 1, 0 and 1, match, class OR,
       map register
   * - E9 to E11
     - sector east edge
     - map beats 0, 1 and 2
   * - E12
     - top, south strip
     - map register of each sector, loaded whole with the third beat and held
       for three cycles
   * - E13
     - top, south strip
     - run starts, start counts per group (one sector's bins of one class)
       and per lower half group, and a copy of the map for the lanes; held,
       like the map register, for three cycles
   * - E14
     - top, south strip
     - group offsets by parallel prefix over the registered counts, and for
       each of four selection lanes the group that holds its place, one-hot;
       loaded twice a crossing, for places 0 to 3 and then 4 to 7
   * - E15
     - top, south strip
     - the lanes register the window of that group from the map copy, the
       half of the group that holds the place and its rank in that half,
       for places 0 to 3 in the first cycle and places 4 to 7 in the second
   * - E16
     - top, south strip
     - the lanes find each place's run in the registered half and give its
       position; places 0 to 3 are registered, and places 4 to 7 go
       straight into the E17 register one cycle later
   * - E17
     - top, east strip
     - candidate output register

The next crossing's slot 0 overwrites the road registers at E8, the same
edge that loads the map register, so the halo is used in the cycle before
E8 and the map must be registered there. The word register sits at the
SRAM's A_DOUT pins with no logic in between, because the macro's read takes
most of the period (section Sizes and margins). Between E3 and E4 only the
one-hot decode of the registered base is done, so the bin register always
belongs to the same slot as the word.

The candidates are driven from E17 and sampled downstream one edge later,
17 cycles after slot 0, which is the limit. The latency never varies.
Selection takes two stages because one did not fit the period once placed
(E14 was 0.7 ns short at the slow corner). The group offsets then take a
stage of their own, after the counts, because counts, prefix and column
select in one stage missed the period by 0.64 ns at the global route of
the top with the tree built (runs/rtl-freeze.rst), which used the cycle
that had been left spare.

Run starts are counted in units of two bins from each sector's first bin,
at most one start a unit, and at an odd NBINS the last unit of a group
holds one bin. The lower half of a group is its first 2 ceil(NBINS / 4)
bins (16 at 32 bins), and the upper half holds the rest, so the two halves
are equal when NBINS is a multiple of four and the upper one is up to three
bins shorter otherwise.

Sector partition
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - sector input
     - Registers seg_phi, seg_valid and seg_frame, keeps the slot count,
       selects each SRAM's address between segment and load, and computes the
       base bin.
   * - table (four)
     - Wrapper around one SRAM, with A_CLK and A_BIST_CLK on one core_clk
       branch, the word register at A_DOUT and A_DLY tied high.
   * - load port
     - Valid/ready port that takes one table or threshold write. A table
       write goes to its SRAM in a cycle where that SRAM has no valid segment
       read. A threshold write is applied at once and takes effect at a
       crossing boundary.
   * - road array
     - (NBINS + 3) x 16 tiles, each holding the four superlayers' road bits of
       one bin and curvature, with the match and class logic.
   * - halo
     - Sends bin -1 (64 bits) to the previous sector and bins NBINS and
       NBINS + 1 (128 bits) to the next, straight from the road registers,
       and ORs the neighbours' halo into bins NBINS - 1, 0 and 1.
   * - map output
     - Map register and beat select.
   * - BIST input and collars (four)
     - Registers the BIST operation once for all four SRAMs, compares A_DOUT
       with the expected word on each checked read and keeps a sticky fail
       bit per SRAM.

A 64-bit table word is written as two 32-bit halves with A_BM selecting the
half, so the load bus is 32 bits wide and the SRAMs' A_DIN pins share 32
nets. The four superlayers' road bits of one bin and curvature sit in one
tile, bit by bit, so the match is local. The wiring is then on the 256 word
wires that run along the curvature columns and the one-hot bin wires that
run along the bin rows.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - segment input
     - Input register for the 16 superlayer lanes and seg_frame, and the run
       gate.
   * - pass-through
     - pt_in to pt_out through two register stages with no reset, three
       cycles from the upstream launch to the downstream capture.
   * - map receive (four)
     - Keeps beats 0 and 1 of each sector and loads the whole map with beat 2.
   * - cluster finder
     - Run detection around the ring and selection of the first eight
       clusters.
   * - candidate output
     - cand_data and cand_frame registers.
   * - AHB-Lite slave
     - 32-bit slave with ID, CONTROL, STATUS, THRESHOLD and the table window.
   * - config link
     - Fabric holding register, four-phase req/ack handshake to a core-side
       link receiver that holds one write, full level back to the fabric,
       core ready level to the fabric, and the load distributor that offers
       each write to its sector's load port.
   * - TAP
     - Test access port with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS.
   * - BIST controller
     - March C- on all 16 SRAMs at once at core_clk through their BIST ports,
       started and read by the TAP through synchronizers.
   * - reset synchronizers
     - One per clock domain, each followed by a test_mode bypass mux.

Sector s covers ring bins s NBINS to s NBINS + NBINS - 1, and sector s's
halo_next_out feeds sector (s + 1) mod 4's halo_prev_in.

A table or threshold write on AHB-Lite is taken into the holding register and
crosses to core_clk by the four-phase handshake. The payload is qualified by
the synchronized request and is never reset, so a request that the core
still sees after a fabric reset keeps its data. The slave holds HREADYOUT low
while the handshake is in flight, which is bounded because the core side
acknowledges when the link receiver takes the payload. The link receiver
holds one write (one credit). Its full flag is a level synchronized to
fab_clk. A core reset first lets the held write go on to its sector and then
clears the flag, so a core reset alone always returns the credit. The fabric side also synchronizes a core ready level. When it sees
the core in reset it ends a pending link write with ERROR, withdraws the
request and clears CONTROL.run. CONTROL.run reaches the core on its own
synchronizer, so a waiting load never blocks it.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - core_clk
     - 8.3166 ns (120.24 MHz, three times the 40.08 MHz bunch clock)
     - 0.25 ns
     - pipeline, SRAMs (both clock pins), link receiver, load distributor,
       BIST controller and collars
   * - fab_clk
     - 20 ns
     - 0.6 ns
     - AHB-Lite slave, link sender
   * - tck
     - 40 ns
     - 1.2 ns
     - TAP

The three clocks are asynchronous to each other. Every path between them
keeps a maximum-delay bound and has no hold check. Setup uncertainty is 3%
of each period and hold uncertainty is 50 ps. In shift every clock port is
driven by the tester at 40 ns. Timing is signed off at slow_1p08V_125C and
fast_1p32V_m40C with 5% OCV, early and late. Note that the kit's fast view of
the SRAM is characterized at 1.32 V and -55 C, and it stands in for the SRAM
at the fast corner. The sectors have core_clk alone.

Each SRAM's A_CLK and A_BIST_CLK pins lie 1.5 um apart in the middle of its
pin edge. Both are on one leaf of the core_clk tree together with that SRAM's
word registers, with no gate or mux in front of them. The macro's Liberty has
its only A_DOUT arc from A_CLK, so the BIST reads are timed by the same arc,
and the SRAM datasheet states that BIST timing is identical.

The design has no clock gates. Nearly every register loads in every cycle,
so a gate would save little. The few registers that load once a crossing or
once a write use an enable, and the SRAM clock pins must not be gated because
a gate's delay would come out of the read margin.

Clock and reset trees
~~~~~~~~~~~~~~~~~~~~~

The sector's core_clk pin is in the middle of its east edge, among the map
pins. The tree is built by the clock tree stage. Each SRAM's two clock pins
and its 64 word registers form a subtree of their own, whose leaves hold
eight loads at most, and the pins' arrival lies within the arrival spread of
the word registers. Skew inside a clock group is limited to 150 ps. At the top, core_clk
enters in the west strip and its trunk runs down the vertical channel to the
four sectors' clock pins, which face the channel.

The sector's rst_n drives 2,220 pins, the RESET_B of 2,219 flops and the D
of the reset retime's first flop. It gets a buffer tree of its own at
placement rather than the repair's, with eight loads to a buffer as the
constraints' fanout limit asks. Sinks are grouped by location within each
SRAM channel and within the area east of the column, by recursive
bisection. sg13g2_buf_4 leaves drive the sinks, and sg13g2_buf_8 branches
are added level by level until a channel has one branch and the east area
at most six. An sg13g2_buf_16 beside the port drives those eight branches.
The root net runs along the north channel to its mouth, where the north
channel's branch stands, and on east of the column to the other branches.
The south channel's branch stands at its own mouth, so that no branch
crosses the column. At 24 bins this gives four levels under the port and
322 buffers for 136, 1,963 and 125 sinks in the north channel, the east
area and the south channel. The top's view of a sector therefore sees one strong input at rst_n.
In release 1.0 this branch was left to repair, and its first buffer, an
sg13g2_buf_2, drove 0.43 pF.

The top's reset repeaters from the core reset synchronizer to each sector's
rst_n are repaired with the margin that the repair uses on every other path:
0.1 ns of setup margin at the tree and ECO stages, 0.2 ns at global route and
0.05 ns of hold margin. They take the short route through the horizontal
channel to the east sectors.
The sector's Liberty view must agree with flat timing of the same wires
within 50 ps on every port group at each corner, so that this repair sees
the sector's real recovery margin.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 24 38 38

   * - From, to
     - Signal
     - Scheme
   * - fab_clk to core_clk
     - link request
     - two-flop synchronizer (jtf_sync2)
   * - fab_clk to core_clk
     - link payload (holding register)
     - held stable, qualified by the synchronized request
   * - fab_clk to core_clk
     - CONTROL.run
     - two-flop synchronizer, used only in slot 0
   * - core_clk to fab_clk
     - link acknowledge, full level, core ready level, BIST running
     - two-flop synchronizers
   * - core_clk to fab_clk
     - thresholds (four bits)
     - two-flop synchronizers, each bit changing only on a threshold write
   * - tck to core_clk
     - BIST request
     - two-flop synchronizer
   * - core_clk to tck
     - BIST done and running
     - two-flop synchronizers
   * - core_clk to tck
     - BIST fail bits (16)
     - held stable, qualified by the synchronized done
   * - pins to each domain
     - core_rst_n, fab_rst_n, trst_n release
     - jtf_reset_sync with its test_mode bypass

Synchronizer flops on the core side of a crossing into the SRAM pin cone
(section Resets) have no reset. No scan chain ends on a synchronizer's first
stage.

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer of its own clock (jtf_reset_sync), so the logic behind it leaves
reset two edges after the pin rises. In test_mode a mux after each
synchronizer takes the reset straight from its pin, so that shifting through
the synchronizer cannot reset the domain. The sectors' rst_n is the top's
synchronized core reset. The minimum low times, and what each reset clears
and keeps, are given in Interface, section Clocks and resets.

The registers in the fan-in cone of any SRAM pin are cleared synchronously.
Each level retimes its synchronized core reset through a chain of 14 core_clk
flops without reset (jtf_reset_retime). The second flop gives srst_n, which
clears the cone's registers, and the first gives early_n, one edge earlier.
A_BIST_MEN and the read enables on A_MEN are gated with early_n, so they are
low before the address and data registers clear. The last flop gives late_n,
low from the 14th edge of a reset until srst_n rises, which clears the
registers that hold writes already answered OKAY and the BIST fail bits. Up
to then a held table write still goes to its SRAM through the functional
port, whose segment reads are gated and whose segment registers are clear,
so a core reset never drops an acknowledged table write. The fail bits clear
well after bist_done, so the TAP never sees done with cleared bits.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Level
     - Registers cleared by srst_n
     - Registers cleared by late_n
   * - jtf_top
     - segment input register and run gate, link handshake, threshold
       read-back, BIST controller
     - link receiver full flag, load distributor offers
   * - jtf_sector
     - input registers, address select, BIST input registers
     - load port, BIST fail bits

Every other register uses the asynchronous reset. An asynchronous clear
changes its register at a time set by the reset pin, not by core_clk, and on
an SRAM pin that change can fall inside the macro's setup and hold window. An
enable, address or data bit that moves there can write a word, and the tables
must survive a core reset. With the synchronous clear every SRAM pin changes
only on a timed path from a core_clk edge. This needs core_clk to run while
core_rst_n is low. The SRAM cone leaves reset two edges after the rest of the
core domain, four edges after core_rst_n rises, which the minimum of 16
cycles covers.

A core reset alone stops the trigger. The fabric side sees it through the
core ready level, ends any pending link write with ERROR and clears
CONTROL.run, because the thresholds return to four superlayers and must be
written again. A fabric reset alone leaves the core running until the next
crossing boundary after CONTROL.run falls. While the AHB slave is in reset,
and until its synchronized reset is released, HREADYOUT is low. A transfer
that the bus hands over then, or whose data phase the reset cuts, is
recorded by flops without reset and ends with ERROR after the release, since
the registers that would carry it out were in reset (Interface, section
AHB-Lite slave).

Test
----

Every flop is a mux-D scan flop (sg13g2_sdfrbp_1, or its Q-only variant
sg13g2_sdfrbpq_1), and flops without a reset have RESET_B tied high. Chains
hold at most 500 flops and are stitched by placement. A chain that changes
clock domain does so through a lockup latch (sg13g2_dllrq_1 with RESET_B
tied high).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Chains
     - Ports
   * - jtf_sector
     - 8, core_clk only
     - scan_in[7:0], scan_out[7:0]
   * - jtf_top
     - 8 of its own, plus 8 in each sector
     - scan_in[39:0], scan_out[39:0], chain 8s + c is chain c of u_sector s,
       chains 32 to 39 are the top's own

scan_en and test_mode are shared by both levels. The scan ports are declared
in the RTL of both levels, and the outputs are tied low until insertion.
Shift runs at 25 MHz with every clock port driven by the tester. The reset
bypass holds each domain's reset at its pin during shift.

BIST
----

The TAP's MBIST_CTRL instruction sets the BIST request, which reaches the
BIST controller through a synchronizer. The controller holds the segments
at the next crossing boundary, waits until the sectors' load ports are empty
and runs March C- on all 16 SRAMs at once at core_clk: up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, up r0. That is 5,120 operations on 512 words, about
43 us. The same operation goes to all four sectors, which register it once
and drive their four SRAMs' BIST pins from those registers.

Before it raises A_BIST_EN the controller holds A_MEN and A_BIST_MEN low for
a cycle, and it does the same on the way back, as the SRAM datasheet
requires. Each sector's collars compare every checked read against the
expected word and set a sticky fail bit per SRAM. MBIST_STATUS reads done,
running and the 16 fail bits through synchronizers. A BIST run overwrites the
tables, and they must be loaded again. Table writes are refused while BIST
runs. The sequence and the register fields are in Interface, section BIST and
the TAP.

Floorplan
---------

Sector
~~~~~~

At NBINS = 24 the sector core is 1,383.84 x 1,383.48 um and the die
1,393.44 x 1,391.04 um (1,938,331 um2), for 46% utilization with the SRAMs
counted. The outline is set from the synthesized cell area (section Sizes
and margins). Release 1.0's sector at 32 was 1,440.0 x 1,449.8 um.

The SRAMs are not rotated, because their 348 signal pins are Metal2 stubs
along one long edge. They stand in one column on the sector's west side, SL0
to SL3 from north to south, in two facing pairs (SL0 in R0 above SL1 in MX,
and SL2 in R0 above SL3 in MX). Each pair has a channel of 160 um between
its pin edges that holds the word registers, the BIST collars and the SRAM
input logic. The macros keep a halo of 10 um on their east side and 6 um
above and below. The segment inputs enter at the channels' west ends, the
words leave at their east ends (the mouths) into the road array, and the map
leaves the array on the east edge, so the data flow runs west to east.

The road array fills the east side, with curvature columns along x and bins
along y (bin 0 at the south), so the word wires run on the vertical layers.
A net with loads in both channels gets a buffer at each far channel's mouth,
so that no trunk crosses the SRAM column, where Metal1 to Metal4 are blocked.

.. list-table:: Sector pin edges at NBINS = 24
   :header-rows: 1
   :widths: 15 60 25

   * - Edge
     - Pins
     - Count
   * - west
     - SL0 and SL1 segments, seg_frame, rst_n, load and BIST at the north
       channel's end, SL2 and SL3 segments and test at the south channel's
       end
     - 127
   * - east
     - map_beat, map_frame, core_clk, centred
     - 34 (45 at 32)
   * - north
     - halo_next_out, halo_next_in, over the array
     - 192
   * - south
     - halo_prev_in, halo_prev_out, over the array
     - 192

halo_prev_in[k] on the south edge lies under halo_next_out[k] on the north
edge, so sectors stacked in one orientation meet straight across the
channel. Signals route on Metal2 to Metal4. The sector's grid is on Metal5
and TopMetal1 (section Power).

Top
~~~

The top places the four sectors 2 x 2 with 60 um channels, in ring order
clockwise. u_sector0 (NW) and u_sector3 (SW) are in R0, and u_sector1 (NE)
and u_sector2 (SE) are in R180. The SRAM columns then stand at the die's west
and east sides, and every map and clock edge faces the vertical channel.
Sectors 3 and 0, and sectors 1 and 2, trade halo straight across the
horizontal channel. Sectors 0 and 1, and sectors 2 and 3, trade it across the
north and south ends of the vertical channel.

At NBINS = 24 the die is 3,156.48 x 3,281.46 um (10.36 mm2), with a west
strip of 149.76 um, an east strip of 159.84 um, a south strip of 299.88 um
and a north strip of 139.86 um on the routing grid (section Top outline;
run record Top floorplan at NBINS 24). Release 1.0's die at 32 was
3,267.84 x 3,394.86 um as built.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Holds
   * - west strip
     - seg\_ and pt_in pins, core_clk and core_rst_n, segment input registers,
       pass-through stage 1, inputs of u_sector0 and u_sector3
   * - east strip
     - pass-through stage 2, candidate output registers, pt_out and cand\_
       pins, inputs of u_sector1 and u_sector2
   * - south strip
     - map receive and cluster finder below the vertical channel, AHB-Lite
       slave, config link, TAP, BIST controller, ahb\_, JTAG and test pins,
       halo of sectors 2 and 3, inputs of u_sector2 on their way east
   * - north strip
     - halo of sectors 0 and 1, inputs of u_sector1 on their way east
   * - horizontal channel
     - pass-through bus, halo of sectors 3 and 0 and of sectors 1 and 2
   * - vertical channel
     - the four map buses on their way south, the core_clk trunk

Segments and pt_in enter on the west edge, and candidates and pt_out leave on
the east edge. AHB-Lite, JTAG and the test pins are on the south edge.

The vertical channel's south end is the top's most crowded place. The four
map buses turn there into the cluster finder's region, and the south strip's
east-west traffic (the AHB-Lite side, the inputs of u_sector2, the halo of
sectors 2 and 3) passes under it. In release 1.0 the detailed router spent
hours in one window there (x = 1,599 to 1,617 um, y = 276 to 296 um),
although the cluster finder's region already kept a mouth of 150 x 90 um
below the channel free of cells and was placed at 40% density. At 24 bins
the buses carry 132 wires against 176, and the floorplan must show no such
hotspot on the first global route's congestion map before routing.

At 24 bins with release 1.0's settings, the first global route found the
same window at the channel's foot with cells on 94% of its area and its
tracks 92% used, because the vertical channel had rows only beside the map
pins and the buses' repeaters were legalized into the foot. The rows beside
the mouth were packed with map receivers and repeaters as well (261
windows of 22 um with their tracks at least 90% used and cells on at least
90% of their area). The top at 24 therefore keeps every row of the vertical
channel, sizes the cluster finder's region for 34% before repair, opens the
mouth 100 um either side of the channel and places at a target density of
0.45. On its first global route the window at the foot holds 10% cells, and
76 crowded windows remain, most of them in the top row beside the mouth's
corners (run record Top floorplan at NBINS 24). Release 1.0's settings stand
at 32.

The top routes signals on Metal2 to Metal5, with TopMetal1 and TopMetal2 for
power (section Power). At NBINS of 36 or more the maps would fill over 78%
of the vertical channel, and such a setting needs another path for the
north sectors' maps.

Spares and decap
~~~~~~~~~~~~~~~~

Spare gates are about 1.5% of the instances, counted without decap, fill
and tap cells. Seven kinds (sg13g2_inv_2, buf_2, nand2_2, nor2_2, a21oi_1,
o21ai_1 and mux2_1) stand side by side in clusters with their inputs tied
low through a tie cell, so that every flop is within 150 um of each kind.
In a sector the clusters stand on a grid of 130 um east of the SRAM column
and on each channel's centre line. At the top they stand on lattice points
picked until every flop is reached. Spares are kept from repair and take
no part in the scan chains. After routing, decap fills every free site, at
least half of them as the requirements ask, and decap is cleared where an
ECO or an antenna diode needs a site.

Power
-----

The core has one supply, VDD and VSS. The SRAMs' VDD! and VDDARRAY! pins both
join VDD.

The sector's grid has Metal5 and TopMetal1 straps. The TopMetal1 straps are
the sector's supply pins and connect down to the cells' Metal1 rails. The
Metal5 straps cross the SRAMs' Metal4 supply pins and join the TopMetal1
straps above them. The TopMetal1 straps are 2.2 um wide at a pitch of
37.8 um, the Metal5 straps over the SRAMs 2.0 um at 20 um, and the Metal1
rails 0.44 um.

The top has a ring at the die edge, on TopMetal2 along the north and south
sides and on TopMetal1 along the west and east sides. TopMetal2 straps run
across the die and land on the sectors' TopMetal1 pins. TopMetal1 straps in
the strips and channels tie the north and south sides of the ring into the
mesh, so current from the taps reaches the straps without running along the
ring. The TopMetal2 straps are 20 um wide at a pitch of 100 um, and each side
strip holds two TopMetal1 pairs, because the sectors' pins carry no current
between the top's straps in the drop analysis. Each rail has five taps on the
ring, three on the north side at a quarter, half and three quarters of the
width and two on the south side at a third and two thirds. On the 3,154.0 um
die at NBINS = 24 they stand at x = 788.5, 1,577.0 and 2,365.5 um on the
north side and at x = 1,051.3 and 2,102.7 um on the south side. The ring's
lines are 20 um wide and 5 um apart, the TopMetal1 straps in the strips
10 um wide in pairs 5 um apart, and those in the channels 2 um. TopMetal2
lines wider than 5 um keep 5 um apart where they run side by side for more
than 50 um, in the ring and the straps too.

Only the taps at the middle of the north side and, through the vertical
channel's straps, the sectors' TopMetal1 pins give a vertical path at the
other taps' places. Release 1.0's top on this grid dropped 1.064% on VDD
and 0.725% on VSS at 170.7 mW, with the worst point beside the vertical
channel at mid-height, and a first grid with 10 um ring lines and one
TopMetal1 pair a strip dropped 1.554%. The split below rests on those
measurements.

The top carries power on TopMetal1 as well as TopMetal2, where the
requirements name TopMetal2. Two rails on one layer cannot cross, so the
ring's west and east sides and the vertical straps are on TopMetal1, as in
release 1.0. Metal1 stays inside the cells and under the rails at both
levels, and signals route from Metal2.

Static IR drop is limited to 2% per rail at 1.25 times the power of the peak
workload, with every segment slot filled. The drops of the two levels add,
and the limit is shared as 1.3% at the top and 0.3% in a sector at the
workload's power (section Sizes and margins).

Sizes and margins
-----------------

Figures taken from the kit name the view they come from. The others are
estimates and are marked so.

SRAM
~~~~

The kit's LEF gives RM_IHPSG13_1P_512x64_c2_bm_bist a size of 784.48 x
191.34 um (150,102 um2, as its datasheet also states). Four of them take
600,410 um2. The LEF blocks Metal1 to Metal3 over the whole macro and parts
of Metal4. Its signal pins lie within 0.26 um of the bottom edge, between
x = 3.3 and 780.9 um, and the address, enable and clock pins sit in the
middle, between x = 376 and 408 um.

Average cell area
~~~~~~~~~~~~~~~~~

The average cell area is estimated from the kit's slow Liberty view of the
standard cells (slow_1p08V_125C) and a mix that follows the sector's
structure. This estimate was made for NBINS = 32 before the first synthesis,
and the synthesized area (section Sector outline) replaces it. Flops are
2,942 of the 18,000 cells (section Flop counts), each
taken as an sg13g2_sdfrbp_1 of 68.95 um2. The Q-only sg13g2_sdfrbpq_1 is
63.50 um2, so the flop share is on the safe side. The logic mix is counted
from the road array, where each road bit takes two AND-OR terms, one NAND
and one accumulate gate. Each tile adds about six gates for the match, and
the word and bin wires need buffers, since their fanout is 32 and 64
against the kit's limit of 8.

.. list-table:: Logic mix (estimate)
   :header-rows: 1
   :widths: 30 40 12 18

   * - Use
     - Cells
     - Share
     - Area (um2)
   * - road set terms
     - sg13g2_a22oi_1
     - 27.5%
     - 10.85
   * - road set, match
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 23.2%
     - 7.26
   * - accumulate, match, control
     - sg13g2_o21ai_1, sg13g2_a21oi_1
     - 23.8%
     - 9.07
   * - decode, class and halo OR, BIST compare, select
     - sg13g2_nor3_1, sg13g2_or2_1, sg13g2_or4_1, sg13g2_xor2_1,
       sg13g2_mux2_1
     - 6.6%
     - 12.05 (mean)
   * - fanout buffers
     - sg13g2_buf_2, sg13g2_buf_4
     - 19.0%
     - 10.13 (mean)

The logic averages 9.54 um2 a cell. With the flops, the average is
(2,942 x 68.95 + 15,058 x 9.54) / 18,000 = 19.2 um2, and the sector's cells
take 346,400 um2. This is an estimate until the first synthesis.

Sector outline
~~~~~~~~~~~~~~

The first plan, before synthesis, put the sector at 1,440 x 1,450 um from
the estimate above, and release 1.0 was built at 32 bins on an outline near
it. The derivative's outline is set from the flow's own synthesis at
NBINS = 24, after the floorplan stage has swapped every flop for its scan
twin and taken out synthesis buffers.

.. list-table:: Sector area at NBINS = 24 (floorplan stage)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - um2
   * - standard cells, with scan flops
     - 19,019
     - 280,038
   * - of which flops
     - 2,368
     - 
   * - SRAMs
     - 4
     - 600,410
   * - total
     - 
     - 880,448

At 46% the core needs 880,448 / 0.46 = 1,914,017 um2, a square of 1,383.5
um. On the grid of 0.48 um sites and 3.78 um rows this gives 2,883 sites
by 366 rows, a core of 1,383.84 x 1,383.48 um (1,914,515 um2) at 45.99%.
The die adds 4.80 um at the west and east and 3.78 um at the south and north
for the ring-free edge: 1,393.44 x 1,391.04 um, 1,938,331 um2. Clock tree,
hold buffers and repair add 15 to 20% of the cell area later (an estimate),
which the starting utilization leaves room for.

The SRAM column is 4 x 191.34 + 2 x 160 = 1,085.4 um tall and leaves
298 um of the core's height for the bay north of SL0 and south of SL3. The
road array east of the column is 1,383.84 - 784.48 - 10 = 589 um wide. Its
tiles are 36.7 um wide (16 columns) and 51.2 um tall (27 bin rows), and each
tile's 16 word wires use 11% of the 152 Metal2 and Metal4 tracks over its
column.

SRAM channels
~~~~~~~~~~~~~

Each 160 um channel gives 42 cell rows of 3.78 um, 39 of them outside the
macros' 6 um halos, and 380 Metal3 tracks at
the 0.42 um pitch of the kit's technology LEF. Metal1 stays inside the cells,
and Metal5 is the grid. At the channel's east end the 128 word wires of the
pair leave for the array, beside the 32 shared A_DIN nets and the four A_BM
half selects, so about 164 nets use 43% of the Metal3 tracks there. The
channel's cells (128 word registers, two collars and the input logic, about
14,500 um2 as an estimate) fill 12% of it. The width is set by the routing at
the channel mouth and the Metal2 pin escapes, not by the cells.

Release 1.0 had 130 um channels (309 tracks, 53%). At 24 bins the same 130
um left 103 global route overflows before repair and 306 after it, at the
south channel's mouth and over SL2's east end, on Metal3 and Metal4, because the shorter array
brings the bin rows' fan-out and the scan nets from the south channel's pins
closer to the mouth. 160 um routes with no overflow (run record Sector
floorplan at NBINS 24).

The west edge has 760 Metal3 tracks at the two channel mouths for its 127
pins (17%). The north edge has 1,140 Metal2 tracks over the array, less
20 um at each end, for its 192 pins (17%).

Top outline
~~~~~~~~~~~

The top's die is two sector dies and a 60 um channel in each direction, plus
the strips, each snapped to the routing grid. The strips keep release 1.0's
widths, since the top's own logic shrinks with NBINS by less than the
sectors do (202,476 um2 of cells at 24 against 238,100 um2 at 32 in the
flow's synthesis, before scan flops). A south strip of 340 um was tried and
did not remove the crowded rows beside the channel's mouth (run record Top
floorplan at NBINS 24).

.. list-table:: Top die at NBINS = 24 (um)
   :header-rows: 1

   * - Direction
     - Strips
     - Sectors
     - Channel
     - Die
   * - x
     - 149.76 west, 159.84 east
     - 2 x 1,393.44
     - 60.00
     - 3,156.48
   * - y
     - 299.88 south, 139.86 north
     - 2 x 1,391.04
     - 59.64
     - 3,281.46

The south strip below the sectors is 3,156.48 x 299.88 um. It holds the
cluster finder, the map receive and the control units, the greater part of
the top's cells. The cluster finder's region is 2,056.8 um wide, at 34.2%
before repair and 42.1% after placement, and the control units' region at
26.2% and 30.3% (run record Top floorplan at NBINS 24).

Top channels
~~~~~~~~~~~~

The kit's technology LEF gives Metal2 and Metal4, the vertical layers, a
pitch of 0.48 um. A 60 um channel therefore has 125 tracks on each, 250 in
all. Metal3 and Metal5, the horizontal layers, have a pitch of 0.42 um, which
gives 142 tracks each, 284 in all.

.. list-table:: Map buses in the vertical channel
   :header-rows: 1

   * - NBINS
     - MAPW
     - Wires (4 x (MAPW + 1))
     - Use of 250 tracks
   * - 24
     - 32
     - 132
     - 53%
   * - 32
     - 43
     - 176
     - 70%
   * - 36
     - 48
     - 196
     - 78%
   * - 40
     - 54
     - 220
     - 88%

Each map bus has MAPW beat wires and map_frame. The full load is at the
channel's south end, where all four buses run side by side, and the core_clk
trunk comes on top of it. At 24 bins 118 tracks are left.

In the horizontal channel the pass-through's 160 wires use 56% of the 284
tracks. The halo between sectors 3 and 0 and between sectors 1 and 2 (192
wires each) crosses the channel on the vertical layers and takes no
horizontal track.

Sector port budgets
~~~~~~~~~~~~~~~~~~~

A sector's ports are timed against budgets of the core_clk period, counted
from the mean clock arrival at the sector's registers. An input budget is
the time the top takes before the pin, and an output budget the time the
top needs after it. A budget is a share of the mode's period. The test
ports carry timed transitions in shift only, at 40 ns. In func and bist
scan_en is held low by case analysis, and test_mode has no load in the
sector. The same budgets hold
at the slow and the fast corner, with a minimum delay of 0 ns for hold. Inputs are driven by an sg13g2_buf_2
(core_clk by an sg13g2_buf_8) and outputs carry 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Ports
     - Budget
     - ns
     - Path outside the sector
   * - seg\_ inputs
     - 0.35
     - 2.911
     - top segment register in the west strip, across the strip and into
       the channel end
   * - load\_ inputs
     - 0.35
     - 2.911
     - load distributor in the south strip, up the west strip
   * - bist\_ inputs
     - 0.35
     - 2.911
     - BIST controller in the south strip, up the west strip
   * - rst_n
     - 0.25
     - 2.079
     - core reset synchronizer in the west strip, repeaters to four sectors
   * - scan_en, test_mode, scan_in
     - 0.10
     - 4.000 (shift)
     - the top's pins, through the south strip and the west strip (sectors
       0 and 3) or the east strip (sectors 1 and 2)
   * - halo inputs
     - 0.50
     - 4.158
     - neighbour's road registers, out of its pins and across one channel
   * - halo outputs
     - 0.60
     - 4.990
     - neighbour's edge-bin match and map register
   * - map_beat, map_frame
     - 0.50
     - 4.158
     - map receive register in the south strip, down the vertical channel
   * - load_ready
     - 0.45
     - 3.742
     - load distributor's offer logic
   * - bist_fail, scan_out
     - 0.50
     - 4.158
     - BIST controller or the top's pins

On a halo path from one sector to the next, the output budget (0.60) and the
input budget (0.50) of the two pins sum to 1.1 periods, which leaves the top
0.832 ns for the wire between the pins and the skew between the sectors.
The halo of sectors 0 and 1, and of 2 and 3, runs up to about 1.2 mm through
the strips. The top's part of
every sector path is timed with the sector's Liberty view.

SRAM read budget
~~~~~~~~~~~~~~~~

The SRAM's slow Liberty view (slow_1p08V_125C) gives A_CLK to A_DOUT as
6.42 to 6.73 ns rising and 6.31 to 6.59 ns falling over its table, which
spans 0.008 to 0.595 ns of clock slew and 0.8 to 64 fF of load. The word
register's D pin, 2.6 fF in the standard cells' slow view, and a short wire
put the load near 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Item
     - ns
     - Left
   * - core_clk period
     - 8.317
     - 8.317
   * - setup uncertainty, 3%
     - 0.249
     - 8.067
   * - A_CLK to A_DOUT, rising, 0.19 ns clock slew, 10 fF (SRAM slow view)
     - 6.496
     - 1.571
   * - 5% late derate on that arc
     - 0.325
     - 1.246
   * - setup of sg13g2_sdfrbp_1 D, falling, smallest slews (standard cells'
       slow view)
     - 0.352
     - 0.894

About 0.9 ns is left for the A_DOUT wire and the skew between the SRAM clock
pin and the word register. That is why the word register sits at the pins
and no gate is put on A_CLK. At the table's far corner (0.6 ns clock slew and
64 fF) the macro alone takes 6.73 ns and the margin falls to 0.65 ns, so the
clock slew at A_CLK and the A_DOUT load must stay near the figures above.

Latency
~~~~~~~

Slot 0 is sampled at E1 (edge t). The sector pipeline adds E2 to E8, the
beats take E9 to E11, the top's map register is loaded at E12, E13 counts
the run starts, E14 gives the group offsets, E15 and E16 select the
clusters and E17 registers the candidates. E17 is edge t + 16, so
cand_frame is sampled at t + 17. The latency is 17 cycles, the limit.

Flop counts
~~~~~~~~~~~

.. list-table:: Sector flops
   :header-rows: 1
   :widths: 52 12 18 18

   * - Register
     - Stage
     - NBINS = 24
     - NBINS = 32
   * - road registers, (NBINS + 3) x 16 x 4
     - E5 to E7
     - 1,728
     - 2,240
   * - word registers, 4 x 64
     - E4
     - 256
     - 256
   * - one-hot bin registers, 4 x NBINS, and slot tag
     - E4
     - 98
     - 130
   * - map register, 4 NBINS
     - E8
     - 96
     - 128
   * - beat register, MAPW, and map_frame
     - E9 to E11
     - 33
     - 44
   * - input register (36 + 4 + 1) and slot count
     - E2
     - 43
     - 43
   * - base bins (4 x 5), valid and slot tag
     - E3
     - 26
     - 26
   * - load port (kind, superlayer, address, half, data, full)
     - 
     - 47
     - 47
   * - thresholds (written and active)
     - 
     - 2
     - 2
   * - BIST input registers, check pipeline, fail bits
     - 
     - 24
     - 24
   * - reset retime
     - 
     - 14
     - 14
   * - total
     - 
     - 2,367
     - 2,954

The flow's synthesis counts one flop more at each setting (2,368 and
2,955). At 24 the sector's eight chains hold 296 flops each, at most. Eight
chains of 500 hold 4,000 flops, which covers NBINS = 40 (about 3,500 flops).

The top's own flops are 2,366 at 24 and 2,758 at 32 in the flow's
synthesis. At 32 they are the segment input register and run gate (162),
the pass-through (320), the map receive (865), the cluster finder (1,053,
of which 1,049 are listed below),
the candidate register (97) and the slave, link, TAP, BIST controller and
synchronizers (261). Of the cluster finder's flops at 32, 512 hold the copy
of the map and 196 the counts, lower halves and full flags at E13, 109 the
lanes' one-hot groups and the group offsets at E14, 184 the four lanes'
windows, halves and ranks at E15 and 48 places 0 to 3 at E16. Each lane
registers the 36-bit window of its own group only. Scan stitched by
placement puts them in eight chains of one clock each: six core_clk chains,
one fab_clk chain of 82 and one tck chain of 64, so at 24 the core_clk
chains hold about 370 flops each.

IR drop
~~~~~~~

Static drop grows with the current, so the 2% limit at 1.25 times the
workload's power is 2% / 1.25 = 1.6% at the workload's power, where sign-off
measures it. A sector is fed at its TopMetal1 pins and its own drop is small,
while the top carries the current from five taps per rail across the die.
The limit is therefore shared as 1.3% at the top and 0.3% in a sector, which
add to 1.6%.
