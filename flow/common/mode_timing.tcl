# Timing of one mode at one corner on a placed database, run by ORFS's 'make run'
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stage $::env(TIMING_STAGE)

# Design
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# From the clock tree on, port budgets count from the built tree
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NICKNAME)_$mode.sdc
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Summary
puts "timing $::env(DESIGN_NICKNAME) $mode $corner $stage"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
check_setup -verbose

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1

# Worst paths between registers
puts "register to register"
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -endpoint_path_count 1 \
  -digits 1
