set_thread_count $::env(FLOW_THREADS)
set corner $::env(EXTRACT_CORNER)
source flow/extraction.tcl

# DESIGN
read_db $::env(EXTRACT_DB)

# EXTRACTION
# As the sign-off extracts, with via resistance (flow/extraction.tcl). The platform's rules hold
# a single RC model, so every corner takes model 0 and the files of the three corners carry the
# same values.
if {$corner ni {SS TT FF}} {
  error "no extraction model for corner $corner"
}
extract_as_signoff $::env(EXTRACT_SPEF) $::env(EXTRACT_LEFS) $::env(EXTRACT_PLATFORM) \
  [file rootname $::env(EXTRACT_SPEF)]_extraction.log $corner
puts "SPEF $corner written from $::env(EXTRACT_DB), model 0"
