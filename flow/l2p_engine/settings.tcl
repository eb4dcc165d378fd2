# l2p_engine flow settings

# floorplan
# The spine is sized for 42% of its rows, below the partition's 52%, because its north-south buses and the miss
# table's compare logic need the Metal2 to Metal4 tracks that a denser spine left to detailed routing as shorts.
# At 40% the waiting list's cells pushed the die over its area goal.
set start_utilization 0.42
set sram_halo 20.0
set sram_gap 120.0
# The park SRAM column stands 60 um east of the western partitions, so that their pins can spread north and south
# before they cross it on Metal5. With the SRAM's own 20 um halo, global routing overflowed over the column there.
set sram_column_gap 60.0
set partition_halo 2.0
set spine_min 460.0
set channel_max 30.0
set strip_min 20.0
set row_height 3.78
set site_width 0.48

# pins
set pin_layers {Metal2 Metal4}
set clock_pin_layer Metal4
set pin_spacing_tracks 2

# power grid
set supply_pin_layer TopMetal2

# routing
set wire_cap_scale {slow 1.3 fast 0.88}
set signal_layers {Metal2 TopMetal1}

# placement
set placement_density 0.62
set tie_tile 30.0

# scan
set scan_chains 4
set first_scan_chain 16
