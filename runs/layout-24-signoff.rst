The top at NBINS 24 laid out again for sign-off
===============================================

The top was laid out again from synthesis at a51f79a, with one more mend of
the AHB slave and three mends of the flow and the sign-off configuration,
and its ECO stage once more at 7363ea3. The sector's build of the mended
RTL (flow inputs of 80f23fa, run record Both levels at NBINS 24 on the
mended RTL) was kept, since none of its inputs changed, and its sign-off
was run again on the extended chip bench.

A data phase cut by a fabric reset
----------------------------------

jtf_ahb_slave cleared its data-phase state with the synchronized fabric
reset, so a reset that came while the slave owned a data phase erased the
only record of it. At the release ahb_hreadyout rose with OKAY, a cut table
write was lost and a cut register read returned zero. The flop without
reset that recorded an address phase handed over in reset did not see a
data phase that the slave already owned.

A second flop without reset (data_owned) now follows whether the slave owns
the data phase: it is set at an edge with ahb_hsel, ahb_hready and
ahb_htrans[1] high, and held while ahb_hready is low. While the reset is
asserted reset_taken takes its next value, so a cut data phase ends with
the same two-cycle ERROR after the release as a transfer handed over in
reset (f56796a). The chip bench cuts a table write in each cycle of its
data phase and an ID read, a CONTROL write and a THRESHOLD read in their
one cycle (f5793ca). With the slave of 832b52b the fab_reset run fails 28
checks, for example::

  op 685 write 16c98 ..., fabric reset in data-phase cycle 1: OKAY, but the probe shows the old word
  op 726  read 00000 ..., fabric reset in its data phase: OKAY with rdata 00000000, expected 4a544631

and with the mend the whole bench passes, 17 runs of 17, at sign-off.

The four-state reset check with both drives of ahb_hready
---------------------------------------------------------

The check drove ahb_hready high until fab_rst_n rose, as an interconnect's
default slave does. It now runs the top a second time with ahb_hready tied
to ahb_hreadyout, a slave alone on its bus (``--hready own``), and fails if
either run does. With that drive ahb_hready is low through the whole reset,
so neither flop without reset is ever written with a known value::

  unknown control ahb_hreadyout = x at 200.0 ns
  unknown control ahb_hresp = x at 220.0 ns
  RESET FAIL 163 unknown control samples

This is the same on the final top before the mend (d5b8602) and after it
(a51f79a). The flops must survive the fabric reset, which is the only reset
of the bus side, so the miss stands in signoff/pending as reset_x, and the
interface states the power-up behaviour. The run with the default drive
passes.

Flow and configuration
----------------------

- The scan stitch meant to keep synchronizer first stages off chain ends,
  but its pattern did not match the escaped names of the placed netlist
  (``stage1\[11\]``), so chains 38 and 39 ended on the threshold
  synchronizer and the TAP's fail-bit synchronizer. With the pattern
  mended the chains end on u_ahb_slave.link_data[2] and
  u_tap.u_sync_fail.sync_out[3].
- The flow sets the kit's fanout limit of 8 for repair (set_max_fanout),
  which left one wire buffer driving nine ahb_hrdata port buffers before.
- The crossings of the top's own chain ends into scan_out are listed by
  their scan_out ports, since which flop ends a chain follows placement.
- The ECO's reroute rounds kept one Metal2 short between VSS and
  clk_leaf_delay_8_net at (2110.56, 238.14). Both cells of the net stood
  under a TopMetal1 strap, with their pins on both sides of a rail, where
  the strap's via stack fills Metal2 to Metal5 for 10 um. The flow's own
  report read "router violations 3" and the stage went on, and sign-off
  failed routing and LVS on it. A reroute round now moves such cells just
  past the strap's nearer edge before it routes their nets again
  (7363ea3).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - jtf_top, build of a51f79a
     - jtf_top, ECO stage again at 7363ea3
   * - cells after synthesis
     - 12,198
     - 12,198
   * - detailed route
     - 0 violations, no antenna net left
     - the ECO stage: 2 cells moved off the strap, reroute report still
       names the short, which sign-off's routing check does not find
   * - ECO report, last line of the router
     - router violations 3
     - router violations 1
   * - sign-off setup and hold, worst mode and corner
     - +0.354 ns, +0.054 ns
     - +0.349 ns, +0.054 ns
   * - static IR drop
     - not read
     - VDD 1.228%, VSS 0.658% at 147.4 mW
   * - ``signoff run``
     - SIGNOFF FAIL: routing and LVS (the short), and crossings,
       electrical and record only on stale rows of signoff/pending
     - SIGNOFF PASS, 30 checks (``--record``, so record not judged)

``signoff run signoff/jtf_sector.toml`` at f5793ca on the kept sector
build: SIGNOFF PASS, 30 checks, record within its bounds (setup +0.895 ns,
hold +0.052 ns, 27.2 mW), 14 min at -j 9.

``signoff run signoff/jtf_top.toml -j 9 --record`` at 7363ea3: SIGNOFF
PASS jtf_top, 30 passed, 40 min beside the own checks. Crossings pass with
12 items and no unlisted crossing, electrical 28 of 28, lvs 0 opens and 0
shorts, mutants 29 of 30 and 20 of 20 (the survivor in tb/README.rst).

Own checks on the build of 7363ea3: scan shift (40 chains, 500 shift
cycles), March C- from the TAP, TopMetal2 spacing, flat timing in every
mode and corner (setup +0.349 ns, hold +0.052 ns, skew to the sectors
0.191 to 0.199 ns slow) and the layout targets (top spares 357, 1.85%,
reach 148.1 um; decap 82.9%) pass. Two fail and are listed in
signoff/pending:

::

  RESET FAIL 163 unknown control samples                    (--hready own)
  antenna MISS: Ant.b_Metal3 markers 2, 2 over 220, worst 355.98 at (1054.99, 306.30)

The antenna gate lies inside u_sector3, 4.8 um from its south edge. The
kit's deck and sign-off's antenna check pass it, and the top's repair,
which sees the gate through the sector's abstract, put no diode on its net.
The same figure was read on the build of a51f79a.

The bad-input cases of the own checks (BIST, layout targets, TopMetal2
spacing, stricter antenna deck, flat timing, four-state reset) were run
on the build of a51f79a and again on that of 7363ea3, and every one fails
as it must.

Stage times of the top: synthesis to GDS and views 1 h 36 min at a51f79a;
the ECO stage and what follows it again 34 min at 7363ea3.

Not run
-------

- ``make signoff`` in one go from an empty build folder.
- The cause of the stricter deck's miss inside the sector was not traced
  to a net.
