Integration
===========

jtf_top is the core of the track-finder chip, a hard macro of 3,267.84 x
3,394.86 um in IHP SG13G2. Segments and the 160-bit pass-through bus enter on
its west edge, and the candidates and the bus leave on its east edge.
AHB-Lite, JTAG and the scan ports sit on the south edge. The block has one
supply, which it takes at five TopMetal2 taps per rail. Its ports and
registers are specified in the chapter Interface, and its function, clocking
and floorplan in the chapter Specification.

Every figure in this chapter is release 1.0's, whose hand-off was built at
NBINS = 32 track-phi bins per sector. Another setting of the define
JTF_NBINS (chapter Interface) changes the map beat width, the outlines and
these figures.

Every figure below names one of these runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What was run
   * - build
     - The closing build: both levels built by ``make signoff`` from an
       empty build folder at commit 8f65e27 and brought up to date at
       commit 6bb0f92, with the top's final database and extraction from
       its ECO of 2957ff4 and both GDS files with the sectors' fill band of
       6bb0f92 (run record Top closure, sections Closing run and The
       sectors' fill band).
   * - top sign-off
     - ``signoff run signoff/jtf_top.toml`` on that build, run by ``make
       signoff`` at commit 6bb0f92. SIGNOFF PASS, 30 checks.
   * - sector sign-off
     - ``signoff run signoff/jtf_sector.toml`` on that build, run by ``make
       signoff`` at commit 6bb0f92. SIGNOFF PASS, 29 checks.
   * - release
     - ``signoff run signoff/NAME.toml --release`` at both levels on that
       build at commit 6bb0f92, release 1.0 (section Status).
   * - hand-off
     - ``make handoff`` on that build at commit 6bb0f92, after ``make
       signoff``. Its LEF and Liberty views are byte for byte those that the
       flow wrote from the same databases.

Pins
----

Every signal pin is a 0.2 x 0.72 um rectangle at the block's edge. Positions
run from the south-west corner, along y on the west and east edges and along
x on the south edge (hand-off LEF).

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - seg_phi[143:0], seg_valid[15:0]
     - west
     - Metal3
     - 226.8 to 3,314.6
   * - seg_frame
     - west
     - Metal3
     - 1,810.2
   * - core_clk, core_rst_n
     - west
     - Metal3
     - 1,779.1 and 1,774.9
   * - pt_in[159:0]
     - west
     - Metal3
     - 1,707.7 to 1,877.4
   * - pt_out[159:0]
     - east
     - Metal3
     - 1,677.5 to 1,811.0
   * - cand_data[95:0], cand_frame
     - east
     - Metal3
     - 568.7 to 649.3
   * - fab_clk, fab_rst_n
     - south
     - Metal2
     - 670.1 and 674.9
   * - AHB-Lite (ahb_hsel to ahb_hrdata[31:0])
     - south
     - Metal2
     - 679.7 to 1,111.7
   * - tck, trst_n, tms, tdi, tdo
     - south
     - Metal2
     - 400.3 to 404.2
   * - scan_en, test_mode
     - south
     - Metal2
     - 406.1 and 405.1
   * - scan_in[39:0], scan_out[39:0]
     - south
     - Metal2
     - 162.2 to 3,043.2

The abstract obstructs Metal1 to TopMetal2 over the whole block (TopMetal1
and TopMetal2 up to y = 3,389.44 um), so the chip routes nothing across it.

Supply
------

VDD and VSS each have five pins on TopMetal2, which are the taps of the
block's ring: three on the north side at a quarter, half and three quarters
of the width, and two on the south side at a third and two thirds. Each tap
is a 20 x 20 um square (hand-off LEF).

.. list-table::
   :header-rows: 1

   * - Side
     - Tap centres, x (um)
     - VDD centre, y (um)
     - VSS centre, y (um)
   * - north
     - 816.96, 1,633.92, 2,450.88
     - 3,379.44
     - 3,354.44
   * - south
     - 1,089.28, 2,178.56
     - 15.00
     - 40.00

The SRAMs' VDD! and VDDARRAY! pins are on VDD, so the block has no second
supply. A TopMetal2 line that the chip runs to the taps keeps the kit's rule
for wide lines. A line wider than 5 um that runs beside another for more than
50 um stays at least 5 um from it.

Clocks
------

The three clocks are asynchronous to each other. The block is timed with a
setup uncertainty of 3% of each period and 50 ps for hold, which must cover
the jitter at the pin. The SDC places an sg13g2_buf_8 at each clock pin, and
the Liberty views leave the driver to the chip. The insertion delay is the
Liberty views' minimum and maximum clock tree path for the rising edge
(hand-off).

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Clock
     - Period
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - core_clk
     - 8.3166 ns
     - 3.596 to 3.895 ns
     - 2.224 to 2.502 ns
     - 1.490 to 1.730 ns
   * - fab_clk
     - 20 ns
     - 0.518 to 0.532 ns
     - 0.352 to 0.362 ns
     - 0.247 to 0.258 ns
   * - tck
     - 40 ns
     - 0.523 ns
     - 0.347 ns
     - 0.241 ns

Ports and timing
----------------

An input budget is the delay outside the block from the launching edge to
the pin, and an output budget is the time that the outside needs from the
pin to the capturing edge. Both count from the mean arrival of the clock at
the block's port registers, and the minimum delay is 0 ns at every budgeted
port. Inputs see an sg13g2_buf_2 driver and outputs a 20 fF load.

The Liberty columns give the worst figure of each group against the clock's
edge at its pin (hand-off). For an input they are the setup constraint at
slow and the hold constraint at fast, so a setup of -1.342 ns lets data
arrive 1.170 ns after the capturing edge at core_clk. For an output they are
the clock-to-output delay at 20 fF, the latest at slow and the earliest at
fast.

.. list-table::
   :header-rows: 1
   :widths: 26 8 16 10 20 20

   * - Ports
     - Dir.
     - Budget
     - Clock
     - Liberty, slow
     - Liberty, fast
   * - seg_phi, seg_valid
     - in
     - 3.7 ns
     - core_clk
     - setup -1.170 ns
     - hold 1.344 ns
   * - seg_frame
     - in
     - 3.7 ns
     - core_clk
     - setup -0.508 ns
     - hold 1.192 ns
   * - pt_in
     - in
     - 4.2 ns
     - core_clk
     - setup -2.439 ns
     - hold 1.164 ns
   * - pt_out
     - out
     - 4.2 ns
     - core_clk
     - 4.881 ns
     - 1.914 ns
   * - cand_data, cand_frame
     - out
     - 3.3 ns
     - core_clk
     - 4.581 ns
     - 1.840 ns
   * - AHB-Lite inputs
     - in
     - 10 ns
     - fab_clk
     - setup 2.493 ns
     - hold 0.061 ns
   * - AHB-Lite outputs
     - out
     - 10 ns
     - fab_clk
     - 2.818 ns
     - 0.546 ns
   * - tms, tdi
     - in
     - 4 ns from the falling edge
     - tck
     - setup 0.654 ns
     - hold -0.013 ns
   * - tdo
     - out
     - 4 ns
     - tck
     - 1.150 ns from the falling edge
     - 0.472 ns from the falling edge

The statement of work sets no budget for the JTAG and test ports, and the
SDC takes 4 ns for them. The Liberty views model func, with scan_en and
test_mode low, so those two ports have no arcs in them. In shift each
chain's scan_in and scan_out count from the clock of that chain (section
Test access), and shift is timed with the shift SDC on the netlist and SPEF.

The pass-through bus has two registers and no other logic, and no reset
acts on it. A value that the upstream device launches at core_clk edge t is
taken from pt_in at edge t + 1, is on pt_out from edge t + 2 and is captured
downstream at edge t + 3, exactly three cycles in every mode but shift.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock, so that clock must run while the reset is low
and for two edges after it rises. The minimum low times below cover every
clock, pipeline and handshake that the reset clears. What each reset clears
and keeps is given in Interface, section Clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 16 14 28 42

   * - Reset
     - Clock
     - Minimum low time
     - Timing at the pin
   * - core_rst_n
     - core_clk
     - 16 cycles (133 ns)
     - at most 0.96 core_clk periods from the pin, no hold check
   * - fab_rst_n
     - fab_clk
     - 8 cycles (160 ns)
     - at most 0.96 fab_clk periods, no hold check
   * - trst_n
     - tck
     - 4 cycles (160 ns)
     - at most 0.96 tck periods, no hold check

The Liberty views give core_rst_n a setup of -2.870 ns at slow, -1.863 ns
at typ and -1.302 ns at fast against core_clk (hand-off).

An integrator who reuses jtf_sector in a design of its own should know
that the Liberty view of release 1.0 reads rst_n 0.36 to 0.38 ns more
optimistic than flat timing of the same wires: on the closing build the
top's view read u_sector1/rst_n at +0.774 ns where the flat timing read the
table words behind it at +0.397 ns, and the kit's fill takes up to 0.51 ns
more from that path. jtf_top keeps at least 1.1 ns at each sector's rst_n
in its own view (run record Metal fill on the final timing of both levels,
section The reset chain's repair), and flat timing with fill reads
+0.255 ns there at worst.

That view leaves the 5% derates out of every input's setup and hold values
and takes them at an ideal slew, and it gives each output its latest
arrival for hold as well. Views written by abstract.tcl from commit a100816
on carry derated values in tables over the data and clock slews and a
second clock-to-output arc of the earliest arrival (min_delay_flag, with
sdf_cond "min_delay" so that OpenSTA keeps both arcs). On the NBINS 24
sector build of commit 95b31ef they agree with flat timing within 9 ps on
every port group at every corner, where that build's views from release
1.0's script were up to 0.79 ns off (run record The sector's Liberty view
against flat timing). The hand-off of release 1.0 holds the older views.

The resets may be released in any order. Link writes get ERROR while the
fabric side sees the core in reset, so software waits until
STATUS.core_reset reads 0 before its first table or threshold write. The TAP
may be left in Test-Logic-Reset (trst_n low) in functional use.

Test access
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Mode
     - test_mode
     - scan_en
     - Use
   * - func
     - 0
     - 0
     - Normal operation.
   * - shift
     - 1
     - 1
     - Scan shift at 25 MHz, with every clock pin driven by the tester from
       one source and the reset pins held high.
   * - bist
     - 0
     - 0
     - March C- on all 16 SRAMs at core_clk, started and read through the
       TAP.

test_mode bypasses the reset synchronizers, so in shift each domain's reset
follows its pin. The chain lengths are those traced on the hand-off netlists
by the scan shift simulation.

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 44

   * - Chains
     - Where
     - Clock
     - Length (shift stages)
   * - 0 to 31
     - chain c of u_sector s is chain 8s + c
     - core_clk
     - 368, and 367 for c = 7
   * - 32 to 36
     - top
     - core_clk
     - 436
   * - 37
     - top
     - core_clk
     - 432
   * - 38
     - top
     - fab_clk
     - 82
   * - 39
     - top
     - tck
     - 63 (64 flops, the tdo flop on the falling edge)

436 shift cycles (17.4 us at 40 ns) load every chain. The TAP has a 4-bit
instruction register, and every code not listed selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, 0x04A54001, selected after Test-Logic-Reset
   * - 0x8
     - MBIST_CTRL
     - 1 bit, the BIST request, set at Update-DR
   * - 0x9
     - MBIST_STATUS
     - 18 bits: done (bit 0), running (bit 1), fail bit 2 + 4s + l for
       superlayer l of sector s
   * - 0xF
     - BYPASS
     - 1 bit

A BIST run is entered from func with the core out of reset, seg_frame
running and CONTROL.run cleared, since the run overwrites the tables. It
takes 5,120 core_clk cycles, about 43 us, and the request must be cleared
before the next run (Interface, section BIST and the TAP).

IR drop and power
-----------------

The static drop is measured at the workload's power, with ideal supplies at
the taps. The limit of 2% at 1.25 times that power is 1.6% at the workload's
power, shared as 1.3% at the top and 0.3% in a sector. The drop from the
chip's pads to the taps comes on top of these figures.

.. list-table::
   :header-rows: 1
   :widths: 34 32 12 22

   * - Figure
     - Value
     - Limit
     - Run
   * - drop in the top, VDD
     - 12.8 mV (1.064%)
     - 1.3%
     - top sign-off
   * - drop in the top, VSS
     - 8.7 mV (0.725%)
     - 1.3%
     - top sign-off
   * - drop in a sector, VDD
     - 0.834 mV (0.07%)
     - 0.3%
     - sector sign-off
   * - drop in a sector, VSS
     - 0.507 mV (0.04%)
     - 0.3%
     - sector sign-off
   * - power, func at typ_1p20V_25C
     - 170.7 mW, of which 128.1 mW in the four sectors
     -
     - top sign-off
   * - power of one sector
     - 32.03 mW
     -
     - sector sign-off

The power comes from the workload test of the testbench, with every segment
slot filled, at the signed-off periods. It leaves out glitch power, since
the activity comes from a simulation without cell delays. At 1.2 V it is a
mean current of about 142 mA per rail. The drops of the two levels add to
1.13% on VDD, within the 1.6%.

Hand-off files
--------------

``make handoff`` writes the hand-off into build/handoff from the final
databases of build/jtf_top and build/jtf_sector. On the closing build it
took 7 minutes at two threads (29 files, at 8392e00); at 6bb0f92 it copied
the two new GDS files and kept the rest, whose inputs had not changed. It never starts either level's flow. It first looks for
every input and stops with the name of each one that is missing, and a copy
is rewritten only when its content changes. HANDOFF_TOP_BUILD and
HANDOFF_SECTOR_BUILD name other builds, HANDOFF_WORK the folder for its
sessions and simulations (build/handoff_work) and HANDOFF_THREADS the thread
count.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File (for jtf_top, and the same for jtf_sector)
     - Contents
   * - jtf_top/jtf_top.gds
     - Final layout with the four sectors, the SRAMs and the kit's fill
       merged, the GDS on which DRC and LVS ran.
   * - jtf_top/jtf_top.pg.v
     - LVS netlist, the netlist with supply connections that sign-off
       exported from the final database and compared with the GDS. The
       target takes it only from a sign-off run whose inputs include this
       database and this GDS, and whose LVS passed.
   * - jtf_top/jtf_top.v
     - Final Verilog netlist, which instantiates jtf_sector four times.
   * - jtf_top/jtf_top.lef
     - Abstract with pins, taps and obstructions.
   * - jtf_top/jtf_top_{slow,typ,fast}.lib
     - Liberty model of each corner, written in a session of its own from
       the final database and that corner's SPEF, with the SDC's input
       drivers left out, since the model would count them into every arc.
   * - jtf_top/jtf_top_{slow,typ,fast}.spef
     - Extracted parasitics of the top's own nets at each corner's RC. The
       sectors' nets are in jtf_sector's SPEF, to be read once for each
       instance.
   * - jtf_top/jtf_top_{func,shift,bist}.sdc
     - Constraints of each mode, written by the timer on the final layout
       after the project's SDC was read in that mode. They hold plain
       constraints and need no variable or sourced script.
   * - sim/scan_top.log, sim/scan_sector.log, sim/bist.log
     - Scan shift and March C- simulations of the hand-off netlists, kept
       only when they end in SCAN PASS or BIST PASS.
   * - MANIFEST.tsv
     - Every file with its size, sha256, the commit of the tree that made
       it (marked -dirty for a tree with changes) and the build files that
       it came from.

The SDCs resolve each port budget to one reference register for all three
corners, while sign-off picks one for each corner. Port slacks can therefore
differ by a few picoseconds. An OpenROAD session that read the hand-off's
func SDC on the final database with the hand-off's slow and fast SPEF and
Liberty (made at 8392e00, unchanged at 6bb0f92) gave setup +0.158 ns and
hold +0.085 ns, as the top sign-off (+0.15833 ns and +0.084467 ns).

The hand-off simulations read as follows:

.. code-block:: text

   SCAN PASS 8 chains, 496 shift cycles
   SCAN PASS 40 chains, 564 shift cycles
   BIST PASS March C- done, 5120 operations, no fail bit

Status
------

Both levels are signed off on the closing build: ``make signoff`` at
commit 6bb0f92 ended in SIGNOFF PASS at jtf_sector and jtf_top, with every
own check of the project passing (flat timing over both levels in every
mode and corner among them: setup +0.158 ns, hold +0.043 ns). The top
meets 120.24 MHz at slow_1p08V_125C with +0.158 ns of setup slack, and
with the kit's fill extracted every level keeps positive setup and hold
(flat +0.130 ns and +0.042 ns). Release 1.0 is commit 6bb0f92, whose
``--release`` runs are recorded in the run record Top closure, section
The sectors' fill band. The hand-off views are those of this build.

A chip-level DRC that draws the merged GDS whole will see the kit's SRAM
layout: it holds 1,024 metal1_pin points off the 5 nm grid in each of the
16 macros (metal1_pin_Offgrid). The sectors' fill keeps 1.5 um inside
their outline, so that the top's wires beside them keep the fill rules'
0.42 um; a probe of the merged GDS drawn whole finds no closer pair in a
band of 3 um on each side of every sector outline (run record Top
closure, section The sectors' fill band). The kit's full deck was run with
each sector as a signed-off block only.
