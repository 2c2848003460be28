Function checks over NBINS
==========================

The model, the chip bench and the sector bench take NBINS from the define
JTF_NBINS, as the RTL does (rtl/jtf_defines.svh, 32 unless a build gives
it). signoff's function checks were run at both levels at NBINS 24, 28,
32, 36 and 40, each with a design description of its own and an --out
folder of its own::

  make nbins-designs NBINS=24
  signoff run signoff/jtf_sector.toml -j 4 --only design,bench,coverage,mutants \
    -D design=build/nbins/n24/jtf_sector.json --out build/fn3/sector_24
  signoff run signoff/jtf_top.toml -j 4 --only design,bench,coverage,mutants \
    -D design=build/nbins/n24/design.json --out build/fn3/top_24

make nbins-designs writes the default descriptions (design.json and
designs/jtf_sector.json) with "defines": {"JTF_NBINS": "24"} added. The
default setting ran on the default descriptions, without -D. The runs
below are of commit 3acb5ab (build/fn3), after the group count cases were
added to the chip bench. An earlier set at 17c8f80 (build/fn), without
them, gave the same coverage and mutant figures but for the top's mutants
at 24 (section The prefix survivor).

Results
-------

Mutants were drawn at 24 and 32, and coverage was taken at every setting.
At the sector level both benches count. The chip bench's share, which is
what a release counts, is given in parentheses.

.. list-table:: build/fn3, commit 3acb5ab
   :header-rows: 1

   * - NBINS
     - level
     - verdict
     - lines
     - branches
     - mutants, all
     - mutants, control
     - simulation (s)
   * - 24
     - jtf_sector
     - every check passes
     - 100% (98.5%)
     - 100% (97.7%)
     - 30 of 30 (96.7%)
     - 20 of 20 (85.0%)
     - 9.3
   * - 24
     - jtf_top
     - every check passes
     - 99.3% (572 of 576)
     - 98.9% (261 of 264)
     - 30 of 30
     - 19 of 20
     - 7.0
   * - 28
     - jtf_sector
     - every check passes
     - 100% (98.5%)
     - 100% (97.7%)
     - not run
     - not run
     - 10.5
   * - 28
     - jtf_top
     - every check passes
     - 99.3% (572 of 576)
     - 98.9% (261 of 264)
     - not run
     - not run
     - 11.7
   * - 32
     - jtf_sector
     - every check passes
     - 100% (98.5%)
     - 100% (97.7%)
     - 30 of 30 (93.3%)
     - 20 of 20 (85.0%)
     - 12.9
   * - 32
     - jtf_top
     - every check passes
     - 99.3% (572 of 576)
     - 98.9% (261 of 264)
     - 30 of 30
     - 19 of 20
     - 9.8
   * - 36
     - jtf_sector
     - every check passes
     - 100% (98.5%)
     - 100% (97.7%)
     - not run
     - not run
     - 21.4
   * - 36
     - jtf_top
     - every check passes
     - 99.3% (562 of 566)
     - 98.9% (261 of 264)
     - not run
     - not run
     - 20.9
   * - 40
     - jtf_sector
     - every check passes
     - 100% (98.5%)
     - 100% (97.7%)
     - not run
     - not run
     - 22.6
   * - 40
     - jtf_top
     - every check passes
     - 99.3% (562 of 566)
     - 98.9% (261 of 264)
     - not run
     - not run
     - 26.4

Simulation is signoff's rtl_simulation_s, the twelve chip runs (and at the
sector level the sector bench's two) on a shared machine. Every run
measured 3 cycles a crossing and a latency of 17 cycles. Above 32 the top
has ten fewer lines, as the cluster count takes its plain sum in place of
the carry-save count.

The top's mutants leave one survivor at 24 and at 32, the one that
tb/README.rst argues (u_sector1.u_reset_retime.stage2 stuck at 1). The
sector's draw at 24 leaves four mutants to the sector bench alone (numbers
5, 95, 98 and 99), and at 32 five (the same and number 29); tb/README.rst,
section Coverage and mutants, gives for each why no port of jtf_top can
show it under the rules of use.

The prefix survivor
-------------------

At 17c8f80 the top's draw at 24 differed from that at 32 in one place, and
its mutant 29 survived every run: bit 2 of the count of groups 14 and 15
(class 3, sectors 2 and 3) inverted in the term a[2] & b[4] of the prefix
add for group 15 (rtl/jtf_cluster_finder.sv:27). With five class-3 run
starts in sectors 0 and 1 and none in sectors 2 and 3, the class's total
reads as more than seven, and a place with no cluster becomes a class-3
candidate in group 15::

  candidates 0:k3@52 1:k3@56 2:k3@68 3:k3@72 4:k3@87 7:k3@168,
  expected   0:k3@52 1:k3@56 2:k3@68 3:k3@72 4:k3@87

No crossing of the bench had that split. The tracks run now ends with
group count cases (commit 3acb5ab): crossings whose clusters lie in one
class, over every split of one to eight run starts between the four
sectors, and in two classes, over every split of two to eight starts
between them, with the seventh and eighth start of a sector placed through
the neighbours' halo. The mutant is caught by that run at 24, and every
add of the prefix sees every pair of operands with a sum of eight or less.
The cases add about 240 us of simulated time to the tracks run, 2 to 2.5 s
of wall time at 40.

The chip bench at every setting
-------------------------------

The top's design and bench checks were also run at every NBINS from 24 to
40 but 32, first at f67073d with the bench of 42ac60b (build/nbins/nN/bench_top)
and again at 3acb5ab, with the group count cases (build/nbins/nN/bench_top2).
All twelve runs passed at every setting both times, with 3 cycles a crossing
and 17 cycles of latency in each. At 3acb5ab the twelve runs took 10.4 to
16.6 s of simulation from 24 to 35 and 18.5 to 29.1 s from 36 to 40, with
three settings running side by side.

Faults found
------------

Before the RTL was changed, the chip bench failed every run at 36 and 40
and at 25 and 26, and the sector's flow stopped at its pin stage away from
32. Rows N1 to N3 of the design review give the cases and the fixes
(commits c13f929, f67073d and c3bd929). At 36, crossing 5773 of the
workload run showed four candidates where six were expected, the first
missing one at ring bin 89, sector 2's bin 17, which lies in the ninth unit
of its lower half, the first unit that the count cut off. At 40 the road sweep at base 17 gave no candidate
for eight expected.

The benches had faults of their own at other settings, which were fixed
in the benches and the model:

- Every stimulus placed phi as 16 b + k for bin b, so at other settings
  words fell in other bins than intended, or past phi 511. The model gives
  each bin's first phi, ceil(512 b / NBINS), and its size, and every
  placement counts from them.
- The word probed after a fabric or core reset could not tell the old
  value from the new one at some settings. The bench now takes the first
  pool word whose probe does, which is the same word as before at 32.
- At 24 the eighths of the ring had no bin to spare between them, and
  runs of neighbouring eighths joined. The twelfth bin of an eighth is
  left empty below 26.
- The model's cluster lists held RINGBINS entries, while four classes can
  hold up to two clusters a ring bin between them. No test had reached the
  limit.
- The sector bench held NBINS = 32 and MAPW = 43 as constants.

CI with the checks at 24
------------------------

make ci runs the four function runs side by side (both levels at the
default and at 24, with mutants), then the sector through global route and
early sign-off at both levels. `.ci/run` on a clean clone with an empty
HOME passed at 10051cf in 17 min 4 s, with other runs loading the machine,
and at 60bbcbf in 19 min 49 s on a quiet one, of which the function runs
took about 11 min (the top's mutants 623 s at the default and 596 s at 24,
with 14 threads in use). That is at the aim of 20 minutes. If it grows,
the mutants at 24 are the part to take out of CI.

Not run
-------

- Mutants at 28, 36 and 40, and gate-level simulation at any setting but
  32, for want of a netlist from the flow there.
- At settings that are not multiples of four, only the top's design and
  bench checks ran. Coverage and the sector level ran at 24, 28, 32, 36
  and 40 only.
