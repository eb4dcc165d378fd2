# l2p_bank flow settings

# floorplan
set start_utilization 0.52
set sram_halo 20.0
# The straps over the tag array reach the grid only through the rows beyond its ends. A 72 um channel between the
# data ways and the tag array puts a VDD and a VSS strap over both those rows and the band's.
set tag_channel 72.0
set row_height 3.78
set site_width 0.48
set core_margin_x 4.80
set core_margin_y 3.78

# pins
set pin_layers {Metal3 Metal5}
set clock_pin_layer Metal5
set pin_spacing_tracks 2

# power grid
set supply_pin_layer TopMetal1

# routing
set wire_cap_scale {slow 1.3 fast 0.88}
set signal_layers {Metal2 Metal5}

# placement
set placement_density 0.60
set tie_tile 30.0

# scan
set scan_chains 4
set scan_stripe 40.0
