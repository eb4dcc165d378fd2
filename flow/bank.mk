# l2p_bank stages

BANK_BUILD ?= build/l2p_bank
BANK_FLOW := flow/l2p_bank
BANK_THREADS ?= 8

BANK_RTL = $(sort $(wildcard rtl/bank/*.v)) rtl/common/l2p_sram_256x48.v rtl/common/l2p_sram_512x64.v rtl/common/l2p_clock_gate.v
BANK_SDC = constraints/l2p_bank_func.sdc constraints/l2p_bank_shift.sdc
BANK_COMMON = flow/ties.tcl flow/wire_load.tcl $(BANK_FLOW)/common.tcl $(BANK_FLOW)/settings.tcl

export BANK_BUILD

BANK_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(BANK_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(BANK_BUILD)/orfs) NUM_CORES=$(BANK_THREADS)
BANK_RESULTS = $(BANK_BUILD)/orfs/results/ihp-sg13g2/l2p_bank/base
BANK_REPORTS = $(BANK_BUILD)/orfs/reports/ihp-sg13g2/l2p_bank/base

# Rewrite a stage's input hash only when it changes, so that make redoes the stage on new content and never on a new date.
# Each make run writes through a file of its own, so that two runs at once never rename the same file.
define bank_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out bank-always,$^) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "l2p_bank: inputs of $(basename $(@F)) changed"; fi
endef

# Run one OpenROAD stage
# Stages of two make runs at once (this partition's and the top's, which
# needs the abstract) take turns on a lock, and a stage that the other run
# built meanwhile from the same inputs is not run again.
define bank_stage
	@mkdir -p $(BANK_BUILD)/logs
	set -o pipefail; exec 9>$(BANK_BUILD)/stage.lock; flock 9; \
	if [ $@ -nt $< ]; then echo "l2p_bank: $(@F) is already built from these inputs"; else \
	/usr/bin/time -f "l2p_bank $(1): %e s" openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_FLOW)/$(1).tcl 2>&1 | \
	tee $(BANK_BUILD)/logs/$(1).log; fi
endef

.PHONY: bank-synth bank-floorplan bank-pdn bank-gpl bank-spares bank-place bank-cts bank-route bank-eco bank-final bank-abstract bank-abstract-placed bank-picture bank-picture-routed bank-always

bank-synth: $(BANK_BUILD)/1_synth.v
bank-floorplan: $(BANK_BUILD)/2_1_floorplan.odb
bank-pdn: $(BANK_BUILD)/2_2_pdn.odb
bank-gpl: $(BANK_BUILD)/3_gpl.odb
bank-spares: $(BANK_BUILD)/3_spares.odb
bank-place: $(BANK_BUILD)/3_place.odb
bank-cts: $(BANK_BUILD)/4_cts.odb
bank-route: $(BANK_BUILD)/5_route.odb
bank-eco: $(BANK_BUILD)/5_eco.odb
bank-final: $(BANK_BUILD)/6_final.gds
bank-abstract: $(BANK_BUILD)/abstract/l2p_bank.lef

# synthesis
$(BANK_BUILD)/synth.hash: $(BANK_RTL) $(BANK_FLOW)/config.mk constraints/l2p_bank_func.sdc bank-always
	$(bank_hash)

$(BANK_BUILD)/1_synth.v: $(BANK_BUILD)/synth.hash
	@mkdir -p $(BANK_BUILD)/logs
	$(BANK_ORFS) clean_synth
	set -o pipefail; $(BANK_ORFS) synth 2>&1 | tee $(BANK_BUILD)/logs/synth.log
	cp $(BANK_REPORTS)/synth_stat.txt $(BANK_BUILD)/synth_stat.txt
	cp $(BANK_RESULTS)/1_2_yosys.v $@

# floorplan and scan flops
$(BANK_BUILD)/floorplan.hash: $(BANK_BUILD)/1_synth.v $(BANK_FLOW)/floorplan.tcl $(BANK_COMMON) $(BANK_SDC) bank-always
	$(bank_hash)

$(BANK_BUILD)/2_1_floorplan.odb: $(BANK_BUILD)/floorplan.hash
	$(call bank_stage,floorplan)

# power grid
$(BANK_BUILD)/pdn.hash: $(BANK_BUILD)/2_1_floorplan.odb $(BANK_FLOW)/pdn.tcl $(BANK_COMMON) bank-always
	$(bank_hash)

$(BANK_BUILD)/2_2_pdn.odb: $(BANK_BUILD)/pdn.hash
	$(call bank_stage,pdn)

# global placement and scan chains
$(BANK_BUILD)/gpl.hash: $(BANK_BUILD)/2_2_pdn.odb $(BANK_FLOW)/gpl.tcl $(BANK_COMMON) $(BANK_SDC) bank-always
	$(bank_hash)

$(BANK_BUILD)/3_gpl.odb: $(BANK_BUILD)/gpl.hash
	$(call bank_stage,gpl)

# spare cells
$(BANK_BUILD)/spares.hash: $(BANK_BUILD)/3_gpl.odb $(BANK_FLOW)/spares.tcl flow/spares.tcl $(BANK_COMMON) $(BANK_SDC) bank-always
	$(bank_hash)

$(BANK_BUILD)/3_spares.odb: $(BANK_BUILD)/spares.hash
	$(call bank_stage,spares)

# timing repair and detailed placement
$(BANK_BUILD)/place.hash: $(BANK_BUILD)/3_spares.odb $(BANK_FLOW)/place.tcl $(BANK_COMMON) $(BANK_SDC) bank-always
	$(bank_hash)

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/place.hash
	$(call bank_stage,place)

# clock tree and timing repair
$(BANK_BUILD)/cts.hash: $(BANK_BUILD)/3_place.odb $(BANK_FLOW)/cts.tcl $(BANK_COMMON) $(BANK_SDC) bank-always
	$(bank_hash)

$(BANK_BUILD)/4_cts.odb: $(BANK_BUILD)/cts.hash
	$(call bank_stage,cts)

# global and detailed routing
$(BANK_BUILD)/route.hash: $(BANK_BUILD)/4_cts.odb $(BANK_FLOW)/route.tcl $(BANK_COMMON) $(BANK_SDC) bank-always
	$(bank_hash)

$(BANK_BUILD)/5_route.odb: $(BANK_BUILD)/route.hash
	$(call bank_stage,route)

# timing repair on the routed parasitics
$(BANK_BUILD)/eco.hash: $(BANK_BUILD)/5_route.odb $(BANK_FLOW)/eco.tcl flow/reroute.tcl $(BANK_COMMON) $(BANK_SDC) $(BANK_FLOW)/extract.tcl bank-always
	$(bank_hash)

$(BANK_BUILD)/5_eco.odb: $(BANK_BUILD)/eco.hash
	BANK_EXTRACT_SOURCE=5_route openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_FLOW)/extract.tcl \
		> $(BANK_BUILD)/logs/extract_route.log 2>&1
	$(call bank_stage,eco)

# final database, netlist and parasitics
$(BANK_BUILD)/final.hash: $(BANK_BUILD)/5_3_strict.odb $(BANK_FLOW)/final.tcl $(BANK_COMMON) $(BANK_SDC) bank-always
	$(bank_hash)

$(BANK_BUILD)/6_final.odb: $(BANK_BUILD)/final.hash
	$(call bank_stage,final)

# GDS
# The layer file finds its LEFs relative to the DEF's folder, so it is
# generated for the build folder that holds 6_final.def.
BANK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
BANK_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
BANK_GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BANK_BUILD)/klayout.lyt: $(BANK_PLATFORM)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(BANK_PLATFORM)/lef/sg13g2_tech.lef $(BANK_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(foreach name,$(BANK_SRAMS),$(BANK_PLATFORM)/lef/$(name).lef) \
		--reference-dir $(abspath $(BANK_BUILD)) --map-files $(BANK_PLATFORM)/sg13g2.map

$(BANK_BUILD)/6_final.gds: $(BANK_BUILD)/6_final.odb $(BANK_BUILD)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='$(BANK_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=l2p_bank \
		-rd in_def=$(BANK_BUILD)/6_final.def \
		-rd in_files="$(BANK_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach name,$(BANK_SRAMS),$(BANK_PLATFORM)/gds/$(name).gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(BANK_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BANK_BUILD)/logs/gds.log

# abstract for the top, one corner a session
$(BANK_BUILD)/abstract.hash: $(BANK_BUILD)/6_final.odb $(BANK_FLOW)/abstract.tcl scripts/lef_antenna $(BANK_COMMON) \
		constraints/l2p_bank_func.sdc bank-always
	$(bank_hash)

define bank_abstract
	@mkdir -p $(BANK_BUILD)/logs
	set -o pipefail; exec 9>$(BANK_BUILD)/stage.lock; flock 9; for corner in typ slow fast; do \
		BANK_CORNER=$$corner BANK_ABSTRACT_SOURCE=$(1) openroad -no_init -no_splash -exit -threads $(BANK_THREADS) \
			$(BANK_FLOW)/abstract.tcl 2>&1 | tee $(BANK_BUILD)/logs/abstract_$$corner.log || exit 1; \
	done
endef

$(BANK_BUILD)/abstract/l2p_bank.lef: $(BANK_BUILD)/abstract.hash
	$(call bank_abstract,6_final)

$(BANK_BUILD)/abstract/l2p_bank_typ.lib $(BANK_BUILD)/abstract/l2p_bank_slow.lib $(BANK_BUILD)/abstract/l2p_bank_fast.lib: \
	$(BANK_BUILD)/abstract/l2p_bank.lef ;

# Write the views from the placed database, for a top that starts before the
# partition is routed. The routed views replace them at the next bank-abstract.
bank-abstract-placed: $(BANK_BUILD)/3_place.odb
	$(call bank_abstract,3_place)
	rm -f $(BANK_BUILD)/abstract.hash

# layout picture for runs/
PYTHON_EXE ?= python3

bank-picture: $(BANK_BUILD)/3_place.odb
	$(PYTHON_EXE) $(BANK_FLOW)/picture.py $(BANK_BUILD)/3_place.def runs/l2p_bank_place.png

bank-picture-routed: $(BANK_BUILD)/6_final.odb
	$(PYTHON_EXE) $(BANK_FLOW)/picture.py $(BANK_BUILD)/6_final.def runs/l2p_bank_route.png --routed

# Metal-only change through one spare of each kind, on a copy of the routed partition
# The trial's layout is streamed as 6_final.gds is and compared with it layer
# by layer, its abstract is compared with the frozen one, and the changed
# netlist then shifts through the scan chain that the trial extended.
BANK_TRIAL = $(BANK_BUILD)/spare_trial
BANK_FROZEN_LEF = $(BANK_BUILD)/abstract/l2p_bank_no_antenna.lef

# Each trial folder gets its own layer file, because the file finds its LEFs
# relative to the DEF's folder and vias go missing without them.
$(addsuffix /klayout.lyt,$(BANK_TRIAL) $(BANK_TRIAL)_move $(BANK_TRIAL)_pin): $(BANK_PLATFORM)/sg13g2.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(BANK_PLATFORM)/lef/sg13g2_tech.lef $(BANK_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(foreach name,$(BANK_SRAMS),$(BANK_PLATFORM)/lef/$(name).lef) \
		--reference-dir $(abspath $(@D)) --map-files $(BANK_PLATFORM)/sg13g2.map

# Run the trial with the fault $(1) and log it under the name $(2)
bank_trial = SPARE_TRIAL_FAULT=$(1) /usr/bin/time -f "spare_trial: %e s" openroad -no_init -no_splash -exit \
	-threads $(BANK_THREADS) $(BANK_FLOW)/spare_trial.tcl 2>&1 | tee $(BANK_BUILD)/logs/$(2).log

# Stream the layout of trial folder $(1)
define bank_trial_gds
	rm -f $(1)/l2p_bank_trial.gds
	set -o pipefail; GDS_ALLOW_EMPTY='$(BANK_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=l2p_bank \
		-rd in_def=$(1)/l2p_bank_trial.def \
		-rd in_files="$(BANK_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach name,$(BANK_SRAMS),$(BANK_PLATFORM)/gds/$(name).gds)" \
		-rd seal_file="" -rd out_file=$(1)/l2p_bank_trial.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BANK_BUILD)/logs/$(notdir $(1))_gds.log
endef

BANK_TRIAL_XOR = $(PYTHON_EXE) scripts/gds_xor --frozen $(BANK_BUILD)/6_final.gds --threads $(BANK_THREADS) --changed
BANK_TRIAL_LEF = scripts/lef_compare --macro l2p_bank --frozen $(BANK_FROZEN_LEF) --changed

.PHONY: bank-spare-trial
bank-spare-trial: $(BANK_BUILD)/6_final.gds $(BANK_BUILD)/abstract/l2p_bank.lef $(BANK_TRIAL)/klayout.lyt
	@mkdir -p $(BANK_BUILD)/logs
	set -o pipefail; $(call bank_trial,,spare_trial)
	$(call bank_trial_gds,$(BANK_TRIAL))
	set -o pipefail; $(BANK_TRIAL_XOR) $(BANK_TRIAL)/l2p_bank_trial.gds 2>&1 | tee $(BANK_BUILD)/logs/spare_trial_xor.log
	set -o pipefail; $(BANK_TRIAL_LEF) $(BANK_TRIAL)/l2p_bank_trial.lef 2>&1 | tee $(BANK_BUILD)/logs/spare_trial_lef.log
	scripts/scan_shift_sim $(BANK_TRIAL)/l2p_bank_trial.v --chains 4 --out $(BANK_TRIAL)/scan

# The trial must fail on each fault, and only on the check that the fault breaks
# A spare moved by its width fails the placement check and the base-layer
# XOR, and leaves the abstract as it was. A partition pin moved by 2 um
# fails the abstract comparison alone, as the pin's Metal3 may differ.
.PHONY: bank-spare-trial-bad bank-spare-trial-bad-move bank-spare-trial-bad-pin
bank-spare-trial-bad: bank-spare-trial-bad-move bank-spare-trial-bad-pin

bank-spare-trial-bad-move: $(BANK_BUILD)/6_final.gds $(BANK_BUILD)/abstract/l2p_bank.lef $(BANK_TRIAL)_move/klayout.lyt
	@mkdir -p $(BANK_BUILD)/logs
	@set -o pipefail; if $(call bank_trial,move,spare_trial_move); then echo "spare_trial passed a moved spare"; exit 1; fi
	@grep -q "1 moved, added or changed; 0 routing violations; 0 antenna nets" $(BANK_BUILD)/logs/spare_trial_move.log || \
		{ echo "spare_trial failed, but not on the moved spare alone"; exit 1; }
	$(call bank_trial_gds,$(BANK_TRIAL)_move)
	@set -o pipefail; if $(BANK_TRIAL_XOR) $(BANK_TRIAL)_move/l2p_bank_trial.gds 2>&1 | \
		tee $(BANK_BUILD)/logs/spare_trial_move_xor.log; then echo "gds_xor passed a moved spare"; exit 1; fi
	@grep -q "^FAIL  base layer Activ.drawing 1/0" $(BANK_BUILD)/logs/spare_trial_move_xor.log && \
		! grep "^FAIL" $(BANK_BUILD)/logs/spare_trial_move_xor.log | grep -qv "^FAIL  base layer " || \
		{ echo "gds_xor failed, but not on the base layers"; exit 1; }
	set -o pipefail; $(BANK_TRIAL_LEF) $(BANK_TRIAL)_move/l2p_bank_trial.lef 2>&1 | tee $(BANK_BUILD)/logs/spare_trial_move_lef.log
	@echo "spare_trial and gds_xor failed on the moved spare, as they must"

bank-spare-trial-bad-pin: $(BANK_BUILD)/6_final.gds $(BANK_BUILD)/abstract/l2p_bank.lef $(BANK_TRIAL)_pin/klayout.lyt
	@mkdir -p $(BANK_BUILD)/logs
	set -o pipefail; $(call bank_trial,pin,spare_trial_pin)
	$(call bank_trial_gds,$(BANK_TRIAL)_pin)
	set -o pipefail; $(BANK_TRIAL_XOR) $(BANK_TRIAL)_pin/l2p_bank_trial.gds 2>&1 | tee $(BANK_BUILD)/logs/spare_trial_pin_xor.log
	@set -o pipefail; if $(BANK_TRIAL_LEF) $(BANK_TRIAL)_pin/l2p_bank_trial.lef 2>&1 | \
		tee $(BANK_BUILD)/logs/spare_trial_pin_lef.log; then echo "lef_compare passed a moved pin"; exit 1; fi
	@grep -q "^FAIL  pin cmd_credit: " $(BANK_BUILD)/logs/spare_trial_pin_lef.log && \
		! grep "^FAIL" $(BANK_BUILD)/logs/spare_trial_pin_lef.log | grep -qv "^FAIL  pin cmd_credit: \|^FAIL  pin shapes: 336 of 337 " || \
		{ echo "lef_compare failed, but not on the moved pin alone"; exit 1; }
	@echo "lef_compare failed on the moved pin, as it must"

# floorplan and scan targets
BANK_CHECK_ODB ?= $(BANK_BUILD)/3_spares.odb

# The same check on the routed partition
# Spares may have moved in legalization, and hold repair may have put delay cells on a spare flop's scan link.
.PHONY: check-floorplan-routed check-floorplan-routed-bad
check-floorplan-routed: $(BANK_BUILD)/6_final.odb
	scripts/check_floorplan --odb $(BANK_BUILD)/6_final.odb --start-odb $(BANK_BUILD)/2_1_floorplan.odb \
		--targets $(BANK_FLOW)/targets.toml --settings $(BANK_FLOW)/settings.tcl

check-floorplan-routed-bad: $(BANK_BUILD)/6_final.odb
	@mkdir -p $(BANK_BUILD)/checks $(BANK_BUILD)/logs
	openroad -python -no_splash -exit tests/cases/spare_flop_drives_logic.py $(BANK_BUILD)/6_final.odb \
		$(BANK_BUILD)/checks/spare_flop_drives_logic.odb spare_band0_flop_0
	@set -o pipefail; if scripts/check_floorplan --odb $(BANK_BUILD)/checks/spare_flop_drives_logic.odb \
		--start-odb $(BANK_BUILD)/2_1_floorplan.odb --targets $(BANK_FLOW)/targets.toml \
		--settings $(BANK_FLOW)/settings.tcl 2>&1 | tee $(BANK_BUILD)/logs/check_floorplan_routed_bad.log; then \
		echo "check_floorplan passed a spare flop that drives logic"; exit 1; \
	fi
	@grep -q "^FAIL  spare ties of band: .*spare_band0_flop_0/Q drives a load" $(BANK_BUILD)/logs/check_floorplan_routed_bad.log || \
		{ echo "check_floorplan failed, but not on the spare flop's load"; exit 1; }
	@echo "check_floorplan failed on the spare flop's load, as it must"

check-floorplan: $(BANK_CHECK_ODB)
	scripts/check_floorplan --odb $(BANK_CHECK_ODB) --start-odb $(BANK_BUILD)/2_1_floorplan.odb \
		--targets $(BANK_FLOW)/targets.toml --settings $(BANK_FLOW)/settings.tcl

check-floorplan-bad: $(BANK_CHECK_ODB)
	@mkdir -p $(BANK_BUILD)/logs
	@set -o pipefail; if scripts/check_floorplan --odb $(BANK_CHECK_ODB) --start-odb $(BANK_BUILD)/2_1_floorplan.odb \
		--targets tests/cases/l2p_bank_targets_bad_orient.toml \
		--settings $(BANK_FLOW)/settings.tcl 2>&1 | tee $(BANK_BUILD)/logs/check_floorplan_bad.log; then \
		echo "check_floorplan passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL  macro u_tag/u_macro orientation: R270 for R90" $(BANK_BUILD)/logs/check_floorplan_bad.log || \
		{ echo "check_floorplan failed, but not on the tag array's orientation"; exit 1; }
	@echo "check_floorplan failed on the tag array's orientation, as it must"
	@set -o pipefail; if scripts/check_floorplan --odb $(BANK_CHECK_ODB) --start-odb $(BANK_BUILD)/2_1_floorplan.odb \
		--targets tests/cases/l2p_bank_targets_bad_spares.toml \
		--settings $(BANK_FLOW)/settings.tcl 2>&1 | tee $(BANK_BUILD)/logs/check_floorplan_bad_spares.log; then \
		echo "check_floorplan passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL  reach of the spares of band" $(BANK_BUILD)/logs/check_floorplan_bad_spares.log || \
		{ echo "check_floorplan failed, but not on the spares' reach"; exit 1; }
	@echo "check_floorplan failed on the spares' reach, as it must"
