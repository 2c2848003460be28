include = "signoff/jtf_top.limits.toml"
design = "design.json"
patience = 6

# build folders: -D top_build=... and -D sector_views=... for a trial build
[vars]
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
name = ["core_rst_n", "fab_rst_n", "trst_n", "scan_en", "test_mode", "scan_in*"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_out*"]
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
