# Holds the top's floorplan or placed DEF (TOP_DEF) and the flow's settings to the floorplan
# targets. Run by openroad; every fault is printed, and any fault makes the exit code 1.
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/top/settings.tcl

# TARGETS
set target_columns 4
set target_chains 16
set most_channel 12.0
set top_signal_layer M7
set supply_only_layers {M8 M9}
set pin_sides {lsu* left l2_* right clk left rst_n left scan_* left}
set pin_reach 1.0                       ;# a bank pin lies this close to the band-facing edge

set faults {}
proc fault {text} {
  lappend ::faults $text
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# DESIGN
set def $::env(TOP_DEF)
set db [odb::dbDatabase_create]
odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  odb::read_lef $db $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(BANK_LEF) {
  odb::read_lef $db $lef
}
odb::read_def [$db getTech] $def
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SETTINGS
proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
  if {[layer_number [lindex [split $value -] end]] > [layer_number $top_signal_layer]} {
    fault "settings: $name $value go above $top_signal_layer"
  }
}
if {$channel_width > $most_channel} {
  fault "settings: channel_width $channel_width um is over $most_channel um"
}

# DIE
set outline {}
set reading 0
set text [read [open $def]]
if {![regexp {DIEAREA\s+([^;]*);} $text -> outline]} {
  fault "die: no DIEAREA in $def"
} else {
  set points [regexp -all -inline {\(\s*-?\d+\s+-?\d+\s*\)} $outline]
  set xs [lsort -unique [lmap point $points {lindex [string trim $point "()"] 0}]]
  set ys [lsort -unique [lmap point $points {lindex [string trim $point "()"] 1}]]
  if {!([llength $points] in {2 4} && [llength $xs] == 2 && [llength $ys] == 2)} {
    fault "die: not a rectangle ([llength $points] points)"
  }
}

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master && [regexp {(\d+)$} [$inst getName] -> number]} {
    dict set banks $number $inst
  }
}
if {[dict size $banks] != 2 * $target_columns} {
  fault "banks: [dict size $banks] instances of $bank_master, not [expr {2 * $target_columns}]"
}

set south_top {}
set north_bottom {}
for {set column 0} {$column < $target_columns} {incr column} {
  set south_number [expr {2 * $column}]
  set north_number [expr {2 * $column + 1}]
  if {![dict exists $banks $south_number] || ![dict exists $banks $north_number]} continue
  set south [dict get $banks $south_number]
  set north [dict get $banks $north_number]
  foreach {inst orientation} [list $south R0 $north MX] {
    if {[$inst getOrient] ne $orientation} {
      fault "banks: [$inst getName] is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fault "banks: [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }
  if {[[$south getBBox] xMin] != [[$north getBBox] xMin]} {
    fault "banks: [$south getName] and [$north getName] are not in one column"
  }
  lappend south_top [[$south getBBox] yMax]
  lappend north_bottom [[$north getBBox] yMin]
  dict set columns $column [list [[$south getBBox] xMin] [[$south getBBox] xMax]]
}
if {[llength [lsort -unique $south_top]] > 1 || [llength [lsort -unique $north_bottom]] > 1} {
  fault "banks: the rows are not straight (south tops [lsort -unique $south_top], north bottoms [lsort -unique $north_bottom])"
}
if {[llength $south_top] > 0 && [lindex $south_top 0] >= [lindex $north_bottom 0]} {
  fault "banks: no band between the rows"
}

# Channels, with the columns in order from west to east.
for {set column 1} {[dict exists $columns $column]} {incr column} {
  set gap [expr {[lindex [dict get $columns $column] 0] - [lindex [dict get $columns [expr {$column - 1}]] 1]}]
  if {$gap < 0 || $gap > $most_channel * $dbu} {
    fault "banks: channel west of column $column is [microns $gap] um, not 0 to $most_channel um"
  }
}

# Every signal pin of a bank lies on its edge that faces the band.
if {[llength $south_top] > 0} {
  set band_low [lindex $south_top 0]
  set band_high [lindex $north_bottom 0]
  dict for {number inst} $banks {
    set edge [expr {$number % 2 ? $band_high : $band_low}]
    set away 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      if {abs(([$box yMin] + [$box yMax]) / 2 - $edge) > $pin_reach * $dbu} {
        incr away
      }
    }
    if {$away > 0} {
      fault "banks: [$inst getName] has $away signal pins away from the band"
    }
  }
}

# PINS
set die_edges [dict create left [$die xMin] right [$die xMax]]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [layer_number $top_signal_layer]} {
        fault "pins: $name is on [$layer getName], above $top_signal_layer"
      }
      if {$side eq "left" && [$box xMin] != [$die xMin]} {
        fault "pins: $name is not on the west edge"
      }
      if {$side eq "right" && [$box xMax] != [$die xMax]} {
        fault "pins: $name is not on the east edge"
      }
      if {$name in {clk rst_n} && [llength $south_top] > 0 && \
          ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
        fault "pins: $name is not beside the band"
      }
    }
  }
  if {$side eq ""} {
    fault "pins: $name has no side among the targets"
  }
}

# LAYERS
# Signal wiring stays on M7 and below; M8 and M9 hold supply straps only.
set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set name [$layer getName]
      if {$supply} {
        dict set supply_layers [$net getName] $name 1
      } elseif {[$layer getRoutingLevel] > [layer_number $top_signal_layer]} {
        fault "layers: special wire of signal net [$net getName] on $name"
      }
    }
  }
  if {$supply} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set kind [$decoder next]] ne "END_DECODE"} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $top_signal_layer]} {
        fault "layers: signal net [$net getName] is wired on [$layer getName]"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach layer $supply_only_layers {
    if {![dict exists $supply_layers $net $layer]} {
      fault "layers: $net has no straps on $layer"
    }
  }
}

# SCAN
# Every flip-flop of the top is a scan cell, and chain 2b+c runs from
# scan_in[2b+c] through top scan cells into scan_in[c] of bank b, whose
# scan_out[c] returns through a second segment of top scan cells near the
# west edge to scan_out[2b+c]. Buffers that repair put on a chain
# are passed through, inverting ones too. Where a scan cell also drives a
# long functional net, the next cell can hang deep in its repeater chain
# (17 levels were seen), so the search goes 32 levels down.
proc chain_sinks {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($master eq $::bank_master && [string match scan_in* $pin])} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
    }
    if {[llength $found] > 0} {
      return $found
    }
    set frontier $next
  }
  return {}
}

set scan_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_cells
  } elseif {[string match DFF* $master]} {
    fault "scan: [$inst getName] is $master, not a scan cell"
  }
}
set chained 0
set bank_chains [expr {$target_chains / max(1, [dict size $banks])}]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set number [expr {$chain / $bank_chains}]
  set bank_chain [expr {$chain % $bank_chains}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL" || ![dict exists $banks $number]} {
    fault "scan: chain $chain has no scan_in port or no bank"
    continue
  }
  set net [$port getNet]
  set length 0
  set reached ""
  while {$reached eq ""} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fault "scan: chain $chain splits or ends after $length cells ([llength $sinks] scan sinks on [$net getName])"
      break
    }
    set sink [lindex $sinks 0]
    if {![string match *dbITerm* $sink]} {
      fault "scan: chain $chain reaches a port after $length cells"
      break
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] getName] eq $bank_master} {
      set reached "[$inst getName]/[[$sink getMTerm] getName]"
      break
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_cells} {
      fault "scan: chain $chain stops at [$inst getName]"
      break
    }
  }
  set expected "[[dict get $banks $number] getName]/scan_in\[$bank_chain\]"
  if {$reached ne "" && $reached ne $expected} {
    fault "scan: chain $chain enters $reached, not $expected"
  }
  incr chained $length

  # The return segment, from the bank's scan_out to the port.
  set net [[[dict get $banks $number] findITerm "scan_out\[$bank_chain\]"] getNet]
  set tail 0
  set ended ""
  while {$net ne "NULL"} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fault "scan: chain $chain splits or ends $tail cells after its bank ([llength $sinks] scan sinks on [$net getName])"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      set ended [$sink getName]
      break
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] getName] eq $bank_master} {
      fault "scan: chain $chain enters a second bank, [$inst getName]"
      break
    }
    incr tail
    set net [[$inst findITerm QN] getNet]
    if {$tail > $scan_cells} {
      fault "scan: chain $chain loops after its bank"
      break
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    fault "scan: scan_out\[$bank_chain\] of [[dict get $banks $number] getName] does not reach scan_out\[$chain\]"
  }
  incr chained $tail
}
if {$chained != $scan_cells} {
  fault "scan: the chains hold $chained of the $scan_cells scan cells"
}
puts "scan: $target_chains chains hold $chained of $scan_cells top scan cells"

# RESULT
foreach text $faults {
  puts "FAULT $text"
}
if {[llength $faults] > 0} {
  puts "check_floorplan_top: [llength $faults] faults in $def"
  exit 1
}
puts "check_floorplan_top: $def meets the floorplan targets"
exit 0
