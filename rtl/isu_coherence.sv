// Coherence and ordering engine: CHI channels, fetches, fills and snoops.
module isu_coherence
  import isu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,     // gates the handshake outputs only
  input  logic [NODE_W-1:0]             node_id,
  input  logic [NODE_W-1:0]             home_nid,

  // CHI LINK ACTIVATION
  output logic                          link_tx_activereq,
  input  logic                          link_tx_activeack,
  input  logic                          link_rx_activereq,
  output logic                          link_rx_activeack,

  // CHI CHANNELS
  output logic                          req_flitv,
  output logic [REQ_W-1:0]              req_flit,
  input  logic                          req_lcrdv,
  input  logic                          rspin_flitv,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RSP_W-1:0]              rspin_flit,     // TgtID, SrcID and Resp are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          rspin_lcrdv,
  input  logic                          snp_flitv,
  input  logic [SNP_W-1:0]              snp_flit,
  output logic                          snp_lcrdv,
  output logic                          rspout_flitv,
  output logic [RSP_W-1:0]              rspout_flit,
  input  logic                          rspout_lcrdv,
  input  logic                          datin_flitv,
  input  logic [DAT_W-1:0]              datin_flit,
  output logic                          datin_lcrdv,
  output logic                          datout_flitv,
  output logic [DAT_W-1:0]              datout_flit,
  input  logic                          datout_lcrdv,

  // COALESCING BUFFER
  input  logic [LINE_ADDR_W-1:0]        park_addr,
  input  logic [VECTOR_W-1:0]           park_vector,
  input  logic                          park_take,
  output logic                          park_match,
  output logic                          park_room,
  input  logic [1:0]                    move_count,
  input  logic [1:0][VECTOR_W-1:0]      move_vectors,
  output logic                          fill_done,
  output logic                          fill_merge,
  output logic                          snoop_valid,
  output logic [LINE_ADDR_W-1:0]        snoop_addr,
  output logic                          snoop_capture,
  input  logic [PIR_W-1:0]              snoop_mask,

  // BANKS, STAGE C
  input  logic [1:0]                    c_fetch,
  input  logic [1:0][LINE_ADDR_W-1:0]   c_addr,
  input  logic [1:0][1:0]               fetch_way,
  input  logic [1:0]                    fetch_evict,
  output logic                          fetch_room,
  output logic [INDEX_W-1:0]            fetch_index,
  input  logic [1:0][SET_W:0]           ack_query,
  output logic [1:0]                    ack_in_set,

  // BANKS, FILL WRITES
  input  logic [1:0]                    fill_read_ok,
  output logic [1:0]                    fill_read,
  output logic [SET_W-1:0]              fill_read_set,
  output logic [1:0]                    fill_pending,
  output logic                          fill_room,
  output logic [SET_W-1:0]              fill_set,
  output logic [1:0]                    fill_way,
  output logic                          fill_stash,
  output logic [TAG_WORD_W-1:0]         fill_word,
  output logic [LINE_W-1:0]             fill_line,
  output logic [LINE_ADDR_W-1:0]        fill_addr,
  output logic [CORE_W-1:0]             fill_core,
  output logic [VECTOR_W-1:0]           fill_nv,
  input  logic [1:0]                    fill_write,
  output logic [LINE_ADDR_W-1:0]        fill_query_addr,
  input  logic                          fill_query_waiting,

  // BANKS, SNOOPS
  output logic [1:0]                    snoop_start,
  output logic [1:0]                    snoop_ready,
  input  logic [1:0]                    bank_hit,
  input  logic [1:0][LINE_W-1:0]        bank_line,

  // STASH ENGINE
  input  logic                          copy_room,
  input  logic [1:0]                    copy_settling,
  input  logic                          copy_req_valid,
  input  logic [INDEX_W-1:0]            copy_req_index,
  input  logic                          copy_req_stash,
  input  logic [LINE_ADDR_W-1:0]        copy_req_addr,
  input  logic [CORE_W-1:0]             copy_req_core,
  output logic                          copy_req_taken,
  output logic                          copy_resp_valid,
  output logic [TXN_W-1:0]              copy_resp_txn,
  output logic [TXN_W-1:0]              copy_resp_dbid,
  input  logic                          copy_resp_error,
  input  logic                          copy_dat_valid,
  input  logic                          copy_dat_second,
  input  logic [TXN_W-1:0]              copy_dat_txn,
  input  logic [2:0]                    copy_dat_resp,
  input  logic [BEAT_W-1:0]             copy_dat_beat,
  output logic                          copy_dat_taken,
  input  logic                          copy_done,
  input  logic                          copy_done_stash,
  input  logic [INDEX_W-1:0]            copy_done_fetch,
  input  logic                          copy_freed,
  input  logic                          copy_hit,
  input  logic [INDEX_W-1:0]            copy_index,
  input  logic                          copy_stash,
  output logic [INDEX_W-1:0]            copy_entry,
  output logic                          copy_priority,
  output logic                          copy_mark,
  input  logic                          copy_notified,

  // ERRORS, EVENTS AND STATUS
  input  logic                          reserved_error,
  output logic                          error_valid,
  output logic [3:0]                    error_code,
  output logic [7:0]                    error_info,
  output logic                          wait_release,
  output logic                          event_snoop,
  output logic                          event_fetch,
  output logic                          tx_up,
  output logic                          rx_up,
  output logic                          empty
);

  localparam logic [3:0] ERROR_RSP_IN = 4'h1;
  localparam logic [3:0] ERROR_DAT_IN = 4'h2;
  localparam logic [3:0] ERROR_RESERVED = 4'h3;
  localparam logic [3:0] ERROR_SNOOP_FILL = 4'h4;
  localparam logic [3:0] ERROR_OPCODE = 4'h5;

  // LINK LAYER
  logic [3:0] req_credits;
  logic [3:0] rspout_credits;
  logic [3:0] datout_credits;
  logic       req_send;
  logic       rspout_send;
  logic       datout_send;
  logic [1:0] snp_used;
  logic [3:0] beats_held;
  logic       snp_grant;
  logic       rspin_grant;
  logic       datin_grant;
  logic       tx_request;
  logic       rx_acknowledge;

  isu_coherence_link u_link (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_tx_activereq  (tx_request),
    .link_tx_activeack  (link_tx_activeack),
    .link_rx_activereq  (link_rx_activereq),
    .link_rx_activeack  (rx_acknowledge),
    .req_lcrdv          (req_lcrdv),
    .rspout_lcrdv       (rspout_lcrdv),
    .datout_lcrdv       (datout_lcrdv),
    .req_spend          (req_send),
    .rspout_spend       (rspout_send),
    .datout_spend       (datout_send),
    .req_credits        (req_credits),
    .rspout_credits     (rspout_credits),
    .datout_credits     (datout_credits),
    .snp_flitv          (snp_flitv),
    .rspin_flitv        (rspin_flitv),
    .datin_flitv        (datin_flitv),
    .snp_used           (snp_used),
    .datin_used         (beats_held),
    .snp_lcrdv          (snp_grant),
    .rspin_lcrdv        (rspin_grant),
    .datin_lcrdv        (datin_grant),
    .tx_up              (tx_up),
    .rx_up              (rx_up)
  );

  // Handshake outputs drop as soon as the reset asserts. They take their own
  // low-fanout copy of the reset, so each is one gate from a flop.
  assign link_tx_activereq = tx_request && port_rst_n;
  assign link_rx_activeack = rx_acknowledge && port_rst_n;
  assign snp_lcrdv = snp_grant && port_rst_n;
  assign rspin_lcrdv = rspin_grant && port_rst_n;
  assign datin_lcrdv = datin_grant && port_rst_n;

  // RSP IN
  logic               rspin_valid_q;
  logic [4:0]         rspin_opcode;
  logic [TXN_W-1:0]   rspin_txn;
  logic [TXN_W-1:0]   rspin_dbid;
  logic               rspin_comp_dbid;
  logic               rspin_error;
  logic               rspin_opcode_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rspin_valid_q <= 1'b0;
    end else begin
      rspin_valid_q <= rspin_flitv;
    end
  end

  always_ff @(posedge clk) begin
    if (rspin_flitv) begin
      rspin_opcode <= rspin_flit[RSP_OPCODE_LSB +: 5];
      rspin_txn <= rspin_flit[RSP_TXN_LSB +: TXN_W];
      rspin_dbid <= rspin_flit[RSP_DBID_LSB +: TXN_W];
    end
  end

  // A response whose TxnID is not outstanding is dropped and logged.
  assign rspin_comp_dbid = rspin_valid_q && rspin_opcode == RSP_COMP_DBID_RESP;
  assign copy_resp_valid = rspin_comp_dbid;
  assign copy_resp_txn = rspin_txn;
  assign copy_resp_dbid = rspin_dbid;
  assign rspin_error = copy_resp_error;
  assign rspin_opcode_error = rspin_valid_q && rspin_opcode != RSP_LCRD_RETURN && rspin_opcode != RSP_COMP_DBID_RESP;

  // DAT IN
  logic               datin_valid_q;
  logic [3:0]         datin_opcode;
  logic [TXN_W-1:0]   datin_txn;
  logic [TXN_W-1:0]   datin_dbid;
  logic               datin_upper;
  logic [BEAT_W-1:0]  datin_data;
  logic               comp_data;
  logic               comp_data_error;
  logic               datin_error;
  logic               datin_opcode_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datin_valid_q <= 1'b0;
    end else begin
      datin_valid_q <= datin_flitv;
    end
  end

  always_ff @(posedge clk) begin
    if (datin_flitv) begin
      datin_opcode <= datin_flit[DAT_OPCODE_LSB +: 4];
      datin_txn <= datin_flit[DAT_TXN_LSB +: TXN_W];
      datin_dbid <= datin_flit[DAT_DBID_LSB +: TXN_W];
      datin_upper <= datin_flit[DAT_DATAID_LSB + 1];
      datin_data <= datin_flit[DAT_DATA_LSB +: BEAT_W];
    end
  end

  assign comp_data = datin_valid_q && datin_opcode == DAT_COMP_DATA && datin_txn[TXN_W-1 -: 2] == TXN_KIND_FETCH;
  assign datin_error = datin_valid_q && datin_opcode == DAT_COMP_DATA && (!comp_data || comp_data_error);
  assign datin_opcode_error = datin_valid_q && datin_opcode != DAT_LCRD_RETURN && datin_opcode != DAT_COMP_DATA;

  // FETCH TABLE, FILL BUFFER AND FILL WRITER
  // Stage C acts in one bank a cycle, so the two banks' allocations share
  // one port.
  logic                     fetch_req_valid;
  logic [INDEX_W-1:0]       fetch_req_index;
  logic [LINE_ADDR_W-1:0]   fetch_req_addr;
  logic                     fetch_req_taken;
  logic                     ack_valid;
  logic [TXN_W-1:0]         ack_dbid;
  logic                     ack_taken;
  logic                     fill_hit;
  logic                     fetch_empty;
  logic                     head_valid;
  logic [LINE_ADDR_W-1:0]   head_addr;
  logic                     alloc_bank;

  assign alloc_bank = c_fetch[1];

  isu_coherence_fetch u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc_valid      (|c_fetch),
    .alloc_addr       (c_addr[alloc_bank]),
    .alloc_way        (fetch_way[alloc_bank]),
    .alloc_evict      (fetch_evict[alloc_bank]),
    .alloc_count      (move_count),
    .alloc_vectors    (move_vectors),
    .room             (fetch_room),
    .alloc_index      (fetch_index),
    .ack_query        (ack_query),
    .ack_in_set       (ack_in_set),
    .park_addr        (park_addr),
    .park_vector      (park_vector),
    .park_take        (park_take),
    .park_match       (park_match),
    .park_room        (park_room),
    .req_valid        (fetch_req_valid),
    .req_index        (fetch_req_index),
    .req_addr         (fetch_req_addr),
    .req_taken        (fetch_req_taken),
    .data_valid       (comp_data),
    .data_index       (datin_txn[INDEX_W-1:0]),
    .data_dbid        (datin_dbid),
    .data_upper       (datin_upper),
    .data_beat        (datin_data),
    .data_error       (comp_data_error),
    .beats_held       (beats_held),
    .victim_done      (copy_done && !copy_done_stash),
    .victim_fetch     (copy_done_fetch),
    .read_ok          (fill_read_ok),
    .fill_read        (fill_read),
    .read_set         (fill_read_set),
    .fill_pending     (fill_pending),
    .fill_room        (fill_room),
    .copy_room        (copy_room),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_stash       (fill_stash),
    .fill_word        (fill_word),
    .fill_line        (fill_line),
    .fill_addr        (fill_addr),
    .fill_core        (fill_core),
    .fill_nv          (fill_nv),
    .fill_write       (fill_write),
    .query_addr       (fill_query_addr),
    .query_waiting    (fill_query_waiting),
    .fill_done        (fill_done),
    .fill_merge       (fill_merge),
    .ack_valid        (ack_valid),
    .ack_dbid         (ack_dbid),
    .ack_taken        (ack_taken),
    .snoop_addr       (head_addr),
    .snoop_fill_hit   (fill_hit),
    .empty            (fetch_empty)
  );

  // SNOOP PIPELINE
  logic               credits_ready;
  logic               snoop_rsp_valid;
  logic [RSP_W-1:0]   snoop_rsp_flit;
  logic               snoop_dat_valid;
  logic [DAT_W-1:0]   snoop_dat_flit;
  logic               fill_error;
  logic [7:0]         fill_error_txn;

  // A snoop starts only with the credits for either response in hand, so it
  // never stalls once its data port slot is booked.
  assign credits_ready = rspout_credits != '0 && datout_credits > 4'd1;

  isu_coherence_snoop u_snoop (
    .clk               (clk),
    .rst_n             (rst_n),
    .node_id           (node_id),
    .snp_flitv         (snp_flitv),
    .snp_flit          (snp_flit),
    .snp_used          (snp_used),
    .head_valid        (head_valid),
    .head_addr         (head_addr),
    .fill_busy         (fill_room ? fill_pending : 2'b00),
    .credits_ready     (credits_ready),
    .copy_in_progress  (copy_dat_second),
    .copy_settling     (copy_settling),
    .start             (snoop_start),
    .ready             (snoop_ready),
    .fill_hit          (fill_hit),
    .copy_hit          (copy_hit),
    .copy_index        (copy_index),
    .copy_stash        (copy_stash),
    .bank_hit          (bank_hit),
    .capture           (snoop_capture),
    .capture_mask      (snoop_mask),
    .copy_priority     (copy_priority),
    .copy_mark         (copy_mark),
    .copy_entry        (copy_entry),
    .copy_notified     (copy_notified),
    .bank_line         (bank_line),
    .rsp_valid         (snoop_rsp_valid),
    .rsp_flit          (snoop_rsp_flit),
    .dat_valid         (snoop_dat_valid),
    .dat_flit          (snoop_dat_flit),
    .fill_error        (fill_error),
    .fill_error_txn    (fill_error_txn),
    .event_snoop       (event_snoop)
  );

  assign snoop_valid = head_valid;
  assign snoop_addr = head_addr;

  // REQ OUT
  // ReadUnique and WriteBackFull are served in turn when both wait.
  logic               req_turn;
  logic               send_fetch;
  logic               send_copy;
  logic [REQ_W-1:0]   req_next;
  logic               req_valid_q;

  assign send_fetch = req_credits != '0 && fetch_req_valid && (!copy_req_valid || !req_turn);
  assign send_copy = req_credits != '0 && copy_req_valid && (!fetch_req_valid || req_turn);
  assign req_send = send_fetch || send_copy;
  assign fetch_req_taken = send_fetch;
  assign copy_req_taken = send_copy;

  always_comb begin
    req_next = '0;
    req_next[REQ_TGT_LSB +: NODE_W] = home_nid;
    req_next[REQ_SRC_LSB +: NODE_W] = node_id;
    if (send_fetch) begin
      req_next[REQ_OPCODE_LSB +: 6] = REQ_READ_UNIQUE;
      req_next[REQ_TXN_LSB +: TXN_W] = {TXN_KIND_FETCH, fetch_req_index};
      req_next[REQ_ADDR_LSB +: LINE_ADDR_W] = fetch_req_addr;
      req_next[REQ_EXP_COMP_ACK] = 1'b1;
    end else begin
      req_next[REQ_OPCODE_LSB +: 6] = REQ_WRITE_BACK_FULL;
      req_next[REQ_TXN_LSB +: TXN_W] = {copy_req_stash ? TXN_KIND_STASH : TXN_KIND_WRITE_BACK, copy_req_index};
      req_next[REQ_ADDR_LSB +: LINE_ADDR_W] = copy_req_addr;
      req_next[REQ_STASH_NID_LSB +: NODE_W] = copy_req_stash ? copy_req_core : '0;
      req_next[REQ_STASH_VALID] = copy_req_stash;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_turn <= 1'b0;
    end else begin
      req_valid_q <= req_send;
      if (send_fetch) begin
        req_turn <= 1'b1;
      end else if (send_copy) begin
        req_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_send) begin
      req_flit <= req_next;
    end
  end

  assign req_flitv = req_valid_q && port_rst_n;

  // RSP OUT
  // The snoop response goes first. While a snoop waits or runs, CompAck
  // leaves one credit for it.
  logic               rspout_valid_q;
  logic [RSP_W-1:0]   rspout_next;

  assign ack_taken = !snoop_rsp_valid && ack_valid && rspout_credits > 4'(head_valid);
  assign rspout_send = snoop_rsp_valid || ack_taken;

  always_comb begin
    if (snoop_rsp_valid) begin
      rspout_next = snoop_rsp_flit;
    end else begin
      rspout_next = '0;
      rspout_next[RSP_OPCODE_LSB +: 5] = RSP_COMP_ACK;
      rspout_next[RSP_TXN_LSB +: TXN_W] = ack_dbid;
      rspout_next[RSP_TGT_LSB +: NODE_W] = home_nid;
      rspout_next[RSP_SRC_LSB +: NODE_W] = node_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rspout_valid_q <= 1'b0;
    end else begin
      rspout_valid_q <= rspout_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rspout_send) begin
      rspout_flit <= rspout_next;
    end
  end

  assign rspout_flitv = rspout_valid_q && port_rst_n;

  // DAT OUT
  // Snoop data goes first, then copy-back data, in which write-backs were
  // already put ahead of stashes. A copy-back that has sent its first beat
  // keeps the channel for its second, and no copy-back starts while a snoop
  // waits or runs.
  logic               datout_valid_q;
  logic [DAT_W-1:0]   datout_next;
  logic               credit_free;

  assign credit_free = datout_credits != '0;
  assign copy_dat_taken = !snoop_dat_valid && credit_free && copy_dat_valid && (copy_dat_second || !head_valid);
  assign datout_send = snoop_dat_valid || copy_dat_taken;

  always_comb begin
    if (snoop_dat_valid) begin
      datout_next = snoop_dat_flit;
    end else begin
      datout_next = '0;
      datout_next[DAT_OPCODE_LSB +: 4] = DAT_COPY_BACK_WR_DATA;
      datout_next[DAT_TXN_LSB +: TXN_W] = copy_dat_txn;
      datout_next[DAT_TGT_LSB +: NODE_W] = home_nid;
      datout_next[DAT_SRC_LSB +: NODE_W] = node_id;
      datout_next[DAT_RESP_LSB +: 3] = copy_dat_resp;
      datout_next[DAT_DATAID_LSB +: 2] = {copy_dat_second, 1'b0};
      datout_next[DAT_BE_LSB +: 32] = copy_dat_resp == RESP_I ? '0 : '1;
      datout_next[DAT_DATA_LSB +: BEAT_W] = copy_dat_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datout_valid_q <= 1'b0;
    end else begin
      datout_valid_q <= datout_send;
    end
  end

  always_ff @(posedge clk) begin
    if (datout_send) begin
      datout_flit <= datout_next;
    end
  end

  assign datout_flitv = datout_valid_q && port_rst_n;

  // ERROR LOG
  // The register block captures one error a cycle. Two in one cycle are
  // reported as the lower code.
  assign error_valid = rspin_error || datin_error || reserved_error || fill_error || rspin_opcode_error
                    || datin_opcode_error;

  always_comb begin
    if (rspin_error) begin
      error_code = ERROR_RSP_IN;
      error_info = rspin_txn;
    end else if (datin_error) begin
      error_code = ERROR_DAT_IN;
      error_info = datin_txn;
    end else if (reserved_error) begin
      error_code = ERROR_RESERVED;
      error_info = '0;
    end else if (fill_error) begin
      error_code = ERROR_SNOOP_FILL;
      error_info = fill_error_txn;
    end else if (rspin_opcode_error) begin
      error_code = ERROR_OPCODE;
      error_info = {3'b010, rspin_opcode};
    end else begin
      error_code = ERROR_OPCODE;
      error_info = {4'b1000, datin_opcode};
    end
  end

  // EVENTS AND STATUS
  // Entries waiting in the coalescing buffer try again whenever a way, a
  // fetch entry or a copy-back entry may have come free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_release <= 1'b0;
    end else begin
      wait_release <= copy_freed || fill_done || ack_taken;
    end
  end

  assign event_fetch = fetch_req_taken;

  assign empty = fetch_empty && !head_valid;

  // ASSERTIONS
  // The checks start at the first reset, because the state before it is
  // unknown. This flop feeds only the assertions, so synthesis drops it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_credit_for_snoop_data: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !snoop_dat_valid || credit_free);

  a_credit_for_snoop_response: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !snoop_rsp_valid || rspout_credits != '0);

  a_one_stage_c: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(c_fetch[0] && c_fetch[1]));

endmodule
