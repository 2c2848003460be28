Interface
=========

This chapter gives what is seen at every port and register of jtf_top and
jtf_sector. It is written so that a testbench can be built from it alone.
Times are counted in rising edges of the clock named. NBINS is the number of
track-phi bins per sector, 24 unless a build sets another value from 24 to
40 through the define JTF_NBINS, and MAPW is the width of one map beat,
ceil(4 NBINS / 3), which is 32 at 24 bins (43 at 32, 54 at 40).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - core_clk
     - in
     - 120.24 MHz (8.3166 ns). Pipeline, SRAMs, link receiver, load distributor, BIST.
   * - fab_clk
     - in
     - 50 MHz (20 ns). AHB-Lite slave and link sender.
   * - tck
     - in
     - 25 MHz (40 ns) at most. TAP.
   * - core_rst_n
     - in
     - Core reset, active low, asserted asynchronously.
   * - fab_rst_n
     - in
     - Fabric reset, active low, asserted asynchronously.
   * - trst_n
     - in
     - TAP reset, active low, asynchronous.

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released inside the block through a two-flop synchronizer
of its own clock, so the logic behind it leaves reset two edges after the pin
rises. In test_mode each synchronizer is bypassed and the pin drives the
domain's reset directly.

.. list-table:: Reset effects
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Cleared
     - Kept
   * - core_rst_n
     - 16 core_clk cycles
     - segment and run gating, sector pipelines, road array, maps, cluster
       finder, candidates (zero), link handshake, thresholds (set to four
       superlayers), BIST controller; from the 14th edge the link receiver's
       full flag, the load distributor, the sector load ports and the BIST
       fail bits
     - SRAM contents and every table write answered OKAY, pass-through,
       fabric domain registers but CONTROL.run
   * - fab_rst_n
     - 8 fab_clk cycles
     - AHB slave state, CONTROL.run, request, sticky STATUS bits
     - holding register payload, core domain, TAP
   * - trst_n
     - 4 tck cycles
     - TAP (Test-Logic-Reset, instruction IDCODE), BIST request
     - everything else; a running BIST is aborted through the request

Registers that drive SRAM pins, directly or through logic, are cleared
synchronously by a copy of the core reset retimed through two core_clk flops.
Their outputs therefore change only at core_clk edges, and the SRAM enables
(A_MEN, A_BIST_MEN) go low one edge before the address and data registers
clear. An asynchronous clear there could change the SRAM pins inside the
macro's setup and hold window and corrupt the tables, which a core reset must
keep.

A core reset keeps the table writes that have been answered OKAY. The
segment registers are clear from the third core_clk edge after core_rst_n
falls, so every SRAM is free, and up to the 14th edge the link receiver, the
load distributor and the load ports go on passing held writes to their
SRAMs. A held threshold write is dropped, since the thresholds return to four
superlayers. From the 14th edge until the release, a late copy of the retimed
reset clears these registers and the BIST fail bits, so after a reset of the
minimum length the link receiver is empty and its credit is back.

A core reset alone stops the trigger. The fabric side sees the core in reset
within three fab_clk cycles and clears CONTROL.run, because the thresholds are
set back to four superlayers and must be written again before processing goes
on. The core minimum of 16 cycles (133 ns) covers that detection and the
withdrawal of a pending request (60 ns), so the core never sees a request that
the fabric has already ended. The fabric minimum of 8 cycles covers the
synchronizers on both sides of the request and acknowledge. trst_n clears
the TAP and the BIST request asynchronously, so its minimum of 4 tck cycles
is margin.

Segment input
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - seg_phi
     - 144
     - Lane n (bits 9n+8 to 9n) is superlayer n mod 4 of sector n div 4: the
       segment's phi within that sector, 0 to 511.
   * - seg_valid
     - 16
     - Bit n qualifies lane n in this slot.
   * - seg_frame
     - 1
     - High in slot 0 of every crossing, so exactly every third cycle.

A crossing is three slots. In each slot a lane carries at most one segment.
seg_frame must be high every third core_clk cycle while the block is in use,
including during BIST, since the segments are stopped and restarted at
crossing boundaries. The inputs are sampled at every core_clk edge. A
crossing's map leaves its sector during the next crossing's slots, and its
cand_frame comes 14 core_clk cycles after the edge that samples the next
slot 0. After a pause in seg_frame the last crossing before it therefore
comes out 14 cycles after the first seg_frame of the resume, three cycles
before that crossing's own. The latency of 17 cycles holds while frames run
without a pause.

The segment input register gates every seg_valid with a run gate that is
loaded only in slot 0. The gate takes CONTROL.run (synchronized to core_clk)
and the absence of a BIST hold. A crossing is therefore processed whole or not
at all, and with run low every candidate is zero. CONTROL.run written in the
middle of a crossing applies from the first slot 0 after it reaches the core
(at most four core_clk cycles after the write's data phase ends, plus the
synchronizer).

Bin and road mapping
--------------------

For a segment of phi p in sector s the SRAM of its superlayer is read at
address p. The base bin is b = floor(p NBINS / 512). Bit 4c + o of the read
word (c 0 to 15 the curvature bin, o 0 to 3 the offset) sets road
(b + o - 1, c) of that superlayer. Roads run from bin -1 to bin NBINS + 1 of
the sector. Bins -1, NBINS and NBINS + 1 are the halo bins: they are ring bins
of the neighbours and are sent to them.

A road of own bin b (0 to NBINS - 1) and curvature c is hit by superlayer l
when any segment of l in the crossing set it, in this sector or, for the edge
bins, in a neighbour's halo. It matches when at least T superlayers hit it,
with T = 3 or 4 set per sector by THRESHOLD. Class k (0 to 3) of bin b is the
OR of the matches of curvatures 4k to 4k + 3. The sector's map has bit 4b + k
for class k of bin b, 4 NBINS bits in all.

Ring bin r of sector s is r = s NBINS + b. Sector s's bin NBINS is bin 0 of
sector (s + 1) mod 4, and its bin -1 is bin NBINS - 1 of sector (s + 3) mod 4.

Candidate output
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - cand_data
     - 96
     - Eight candidates, candidate i in bits 12i + 11 to 12i.
   * - cand_frame
     - 1
     - High in the first of the three cycles that hold a crossing's candidates.

.. list-table:: Candidate fields
   :header-rows: 1

   * - Bits
     - Field
   * - 11
     - valid
   * - 10 to 9
     - class
   * - 8 to 0
     - position in half-bins, 0 to 8 NBINS - 1

A cluster is a maximal run of adjacent matched ring bins of one class. Bin
4 NBINS - 1 is adjacent to bin 0. A run that starts at ring bin r0 and ends at
r1 (taken as r1 >= r0 across the wrap) has position (r0 + r1') mod 8 NBINS,
with r1' = min(r1, r0 + 3), so a run of more than four bins is placed by its
first four. A class whose every bin matches gives one cluster that starts at
bin 0, at position 3.

The clusters of a crossing are ordered by class (class 0 first) and then by
start bin, lowest first. The first eight are placed as candidates 0 to 7 in
that order and the rest are dropped. Places without a cluster are all zero.

The candidates of the crossing whose slot 0 was sampled at edge t are driven
from edge t + 16, so they are sampled at edges t + 17, t + 18 and t + 19, and
cand_frame is high at edge t + 17. The latency from slot 0 to cand_frame is
exactly 17 core_clk cycles and does not vary. After a core reset the outputs
are zero until the pipeline carries a crossing through.

Pass-through bus
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - pt_in
     - 160
     - Stereo-segment bus from the west deserializer.
   * - pt_out
     - 160
     - The same bus to the east serializer.

The bus passes through two registers with no reset and no other logic. A value
launched by the upstream device at edge t (on pt_in at edge t + 1) is on
pt_out from edge t + 2 and is captured downstream at edge t + 3. No reset
affects it.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ahb_hsel
     - 1
     - Slave select.
   * - ahb_haddr
     - 17
     - Byte address.
   * - ahb_htrans
     - 2
     - IDLE (0), BUSY (1), NONSEQ (2), SEQ (3).
   * - ahb_hwrite
     - 1
     - Write when high.
   * - ahb_hsize
     - 3
     - Only 2 (word) is legal.
   * - ahb_hwdata
     - 32
     - Write data, in the data phase.
   * - ahb_hready
     - 1
     - Bus ready, the multiplexed HREADY.
   * - ahb_hreadyout
     - 1
     - Slave ready.
   * - ahb_hresp
     - 1
     - 0 OKAY, 1 ERROR.
   * - ahb_hrdata
     - 32
     - Read data.

All ports are sampled and driven at fab_clk edges. An address phase is taken
when ahb_hsel, ahb_htrans[1] and ahb_hready are high at an edge. IDLE and BUSY
transfers get a zero-wait OKAY. ahb_hrdata is zero except in the last cycle of
a read's data phase.

While the slave is in reset, and until its synchronized reset is released two
fab_clk edges after fab_rst_n rises, ahb_hreadyout is low and ahb_hresp is
OKAY. This differs from the usual AHB practice of holding HREADYOUT high
during reset: a master released from reset before the slave only waits.

The bus can still hand the slave an address phase in that time, when
ahb_hready comes from another slave whose data phase ends there. Such a
transfer is not carried out. Its data phase has one more wait state after
the release and then a two-cycle ERROR, a read returns zero, and no STATUS
bit is set. A transfer whose data phase the slave owns when fab_rst_n falls
ends in the same way, at the same edges after the release, whichever cycle
of its data phase the reset cuts. A link write cut after the core has seen
its request may then have been applied once, as at a core reset.

Two flops without reset carry this through the reset: one follows whether
the slave owns the data phase, and one records such a data phase while the
reset is asserted. Both clear at an edge where ahb_hready is high and no
transfer is addressed to the slave. Where ahb_hready is this slave's own
ahb_hreadyout, ahb_hready stays low through a power-up reset and both keep
their power-up values, so the first release can give one two-cycle ERROR
with no transfer pending. In four-state simulation ahb_hreadyout and
ahb_hresp are then unknown after the release. Where an interconnect drives
ahb_hready high during the reset, as its default slave does, the first
release gives no such ERROR.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x00000
     - ID
     - RO
     - 0x4A544631. Writes are ignored.
   * - 0x00004
     - CONTROL
     - RW
     - Bit 0 run. Reset 0. Held at 0 while STATUS.core_reset is 1, so a write of 1 then has no effect.
   * - 0x00008
     - STATUS
     - RO, W1C
     - See below.
   * - 0x0000C
     - THRESHOLD
     - RW
     - Bit s set: sector s matches on four superlayers, else three. Writes go over the link.
   * - 0x10000 to 0x1FFFC
     - TABLE
     - WO
     - Table window. Writes go over the link; reads get ERROR.

Any other offset in 0x00000 to 0x0FFFC gets ERROR. Every access with
ahb_hsize other than 2, or with ahb_haddr[1:0] not zero, gets ERROR. A write
that gets ERROR changes nothing. Bits not listed read 0, and writes to them
are ignored.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - core_reset
     - The core domain is in reset (synchronized, live).
   * - 1
     - bist_running
     - BIST is running (synchronized, live).
   * - 2
     - link_full
     - The link receiver holds a write that waits for its sector (live).
   * - 3
     - link_busy
     - A handshake is in flight (live).
   * - 8
     - refused_reset
     - Sticky: a link write got ERROR because the core was in reset.
   * - 9
     - refused_bist
     - Sticky: a link write got ERROR because BIST was running.
   * - 10
     - refused_full
     - Sticky: a link write got ERROR because the link receiver was full.
   * - 11
     - access_error
     - Sticky: an access got ERROR for its address, direction or size.

Writing 1 to a sticky bit clears it. The other bits ignore writes. A sticky bit
that is set in the same cycle as it is cleared stays set.

THRESHOLD reads the value last sent to the sectors, through a synchronizer.
A sector whose load port holds a table write applies the value once that
write has gone. After core reset THRESHOLD reads 0xF. A read issued at
least four fab_clk cycles after a THRESHOLD write's response shows the
written value.

Table window
~~~~~~~~~~~~

A write at offset 0x10000 + 4 w, with w = {sector[1:0], superlayer[1:0],
address[8:0], half}, writes load_data into half of word address of that
superlayer's SRAM in that sector. Half 0 is word bits 31 to 0 and half 1 bits
63 to 32. A 64-bit word is written as two writes, in either order; the other
half of the word is unchanged by each.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - read of ID, CONTROL, STATUS, THRESHOLD
     - OKAY with zero wait states.
   * - write of ID, CONTROL or STATUS
     - OKAY with zero wait states. ahb_hwdata is taken at the end of the
       first data-phase cycle.
   * - write of THRESHOLD or TABLE, link free
     - OKAY after wait states. ahb_hreadyout is low from the first
       data-phase cycle until the four-phase handshake has completed, at most
       12 fab_clk cycles with core_clk running.
   * - write of THRESHOLD or TABLE refused
     - Two-cycle ERROR, with no wait state before it. Refused when the core
       is in reset, when BIST is running, or when the link receiver still
       holds an earlier write (link_full). STATUS bit 8, 9 or 10 is set.
       When more than one reason holds, only the bit of the first of core
       reset, BIST and full is set.
   * - decode, direction or size error
     - Two-cycle ERROR, and STATUS bit 11 is set.

A two-cycle ERROR drives ahb_hresp high with ahb_hreadyout low in the first
cycle and ahb_hresp high with ahb_hreadyout high in the second. Back-to-back
writes are legal at any offset. The second address phase is taken in the
cycle in which the first write's data phase ends. The master keeps ahb_hwdata
stable while ahb_hreadyout is low.

A link write that is in flight when the core enters reset ends with ERROR
(bit 8). It has then been applied once or not at all: the payload is taken
whole on the synchronized request, and a table or threshold write can be
repeated without harm. A fabric reset during a handshake leaves the payload in
place. If the core has already seen the request, it takes that payload whole.

The link receiver holds one write (one credit). It is full from the edge that
takes the payload until its sector takes the write. The fabric side sees the
full flag through a synchronizer and sends no write while it is set. A core
reset passes a held write on and then empties the receiver (section Clocks
and resets).

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

- A table write and a segment read on one SRAM: the read has the slot. The
  write waits in the sector's load port and takes the first cycle in which
  that SRAM has no valid segment. It needs no seg_frame. With run high and
  every slot of that superlayer filled, it waits until a slot is free, and
  later link writes get ERROR (link_full) meanwhile.
- Whether a segment read in the crossing that follows a table write sees the
  new word depends on the slot the write took, so the order is free there.
  Every crossing whose slot 0 comes after the write's AHB response plus 12
  core_clk cycles with a free slot sees it.
- A threshold write takes effect at a crossing boundary, and every crossing
  is matched with one threshold. Which of the crossings in flight is the
  first to use the new value is free. Each sector switches at a crossing
  boundary of its own, so while one sector's load port is busy the sectors
  can switch in different crossings. In a sector whose load port holds no
  table write, every crossing whose slot 0 comes 12 core_clk cycles or more
  after the write's response uses the new value.
- A write during BIST gets ERROR and is dropped. A write that got OKAY just
  before the fabric side saw BIST start waits in the link receiver, with
  STATUS.link_full set through the run, and is applied after the run.
- Back-to-back AHB writes are served in order, each with its own wait states.
- CONTROL.run changing in the middle of a crossing takes effect at the next
  slot 0.

Sector load port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - load_valid
     - 1
     - An offer is present.
   * - load_ready
     - 1
     - The sector takes the offer at this edge.
   * - load_kind
     - 1
     - 0 table write, 1 threshold write.
   * - load_sl
     - 2
     - Superlayer (table writes).
   * - load_addr
     - 9
     - Word address (table writes).
   * - load_half
     - 1
     - Half of the word (table writes).
   * - load_data
     - 32
     - Half-word, or in bit 0 the threshold (1 four, 0 three).

An offer is taken at an edge where load_valid and load_ready are both high.
Once load_valid is high it stays high, with every payload port stable, until
it is taken. load_ready is high while the sector's load register is empty,
also in the first 14 edges of a core reset, and does not depend on
load_valid in the same cycle. A table write goes to its
SRAM in the first cycle in which that SRAM has no valid segment read, and the
register is empty again from the next edge. A threshold write is applied one
edge after it is taken.

Halo ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - halo_prev_out
     - 64
     - Roads of bin -1 to the previous sector.
   * - halo_next_out
     - 128
     - Roads of bins NBINS (bits 63 to 0) and NBINS + 1 (bits 127 to 64) to the next sector.
   * - halo_prev_in
     - 128
     - The previous sector's halo_next_out, ORed into bins 0 and 1.
   * - halo_next_in
     - 64
     - The next sector's halo_prev_out, ORed into bin NBINS - 1.

Within a bin, bit 4c + l is curvature c of superlayer l. The outputs come
straight from the road registers. They hold a whole crossing's roads in the
cycle before its match, and the neighbour uses them in that cycle. In
jtf_top, sector s's halo_next_out feeds sector (s + 1) mod 4's halo_prev_in.

Map beats
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - map_beat
     - MAPW
     - One third of the map.
   * - map_frame
     - 1
     - High with beat 0.

Beat 0 is map bits MAPW - 1 to 0, beat 1 bits 2 MAPW - 1 to MAPW, and beat 2
the remaining bits, with its top bits zero. For the crossing whose slot 0
reaches the sector input register at edge t (t + 1 after the top's pins),
beat 0 is driven from edge t + 7, beat 1 from t + 8 and beat 2 from t + 9.

Sector segment ports
--------------------

The sector has seg_phi[35:0] (superlayer l in bits 9l + 8 to 9l), seg_valid[3:0]
and seg_frame, driven by the top's segment input register. The sector registers
them at its input. It keeps its slot count from seg_frame, so slot 0 is the
cycle in which seg_frame is high.

BIST ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - bist_en
     - 1
     - Puts the four SRAMs on their BIST ports.
   * - bist_addr
     - 9
     - Address of the operation.
   * - bist_men, bist_wen, bist_ren
     - 1 each
     - Enables of the operation, as the SRAM's A_BIST_MEN, A_BIST_WEN, A_BIST_REN.
   * - bist_data
     - 1
     - Written to all 64 bits.
   * - bist_check
     - 1
     - Compare the data read by this operation.
   * - bist_expect
     - 1
     - Expected value of all 64 bits.
   * - bist_fail
     - 4
     - Sticky fail bit per superlayer.

The same operation goes to all four SRAMs of the sector. The sector registers
the BIST ports once and drives the SRAM BIST pins from those registers, so an
operation that the sector samples at edge t is performed by the SRAMs at edge
t + 1. A check sampled with a read at edge t compares the word read against
bist_expect and sets the superlayer's fail bit at edge t + 3 if any bit
differs. The fail bits are cleared at the edge where bist_en is first seen
high and by a core reset from its 14th edge on, after bist_done has fallen,
and hold otherwise.

The SRAMs' functional enables are held low by the sector while bist_en or its
registered copy is high, and the BIST enables while bist_en or its registered
copy is low. The BIST controller keeps bist_men low in the cycle before and the
cycle after each change of bist_en, as the SRAM datasheet requires.

BIST and the TAP
----------------

The TAP controller, instruction register (4 bits), BYPASS and IDCODE follow
IEEE 1149.1. There is no boundary register, so EXTEST, SAMPLE and PRELOAD
are not provided, and their codes select BYPASS. The controller stays in
Test-Logic-Reset on the first two tck edges after trst_n rises, whatever tms
is, so a tester holds tms high on them.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE (after Test-Logic-Reset)
     - 32 bits, 0x04A54001
   * - 0x8
     - MBIST_CTRL
     - 1 bit: the BIST request
   * - 0x9
     - MBIST_STATUS
     - 18 bits, read only
   * - 0xF
     - BYPASS
     - 1 bit, captures 0

Every other code selects BYPASS. Capture-IR loads 0b0101. MBIST_CTRL captures
the present request and sets it at Update-DR. MBIST_STATUS captures done in
bit 0, running in bit 1 and the fail bits in bits 17 to 2 (bit 2 + 4 s + l for
superlayer l of sector s). The fail bits pass through two tck flops in step
with the synchronizer of done and are shown only while the synchronized done
is set, so a capture never shows done with bits other than the finished
run's. tdo
changes on the falling edge of tck and is low outside Shift-IR and Shift-DR.

Setting the request starts one March C- run on all 16 SRAMs at once: up w0;
up r0, w1; up r1, w0; down r0, w1; down r1, w0; up r0. That is 5,120
operations, one per core_clk cycle. Before it the controller holds the
segments at the next crossing boundary and waits until the sectors' load
ports are empty. After it, done is set and the segments are released at the next
crossing boundary. A BIST run overwrites the tables. Clearing the request
aborts a run, returns the SRAMs to their functional ports and clears done.
Test-Logic-Reset clears the request, whether it is reached through trst_n or
through tms, so it aborts a run too. done stays set until the request is cleared. A new run needs
the request cleared and set again.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - scan_en
     - 1
     - Shift enable of every scan flop.
   * - test_mode
     - 1
     - Bypasses the reset synchronizers.
   * - scan_in, scan_out
     - 40 at jtf_top, 8 at jtf_sector
     - Chain inputs and outputs.

At jtf_top, chain 8s + c is chain c of u_sector s, and chains 32 to 39 are the
top's own. In functional mode scan_en and test_mode are low. Until scan
insertion the scan outputs are tied low in the RTL.
