# l2p_engine layout stage helpers

source flow/l2p_engine/settings.tcl
source flow/l2p_engine/views.tcl
source flow/l2p_engine/checks.tcl

# Keep single-strength buffers out of repair
# The first routed ECO's fanout buffers were sg13g2_buf_1 cells driving 135 to 279 fF, which took 1.7 ns of the
# worst path.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set bank_logs [file join [file dirname $bank_abstract] logs]
file mkdir $build_dir/reports

# Read the function constraints with scan_en free
# Releasing scan_en times the shift paths together with the functional ones,
# so that repair sees both modes. Its paths get four cycles for setup, since
# they switch only in shift, whose cycle is 40 ns.
proc read_flow_constraints {} {
    global func_sdc
    read_constraints $func_sdc
    unset_case_analysis [get_ports scan_en]
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}

proc set_layers {} {
    global platform_dir signal_layers
    read_wire_parasitics
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# Read the partition's published insertion delay
# The abstract run reports the mean arrival at the partition's flops for each
# corner, the figure that the top balances its own flops against.
proc bank_insertion {corner} {
    global bank_logs
    set log [open $bank_logs/abstract_$corner.log]
    set text [read $log]
    close $log
    if {![regexp "abstract clock $corner: flops \\d+, insertion \\S+ to \\S+ ns, mean (\\S+) ns" $text -> mean]} {
        error "abstract_$corner.log gives no insertion delay for $corner"
    }
    return $mean
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

proc is_fill {master} {
    return [string match sg13g2_fill_* [$master getName]]
}

# Sum the standard-cell area, macros and fill left out
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_fill $master]} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

proc cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![is_fill $master]} { incr count }
    }
    return $count
}

# Count the hold cells and their share of the cell area
proc report_hold_cells {label} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match clk_* [$inst getName]]} continue
        if {![string match hold* [$inst getName]] && ![string match sg13g2_dlygate* [$master getName]]} continue
        incr count
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "%s hold cells: %d, %.0f um2, %.1f%% of the cell area" $label $count $area [expr {100.0 * $area / [cell_area]}]]
}

# Measure the mean clock arrival at a set of clock pins
proc pin_arrivals {pins corner} {
    set times {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $found clk $corner]} { error "no clock arrival at [get_full_name $pin] in $corner" }
        lappend times [expr {[dict get $found clk $corner] * 1e9}]
    }
    return $times
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report the clock arrival at the top's flops, the partitions and the SRAMs
# A partition's sinks are taken at its clock pin plus its published insertion.
proc clock_summary {corner} {
    global park_sram
    set flops {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend flops [expr {[dict get $corners $corner] * 1e9}]
    }
    set bank_pins [lmap inst [instances_of l2p_bank] { get_pins [$inst getName]/clk }]
    set sram_pins [lmap inst [instances_of $park_sram] { get_pins [$inst getName]/A_CLK }]
    set banks [lmap time [pin_arrivals $bank_pins $corner] { expr {$time + [bank_insertion $corner]} }]
    return [list flops $flops banks $banks srams [pin_arrivals $sram_pins $corner]]
}

proc report_clock_tree {label} {
    foreach corner {slow fast} {
        set summary [clock_summary $corner]
        set flops [dict get $summary flops]
        set banks [dict get $summary banks]
        set all [concat $flops $banks]
        puts [format "%s clock %s: flops %d, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $label $corner \
            [llength $flops] [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [mean $flops] \
            [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
        puts [format "%s clock %s: partition sinks %s ns (pin plus %.3f), SRAM pins %s ns, skew with partitions %.3f ns" \
            $label $corner [join [lmap time $banks { format %.3f $time }] " "] [bank_insertion $corner] \
            [join [lmap time [dict get $summary srams] { format %.3f $time }] " "] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
}

# Report the worst paths and the electrical checks
proc report_stage {stage} {
    global build_dir
    set report $build_dir/reports/$stage.rpt
    tee -file $report [list report_corner_slack $stage]
    tee -append -file $report [list report_clock_tree $stage]
    tee -append -file $report [list report_hold_cells $stage]
    tee -append -file $report {report_design_area}
    tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end}
    tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3}
    tee -append -file $report {report_checks -path_delay min -scenes slow -group_path_count 10 -format end}
    tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 10 -format end}
    tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts [format "%s: %d cells, standard-cell area %.0f um2" $stage [cell_count] [cell_area]]
}
