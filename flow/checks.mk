# Scan shift and reset X-propagation checks

CHECKS_BUILD ?= build/checks
BANK_BUILD ?= build/l2p_bank
ENGINE_BUILD ?= build/l2p_engine

# Take the routed databases once they exist
SCAN_BANK_DB ?= $(firstword $(wildcard $(BANK_BUILD)/6_final.odb) $(BANK_BUILD)/3_place.odb)
SCAN_ENGINE_DB ?= $(firstword $(wildcard $(ENGINE_BUILD)/6_final.odb) $(ENGINE_BUILD)/place.odb)

.PHONY: scan-shift-bank scan-shift-bank-bad scan-shift-engine scan-shift-engine-bad xprop-reset xprop-reset-bad

# Shift every chain of the partition
scan-shift-bank:
	scripts/scan_shift_sim $(SCAN_BANK_DB) --chains 4 --out $(CHECKS_BUILD)/scan_bank

# Exchange the scan inputs of two flops of bank chain 1, which closes a loop and shortens the chain
scan-shift-bank-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_bank_bad
	tests/cases/scan_chain_edit.py --odb $(SCAN_BANK_DB) --netlist $(CHECKS_BUILD)/scan_bank_bad/bad_top.v --chain 1 --swap 100 300
	@set -o pipefail; if scripts/scan_shift_sim $(CHECKS_BUILD)/scan_bank_bad/bad_top.v --chains 4 \
		--out $(CHECKS_BUILD)/scan_bank_bad 2>&1 | tee $(CHECKS_BUILD)/scan_bank_bad/check.log; then \
		echo "scan_shift_sim passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL  l2p_bank flops on a chain" $(CHECKS_BUILD)/scan_bank_bad/check.log || \
		{ echo "scan_shift_sim failed, but not on the 200 flops cut off chain 1"; exit 1; }
	@echo "scan_shift_sim failed on the exchanged scan inputs, as it must"

# Shift every chain of the top, through the four banks
scan-shift-engine:
	scripts/scan_shift_sim $(SCAN_ENGINE_DB) --bank $(SCAN_BANK_DB) --chains 20 --out $(CHECKS_BUILD)/scan_engine

# Feed one scan input of top chain 17 from its functional input
scan-shift-engine-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_engine_bad
	tests/cases/scan_chain_edit.py --odb $(SCAN_ENGINE_DB) --netlist $(CHECKS_BUILD)/scan_engine_bad/bad_top.v --chain 17 --break-at 500
	@set -o pipefail; if scripts/scan_shift_sim $(CHECKS_BUILD)/scan_engine_bad/bad_top.v --bank $(SCAN_BANK_DB) --chains 20 \
		--out $(CHECKS_BUILD)/scan_engine_bad 2>&1 | tee $(CHECKS_BUILD)/scan_engine_bad/check.log; then \
		echo "scan_shift_sim passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL  chain 17 shift: pattern never seen" $(CHECKS_BUILD)/scan_engine_bad/check.log || \
		{ echo "scan_shift_sim failed, but not on the broken link of chain 17"; exit 1; }
	@echo "scan_shift_sim failed on the broken link, as it must"

# Reset from an all-X start in four-state RTL simulation
xprop-reset:
	scripts/xprop_reset --out $(CHECKS_BUILD)/xprop

# Compile a bank queue whose count has no reset
xprop-reset-bad:
	@mkdir -p $(CHECKS_BUILD)/xprop_bad
	@set -o pipefail; if scripts/xprop_reset --out $(CHECKS_BUILD)/xprop_bad \
		--replace rtl/bank/l2p_bank_queue.v=tests/cases/l2p_bank_queue_no_count_reset.v 2>&1 | tee $(CHECKS_BUILD)/xprop_bad/check.log; then \
		echo "xprop_reset passed a bad input"; exit 1; \
	fi
	@grep -q "^FAIL  cycle [0-9]*: u_bank0.cmd_credit is unknown" $(CHECKS_BUILD)/xprop_bad/check.log || \
		{ echo "xprop_reset failed, but not on the bank's cmd_credit"; exit 1; }
	@echo "xprop_reset failed on the queue count without reset, as it must"
