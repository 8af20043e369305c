# One corner a session, as for the bank, since a view written with several corners loaded takes the
# slow corner's clock to output.
set corners $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
set work $::env(VIEW_DIR)
file mkdir $work

# DESIGN
read_db $::env(RESULTS_DIR)/route_eco.odb
read_spef $::env(FINAL_DIR)/l1d.spef

# CONSTRAINTS WITHOUT PORT DRIVERS OR SCAN MODE
# The core that takes the cache drives the ports with its own cells, so the driving cell of the SDC
# stays out of the view's arcs. The case analysis on scan_en stays out too, since the model writer
# drops every check on a pin that it holds. The chip's own case analysis then chooses the mode.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set copy_file $work/l1d_views_$corners.sdc
set copy [open $copy_file w]
foreach line [split $text \n] {
  if {[string match *set_driving_cell* $line] || [regexp {set_case_analysis.*scan_en} $line]} {
    continue
  }
  puts $copy $line
}
close $copy
set ::clock_tree_built 1
read_sdc $copy_file
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name l1d_$corners -cell_name l1d $work/l1d_$corners.lib
set_case_analysis 0 [get_ports scan_en]
puts "VIEW $corners written, setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"

# Checks on scan_en
set view [open $work/l1d_$corners.lib]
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
