# l2p_engine stages

ENGINE_BUILD ?= build/l2p_engine
ENGINE_FLOW := flow/l2p_engine
BANK_ABSTRACT ?= $(BANK_BUILD)/abstract
ENGINE_THREADS := 4

ENGINE_RTL = $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/bank/*.v)) $(sort $(wildcard rtl/common/*.v))
ENGINE_SDC = constraints/l2p_engine_func.sdc constraints/l2p_engine_shift.sdc
ENGINE_BANK_VIEWS = $(BANK_ABSTRACT)/l2p_bank.lef $(BANK_ABSTRACT)/l2p_bank_slow.lib $(BANK_ABSTRACT)/l2p_bank_fast.lib
ENGINE_COMMON = flow/ties.tcl flow/wire_load.tcl $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/views.tcl $(ENGINE_FLOW)/checks.tcl $(ENGINE_FLOW)/pins.tcl

export ENGINE_BUILD BANK_ABSTRACT

ENGINE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(ENGINE_FLOW)/config.mk) \
	WORK_HOME=$(abspath $(ENGINE_BUILD)/orfs) NUM_CORES=$(ENGINE_THREADS)
ENGINE_RESULTS = $(abspath $(ENGINE_BUILD)/orfs)/results/ihp-sg13g2/l2p_engine/base
ENGINE_REPORTS = $(abspath $(ENGINE_BUILD)/orfs)/reports/ihp-sg13g2/l2p_engine/base

# Rewrite a stage's input hash only when it changes, so that make redoes the stage on new content and never on a new date.
# The partition's views are hashed by name, not made prerequisites, so that this flow never starts the partition's.
# Each make run writes through a file of its own, so that two runs at once never rename the same file.
define engine_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out engine-always,$^) $(1) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "l2p_engine: inputs of $(basename $(@F)) changed"; fi
endef

# Run one OpenROAD stage
define engine_stage
	@mkdir -p $(ENGINE_BUILD)/logs
	set -o pipefail; /usr/bin/time -f "$(1): %e s, %M KB" openroad -no_init -no_splash -exit -threads $(ENGINE_THREADS) \
		$(ENGINE_FLOW)/$(1).tcl 2>&1 | tee $(ENGINE_BUILD)/logs/$(1).log
endef

.PHONY: engine-synth engine-floorplan engine-pdn engine-gpl engine-spares engine-place engine-always

engine-synth: $(ENGINE_BUILD)/1_synth.v
engine-floorplan: $(ENGINE_BUILD)/floorplan.odb
engine-pdn: $(ENGINE_BUILD)/pdn.odb
engine-gpl: $(ENGINE_BUILD)/gpl.odb
engine-spares: $(ENGINE_BUILD)/spares.odb
engine-place: $(ENGINE_BUILD)/place.odb

# synthesis
# The netlist is taken from Yosys directly: the flow's own 1_synth.odb would need the partition's abstract, which
# synthesis does not use.
$(ENGINE_BUILD)/synth.hash: $(ENGINE_RTL) $(ENGINE_FLOW)/config.mk engine-always
	$(engine_hash)

$(ENGINE_BUILD)/1_synth.v: $(ENGINE_BUILD)/synth.hash
	@mkdir -p $(ENGINE_BUILD)/logs
	$(ENGINE_ORFS) clean_synth
	set -o pipefail; $(ENGINE_ORFS) $(ENGINE_RESULTS)/1_2_yosys.v 2>&1 | tee $(ENGINE_BUILD)/logs/synth.log
	cp $(ENGINE_REPORTS)/synth_stat.txt $(ENGINE_BUILD)/synth_stat.txt
	cp $(ENGINE_RESULTS)/1_2_yosys.v $@

# floorplan and scan flops
$(ENGINE_BUILD)/floorplan.hash: $(ENGINE_BUILD)/1_synth.v $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_COMMON) $(ENGINE_SDC) engine-always
	$(call engine_hash,$(ENGINE_BANK_VIEWS))

$(ENGINE_BUILD)/floorplan.odb: $(ENGINE_BUILD)/floorplan.hash
	$(call engine_stage,floorplan)

# power grid
$(ENGINE_BUILD)/pdn.hash: $(ENGINE_BUILD)/floorplan.odb $(ENGINE_FLOW)/pdn.tcl $(ENGINE_COMMON) engine-always
	$(engine_hash)

$(ENGINE_BUILD)/pdn.odb: $(ENGINE_BUILD)/pdn.hash
	$(call engine_stage,pdn)

# global placement and scan chains
$(ENGINE_BUILD)/gpl.hash: $(ENGINE_BUILD)/pdn.odb $(ENGINE_FLOW)/gpl.tcl $(ENGINE_COMMON) $(ENGINE_SDC) engine-always
	$(call engine_hash,$(ENGINE_BANK_VIEWS))

$(ENGINE_BUILD)/gpl.odb: $(ENGINE_BUILD)/gpl.hash
	$(call engine_stage,gpl)

# spare cells
$(ENGINE_BUILD)/spares.hash: $(ENGINE_BUILD)/gpl.odb $(ENGINE_FLOW)/spares.tcl flow/spares.tcl $(ENGINE_COMMON) $(ENGINE_SDC) engine-always
	$(engine_hash)

$(ENGINE_BUILD)/spares.odb: $(ENGINE_BUILD)/spares.hash
	$(call engine_stage,spares)

# timing repair and detailed placement
$(ENGINE_BUILD)/place.hash: $(ENGINE_BUILD)/spares.odb $(ENGINE_FLOW)/place.tcl $(ENGINE_COMMON) $(ENGINE_SDC) engine-always
	$(call engine_hash,$(ENGINE_BANK_VIEWS))

$(ENGINE_BUILD)/place.odb: $(ENGINE_BUILD)/place.hash
	$(call engine_stage,place)

# floorplan and scan check
ENGINE_CHECK_ODB ?= $(ENGINE_BUILD)/spares.odb

.PHONY: check-floorplan-engine check-floorplan-engine-bad

check-floorplan-engine: $(ENGINE_CHECK_ODB)
	scripts/check_floorplan --odb $(ENGINE_CHECK_ODB) --start-odb $(ENGINE_BUILD)/floorplan.odb \
		--targets $(ENGINE_FLOW)/targets.toml --settings $(ENGINE_FLOW)/settings.tcl

check-floorplan-engine-bad: $(ENGINE_CHECK_ODB)
	@mkdir -p $(ENGINE_BUILD)/logs
	@set -o pipefail; if scripts/check_floorplan --odb $(ENGINE_CHECK_ODB) --start-odb $(ENGINE_BUILD)/floorplan.odb \
		--targets tests/cases/l2p_engine_targets_bad_orient.toml \
		--settings $(ENGINE_FLOW)/settings.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/check_floorplan_bad.log; then \
		echo "check_floorplan passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL  macro u_bank0 orientation: MY for R0" $(ENGINE_BUILD)/logs/check_floorplan_bad.log || \
		{ echo "check_floorplan failed, but not on u_bank0's orientation"; exit 1; }
	@echo "check_floorplan failed on u_bank0's orientation, as it must"

# The same check on the routed top
# Spares may have moved in legalization, and hold repair may have put delay cells on a spare flop's scan link.
.PHONY: check-floorplan-engine-routed check-floorplan-engine-routed-bad
check-floorplan-engine-routed: $(ENGINE_BUILD)/6_final.odb
	scripts/check_floorplan --odb $(ENGINE_BUILD)/6_final.odb --start-odb $(ENGINE_BUILD)/floorplan.odb \
		--targets $(ENGINE_FLOW)/targets.toml --settings $(ENGINE_FLOW)/settings.tcl

check-floorplan-engine-routed-bad: $(ENGINE_BUILD)/6_final.odb
	@mkdir -p $(ENGINE_BUILD)/checks $(ENGINE_BUILD)/logs
	openroad -python -no_splash -exit tests/cases/spare_flop_drives_logic.py $(ENGINE_BUILD)/6_final.odb \
		$(ENGINE_BUILD)/checks/spare_flop_drives_logic.odb spare_router0_flop_0
	@set -o pipefail; if scripts/check_floorplan --odb $(ENGINE_BUILD)/checks/spare_flop_drives_logic.odb \
		--start-odb $(ENGINE_BUILD)/floorplan.odb --targets $(ENGINE_FLOW)/targets.toml \
		--settings $(ENGINE_FLOW)/settings.tcl 2>&1 | tee $(ENGINE_BUILD)/logs/check_floorplan_routed_bad.log; then \
		echo "check_floorplan passed a spare flop that drives logic"; exit 1; \
	fi
	@grep -q "^FAIL  spare ties of router: .*spare_router0_flop_0/Q drives a load" $(ENGINE_BUILD)/logs/check_floorplan_routed_bad.log || \
		{ echo "check_floorplan failed, but not on the spare flop's load"; exit 1; }
	@echo "check_floorplan failed on the spare flop's load, as it must"

# placement picture with the trial global route's overflow
.PHONY: engine-picture

engine-picture: $(ENGINE_BUILD)/place.odb
	$(PYTHON_EXE) $(ENGINE_FLOW)/picture.py $(ENGINE_BUILD)/place.def $(BANK_ABSTRACT)/l2p_bank.lef runs/l2p_engine_place.png \
		$(ENGINE_BUILD)/reports/place_congestion.rpt
