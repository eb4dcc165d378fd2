# l2p_engine antenna ECO

source flow/l2p_engine/layout.tcl
source flow/reroute.tcl

read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Find the gates still over the ratio
set report $build_dir/reports/antenna_before.rpt
set violations [check_antennas -report_file $report]
puts "antenna: $violations nets over the ratio after the routed ECO"
set gates {}
set pin ""
set source [open $report]
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
        set pin $inst_name
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
        dict set gates $pin 1
    }
}
close $source

# Keep a clean database as it is
if {$violations == 0} {
    write_db $build_dir/5_2_antenna.odb
    puts "antenna: wrote $build_dir/5_2_antenna.odb unchanged"
    exit
}

# Size up each gate
# The ECO's diode rounds left a gate in the crowded rows west of the SRAM column over the ratio, because each diode
# was legalized away from it. The next drive strength has about twice the gate area, which halves the ratio.
set before [note_places]
remove_fillers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental
dict for {name -} $gates {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> stem strength]} { error "antenna: no drive strength in $master" }
    set larger ""
    foreach next {2 4 8 16} {
        if {$next > $strength && [llength [get_lib_cells */$stem$next]]} { set larger $stem$next; break }
    }
    if {$larger eq ""} { error "antenna: no larger cell than $master for $name" }
    replace_cell $name $larger
    puts "antenna: $name from $master to $larger"
}
detailed_placement

# Route the nets of resized and moved cells again
reroute_touched $before antenna $build_dir/reports/antenna_congestion.rpt \
    [list -output_drc $build_dir/reports/antenna_drc.rpt -droute_end_iter 64 -verbose 1] $gates
set violations [check_antennas -report_file $build_dir/reports/antenna_after.rpt]
puts "antenna: $violations nets over the ratio after sizing"

# Fill the empty sites again
filler_placement $fill_cells
global_connect

check_placement -verbose
check_macros
check_supply_pins
write_db $build_dir/5_2_antenna.odb
puts "antenna: wrote $build_dir/5_2_antenna.odb"
