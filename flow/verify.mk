# Bench port traces and their check by the transaction model

VERIFY_BUILD ?= build/verify
VERIFY_THREADS ?= 4
VERIFY_DESIGN := designs/l2p_engine.json
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_SRAMS := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog

# Read the RTL, bench files and runs from the design file
verify_json = $(shell python3 -c 'import json; d = json.load(open("$(VERIFY_DESIGN)")); print(" ".join($(1)))')
VERIFY_RTL := $(call verify_json,d["files"])
VERIFY_TB := $(call verify_json,d["bench"]["files"])
VERIFY_PERIOD := $(call verify_json,[str(d["clocks"][0]["period_ns"])])

# Verilator as sign-off runs it, with the kit's SRAM models, a model of the clock gate cell and the bank clock gate check
VERIFY_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  -j $(VERIFY_THREADS) --output-groups $(VERIFY_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module l2p_engine_tb -o bench \
  $(KIT_SRAMS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(KIT_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/l2p_cell_models.sv tb/l2p_clock_gate_check.sv

# Run one bench run with +trace; $(1) bench binary, $(2) plusargs, $(3) log
verify_run = timeout 300 $(1) +verilator+seed+1 $(2) +trace +period_ns=$(VERIFY_PERIOD) > $(3) 2>&1

.PHONY: bench-traces bench-check bench-check-bad bench-gate-bad

$(VERIFY_BUILD)/bench/obj/bench: $(VERIFY_RTL) $(VERIFY_TB) tb/l2p_cell_models.sv tb/l2p_clock_gate_check.sv $(VERIFY_DESIGN)
	@mkdir -p $(VERIFY_BUILD)/bench
	@echo "bench-traces: building the bench with Verilator, log in $(VERIFY_BUILD)/bench/build.log"
	@$(VERIFY_VERILATOR) --Mdir $(VERIFY_BUILD)/bench/obj $(VERIFY_RTL) $(VERIFY_TB) > $(VERIFY_BUILD)/bench/build.log 2>&1 || \
	  { tail -n 30 $(VERIFY_BUILD)/bench/build.log; echo "bench-traces: FAIL, the bench did not build"; exit 1; }

# Run every bench run of the design file, four at a time; each log is the port trace of its run
bench-traces: $(VERIFY_BUILD)/bench/obj/bench
	@rm -rf $(VERIFY_BUILD)/traces
	@mkdir -p $(VERIFY_BUILD)/traces
	@python3 -c 'import json; print("\n".join(json.load(open("$(VERIFY_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(VERIFY_BUILD)/traces/runs.txt
	@start=$$SECONDS; \
	tr '\n' '\0' < $(VERIFY_BUILD)/traces/runs.txt | xargs -0 -P $(VERIFY_THREADS) -I{} sh -c \
	  'name=$$(echo "{}" | sed "s/^+//; s/ +/,/g"); log="$(VERIFY_BUILD)/traces/$$name.log"; \
	   $(call verify_run,$(VERIFY_BUILD)/bench/obj/bench,{},"$$log"); \
	   echo "bench-traces: $$name: $$(grep -c "^TXN" "$$log") transfers, $$(grep -E "^BENCH (PASS|FAIL)" "$$log" || echo "no verdict")"'; \
	echo "bench-traces: $$(wc -l < $(VERIFY_BUILD)/traces/runs.txt) runs in $$((SECONDS - start)) s, traces in $(VERIFY_BUILD)/traces"

# Check every trace with the transaction model; a missing trace fails here instead of skipping
bench-check: bench-traces
	L2P_TRACES=$(VERIFY_BUILD)/traces python3 -m pytest -q tests/test_bench_traces.py

# Build the bench on a copy of the RTL whose top leaves reset one edge late; both reset runs and their traces must fail
FAULT_BUILD := $(VERIFY_BUILD)/fault
bench-check-bad:
	@rm -rf $(FAULT_BUILD)
	@mkdir -p $(FAULT_BUILD)
	@cp -r rtl $(FAULT_BUILD)/rtl
	patch -s $(FAULT_BUILD)/rtl/top/l2p_reset_pipe.v < tests/cases/reset_ready_late.diff
	@echo "bench-check-bad: building the bench on the faulty copy"
	@$(VERIFY_VERILATOR) --Mdir $(FAULT_BUILD)/obj $(addprefix $(FAULT_BUILD)/,$(VERIFY_RTL)) $(VERIFY_TB) \
	  > $(FAULT_BUILD)/build.log 2>&1 || { tail -n 30 $(FAULT_BUILD)/build.log; echo "bench-check-bad: FAIL, no build"; exit 1; }
	@for run in reset reset_traffic; do \
	  $(call verify_run,$(FAULT_BUILD)/obj/bench,+test=$$run,$(FAULT_BUILD)/$$run.log); \
	  grep -q "^BENCH FAIL" $(FAULT_BUILD)/$$run.log || { echo "bench-check-bad: run $$run passed the late reset"; exit 1; }; \
	  grep -q "request presented from the first cycle after reset taken 4 cycles after it ended" $(FAULT_BUILD)/$$run.log || \
	    { echo "bench-check-bad: run $$run failed, but not on the late ready"; exit 1; }; \
	  if python3 tests/test_bench_traces.py $(FAULT_BUILD)/$$run.log > $(FAULT_BUILD)/$$run.check; then \
	    echo "bench-check-bad: the trace check passed run $$run"; exit 1; fi; \
	  grep -q "req_ready not high by cycle" $(FAULT_BUILD)/$$run.check || \
	    { echo "bench-check-bad: the trace check of $$run failed, but not on the late ready"; exit 1; }; \
	  echo "bench-check-bad: run $$run and its trace check failed on the late ready, as they must"; \
	done

# Build the bench on a copy of the RTL whose bank clock gate is held open; every run must fail on the gate check
GATE_FAULT_BUILD := $(VERIFY_BUILD)/gate_fault
bench-gate-bad:
	@rm -rf $(GATE_FAULT_BUILD)
	@mkdir -p $(GATE_FAULT_BUILD)
	@cp -r rtl $(GATE_FAULT_BUILD)/rtl
	patch -s $(GATE_FAULT_BUILD)/rtl/common/l2p_clock_gate.v < tests/cases/clock_gate_held_open.diff
	@echo "bench-gate-bad: building the bench on the faulty copy"
	@$(VERIFY_VERILATOR) --Mdir $(GATE_FAULT_BUILD)/obj $(addprefix $(GATE_FAULT_BUILD)/,$(VERIFY_RTL)) $(VERIFY_TB) \
	  > $(GATE_FAULT_BUILD)/build.log 2>&1 || { tail -n 30 $(GATE_FAULT_BUILD)/build.log; echo "bench-gate-bad: FAIL, no build"; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("$(VERIFY_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(GATE_FAULT_BUILD)/runs.txt
	@while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed "s/^+//; s/ +/,/g"); log=$(GATE_FAULT_BUILD)/$$name.log; \
	  timeout 300 $(GATE_FAULT_BUILD)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(VERIFY_PERIOD) > $$log 2>&1; \
	  grep -q "^BENCH FAIL" $$log || { echo "bench-gate-bad: run $$name passed with the gate held open"; exit 1; }; \
	  grep -q "gated clock ran at an idle edge" $$log || { echo "bench-gate-bad: run $$name failed, but not on the gate check"; exit 1; }; \
	  echo "bench-gate-bad: run $$name failed on the gate check, as it must"; \
	done < $(GATE_FAULT_BUILD)/runs.txt

# Formal proof that the bank's gated clock stops within the bench gate check's QUIET_EDGES
GATE_PROOF_BUILD := $(VERIFY_BUILD)/gate_proof
GATE_PROOF_JOBS := 2

# Run tasks of the proof; $(1) source root, $(2) work directory prefix, $(3) task names
gate_proof_run = (cd $(1) && timeout 300 sby -f -j $(GATE_PROOF_JOBS) --prefix $(2) formal/l2p_bank_gate.sby $(3))

.PHONY: gate-proof gate-proof-bad

gate-proof:
	@check=$$(sed -n 's/^ *localparam int QUIET_EDGES = \([0-9]*\);.*/\1/p' tb/l2p_clock_gate_check.sv); \
	proof=$$(sed -n 's/^ *parameter int QUIET_EDGES = \([0-9]*\)$$/\1/p' formal/l2p_clock_gate_property.sv); \
	if [ -z "$$check" ] || [ "$$check" != "$$proof" ]; then \
	  echo "gate-proof: FAIL, QUIET_EDGES is '$$check' in the bench check and '$$proof' in the proof"; exit 1; fi; \
	echo "gate-proof: QUIET_EDGES $$check in the bench check and the proof"
	@rm -rf $(GATE_PROOF_BUILD)
	@mkdir -p $(GATE_PROOF_BUILD)
	@echo "gate-proof: proving the bound and reaching its covers, log in $(GATE_PROOF_BUILD)/sby.log"
	@start=$$SECONDS; \
	$(call gate_proof_run,.,$(GATE_PROOF_BUILD)/gate,prove cover) > $(GATE_PROOF_BUILD)/sby.log 2>&1; \
	grep -E "summary: +(successful|reached|unreached|failed|counterexample)|DONE" $(GATE_PROOF_BUILD)/sby.log; \
	for task in prove cover; do \
	  status=$$(cut -d' ' -f1 $(GATE_PROOF_BUILD)/gate_$$task/status 2>/dev/null); \
	  if [ "$$status" != PASS ]; then echo "gate-proof: FAIL, task $$task ended '$${status:-without a status}'"; exit 1; fi; \
	done; \
	echo "gate-proof: PASS in $$((SECONDS - start)) s"

# Run the proof on a copy of the RTL whose wr stage holds every command for two edges; it must fail on the bound
GATE_PROOF_FAULT := $(VERIFY_BUILD)/gate_proof_fault
gate-proof-bad:
	@rm -rf $(GATE_PROOF_FAULT)
	@mkdir -p $(GATE_PROOF_FAULT)
	@cp -r rtl formal $(GATE_PROOF_FAULT)/
	patch -s $(GATE_PROOF_FAULT)/rtl/bank/l2p_bank_merge.v < tests/cases/gate_proof_wr_held.diff
	@echo "gate-proof-bad: proving the bound on the faulty copy"
	@start=$$SECONDS; \
	$(call gate_proof_run,$(GATE_PROOF_FAULT),run/gate,prove) > $(GATE_PROOF_FAULT)/sby.log 2>&1; \
	grep -E "summary: +(successful|failed|counterexample)|DONE" $(GATE_PROOF_FAULT)/sby.log; \
	status=$$(cut -d' ' -f1 $(GATE_PROOF_FAULT)/run/gate_prove/status 2>/dev/null); \
	if [ "$$status" != FAIL ]; then echo "gate-proof-bad: the proof ended '$${status:-without a status}' on the faulty copy"; exit 1; fi; \
	grep -q "counterexample trace \[basecase\]" $(GATE_PROOF_FAULT)/sby.log || \
	  { echo "gate-proof-bad: the proof failed without a counterexample from reset"; exit 1; }; \
	grep -q "failed assertion .*gate_held_when_idle" $(GATE_PROOF_FAULT)/sby.log || \
	  { echo "gate-proof-bad: the proof failed, but not on the bound"; exit 1; }; \
	echo "gate-proof-bad: the proof failed on the bound with a trace from reset, as it must ($$((SECONDS - start)) s)"
