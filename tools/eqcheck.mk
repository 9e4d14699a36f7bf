# equivalence of each level's last netlist with the RTL

EQCHECK ?= eqcheck
EQCHECK_LEVELS := npf_slice npf

.PHONY: $(EQCHECK_LEVELS:%=equivalence-%) equivalence-bad

# the last netlist of the layout flow, placed.v for a check of the placed level
EQCHECK_NETLIST_npf_slice ?= build/npf_slice/final.v
EQCHECK_NETLIST_npf ?= build/npf/final.v

equivalence-npf_slice: $(EQCHECK_NETLIST_npf_slice)
equivalence-npf: $(EQCHECK_NETLIST_npf)

# netlists of the router's databases
ROUTER_WRITE_VERILOG = ODB_FILE=$(1) VERILOG_FILE=$(2) $(ROUTER) -no_init -exit $(FLOW_HOME)/scripts/write_verilog.tcl

build/%.v: build/%.odb
	$(call ROUTER_WRITE_VERILOG,$<,$@) > $(basename $@)_verilog.log 2>&1 || { tail $(basename $@)_verilog.log; exit 1; }

# slow corner, every Vt of synthesis, macros last
EQCHECK_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBERTY = $(foreach vt,$(SYNTH_VT), \
    $(foreach group,AO OA SIMPLE,$(EQCHECK_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(EQCHECK_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQCHECK_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQCHECK_LIBRARY_DIR)/fakeregfile_128x64.lib $(EQCHECK_LIBRARY_DIR)/fakeram7_64x256.lib

EQCHECK_BLACKBOX_npf = --blackbox npf_slice

# The chains end on scan_out after placement, while the RTL ties it to 0, so the port is
# left out of the reference and turned into a wire in a copy of the netlist.
EQCHECK_DROP_SCAN_OUT = perl -0pe \
  's{^(module\s+\w+\s*\()(.*?)\);}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}mse; \
   s{^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out;}{$$1wire$$2 scan_out;}m'

# $(call eqcheck_run,LEVEL,NETLIST,FOLDER)
# The checker refuses paths through links and inputs beside its job, so it runs in the
# resolved folder and reads from in/ below it.
define eqcheck_run
rm -rf $(3)
mkdir -p $(3)/in $(3)/synthesis

# synthesis as the flow runs it, for the inner stages that guide the search
$(GATESYN) -e 'rename synthesize synthesize_as_flow' \
  'proc synthesize {args} {synthesize_as_flow -stages $(3)/in/stages {*}$$args}' \
  'set argv {$(1) $(3)/synthesis/synth.v $(SYNTH_VT) -- $(SYNTH_SOURCES_$(1))}' 'source tools/synth.tcl' \
  > $(3)/synthesis/synth.log 2>&1 || { tail -20 $(3)/synthesis/synth.log; exit 1; }

# reference from the RTL as it is now
$(GATESYN) ref --top $(1) $(EQCHECK_BLACKBOX_$(1)) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --remove-port scan_out \
  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(SYNTH_SOURCES_$(1)) > $(3)/ref.log 2>&1 \
  || { tail $(3)/ref.log; exit 1; }
@grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(3)/in/ref.findings || true

$(EQCHECK_DROP_SCAN_OUT) $(2) > $(3)/in/net.v
{ cat tools/eqcheck/$(1).yaml; echo 'liberty_files:'; printf "  - '%s'\n" $(EQCHECK_LIBERTY); } > $(3)/job.yaml

# only exit 0 passes; 2, no answer, fails too
cd $$(realpath $(3)) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep Verdict eqcheck.out || tail eqcheck.out; exit $$status; }
endef

$(EQCHECK_LEVELS:%=equivalence-%): equivalence-%:
	$(call eqcheck_run,$*,$(EQCHECK_NETLIST_$*),build/$*/eq)

# bad input, which fails: the top's netlist with its first AND2 turned into an OR2
equivalence-bad: $(EQCHECK_NETLIST_npf)
	mkdir -p build/equivalence-bad
	sed -f tests/cases/netlist_and_to_or.sed $< > build/equivalence-bad/npf.v
	! diff $< build/equivalence-bad/npf.v
	$(call eqcheck_run,npf,build/equivalence-bad/npf.v,build/equivalence-bad/eq)
