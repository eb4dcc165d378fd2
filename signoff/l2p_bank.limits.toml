# l2p_bank: one hardened partition, four instances in l2p_engine
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                 # twice the planned 15,000 cells of one partition

[limits]
ir_drop_pct = 1.0             # the partition's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"          # partitions route signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"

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

# outline at RTL freeze: 52% start utilization of the synthesized partition
# (178,913 um2 at the floorplan / 0.52, plus 371,055 um2 of SRAMs, their
# 20 um halos and the die margin)
[[goal]]
figure = "die_area_um2"
max = 795000
