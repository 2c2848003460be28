Top routed to GDS and its first full sign-off
=============================================

This record covers the top's stages after global routing, run for the
first time to their end in build/jtf_top (global route of commit ba7ff42,
the signed-off sector's views), the first full sign-off runs of the routed
top, and the project's own checks on its final netlist. Every stage ran at
the flow's fixed thread counts (eight from detailed routing on).

Route stage (commit 7142b11)
----------------------------

Detailed routing repeated the earlier run of the same inputs exactly
(27,331 violations after the first pass, 0 after iteration 30, 58 minutes;
runs/top-c7.rst). The antenna check then found 123 nets. Each round now
clears the decap beside the gates first (logs/5_2_route.log)::

  antenna round 0: decap cells taken out beside 212 gates: 930
  Total cells: 33  (legaliser moves)
  [INFO GRT-0015] Inserted 169 diodes.
  antenna round 1: decap cells taken out beside 26 gates: 39
  Total cells: 7
  [INFO GRT-0015] Inserted 16 diodes.

The router's counts in the two rounds::

  round 0  6,906  1,409  1,188  389  58  29  24  18  16  16  14  14  4  4  2  2  1 ... 1  0
  round 1  1,030    144    108   59  44  13   3   3   0

Round 0 held at 1 violation through ten stubborn-tiles passes before 0; in
round 1 one guides-tiles pass took 28 minutes on a single thread. The stage
ended with 0 router violations and 3 nets still over the antenna ratio
(reports/5_2_route.txt), 2 h 27 min after it started. With 8,714
violations after its first diodes and legaliser moves of routed cells, the
round of the earlier run had not come back to 0 (runs/top-c7.rst).

Extraction and the clock nets' names
------------------------------------

The first extraction of the filled database read hold misses of -0.114 ns
(slow) and -0.058 ns (fast), and OpenSTA warned 1,001 times (STA-1652)
that pins such as clk_split_0:10 were not found. The clock tree stage names
each buffer and the net that it drives alike (43 of them: clk_delay_*,
clk_split_*, clk_tap_*, clk_trunk_*, clk_u_sector*), so in the SPEF's name
map a node of such a net reads as a pin of the buffer and its parasitics
are dropped. With the nets renamed (fill stage, commit c76fa59) the same
database reads::

  slow: worst setup slack -0.841 ns, total -3.935 ns; worst hold slack 0.181 ns
  fast: worst setup slack 2.430 ns; worst hold slack 0.120 ns

The setup misses (25 endpoints) are all in the cluster finder's lane
select, from the E14 one-hot register here_q through a fan-out chain of
three sg13g2_buf_2 (1.5 ns) and an AND-OR tree of weak cells with slews up
to 0.96 ns into span_q and half_rank_q at E15. The global route had read
+0.059 ns on the same paths.

ECO (commits 86e5839 to ecc6152)
--------------------------------

The ECO stage was run here on a routed top for the first time, and each of
its first three runs stopped or stalled:

- repair_timing stopped with RSZ-0074 (a tree from global routes that
  reached 1 of 6 pins) when it tried to remove a buffer: the stage now
  repairs without buffer removal, as the sector's ECO does;
- the repairs resized 18 cells, but the script locked them with every
  other cell, so the legaliser left 11 of them overlapping a neighbour, the
  router held at 5 shorts on their pins through stubborn-tiles passes of
  four minutes each, and the antenna round's placement check failed
  (DPL-0033). Only unchanged cells are locked now;
- the router's passes in the stage end after iteration 10.

The run that wrote the final database (reports/6_eco.txt)::

  before the ECO; slow setup -0.841 (-3.935) hold 0.181 (0.000); fast setup 2.430 (0.000) hold 0.120 (0.000)
  fill cells removed 31595, cells new or changed 18, decap cells cleared beside them 59
  nets routed again 35
  antenna round 0: fill cells removed 31661, decap cells taken out beside 9 gates: 16
  antenna round 1 .. 3: decap cells taken out beside 1 gates
  router violations 5
  antenna rounds 4, violations 1

and its extraction (reports/6_final_timing.txt)::

  slow: worst setup slack -0.344 ns, total -0.455 ns; worst hold slack 0.182 ns, total 0.000 ns
  fast: worst setup slack 2.345 ns, total 0.000 ns; worst hold slack 0.119 ns, total 0.000 ns

The 5 router violations are shorts on Metal3 at x 1,269.0 to 1,269.7 um,
y 86.8 um in the south strip; they came from the capped passes of the
antenna rounds (1, 2, 3, 4 and 5 after rounds 0 to 3). The net left over
the antenna ratio (net3580, a map-bus repeater's input) got a diode in
every round without effect. The GDS stage merged the four sector GDS and
the kit's fill (figure gds sector_instances 4, cells_merged 39).

Sign-off of the routed top before the ECO (build jtf_top_pre)
-------------------------------------------------------------

To have a full sign-off run while the ECO ran, the fill stage's database
(router 0, 3 antenna nets) was copied as 6_final.odb into build/jtf_top_pre
with its DEF, netlist and GDS written by the same commands as the flow's,
and `signoff run signoff/jtf_top.toml -D top_build=build/jtf_top_pre -j 6`
ran in full at commit dc4e059 (51 minutes):

  SIGNOFF FAIL jtf_top (not signed off): 18 passed; failed: equiv, rtl,
  structure, crossings, routing, antenna, ir, drc, sdc, levels, record;
  open: slack, electrical

Of these, structure, crossings, equiv, rtl and sdc failed on the sign-off
configuration, which had never met a routed top: 15 read-as-zero bits of
ahb_hrdata and the unread ahb_htrans[0], the clock-domain crossings, scan
as inserted at layout and the scan ports' budget are now listed (commits
325e211, 5aef359, 654853c), and `--only` runs of those checks on the same
build pass (structure 7 of 7, equiv 6 of 6, crossings 11 of 11, rtl 6 of 6,
sdc 31 of 31). routing and levels failed only on stale rows of the pending
list (nothing failed under them), and record for want of the top's rows in
runs/signoff.csv. The misses of the design:

- slack: setup -1.528 ns at the slow corner on the lane select (74 of 6,728
  endpoints); hold in shift mode -2.173 ns (slow), -1.358 ns (typ),
  -0.939 ns (fast) from scan_in ports to the first flops of the core_clk
  chains. The constraints time every scan port against tck's registers,
  and those flops sit 3.1 ns down the core_clk tree;
- electrical: scan_in[34], scan_in[39], scan_out[38] and scan_out[39] meet
  a scan flop with no port buffer;
- antenna: the 3 nets above (ratios 201.4 to 534.1 on Metal2);
- ir: VDD drop 1.554% (at most 1.3%), 18.6 mV at (1,843, 1,761) um, beside
  the vertical channel, with the supply at the five TopMetal2 taps;
- drc: every rule but the density rules passes. The merged GDS (the four
  sector GDS with their own fill, the top and the kit's fill in the top's
  strips) is under the global minimum of 35% on Metal1 to Metal5::

    Metal1     Density % = 34.79%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 25.10%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 29.20%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 28.27%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 29.19%  [Min = 35.00%,  Max = 60.00%]

  and 30, 12 and 24 windows of 800 um are under 25% coverage on Metal2,
  Metal3 and Metal4 (M2Fil.h to M4Fil.h). The check notes that jtf_sector
  is a black box for the other rules; for density it reads the sectors'
  shapes: the kit's density deck, run by hand on build/jtf_top_pre's merged
  GDS with four threads (18 minutes), gives the same figures and the same
  66 windows. The fill needs to reach these layers' minimum, in the
  sectors too, whose own sign-off does not run the density rules.

LVS passes (10 of 10, the sectors as black boxes passed in their own run),
as do bench, gatesim, mutants, coverage, grid, power (170.2 mW, each sector
at 32.03 mW of its own run), clocks, placement, parasitics and corners.

Own checks on the final top
---------------------------

On build/jtf_top/6_final.v with the four final sector netlists:

- `make check-scan-shift-top`: SCAN PASS 40 chains, 564 shift cycles;
- `make check-reset-x-top`: RESET PASS no control output unknown after
  reset, 200 core cycles checked;
- `make check-bist-gate`: BIST PASS March C- done, 5120 operations, no
  fail bit.

Flat timing (`make check-flat-timing` with the sign-off run of
build/jtf_top_pre and the sector's) fails in func and shift at the slow
corner: setup -1.528 ns as above, shift hold -2.173 ns, and the skew
between the top's port registers (2.641 to 3.236 ns, 579 registers) and
each sector's registers (2.69 to 2.91 ns) is 0.466 to 0.545 ns against
0.300; at the fast corner the skew is 0.100 to 0.132 ns and only the shift
hold misses (-0.939 ns).

Sign-off of the final top (build jtf_top)
-----------------------------------------

`signoff run signoff/jtf_top.toml -j 8 --record` on the final database and
merged GDS, at commit c45692c (the sign-off configuration of 654853c), in
41 minutes::

  SIGNOFF FAIL jtf_top (not signed off): 23 passed; failed: lvs; open: routing,
  antenna, ir, drc, slack, electrical; not applicable: frozen, rebuilt, faults, record

The pending list of that commit still called the density rows a limit of
the check; the kit's density deck showed them to be misses of the GDS, and
the list now says so. The misses:

- slack: setup -0.999 ns at the slow corner on the same lane select (57
  endpoints, -11.64 ns in all), in func and bist; shift-mode hold as
  before the ECO (-2.173 ns slow, -1.358 ns typ, -0.939 ns fast);
- routing and lvs: one short on Metal3 between VSS and net _04491_ (driven
  by _21669_/Y) at (1,269.6, 86.9) um, where the ECO's capped router passes
  left their 5 markers; LVS, 10 of 10 before the ECO, fails on that short;
- ir: VDD 1.554% as before; electrical: the four scan ports without a
  port buffer; antenna: 1 net;
- drc: the same density figures as before the ECO, every other rule
  passing;
- structure, crossings, equiv, rtl and sdc pass with the listed entries,
  as do bench, coverage, mutants, gatesim, clocks, grid, power (170.2 mW),
  placement and the levels check. The figures are in runs/signoff.csv.

Antenna probe with a stricter deck
----------------------------------

By `signoff help closing`, the kit's antenna deck passes most nets whose
gates a driver joins only through a higher metal. A stricter copy, made at
run time by the sed line given there (nothing of the deck is kept in the
repository), ran by hand on build/jtf_sector/6_final.gds in
10 minutes and reported no item. It was not run on the merged top GDS.
