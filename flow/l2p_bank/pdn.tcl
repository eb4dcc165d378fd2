# l2p_bank power grid

source [file dirname [info script]]/common.tcl

read_views {slow fast}
read_db $build_dir/2_1_floorplan.odb
read_constraints
source $platform_dir/setRC.tcl

# Define the supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails join TopMetal1 straps, which also carry the supply pins for the
# top. The straps keep one place against the tag array's west edge, which puts
# a VSS strap on that edge and a VDD strap 16.9 um inside it, within the 38.8 um
# of its periphery pins. At other offsets the via stacks to some of those pins
# were left out.
set tag_x [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_tag/u_macro] getBBox] xMin]]
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set strap_offset [expr {fmod($tag_x + 0.88 - $core_x, 34.2)}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 34.2 -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Reach the data ways
# Their supply pins run north-south on Metal4, so Metal5 straps at a short
# pitch cross both the periphery pins and the array pins of each way.
define_pdn_grid -name data_ways -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
    -halo {2 2 2 2} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid data_ways -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0
add_pdn_connect -grid data_ways -layers {Metal4 Metal5}
add_pdn_connect -grid data_ways -layers {Metal5 TopMetal1}

# Reach the tag array
# Turned west, its Metal4 supply pins run east-west, parallel to Metal5, so
# the core's TopMetal1 straps cross them and drop to Metal4 through a via
# stack.
define_pdn_grid -name tag_array -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist \
    -halo {2 2 2 2} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tag_array -layers {Metal4 TopMetal1}

pdngen

check_stage pdn 0 floorplan
write_db $build_dir/2_2_pdn.odb
puts "Wrote $build_dir/2_2_pdn.odb"
