# Brownsea-NPF build
SHELL := /bin/bash
.DEFAULT_GOAL := all
LEVELS := npf_slice npf

include tools/tools.mk
-include flow/flow.mk
include tools/checks.mk
include tools/eqcheck.mk
include tools/power.mk

.PHONY: all model bench shares ci clean bumps signoff

all: synth

model:
	bash model/run.sh

bench:
	signoff run signoff/npf.toml --only lock,design,bench --out build/signoff/npf.bench

shares: synth
	python3 scripts/netlist_shares.py build/npf_slice/synth.v --top npf_slice
	python3 scripts/netlist_shares.py build/npf/synth.v --top npf

ci:
	bash scripts/ci.sh

# every level from RTL to GDS, the sign-off command on each, one at a time, then the own checks
SIGNOFF_CHECKS = route-check-npf_slice route-check-npf check-floorplan-npf_slice check-floorplan-npf flat-timing \
  scan-shift-npf_slice scan-shift-npf xcheck eqcheck-npf_slice eqcheck-npf power-checks
signoff: route-npf_slice views-npf_slice route-npf
	-signoff run signoff/npf_slice.toml --out build/signoff/npf_slice
	-signoff run signoff/npf.toml --out build/signoff/npf
	$(MAKE) -k $(SIGNOFF_CHECKS)

# supply feed points of the bump array for sign-off's IR check, generated and committed
bumps: scripts/bump_sources.py flow/npf/grid.tcl flow/outline.tcl
	python3 scripts/bump_sources.py flow/npf/grid.tcl $$(tclsh flow/outline.tcl top die | cut -d' ' -f3,4) signoff/npf_bumps.toml

clean:
	rm -rf build/*
