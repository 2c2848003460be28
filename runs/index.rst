Runs
====

One row a run that decided something. Slack figures are at the slow corner
(slow_1p08V_125C) with 5% derate and 3% setup uncertainty, from the flow's
own reports unless the row says sign-off. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - sector trial synthesis over NBINS (nbins-trial-synthesis)
     - 9f5e21d
     - synthesis
     - +1.44 unplaced
     - 0
     - n/a
     - n/a
     - n/a
     - 16,081 to 18,106 cells at NBINS 32
   * - sector placement (sector-placement)
     - 9e34d1b
     - global route
     - -0.26
     - -0.26
     - not run
     - 2
     - not run
     - 1,449.6 x 1,447.7 um die, 46.0%
   * - top placement (top-placement)
     - 50c5719
     - global route
     - -0.50
     - -11.1
     - not run
     - 11,355
     - not run
     - 3,249.6 x 3,399.1 um die
   * - top selection in two stages (top-e14)
     - 027ca35
     - placement
     - +0.009
     - 0
     - not run
     - n/a
     - not run
     - 15,910 cells of its own, 2,117 flops
   * - top congestion and route (top-route)
     - d5a7a8c
     - global route; detailed route not finished
     - -0.033 placed, -0.947 at global route
     - -0.033 placed, -25.3 at global route
     - -0.001 at global route
     - 0
     - not run
     - 3,268.8 x 3,394.9 um die, cluster region 49.1%
   * - sector route, ECO and trial sign-off (sector-route)
     - 45a00a3 for the route, 19eff88 for the ECO
     - post-route ECO; finish stops on 2 antenna violations
     - +0.097 after the ECO, extracted
     - 0
     - +0.043 routed, extracted
     - 0
     - 0 (router)
     - 1,449.6 x 1,447.7 um die, 49.42%
   * - sector antenna stage, finish and sign-off (sector-route)
     - bab28e9 for the stages, b82e5fb for the sign-off configuration
     - final database, GDS, views; SIGNOFF PASS
     - +0.511 sign-off (+0.069 flow)
     - 0
     - +0.043 sign-off
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 1,449.12 x 1,447.74 um die, 49.43%
   * - RTL freeze (rtl-freeze)
     - def26c1
     - RTL frozen after the offsets' own stage; die outlines fixed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - sector 2.098 mm2, top 11.094 mm2
   * - top with the signed-off sector's views (top-route)
     - 4534d44
     - detailed route, not converged
     - -0.838 at global route
     - -24.7 at global route
     - -0.047 at global route
     - 0
     - 2,353 after 6 router iterations
     - 3,267.84 x 3,394.86 um die
   * - sector rebuilt from synthesis, full sign-off (top-c7)
     - df61314 for the flow, be14f43 for the sign-off record
     - final database, GDS, views; SIGNOFF PASS
     - +0.511 sign-off (+0.069 flow)
     - 0
     - +0.043 sign-off
     - 0
     - 0 (sign-off DRC and LVS pass)
     - 1,449.12 x 1,447.74 um die, 49.43%
   * - top on views of the sector after its tree (top-c7, build jtf_top_cv)
     - def26c1, then 9ae32ee
     - global route; detailed route stopped after its iteration 7
     - +0.068 at global route
     - 0
     - -0.010 at global route
     - 770 first, 0 with the mouth's band closed up
     - 2,559 after router iteration 7
     - 3,267.84 x 3,394.86 um die
   * - top with the signed-off sector's views (top-c7, build jtf_top)
     - ba7ff42
     - detailed route at 0 violations; antenna rounds still running
     - +0.059 at global route
     - 0
     - -0.031 at global route
     - 0
     - 0 after router iteration 30, before the antenna rounds
     - 3,267.84 x 3,394.86 um die
   * - top route stage to its antenna rounds' end (top-final, build jtf_top)
     - ba7ff42, route stage 7142b11
     - routed database; 3 antenna nets left
     - -0.841 extracted (flow)
     - -3.935
     - +0.120 extracted (flow)
     - 0
     - 0 router violations
     - 3,267.84 x 3,394.86 um die
   * - routed top before the ECO, full sign-off (top-final, build jtf_top_pre)
     - dc4e059 for the sign-off run
     - GDS; SIGNOFF FAIL
     - -1.528 sign-off
     - -25.61
     - -2.173 sign-off, shift mode at the scan ports (func and bist met)
     - 0
     - 0 router violations; DRC fails only on density
     - 3,267.84 x 3,394.86 um die
   * - top ECO, GDS, views and full sign-off (top-final, build jtf_top)
     - ecc6152 for the flow, c45692c for the sign-off run
     - final database, merged GDS, views; SIGNOFF FAIL
     - -0.999 sign-off (-0.344 flow)
     - -11.64
     - -2.173 sign-off, shift mode at the scan ports (func and bist met)
     - 0
     - 5 router shorts in one place; DRC see the record
     - 3,267.84 x 3,394.86 um die
   * - sector GDS with the closer fill, full sign-off (top-rebuild, build jtf_sector)
     - a8611d3
     - GDS; SIGNOFF PASS
     - +0.511 sign-off
     - 0
     - +0.043 sign-off
     - 0
     - 0; Metal1 to Metal5 37.7% to 46.0% over the outline
     - 1,449.12 x 1,447.74 um die
   * - first rebuild at the old slew limit (top-rebuild, build jtf_top)
     - 6f12390, c8271e5
     - global route, stopped (GRT-0232)
     - +0.001 placed (scaled estimates)
     - n/a
     - n/a
     - 200 first route, 183 after diodes, at the channels' cross
     - not run
     - 528 repeaters in the vertical channel
   * - old placement with the new grid, sign-off ir only (top-rebuild, build jtf_top_irexp)
     - 9106d6c's grid settings on the first final database
     - ir check, no sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - VDD 1.09%, VSS 0.69% (old grid 1.554%, 0.93%)
   * - rebuilt top before its ECO, full sign-off, stopped before drc (top-rebuild, build jtf_top_pre2)
     - 9106d6c
     - fill stage database, trial
     - -0.477 sign-off
     - -1.526
     - -0.125 slow at seg_frame
     - 0
     - routing and LVS pass, 1 antenna net; drc not run
     - VDD 1.07%
   * - top rebuilt from synthesis, route stage, ECO, GDS, views (top-rebuild, build jtf_top)
     - 6f12390 to 9106d6c
     - final database, merged GDS, views
     - -0.477 before the ECO, -0.210 after it (flow, corner RC)
     - -0.221
     - -0.035 slow, +0.017 fast (flow)
     - 0
     - router 0, antennas 0
     - 22,057 instances
   * - rebuilt top, full sign-off (top-rebuild, build jtf_top)
     - ac3e088
     - SIGNOFF FAIL: 27 checks pass, drc fails, slack and clocks open
     - -0.210 sign-off
     - -0.221
     - met in every mode and corner
     - 0
     - routing 0, LVS passes; DRC 8 M2Fil.h windows, 2 M3Fil.c
     - 3,267.84 x 3,394.86 um die
   * - rebuilt top's routed database with the Metal2 fill and no-fill margin, sign-off drc alone (top-clock, build jtf_top_gdstest)
     - 48bbdd4, dbd767e
     - merged GDS, trial
     - n/a
     - n/a
     - n/a
     - n/a
     - drc passes (nothing under the drc row)
     - Metal2 windows 26.3% at least
   * - sector GDS with the Metal2 fill, full sign-off (top-clock, build jtf_sector)
     - 48bbdd4
     - SIGNOFF PASS, 28 checks
     - +0.511 sign-off
     - 0
     - +0.043
     - 0
     - 0 markers
     - as before
   * - top built from its tree stage, route stage, ECO, GDS, views (top-clock, build jtf_top)
     - 48bbdd4 to 96552d8
     - final database, merged GDS, views
     - -0.563 before the ECO, -0.285 after it (flow, corner RC)
     - -0.285
     - +0.052 slow, +0.042 fast (flow)
     - 0
     - router 0
     - 22,241 instances
   * - top built from its tree stage, full sign-off (top-clock, build jtf_top)
     - 96552d8
     - SIGNOFF OPEN: 29 checks pass, slack open
     - -0.285 sign-off
     - -0.285
     - met in every mode and corner
     - 0
     - routing 0, LVS passes, DRC passes
     - 3,267.84 x 3,394.86 um die
   * - flow synthesis of both levels over NBINS 24 to 40 (nbins-flow-synthesis; the sector alone at 24, 28 and 32 first at ce5899d)
     - c3bd929, the top at 36 and 40 at c13f929
     - synthesis; the sector placed at each setting
     - met at the sector's placement at every setting
     - 0
     - n/a
     - n/a
     - n/a
     - chip 95,934 cells at 24 (85,285 without buffers) to 162,959 at 40; netlists at 32 byte for byte release 1.0's
   * - stricter antenna deck on the merged top GDS (top-antenna-strict, build jtf_top)
     - 96552d8
     - probe
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 net at 200.06, none above 220
     - n/a
   * - fill extracted with both levels (fill-timing, builds jtf_sector and jtf_top)
     - 48bbdd4, 96552d8
     - timing with fill
     - sector +0.389, top -0.353 (without fill +0.511, -0.285)
     - top -0.384 (three endpoints)
     - +0.049 sector and top
     - n/a
     - n/a
     - n/a
   * - global-route estimates against extraction (top-estimates, build jtf_top)
     - 96552d8
     - analysis
     - 20 worst paths 0.82 optimistic on average, 0.01 with the fit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top trial from the floorplan with leaf balance, fitted estimates, true capacities (top-closure, build jtf_top_c9)
     - 8f65e27
     - global route; first detailed route at 0 violations after 42 passes, stopped in its antenna round (80 violations)
     - +0.208 (estimate)
     - 0
     - +0.102 fast, +0.201 slow
     - 0, no GRT-0114
     - not run
     - 3,267.84 x 3,394.86 um die
   * - closing run, make signoff from an empty build folder (run-times, top-closure)
     - 8f65e27
     - sector signed off (SIGNOFF PASS, 29 checks); top through global route, stopped in its route stage
     - sector +0.511 sign-off; top +0.208 at global route (estimate)
     - 0
     - sector +0.043; top +0.102 fast, +0.201 slow (estimate)
     - 0
     - sector 0 markers
     - sector byte for byte as build jtf_sector
   * - trial global route with 30 and then 60 congestion rounds, true capacities (top-closure, build jtf_top_c9)
     - 4cc4356
     - global route failed
     - +0.215 (estimate)
     - 0
     - +0.091 fast
     - 4 on edges of no capacity at the north sectors' halo pins
     - not run
     - led to the rows two rows short of the sectors (8f65e27)
   * - global-route capacity probes on the tree database, one region at a time (top-closure)
     - ce5899d to 4cc4356
     - first global route only
     - n/a
     - n/a
     - n/a
     - GRT-0114 from 0 to 898 by region; 0 with whole gcells off the straps' via stacks
     - n/a
     - n/a
   * - stage run times and resumption (run-times)
     - ce5899d, 8f65e27
     - analysis of the builds' logs and of the closing run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top route stage 2 h 49 min in build jtf_top
   * - hand-off trial, make handoff on the signed-off builds (handoff-trial)
     - ce5899d with 783f871's scripts
     - hand-off views
     - -0.2846 read back from the SDC of func
     - n/a
     - +0.051 slow
     - n/a
     - n/a
     - 29 files, 482 MB
   * - closing run resumed: top route stage, ECO and GDS (run-times, top-closure)
     - flow inputs of 8f65e27, checkout at 8c507b4
     - top merged GDS; the full make signoff not yet run
     - top +0.159 extracted after the route
     - 0
     - top +0.052 fast, +0.218 slow (extracted)
     - 0
     - 0 router markers, 0 antenna violations after the ECO
     - route stage 4 h 42 min
   * - top sign-off of the closing build, checks slack, clocks, electrical, parasitics and corners, and flat timing on it (top-closure)
     - b5b2506
     - sign-off, part
     - +0.15875 sign-off; +0.159 flat
     - 0
     - +0.085485 sign-off; +0.043 flat
     - n/a
     - not run
     - slack fails only on the stale pending row, which went out
   * - fill timing on the closing build (fill-timing, section The closing build)
     - b5b2506, script of b27b8e6
     - both levels and flat, extracted with the kit's fill
     - top +0.131 with fill; flat -0.131 with fill (reset recovery into u_sector1)
     - flat, 8 endpoints with fill
     - no worse than -0.009; positive everywhere
     - n/a
     - n/a
     - the flat miss is open; cause: sg13g2_buf_2 on the sector's reset branch at 0.43 and 0.20 pF
   * - strict antenna deck on the closing build's top GDS (top-antenna-strict)
     - b5b2506
     - merged top GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - ANTENNA STRICT PASS, worst 200.48, none over 220
     - 97,296,815 polygons
   * - the ECO's reset step on the closing build, and fill timing on it (fill-timing, section The reset chain's repair; top-closure)
     - 2957ff4 (first try 8ff147a stopped at DPL-0036)
     - top ECO, GDS; both levels and flat extracted with the kit's fill
     - top +0.158 extracted; flat +0.158 without fill, +0.130 with it; reset recovery into u_sector1 +0.767 and +0.254
     - 0
     - top +0.077 with fill; flat +0.042 with fill
     - n/a
     - 0 router markers, 0 antenna violations after the ECO
     - 8 reset-chain cells sized, 31 nets routed again; ECO 15 min, GDS 8 min
   * - top sign-off with --record on the closing build (top-closure, section Sign-off and release)
     - 2957ff4
     - sign-off, full
     - +0.158326 sign-off
     - 0
     - +0.084467 sign-off
     - n/a
     - 0 DRC markers (density included), LVS passes
     - SIGNOFF PASS, 29 checks; figures written to runs/signoff.csv
   * - the closing run's make signoff (top-closure, section Sign-off and release)
     - 8392e00
     - sign-off of both levels and every own check
     - sector +0.51072, top +0.15833, flat +0.158
     - 0
     - sector +0.04298, top +0.084467, flat +0.043 fast
     - n/a
     - 0 DRC markers at both levels; strict antenna two gates at 200.48
     - SIGNOFF PASS at both levels, SIGNOFF AND OWN CHECKS PASS
   * - release 1.0: signoff run --release at both levels (top-closure, section Sign-off and release)
     - 8392e00
     - release sign-off of both levels
     - sector +0.51072, top +0.15833
     - 0
     - sector +0.04298, top +0.084467
     - n/a
     - kit's extra DRC rules left out (releases of over 10,000 cells)
     - jtf_sector SIGNOFF PASS (30 checks); jtf_top SIGNOFF PASS (31 checks), in its second run; the first, beside make signoff, failed drc, lvs, levels and record for want of the sector's verdict
   * - the sectors' fill band: sector and top GDS again (top-closure, section The sectors' fill band)
     - 6bb0f92
     - sector and top GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - probe of the merged GDS drawn whole: 0 fill-to-metal pairs under 0.42 um along the sector outlines (2,061 markers before)
     - sector GDS 12 min, top GDS 8 min
   * - make signoff and release 1.0 at the fill band (top-closure, section The sectors' fill band)
     - 6bb0f92
     - sign-off and release of both levels, every own check
     - sector +0.51072, top +0.15833, flat +0.158; with fill flat +0.130
     - 0
     - sector +0.04298, top +0.084467, flat +0.043 fast
     - n/a
     - 0 DRC markers at both levels
     - SIGNOFF PASS at both levels (29 and 30 checks), SIGNOFF AND OWN CHECKS PASS; --release SIGNOFF PASS (30 and 31 checks)
   * - make handoff on the closing build (top-closure, section The sectors' fill band; doc/integration.rst)
     - 8392e00, GDS files again at 6bb0f92
     - hand-off views, LVS netlists, SDC, SPEF, simulations and manifest of both levels
     - +0.158 (hand-off func SDC, SPEF and Liberty in an OpenROAD session)
     - 0
     - +0.085 fast (same session)
     - n/a
     - n/a
     - 29 files, every one at 6bb0f92 in MANIFEST.tsv; LEF and Liberty byte for byte the flow's views; SCAN PASS 8 and 40 chains, BIST PASS
   * - function checks of both levels over NBINS (nbins-function)
     - 17c8f80, then 3acb5ab
     - design, bench, coverage at 24, 28, 32, 36 and 40, mutants at 24 and 32; the top's bench at every NBINS from 24 to 40
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every check passes at every setting; top 30/30 and 19/20 at 24 and 32 after the group count cases (29/30 at 24 before them)
   * - .ci/run with the function checks at NBINS 24 beside 32 (nbins-function, section CI with the checks at 24)
     - 10051cf, 60bbcbf
     - lock, design, bench, coverage, mutants at both levels and both settings; sector through global route; early sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passes; 17 min 4 s (loaded machine) and 19 min 49 s (quiet)
   * - the sector's Liberty view against flat timing (sector-view-check)
     - e219463, a100816; build jtf_sector of 95b31ef
     - final sector, views from its 6_final.odb, check-sector-view and its cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release 1.0's view script: 87 group misses, up to 0.79 ns (rst_n setup 0.47 ns optimistic at 1.5 ns slew); new views: every group within 9 ps at slow, typ and fast
   * - sector at NBINS 24, 130 um channels (sector-24)
     - 94408fc
     - global route
     - -0.07
     - n/a
     - not run
     - 103 first, 306 after repair
     - not run
     - 1,392.00 x 1,391.04 um die, 45.98%
   * - sector at NBINS 24, 160 um channels, trial v1 (sector-24)
     - 94408fc with 160 um
     - global route
     - 0.00
     - n/a
     - not run
     - 0, 0
     - not run
     - same outline
   * - sector at NBINS 24, run A, reset tree (sector-24)
     - ac5ff2f
     - GDS and views
     - +0.327
     - 0
     - +0.050
     - 0, 0
     - 0 (router)
     - 91,559 instances with decap and fill, 49.19%
   * - sector at NBINS 24, run B, halo input budget 0.50 (sector-24)
     - 69389da
     - GDS, views, full sign-off
     - +0.341 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0, 0
     - 0 (sign-off drc passes)
     - SIGNOFF FAIL: electrical (one SRAM output at 72.36 fF), record (release 1.0's figures)
   * - top at NBINS 24 on the final sector (top-24)
     - 7df15ac
     - global route of the route stage
     - +0.205 (placed -0.112)
     - 0
     - +0.104 fast
     - 0, 0 (placed top: 2)
     - not run
     - 3,154.0 x 3,282.1 um planned; 33 diodes for 97 antenna nets
   * - sector at NBINS 24, run C, SRAM output buffers in the ECO (sector-24)
     - 2f5bdbf
     - GDS and views, sign-off electrical and slack only
     - +0.232 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0, 0
     - 0 (router)
     - electrical passes; two SRAM outputs buffered; ECO 452 s, GDS 698 s
   * - top floorplan at NBINS 24 on the placed sector's views (top-floorplan-24, build jtf_top)
     - c0a7850
     - route_global stage (global route after the trees, repair and antenna diodes)
     - -0.112 placed; +0.197 at global route (estimate)
     - -0.171 placed; 0 at global route
     - +0.080 fast, +0.164 slow (estimate)
     - 42 in the placed trial route at the channels' cross; 0 first and after repair
     - not run
     - 3,153.60 x 3,281.46 um die, cluster region 34.2% before repair; 76 crowded windows on the first route (261 with release 1.0's settings); 32 diodes (1,957 with release 1.0's scripts)
   * - both levels synthesized at NBINS 32 with 24 as the default (nbins-flow-synthesis)
     - ac5ff2f
     - synthesis (sector placed for the top's views)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - netlists byte for byte release 1.0's (be667f13..., 709f8417...)
   * - sector sign-off record run at NBINS 24 (sector-24)
     - 69389da
     - full sign-off with --record
     - +0.341 (sign-off)
     - 0
     - +0.044 (sign-off)
     - n/a
     - drc passes
     - SIGNOFF FAIL on electrical alone; 16 figures written to runs/signoff.csv
   * - reset mends, bench before and after (reset-mends)
     - 80f23fa
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - three new bench cases fail on d042d64 and pass on 80f23fa; both levels' function checks pass at 24 and 32
   * - sector on the mended RTL (layout-24-mended)
     - 80f23fa
     - GDS, views, sign-off
     - +0.895 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0, 0
     - drc passes
     - SIGNOFF PASS (30 checks) after --record; 1,393.44 x 1,391.04 um, skew 0.135 ns
   * - top's first full pass at NBINS 24 (layout-24-mended)
     - d5b8602
     - GDS, views, sign-off
     - +0.465 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0, 0
     - drc passes
     - SIGNOFF FAIL on crossings (two chains end on synchronizer first stages), electrical (one fanout of 9) and record; own checks pass
   * - top at 24 for sign-off, with the cut-data-phase mend (layout-24-signoff)
     - a51f79a
     - GDS, views, sign-off
     - +0.354 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0, 0
     - drc passes
     - SIGNOFF FAIL on routing and LVS (one Metal2 short to VSS under a TopMetal1 strap left by the ECO) and stale pending rows
   * - top ECO stage again, cells moved off the strap (layout-24-signoff)
     - 7363ea3
     - ECO, GDS, views, sign-off
     - +0.349 (sign-off)
     - 0
     - +0.054 (sign-off)
     - 0, 0
     - drc passes
     - SIGNOFF PASS (30 checks, --record); own checks pass but reset_x and antenna_strict (listed)
   * - sector sign-off again on the extended chip bench (layout-24-signoff)
     - f5793ca
     - sign-off of the kept build of 80f23fa
     - +0.895 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0, 0
     - drc passes
     - SIGNOFF PASS (30 checks), record within its bounds
   * - sector with diodes beside the SRAM inputs, from an empty build folder (antenna-diodes)
     - 80b53ea
     - GDS, views, sign-off
     - +0.704 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 0, 0
     - drc passes
     - SIGNOFF PASS (29 checks, --record); 1,616 diodes; stricter deck: no marker
   * - make signoff resumed, top flow and both sign-offs (antenna-diodes)
     - 51450b7
     - top flow to ECO, extraction and views; no top GDS
     - +0.429 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0, 0
     - not run (no GDS)
     - sector SIGNOFF PASS (29 checks, --record); top SIGNOFF FAIL on drc and lvs, which found no top GDS: its stage stopped on the build folder's lock, taken by the final extraction running beside it; 0491242 runs the top's stages one at a time
   * - top with diodes at the sector edges, from an empty build folder (antenna-diodes)
     - 80b53ea, GDS and sign-off at 0491242
     - GDS, views, sign-off
     - +0.429 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0, 0
     - drc passes
     - SIGNOFF PASS (30 checks, --record); own checks pass but reset_x (listed); stricter deck: one gate at 200.22, none over 220
