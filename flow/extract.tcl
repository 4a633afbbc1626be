# Extraction of the routed wires

# Extract and annotate each corner
# prefix names the SPEF files, as $output/${prefix}_CORNER.spef.
proc extract_corners {prefix} {
  # Give every cut the technology LEF's resistance
  # The platform's wire settings, sourced at every stage, leave the vias at a
  # tenth of it in the database, and the extraction rules hold none.
  set stream [open [lindex $::lefs 0]]
  set tech_text [read $stream]
  close $stream
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set name [$layer getName]
    if {[regexp "LAYER $name\\s*\\n(.*?)\\nEND $name" $tech_text -> body]
        && [regexp -line {^\s*RESISTANCE\s+([0-9.]+)} $body -> ohms]} {
      $layer setResistance $ohms
    }
  }

  # Extract and annotate each corner
  # The kit's rules are nominal. As in sign-off, the slow and fast corners
  # take every capacitance 12% above and below them, the spread of the kit's
  # other rule sets. extract_parasitics alone annotates no net for the timer,
  # so each corner is written as SPEF and read back, and the partition views
  # read the same files.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}
  dict for {corner scale} $capacitance_scale {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::output/${prefix}_$corner.spef
    if {$corner in $::corners} {
      read_spef -corner $corner $::output/${prefix}_$corner.spef
    }
  }
}
