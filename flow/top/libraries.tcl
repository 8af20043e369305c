# TOOL OPTIONS
# Options that only the place-and-route tool in use takes come from the tool layer, by command.
set tool_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
proc tool_options {command} {
  if {[dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

set_thread_count $::env(FLOW_THREADS)

# TIMING VIEWS
# A stage times the slow corner alone, with the banks as black boxes, unless
# it names its corners first. It then times each corner with the cells' views
# of that corner and the bank's balancing view, which is the bank's timing
# view with its mean register clock arrival as the clock tree path.
if {![info exists corners]} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  if {[info exists ::env(ADDITIONAL_LIBS)]} {
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty $lib
    }
  }
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIB_FILES) {
      read_liberty -corner $corner [string map [list _SS_ _${corner}_] $lib]
    }
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(BANK_VIEWS)/l1d_bank_${corner}_balance.lib
  }
}

# BANK INSERTION DELAY
# The balancing view's clock tree path at zero slew: the bank's mean register clock arrival.
set bank_clock_insertion {}
foreach corner {SS FF} {
  set view [open $::env(BANK_VIEWS)/l1d_bank_${corner}_balance.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
    error "no clock tree path in the bank's balancing view for $corner"
  }
  dict set bank_clock_insertion $corner $insertion
}

# PORT BUDGETS ON WIRES
# The port delays count from the register clock pin nearest the clock's mean
# arrival, which the SDC picks when it is read, and keeps. Read before the
# session has wire parasitics, it picks on pin loads alone: the ECO of
# top-route-12 took a register 8.7 ps after the mean at SS on its extracted
# wires, and so read the LSU and L2 inputs late at SS and repaired hold
# short of sign-off, which picks on the extracted layout. A stage therefore
# reads the SDC again once its wires are estimated or extracted, and reports
# how far the register it took lies from each corner's mean.
proc read_port_budgets {label} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set words [at_mean_arrival clk]
  set pin [lindex $words end]
  set offsets {}
  foreach corner $::corners {
    set mean [mean_clock_arrival clk $corner]
    set text [report_arrival_text $corner $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clock arrival at [get_full_name $pin] at $corner"
    }
    lappend offsets [format "%s %+.1f ps (mean %.1f ps)" $corner [expr {($early + $late) / 2 - $mean}] $mean]
  }
  puts "REFERENCE $label: [get_full_name $pin], off the mean clock arrival by [join $offsets {, }]"
}
proc report_arrival_text {corner pin} {
  set file [file join $::env(REPORTS_DIR) arrival_[pid].rpt]
  report_arrival -scene $corner -digits 3 $pin > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  return $text
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

# CELLS
# SDFH is reached only by the scan swap, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# New cells that stand in the east strip join its fence before they are
# legalized. Left out, the fence pushes them to the band's east end, which
# then overflows.
proc join_east_strip {} {
  set block [ord::get_db_block]
  set group [$block findGroup east_strip]
  if {$group eq "NULL"} {
    return 0
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set count 0
  foreach inst [$block getInsts] {
    # An instance in no group returns a null pointer, not NULL.
    set member [$inst getGroup]
    if {$member ne "NULL" && ![string match _0000000000000000_p_* $member]} continue
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr count
    }
  }
  return $count
}
