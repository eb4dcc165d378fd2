# l2p_bank metal-only change with spare cells

source [file dirname [info script]]/common.tcl

read_views {slow fast}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
read_wire_parasitics
set_signal_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Pick the fault, if any, and a folder of its own
# move shifts one spare by its width after routing, pin shifts one partition pin along the edge.
set fault [expr {[info exists ::env(SPARE_TRIAL_FAULT)] ? $::env(SPARE_TRIAL_FAULT) : ""}]
if {$fault ni {"" move pin}} { error "spare_trial: unknown fault $fault" }
set trial_dir $build_dir/spare_trial[expr {$fault eq "" ? "" : "_$fault"}]
file mkdir $trial_dir

# Note every instance, its cell, place and orientation
proc placement_of {block} {
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $placed
}
set before [placement_of $block]

# Take one spare of each kind from the first group
set group spare_band0
foreach kind {nand2 nor2 inv inv4 buf buf8 mux aoi oai flop tiehi tielo} {
    set inst [$block findInst ${group}_${kind}_0]
    if {$inst eq "NULL"} { error "spare_trial: no ${group}_${kind}_0" }
    set spare($kind) $inst
}

# Take the spare flop's scan link
# The spare flop sits on a chain from insertion, so every logic spare goes into the link that feeds it, and the
# scan shift simulation of the changed netlist tests each new connection.
set link [[$spare(flop) findITerm SCD] getNet]
puts "spare_trial: link [$link getName] into [$spare(flop) getName]"

# Connect a pin to a net, with the dont_touch mark lifted while it moves
proc join_pin {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend ::touched $old }
    $iterm disconnect
    $iterm connect $net
    lappend ::touched $net
    $inst setDoNotTouch $held
}

# Give a spare output a net of its own
proc output_net {inst pin} {
    set net [odb::dbNet_create [ord::get_db_block] trial_[$inst getName]]
    join_pin $inst $pin $net
    return $net
}

global_route -start_incremental
set ::touched {}

# Drive both constant levels from the spare ties
set high [output_net $spare(tiehi) L_HI]
set low [output_net $spare(tielo) L_LO]

# Pass the link through every logic spare
# Each stage passes the link's value on or inverts it, and the chain ends on the link's own value:
# NAND with high, AOI with high and low, OAI with low and high, NOR with low, mux selecting A0, two inverters,
# two buffers.
join_pin $spare(nand2) A $link
join_pin $spare(nand2) B $high
set net [output_net $spare(nand2) Y]
join_pin $spare(aoi) A1 $net
join_pin $spare(aoi) A2 $high
join_pin $spare(aoi) B1 $low
set net [output_net $spare(aoi) Y]
join_pin $spare(oai) A1 $net
join_pin $spare(oai) A2 $low
join_pin $spare(oai) B1 $high
set net [output_net $spare(oai) Y]
join_pin $spare(nor2) A $net
join_pin $spare(nor2) B $low
set net [output_net $spare(nor2) Y]
join_pin $spare(mux) A0 $net
join_pin $spare(mux) S $low
set net [output_net $spare(mux) X]
join_pin $spare(inv) A $net
set net [output_net $spare(inv) Y]
join_pin $spare(inv4) A $net
set net [output_net $spare(inv4) Y]
join_pin $spare(buf) A $net
set net [output_net $spare(buf) X]
join_pin $spare(buf8) A $net
set net [output_net $spare(buf8) X]

# Feed the spare flop from the chain of spares
# Its scan input shifts the chain's value on, and its data input takes the same net as a fix's function would.
join_pin $spare(flop) SCD $net
join_pin $spare(flop) D $net

# Unroute the changed nets and route them again
set nets {}
foreach net $::touched { dict set nets [$net getName] $net }
puts "spare_trial: [dict size $nets] nets to route again"
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $trial_dir/congestion.rpt
detailed_route -output_drc $trial_dir/drc.rpt -droute_end_iter 64 -verbose 1

# Apply the fault that the trial is asked to show failing
if {$fault eq "move"} {
    lassign [$spare(inv) getLocation] x y
    $spare(inv) setLocation [expr {$x + [[$spare(inv) getMaster] getWidth]}] $y
}
if {$fault eq "pin"} {
    set box [[lindex [[$block findBTerm cmd_credit] getBPins] 0] getBBox]
    set width [ord::dbu_to_microns [$box dx]]
    set height [ord::dbu_to_microns [$box dy]]
    place_pin -pin_name cmd_credit -layer Metal3 -pin_size [list $width $height] \
        -location [list [expr {[ord::dbu_to_microns [$box xMin]] + $width / 2}] \
            [expr {[ord::dbu_to_microns [$box yMin]] + $height / 2 + 2.0}]]
}

# Compare the placement
set after [placement_of $block]
set changed 0
dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        if {$changed < 5} { puts "spare_trial: $name moved or changed: $place" }
        incr changed
    }
}
incr changed [expr {[dict size $after] - [dict size $before]}]
set drc 0
if {[file exists $trial_dir/drc.rpt]} {
    set source [open $trial_dir/drc.rpt]
    set drc [regexp -all -line {^\s*violation type:} [read $source]]
    close $source
}
set antennas [check_antennas -report_file $trial_dir/antennas.rpt]

# Write the changed netlist, layout and abstract
# They are written before the verdict, so that a failed trial can still be
# compared with the frozen layout. The database itself is not kept.
write_verilog $trial_dir/l2p_bank_trial.v -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_def $trial_dir/l2p_bank_trial.def
write_abstract_lef -bloat_occupied_layers $trial_dir/l2p_bank_trial.lef
puts "spare_trial: [dict size $before] instances, $changed moved, added or changed; $drc routing violations; $antennas antenna nets"
if {$changed || $drc || $antennas} { error "spare_trial: the change is not metal-only and clean" }
puts "spare_trial: PASS, wrote the netlist, DEF and abstract to $trial_dir"
