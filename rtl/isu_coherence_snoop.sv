// Snoop pipeline: SNP capture, snoop register, lookup, notification hand-off and response.
module isu_coherence_snoop
  import isu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [NODE_W-1:0]         node_id,

  // SNP PORT
  input  logic                      snp_flitv,
  input  logic [SNP_W-1:0]          snp_flit,
  output logic [1:0]                snp_used,

  // SNOOP REGISTER
  output logic                      head_valid,
  output logic [LINE_ADDR_W-1:0]    head_addr,

  // START
  input  logic [1:0]                fill_busy,
  input  logic                      credits_ready,
  input  logic                      copy_in_progress,
  input  logic [1:0]                copy_settling,  // a victim's copy-back entry of the bank is written this cycle
  output logic [1:0]                start,
  output logic [1:0]                ready,          // a snoop of the bank may start this cycle

  // LOOKUPS IN THE START CYCLE
  input  logic                      fill_hit,
  input  logic                      copy_hit,
  input  logic [INDEX_W-1:0]        copy_index,
  input  logic                      copy_stash,

  // TAG COMPARE
  input  logic [1:0]                bank_hit,

  // COALESCING ENTRY
  output logic                      capture,
  input  logic [PIR_W-1:0]          capture_mask,

  // COPY-BACK ENTRY OF THE LINE
  output logic                      copy_priority,
  output logic                      copy_mark,
  output logic [INDEX_W-1:0]        copy_entry,
  input  logic                      copy_notified,

  // LINE DATA
  input  logic [1:0][LINE_W-1:0]    bank_line,

  // RESPONSES
  output logic                      rsp_valid,
  output logic [RSP_W-1:0]          rsp_flit,
  output logic                      dat_valid,
  output logic [DAT_W-1:0]          dat_flit,

  output logic                      fill_error,
  output logic [7:0]                fill_error_txn,
  output logic                      event_snoop
);


  typedef enum logic [1:0] {
    CYCLE2,
    CYCLE3,
    CYCLE4,
    CYCLE5
  } cycle_t;

  // SNP CAPTURE
  // Two registers take flits straight from the port, one after the other.
  // The one at the head is the snoop register.
  logic [1:0]                     slot_valid;
  logic [1:0][SNP_W-1:0]          slot;
  logic                           write_slot;
  logic                           read_slot;
  logic                           pop;

  always_ff @(posedge clk) begin
    if (snp_flitv) begin
      slot[write_slot] <= snp_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (snp_flitv && write_slot == 1'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (pop && read_slot == 1'(k)) begin
          slot_valid[k] <= 1'b0;
        end
      end
      if (snp_flitv) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  assign snp_used = 2'(slot_valid[0]) + 2'(slot_valid[1]);

  logic [SNP_W-1:0]   head;
  logic               head_credit;
  logic               head_bank;

  // The head is kept in a register of its own, a copy of slot[read_slot],
  // because its line address fans out to every CAM of the unit.
  logic [SNP_W-1:0]   head_next;
  logic               read_slot_next;

  assign read_slot_next = pop ? !read_slot : read_slot;

  always_comb begin
    head_next = slot[read_slot_next];
    if (snp_flitv && write_slot == read_slot_next) begin
      head_next = snp_flit;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  assign head_credit = slot_valid[read_slot] && head[SNP_OPCODE_LSB +: 5] == SNP_LCRD_RETURN;
  assign head_valid = slot_valid[read_slot] && !head_credit;
  assign head_addr = head[SNP_ADDR_LSB +: LINE_ADDR_W];
  assign head_bank = head_addr[0];

  // PIPELINE
  logic       active;
  cycle_t     cycle;
  logic       go;
  logic       found_fill;
  logic       found_copy;
  logic       found_stash;
  logic       held;
  logic       finish;
  logic       notification_owed;

  // A snoop does not start while a victim of its bank waits in the copy-back
  // table's allocation registers: stage C chose the victim before the snoop
  // reached the snoop register, and the start cycle's copy-back lookup would
  // not find its entry yet. A bank takes a victim at most every other cycle.
  assign go = head_valid && !active && !fill_busy[head_bank] && !copy_settling[head_bank] && credits_ready
           && !copy_in_progress;
  assign ready[0] = head_valid && !active && !head_bank;
  assign ready[1] = head_valid && !active && head_bank;
  assign start[0] = go && !head_bank;
  assign start[1] = go && head_bank;

  always_ff @(posedge clk) begin
    if (go) begin
      found_fill <= fill_hit;
      found_copy <= copy_hit;
      found_stash <= copy_hit && copy_stash;
      copy_entry <= copy_index;
    end
  end

  // Cycle 2 decides whether the unit holds the line. Stash-pending and
  // evicting lines are answered from the macros like held ones.
  always_ff @(posedge clk) begin
    if (active && cycle == CYCLE2) begin
      held <= bank_hit[head_bank];
    end
  end

  // A snoop that owes a notification sends its data only once the
  // notification is accepted.
  assign notification_owed = found_stash && !copy_notified;
  assign finish = active && ((cycle == CYCLE3 && !held) || cycle == CYCLE5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= CYCLE2;
    end else if (go) begin
      active <= 1'b1;
      cycle <= CYCLE2;
    end else if (finish) begin
      active <= 1'b0;
    end else if (active) begin
      case (cycle)
        CYCLE2: cycle <= CYCLE3;
        CYCLE3: cycle <= CYCLE4;
        CYCLE4: begin
          if (!notification_owed) begin
            cycle <= CYCLE5;
          end
        end
        default: cycle <= CYCLE5;
      endcase
    end
  end

  assign pop = finish || head_credit;

  // CYCLE 2
  assign copy_priority = active && cycle == CYCLE2 && found_stash;

  // CYCLE 3
  logic [PIR_W-1:0] snoop_mask;

  assign capture = active && cycle == CYCLE3 && held;
  assign copy_mark = capture && found_copy;

  always_ff @(posedge clk) begin
    if (active && cycle == CYCLE3) begin
      snoop_mask <= capture_mask;
    end
  end

  assign rsp_valid = active && cycle == CYCLE3 && !held;

  always_comb begin
    rsp_flit = '0;
    rsp_flit[RSP_OPCODE_LSB +: 5] = RSP_SNP_RESP;
    rsp_flit[RSP_TXN_LSB +: TXN_W] = head[SNP_TXN_LSB +: TXN_W];
    rsp_flit[RSP_TGT_LSB +: NODE_W] = head[SNP_SRC_LSB +: NODE_W];
    rsp_flit[RSP_SRC_LSB +: NODE_W] = node_id;
    rsp_flit[RSP_RESP_LSB +: 3] = RESP_I;
  end

  // A snoop that finds CompData still in the fill buffer breaks the rule that
  // the home waits for CompAck. It gets SnpResp_I and is logged.
  assign fill_error = active && cycle == CYCLE3 && found_fill;
  assign fill_error_txn = head[SNP_TXN_LSB +: TXN_W];

  // CYCLES 4 AND 5
  // The macros' read data is valid only in the first cycle of cycle 4. A
  // snoop that waits there for its notification keeps both beats, because
  // the line is now read from the macros rather than from a buffer.
  logic [BEAT_W-1:0] snoop_beat;
  logic [BEAT_W-1:0] kept_beat;
  logic [BEAT_W-1:0] beat;
  logic [LINE_W-1:0] macro_line;
  logic              waited;

  assign macro_line = bank_line[head_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= 1'b0;
    end else begin
      waited <= active && cycle == CYCLE4;
    end
  end

  always_ff @(posedge clk) begin
    if (active && cycle == CYCLE4 && !waited) begin
      snoop_beat <= macro_line[LINE_W-1:BEAT_W];
      kept_beat <= macro_line[BEAT_W-1:0] | snoop_mask;
    end
  end

  always_comb begin
    if (cycle == CYCLE4) begin
      beat = waited ? kept_beat : macro_line[BEAT_W-1:0] | snoop_mask;
    end else begin
      beat = snoop_beat;
    end
  end

  assign dat_valid = active && ((cycle == CYCLE4 && !notification_owed) || cycle == CYCLE5);

  always_comb begin
    dat_flit = '0;
    dat_flit[DAT_OPCODE_LSB +: 4] = DAT_SNP_RESP_DATA;
    dat_flit[DAT_TXN_LSB +: TXN_W] = head[SNP_TXN_LSB +: TXN_W];
    dat_flit[DAT_TGT_LSB +: NODE_W] = head[SNP_SRC_LSB +: NODE_W];
    dat_flit[DAT_SRC_LSB +: NODE_W] = node_id;
    dat_flit[DAT_RESP_LSB +: 3] = RESP_I_PD;
    dat_flit[DAT_DATAID_LSB +: 2] = {cycle == CYCLE5, 1'b0};
    dat_flit[DAT_BE_LSB +: 32] = '1;
    dat_flit[DAT_DATA_LSB +: BEAT_W] = beat;
  end

  assign event_snoop = finish;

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

  a_single_holder: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !go || !(copy_hit && fill_hit));

  a_copy_entry_in_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(active && cycle == CYCLE2 && found_copy) || bank_hit[head_bank]);

  a_no_slot_overrun: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(snp_flitv && slot_valid[write_slot]));

endmodule
