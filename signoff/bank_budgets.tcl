# SESSION
set stage $::env(BUDGET_STAGE)
set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
file mkdir $out
set summary [open $out/$stage.$corner.txt w]
set failures {}
set started [clock seconds]

# PORT GROUPS
# As in the bank's constraints. Every bank port but the clock falls in exactly one group.
set groups {
  req_p0_data     input  {req_p0_wdata* req_p0_wmask*}
  req_p0_address  input  {req_p0_asid* req_p0_line*}
  req_p0_store    input  {req_p0_store}
  req_p0_control  input  {req_p0_half req_p0_id*}
  req_p1          input  {req_p1_*}
  req_valid       input  {req_valid}
  req_port        input  {req_port}
  req_replay      input  {req_replay}
  req_ready       output {req_ready req_replay_want*}
  rsp_data        output {rsp_data*}
  rsp_store       output {rsp_store}
  rsp_control     output {rsp_valid rsp_id*}
  fill_data       input  {fill_data*}
  fill_address    input  {fill_entry* fill_pa* fill_global}
  fill_valid      input  {fill_valid}
  fill_kind       input  {fill_kind*}
  fill_ready      output {fill_ready fill_walk_done}
  mreq_data       output {mreq_wdata* mreq_wmask*}
  mreq_control    output {mreq_valid mreq_store mreq_entry* mreq_asid* mreq_addr* mreq_drained}
  mreq_ready      input  {mreq_ready}
  rst_n           input  {rst_n}
  scan_en         input  {scan_en}
  scan_in         input  {scan_in*}
  scan_out        output {scan_out*}
}

proc note {line} {
  puts $::summary $line
  puts "BUDGET $::stage $::corner $line"
  flush stdout
}

proc fail {reason} {
  lappend ::failures $reason
  note "FAIL $reason"
}

proc finish {} {
  if {[llength $::failures]} {
    note "verdict FAIL, [llength $::failures] failures"
  } else {
    note "verdict PASS"
  }
  note "run time [expr {[clock seconds] - $::started}] s"
  close $::summary
  exit [expr {[llength $::failures] > 0}]
}

proc step {name} {
  puts "step $name at [expr {[clock seconds] - $::started}] s"
  flush stdout
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# A time property, or empty where no constrained path reaches the pin
proc timing {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Latest or earliest arrival over both transitions
proc arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [timing $pin arrival_${side}_$edge]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::$side {*}$values
}

# Setup: the earliest required time over both transitions. Hold: the latest time the data may change.
proc required {pin side} {
  set values {}
  foreach edge {rise fall} {
    set time [timing $pin arrival_${side}_$edge]
    set slack [timing $pin slack_${side}_$edge]
    if {$time eq "" || $slack eq ""} {
      continue
    }
    if {$side eq "max"} {
      lappend values [expr {$time + $slack}]
    } else {
      lappend values [expr {$time - $slack}]
    }
  }
  if {![llength $values]} {
    return ""
  }
  if {$side eq "max"} {
    return [tcl::mathfunc::min {*}$values]
  }
  tcl::mathfunc::max {*}$values
}

# Mean clock arrival at the rising-edge flip-flops under a prefix: {count midway early late}.
# Clock gates and the SRAMs are left out, as the budgets' own reference does.
proc mean_arrival {prefix {exclude ""}} {
  set times {}
  set earlies {}
  set lates {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {$prefix ne "" && ![string match $prefix/* $name]} {
      continue
    }
    if {$exclude ne "" && [string match $exclude $name]} {
      continue
    }
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set early [timing $pin arrival_min_rise]
    set late [timing $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend times [expr {($early + $late) / 2.0}]
    lappend earlies $early
    lappend lates $late
  }
  if {![llength $times]} {
    error "no clocked flip-flops under '$prefix'"
  }
  list [llength $times] [mean $times] [mean $earlies] [mean $lates]
}

# Each time is taken against the mean clock edge that the check uses inside the bank: the early
# edge where the bank captures for setup or launches for hold, the late one otherwise. The spread
# of the top's clock tree then drops out, and the flat run's pessimism credit on the shared tree
# is never carried into an input's budget, which the standalone check can't give back. In the flat
# run the mean sits at the top's mean arrival.
proc reference {means direction side} {
  lassign $means count midway early late
  if {($direction eq "input") == ($side eq "max")} {
    return $early
  }
  return $late
}

# The pins that stand for a port inside the bank. A port's own buffer is passed, so that the slew
# that the top delivers is counted in the flat run; other cells are cut at their pin.
proc cut_pins {port direction} {
  set net [get_nets -quiet $port]
  if {![llength $net]} {
    error "port $port has no net"
  }
  set cuts {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set wanted [expr {$direction eq "input" ? "input" : "output"}]
    if {[get_property $pin direction] ne $wanted} {
      continue
    }
    set cell [$pin instance]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend cuts [get_full_name [expr {$direction eq "input" ? $outputs : $inputs}]]
    } else {
      lappend cuts [get_full_name $pin]
    }
  }
  if {![llength $cuts]} {
    error "port $port reaches no cell"
  }
  return $cuts
}

proc read_libraries {} {
  sta::suppress_msg 1212
  foreach lib $::env(BUDGET_LIBS) {
    read_liberty [string map [list _SS_ _${::corner}_] $lib]
  }
}

# The timer keeps no readable record of an output delay, so the values are noted as they are set.
set output_delays [dict create]
rename ::sta::set_output_delay_cmd ::sta::budget_set_output_delay
proc ::sta::set_output_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
  set name [sta::get_full_name $pin]
  foreach one [expr {$side eq "min_max" ? {max min} : [list $side]}] {
    dict set ::output_delays $name $one [expr {$delay * 1e12}]
  }
  ::sta::budget_set_output_delay $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
}

proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc format_time {value} {
  if {$value eq ""} {
    return -
  }
  format %.1f $value
}

if {[catch {

foreach name [split $::env(BUDGET_FILES)] {
  if {![file readable $name]} {
    fail "missing file $name"
  }
}
if {[llength $failures]} {
  finish
}

if {$stage eq "alone"} {

  # BANK ALONE
  # The bank under its own constraints gives, for each port, the delay from the budget to its cut
  # pins: the reference register's early or late offset from the mean, the driving cell, the wire,
  # and the port's buffer. Subtracted from the flat arrival, it leaves the budget that puts the same
  # arrival on the same pin.
  read_libraries
  step netlist
  read_verilog $::env(BUDGET_BANK_NETLIST)
  if {[catch {link_design l1d_bank} message] || ![sta::network_is_linked]} {
    fail "the bank netlist does not link: $message"
    finish
  }
  step parasitics
  read_spef $::env(BUDGET_BANK_SPEF)
  read_constraints $::env(BUDGET_BANK_SDC)

  set chosen [array get ::clock_arrival::chosen]
  if {[llength $chosen] != 2} {
    fail "the bank constraints chose no reference register"
    finish
  }
  set reference [lindex $chosen 1]
  set means [mean_arrival ""]
  lassign $means count mean early late
  set own_mean [mean_clock_arrival clk]
  note [format "flip-flops %d, mean clock arrival %.1f ps (constraints' own %.1f ps), early %.1f ps, late %.1f ps" \
    $count $mean $own_mean $early $late]
  note [format "reference %s, early %.1f ps, late %.1f ps" [get_full_name $reference] \
    [timing $reference arrival_min_rise] [timing $reference arrival_max_rise]]
  if {abs($mean - $own_mean) > 0.5} {
    fail [format "mean clock arrival %.1f ps differs from the constraints' %.1f ps" $mean $own_mean]
  }

  # Every port but the clock in exactly one group, and no group empty
  set owner [dict create]
  foreach {group direction patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      fail "group $group matches no bank port"
      continue
    }
    foreach port $ports {
      set name [get_full_name $port]
      if {[get_property $port direction] ne $direction} {
        fail "port $name of group $group is not an $direction"
      }
      if {[dict exists $owner $name]} {
        fail "port $name is in groups [dict get $owner $name] and $group"
      }
      dict set owner $name $group
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ne "clk" && ![dict exists $owner $name]} {
      fail "port $name is in no group"
    }
  }
  if {[llength $failures]} {
    finish
  }

  step ports
  set table [open $out/alone.$corner.tsv w]
  puts $table "# group direction port cut budget_max budget_min offset_max offset_min slack_max slack_min"
  foreach {group direction patterns} $groups {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      set slack_max [timing $pin slack_max]
      set slack_min [timing $pin slack_min]

      # The budget in force, from the port's own timing
      set budget [dict create max "" min ""]
      foreach side {max min} {
        if {$direction eq "input"} {
          set at [timing $pin arrival_${side}_rise]
          set base [timing $reference arrival_${side}_rise]
          if {$at ne "" && $base ne ""} {
            dict set budget $side [expr {$at - $base}]
          }
        } else {
          if {![dict exists $output_delays $name $side]} {
            fail "output $name has no $side output delay"
            continue
          }
          dict set budget $side [dict get $output_delays $name $side]
        }
      }

      foreach cut [cut_pins $name $direction] {
        set offset [dict create max "" min ""]
        foreach side {max min} {
          set used [dict get $budget $side]
          if {$used eq ""} {
            continue
          }
          if {$direction eq "input"} {
            set time [arrival [get_pins $cut] $side]
            if {$time ne ""} {
              dict set offset $side [expr {$time - [reference $means $direction $side] - $used}]
            }
          } else {
            set time [required [get_pins $cut] $side]
            if {$time ne ""} {
              dict set offset $side [expr {$time - [reference $means $direction $side] + $used}]
            }
          }
        }
        # A side that no path constrains keeps no slack either (scan_en under case analysis).
        set slack [dict create]
        foreach side {max min} {
          dict set slack $side [expr {[dict get $offset $side] eq "" ? "" : [set slack_$side]}]
        }
        puts $table [join [list $group $direction $name $cut \
          [format_time [dict get $budget max]] [format_time [dict get $budget min]] \
          [format_time [dict get $offset max]] [format_time [dict get $offset min]] \
          [format_time [dict get $slack max]] [format_time [dict get $slack min]]] "\t"]
      }
    }
  }
  close $table
  note "ports [dict size $owner]"

} elseif {$stage eq "flat"} {

  # FLAT
  # The same cut pins in each position of the flat run, against the top's mean arrival.
  set alone_table $::env(BUDGET_ALONE_TABLE)
  set bank_spefs $::env(BUDGET_BANK_SPEFS)
  set limit $::env(BUDGET_UNANNOTATED_LIMIT)

  set rows {}
  set source [open $alone_table]
  while {[gets $source line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 10} {
      fail "unreadable line in [file tail $alone_table]: $line"
      continue
    }
    lappend rows $fields
  }
  close $source
  if {![llength $rows]} {
    fail "no ports in [file tail $alone_table]"
  }
  if {[llength $failures]} {
    finish
  }

  read_libraries
  step netlists
  read_verilog $::env(BUDGET_BANK_NETLIST)
  read_verilog $::env(BUDGET_TOP_NETLIST)
  if {[catch {link_design l1d} message] || ![sta::network_is_linked]} {
    fail "the netlist does not link: $message"
    finish
  }
  set banks [lsort -dictionary [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
  note "positions [llength $banks]: [join $banks { }]"
  if {[llength $banks] != 8} {
    fail "[llength $banks] bank instances instead of 8"
  }
  foreach bank $banks {
    if {![dict exists $bank_spefs $bank]} {
      fail "position $bank has no parasitics"
    }
  }
  dict for {bank file} $bank_spefs {
    if {$bank ni $banks} {
      fail "parasitics for $bank, which the top does not hold"
    }
  }
  if {[llength $failures]} {
    finish
  }

  # Every group must match pins at every position.
  foreach bank $banks {
    foreach {group direction patterns} $groups {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $bank/$pattern]
      }
      if {![llength $pins]} {
        fail "group $group matches no pin of $bank"
      }
    }
  }
  if {[llength $failures]} {
    finish
  }

  step parasitics
  set text [captured read_spef $::env(BUDGET_TOP_SPEF)]
  note "parasitics top: [regexp -all -line {^Warning} $text] names not found"
  dict for {bank file} $bank_spefs {
    set text [captured read_spef -path $bank $file]
    set unknown [regexp -all -line {^Warning} $text]
    note "parasitics $bank: $unknown names not found"
    if {$unknown > $limit} {
      fail "$unknown names of [file tail $file] not found in $bank (limit $limit)"
    }
  }
  read_constraints $::env(BUDGET_TOP_SDC)

  # Drivers without parasitics, counted by position
  step annotation
  set annotation [captured report_parasitic_annotation -report_unannotated]
  set missing [dict create]
  foreach bank $banks {
    dict set missing $bank 0
  }
  foreach line [split $annotation \n] {
    if {[regexp {^ +(u_bank[0-9]+)/} $line -> bank] && [dict exists $missing $bank]} {
      dict incr missing $bank
    }
  }
  dict for {bank count} $missing {
    if {$count > $limit} {
      fail "$count pins without parasitics in $bank (limit $limit)"
    }
  }
  if {[llength $failures]} {
    finish
  }

  step shares
  set top_means [mean_arrival "" u_bank*/*]
  lassign $top_means top_count top_mean top_early top_late
  note [format "top flip-flops %d, mean clock arrival %.1f ps, early %.1f ps, late %.1f ps" {*}$top_means]

  # The reference moves from the bank's own mean arrival to the top's, keeping the bank's early and
  # late spread about it. The offset is what the rebuilt top tree removes at each position.
  set means [dict create]
  set offsets [open $out/offsets.$corner.tsv w]
  puts $offsets "# position count mean early late offset"
  foreach bank $banks {
    set found [mean_arrival $bank]
    lassign $found count mean early late
    set offset [expr {$mean - $top_mean}]
    dict set means $bank [list $count $top_mean [expr {$early - $offset}] [expr {$late - $offset}]]
    note [format "%s flip-flops %d, mean clock arrival %.1f ps, early %.1f ps, late %.1f ps, offset from the top %.1f ps" \
      $bank {*}$found $offset]
    puts $offsets [join [list $bank $count [format %.1f $mean] [format %.1f $early] [format %.1f $late] [format %.1f $offset]] \t]
  }
  close $offsets

  # The top's share of each port, as the budget that gives the same time at the cut pin
  # standalone as flat. Inputs: arrival over the mean less the standalone offset. Outputs: the
  # standalone offset less the flat required time over the mean.
  set table [open $out/flat.$corner.tsv w]
  puts $table "# position group direction port cut share_max share_min"
  foreach bank $banks {
    set found [dict get $means $bank]
    foreach row $rows {
      lassign $row group direction port cut budget_max budget_min offset_max offset_min
      set pin [get_pins -quiet $bank/$cut]
      if {![llength $pin]} {
        fail "pin $bank/$cut not found"
        continue
      }
      set share [dict create max - min -]
      foreach side {max min} {
        set offset [set offset_$side]
        if {$offset eq "-"} {
          continue
        }
        if {$direction eq "input"} {
          set time [arrival $pin $side]
          if {$time ne ""} {
            dict set share $side [format %.1f [expr {$time - [reference $found $direction $side] - $offset}]]
          }
        } else {
          set time [required $pin $side]
          if {$time ne ""} {
            dict set share $side [format %.1f [expr {$offset - ($time - [reference $found $direction $side])}]]
          }
        }
      }
      puts $table [join [list $bank $group $direction $port $cut [dict get $share max] [dict get $share min]] "\t"]
    }
  }
  close $table

} elseif {$stage eq "table"} {

  # TABLE
  # Per group: the worst share over the positions, setup at SS and hold at SS and FF, the margin,
  # and the budget rounded outward to 5 ps. The bank's standalone slack at that budget follows from
  # its slack at the budget in force, since a port budget moves every path through the port alike.
  set setup_margin $::env(BUDGET_SETUP_MARGIN)
  set hold_margin $::env(BUDGET_HOLD_MARGIN)

  proc read_table {file width} {
    if {![file readable $file]} {
      error "missing table $file"
    }
    set rows {}
    set source [open $file]
    while {[gets $source line] >= 0} {
      if {[string match #* $line] || $line eq ""} {
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != $width} {
        error "unreadable line in [file tail $file]: $line"
      }
      lappend rows $fields
    }
    close $source
    if {![llength $rows]} {
      error "no rows in $file"
    }
    return $rows
  }

  # worst(CORNER,SIDE,GROUP,POSITION) = {share port}; setup takes the largest share, hold the smallest
  proc keep {key share port side} {
    upvar #0 worst worst
    if {$share eq "-"} {
      return
    }
    if {![info exists worst($key)]
        || ($side eq "max" && $share > [lindex $worst($key) 0])
        || ($side eq "min" && $share < [lindex $worst($key) 0])} {
      set worst($key) [list $share $port]
    }
  }

  proc keep_other {key share side} {
    upvar #0 other other
    if {$share eq "-"} {
      return
    }
    if {![info exists other($key)]
        || ($side eq "max" && $share > $other($key))
        || ($side eq "min" && $share < $other($key))} {
      set other($key) $share
    }
  }

  set order {}
  set directions [dict create]
  set positions {}
  foreach {group direction patterns} $groups {
    lappend order $group
    dict set directions $group $direction
  }
  set passes {SS max SS min FF min}
  foreach {corner_name side} $passes {
    foreach row [read_table $out/flat.$corner_name.tsv 7] {
      lassign $row position group direction port cut share_max share_min
      if {$position ni $positions} {
        lappend positions $position
      }
      keep $corner_name,$side,$group,$position [set share_$side] $port $side
      keep $corner_name,$side,$group,all [set share_$side] "$position/$port" $side
    }
  }
  set positions [lsort -dictionary $positions]
  if {[llength $positions] != 8} {
    fail "[llength $positions] positions in the flat tables instead of 8"
  }

  # Another layout of the same netlists: each group's margin is at least the change of its worst
  # share between the two, since the top's share moves that much from one layout to the next.
  set compare ""
  if {[info exists ::env(BUDGET_COMPARE)] && $::env(BUDGET_COMPARE) ne ""} {
    set compare $::env(BUDGET_COMPARE)
    foreach {corner_name side} $passes {
      foreach row [read_table $compare/flat.$corner_name.tsv 7] {
        lassign $row position group direction port cut share_max share_min
        if {![dict exists $directions $group]} {
          error "group $group of $compare is not a group here"
        }
        keep_other $corner_name,$side,$group,all [set share_$side] $side
      }
    }
    note "margins from the change against [file normalize $compare]"
  }

  # Budgets in force and standalone slack, by group
  foreach corner_name {SS FF} {
    foreach row [read_table $out/alone.$corner_name.tsv 10] {
      lassign $row group direction port cut budget_max budget_min offset_max offset_min slack_max slack_min
      dict set first $group max $budget_max
      dict set first $group min $budget_min
      foreach side {max min} {
        if {[set slack_$side] ne "-"} {
          dict set slacks $corner_name $side $group $port [set slack_$side]
        }
      }
    }
  }

  # Shares by position
  set report [open $out/positions.txt w]
  foreach {corner_name side} $passes {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report "$label $corner_name, top's share in ps"
    puts $report [format "%-15s %-6s %s" group dir [join [lmap position $positions {format %8s $position}] " "]]
    foreach group $order {
      set cells {}
      foreach position $positions {
        set key $corner_name,$side,$group,$position
        lappend cells [format %8s [expr {[info exists worst($key)] ? [format %.1f [lindex $worst($key) 0]] : "-"}]]
      }
      puts $report [format "%-15s %-6s %s" $group [string range [dict get $directions $group] 0 2] [join $cells " "]]
    }
    puts $report ""
  }

  # Offset of each position's mean clock arrival from the top's
  puts $report "bank mean clock arrival less the top's, in ps"
  foreach corner_name {SS FF} {
    set cells {}
    foreach row [read_table $out/offsets.$corner_name.tsv 6] {
      lassign $row position count mean early late offset
      lappend cells [format %8s $offset]
    }
    puts $report [format "%-22s %s" $corner_name [join $cells " "]]
  }
  close $report

  proc round_out {value side} {
    if {$side eq "max"} {
      return [expr {int(ceil($value / 5.0 - 1e-9)) * 5}]
    }
    expr {int(floor($value / 5.0 + 1e-9)) * 5}
  }

  # Derived budgets
  set table [open $out/budgets.tsv w]
  puts $table "# group direction setup_share setup_worst hold_ss hold_ss_worst hold_ff hold_ff_worst setup_margin hold_margin max_budget min_budget first_max first_min slack_setup slack_hold_ss slack_hold_ff"
  note [format "%-15s %-6s %8s %-22s %8s %-22s %8s %-22s %18s %6s %6s %9s %7s %7s %7s"     group dir setup "(worst)" "hold SS" "(worst)" "hold FF" "(worst)" "margins" "-max" "-min" "first cut"     "setup" "hold SS" "hold FF"]
  foreach group $order {
    set direction [dict get $directions $group]
    set fields [list $group $direction]
    set shares {}
    foreach {corner_name side} $passes {
      set key $corner_name,$side,$group,all
      if {[info exists worst($key)]} {
        lassign $worst($key) share where
        lappend fields [format %.1f $share] $where
        lappend shares $side $share
      } else {
        lappend fields - -
      }
    }
    set first_max [dict get $first $group max]
    set first_min [dict get $first $group min]
    set budget_max [expr {$first_max eq "-" ? "-" : [format %.0f $first_max]}]
    set budget_min [expr {$first_min eq "-" ? "-" : [format %.0f $first_min]}]
    set setup_shares [lmap {side share} $shares {expr {$side eq "max" ? $share : [continue]}}]
    set hold_shares [lmap {side share} $shares {expr {$side eq "min" ? $share : [continue]}}]
    # Margins by corner: hold at SS and at FF each keeps its own change, and the smaller of the
    # two shares less its margin sets the budget.
    set group_setup_margin $setup_margin
    set hold_candidates {}
    set hold_margins {}
    foreach {corner_name side} $passes {
      set key $corner_name,$side,$group,all
      if {![info exists worst($key)]} {
        continue
      }
      set margin [expr {$side eq "max" ? $setup_margin : $hold_margin}]
      if {[info exists other($key)]} {
        set margin [expr {max($margin, abs([lindex $worst($key) 0] - $other($key)))}]
      } elseif {$compare ne ""} {
        fail "group $group has no $corner_name [expr {$side eq "max" ? "setup" : "hold"}] share in $compare"
      }
      if {$side eq "max"} {
        set group_setup_margin $margin
      } else {
        lappend hold_candidates [expr {[lindex $worst($key) 0] - $margin}]
        lappend hold_margins [format %.1f $margin]
      }
    }
    if {[llength $setup_shares]} {
      set budget_max [round_out [expr {[tcl::mathfunc::max {*}$setup_shares] + $group_setup_margin}] max]
    }
    # A negative hold budget would make the shared bank pad for its nearest positions, so it stays
    # at 0 and the top fixes hold there.
    if {[llength $hold_candidates]} {
      set budget_min [expr {max(0, [round_out [tcl::mathfunc::min {*}$hold_candidates] min])}]
    }
    set group_hold_margin [expr {[llength $hold_margins] ? [join $hold_margins /] : "-"}]
    lappend fields [format %.1f $group_setup_margin] $group_hold_margin
    lappend fields $budget_max $budget_min [format %.0f $first_max] [format %.0f $first_min]

    # Standalone slack at the derived budget, worst port
    set predicted {}
    foreach {corner_name side} $passes {
      set worst_slack -
      if {[dict exists $slacks $corner_name $side $group] && [string is double -strict [set budget_$side]]} {
        set shift [expr {[set budget_$side] - [set first_$side]}]
        dict for {port slack} [dict get $slacks $corner_name $side $group] {
          set moved [expr {$side eq "max" ? $slack - $shift : $slack + $shift}]
          if {$worst_slack eq "-" || $moved < $worst_slack} {
            set worst_slack $moved
          }
        }
        set worst_slack [format %.1f $worst_slack]
      }
      lappend predicted $worst_slack
    }
    lappend fields {*}$predicted
    puts $table [join $fields \t]
    lassign $fields group direction setup setup_where hold_ss hold_ss_where hold_ff hold_ff_where
    note [format "%-15s %-6s %8s %-22s %8s %-22s %8s %-22s %6.1f/%-11s %6s %6s %4.0f/%-4.0f %7s %7s %7s"       $group [string range $direction 0 2] $setup $setup_where $hold_ss $hold_ss_where $hold_ff $hold_ff_where       $group_setup_margin $group_hold_margin $budget_max $budget_min $first_max $first_min {*}$predicted]
  }
  close $table

} else {
  fail "unknown stage $stage"
}

} message]} {
  fail "the session stopped: $message"
}
finish
