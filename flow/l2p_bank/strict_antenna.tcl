# l2p_bank stricter antenna repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/../reroute.tcl

read_views {slow fast}
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints
read_wire_parasitics
set_signal_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set gds_files [concat $platform_dir/gds/sg13g2_stdcell.gds [lmap master $sram_masters { string cat $platform_dir/gds/$master.gds }]]
set route_args [list -output_drc $build_dir/reports/strict_drc.rpt -droute_end_iter 64 -verbose 1]
set rounds 3

# Mend the flagged gates until the stricter check passes
# Each round streams the routed database, runs the check on the partition
# alone and puts a diode at every flagged input. A round that leaves a gate
# over the limit is followed by another, and the stage stops after the last.
set places [note_places]
set masters [note_masters]
for {set round 0} {1} {incr round} {
    set findings [strict_findings l2p_bank $round $gds_files {}]
    if {[llength $findings] == 0} break
    if {$round == $rounds} {
        puts "strict: FAIL, [llength $findings] gates over the limit after $rounds rounds"
        exit 1
    }

    # Place a diode beside each flagged input
    remove_fillers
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
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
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
if {$violations > 0} { fail "check_antennas reports $violations nets over the ratio" }
puts "strict: [strict_diode_count] diodes added in $round rounds"

check_stage strict 1 cells
write_db $build_dir/5_3_strict.odb
puts "Wrote $build_dir/5_3_strict.odb"
