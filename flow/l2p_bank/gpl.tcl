# l2p_bank global placement and scan chains

source [file dirname [info script]]/common.tcl

read_views {slow fast}
read_db $build_dir/2_2_pdn.odb
read_constraints
source $platform_dir/setRC.tcl
set_signal_layers
set block [ord::get_db_block]

# Place without the pins
global_placement -skip_io -density $placement_density

# Hold the SRAM capture flops at the pin edges
# Every A_DOUT pin drives one flop of the rd stage, which is fixed in front of
# its pin just outside the halo while the rest is placed, because the read
# path leaves under 1 ns for wire and setup.
set capture_flops {}
foreach sram [concat [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist] [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]] {
    set box [$sram getBBox]
    set offset [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load getMTerm] eq [$iterm getMTerm] || [$flop findITerm SCD] eq "NULL"} continue
            set width [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            set gaps [list [expr {$pin_x - [$box xMin]}] west [expr {[$box xMax] - $pin_x}] east \
                [expr {$pin_y - [$box yMin]}] south [expr {[$box yMax] - $pin_y}] north]
            switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
                west  { set x [expr {[$box xMin] - $offset - $width}]; set y [expr {$pin_y - $height / 2}] }
                east  { set x [expr {[$box xMax] + $offset}]; set y [expr {$pin_y - $height / 2}] }
                south { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $offset - $height}] }
                north { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $offset}] }
            }
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            lappend capture_flops $flop
        }
    }
}
puts "SRAM capture flops at the pin edges: [llength $capture_flops]"

# Order the scan flops by location
# Each chain takes one slab of the core, south to north, and runs through it
# in an even number of stripes, west to east and back, so that it starts and
# ends at the pin edge and each link joins neighbours.
set flops {}
set reset_first {}
set reset_net [[$block findBTerm rst_n] getNet]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
    if {[[$inst findITerm D] getNet] eq $reset_net} { lappend reset_first $inst }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
puts "Stitching $count scan flops into $scan_chains chains"
puts "First register of the reset: [lmap inst $reset_first { $inst getName }]"

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set slab [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set low [lindex $slab 0 1]
    set high [expr {[lindex $slab end 1] + 1}]
    set stripes [expr {max(2, 2 * round(($high - $low) / (2.0 * [ord::microns_to_dbu $scan_stripe])))}]
    set keyed {}
    foreach entry $slab {
        lassign $entry x y inst
        set stripe [expr {min($stripes - 1, ($y - $low) * $stripes / ($high - $low))}]
        lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
    }
    set members [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    if {[lindex $members end] in $reset_first} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }
    lappend chains $members
}

# Stitch the chains
# A chain never ends on the reset's first register: that flop moves to the
# head of its chain.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # Replace the tie on scan_out by the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 &&
        [llength [lsearch -all -inline -not [lmap iterm [$tied getITerms] { $iterm isOutputSignal }] 1]] == 0} {
        foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tied
    }
    $scan_out connect $previous
    puts "Chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# Choose the pin order
place_partition_pins

# Place globally
# Timing-driven placement stops in its repair with RSZ-2008 (no wire step
# options for tag_wmask[25]) in this floorplan, so placement is driven by
# routability only and the placement stage repairs timing.
global_placement -routability_driven -density $placement_density

# Share tie cells among neighbouring pins
share_tie_cells $block $tie_tile

# Legalize
# The capture flops are released first. A legal database lets CI hold every
# cell to the halos and rows.
foreach flop $capture_flops {
    $flop setPlacementStatus PLACED
}
detailed_placement

# Report timing at global placement
# Clocks are ideal here, so the figures hold the uncertainty and derates but
# no skew.
estimate_parasitics -placement
file mkdir $build_dir/reports
report_corner_slack gpl
tee -file $build_dir/reports/gpl_timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3}

check_stage gpl 1
write_db $build_dir/3_gpl.odb
puts "Wrote $build_dir/3_gpl.odb"
