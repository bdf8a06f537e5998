// Top level of the posted-interrupt stash unit.
module isu
  import isu_pkg::*;
#(
  parameter int COALESCE_ENTRIES = 6
) (
  // CLOCKS AND RESET
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clken,
  input  logic                    clk_sensor,

  // INGRESS
  input  logic                    ing_valid,
  input  logic [63:0]             ing_data,
  output logic                    ing_ready,

  // CHI LINK ACTIVATION
  output logic                    link_tx_activereq,
  input  logic                    link_tx_activeack,
  input  logic                    link_rx_activereq,
  output logic                    link_rx_activeack,

  // CHI REQ OUT
  output logic                    req_flitv,
  output logic [REQ_W-1:0]        req_flit,
  input  logic                    req_lcrdv,

  // CHI RSP IN
  input  logic                    rspin_flitv,
  input  logic [RSP_W-1:0]        rspin_flit,
  output logic                    rspin_lcrdv,

  // CHI SNP IN
  input  logic                    snp_flitv,
  input  logic [SNP_W-1:0]        snp_flit,
  output logic                    snp_lcrdv,

  // CHI RSP OUT
  output logic                    rspout_flitv,
  output logic [RSP_W-1:0]        rspout_flit,
  input  logic                    rspout_lcrdv,

  // CHI DAT IN
  input  logic                    datin_flitv,
  input  logic [DAT_W-1:0]        datin_flit,
  output logic                    datin_lcrdv,

  // CHI DAT OUT
  output logic                    datout_flitv,
  output logic [DAT_W-1:0]        datout_flit,
  input  logic                    datout_lcrdv,

  // NOTIFICATION
  output logic                    ntf_valid,
  output logic [31:0]             ntf_data,
  input  logic                    ntf_ready,

  // AXI4-LITE ON CLK_REG
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [15:0]             axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [15:0]             axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,

  // POWER CONTROLLER
  output logic [9:0]              pmc_temp_code,
  output logic                    pmc_temp_valid,
  output logic                    pmc_alarm,

  // SCAN
  input  logic                    scan_en,
  input  logic                    test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             scan_in,   // read by the chains stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]             scan_out
);

  localparam int ENTRY_W = $clog2(COALESCE_ENTRIES);

  // RESET
  logic rst_sync_n;
  logic port_rst_n;

  isu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // A second synchronizer only gates the CHI and notification handshake
  // outputs. The main reset has a large fanout, and its buffer tree would
  // otherwise sit between a port flop and its port.
  isu_reset_sync u_reset_sync_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n)
  );

  // INGRESS QUEUE
  logic                     message_valid;
  logic [LINE_ADDR_W-1:0]   message_addr;
  logic [VECTOR_W-1:0]      message_vector;
  logic                     message_ready;
  logic                     reserved_error;

  isu_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .port_rst_n     (port_rst_n),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_ready      (ing_ready),
    .out_valid      (message_valid),
    .out_addr       (message_addr),
    .out_vector     (message_vector),
    .out_ready      (message_ready),
    .reserved_error (reserved_error)
  );

  // COALESCING BUFFER
  logic [1:0]                       issue_valid;
  logic [1:0][ENTRY_W-1:0]          issue_entry;
  logic [1:0][LINE_ADDR_W-1:0]      issue_addr;
  logic [1:0]                       bank_ready;
  logic [1:0]                       issue_grant;
  logic [1:0]                       issue_taken;
  logic [1:0]                       t_cancel;
  logic [1:0][ENTRY_W-1:0]          t_entry;
  logic [1:0]                       c_fetch;
  logic [1:0]                       c_wait;
  logic [1:0]                       c_queue;
  logic [1:0]                       c_turn;
  logic [1:0]                       c_cancel;
  logic [1:0][ENTRY_W-1:0]          c_entry;
  logic [1:0]                       w_retire;
  logic [1:0][ENTRY_W-1:0]          w_entry;
  logic [PIR_W-1:0]                 w_mask;
  logic                             wait_release;
  logic [1:0]                       move_count;
  logic [1:0][VECTOR_W-1:0]         move_vectors;
  logic                             park_match;
  logic                             park_room;
  logic                             park_take;
  logic                             fill_done;
  logic                             fill_merge;
  logic [LINE_ADDR_W-1:0]           fill_addr;
  logic [LINE_ADDR_W-1:0]           fill_query_addr;
  logic                             fill_query_waiting;
  logic                             snoop_valid;
  logic [LINE_ADDR_W-1:0]           snoop_addr;
  logic                             snoop_capture;
  logic [PIR_W-1:0]                 claim_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                             event_taken;    // not read, ACCEPTED counts on ing
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                       event_merges;
  logic                             coalesce_empty;

  isu_coalesce #(
    .COALESCE_ENTRIES (COALESCE_ENTRIES)
  ) u_coalesce (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .in_valid       (message_valid),
    .in_addr        (message_addr),
    .in_vector      (message_vector),
    .in_ready       (message_ready),
    .issue_valid    (issue_valid),
    .issue_entry    (issue_entry),
    .issue_addr     (issue_addr),
    .bank_ready     (bank_ready),
    .issue_grant    (issue_grant),
    .issue_taken    (issue_taken),
    .t_cancel       (t_cancel),
    .t_entry        (t_entry),
    .c_fetch        (c_fetch),
    .c_wait         (c_wait),
    .c_queue        (c_queue),
    .c_turn         (c_turn),
    .c_cancel       (c_cancel),
    .c_entry        (c_entry),
    .w_retire       (w_retire),
    .w_entry        (w_entry),
    .w_mask         (w_mask),
    .wait_release   (wait_release),
    .move_count     (move_count),
    .move_vectors   (move_vectors),
    .park_match     (park_match),
    .park_room      (park_room),
    .park_take      (park_take),
    .fill_done      (fill_done),
    .fill_addr      (fill_addr),
    .fill_query_addr    (fill_query_addr),
    .fill_query_waiting (fill_query_waiting),
    .snoop_valid    (snoop_valid),
    .snoop_addr     (snoop_addr),
    .snoop_capture  (snoop_capture),
    .claim_mask     (claim_mask),
    .event_taken    (event_taken),
    .event_merges   (event_merges),
    .empty          (coalesce_empty)
  );

  // LINE-BUFFER BANKS
  logic [1:0][LINE_ADDR_W-1:0]      c_addr;
  logic                             fetch_room;
  logic [INDEX_W-1:0]               fetch_index;
  logic [1:0][1:0]                  fetch_way;
  logic [1:0]                       fetch_evict;
  logic                             copy_c_room;
  logic [1:0]                       copy_alloc;
  logic [1:0][LINE_ADDR_W-1:0]      copy_addr;
  logic [1:0][1:0]                  copy_way;
  logic [1:0]                       ack_in_set;
  logic [1:0][SET_W:0]              ack_query;
  logic [1:0]                       fill_read_ok;
  logic [1:0]                       fill_read;
  logic [SET_W-1:0]                 fill_read_set;
  logic [1:0]                       fill_pending;
  logic                             fill_room;
  logic [SET_W-1:0]                 fill_set;
  logic [1:0]                       fill_way;
  logic                             fill_stash;
  logic [TAG_WORD_W-1:0]            fill_word;
  logic [LINE_W-1:0]                fill_line;
  logic [CORE_W-1:0]                fill_core;
  logic [VECTOR_W-1:0]              fill_nv;
  logic [1:0]                       fill_write;
  logic [1:0]                       read_request;
  logic [1:0][SET_W-1:0]            read_set;
  logic [1:0][1:0]                  read_way;
  logic [1:0]                       read_ok;
  logic [1:0]                       read_grant;
  logic [1:0]                       read_hold;
  logic                             copy_done;
  logic                             done_bank;
  logic [SET_W-1:0]                 done_set;
  logic [1:0]                       done_way;
  logic                             done_stash;
  logic [INDEX_W-1:0]               done_fetch;
  logic [1:0]                       snoop_start;
  logic [1:0]                       snoop_ready;
  logic [1:0]                       bank_hit;
  logic [1:0][LINE_W-1:0]           bank_line;

  isu_bank #(
    .BANK    (0),
    .ENTRY_W (ENTRY_W)
  ) u_bank0 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .issue_ready      (bank_ready[0]),
    .issue_grant      (issue_grant[0]),
    .merge_valid      (issue_valid[0]),
    .merge_entry      (issue_entry[0]),
    .merge_addr       (issue_addr[0]),
    .merge_taken      (issue_taken[0]),
    .t_cancel         (t_cancel[0]),
    .t_entry          (t_entry[0]),
    .c_fetch          (c_fetch[0]),
    .c_wait           (c_wait[0]),
    .c_queue          (c_queue[0]),
    .c_turn           (c_turn[0]),
    .c_cancel         (c_cancel[0]),
    .c_entry          (c_entry[0]),
    .w_retire         (w_retire[0]),
    .w_entry          (w_entry[0]),
    .w_mask           (w_mask),
    .c_addr           (c_addr[0]),
    .fetch_room       (fetch_room),
    .ack_query        (ack_query[0]),
    .ack_in_set       (ack_in_set[0]),
    .fetch_way        (fetch_way[0]),
    .fetch_evict      (fetch_evict[0]),
    .copy_room        (copy_c_room),
    .copy_alloc       (copy_alloc[0]),
    .copy_addr        (copy_addr[0]),
    .copy_way         (copy_way[0]),
    .fill_read_ok     (fill_read_ok[0]),
    .fill_read        (fill_read[0]),
    .fill_read_set    (fill_read_set),
    .fill_pending     (fill_pending[0]),
    .fill_room        (fill_room),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_stash       (fill_stash),
    .fill_word        (fill_word),
    .fill_line        (fill_line),
    .fill_write       (fill_write[0]),
    .copy_request     (read_request[0]),
    .copy_set         (read_set[0]),
    .copy_read_way    (read_way[0]),
    .copy_ok          (read_ok[0]),
    .copy_grant       (read_grant[0]),
    .copy_hold        (read_hold[0]),
    .copy_done        (copy_done && done_bank == 1'b0),
    .copy_done_set    (done_set),
    .copy_done_way    (done_way),
    .copy_done_stash  (done_stash),
    .snoop_valid      (snoop_valid),
    .snoop_ready      (snoop_ready[0]),
    .snoop_start      (snoop_start[0]),
    .snoop_addr       (snoop_addr),
    .snoop_hit        (bank_hit[0]),
    .line_out         (bank_line[0])
  );

  isu_bank #(
    .BANK    (1),
    .ENTRY_W (ENTRY_W)
  ) u_bank1 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .issue_ready      (bank_ready[1]),
    .issue_grant      (issue_grant[1]),
    .merge_valid      (issue_valid[1]),
    .merge_entry      (issue_entry[1]),
    .merge_addr       (issue_addr[1]),
    .merge_taken      (issue_taken[1]),
    .t_cancel         (t_cancel[1]),
    .t_entry          (t_entry[1]),
    .c_fetch          (c_fetch[1]),
    .c_wait           (c_wait[1]),
    .c_queue          (c_queue[1]),
    .c_turn           (c_turn[1]),
    .c_cancel         (c_cancel[1]),
    .c_entry          (c_entry[1]),
    .w_retire         (w_retire[1]),
    .w_entry          (w_entry[1]),
    .w_mask           (w_mask),
    .c_addr           (c_addr[1]),
    .fetch_room       (fetch_room),
    .ack_query        (ack_query[1]),
    .ack_in_set       (ack_in_set[1]),
    .fetch_way        (fetch_way[1]),
    .fetch_evict      (fetch_evict[1]),
    .copy_room        (copy_c_room),
    .copy_alloc       (copy_alloc[1]),
    .copy_addr        (copy_addr[1]),
    .copy_way         (copy_way[1]),
    .fill_read_ok     (fill_read_ok[1]),
    .fill_read        (fill_read[1]),
    .fill_read_set    (fill_read_set),
    .fill_pending     (fill_pending[1]),
    .fill_room        (fill_room),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_stash       (fill_stash),
    .fill_word        (fill_word),
    .fill_line        (fill_line),
    .fill_write       (fill_write[1]),
    .copy_request     (read_request[1]),
    .copy_set         (read_set[1]),
    .copy_read_way    (read_way[1]),
    .copy_ok          (read_ok[1]),
    .copy_grant       (read_grant[1]),
    .copy_hold        (read_hold[1]),
    .copy_done        (copy_done && done_bank == 1'b1),
    .copy_done_set    (done_set),
    .copy_done_way    (done_way),
    .copy_done_stash  (done_stash),
    .snoop_valid      (snoop_valid),
    .snoop_ready      (snoop_ready[1]),
    .snoop_start      (snoop_start[1]),
    .snoop_addr       (snoop_addr),
    .snoop_hit        (bank_hit[1]),
    .line_out         (bank_line[1])
  );

  // COHERENCE AND ORDERING ENGINE
  logic [NODE_W-1:0]        node_id;
  logic [NODE_W-1:0]        home_nid;
  logic                     copy_f_room;
  logic [1:0]               copy_settling;
  logic                     copy_req_valid;
  logic [INDEX_W-1:0]       copy_req_index;
  logic                     copy_req_stash;
  logic [LINE_ADDR_W-1:0]   copy_req_addr;
  logic [CORE_W-1:0]        copy_req_core;
  logic                     copy_req_taken;
  logic                     copy_resp_valid;
  logic [TXN_W-1:0]         copy_resp_txn;
  logic [TXN_W-1:0]         copy_resp_dbid;
  logic                     copy_resp_error;
  logic                     copy_dat_valid;
  logic                     copy_dat_second;
  logic [TXN_W-1:0]         copy_dat_txn;
  logic [2:0]               copy_dat_resp;
  logic [BEAT_W-1:0]        copy_dat_beat;
  logic                     copy_dat_taken;
  logic                     copy_freed;
  logic                     copy_hit;
  logic [INDEX_W-1:0]       copy_index;
  logic                     copy_hit_stash;
  logic [INDEX_W-1:0]       copy_entry;
  logic                     copy_priority;
  logic                     copy_mark;
  logic                     copy_notified;
  logic                     error_valid;
  logic [3:0]               error_code;
  logic [7:0]               error_info;
  logic                     event_snoop;
  logic                     event_fetch;
  logic                     event_write_back;
  logic                     event_stash;
  logic                     event_notification;
  logic                     tx_up;
  logic                     rx_up;
  logic                     coherence_empty;
  logic                     stash_empty;

  isu_coherence u_coherence (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .port_rst_n         (port_rst_n),
    .node_id            (node_id),
    .home_nid           (home_nid),
    .link_tx_activereq  (link_tx_activereq),
    .link_tx_activeack  (link_tx_activeack),
    .link_rx_activereq  (link_rx_activereq),
    .link_rx_activeack  (link_rx_activeack),
    .req_flitv          (req_flitv),
    .req_flit           (req_flit),
    .req_lcrdv          (req_lcrdv),
    .rspin_flitv        (rspin_flitv),
    .rspin_flit         (rspin_flit),
    .rspin_lcrdv        (rspin_lcrdv),
    .snp_flitv          (snp_flitv),
    .snp_flit           (snp_flit),
    .snp_lcrdv          (snp_lcrdv),
    .rspout_flitv       (rspout_flitv),
    .rspout_flit        (rspout_flit),
    .rspout_lcrdv       (rspout_lcrdv),
    .datin_flitv        (datin_flitv),
    .datin_flit         (datin_flit),
    .datin_lcrdv        (datin_lcrdv),
    .datout_flitv       (datout_flitv),
    .datout_flit        (datout_flit),
    .datout_lcrdv       (datout_lcrdv),
    .park_addr          (message_addr),
    .park_vector        (message_vector),
    .park_take          (park_take),
    .park_match         (park_match),
    .park_room          (park_room),
    .move_count         (move_count),
    .move_vectors       (move_vectors),
    .fill_done          (fill_done),
    .fill_merge         (fill_merge),
    .snoop_valid        (snoop_valid),
    .snoop_addr         (snoop_addr),
    .snoop_capture      (snoop_capture),
    .snoop_mask         (claim_mask),
    .c_fetch            (c_fetch),
    .c_addr             (c_addr),
    .fetch_way          (fetch_way),
    .fetch_evict        (fetch_evict),
    .fetch_room         (fetch_room),
    .fetch_index        (fetch_index),
    .ack_query          (ack_query),
    .ack_in_set         (ack_in_set),
    .fill_read_ok       (fill_read_ok),
    .fill_read          (fill_read),
    .fill_read_set      (fill_read_set),
    .fill_pending       (fill_pending),
    .fill_room          (fill_room),
    .fill_set           (fill_set),
    .fill_way           (fill_way),
    .fill_stash         (fill_stash),
    .fill_word          (fill_word),
    .fill_line          (fill_line),
    .fill_addr          (fill_addr),
    .fill_core          (fill_core),
    .fill_nv            (fill_nv),
    .fill_write         (fill_write),
    .fill_query_addr    (fill_query_addr),
    .fill_query_waiting (fill_query_waiting),
    .snoop_start        (snoop_start),
    .snoop_ready        (snoop_ready),
    .bank_hit           (bank_hit),
    .bank_line          (bank_line),
    .copy_room          (copy_f_room),
    .copy_settling      (copy_settling),
    .copy_req_valid     (copy_req_valid),
    .copy_req_index     (copy_req_index),
    .copy_req_stash     (copy_req_stash),
    .copy_req_addr      (copy_req_addr),
    .copy_req_core      (copy_req_core),
    .copy_req_taken     (copy_req_taken),
    .copy_resp_valid    (copy_resp_valid),
    .copy_resp_txn      (copy_resp_txn),
    .copy_resp_dbid     (copy_resp_dbid),
    .copy_resp_error    (copy_resp_error),
    .copy_dat_valid     (copy_dat_valid),
    .copy_dat_second    (copy_dat_second),
    .copy_dat_txn       (copy_dat_txn),
    .copy_dat_resp      (copy_dat_resp),
    .copy_dat_beat      (copy_dat_beat),
    .copy_dat_taken     (copy_dat_taken),
    .copy_done          (copy_done),
    .copy_done_stash    (done_stash),
    .copy_done_fetch    (done_fetch),
    .copy_freed         (copy_freed),
    .copy_hit           (copy_hit),
    .copy_index         (copy_index),
    .copy_stash         (copy_hit_stash),
    .copy_entry         (copy_entry),
    .copy_priority      (copy_priority),
    .copy_mark          (copy_mark),
    .copy_notified      (copy_notified),
    .reserved_error     (reserved_error),
    .error_valid        (error_valid),
    .error_code         (error_code),
    .error_info         (error_info),
    .wait_release       (wait_release),
    .event_snoop        (event_snoop),
    .event_fetch        (event_fetch),
    .tx_up              (tx_up),
    .rx_up              (rx_up),
    .empty              (coherence_empty)
  );

  // STASH AND NOTIFICATION ENGINE
  // Stage C acts in one bank a cycle, so the banks share the allocation port.
  logic c_bank;

  assign c_bank = copy_alloc[1];

  isu_stash u_stash (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .port_rst_n         (port_rst_n),
    .c_alloc            (|copy_alloc),
    .c_addr             (copy_addr[c_bank]),
    .c_way              (copy_way[c_bank]),
    .c_fetch            (fetch_index),
    .c_room             (copy_c_room),
    .c_pending          (copy_settling),
    .f_want             ((|fill_pending) && fill_stash),
    .f_alloc            ((|fill_write) && fill_stash),
    .f_addr             (fill_addr),
    .f_way              (fill_way),
    .f_core             (fill_core),
    .f_nv               (fill_nv),
    .f_room             (copy_f_room),
    .req_valid          (copy_req_valid),
    .req_index          (copy_req_index),
    .req_stash          (copy_req_stash),
    .req_addr           (copy_req_addr),
    .req_core           (copy_req_core),
    .req_taken          (copy_req_taken),
    .resp_valid         (copy_resp_valid),
    .resp_txn           (copy_resp_txn),
    .resp_dbid          (copy_resp_dbid),
    .resp_error         (copy_resp_error),
    .ntf_valid          (ntf_valid),
    .ntf_data           (ntf_data),
    .ntf_ready          (ntf_ready),
    .snoop_addr         (snoop_addr),
    .snoop_hit          (copy_hit),
    .snoop_index        (copy_index),
    .snoop_stash        (copy_hit_stash),
    .snoop_entry        (copy_entry),
    .snoop_priority     (copy_priority),
    .snoop_mark         (copy_mark),
    .snoop_notified     (copy_notified),
    .read_request       (read_request),
    .read_set           (read_set),
    .read_way           (read_way),
    .read_hold          (read_hold),
    .read_ok            (read_ok),
    .read_grant         (read_grant),
    .bank_line          (bank_line),
    .done_valid         (copy_done),
    .done_bank          (done_bank),
    .done_set           (done_set),
    .done_way           (done_way),
    .done_stash         (done_stash),
    .done_fetch         (done_fetch),
    .dat_valid          (copy_dat_valid),
    .dat_second         (copy_dat_second),
    .dat_txn            (copy_dat_txn),
    .dat_resp           (copy_dat_resp),
    .dat_beat           (copy_dat_beat),
    .dat_taken          (copy_dat_taken),
    .freed              (copy_freed),
    .event_stash        (event_stash),
    .event_write_back   (event_write_back),
    .event_notification (event_notification),
    .empty              (stash_empty)
  );

  // SENSOR
  logic [9:0] sensor_code;
  logic       sensor_valid;
  logic       sensor_alarm;
  logic [9:0] temp_code;
  logic       temp_update;
  logic       alarm;

  thermal_sensor u_sensor (
    .clk   (clk_sensor),
    .code  (sensor_code),
    .valid (sensor_valid),
    .alarm (sensor_alarm)
  );

  isu_sensor_if u_sensor_if (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .sensor_code    (sensor_code),
    .sensor_valid   (sensor_valid),
    .sensor_alarm   (sensor_alarm),
    .temp_code      (temp_code),
    .temp_update    (temp_update),
    .alarm          (alarm),
    .pmc_temp_code  (pmc_temp_code),
    .pmc_temp_valid (pmc_temp_valid),
    .pmc_alarm      (pmc_alarm)
  );

  // REGISTERS
  logic [1:0] event_accepted;
  logic [3:0] status_bits;
  logic       idle;

  // Messages are counted at the ing handshake, so one that still waits in the
  // ingress queue has been counted, and so has one with reserved bits.
  assign event_accepted = 2'(ing_valid && ing_ready);
  assign idle = !message_valid && coalesce_empty && coherence_empty && stash_empty && !ntf_valid;
  assign status_bits = {ntf_valid && !ntf_ready, idle, rx_up, tx_up};

  isu_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .reg_clken          (reg_clken),
    .core_rst_n         (rst_sync_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .node_id            (node_id),
    .home_nid           (home_nid),
    .event_accepted     (event_accepted),
    .event_merges       (event_merges + 2'(fill_merge)),
    .event_stash        (event_stash),
    .event_notification (event_notification),
    .event_snoop        (event_snoop),
    .event_fetch        (event_fetch),
    .event_write_back   (event_write_back),
    .status_bits        (status_bits),
    .error_valid        (error_valid),
    .error_code         (error_code),
    .error_info         (error_info),
    .temp_code          (temp_code),
    .temp_update        (temp_update),
    .alarm              (alarm)
  );

  // SCAN
  // The chains are stitched in the layout, which drives scan_out then.
  assign scan_out = '0;

endmodule
