include = "signoff/jtf_top.limits.toml"
design = "$design"
patience = 6

# build folders: -D top_build=... and -D sector_views=... for a trial build, and
# -D design=build/nbins/nNN/design.json for another setting of NBINS
[vars]
design = "design.json"
top_build = "build/jtf_top"
sector_views = "build/jtf_sector/views"
sector_gds = "build/jtf_sector/6_final.gds"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "jtf_sector"
lef = "$sector_views/jtf_sector.lef"
gds = "$sector_gds"
lib = { slow = "$sector_views/jtf_sector_slow.lib", typical = "$sector_views/jtf_sector_typ.lib", fast = "$sector_views/jtf_sector_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/jtf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtf_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/jtf_top.sdc"]

# ports that the specification gives no budget: the TAP is timed against tck
# at a tenth of its period, as a board tester drives it
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 4.0]
load_ff = 20.0

[[timing.port]]
name = ["core_rst_n", "fab_rst_n", "trst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_2"

# scan ports: the tester launches scan data 4 ns after its shift clock's
# edge and samples 4 ns before the next, a tenth of tck each
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.0]
load_ff = 20.0

# shift mode: every data port at the tightest budget of any group
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20.0

# register-map bits that no register drives: the identification value
# 0x4A544631, control bit 0, the threshold in bits 3:0 and the status in bits
# 11:8 and 3:0 leave these 15 bits of ahb_hrdata zero in every read (interface
# specification, AHB-Lite slave, register map); table-window reads get ERROR
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[6]", "ahb_hrdata[7]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[15]",
  "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[19]", "ahb_hrdata[21]", "ahb_hrdata[23]",
  "ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read-as-zero bits of the register map: no register of the interface specification has a bit there, and a table-window read gets ERROR"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: an address phase is taken for NONSEQ and SEQ, which ahb_htrans[1] alone tells from IDLE and BUSY; both of those get a zero-wait OKAY (interface specification, AHB-Lite slave)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are replaced and stitched by placement in the top's flow; the RTL declares the chain ports and ties scan_out low"

# clock-domain crossings (interface specification, clocks and resets: the
# three clocks are asynchronous to each other)
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.link_req", "u_control.u_ahb_slave.run", "u_control.u_bist_controller.bist_done",
  "u_control.u_bist_controller.bist_running", "u_control.u_link_receiver.link_ack", "u_control.u_link_receiver.link_full",
  "u_control.u_load_distributor.core_threshold", "u_control.u_tap.bist_request", "u_control.u_link_receiver.core_ready"]
reason = "single-bit levels and the link's request and acknowledge, each into a two-flop synchronizer (jtf_sync2) of the receiving clock; the threshold is held while the core runs"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_control.u_core_reset_sync.stage1", "u_control.u_core_reset_sync.stage2"]
reason = "asynchronous core reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_control.u_fab_reset_sync.stage1", "u_control.u_fab_reset_sync.stage2"]
reason = "asynchronous fabric reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_control.u_tap_reset_sync.stage1", "u_control.u_tap_reset_sync.stage2"]
reason = "asynchronous TAP reset, released through its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.link_sl", "u_control.u_ahb_slave.link_sector", "u_control.u_ahb_slave.link_kind",
  "u_control.u_ahb_slave.link_half", "u_control.u_ahb_slave.link_addr", "u_control.u_ahb_slave.link_data"]
to = ["u_control.u_link_receiver.write_sl", "u_control.u_link_receiver.write_sector", "u_control.u_link_receiver.write_kind",
  "u_control.u_link_receiver.write_half", "u_control.u_link_receiver.write_addr", "u_control.u_link_receiver.write_data"]
reason = "the link's request words are held from the request's toggle until its acknowledge returns; the core takes them behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_sector*.bist_fail"]
reason = "the fail bits go through two tck flops, the same as BIST done, and the TAP shows them only with the synchronized done; they change only after done has fallen (a new run or the late clear of a core reset), so bits shown with done are the finished run's"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_sector*.scan_out"]
to = ["u_sector*.scan_in", "scan_out"]
reason = "scan paths through the sectors: chain ports; they move data only in shift mode, where each chain has one clock"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan paths: the last flop of each of the top's own chains drives only its scan_out port, through a buffer, and which flop ends a chain follows placement; the ports move data only in shift mode, where each chain has one clock"
