# Liberty view of the final database, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Functional mode, without the driving cells, which would otherwise be
# counted into every arc. Budgets count from the built tree.
set ::clock_tree_built 1
set MODE func
set DRIVERS 0
source $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(VIEW_LIB)].spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(VIEW_LIB)]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name [file rootname [file tail $::env(VIEW_LIB)]] \
  -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

# Mean clock arrival at the registers, for the level above to balance its
# tree against: the view's clock tree paths give only the earliest and the
# latest register.
set arrival [open [file rootname $::env(VIEW_LIB)].clock w]
puts $arrival [format %.2f [mean_clock_arrival clk]]
close $arrival
