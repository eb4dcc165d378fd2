# l2p_engine clock tree, routing and final views

ROUTE_THREADS := 8
ENGINE_LAYOUT = $(ENGINE_FLOW)/layout.tcl $(ENGINE_COMMON)
ENGINE_BANK_ROUTED = $(ENGINE_BANK_VIEWS) $(BANK_ABSTRACT)/../logs/abstract_slow.log $(BANK_ABSTRACT)/../logs/abstract_fast.log

# Run one routing stage
define engine_route_stage
	@mkdir -p $(ENGINE_BUILD)/logs
	set -o pipefail; /usr/bin/time -f "$(1): %e s, %M KB" openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
		$(ENGINE_FLOW)/$(1).tcl 2>&1 | tee $(ENGINE_BUILD)/logs/$(1).log
endef

# Extract one routed database into a folder
define engine_extract
	set -o pipefail; ENGINE_EXTRACT_SOURCE=$(1) ENGINE_SPEF_DIR=$(2) /usr/bin/time -f "extract $(1): %e s" \
		openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) $(ENGINE_FLOW)/extract.tcl 2>&1 | \
		tee $(ENGINE_BUILD)/logs/extract_$(1).log
endef

.PHONY: engine-cts engine-grt engine-route engine-final engine-views engine-picture-routed

engine-cts: $(ENGINE_BUILD)/4_cts.odb
engine-grt: $(ENGINE_BUILD)/5_1_grt.odb
engine-route: $(ENGINE_BUILD)/5_route.odb
engine-final: $(ENGINE_BUILD)/6_final.gds
engine-views: $(ENGINE_BUILD)/6_final_slow.spef

# clock tree and timing repair
$(ENGINE_BUILD)/cts.hash: $(ENGINE_BUILD)/place.odb $(ENGINE_FLOW)/cts.tcl $(ENGINE_LAYOUT) $(ENGINE_SDC) engine-always
	$(call engine_hash,$(ENGINE_BANK_ROUTED))

$(ENGINE_BUILD)/4_cts.odb: $(ENGINE_BUILD)/cts.hash
	$(call engine_route_stage,cts)

# global routing, repair, antennas and fill
$(ENGINE_BUILD)/grt.hash: $(ENGINE_BUILD)/4_cts.odb $(ENGINE_FLOW)/grt.tcl $(ENGINE_LAYOUT) $(ENGINE_SDC) engine-always
	$(call engine_hash,$(ENGINE_BANK_ROUTED))

$(ENGINE_BUILD)/5_1_grt.odb: $(ENGINE_BUILD)/grt.hash
	$(call engine_route_stage,grt)

# detailed routing
$(ENGINE_BUILD)/route.hash: $(ENGINE_BUILD)/5_1_grt.odb $(ENGINE_FLOW)/route.tcl $(ENGINE_LAYOUT) $(ENGINE_SDC) engine-always
	$(call engine_hash,$(ENGINE_BANK_ROUTED))

$(ENGINE_BUILD)/5_route.odb: $(ENGINE_BUILD)/route.hash
	$(call engine_route_stage,route)

# timing repair on the routed parasitics
$(ENGINE_BUILD)/eco.hash: $(ENGINE_BUILD)/5_route.odb $(ENGINE_FLOW)/eco.tcl flow/reroute.tcl $(ENGINE_FLOW)/extract.tcl $(ENGINE_LAYOUT) $(ENGINE_SDC) engine-always
	$(call engine_hash,$(ENGINE_BANK_ROUTED))

$(ENGINE_BUILD)/5_eco.odb: $(ENGINE_BUILD)/eco.hash
	@mkdir -p $(ENGINE_BUILD)/logs
	$(call engine_extract,5_route,$(ENGINE_BUILD)/spef)
	$(call engine_route_stage,eco)

# gates that the ECO's diodes left over the antenna ratio
$(ENGINE_BUILD)/antenna.hash: $(ENGINE_BUILD)/5_eco.odb $(ENGINE_FLOW)/antenna.tcl flow/reroute.tcl $(ENGINE_LAYOUT) $(ENGINE_SDC) engine-always
	$(call engine_hash,$(ENGINE_BANK_ROUTED))

$(ENGINE_BUILD)/5_2_antenna.odb: $(ENGINE_BUILD)/antenna.hash
	$(call engine_route_stage,antenna)

# final database, DEF and netlist
$(ENGINE_BUILD)/final.hash: $(ENGINE_BUILD)/5_3_strict.odb $(ENGINE_FLOW)/final.tcl $(ENGINE_LAYOUT) engine-always
	$(engine_hash)

$(ENGINE_BUILD)/6_final.odb: $(ENGINE_BUILD)/final.hash
	$(call engine_route_stage,final)

# GDS with the partitions' own layout merged
# The layer file finds its LEFs relative to the DEF's folder, so it is
# generated for the build folder that holds 6_final.def.
ENGINE_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ENGINE_PARK_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
ENGINE_BANK_GDS = $(dir $(BANK_ABSTRACT))6_final.gds
ENGINE_GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(ENGINE_BUILD)/klayout.lyt: $(ENGINE_PLATFORM)/sg13g2.lyt $(BANK_ABSTRACT)/l2p_bank.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(ENGINE_PLATFORM)/lef/sg13g2_tech.lef $(ENGINE_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(ENGINE_PLATFORM)/lef/$(ENGINE_PARK_SRAM).lef $(abspath $(BANK_ABSTRACT)/l2p_bank.lef) \
		--reference-dir $(abspath $(ENGINE_BUILD)) --map-files $(ENGINE_PLATFORM)/sg13g2.map

$(ENGINE_BUILD)/gds.hash: $(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/klayout.lyt engine-always
	$(call engine_hash,$(ENGINE_BANK_GDS))

$(ENGINE_BUILD)/6_final.gds: $(ENGINE_BUILD)/gds.hash
	@mkdir -p $(ENGINE_BUILD)/logs
	set -o pipefail; GDS_ALLOW_EMPTY='$(ENGINE_GDS_ALLOW_EMPTY)' /usr/bin/time -f "gds: %e s" klayout -zz \
		-rd design_name=l2p_engine -rd in_def=$(ENGINE_BUILD)/6_final.def \
		-rd in_files="$(ENGINE_PLATFORM)/gds/sg13g2_stdcell.gds $(ENGINE_PLATFORM)/gds/$(ENGINE_PARK_SRAM).gds $(ENGINE_BANK_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ENGINE_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ENGINE_BUILD)/logs/gds.log

# parasitics of each corner and the routed timing report
# The track count of the routed spine goes with them.
$(ENGINE_BUILD)/views.hash: $(ENGINE_BUILD)/6_final.odb $(ENGINE_FLOW)/extract.tcl $(ENGINE_FLOW)/report.tcl $(ENGINE_FLOW)/tracks.py \
		$(ENGINE_LAYOUT) $(ENGINE_SDC) engine-always
	$(call engine_hash,$(ENGINE_BANK_ROUTED))

$(ENGINE_BUILD)/6_final_slow.spef: $(ENGINE_BUILD)/views.hash
	$(call engine_extract,6_final,$(ENGINE_BUILD))
	$(call engine_route_stage,report)
	set -o pipefail; openroad -python -no_splash $(ENGINE_FLOW)/tracks.py $(ENGINE_BUILD)/6_final.odb \
		$(ENGINE_BUILD)/reports/tracks.rpt 2>&1 | tee $(ENGINE_BUILD)/logs/tracks.log

$(ENGINE_BUILD)/6_final_typ.spef $(ENGINE_BUILD)/6_final_fast.spef: $(ENGINE_BUILD)/6_final_slow.spef ;

# routed layout picture for runs/
engine-picture-routed: $(ENGINE_BUILD)/6_final.odb
	$(PYTHON_EXE) $(ENGINE_FLOW)/picture_routed.py $(ENGINE_BUILD)/6_final.def $(BANK_ABSTRACT)/l2p_bank.lef runs/l2p_engine_route.png

# flat timing of both levels, and its bad input
.PHONY: engine-flat engine-flat-bad

engine-flat: $(ENGINE_BUILD)/6_final_slow.spef
	scripts/flat_timing --out $(ENGINE_BUILD)/flat

engine-flat-bad: $(ENGINE_BUILD)/6_final_slow.spef
	@mkdir -p $(ENGINE_BUILD)/logs
	@set -o pipefail; if scripts/flat_timing --out $(ENGINE_BUILD)/flat_bad \
		--bank-log tests/cases/flat_timing_bad_insertion_CORNER.log 2>&1 | tee $(ENGINE_BUILD)/logs/flat_bad.log; then \
		echo "flat_timing passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL  partition/u_bank0/slow" $(ENGINE_BUILD)/logs/flat_bad.log || \
		{ echo "flat_timing failed, but not on the partition's insertion"; exit 1; }
	@echo "flat_timing failed on the partition's insertion, as it must"
