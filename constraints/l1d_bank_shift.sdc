# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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
# Shift runs at 10 ns, so every port has 4 ns. The least delays are the top's own, as in the
# mission mode.
source /opt/signoff/sdc.tcl
source constraints/l1d_bank_budgets.tcl
set outside [at_mean_arrival clk]
foreach {direction max min ports} $port_budgets {
  set_${direction}_delay {*}$outside -max 4000 [get_ports $ports]
  set_${direction}_delay {*}$outside -min $min [get_ports $ports]
}
# scan_en comes through the top's own buffer tree, after the top's 4 ns at its port, so the bank
# leaves 2.5 ns more outside for that tree (up to 2.0 ns at SS).
set_input_delay {*}$outside -max 6500 [get_ports scan_en]
