// Line-buffer bank: tag and data macros, way states, pseudo-LRU, the merge pipeline, fill writes and copy-back reads.
module isu_bank
  import isu_pkg::*;
#(
  parameter int BANK = 0,
  parameter int ENTRY_W = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // ISSUE
  output logic                      issue_ready,
  input  logic                      issue_grant,
  input  logic                      merge_valid,
  input  logic [ENTRY_W-1:0]        merge_entry,
  input  logic [LINE_ADDR_W-1:0]    merge_addr,
  output logic                      merge_taken,

  // COALESCING ENTRY OUTCOMES
  output logic                      t_cancel,
  output logic [ENTRY_W-1:0]        t_entry,
  output logic                      c_fetch,
  output logic                      c_wait,
  output logic                      c_queue,
  input  logic                      c_turn,
  output logic                      c_cancel,
  output logic [ENTRY_W-1:0]        c_entry,
  output logic                      w_retire,
  output logic [ENTRY_W-1:0]        w_entry,
  input  logic [PIR_W-1:0]          w_mask,

  // ALLOCATIONS IN STAGE C
  output logic [LINE_ADDR_W-1:0]    c_addr,
  input  logic                      fetch_room,
  output logic [SET_W:0]            ack_query,      // bank and set of the T stage
  input  logic                      ack_in_set,     // a line of that set still waits to send its CompAck
  output logic [1:0]                fetch_way,
  output logic                      fetch_evict,
  input  logic                      copy_room,
  output logic                      copy_alloc,
  output logic [LINE_ADDR_W-1:0]    copy_addr,
  output logic [1:0]                copy_way,

  // FILL WRITES
  output logic                      fill_read_ok,
  input  logic                      fill_read,
  input  logic [SET_W-1:0]          fill_read_set,
  input  logic                      fill_pending,
  input  logic                      fill_room,
  input  logic [SET_W-1:0]          fill_set,
  input  logic [1:0]                fill_way,
  input  logic                      fill_stash,
  input  logic [TAG_WORD_W-1:0]     fill_word,
  input  logic [LINE_W-1:0]         fill_line,
  output logic                      fill_write,

  // COPY-BACK READS
  input  logic                      copy_request,
  input  logic [SET_W-1:0]          copy_set,
  input  logic [1:0]                copy_read_way,
  output logic                      copy_ok,
  input  logic                      copy_grant,
  input  logic                      copy_hold,
  input  logic                      copy_done,
  input  logic [SET_W-1:0]          copy_done_set,
  input  logic [1:0]                copy_done_way,
  input  logic                      copy_done_stash,

  // SNOOP
  input  logic                      snoop_valid,    // snoop register holds a line
  input  logic                      snoop_ready,    // a snoop of this bank may start this cycle
  input  logic                      snoop_start,
  input  logic [LINE_ADDR_W-1:0]    snoop_addr,
  output logic                      snoop_hit,
  output logic [LINE_W-1:0]         line_out        // read data for snoops and copy-backs
);

  localparam int WAY_W = $clog2(WAYS);
  localparam int SLOT_W = SET_W + WAY_W;
  localparam int MERGE_SLICES = PIR_W / SLICE_W;

  // STAGE T
  logic                 t_valid;
  logic [ENTRY_W-1:0]   t_entry_q;
  logic [SET_W-1:0]     t_set;
  logic [TAG_W-1:0]     t_tag;

  // STAGE C
  logic                 c_valid;
  logic [SET_W-1:0]     c_set;
  logic [TAG_W-1:0]     c_tag;

  // STAGE R
  logic                 r_valid;
  logic [ENTRY_W-1:0]   r_entry;
  logic [SET_W-1:0]     r_set;
  logic [WAY_W-1:0]     r_way;
  logic                 r_slip;

  // STAGE W
  logic                 w_valid;
  logic [SET_W-1:0]     w_set;
  logic [WAY_W-1:0]     w_way;
  logic                 w_slip;

  // HOLDING REGISTER
  logic                 h_valid;
  logic [SET_W-1:0]     h_set;
  logic [WAY_W-1:0]     h_way;
  logic [MERGE_SLICES-1:0][SLICE_W-1:0] holding;

  // SNOOP STAGES
  logic                 s2_valid;
  logic [SET_W-1:0]     s2_set;
  logic [TAG_W-1:0]     s2_tag;
  logic                 s3_valid;
  logic [SET_W-1:0]     s3_set;
  logic [WAY_W-1:0]     s3_way;

  // WAY STATES AND PSEUDO-LRU
  logic [SETS*WAYS-1:0][2:0]        state_q;        // way_state_t, indexed by {set, way}
  logic [SETS-1:0][2:0]             plru_q;

  // FILLED WAY AWAITING ITS COALESCING ENTRY
  logic                 pin_valid;
  logic [SET_W-1:0]     pin_set;
  logic [WAY_W-1:0]     pin_way;
  logic                 copy_pinned;

  // MACRO PORTS
  logic                 tag_ce;
  logic                 tag_we;
  logic [SET_W-1:0]     tag_addr;
  logic [BEAT_W-1:0]    tag_wdata;
  logic [BEAT_W-1:0]    tag_rdata;

  logic [SLICES-1:0]                data_ce;
  logic [SLICES-1:0]                data_we;
  logic [SET_W+WAY_W-1:0]           data_addr;
  logic [SLICES-1:0][SLICE_W-1:0]   data_wdata;
  logic [SLICES-1:0][SLICE_W-1:0]   data_rdata;

  // ISSUE
  // The fill writer and a copy-back that could not get the data port hold
  // the bank's issue, so that the pipeline drains and leaves them a cycle. A
  // copy-back of the pinned way does not hold it, because it waits for a merge.
  assign issue_ready = !t_valid && !snoop_start && !fill_read && !fill_pending && !(copy_hold && !copy_pinned);
  assign merge_taken = issue_grant && merge_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= merge_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_taken) begin
      t_entry_q <= merge_entry;
      t_set <= merge_addr[SET_W:1];
      t_tag <= merge_addr[LINE_ADDR_W-1:SET_W+1];
    end
  end

  // A snoop takes the tag port in its first cycle, so the T stage of this bank
  // is cancelled and its entry returns to ready.
  assign t_cancel = t_valid && snoop_start;
  assign t_entry = t_entry_q;

  // STAGE T TO C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= t_valid && !snoop_start;
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid) begin
      c_entry <= t_entry_q;
      c_set <= t_set;
      c_tag <= t_tag;
    end
  end

  // TAG LOOKUP
  // Stage C and snoop cycle 2 never fall in one cycle, since a snoop cancels
  // the operation that would reach C in its second cycle, and both read the
  // tag row and state row of the cycle before. Stage C sees a line in any
  // present state; a snoop misses a line that is already leaving.
  logic [WAYS*3-1:0]              set_state;
  logic [WAYS-1:0][TAG_W-1:0]     way_tag;
  logic [WAYS-1:0]                lookup_ways;
  logic                           lookup_hit;
  logic [WAY_W-1:0]               lookup_way;
  logic [2:0]                     hit_state;
  logic [WAYS-1:0]                snoop_ways;
  logic                           snoop_lookup_hit;
  logic [WAY_W-1:0]               snoop_way;

  // STATE ROW
  // The way states of the set are read in the cycle of the tag read, T or
  // snoop cycle 1, and the updates made in that cycle are applied from
  // registers, so that the compare does not wait for a read of all 256 ways.
  // Whether each update and each busy stage is in the row's set is also
  // decided in the cycle of the read, since every one of their sets is in a
  // register then, so that no set compare is left for stage C.
  logic [WAYS-1:0][2:0]   row_q;
  logic [2:0]             plru_row_q;
  logic                   same_take;      // stage C's take, and R, of the cycle of the read
  logic                   same_fill;
  logic                   same_grant;
  logic                   same_snoop;
  logic                   same_done;
  logic                   same_write;     // W of the cycle after the read
  logic                   same_hold;      // slipped W of the cycle after the read
  logic                   same_pin;
  logic                   event_take;
  logic [SLOT_W-1:0]      event_take_slot;
  logic [2:0]             event_take_state;
  logic                   event_fill;
  logic [SLOT_W-1:0]      event_fill_slot;
  logic [2:0]             event_fill_state;
  logic                   event_grant;
  logic [SLOT_W-1:0]      event_grant_slot;
  logic                   event_snoop;
  logic [SLOT_W-1:0]      event_snoop_slot;
  logic [2:0]             event_snoop_state;
  logic                   event_done;
  logic [SLOT_W-1:0]      event_done_slot;
  logic [2:0]             event_done_state;

  // T's row and the snoop's row are both read, and the snoop start, which
  // comes late, only picks one of them.
  logic [SET_W-1:0]       snoop_row_set;
  logic [WAYS-1:0][2:0]   t_row;
  logic [WAYS-1:0][2:0]   snoop_row;

  assign snoop_row_set = snoop_addr[SET_W:1];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      t_row[w] = state_q[{t_set, WAY_W'(w)}];
      snoop_row[w] = state_q[{snoop_row_set, WAY_W'(w)}];
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_start || t_valid) begin
      row_q <= snoop_start ? snoop_row : t_row;
      plru_row_q <= snoop_start ? plru_q[snoop_row_set] : plru_q[t_set];
      same_take <= snoop_start ? c_set == snoop_row_set : c_set == t_set;
      same_fill <= snoop_start ? fill_set == snoop_row_set : fill_set == t_set;
      same_grant <= snoop_start ? copy_set == snoop_row_set : copy_set == t_set;
      same_snoop <= snoop_start ? s3_set == snoop_row_set : s3_set == t_set;
      same_done <= snoop_start ? copy_done_set == snoop_row_set : copy_done_set == t_set;
      same_write <= snoop_start ? r_set == snoop_row_set : r_set == t_set;
      same_hold <= snoop_start ? w_set == snoop_row_set : w_set == t_set;
      same_pin <= pin_set == t_set;
    end
  end

  always_comb begin
    lookup_way = '0;
    snoop_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      set_state[w*3 +: 3] = row_q[w];
      if (event_take && same_take && event_take_slot[WAY_W-1:0] == WAY_W'(w)) begin
        set_state[w*3 +: 3] = event_take_state;
      end else if (event_fill && same_fill && event_fill_slot[WAY_W-1:0] == WAY_W'(w)) begin
        set_state[w*3 +: 3] = event_fill_state;
      end else if (event_grant && same_grant && event_grant_slot[WAY_W-1:0] == WAY_W'(w)) begin
        set_state[w*3 +: 3] = WAY_COPYING;
      end else if (event_snoop && same_snoop && event_snoop_slot[WAY_W-1:0] == WAY_W'(w)) begin
        set_state[w*3 +: 3] = event_snoop_state;
      end else if (event_done && same_done && event_done_slot[WAY_W-1:0] == WAY_W'(w)) begin
        set_state[w*3 +: 3] = event_done_state;
      end
      way_tag[w] = tag_rdata[w*TAG_WORD_W+TW_TAG_LSB +: TAG_W];
      lookup_ways[w] = set_state[w*3+2] && way_tag[w] == c_tag;
      snoop_ways[w] = set_state[w*3+2] && set_state[w*3 +: 3] != WAY_COPYING && way_tag[w] == s2_tag;
      if (lookup_ways[w]) begin
        lookup_way = lookup_way | WAY_W'(w);
      end
      if (snoop_ways[w]) begin
        snoop_way = snoop_way | WAY_W'(w);
      end
    end
  end

  assign lookup_hit = |lookup_ways;
  assign hit_state = set_state[lookup_way*3 +: 3];
  assign snoop_lookup_hit = |snoop_ways;

  // STAGE C, HIT
  // Every fill that carries vectors and finds ON and SN clear sets ON and
  // becomes stash pending, so a held line always has ON or SN set and a merge
  // into it owes nothing.
  logic c_snooped;
  logic c_hit;
  logic c_proceed;
  logic c_hit_wait;

  assign c_addr = {c_tag, c_set, BANK[0]};
  // A snoop that starts in C's cycle cancels C for any line of its set. The
  // tag compare is left out, since the snoop register's address comes late
  // to every CAM, and the cancelled entry only tries again.
  assign c_snooped = snoop_start && snoop_addr[SET_W:1] == c_set;
  assign c_hit = c_valid && !c_snooped && lookup_hit;
  assign c_proceed = c_hit && (hit_state == WAY_HELD || hit_state == WAY_STASH);
  assign c_hit_wait = c_hit && !c_proceed;

  // STAGE C, MISS
  // The fill's way is taken now: an invalid way first, else a held way that
  // no merge is writing, the pseudo-LRU choice when it qualifies. Held ways of
  // the set that the snoop register names are left alone, because the snoop
  // would not see a copy-back entry allocated after its first cycle. A miss
  // that finds held ways but none of them free to leave goes back to ready,
  // because no later event would release a wait.
  logic                 c_miss;
  logic [WAYS-1:0]      free_ways;
  logic [WAYS-1:0]      held_ways;
  logic [WAYS-1:0]      victim_ways;
  logic [WAYS-1:0]      busy_ways;
  logic [WAYS-1:0]      pinned_ways;
  logic                 snoop_set;
  logic [2:0]           plru;
  logic [WAY_W-1:0]     plru_way;
  logic [WAY_W-1:0]     take_way;
  logic                 take_found;
  logic                 take_victim;
  logic                 c_take;
  logic                 c_retry;

  // The CompAck lookup is made for the set in T. A fill written in that
  // cycle has its CompAck queued from the next, so it is added from the
  // registered event.
  logic ack_q;
  logic ack_blocked;

  assign ack_query = {t_set, BANK[0]};

  always_ff @(posedge clk) begin
    if (t_valid) begin
      ack_q <= ack_in_set;
    end
  end

  assign ack_blocked = ack_q || (event_fill && same_fill);

  assign c_miss = c_valid && !c_snooped && !lookup_hit;
  assign snoop_set = snoop_valid && snoop_addr[0] == BANK[0] && snoop_addr[SET_W:1] == c_set;
  assign plru = plru_row_q;
  assign plru_way = plru[0] ? {1'b1, plru[2]} : {1'b0, plru[1]};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      busy_ways[w] = (r_valid && same_take && r_way == WAY_W'(w))
                  || (w_valid && same_write && w_way == WAY_W'(w))
                  || (h_valid && same_hold && h_way == WAY_W'(w));
      pinned_ways[w] = pin_valid && same_pin && pin_way == WAY_W'(w);
      free_ways[w] = set_state[w*3 +: 3] == WAY_INVALID;
      held_ways[w] = set_state[w*3 +: 3] == WAY_HELD;
      victim_ways[w] = held_ways[w] && !busy_ways[w] && !pinned_ways[w] && !snoop_set && !ack_blocked;
    end
  end

  always_comb begin
    take_way = '0;
    if (|free_ways) begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (free_ways[w]) begin
          take_way = WAY_W'(w);
        end
      end
    end else if (victim_ways[plru_way]) begin
      take_way = plru_way;
    end else begin
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (victim_ways[w]) begin
          take_way = WAY_W'(w);
        end
      end
    end
  end

  assign take_found = (|free_ways) || (|victim_ways);
  assign take_victim = !(|free_ways);
  assign c_take = c_miss && take_found && fetch_room && (!take_victim || copy_room) && c_turn;
  assign c_retry = c_miss && !take_found && (|held_ways);

  assign c_fetch = c_take;
  assign c_cancel = c_valid && (c_snooped || c_retry);
  assign c_queue = c_miss && !c_take && !c_retry;
  assign c_wait = c_hit_wait || c_queue;
  assign fetch_way = take_way;
  assign fetch_evict = take_victim;

  assign copy_alloc = c_take && take_victim;
  assign copy_addr = {way_tag[take_way], c_set, BANK[0]};
  assign copy_way = take_way;

  // STAGE C TO R
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= c_proceed;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      r_entry <= c_entry;
      r_set <= c_set;
      r_way <= lookup_way;
      r_slip <= snoop_start;
    end
  end

  // STAGE R TO W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      w_entry <= r_entry;
      w_set <= r_set;
      w_way <= r_way;
      w_slip <= r_slip;
    end
  end

  // STAGE W
  logic [MERGE_SLICES-1:0][SLICE_W-1:0] w_line;

  always_comb begin
    for (int s = 0; s < MERGE_SLICES; s++) begin
      w_line[s] = data_rdata[s] | w_mask[s*SLICE_W +: SLICE_W];
    end
  end

  assign w_retire = w_valid;

  // A W that meets the snoop's data read keeps its merged slices here and
  // writes them in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= w_valid && w_slip;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid && w_slip) begin
      h_set <= w_set;
      h_way <= w_way;
      holding <= w_line;
    end
  end

  // SNOOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= snoop_start;
      s3_valid <= s2_valid && snoop_lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_start) begin
      s2_set <= snoop_addr[SET_W:1];
      s2_tag <= snoop_addr[LINE_ADDR_W-1:SET_W+1];
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_set <= s2_set;
      s3_way <= snoop_way;
    end
  end

  assign snoop_hit = s2_valid && snoop_lookup_hit;
  assign line_out = data_rdata;

  // DATA PORT
  // Snoop reads first, then the merge pipeline, then a fill write, then a
  // copy-back read. A copy-back is also kept off a way that any stage
  // between C and a slipped W still works on.
  logic read_merge;
  logic write_merge;
  logic write_hold;
  logic read_snoop;
  logic port_free;
  logic copy_way_busy;

  assign read_merge = r_valid;
  assign write_merge = w_valid && !w_slip;
  assign write_hold = h_valid;
  assign read_snoop = s3_valid;
  assign port_free = !r_valid && !w_valid && !h_valid && !s3_valid;

  // A fill that waits for a copy-back entry lets snoops of its bank start,
  // because a copy-back may wait behind such a snoop for DAT out. The fill
  // then writes only after the cycle of a snoop's tag read, once its own row
  // has been read again.
  assign fill_write = fill_pending && fill_room && port_free && !s2_valid;

  assign copy_way_busy = (c_valid && c_set == copy_set)
                      || (r_valid && r_set == copy_set && r_way == copy_read_way)
                      || (w_valid && w_set == copy_set && w_way == copy_read_way)
                      || (h_valid && h_set == copy_set && h_way == copy_read_way);
  assign copy_pinned = pin_valid && pin_set == copy_set && pin_way == copy_read_way;

  // A fill that waits for a copy-back entry must not hold the copy-back
  // reads off, because only a finished copy-back frees an entry.
  assign copy_ok = copy_request && port_free && !(fill_pending && fill_room) && !copy_way_busy && !copy_pinned;

  always_comb begin
    if (read_snoop) begin
      data_addr = {s3_set, s3_way};
    end else if (r_valid) begin
      data_addr = {r_set, r_way};
    end else if (h_valid) begin
      data_addr = {h_set, h_way};
    end else if (w_valid) begin
      data_addr = {w_set, w_way};
    end else if (fill_write) begin
      data_addr = {fill_set, fill_way};
    end else begin
      data_addr = {copy_set, copy_read_way};
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (s < MERGE_SLICES) begin
        data_ce[s] = read_merge || write_merge || write_hold || read_snoop || fill_write || copy_grant;
        data_we[s] = write_merge || write_hold || fill_write;
        data_wdata[s] = fill_write ? fill_line[s*SLICE_W +: SLICE_W] : (write_hold ? holding[s] : w_line[s]);
      end else begin
        data_ce[s] = read_snoop || fill_write || copy_grant;
        data_we[s] = fill_write;
        data_wdata[s] = fill_line[s*SLICE_W +: SLICE_W];
      end
    end
  end

  isu_sram_data u_data0 (
    .clk   (clk),
    .ce    (data_ce[0]),
    .we    (data_we[0]),
    .addr  (data_addr),
    .wdata (data_wdata[0]),
    .rdata (data_rdata[0])
  );

  isu_sram_data u_data1 (
    .clk   (clk),
    .ce    (data_ce[1]),
    .we    (data_we[1]),
    .addr  (data_addr),
    .wdata (data_wdata[1]),
    .rdata (data_rdata[1])
  );

  isu_sram_data u_data2 (
    .clk   (clk),
    .ce    (data_ce[2]),
    .we    (data_we[2]),
    .addr  (data_addr),
    .wdata (data_wdata[2]),
    .rdata (data_rdata[2])
  );

  isu_sram_data u_data3 (
    .clk   (clk),
    .ce    (data_ce[3]),
    .we    (data_we[3]),
    .addr  (data_addr),
    .wdata (data_wdata[3]),
    .rdata (data_rdata[3])
  );

  isu_sram_data u_data4 (
    .clk   (clk),
    .ce    (data_ce[4]),
    .we    (data_we[4]),
    .addr  (data_addr),
    .wdata (data_wdata[4]),
    .rdata (data_rdata[4])
  );

  isu_sram_data u_data5 (
    .clk   (clk),
    .ce    (data_ce[5]),
    .we    (data_we[5]),
    .addr  (data_addr),
    .wdata (data_wdata[5]),
    .rdata (data_rdata[5])
  );

  isu_sram_data u_data6 (
    .clk   (clk),
    .ce    (data_ce[6]),
    .we    (data_we[6]),
    .addr  (data_addr),
    .wdata (data_wdata[6]),
    .rdata (data_rdata[6])
  );

  isu_sram_data u_data7 (
    .clk   (clk),
    .ce    (data_ce[7]),
    .we    (data_we[7]),
    .addr  (data_addr),
    .wdata (data_wdata[7]),
    .rdata (data_rdata[7])
  );

  // TAG PORT
  // The macro has no write mask, so a fill rewrites the whole row. The row is
  // read in the fill's first cycle and again in every cycle that the fill
  // waits for the data port, because the macro's output is not held over an
  // idle cycle. Nothing else uses the tag port until the write.
  always_comb begin
    tag_wdata = tag_rdata;
    for (int w = 0; w < WAYS; w++) begin
      if (fill_way == WAY_W'(w)) begin
        tag_wdata[w*TAG_WORD_W +: TAG_WORD_W] = fill_word;
      end
    end
  end

  assign tag_we = fill_write;
  assign tag_ce = snoop_start || t_valid || fill_read || fill_pending;

  always_comb begin
    if (snoop_start) begin
      tag_addr = snoop_addr[SET_W:1];
    end else if (t_valid) begin
      tag_addr = t_set;
    end else if (fill_read) begin
      tag_addr = fill_read_set;
    end else begin
      tag_addr = fill_set;
    end
  end

  isu_sram_tag u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // WAY STATES
  logic s3_release;

  assign s3_release = state_q[{s3_set, s3_way}] == WAY_HELD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_take <= 1'b0;
      event_fill <= 1'b0;
      event_grant <= 1'b0;
      event_snoop <= 1'b0;
      event_done <= 1'b0;
    end else begin
      event_take <= c_take;
      event_fill <= fill_write;
      event_grant <= copy_grant;
      event_snoop <= s3_valid;
      event_done <= copy_done;
    end
  end

  always_ff @(posedge clk) begin
    event_take_slot <= {c_set, take_way};
    event_take_state <= take_victim ? WAY_EVICT : WAY_RESERVED;
    event_fill_slot <= {fill_set, fill_way};
    event_fill_state <= fill_stash ? WAY_STASH : WAY_HELD;
    event_grant_slot <= {copy_set, copy_read_way};
    event_snoop_slot <= {s3_set, s3_way};
    event_snoop_state <= s3_release ? WAY_INVALID : WAY_COPYING;
    event_done_slot <= {copy_done_set, copy_done_way};
    event_done_state <= copy_done_stash ? WAY_INVALID : WAY_RESERVED;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SETS * WAYS; i++) begin
      if (!rst_n) begin
        state_q[i] <= WAY_INVALID;
      end else if (c_take && {c_set, take_way} == SLOT_W'(i)) begin
        state_q[i] <= take_victim ? WAY_EVICT : WAY_RESERVED;
      end else if (fill_write && {fill_set, fill_way} == SLOT_W'(i)) begin
        state_q[i] <= fill_stash ? WAY_STASH : WAY_HELD;
      end else if (copy_grant && {copy_set, copy_read_way} == SLOT_W'(i)) begin
        state_q[i] <= WAY_COPYING;
      end else if (s3_valid && {s3_set, s3_way} == SLOT_W'(i)) begin
        state_q[i] <= s3_release ? WAY_INVALID : WAY_COPYING;
      end else if (copy_done && {copy_done_set, copy_done_way} == SLOT_W'(i)) begin
        state_q[i] <= copy_done_stash ? WAY_INVALID : WAY_RESERVED;
      end
    end
  end

  // FILLED WAY PIN
  // Vectors that came in while the line was fetched and found the parking
  // full wait in a FETCHING coalescing entry. The coalescing buffer offers
  // that entry on the issue port during the fill write, when the bank takes
  // no issue, and the bank pins the way if the offered line is the one it
  // writes. A pinned way is not taken as a victim and its copy-back is not
  // read until the entry's W has written it, or until a snoop takes the line
  // and the entry with it. No fill row read starts while a way is pinned, so
  // the bank has one pin at most and no fill holds the issue of that entry.
  logic fill_owed;
  logic pin_merged;
  logic pin_snooped;

  assign fill_owed = fill_write && merge_valid
                  && merge_addr[LINE_ADDR_W-1:SET_W+1] == fill_word[TW_TAG_LSB +: TAG_W]
                  && merge_addr[SET_W:1] == fill_set;
  assign pin_merged = w_valid && w_set == pin_set && w_way == pin_way;
  assign pin_snooped = s3_valid && s3_set == pin_set && s3_way == pin_way;
  assign fill_read_ok = !t_valid && !snoop_ready && !fill_pending && !pin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (fill_owed) begin
      pin_valid <= 1'b1;
    end else if (pin_merged || pin_snooped) begin
      pin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      pin_set <= fill_set;
      pin_way <= fill_way;
    end
  end

  // PSEUDO-LRU
  // Fills and merges touch a way. The tree needs no reset, because a set
  // uses it only once all four ways have been filled.
  logic               plru_touch;
  logic [SET_W-1:0]   plru_set;
  logic [WAY_W-1:0]   plru_touch_way;
  logic [2:0]         plru_next;

  // A fill touches its way one cycle late, from the registered event, which
  // never meets a W, because a fill writes only with the data port free.
  assign plru_touch = event_fill || w_valid;
  assign plru_set = event_fill ? event_fill_slot[SLOT_W-1:WAY_W] : w_set;
  assign plru_touch_way = event_fill ? event_fill_slot[WAY_W-1:0] : w_way;

  always_comb begin
    plru_next = plru_q[plru_set];
    plru_next[0] = !plru_touch_way[1];
    if (plru_touch_way[1]) begin
      plru_next[2] = !plru_touch_way[0];
    end else begin
      plru_next[1] = !plru_touch_way[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (plru_touch && plru_set == SET_W'(set)) begin
        plru_q[set] <= plru_next;
      end
    end
  end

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

  a_data_port_once: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    3'(read_merge) + 3'(write_merge) + 3'(write_hold) + 3'(read_snoop) + 3'(fill_write) + 3'(copy_grant) <= 3'd1);

  a_tag_port_once: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    3'(snoop_start) + 3'(t_valid && !snoop_start) + 3'(fill_read) + 3'(fill_write) <= 3'd1);

  a_fill_read_when_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !fill_read || fill_read_ok);

  a_copy_grant_when_ok: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !copy_grant || copy_ok);

  a_copy_reads_leaving_way: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !copy_grant || state_q[{copy_set, copy_read_way}] == WAY_STASH || state_q[{copy_set, copy_read_way}] == WAY_EVICT);

  a_copy_done_leaving_way: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !copy_done || state_q[{copy_done_set, copy_done_way}] == WAY_COPYING);

  a_fill_reserved_way: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !fill_write || state_q[{fill_set, fill_way}] == WAY_RESERVED);

  a_one_op_a_line_tc: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(t_valid && c_valid && t_set == c_set && t_tag == c_tag));

  a_one_op_a_way: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !c_proceed || (!(r_valid && r_set == c_set && r_way == lookup_way)
                   && !(w_valid && w_set == c_set && w_way == lookup_way)));

  // The set compares made at the row read agree with the sets in stage C or
  // snoop cycle 2.
  logic [SET_W-1:0] check_set;

  assign check_set = c_valid ? c_set : s2_set;

  a_same_events: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(c_valid || s2_valid)
    || ((!event_take || same_take == (event_take_slot[SLOT_W-1:WAY_W] == check_set))
        && (!event_fill || same_fill == (event_fill_slot[SLOT_W-1:WAY_W] == check_set))
        && (!event_grant || same_grant == (event_grant_slot[SLOT_W-1:WAY_W] == check_set))
        && (!event_snoop || same_snoop == (event_snoop_slot[SLOT_W-1:WAY_W] == check_set))
        && (!event_done || same_done == (event_done_slot[SLOT_W-1:WAY_W] == check_set))));

  a_same_busy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !c_valid
    || ((!r_valid || same_take == (r_set == c_set))
        && (!w_valid || same_write == (w_set == c_set))
        && (!h_valid || same_hold == (h_set == c_set))));

  a_lookup_shared: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(s2_valid && c_valid));

  a_grant_when_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !issue_grant || issue_ready);

  a_merge_in_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !merge_valid || merge_addr[0] == BANK[0]);

  a_no_snoop_beside_fill: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(snoop_start && fill_pending && fill_room));

  a_row_read_in_t: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(c_valid || s2_valid) || $past(snoop_start || t_valid));

  a_plru_one_touch: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(event_fill && w_valid));

  a_one_pin: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(fill_write && pin_valid));

  a_pin_not_victim: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(c_take && take_victim && pin_valid && c_set == pin_set && take_way == pin_way));

  a_pin_not_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(copy_grant && copy_pinned));

endmodule
