Integration
===========

jtf_top is the core of the track-finder chip. It takes up to 16 segments per
core_clk cycle on its west edge, passes the 160-bit stereo-segment bus from
west to east at a fixed three cycles, and drives eight candidates per bunch
crossing on its east edge. Tables and thresholds are loaded over AHB-Lite,
and memory BIST runs through an IEEE 1149.1 TAP, both on the south edge. The
block is a hard macro of about 3,250 x 3,400 um in IHP SG13G2, with its
outline fixed at RTL freeze. This chapter gives what a chip integrator needs.
The ports and registers are specified in the chapter Interface.

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Final layout of jtf_top with the sectors, the SRAMs and the kit's fill
       merged.
   * - LEF
     - Abstract of jtf_top with its pins, supply ring taps and obstructions.
   * - Liberty
     - One timing view per corner (slow_1p08V_125C, typ_1p20V_25C,
       fast_1p32V_m40C), each written on its own from the final layout.
   * - netlist
     - Final Verilog netlist of jtf_top and jtf_sector, which is also the LVS
       netlist.
   * - SPEF
     - Extracted parasitics per corner, with the sectors' own by instance.
   * - SDC
     - One constraint set per mode (func, shift, bist).

The project's Makefile builds every view from a clean checkout with the
installed tools.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Pin
     - Edge
     - Requirement
   * - core_clk
     - west
     - 120.24 MHz (8.3166 ns), three times the bunch clock.
   * - fab_clk
     - south
     - 50 MHz (20 ns), the AHB-Lite bus clock.
   * - tck
     - south
     - 25 MHz (40 ns) at most.
   * - core_rst_n
     - west
     - Active low, at least 16 core_clk cycles with core_clk running.
   * - fab_rst_n
     - south
     - Active low, at least 8 fab_clk cycles with fab_clk running.
   * - trst_n
     - south
     - Active low, at least 4 tck cycles.

The three clocks are asynchronous to each other, and no phase relation is
assumed. The block is timed with a setup uncertainty of 3% of each period and
50 ps for hold, which must cover the clock's jitter at the pin. Each clock
port is assumed to be driven by an sg13g2_buf_8.

Every reset may be asserted at any time, asynchronously. The block releases
each one through a synchronizer of its own clock, so the clock must run while
the reset is low and for two edges after it rises. core_clk must run during a
core reset in particular, because the registers that drive the SRAM pins are
cleared synchronously.

The resets may be released in any order. At power-up the recommended order
is to start the clocks, hold all three resets low for their minimum times,
and release core_rst_n and trst_n before fab_rst_n, so that the core is
ready when the bus starts. Link writes get ERROR while the fabric side sees
the core in reset, so software reads STATUS.core_reset as 0 before its first
table or threshold write in any case. The TAP may be left in
Test-Logic-Reset (trst_n low) in functional use.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - Group
     - Pins
     - Edge
     - Clock
   * - segments
     - seg_phi[143:0], seg_valid[15:0], seg_frame
     - west
     - core_clk
   * - pass-through in
     - pt_in[159:0]
     - west
     - core_clk
   * - candidates
     - cand_data[95:0], cand_frame
     - east
     - core_clk
   * - pass-through out
     - pt_out[159:0]
     - east
     - core_clk
   * - AHB-Lite
     - ahb_hsel, ahb_haddr[16:0], ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready, ahb_hreadyout,
       ahb_hresp, ahb_hrdata[31:0]
     - south
     - fab_clk
   * - JTAG
     - tck, tms, tdi, tdo, trst_n
     - south
     - tck
   * - test
     - scan_en, test_mode, scan_in[39:0], scan_out[39:0]
     - south
     - tester clocks in shift

The segments and the bus enter on the west edge, and the candidates and the
bus leave on the east edge. Clock and reset pins sit with the group that
their domain serves.

I/O timing
----------

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 32

   * - Ports
     - Direction
     - Budget
     - Clock
     - Assumed outside
   * - seg_phi, seg_valid, seg_frame
     - in
     - 3.7 ns
     - core_clk
     - sg13g2_buf_2 driver
   * - pt_in
     - in
     - 4.2 ns
     - core_clk
     - sg13g2_buf_2 driver
   * - pt_out
     - out
     - 4.2 ns
     - core_clk
     - 20 fF load
   * - cand_data, cand_frame
     - out
     - 3.3 ns
     - core_clk
     - 20 fF load
   * - AHB-Lite inputs
     - in
     - 10 ns
     - fab_clk
     - sg13g2_buf_2 driver
   * - AHB-Lite outputs
     - out
     - 10 ns
     - fab_clk
     - 20 fF load

An input budget is the delay outside the block from the launching edge to
the pin, and an output budget is the time that the outside needs from the pin
to the capturing edge. Both count from the mean arrival of the clock at the
block's port registers, and the block's Liberty views give the resulting
arcs from each clock pin. The minimum delay is 0 ns at every budgeted port.
The pass-through takes a value that the upstream device launches at edge t
and presents it for capture downstream at edge t + 3. The statement of work
sets no budget for the JTAG and test ports, and the block's SDC constrains
them at 4 ns. The JTAG ports, scan_en and test_mode count from tck. In shift,
where the tester drives every clock from one source, each chain's scan_in
and scan_out count from its own chain's clock: core_clk for chains 0 to 37,
fab_clk for chain 38 and tck for chain 39.

Supply
------

The block has one supply, VDD and VSS, which reaches it only at five taps
per rail on its TopMetal2 ring.

.. list-table::
   :header-rows: 1

   * - Side
     - Tap positions, from the west edge
     - At the planned 3,250 um width
   * - north
     - a quarter, a half and three quarters of the width
     - 812.5, 1,625 and 2,437.5 um
   * - south
     - a third and two thirds of the width
     - 1,083 and 2,167 um

The block's static IR drop from these taps is held to 1.6% of the supply at
the workload's power, which is 2% at 1.25 times that power. The drop from the
chip's pads to the taps comes on top of it. Any TopMetal2 line that the chip
runs to the taps keeps the kit's rule for wide lines. A line wider than 5 um
that runs beside another for more than 50 um stays at least 5 um from it.

Modes
-----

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
     - Normal operation at the clock rates above.
   * - shift
     - 1
     - 1
     - Scan shift at 25 MHz with every clock port driven by the tester.
   * - bist
     - 0
     - 0
     - March C- on all 16 SRAMs, run by the core at core_clk and controlled
       through the TAP.

In shift, test_mode bypasses the reset synchronizers, so the reset pins must
be held high. The 40 chains hold at most 500 flops each, so 500 shift cycles
(20 us) load every chain. Chain 8s + c is chain c of sector s, and chains 32
to 39 are the top's own.

A BIST run is entered from func with the core out of reset and seg_frame
running, through the TAP:

#. Clear CONTROL.run, since BIST overwrites the tables.
#. Shift instruction 0x8 (MBIST_CTRL) and a data bit of 1. The request is set
   at Update-DR.
#. Wait about 43 us, or shift instruction 0x9 (MBIST_STATUS) and read its
   data register until done (bit 0) is 1.
#. Read the fail bits in bits 17 to 2 of MBIST_STATUS (bit 2 + 4s + l for
   superlayer l of sector s).
#. Shift instruction 0x8 and a data bit of 0 to clear the request.

Table and threshold writes get ERROR while BIST runs.

Software sequence
-----------------

After power-up, software:

#. Waits until STATUS.core_reset reads 0.
#. With CONTROL.run at 0, writes the tables, two writes per 64-bit word at
   offset 0x10000 + 4w with w = {sector, superlayer, address, half}. The
   16,384 writes take about 4 ms at most.
#. Writes THRESHOLD (bit s set makes sector s match on four superlayers).
#. Clears the sticky STATUS bits by writing 1 to bits 8 to 11.
#. Sets CONTROL.run. The trigger starts at the first crossing after the
   write reaches the core.

A write that gets ERROR changes nothing and can be repeated once its cause
is gone, which STATUS shows. Table writes may also be made with run high.
They then wait for a free slot, and a later write can get ERROR
(refused_full) until the earlier one is taken.

After a core reset alone the tables are kept, the thresholds read 0xF (four
superlayers) and CONTROL.run is cleared. Software rewrites THRESHOLD and sets
CONTROL.run. After a fabric reset alone the core keeps its tables and
thresholds, and software sets CONTROL.run again. A write that had no
response when the fabric reset came was applied whole or not at all, and it
is repeated. After a BIST run the tables are reloaded before run is set.

Status
------

The layout views (GDS, LEF, Liberty, SPEF) and the final netlist are
produced by the flow and are not signed off yet. Sizes and margins that rest
on estimates are marked so in the chapter Specification, section Sizes and
margins.
