# l2p_engine global placement and scan chains

source flow/l2p_engine/settings.tcl
source flow/l2p_engine/views.tcl
source flow/l2p_engine/checks.tcl
source flow/l2p_engine/pins.tcl
source flow/ties.tcl

read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# Read the function constraints with scan_en free
# Releasing scan_en times the shift paths together with the functional ones, so that repair sees both modes.
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
read_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_dont_use sg13g2_buf_1

# Place once to find the pins' best places on the spine edges
global_placement -skip_io -density $placement_density
place_spine_pins {*}[spine_edges]

# Place the cells
# The routability mode reads the same layer adjustments as the global router, so that it spreads the miss table's
# compare logic against the tracks that detailed routing really finds on Metal2 and Metal3.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_placement -density $placement_density -timing_driven -routability_driven

# Stitch the top's own scan chains by location
# The spine is cut into four columns of equal flop count, one chain each. A chain runs north along the western half
# of its column and back south along the eastern half, so that it starts and ends near its ports on the south edge.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {[llength $flops] / $scan_chains}]
set longer [expr {[llength $flops] % $scan_chains}]
puts "gpl: stitching [llength $flops] scan flops into $scan_chains chains"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $per_chain + min($chain, $longer)}]
    set last [expr {$first + $per_chain + ($chain < $longer) - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order [concat $north $south]

    # Keep the reset's first registers off the chain end
    # A chain that ends on a register that samples rst_n directly fails the crossing check, so such a register
    # is moved one place toward the start.
    set last [lindex $order end 0]
    if {[string match u_reset.* [$last getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set port [expr {$first_scan_chain + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $previous
    }
    foreach item $order {
        set inst [lindex $item 0]
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${port}_[llength $order]_[$inst getId]"]
            [$inst findITerm Q] connect $previous
        }
    }

    # Replace the tie on scan_out by the chain's last flop
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    $scan_out disconnect
    $scan_out connect $previous
    puts "gpl: chain $port has [llength $order] flops, ends on [[lindex $order end 0] getName]"
}

# Remove the tie cells that drove the top's scan outputs
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "gpl: removed unused tie [$inst getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
check_constraints

# Share tie cells among neighbouring pins
# The floorplan gives every tied pin its own cell so that the placer puts each beside its flop.
share_tie_cells $block $tie_tile

# Legalize
# The global placer leaves a few hundred buffers of its timing repair over the SRAMs and in their halos.
detailed_placement
check_placement

write_db $build_dir/gpl.odb
puts "gpl: wrote $build_dir/gpl.odb"
