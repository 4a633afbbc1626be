# Disparity histogram partition settings

# synthesis
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist}
set partitions {}
set partition_memories {}
set clock_period 8.695

# floorplan
# The banks' halos are routing space: the clearance above and below each
# channel's rows carries its buses along the banks' pins, and the corridor
# between the bank column and the logic column carries them to the logic and
# the pins. The margin below the core carries pin wires along the bottom bank.
# At a clearance of 12 um the channels overflowed in global routing, and
# nets crossed the banks instead, so each clearance is 24 um. Three rows
# hold a channel's read registers, and the logic column takes the rest; with
# four, the channels stayed half empty and the column was packed over 90%.
set cell_utilization 0.56
set channel_rows 3
set pin_clearance 24.0
set pair_gap 2.0
set corridor 80.0
set logic_width_min 20.0
set die_margin {2.0 40.0 2.0 2.0}
set top_signal_layer Metal5

# power grid
# The top's TopMetal2 straps land on these straps, so strap_pitch must stay
# below the top's channel range.
set strap_width 2.2
set strap_spacing 2.2
set strap_pitch 25.2
set bank_stripe_width 2.0
set bank_stripe_pitch 20.0
set bank_stripe_offset 6.0

# pins
set pin_span 300.0

# placement
set place_density 0.70
set port_buffers_per_row 3
set port_buffer_step 9.0

# scan
# The reset synchronizer's first stage is found by name, so that the
# stitching keeps its second stage next on the chain.
set scan_chains 4
set scan_spread_pct 5.0
set scan_flop_pattern sg13g2_sdfrbpq_*
set scan_port_buffer sg13g2_buf_1
set reset_first_stage {u_reset_sync*first_stage*}

# clock tree
set cts_root_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set slew_margin 30
set cap_margin 40
set hold_margin 0.05
set hold_buffer_percent 10
set repair_displacement {2000 400}

# reset tree
# The reset mux drives all 324 reset pins, and in test mode rst_n must reach
# them within 4.0 ns.
set reset_tree_driver u_reset_mux/u_mux
set reset_tree_fanout 8
set reset_leaf_buffer sg13g2_buf_4
set reset_trunk_buffer sg13g2_buf_8

# output drive
# A top wire of 0.32 pF from an output pin gave a 2.0 ns slew behind
# sg13g2_buf_1, over its 0.3 pF limit. sg13g2_buf_4 is allowed 1.2 pF and
# drives 0.35 pF with about 0.6 ns at the slow corner. The pins' end of the
# logic column is over 90% full, so the buffers stand beside their drivers.
set output_buffer_cell sg13g2_buf_4
set output_buffer_at_driver 1

# routing
# Metal2 keeps 0.3 of its tracks back for pin access. The upper layers keep
# none, because each channel's buses need every track of its height.
set bottom_signal_layer Metal2
set layer_adjustments {Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0}

# antennas
# Every gate on an input pin's net gets a diode in the clock stage, for the
# top's wires to it, and moves at most diode_displacement (x, y in um) to
# find room. Long nets inside the partition are repaired on the global
# routes, and what the detailed routes still break gets at most
# antenna_rounds more rounds of diodes and detailed routing.
set diode_cell sg13g2_antennanp
set port_diodes 1
set diode_displacement {20 8}
set antenna_iterations 3
set antenna_margin 10
set antenna_rounds 2

# finish
# Each mode of the sign-off constraints is reported with its clock and its
# test control values.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final_modes {
  func {clock clk cases {test_mode 0 scan_en 0}}
  capture {clock test_clk cases {test_mode 1 scan_en 0}}
  shift {clock test_clk cases {test_mode 1 scan_en 1}}
}
