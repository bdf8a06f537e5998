// Fetch table, parked vectors, fill buffer and the fill writer that installs CompData in the banks.
module isu_coherence_fetch
  import isu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // ALLOCATION IN STAGE C
  input  logic                          alloc_valid,
  input  logic [LINE_ADDR_W-1:0]        alloc_addr,
  input  logic [1:0]                    alloc_way,
  input  logic                          alloc_evict,
  input  logic [1:0]                    alloc_count,
  input  logic [1:0][VECTOR_W-1:0]      alloc_vectors,
  output logic                          room,
  output logic [INDEX_W-1:0]            alloc_index,
  input  logic [1:0][SET_W:0]           ack_query,      // bank and set of each bank's stage C
  output logic [1:0]                    ack_in_set,

  // PARKING
  input  logic [LINE_ADDR_W-1:0]        park_addr,
  input  logic [VECTOR_W-1:0]           park_vector,
  input  logic                          park_take,
  output logic                          park_match,
  output logic                          park_room,

  // READUNIQUE
  output logic                          req_valid,
  output logic [INDEX_W-1:0]            req_index,
  output logic [LINE_ADDR_W-1:0]        req_addr,
  input  logic                          req_taken,

  // COMPDATA
  input  logic                          data_valid,
  input  logic [INDEX_W-1:0]            data_index,
  input  logic [TXN_W-1:0]              data_dbid,
  input  logic                          data_upper,
  input  logic [BEAT_W-1:0]             data_beat,
  output logic                          data_error,
  output logic [3:0]                    beats_held,

  // VICTIM COPY-BACK COMPLETE
  input  logic                          victim_done,
  input  logic [INDEX_W-1:0]            victim_fetch,

  // FILL WRITER
  input  logic [1:0]                    read_ok,
  output logic [1:0]                    fill_read,
  output logic [SET_W-1:0]              read_set,
  output logic [1:0]                    fill_pending,
  output logic                          fill_room,
  input  logic                          copy_room,
  output logic [SET_W-1:0]              fill_set,
  output logic [1:0]                    fill_way,
  output logic                          fill_stash,
  output logic [TAG_WORD_W-1:0]         fill_word,
  output logic [LINE_W-1:0]             fill_line,
  output logic [LINE_ADDR_W-1:0]        fill_addr,
  output logic [CORE_W-1:0]             fill_core,
  output logic [VECTOR_W-1:0]           fill_nv,
  input  logic [1:0]                    fill_write,
  output logic [LINE_ADDR_W-1:0]        query_addr,
  input  logic                          query_waiting,
  output logic                          fill_done,
  output logic                          fill_merge,

  // COMPACK
  output logic                          ack_valid,
  output logic [TXN_W-1:0]              ack_dbid,
  input  logic                          ack_taken,

  // SNOOP LOOKUP
  input  logic [LINE_ADDR_W-1:0]        snoop_addr,
  output logic                          snoop_fill_hit,

  output logic                          empty
);

  typedef enum logic [2:0] {
    FREE,
    REQUEST,
    SENT,
    WRITING,
    ACK
  } fetch_state_t;

  // FETCH TABLE
  fetch_state_t [FETCHES-1:0]                   fetch_state;
  logic [FETCHES-1:0][LINE_ADDR_W-1:0]          fetch_addr;
  logic [FETCHES-1:0][1:0]                      fetch_way;
  logic [FETCHES-1:0]                           fetch_evict;    // the way's old line is still leaving
  logic [FETCHES-1:0][1:0]                      fetch_count;    // parked vectors
  logic [FETCHES-1:0][VECTOR_W-1:0]             fetch_first;
  logic [FETCHES-1:0][VECTOR_W-1:0]             fetch_second;
  logic [FETCHES-1:0][SET_W:0]                  fetch_set;      // bank and set
  logic [FETCHES-1:0][TXN_W-1:0]                fetch_dbid;

  // FILL BUFFER
  logic [FILL_LINES-1:0]                        line_valid;
  logic [FILL_LINES-1:0][INDEX_W-1:0]           line_fetch;
  logic [FILL_LINES-1:0][LINE_ADDR_W-1:0]       line_addr;
  logic [FILL_LINES-1:0]                        line_lower;     // beat with DataID 0 present
  logic [FILL_LINES-1:0]                        line_upper;     // beat with DataID 2 present
  logic [FILL_LINES-1:0][BEAT_W-1:0]            line_data_lower;
  logic [FILL_LINES-1:0][BEAT_W-1:0]            line_data_upper;
  logic [FILL_LINES-1:0][FILL_LINES-1:0]        line_older;     // line_older[i][j]: i completed before j

  function automatic logic [INDEX_W-1:0] encode_fetch(input logic [FETCHES-1:0] onehot);
    encode_fetch = '0;
    for (int e = 0; e < FETCHES; e++) begin
      if (onehot[e]) begin
        encode_fetch = encode_fetch | INDEX_W'(e);
      end
    end
  endfunction

  // Bit e is set when the request has a bit set below e. The prefix OR is
  // built in log2 steps, because a ripple chain of 40 stays a chain in ABC.
  function automatic logic [FETCHES-1:0] above_first(input logic [FETCHES-1:0] request);
    logic [FETCHES-1:0] prefix;
    prefix = request;
    for (int span = 1; span < FETCHES; span = span * 2) begin
      for (int e = FETCHES - 1; e >= span; e--) begin
        prefix[e] = prefix[e] | prefix[e-span];
      end
    end
    above_first = {prefix[FETCHES-2:0], 1'b0};
  endfunction

  function automatic logic [FETCHES-1:0] lowest(input logic [FETCHES-1:0] request);
    lowest = '0;
    for (int e = FETCHES - 1; e >= 0; e--) begin
      if (request[e]) begin
        lowest = '0;
        lowest[e] = 1'b1;
      end
    end
  endfunction

  for (genvar e = 0; e < FETCHES; e++) begin : g_fetch_set
    assign fetch_set[e] = fetch_addr[e][SET_W:0];
  end

  // ALLOCATION
  logic [FETCHES-1:0] fetch_free;
  logic [FETCHES-1:0] free_first;

  always_comb begin
    for (int e = 0; e < FETCHES; e++) begin
      fetch_free[e] = fetch_state[e] == FREE;
    end
  end

  // Stage C's request is written one cycle later from these registers, to
  // keep the table's enables off the tag compare. Room counts the entry that
  // the request in the registers takes.
  logic                       pending;
  logic [LINE_ADDR_W-1:0]     pending_addr;
  logic [1:0]                 pending_way;
  logic                       pending_evict;
  logic [1:0]                 pending_count;
  logic [1:0][VECTOR_W-1:0]   pending_vectors;
  logic [FETCHES-1:0]         fetch_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      pending_addr <= alloc_addr;
      pending_way <= alloc_way;
      pending_evict <= alloc_evict;
      pending_count <= alloc_count;
      pending_vectors <= alloc_vectors;
    end
  end

  assign free_first = lowest(fetch_free);
  assign fetch_take = pending ? free_first : '0;
  assign alloc_index = encode_fetch(free_first);

  // Room is counted a cycle ahead from the entries left free after this
  // cycle's write. Entries freed meanwhile count a cycle later.
  logic [INDEX_W:0] free_count;
  logic [INDEX_W:0] free_count_q;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < FETCHES; e++) begin
      free_count = free_count + (INDEX_W+1)'(fetch_free[e]);
    end
    free_count = free_count - (INDEX_W+1)'(pending);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= '0;
    end else begin
      free_count_q <= free_count;
    end
  end

  assign room = free_count_q > (INDEX_W+1)'(pending);

  // PARKING
  // An entry takes parked vectors until the fill writer picks its line, a
  // cycle or more ahead of the line's row read. A message for the line of a
  // picked entry takes a coalescing entry that waits for the fill, as for a
  // request still in the registers, so that parking depends only on
  // registers and not on whether the row read happens in this cycle. The
  // parked vectors are read at the row read, which always falls in a cycle
  // in which the line is picked.
  logic [FETCHES-1:0] closing;        // row read of the entry's line now
  logic [FETCHES-1:0] picked;         // the entry's line is in the fill writer's pick register
  logic [FETCHES-1:0] open_hit;
  logic               closed_hit;
  logic [FETCHES-1:0] park_hit;
  logic [FETCHES-1:0] entry_full;
  logic [FETCHES-1:0] entry_repeat;
  logic               match_full;
  logic               match_repeat;

  // Each entry compares the message's vector with its own parked vectors in
  // parallel with the address compare, so that no vector is muxed out first.
  always_comb begin
    for (int e = 0; e < FETCHES; e++) begin
      open_hit[e] = (fetch_state[e] == REQUEST || fetch_state[e] == SENT) && fetch_addr[e] == park_addr;
      park_hit[e] = open_hit[e] && !picked[e];
      entry_full[e] = fetch_count[e] >= 2'd2;
      entry_repeat[e] = (fetch_count[e] >= 2'd1 && fetch_first[e] == park_vector)
                     || (fetch_count[e] == 2'd2 && fetch_second[e] == park_vector);
    end
  end

  assign match_full = |(park_hit & entry_full);
  assign match_repeat = |(park_hit & entry_repeat);
  // A message for the line of the request still in the registers cannot park
  // yet, so it takes a coalescing entry that waits for the fill.
  logic pending_hit;

  assign pending_hit = pending && pending_addr == park_addr;
  assign closed_hit = |(open_hit & picked);
  assign park_match = (|open_hit) || pending_hit;
  assign park_room = !pending_hit && !closed_hit && (!match_full || match_repeat);

  // READUNIQUE REQUESTS, ROUND ROBIN
  // The next request is picked into a register a cycle ahead, from the
  // entries that wait or are allocated now, so the REQ flit is read out of
  // the table from flops. The first candidate above the last pick goes next,
  // else the lowest, so no entry is sent twice while another waits.
  logic [FETCHES-1:0] request_waiting;
  logic [FETCHES-1:0] request_candidate;
  logic [FETCHES-1:0] request_upper;
  logic [FETCHES-1:0] request_upper_past;
  logic [FETCHES-1:0] request_all_past;
  logic [FETCHES-1:0] request_pick;       // the entry sent when REQ takes a ReadUnique
  logic [FETCHES-1:0] request_above;      // entries above the last pick
  logic               request_load;

  always_comb begin
    for (int e = 0; e < FETCHES; e++) begin
      request_waiting[e] = fetch_state[e] == REQUEST;
    end
  end

  assign request_candidate = (request_waiting | fetch_take) & ~request_pick;
  assign request_upper = request_candidate & request_above;
  assign request_upper_past = above_first(request_upper);
  assign request_all_past = above_first(request_candidate);
  assign request_load = req_taken || !(|request_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pick <= '0;
      request_above <= '0;
    end else if (request_load) begin
      if (|request_upper) begin
        request_pick <= request_upper & ~request_upper_past;
        request_above <= request_upper_past;
      end else begin
        request_pick <= request_candidate & ~request_all_past;
        request_above <= request_all_past;
      end
    end
  end

  assign req_valid = |request_pick;
  assign req_index = encode_fetch(request_pick);

  always_comb begin
    req_addr = '0;
    for (int e = 0; e < FETCHES; e++) begin
      if (request_pick[e]) begin
        req_addr = req_addr | fetch_addr[e];
      end
    end
  end

  // COMPDATA INTO THE FILL BUFFER
  // A beat for a fetch that already has a line joins it; the first beat of a
  // fetch takes a free line. Credits keep a free line for every first beat
  // as long as the home sends the two beats of a line back to back.
  logic [FILL_LINES-1:0] data_line_hit;
  logic [FILL_LINES-1:0] line_free_first;
  logic [FILL_LINES-1:0] data_write;
  logic [FILL_LINES-1:0] beat_present;
  logic                  data_known;

  always_comb begin
    line_free_first = '0;
    for (int l = FILL_LINES - 1; l >= 0; l--) begin
      if (!line_valid[l]) begin
        line_free_first = '0;
        line_free_first[l] = 1'b1;
      end
    end
  end

  for (genvar l = 0; l < FILL_LINES; l++) begin : g_data_hit
    assign data_line_hit[l] = line_valid[l] && line_fetch[l] == data_index;
    assign beat_present[l] = data_line_hit[l] && (data_upper ? line_upper[l] : line_lower[l]);
  end

  assign data_known = data_index < INDEX_W'(FETCHES) && fetch_state[data_index] == SENT;
  assign data_error = data_valid
                   && (!data_known
                       || (|beat_present)
                       || (!(|data_line_hit) && !(|line_free_first)));
  assign data_write = (data_valid && !data_error) ? ((|data_line_hit) ? data_line_hit : line_free_first) : '0;

  // COMPLETE LINES
  logic [FILL_LINES-1:0]                line_complete;
  logic [FILL_LINES-1:0]                line_completing;
  logic [FILL_LINES-1:0]                line_ready;
  logic [FILL_LINES-1:0][FILL_LINES-1:0] line_ahead;    // line_ahead[i][j]: j completed before i

  for (genvar l = 0; l < FILL_LINES; l++) begin : g_line
    assign line_complete[l] = line_valid[l] && line_lower[l] && line_upper[l];
    assign line_completing[l] = data_write[l] && line_valid[l] && (data_upper ? line_lower[l] : line_upper[l]);
    assign line_ready[l] = line_complete[l] && !fetch_evict[line_fetch[l]];
    for (genvar k = 0; k < FILL_LINES; k++) begin : g_ahead
      assign line_ahead[l][k] = line_older[k][l];
    end
  end

  // FILL WRITER, FIRST CYCLE
  // The oldest complete line, or one whose last beat is written now, is
  // picked a cycle ahead and reads the tag row
  // once its bank's tag port is free. Its parked vectors, and ON when the
  // fill owes a stash, are ORed in on the way to the write register, and the
  // fill buffer line is freed.
  logic                       write_valid;
  logic                       write_bank;
  logic [INDEX_W-1:0]         write_fetch;
  logic                       write_parked;
  logic                       write_now;
  logic                       stage_free;
  logic [FILL_LINES-1:0]      next_candidate;
  logic [FILL_LINES-1:0]      next_pick;
  logic [FILL_LINES-1:0]      read_pick;
  logic                       reading;
  logic [FILL_LINES-1:0]      line_release;

  assign write_now = |fill_write;
  assign stage_free = !write_valid || write_now;

  for (genvar l = 0; l < FILL_LINES; l++) begin : g_read_pick
    assign next_candidate[l] = (line_ready[l] || (line_completing[l] && !fetch_evict[line_fetch[l]])) && !line_release[l];
    assign next_pick[l] = next_candidate[l] && !(|(next_candidate & line_ahead[l]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pick <= '0;
    end else begin
      read_pick <= next_pick;
    end
  end

  logic [INDEX_W-1:0]         pick_fetch;
  logic [LINE_ADDR_W-1:0]     pick_addr;
  logic [BEAT_W-1:0]          pick_lower;
  logic [BEAT_W-1:0]          pick_upper;

  always_comb begin
    pick_fetch = '0;
    pick_addr = '0;
    pick_lower = '0;
    pick_upper = '0;
    for (int l = 0; l < FILL_LINES; l++) begin
      if (read_pick[l]) begin
        pick_fetch = pick_fetch | line_fetch[l];
        pick_addr = pick_addr | line_addr[l];
        pick_lower = pick_lower | line_data_lower[l];
        pick_upper = pick_upper | line_data_upper[l];
      end
    end
  end

  assign reading = stage_free && (|read_pick) && read_ok[pick_addr[0]];
  assign fill_read[0] = reading && !pick_addr[0];
  assign fill_read[1] = reading && pick_addr[0];
  assign read_set = pick_addr[SET_W:1];

  always_comb begin
    closing = '0;
    if (reading) begin
      closing[pick_fetch] = 1'b1;
    end
  end

  always_comb begin
    picked = '0;
    for (int l = 0; l < FILL_LINES; l++) begin
      if (read_pick[l]) begin
        picked[line_fetch[l]] = 1'b1;
      end
    end
  end

  logic [1:0]                 pick_count;
  logic [1:0][VECTOR_W-1:0]   pick_vectors;
  logic [PIR_W-1:0]           parked_mask;
  logic                       on_due;
  logic [BEAT_W-1:0]          merged_upper;
  logic [TAG_WORD_W-1:0]      word;

  assign pick_count = fetch_count[pick_fetch];
  assign pick_vectors = {fetch_second[pick_fetch], fetch_first[pick_fetch]};

  always_comb begin
    parked_mask = '0;
    if (pick_count >= 2'd1) begin
      parked_mask[pick_vectors[0]] = 1'b1;
    end
    if (pick_count >= 2'd2) begin
      parked_mask[pick_vectors[1]] = 1'b1;
    end
  end

  // The fill owes a stash when ON and SN are clear and a merge waits for it,
  // in parked vectors or in a coalescing entry. A held line therefore always
  // has ON or SN set.
  assign query_addr = pick_addr;
  assign on_due = (pick_count != '0 || query_waiting) && !pick_upper[ON_BIT - BEAT_W] && !pick_upper[SN_BIT - BEAT_W];

  always_comb begin
    merged_upper = pick_upper;
    merged_upper[ON_BIT - BEAT_W] = pick_upper[ON_BIT - BEAT_W] || on_due;
  end

  always_comb begin
    word = '0;
    word[TW_TAG_LSB +: TAG_W] = pick_addr[LINE_ADDR_W-1:SET_W+1];
    word[TW_VALID] = 1'b1;
    word[TW_NDST_LSB +: CORE_W] = pick_upper[NDST_LSB - BEAT_W +: CORE_W];
    word[TW_NV_LSB +: VECTOR_W] = pick_upper[NV_LSB - BEAT_W +: VECTOR_W];
    word[TW_ON] = merged_upper[ON_BIT - BEAT_W];
    word[TW_SN] = pick_upper[SN_BIT - BEAT_W];
  end

  // FILL WRITER, SECOND CYCLE
  // The bank writes the tag row and all eight slices in its first cycle with
  // a free data port. A fill that owes a stash also waits for a copy-back
  // entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (reading) begin
      write_valid <= 1'b1;
    end else if (write_now) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      write_bank <= pick_addr[0];
      write_fetch <= pick_fetch;
      write_parked <= pick_count != '0;
      fill_set <= pick_addr[SET_W:1];
      fill_way <= fetch_way[pick_fetch];
      fill_stash <= on_due;
      fill_word <= word;
      fill_line <= {merged_upper, pick_lower | parked_mask};
      fill_addr <= pick_addr;
      fill_core <= pick_upper[NDST_LSB - BEAT_W +: CORE_W];
      fill_nv <= pick_upper[NV_LSB - BEAT_W +: VECTOR_W];
    end
  end

  assign fill_pending[0] = write_valid && !write_bank;
  assign fill_pending[1] = write_valid && write_bank;
  assign fill_room = !fill_stash || copy_room;
  assign fill_done = write_now;
  assign fill_merge = write_now && write_parked;

  // FILL BUFFER STATE
  assign line_release = reading ? read_pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= (line_valid | data_write) & ~line_release;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < FILL_LINES; l++) begin
      if (data_write[l] && !line_valid[l]) begin
        line_fetch[l] <= data_index;
        line_addr[l] <= fetch_addr[data_index];
        line_lower[l] <= !data_upper;
        line_upper[l] <= data_upper;
      end else begin
        if (data_write[l] && !data_upper) begin
          line_lower[l] <= 1'b1;
        end
        if (data_write[l] && data_upper) begin
          line_upper[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < FILL_LINES; l++) begin
      if (data_write[l] && !data_upper) begin
        line_data_lower[l] <= data_beat;
      end
      if (data_write[l] && data_upper) begin
        line_data_upper[l] <= data_beat;
      end
    end
  end

  // Beats held at the start of this cycle. A line freed now has its credits
  // granted again from the next cycle, which keeps the fill writer off the
  // credit path. The beat in the DAT-in register is still counted among the
  // credits out in this cycle.
  always_comb begin
    beats_held = '0;
    for (int l = 0; l < FILL_LINES; l++) begin
      beats_held = beats_held + 4'(line_valid[l]) + 4'(line_valid[l] && line_lower[l] && line_upper[l]);
    end
  end

  // Lines are ordered by completion.
  for (genvar i = 0; i < FILL_LINES; i++) begin : g_age_row
    for (genvar j = 0; j < FILL_LINES; j++) begin : g_age_col
      if (i < j) begin : g_stored
        logic older_q;
        always_ff @(posedge clk) begin
          if (line_completing[j]) begin
            older_q <= 1'b1;
          end else if (line_completing[i]) begin
            older_q <= 1'b0;
          end
        end
        assign line_older[i][j] = older_q;
      end else if (i > j) begin : g_mirror
        assign line_older[i][j] = !line_older[j][i];
      end else begin : g_self
        assign line_older[i][j] = 1'b0;
      end
    end
  end

  // COMPACK, ROUND ROBIN
  // Picked a cycle ahead as for ReadUnique, from the entries that wait or
  // whose fill is written now.
  logic [FETCHES-1:0] ack_waiting;
  logic [FETCHES-1:0] ack_entering;
  logic [FETCHES-1:0] ack_candidate;
  logic [FETCHES-1:0] ack_upper;
  logic [FETCHES-1:0] ack_upper_past;
  logic [FETCHES-1:0] ack_all_past;
  logic [FETCHES-1:0] ack_pick;           // the entry acknowledged when RSP out takes a CompAck
  logic [FETCHES-1:0] ack_above;          // entries above the last pick
  logic               ack_load;

  always_comb begin
    for (int e = 0; e < FETCHES; e++) begin
      ack_waiting[e] = fetch_state[e] == ACK;
      ack_entering[e] = write_now && write_fetch == INDEX_W'(e);
    end
  end

  assign ack_candidate = (ack_waiting | ack_entering) & ~ack_pick;
  assign ack_upper = ack_candidate & ack_above;
  assign ack_upper_past = above_first(ack_upper);
  assign ack_all_past = above_first(ack_candidate);
  assign ack_load = ack_taken || !(|ack_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pick <= '0;
      ack_above <= '0;
    end else if (ack_load) begin
      if (|ack_upper) begin
        ack_pick <= ack_upper & ~ack_upper_past;
        ack_above <= ack_upper_past;
      end else begin
        ack_pick <= ack_candidate & ~ack_all_past;
        ack_above <= ack_all_past;
      end
    end
  end

  assign ack_valid = |ack_pick;

  // A line whose CompAck has not left yet must not be chosen as a victim,
  // because its WriteBackFull would overtake the CompAck.
  always_comb begin
    ack_in_set = '0;
    for (int e = 0; e < FETCHES; e++) begin
      for (int b = 0; b < 2; b++) begin
        if (ack_waiting[e] && fetch_set[e] == ack_query[b]) begin
          ack_in_set[b] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    ack_dbid = '0;
    for (int e = 0; e < FETCHES; e++) begin
      if (ack_pick[e]) begin
        ack_dbid = ack_dbid | fetch_dbid[e];
      end
    end
  end

  // FETCH TABLE STATE
  always_ff @(posedge clk) begin
    for (int e = 0; e < FETCHES; e++) begin
      if (!rst_n) begin
        fetch_state[e] <= FREE;
      end else if (fetch_take[e]) begin
        fetch_state[e] <= REQUEST;
      end else if (req_taken && request_pick[e]) begin
        fetch_state[e] <= SENT;
      end else if (closing[e]) begin
        fetch_state[e] <= WRITING;
      end else if (ack_entering[e]) begin
        fetch_state[e] <= ACK;
      end else if (ack_taken && ack_pick[e]) begin
        fetch_state[e] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FETCHES; e++) begin
      if (fetch_take[e]) begin
        fetch_addr[e] <= pending_addr;
        fetch_way[e] <= pending_way;
        fetch_count[e] <= pending_count;
        fetch_first[e] <= pending_vectors[0];
        fetch_second[e] <= pending_vectors[1];
      end else begin
        if (park_take && park_hit[e] && !match_repeat) begin
          fetch_count[e] <= fetch_count[e] + 2'd1;
        end
        // The next vector slot is written on every hit and counts only when
        // the message parks, which keeps the late park decision off 320 flops.
        if (park_hit[e] && fetch_count[e] == 2'd0) begin
          fetch_first[e] <= park_vector;
        end
        if (park_hit[e] && fetch_count[e] == 2'd1) begin
          fetch_second[e] <= park_vector;
        end
      end
      if (data_valid && !data_error && data_index == INDEX_W'(e)) begin
        fetch_dbid[e] <= data_dbid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FETCHES; e++) begin
      if (!rst_n) begin
        fetch_evict[e] <= 1'b0;
      end else if (fetch_take[e]) begin
        fetch_evict[e] <= pending_evict;
      end else if (victim_done && victim_fetch == INDEX_W'(e)) begin
        fetch_evict[e] <= 1'b0;
      end
    end
  end

  // SNOOP LOOKUP
  // The home snoops a line only after the CompAck of its fetch, so a snoop
  // that finds the line's CompData in the fill buffer or the write register
  // is a protocol error.
  always_comb begin
    snoop_fill_hit = write_valid && fill_addr == snoop_addr;
    for (int l = 0; l < FILL_LINES; l++) begin
      if (line_valid[l] && line_addr[l] == snoop_addr) begin
        snoop_fill_hit = 1'b1;
      end
    end
  end

  always_comb begin
    empty = !(|line_valid) && !write_valid && !pending;
    for (int e = 0; e < FETCHES; e++) begin
      if (fetch_state[e] != FREE) begin
        empty = 1'b0;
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

  a_one_line_a_beat: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (data_write & (data_write - 1'b1)) == '0);

  a_alloc_with_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pending || (|fetch_free));

  a_one_park_hit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (park_hit & (park_hit - 1'b1)) == '0);

  a_park_with_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !park_take || (park_match && park_room));

  a_write_in_pending_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (fill_write & ~fill_pending) == '0);

  a_one_fetch_a_line: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pending || !(|open_hit) || park_addr != pending_addr);

  // The row read takes the parked vectors, so nothing parks in its cycle.
  a_no_park_at_row_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (closing & ~picked) == '0);

  // A pick register holds at most one entry, which waits, and it is empty
  // only while no entry of its kind waits.
  a_request_pick: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (request_pick & ~request_waiting) == '0 && (request_pick & (request_pick - 1'b1)) == '0
    && (|request_waiting) == (|request_pick));

  a_ack_pick: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (ack_pick & ~ack_waiting) == '0 && (ack_pick & (ack_pick - 1'b1)) == '0
    && (|ack_waiting) == (|ack_pick));

endmodule
