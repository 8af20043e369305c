# FLOORPLAN
set bank_master l1d_bank
set bank_columns 4
set channel_width 10.8                  ;# plain channel between bank columns, at most 12 um
set die_margin_x 2.16                   ;# die edge to core on the pin edges (west, east)
set die_margin_y 1.08                   ;# die edge to core on the edges without pins (south, north): four rows
set placement_grid_x 0.432              ;# sites (0.054) and the M3 and M5 tracks (0.036, 0.048) line up
set placement_grid_y 0.54               ;# two rows
set band_track_share 0.55               ;# share of the M4 and M6 tracks that the band's nets may fill
set band_layers {M4 M6}
set strip_utilization 0.50
set strip_min_width 21.6                ;# room for the port fan-in and the clock entry
set row_halo_y 2.16                     ;# rows kept off the banks' pin edges

# Units at the two ends, by instance path. The west units size the west strip
# but are not fenced, and the east units are fenced in the east strip. The
# configuration control sits with the fill port, since its busy and hold
# flops steer the fill bus and the L2 chain from there.
set west_units {u_lsu_port* u_rsp_gather/g_fifo* u_rsp_gather/gathered_* u_rsp_gather/g_gather* u_reset_stage/west_rst_n*}
set east_units {u_fill_port u_cfg_ctl u_l2_port/out_* u_l2_port/u_out_gate u_l2_port/l2_req_*}
set west_margin 5.4                     ;# strip rows kept free this far beyond the LSU pins

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# POWER GRID
# Width and pitch of each rail's straps; the specification derives them from the banks' current.
set rail_width 0.018
set strap_m5 {0.12 10.8}                ;# top's own rows only
set strap_m6 {0.288 10.8}
set strap_m7 {0.544 21.6}
set bank_strap_m6 {0.544 2.7}          ;# over the banks, at most the deck's 0.64 um width
set bank_strap_m7 {0.544 2.7}
set bank_strap_offset 2.0              ;# first strap's centre from the bank's lower and left edges
set strap_m8 {2.0 10.0}
set strap_m9 {2.0 10.0}                 ;# rails alternate every 5 um, two straps of a rail under each bump
set bump_pitch 50.0
set bump_columns {VSS 27.16 VDD 52.16}  ;# one column of each rail, the others every bump pitch

# SCAN
set scan_chains 16
set scan_stripe 10.8                    ;# width of one pass of a chain segment

# PLACEMENT
set place_density 0.25                  ;# the top's cells fill under a tenth of the band
set broadcast_pins {^(req_p[01]_|fill_(kind|entry|pa|global|data))}
set column_tap_cell BUFx6f_ASAP7_75t_L          ;# BUFx4 (R) took 115 ps into the two banks of a column

# CLOCK TREE
set port_logic_depth 2                  ;# gates between a port and its port registers
set clock_wire_layers {M6 M7}           ;# horizontal and vertical layer of the estimates
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 32
set clock_cluster_diameter 40
set clock_skew_limit 15
set bank_skew_limit 20.0

# TIMING REPAIR
set setup_margin 5
set hold_margin 5
set slew_margin 20                      ;# percent
set cap_margin 20                       ;# percent
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set input_hold_cell HB2xp67_ASAP7_75t_L
set input_hold_setup_reserve 150        ;# setup slack an input needs before it takes a delay cell
set input_hold_rounds 8

# GLOBAL ROUTE
set signal_layers M2-M7
set clock_layers M6-M7                    ;# clock wires off the band's M4 tracks
set layer_adjustment 0.20
set congestion_iterations 200

# DETAILED ROUTE AND FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
