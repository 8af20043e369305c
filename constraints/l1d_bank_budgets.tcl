# The top's share of each bank-port cycle in ps, counted from the mean clock arrival at the bank's
# registers: setup from the worst position at SS, hold from the nearest at SS and at FF, each with
# its group's margin (specification, Port budgets). The hold budget is the top's least delay, which the
# shift mode shares.
set port_budgets {
  input  600  30 {req_p0_wdata* req_p0_wmask*}
  input  725  35 {req_p0_asid* req_p0_line*}
  input  575  45 {req_p0_store}
  input  680  50 {req_p0_half req_p0_id*}
  input  720  65 {req_p1_*}
  input  645 100 {req_valid}
  input  620  95 {req_port}
  input  640  95 {req_replay}
  output 600   0 {req_ready req_replay_want*}
  output 770   0 {rsp_data*}
  output 805  15 {rsp_store}
  output 695   5 {rsp_valid rsp_id*}
  input  785  55 {fill_data*}
  input  790  50 {fill_entry* fill_pa* fill_global}
  input  625  75 {fill_valid}
  input  580  55 {fill_kind*}
  output 680   0 {fill_ready fill_walk_done}
  input  615  70 {mreq_ready}
  output 415   0 {mreq_wdata* mreq_wmask*}
  output 640   0 {mreq_valid mreq_store mreq_entry* mreq_asid* mreq_addr* mreq_drained}
  input  595  45 {rst_n}
  input  600   0 {scan_en}
  input  280  20 {scan_in*}
  output 645   0 {scan_out*}
}
