# Stricter antenna repair and check

ANTENNA_THREADS ?= 8
export ANTENNA_THREADS

.PHONY: bank-strict engine-strict antenna-strict

bank-strict: $(BANK_BUILD)/5_3_strict.odb
engine-strict: $(ENGINE_BUILD)/5_3_strict.odb

# diodes at the partition's inputs that the stricter check flags
$(BANK_BUILD)/strict.hash: $(BANK_BUILD)/5_eco.odb $(BANK_FLOW)/strict_antenna.tcl flow/reroute.tcl scripts/antenna_strict \
		scripts/antenna_strict_parts.rb $(BANK_BUILD)/klayout.lyt $(BANK_COMMON) $(BANK_SDC) bank-always
	$(bank_hash)

$(BANK_BUILD)/5_3_strict.odb: export GDS_ALLOW_EMPTY = $(BANK_GDS_ALLOW_EMPTY)
$(BANK_BUILD)/5_3_strict.odb: $(BANK_BUILD)/strict.hash
	$(call bank_stage,strict_antenna)

# diodes at the top's inputs that the stricter check flags
$(ENGINE_BUILD)/strict.hash: $(ENGINE_BUILD)/5_2_antenna.odb $(ENGINE_FLOW)/strict_antenna.tcl flow/reroute.tcl scripts/antenna_strict \
		scripts/antenna_strict_parts.rb $(ENGINE_BUILD)/klayout.lyt $(ENGINE_LAYOUT) $(ENGINE_SDC) engine-always
	$(call engine_hash,$(ENGINE_BANK_ROUTED))

$(ENGINE_BUILD)/5_3_strict.odb: export GDS_ALLOW_EMPTY = $(ENGINE_GDS_ALLOW_EMPTY)
$(ENGINE_BUILD)/5_3_strict.odb: $(ENGINE_BUILD)/strict.hash
	$(call engine_route_stage,strict_antenna)

# Check the top's GDS with the partitions in it, and the partition's GDS alone
antenna-strict:
	scripts/antenna_strict --gds $(ENGINE_BUILD)/6_final.gds=l2p_engine --gds $(BANK_BUILD)/6_final.gds=l2p_bank \
		--block l2p_bank --threads $(ANTENNA_THREADS) --out $(CHECKS_BUILD)/antenna_strict \
		--findings $(CHECKS_BUILD)/antenna_strict/findings.txt
