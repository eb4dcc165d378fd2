# l2p_bank spare cells

source [file dirname [info script]]/common.tcl
source flow/spares.tcl

read_views {slow fast}
read_db $build_dir/3_gpl.odb
read_constraints
set block [ord::get_db_block]
set start_area [cell_area]

# Spread the groups over the logic band
# Every logic cell of the partition lies in the band between the SRAMs.
set spare_units {{band {*} 6}}
insert_spares $block $spare_units [[$block findBTerm clk] getNet] [lmap chain {0 1 2 3} { set port scan_in\[$chain\] }]

# Legalize the spares beside their groups
legalize_spares $block

# Report the spares
file mkdir $build_dir/reports
report_spares $block $spare_units $build_dir/reports/spares.rpt
puts [format "spares: standard-cell area %.0f um2 before the spares, %.0f um2 with them" $start_area [cell_area]]

check_stage spares 1
write_db $build_dir/3_spares.odb
puts "Wrote $build_dir/3_spares.odb"
