# STRAY_FILL and the metal revision in ID, made in spare cells on the release 1.1 layout
# Read by scripts/eco_patch. Each anchor is an existing net, found by its function over
# the registers (R, a register's output; EQ, a field equal to a constant; N, not).

bias = [
    "u_host_ingress.head_data[99:96]=4",
    "u_host_ingress.head_data[95:64]=0,1,2,3,4,5,6,7,0x80000000,0x80000005",
]

[patch]
module = "stray_fill_patch.v"
top = "stray_fill_patch"
net_prefix = "eco_stray_"

[[flop]]
register = "u_config.stray_fill"
data = "stray_next"
output = "stray_q"

# CONFIG at the host head, and the register it names
[[anchor]]
name = "host_config"
value = "R('u_host_ingress.head_valid') & EQ('u_host_ingress.head_data', 99, 96, 4)"

[[anchor]]
name = "id_selected"
value = "host_config & EQ('u_host_ingress.head_data', 94, 64, 0)"

[[anchor]]
name = "occupancy_selected"
value = "host_config & EQ('u_host_ingress.head_data', 94, 64, 5)"

[[anchor]]
name = "write_bit"
value = "R('u_host_ingress.head_data[95]')"

# The local queue holds two words, so its count is full at 2
[[anchor]]
name = "local_room"
value = "N(R('u_rsp_merge.g_port[0].u_local.count[1]') & N(R('u_rsp_merge.g_port[0].u_local.count[0]')))"

# Response word bits 8, 9 and 39 (CONFIG data bits 0, 1 and 31) into the local queue
[[anchor]]
name = "word8"
value = """host_config & EQ('u_host_ingress.head_data', 94, 72, 0) & (
    EQ('u_host_ingress.head_data', 71, 64, 0)
    | EQ('u_host_ingress.head_data', 71, 64, 2) & R('u_config.hit_count[0]')
    | EQ('u_host_ingress.head_data', 71, 64, 3) & R('u_config.miss_count[0]')
    | EQ('u_host_ingress.head_data', 71, 64, 4) & R('u_config.writeback_count[0]')
    | EQ('u_host_ingress.head_data', 71, 64, 5) & R('u_miss.u_table.entries_used[0]'))"""

[[anchor]]
name = "word9"
value = """host_config & EQ('u_host_ingress.head_data', 94, 72, 0) & (
    EQ('u_host_ingress.head_data', 71, 64, 2) & R('u_config.hit_count[1]')
    | EQ('u_host_ingress.head_data', 71, 64, 3) & R('u_config.miss_count[1]')
    | EQ('u_host_ingress.head_data', 71, 64, 4) & R('u_config.writeback_count[1]')
    | EQ('u_host_ingress.head_data', 71, 64, 5) & R('u_miss.u_table.entries_used[1]'))"""

[[anchor]]
name = "word39"
value = """host_config & EQ('u_host_ingress.head_data', 94, 72, 0) & (
    EQ('u_host_ingress.head_data', 71, 64, 2) & R('u_config.hit_count[31]')
    | EQ('u_host_ingress.head_data', 71, 64, 3) & R('u_config.miss_count[31]')
    | EQ('u_host_ingress.head_data', 71, 64, 4) & R('u_config.writeback_count[31]'))"""

# A fill that matched no fetched entry, and the registered reset
[[anchor]]
name = "drop"
value = "R('u_miss.u_fill.searched') & N(R('u_miss.u_fill.entry_sent'))"

[[anchor]]
name = "reset_n"
value = "R('u_reset.rst_n_q')"

[[replace]]
anchor = "word8"
output = "word8_new"
registers = ["u_rsp_merge.g_port[0].u_local.store[*][8]"]

[[replace]]
anchor = "word9"
output = "word9_new"
registers = ["u_rsp_merge.g_port[0].u_local.store[*][9]"]

[[replace]]
anchor = "word39"
output = "word39_new"
registers = ["u_rsp_merge.g_port[0].u_local.store[*][39]"]

# What the mapped patch must compute, checked on the anchors' values
[[function]]
output = "word8_new"
value = "word8 & N(id_selected)"

[[function]]
output = "word9_new"
value = "word9 | id_selected"

[[function]]
output = "word39_new"
value = "word39 | stray_q & occupancy_selected"

[[function]]
output = "stray_next"
value = "reset_n & (drop | stray_q & N(occupancy_selected & local_room & N(write_bit)))"
