# Functional change in metal only, on the routed top

ECO_BUILD ?= build/l2p_engine_eco
ECO_SRC ?= build/eco/src
ECO_BASE ?= build/l2p_engine
ECO_BANK ?= build/l2p_bank
ECO_SPEC := eco/stray_fill.toml
ECO_EDITS := eco/stray_fill_edits.tcl
ECO_PATCHES := $(sort $(wildcard eco/*.diff))
ECO_THREADS := 8
ECO_CELL_LIBERTY = $(ENGINE_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach name,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
	$(ENGINE_PLATFORM)/lib/$(name)_slow_1p08V_125C.lib)
ECO_LIBERTY = $(ECO_CELL_LIBERTY) $(ECO_BANK)/abstract/l2p_bank_slow.lib

# Rewrite a hash only when its content changes, as the stages do
define eco_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out eco-always,$^) $(1) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "eco: inputs of $(basename $(@F)) changed"; fi
endef

.PHONY: eco-diff-bad eco-precheck eco-src eco-synth eco-patch eco-metal eco-final eco-views eco-always eco-bench-check eco-fill-ready-bad eco-diff eco-diff-bad \
	eco-flat eco-net-diff eco-picture eco-scan-shift eco-floorplan eco-xor eco-antenna-strict eco-mutants eco-mutants-bad

eco-src: $(ECO_SRC)/designs/l2p_engine_eco.json
eco-synth: $(ECO_BUILD)/1_synth.v
eco-patch: $(ECO_BUILD)/patch/edits.tcl
eco-metal: $(ECO_BUILD)/6_final.odb
eco-final: $(ECO_BUILD)/6_final.gds
eco-views: $(ECO_BUILD)/6_final_slow.spef

# Sources with the change
# The frozen RTL, bench, model and tests are copied and the patches in eco/
# applied to the copy. The sign-off design file of the copy names its files.
$(ECO_SRC).hash: $(ECO_PATCHES) $(ENGINE_RTL) $(wildcard tb/*.sv) $(wildcard model/*) $(wildcard tests/*.py) \
		$(shell find tests/cases -type f | sort) designs/l2p_engine.json $(ENGINE_SDC) $(ENGINE_FLOW)/config.mk eco-always
	$(eco_hash)

$(ECO_SRC)/designs/l2p_engine_eco.json: $(ECO_SRC).hash
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/flow/l2p_engine
	cp -r rtl tb model tests designs constraints $(ECO_SRC)/
	cp $(ENGINE_FLOW)/config.mk $(ECO_SRC)/flow/l2p_engine/
	for diff in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$diff || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("$(ECO_SRC)/designs/l2p_engine.json")); \
		p = lambda f: "$(ECO_SRC)/" + f; d["files"] = [p(f) for f in d["files"]]; \
		d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; d["model"] = p(d["model"]); \
		d["flow"]["config"] = p(d["flow"]["config"]); json.dump(d, open("$@", "w"), indent=2)'
	@echo "eco: sources with $(notdir $(ECO_PATCHES)) in $(ECO_SRC)"

# Synthesis of the changed RTL, as the flow synthesizes the top
$(ECO_BUILD)/synth.hash: $(ECO_SRC)/designs/l2p_engine_eco.json eco-always
	$(call eco_hash,$(addprefix $(ECO_SRC)/,$(ENGINE_RTL)))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/synth.hash
	@mkdir -p $(ECO_BUILD)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(ECO_SRC)/flow/l2p_engine/config.mk) \
		WORK_HOME=$(abspath $(ECO_BUILD)/orfs) NUM_CORES=$(ENGINE_THREADS) clean_synth
	set -o pipefail; $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(ECO_SRC)/flow/l2p_engine/config.mk) \
		WORK_HOME=$(abspath $(ECO_BUILD)/orfs) NUM_CORES=$(ENGINE_THREADS) \
		$(abspath $(ECO_BUILD)/orfs)/results/ihp-sg13g2/l2p_engine/base/1_2_yosys.v 2>&1 | tee $(ECO_BUILD)/logs/synth.log
	cp $(abspath $(ECO_BUILD)/orfs)/results/ihp-sg13g2/l2p_engine/base/1_2_yosys.v $@

# Logic difference from the base's synthesized netlist, by register
# It must be the one that the plan's section Functional change in metal only
# gives: STRAY_FILL added and six response bits of the local queue changed.
# Synthesis leaves the partition a black box, so its pins come from its RTL and no partition build is needed.
ECO_DIFF_SYNTH = scripts/eco_diff $(addprefix --liberty ,$(ECO_CELL_LIBERTY)) --black-box l2p_bank=rtl/bank/l2p_bank.v --top l2p_engine \
	$(addprefix --bias ,$(shell python3 -c 'import tomllib; print(" ".join(tomllib.load(open("$(ECO_SPEC)", "rb"))["bias"]))'))
ECO_DIFF_EXPECTED = eco_diff: 1 registers added, 0 removed, 6 changed, 0 output ports changed

eco-diff: $(ECO_BUILD)/1_synth.v
	@mkdir -p $(ECO_BUILD)/logs
	set -o pipefail; $(ECO_DIFF_SYNTH) --old $(ENGINE_BUILD)/1_synth.v --new $(ECO_BUILD)/1_synth.v \
		--out $(ECO_BUILD)/diff_synth.txt 2>&1 | tee $(ECO_BUILD)/logs/diff_synth.log
	@grep -q "^$(ECO_DIFF_EXPECTED)," $(ECO_BUILD)/logs/diff_synth.log || \
		{ echo "eco: the difference is not the planned one"; exit 1; }
	@grep -q "^added u_config.stray_fill " $(ECO_BUILD)/diff_synth.txt && \
		test "$$(grep -c '^changed u_rsp_merge.g_port\[0\].u_local.store\[[01]\]\[\(8\|9\|39\)\] ' $(ECO_BUILD)/diff_synth.txt)" = 6 || \
		{ echo "eco: the changed registers are not the planned ones"; exit 1; }
	@echo "eco: the difference by register is the planned one"

# The base compared with itself has no difference, so the same expectation must fail
eco-diff-bad:
	@mkdir -p $(ECO_BUILD)/logs
	@set -o pipefail; $(ECO_DIFF_SYNTH) --old $(ENGINE_BUILD)/1_synth.v --new $(ENGINE_BUILD)/1_synth.v \
		--out $(ECO_BUILD)/diff_self.txt 2>&1 | tee $(ECO_BUILD)/logs/diff_self.log
	@if grep -q "^$(ECO_DIFF_EXPECTED)," $(ECO_BUILD)/logs/diff_self.log; then \
		echo "eco_diff found the planned difference in the base compared with itself"; exit 1; fi
	@grep -q "^eco_diff: 0 registers added, 0 removed, 0 changed, 0 output ports changed," $(ECO_BUILD)/logs/diff_self.log || \
		{ echo "eco_diff found a difference in the base compared with itself"; exit 1; }
	@echo "eco_diff gave no difference for the base compared with itself, so the expectation fails there, as it must"

# Bench traces of the changed sources, judged by their own model
ECO_VERIFY ?= build/verify_eco

eco-bench-check: $(ECO_SRC)/designs/l2p_engine_eco.json
	$(MAKE) bench-traces VERIFY_DESIGN=$(ECO_SRC)/designs/l2p_engine_eco.json VERIFY_BUILD=$(ECO_VERIFY)
	L2P_TRACES=$(ECO_VERIFY)/traces python3 -m pytest -q $(ECO_SRC)/tests/test_bench_traces.py

# The bench's fill-ready edge check on copies whose fill port leaves reset an edge early or late
ECO_FILL_FAULT := build/eco/fill_fault
eco-fill-ready-bad: $(ECO_SRC)/designs/l2p_engine_eco.json
	@for fault in fill_ready_early fill_ready_late; do \
	  rm -rf $(ECO_FILL_FAULT)/$$fault && mkdir -p $(ECO_FILL_FAULT) && \
	  cp -r $(ECO_SRC) $(ECO_FILL_FAULT)/$$fault && \
	  sed -i 's|$(ECO_SRC)/|$(ECO_FILL_FAULT)/'$$fault'/|g' $(ECO_FILL_FAULT)/$$fault/designs/l2p_engine_eco.json && \
	  patch -s $(ECO_FILL_FAULT)/$$fault/rtl/top/l2p_fill_path.v < tests/cases/$$fault.diff && \
	  $(MAKE) --no-print-directory bench-traces VERIFY_DESIGN=$(ECO_FILL_FAULT)/$$fault/designs/l2p_engine_eco.json \
	    VERIFY_BUILD=$(ECO_FILL_FAULT)/$$fault/verify || exit 1; \
	done
	@grep -q "BENCH FAIL" $(ECO_FILL_FAULT)/fill_ready_early/verify/traces/test=reset.log && \
	  grep -q "be_fill_ready high at edge [012] after the edge that ends reset" $(ECO_FILL_FAULT)/fill_ready_early/verify/traces/test=reset.log || \
	  { echo "eco-fill-ready-bad: the bench passed a fill port that leaves reset early"; exit 1; }
	@grep -q "BENCH FAIL" $(ECO_FILL_FAULT)/fill_ready_late/verify/traces/test=reset.log && \
	  grep -q "be_fill_ready low at edge 3 after the edge that ends reset" $(ECO_FILL_FAULT)/fill_ready_late/verify/traces/test=reset.log || \
	  { echo "eco-fill-ready-bad: the bench passed a fill port that leaves reset late"; exit 1; }
	@echo "eco-fill-ready-bad: the bench fails both faults of the fill port's reset edge, as it must"

# The patch in spare cells, from the base's routed netlist
$(ECO_BUILD)/patch.hash: $(ECO_SPEC) $(dir $(ECO_SPEC))stray_fill_patch.v $(ECO_EDITS) scripts/eco_patch scripts/eco_netlist.py eco-always
	$(call eco_hash,$(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def)

# The connection changes are committed, and a rebuilt base must give them again
$(ECO_BUILD)/patch/edits.tcl: $(ECO_BUILD)/patch.hash
	scripts/eco_patch $(addprefix --liberty ,$(ECO_LIBERTY)) --netlist $(ECO_BASE)/6_final.v --def $(ECO_BASE)/6_final.def \
		--top l2p_engine --spec $(ECO_SPEC) --out $(ECO_BUILD)/patch
	@diff -u $(ECO_EDITS) $@ || { rm -f $@; echo "eco: the patch's connections differ from $(ECO_EDITS)"; exit 1; }
	@echo "eco: the patch's connections equal $(ECO_EDITS)"

# Check the patch's function on the changed netlist before routing it
eco-precheck: $(ECO_BUILD)/patch/edits.tcl $(ECO_BUILD)/1_synth.v
	@mkdir -p $(ECO_BUILD)/precheck
	set -o pipefail; ENGINE_BUILD=$(ECO_BUILD)/precheck ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_BUILD)/patch/edits.tcl \
		ECO_NETLIST_ONLY=$(ECO_BUILD)/precheck/patched.v openroad -no_init -no_splash -exit -threads $(ECO_THREADS) \
		$(ENGINE_FLOW)/eco_metal.tcl 2>&1 | tee $(ECO_BUILD)/precheck/eco_metal.log
	$(ECO_DIFF) --old $(ECO_BUILD)/1_synth.v --new $(ECO_BUILD)/precheck/patched.v --expect-equal \
		--out $(ECO_BUILD)/precheck/diff.txt

# Connect the spares and route the changed nets
$(ECO_BUILD)/metal.hash: $(ECO_BUILD)/patch/edits.tcl $(ENGINE_FLOW)/eco_metal.tcl flow/reroute.tcl $(ENGINE_LAYOUT) $(ENGINE_SDC) eco-always
	$(call eco_hash,$(ECO_BASE)/6_final.odb $(ENGINE_BANK_ROUTED))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/metal.hash
	@mkdir -p $(ECO_BUILD)/logs
	set -o pipefail; ENGINE_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_BUILD)/patch/edits.tcl \
		/usr/bin/time -f "eco_metal: %e s, %M KB" openroad -no_init -no_splash -exit -threads $(ECO_THREADS) \
		$(ENGINE_FLOW)/eco_metal.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_metal.log

# GDS with the partitions' layout merged, as the base's
# The partition's files are hashed by name, never made prerequisites, so that
# no rule of this file starts a build of the base.
$(ECO_BUILD)/klayout.lyt: $(ENGINE_PLATFORM)/sg13g2.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(ENGINE_PLATFORM)/lef/sg13g2_tech.lef $(ENGINE_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(ENGINE_PLATFORM)/lef/$(ENGINE_PARK_SRAM).lef $(abspath $(BANK_ABSTRACT)/l2p_bank.lef) \
		--reference-dir $(abspath $(ECO_BUILD)) --map-files $(ENGINE_PLATFORM)/sg13g2.map

$(ECO_BUILD)/gds.hash: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/klayout.lyt eco-always
	$(call eco_hash,$(ENGINE_BANK_GDS) $(BANK_ABSTRACT)/l2p_bank.lef)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/gds.hash
	set -o pipefail; GDS_ALLOW_EMPTY='$(ENGINE_GDS_ALLOW_EMPTY)' /usr/bin/time -f "gds: %e s" klayout -zz \
		-rd design_name=l2p_engine -rd in_def=$(ECO_BUILD)/6_final.def \
		-rd in_files="$(ENGINE_PLATFORM)/gds/sg13g2_stdcell.gds $(ENGINE_PLATFORM)/gds/$(ENGINE_PARK_SRAM).gds $(ENGINE_BANK_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/logs/gds.log

# Parasitics of each corner and the routed timing report
$(ECO_BUILD)/views.hash: $(ECO_BUILD)/6_final.odb $(ENGINE_FLOW)/extract.tcl $(ENGINE_FLOW)/report.tcl $(ENGINE_LAYOUT) $(ENGINE_SDC) eco-always
	$(call eco_hash,$(ENGINE_BANK_ROUTED))

$(ECO_BUILD)/6_final_slow.spef: $(ECO_BUILD)/views.hash
	set -o pipefail; ENGINE_BUILD=$(ECO_BUILD) ENGINE_EXTRACT_SOURCE=6_final ENGINE_SPEF_DIR=$(ECO_BUILD) \
		openroad -no_init -no_splash -exit -threads $(ECO_THREADS) $(ENGINE_FLOW)/extract.tcl 2>&1 | \
		tee $(ECO_BUILD)/logs/extract_6_final.log
	set -o pipefail; ENGINE_BUILD=$(ECO_BUILD) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) \
		$(ENGINE_FLOW)/report.tcl 2>&1 | tee $(ECO_BUILD)/logs/report.log

$(ECO_BUILD)/6_final_typ.spef $(ECO_BUILD)/6_final_fast.spef: $(ECO_BUILD)/6_final_slow.spef ;

# The base equals release 1.1: layer digests of both GDS, and the partition's views byte for byte
eco-base-check:
	$(PYTHON_EXE) scripts/layout_digest $(ECO_BANK)/6_final.gds --compare eco/release_1.1_l2p_bank.digest
	sha256sum --check eco/release_1.1_l2p_bank_views.sha256
	$(PYTHON_EXE) scripts/layout_digest $(ECO_BASE)/6_final.gds --compare eco/release_1.1_l2p_engine.digest

# The patched top must differ from the record, on its metal alone
eco-base-check-bad: $(ECO_BUILD)/6_final.gds
	@mkdir -p $(ECO_BUILD)/logs
	@set -o pipefail; if $(PYTHON_EXE) scripts/layout_digest $(ECO_BUILD)/6_final.gds \
		--compare eco/release_1.1_l2p_engine.digest 2>&1 | tee $(ECO_BUILD)/logs/base_check_bad.log; then \
		echo "layout_digest passed the patched layout as release 1.1's"; exit 1; \
	fi
	@grep -qE "^FAIL  (8|10|30|50|67|126)/0: " $(ECO_BUILD)/logs/base_check_bad.log || \
		{ echo "layout_digest failed, but on no metal layer"; exit 1; }
	@if grep "^FAIL  " $(ECO_BUILD)/logs/base_check_bad.log | grep -v "^FAIL  tree: " | \
		grep -qvE "^FAIL  (8|10|19|29|30|49|50|66|67|125|126)/"; then \
		echo "layout_digest failed on a layer that the patch must not change"; exit 1; \
	fi
	@echo "layout_digest failed on the patched layout's metal, as it must"

# The patched netlist has the changed RTL's function, register by register
ECO_DIFF = scripts/eco_diff $(addprefix --liberty ,$(ECO_LIBERTY)) --top l2p_engine --hold scan_en --ignore-port "scan_out*" \
	$(addprefix --bias ,$(shell python3 -c 'import tomllib; print(" ".join(tomllib.load(open("$(ECO_SPEC)", "rb"))["bias"]))'))

eco-verify: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v
	$(ECO_DIFF) --old $(ECO_BUILD)/1_synth.v --new $(ECO_BUILD)/6_final.v --expect-equal --out $(ECO_BUILD)/diff_patched.txt

# The base's netlist lacks the change, so the same comparison must fail on it
eco-verify-bad: $(ECO_BUILD)/1_synth.v
	@mkdir -p $(ECO_BUILD)/logs
	@set -o pipefail; if $(ECO_DIFF) --old $(ECO_BUILD)/1_synth.v --new $(ECO_BASE)/6_final.v --expect-equal \
		--out $(ECO_BUILD)/diff_base.txt 2>&1 | tee $(ECO_BUILD)/logs/verify_bad.log; then \
		echo "eco_diff passed the base netlist as the changed one"; exit 1; \
	fi
	@grep -q "^eco_diff: 0 registers added, 1 removed, 6 changed" $(ECO_BUILD)/logs/verify_bad.log || \
		{ echo "eco_diff failed, but not on STRAY_FILL and the six response bits"; exit 1; }
	@echo "eco_diff failed on the base netlist, as it must"

# Masks that differ from the base: every base layer and TopMetal2 must be equal
eco-xor: $(ECO_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/gds_xor --frozen $(ECO_BASE)/6_final.gds --changed $(ECO_BUILD)/6_final.gds \
		--held TopMetal2 --held TopVia2 --threads $(ECO_THREADS) 2>&1 | tee $(ECO_BUILD)/logs/xor.log

# Own checks on the patched top
eco-flat: $(ECO_BUILD)/6_final_slow.spef $(ECO_BUILD)/patch/edits.tcl
	ENGINE_BUILD=$(ECO_BUILD) scripts/flat_timing --out $(ECO_BUILD)/flat --pins $(ECO_BUILD)/patch/pins.txt
	ENGINE_BUILD=$(ECO_BASE) scripts/flat_timing --out $(ECO_BUILD)/flat_base --pins $(ECO_BUILD)/patch/pins.txt

# Nets that the patch added or whose wires changed
eco-net-diff: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/patch/edits.tcl
	scripts/def_net_diff $(ECO_BASE)/6_final.def $(ECO_BUILD)/6_final.def --edits $(ECO_BUILD)/patch/edits.tcl

# Pictures of the patch for runs/
eco-picture: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/patch/edits.tcl
	$(PYTHON_EXE) $(ENGINE_FLOW)/picture_eco.py $(ECO_BUILD)/6_final.def $(BANK_ABSTRACT)/l2p_bank.lef \
		$(ECO_BUILD)/patch/edits.tcl $(ECO_BUILD)/patch/used_spares.txt runs/l2p_engine_eco.png runs/l2p_engine_eco_patch.png

eco-clock-report:
	scripts/clock_report --flat $(ECO_BUILD)/flat --bank-signoff build/signoff/l2p_bank \
		--engine-signoff build/signoff/l2p_engine_eco --out $(ECO_BUILD)/flat/clock_report.txt

eco-scan-shift: $(ECO_BUILD)/6_final.odb
	scripts/scan_shift_sim $(ECO_BUILD)/6_final.odb --bank $(ECO_BANK)/6_final.odb --chains 20 --out $(CHECKS_BUILD)/scan_engine_eco

eco-floorplan: $(ECO_BUILD)/6_final.odb
	scripts/check_floorplan --odb $(ECO_BUILD)/6_final.odb --start-odb $(ECO_BASE)/floorplan.odb \
		--targets $(ENGINE_FLOW)/targets.toml --settings $(ENGINE_FLOW)/settings.tcl --used $(ECO_BUILD)/patch/used_spares.txt

eco-antenna-strict: $(ECO_BUILD)/6_final.gds
	scripts/antenna_strict --gds $(ECO_BUILD)/6_final.gds=l2p_engine --block l2p_bank --threads $(ANTENNA_THREADS) \
		--out $(CHECKS_BUILD)/antenna_strict_eco --findings $(CHECKS_BUILD)/antenna_strict_eco/findings.txt

# Mutants of the change, all in one bench build and selected at run time
# The bench is compiled at -O0, because its largest generated file alone takes
# several minutes to compile at -O1 and the runs take seconds either way.
ECO_MUTANT_BUILD ?= build/eco/mutants
ECO_MUTANTS ?= tests/cases/eco_mutants.toml

eco-mutants: $(ECO_SRC)/designs/l2p_engine_eco.json
	scripts/eco_mutants prepare --src $(ECO_SRC) --table $(ECO_MUTANTS) --out $(ECO_MUTANT_BUILD)
	@echo "eco-mutants: building the bench on the mutant copy, log in $(ECO_MUTANT_BUILD)/build.log"
	@$(VERIFY_VERILATOR) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir $(ECO_MUTANT_BUILD)/obj $$(cat $(ECO_MUTANT_BUILD)/files.txt) \
	  > $(ECO_MUTANT_BUILD)/build.log 2>&1 || \
	  { tail -n 30 $(ECO_MUTANT_BUILD)/build.log; echo "eco-mutants: FAIL, the bench did not build"; exit 1; }
	scripts/eco_mutants run --out $(ECO_MUTANT_BUILD) --bench $(ECO_MUTANT_BUILD)/obj/bench --threads $(VERIFY_THREADS) \
	  --first +test=config

# A table that lists a rewrite of drop with the same logic as a mutant: the check must fail on that survivor alone
ECO_MUTANT_BAD := build/eco/mutants_bad
eco-mutants-bad: $(ECO_SRC)/designs/l2p_engine_eco.json
	@mkdir -p build/eco
	@set -o pipefail; if $(MAKE) --no-print-directory eco-mutants ECO_MUTANTS=tests/cases/eco_mutants_noop.toml \
		ECO_MUTANT_BUILD=$(ECO_MUTANT_BAD) 2>&1 | tee $(ECO_MUTANT_BAD).log; then \
		echo "eco-mutants-bad: the check passed a table with a no-op mutant"; exit 1; \
	fi
	@grep -q "^eco-mutants:  2 stray_rewritten .* SURVIVED" $(ECO_MUTANT_BAD).log || \
		{ echo "eco-mutants-bad: the check failed, but not on the no-op mutant's survival"; exit 1; }
	@grep -q "^eco-mutants:  1 set_never .* caught" $(ECO_MUTANT_BAD).log || \
		{ echo "eco-mutants-bad: the real mutant of the table was not caught"; exit 1; }
	@grep -q "^eco-mutants: FAIL, .*failing mutants: stray_rewritten$$" $(ECO_MUTANT_BAD).log || \
		{ echo "eco-mutants-bad: the check failed on more than the no-op mutant"; exit 1; }
	@echo "eco-mutants-bad: the check failed on the no-op mutant's survival, as it must"

eco-always:
