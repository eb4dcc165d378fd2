# l2p_bank final views

source [file dirname [info script]]/common.tcl

read_views {slow fast}
read_db $build_dir/5_3_strict.odb
set ::clock_tree_built 1
read_constraints
read_wire_parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Connect every added cell to the supplies
global_connect

# Write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
puts "Wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"

# Extract the parasitics of each corner
# Extraction uses the kit's nominal rules, kept for the typical corner. The
# slow corner takes 12% more capacitance and the fast corner 12% less, the
# spread that sign-off uses.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final_typ.spef
adjust_rc -gndc_factor 1.12 -cc_factor 1.12
write_spef $build_dir/6_final_slow.spef
adjust_rc -gndc_factor [expr {0.88 / 1.12}] -cc_factor [expr {0.88 / 1.12}]
write_spef $build_dir/6_final_fast.spef
file delete l2p_bank.totCap
read_spef -corner slow $build_dir/6_final_slow.spef
read_spef -corner fast $build_dir/6_final_fast.spef

# Report the routed timing
set report $build_dir/reports/final.rpt
tee -file $report {report_corner_slack final}
tee -append -file $report {report_clock_tree final}
tee -append -file $report {report_hold_cells final}
tee -append -file $report {report_design_area}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3}
tee -append -file $report {report_checks -path_delay min -scenes slow -group_path_count 10 -format end}
tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 10 -format end}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {check_antennas}
puts [format "Cells: %d without fill, standard-cell area %.0f um2" [cell_count] [cell_area]]
