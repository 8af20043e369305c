// One cache bank: 16 KB of data with its virtual tags, reverse directory slice and miss queue.
module l1d_bank
  import l1d_pkg::*;
#(
  parameter int MQ_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // REQUEST (two port buses, this bank's valid and port select)
  input  logic                  req_valid,
  input  logic                  req_port,
  input  logic                  req_replay,
  input  logic                  req_p0_store,
  input  logic [VA_LINE_W-1:0]  req_p0_line,      // VA[47:10]
  input  logic                  req_p0_half,      // VA[6]
  input  logic [ASID_W-1:0]     req_p0_asid,
  input  logic [ID_W-1:0]       req_p0_id,
  input  logic [DATA_W-1:0]     req_p0_wdata,
  input  logic [MASK_W-1:0]     req_p0_wmask,
  input  logic [VA_LINE_W-1:0]  req_p1_line,
  input  logic                  req_p1_half,
  input  logic [ASID_W-1:0]     req_p1_asid,
  input  logic [ID_W-1:0]       req_p1_id,
  output logic                  req_ready,
  output logic [1:0]            req_replay_want,

  // RESPONSE
  output logic                  rsp_valid,
  output logic                  rsp_store,
  output logic [ID_W-1:0]       rsp_id,
  output logic [DATA_W-1:0]     rsp_data,

  // FILL, ECHO AND MAINTENANCE
  input  logic                  fill_valid,
  input  logic [2:0]            fill_kind,
  input  logic [ENTRY_W-1:0]    fill_entry,
  input  logic [PA_W-1:0]       fill_pa,          // PA[55:10]
  input  logic                  fill_global,
  input  logic [DATA_W-1:0]     fill_data,
  output logic                  fill_ready,
  output logic                  fill_walk_done,

  // MISS AND STORE REQUESTS
  output logic                  mreq_valid,
  input  logic                  mreq_ready,
  output logic                  mreq_store,
  output logic [ENTRY_W-1:0]    mreq_entry,
  output logic [ASID_W-1:0]     mreq_asid,
  output logic [VA_LINE_W:0]    mreq_addr,        // {VA[47:10], VA[6]}
  output logic [DATA_W-1:0]     mreq_wdata,
  output logic [MASK_W-1:0]     mreq_wmask,
  output logic                  mreq_drained,

  // SCAN
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  // RESET AND PORT REGISTERS
  logic                     reset;
  logic                     lookup_valid;
  logic                     lookup_replay;
  logic                     lookup_port;
  logic                     lookup_store;
  logic                     lookup_ack;
  logic [ENTRY_W-1:0]       lookup_entry;
  logic [SET_W-1:0]         lookup_set;
  logic                     lookup_half;
  logic [TAG_W-1:0]         lookup_tag;
  logic [ASID_W-1:0]        lookup_asid;
  logic [ID_W-1:0]          lookup_id;
  logic                     lookup_buffer;
  logic [1:0][ENTRY_W-1:0]  candidate_entry;
  logic [1:0][SET_W-1:0]    candidate_set;
  logic [1:0]               candidate_half;
  logic [1:0]               candidate_ack;
  logic [TAG_W-1:0]         replay_tag;
  logic [ASID_W-1:0]        replay_asid;
  logic [ID_W-1:0]          replay_id;
  logic                     merge_buffer;
  logic [DATA_W-1:0]        store_wdata;
  logic [MASK_W-1:0]        store_wmask;
  logic                     take_packet;
  logic                     take_beat0;
  logic                     take_beat1;
  logic [ENTRY_W-1:0]       packet_entry;
  logic [PA_W-1:0]          packet_pa;
  logic                     packet_global;
  logic [ASID_W-1:0]        packet_asid;
  logic [DATA_W-1:0]        beat0;
  logic [DATA_W-1:0]        beat1;

  bank_in u_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reset           (reset),
    .req_valid       (req_valid),
    .req_port        (req_port),
    .req_replay      (req_replay),
    .req_p0_store    (req_p0_store),
    .req_p0_line     (req_p0_line),
    .req_p0_half     (req_p0_half),
    .req_p0_asid     (req_p0_asid),
    .req_p0_id       (req_p0_id),
    .req_p0_wdata    (req_p0_wdata),
    .req_p0_wmask    (req_p0_wmask),
    .req_p1_line     (req_p1_line),
    .req_p1_half     (req_p1_half),
    .req_p1_asid     (req_p1_asid),
    .req_p1_id       (req_p1_id),
    .candidate_entry (candidate_entry),
    .candidate_set   (candidate_set),
    .candidate_half  (candidate_half),
    .candidate_ack   (candidate_ack),
    .replay_tag      (replay_tag),
    .replay_asid     (replay_asid),
    .replay_id       (replay_id),
    .lookup_valid    (lookup_valid),
    .lookup_replay   (lookup_replay),
    .lookup_port     (lookup_port),
    .lookup_store    (lookup_store),
    .lookup_ack      (lookup_ack),
    .lookup_entry    (lookup_entry),
    .lookup_set      (lookup_set),
    .lookup_half     (lookup_half),
    .lookup_tag      (lookup_tag),
    .lookup_asid     (lookup_asid),
    .lookup_id       (lookup_id),
    .lookup_buffer   (lookup_buffer),
    .merge_buffer    (merge_buffer),
    .store_wdata     (store_wdata),
    .store_wmask     (store_wmask),
    .take_packet     (take_packet),
    .take_beat0      (take_beat0),
    .take_beat1      (take_beat1),
    .fill_entry      (fill_entry),
    .fill_pa         (fill_pa),
    .fill_global     (fill_global),
    .fill_data       (fill_data),
    .packet_entry    (packet_entry),
    .packet_pa       (packet_pa),
    .packet_global   (packet_global),
    .packet_asid     (packet_asid),
    .beat0           (beat0),
    .beat1           (beat1)
  );

  // SLOT SCHEDULER
  logic                     compare_valid;
  logic [ENTRY_W-1:0]       free_count;
  logic [1:0]               replay_pending;
  logic                     any_pin;
  logic                     pin_dir_match;
  logic                     victim_blocked;
  logic                     fill_stale;
  logic                     fill_shared;
  logic                     dir_read;
  logic                     fill_pending;
  logic                     fill_write;
  logic                     fill_install;
  logic                     echo_dir;
  logic                     flush_go;
  logic                     config_arrive;
  logic                     config_flush;
  logic                     walk_read;
  logic [SET_W-1:0]         walk_set;
  logic                     walk_compare;
  logic [SET_W-1:0]         walk_compare_set;

  bank_ctl u_ctl (
    .clk              (clk),
    .reset            (reset),
    .req_valid        (req_valid),
    .lookup_valid     (lookup_valid),
    .lookup_store     (lookup_store),
    .compare_valid    (compare_valid),
    .req_ready        (req_ready),
    .req_replay_want  (req_replay_want),
    .free_count       (free_count),
    .replay_pending   (replay_pending),
    .any_pin          (any_pin),
    .pin_dir_match    (pin_dir_match),
    .victim_blocked   (victim_blocked),
    .fill_valid       (fill_valid),
    .fill_kind        (fill_kind),
    .fill_ready       (fill_ready),
    .fill_walk_done   (fill_walk_done),
    .take_packet      (take_packet),
    .take_beat0       (take_beat0),
    .take_beat1       (take_beat1),
    .dir_read         (dir_read),
    .fill_pending     (fill_pending),
    .fill_write       (fill_write),
    .fill_install     (fill_install),
    .echo_dir         (echo_dir),
    .flush_go         (flush_go),
    .config_arrive    (config_arrive),
    .config_flush     (config_flush),
    .walk_read        (walk_read),
    .walk_set         (walk_set),
    .walk_compare     (walk_compare),
    .walk_compare_set (walk_compare_set)
  );

  // TAGS
  logic                     compare_replay;
  logic                     compare_port;
  logic                     compare_store;
  logic                     compare_ack;
  logic [SET_W-1:0]         compare_set;
  logic                     compare_half;
  logic [TAG_W-1:0]         compare_tag;
  logic [ASID_W-1:0]        compare_asid;
  logic [ID_W-1:0]          compare_id;
  logic                     compare_buffer;
  logic                     hit;
  logic [1:0]               hit_way;
  logic [VA_LINE_W-1:0]     fill_line;
  logic [ASID_W-1:0]        fill_asid;
  logic [SET_W-1:0]         fill_set;
  logic [1:0]               fill_way;
  logic                     victim_valid;
  logic                     dir_invalidate;
  logic [SET_W-1:0]         dir_invalidate_set;
  logic [1:0]               dir_invalidate_way;
  logic [3:0]               walk_match;
  logic [3:0]               victim_pinned;
  logic                     own_pinned;
  logic [1:0]               own_pin_way;

  tag_stage u_tag (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_replay      (lookup_replay),
    .lookup_port        (lookup_port),
    .lookup_store       (lookup_store),
    .lookup_ack         (lookup_ack),
    .lookup_set         (lookup_set),
    .lookup_half        (lookup_half),
    .lookup_tag         (lookup_tag),
    .lookup_asid        (lookup_asid),
    .lookup_id          (lookup_id),
    .lookup_buffer      (lookup_buffer),
    .own_pinned         (own_pinned),
    .own_pin_way        (own_pin_way),
    .compare_valid      (compare_valid),
    .compare_replay     (compare_replay),
    .compare_port       (compare_port),
    .compare_store      (compare_store),
    .compare_ack        (compare_ack),
    .compare_set        (compare_set),
    .compare_half       (compare_half),
    .compare_tag        (compare_tag),
    .compare_asid       (compare_asid),
    .compare_id         (compare_id),
    .compare_buffer     (compare_buffer),
    .hit                (hit),
    .hit_way            (hit_way),
    .fill_pending       (fill_pending),
    .fill_line          (fill_line),
    .fill_asid          (fill_asid),
    .fill_global        (packet_global),
    .fill_stale         (fill_stale),
    .fill_shared        (fill_shared),
    .victim_pinned      (victim_pinned),
    .fill_write         (fill_write),
    .fill_install       (fill_install),
    .fill_set           (fill_set),
    .fill_way           (fill_way),
    .victim_valid       (victim_valid),
    .victim_blocked     (victim_blocked),
    .dir_invalidate     (dir_invalidate),
    .dir_invalidate_set (dir_invalidate_set),
    .dir_invalidate_way (dir_invalidate_way),
    .flush_go           (flush_go),
    .walk_read          (walk_read),
    .walk_set           (walk_set),
    .walk_compare       (walk_compare),
    .walk_compare_set   (walk_compare_set),
    .walk_asid          (packet_asid),
    .walk_match         (walk_match)
  );

  // DATA
  logic                     respond;
  logic                     update;

  data_stage u_data (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .compare_valid  (compare_valid),
    .compare_ack    (compare_ack),
    .compare_id     (compare_id),
    .compare_set    (compare_set),
    .compare_half   (compare_half),
    .compare_buffer (compare_buffer),
    .hit_way        (hit_way),
    .respond        (respond),
    .update         (update),
    .fill_write     (fill_write),
    .fill_install   (fill_install),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .beat0          (beat0),
    .beat1          (beat1),
    .merge_buffer   (merge_buffer),
    .store_wdata    (store_wdata),
    .store_wmask    (store_wmask),
    .rsp_valid      (rsp_valid),
    .rsp_store      (rsp_store),
    .rsp_id         (rsp_id),
    .rsp_data       (rsp_data)
  );

  // REVERSE DIRECTORY
  logic                     echo_keep;
  logic [SET_W-1:0]         echo_keep_set;
  logic [1:0]               echo_keep_way;

  rdir u_dir (
    .clk                (clk),
    .reset              (reset),
    .dir_read           (dir_read),
    .packet_pa          (packet_pa),
    .fill_write         (fill_write),
    .echo_dir           (echo_dir),
    .fill_set           (fill_set),
    .fill_way           (fill_way),
    .victim_valid       (victim_valid),
    .echo_keep          (echo_keep),
    .echo_keep_set      (echo_keep_set),
    .echo_keep_way      (echo_keep_way),
    .walk_compare       (walk_compare),
    .walk_compare_set   (walk_compare_set),
    .walk_match         (walk_match),
    .flush_go           (flush_go),
    .dir_invalidate     (dir_invalidate),
    .dir_invalidate_set (dir_invalidate_set),
    .dir_invalidate_way (dir_invalidate_way)
  );

  // MISS QUEUE
  miss_queue #(
    .MQ_DEPTH (MQ_DEPTH)
  ) u_queue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_replay      (lookup_replay),
    .lookup_entry       (lookup_entry),
    .lookup_set         (lookup_set),
    .lookup_tag         (lookup_tag),
    .lookup_asid        (lookup_asid),
    .replay_tag         (replay_tag),
    .replay_asid        (replay_asid),
    .replay_id          (replay_id),
    .candidate_entry    (candidate_entry),
    .candidate_set      (candidate_set),
    .candidate_half     (candidate_half),
    .candidate_ack      (candidate_ack),
    .replay_pending     (replay_pending),
    .compare_valid      (compare_valid),
    .compare_replay     (compare_replay),
    .compare_port       (compare_port),
    .compare_store      (compare_store),
    .compare_ack        (compare_ack),
    .compare_set        (compare_set),
    .compare_half       (compare_half),
    .compare_tag        (compare_tag),
    .compare_asid       (compare_asid),
    .compare_id         (compare_id),
    .hit                (hit),
    .hit_way            (hit_way),
    .respond            (respond),
    .update             (update),
    .store_wdata        (store_wdata),
    .store_wmask        (store_wmask),
    .packet_entry       (packet_entry),
    .packet_dir_set     (packet_pa[SET_W-1:0]),
    .fill_line          (fill_line),
    .fill_asid          (fill_asid),
    .fill_global        (packet_global),
    .fill_stale         (fill_stale),
    .fill_shared        (fill_shared),
    .echo_dir           (echo_dir),
    .echo_keep          (echo_keep),
    .echo_keep_set      (echo_keep_set),
    .echo_keep_way      (echo_keep_way),
    .config_arrive      (config_arrive),
    .config_flush       (config_flush),
    .config_asid        (packet_asid),
    .fill_write         (fill_write),
    .fill_set           (fill_set),
    .fill_way           (fill_way),
    .dir_invalidate     (dir_invalidate),
    .dir_invalidate_set (dir_invalidate_set),
    .dir_invalidate_way (dir_invalidate_way),
    .walk_compare       (walk_compare),
    .walk_compare_set   (walk_compare_set),
    .walk_match         (walk_match),
    .flush_go           (flush_go),
    .any_pin            (any_pin),
    .pin_dir_match      (pin_dir_match),
    .victim_pinned      (victim_pinned),
    .own_pinned         (own_pinned),
    .own_pin_way        (own_pin_way),
    .free_count         (free_count),
    .mreq_valid         (mreq_valid),
    .mreq_ready         (mreq_ready),
    .mreq_store         (mreq_store),
    .mreq_entry         (mreq_entry),
    .mreq_asid          (mreq_asid),
    .mreq_addr          (mreq_addr),
    .mreq_wdata         (mreq_wdata),
    .mreq_wmask         (mreq_wmask),
    .mreq_drained       (mreq_drained)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = 2'b00;

endmodule
