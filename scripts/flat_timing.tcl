# Flat timing across the hierarchy

# The partition's netlist and SPEF are read under every one of its instances, and the top's constraints are the
# only ones read, so paths between the levels are timed on both levels' own wires. The port budgets then count
# from the mean clock arrival over every register of the flat design, partitions included, while sign-off of the
# top alone counts only the top's own registers. Paths that cross no boundary are timed here too, but are judged
# by sign-off of each level.

sta::set_thread_count 2
set failures {}

source [file join [file dirname [file normalize [info script]]] script_procs.tcl]

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# Read the run's settings
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set top [setting FLAT_TOP obstacle_extractor]
set block [setting FLAT_BLOCK disparity_histogram]
set netlists [setting FLAT_NETLISTS "build/$block/final.v build/$top/final.v"]
set sdc [setting FLAT_SDC constraints/$top/$mode.sdc]
set spef_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set top_spef [setting FLAT_TOP_SPEF build/signoff/$top/parasitics/$spef_corner.spef]
set block_spef [setting FLAT_BLOCK_SPEF build/signoff/$block/parasitics/$spef_corner.spef]
set out [setting FLAT_OUT build/reports/flat_timing]
set unannotated_limit [setting FLAT_UNANNOTATED_MAX 0]
set path_count [setting FLAT_PATHS 10]
set from_ports [setting FLAT_FROM ""]
set memories [setting FLAT_MEMORIES \
  "RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"]
set label "$top $mode $corner"
puts "flat timing: $label"

if {[catch {

  # Pick the corner's views
  # The SRAMs are characterized down to -55 C, the cells to -40 C.
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  switch $corner {
    slow { set cell_corner slow_1p08V_125C; set memory_corner slow_1p08V_125C }
    fast { set cell_corner fast_1p32V_m40C; set memory_corner fast_1p32V_m55C }
    default { error "FLAT_CORNER must be slow or fast, not $corner" }
  }
  read_liberty [need_file $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
  foreach memory $memories {
    read_liberty [need_file $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib]
  }

  # Link both levels as one hierarchy
  set modules {}
  foreach netlist $netlists {
    set text [read [set channel [open [need_file $netlist]]]]
    close $channel
    foreach {match module} [regexp -all -inline -line {^\s*module\s+(\S+)} $text] {
      if {[dict exists $modules $module]} {
        error "module $module is defined in both [dict get $modules $module] and $netlist"
      }
      dict set modules $module $netlist
    }
    read_verilog $netlist
  }
  if {$block ne $top && ![dict exists $modules $block]} {
    error "no netlist defines $block"
  }
  link_design $top
  set instances {}
  if {$block ne $top} {
    set instances [lsort [lmap cell [get_cells -hierarchical -quiet -filter "ref_name == $block"] { get_full_name $cell }]]
    if {![llength $instances]} {
      error "$top holds no instance of $block"
    }
  }
  puts "linked $top with [llength [get_cells -hierarchical *]] instances, $block at: [join $instances {, }]"

  # Read the parasitics of every level
  # A SPEF of another design would annotate almost nothing and leave only warnings, so its design name is
  # compared first.
  proc spef_design {path} {
    set channel [open [need_file $path]]
    set design ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
        break
      }
    }
    close $channel
    return $design
  }
  set spefs [list $top_spef $top]
  if {$block ne $top} {
    lappend spefs $block_spef $block
  }
  foreach {path design} $spefs {
    if {[set found [spef_design $path]] ne $design} {
      error "$path is the SPEF of '$found', not of $design"
    }
  }

  # Read one SPEF's nets
  # Gives the units in pF and ohm, and each net that keep_net accepts as {name conn caps resistors}. Names
  # come out of the name map. Coupling capacitors are grounded on the net's own node, as the timer does.
  set ::foreign_caps 0
  set ::foreign_cap_total 0.0
  proc parse_spef {path keep_net} {
    set channel [open $path]
    set map {}
    set nets {}
    set section ""
    set cap_unit 1.0
    set res_unit 1.0
    set unmap {token {
      upvar map map
      if {[regexp {^\*(\d+)(.*)$} $token -> index rest] && [dict exists $map *$index]} {
        return [dict get $map *$index]$rest
      }
      return $token
    }}
    while {[gets $channel line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      set first [lindex $words 0]
      switch -- $first {
        *C_UNIT {
          set cap_unit [expr {[lindex $words 1] * [dict get {PF 1.0 FF 0.001} [string toupper [lindex $words 2]]]}]
          continue
        }
        *R_UNIT {
          set res_unit [expr {[lindex $words 1] * [dict get {OHM 1.0 KOHM 1000.0} [string toupper [lindex $words 2]]]}]
          continue
        }
        *NAME_MAP - *PORTS - *CONN - *CAP - *RES {
          set section $first
          continue
        }
        *D_NET {
          set net [apply $unmap [lindex $words 1]]
          set conn {}
          set caps {}
          set resistors {}
          set section *D_NET
          continue
        }
        *END {
          if {[{*}$keep_net $net $conn]} {
            lappend nets [list $net $conn $caps $resistors]
          }
          set section ""
          continue
        }
      }
      switch -- $section {
        *NAME_MAP {
          if {[llength $words] == 2} {
            dict set map $first [lindex $words 1]
          }
        }
        *CONN {
          if {$first in {*P *I}} {
            lappend conn [list $first [apply $unmap [lindex $words 1]] [lindex $words 2]]
          }
        }
        *CAP {
          # A coupling capacitor may name another net's node first, or
          # only other nets' nodes: it is grounded on this net's node, and
          # one with no node of this net is left out and counted.
          set value [expr {[lindex $words end] * $cap_unit}]
          if {[llength $words] == 3} {
            lappend caps [list [apply $unmap [lindex $words 1]] $value]
          } elseif {[llength $words] == 4} {
            set own ""
            foreach node [list [apply $unmap [lindex $words 1]] [apply $unmap [lindex $words 2]]] {
              if {[string first $net: $node] == 0 || [lsearch -exact -index 1 $conn $node] >= 0} {
                set own $node
                break
              }
            }
            if {$own ne ""} {
              lappend caps [list $own $value]
            } else {
              incr ::foreign_caps
              set ::foreign_cap_total [expr {$::foreign_cap_total + $value}]
            }
          } else {
            error "$path: unreadable capacitor line: $line"
          }
        }
        *RES {
          if {[llength $words] == 4} {
            lappend resistors [list [apply $unmap [lindex $words 1]] [apply $unmap [lindex $words 2]] \
              [expr {[lindex $words 3] * $res_unit}]]
          }
        }
      }
    }
    close $channel
    return $nets
  }

  # Join the nets that cross the boundary
  # The timer keys a net's parasitics on the highest net above it, so the top's segment of a net that enters a
  # partition replaces the partition's segment, and the driver or loads inside are left with no wire. Each such
  # net is therefore written again as one network: the top's segment, and the partition's segment of every
  # instance pin on it, joined at the pin.
  proc crosses {net conn} {
    foreach entry $conn {
      if {[lindex $entry 0] eq "*I" && [lsearch -exact $::instances [lindex [split [lindex $entry 1] :] 0]] >= 0} {
        return 1
      }
    }
    return 0
  }
  proc on_port {net conn} {
    expr {[lsearch -index 0 $conn *P] >= 0}
  }
  proc stitch {path} {
    set port_nets {}
    foreach net [parse_spef $::block_spef on_port] {
      foreach entry [lindex $net 1] {
        if {[lindex $entry 0] eq "*P"} {
          dict set port_nets [lindex $entry 1] $net
        }
      }
    }
    set channel [open $path w]
    puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$::top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\""
    puts $channel "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    set count 0
    foreach top_net [parse_spef $::top_spef crosses] {
      lassign $top_net name conn caps resistors
      set rename {}
      set joined_conn {}
      set segment 0
      foreach entry $conn {
        lassign [split [lindex $entry 1] :] instance pin
        if {[lindex $entry 0] ne "*I" || [lsearch -exact $::instances $instance] < 0} {
          lappend joined_conn $entry
          continue
        }
        if {![dict exists $port_nets $pin]} {
          error "$::block_spef has no net on port $pin, which $name reaches at $instance"
        }
        incr segment
        set joint $name:[expr {1000000 * $segment}]
        dict set rename [lindex $entry 1] $joint
        lassign [dict get $port_nets $pin] inner inner_conn inner_caps inner_resistors
        set inner_rename [dict create $pin $joint]
        foreach inner_entry $inner_conn {
          if {[lindex $inner_entry 0] eq "*I"} {
            lappend joined_conn [list *I $instance/[lindex $inner_entry 1] [lindex $inner_entry 2]]
          }
        }
        set local {node {
          upvar inner inner inner_rename inner_rename instance instance name name segment segment
          if {[dict exists $inner_rename $node]} {
            return [dict get $inner_rename $node]
          }
          if {[string first $inner: $node] == 0 && [string is digit [string range $node [string length $inner:] end]]} {
            return $name:[expr {1000000 * $segment + 1 + [string range $node [string length $inner:] end]}]
          }
          return $instance/$node
        }}
        foreach cap $inner_caps {
          lappend caps [list [apply $local [lindex $cap 0]] [lindex $cap 1]]
        }
        foreach resistor $inner_resistors {
          lappend resistors [list [apply $local [lindex $resistor 0]] [apply $local [lindex $resistor 1]] [lindex $resistor 2]]
        }
      }
      set total 0.0
      foreach cap $caps {
        set total [expr {$total + [lindex $cap 1]}]
      }
      puts $channel "*D_NET $name $total\n*CONN"
      foreach entry $joined_conn {
        puts $channel [join $entry]
      }
      puts $channel *CAP
      set index 0
      foreach cap $caps {
        lassign $cap node value
        if {[dict exists $rename $node]} {
          set node [dict get $rename $node]
        }
        puts $channel "[incr index] $node $value"
      }
      puts $channel *RES
      set index 0
      foreach resistor $resistors {
        lassign $resistor from to value
        if {[dict exists $rename $from]} {
          set from [dict get $rename $from]
        }
        if {[dict exists $rename $to]} {
          set to [dict get $rename $to]
        }
        puts $channel "[incr index] $from $to $value"
      }
      puts $channel "*END\n"
      incr count
    }
    close $channel
    puts "joined $count nets across the boundary into $path"
    puts [format "left out %d coupling capacitors with no node on their own net, %.6f pF in all" $::foreign_caps $::foreign_cap_total]
  }

  proc read_parasitics {} {
    if {$::block ne $::top} {
      foreach instance $::instances {
        read_spef -path $instance $::block_spef
      }
    }
    read_spef $::top_spef
    if {$::block ne $::top} {
      # Every node of the joined nets must land on its net
      sta::redirect_string_begin
      read_spef $::joined_spef
      set warnings [sta::redirect_string_end]
      set stray [regexp -all {not connected to net} $warnings]
      puts "joined nets: $stray nodes not connected to their net"
      # The parasitics are read twice (before and after the SDC): one entry
      if {$stray > 0 && [lsearch -glob $::failures "* not connected to their net"] < 0} {
        lappend ::failures "$stray nodes of the joined boundary nets are not connected to their net"
        puts [join [lrange [split [string trim $warnings] \n] 0 9] \n]
      }
    }
  }
  file mkdir $out
  set joined_spef $out/joined_${mode}_$corner.spef
  if {$block ne $top} {
    stitch $joined_spef
  }
  read_parasitics

  # Read the mode's constraints against the built tree
  # The SDC asks for clock arrivals, and the timer keeps the reduced wire models from that moment, so the
  # parasitics are read again after it.
  set ::clock_tree_built 1
  source [need_file $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  read_parasitics

  # Check the annotation
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read report_parasitic_annotation"
  }

  # Count only drivers that have a load
  # The tree builder's dummy loads and the SRAMs' unread outputs drive no net or a net without loads, so they have
  # no wire to annotate.
  set missing {}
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
    set loads 0
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
        incr loads
      }
    }
    $connected finish
    if {$loads > 0} {
      lappend missing $name
    }
  }
  puts "drivers with loads and without full parasitics: [llength $missing], limit $unannotated_limit"
  if {[llength $missing] > $unannotated_limit} {
    lappend failures "[llength $missing] loaded drivers without full parasitics"
    puts "  [join [lrange $missing 0 19] "\n  "]"
  }

  # Check that every endpoint is constrained
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_check [string trim [sta::redirect_string_end]]
  if {$setup_check ne ""} {
    lappend failures "check_setup is not clean"
    puts $setup_check
  }

  # Report slack, TNS and violators
  set stem $out/${mode}_$corner
  foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    set violators [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0.0]]
    puts [format "%-7s worst %8s ns  TNS %9s ns  violating endpoints %d" $check [ns $worst] [ns $tns] $violators]
    if {$violators > 0} {
      lappend failures "$violators $check violations"
    }
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stem.$check.rpt
  }

  # Report the paths from the named ports
  # A run that names ports must find timed paths from each of them, at setup
  # and at hold, so that a port that the constraints leave untimed fails.
  foreach port $from_ports {
    if {[get_ports -quiet $port] eq ""} {
      lappend failures "no port $port"
      continue
    }
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        lappend failures "no timed $check path from $port"
        puts [format "%-7s from %s: no timed path" $check $port]
        continue
      }
      set path [lindex $paths 0]
      puts [format "%-7s from %s: worst %8s ns at %s" $check $port [ns [$path slack]] \
        [get_full_name [get_property $path endpoint]]]
      report_checks -from [get_ports $port] -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $stem.from_$port.$check.rpt
    }
  }

  # Report the worst paths across the boundary
  # Without the top, the partition's own ports are the boundary.
  if {$block ne $top} {
    set boundary [get_pins -quiet [lmap instance $instances { string cat $instance /* }]]
  } else {
    set boundary [get_ports *]
  }
  proc region {pin} {
    foreach instance $::instances {
      if {[string first $instance/ $pin] == 0} {
        return $instance
      }
    }
    return $::top
  }
  set report [open $stem.boundary.rpt w]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    puts "worst $check paths across the boundary:"
    puts $report "worst $check paths across the boundary"
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      set line [format "  %8s ns  %s (%s) -> %s (%s)" [ns [$end slack]] $from [region $from] $to [region $to]]
      puts $line
      puts $report $line
    }
    if {![llength $ends]} {
      puts "  none"
      puts $report "  none"
    }
  }
  close $report
  report_checks -path_delay max -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 >> $stem.boundary.rpt
  report_checks -path_delay min -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 >> $stem.boundary.rpt

} message]} {
  lappend failures "error: $message"
}

# Give the verdict
if {[llength $failures]} {
  puts "FLAT TIMING FAIL $label: [join $failures {; }]"
  exit 1
}
puts "FLAT TIMING PASS $label"
exit 0
