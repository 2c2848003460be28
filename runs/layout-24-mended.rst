Both levels at NBINS 24 on the mended RTL
=========================================

The RTL of the reset mends (80f23fa, run record Reset mends) was laid out
at both levels from synthesis, in build/jtf_sector (flow inputs of 80f23fa,
eight threads) and build/jtf_top (flow inputs of d5b8602, eight threads,
twelve in the route stage), with ``make`` on the final files of each level
and then the sign-off runs and the own checks of ``make signoff``, started
as its parts (``make signoff-sector-checks``, then the top's sign-off and
the checks beside and after it). This is the top's first detailed route at
24 bins.

.. image:: ../doc/images/jtf_top_routed.png
   :width: 300

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - jtf_sector
     - jtf_top
   * - die
     - 1,393.44 x 1,391.04 um (goals check passes)
     - 3,156.48 x 3,281.46 um (goals check passes)
   * - cells after synthesis
     - 20,967
     - 12,150
   * - placed standard cells (diodes; spares and ties)
     - 24,782 (431; 552)
     - 19,419 (76; 416)
   * - placed WNS, slow
     - +0.15 ns
     - not read
   * - global route overflow, before and after repair
     - 0, 0
     - 0, 0 (76 antenna nets, 37 diodes)
   * - detailed route
     - 0 violations
     - 0 violations after 22 iterations, one antenna round (19 nets, 37 diodes)
   * - sign-off setup and hold, worst mode and corner
     - +0.895 ns, +0.052 ns
     - +0.465 ns, +0.055 ns
   * - static IR drop
     - 0.126% at 27.2 mW
     - 1.17% at 147.5 mW
   * - DRC, LVS, antennas
     - pass, pass, pass
     - pass, pass, pass; stricter deck two gates at 200.76, none over 220
   * - skew inside the clock group, slow (check-layout-targets)
     - 0.135 ns (at most 0.150)
     - judged in flat timing: port registers to sectors 0.199 to 0.210 ns (at most 0.300)
   * - spares, reach, decap
     - 483 (1.98%), 127.4 um, 77.7%
     - 364 (1.88%), 134.0 um, 82.7%
   * - ``signoff run``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: crossings, electrical, record

The sector's first sign-off run failed record only, because runs/signoff.csv
held the figures of the build before the mends (power 27.2 against
25.0 mW from the extended bench's activity, setup +0.895 against
+0.341 ns). ``signoff run signoff/jtf_sector.toml --only power,slack
--record`` renewed them (f1467c6), and the full run then passed.

The top's own checks all pass: scan shift (40 chains, 500 shift cycles),
March C- from the TAP, four-state reset, TopMetal2 spacing, the stricter
antenna deck, flat timing in every mode and corner (setup +0.465 ns, hold
+0.082 ns slow) and the layout targets, with every bad case failing.

The top's sign-off misses
-------------------------

::

  fail synchroniser/u_control.u_ahb_slave.link_req: ... stage 1 of 2
    (u_control.u_ahb_slave.u_sync_threshold.stage1[0]) must feed one
    flip-flop of its own clock and nothing else, and feeds scan_out[38]
  fail synchroniser/u_sector*.bist_fail: ... stage 1 of 2
    (u_control.u_tap.u_sync_fail.stage1[11]) ... feeds scan_out[39]
  fail unlisted/func: 4 crossings with no [[crossing]] entry: ... to scan_out[33],
    ... to scan_out[32], ... to scan_out[38] and 1 more
  fail fanout/func/slow_1p08V_125C: 1 pins over; worst wire2103/X 9 (at most 8)
  fail cell_area_um2: 3.6317e+05, recorded as 4.2698e+05
  fail core_area_um2: 9.7163e+06, recorded as 1.043e+07

- Two top chains end on a synchronizer's first stage (the fab_clk chain on
  the threshold synchronizer, the tck chain on the new fail-bit
  synchronizer of the TAP), which the crossings check rejects. The scan
  stitch must keep first stages off chain ends, and the chain-end flops
  into scan_out then need crossing entries. Mending it needs the top's flow
  again (about 1 h 30 min).
- One long-wire repeater (wire2103) drives nine loads against the fanout
  limit of eight in every mode and corner.
- record compares with release 1.0's top at 32 bins; it is renewed with
  ``--record`` once the other misses are mended.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - jtf_sector
     - jtf_top
   * - synthesis to power grid
     - about 30 s
     - 27 s
   * - placement
     - about 1 min 30 s
     - 4 min 12 s
   * - clock tree and spares
     - 59 s
     - 1 min 27 s
   * - global route
     - in the route stage
     - 7 min 55 s
   * - route stage (detailed route, antenna rounds)
     - 29 min 1 s
     - 51 min 39 s
   * - ECO
     - 15 min 55 s
     - 14 min 19 s
   * - finish, GDS, extraction, views
     - about 16 min
     - about 11 min
   * - sum
     - about 65 min
     - 1 h 32 min
   * - ``signoff run``
     - 40 min at -j 3, beside the top's flow
     - 28 min at -j 8

Not run
-------

- ``make signoff`` in one go from an empty build folder.
- The top's record figures were not renewed, and its sign-off not run
  again, because the crossings and fanout misses need a new top run.
