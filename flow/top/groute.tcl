set corners {SS FF}
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/shift_mode.tcl
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# LAYERS
# Signals stay on M7 and below, so M8 and M9 carry supply only. M1 is left
# to the cells' own pins and rails. Clocks keep to M6 and M7: on M4 they
# took tracks from the band's crowded middle, and their skew grew from the
# tree's estimate.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_wire_rc -clock -layers $clock_wire_layers

# Overflow as the congestion report counts it, against the capacity that
# the layer adjustment leaves
proc overflow {label report} {
  set edges 0
  set tracks 0
  if {[file exists $report]} {
    set file [open $report]
    foreach {all over} [regexp -all -inline {congestion:(\d+)} [read $file]] {
      incr edges
      incr tracks $over
    }
    close $file
  }
  puts "OVERFLOW $label: $tracks tracks on $edges gcell edges"
}

proc report_timing_line {label} {
  foreach corner $::corners {
    puts [format "TIMING %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# GLOBAL ROUTE
# Overflow is reported, not refused, so that the congestion map is written
# where the band still overflows.
global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/groute_congestion_first.rpt
overflow "first route" $::env(REPORTS_DIR)/groute_congestion_first.rpt
estimate_parasitics -global_routing
read_port_budgets "first route"
estimate_parasitics -global_routing
report_timing_line "first route"

# REPAIR ON ROUTED ESTIMATES
# Slew and load are repaired again after setup repair, whose buffers can
# drive long wires close to their limits, and setup once more after that:
# the slew buffers are the smallest that meet the limit, and in
# top-route-14 four of them (BUFx2 and BUFx3, LVT and RVT) on the 500 um
# fill-valid net into u_bank1 left it at -200 ps until the ECO.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
set_dont_use $hold_delay_cells
repair_shift_mode "global route"
puts "PLACE [join_east_strip] new cells joined the east strip"
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/groute_congestion.rpt
overflow "after repair" $::env(REPORTS_DIR)/groute_congestion.rpt
write_global_route_segments $::env(RESULTS_DIR)/groute.segments
write_guides $::env(RESULTS_DIR)/groute.guide

# TIMING
estimate_parasitics -global_routing
set groups [read_clock_groups $::env(RESULTS_DIR)/clock_groups.txt]
report_clock_groups $groups $corners
report_bank_balance $groups $corners
report_timing_line "after repair"
report_checks -path_delay max -scenes SS -group_path_count 10 > $::env(REPORTS_DIR)/groute_setup.rpt
report_checks -path_delay min -scenes SS -group_path_count 5 > $::env(REPORTS_DIR)/groute_hold_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $::env(REPORTS_DIR)/groute_hold_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/groute_electrical.rpt

save_stage groute
