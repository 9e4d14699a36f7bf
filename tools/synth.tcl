# gatesyn tools/synth.tcl LEVEL NETLIST VT.. -- SOURCES..
# Run from the repository root. LEVEL is npf_slice or npf.
set split [lsearch -exact $argv --]
lassign $argv level netlist
set vts [lrange $argv 2 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]
set reports [file dirname $netlist]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# slow corner, every Vt given, macros last
set libs {}
foreach vt $vts {
  foreach group {AO OA SIMPLE} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x256.lef

# cells barred
# Scan swaps every flip-flop for an SDFH or SDFL twin after the floorplan, so flip-flops
# without one stay out, as do latches and the layout flow's own bars. DFFASRHQNx1 has no
# twin either but stays, as the only flip-flop with a clear; such registers cannot be scanned.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "npf"} {
  read_rtl -top npf -blackbox npf_slice $sources
} else {
  read_rtl -top $level $sources
}
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Port budgets count from the mean clock arrival at the registers, so ports are timed from
# the register clock edge here, with no estimated tree in front of them.
set_clock_latency 0 [all_clocks]

synthesize
write_netlist $netlist
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
