# Obstacle extractor top settings

# synthesis
set memories {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set partitions {disparity_histogram}
# The partition's RTL is elaborated before it is kept as a black box, so its
# memories must be known too.
set partition_memories {RM_IHPSG13_2P_512x32_c2_bm_bist}
set clock_period 8.695

# wire model
# On the routed top, extracted wire capacitance at the slow corner was 1.28
# times the placement estimate and 1.17 times the global-route estimate over
# 1,661 sampled nets, and 1.31 and 1.41 times on the nets over 60 fF
# (runs/top_wire_model.rst). The estimates are raised to match, so that repair
# before routing holds the slew and capacitance margins on the routed wires.
set wire_cap_scale 1.3

# floorplan
set top_signal_layer TopMetal1
# The band's rows start at 50% standard-cell utilization. At 55% the band's
# east half, around the memory stack and the record file, overflowed in global
# routing and pushed nets across the partitions.
set cell_utilization 0.50
set channel_edge 20.0
set channel_min 15.0
set channel_max 40.0
set halo_x 5.0
set halo_y 2.0
set band_margin 2.4
set memory_inset 30.0
set memory_escape 7.56
# The stack stands upright at the band's west end, where no partition has
# its pins. Placed as drawn, the stack covered a partition's pins in every
# position tried, and the wires that crossed it on TopMetal1 overflowed in
# global routing: 1,991 at the north-east with a strip of 16 rows, 5,491 with
# 32 rows, 3,525 and 4,651 with the stack 130 and 250 um from the east end,
# 8,630 with the memories facing a channel between them, and 26,431 halfway
# up the band. Upright at the west end it routed without overflow
# (runs/top_floorplan.rst).
set memory_stack_row north
set memory_stack_column west
set memory_west_strip 60.0
set memory_north_strip 60.48
set memory_channel_rows 0


# power grid
set memory_stripe_width 2.0
set memory_stripe_pitch 20.0
set memory_stripe_offset 6.0
set tap_height 40.0
set tap_spacing 5.0

# pins
set test_pin_span 200.0

# placement
# Routability-driven placement spreads the record file and the labeler's
# read multiplexers, which global routing found over their supply.
set place_density 0.70
set place_routability 1

# global route
set bottom_signal_layer Metal2
# Metal2 and Metal3 keep 50% and 30% of their tracks back. With 65% and 50%,
# the stitched and clocked top overflowed by 5,106 after 30 rounds, and by
# 1,991 after 20 rounds with these, on 0.6 m less wire.
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set groute_iterations 20
set groute_repair 1
set groute_antennas 0
set groute_repair_tns 10
set groute_repair_passes 2

# detailed routing
# The router's passes are capped, so that a crowded top ends with its
# markers reported instead of running for hours. The first routed top, with
# its memories as drawn at the north-east, had 40,137 markers after the
# router's first pass and 16,303 after its second.
set droute_end_iteration 20

# antennas
# Diodes go in after detailed routing, because diode insertion on the global
# routes reroutes incrementally. Each round reruns the router's first passes.
set diode_cell sg13g2_antennanp
set antenna_margin 10
set antenna_rounds 1

# scan
# The top's own chains take ports 16 to 19, after the partitions' sixteen.
# The slot ring runs on the ungated test clock during shift, so its flops
# stay off the chains with their scan pins tied.
set scan_chains 4
set scan_first_port 16
set scan_top_slot 4
set scan_spread_pct 5.0
set scan_flop_pattern sg13g2_sdfrbpq_*
set scan_port_buffer sg13g2_buf_1
set scan_excluded [list {slot\\\[*}]
set reset_first_stage {u_reset_sync*first_stage*}
# The band is 1.67 mm wide, so its chains run as one serpentine along it in
# lanes of about two rows.
set scan_order serpentine
set scan_lane_height 7.56

# clock tree
# The partitions' clock pins and the memories take the region clock ahead of
# the flops' tree, as the partition's banks do.
set cts_root_buffer sg13g2_buf_8
set cts_ndr none
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
# The band is 1.66 mm wide, so the trunk takes a buffer every 200 um rather
# than the partition's 100.
set cts_buffer_distance 200
# A buffer of sg13g2_buf_8 at a leaf drives about 250 um of routed wire and
# its loads within the 150 ps clock slew limit at typical.
set cts_max_wire_length 250
# The registers behind one enable gate spread over up to 0.5 x 1.1 mm of the
# band. A gate for each group of them within 250 um (no group under 8
# registers) gave 507 gates for 161 and took the latency below a gate from
# 1.07 to 0.67 ns at most on the placement estimate; 400 um and 16 gave 313
# gates and worse slack (runs/top_gate_clones.rst).
set cts_gate_clone_cell sg13g2_slgcp_1
set cts_gate_clone_span 250
set cts_gate_clone_min 8
# Gates whose groups share a centre stand at least 20 um apart in x or y;
# piles of up to 12 gates left shorts that no route cleared.
set cts_gate_clone_spacing 20
# The ungated registers' branch is then delayed to the gated registers' mean.
# It stops at the first buffer past the mean less 0.03 ns, which errs late:
# extracted wires add more to the gated subtrees than to that branch.
set cts_balance_buffer sg13g2_buf_8
set cts_balance_tolerance 0.03
set cts_balance_buffers_max 8
set slew_margin 30
set cap_margin 40
set hold_margin 0.05
set hold_buffer_percent 10
set repair_displacement {2000 400}

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}


# test clock port
set test_clock_port test_clk
set test_clock_buffer sg13g2_buf_8

# partition clocks
# The routed partition's tree puts its registers 1.38 ns behind its clock pin
# at the slow corner (mean, scripts/physical_report.tcl), so its pin takes the
# region clock that much before the top's registers do.
# The clock gate drives the wire through one strong repeater per
# partition_clock_step, and sg13g2_buf_2 cells at the pin add the rest.
# Repeaters of sg13g2_buf_4 every 80 um alone put the pins over a
# nanosecond late.
set partition_clock_pin clk
set partition_clock_latency 1.38
set partition_clock_tolerance 0.2
set partition_clock_driver sg13g2_buf_16
set partition_clock_step 600.0
set partition_clock_buffer sg13g2_buf_2
set partition_clock_buffers_max 30
