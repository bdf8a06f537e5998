// Coalescing buffer that gathers the vectors bound for each line and issues merges to the banks.
module isu_coalesce
  import isu_pkg::*;
#(
  parameter  int COALESCE_ENTRIES = 8,
  localparam int ENTRY_W = $clog2(COALESCE_ENTRIES)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // MESSAGES FROM THE INGRESS QUEUE
  input  logic                              in_valid,
  input  logic [LINE_ADDR_W-1:0]            in_addr,
  input  logic [VECTOR_W-1:0]               in_vector,
  output logic                              in_ready,

  // ISSUE TO THE BANKS
  output logic [1:0]                        issue_valid,
  output logic [1:0][ENTRY_W-1:0]           issue_entry,
  output logic [1:0][LINE_ADDR_W-1:0]       issue_addr,
  input  logic [1:0]                        bank_ready,
  output logic [1:0]                        issue_grant,
  input  logic [1:0]                        issue_taken,

  // BANK OUTCOMES
  input  logic [1:0]                        t_cancel,
  input  logic [1:0][ENTRY_W-1:0]           t_entry,
  input  logic [1:0]                        c_fetch,
  input  logic [1:0]                        c_wait,
  input  logic [1:0]                        c_queue,        // the wait is a miss's, for a fetch entry, copy-back entry or way
  output logic [1:0]                        c_turn,         // the entry in C may allocate
  input  logic [1:0]                        c_cancel,
  input  logic [1:0][ENTRY_W-1:0]           c_entry,
  input  logic [1:0]                        w_retire,
  input  logic [1:0][ENTRY_W-1:0]           w_entry,
  output logic [PIR_W-1:0]                  w_mask,
  input  logic                              wait_release,

  // FETCH TABLE
  output logic [1:0]                        move_count,     // vectors that move to the fetch entry
  output logic [1:0][VECTOR_W-1:0]          move_vectors,
  input  logic                              park_match,
  input  logic                              park_room,
  output logic                              park_take,
  input  logic                              fill_done,
  input  logic [LINE_ADDR_W-1:0]            fill_addr,
  input  logic [LINE_ADDR_W-1:0]            fill_query_addr,
  output logic                              fill_query_waiting,   // an entry waits for this fill

  // SNOOP CAPTURE
  input  logic                              snoop_valid,
  input  logic [LINE_ADDR_W-1:0]            snoop_addr,
  input  logic                              snoop_capture,
  output logic [PIR_W-1:0]                  claim_mask,

  // EVENTS AND STATUS
  output logic                              event_taken,
  output logic [1:0]                        event_merges,
  output logic                              empty
);

  localparam int ENTRIES = COALESCE_ENTRIES;

  typedef enum logic [2:0] {
    FREE,
    READY,
    ISSUED,
    WAITING,
    FETCHING
  } entry_state_t;

  entry_state_t [ENTRIES-1:0]           state;
  logic [ENTRIES-1:0][LINE_ADDR_W-1:0]  line;
  logic [ENTRIES-1:0][PIR_W-1:0]        mask;
  logic [ENTRIES-1:0][1:0]              count;      // vectors in the mask, 3 for more than two
  logic [ENTRIES-1:0][VECTOR_W-1:0]     first;      // the first two vectors
  logic [ENTRIES-1:0][VECTOR_W-1:0]     second;
  logic [ENTRIES-1:0][ENTRIES-1:0]      older;   // older[i][j]: i became ready before j

  // MATCHES
  logic [ENTRIES-1:0] in_use;
  logic [ENTRIES-1:0] in_hit;
  logic [ENTRIES-1:0] snoop_hit;
  logic [ENTRIES-1:0] snoop_eligible;
  logic               snoop_pending;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      in_use[i] = state[i] != FREE;
      in_hit[i] = in_use[i] && line[i] == in_addr;
      snoop_hit[i] = snoop_valid && in_use[i] && line[i] == snoop_addr;
      snoop_eligible[i] = snoop_hit[i] && (state[i] == READY || state[i] == WAITING);
    end
  end

  // ACCEPT AND ALLOCATE
  logic [ENTRIES-1:0] free_first;
  logic               take;
  logic [ENTRIES-1:0] alloc;
  logic [ENTRIES-1:0] incoming;
  logic [PIR_W-1:0]   vector_bit;

  always_comb begin
    free_first = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!in_use[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
    end
  end

  // A message whose line has no entry but an open fetch parks its vector in
  // the fetch entry while there is room. Without room it takes an entry that
  // waits for the fill.
  logic park_full;

  assign park_take = in_valid && !(|in_hit) && park_match && park_room;
  assign park_full = !(|in_hit) && park_match && !park_room;
  assign in_ready = (|in_hit) || (park_match && park_room) || (|free_first);
  assign take = in_valid && in_ready && !park_take;
  assign alloc = (take && !(|in_hit)) ? free_first : '0;
  assign incoming = take ? (in_hit | alloc) : '0;

  always_comb begin
    vector_bit = '0;
    vector_bit[in_vector] = 1'b1;
  end

  // RETIREMENT
  // An entry retires when its merge is applied. Bits that arrive in that
  // cycle stay in the entry, which then returns to ready.
  logic [ENTRIES-1:0] retire;
  logic [ENTRIES-1:0] issue;
  logic [ENTRIES-1:0] cancel;
  logic [ENTRIES-1:0] to_fetch;
  logic [ENTRIES-1:0] moved;
  logic [ENTRIES-1:0] to_wait;
  logic [ENTRIES-1:0] to_queue;
  logic [ENTRIES-1:0] awaited;      // FETCHING for the line in the fill writer
  logic [ENTRIES-1:0] filled;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      to_fetch[i] = (c_fetch[0] && c_entry[0] == ENTRY_W'(i))
                 || (c_fetch[1] && c_entry[1] == ENTRY_W'(i));
      moved[i] = to_fetch[i] && count[i] != 2'd3;
      retire[i] = (w_retire[0] && w_entry[0] == ENTRY_W'(i))
               || (w_retire[1] && w_entry[1] == ENTRY_W'(i))
               || moved[i]
               || (snoop_capture && snoop_eligible[i]);
      cancel[i] = (t_cancel[0] && t_entry[0] == ENTRY_W'(i))
               || (t_cancel[1] && t_entry[1] == ENTRY_W'(i))
               || (c_cancel[0] && c_entry[0] == ENTRY_W'(i))
               || (c_cancel[1] && c_entry[1] == ENTRY_W'(i));
      awaited[i] = state[i] == FETCHING && line[i] == fill_addr;
      filled[i] = fill_done && awaited[i];
      to_wait[i] = (c_wait[0] && c_entry[0] == ENTRY_W'(i))
                || (c_wait[1] && c_entry[1] == ENTRY_W'(i));
      to_queue[i] = (c_queue[0] && c_entry[0] == ENTRY_W'(i))
                 || (c_queue[1] && c_entry[1] == ENTRY_W'(i));
    end
  end

  // ISSUE, OLDEST READY ENTRY OF EACH BANK
  // While a bank cannot take an issue, as in its fill write, the FETCHING
  // entry of the line in the fill writer is offered instead, so that the bank
  // learns whether a merge is still owed to the line that it fills.
  logic [1:0][ENTRIES-1:0] candidate;
  logic [1:0][ENTRIES-1:0] pick;
  logic [1:0][ENTRIES-1:0] offered;
  logic [1:0]              offer;
  logic [1:0][ENTRIES-1:0] shown;
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;    // ahead[i][j]: j became ready before i

  for (genvar i = 0; i < ENTRIES; i++) begin : g_pick
    for (genvar j = 0; j < ENTRIES; j++) begin : g_ahead
      assign ahead[i][j] = older[j][i];
    end
    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign candidate[b][i] = state[i] == READY && line[i][0] == 1'(b) && !snoop_hit[i];
      assign pick[b][i] = candidate[b][i] && !(|(candidate[b] & ahead[i]));
      assign offered[b][i] = awaited[i] && line[i][0] == 1'(b);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_offer
    assign offer[b] = !bank_ready[b] && (|offered[b]);
    assign shown[b] = offer[b] ? offered[b] : pick[b];
  end

  for (genvar b = 0; b < 2; b++) begin : g_issue
    logic [ENTRY_W-1:0]     entry;
    logic [LINE_ADDR_W-1:0] addr;

    always_comb begin
      entry = '0;
      addr = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (shown[b][i]) begin
          entry = entry | ENTRY_W'(i);
          addr = addr | line[i];
        end
      end
    end

    assign issue_valid[b] = (|candidate[b]) || offer[b];
    assign issue_entry[b] = entry;
    assign issue_addr[b] = addr;
  end

  assign issue = (issue_taken[0] ? pick[0] : '0) | (issue_taken[1] ? pick[1] : '0);

  // One bank starts an operation a cycle, in turn when both have one. Each
  // bank can start only every other cycle, so this costs no throughput, and
  // at most one stage C and one W act in any cycle.
  logic       prefer_bank1;
  logic [1:0] bank_wants;

  assign bank_wants = bank_ready & issue_valid;

  always_comb begin
    issue_grant = '0;
    if (bank_wants[1] && (prefer_bank1 || !bank_wants[0])) begin
      issue_grant[1] = 1'b1;
    end else if (bank_wants[0]) begin
      issue_grant[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_bank1 <= 1'b0;
    end else if (|issue_grant) begin
      prefer_bank1 <= issue_grant[0];
    end
  end

  // VECTORS MOVED AT A MISS
  // An entry with at most two vectors hands them to the fetch entry that
  // stage C allocates, and retires. Stage C acts in one bank a cycle.
  logic [ENTRY_W-1:0] c_select;

  assign c_select = c_fetch[1] ? c_entry[1] : c_entry[0];

  always_comb begin
    move_count = '0;
    move_vectors = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (c_select == ENTRY_W'(i) && count[i] != 2'd3) begin
        move_count = move_count | count[i];
        move_vectors = move_vectors | {second[i], first[i]};
      end
    end
  end

  // ORDER OF WAITING MISSES
  // A miss that finds no fetch entry, copy-back entry or way joins the queue
  // and keeps its place when it tries again. While the queue holds a miss,
  // only the first may allocate in stage C and any other miss joins behind
  // it, so freed entries and ways go to the misses in the order in which they
  // first waited. Without the queue, a released miss could lose every freed
  // entry to a newer miss that happened to be in C when it freed.
  logic [ENTRIES-1:0]              queued;
  logic [ENTRIES-1:0]              join_queue;
  logic [ENTRIES-1:0]              leave_queue;
  logic [ENTRIES-1:0][ENTRIES-1:0] queued_before;   // queued_before[i][j]: i joined before j
  logic [ENTRIES-1:0][ENTRIES-1:0] queued_ahead;    // queued_ahead[i][j]: j joined before i
  logic [ENTRIES-1:0]              first_queued;
  logic [ENTRIES-1:0]              turn;
  logic                            queue_moved;
  logic                            release_wait;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      join_queue[i] = to_queue[i] && !queued[i];
      leave_queue[i] = queued[i] && (to_fetch[i] || retire[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        queued[i] <= 1'b0;
      end else if (join_queue[i]) begin
        queued[i] <= 1'b1;
      end else if (leave_queue[i]) begin
        queued[i] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_queue_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_queue_col
      if (i < j) begin : g_stored
        logic before_q;
        always_ff @(posedge clk) begin
          if (join_queue[j]) begin
            before_q <= 1'b1;
          end else if (join_queue[i]) begin
            before_q <= 1'b0;
          end
        end
        assign queued_before[i][j] = before_q;
      end else if (i > j) begin : g_mirror
        assign queued_before[i][j] = !queued_before[j][i];
      end else begin : g_self
        assign queued_before[i][j] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_first
    for (genvar j = 0; j < ENTRIES; j++) begin : g_behind
      assign queued_ahead[i][j] = queued_before[j][i];
    end
    assign first_queued[i] = queued[i] && !(|(queued & queued_ahead[i]));
    assign turn[i] = !(|queued) || first_queued[i];
  end

  always_comb begin
    c_turn = '0;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (c_entry[b] == ENTRY_W'(i)) begin
          c_turn[b] = turn[i];
        end
      end
    end
  end

  // The next miss in the queue waits for no event, so it tries again once the
  // first has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_moved <= 1'b0;
    end else begin
      queue_moved <= |leave_queue;
    end
  end

  assign release_wait = wait_release || queue_moved;

  // ENTRY STATE
  logic [ENTRIES-1:0] to_ready;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      to_ready[i] = (alloc[i] && !park_full)
                 || (retire[i] && incoming[i] && !moved[i])
                 || filled[i]
                 || (!retire[i] && cancel[i])
                 || (to_wait[i] && release_wait)
                 || (state[i] == WAITING && release_wait);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        state[i] <= FREE;
      end else if (alloc[i]) begin
        state[i] <= park_full ? FETCHING : READY;
      end else if (moved[i]) begin
        state[i] <= incoming[i] ? FETCHING : FREE;
      end else if (retire[i]) begin
        state[i] <= incoming[i] ? READY : FREE;
      end else if (issue[i]) begin
        state[i] <= ISSUED;
      end else if (cancel[i]) begin
        state[i] <= READY;
      end else if (to_fetch[i]) begin
        state[i] <= FETCHING;
      end else if (to_wait[i]) begin
        state[i] <= release_wait ? READY : WAITING;
      end else if (state[i] == WAITING && release_wait) begin
        state[i] <= READY;
      end else if (filled[i]) begin
        state[i] <= READY;
      end
    end
  end

  // LINE ADDRESS AND MASK
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc[i]) begin
        line[i] <= in_addr;
      end
    end
  end

  // The masks are enabled by the entry's own CAM hit or by its being the
  // next free entry, which come early, and the late take decision goes into
  // the data as a clear and a set. Enabled by the take itself, the masks'
  // clock gates would see the whole decision ahead of a clock edge that the
  // tree makes early at the gate.
  logic [ENTRIES-1:0] mask_open;
  logic [ENTRIES-1:0] mask_clear;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      mask_open[i] = in_valid && (in_hit[i] || free_first[i]);
      mask_clear[i] = incoming[i] && (alloc[i] || retire[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (mask_open[i]) begin
        mask[i] <= (mask[i] & ~{PIR_W{mask_clear[i]}}) | (incoming[i] ? vector_bit : '0);
      end
    end
  end

  // The count stops at three, which means that the vectors stay in the mask.
  logic [ENTRIES-1:0] repeat_vector;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      repeat_vector[i] = (count[i] >= 2'd1 && first[i] == in_vector)
                      || (count[i] >= 2'd2 && second[i] == in_vector);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (incoming[i] && (alloc[i] || retire[i])) begin
        count[i] <= 2'd1;
        first[i] <= in_vector;
      end else if (incoming[i] && !repeat_vector[i] && count[i] != 2'd3) begin
        count[i] <= count[i] + 2'd1;
        if (count[i] == 2'd1) begin
          second[i] <= in_vector;
        end
      end
    end
  end

  // AGE ORDER OF READY ENTRIES
  // Only the upper triangle is stored. Entries that become ready in the same
  // cycle are ordered by index. A filled entry goes ahead of every other,
  // because its bank keeps the filled way pinned, and takes no further fill,
  // until it has merged.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age_col
      if (i < j) begin : g_stored
        logic older_q;
        always_ff @(posedge clk) begin
          if (filled[i]) begin
            older_q <= 1'b1;
          end else if (filled[j]) begin
            older_q <= 1'b0;
          end else if (to_ready[j]) begin
            older_q <= 1'b1;
          end else if (to_ready[i]) begin
            older_q <= 1'b0;
          end
        end
        assign older[i][j] = older_q;
      end else if (i > j) begin : g_mirror
        assign older[i][j] = !older[j][i];
      end else begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // MASK READ PORTS
  logic [ENTRY_W-1:0] w_select;

  assign w_select = w_retire[1] ? w_entry[1] : w_entry[0];

  always_comb begin
    w_mask = '0;
    claim_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (w_select == ENTRY_W'(i)) begin
        w_mask = w_mask | mask[i];
      end
      if (snoop_eligible[i]) begin
        claim_mask = claim_mask | mask[i];
      end
    end
  end

  assign snoop_pending = |snoop_eligible;

  // FILL QUERY
  // A fill whose line has an entry waiting for it owes a stash even without
  // parked vectors, because that entry's merge will follow.
  always_comb begin
    fill_query_waiting = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (state[i] == FETCHING && line[i] == fill_query_addr) begin
        fill_query_waiting = 1'b1;
      end
    end
  end

  // EVENTS
  assign event_taken = take || park_take;
  assign event_merges = 2'(w_retire[0] || w_retire[1]) + 2'(snoop_capture && snoop_pending);

  assign empty = !(|in_use);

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

  for (genvar i = 0; i < ENTRIES; i++) begin : g_check_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_check_col
      a_one_entry_a_line: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(in_use[i] && in_use[j] && line[i] == line[j]));
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_check_bank
    a_retire_issued: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !w_retire[b] || state[w_entry[b]] == ISSUED);
  end

  a_mask_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (incoming & ~mask_open) == '0);

  a_park_without_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !park_take || !(|in_hit));

  a_one_w_a_cycle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(w_retire[0] && w_retire[1]));

  a_one_first_queued: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $onehot0(first_queued) && ((|queued) == (|first_queued)));

  a_queue_in_use: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (queued & ~in_use) == '0);

  a_one_c_a_cycle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(c_fetch[0] && c_fetch[1]));

endmodule
