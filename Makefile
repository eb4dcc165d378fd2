# GROUNDSEL-L2P build
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci test model signoff signoff-bank signoff-engine check-floorplan check-floorplan-bad clean

all: engine-place

include flow/bank.mk
include flow/engine.mk
-include flow/engine_route.mk
-include flow/checks.mk
-include flow/antenna.mk
-include model/model.mk
-include flow/verify.mk
include flow/stray_fill.mk
include flow/views.mk
-include flow/eco.mk
-include flow/eco_proof.mk

# continuous integration, the README's test command
ci:
	scripts/ci.sh

test: ci

# whole sign-off from a clean checkout, partition first
signoff:
	scripts/release_build

signoff-bank:
	scripts/release_build --level l2p_bank

signoff-engine:
	scripts/release_build --level l2p_engine

clean:
	rm -rf build/*
