# l2p_bank abstract views

source [file dirname [info script]]/common.tcl

# Load one corner
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output.
set corner $::env(BANK_CORNER)
set source [expr {[info exists ::env(BANK_ABSTRACT_SOURCE)] ? $::env(BANK_ABSTRACT_SOURCE) : "6_final"}]
read_views [list $corner]
read_db $build_dir/$source.odb
puts "Abstract of $source at the $corner corner"

# Read the constraints without the clock driver
# write_timing_model would add the driver's delay to every arc. scan_en is
# released, so that the views keep the scan arcs for the top's shift mode.
# The routed partition has its tree, and its arcs carry the insertion delay.
set ::bank_views 1
set routed [expr {$source eq "6_final"}]
if {$routed} { set ::clock_tree_built 1 }
read_sdc constraints/l2p_bank_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_signal_layers
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $build_dir/6_final_$corner.spef
} else {
    estimate_parasitics -placement
}

# Report the published insertion delay
if {$routed} { report_clock_tree abstract }

# Write the timing view
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir
write_timing_model -library_name l2p_bank_$corner -cell_name l2p_bank $abstract_dir/l2p_bank_$corner.lib
puts "Wrote $abstract_dir/l2p_bank_$corner.lib"

# Write the physical view with the slow corner
# Every layer that holds a shape is taken as blocked, because the top routes
# over the partition only on the layers above its own.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/l2p_bank_no_antenna.lef

    # List the cell pins on each partition pin's net
    set table_file $abstract_dir/l2p_bank_pin_cells.txt
    set table [open $table_file w]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} { error "partition pin [$bterm getName] has no net" }
        set row "[$bterm getName] [$bterm getIoType]"
        if {[llength [$net getITerms]] == 0} { puts $table $row }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            puts $table "$row [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]"
        }
    }
    close $table

    # Add the antenna areas to the pins
    # Only a complete LEF is written, so that a failed run leaves the target
    # older than its inputs and make runs it again.
    set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
    foreach master $sram_masters { lappend cell_lefs $platform_dir/lef/$master.lef }
    exec >@stdout 2>@stderr scripts/lef_antenna --lef $abstract_dir/l2p_bank_no_antenna.lef --table $table_file \
        --diffusion-layer [lindex $signal_layers end] --cells {*}$cell_lefs --out $abstract_dir/l2p_bank.lef
}
