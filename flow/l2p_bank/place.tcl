# l2p_bank timing repair and detailed placement

source [file dirname [info script]]/common.tcl

read_views {slow fast}
read_db $build_dir/3_spares.odb
read_constraints
read_wire_parasitics
set_signal_layers
set block [ord::get_db_block]
estimate_parasitics -placement
report_corner_slack before

# Buffer the partition pins
# Every pin meets one buffer, so the top sees one known load and drive at
# each pin. The clock pin is left to the clock tree.
set_dont_use $dont_use_cells
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
global_connect

# Repair slew, capacitance and fanout
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup
# Clocks are still ideal, so only setup is repaired here. Hold at the SRAM
# inputs is left for the clock tree, whose leaf branch sets it.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing at placement
set report $build_dir/reports/place.rpt
file mkdir $build_dir/reports
tee -file $report {report_corner_slack place}
tee -append -file $report {report_design_area}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 10 -format end}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [format "Cells: %d, standard-cell area %.0f um2" [llength [get_cells *]] [cell_area]]

check_stage place 1 cells
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
puts "Wrote $build_dir/3_place.odb"

# Estimate the routing
# A trial global route, not saved, gives the congestion of this placement.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/place_congestion.rpt
