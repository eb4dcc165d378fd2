# l2p_bank routed timing repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/../reroute.tcl

read_views {slow fast}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
read_wire_parasitics
set_signal_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the routed parasitics
read_spef -corner slow $build_dir/spef/5_route_slow.spef
read_spef -corner fast $build_dir/spef/5_route_fast.spef
report_corner_slack routed

# Note every cell and its place
set before [note_places]

# Repair slew, setup and hold on the extracted parasitics
# Hold at the data way inputs reads up to 0.15 ns worse once extracted than
# at global route, because the routed SRAM clock net has a slower slew.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
global_connect
detailed_placement

# Route the nets of new and moved cells again
set route_args [list -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
reroute_touched $before ECO $build_dir/reports/eco_congestion.rpt $route_args
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    puts "Antenna repair round $round"
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_placement
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# Fill the empty sites again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

check_stage eco 1 cells
write_db $build_dir/5_eco.odb
puts "Wrote $build_dir/5_eco.odb"
