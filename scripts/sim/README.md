## Gate-level checks

Three checks of the project's own simulate the gate netlists in Icarus Verilog
with the kit's cell models and its RM_IHPSG13_1P_512x64_c2_bm_bist model. The
cell models are copied into the check's build folder at run time, with the
timing-check nets tied to their pins and 10 ps on every flop and latch output,
so that a flop behind more clock buffers cannot take its neighbour's new value
in a zero-delay simulation. A check fails when its netlist or tool is missing,
when the simulator stops or runs past its time limit, and when it gives no
verdict. Each has a `-cases` target that must see it fail on a bad input kept
in tests/cases/.

| check | command | what it does |
|---|---|---|
| scan shift | `make check-scan-shift` | traces every chain from scan_out back to scan_in through buffers, inverters, lockup latches and the sectors' chains, and requires every flop and latch on exactly one chain, scan_en on every chain flop, no clock change without a lockup latch, at most 500 flops a chain and top chain 8s+c through chain c of u_sector s; then shifts random bits through all chains at once with scan_en and test_mode high and compares each scan_out with its scan_in exactly the traced number of cycles earlier |
| BIST | `make check-bist-gate` | releases the resets, reads MBIST_STATUS, sets the request through MBIST_CTRL and polls MBIST_STATUS until done; passes with done alone and 5,120 operations counted at the BIST port of one SRAM |
| reset | `make check-reset-x` | starts from an unknown state, holds each reset for its minimum length and runs 200 core cycles after; no control output (cand_frame and the valid bits, ahb_hreadyout, ahb_hresp and tdo at the top; load_ready, map_frame and bist_fail in the sector) may be unknown from its domain's release on; the top runs twice, once with ahb_hready high until fab_rst_n rises, as an interconnect's default slave drives it, and then following ahb_hreadyout, and once with ahb_hready tied to ahb_hreadyout (`--hready own`, a slave alone on its bus); the target fails if either run does |

The netlists are SIM_SECTOR_NETLIST and SIM_TOP_NETLIST, by default the final
netlists of both levels. The top's final netlist instantiates the sectors, so
every top-level run reads the sector's netlist for u_sector0 to u_sector3 as
well. `make sim-top-placed-netlist` writes the top's placed netlist for runs
before its final netlist exists.

The results below were run with `make checks-sim checks-sim-cases
SIM_SECTOR_NETLIST=build/jtf_sector_route_dr1/6_final.v
SIM_TOP_NETLIST=build/checks_sim/jtf_top_placed.v`, because neither level's
final netlist existed yet. The sector netlist is a routed trial with its chains
stitched, and the top netlist was written from the placed top
(build/jtf_top/3_2_place.odb).

| check | netlists | result |
|---|---|---|
| scan shift, sector | routed sector trial | pass: 8 chains (7 of 368 flops, 1 of 366), all 2,942 flops on a chain, 496 shift cycles |
| scan shift, top | placed top with the sector trial | fail: chains 0 to 31 shift correctly through the sectors, but scan_out[32] to scan_out[39] are still tied low and none of the top's own 1,932 flops is on a chain |
| scan shift, top, chains stitched | placed top of build/jtf_top_scan (written by `make sim-top-placed-netlist SIM_TOP_ODB=build/jtf_top_scan/3_2_place.odb`) with the sector trial | pass: 40 chains, 496 shift cycles; chains 32 to 37 of 326 to 329 core_clk flops, 38 of 82 fab_clk flops, 39 of 64 tck flops with the falling-edge tdo flop first |
| BIST | placed top with the sector trial | pass: done after 34 status reads (47.7 us), 5,120 operations, no fail bit |
| reset, sector | routed sector trial | pass |
| reset, top | placed top with the sector trial | pass |

Run again on the placed top of commit ba7ff42 (build/jtf_top, the RTL with
the offsets' own stage) with the four final sector netlists, by `make
sim-top-placed-netlist SIM_TOP_ODB=build/jtf_top/3_2_place.odb` and `make
check-scan-shift-top check-reset-x-top check-bist-gate
SIM_TOP_NETLIST=build/checks_sim/jtf_top_placed.v`, and on the final
sector netlist by `make check-scan-shift-sector check-reset-x-sector`:

| check | netlists | result |
|---|---|---|
| scan shift, sector | final sector | pass: 8 chains, 496 shift cycles |
| scan shift, top | placed top of ba7ff42 with the final sectors | pass: 40 chains, 564 shift cycles; chains 32 to 37 of 432 to 436 core_clk flops, 38 of 82 fab_clk flops, 39 of 64 tck flops |
| BIST | placed top of ba7ff42 with the final sectors | pass: 5,120 operations, no fail bit |
| reset, sector | final sector | pass |
| reset, top | placed top of ba7ff42 with the final sectors | pass |

The failing cases were not run again on these netlists.

Run on the final netlists (build/jtf_top/6_final.v after its ECO, commit
ecc6152, with the four final sector netlists) by `make check-scan-shift-top
check-reset-x-top check-bist-gate`:

| check | netlists | result |
|---|---|---|
| scan shift, top | final top with the final sectors | pass: 40 chains, 564 shift cycles |
| BIST | final top with the final sectors | pass: March C- done, 5,120 operations, no fail bit |
| reset, top | final top with the final sectors | pass: no control output unknown after reset, 200 core cycles checked |

The failing cases were not run again on the final top.

Run on the final netlist of the top built from its tree stage (commits
48bbdd4 to 96552d8, with the four final sector netlists) by `make -o
build/jtf_top/6_final.v -o build/jtf_sector/6_final.v checks-sim
check-bist-gate-cases`, where the two -o options keep make from remaking
the netlists:

| check | netlists | result |
|---|---|---|
| scan shift, top | final top with the final sectors | pass: 40 chains, 564 shift cycles |
| BIST | final top with the final sectors | pass: March C- done, 5,120 operations, no fail bit |
| BIST, stuck-at SRAM cell | final top with the final sectors | fails as it must: status 000000100000000001 |
| reset, top | final top with the final sectors | pass: no control output unknown after reset, 200 core cycles checked |

The first run of the scan shift check on this netlist stopped in Icarus
Verilog, on a net and an instance of one name that the ECO's clock step
had written (runs/top-clock.rst); the netlist above is the one written
after the ECO's renaming. `make check-scan-shift-cases` ran in the same
session, and both bad inputs failed as they must.

| case | bad input | result |
|---|---|---|
| scan shift | tests/cases/sim_scan_unchained_flop.v, a flop that no chain reaches | fails: h0 is on no chain |
| scan shift | tests/cases/sim_scan_held_reset.v, a chain flop with its reset tied low | fails: chain 1 reads 0 where the pattern has 1 |
| BIST | tests/cases/sim_bist_stuck_sram.v, bit 37 of word 165 stuck at 1 in the SRAM of superlayer 1 of u_sector2 | fails with fail bit 11 (sector 2, superlayer 1) alone set beside done |
| reset | tests/cases/sim_reset_x_no_reset.edit, the last flop of the sector's reset retime with its D pin tied high, so that the late clear never acts | fails: bist_fail[0] unknown after reset |
