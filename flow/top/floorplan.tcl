source $::env(FLOW_DIR)/settings.tcl

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# BANKS BY QUERY
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend banks [list $number $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 2 * $bank_columns} {
  error "found [llength $banks] instances of $bank_master, expected [expr {2 * $bank_columns}]"
}
set master [$db findMaster $bank_master]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# BAND HEIGHT
# The widest cut across the band carries the broadcast buses once (both
# port buses and the fill bus), the response chain once for each LSU port,
# the L2 request chain once, and every bank's own valid, ready and scan
# wires. Bank pins are classed by their prefix.
set band_nets 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set direction [$mterm getIoType]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {$direction eq "INPUT" && [regexp $broadcast_pins $name]} {
    incr band_nets 1
  } elseif {$direction eq "OUTPUT" && [string match rsp_* $name]} {
    incr band_nets 2
  } elseif {$direction eq "OUTPUT" && [string match mreq_* $name]} {
    incr band_nets 1
  } else {
    incr band_nets [llength $banks]
  }
}
set tracks_per_um 0.0
foreach name $band_layers {
  set layer [[$db getTech] findLayer $name]
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitch]}]
}
set band_height [snap_up [expr {$band_nets / ($band_track_share * $tracks_per_um)}] $placement_grid_y]
puts [format "band: %d nets over %.1f tracks/um at %.0f%% -> %.2f um" \
  $band_nets $tracks_per_um [expr {100 * $band_track_share}] $band_height]

# PIN WINDOWS
# LSU ports go to the west edge and L2 ports to the east, each in a window
# centred on the band and long enough for half of the slots on the pin
# layers.
set core_height [expr {2 * $bank_height + $band_height}]
set slots_per_um 0.0
foreach name $pin_layers_horizontal {
  set layer [[$db getTech] findLayer $name]
  set slots_per_um [expr {$slots_per_um + double($dbu) / (2 * [$layer getPitch])}]
}
foreach {side pattern} {west lsu* east l2_*} {
  set count [llength [get_ports $pattern]]
  set ${side}_window [expr {min($core_height, max($band_height, 2 * $count / $slots_per_um))}]
}

# STRIP WIDTHS
# A strip's cells sit beside their pins, so each strip is as wide as its
# cells need at the strip utilization over its pin window, plus the row
# halo beside the first bank column. Flip-flops count at the size of their
# scan twin.
set row_halo_x [expr {$channel_width / 2}]
foreach side {west east} {
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern [set ${side}_units] {
      if {[string match $pattern $name] || [string match $pattern/* $name]} {
        set cell [$inst getMaster]
        if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$cell getName] -> drive suffix]} {
          set cell [$db findMaster SDFHx${drive}_$suffix]
        }
        set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
        incr count
        break
      }
    }
  }
  set width [expr {max($strip_min_width, $area / ([set ${side}_window] * $strip_utilization)) + $row_halo_x}]
  set ${side}_width [snap_up $width $placement_grid_x]
  puts [format "%s strip: %d cells, %.0f um2 over %.1f um -> %.2f um" \
    $side $count $area [set ${side}_window] [set ${side}_width]]
}

# DIE AND CORE
set pitch_x [snap_up [expr {$bank_width + $channel_width}] $placement_grid_x]
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set banks_x0 [expr {$core_x0 + $west_width}]
set core_x1 [expr {$banks_x0 + ($bank_columns - 1) * $pitch_x + $bank_width + $east_width}]
set core_x1 [snap_up $core_x1 $placement_grid_x]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_y}]
puts [format "die: %.3f x %.3f um" $die_x1 $die_y1]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# BANK PLACEMENT
# Column c holds u_bank(2c) south in R0 and u_bank(2c+1) north in MX, so
# every bank's pins face the band.
set band_y0 [expr {$core_y0 + $bank_height}]
set band_y1 [expr {$band_y0 + $band_height}]
foreach entry $banks {
  lassign $entry number inst
  set column [expr {$number / 2}]
  set x [snap [expr {$banks_x0 + $column * $pitch_x}] $placement_grid_x]
  if {$number % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $band_y1] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# TAPS
# The row halo beside the banks takes the rows out of the channels, which
# stay plain.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo_x \
  -halo_width_y $row_halo_y

# PINS
# Clock and reset enter on the west edge at the middle of the band.
set band_middle [expr {($band_y0 + $band_y1) / 2}]
place_pin -pin_name clk -layer M6 -location [list 0 $band_middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer M6 -location [list 0 [expr {$band_middle + 1.0}]] -force_to_die_boundary

foreach {side edge pattern} {west left lsu* east right l2_*} {
  set names [lmap port [get_ports $pattern] { get_name $port }]
  set low [expr {max($core_y0, $band_middle - [set ${side}_window] / 2)}]
  set high [expr {min($core_y1, $band_middle + [set ${side}_window] / 2)}]
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
  puts [format "%s pins: %d on %s %.1f-%.1f um" $pattern [llength $names] $edge $low $high]
}
set scan_names [lmap port [get_ports scan_*] { get_name $port }]
set_io_pin_constraint -pin_names $scan_names -region left:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -exclude top:* -exclude bottom:* -corner_avoidance 5

# SCAN SWAP
# The chains are stitched by location after global placement.
source $::env(FLOW_DIR)/../bank/scan_swap.tcl

save_stage floorplan
