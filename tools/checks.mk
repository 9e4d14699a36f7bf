# own checks in the simulator: scan shift through the stitched netlists, outputs known after reset

POPPY ?= poppy
POPPY_SIM = $(POPPY) sim --threads 2 --build-threads 2
FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR := build/checks
CHECK_LEVELS := npf_slice npf

.PHONY: $(CHECK_LEVELS:%=scan-shift-%) scan-shift-bad xcheck xcheck-bad

# cell models
# The kit models its RVT cells only. LVT and SLVT cells have the same functions, so the
# RVT models are copied under their names, outside the repository.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v

$(CHECK_DIR)/cells/models.f: $(CELL_MODELS)
	@mkdir -p $(@D)
	@rm -f $(@D)/*.v
	@for model in $(CELL_MODELS); do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model); \
	  done; \
	done
	@ls $(CELL_MODELS) $(@D)/*.v > $@

# gate netlists of the final layouts, whose chains were stitched at placement
scan_chain_list = build/$(1)/flow/results/asap7/$(1)/base/scan_chains.txt

$(CHECK_LEVELS:%=$(CHECK_DIR)/%/netlist.v): $(CHECK_DIR)/%/netlist.v: build/%/final.v
	@mkdir -p $(@D)
	cp $< $@

# scan shift
# $(call scan_shift,FOLDER,NETLISTS,CHAIN LIST,MORE SETUP OPTIONS); the level's netlist comes first.
SCAN_SHIFT_INPUTS = --set scan_en=1 --set test_mode=1 --set rst_n=1 --set reg_rst_n=1
SCAN_SHIFT_MACROS = tb/npf_tb_pkg.sv sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv
scan_shift = python3 scripts/scan_shift_setup.py --netlist $(firstword $(2)) --chains $(3) $(4) $(SCAN_SHIFT_INPUTS) \
    --out $(1) \
  && { $(POPPY_SIM) -nospecify -I $(1) -f $(CHECK_DIR)/cells/models.f $(SCAN_SHIFT_MACROS) $(2) \
         scripts/scan_shift_tb.sv --top scan_shift_tb > $(1)/scan_shift.log 2>&1; status=$$?; \
       grep -v '^ *Time:' $(1)/scan_shift.log; \
       [ $$status -eq 0 ] && grep -qE '^scan shift .*: ([0-9]+) of \1 chains pass$$' $(1)/scan_shift.log; }

scan-shift-npf_slice: $(CHECK_DIR)/npf_slice/netlist.v $(CHECK_DIR)/cells/models.f
	$(call scan_shift,$(CHECK_DIR)/npf_slice,$<,$(call scan_chain_list,npf_slice))

# The slices run on their own stitched netlist and carry chains 0 to 47, eight an instance in name order.
SCAN_SHIFT_NETLISTS_npf = $(CHECK_DIR)/npf/netlist.v $(CHECK_DIR)/npf_slice/netlist.v
SCAN_SHIFT_SLICES = --partition npf_slice=$(call scan_chain_list,npf_slice)
scan-shift-npf: $(SCAN_SHIFT_NETLISTS_npf) $(CHECK_DIR)/cells/models.f
	$(call scan_shift,$(CHECK_DIR)/npf,$(SCAN_SHIFT_NETLISTS_npf),$(call scan_chain_list,npf),$(SCAN_SHIFT_SLICES))

# bad input, which fails: a broken chain, one too long, one too short and one across two clocks
scan-shift-bad: $(CHECK_DIR)/cells/models.f
	$(call scan_shift,$(CHECK_DIR)/bad,tests/cases/scan_shift_bad.v,tests/cases/scan_shift_bad_chains.txt)

# outputs known after reset
# The design's assertions are left out, because they fire on the unknown state before the
# reset, and this check judges the outputs alone.
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/npf.json"))["files"]))')
XCHECK_MODELS = tb/npf_tb_pkg.sv $(wildcard sim/*.sv)
# $(call xcheck_run,RTL FILES,NAME)
xcheck_run = mkdir -p $(CHECK_DIR)/xcheck \
  && { $(POPPY_SIM) --no-assert $(XCHECK_MODELS) $(1) scripts/xcheck_tb.sv --top xcheck_tb \
         > $(CHECK_DIR)/xcheck/$(2).log 2>&1; status=$$?; \
       grep -v '^ *Time:' $(CHECK_DIR)/xcheck/$(2).log; \
       [ $$status -eq 0 ] && grep -q '^xcheck npf: .* 0 unknown outputs' $(CHECK_DIR)/xcheck/$(2).log; }

xcheck:
	$(call xcheck_run,$(XCHECK_RTL),npf)

# bad input, which fails: the request buffer's head_valid without its reset
xcheck-bad:
	$(call xcheck_run,$(subst rtl/top/npf_request_buffer.sv,tests/cases/xcheck_lost_reset.sv,$(XCHECK_RTL)),bad)
