# Proofs of the mutants that the table lists as equivalent

ECO_PROOF := build/eco/proof
ECO_PROOF_TABLE := tests/cases/eco_mutants.toml
ECO_PROOF_BAD := set_never
ECO_PROOF_JOBS := 2

# Names of the mutants that carry an equivalent text
ECO_PROOF_NAMES = $(shell python3 -c 'import tomllib; \
	print(" ".join(m["name"] for m in tomllib.load(open("$(ECO_PROOF_TABLE)", "rb"))["mutant"] if "equivalent" in m))')

# Put one mutant in a copy of the patched sources; $(1) mutant, $(2) folder
eco_proof_apply = scripts/eco_mutants apply --src $(ECO_SRC) --table $(ECO_PROOF_TABLE) --name $(1) --out $(2)

# Prove the copy in $(1) equal to the patched sources
eco_proof_sby = ECO_PROOF_PATCHED=$(ECO_SRC)/rtl ECO_PROOF_MUTANT=$(1)/src/rtl \
	timeout 600 sby -f -j $(ECO_PROOF_JOBS) -d $(1)/sby formal/l2p_eco_mutant.sby

.PHONY: eco-mutant-proof eco-mutant-proof-bad

eco-mutant-proof: $(ECO_SRC)/designs/l2p_engine_eco.json
	@names="$(ECO_PROOF_NAMES)"; \
	if [ -z "$$names" ]; then echo "eco-mutant-proof: FAIL, $(ECO_PROOF_TABLE) lists no equivalent mutant"; exit 1; fi; \
	mkdir -p $(ECO_PROOF); start=$$SECONDS; failed=""; \
	for name in $$names; do \
	  rm -rf $(ECO_PROOF)/$$name; begin=$$SECONDS; \
	  $(call eco_proof_apply,$$name,$(ECO_PROOF)/$$name) && \
	  $(call eco_proof_sby,$(ECO_PROOF)/$$name) > $(ECO_PROOF)/$$name.log 2>&1; \
	  status=$$(cut -d' ' -f1 $(ECO_PROOF)/$$name/sby/status 2>/dev/null); \
	  if [ "$$status" = PASS ] && grep -q "summary: successful proof by k-induction" $(ECO_PROOF)/$$name.log; then \
	    echo "eco-mutant-proof: $$name PASS, equal to the patched top by k-induction ($$((SECONDS - begin)) s)"; \
	  else \
	    echo "eco-mutant-proof: $$name FAIL, the proof ended '$${status:-without a status}' ($$((SECONDS - begin)) s, log in $(ECO_PROOF)/$$name.log)"; \
	    grep -E "summary: +(failed|counterexample)|ERROR" $(ECO_PROOF)/$$name.log | head -n 5; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	count=$$(echo $$names | wc -w); \
	if [ -n "$$failed" ]; then \
	  echo "eco-mutant-proof: FAIL, $$(echo $$failed | wc -w) of $$count proofs not passed:$$failed ($$((SECONDS - start)) s)"; exit 1; \
	fi; \
	echo "eco-mutant-proof: PASS, $$count of $$count mutants listed as equivalent proved in $$((SECONDS - start)) s"

# The same proof on a mutant that the bench catches must fail with a trace from reset that changes the host response
eco-mutant-proof-bad: $(ECO_SRC)/designs/l2p_engine_eco.json
	@rm -rf $(ECO_PROOF)/bad/$(ECO_PROOF_BAD)
	@mkdir -p $(ECO_PROOF)/bad
	@echo "eco-mutant-proof-bad: proving mutant $(ECO_PROOF_BAD), log in $(ECO_PROOF)/bad/$(ECO_PROOF_BAD).log"
	@start=$$SECONDS; \
	$(call eco_proof_apply,$(ECO_PROOF_BAD),$(ECO_PROOF)/bad/$(ECO_PROOF_BAD)) || exit 1; \
	$(call eco_proof_sby,$(ECO_PROOF)/bad/$(ECO_PROOF_BAD)) > $(ECO_PROOF)/bad/$(ECO_PROOF_BAD).log 2>&1; \
	log=$(ECO_PROOF)/bad/$(ECO_PROOF_BAD).log; \
	grep -E "summary: +(successful|failed|counterexample)|DONE" $$log; \
	status=$$(cut -d' ' -f1 $(ECO_PROOF)/bad/$(ECO_PROOF_BAD)/sby/status 2>/dev/null); \
	if [ "$$status" != FAIL ]; then echo "eco-mutant-proof-bad: the proof ended '$${status:-without a status}' on $(ECO_PROOF_BAD)"; exit 1; fi; \
	grep -q "counterexample trace \[basecase\]" $$log || \
	  { echo "eco-mutant-proof-bad: the proof failed without a counterexample from reset"; exit 1; }; \
	grep -q "failed assertion l2p_eco_miter.host_response_equal " $$log || \
	  { echo "eco-mutant-proof-bad: the proof failed, but not on the host response"; exit 1; }; \
	echo "eco-mutant-proof-bad: the proof of $(ECO_PROOF_BAD) failed with a trace from reset that changes the host response, as it must ($$((SECONDS - start)) s)"
