include = "signoff/jtf_sector.limits.toml"
design = "$design"
patience = 4

# a setting of NBINS other than the default: -D design=build/nbins/nNN/jtf_sector.json (make nbins-designs)
[vars]
design = "designs/jtf_sector.json"

[files]
synth = "build/jtf_sector/1_synth.v"
odb = "build/jtf_sector/6_final.odb"
gds = "build/jtf_sector/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the sector's own ports (halo, map beats, load_ready, BIST pins and fail bits) driven directly
[[extra_bench]]
top = "jtf_sector_tb"
files = ["tb/jtf_sector_tb.sv"]
plusargs = ["+test=sector +load_rules", "+test=sector +seed=2 +load_rules"]

[[mode]]
name = "func"
sdc = ["constraints/jtf_sector.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtf_sector.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/jtf_sector.sdc"]

[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["seg_*", "load_valid", "load_kind", "load_sl*", "load_addr*", "load_half", "load_data*", "bist_en", "bist_addr*", "bist_men", "bist_wen", "bist_ren", "bist_data", "bist_check", "bist_expect"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = ["halo_prev_in*", "halo_next_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["halo_prev_out*", "halo_next_out*"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["map_beat*", "map_frame", "bist_fail*", "scan_out*"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["load_ready"]
output_pct = [0.0, 45.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the sector has no reset synchronizer: its reset is deasserted synchronously by the top, whose synchronizers take the test_mode bypass; the port stays in the sector's interface as the plan's test group lists it"
