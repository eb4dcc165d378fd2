# l2p_bank routing

source [file dirname [info script]]/common.tcl

read_views {slow fast}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
read_wire_parasitics
set_signal_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# Protect the partition inputs
# A diode beside each input pin protects the top's wire to it in all four
# instances. The abstract states it on the partition's top signal layer,
# because on some inputs it joins the pin only there.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set diode [odb::dbInst_create $block $diode_master pin_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    incr diodes
}
detailed_placement
global_connect
puts "Diodes at the partition inputs: $diodes"

# Derate the routing resources
# Crowding Metal2 slows detailed routing, so global routing leaves it the
# most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack grt

# Repair on global-route parasitics
# The hold margin covers the routed SRAM clock net, whose slew raises the
# SRAM input hold: a margin of 0.08 ns left the fast corner 0.05 ns short
# at the data inputs once extracted.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.15 -setup_margin 0.0
global_connect

# Legalize and reroute the moved nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack repair

# Protect long nets against antenna charge
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose

# Fill the empty sites
# Plain fill cells only, because the kit's decap cells break Metal1 spacing.
# They go in before detailed routing, which then routes around them.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# Route in detail
set route_args [list -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Repair the remaining antenna violations
# Each round frees the fill, inserts diodes and routes again.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    puts "Antenna repair round $round"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/route_antennas.rpt

check_stage route 1 cells
write_db $build_dir/5_route.odb
puts "Wrote $build_dir/5_route.odb"
