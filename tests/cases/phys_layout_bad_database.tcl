read_db $::env(CASE_DB)
set block [ord::get_db_block]

# decap removed
set removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed decap cells"

# one mux2 spare left, in the south-west corner
set muxes {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
    lassign [$inst getLocation] x y
    lappend muxes [list [expr {$x + $y}] $inst]
  }
}
foreach item [lrange [lsort -integer -index 0 $muxes] 1 end] {
  [lindex $item 1] setDoNotTouch 0
  odb::dbInst_destroy [lindex $item 1]
}
puts "kept one of [llength $muxes] mux2 spares"

# a spare input cut from its tie cell
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_nand2_2"} {
    $inst setDoNotTouch 0
    [$inst findITerm A] disconnect
    puts "cut [$inst getName]/A"
    break
  }
}

# chain 2 broken at its first flop
set net [[$block findBTerm {scan_in[2]}] getNet]
set cut ""
for {set depth 0} {$depth < 16 && $cut eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      set cut [$inst getName]
      break
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  set net $next
}
if {$cut eq ""} {
  error "chain 2 has no flop to cut"
}
puts "cut the scan input of $cut"

# The clock leaf buffer with the most flops is swapped for the weakest
# buffer, which slows its branch.
set weak [[ord::get_db] findMaster sg13g2_buf_1]
set busiest ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set clocks 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr clocks
    }
  }
  if {$clocks > $most} {
    set most $clocks
    set busiest $inst
  }
}
$busiest setDoNotTouch 0
$busiest swapMaster $weak
puts "[$busiest getName] with $most flops is now sg13g2_buf_1"

# a clock gate added, its inputs left open
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] bad_clock_gate]
$gate setLocation [lindex [$busiest getLocation] 0] [lindex [$busiest getLocation] 1]
$gate setPlacementStatus PLACED
puts "added [$gate getName]"

# start utilization changed
[odb::dbDoubleProperty_find $block start_utilization] setValue 0.40

write_db $::env(CASE_OUT)
