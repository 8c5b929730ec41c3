# The view writer against the timer on one full adder
# usage: laypnr -exit tools/view_case/adder.tcl, from the project's root

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $nldm/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog tools/view_case/adder.v
link_design adder
read_sdc tools/view_case/adder.sdc

# setup of c as the timer takes it, against its arc in a view
set path [lindex [find_timing_paths -from [get_ports c] -to [get_pins flop/D] -path_delay max] 0]
set points {}
foreach point [get_property $path points] {
  lappend points "[get_full_name [get_property $point pin]] [format %.1f [get_property $point arrival]]"
}
puts "timer: c to flop/D through [join $points {, }]"
puts "timer: setup of c [format %.1f [expr {909 - [get_property $path slack]}]] ps"

set view [file join [pwd] build view_case adder.lib]
file mkdir [file dirname $view]
write_timing_model -library_name adder -cell_name adder $view
