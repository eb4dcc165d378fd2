# l2p_bank stage helpers

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../ties.tcl
source [file dirname [info script]]/../wire_load.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir [expr {[info exists ::env(BANK_BUILD)] ? $::env(BANK_BUILD) : "build/l2p_bank"}]
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
set failures {}

# The platform's gating cells stay out of repair, the RTL's own gate aside
# sg13g2_buf_1 stays out of repair, because on long nets it costs far more delay than its area saves.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}

# Copy an SRAM view with its output capacitance limit in picofarads
# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is 1 pF, a limit in farads that stops repair_design (RSZ-0169).
# The flow reads a copy that states the same 64 fF in the library's unit.
proc sram_view {name} {
    global platform_dir build_dir
    file mkdir $build_dir/views
    set source [open $platform_dir/lib/$name.lib]
    set text [read $source]
    close $source
    set count [regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text]
    if {$count == 0} { error "$name.lib has no A_DOUT limit to restate" }
    set copy [open $build_dir/views/$name.lib w]
    puts -nonewline $copy $text
    close $copy
    return $build_dir/views/$name.lib
}

# Read the Liberty views of the given corners
proc read_views {corners} {
    global platform_dir sram_masters corner_views
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $corner_views $corner] cells macros
        read_liberty -corner $corner $platform_dir/lib/$cells.lib
        foreach master $sram_masters {
            read_liberty -corner $corner [sram_view ${master}_$macros]
        }
    }
}

# Read the technology and cell views
proc read_physical {} {
    global platform_dir sram_masters
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

# Read the functional constraints for the flow
# scan_en is released after reading, so that the scan paths of the shift
# mode are sized and hold-repaired together with the functional paths. Its
# own paths get four cycles for setup, as sign-off times them only in shift
# (40 ns), and the flow would otherwise buffer them for the 8.333 ns cycle.
proc read_constraints {} {
    global constraint_log
    set file constraints/l2p_bank_func.sdc
    puts "Reading constraints $file"
    tee -quiet -variable constraint_log {read_sdc constraints/l2p_bank_func.sdc}
    puts -nonewline $constraint_log
    unset_case_analysis [get_ports scan_en]
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# Place the partition pins on the west edge of the logic band
# Every signal pin lands on Metal3 or Metal5 between the data ways, so none faces an SRAM.
proc place_partition_pins {args} {
    global pin_layers pin_spacing_tracks
    set block [ord::get_db_block]
    set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set band_y0 [expr {[ord::dbu_to_microns [[[$block findInst u_data1/u_macro] getBBox] yMax]] + 1.0}]
    set band_y1 [expr {[ord::dbu_to_microns [[[$block findInst u_data0/u_macro] getBBox] yMin]] - 1.0}]
    place_pins -hor_layers $pin_layers -ver_layers {Metal2 Metal4} \
        -exclude top:* -exclude bottom:* -exclude right:* \
        -exclude left:0-$band_y0 -exclude left:$band_y1-$die_y1 \
        -group_pins [get_ports cmd_lba*] -group_pins [get_ports cmd_data*] \
        -group_pins [get_ports rsp_ppa*] -group_pins [get_ports evt_seg*] \
        -group_pins [get_ports evt_data*] -min_distance $pin_spacing_tracks -min_distance_in_tracks {*}$args
}

# List the instances of one master
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

# Set the signal and clock routing layers
proc set_signal_layers {} {
    global signal_layers
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# Sum the cell area, macros and fill left out
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Report worst slack and total negative slack of one corner
proc corner_slack {corner delay} {
    set worst 1e30
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
        set slack [get_property $path slack]
        if {$slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    return [list $worst $total $count]
}

proc report_corner_slack {label} {
    foreach {corner delay name} {slow max setup fast max setup slow min hold fast min hold} {
        lassign [corner_slack $corner $delay] worst total count
        puts [format "%s %s %s: worst %.3f ns, total %.3f ns, %d failing endpoints" $label $corner $name $worst $total $count]
    }
}

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

# Check constraints, macros and supplies, and stop on any failure
proc check_stage {stage {placed 0} {grid none}} {
    global constraint_log failures
    set block [ord::get_db_block]
    puts "Checking $stage"

    foreach line [split $constraint_log "\n"] {
        if {[regexp {WARNING|ERROR} $line]} { fail "constraint: $line" }
    }

    tee -quiet -variable setup_log {check_setup -verbose}
    if {[string trim $setup_log] ne ""} {
        puts $setup_log
        fail "check_setup reports unconstrained or unclocked items"
    }

    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set box [$inst getBBox]
        if {![$inst isPlaced]} { fail "[$inst getName] is not placed"; continue }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "[$inst getName] lies outside the core"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {$placed} {
        if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }
    }

    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }

    # Check the grid, without the cells while they are not placed
    set grid_options [dict get {none {} floorplan {-floorplanning} cells {}} $grid]
    if {$grid ne "none"} {
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net {*}$grid_options} message]} { fail "check_power_grid $net: $message" }
        }
    }

    if {[llength $failures] > 0} {
        puts "$stage failed with [llength $failures] problems"
        exit 1
    }
    puts "$stage checks passed"
}

# Count the cells, fill left out
proc cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# Report the clock arrival at the flops and at the SRAM clock pins of each corner
proc report_clock_tree {label} {
    set sram_pins {}
    foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
        foreach inst [instances_of $master] { lappend sram_pins [$inst getName]/A_CLK }
    }
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        set kind [expr {[sta::get_full_name $pin] in $sram_pins ? "sram" : "flop"}]
        dict for {corner time} $corners { dict lappend arrivals $corner $kind [expr {$time * 1e9}] }
    }
    foreach corner [lsort [dict keys $arrivals]] {
        set flops {}
        set srams {}
        foreach {kind time} [dict get $arrivals $corner] { lappend ${kind}s $time }
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set first [tcl::mathfunc::min {*}$flops]
        set last [tcl::mathfunc::max {*}$flops]
        puts [format "%s clock %s: flops %d, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns; SRAM pins %s ns" \
            $label $corner [llength $flops] $first $last $mean [expr {$last - $first}] \
            [join [lmap time $srams { format %.3f $time }] " "]]
    }
}

# Count the hold buffers and their share of the cell area
# Repair names some hold buffers after the module that it puts them in, so
# the delay cells, which only hold repair uses, are counted by master too.
proc report_hold_cells {label} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match hold* [$inst getName]] && ![string match sg13g2_dlygate* $master_name]} continue
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "%s hold cells: %d, %.0f um2, %.1f%% of the cell area" $label $count $area [expr {100.0 * $area / [cell_area]}]]
}
