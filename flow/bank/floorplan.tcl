source [file dirname [info script]]/setup.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(BANK_NETLIST)
link_design l1d_bank
read_constraints $::env(BANK_SDC)

# CORE SIZE
# Flip-flops are counted at the size of their scan twin, and macros count in full.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was sized at RTL freeze from the starting utilization (specification, RTL freeze)
# and stays fixed since, so that the top's floorplan and supply bumps keep their places.
set site_width 0.054
set row_height 0.27
lassign $frozen_die die_width die_height
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2 * $core_margin - $die_width) > 1e-6 || abs($core_height + 2 * $core_margin - $die_height) > 1e-6} {
  error "the frozen outline $frozen_die is not a whole number of sites and rows inside the core margin"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "OUTLINE die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "OUTLINE cells %.1f um2 (%d flip-flops as scan cells), macros %.1f um2, starting utilization %.1f%%" \
  $cell_area $flops $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
source [file dirname [info script]]/macros.tcl

# ROWS AND TAPS
# Rows stop one halo short of every macro, which keeps cells off the macro pins and leaves the pin
# channels room to route.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source [file dirname [info script]]/pins.tcl

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# SCAN CELLS
source [file dirname [info script]]/scan_swap.tcl

# SAVE
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
