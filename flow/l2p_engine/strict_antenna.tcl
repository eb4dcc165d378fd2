# l2p_engine stricter antenna repair

source flow/l2p_engine/layout.tcl
source flow/reroute.tcl

read_db $build_dir/5_2_antenna.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

set route_args [list -output_drc $build_dir/reports/strict_drc.rpt -droute_end_iter 64 -verbose 1]
set rounds 3

# Leave the partitions' cells empty in the GDS of each round
# The partitions' own stage has cleared their gates, and the whole top with
# their layout in takes about 24 minutes to check. The rounds therefore see
# the top's own cells only, and make antenna-strict checks the whole top
# with the partitions in.
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/$park_sram.gds]
set ::env(GDS_ALLOW_EMPTY) "$::env(GDS_ALLOW_EMPTY)|l2p_bank"

# Mend the flagged gates until the stricter check passes
set places [note_places]
set masters [note_masters]
for {set round 0} {1} {incr round} {
    set findings [strict_findings l2p_engine $round $gds_files {}]
    if {[llength $findings] == 0} break
    if {$round == $rounds} { error "[llength $findings] gates over the limit after $rounds rounds" }

    # Place a diode beside each flagged input
    remove_fillers
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
    global_route -start_incremental
    set before [note_places]
    set diodes [add_strict_diodes $findings $round]
    legalize_only $diodes
    global_connect
    reroute_touched $before strict $build_dir/reports/strict_congestion_$round.rpt $route_args
    check_router_drc $build_dir/reports/strict_drc.rpt

    # Repair what the flow's own check flags on the rerouted nets
    for {set repair 1} {$repair <= 3 && [check_antennas] > 0} {incr repair} {
        puts "strict: antenna repair round $repair"
        set before [note_places]
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        legalize_only [new_cells $before]
        global_connect
        detailed_route {*}$route_args
        check_router_drc $build_dir/reports/strict_drc.rpt
    }

    # Fill the empty sites again
    filler_placement $fill_cells
    global_connect
}

# Check that only diodes were added
check_unmoved $places $masters $fill_cells
set violations [check_antennas -report_file $build_dir/reports/strict_antennas.rpt]
if {$violations > 0} { error "check_antennas reports $violations nets over the ratio" }
puts "strict: [strict_diode_count] diodes added in $round rounds"

check_placement -verbose
check_macros
check_supply_pins
write_db $build_dir/5_3_strict.odb
puts "strict: wrote $build_dir/5_3_strict.odb"
