# Obstacle extractor top settings

# synthesis
set memories {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set partitions {disparity_histogram}
# The partition's RTL is elaborated before it is kept as a black box, so its
# memories must be known too.
set partition_memories {RM_IHPSG13_2P_512x32_c2_bm_bist}
set clock_period 8.695

# floorplan
set top_signal_layer TopMetal1
set cell_utilization 0.55
set channel_edge 20.0
set channel_min 15.0
set channel_max 40.0
set halo_x 5.0
set halo_y 2.0
set band_margin 2.4
set memory_inset 30.0
set memory_escape 7.56
set memory_north_strip 60.48


# power grid
set memory_stripe_width 2.0
set memory_stripe_pitch 20.0
set memory_stripe_offset 6.0
set tap_size 40.0
set tap_spacing 5.0

# pins
set test_pin_span 200.0

# placement
set place_density 0.70

# global route
set bottom_signal_layer Metal2
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set groute_iterations 30
