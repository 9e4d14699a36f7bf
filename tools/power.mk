# power checks on the routed netlists: activity from the simulator, power from the router at TT

POWER_DIR ?= build/power
POWER_TOP_NETLIST ?= build/npf/final.v
POWER_TOP_SPEF ?= build/npf/final.spef
POWER_SLICE_NETLIST ?= build/npf_slice/final.v
POWER_SLICE_SPEF ?= build/npf_slice/final.spef
POWER_RUNS := workload idle one_slice
POWER_FINAL_FILES := build/npf/final.v build/npf/final.spef build/npf_slice/final.v build/npf_slice/final.spef
POWER_FILES = $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_SLICE_NETLIST) $(POWER_SLICE_SPEF)
POWER_LABEL = $(if $(filter-out $(POWER_FINAL_FILES),$(POWER_FILES)),development run on $(POWER_FILES),final layouts)

.PHONY: power-checks power-ratios power-sram-enables power-sram-ir power-ir power-placed-top \
  power-ratios-bad power-sram-enables-bad power-sram-ir-bad power-ir-bad
.NOTPARALLEL: power-checks power-ratios power-sram-enables power-sram-ir power-ratios-bad

power-checks: power-ratios power-sram-enables power-sram-ir

# typical corner, every Vt of synthesis, macros last
POWER_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBERTY = $(foreach vt,$(SYNTH_VT), \
    $(foreach group,AO OA SIMPLE,$(POWER_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
    $(POWER_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(POWER_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
  $(POWER_LIBRARY_DIR)/fakeram7_64x256.lib $(POWER_LIBRARY_DIR)/fakeregfile_128x64.lib

# top from the placed database, with parasitics estimated from the placement, for development
# runs while no routed top exists
POWER_PLACED_DIR := build/power/placed
power-placed-top: $(POWER_PLACED_DIR)/npf.v

$(POWER_PLACED_DIR)/npf.spef: $(POWER_PLACED_DIR)/npf.v
	@test -f $@

$(POWER_PLACED_DIR)/npf.v: FORCE
	@test -f build/npf/placed.odb || { echo "build/npf/placed.odb is missing (make place-npf)"; exit 1; }
	@mkdir -p $(@D)
	@LIBERTY_FILES="$(POWER_LIBERTY)" ODB_FILE=build/npf/placed.odb RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  SPEF_FILE=$(@D)/npf.spef.new NETLIST_FILE=$@.new $(ROUTER) -no_init -threads 4 -exit scripts/placed_parasitics.tcl \
	  > $(@D)/placed.log 2>&1 || { tail $(@D)/placed.log; exit 1; }
	@for file in $@ $(@D)/npf.spef; do cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; done

# inputs, by content: a run is repeated only when a netlist, the testbench, a model or a
# script changes, and the report when its parasitics do too
POWER_BENCH = tb/npf_tb_pkg.sv sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv tb/npf_model.sv tb/npf_node_cache.sv \
  tb/npf_reg_driver.sv tb/npf_tb.sv scripts/power_tb.sv
POWER_BENCH_INCLUDES = $(wildcard tb/*.svh)

$(POWER_DIR)/sim.digest: $(filter $(POWER_PLACED_DIR)/%,$(POWER_FILES)) $(CHECK_DIR)/cells/models.f FORCE
	@for file in $(POWER_FILES); do test -f $$file \
	  || { echo "$$file is missing (make route-npf_slice route-npf, or name others in POWER_TOP_NETLIST and its kin)"; \
	       exit 1; }; done
	@mkdir -p $(@D)
	@{ $(POPPY) --version; sha256sum $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) $(POWER_BENCH) $(POWER_BENCH_INCLUDES) \
	  scripts/power_activity.py $$(cat $(CHECK_DIR)/cells/models.f); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/report.digest: $(POWER_DIR)/sim.digest FORCE
	@{ $(ROUTER) -version; sha256sum $(POWER_TOP_SPEF) $(POWER_SLICE_SPEF) scripts/power_report.tcl \
	  $(wildcard constraints/npf_*.sdc) constraints/margins.sdc; echo $(POWER_LIBERTY); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# gate-level runs
# Flip-flops start at random and memories and testbench variables at 0, so that no net stays
# unknown in a window. The testbench comes first, since the cell models set a coarser
# timescale that would round its clock.
POWER_SIM = $(POPPY) sim --threads 4 --build-threads 4 -nospecify -initreg random:1 --x-initial 0 --timescale 1ns/1ps
# $(call power_run,FOLDER,RUN,TOP NETLIST,SLICE NETLIST)
define power_run
mkdir -p $(1)
$(POWER_SIM) -I . $(POWER_BENCH) $(3) $(4) -f $(CHECK_DIR)/cells/models.f --top power_tb \
  +test=$(2) +power_vcd=$(1)/activity.vcd > $(1)/sim.log 2>&1 || { grep -v '^ *Time:' $(1)/sim.log | tail -20; exit 1; }
python3 scripts/power_activity.py $(1)/activity.vcd $(1)/sim.log --netlist $(3) --netlist $(4) --top npf \
  --scope power_tb.tb.dut --saif $(1)/activity.saif.new --sram $(1)/sram.tsv
mv $(1)/activity.saif.new $(1)/activity.saif
rm -f $(1)/activity.vcd
endef

$(POWER_RUNS:%=$(POWER_DIR)/%/activity.saif): $(POWER_DIR)/%/activity.saif: $(POWER_DIR)/sim.digest
	$(call power_run,$(@D),$*,$(POWER_TOP_NETLIST),$(POWER_SLICE_NETLIST))

$(POWER_RUNS:%=$(POWER_DIR)/%/sram.tsv): $(POWER_DIR)/%/sram.tsv: $(POWER_DIR)/%/activity.saif
	@test -f $@

# standard-cell power of each run, the slice's parasitics read for each of its instances
# $(call power_report,FOLDER,TOP NETLIST,SLICE NETLIST)
power_report = POWER_LIBS="$(POWER_LIBERTY)" POWER_NETLISTS="$(2) $(3)" POWER_TOP=npf \
  POWER_SDC=constraints/npf_func.sdc POWER_SPEF=$(POWER_TOP_SPEF) POWER_PARTITIONS=npf_slice=$(POWER_SLICE_SPEF) \
  POWER_SAIF=$(1)/activity.saif POWER_SCOPE=power_tb/tb/dut POWER_JSON=$(1)/power.json.new \
  $(ROUTER) -no_init -threads 4 -exit scripts/power_report.tcl > $(1)/power.log 2>&1 \
  && mv $(1)/power.json.new $(1)/power.json || { tail -20 $(1)/power.log; exit 1; }

$(POWER_RUNS:%=$(POWER_DIR)/%/power.json): $(POWER_DIR)/%/power.json: $(POWER_DIR)/%/activity.saif \
    $(POWER_DIR)/report.digest
	@echo "power report: $(@D)"
	@$(call power_report,$(@D),$(POWER_TOP_NETLIST),$(POWER_SLICE_NETLIST))

# checks
# $(call power_sums,WORKLOAD FOLDER,IDLE FOLDER,ONE-SLICE FOLDER,SLICE NETLIST,LABEL)
power_sums = python3 scripts/power_sums.py --netlist $(POWER_TOP_NETLIST) --netlist $(4) --top npf \
  --run workload $(1)/sim.log $(1)/power.log $(1)/power.json --run idle $(2)/sim.log $(2)/power.log $(2)/power.json \
  --run one_slice $(3)/sim.log $(3)/power.log $(3)/power.json --label "$(5)"

power-ratios: $(POWER_RUNS:%=$(POWER_DIR)/%/power.json)
	$(call power_sums,$(POWER_DIR)/workload,$(POWER_DIR)/idle,$(POWER_DIR)/one_slice,$(POWER_SLICE_NETLIST),$(POWER_LABEL))

power-sram-enables: $(POWER_DIR)/idle/sram.tsv $(POWER_DIR)/one_slice/sram.tsv
	python3 scripts/sram_enables.py --idle $(POWER_DIR)/idle/sram.tsv --one-slice $(POWER_DIR)/one_slice/sram.tsv

power-sram-ir: $(POWER_DIR)/workload/sram.tsv
	@echo "$(POWER_LABEL)"
	python3 scripts/sram_power.py $< --instances $(POWER_DIR)/sram_power.tsv --toml $(POWER_DIR)/sram_macro_mw.toml

# static IR drop of each rail at both levels, every run at 1.0 and 1.25 times its power
# Each level, run and rail is a process of its own on one thread (about 0.6 GB each), so
# make -j runs them side by side.
IR_DIR = $(POWER_DIR)/ir
IR_LEVELS := npf npf_slice
IR_RAILS := VDD VSS
IR_SCALES := 1.0 1.25
IR_SUPPLY_V := 0.7
IR_FEED_UM := 0.4
IR_LOGS = $(foreach run,$(POWER_RUNS),$(foreach level,$(IR_LEVELS),$(IR_RAILS:%=$(IR_DIR)/$(run)/$(level).%.log)))

$(IR_DIR)/layout.digest: FORCE
	@for level in $(IR_LEVELS); do test -f build/$$level/final.odb \
	  || { echo "build/$$level/final.odb is missing (make route-npf_slice route-npf)"; exit 1; }; done
	@mkdir -p $(@D)
	@{ $(ROUTER) -version; sha256sum $(IR_LEVELS:%=build/%/final.odb) scripts/power_ir.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(IR_RAILS:%=$(IR_DIR)/npf.%.feed) &: signoff/npf_bumps.toml scripts/ir_feed.py
	@mkdir -p $(@D)
	python3 scripts/ir_feed.py $< $(foreach rail,$(IR_RAILS),--rail $(rail) $(IR_DIR)/npf.$(rail).feed)

$(POWER_RUNS:%=$(IR_DIR)/%/loads.json): $(IR_DIR)/%/loads.json: $(POWER_DIR)/%/power.json $(POWER_DIR)/%/sram.tsv \
    scripts/ir_loads.py scripts/sram_power.py scripts/sram_enables.py scripts/power_sums.py scripts/power_activity.py
	@mkdir -p $(@D)
	python3 scripts/ir_loads.py --run $* --json $(POWER_DIR)/$*/power.json --report-log $(POWER_DIR)/$*/power.log \
	  --sram $(POWER_DIR)/$*/sram.tsv --sim-log $(POWER_DIR)/$*/sim.log --netlist $(POWER_TOP_NETLIST) \
	  --netlist $(POWER_SLICE_NETLIST) --top npf --out $(@D)

# $(call ir_solve,LEVEL,RAIL,POWER TABLE,OUTPUT PREFIX): the top is fed at its bumps, a slice at its pins
ir_solve = IR_DB=build/$(1)/final.odb IR_NET=$(2) IR_POWER=$(3) IR_VOLTAGE=$(IR_SUPPLY_V) IR_SCALES="$(IR_SCALES)" \
  IR_OUT=$(4) $(if $(filter npf,$(1)),IR_FEED=$(IR_DIR)/npf.$(2).feed IR_FEED_SIZE=$(IR_FEED_UM)) \
  /usr/bin/time -o $(4).time -f "ir process: %e s wall, %M kB peak" \
  $(ROUTER) -no_init -threads 1 -exit scripts/power_ir.tcl > $(4).log.new 2>&1 \
  && cat $(4).time >> $(4).log.new && rm $(4).time && mv $(4).log.new $(4).log || { tail -20 $(4).log.new; exit 1; }

define ir_solve_rule
$(POWER_RUNS:%=$(IR_DIR)/%/$(1).$(2).log): $(IR_DIR)/%/$(1).$(2).log: $(IR_DIR)/%/loads.json $(IR_DIR)/layout.digest \
    $(if $(filter npf,$(1)),$(IR_DIR)/npf.$(2).feed)
	@echo "ir solve: $$(@D) $(1) $(2)"
	@$$(call ir_solve,$(1),$(2),$$(@D)/$(1).power.tsv,$$(@D)/$(1).$(2))
endef
$(foreach level,$(IR_LEVELS),$(foreach rail,$(IR_RAILS),$(eval $(call ir_solve_rule,$(level),$(rail)))))

power-ir: $(IR_LOGS)
	@echo "$(POWER_LABEL)"
	python3 scripts/ir_summary.py --dir $(IR_DIR) $(POWER_RUNS:%=--run %) --supply $(IR_SUPPLY_V) \
	  $(foreach level,$(IR_LEVELS),--signoff $(level)=build/signoff/$(level)/report.json) --out $(IR_DIR)/summary.txt

# bad inputs, which fail
# The slice's own clock gate and the ray records' gates held open: its idle run is set
# against the full load of the good netlist.
POWER_BAD_DIR = $(POWER_DIR)/bad
$(POWER_BAD_DIR)/npf_slice_gates_open.v: $(POWER_DIR)/sim.digest tests/cases/power_gates_open.sed
	@mkdir -p $(@D)
	sed -f tests/cases/power_gates_open.sed $(POWER_SLICE_NETLIST) > $@
	@count=$$(grep -c "ENA(1'b1)" $@); echo "$$count clock gates held open"; test $$count -gt 0

$(POWER_BAD_DIR)/gates_open/power.json: $(POWER_BAD_DIR)/npf_slice_gates_open.v $(POWER_DIR)/report.digest
	$(call power_run,$(@D),idle,$(POWER_TOP_NETLIST),$<)
	@echo "power report: $(@D)"
	@$(call power_report,$(@D),$(POWER_TOP_NETLIST),$<)

power-ratios-bad: $(POWER_BAD_DIR)/gates_open/power.json $(POWER_DIR)/workload/power.json \
    $(POWER_DIR)/one_slice/power.json
	$(call power_sums,$(POWER_DIR)/workload,$(POWER_BAD_DIR)/gates_open,$(POWER_DIR)/one_slice,\
	  $(POWER_BAD_DIR)/npf_slice_gates_open.v,bad input: slice clock gates held open in the idle run)

# small dumps of a two-slice top: an enable and a clock edge in an idle window, and at full
# load one port clocked twice a cycle and another never accessed
# $(call power_case,RUN)
power_case = mkdir -p $(POWER_BAD_DIR)/case_$(1) && python3 scripts/power_activity.py tests/cases/power_case_$(1).vcd \
  tests/cases/power_case_$(1).log --netlist tests/cases/power_case_top.v --netlist tests/cases/power_case_slice.v \
  --top npf --scope power_tb.tb.dut --saif $(POWER_BAD_DIR)/case_$(1)/activity.saif \
  --sram $(POWER_BAD_DIR)/case_$(1)/sram.tsv

power-sram-enables-bad:
	$(call power_case,idle)
	python3 scripts/sram_enables.py --idle $(POWER_BAD_DIR)/case_idle/sram.tsv

power-sram-ir-bad:
	$(call power_case,workload)
	python3 scripts/sram_power.py $(POWER_BAD_DIR)/case_workload/sram.tsv \
	  --instances $(POWER_BAD_DIR)/case_workload/sram_power.tsv --toml $(POWER_BAD_DIR)/case_workload/sram_macro_mw.toml

# the busiest slice's full-load table cut short by its last instance, which the solve refuses
power-ir-bad: $(IR_DIR)/workload/loads.json $(IR_DIR)/layout.digest
	@mkdir -p $(POWER_BAD_DIR)/ir
	sed '$$d' $(IR_DIR)/workload/npf_slice.power.tsv > $(POWER_BAD_DIR)/ir/npf_slice.power.tsv
	$(call ir_solve,npf_slice,VDD,$(POWER_BAD_DIR)/ir/npf_slice.power.tsv,$(POWER_BAD_DIR)/ir/npf_slice.VDD)
