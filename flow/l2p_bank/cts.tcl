# l2p_bank clock tree

source [file dirname [info script]]/common.tcl

read_views {slow fast}
read_db $build_dir/3_place.odb
read_constraints
read_wire_parasitics
set_signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Build the tree
# The kit's fanout limit of 8 applies to clock buffers too, so no leaf
# cluster holds more than 8 sinks. Branches are not steered around the SRAMs:
# the detours gave some branches one buffer more than others, 0.25 ns of skew
# at the slow corner. The buffers that land on an SRAM move to the nearest
# row when the tree is legalized.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -no_obstruction_aware -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the gated register tree
# The tree builder balances the branch behind the clock gate only roughly,
# and its registers arrived 0.13 ns ahead of the free branch at the slow
# corner. One buffer at the root of the gated register tree moves them
# together and leaves the SRAM branch early, which eases the SRAM input hold
# and the read path.
set gated_root [[[$block findNet clk_gated_regs] getFirstOutput] getInst]
insert_buffer -load_pins [get_pins [$gated_root getName]/A] -buffer_cell sg13g2_buf_8 \
    -buffer_name clkbuf_gated_delay -net_name clk_gated_delayed

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement
report_clock_tree tree

# Read the constraints against the built tree
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack tree

# Repair setup and hold at both corners
# The slew and capacitance margins cover the 12% of extra capacitance in the
# slow corner's extraction.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing after the tree
set report $build_dir/reports/cts.rpt
file mkdir $build_dir/reports
tee -file $report {report_corner_slack cts}
tee -append -file $report {report_clock_tree cts}
tee -append -file $report {report_hold_cells cts}
tee -append -file $report {report_design_area}
tee -append -file $report {report_clock_skew -setup}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -append -file $report {report_checks -path_delay min -scenes slow -group_path_count 10 -format end}
tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 10 -format end}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts [format "Cells: %d, standard-cell area %.0f um2" [cell_count] [cell_area]]

check_stage cts 1 cells
write_db $build_dir/4_cts.odb
puts "Wrote $build_dir/4_cts.odb"
