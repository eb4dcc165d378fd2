# l2p_engine metal-only functional change

source flow/l2p_engine/layout.tcl
source flow/reroute.tcl

set base_dir $::env(ECO_BASE)
set edits $::env(ECO_EDITS)
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set places [note_places]
set masters [note_masters]

# Connection changes
# Every net that loses or gains a pin is routed again, the spares' tie nets
# among them.
set touched {}
proc eco_new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $block $name
}

# Look up a name as the netlist writes it, or with its brackets escaped as the
# database keeps names that are not bus bits
proc eco_find {kind name} {
    global block
    set found [$block find$kind $name]
    if {$found eq "NULL"} { set found [$block find$kind [string map {[ \\[ ] \\]} $name]] }
    if {$found eq "NULL"} { error "eco: no [string tolower $kind] $name" }
    return $found
}

proc eco_connect {inst_name pin net_name} {
    global block touched
    set inst [eco_find Inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set net [eco_find Net $net_name]
    set net_name [$net getName]
    set old [$iterm getNet]

    # A spare stays dont_touch, so that no later repair moves or resizes it
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    dict set touched $net_name $net
    puts "eco: $inst_name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# Route the patch below TopMetal1
# Global routing gives TopMetal1 no room, so that the new guides stay on
# Metal2 to Metal5. Nets that are not routed again keep their wires.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 1.0
# Write the changed netlist alone, for a check of its function before routing
if {[info exists ::env(ECO_NETLIST_ONLY)]} {
    source $edits
    write_verilog $::env(ECO_NETLIST_ONLY) -remove_cells $fill_cells
    puts "eco: wrote $::env(ECO_NETLIST_ONLY) without routing"
    exit
}
global_route -start_incremental
source $edits
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

set route_args [list -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
check_router_drc $build_dir/reports/eco_drc.rpt

# Mend an antenna fault on a changed net by its route alone
# No diode can be added on a released base, so the repair may only insert
# jumpers to a higher metal, and the faulty nets are routed again on them.
for {set round 1} {$round <= 3} {incr round} {
    set report $build_dir/reports/eco_antennas_$round.rpt
    if {[check_antennas -report_file $report] == 0} break
    set faulty {}
    set source [open $report]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} { lappend faulty $name }
    }
    close $source
    puts "eco: antenna round $round, jumpers on [join $faulty {, }]"
    repair_antennas sg13g2_antennanp -jumper_only -iterations 1 -ratio_margin 10
    foreach name $faulty {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$route_args
    check_router_drc $build_dir/reports/eco_drc.rpt
}

# Hold every cell, fill included, where and what it was
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        puts "eco: $name was added"; incr faults
    } elseif {[$inst getLocation] ne [dict get $places $name] || [[$inst getMaster] getName] ne [dict get $masters $name]} {
        puts "eco: $name moved or changed master"; incr faults
    }
}
if {[llength [$block getInsts]] != [dict size $places]} {
    puts "eco: [dict size $places] cells before, [llength [$block getInsts]] after"; incr faults
}
if {$faults} { error "eco: $faults cells added, moved or changed" }
puts "eco: every one of [dict size $places] cells, fill included, kept its place and master"

set violations [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
if {$violations > 0} { error "eco: check_antennas reports $violations nets over the ratio" }
puts "eco: [dict size $touched] nets routed again"

check_supply_pins
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v -remove_cells $fill_cells
puts "eco: wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"
