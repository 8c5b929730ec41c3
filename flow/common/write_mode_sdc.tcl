# Constraints of one mode on the final database, written out for the level above

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The port budgets count from a register picked by its clock arrival, so the
# wires are read before the constraints.
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1
set MODE $::env(MODE_NAME)
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(MODE_OUT)]
write_sdc -no_timestamp $::env(MODE_OUT)
