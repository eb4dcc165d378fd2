# l2p_engine timing repair and detailed placement

source flow/l2p_engine/settings.tcl
source flow/l2p_engine/views.tcl
source flow/l2p_engine/checks.tcl

read_db $build_dir/spares.odb
file mkdir $build_dir/reports

# Read the function constraints with scan_en free
# Releasing scan_en times the shift paths together with the functional ones, so that repair sees both modes.
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]

# Give scan_en its shift timing
# scan_en only switches in shift, whose 40 ns cycle is more than four function cycles, so its paths to the scan
# enables get four cycles here instead of the 3.3 ns that the function budget would leave the tree.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

read_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Keep single-strength buffers out of repair
# sg13g2_buf_1 on the spine's long nets costs far more delay than its area saves.
set_dont_use sg13g2_buf_1

# Buffer the ports
# Every switching port needs a buffer of its own between it and the logic.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
report_corner_slack "global placement"

# Repair slew, capacitance and fanout
repair_design
report_corner_slack "repair_design"

# Legalize before timing repair
# Repair then works on legal positions, and the final legalization moves only the cells that it adds or resizes.
detailed_placement
estimate_parasitics -placement

# Remove rebuffer chains
# repair_timing can string dozens of single buffers in series on a net that it judged uncritical, and later paths
# run through them. Every rebuffer that drives nothing but another rebuffer, and the one after it, is removed.
proc remove_rebuffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set loads [lsearch -all -inline -not [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
        if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            lappend chained [$inst getName] [[[lindex $loads 0] getInst] getName]
        }
    }
    set chained [lsort -unique $chained]
    puts "place: removing [llength $chained] chained rebuffer cells"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        estimate_parasitics -placement
    }
}

# Repair setup at the slow corner
# Two rounds with buffering, each followed by the chain removal, then one round that only sizes and swaps.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
remove_rebuffer_chains
report_corner_slack "repair_timing, first round"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
remove_rebuffer_chains
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20 -skip_buffering
report_corner_slack "repair_timing"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "detailed placement"

# Report function mode as sign-off times it, scan_en held low
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "function mode"

# Report the worst paths
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format end > $build_dir/reports/place_setup_slow_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
    > $build_dir/reports/place_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $build_dir/reports/place_hold_fast.rpt
report_design_area
check_macros
global_connect
check_supply_pins

write_db $build_dir/place.odb
write_def $build_dir/place.def
puts "place: wrote $build_dir/place.odb"

# Route globally to measure congestion
# Metal2 and Metal3 keep more of their tracks free, which the detailed router needs around the cell pins.
# The clock is left out while it is still one ideal net of 7,300 pins, which the tree replaces. Ten rounds of
# congestion repair bound the run time; the overflow they leave is what the report gives.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 1000 -verbose \
    -congestion_report_file $build_dir/reports/place_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "global route"
