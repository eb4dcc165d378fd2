# l2p_engine global routing

source flow/l2p_engine/layout.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_layers
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Protect the wires across the partitions' edges
# The partition's abstract states the gate area behind each input, but
# check_antennas credits the partition's own input diode on every layer,
# although on 14 inputs it joins the pin only on Metal5. A diode therefore
# goes beside each partition input and beside each gate that a partition
# drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master antenna_edge_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
foreach bank [instances_of l2p_bank] {
    set outline [$bank getBBox]
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {[$box xMin] < ([$outline xMin] + [$outline xMax]) / 2 ? [$outline xMin] - 4000 : [$outline xMax] + 3000}]
            add_diode $net $x [$box yMin]
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $bank || ![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            add_diode $net [expr {$x + [[$inst getMaster] getWidth]}] $y
        }
    }
}
detailed_placement
global_connect
puts "grt: $diodes diodes at the partitions' edges"

# Derate the routing resources
# The detailed router needs free Metal2 and Metal3 tracks around the cell pins. The first detailed route of this
# top, global-routed with Metal2 and Metal3 derated by only 0.15, left 32,943 Metal2 shorts after its first pass,
# so the global router now gets the partition's figures, and the spine is sized to give it the room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Route globally
# Congestion left after 30 rounds is reported and handed to the detailed router.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack grt

# Repair on global-route parasitics
# Setup repair keeps the buffers that isolate long nets, and slew and capacitance are repaired again after it,
# because one setup pass left an sg13g2_xnor2_1 driving 313 fF on the fill path, over the 300 fF limit.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20 -skip_buffer_removal
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
global_connect

# Legalize and reroute the moved nets
# The few overflows over the park SRAMs that the first route left are handed on to the detailed router here too.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage grt

# Protect long nets against antenna charge
# A margin of 30% on the ratio, as in the routed ECO: with 10%, the ECO's reroutes left two nets over the limit.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose

# Fill the empty sites
# Plain fill cells only, because the kit's decap cells break Metal1 spacing.
# They go in before detailed routing, which then routes around them.
filler_placement $fill_cells
global_connect

write_db $build_dir/5_1_grt.odb
puts "grt: wrote $build_dir/5_1_grt.odb"
