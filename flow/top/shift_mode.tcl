# SHIFT MODE
# The mission constraints hold scan_en at 0, so the scan-enable tree has
# neither slew nor timing under them, and repair passes it over. After
# every repair the tree's slew and load are repaired under the shift
# constraints, and the mission constraints come back. Hold is repaired in
# the mission mode only: the scan inputs are timed there too, and under the
# shift constraints' long period hold repair sees no setup to keep and pads
# paths that the mission mode needs fast (3,012 buffers at global route took
# setup at SS from -18 to -101 ps). The shift mode's hold is reported.
proc repair_shift_mode {label} {
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  puts "SHIFT $label: [count_slew_misses] slew misses before repair"
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  puts "SHIFT $label: [count_slew_misses] slew misses after repair, hold WNS\
    [join [lmap corner $::corners {format "$corner %.1f ps" [worst_slack -min -scene $corner]}] {, }]"
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Pins over their slew limit at any loaded corner
proc count_slew_misses {} {
  set count 0
  foreach corner $::corners {
    set file [file join $::env(REPORTS_DIR) slew_[pid].rpt]
    report_check_types -max_slew -violators -scene $corner > $file
    set report [open $file]
    incr count [regexp -all -line {\(VIOLATED\)} [read $report]]
    close $report
    file delete $file
  }
  return $count
}

# PORT BUFFERS
# Each port that switches keeps the one buffer that stands between it and
# the logic. The buffer and the port's net are kept out of repair, which
# otherwise takes some buffers out again for setup and hangs hold buffers
# straight on the port. A port that has lost its buffer gets a new one.
proc keep_port_buffers {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kept 0
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set buffer ""
    if {[llength $iterms] == 1} {
      set inst [[lindex $iterms 0] getInst]
      set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {[llength $lib_cell] && [get_property [lindex $lib_cell 0] is_buffer]} {
        set buffer [get_cells [$inst getName]]
      }
    }
    if {$buffer eq ""} {
      lassign [$bterm getFirstPinLocation] found x y
      set buffer [insert_buffer -net [$net getName] -buffer_cell $cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer -net_name port_buffer]
      lappend added [$bterm getName]
    }
    set_dont_touch $buffer
    set_dont_touch [get_nets [$net getName]]
    incr kept
  }
  puts "PORTS $kept port buffers kept, [llength $added] added[expr {[llength $added] ? ": [lrange $added 0 9]" : ""}]"
  return [llength $added]
}

# The net behind a port's kept buffer, or the port's own net where it has none
proc port_logic_net {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[$inst isDoNotTouch]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}
