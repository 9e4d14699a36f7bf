# Brownsea-NPF build
SHELL := /bin/bash
.DEFAULT_GOAL := all
LEVELS := npf_slice npf

include tools/rules.mk
-include flow/flow.mk

.PHONY: all model bench bench-lanes shares ci clean bumps signoff handoff handoff-views report-inputs-bad

all: synth

model:
	bash model/run.sh

bench:
	signoff run signoff/npf.toml --only lock,design,bench --out build/signoff/npf.bench

bench-lanes:
	bash scripts/bench_lanes.sh build/bench_lanes

shares: synth
	python3 scripts/netlist_shares.py build/npf_slice/synth.v --top npf_slice
	python3 scripts/netlist_shares.py build/npf/synth.v --top npf

ci:
	bash scripts/ci.sh

# every level from RTL to GDS, the sign-off command on each, one at a time, then the own checks
SIGNOFF_CHECKS = route-check-npf_slice route-check-npf check-floorplan-npf_slice check-floorplan-npf flat-timing \
  scan-shift-npf_slice scan-shift-npf xcheck equivalence-npf_slice equivalence-npf power-checks \
  gds-repeat-npf_slice gds-repeat-npf clock-arrival
# Every step runs even when an earlier one fails, and the target fails if any did.
# The job count is pinned, because a whole run at every core can exhaust the memory.
# The IR solves of the three workloads are single-threaded, so six run side by side.
SIGNOFF_JOBS ?= 10
# SIGNOFF_OPTIONS=--release makes each level's run a release run.
SIGNOFF_OPTIONS ?=
signoff: route-npf_slice views-npf_slice route-npf
	status=0; \
	signoff run signoff/npf_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/npf_slice || status=1; \
	signoff run signoff/npf.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out build/signoff/npf || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) -j 6 power-ir || status=1; \
	exit $$status

# hand-off of both levels with the power, IR and sign-off results, after make signoff
# Each level gets its routed database (ODB and DEF), GDS, netlist, SPEF, abstract, timing
# views at the three corners, the constraints of each mode, its sign-off report and IR
# results; power/ holds the three workload runs of the whole block.
HANDOFF_DIR = build/handoff
HANDOFF_LEVEL_FILES = $(foreach level,$(LEVELS),$(addprefix build/$(level)/,$(FINAL_FILES)) \
  $(call view_files,$(level)) $(SDC_MODES:%=build/$(level)/views/$(level)_%.sdc))
handoff-views: $(HANDOFF_LEVEL_FILES)

handoff: handoff-views
	for level in $(LEVELS); do python3 scripts/report_inputs.py build/signoff/$$level/report.json || exit 1; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/power
	$(MAKE) -s --no-print-directory power-ratios > $(HANDOFF_DIR)/power/ratios.txt
	$(MAKE) -s --no-print-directory power-sram-ir > $(HANDOFF_DIR)/power/sram.txt
	$(MAKE) -s --no-print-directory -j 6 power-ir > $(HANDOFF_DIR)/power/ir_summary.txt
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  for suffix in odb def gds v spef; do cp build/$$level/final.$$suffix $(HANDOFF_DIR)/$$level/$$level.$$suffix; done; \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib build/$$level/views/$${level}_*.sdc \
	    build/$$level/views/$${level}_*_clock.txt \
	    $(HANDOFF_DIR)/$$level/; \
	  cp build/signoff/$$level/report.json $(HANDOFF_DIR)/$$level/$${level}_signoff.json; \
	  for rail in VDD VSS; do \
	    cp build/signoff/$$level/ir/$$rail.log $(HANDOFF_DIR)/$$level/$${level}_signoff_ir_$$rail.log; \
	  done; \
	  for run in $(POWER_RUNS); do for rail in VDD VSS; do \
	    cp $(IR_DIR)/$$run/$$level.$$rail.log $(HANDOFF_DIR)/$$level/$${level}_ir_$${run}_$$rail.log; \
	  done; done; \
	done
	for run in $(POWER_RUNS); do \
	  cp $(POWER_DIR)/$$run/power.log $(HANDOFF_DIR)/power/$${run}_power.log; \
	  cp $(POWER_DIR)/$$run/sram.tsv $(HANDOFF_DIR)/power/$${run}_sram.tsv; \
	done
	cp $(POWER_DIR)/sram_power.tsv $(POWER_DIR)/sram_macro_mw.toml $(HANDOFF_DIR)/power/
	cp signoff/npf_bumps.toml $(HANDOFF_DIR)/npf/
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"

# the report check on a slice report whose DEF digest no longer matches
ZERO_DIGEST = 0000000000000000000000000000000000000000000000000000000000000000
report-inputs-bad:
	mkdir -p build/checks/bad
	sed -E 's#("build/npf_slice/final.def": ")[0-9a-f]{64}#\1$(ZERO_DIGEST)#' build/signoff/npf_slice/report.json \
	  > build/checks/bad/report.json
	python3 scripts/report_inputs.py build/checks/bad/report.json

# supply feed points of the bump array for sign-off's IR check, generated and committed
bumps: scripts/bump_sources.py flow/npf/grid.tcl flow/outline.tcl
	python3 scripts/bump_sources.py flow/npf/grid.tcl $$(tclsh flow/outline.tcl top die | cut -d' ' -f3,4) signoff/npf_bumps.toml

clean:
	rm -rf build/*
