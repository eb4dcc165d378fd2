# l2p_engine spare cells

source flow/l2p_engine/settings.tcl
source flow/l2p_engine/views.tcl
source flow/l2p_engine/checks.tcl
source flow/ties.tcl
source flow/spares.tcl

read_db $build_dir/gpl.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports
read_constraints $func_sdc

# Spread the groups over the spine by data flow
# The flat netlist names only the registers by their unit, so each unit's registers locate its logic. Each entry
# gives a unit, the patterns of its registers and its count of groups.
set spare_units {
    {router {u_router.* u_host_ingress.* u_rel_ingress.* u_reset.* u_config.*} 5}
    {miss {u_miss.u_table.* u_miss.u_slots.* u_miss.u_store.* u_miss.u_fetch.* u_miss.u_replay.* u_miss.notice_*} 6}
    {writeback {u_miss.u_fill.* g_event* u_wb_merge.* u_dispatch.* u_flush.*} 13}
    {response {u_rsp_merge.*} 7}
}
insert_spares $block $spare_units [$block findNet clk] [lmap chain {16 17 18 19} { set port scan_in\[$chain\] }]

# Legalize the spares beside their groups
legalize_spares $block
check_placement

# Report the spares
report_spares $block $spare_units $build_dir/reports/spares.rpt
check_constraints

write_db $build_dir/spares.odb
puts "spares: wrote $build_dir/spares.odb"
