# One extraction of a routed layout's DEF, run by extract_as_signoff
# (flow/extraction.tcl) in a session of its own.
source [file join [file dirname [file normalize [info script]]] extraction.tcl]
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set vias [set_cut_resistance $::env(EXTRACT_PLATFORM)]
# The platform's rules hold one model, which every corner takes.
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_PLATFORM)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACTED $::env(EXTRACT_SPEF) from $::env(EXTRACT_DEF), corner $::env(EXTRACT_CORNER), via resistance in ohms: $vias"
