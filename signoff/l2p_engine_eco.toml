# Sign-off of l2p_engine with STRAY_FILL made in metal only on the release 1.1 layout
include = "signoff/l2p_engine.limits.toml"
design = "build/eco/src/designs/l2p_engine_eco.json"

# A die of 5.2 mm2 with about 60,000 cells of its own and four partitions: every tool's time-out is tripled
patience = 3

# The changed RTL's netlist, so that equivalence proves the patched layout against it
[files]
synth = "build/l2p_engine_eco/1_synth.v"
odb = "build/l2p_engine_eco/6_final.odb"
gds = "build/l2p_engine_eco/6_final.gds"

# Only metal may change: the base's cells, fill, clock tree, ports and pins stay
[frozen]
start = "build/l2p_engine/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal2", "TopVia2"]
reason = "the change is made in spare cells by metal alone on the released base layers, and the top's supply straps on TopMetal2 stay as released"

[[mode]]
name = "func"
sdc = ["constraints/l2p_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2p_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "l2p_bank"
lef = "build/l2p_bank/abstract/l2p_bank.lef"
gds = "build/l2p_bank/6_final.gds"
lib = { slow = "build/l2p_bank/abstract/l2p_bank_slow.lib", fast = "build/l2p_bank/abstract/l2p_bank_fast.lib", typical = "build/l2p_bank/abstract/l2p_bank_typ.lib" }

# Response status bits 6:1
[[allow]]
what = "constant_output"
names = ["host_rsp_data[1]", "host_rsp_data[2]", "host_rsp_data[3]", "host_rsp_data[4]", "host_rsp_data[5]", "host_rsp_data[6]", "rel_rsp_data[1]", "rel_rsp_data[2]", "rel_rsp_data[3]", "rel_rsp_data[4]", "rel_rsp_data[5]", "rel_rsp_data[6]"]
reason = "the status codes are 0x00, 0x01, 0x80 and 0x81 (Interface of l2p_engine, section Response format), so bits 6:1 of the status byte are always zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# Park SRAM read data pins
[[timing.macro_pin]]
name = ["u_miss.u_store.u_high.u_macro/A_DOUT", "u_miss.u_store.u_low.u_macro/A_DOUT"]
reason = "the kit's SRAM views give A_DOUT a 6.4e-14 capacitance limit in a library whose unit is 1 pF, which no net meets; the limit meant is 64 fF"
