# l2p_engine routed timing repair

source flow/l2p_engine/layout.tcl
source flow/reroute.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the routed parasitics
read_spef -corner slow $build_dir/spef/5_route_slow.spef
read_spef -corner fast $build_dir/spef/5_route_fast.spef
report_corner_slack routed

# Keep a clean routed database as it is
# A repair reruns the detailed router's first passes over the whole top, so it
# is done only where the extracted parasitics show a miss.
set misses 0
foreach {corner delay} {slow max slow min fast min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
    if {$path ne "" && [get_property $path slack] < 0.0} { incr misses }
}
incr misses [sta::max_slew_violation_count]

# Find park SRAM inputs whose routed slew is over the limit
# repair_design judges slew by its own wire estimate, which missed two park
# SRAM data inputs whose routed nets ran about 1,700 um round the SRAM (0.79 ns
# for 0.476 ns, the limit of the flow's slow SRAM view). Each such pin gets a
# buffer of its own beside the SRAM.
set park_slew_limit 0.476
set slow_sram_pins {}
foreach pin [get_pins -of_objects [get_cells [lmap inst [instances_of $park_sram] { $inst getName }]] -filter "direction == input"] {
    if {[get_property $pin slew_max] > 0.9 * $park_slew_limit} {
        puts [format "eco: %s slew %.3f ns, over 90%% of %.3f ns" [get_full_name $pin] [get_property $pin slew_max] $park_slew_limit]
        lappend slow_sram_pins [get_full_name $pin]
    }
}

# Find drivers whose routed load is over their capacitance limit
# repair_design judges capacitance by its own wire estimate too, which left a
# router command register whose routed net to its partition pin came to
# 0.32 pF for the flop's 0.3 pF. Each such driver takes the next size of its cell.
tee -quiet -variable capacitance_report {report_check_types -max_capacitance -violators}
set heavy_drivers {}
foreach line [split $capacitance_report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        puts "eco: $pin_name over its capacitance limit"
        lappend heavy_drivers $pin_name
    }
}
incr misses [sta::max_capacitance_violation_count]
incr misses [check_antennas]

# Hold the port paths to a margin of their own
# The port budgets count from the register nearest the mean clock arrival.
# This session holds both corners and picks one register for both, where
# sign-off picks one at each corner, and flat timing over both levels also
# takes the partitions' flops into the mean. On the rebuilt release 1.0 top
# the scan_in[18] path read +0.059 ns here and +0.015 ns flat, so the port
# paths get the 0.1 ns that global routing gives every path, for 0.05 ns flat.
set port_hold_margin 0.1
foreach corner {slow fast} {
    set path [lindex [find_timing_paths -from [all_inputs] -path_delay min -scenes $corner -group_path_count 1] 0]
    if {$path ne "" && [get_property $path slack] < $port_hold_margin} {
        puts [format "eco: port hold %.3f ns at the %s corner, under the margin" [get_property $path slack] $corner]
        incr misses
    }
}
if {$misses == 0} {
    puts "eco: the routed database meets setup, hold, slew, capacitance, port hold and the antenna rules, and is kept"
    write_db $build_dir/5_eco.odb
    puts "eco: wrote $build_dir/5_eco.odb"
    exit
}

# Note every cell and its place
set before [note_places]

# Repair slew, setup and hold on the extracted parasitics
remove_fillers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# Buffer each slow SRAM input 25 um out from the SRAM edge that holds it
set sram_buffer 0
foreach name $slow_sram_pins {
    set iterm [$block findITerm $name]
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list \
        [expr {$x - [$macro_box xMin]}] -1 0 [expr {[$macro_box xMax] - $x}] 1 0 \
        [expr {$y - [$macro_box yMin]}] 0 -1 [expr {[$macro_box yMax] - $y}] 0 1]
    set nearest [lrange [lsort -real -stride 3 -index 0 $edges] 0 2]
    set step [expr {25 * [$block getDbUnitsPerMicron]}]
    set location [list [expr {($x + [lindex $nearest 1] * $step) / double([$block getDbUnitsPerMicron])}] \
        [expr {($y + [lindex $nearest 2] * $step) / double([$block getDbUnitsPerMicron])}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] -location $location \
        -buffer_name eco_sram_slew_${sram_buffer}_ -net_name eco_sram_slew_net_${sram_buffer}_
    puts "eco: buffered $name at $location"
    incr sram_buffer
}

# Give each heavy driver the next size of its cell, or a strong buffer beside it
set resized {}
set cap_buffer 0
foreach name $heavy_drivers {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set larger {}
    if {[regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        foreach lib_cell [get_lib_cells */${family}_*] {
            set cell_name [get_name $lib_cell]
            if {[regexp "^${family}_(\[0-9\]+)\$" $cell_name -> other] && $other > $size && $cell_name ni $dont_use_cells} {
                lappend larger [list $other $cell_name]
            }
        }
    }
    if {[llength $larger]} {
        set next [lindex [lsort -integer -index 0 $larger] 0 1]
        replace_cell $cell $next
        dict set resized [$inst getName] $next
        puts "eco: resized [$inst getName] from $master to $next"
    } else {
        set location [lmap coordinate [$inst getLocation] { expr {$coordinate / double([$block getDbUnitsPerMicron])} }]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -location $location \
            -buffer_name eco_cap_${cap_buffer}_ -net_name eco_cap_net_${cap_buffer}_
        puts "eco: buffered the net of $name beside its driver"
        incr cap_buffer
    }
}

repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0

# Repair the port paths alone to their margin
# Paths from registers, partitions and SRAMs are set false for hold while it
# runs, so that only the input paths get delay cells. Their setup keeps 0.2 ns,
# because flat timing counts an input's budget from a register 0.165 ns later:
# a first try with no setup margin left a host_rsp_ready path at +0.107 ns
# here and -0.060 ns flat.
set launchers [concat [all_registers] [get_cells [lmap inst [concat [instances_of l2p_bank] [instances_of $park_sram]] { $inst getName }]]]
set_false_path -hold -from $launchers
repair_timing -hold -hold_margin $port_hold_margin -setup_margin 0.2
unset_path_exceptions -hold -from $launchers
global_connect
detailed_placement

# Route the nets of new and moved cells again
# Diodes get a margin of 30% on the ratio, because with 10% each reroute left one or two nets over the limit.
set route_args [list -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
reroute_touched $before eco $build_dir/reports/eco_congestion.rpt $route_args $resized
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    puts "eco: antenna repair round $round"
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_placement
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# Fill the empty sites again
filler_placement $fill_cells
global_connect

check_placement -verbose
check_macros
check_supply_pins
write_db $build_dir/5_eco.odb
puts "eco: wrote $build_dir/5_eco.odb"
