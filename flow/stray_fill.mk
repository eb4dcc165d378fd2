# STRAY_FILL checks on a plain copy of the sources

STRAY_BUILD ?= build/stray
STRAY_SRC ?= $(STRAY_BUILD)/src
STRAY_DESIGN = $(STRAY_SRC)/designs/l2p_engine_eco.json

.PHONY: stray-src stray-mutants stray-mutants-bad stray-mutant-proof stray-mutant-proof-bad fill-ready-bad stray-always

stray-src: $(STRAY_DESIGN)

# Copy the sources
# The mutant script reads the copy's design file under the ECO's name, with
# every path below the copy, so the copy's own bench and model judge the runs.
$(STRAY_SRC).hash: $(ENGINE_RTL) $(wildcard tb/*.sv) $(wildcard model/*) $(wildcard tests/*.py) \
		$(shell find tests/cases -type f | sort) designs/l2p_engine.json stray-always
	@mkdir -p $(@D)
	@sha256sum $(filter-out stray-always,$^) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "stray: sources changed"; fi

$(STRAY_DESIGN): $(STRAY_SRC).hash
	rm -rf $(STRAY_SRC)
	@mkdir -p $(STRAY_SRC)
	cp -r rtl tb model tests designs $(STRAY_SRC)/
	python3 -c 'import json; d = json.load(open("$(STRAY_SRC)/designs/l2p_engine.json")); \
		p = lambda f: "$(STRAY_SRC)/" + f; d["files"] = [p(f) for f in d["files"]]; \
		d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; d["model"] = p(d["model"]); \
		json.dump(d, open("$@", "w"), indent=2)'
	@echo "stray: plain copy of the sources in $(STRAY_SRC)"

# Build the bench on copies whose fill port leaves reset an edge early or late
STRAY_FILL_FAULT ?= $(STRAY_BUILD)/fill_fault

fill-ready-bad: $(STRAY_DESIGN)
	@for fault in fill_ready_early fill_ready_late; do \
	  rm -rf $(STRAY_FILL_FAULT)/$$fault && mkdir -p $(STRAY_FILL_FAULT) && \
	  cp -r $(STRAY_SRC) $(STRAY_FILL_FAULT)/$$fault && \
	  sed -i 's|$(STRAY_SRC)/|$(STRAY_FILL_FAULT)/'$$fault'/|g' $(STRAY_FILL_FAULT)/$$fault/designs/l2p_engine_eco.json && \
	  patch -s $(STRAY_FILL_FAULT)/$$fault/rtl/top/l2p_fill_path.v < tests/cases/$$fault.diff && \
	  $(MAKE) --no-print-directory bench-traces VERIFY_DESIGN=$(STRAY_FILL_FAULT)/$$fault/designs/l2p_engine_eco.json \
	    VERIFY_BUILD=$(STRAY_FILL_FAULT)/$$fault/verify || exit 1; \
	done
	@grep -q "BENCH FAIL" $(STRAY_FILL_FAULT)/fill_ready_early/verify/traces/test=reset.log && \
	  grep -q "be_fill_ready high at edge [012] after the edge that ends reset" $(STRAY_FILL_FAULT)/fill_ready_early/verify/traces/test=reset.log || \
	  { echo "fill-ready-bad: the bench passed a fill port that leaves reset early"; exit 1; }
	@grep -q "BENCH FAIL" $(STRAY_FILL_FAULT)/fill_ready_late/verify/traces/test=reset.log && \
	  grep -q "be_fill_ready low at edge 3 after the edge that ends reset" $(STRAY_FILL_FAULT)/fill_ready_late/verify/traces/test=reset.log || \
	  { echo "fill-ready-bad: the bench passed a fill port that leaves reset late"; exit 1; }
	@echo "fill-ready-bad: the bench fails both faults of the fill port's reset edge, as it must"

# Mutants of the STRAY_FILL logic, all in one bench build and selected at run time
# The bench is compiled at -O0, because its largest generated file alone takes
# several minutes to compile at -O1 and the runs take seconds either way.
STRAY_MUTANT_BUILD ?= $(STRAY_BUILD)/mutants
STRAY_MUTANTS ?= tests/cases/eco_mutants.toml

stray-mutants: $(STRAY_DESIGN)
	scripts/eco_mutants prepare --src $(STRAY_SRC) --table $(STRAY_MUTANTS) --out $(STRAY_MUTANT_BUILD)
	@echo "stray-mutants: building the bench on the mutant copy, log in $(STRAY_MUTANT_BUILD)/build.log"
	@$(VERIFY_VERILATOR) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir $(STRAY_MUTANT_BUILD)/obj $$(cat $(STRAY_MUTANT_BUILD)/files.txt) \
	  > $(STRAY_MUTANT_BUILD)/build.log 2>&1 || \
	  { tail -n 30 $(STRAY_MUTANT_BUILD)/build.log; echo "stray-mutants: FAIL, the bench did not build"; exit 1; }
	scripts/eco_mutants run --out $(STRAY_MUTANT_BUILD) --bench $(STRAY_MUTANT_BUILD)/obj/bench --threads $(VERIFY_THREADS) \
	  --first +test=config

# Check a table that lists a rewrite of drop with the same logic as a mutant
STRAY_MUTANT_BAD ?= $(STRAY_BUILD)/mutants_bad

stray-mutants-bad: $(STRAY_DESIGN)
	@mkdir -p $(dir $(STRAY_MUTANT_BAD))
	@set -o pipefail; if $(MAKE) --no-print-directory stray-mutants STRAY_MUTANTS=tests/cases/eco_mutants_noop.toml \
		STRAY_MUTANT_BUILD=$(STRAY_MUTANT_BAD) 2>&1 | tee $(STRAY_MUTANT_BAD).log; then \
		echo "stray-mutants-bad: the check passed a table with a no-op mutant"; exit 1; \
	fi
	@grep -q "^eco-mutants:  2 stray_rewritten .* SURVIVED" $(STRAY_MUTANT_BAD).log || \
		{ echo "stray-mutants-bad: the check failed, but not on the no-op mutant's survival"; exit 1; }
	@grep -q "^eco-mutants:  1 set_never .* caught" $(STRAY_MUTANT_BAD).log || \
		{ echo "stray-mutants-bad: the real mutant of the table was not caught"; exit 1; }
	@grep -q "^eco-mutants: FAIL, .*failing mutants: stray_rewritten$$" $(STRAY_MUTANT_BAD).log || \
		{ echo "stray-mutants-bad: the check failed on more than the no-op mutant"; exit 1; }
	@echo "stray-mutants-bad: the check failed on the no-op mutant's survival, as it must"

# Proofs of the mutants that the table lists as equivalent
STRAY_PROOF ?= $(STRAY_BUILD)/proof
STRAY_PROOF_BAD := set_never
STRAY_PROOF_JOBS := 2
STRAY_PROOF_NAMES = $(shell python3 -c 'import tomllib; \
	print(" ".join(m["name"] for m in tomllib.load(open("$(STRAY_MUTANTS)", "rb"))["mutant"] if "equivalent" in m))')

# Put one mutant in a copy of the sources; $(1) mutant, $(2) folder
stray_proof_apply = scripts/eco_mutants apply --src $(STRAY_SRC) --table $(STRAY_MUTANTS) --name $(1) --out $(2)

# Prove the copy in $(1) equal to the sources
stray_proof_sby = ECO_PROOF_PATCHED=$(STRAY_SRC)/rtl ECO_PROOF_MUTANT=$(1)/src/rtl \
	timeout 600 sby -f -j $(STRAY_PROOF_JOBS) -d $(1)/sby formal/l2p_eco_mutant.sby

stray-mutant-proof: $(STRAY_DESIGN)
	@names="$(STRAY_PROOF_NAMES)"; \
	if [ -z "$$names" ]; then echo "stray-mutant-proof: FAIL, $(STRAY_MUTANTS) lists no equivalent mutant"; exit 1; fi; \
	mkdir -p $(STRAY_PROOF); start=$$SECONDS; failed=""; \
	for name in $$names; do \
	  rm -rf $(STRAY_PROOF)/$$name; begin=$$SECONDS; \
	  $(call stray_proof_apply,$$name,$(STRAY_PROOF)/$$name) && \
	  $(call stray_proof_sby,$(STRAY_PROOF)/$$name) > $(STRAY_PROOF)/$$name.log 2>&1; \
	  status=$$(cut -d' ' -f1 $(STRAY_PROOF)/$$name/sby/status 2>/dev/null); \
	  if [ "$$status" = PASS ] && grep -q "summary: successful proof by k-induction" $(STRAY_PROOF)/$$name.log; then \
	    echo "stray-mutant-proof: $$name PASS, equal to the top by k-induction ($$((SECONDS - begin)) s)"; \
	  else \
	    echo "stray-mutant-proof: $$name FAIL, the proof ended '$${status:-without a status}' ($$((SECONDS - begin)) s, log in $(STRAY_PROOF)/$$name.log)"; \
	    grep -E "summary: +(failed|counterexample)|ERROR" $(STRAY_PROOF)/$$name.log | head -n 5; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	count=$$(echo $$names | wc -w); \
	if [ -n "$$failed" ]; then \
	  echo "stray-mutant-proof: FAIL, $$(echo $$failed | wc -w) of $$count proofs not passed:$$failed ($$((SECONDS - start)) s)"; exit 1; \
	fi; \
	echo "stray-mutant-proof: PASS, $$count of $$count mutants listed as equivalent proved in $$((SECONDS - start)) s"

# Prove a mutant that the bench catches; it must fail with a trace from reset that changes the host response
stray-mutant-proof-bad: $(STRAY_DESIGN)
	@rm -rf $(STRAY_PROOF)/bad/$(STRAY_PROOF_BAD)
	@mkdir -p $(STRAY_PROOF)/bad
	@echo "stray-mutant-proof-bad: proving mutant $(STRAY_PROOF_BAD), log in $(STRAY_PROOF)/bad/$(STRAY_PROOF_BAD).log"
	@start=$$SECONDS; \
	$(call stray_proof_apply,$(STRAY_PROOF_BAD),$(STRAY_PROOF)/bad/$(STRAY_PROOF_BAD)) || exit 1; \
	$(call stray_proof_sby,$(STRAY_PROOF)/bad/$(STRAY_PROOF_BAD)) > $(STRAY_PROOF)/bad/$(STRAY_PROOF_BAD).log 2>&1; \
	log=$(STRAY_PROOF)/bad/$(STRAY_PROOF_BAD).log; \
	grep -E "summary: +(successful|failed|counterexample)|DONE" $$log; \
	status=$$(cut -d' ' -f1 $(STRAY_PROOF)/bad/$(STRAY_PROOF_BAD)/sby/status 2>/dev/null); \
	if [ "$$status" != FAIL ]; then echo "stray-mutant-proof-bad: the proof ended '$${status:-without a status}' on $(STRAY_PROOF_BAD)"; exit 1; fi; \
	grep -q "counterexample trace \[basecase\]" $$log || \
	  { echo "stray-mutant-proof-bad: the proof failed without a counterexample from reset"; exit 1; }; \
	grep -q "failed assertion l2p_eco_miter.host_response_equal " $$log || \
	  { echo "stray-mutant-proof-bad: the proof failed, but not on the host response"; exit 1; }; \
	echo "stray-mutant-proof-bad: the proof of $(STRAY_PROOF_BAD) failed with a trace from reset that changes the host response, as it must ($$((SECONDS - start)) s)"

stray-always:
