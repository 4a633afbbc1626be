# OpenROAD session setup

set design $::env(DESIGN)
set flow [file dirname [file normalize [info script]]]
set output $::env(OUTPUT)
set_thread_count $::env(THREADS)
source $flow/$design.tcl

# Scan defaults
# A level with its own scan ports from scan_in[0] and no flop kept off its
# chains needs neither setting.
if {![info exists scan_first_port]} {
  set scan_first_port 0
}
if {![info exists scan_excluded]} {
  set scan_excluded {}
}

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach memory $memories {
  lappend lefs $kit/sg13g2_sram/lef/$memory.lef
}
foreach partition $partitions {
  lappend lefs $::env(PARTITION_DIR)/$partition/$partition.lef
}

# Corners
# A partition's timing views are written with one corner loaded, so CORNERS
# can name a single corner.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set cell_corner(typ) typ_1p20V_25C
set memory_corner(slow) slow_1p08V_125C
set memory_corner(fast) fast_1p32V_m55C
set memory_corner(typ) typ_1p20V_25C
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach memory $memories {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib
  }
  foreach partition $partitions {
    read_liberty -corner $corner $::env(PARTITION_DIR)/$partition/${partition}_$corner.lib
  }
}

# Constraints
# The flow SDC leaves test_mode and scan_en free, so that repair sees
# functional, capture and shift paths together.
set sdc $::env(SDC)

# Cells kept out of synthesis and repair
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Scale the platform's wire capacitance
# A level may set wire_cap_scale, so that placement and global-route estimates
# come nearer its extracted wires. The platform's values are read from its
# own file and raised by that factor, resistance unchanged.
proc scale_wire_capacitance {scale} {
  set stream [open $::platform/setRC.tcl]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
      set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}]
    }
  }
}

# Open a stage database with its constraints and wire model
proc open_stage {stage} {
  read_db $::output/$stage.odb
  read_sdc $::sdc
  source $::platform/setRC.tcl
  if {[info exists ::wire_cap_scale]} {
    scale_wire_capacitance $::wire_cap_scale
  }
  set_dont_use $::dont_use
}

# Remove chains of repair buffers
# Setup repair can string dozens of sg13g2_buf_1 cells, one after another,
# onto a path and then give up on it: a partition output into the register
# port's overrun counter came out behind 41 of them, 5 ns of delay, at -1.26 ns.
# Chains of at least min_length repair buffers, each driving only the next,
# are taken out again.
proc remove_buffer_chains {min_length} {
  set next {}
  set has_previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [llength [[$output getNet] getBTerms]] == 0} {
      set load [[lindex $loads 0] getInst]
      if {[string match rebuffer* [$load getName]]} {
        dict set next [$inst getName] [$load getName]
        dict set has_previous [$load getName] 1
      }
    }
  }
  set names {}
  dict for {first second} $next {
    if {[dict exists $has_previous $first]} {
      continue
    }
    set chain [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  puts "Removing [llength $names] buffers in chains of $min_length or more"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

# Shortest chain of repair buffers that is taken out
set buffer_chain_min 4

# Write a stage database through a temporary file
proc save_stage {stage} {
  write_db $::output/$stage.tmp.odb
  file rename -force $::output/$stage.tmp.odb $::output/$stage.odb
}
