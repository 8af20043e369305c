set corners {SS FF}
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/shift_mode.tcl
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M6 and M7 alone, and the estimates take those
# layers' resistance, not the platform's default.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# SINK GROUPS
# Found once, on the placed netlist, and kept beside the database. Repair
# adds gates next to the ports, which would move registers between groups
# if a later stage looked again.
set groups [clock_groups]
write_clock_groups $groups $::env(RESULTS_DIR)/clock_groups.txt
foreach group {west east band banks} {
  puts "CLOCK group $group: [llength [dict get $groups $group]] sinks"
}

# TREE
# One tree from clk for every register, clock gate and bank. The tree
# builder balances the branches behind the clock gates against the rest, and
# takes each bank clock pin early by the bank's own insertion delay, which
# it reads from the bank's timing view (max_clock_tree_path).
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[tool_options clock_tree_synthesis]
join_east_strip
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups $groups $corners
report_bank_balance $groups $corners

# CONSTRAINTS WITH THE TREE
# Port delays now count from the mean arrival of the tree.
read_port_budgets "after the tree"
estimate_parasitics -placement
foreach corner $corners {
  puts [format "TIMING %s after the tree: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# SCAN HOPS
# Hops between clock groups, and hold at the scan inputs before repair.
set group_of {}
dict for {group insts} $groups {
  foreach inst $insts {
    dict set group_of [$inst getName] $group
  }
}
set hops 0
set crossing {}
set misses 0
set worst_hop 0.0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  set from [[$driver getInst] getName]
  set to [$inst getName]
  incr hops
  if {[dict exists $group_of $from] && [dict exists $group_of $to]} {
    set pair [dict get $group_of $from]-[dict get $group_of $to]
    if {[dict get $group_of $from] ne [dict get $group_of $to]} {
      dict incr crossing $pair
    }
  }
  set slack [get_property [get_pins $to/SI] slack_min]
  if {$slack < 0} {
    incr misses
  }
  set worst_hop [expr {min($worst_hop, $slack)}]
}
puts [format "SCAN %d hops, between groups: %s; %d miss hold before repair, worst %.1f ps" \
  $hops [expr {[dict size $crossing] ? $crossing : "none"}] $misses $worst_hop]

# TIMING REPAIR
# The bank outputs were not timed at placement, so their long nets get
# their buffers here, ahead of setup repair. Hold repair may also use the
# delay cells, as in the bank.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
join_east_strip
repair_timing -setup -setup_margin $setup_margin
join_east_strip
unset_dont_use $hold_delay_cells

# HOLD AT THE INPUTS
# An input may change right at the mean clock arrival, while its registers
# come up to a tenth of the latency later under the derates. A chain of
# delay cells at the pin serves all of the input's registers, where hold
# repair would pad each register. Inputs short of setup slack are left to
# hold repair. The chain goes behind the port's kept buffer.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set delayed 0
for {set round 0} {$round < $input_hold_rounds} {incr round} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} continue
    set net [port_logic_net $bterm]
    set port [get_ports [$bterm getName]]
    if {[get_property $port slack_min] >= $hold_margin || [get_property $port slack_max] < $input_hold_setup_reserve} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    insert_buffer -load_pins $loads -buffer_cell $input_hold_cell -location [list $x [expr {double($y) / $dbu}]] \
      -buffer_name input_hold -net_name input_hold
    incr count
  }
  incr delayed $count
  if {!$count} break
  estimate_parasitics -placement
}
puts "HOLD $delayed delay cells at inputs in $round rounds"
join_east_strip

repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
set_dont_use $hold_delay_cells
repair_shift_mode "after the tree"
puts "PLACE [join_east_strip] new cells joined the east strip"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_groups $groups $corners
report_bank_balance $groups $corners
foreach corner $corners {
  puts [format "TIMING %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/cts_setup.rpt
report_checks -path_delay min -scenes SS -group_path_count 5 > $::env(REPORTS_DIR)/cts_hold_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 > $::env(REPORTS_DIR)/cts_hold_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/cts_electrical.rpt

save_stage cts
