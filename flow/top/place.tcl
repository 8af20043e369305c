source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/shift_mode.tcl
read_db $::env(RESULTS_DIR)/pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# EAST STRIP
# The east strip runs the full core height between the last bank column and
# the core edge. Its units are fenced in, so the rest of the top's logic can
# only go to the band.
set bank_x0 [$core xMax]
set bank_x1 [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set bank_x0 [expr {min($bank_x0, [[$inst getBBox] xMin])}]
    set bank_x1 [expr {max($bank_x1, [[$inst getBBox] xMax])}]
  }
}
set region [odb::dbRegion_create $block east_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $bank_x1 [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_strip]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $east_units {
    if {[string match $pattern $name] || [string match $pattern/* $name]} {
      $group addInst $inst
      incr count
      break
    }
  }
}
puts [format "east strip: %d cells fenced in %.2f-%.2f um" $count \
  [expr {double($bank_x1) / $dbu}] [expr {double([$core xMax]) / $dbu}]]

# WEST END
# The LSU port registers and response FIFOs sit beside the west pins, with
# the router and the gather's west stage right behind them in the band, and
# no fence between them, since some 1,800 wires pass from one to the other.
# Only the strip's rows beside the first bank column, beyond the LSU pins,
# are kept free by a soft blockage (taps stand there), so the west end stays
# in front of its pins.
set pin_low [$core yMax]
set pin_high [$core yMin]
foreach port [get_ports lsu*] {
  set box [[$block findBTerm [get_name $port]] getBBox]
  set pin_low [expr {min($pin_low, [$box yMin])}]
  set pin_high [expr {max($pin_high, [$box yMax])}]
}
set margin [expr {round($west_margin * $dbu)}]
set strip_x1 [expr {double($bank_x0) / $dbu}]
foreach {y0 y1} [list [$core yMin] [expr {$pin_low - $margin}] [expr {$pin_high + $margin}] [$core yMax]] {
  create_blockage -soft -region [list [expr {double([$core xMin]) / $dbu}] [expr {double($y0) / $dbu}] \
    $strip_x1 [expr {double($y1) / $dbu}]]
}
puts [format "west end: strip rows blocked outside %.1f-%.1f um" \
  [expr {double($pin_low - $margin) / $dbu}] [expr {double($pin_high + $margin) / $dbu}]]

# COLUMN TAPS
# Each bit of the broadcast buses gets one buffer at every bank column that
# drives the column's two banks. Left whole, the bit's net runs in two trunks
# along the band's edges, beside the pins of the south and the north row, and
# those edges overflow at the west end. With the taps it runs once along the
# band and drops to both rows at each column. Repair must not take the taps
# out again.
set taps 0
set bank_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master && [regexp {(\d+)$} [$inst getName] -> number]} {
    dict set bank_rows $number $inst
  }
}
set band_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
foreach mterm [[[dict get $bank_rows 0] getMaster] getMTerms] {
  set pin [$mterm getName]
  if {[$mterm getIoType] ne "INPUT" || ![regexp $broadcast_pins $pin]} continue
  for {set column 0} {$column < $bank_columns} {incr column} {
    set south [[dict get $bank_rows [expr {2 * $column}]] findITerm $pin]
    set north [[dict get $bank_rows [expr {2 * $column + 1}]] findITerm $pin]
    lassign [$south getAvgXY] found x
    set tap [insert_buffer -buffer_cell $column_tap_cell \
      -load_pins [list [get_pins [[$south getInst] getName]/$pin] [get_pins [[$north getInst] getName]/$pin]] \
      -location [list [expr {double($x) / $dbu}] $band_y] -buffer_name column_tap -net_name column_tap]
    set_dont_touch $tap
    incr taps
  }
}
puts "column taps: $taps"

# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

# GATHER STAGES
# The gates that take a bank's response go to that bank's column. The
# placer pulls them all to the west end along the select nets, and every
# bank's response bits then run along the band edges beside the pin rows,
# which overflow there.
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_rsp_gather/* [$inst getName]]} continue
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $bank_master} {
        lappend pins_x [lindex [$other getAvgXY] 1]
      }
    }
  }
  if {[llength $pins_x]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {round([tcl::mathop::+ {*}$pins_x] / double([llength $pins_x]))}] $y
    incr moved
  }
}

# Each column's select registers follow its gates, so that their wide
# fanout is buffered at the column. The gather registers at the chain's
# west end follow the response FIFOs that they feed: left to the placer,
# they formed a block of 2,090 flops in the band beside the first column,
# and its nets overflowed the band there by about 150 tracks.
set registers 0
foreach inst [$block getInsts] {
  if {![string match u_rsp_gather/g_select* [$inst getName]] && \
      ![string match u_rsp_gather/gathered_* [$inst getName]]} continue
  set loads_x {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads_x [lindex [[$other getInst] getLocation] 0]
      }
    }
  }
  if {[llength $loads_x]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {round([tcl::mathop::+ {*}$loads_x] / double([llength $loads_x]))}] $y
    incr registers
  }
}
puts "gather stages: $moved gates moved to their columns, $registers select and gather registers to their loads"

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS AND REPAIR
# Every port gets its own buffer. buffer_ports passes over scan_en, which
# the mission mode holds at 0, so its buffer is put in by hand, and its tree
# to the 17,000 scan cells is built by repair_design under -case_ports.
# The port buffers are then kept out of repair at every later stage.
estimate_parasitics -placement
buffer_ports
set scan_enable_cell BUFx4_ASAP7_75t_R
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_box [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell $scan_enable_cell -net scan_en -buffer_name scan_en_port -net_name scan_en_port \
  -location [list [expr {double([$port_box xMax]) / $dbu + 4.0}] [expr {double([$port_box yMin]) / $dbu}]]
repair_design -case_ports
keep_port_buffers $port_buffer_cell
repair_timing -setup
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
puts [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/place_electrical.rpt

save_stage place
