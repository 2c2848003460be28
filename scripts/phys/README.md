## Physical checks

Five checks cover the targets that `signoff` does not measure. Each prints
one line per figure with its limit (`ok` or `MISS`) and ends in PASS or FAIL.
A check that cannot read an input, parse a report or time a path fails. The
targets are in scripts/phys/phys.mk and scripts/phys/sector_view.mk, which
the Makefile includes, and `make check-phys` runs the first four; `make
signoff` runs the sector view check beside them. Each check has a `-cases` target that runs it
on a bad input kept in tests/cases/ and fails unless the check fails there.

| check | command | reads |
|---|---|---|
| flat timing | `make check-flat-timing` | both levels' layout/final.v and parasitics/CORNER.spef from the sign-off runs in build/signoff/jtf_sector and build/signoff/jtf_top (the sector's SPEF once per instance with `read_spef -path`), constraints/jtf_top.sdc in func, shift and bist, the kit's Liberty at the slow and fast corners |
| layout targets | `make check-layout-targets` | 6_final.odb of each level, the SPEF of the sign-off run made from that database (else the flow's own, else wires estimated from placement, which the output names), each level's SDC in every mode and corner |
| TopMetal2 spacing | `make check-tm2-spacing` | the top's 6_final.gds |
| sector view | `make check-sector-view` | the sector build's 6_final.v with 6_final_slow.spef, 6_final.spef (typ) and 6_final_fast.spef, and views/jtf_sector_{slow,typ,fast}.lib (PHYS_VIEW_BUILD, PHYS_VIEW_VIEWS), constraints/jtf_sector.sdc, the kit's Liberty at every corner |

Flat timing reports setup and hold WNS and TNS in each mode at both corners,
recovery and removal included, and the core_clk skew between the top's
registers on the segment, pass-through and candidate ports and every register
of each sector (at most 300 ps, the widest gap between a register of one group
and one of the other). The layout check reports utilization (standard cells
and macros over the core, with the sector's start of placement held to 46%),
clock insertion and skew (at most 150 ps within a sector), spare gates (tied
off, 1.0 to 2.0% of the instances for the specification's "about 1.5%", every
flop within 150 um of each kind, Manhattan distance between cell centres),
decap (at least half the row sites that no logic cell, macro or blockage
covers), scan chains (at most 500 flops, traced from scan_in to scan_out
through buffers, lockup latches and the sectors' own chains) and clock slew at
every pin of each clock tree against any `set_max_transition -clock_path` of
the SDC. The TopMetal2 check finds every space under 5 um, along a parallel
run of more than 50 um, that has a line wider than 5 um on one side.

Every input is final data, and a missing one fails the check. The figures
below were taken before the final databases existed, from the routed sector
trial build/jtf_sector_route_dr1/6_final.odb with the SPEF of a sign-off run on
it, and from a netlist and SPEF estimated from the top's placed database; the
make targets no longer read such stand-ins.

### Results on the current data

Sector: build/jtf_sector_route_dr1/6_final.odb with the preview run's
extracted SPEF. Top: build/jtf_top/4_groute.odb (placed and globally routed,
no clock tree, spares, decap or top-level chains yet), wires estimated from
placement.

| figure | limit | measured |
|---|---|---|
| sector utilization at the start of placement | 46% | 45.99% (49.31% final) |
| sector clock skew, slow / fast, every mode | at most 150 ps | 149 / 63 ps (insertion 1.422 to 1.571 ns slow) |
| sector spare gates | about 1.5% | 420 of 7 kinds, 1.37% |
| sector spare reach | at most 150 um | 149.3 um |
| sector decap | at least 50% of free sites | 74.8% |
| sector scan chains | at most 500 flops | 8 chains of at most 368 |
| clock slew against a clock-path limit | the SDC's | neither SDC sets one (sector worst 123 ps slow) |
| top spare gates, decap | as the sector | none yet (fails) |
| top scan chains | at most 500 flops | 0 to 31 pass through the sectors with at most 368; 32 to 39 reach no flop (fails) |
| flat setup and hold WNS | at least 0 | setup -27.7 ns, hold -35.7 ns at the slow corner (fails, unbuffered top clock and reset nets) |
| flat skew, top port registers to each sector | at most 300 ps | 23 to 42 ns (fails, no clock tree at the top) |
| TopMetal2 spacing | 0 places under 5 um | 0 on the stream of build/jtf_top/4_groute.odb (35 pairs at exactly 5.0 um) |

The top's figures above were taken before its clock tree, spares, decap,
chains and routing.

### Results on the final databases

`make check-layout-targets`, `make check-tm2-spacing` and `make
check-flat-timing` on build/jtf_sector/6_final.odb and
build/jtf_top/6_final.odb built from its tree stage (commits 48bbdd4 to
96552d8), with the SPEF and netlists of the sign-off runs
build/signoff/jtf_sector (commit 48bbdd4) and build/signoff/jtf_top
(commit 96552d8) (runs/top-clock.rst):

| figure | limit | measured |
|---|---|---|
| layout targets, both levels, every mode and corner | as above | pass |
| top spare gates | about 1.5% | 350 of 7 kinds, 1.57% of 22,241 instances, every input tied |
| top spare reach | at most 150 um | 132.1 um |
| top decap | at least 50% of free sites | 77.7% |
| top scan chains | at most 500 flops | 40 chains, at most 436 flops |
| top clock gates | 0 | 0 |
| flat setup WNS, slow | at least 0 | -0.285 ns in func and bist, the cluster finder's lane select (fails) |
| flat hold WNS | at least 0 | met in every mode (+0.084 ns slow, +0.040 ns fast) |
| flat skew, top port registers to each sector | at most 300 ps | 159 to 281 ps over every mode and corner |
| TopMetal2 spacing | 0 places under 5 um | 0 on the merged top GDS (71 polygons wider than 5 um, 20 um straps) |

The previous builds' figures are in runs/top-rebuild.rst and
runs/top-final.rst. Up to commit
6c9ef3f the flat check printed its worst slack beside the first path
group's path, which need not be the worst; the slack figures were right.

Every check fails on its bad inputs (`make check-phys-cases`):

| check | bad input | fails on |
|---|---|---|
| flat timing | the top's SPEF without the first net into a sector, found through the SPEF's name map (phys_flat_drop_net.py) | a loaded driver without parasitics |
| flat timing | no sector SPEF | the input that cannot be read |
| layout targets | the sector database with its decap removed, one mux2 spare left, a spare input cut, chain 2 broken at its first flop, the busiest clock leaf made sg13g2_buf_1 and the start utilization set to 40% (phys_layout_bad_database.tcl), read with a clock-path slew limit of 20 ps (phys_clock_slew_bad.sdc) | each of those eight figures |
| TopMetal2 spacing | a GDS with two 10 um straps 4 um apart over 100 um beside three pairs that keep the rule (phys_tm2_spacing_bad.py) | exactly that one pair |

### Sector view against flat timing

`make check-sector-view` times the sector twice at each corner under the
same constraints: once flat, from its final netlist and the flow's
extraction at that corner, and once as its Liberty view, instantiated in a
wrapper with the netlist's ports (sector_view.py writes it). The flat side
links jtf_sector itself rather than the wrapper, because OpenSTA keeps a
net's parasitics with its driver, and under a wrapper the wrapper's port
drives each input net, so the wire from the sector's pin to its port buffer
would go unread. Both sides read constraints/jtf_sector.sdc in func as the
view is written: scan controls free, no driving cells, and port delays
counted from the clock's edge at the pin instead of from a register, which
the view session has none of. The data inputs take 0.05, 0.1, 0.3, 0.7 and
1.5 ns and core_clk 0.05, 0.1 and 0.25 ns, every pair of the two, and the
outputs keep the SDC's 20 fF.

For every port group (the port name without its bit index) it prints the
worst setup and hold slack on each side and, at the outputs, the latest and
earliest arrival, each at the pair of slews where the group's worst figures
differ most, with the largest difference of any one bit. A difference over
50 ps, a bit timed on one side only, a missing file or an unparsed line
fails the check. A group that no path reaches on either side (test_mode,
which has no load in the sector) is listed as untimed.

`make check-sector-view-cases` copies the slow view with rst_n's setup
values 0.1 ns lower (phys_sector_view_shift.py), and must see the check
fail at rst_n and nowhere else, and fail again on a missing view.

### Stricter antenna deck

`make check-antenna-strict` runs a stricter copy of the kit's antenna.drc on
the top's 6_final.gds. The copy is made at run time in
build/checks_phys/antenna, from the kit's deck with three edits. The kit's
deck takes a gate as protected once any diffusion joins its net, even where
only a higher metal joins it. The copy holds the diode flag at 0 and counts
each layer's ratio only while no diffusion has joined the net on that layer
or below. A cumulative metal ratio (Ant.b) of up to 220 against the kit's
limit of 200 may stand. A marker over 220, or a marker of any other rule,
fails the check, and so does an edit that finds no line of its own in the
kit's deck, a KLayout error or a report without all 31 rules.

The deck took 36 min 45 s on the merged top GDS in `make signoff` at
0491242 (runs/antenna-diodes.rst), the longest of the four. Its case (`make
check-antenna-strict-cases`) writes a GDS with gates on 0.4 um Metal2 wires
of 5, 67.85 and 325 um (phys_antenna_strict_bad.py). A second 325 um wire
reaches a contacted Activ through Metal3 only, which the kit's deck takes as
a diode. The check must fail at both long wires and pass on the GDS without
them.

| GDS | result |
|---|---|
| case, bad | FAIL, 2 gate polygons at 1001.23 from Ant.b_Metal2 up (the kit's deck marks only one of them) |
| case, good | PASS, 1 gate polygon at 210.00 |
| build/jtf_top/6_final.gds of the build in runs/antenna-diodes.rst, `make check-antenna-strict` at 0491242 | PASS, 94,772,405 polygons, 2 gate polygons of one input at 200.22 on Ant.b_Metal4 and above, none over 220 |
| build/jtf_sector/6_final.gds of the same build, antenna_strict.py run outside make | PASS, 21,737,302 polygons, no marker in 31 rules |
