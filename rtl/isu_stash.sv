// Stash and notification engine: copy-back table, WriteBackFull requests, notifications and the copy-back data path.
module isu_stash
  import isu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          port_rst_n,     // gates ntf_valid only

  // VICTIM ALLOCATION IN STAGE C
  input  logic                          c_alloc,
  input  logic [LINE_ADDR_W-1:0]        c_addr,
  input  logic [1:0]                    c_way,
  input  logic [INDEX_W-1:0]            c_fetch,
  output logic                          c_room,
  output logic [1:0]                    c_pending,      // the bank whose victim is in the allocation registers

  // ALLOCATION AT A FILL WRITE
  input  logic                          f_want,         // the fill writer holds a fill that owes a stash
  input  logic                          f_alloc,
  input  logic [LINE_ADDR_W-1:0]        f_addr,
  input  logic [1:0]                    f_way,
  input  logic [CORE_W-1:0]             f_core,
  input  logic [VECTOR_W-1:0]           f_nv,
  output logic                          f_room,

  // WRITEBACKFULL
  output logic                          req_valid,
  output logic [INDEX_W-1:0]            req_index,
  output logic                          req_stash,
  output logic [LINE_ADDR_W-1:0]        req_addr,
  output logic [CORE_W-1:0]             req_core,
  input  logic                          req_taken,

  // COMPDBIDRESP
  input  logic                          resp_valid,
  input  logic [TXN_W-1:0]              resp_txn,
  input  logic [TXN_W-1:0]              resp_dbid,
  output logic                          resp_error,

  // NOTIFICATION PORT
  output logic                          ntf_valid,
  output logic [31:0]                   ntf_data,
  input  logic                          ntf_ready,

  // SNOOP
  input  logic [LINE_ADDR_W-1:0]        snoop_addr,
  output logic                          snoop_hit,
  output logic [INDEX_W-1:0]            snoop_index,
  output logic                          snoop_stash,
  input  logic [INDEX_W-1:0]            snoop_entry,
  input  logic                          snoop_priority,
  input  logic                          snoop_mark,
  output logic                          snoop_notified,

  // COPY-BACK READS
  output logic [1:0]                    read_request,
  output logic [1:0][SET_W-1:0]         read_set,
  output logic [1:0][1:0]               read_way,
  output logic [1:0]                    read_hold,
  input  logic [1:0]                    read_ok,
  output logic [1:0]                    read_grant,
  input  logic [1:0][LINE_W-1:0]        bank_line,

  // COPY-BACK COMPLETE
  output logic                          done_valid,
  output logic                          done_bank,
  output logic [SET_W-1:0]              done_set,
  output logic [1:0]                    done_way,
  output logic                          done_stash,
  output logic [INDEX_W-1:0]            done_fetch,

  // COPYBACKWRDATA
  output logic                          dat_valid,
  output logic                          dat_second,
  output logic [TXN_W-1:0]              dat_txn,
  output logic [2:0]                    dat_resp,
  output logic [BEAT_W-1:0]             dat_beat,
  input  logic                          dat_taken,

  output logic                          freed,
  output logic                          event_stash,
  output logic                          event_write_back,
  output logic                          event_notification,
  output logic                          empty
);

  // COPY-BACK TABLE
  logic [COPIES-1:0]                    valid;
  logic [COPIES-1:0]                    stash;          // kind: stash, else write-back
  logic [COPIES-1:0]                    req_pending;
  logic [COPIES-1:0]                    dbid_valid;
  logic [COPIES-1:0]                    ntf_pending;    // notification not yet in the output register
  logic [COPIES-1:0]                    ntf_done;       // notification accepted
  logic [COPIES-1:0]                    snooped;
  logic [COPIES-1:0]                    granted;
  logic [COPIES-1:0][LINE_ADDR_W-1:0]   addr;
  logic [COPIES-1:0][1:0]               way;
  logic [COPIES-1:0][CORE_W-1:0]        core;
  logic [COPIES-1:0][VECTOR_W-1:0]      nv;
  logic [COPIES-1:0][TXN_W-1:0]         dbid;
  logic [COPIES-1:0][INDEX_W-1:0]       fetch;

  function automatic logic [INDEX_W-1:0] encode(input logic [COPIES-1:0] onehot);
    encode = '0;
    for (int e = 0; e < COPIES; e++) begin
      if (onehot[e]) begin
        encode = encode | INDEX_W'(e);
      end
    end
  endfunction

  function automatic logic [COPIES-1:0] lowest(input logic [COPIES-1:0] request);
    lowest = '0;
    for (int e = COPIES - 1; e >= 0; e--) begin
      if (request[e]) begin
        lowest = '0;
        lowest[e] = 1'b1;
      end
    end
  endfunction

  // Entries above an index, and above a one-hot entry
  function automatic logic [COPIES-1:0] above_index(input logic [INDEX_W-1:0] last);
    for (int e = 0; e < COPIES; e++) begin
      above_index[e] = INDEX_W'(e) > last;
    end
  endfunction

  function automatic logic [COPIES-1:0] above_entry(input logic [COPIES-1:0] onehot);
    above_entry[0] = 1'b0;
    for (int e = 1; e < COPIES; e++) begin
      above_entry[e] = above_entry[e-1] | onehot[e-1];
    end
  endfunction

  // Round robin: the lowest request above the last one served, else the lowest
  function automatic logic [COPIES-1:0] round_robin(input logic [COPIES-1:0] request, input logic [COPIES-1:0] after);
    round_robin = (|(request & after)) ? lowest(request & after) : lowest(request);
  endfunction

  function automatic logic [COPIES-1:0] highest(input logic [COPIES-1:0] request);
    highest = '0;
    for (int e = 0; e < COPIES; e++) begin
      if (request[e]) begin
        highest = '0;
        highest[e] = 1'b1;
      end
    end
  endfunction

  // ALLOCATION
  // Stage C's request is written one cycle later from these registers, to
  // keep the table's enables off the tag compare. It takes the lowest free
  // entry and a fill the highest of the rest, so both can allocate in one
  // cycle. Stage C's room is counted a cycle ahead from the entries left free
  // after this cycle's writes, and leaves one for a stash fill waiting in the
  // write register. Entries freed meanwhile count a cycle later.
  logic                     pending;
  logic [LINE_ADDR_W-1:0]   pending_addr;
  logic [1:0]               pending_way;
  logic [COPIES-1:0]        c_take;
  logic [COPIES-1:0]        fill_first;
  logic [COPIES-1:0]        f_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= c_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (c_alloc) begin
      pending_addr <= c_addr;
      pending_way <= c_way;
    end
  end

  // A snoop's copy-back lookup would miss the entry in these registers, so
  // no snoop of that bank starts in this cycle. The bank has flops of its
  // own, apart from the widely loaded pending flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_pending <= '0;
    end else begin
      c_pending[0] <= c_alloc && !c_addr[0];
      c_pending[1] <= c_alloc && c_addr[0];
    end
  end

  logic [INDEX_W:0] free_count;
  logic [INDEX_W:0] free_count_q;

  assign c_take = pending ? lowest(~valid) : '0;
  assign fill_first = highest(~valid & ~c_take);
  logic f_room_q;

  assign f_take = f_alloc ? fill_first : '0;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < COPIES; e++) begin
      free_count = free_count + (INDEX_W+1)'(!valid[e]);
    end
    free_count = free_count - (INDEX_W+1)'(pending) - (INDEX_W+1)'(f_alloc);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= '0;
    end else begin
      free_count_q <= free_count;
    end
  end

  assign c_room = free_count_q > (INDEX_W+1)'(pending) + (INDEX_W+1)'(f_want);

  // A stash fill's room is also counted a cycle ahead, less the entry that
  // stage C's victim takes next, because it gates the fill writer and, through
  // it, the snoop start and the tag row read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_room_q <= 1'b0;
    end else begin
      f_room_q <= c_alloc ? free_count >= (INDEX_W+1)'(2) : free_count != '0;
    end
  end

  assign f_room = f_room_q;

  // WRITEBACKFULL REQUESTS, ROUND ROBIN
  // The next request waits in a register beside REQ and is loaded from the
  // table when the last one leaves. The register holds only the entry; its
  // address, kind and core are read out of the table a cycle after the pick,
  // since they stay unchanged while the request waits.
  logic [COPIES-1:0]  req_pick;
  logic [COPIES-1:0]  req_sel;
  logic [INDEX_W-1:0] req_next;
  logic [INDEX_W-1:0] req_last;
  logic               req_load;

  assign req_pick = round_robin(valid & req_pending & ~req_sel, above_index(req_last));
  assign req_next = encode(req_pick);
  assign req_load = !req_valid || req_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_sel <= '0;
    end else if (req_load) begin
      req_valid <= |req_pick;
      req_sel <= req_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_last <= INDEX_W'(COPIES - 1);
    end else if (req_load && (|req_pick)) begin
      req_last <= req_next;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      req_index <= req_next;
    end
  end

  always_comb begin
    req_stash = 1'b0;
    req_addr = '0;
    req_core = '0;
    for (int e = 0; e < COPIES; e++) begin
      if (req_sel[e]) begin
        req_stash = req_stash | stash[e];
        req_addr = req_addr | addr[e];
        req_core = req_core | core[e];
      end
    end
  end

  // COMPDBIDRESP
  logic [1:0]         resp_kind;
  logic [INDEX_W-1:0] resp_index;
  logic               resp_known;
  logic               resp_accept;

  assign resp_kind = resp_txn[TXN_W-1 -: 2];
  assign resp_index = resp_txn[INDEX_W-1:0];
  assign resp_known = resp_index < INDEX_W'(COPIES) && valid[resp_index] && !req_pending[resp_index]
                   && !dbid_valid[resp_index]
                   && resp_kind == (stash[resp_index] ? TXN_KIND_STASH : TXN_KIND_WRITE_BACK);
  assign resp_accept = resp_valid && resp_known;
  assign resp_error = resp_valid && !resp_known;

  // NOTIFICATION PORT
  // A snoop's owed notification is loaded ahead of every other, through the
  // priority slot if the output register is still busy.
  logic                 ntf_valid_q;
  logic [INDEX_W-1:0]   ntf_entry;
  logic [CORE_W-1:0]    ntf_core;
  logic [VECTOR_W-1:0]  ntf_nv;
  logic                 slot_valid;
  logic [INDEX_W-1:0]   slot_entry;
  logic                 ntf_accept;
  logic                 ntf_load;
  logic                 priority_claim;
  logic                 load_priority;
  logic [COPIES-1:0]    queue_pick;
  logic                 queue_valid;
  logic [INDEX_W-1:0]   queue_last;
  logic [INDEX_W-1:0]   load_entry;

  assign queue_pick = round_robin(valid & ntf_pending, above_index(queue_last));
  assign queue_valid = |(valid & ntf_pending);
  assign ntf_accept = ntf_valid_q && ntf_ready;
  assign ntf_load = !ntf_valid_q || ntf_ready;
  assign priority_claim = snoop_priority && ntf_pending[snoop_entry];
  assign load_priority = slot_valid || priority_claim;
  assign load_entry = slot_valid ? slot_entry : (priority_claim ? snoop_entry : encode(queue_pick));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntf_valid_q <= 1'b0;
    end else if (ntf_load) begin
      ntf_valid_q <= load_priority || queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ntf_load) begin
      ntf_entry <= load_entry;
      ntf_core <= core[load_entry];
      ntf_nv <= nv[load_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_last <= INDEX_W'(COPIES - 1);
    end else if (ntf_load && !load_priority && queue_valid) begin
      queue_last <= load_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (ntf_load) begin
      slot_valid <= 1'b0;
    end else if (priority_claim) begin
      slot_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (priority_claim) begin
      slot_entry <= snoop_entry;
    end
  end

  assign ntf_valid = ntf_valid_q && port_rst_n;

  always_comb begin
    ntf_data = '0;
    ntf_data[NTF_CORE_LSB +: CORE_W] = ntf_core;
    ntf_data[NTF_NV_LSB +: VECTOR_W] = ntf_nv;
  end

  // COPY-BACK CANDIDATES
  // A copy-back is ready once its CompDBIDResp is in and, for a stash, its
  // notification has been accepted. Write-backs go ahead of stashes. Each bank
  // has a candidate register, so that a read can go to whichever bank has its
  // data port free, and from its second try on a candidate holds its bank's
  // issue. The next candidate of each bank is chosen a cycle ahead, so that
  // the priority pick and the read of its set and way fall in two cycles. A
  // bank's previous pick leaves the ready set only in the cycle in which its
  // candidate register loads it, and is picked again meanwhile unless a
  // better copy-back has become ready. Each kind is picked round robin, from
  // a pointer per bank and kind that follows the entries loaded. In a load
  // cycle the pick already counts from the entry being loaded.
  logic [COPIES-1:0]        ready;
  logic [1:0][COPIES-1:0]   pick;
  logic [1:0][COPIES-1:0]   pick_q;
  logic [1:0]               cand_load;
  logic [1:0][COPIES-1:0]   loading;
  logic [1:0]               cand_valid;
  logic [1:0][INDEX_W-1:0]  cand_index;
  logic [1:0][SET_W-1:0]    cand_set;
  logic [1:0][1:0]          cand_way;
  logic [1:0]               cand_zero;      // snooped: nothing to read
  logic [1:0]               cand_tried;
  logic [COPIES-1:0]        cand_onehot;
  logic [COPIES-1:0]        bank_entries;
  logic                     room;
  logic [1:0]               able;
  logic [1:0]               grant;
  logic                     grant_any;
  logic                     grant_bank;
  logic                     prefer_bank1;

  always_comb begin
    cand_onehot = '0;
    for (int b = 0; b < 2; b++) begin
      if (cand_valid[b]) begin
        cand_onehot[cand_index[b]] = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < COPIES; e++) begin : g_bank_entry
    assign bank_entries[e] = addr[e][0];
  end

  for (genvar b = 0; b < 2; b++) begin : g_load
    assign cand_load[b] = !cand_valid[b] || grant[b];
    assign loading[b] = cand_load[b] ? pick_q[b] : '0;
  end

  assign ready = valid & dbid_valid & ~granted & (~stash | ntf_done) & ~cand_onehot & ~loading[0] & ~loading[1];

  for (genvar b = 0; b < 2; b++) begin : g_pick
    logic [COPIES-1:0]  mine;
    logic [COPIES-1:0]  write_backs;
    logic [COPIES-1:0]  stashes;
    logic               loads_write_back;
    logic               loads_stash;
    logic [COPIES-1:0]  after_write_back;
    logic [COPIES-1:0]  after_stash;
    logic [INDEX_W-1:0] last_write_back;
    logic [INDEX_W-1:0] last_stash;

    assign mine = ready & (b == 0 ? ~bank_entries : bank_entries);
    assign write_backs = mine & ~stash;
    assign stashes = mine & stash;
    assign loads_write_back = cand_load[b] && (|(pick_q[b] & ~stash));
    assign loads_stash = cand_load[b] && (|(pick_q[b] & stash));
    assign after_write_back = loads_write_back ? above_entry(pick_q[b]) : above_index(last_write_back);
    assign after_stash = loads_stash ? above_entry(pick_q[b]) : above_index(last_stash);
    assign pick[b] = (|write_backs) ? round_robin(write_backs, after_write_back) : round_robin(stashes, after_stash);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_q[b] <= '0;
      end else begin
        pick_q[b] <= pick[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_write_back <= INDEX_W'(COPIES - 1);
        last_stash <= INDEX_W'(COPIES - 1);
      end else begin
        if (loads_write_back) begin
          last_write_back <= encode(pick_q[b]);
        end
        if (loads_stash) begin
          last_stash <= encode(pick_q[b]);
        end
      end
    end
  end

  // COPY-BACK PIPE
  // The macros' read data goes through a register stage to the staging
  // register beside DAT out. A read is granted only when the register stage
  // will be free for it, which allows one read every two cycles, the rate of
  // DAT out.
  logic                 read_valid;     // read data on the banks' outputs this cycle
  logic [INDEX_W-1:0]   read_index;
  logic                 read_from;
  logic                 read_zero;
  logic                 stage_valid;
  logic [INDEX_W-1:0]   stage_index;
  logic                 stage_zero;
  logic [LINE_W-1:0]    stage_line;
  logic                 staging_valid;
  logic [INDEX_W-1:0]   staging_index;
  logic                 staging_zero;
  logic                 staging_second;
  logic [LINE_W-1:0]    staging_line;
  logic                 staging_leave;
  logic                 stage_move;

  assign staging_leave = staging_valid && staging_second && dat_taken;
  assign stage_move = stage_valid && (!staging_valid || staging_leave);
  assign room = !read_valid && (!stage_valid || stage_move);

  for (genvar b = 0; b < 2; b++) begin : g_able
    assign able[b] = cand_valid[b] && (cand_zero[b] || read_ok[b]);
  end

  assign grant_bank = able[1] && (prefer_bank1 || !able[0]);
  assign grant_any = room && (|able);
  assign grant[0] = grant_any && !grant_bank;
  assign grant[1] = grant_any && grant_bank;

  for (genvar b = 0; b < 2; b++) begin : g_read
    assign read_request[b] = cand_valid[b] && !cand_zero[b];
    assign read_set[b] = cand_set[b];
    assign read_way[b] = cand_way[b];
    assign read_grant[b] = grant[b] && !cand_zero[b];
    assign read_hold[b] = read_request[b] && cand_tried[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_bank1 <= 1'b0;
    end else if (grant_any) begin
      prefer_bank1 <= !grant_bank;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_candidate
    logic [INDEX_W-1:0]     next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LINE_ADDR_W-1:0] next_addr;      // only the set is kept
    /* verilator lint_on UNUSEDSIGNAL */

    assign next = encode(pick_q[b]);
    assign next_addr = addr[next];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cand_valid[b] <= 1'b0;
        cand_tried[b] <= 1'b0;
      end else if (cand_load[b]) begin
        cand_valid[b] <= |pick_q[b];
        cand_tried[b] <= 1'b0;
      end else begin
        cand_tried[b] <= room && !cand_zero[b] && !read_ok[b];
      end
    end

    always_ff @(posedge clk) begin
      if (cand_load[b]) begin
        cand_index[b] <= next;
        cand_set[b] <= next_addr[SET_W:1];
        cand_way[b] <= way[next];
        cand_zero[b] <= snooped[next];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      stage_valid <= 1'b0;
      staging_valid <= 1'b0;
      staging_second <= 1'b0;
    end else begin
      read_valid <= grant_any;
      stage_valid <= read_valid || (stage_valid && !stage_move);
      if (stage_move) begin
        staging_valid <= 1'b1;
        staging_second <= 1'b0;
      end else if (staging_leave) begin
        staging_valid <= 1'b0;
        staging_second <= 1'b0;
      end else if (dat_taken) begin
        staging_second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      read_index <= cand_index[grant_bank];
      read_from <= grant_bank;
      read_zero <= cand_zero[grant_bank];
    end
    if (read_valid) begin
      stage_index <= read_index;
      stage_zero <= read_zero;
      stage_line <= read_zero ? '0 : bank_line[read_from];
    end
    if (stage_move) begin
      staging_index <= stage_index;
      staging_zero <= stage_zero;
      staging_line <= stage_line;
    end
  end

  // COPYBACKWRDATA
  assign dat_valid = staging_valid;
  assign dat_second = staging_second;
  assign dat_txn = dbid[staging_index];
  assign dat_resp = staging_zero ? RESP_I : RESP_UD_PD;
  assign dat_beat = staging_second ? staging_line[LINE_W-1:BEAT_W] : staging_line[BEAT_W-1:0];

  // COPY-BACK COMPLETE
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINE_ADDR_W-1:0] staging_addr;     // only bank and set are needed
  /* verilator lint_on UNUSEDSIGNAL */

  assign staging_addr = addr[staging_index];
  assign done_valid = staging_leave;
  assign done_bank = staging_addr[0];
  assign done_set = staging_addr[SET_W:1];
  assign done_way = way[staging_index];
  assign done_stash = stash[staging_index];
  assign done_fetch = fetch[staging_index];
  assign freed = staging_leave;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    for (int e = 0; e < COPIES; e++) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
      end else if (c_take[e] || f_take[e]) begin
        valid[e] <= 1'b1;
      end else if (staging_leave && staging_index == INDEX_W'(e)) begin
        valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < COPIES; e++) begin
      if (c_take[e] || f_take[e]) begin
        stash[e] <= f_take[e];
        req_pending[e] <= 1'b1;
        dbid_valid[e] <= 1'b0;
        ntf_pending[e] <= f_take[e];
        ntf_done[e] <= 1'b0;
        snooped[e] <= 1'b0;
        granted[e] <= 1'b0;
      end else begin
        if (req_taken && req_index == INDEX_W'(e)) begin
          req_pending[e] <= 1'b0;
        end
        if (resp_accept && resp_index == INDEX_W'(e)) begin
          dbid_valid[e] <= 1'b1;
        end
        if ((ntf_load && load_entry == INDEX_W'(e) && (load_priority || queue_valid))
            || (priority_claim && snoop_entry == INDEX_W'(e))) begin
          ntf_pending[e] <= 1'b0;
        end
        if (ntf_accept && ntf_entry == INDEX_W'(e)) begin
          ntf_done[e] <= 1'b1;
        end
        if (snoop_mark && snoop_entry == INDEX_W'(e)) begin
          snooped[e] <= 1'b1;
        end
        if ((grant[0] && cand_index[0] == INDEX_W'(e)) || (grant[1] && cand_index[1] == INDEX_W'(e))) begin
          granted[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < COPIES; e++) begin
      if (c_take[e]) begin
        addr[e] <= pending_addr;
        way[e] <= pending_way;
        fetch[e] <= c_fetch;
      end else if (f_take[e]) begin
        addr[e] <= f_addr;
        way[e] <= f_way;
        core[e] <= f_core;
        nv[e] <= f_nv;
      end
      if (resp_accept && resp_index == INDEX_W'(e)) begin
        dbid[e] <= resp_dbid;
      end
    end
  end

  // SNOOP LOOKUP
  // A snooped entry has given its line up, and a granted one is past the
  // point where the home may snoop the line, so later snoops miss both.
  logic [COPIES-1:0] hit;

  always_comb begin
    for (int e = 0; e < COPIES; e++) begin
      hit[e] = valid[e] && !snooped[e] && !granted[e] && addr[e] == snoop_addr;
    end
  end

  assign snoop_hit = |hit;
  assign snoop_index = encode(hit);
  assign snoop_stash = stash[snoop_index];
  assign snoop_notified = ntf_done[snoop_entry];

  assign empty = !(|valid);

  assign event_stash = req_taken && req_stash;
  assign event_write_back = req_taken && !req_stash;
  assign event_notification = ntf_accept;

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

  a_data_after_notification: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !grant_any || !stash[cand_index[grant_bank]] || ntf_done[cand_index[grant_bank]]);

  a_c_with_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pending || (|(~valid)));

  a_fill_with_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !f_alloc || f_room);

  a_room_has_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !f_room || (|(~valid & ~c_take)));

  a_two_allocations_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (c_take & f_take) == '0);

  a_stage_free_for_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !read_valid || !stage_valid || stage_move);

  a_one_snoop_hit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (hit & (hit - 1'b1)) == '0);

endmodule
