# Pin placement

source [file dirname [info script]]/setup.tcl
open_stage pdn

# Place cells roughly to guide the pins
global_placement -skip_io -density $place_density

if {$design eq "disparity_histogram"} {

  # Put every signal pin on the edge that faces the top's band
  # The pins gather at the logic column's end of the edge, so that few wires
  # run under the bottom bank.
  set die_right [expr {double([[[ord::get_db_block] getDieArea] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set_io_pin_constraint -pin_names [get_ports *] -region bottom:[expr {$die_right - $pin_span}]-$die_right
  place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1

} else {

  # Find the band from its rows, and the middle channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_bottom 1e9
  set band_top 0
  foreach row [$block getRows] {
    set band_bottom [expr {min($band_bottom, double([[$row getBBox] yMin]) / $dbu)}]
    set band_top [expr {max($band_top, double([[$row getBBox] yMax]) / $dbu)}]
  }
  set middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2.0}]
  set test_left [expr {$middle - $test_pin_span / 2.0}]
  set test_right [expr {$middle + $test_pin_span / 2.0}]

  # Stripes enter on the west edge of the band
  set_io_pin_constraint -pin_names [get_ports px*] -region left:$band_bottom-$band_top

  # Obstacle stream and register port leave on the east edge of the band
  set_io_pin_constraint -pin_names [get_ports {obs_* reg_*}] -region right:$band_bottom-$band_top

  # Test pins sit on the south edge around the channel between the southern partitions
  set_io_pin_constraint -pin_names [get_ports {test_clk test_mode scan_en scan_in* scan_out*}] \
    -region bottom:$test_left-$test_right

  # Clock and reset enter at the north centre
  set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region top:[expr {$middle - 10}]-[expr {$middle + 10}]

  place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2
}

save_stage pins
