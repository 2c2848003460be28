Run times of the flow stages
============================

The flow builds the sector (jtf_sector) at six threads and the top
(jtf_top) at four threads up to its global route and twelve from the
detailed route on, with synthesis in OpenROAD-flow-scripts and GDS in
KLayout as one process. This record gives the wall time of each stage in
the builds that are on disk, breaks the route stages into their parts,
names what costs the time, and says how far `make signoff` resumes after
a stop. No stage was run for it. The figures were read from the build
folders and the makefiles of commit ce5899d.

The builds are jtf_sector (rebuilt from synthesis at commit df61314, GDS
made again at 48bbdd4), jtf_top (built from its tree stage with commits
48bbdd4 to 96552d8), jtf_top_r1 (the top rebuilt from synthesis with
commits 6f12390 to 9106d6c, kept as a copy) and jtf_top_cv (the top on
views of the sector after its tree, stopped in its detailed route).

Sources of the figures
----------------------

The top's logs carry no time marks, so a stage's wall time is taken from
its stamp, which make rewrites just before the stage runs when the inputs
changed, to the time of its output. Inside a stage, the router's DRT-0267
lines give the elapsed and CPU time of pin access, track assignment and
each iteration, and GRT-0303 gives each global route. Report files written
during a stage date its parts: the router's DRC report every fifth
iteration, and the antenna report at the start of each antenna round. The
sector's route stages print their own run time ("route took 5092 s",
``reports/*_runtime.txt``) and a time mark at each step ("step antenna round 0
at 06:40:06"). Thread counts are those of the makefiles (TOP_THREADS 4 and
TOP_ROUTE_THREADS 12 in flow/jtf_top/top.mk, NUM_CORES 6 in
flow/common/platform.mk). The top's logs confirm them ("Using 12
thread(s)"). The sector's logs do not print them, and its router ran at
5.9 CPU seconds a second in its first iteration.

Stage times
-----------

.. list-table:: The top (wall time, threads, source)
   :header-rows: 1

   * - stage
     - threads
     - jtf_top
     - jtf_top_r1
     - source
   * - synthesis
     - 4
     - 21 s
     - 25 s
     - stamp to 1_synth.v (Yosys 15.9 s and 18.2 s by its own log)
   * - floorplan, macros, pins, scan, power grid
     - 4
     - 5 s
     - 5 s
     - stamps and databases
   * - global placement
     - 4
     - 4 min 35 s
     - 4 min 59 s
     - stamp to 3_1_gpl.odb
   * - detailed placement and chains
     - 4
     - 36 s
     - 37 s
     - stamp to 3_2_place.odb
   * - clock tree
     - 4
     - 2 min 23 s
     - 4 min 43 s
     - stamp to 4_1_cts.odb (see below)
   * - spares
     - 4
     - 8 s
     - 6 s
     - stamp to 4_2_spares.odb
   * - global route and repair
     - 4
     - 18 min 28 s
     - 12 min 31 s
     - end of the second tree run in jtf_top (see below), stamp in jtf_top_r1, to 5_1_groute.odb
   * - detailed route and antenna rounds
     - 12
     - 2 h 49 min 31 s
     - 1 h 58 min 15 s
     - stamp to 5_2_route.odb
   * - fill
     - 12
     - 10 s
     - 8 s
     - stamp to 6_1_fill.odb
   * - extraction of the filled database
     - 12
     - 20 s
     - 17 s
     - stamp to 6_1_fill.spef
   * - ECO
     - 12
     - about 36 min
     - 23 min 33 s
     - jtf_top from its reports (03:03 to 03:39), since its log was overwritten, and jtf_top_r1 from stamp to 6_final.odb
   * - final extraction
     - 12
     - 19 s
     - 19 s
     - stamp to 6_final.spef
   * - merged GDS with fill
     - 1 (KLayout)
     - 15 min 23 s
     - 11 min 58 s
     - stamp to 6_final.gds
   * - views, three sessions
     - 4
     - 51 s
     - 37 s
     - stamp to the last log
   * - sum of the stages
     -
     - about 4 h 9 min
     - 2 h 58 min 33 s
     -

In jtf_top the tree stage ran twice. A first run ended by 23:44:11, when
the spares stage started on its database. One of its inputs then changed
content, and it ran again from 23:52:15 to 23:54:38 and wrote the same
database byte for byte (the hash in the spares stage's stamp is that of
the present 4_1_cts.odb). The global route stage's stamp dates from
23:51:42, before that second tree run, and its log is that of a session
whose first global route ended at 23:55:30 after 44 s of routing: two make
invocations worked in the folder at once. The global route's time is
therefore counted from 23:54:38.

.. list-table:: The sector in build jtf_sector, six threads
   :header-rows: 1

   * - stage
     - wall time
     - source
   * - synthesis
     - 29 s
     - stamp to 1_synth.v (Yosys 20.4 s by its own log)
   * - floorplan, macros, pins, scan, power grid
     - 11 s
     - stamps and databases
   * - placement
     - 1 min 48 s
     - stamp to 3_place.odb
   * - clock tree
     - 65 s
     - "cts took 65 s"
   * - global route, detailed route and antenna round
     - 1 h 24 min 52 s
     - "route took 5092 s"
   * - ECO
     - 39 min 6 s
     - "eco took 2346 s"
   * - antenna stage
     - 7 min 41 s
     - "antenna took 461 s"
   * - finish
     - 1 min 33 s
     - "finish took 93 s"
   * - views, three sessions
     - 64 s
     - stamp to the last log
   * - merged GDS with fill (commit 48bbdd4)
     - 12 min 25 s
     - "gds took 745 s"
   * - sum of the stages
     - 2 h 30 min 14 s
     -

Sign-off and the own checks follow the flow in `make signoff`. The
sector's full sign-off at 48bbdd4 (-j 3) ran from 00:05 to 00:49 by its
folder's times, and the top's at 96552d8 (-j 10) took about 53 minutes by
its record, its drc check alone 2,803 s. The own checks print their times:
the BIST check simulates for 309 s and its stuck-at case for 302 s, the
top's scan shift for 101 s, the top's reset check for 25 s, each flat
timing session takes about 75 s (six of them) and each layout targets
session 13 to 15 s (twelve). With the flow times above, a `make signoff`
from a clean checkout runs eight to nine hours, once it builds the
sector's views (first hazard below).

From commit 0490db1, `make signoff` brings the flow up to date first and
then runs the two sign-off runs (sector, then top) side by side with the
own checks that read only final files (the strict antenna deck, the
gate-level simulations, the floorplan and TopMetal2 checks) and with every
bad-input case that reads no sign-off run. Flat timing, the layout targets
and the flat timing cases follow, since they read the sign-off netlists and
SPEF. By the times above, the part after the flow falls from about 2 h 20
min in series to the two sign-off runs plus about 15 minutes. The change
was tried on cheap targets only (a passing pair, and a missing GDS that
fails both steps while the other target still runs); its first full use is
the closing run.

The top's route stage
---------------------

The stage inserts decap in every free site, routes, and then runs at most
two antenna rounds, each of which clears decap beside the failing gates,
adds diodes and runs the detailed router again. In jtf_top it began at
00:13:07 and wrote its database at 03:02:38. The first antenna report
dates the end of the first route (01:35:12), the second that of round 0
(02:46:46) and the third that of round 1 (03:02:35).

.. list-table:: Route stage of jtf_top (logs/5_2_route.log, CPU summed over threads)
   :header-rows: 1

   * - part
     - wall time
     - CPU / wall
     - violations
   * - load, grid analysis, 84,627 decap cells
     - about 48 s
     -
     -
   * - first route: pin access, track assignment
     - 1 min 13 s, 24 s
     - 10.5, 1.6
     -
   * - first route: iterations 0 to 2
     - 31 min 6 s
     - 8.6 to 9.2
     - 27,208, 14,691, 14,329
   * - first route: iterations 3 to 10
     - 30 min 46 s
     - 2.3 to 7.9
     - 1,736 down to 73
   * - first route: iterations 11 to 26 (mostly guides tiles)
     - 8 min 42 s
     - 1.3 to 4.2
     - 57 down to 19
   * - first route: iterations 27 to 32 (stubborn tiles)
     - 8 min 47 s
     - 1.0 to 10.4
     - 2, then 0 at 32
   * - antenna check finds 92 nets, and round 0 clears 687 decap cells beside 174 gates, adds 146 diodes, moves 32 cells
     - about 48 s
     -
     -
   * - round 0: pin access, track assignment
     - 1 min 10 s, 24 s
     - 11.1, 1.5
     -
   * - round 0: iterations 0 to 5
     - 16 min 46 s
     - 1.3 to 10.7
     - 6,597 down to 72
   * - round 0: iterations 6 and 7 (guides tiles)
     - 42 min 28 s
     - 1.0
     - 41, 41
   * - round 0: iterations 8 to 16
     - 9 min 47 s
     - 1.0 to 10.8
     - 2, 1, then 0 at 16
   * - antenna check finds 6 nets, and round 1 clears 46 decap cells beside 18 gates, adds 10 diodes
     - about 18 s
     -
     -
   * - round 1: pin access, track assignment, iterations 0 to 5
     - 15 min 31 s
     - 1.0 to 11.2
     - 753, 76, 49, 5, 5, 0
   * - final antenna check (1 net left), write
     - 3 s
     -
     -

.. list-table:: The same parts in the three top builds
   :header-rows: 1

   * - part
     - jtf_top
     - jtf_top_r1
     - first build, ba7ff42 (its record)
   * - threads
     - 12
     - 12
     - 8
   * - first route, to 0 violations
     - 1 h 22 min (iteration 0: 27,208)
     - 1 h 5 min (26,674)
     - 58 min of detailed route (27,331)
   * - antenna round 0
     - 1 h 12 min (92 nets, 146 diodes)
     - 43 min (98 nets, 132 diodes), of which 22 min 43 s in three guides-tiles iterations at 1.3 to 1.9 CPU / wall
     - 169 diodes
   * - antenna round 1
     - 16 min (6 nets, 10 diodes)
     - 9 min (9 nets, 20 diodes)
     - 16 diodes
   * - route stage
     - 2 h 50 min
     - 1 h 58 min
     - 2 h 27 min
   * - nets left over the antenna ratio
     - 1
     - 1
     - 3

What costs the time:

- The first route takes half the stage. Iterations 0 to 10 (62 minutes)
  bring 27,208 violations down to 73. In iteration 0, 16,474 are shorts,
  8,702 of them on Metal2 and 5,758 on Metal3, as the cluster strip's
  wire-bound logic and the map buses meet the via stacks of the 10 um
  TopMetal1 straps (record Top with the offsets in their own stage,
  section Detailed routing of build/jtf_top). The router ran at 8.6 to 9.2
  CPU seconds a second in its first three iterations, against 10.7 in
  jtf_top_r1. The sector's sign-off (00:05 to 00:49) and a GDS trial in
  build jtf_top_gdstest (00:05 to 00:19) ran on the same machine then. The
  16 minutes between the two builds' first routes are therefore not
  attributed to the tree and placement changes alone.
- The antenna rounds take 1 h 27 min of the 2 h 50 min here and 53 minutes
  in jtf_top_r1. A round is a full detailed route of the die whatever the
  number of diodes: pin access runs again (70 to 75 s), all 213,413 guides
  are read, and iteration 0 works over every tile (46 and 39 minutes of
  CPU in rounds 0 and 1). Of round 0's 92 nets, 25 are ahb_hwdata and 3
  seg_phi inputs into their input buffers, 53 are repeater nets and the
  rest map-bus, lane and one clock net. Most break the rule first on Metal3
  (64 nets), the others on Metal4 (22) and Metal2 (6).
- Guides-tiles iterations on one thread. Iterations 6 and 7 of round 0
  held 42 minutes at one CPU second a second: their progress lines stand
  still for about 13 minutes three times while 72 and then 41 violations
  remain. The same happened in jtf_top_r1's round 0 (22 min 43 s) and in
  the sector's antenna round (38 min 22 s, below). Their cause was not read
  from the logs. In jtf_top_r1 the violations left at that point (its DRC
  report after iteration 5 of round 0) are 35, 26 of them shorts, in the
  cluster strip at x 1,065 to 1,988 um and y 117 to 287 um, between
  map-bus, repeater and lane window nets and to VDD and VSS.

Cuts that could be made, none of them tried:

- Stop the route stage after one antenna round and leave what remains to
  the ECO. The ECO runs its own antenna round in every build (one in
  jtf_top, one for 2 nets in jtf_top_r1), because the route stage already
  leaves a net over the ratio after its second round, and that round is a
  full router pass either way. This saves the route stage's round 1, 16
  minutes here and 9 in jtf_top_r1, at the price of more nets in the
  ECO's round.
- Repair with a ratio margin after routing, as the sector's antenna stage
  does at 30%. There one round mended both nets that the ECO's three
  rounds without a margin had moved from one collar input to the next
  (record Sector clock tree, routing and post-route ECO, section Antenna
  stage, finish and sign-off). A margin in round 0 is the way to avoid
  round 1 without handing its nets to the ECO.
- Not a time cut: diodes before detailed routing. The port nets fail in
  both builds (28 here, 30 ahb_hwdata and seg_phi nets in jtf_top_r1) and
  could get their diode in the global route stage,
  where the sector pins' diodes go in, and repair_antennas on the global
  routes would take many repeater nets. The sector does that (60 nets, 75
  diodes in 22 s) and still needed a round after routing for 35 nets,
  which took 50 minutes, so it would cut diodes placed into a routed
  design rather than the round.
- Not cut: the first route, whose time is the routing of the cluster
  strip, and the guides-tiles iterations, which no router setting tried so
  far shortens without leaving violations (capped passes left 5 shorts in
  the first ECO, record Top routed to GDS and its first full sign-off).
  More threads shorten only iterations 0 to 3: the first route took 58
  minutes at eight threads (ba7ff42) and 63 at twelve (jtf_top_r1, with a
  CI run beside it for half an hour).

The top's global route stage
----------------------------

.. list-table:: Global route stage (logs/5_1_groute.log, four threads)
   :header-rows: 1

   * - part
     - jtf_top
     - jtf_top_r1
   * - load and first global route (11 and 12 of 30 congestion iterations)
     - 52 s, of which routing 44 s
     - 55 s, of which routing 49 s
   * - repair of slew (700 and 709 violations, 431 and 442 buffers), setup, hold, two legalizations, 1,856 and 1,851 sector diodes, second global route (32 s and 25 s), incremental repair
     - about 17 min 30 s (23:55:30 to 00:13:00)
     - 11 min 31 s (19:13:53 to 19:25:24)
   * - setup repair passes, first and incremental
     - 374 over 121 endpoints, 58 over 13
     - 161 over 75 endpoints, 12 over 4
   * - estimates, reports, write
     - 6 s
     - 5 s

The repairs take the stage. The 0.3 ns setup margin on routed lengths
(commit aa9ef10) more than doubled the repair passes, and the span is six
minutes longer than in jtf_top_r1, little beside the route stage, so no
cut is proposed. The log has
no time marks inside the repair, so slew, setup and hold repair are not
timed apart.

The layer adjustments do not cost time, but they make the global route
read more room than there is. Every global route prints GRT-0114 144
times ("Underflow in reduce: cap, reducedCap: 0, 65529", with 65,527 to
65,533), and its resource table then gives the vertical layers six times
their tracks::

  Metal2     Vertical       627988       3823725          -508.89%
  Metal4     Vertical       628410       3822611          -508.30%

so the final congestion report shows Metal2 at 3.33% and Metal4 at 2.08%
of their resources. The congestion report files of the same stage list
gcells at capacity 0 with wires through them, all in one column at x
1,663.2 to 1,670.4 um, y 50 to 288 um, which is the west border column of
the routing region over the south strip, 10 um east of u_sector2's west
edge. The log's overflow total reads 0 at the same time.

.. list-table:: Capacity-0 gcells in the congestion report files
   :header-rows: 1

   * - report
     - jtf_top
     - jtf_top_r1
   * - first global route (5_1_congestion_first.rpt)
     - 24 gcells, 150 tracks of use
     - 32 gcells, 165 tracks
   * - final global route (5_1_congestion.rpt)
     - 14 gcells, 20 tracks
     - 6 gcells, 7 tracks

The sector's route stage
------------------------

.. list-table:: Route stage of jtf_sector (logs/5_route.log, six threads)
   :header-rows: 1

   * - part
     - wall time
     - violations
   * - load
     - 5 s
     -
   * - global route (40 s), repair, second global route (23 s), incremental repair
     - 1 min 45 s
     - overflow 0 and 0
   * - antenna repair on the global routes, margin 30%
     - 22 s
     - 60 nets, 75 diodes
   * - 41,957 decap cells
     - 27 s
     -
   * - detailed route: pin access 1 min 38 s, track assignment 15 s, iterations 0 to 3 24 min 16 s, 4 to 7 40 s, 8 (stubborn tiles) 4 min 37 s
     - 31 min 40 s
     - 11,721, 3,843, 3,723, 59, then 16 to 9, then 0
   * - antenna round 0: 35 nets, 923 decap cells cleared, 71 diodes, then pin access 1 min 43 s, track assignment 13 s, iterations 0 to 2 7 min 44 s
     - 10 min 54 s
     - 1,503, 113, 75
   * - antenna round 0: iteration 3 (guides tiles), 41 min 38 s of CPU
     - 38 min 22 s
     - 1
   * - antenna round 0: iteration 4, then checks and write
     - 1 min 13 s
     - 0

In the ECO stage (39 minutes) the router pass for the repaired nets took
9 min 41 s, and three antenna rounds of 9 min 56 s, 8 min 56 s and 8 min
43 s found 4, 1 and 1 nets before them and left 2. The antenna stage then
cleared both in one round with a 30% margin in 7 min 41 s. Using the
antenna stage's margin in the ECO's rounds, or ending the ECO after one
round since the antenna stage follows it in every build, would save about
18 minutes. The route stage's 38-minute iteration is the same one-thread
behaviour as the top's, and no cut is proposed for it.

Resumption of make signoff
--------------------------

A stopped `make signoff` resumes the flow at the stage that was stopped.
Every stage stamp holds the hashes of the stage's inputs and is rewritten
only when they differ, and the stage's output is judged against the
stamp's time. Most OpenROAD stages write their database after their
reports, as the last step, and the top's extraction writes its target last
by renaming it into place (the exceptions are in the table below). A
stopped stage leaves a new stamp and an old or missing output, so it runs
again, alone, from its own input, and the stages before it keep their
outputs. Results repeat byte for byte at the fixed thread counts (the tree
stage's two runs above, and synthesis to placement in jtf_top), so a stage
run again on unchanged inputs leaves the stamps after it unchanged, and the
stages after it are not run again. Stamps are written before the stage on
purpose and mark no completion. Synthesis never resumes
inside OpenROAD-flow-scripts: each run starts with clean_synth and copies
1_2_yosys.v only after the flow ends, so a stopped synthesis repeats in
full (21 to 29 s), and SYNTH_REPEATABLE_BUILD gives the same netlist.

The sign-off runs do not resume. signoff-sector and signoff-top are phony
and run in full on every `make signoff` (44 and about 53 minutes in their
last runs), and each run empties build/signoff/NAME first. A stop inside
one leaves that folder partial. check-flat-timing reads the sign-off
netlists and SPEF from it and fails on a missing one, as it must, so this
costs a rerun rather than a false pass. check-layout-targets falls back to
the flow's own SPEF and names it.

The following hazards were found by reading the makefiles and the flow
scripts, and by `make -n signoff` on an export of commit ce5899d with an
empty build folder.

.. list-table::
   :header-rows: 1

   * - hazard
     - effect
     - proposed fix
   * - The sector's views are hashed by the top's stamps but are no
       prerequisite of any top stage, and `make signoff` never runs
       sector-abstract (no abstract.tcl session in the dry run).
     - From a clean checkout the top's synthesis stamp fails on the missing
       jtf_sector.lef. After a sector rebuild the top goes on with the old
       views, and signoff-top, which runs even when signoff-sector failed,
       rebuilds the top for hours before its GDS stage needs the sector.
     - Make $(TOP_SECTOR) a prerequisite of the top's stamps, and build the
       LEF and three Liberty files as one grouped target (`&:`, GNU make
       4.4.1 here). SECTOR_ABSTRACT_SOURCE must then stop depending on
       what exists when make starts, or a clean `make top-final` takes the
       placement's views.
   * - 6_final.def and 6_final.v of both levels are written after
       6_final.odb and their rule is `test -f`. The sector's finish also
       extracts and reports after writing its database.
     - A stop between the writes leaves the previous run's DEF and netlist,
       which the rule accepts. The GDS stamp then hashes a stale DEF.
     - One grouped target for the database, DEF and netlist, with the
       database written last.
   * - The views' target is the LEF, written in the first (slow) session,
       and the typ and fast Liberty follow in later sessions, at both
       levels.
     - A stop after the first session leaves a new LEF beside older
       Liberty files, and the top's stamps hash them as they are.
     - Write the LEF in the last session, or make the target the last file
       written.
   * - write_db, write_def and KLayout's write go straight to the target.
     - make deletes a target that it was remaking on SIGINT or SIGTERM, and
       .DELETE_ON_ERROR deletes it when the recipe fails. A SIGKILL of make
       or a machine stop during the write leaves a truncated file newer
       than its stamp, which counts as done.
     - Write to NAME.new and rename it as the last step, as the top's
       extraction does.
   * - No lock on a build folder.
     - Two invocations ran the same stages at once in jtf_top (above), and
       a second invocation overwrote the ECO's log and report (record Top
       rebuilt from its tree stage, section ECO).
     - flock on a lock file in the build folder around each stage, so that
       a second make waits or stops.
   * - Each start truncates the stage's log, and numbered reports of older
       runs stay (6_eco_antenna_drc_1.rpt to _3.rpt of 26 December in
       jtf_top). A stopped GDS session left its scratch folders
       fill_jtojcdtj and metal_fill_bqkpkyv9 (03:46).
     - The stopped run's log is lost, and old reports can be read as new.
     - Keep the previous log as NAME.prev.log, and clear a stage's
       numbered reports and scratch folders when it starts.
   * - A database made outside its stage can be accepted by hand. The
       ECO's stamp in jtf_top was taken over after a renaming session of
       its own (record Top rebuilt from its tree stage).
     - make counts that database as the committed ECO's output, which has
       not run end to end.
     - Let the stage make its own output again before a build is recorded.
   * - Thread counts and tool versions are in no stamp.
     - Results repeat only at the fixed thread counts, yet changing
       TOP_ROUTE_THREADS reruns nothing.
     - Put the thread count in the stamp's text beside the stage name.

The top's stages print no time marks, so this record rests on file times
for them. The sector's route.mk prints each stage's run time and its
scripts mark each step. The same lines in top.mk and in the top's route
and global route scripts would time their parts directly.

The following were not read or not found:

- the logs of the first build (ba7ff42), whose figures come from its
  record;
- the jtf_top ECO's own log, overwritten as above;
- the split of the global route's repair between slew, setup and hold;
- the cause inside the router of the one-thread guides-tiles iterations.

The closing run
---------------

`make signoff` was started at commit 8f65e27 in a clean checkout with an
empty build folder, with the resumption fixes of commit 751e7ae (each stage
marked running until its outputs are written, thread counts in the stamps,
one make a build folder). The machine ran the top's trial build at 12
threads beside it. File times of the stamps and logs give:

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time
   * - sector synthesis
     - 6
     - 34 s
   * - sector floorplan to power grid
     - 6
     - 12 s
   * - sector placement
     - 6
     - 2 min 15 s
   * - sector clock tree
     - 6
     - 1 min 24 s
   * - sector route stage
     - 6
     - 1 h 27 min
   * - sector ECO
     - 6
     - 36 min 46 s
   * - sector antenna stage
     - 6
     - 9 min 8 s
   * - sector finish and GDS
     - 6, then 1
     - 15 min 8 s
   * - sector sign-off (`signoff run`, -j 8)
     - 8
     - about 20 min
   * - sector views
     - 6
     - 1 min 13 s
   * - top synthesis to detailed placement
     - 4
     - 6 min 30 s
   * - top clock tree and spares
     - 4
     - 2 min 20 s
   * - top global route stage
     - 4
     - 8 min

The sector's database, netlist and views came out byte for byte those of
build jtf_sector, and its sign-off ended in SIGNOFF PASS (29 checks). The
top's global route repeated the trial build's figures exactly (setup
+0.208 ns, hold +0.201 ns slow and +0.102 ns fast, 1,920 sector diodes).
The run was stopped two minutes into the top's route stage, whose mark
(stamps/route.running) makes the next `make signoff` run that stage again
from the saved global route.

The next session brought the checkout to commit 8c507b4, which changes no
input of either level's flow, and ran `make build/jtf_top/6_final.gds`
there with nothing else on the machine. make found the route stage's mark,
ran that stage again from the saved global route and went on to the GDS,
reusing every sector stage and every earlier top stage:

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time
   * - top route stage: decap and the first detailed route (0 violations after 42 passes)
     - 12
     - 2 h 19 min (11:28 to 13:47)
   * - top route stage: antenna round 0 (117 gates, diodes, detailed route again)
     - 12
     - 2 h 08 min (13:47 to 15:55)
   * - top route stage: antenna round 1 (13 gates)
     - 12
     - 15 min (15:55 to 16:10)
   * - top fill and extraction
     - 4
     - 31 s
   * - top ECO (17 cells, 19 nets, one antenna round)
     - 12
     - 14 min 28 s
   * - top GDS with the kit's fill
     - 1
     - 8 min 39 s

The route stage took 4 h 42 min, against 2 h 50 min in build jtf_top. Its
time went to passes that ran on one thread: the antenna round 0's fifth
and sixth passes took about 45 and 25 minutes at one CPU while 80 markers
fell to 77. The router's marker report after round 0's fifth pass, read
while the stage ran (round 1 later wrote over it), held Metal2 and Metal3
shorts and spacing markers, most of them within (1,599 to 1,617, 276 to
296) um and the rest along the south strip. Around that spot, from 1,560
to 1,660 um in x and 240 to 300 um in y, buffers and diodes fill 31 to
114% of the area of the 20 um windows that hold cells, and 95% or more in
four of them (cells counted by their lower-left corner, so a window can
pass 100%), by a count over this run's 5_1_groute.odb; the
spot is where the south strip meets the channel between the two south
sectors. Where build jtf_top's
one-thread passes stood was not read. Both antenna rounds of the stage ran, so the 30%
margin (45f0074) did not close the rule in one round here; the stage left
one net over the limit, which the ECO's antenna round cleared.

The ECO's reset step (runs/fill-timing.rst, section The reset chain's
repair) changed eco.tcl, so `make build/jtf_top/6_final.gds` at 2957ff4
ran the ECO stage again from the saved 6_1_fill.odb and then the GDS,
reusing everything else. The first try at 8ff147a had stopped after
2 minutes at a legaliser error. make's stamp did not cover the final
extraction and the views, which `make build/jtf_top/6_final.spef
build/jtf_top/views/jtf_top.lef` then wrote; since dfadc24 `make signoff`
brings them up to date itself.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time
   * - top ECO (25 cells, 31 nets, one antenna round)
     - 12
     - 15 min 0 s (17:34 to 17:49)
   * - top GDS with the kit's fill
     - 1
     - 8 min 0 s
   * - top final extraction and views (three corners, a session each)
     - 4
     - about 1 min 30 s

The sectors' fill band (runs/top-closure.rst, section The sectors' fill
band) changed the sector's gds.py at 6bb0f92, and `make
build/jtf_top/6_final.gds` ran only the two GDS stages again:

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time
   * - sector GDS with the kit's fill
     - 1
     - 12 min 1 s
   * - top GDS with the kit's fill
     - 1
     - about 8 min

`make signoff` at 6bb0f92 then found the flow up to date and ran both
levels' sign-off and the own checks, with the sector's release run and
`make fill-timing` beside its sector part and the top's release run
beside its top part.

The derivative at NBINS 24
--------------------------

The sector of the first full pass at 24 bins (run B of runs/sector-24.rst,
commit 69389da) was built at eight threads, given on the command line
(``NUM_CORES=8``; the default in flow/common/platform.mk is still six).
Times come from the stage stamps, the outputs and ``reports/*_runtime.txt``.

.. list-table:: jtf_sector at NBINS 24, eight threads
   :header-rows: 1

   * - stage
     - wall time
     - release 1.0 at six threads
   * - synthesis
     - about 20 s (run A)
     - 29 s
   * - floorplan, macros, pins, scan, power grid
     - 6 s
     - 11 s
   * - placement
     - 56 s
     - 1 min 48 s
   * - clock tree
     - 42 s
     - 65 s
   * - global route, detailed route and antenna round
     - 30 min 53 s
     - 1 h 24 min 52 s
   * - ECO
     - 12 min 46 s
     - 39 min 6 s
   * - antenna stage
     - 7 s
     - 7 min 41 s
   * - finish
     - 1 min 53 s
     - 1 min 33 s
   * - merged GDS with fill
     - 11 min 54 s
     - 12 min 25 s
   * - views, three sessions
     - 1 min 21 s
     - 64 s
   * - sum
     - about 61 min
     - 2 h 30 min

The sector's full sign-off at -j 6 took 19 min 28 s (``make
signoff-sector-checks NUM_CORES=8 SIGNOFF_SECTOR_CORES=6``, with the
sector's own checks beside it), its drc check 1,164 s of it.

The top has not been built at 24 past its global route, so the top's stage
times, and so the length of a clean `make signoff`, are not known yet. The
plan for the six hours: the sector's flow (about 1 hour), then the top's
flow beside the sector's sign-off and own checks (about 20 minutes at
three to six threads), then the top's sign-off with the checks on both
levels and flat timing. With release 1.0's top times at twelve threads
(jtf_top_r1: 2 h 59 min with a route stage of 1 h 58 min) and its
sign-off of about 53 minutes, the sum is about 5 hours. The top's route
stage is the part that decides it, and its hotspot is what the top's
floorplan at 24 works on (runs/top-24.rst).
