# One corner a session: with several loaded, every view would take the slow corner's clock to output.
set corners $::env(VIEW_CORNER)
source [file dirname [info script]]/setup.tcl
file mkdir $build/views

# DESIGN
read_db $build/6_final.odb
read_spef $build/final/l1d_bank.spef

# CONSTRAINTS WITHOUT PORT DRIVERS OR SCAN MODE
# A driving cell on the clock port would be counted into every arc of the view, and the top adds
# its own drivers, so the view is written from a run-time copy of the SDC without them.
# The model writer drops every check on a pin that case analysis holds, so the copy also leaves
# scan_en free. Its arcs then stand in the view, and the top's own case analysis turns them off
# in the mission mode and keeps them in the shift mode.
set source [open $::env(BANK_SDC)]
set text [read $source]
close $source
set copy [open $build/views/l1d_bank_views.sdc w]
foreach line [split $text \n] {
  if {[string match *set_driving_cell* $line] || [regexp {set_case_analysis.*scan_en} $line]} {
    continue
  }
  puts $copy $line
}
close $copy
set ::clock_tree_built 1
read_constraints $build/views/l1d_bank_views.sdc
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name l1d_bank_$corners -cell_name l1d_bank $build/views/l1d_bank_$corners.lib
set_case_analysis 0 [get_ports scan_en]
puts "VIEW $corners written, setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

# Checks on scan_en
set view [open $build/views/l1d_bank_$corners.lib]
set text [read $view]
close $view
set start [string first {pin("scan_en")} $text]
set end end
foreach next [list [string first "\n    pin(" $text $start+1] [string first "\n    bus(" $text $start+1]] {
  if {$next > 0 && ($end eq "end" || $next < $end)} {
    set end $next
  }
}
set scan_enable [string range $text $start $end]
if {$start < 0 || ![string match *setup_rising* $scan_enable] || ![string match *hold_rising* $scan_enable]} {
  error "no setup and hold arcs on scan_en in the view"
}

# BALANCING VIEW
# The tree builder takes a block's insertion delay from max_clock_tree_path at zero input slew, as the
# mean of rise and fall: the latest register, with the late derate, about 20 ps past the mean register
# arrival that the port budgets count from. The top's tree balances by a copy of the view whose clock
# tree paths hold that mean arrival, rising edge, without derates, at each input slew of the table.
unset_timing_derate
set clock_pins [all_registers -clock_pins]
if {![regexp {lu_table_template\(template_2\)\s*\{\s*variable_1\s*:\s*input_net_transition;\s*index_1\("([^"]*)"\)} \
  $text -> slews]} {
  error "no input slew index for the clock tree paths in the view"
}
set means {}
foreach slew [split $slews ,] {
  set_input_transition $slew [get_ports clk]
  set arrivals {}
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] < [llength $clock_pins] / 2} {
    error "clock arrival at [llength $arrivals] of [llength $clock_pins] register clock pins"
  }
  lappend means [format %.2f [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]
}
set balance {}
set replace 0
set replaced 0
foreach line [split $text \n] {
  if {[regexp {timing_type\s*:\s*(max|min)_clock_tree_path} $line]} {
    set replace 2
  } elseif {$replace > 0 && [regexp {^(\s*)values\(} $line -> indent]} {
    set line "${indent}values(\"[join $means ,]\");"
    incr replace -1
    incr replaced
  }
  lappend balance $line
}
if {$replaced != 4} {
  error "$replaced clock tree path tables replaced, 4 expected"
}
set copy [open $build/views/l1d_bank_${corners}_balance.lib w]
puts -nonewline $copy [join $balance \n]
close $copy
puts "VIEW $corners balancing: mean register clock arrival [lindex $means 0] ps at zero slew, [lindex $means end] ps at\
  [lindex [split $slews ,] end] ps, over [llength $clock_pins] register clock pins"
