# Hand-off views of both levels

VIEWS ?= build/views
VIEWS_THREADS ?= 4
VIEWS_BANK = $(VIEWS)/l2p_bank
VIEWS_ENGINE = $(VIEWS)/l2p_engine
VIEWS_FLAT = $(VIEWS)/flat

# Build both levels first, unless VIEWS_REBUILD=no takes the builds as they stand
VIEWS_REBUILD ?= yes
ifeq ($(VIEWS_REBUILD),yes)
VIEWS_BANK_BUILT = bank-final bank-abstract
VIEWS_ENGINE_BUILT = engine-final engine-views
endif

.PHONY: views views-bank views-engine views-flat views-list

views: views-bank views-engine views-flat views-list

# Partition: layout, abstract, timing views by corner, netlist, parasitics, constraints
views-bank: $(VIEWS_BANK_BUILT)
	@echo "views: l2p_bank from $(BANK_BUILD)"
	@mkdir -p $(VIEWS_BANK)
	cp $(BANK_BUILD)/6_final.gds $(VIEWS_BANK)/l2p_bank.gds
	cp $(BANK_BUILD)/6_final.v $(VIEWS_BANK)/l2p_bank.v
	cp $(BANK_BUILD)/abstract/l2p_bank.lef $(VIEWS_BANK)/l2p_bank.lef
	for corner in slow typ fast; do \
		cp $(BANK_BUILD)/abstract/l2p_bank_$$corner.lib $(VIEWS_BANK)/l2p_bank_$$corner.lib && \
		cp $(BANK_BUILD)/logs/abstract_$$corner.log $(VIEWS_BANK)/abstract_$$corner.log && \
		cp $(BANK_BUILD)/6_final_$$corner.spef $(VIEWS_BANK)/l2p_bank_$$corner.spef || exit 1; \
	done
	cp constraints/l2p_bank_func.sdc $(VIEWS_BANK)/l2p_bank_func.sdc
	cp constraints/l2p_bank_shift.sdc $(VIEWS_BANK)/l2p_bank_shift.sdc
	scripts/bank_budgets --config signoff/l2p_bank.toml --liberty $(VIEWS_BANK)/l2p_bank_CORNER.lib \
		--log $(VIEWS_BANK)/abstract_CORNER.log --out $(VIEWS_BANK)/l2p_bank_budgets.txt

# Top: layout with the partitions merged, abstract, netlist, parasitics, constraints
views-engine: $(VIEWS_ENGINE_BUILT)
	@echo "views: l2p_engine from $(ENGINE_BUILD)"
	@mkdir -p $(VIEWS_ENGINE)
	cp $(ENGINE_BUILD)/6_final.gds $(VIEWS_ENGINE)/l2p_engine.gds
	cp $(ENGINE_BUILD)/6_final.v $(VIEWS_ENGINE)/l2p_engine.v
	for corner in slow typ fast; do \
		cp $(ENGINE_BUILD)/6_final_$$corner.spef $(VIEWS_ENGINE)/l2p_engine_$$corner.spef || exit 1; \
	done
	cp constraints/l2p_engine_func.sdc $(VIEWS_ENGINE)/l2p_engine_func.sdc
	cp constraints/l2p_engine_shift.sdc $(VIEWS_ENGINE)/l2p_engine_shift.sdc
	set -o pipefail; LEF_DB=$(ENGINE_BUILD)/6_final.odb LEF_OUT=$(VIEWS_ENGINE)/l2p_engine.lef \
		openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/l2p_engine/lef.tcl 2>&1 | \
		tee $(VIEWS_ENGINE)/lef.log

# Flat timing and clock reports over the collected views
# The reports are kept when a check fails: the verdict stands in
# flat_timing.log and the views are still handed over with it.
views-flat: views-bank views-engine
	@mkdir -p $(VIEWS_FLAT)
	-set -o pipefail; scripts/flat_timing --out $(VIEWS_FLAT) --threads 1 \
		--top-netlist $(VIEWS_ENGINE)/l2p_engine.v --top-spef $(VIEWS_ENGINE)/l2p_engine_CORNER.spef \
		--bank-netlist $(VIEWS_BANK)/l2p_bank.v --bank-spef $(VIEWS_BANK)/l2p_bank_CORNER.spef \
		--bank-log $(VIEWS_BANK)/abstract_CORNER.log 2>&1 | tee $(VIEWS_FLAT)/flat_timing.log
	@for report in clock_slow clock_fast \
		func_slow_setup func_slow_hold func_fast_setup func_fast_hold \
		shift_slow_setup shift_slow_hold shift_fast_setup shift_fast_hold \
		func_slow_boundary_hold func_fast_boundary_hold; do \
		test -s $(VIEWS_FLAT)/$$report.rpt || { echo "views: $(VIEWS_FLAT)/$$report.rpt is missing"; exit 1; }; \
	done
	@echo "views: flat timing $$(tail -n 1 $(VIEWS_FLAT)/flat_timing.log)"

# List what was collected
views-list: views-bank views-engine views-flat
	@cd $(VIEWS) && find . -type f ! -name MANIFEST ! -name lef.log ! -path './flat/*.log' | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }' > MANIFEST
	@cat $(VIEWS)/MANIFEST

# Clock tree, boundary hold, hold cells and IR drop of both levels
.PHONY: clock-report clock-report-bad

clock-report:
	scripts/clock_report --flat $(ENGINE_BUILD)/flat --bank-signoff build/signoff/l2p_bank \
		--engine-signoff build/signoff/l2p_engine --out $(ENGINE_BUILD)/flat/clock_report.txt

# Give the partition a 2.9% drop on VDD and 11% of hold cells
clock-report-bad:
	@mkdir -p $(ENGINE_BUILD)/logs
	@set -o pipefail; if scripts/clock_report --flat $(ENGINE_BUILD)/flat --bank-signoff tests/cases/clock_report_bad_ir \
		--engine-signoff build/signoff/l2p_engine --hold-cells tests/cases/clock_report_bad_hold.json 2>&1 | \
		tee $(ENGINE_BUILD)/logs/clock_report_bad.log; then \
		echo "clock_report passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL  ir/VDD: 2.900 + " $(ENGINE_BUILD)/logs/clock_report_bad.log || \
		{ echo "clock_report failed, but not on the sum of the VDD drops"; exit 1; }
	@grep -q "^FAIL  hold_cells/l2p_bank: 1900 cells" $(ENGINE_BUILD)/logs/clock_report_bad.log || \
		{ echo "clock_report failed, but not on the partition's hold cells"; exit 1; }
	@echo "clock_report failed on the VDD drop and the partition's hold cells, as it must"
