# l2p_engine final database and netlist

source flow/l2p_engine/layout.tcl

read_db $build_dir/5_3_strict.odb

# Connect every added cell to the supplies
global_connect
check_supply_pins

# Write the database, DEF and netlist
# They are written ahead of any extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v -remove_cells $fill_cells
puts "final: wrote $build_dir/6_final.odb, 6_final.def and 6_final.v"
