# synthesis of each level, rebuilt only when the content of its inputs changes

GATESYN ?= gatesyn
SYNTH_LEVELS := npf_slice npf
SYNTH_VT := RVT LVT SLVT

SYNTH_SOURCES_npf_slice = $(wildcard rtl/common/*.sv rtl/slice/*.sv)
SYNTH_SOURCES_npf = $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
SYNTH_CONSTRAINTS_npf_slice = constraints/margins.sdc $(wildcard constraints/npf_slice_*.sdc)
SYNTH_CONSTRAINTS_npf = constraints/margins.sdc $(filter-out constraints/npf_slice_%,$(wildcard constraints/npf_*.sdc))

.PHONY: synth $(SYNTH_LEVELS:%=synth-%) FORCE
synth: $(SYNTH_LEVELS:%=build/%/synth.v)
$(SYNTH_LEVELS:%=synth-%): synth-%: build/%/synth.v

# The digest file changes only when a source, constraint, script, option or the tool's
# version does, so a checkout or touch alone triggers no run.
$(SYNTH_LEVELS:%=build/%/synth.digest): build/%/synth.digest: FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; echo $(SYNTH_VT); \
	  sha256sum tools/synth.tcl /opt/signoff/sdc.tcl $(sort $(SYNTH_SOURCES_$*) $(SYNTH_CONSTRAINTS_$*)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_LEVELS:%=build/%/synth.v): build/%/synth.v: build/%/synth.digest
	$(GATESYN) tools/synth.tcl $* $@ $(SYNTH_VT) -- $(SYNTH_SOURCES_$*) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep FLOW-040 $(@D)/synth.log

# layout
# The open tools and sign-off cannot read the router's database, so every layout they get
# is written out as DEF: $(call ROUTER_WRITE_DEF,ODB,DEF).
ROUTER ?= laypnr
ROUTER_WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(ROUTER) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
