set corners {SS FF}
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/shift_mode.tcl
source flow/extraction.tcl
read_db $::env(RESULTS_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]

proc report_timing_line {label} {
  foreach corner $::corners {
    puts [format "TIMING %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# EXTRACTED TIMING
# Extracted as the sign-off extracts, with via resistance (flow/extraction.tcl).
set eco_spef $::env(RESULTS_DIR)/route_eco_in.spef
extract_as_signoff $eco_spef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \
  $::env(PLATFORM_DIR) $::env(REPORTS_DIR)/eco_extraction.log
read_spef $eco_spef
read_port_budgets "routed"
# The SDC's port loads count only once the parasitics are read after them.
read_spef $eco_spef
report_timing_line "routed"

# REPAIR
# Only new and resized cells may move: every other cell is locked around
# the legalization and placed again after it. On these parasitics the
# routed top of top-route-14 read within 0.4 ps of the sign-off's slack
# (setup -3.4 ps here against -3.0 ps, hold at FF -0.1 against +0.2).
set eco_setup_margin 5
set eco_hold_margin 5
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SEQUENTIAL CELLS SHORT OF SETUP
# Repair may not change scan flip-flops and clock gates (they are reached
# only through the scan swap and the clock-gate mapping). Where one of them
# ends a path short of the setup margin, mostly at the LSU inputs and at the
# response FIFOs' head clock gates, it takes the SLVT flavour of the same
# cell: the same footprint and pins, so its wires stay, and a clock gate's
# setup time falls by some 25 ps. Hold repair follows.
set eco_sequential_margin 10
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^((SDFH|ICG)\w*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
  set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < $eco_sequential_margin} {
    replace_cell [get_cells [$inst getName]] ${stem}SL
    dict set before [$inst getName] [list ${stem}SL [$inst getLocation]]
    incr swapped
  }
}
puts "ECO $swapped scan flip-flops and clock gates to SLVT"
report_timing_line "after the SLVT swap"
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options repair_timing_hold]
set_dont_use $hold_delay_cells
repair_shift_mode "routed"
keep_port_buffers BUFx4_ASAP7_75t_R
puts "PLACE [join_east_strip] new cells joined the east strip"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net that touches a new, resized or moved cell are taken out,
# so that the router redoes them from fresh guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "ECO $added cells added, [dict size $touched] nets touched, $removed wires removed"
global_route -end_incremental -allow_congestion

# DETAILED ROUTE AND FILL
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
set report [open $::env(REPORTS_DIR)/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "ROUTE ECO $violations router violations"
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage route_eco
