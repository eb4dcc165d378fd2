# l2p_engine: top level with the spine logic and four l2p_bank partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                 # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0             # the top's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"       # the top routes signals to TopMetal1
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333             # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0              # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# host side: the host interface is far
[[timing.port]]
name = ["host_req_*", "host_rsp_*", "rel_req_*", "rel_rsp_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

# flash back-end side
[[timing.port]]
name = ["be_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan ports and the clock in the functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained two-port lookup workload, from the bench's line 'FIGURE lookups_per_cycle'
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.6

# outline at RTL freeze: two partition columns, the 1,092 um spine at 40% of
# its rows, the 30 um channel and the clock strip; it may shrink, not grow
[[goal]]
figure = "die_area_um2"
max = 5760000
