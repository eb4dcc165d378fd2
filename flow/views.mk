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

# Check that a build was made from this checkout
# A build folder records no commit. Every stage's input hash must match the
# checkout's files before the views name its commit.
define views_built_here
	@sha256sum --check --quiet $(1)/*.hash || { echo "views: $(1) was not built from this checkout"; exit 1; }
	@echo "views: every stage of $(1) was built from the files of this checkout"
endef

# List a level's files with the commit and the run that made each
# Each group is a stage and its files, for example bank-final:l2p_bank.gds+l2p_bank.v
# The sign-off record under runs/ is left out of the tree's state, because a --record run rewrites it.
define views_manifest
	@commit=$$(git rev-parse --short HEAD); tree=$$(test -z "$$(git status --porcelain -- . ':!runs')" && echo clean || echo dirty); \
	cd $(1) && for group in $(3); do \
		for file in $$(echo $${group#*:} | tr + ' '); do \
			test $$file = MANIFEST && continue; \
			test -f $$file || { echo "views: $(1)/$$file is missing"; exit 1; }; \
			printf '%12d  %-34s %s %s %s %s\n' $$(stat -c %s $$file) $$file $$commit $$tree $(2) $${group%%:*}; \
		done; \
	done > MANIFEST
endef

# Partition: layout, abstract, timing views by corner, netlist, parasitics, constraints
# The partition's SDCs are written for each corner with the port budgets as
# numbers, so that they source nothing outside the views.
VIEWS_BANK_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

views-bank: $(VIEWS_BANK_BUILT)
	@echo "views: l2p_bank from $(BANK_BUILD)"
	$(call views_built_here,$(BANK_BUILD))
	rm -rf $(VIEWS_BANK)
	@mkdir -p $(VIEWS_BANK)
	cp $(BANK_BUILD)/6_final.gds $(VIEWS_BANK)/l2p_bank.gds
	cp $(BANK_BUILD)/6_final.v $(VIEWS_BANK)/l2p_bank.v
	cp $(BANK_BUILD)/abstract/l2p_bank.lef $(VIEWS_BANK)/l2p_bank.lef
	for corner in slow typ fast; do \
		cp $(BANK_BUILD)/abstract/l2p_bank_$$corner.lib $(VIEWS_BANK)/l2p_bank_$$corner.lib && \
		cp $(BANK_BUILD)/logs/abstract_$$corner.log $(VIEWS_BANK)/abstract_$$corner.log && \
		cp $(BANK_BUILD)/6_final_$$corner.spef $(VIEWS_BANK)/l2p_bank_$$corner.spef || exit 1; \
	done
	scripts/bank_budgets --config signoff/l2p_bank.toml --liberty $(VIEWS_BANK)/l2p_bank_CORNER.lib \
		--log $(VIEWS_BANK)/abstract_CORNER.log --out $(VIEWS_BANK)/l2p_bank_budgets.txt
	set -o pipefail; scripts/views_sdc --design l2p_bank --odb $(BANK_BUILD)/6_final.odb \
		--spef $(BANK_BUILD)/6_final_CORNER.spef $(foreach name,$(VIEWS_BANK_SRAMS),--sram $(name)) \
		--sdc func=constraints/l2p_bank_func.sdc --sdc shift=constraints/l2p_bank_shift.sdc \
		--out $(VIEWS_BANK) --jobs $(VIEWS_THREADS) 2>&1 | tee $(VIEWS_BANK)/views_sdc.log
	$(call views_manifest,$(VIEWS_BANK),$(BANK_BUILD),\
		bank-final:l2p_bank.gds+l2p_bank.v+l2p_bank_*.spef \
		bank-abstract:l2p_bank.lef+l2p_bank_*.lib+abstract_*.log \
		views-bank:l2p_bank_budgets.txt+l2p_bank_*_*.sdc+views_sdc.log)

# Top: layout with the partitions merged, abstract, netlist, parasitics, constraints
# The top's SDCs time the partitions by their Liberty views, as the top's
# sign-off does.
views-engine: $(VIEWS_ENGINE_BUILT)
	@echo "views: l2p_engine from $(ENGINE_BUILD)"
	$(call views_built_here,$(ENGINE_BUILD))
	rm -rf $(VIEWS_ENGINE)
	@mkdir -p $(VIEWS_ENGINE)
	cp $(ENGINE_BUILD)/6_final.gds $(VIEWS_ENGINE)/l2p_engine.gds
	cp $(ENGINE_BUILD)/6_final.v $(VIEWS_ENGINE)/l2p_engine.v
	for corner in slow typ fast; do \
		cp $(ENGINE_BUILD)/6_final_$$corner.spef $(VIEWS_ENGINE)/l2p_engine_$$corner.spef || exit 1; \
	done
	set -o pipefail; LEF_DB=$(ENGINE_BUILD)/6_final.odb LEF_OUT=$(VIEWS_ENGINE)/l2p_engine.lef \
		openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/l2p_engine/lef.tcl 2>&1 | \
		tee $(VIEWS_ENGINE)/lef.log
	set -o pipefail; scripts/views_sdc --design l2p_engine --odb $(ENGINE_BUILD)/6_final.odb \
		--spef $(ENGINE_BUILD)/6_final_CORNER.spef --sram RM_IHPSG13_1P_256x64_c2_bm_bist \
		--liberty $(BANK_ABSTRACT)/l2p_bank_CORNER.lib \
		--sdc func=constraints/l2p_engine_func.sdc --sdc shift=constraints/l2p_engine_shift.sdc \
		--out $(VIEWS_ENGINE) --jobs $(VIEWS_THREADS) 2>&1 | tee $(VIEWS_ENGINE)/views_sdc.log
	$(call views_manifest,$(VIEWS_ENGINE),$(ENGINE_BUILD),\
		engine-final:l2p_engine.gds+l2p_engine.v \
		engine-views:l2p_engine_*.spef \
		views-engine:l2p_engine.lef+lef.log+l2p_engine_*_*.sdc+views_sdc.log)

# Flat timing and clock reports over the collected views
# The reports are kept when a check fails: the verdict stands in
# flat_timing.log and the views are still handed over with it.
views-flat: views-bank views-engine
	rm -rf $(VIEWS_FLAT)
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
	$(call views_manifest,$(VIEWS_FLAT),$(ENGINE_BUILD)+$(BANK_BUILD),views-flat:*)

# Join the levels' lists
views-list: views-bank views-engine views-flat
	@{ echo "# Hand-off views: size, file, commit, tree, build folder and stage that made each"; \
		for level in l2p_bank l2p_engine flat; do \
			awk -v level=$$level '{ printf "%12d  %-45s %s %s %s %s\n", $$1, level "/" $$2, $$3, $$4, $$5, $$6 }' \
				$(VIEWS)/$$level/MANIFEST || exit 1; \
		done; } > $(VIEWS)/MANIFEST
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
