# SESSION
set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set label [expr {$mode eq "func" ? $corner : "$mode $corner"}]
set sides $::env(FLAT_SIDES)
set out $::env(FLAT_OUT)
set limit $::env(FLAT_UNANNOTATED_LIMIT)
set bank_spefs $::env(FLAT_BANK_SPEFS)
file mkdir $out
set summary [open $out/summary.txt w]
set failures {}
set started [clock seconds]

proc note {line} {
  puts $::summary $line
  puts "FLAT $::label $line"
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

proc side_name {side} {
  expr {$side eq "max" ? "setup" : "hold"}
}

proc format_slack {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Largest or smallest of the times that are numbers; empty when none is
proc extreme {values side} {
  set times {}
  foreach value $values {
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend times $value
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::$side {*}$times
}

# Level of a pin or driver: top, or the bank instance that holds it
proc owner {name} {
  if {[regexp {^(u_bank[0-9]+)/} $name -> bank]} {
    return $bank
  }
  return top
}

# Output of one command as text. Unlike with_output_to_variable, an error of the command stops the session.
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# A driver that reaches some of its loads without parasitics counts against each bank that holds
# such a load, and against its own level only when none does.
proc count_partial {driver loads} {
  if {$driver eq ""} {
    return
  }
  set levels [lsearch -all -inline -not -exact [lsort -unique [lmap load $loads {owner $load}]] top]
  if {![llength $levels]} {
    set levels [list [owner $driver]]
  }
  foreach level $levels {
    dict incr ::missing $level
  }
}

# A name in a SPEF that the netlist lacks is only a warning of the reader, so the warnings are counted.
proc read_parasitics {level file args} {
  set text [captured read_spef {*}$args $file]
  set unknown [regexp -all -line {^Warning} $text]
  note "parasitics $level: $unknown names not found in the netlist"
  if {$unknown > $::limit} {
    fail "$unknown names of [file tail $file] not found in $level (limit $::limit)"
    set log [open $::out/spef_$level.log w]
    puts $log [join [lrange [split $text \n] 0 99] \n]
    close $log
  }
}

# Worst slack of the paths through any of the pins; empty when none is constrained.
# The worst path's start and end go to ::last_path.
proc worst_through {pins side} {
  set ::last_path ""
  if {![llength $pins]} {
    return ""
  }
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  set ::last_path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
  get_property $end slack
}

# Clock arrival at a clock pin, midway between early and late
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      return ""
    }
  }
  expr {($early + $late) / 2.0}
}

if {[catch {

# INPUTS
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_NETLIST) $::env(FLAT_SDC) \
    {*}[dict values $bank_spefs]] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {[llength $failures]} {
  finish
}

# LIBRARIES
# The lists name the slow corner's files, and the other corner's differ only in the corner's name.
sta::suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# NETLISTS
step netlists
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design l1d} message] || ![sta::network_is_linked]} {
  fail "the netlist does not link: $message"
  finish
}

set banks [lsort -dictionary [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
note "banks [llength $banks]: [join $banks { }]"
foreach bank $banks {
  set cell [lindex [get_cells $bank] 0]
  if {[get_property $cell ref_name] ne "l1d_bank" || ![get_property $cell is_hierarchical]} {
    fail "$bank is not linked to the bank netlist"
  }
}
if {[llength $banks] != 8} {
  fail "[llength $banks] bank instances instead of 8"
}

# A leaf cell that no library defines is linked as a black box, without an error.
set leaf_masters [lsort -unique [lmap cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  get_property $cell ref_name
}]]
foreach master $leaf_masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    fail "cell $master has no library view"
  }
}

# PARASITICS
step parasitics
read_parasitics top $::env(FLAT_TOP_SPEF)
dict for {bank file} $bank_spefs {
  read_parasitics $bank $file -path $bank
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver without any parasitics counts against the level that holds it.
step annotation
set annotation [captured report_parasitic_annotation -report_unannotated]
set report [open $out/annotation.rpt w]
puts $report $annotation
close $report

set missing [dict create top 0]
foreach bank $banks {
  dict set missing $bank 0
}
set section ""
set driver ""
set loads {}
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set section partial
    continue
  }
  if {[string match "Found * unannotated drivers." $line]} {
    set section whole
    continue
  }
  if {![regexp {^( +)(\S.*)$} $line -> indent name]} {
    continue
  }
  if {$section eq "whole"} {
    dict incr missing [owner $name]
  } elseif {[string length $indent] == 1} {
    count_partial $driver $loads
    set driver $name
    set loads {}
  } else {
    lappend loads $name
  }
}
count_partial $driver $loads
dict for {level count} $missing {
  note "unannotated drivers $level $count"
  if {$count > $limit} {
    fail "$count drivers without parasitics in $level (limit $limit)"
  }
}

# Slack on a netlist that does not match its parasitics means nothing, so the session stops here.
if {[llength $failures]} {
  finish
}

# SLACK
step slack
foreach side $sides {
  set name [side_name $side]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  note [format "%s WNS %.1f ps, TNS %.1f ps" $name $worst $total]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps" $name $worst]
  }
  if {$mode ne "func" && abs($worst) > 1e6} {
    fail "no constrained $name path"
  }
  report_checks -path_delay $side -group_path_count 20 -digits 1 > $out/$name.rpt
  foreach end [find_timing_paths -path_delay $side -group_path_count 5] {
    note [format "%s path %s to %s slack %.1f ps" $name [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
}

# SCAN ENABLE
# Each bank's scan_en against the bank's shift budget. The bank's constraints count the budget from
# the clock arrival at its flip-flop nearest the mean, late for the latest input and early for the
# earliest, so the flat arrival is taken against the same flip-flop of each position. A hierarchical
# pin has no arrival of its own, so scan_en is timed at the cells that it feeds inside the bank.
# The top's tree is the part of the late arrival after the top's port.
# The shift session ends here, since the bank ports are timed in the mission mode.
if {$mode eq "shift"} {
  step scan_enable
  lassign $::env(FLAT_SCAN_ENABLE_BUDGET) budget_max budget_min
  if {![string is double -strict $budget_max] || ![string is double -strict $budget_min]} {
    fail "no scan_en budget: '$::env(FLAT_SCAN_ENABLE_BUDGET)'"
    finish
  }
  set flops [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set level [owner [get_full_name $pin]]
    set time [clock_arrival $pin]
    if {$level ne "top" && $time ne ""} {
      dict lappend flops $level [list $time $pin]
    }
  }
  set port [sta::get_port_pin [get_ports scan_en]]
  set port_late [extreme [lmap edge {rise fall} {get_property $port arrival_max_$edge}] max]
  note "scan_en budget $budget_max ps late, $budget_min ps early, from each bank's flip-flop nearest its mean clock arrival"
  set columns [list position]
  foreach side $sides {
    lappend columns [expr {$side eq "max" ? "late" : "early"}]
  }
  if {"max" in $sides} {
    lappend columns "top tree"
  }
  foreach side $sides {
    lappend columns "[side_name $side] slack"
  }
  note "[join [lmap column $columns {format %12s $column}] ""]  reference"
  foreach bank $banks {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $bank/scan_en] -filter "direction == input"]
    set loads [lsearch -all -inline -not -exact [lmap load $loads {
      expr {[get_property $load is_hierarchical] ? "" : $load}
    }] ""]
    if {![dict exists $flops $bank] || ![llength $loads]} {
      fail "scan_en of $bank can't be measured: [llength $loads] cells on its net inside the bank"
      continue
    }
    set times [lmap flop [dict get $flops $bank] {lindex $flop 0}]
    set middle [mean $times]
    set nearest [lindex [lsort -real -index 0 [lmap flop [dict get $flops $bank] {
      list [expr {abs([lindex $flop 0] - $middle)}] [lindex $flop 1]
    }]] 0 1]
    set row [list $bank]
    set late ""
    foreach side $sides {
      set edge [expr {$side eq "max" ? "late" : "early"}]
      set arrival [extreme [concat {*}[lmap load $loads {
        lmap transition {rise fall} {get_property $load arrival_${side}_$transition}
      }]] $side]
      set base [extreme [list [get_property $nearest arrival_${side}_rise]] $side]
      if {$arrival eq "" || $base eq ""} {
        fail "scan_en of $bank has no $edge arrival"
        lappend row -
        continue
      }
      set share [expr {$arrival - $base}]
      lappend row [format %.1f $share]
      if {$side eq "max"} {
        set late $arrival
        if {$share > $budget_max} {
          fail [format "scan_en of %s arrives %.1f ps late, over the budget of %s ps" $bank $share $budget_max]
        }
      } elseif {$share < $budget_min} {
        fail [format "scan_en of %s arrives %.1f ps early, under the budget of %s ps" $bank $share $budget_min]
      }
    }
    if {"max" in $sides} {
      lappend row [expr {$late eq "" || $port_late eq "" ? "-" : [format %.1f [expr {$late - $port_late}]]}]
    }
    foreach side $sides {
      set slack [worst_through $loads $side]
      lappend row [format_slack $slack]
      if {$slack eq ""} {
        fail "no [side_name $side] path through scan_en of $bank"
      }
    }
    note "[join [lmap column $row {format %12s $column}] ""]  [get_full_name [$nearest instance]]"
  }
  finish
}

# BANK PORTS
step ports
set header "position"
foreach side $sides {
  append header [format " %10s %10s" "[side_name $side] in" "[side_name $side] out"]
}
note $header
set port_failures {}
set port_paths {}
foreach bank $banks {
  set inputs [get_pins $bank/* -filter "direction == input && name != clk"]
  set outputs [get_pins $bank/* -filter "direction == output"]
  set row [format "%-8s" $bank]
  foreach side $sides {
    foreach direction {inputs outputs} {
      set slack [worst_through [set $direction] $side]
      append row [format " %10s" [format_slack $slack]]
      lappend port_paths [format "%-8s %-5s %-7s %8s  %s" $bank [side_name $side] $direction \
        [format_slack $slack] $::last_path]
      if {$slack ne "" && $slack < 0} {
        lappend port_failures "$bank [side_name $side] slack [format_slack $slack] ps through its $direction"
      }
    }
  }
  note $row
}
# The worst path through each position's inputs and outputs, a line each, for the run records.
set report [open $out/port_paths.txt w]
puts $report [join $port_paths \n]
close $report
note "port paths: [llength $port_paths] worst paths in $out/port_paths.txt"
foreach reason $port_failures {
  fail $reason
}

# BANK PORTS BY BUDGET GROUP
# The worst slack through each group of the bank's port budgets at every position, for the run
# records that compare two constraint sets.
step groups
source $::env(FLAT_BUDGETS)
set table [open $out/port_groups.tsv w]
puts $table "# position ports direction [join [lmap side $sides {side_name $side}] { }]"
foreach bank $banks {
  foreach {direction max min patterns} $port_budgets {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $bank/$pattern]
    }
    if {![llength $pins]} {
      fail "group $patterns matches no pin of $bank"
      continue
    }
    set row [list $bank $patterns $direction]
    foreach side $sides {
      lappend row [format_slack [worst_through $pins $side]]
    }
    puts $table [join $row \t]
  }
}
close $table
note "port groups: [expr {[llength $port_budgets] / 4}] groups a position in $out/port_groups.tsv"

# BANK CLOCK LATENCY
# Flip-flops only; clock gates are left out. A hierarchical pin has no arrival of its own, so the
# bank's clock pin is timed at the cells that it feeds.
step latency
set top_times {}
set bank_times [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set time [clock_arrival $pin]
  if {$time eq ""} {
    continue
  }
  set level [owner [get_full_name $pin]]
  if {$level eq "top"} {
    lappend top_times $time
  } else {
    dict lappend bank_times $level $time
  }
}
if {[llength $top_times]} {
  note [format "top registers %d, latency mean %.1f ps" [llength $top_times] [mean $top_times]]
}
note [format "%-8s %9s %9s %9s %9s %9s %9s" position registers "clk pin" minimum mean maximum insertion]
foreach bank $banks {
  if {![dict exists $bank_times $bank]} {
    fail "$bank has no clocked registers"
    continue
  }
  set times [dict get $bank_times $bank]
  set pin_times {}
  foreach pin [get_pins -of_objects [get_nets $bank/clk]] {
    set time [clock_arrival $pin]
    if {$time ne ""} {
      lappend pin_times $time
    }
  }
  set pin_label -
  set insertion -
  if {[llength $pin_times]} {
    set pin_label [format %.1f [mean $pin_times]]
    set insertion [format %.1f [expr {[mean $times] - [mean $pin_times]}]]
  }
  note [format "%-8s %9d %9s %9.1f %9.1f %9.1f %9s" $bank [llength $times] $pin_label \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] $insertion]
}

} message]} {
  fail "the session stopped: $message"
}
finish
