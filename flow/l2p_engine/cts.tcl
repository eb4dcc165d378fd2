# l2p_engine clock tree

source flow/l2p_engine/layout.tcl

read_db $build_dir/place.odb
read_flow_constraints
set_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_master [[ord::get_db] findMaster sg13g2_buf_16]
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]

# Chain clock buffers through a list of points in microns
proc clock_chain {prefix input points master} {
    global block dbu
    set net $input
    set index 0
    foreach point $points {
        lassign $point x y
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        incr index
    }
    return $net
}

# Points every step along a straight run, the end included
proc run_points {x0 y0 x1 y1 step} {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step - 1e-6)))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
    }
    return $points
}

# Take every sink off the port net
set clock_net [$block findNet clk]
set banks {}
set srams {}
set flops {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "l2p_bank"} {
        lappend banks $iterm
    } elseif {$master eq $park_sram} {
        lappend srams $iterm
    } else {
        lappend flops $iterm
    }
    $iterm disconnect
}
puts "cts: [llength $banks] partitions, [llength $srams] SRAMs and [llength $flops] flops on clk"
if {[llength $banks] != 4 || [llength $srams] != 2} { error "clk does not reach four partitions and two SRAMs" }

# Find the branch point
# It lies midway between the partitions' clock pins, across and in height, so
# that the four branches are equally long with the same buffers. A branch point
# just east of the park SRAMs left the western branches 900 um shorter than the
# eastern ones, and their pins 0.14 to 0.20 ns early at the slow corner.
set bank_pins {}
foreach iterm $banks {
    set box [$iterm getBBox]
    dict set bank_pins [[$iterm getInst] getName] [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
set pin_xs [lmap {name point} $bank_pins { lindex $point 0 }]
set pin_ys [lmap {name point} $bank_pins { lindex $point 1 }]
set branch_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set branch_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set sram_east 0
foreach iterm $srams {
    set sram_east [expr {max($sram_east, [[[$iterm getInst] getBBox] xMax] / double($dbu))}]
}
puts [format "cts: branch point at %.1f, %.1f um" $branch_x $branch_y]

# Build the trunk from the southwest corner
# It runs east in the clock strip below the southern partitions, then north up
# the spine to the branch point.
set core [$block getCoreArea]
set strip_y [expr {[$core yMin] / double($dbu) + 2 * $row_height}]
set start_x [expr {[$core xMin] / double($dbu) + 10.0}]
set trunk_step 250.0
set trunk_points [concat [list [list $start_x $strip_y]] \
    [run_points $start_x $strip_y $branch_x $strip_y $trunk_step] \
    [run_points $branch_x $strip_y $branch_x [expr {$branch_y - 10.0}] $trunk_step]]
set branch_net [clock_chain clk_trunk $clock_net $trunk_points $clock_master]
puts "cts: trunk of [llength $trunk_points] buffers"

# Build four equal branches to the partitions' clock pins
# Each runs north or south to its pin's height, then west or east to the pin.
# Every branch gets the same number of buffers, the last beside the pin.
set branch_count 4
set branch_roots {}
dict for {name point} $bank_pins {
    lassign $point pin_x pin_y
    set end_x [expr {$pin_x < $branch_x ? $pin_x + 8.0 : $pin_x - 8.0}]
    set path_length [expr {abs($pin_y - $branch_y) + abs($end_x - $branch_x)}]
    set points {}
    for {set i 1} {$i <= $branch_count} {incr i} {
        set distance [expr {$path_length * $i / $branch_count}]
        set rise [expr {abs($pin_y - $branch_y)}]
        if {$distance <= $rise} {
            lappend points [list $branch_x [expr {$branch_y + ($pin_y > $branch_y ? $distance : -$distance)}]]
        } else {
            set across [expr {$distance - $rise}]
            lappend points [list [expr {$branch_x + ($end_x > $branch_x ? $across : -$across)}] $pin_y]
        }
    }
    set net [clock_chain clk_${name} $branch_net $points $branch_master]
    [[$block findInst $name] findITerm clk] connect $net
    lappend branch_roots clk_${name}_0
}

# Give the spine's flops their own root at the branch point
set spine_net [clock_chain clk_spine $branch_net [list [list [expr {$branch_x + 10.0}] $branch_y]] $clock_master]
foreach iterm $flops { $iterm connect $spine_net }

# Give the SRAMs a leaf branch of their own
# One buffer beside each SRAM clock pin, fed from the branch point through a
# buffer east of the gap between the SRAMs, so that their arrival can be set
# apart from the flops'.
set sram_net [clock_chain clk_sram $branch_net [list [list [expr {$branch_x + 5.0}] [expr {$branch_y + 10.0}]] \
    [list [expr {$sram_east + $sram_halo + 2.0}] $branch_y]] $branch_master]
foreach iterm $srams {
    set box [$iterm getBBox]
    set leaf [clock_chain clk_[[$iterm getInst] getName] $sram_net \
        [list [list [expr {$sram_east + $sram_halo + 2.0}] [expr {[$box yCenter] / double($dbu)}]]] $branch_master]
    $iterm connect $leaf
}

# Legalize the trunk and the branches
detailed_placement
global_connect

# Build the spine's tree
# The kit's fanout limit of 8 applies to clock buffers too, so no leaf cluster
# holds more than 8 sinks. Only the spine's own net is listed, so that the
# trunk and the branches stay as built.
clock_tree_synthesis -clk_nets [$spine_net getName] -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 200 -no_obstruction_aware -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_tree tree

# Delay one root until its sinks meet a target
# Each step puts one delay cell ahead of the root and measures again at the
# slow corner. Steps of 0.55 ns use a delay gate and finer ones a buffer of
# about 0.12 ns, and the loop stops once the error is under half the finer step.
proc delay_root {label roots target_proc} {
    global block
    set step 0
    while {$step < 20} {
        set error [$target_proc]
        puts [format "cts: %s arrives %.3f ns early" $label $error]
        if {$error < 0.06} break
        set cell [expr {$error > 0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
        foreach root $roots {
            set inst [$block findInst $root]
            lassign [$inst getLocation] x y
            insert_buffer -load_pins [get_pins $root/A] -buffer_cell $cell \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + 3780}]]] \
                -buffer_name ${root}_delay_$step -net_name ${root}_delay_net_$step
        }
        estimate_parasitics -placement
        incr step
    }
    return $step
}

# Balance the spine's flops to the partitions' sinks
# A partition's flops arrive its published insertion after its clock pin,
# and the spine's flops are delayed to the mean of the four.
proc spine_error {} {
    set summary [clock_summary slow]
    return [expr {[mean [dict get $summary banks]] - [mean [dict get $summary flops]]}]
}
proc bank_error {} {
    return [expr {-[spine_error]}]
}
set spine_steps [delay_root "spine flops" clk_spine_0 spine_error]
set bank_steps [delay_root "partition sinks" $branch_roots bank_error]

# Clock the SRAMs early against the spine's flops
# An SRAM clocked 0.3 ns ahead of its launching flops needs about half the
# delay cells at its data inputs for hold, and its read path has 2.2 ns of
# slack to give.
set sram_lead 0.3
proc sram_error {} {
    global sram_lead
    set summary [clock_summary slow]
    return [expr {[mean [dict get $summary flops]] - $sram_lead - [mean [dict get $summary srams]]}]
}
set sram_steps [delay_root "SRAM pins" clk_sram_0 sram_error]
puts "cts: delay buffers: spine $spine_steps, partitions $bank_steps, SRAMs $sram_steps"

detailed_placement
estimate_parasitics -placement
report_clock_tree balanced

# Read the constraints against the built tree
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack tree

# Repair setup and hold at both corners
# The slew and capacitance margins cover the 12% of extra capacitance in the
# slow corner's extraction.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage cts

check_macros
check_supply_pins
write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"
