# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift is off in mission mode, so the scan multiplexers pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# PORT BUDGETS
# scan_en is held at 0 above, so its budget stays at the first cut.
source /opt/signoff/sdc.tcl
source constraints/l1d_bank_budgets.tcl
set outside [at_mean_arrival clk]
foreach {direction max min ports} $port_budgets {
  set_${direction}_delay {*}$outside -max $max [get_ports $ports]
  set_${direction}_delay {*}$outside -min $min [get_ports $ports]
}
