set corners {SS FF}
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/shift_mode.tcl
source flow/extraction.tcl
read_db $::env(RESULTS_DIR)/route_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set final $::env(FINAL_DIR)
file mkdir $final

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FINAL VIEWS OF THE LAYOUT
# Written ahead of the extraction, which drops the router's patches.
write_def $final/l1d.def
write_verilog -remove_cells $physical_cells $final/l1d.v

# EXTRACTION
# As the sign-off extracts, with via resistance (flow/extraction.tcl).
extract_as_signoff $final/l1d.spef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
  $::env(PLATFORM_DIR) $::env(REPORTS_DIR)/final_extraction.log
read_spef $final/l1d.spef
read_port_budgets "final"
read_spef $final/l1d.spef

# REPORTS
set groups [read_clock_groups $::env(RESULTS_DIR)/clock_groups.txt]
report_clock_groups $groups $corners
report_bank_balance $groups $corners
foreach corner $corners {
  puts [format "TIMING routed %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -scenes SS -group_path_count 10 > $::env(REPORTS_DIR)/final_setup.rpt
report_checks -path_delay min -scenes SS -group_path_count 5 > $::env(REPORTS_DIR)/final_hold_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $::env(REPORTS_DIR)/final_hold_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical.rpt

# SHIFT MODE
# The scan-enable tree switches only here.
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
puts "SHIFT routed: [count_slew_misses] slew misses, hold WNS\
  [join [lmap corner $corners {format "$corner %.1f ps" [worst_slack -min -scene $corner]}] {, }]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/final_electrical_shift.rpt
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_design_area
