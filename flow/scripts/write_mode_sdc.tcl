# Runs in the ORFS environment (make run) with SIGNOFF_MODE set, and writes
# that mode's constraints of the routed level as plain SDC for the hand-off.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(SDC_FILE)

# The port budgets are written against the register clock pin that the SDC
# chose, so the file needs neither the sign-off helpers nor a clock tree
# measurement when it is read.
write_sdc -no_timestamp $::env(MODE_SDC)
