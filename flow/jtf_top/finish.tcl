source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/routing.tcl
set ::SDC_SCAN_FREE 1
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_2_route.odb

# The clock tree stage names each buffer that it places and the net that
# the buffer drives alike (clk_split_0, clk_delay_3, ...). In a SPEF's name
# map a node of such a net then reads as a pin of the buffer, and OpenSTA
# drops those parasitics (STA-1652): with them dropped, the extracted top
# read hold misses of -0.114 ns that the full parasitics do not have. The
# nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "nets renamed apart from an instance of the same name: $renamed"

# Plain fill cells only: the decap went in before detailed routing.
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/6_1_fill.odb
