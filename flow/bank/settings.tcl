# FLOORPLAN
set core_utilization 0.52                ;# cells after scan insertion and macros, over the core
set core_margin 1.08
set frozen_die {123.336 190.620}         ;# outline at RTL freeze; the RTL changes after it keep it
set macro_halo 2.16
set tap_distance 25

# PINS
set pin_layers {M3 M5}
set pin_interfaces {req_ fill_ rsp_ mreq_ scan_ clk rst_n}

# POWER GRID
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.5

# PLACEMENT
set place_density 0.60

# CLOCK TREE
set clock_wire_layer M5
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 32
set clock_cluster_diameter 30
set clock_skew_limit 50
set sram_clock_cell BUFx4_ASAP7_75t_SL
set sram_clock_levels 2                  ;# SRAM clock buffers hang this many levels above the leaves

# TIMING REPAIR
set setup_margin 5
set slew_margin 20                       ;# percent
set cap_margin 20                        ;# percent
set hold_margin 12                       ;# flat timing reads the bank's hold 4 to 6 ps worse
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set scan_enable_cell BUFx4_ASAP7_75t_R

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]

# SCAN
set scan_chains 2
set scan_stripe 10.8                     ;# height of one pass of a chain across its half
