set corners {SS FF}
source [file dirname [info script]]/setup.tcl
file mkdir $build/reports $build/final

# DESIGN
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(BANK_SDC)
set_propagated_clock [all_clocks]

# CHECKS
check_placement -report_file_name $build/reports/final_placement.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/final_power_grid_$net.rpt
}
set antennas [check_antennas -report_file $build/reports/antenna_final.rpt]
puts "ANTENNAS $antennas nets over the ratio after detailed route"

# FINAL VIEWS OF THE LAYOUT
# The database and the DEF are written ahead of the extraction.
write_db $build/6_final.odb
write_def $build/final/l1d_bank.def
write_verilog -remove_cells $physical_cells $build/final/l1d_bank.v

# EXTRACTION
# The platform has one set of extraction rules, so one SPEF serves every corner.
# Extracted as the sign-off extracts, with via resistance (flow/extraction.tcl).
# The LEFs are those that the setup reads.
source flow/extraction.tcl
set lefs [lmap lef {asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a
  asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_32x46} { file join $platform lef $lef.lef }]
extract_as_signoff $build/final/l1d_bank.spef $lefs $platform $build/reports/final_extraction.log
read_spef $build/final/l1d_bank.spef

# REPORTS
source [file dirname [info script]]/clock_report.tcl
report_checks -path_delay max -scenes SS -group_path_count 20 -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -scenes SS -group_path_count 5 -digits 1 > $build/reports/final_hold_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $build/reports/final_hold_FF.rpt
report_design_area > $build/reports/final_area.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/final_limits.rpt
foreach corner $corners {
  puts "TIMING $corner setup WNS [format %.1f [worst_slack -max -scene $corner]] ps, TNS [format %.1f [total_negative_slack -max -scene $corner]] ps, hold WNS [format %.1f [worst_slack -min -scene $corner]] ps, TNS [format %.1f [total_negative_slack -min -scene $corner]] ps"
}
