# PARASITICS AS THE SIGN-OFF EXTRACTS THEM
# The place-and-route tool's own extractor counts no via resistance, and
# the technology LEF gives the cut layers none. Timed on its parasitics,
# the routed top read 3 ps better than the sign-off on short paths and
# 12 ps better on the 500 um fill-valid path into u_bank1 (top-route-14),
# so its ECO stopped short. Every extraction of a routed layout (the top's
# ECO and final stages, the bank's final stage, the hand-off SPEF) therefore
# runs OpenROAD's extractor on the layout's DEF in a session of its own
# (flow/extract_def.tcl), with the platform's extraction rules and each cut
# layer's resistance from the platform's RC settings.

# Sets each cut layer's resistance, in ohms, from the platform's RC settings,
# which give one for every cut layer up to V8 (the routing estimates use them).
proc set_cut_resistance {platform} {
  set file [open $platform/setRC.tcl]
  set text [read $file]
  close $file
  set values {}
  set pattern {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)}
  foreach {line name kohms} [regexp -all -inline -line $pattern $text] {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "$platform/setRC.tcl: $name is no cut layer of the technology"
    }
    # The platform's unit of resistance is the kilo-ohm, as in its Liberty files.
    $layer setResistance [expr {$kohms * 1000.0}]
    lappend values $name [format %.1f [expr {$kohms * 1000.0}]]
  }
  if {![llength $values]} {
    error "$platform/setRC.tcl sets no via resistance"
  }
  return $values
}

# Writes the SPEF of the layout in the current session: its DEF goes to a
# file beside the SPEF, and OpenROAD extracts it with the given LEFs and
# the platform's rules and via resistance.
set extract_script [file join [file dirname [file normalize [info script]]] extract_def.tcl]
proc extract_as_signoff {spef lefs platform log {corner X}} {
  set def [file rootname $spef]_extract.def
  write_def $def
  set script $::extract_script
  foreach {name value} [list EXTRACT_DEF $def EXTRACT_SPEF $spef EXTRACT_LEFS $lefs \
      EXTRACT_PLATFORM $platform EXTRACT_CORNER $corner] {
    set ::env($name) $value
  }
  if {[catch {exec $::env(EXTRACT_TOOL) -no_init -exit $script > $log 2>@1} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^EXTRACTED .*$} $text line]} {
    error "extraction of $def did not finish, see $log"
  }
  file delete $def
  puts $line
}
