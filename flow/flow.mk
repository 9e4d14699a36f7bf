# placed layouts of both levels, each level's flow in build/LEVEL/flow

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
IMAGE_DIR ?= doc/images

FLOW_LEVELS := npf_slice npf
VIEW_CORNERS := slow typical fast
view_files = $(addprefix build/$(1)/views/,$(1).lef $(VIEW_CORNERS:%=$(1)_%.lib) $(VIEW_CORNERS:%=$(1)_%_clock.txt))
SLICE_VIEW_FILES := $(call view_files,npf_slice)

flow_results = build/$(1)/flow/results/asap7/$(1)/base
flow_logs = build/$(1)/flow/logs/asap7/$(1)/base

# NUM_CORES is pinned, because the flow would else take every core that nproc reports.
flow_make = $(MAKE) --no-print-directory -C build/$(1)/flow -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/flow \
  OPENROAD_EXE=$(ROUTER) NUM_CORES=8

# inputs of each level's placement
FLOW_SCRIPTS = $(FLOW_HOME)/Makefile $(wildcard $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.mk \
  $(FLOW_HOME)/scripts/variables.yaml $(FLOW_HOME)/platforms/asap7/*.mk $(FLOW_HOME)/platforms/asap7/*.tcl \
  $(FLOW_HOME)/platforms/asap7/openRoad/*.tcl)
FLOW_COMMON = tools/tools.mk flow/dont_use.tcl flow/outline.tcl flow/place_repair.tcl $(wildcard flow/scan/*.tcl)
FLOW_CONSTRAINTS_npf_slice = constraints/margins.sdc $(wildcard constraints/npf_slice_*.sdc) /opt/signoff/sdc.tcl
FLOW_CONSTRAINTS_npf = constraints/margins.sdc $(filter-out constraints/npf_slice_%,$(wildcard constraints/npf_*.sdc)) \
  /opt/signoff/sdc.tcl
FLOW_INPUTS_npf_slice = $(wildcard flow/npf_slice/*) $(FLOW_COMMON) $(FLOW_CONSTRAINTS_npf_slice)
FLOW_INPUTS_npf = $(wildcard flow/npf/*) $(FLOW_COMMON) $(FLOW_CONSTRAINTS_npf) $(SLICE_VIEW_FILES)
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeregfile_128x64.lef)
FLOW_LEFS_npf = build/npf_slice/views/npf_slice.lef

.PHONY: FORCE $(FLOW_LEVELS:%=place-%) $(FLOW_LEVELS:%=route-%) $(FLOW_LEVELS:%=views-%) $(FLOW_LEVELS:%=check-floorplan-%) \
  $(FLOW_LEVELS:%=picture-%) $(FLOW_LEVELS:%=report-%)
$(FLOW_LEVELS:%=place-%): place-%: build/%/placed.odb build/%/placed.def
$(FLOW_LEVELS:%=report-%): report-%: build/%/placed_report.txt

# As for synthesis, the digest is rewritten only when an input's content differs, so a
# checkout or touch alone places nothing again.
build/npf/placed.digest: $(SLICE_VIEW_FILES)
$(FLOW_LEVELS:%=build/%/placed.digest): build/%/placed.digest: build/%/synth.v FORCE
	@{ $(ROUTER) -version; cat $(FLOW_SCRIPTS) | sha256sum; \
	  sha256sum $(sort build/$*/synth.v $(FLOW_INPUTS_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# placement
# The work folder starts empty, because the flow judges its stages by date and would
# reuse one made with older hooks.
$(FLOW_LEVELS:%=build/%/placed.odb): build/%/placed.odb: build/%/placed.digest
	rm -rf build/$*/flow build/$*/placed.odb build/$*/placed.def
	mkdir -p build/$*/flow
	$(call flow_make,$*) place > build/$*/flow/place.log 2>&1 || { tail -30 build/$*/flow/place.log; exit 1; }
	cp $(call flow_results,$*)/3_place.odb $@

$(FLOW_LEVELS:%=build/%/placed.def): build/%/placed.def: build/%/placed.odb
	$(call ROUTER_WRITE_DEF,$<,$@) > build/$*/flow/placed_def.log 2>&1 || { tail build/$*/flow/placed_def.log; exit 1; }

# clock tree, routing and the final layout
# The stages after placement restart from the tree when only their own hooks change; the
# placed stage's results stay in the work folder.
FLOW_ROUTE_INPUTS = flow/clock_pre.tcl flow/cts_post.tcl flow/eco.tcl flow/vt_recover.tcl flow/gds_fixed_time.py
FINAL_FILES = final.odb final.def final.gds final.v final.spef
$(FLOW_LEVELS:%=route-%): route-%: $(addprefix build/%/,$(FINAL_FILES))

$(FLOW_LEVELS:%=build/%/final.digest): build/%/final.digest: build/%/placed.digest FORCE
	@{ cat build/$*/placed.digest; sha256sum $(FLOW_ROUTE_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stream carries the time it was written, so every library and structure time is set to
# zero: the same database then gives the same GDS.
$(FLOW_LEVELS:%=build/%/final.odb): build/%/final.odb: build/%/final.digest build/%/placed.odb
	rm -f $(addprefix build/$*/,$(FINAL_FILES))
	rm -f $(call flow_results,$*)/[456]_* $(call flow_logs,$*)/[456]_*
	$(call flow_make,$*) finish > build/$*/flow/finish.log 2>&1 || { tail -30 build/$*/flow/finish.log; exit 1; }
	for suffix in def v spef odb; do cp $(call flow_results,$*)/6_final.$$suffix build/$*/final.$$suffix; done
	python3 flow/gds_fixed_time.py $(call flow_results,$*)/6_final.gds build/$*/final.gds

# The top's layout takes in the slice's.
build/npf/final.odb: build/npf_slice/final.gds

# the other final files come with the database
define final_file
build/$(1)/final.$(2): build/$(1)/final.odb
	@test -f $$@
endef
$(foreach level,$(FLOW_LEVELS),$(foreach suffix,def gds v spef,$(eval $(call final_file,$(level),$(suffix)))))

# a second stream of each final database, which must equal the first byte for byte
.PHONY: $(FLOW_LEVELS:%=gds-repeat-%)
$(FLOW_LEVELS:%=gds-repeat-%): gds-repeat-%:
	@test -f build/$*/final.gds || { echo "build/$*/final.gds is missing (make route-$*)"; exit 1; }
	rm -rf build/$*/gds_repeat
	mkdir -p build/$*/gds_repeat
	$(call flow_make,$*) do-gds-merged GDS_MERGED_FILE=$(CURDIR)/build/$*/gds_repeat/merged.gds \
	  > build/$*/gds_repeat/merge.log 2>&1 || { tail build/$*/gds_repeat/merge.log; exit 1; }
	python3 flow/gds_fixed_time.py build/$*/gds_repeat/merged.gds build/$*/gds_repeat/final.gds
	cmp build/$*/gds_repeat/final.gds build/$*/final.gds
	@echo "gds repeat $*: identical to build/$*/final.gds"

# abstract and timing views of each routed level, the slice's for the top and the top's for
# the level above it
# One corner a session, with TIMING_VIEW=1 so that the constraints carry no driving cells.
define level_views
views-$(1): $(call view_files,$(1))

build/$(1)/views/views.digest: build/$(1)/final.digest FORCE
	@mkdir -p $$(@D)
	@{ cat build/$(1)/final.digest; sha256sum $$(sort flow/write_views.tcl flow/abstract_pins.py); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call view_files,$(1)) &: build/$(1)/final.odb build/$(1)/views/views.digest
	rm -f $(call view_files,$(1))
	for corner in $(VIEW_CORNERS); do \
	  $$(call flow_make,$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
	    CORNERS=$$$$corner TIMING_VIEW=1 > build/$(1)/flow/views_$$$$corner.log 2>&1 \
	    || { tail -30 build/$(1)/flow/views_$$$$corner.log; exit 1; }; \
	done
	cp $$(addprefix $$(call flow_results,$(1))/,$$(notdir $$(filter %.lib %.txt,$(call view_files,$(1))))) build/$(1)/views/
	python3 flow/abstract_pins.py $$(call flow_results,$(1))/$(1)_abstract.lef build/$(1)/views/$(1).lef
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_views,$(level))))

# constraints of each mode, written out against the final netlist
# The mode's SDC is read as sign-off reads it and written back with every helper, variable and
# reference pin resolved, so that the hand-off SDC stands alone.
SDC_MODES := func shift capture
define mode_sdc
build/$(1)/views/$(1)_$(2).sdc: build/$(1)/final.odb build/$(1)/final.spef flow/write_sdc.tcl $$(FLOW_CONSTRAINTS_$(1))
	@mkdir -p $$(@D)
	$$(call flow_make,$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(2) CORNERS='slow fast' \
	  FINAL_ODB=$$(CURDIR)/build/$(1)/final.odb FINAL_SPEF=$$(CURDIR)/build/$(1)/final.spef \
	  MODE_SDC=$$(CURDIR)/constraints/$(1)_$(2).sdc OUT_SDC=$$(CURDIR)/$$@.new > build/$(1)/flow/sdc_$(2).log 2>&1 \
	  || { tail -20 build/$(1)/flow/sdc_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(FLOW_LEVELS),$(foreach mode,$(SDC_MODES),$(eval $(call mode_sdc,$(level),$(mode)))))

# checks and pictures of the final layouts, reports of the placed levels
$(FLOW_LEVELS:%=check-floorplan-%): check-floorplan-%: build/%/final.def
	CHECK_LEVEL=$* CHECK_DEF=$< CHECK_LEFS="$(FLOW_LEFS_$*)" $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The top is drawn 4,200 pixels wide, because at the usual 1,600 its cells are too small to be drawn.
PICTURE_WIDTH_npf_slice = 1600
PICTURE_WIDTH_npf = 4200
$(FLOW_LEVELS:%=picture-%): picture-%: build/%/final.def
	PICTURE_LEFS="$(FLOW_LEFS) $(FLOW_LEFS_$*)" PICTURE_DEF=$< PICTURE_PNG=$(IMAGE_DIR)/$*_final.png \
	  PICTURE_WIDTH=$(PICTURE_WIDTH_$*) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > build/$*/flow/picture.log 2>&1 \
	  || { tail build/$*/flow/picture.log; exit 1; }
	convert $(IMAGE_DIR)/$*_final.png -resize 1000x $(IMAGE_DIR)/$*_final_small.png

$(FLOW_LEVELS:%=build/%/placed_report.txt): build/%/placed_report.txt: build/%/placed.odb flow/report_place.tcl
	$(call flow_make,$*) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  > build/$*/flow/report_place.log 2>&1 || { tail -30 build/$*/flow/report_place.log; exit 1; }
	sed -n '/^placed:/,$$p' $(call flow_logs,$*)/report_place.log > $@
	@grep '^placed:\|^worst slack\|^tns' $@

# timing of each final layout at one corner a session, and the routing check
# It judges the budgets without the layout's aims for flat timing (constraints/npf_layout.sdc).
define final_timing
build/$(1)/final_$(2).log: build/$(1)/final.odb build/$(1)/final.spef flow/final_timing.tcl $(FLOW_CONSTRAINTS_$(1))
	$$(call flow_make,$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/final_timing.tcl RUN_LOG_NAME_STEM=final_$(2) CORNERS=$(2) LAYOUT_AIMS=0 \
	  FINAL_ODB=$$(CURDIR)/build/$(1)/final.odb FINAL_SPEF=$$(CURDIR)/build/$(1)/final.spef > $$@.new 2>&1 \
	  || { tail -20 $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(FLOW_LEVELS),$(foreach corner,slow fast,$(eval $(call final_timing,$(level),$(corner)))))

.PHONY: $(FLOW_LEVELS:%=route-check-%)
$(FLOW_LEVELS:%=route-check-%): route-check-%: build/%/final_slow.log build/%/final_fast.log
	python3 scripts/route_check.py $(call flow_logs,$*)/5_2_route.log $^

# flat timing across the hierarchy
# Both levels' final netlists with their own parasitics, every slice copy by its path, one
# corner a session: setup at the slow corner, hold at both.
FLAT_DIR = build/flat
FLAT_INPUTS = build/npf/final.v build/npf/final.spef build/npf_slice/final.v build/npf_slice/final.spef
.PHONY: flat-timing
flat-timing: $(FLAT_DIR)/flat_slow.log $(FLAT_DIR)/flat_fast.log
	@python3 scripts/flat_summary.py $^

$(FLAT_DIR)/flat_%.log: $(FLAT_INPUTS) flow/flat_timing.tcl constraints/npf_func.sdc
	@mkdir -p $(@D)
	$(call flow_make,npf) run RUN_SCRIPT=$(CURDIR)/flow/flat_timing.tcl RUN_LOG_NAME_STEM=flat_$* CORNERS=$* \
	  FLAT_CORNER=$* FLAT_TOP_NETLIST=$(CURDIR)/build/npf/final.v FLAT_TOP_SPEF=$(CURDIR)/build/npf/final.spef \
	  FLAT_SLICE_NETLIST=$(CURDIR)/build/npf_slice/final.v FLAT_SLICE_SPEF=$(CURDIR)/build/npf_slice/final.spef \
	  FLAT_SDC=$(CURDIR)/constraints/npf_func.sdc > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# clk arrival at the registers: the slice alone from its own pin, and flat across the hierarchy
CLOCK_DIR = build/clock
CLOCK_LOGS = $(foreach level,npf_slice npf flat,$(foreach corner,slow typical fast,$(CLOCK_DIR)/clock_$(level)_$(corner).log))
.PHONY: clock-arrival clock-arrival-bad
clock-arrival: $(CLOCK_LOGS)
	python3 scripts/clock_summary.py $^

define clock_level
$(CLOCK_DIR)/clock_$(1)_%.log: build/$(1)/final.odb build/$(1)/final.spef flow/clock_arrival.tcl $(FLOW_CONSTRAINTS_$(1))
	@mkdir -p $$(@D)
	$$(call flow_make,$(1)) run RUN_SCRIPT=$$(CURDIR)/flow/clock_arrival.tcl RUN_LOG_NAME_STEM=clock_$$* CORNERS=$$* \
	  CLOCK_LEVEL=$(1) CLOCK_CORNER=$$* CLOCK_ODB=$$(CURDIR)/build/$(1)/final.odb \
	  CLOCK_SPEF=$$(CURDIR)/build/$(1)/final.spef CLOCK_SDC=$$(CURDIR)/constraints/$(1)_func.sdc \
	  > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call clock_level,$(level))))

# $(call clock_flat,CORNER,SLICE NETLIST,LOG)
clock_flat = $(call flow_make,npf) run RUN_SCRIPT=$(CURDIR)/flow/clock_arrival.tcl RUN_LOG_NAME_STEM=clock_flat_$(1) \
  CORNERS=$(1) CLOCK_LEVEL=flat CLOCK_CORNER=$(1) CLOCK_TOP_NETLIST=$(CURDIR)/build/npf/final.v \
  CLOCK_TOP_SPEF=$(CURDIR)/build/npf/final.spef CLOCK_SLICE_NETLIST=$(CURDIR)/$(2) \
  CLOCK_SLICE_SPEF=$(CURDIR)/build/npf_slice/final.spef CLOCK_SDC=$(CURDIR)/constraints/npf_func.sdc > $(3) 2>&1

$(CLOCK_DIR)/clock_flat_%.log: $(FLAT_INPUTS) flow/clock_arrival.tcl constraints/npf_func.sdc
	@mkdir -p $(@D)
	$(call clock_flat,$*,build/npf_slice/final.v,$@.new) || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# bad input, which fails: the slice netlist with its first register clock pin cut off
clock-arrival-bad: $(FLAT_INPUTS)
	mkdir -p $(CLOCK_DIR)/bad
	sed -f tests/cases/netlist_clock_cut.sed build/npf_slice/final.v > $(CLOCK_DIR)/bad/npf_slice.v
	! cmp -s build/npf_slice/final.v $(CLOCK_DIR)/bad/npf_slice.v
	$(call clock_flat,slow,$(CLOCK_DIR)/bad/npf_slice.v,$(CLOCK_DIR)/bad/clock_flat_slow.log) \
	  || { tail -20 $(CLOCK_DIR)/bad/clock_flat_slow.log; exit 1; }
	python3 scripts/clock_summary.py $(CLOCK_DIR)/bad/clock_flat_slow.log
