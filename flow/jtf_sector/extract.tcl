# Extracted parasitics at the corners' RC, as sign-off takes them: the kit's
# rules give nominal values, and the corners scale every capacitance (maximum
# RC at slow, minimum at fast).
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set corner_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# The platform's RC script puts 2 ohm on every cut, which the extractor would
# read; the kit's own cut resistances go back in first.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Extraction drops the router's patches from the database, so a session that
# routes again or writes the database afterwards extracts in a session of its
# own (jtf_extract_apart).
proc jtf_extract {stem corners} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $stem.spef

  # The corner's SPEF is the nominal one in a scaled capacitance unit.
  set channel [open $stem.spef]
  set text [read $channel]
  close $channel
  foreach corner $corners {
    set scale [dict get $::corner_capacitance_scale $corner]
    set scaled $text
    if {![regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled]} {
      jtf_fail "no capacitance unit in $stem.spef"
    }
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
  }
}

proc jtf_read_extracted {stem corners} {
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner ${stem}_$corner.spef
    } else {
      read_spef ${stem}_$corner.spef
    }
  }
}

proc jtf_extract_apart {database stem corners} {
  set log [file rootname $stem]_extract.log
  if {[catch {exec env EXTRACT_DATABASE=$database EXTRACT_STEM=$stem EXTRACT_CORNERS=$corners \
      openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(FLOW_DIR)/extract.tcl > $log 2>@1} message]} {
    jtf_fail "extraction of $database stopped ($log): $message"
  }
}

# run on its own
if {[info exists ::env(EXTRACT_DATABASE)]} {
  source $::env(COMMON_DIR)/jtf.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $::env(SRAM_LEF)
  read_db $::env(EXTRACT_DATABASE)
  jtf_extract $::env(EXTRACT_STEM) $::env(EXTRACT_CORNERS)
}
