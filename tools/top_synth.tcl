# Synthesis of d2d_top by gatesyn: the hub flat, d2d_link a black box
# usage: gatesyn tools/top_synth.tcl OUT_DIR [LINK_LIB]

lassign $argv out_dir link_lib
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count 4

# libraries at SS, RVT first so that flops and clock buffers are RVT
set libs {}
foreach vt {RVT LVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    lappend libs $nldm/asap7sc7p5t_[subst $group]
  }
}
read_liberty $libs

# The SRAM views are in ns and pF, so they are read after the cells.
read_liberty [list $nldm/fakeram7_256x34.lib $nldm/fakeregfile_64x64.lib]
if {$link_lib ne ""} {
  read_liberty $link_lib
}

# Plain flops only, so that every register has a scan twin (SDFH) for the
# swap in the layout flow. Clock gates come only from the RTL's wrapper.
# The full adder is barred too: its sum output has arcs from its own carry
# output, and the view writer drops paths through such an arc, so a port
# path through one gets a wrong arc in the top's timing view
# (runs/d2d_top_views.rst).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* FAx1*}

# Keep every register of the source, so that sign-off's RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top d2d_top -blackbox d2d_link [list \
  rtl/d2d_pkg.sv \
  {*}[lsort [glob rtl/common/*.sv]] \
  {*}[lsort [glob rtl/hub/*.sv]] \
  rtl/link/d2d_link.sv \
  rtl/d2d_top.sv]
link_design d2d_top
read_sdc -read_dir /opt/signoff constraints/d2d_top.sdc

synthesize -effort medium
report_results
write_netlist $out_dir/d2d_top.v
report_cell_usage
