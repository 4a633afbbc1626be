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
set cell_utilization 0.56
set channel_rows 4
set pin_clearance 12.0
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
