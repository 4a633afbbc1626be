# Procedures of the top's routing stages (flow/eco.tcl, flow/repair.tcl)

# Keep the port nets and the input ports' buffers and diodes
# Repair leaves them as the clock stage built them. An output's buffer stays
# free, because hold repair on a register that drives it alone must put its
# delay cells ahead of it: with the buffer kept, the stage stopped on
# reg_rdata[8] (RSZ-3009, no load to buffer).
proc keep_port_nets {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $net setDoNotTouch 1
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Group placed loads by halving along the longer side
# Groups cut from one sorted list spanned the whole die in the other
# direction, and one register sat 183 ps of clock slew from its buffer.
# Each element of placed is {pin x y}.
proc place_groups {placed size} {
  if {[llength $placed] <= $size} {
    return [list $placed]
  }
  set xs [lmap load $placed {lindex $load 1}]
  set ys [lmap load $placed {lindex $load 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 1 : 2}] $placed]
  # Halve at a multiple of the group size, so that few groups come out short
  set groups [expr {([llength $placed] + $size - 1) / $size}]
  set half [expr {($groups + 1) / 2 * $size}]
  return [concat [place_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [place_groups [lrange $sorted $half end] $size]]
}

# Loads of a clock buffer or repair buffer, at most this many
set clock_fanout_max 8

