Reset mends
===========

Three faults at a reset, all in jtf_top's control and the sector's load and
BIST logic, were mended at commit 80f23fa. Each has a test in the project's
own benches (merged at ee489a8) that fails on the RTL before the mend
(d042d64) and passes after it.

A transfer handed over in fabric reset
--------------------------------------

An AHB-Lite slave owns a data phase whenever the bus hands it an address
phase, and the bus can do so while fab_rst_n is low, when ahb_hready comes
from another slave whose data phase ends there. jtf_ahb_slave gated its
decode with the synchronized fabric reset, so nothing recorded the transfer,
and ahb_hreadyout rose with OKAY at the release. The master finished the
write with OKAY and CONTROL read 0 afterwards.

A flop without reset now records such an address phase, at every edge until
the synchronized release, and holds it while ahb_hready stays low. After the
release the slave adds one wait state and gives a two-cycle ERROR that
changes nothing and sets no STATUS bit.

A first version answered with the ERROR at once, inside the reset. The
AHB checker requires ahb_hreadyout and ahb_hresp low while the slave is in
reset, and the min_resets run (random start state) failed with::

  ahb_reset_wait: hreadyout 1 hresp 1 while the slave is in reset

The record flop powers up unknown. Where ahb_hready is the slave's own
ahb_hreadyout, nothing can resolve it during reset, so the project's
four-state reset check now drives ahb_hready high until fab_rst_n rises, as
an interconnect's default slave does, and the interface states that the
first release can then give one ERROR with no transfer pending.

Acknowledged table writes and a core reset
------------------------------------------

A core reset cleared the link receiver's full flag and each load port's full
flag, so table writes that the fabric had already answered with OKAY were
lost. The retimed reset now continues through twelve more flops, and its
late copy (late_n, low from the 14th edge of a reset until srst_n rises)
clears the link receiver's full flag, the load distributor's offers, the
load ports and the BIST fail bits. Until then the held writes move on: the
segment registers are clear from the third edge, reads are gated by
early_n, and the functional SRAM port takes a held table write. The SRAM
pins still change only at core_clk edges, and after a reset of the minimum
16 cycles the receiver is empty and its credit is back. A held threshold
write is dropped, since the thresholds return to four superlayers.

The idle cycle after A_BIST_EN falls is kept in a reset too:
bist_mode_late has no reset now, so it falls one edge after bist_mode.

MBIST_STATUS after a core reset
-------------------------------

The collars cleared their fail bits asynchronously at the start of a core
reset, while bist_done fell two to three edges later and the TAP's
synchronized done two to three tck edges after that. A capture in between
read done with no fail bits, and a capture at the reset sampled the fail
bits while they changed. The fail bits now clear with late_n, and the TAP
takes them through two tck flops in step with the synchronizer of done and
shows them only while the synchronized done is high. Since the fail bits
change only after done has fallen, bits shown with done are the finished
run's.

Bench results
-------------

Chip bench and sector bench, ``signoff run CONFIG -j 4 --only design,bench``
(with coverage for the sector bench, which runs as an extra bench):

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - d042d64
     - 80f23fa
   * - transfer in fabric reset
     - fab_reset (27 cases: CONTROL write, TABLE write, THRESHOLD read at
       each edge from the second of the reset to the second after it)
     - fail, all 27 end OKAY
     - pass
   * - table writes and core reset
     - core_reset (writes waiting in every load port; one write behind a
       full lane and one in the link receiver, resets of 16 to 25 cycles)
     - fail, both words lost at every length
     - pass
   * - fail bits and core reset
     - sector bench, sector run
     - fail, fail bits 0000 after edge 1 of the reset
     - pass

Function checks on ee489a8, ``signoff run CONFIG -j 3 --only
lock,design,bench,coverage,mutants``: both levels pass. The top's draw has
one survivor, u_sector0.u_reset_retime.stage[1] inverted in the late copy
that clears one fail bit, which no chip test can see (testbench
description, section Not checked).

Not checked and weaknesses
--------------------------

- The chip bench cannot make a BIST fail bit from jtf_top's ports, so the
  TAP's half of the third mend is tested by no bench. Sign-off's crossings
  check sees the two flops on each fail bit but does not judge their step
  with done.
- An address phase handed over at the very edge where fab_rst_n falls can
  leave the record flop metastable, as any register is at an asynchronous
  reset assertion. If it settles low, that transfer still ends OKAY.
- The drain relies on core_clk running during the reset, which the
  specification already requires, and on each held write finding its SRAM
  free within the first 14 edges. With BIST running at the reset the
  functional port opens about five edges in.
