# Physical report of a level

# Writes what scripts/physical_judge.py judges, one fact a line: the outline, the rows, the macros, every
# instance with its area, and the clock arrival at every register and macro clock pin.

source [file join [file dirname [file normalize [info script]]] script_procs.tcl]

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set level [setting PHYS_LEVEL disparity_histogram]
set odb [setting PHYS_ODB build/$level/final.odb]
set out [setting PHYS_OUT build/reports/physical_$level.tsv]
set spef(slow) [setting PHYS_SPEF_SLOW build/signoff/$level/parasitics/slow_1p08V_125C.spef]
set spef(fast) [setting PHYS_SPEF_FAST build/signoff/$level/parasitics/fast_1p32V_m40C.spef]
set memories [setting PHYS_MEMORIES \
  "RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"]
set block_views [setting PHYS_BLOCK_VIEWS [expr {$level eq "obstacle_extractor" ? "build/disparity_histogram/disparity_histogram" : ""}]]
set clocks [setting PHYS_CLOCKS [expr {$level eq "obstacle_extractor"
  ? "clk clk 8.695 {test_mode 0 scan_en 0 test_clk 0} test_clk test_clk 10.0 {test_mode 1 scan_en 0 clk 0}"
  : "clk clk 8.695 {test_mode 0 scan_en 0} test_clk clk 10.0 {test_mode 1 scan_en 0}"}]]
sta::set_thread_count 2
file mkdir [file dirname $out]
set facts [open $out w]
puts "physical report: $level from $odb"

proc emit {args} {
  puts $::facts [join $args \t]
}

if {[catch {

  # Read the corners' views
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cell_corner(slow) slow_1p08V_125C
  set cell_corner(fast) fast_1p32V_m40C
  set memory_corner(slow) slow_1p08V_125C
  set memory_corner(fast) fast_1p32V_m55C
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [need_file $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
    foreach memory $memories {
      read_liberty -corner $corner [need_file $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib]
    }
    foreach view $block_views {
      read_liberty -corner $corner [need_file ${view}_$corner.lib]
    }
  }
  read_db [need_file $odb]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  emit level $level

  # Write the outline, rows and macros
  proc box {rect} {
    lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { expr {double($value) / $::dbu} }
  }
  emit die {*}[box [$block getDieArea]]
  emit core {*}[box [$block getCoreArea]]
  foreach row [$block getRows] {
    emit row {*}[box [$row getBBox]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      emit macro [$inst getName] [$master getName] {*}[box [$inst getBBox]]
    }
  }

  # Write every instance
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    emit instance [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] $area
  }

  # Read the extracted parasitics
  foreach corner {slow fast} {
    read_spef -corner $corner [need_file $spef($corner)]
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read report_parasitic_annotation"
  }
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net in {"" NULL}} {
      continue
    }
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
        emit unannotated $name
        break
      }
    }
    $connected finish
  }

  # Measure each clock's arrival at its sinks
  # Each clock is timed alone with the other clock port and the test controls held, as in its own mode. The
  # arrival is the late one of the sink's active edge, without derates.
  source /opt/signoff/sdc.tcl
  foreach {clock port period cases} $clocks {
    create_clock -name $clock -period $period [get_ports $port]
    dict for {held value} $cases {
      set_case_analysis $value [get_ports $held]
    }
    set_propagated_clock [get_clocks $clock]
    sta::worst_slack_cmd max
    foreach pin [all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} {
        set edge rise
      }
      set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
      set arrivals {}
      dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        lassign $key name corner
        if {$name eq $clock} {
          dict set arrivals $corner [expr {[dict exists $arrivals $corner] ? max($time, [dict get $arrivals $corner]) : $time}]
        }
      }
      if {![dict size $arrivals]} {
        emit unclocked $clock $kind [get_full_name $pin]
      }
      dict for {corner time} $arrivals {
        emit arrival $clock $corner $kind [get_full_name $pin] [format %.4f [expr {$time * 1e9}]]
      }
    }
    delete_clock [get_clocks $clock]
    dict for {held value} $cases {
      unset_case_analysis [get_ports $held]
    }
  }

} message]} {
  emit error $message
  close $facts
  puts "physical report failed: $message"
  exit 1
}
emit end
close $facts
puts "physical report written to $out"
exit 0
