// Transaction-level reference model of the stash unit, used by the testbench as its scoreboard.
package isu_ref_model;
  import isu_pkg::*;

  typedef logic [LINE_W-1:0] line_t;
  typedef logic [LINE_ADDR_W-1:0] addr_t;
  typedef logic [PIR_W-1:0] pir_t;
  typedef logic [CORE_W+VECTOR_W-1:0] target_t;   // {core, NV}

  typedef enum logic [1:0] {
    NOT_HELD,
    FETCHING,
    FILLED,
    HELD
  } hold_t;

  typedef struct {
    hold_t  hold;
    line_t  image;                   // the descriptor as the rest of the system sees it
    line_t  fetched;                 // the line as the home last sent it to the unit
    bit     stash_fill;              // fetched with ON and SN clear
    bit     ack_owed;
    bit     notified;
    longint notified_at;
    bit     write_back_sent;
    bit     write_back_stash;
    bit     answered;                // given up by a snoop while a buffer may still hold it
    bit     answered_stash;
    bit     late_write_back_sent;
    bit     snoop_out;               // a snoop of the line is in flight
    bit     released_early;          // its copy-back went out with resp I before the snoop answer
    bit     excused;                 // the home broke the protocol on this line
    longint closed_at;               // cycle of the last copy-back that gave the line back
    longint comp_data_at;            // first CompData beat of the last fetch
    pir_t   pending;                 // accepted and not yet seen in any line the unit gave back
    pir_t   optional;                // seen in the last line given back, but perhaps not yet merged
    longint accepted_at [PIR_W];
  } line_state_t;

  class scoreboard;

    longint now = 0;
    bit trace = 0;                           // print every event

    // Snoop data must hold every vector accepted at least this many cycles before
    // the snoop, while the unit holds the line. Zero turns the check off.
    int strict_margin = 0;

    // Copy-back data of a fetched line must hold every vector taken on ing at
    // least this many cycles before the fetch's first CompData beat, and such a
    // vector never fetches the line again. Zero turns the check off.
    int fill_margin = 0;

    line_state_t lines [addr_t];
    addr_t owed [target_t];

    // SUMMARY
    int unsigned messages = 0;
    int unsigned fetches = 0;
    int unsigned stash_fills = 0;
    int unsigned install_fills = 0;
    int unsigned notifications = 0;
    int unsigned stashes = 0;
    int unsigned write_backs = 0;
    int unsigned late_copy_backs = 0;
    int unsigned snoops_with_data = 0;
    int unsigned snoops_without_data = 0;
    int unsigned guest_updates = 0;
    int unsigned notified_cores [128];

    function new();
      foreach (notified_cores[core]) begin
        notified_cores[core] = 0;
      end
    endfunction

    function void fail(string text);
      $display("BENCH FAIL cycle %0d: %s", now, text);
      $finish;
    endfunction

    function void note(string text);
      if (trace) begin
        $display("%0d: %s", now, text);
      end
    endfunction

    function automatic string hex(addr_t addr);
      return $sformatf("%012h", addr);
    endfunction

    function automatic target_t target_of(line_t line);
      return {line[NDST_LSB +: CORE_W], line[NV_LSB +: VECTOR_W]};
    endfunction

    function automatic int first_bit(pir_t bits);
      for (int vector = 0; vector < PIR_W; vector++) begin
        if (bits[vector]) begin
          return vector;
        end
      end
      return -1;
    endfunction

    // LINES THE HOME KNOWS
    function void know(addr_t addr, line_t image);
      line_state_t state;
      state.hold = NOT_HELD;
      state.image = image;
      state.fetched = image;
      state.stash_fill = 0;
      state.ack_owed = 0;
      state.notified = 0;
      state.notified_at = 0;
      state.write_back_sent = 0;
      state.write_back_stash = 0;
      state.answered = 0;
      state.answered_stash = 0;
      state.late_write_back_sent = 0;
      state.snoop_out = 0;
      state.released_early = 0;
      state.excused = 0;
      state.closed_at = -1;
      state.comp_data_at = -1;
      state.pending = '0;
      state.optional = '0;
      foreach (state.accepted_at[vector]) begin
        state.accepted_at[vector] = 0;
      end
      lines[addr] = state;
    endfunction

    function void expect_known(addr_t addr, string what);
      if (!lines.exists(addr)) begin
        fail($sformatf("%s for line %s, which the home never held", what, hex(addr)));
      end
    endfunction

    // The descriptor that the system should end with, once every merge is applied
    function automatic line_t predicted(addr_t addr);
      line_t line = lines[addr].image;
      line[PIR_W-1:0] = line[PIR_W-1:0] | lines[addr].pending;
      return line;
    endfunction

    // INGRESS
    function void message(addr_t addr, logic [VECTOR_W-1:0] vector);
      expect_known(addr, "message");
      note($sformatf("message %s vector %0d", hex(addr), vector));
      messages++;
      if (!lines[addr].pending[vector]) begin
        lines[addr].pending[vector] = 1'b1;
        lines[addr].accepted_at[vector] = now;
      end
    endfunction

    // LINES GIVEN BACK BY THE UNIT
    function void check_line(string what, addr_t addr, line_t line);
      line_t mask = '1;
      line_t fetched = lines[addr].fetched;
      pir_t extra;
      mask[PIR_W-1:0] = '0;
      mask[ON_BIT] = 1'b0;
      if ((line & mask) !== (fetched & mask)) begin
        fail($sformatf("%s of line %s changes bits other than PIR and ON (first differing bit %0d)",
                       what, hex(addr), first_differing(line & mask, fetched & mask)));
      end
      if (line[ON_BIT] !== (fetched[ON_BIT] | lines[addr].stash_fill)) begin
        fail($sformatf("%s of line %s has ON=%b, expected %b", what, hex(addr), line[ON_BIT],
                       fetched[ON_BIT] | lines[addr].stash_fill));
      end
      if ((fetched[PIR_W-1:0] & ~line[PIR_W-1:0]) != '0) begin
        fail($sformatf("%s of line %s clears vector %0d that the fetched line held", what, hex(addr),
                       first_bit(fetched[PIR_W-1:0] & ~line[PIR_W-1:0])));
      end
      extra = line[PIR_W-1:0] & ~fetched[PIR_W-1:0] & ~lines[addr].pending & ~lines[addr].optional;
      if (extra != '0) begin
        fail($sformatf("%s of line %s sets vector %0d that no pending message carries", what, hex(addr),
                       first_bit(extra)));
      end
    endfunction

    function automatic int first_differing(line_t left, line_t right);
      for (int position = 0; position < LINE_W; position++) begin
        if (left[position] !== right[position]) begin
          return position;
        end
      end
      return -1;
    endfunction

    // A message for a vector that the line given back holds may still wait in the
    // unit, if the bit was set by an earlier message, so one more fetch for it is
    // allowed. Such a message stays optional after later lines without the bit,
    // since it can wait behind a copy-back and come with a later fetch.
    function void deliver(addr_t addr, line_t line);
      lines[addr].optional = lines[addr].optional | (lines[addr].pending & line[PIR_W-1:0]);
      lines[addr].pending = lines[addr].pending & ~line[PIR_W-1:0];
      lines[addr].image = line;
    endfunction

    // HOME TRANSACTIONS
    // Vectors still pending that were taken early enough to be collected for the last fetch
    function automatic pir_t collected(addr_t addr);
      pir_t found = '0;
      if (fill_margin == 0 || lines[addr].comp_data_at < 0) begin
        return found;
      end
      for (int vector = 0; vector < PIR_W; vector++) begin
        if (lines[addr].pending[vector] && lines[addr].accepted_at[vector] + fill_margin <= lines[addr].comp_data_at) begin
          found[vector] = 1'b1;
        end
      end
      return found;
    endfunction

    function void fetch(addr_t addr);
      pir_t missing;
      expect_known(addr, "ReadUnique");
      note($sformatf("ReadUnique %s", hex(addr)));
      if (lines[addr].excused) begin
        return;
      end
      if (lines[addr].hold != NOT_HELD) begin
        fail($sformatf("ReadUnique for line %s, which the unit already holds or fetches", hex(addr)));
      end
      if (lines[addr].answered && lines[addr].late_write_back_sent) begin
        fail($sformatf("ReadUnique for line %s while its copy-back is outstanding", hex(addr)));
      end
      if (lines[addr].pending == '0 && lines[addr].optional == '0) begin
        fail($sformatf("ReadUnique for line %s with no message pending for it", hex(addr)));
      end
      missing = collected(addr);
      if (missing != '0) begin
        fail($sformatf("vector %0d of line %s, taken on ing at cycle %0d, before the CompData of cycle %0d, waits for a second fetch",
                       first_bit(missing), hex(addr), lines[addr].accepted_at[first_bit(missing)], lines[addr].comp_data_at));
      end
      lines[addr].answered = 0;
      lines[addr].hold = FETCHING;
      fetches++;
    endfunction

    function void comp_data(addr_t addr, line_t line);
      target_t target;
      note($sformatf("CompData %s ON=%b SN=%b", hex(addr), line[ON_BIT], line[SN_BIT]));
      if (lines[addr].excused) begin
        return;
      end
      if (lines[addr].hold != FETCHING || lines[addr].ack_owed) begin
        fail($sformatf("home model sends CompData for line %s with no fetch open, or before the last CompAck", hex(addr)));
      end
      if (line !== lines[addr].image) begin
        fail($sformatf("home model sends line %s other than its last image", hex(addr)));
      end
      lines[addr].fetched = line;
      lines[addr].comp_data_at = now;
      lines[addr].stash_fill = !line[ON_BIT] && !line[SN_BIT];
      lines[addr].hold = FILLED;
      lines[addr].ack_owed = 1;
      lines[addr].notified = 0;
      lines[addr].write_back_sent = 0;
      lines[addr].write_back_stash = 0;
      if (lines[addr].stash_fill) begin
        target = target_of(line);
        if (owed.exists(target)) begin
          fail($sformatf("bench gives lines %s and %s one core and NV", hex(owed[target]), hex(addr)));
        end
        owed[target] = addr;
        stash_fills++;
      end else begin
        install_fills++;
      end
    endfunction

    function void comp_ack(addr_t addr);
      note($sformatf("CompAck %s", hex(addr)));
      if (lines[addr].excused) begin
        return;
      end
      if (!lines[addr].ack_owed) begin
        fail($sformatf("CompAck for line %s, which has no fill open", hex(addr)));
      end
      lines[addr].ack_owed = 0;
      if (lines[addr].hold == FILLED) begin
        lines[addr].hold = HELD;
      end
    endfunction

    function void write_back(addr_t addr, bit stash, logic [NODE_W-1:0] stash_nid);
      expect_known(addr, "WriteBackFull");
      note($sformatf("WriteBackFull %s stash %b to core %0d", hex(addr), stash, stash_nid));
      if (lines[addr].excused) begin
        return;
      end
      // A stash entry may send its WriteBackFull before the fill's CompAck leaves
      if (lines[addr].hold == HELD || lines[addr].hold == FILLED && stash) begin
        if (lines[addr].write_back_sent) begin
          fail($sformatf("second WriteBackFull for line %s", hex(addr)));
        end
        if (stash != lines[addr].stash_fill) begin
          fail($sformatf("WriteBackFull for line %s %s a stash target, but the line was fetched with ON=%b SN=%b",
                         hex(addr), stash ? "with" : "without", lines[addr].fetched[ON_BIT], lines[addr].fetched[SN_BIT]));
        end
        if (stash && stash_nid !== lines[addr].fetched[NDST_LSB +: CORE_W]) begin
          fail($sformatf("stash of line %s to core %0d, but its NDST names core %0d", hex(addr), stash_nid,
                         lines[addr].fetched[NDST_LSB +: CORE_W]));
        end
        lines[addr].write_back_sent = 1;
        lines[addr].write_back_stash = stash;
      end else if (lines[addr].answered && !lines[addr].late_write_back_sent) begin
        if (stash != lines[addr].answered_stash) begin
          fail($sformatf("WriteBackFull of the snooped line %s %s a stash target", hex(addr), stash ? "with" : "without"));
        end
        lines[addr].late_write_back_sent = 1;
      end else begin
        fail($sformatf("WriteBackFull for line %s, which the unit does not hold", hex(addr)));
      end
    endfunction

    function void copy_back(addr_t addr, logic [2:0] resp, line_t line, bit stash, longint first_beat_at);
      pir_t missing;
      note($sformatf("copy-back %s resp %03b stash %b", hex(addr), resp, stash));
      if (lines[addr].excused) begin
        return;
      end
      if (resp == RESP_UD_PD) begin
        if (!(lines[addr].hold == HELD || lines[addr].hold == FILLED && stash) || !lines[addr].write_back_sent) begin
          fail($sformatf("copy-back data UD_PD for line %s, which the unit no longer holds", hex(addr)));
        end
        check_line(stash ? "stash copy-back" : "write-back", addr, line);
        missing = collected(addr) & ~line[PIR_W-1:0];
        if (missing != '0) begin
          fail($sformatf("%s of line %s leaves without vector %0d, taken on ing at cycle %0d, %0d cycles before its CompData",
                         stash ? "stash copy-back" : "write-back", hex(addr), first_bit(missing),
                         lines[addr].accepted_at[first_bit(missing)],
                         lines[addr].comp_data_at - lines[addr].accepted_at[first_bit(missing)]));
        end
        if (stash && !(lines[addr].notified && lines[addr].notified_at < first_beat_at)) begin
          fail($sformatf("stash data of line %s leaves before its notification to core %0d was accepted", hex(addr),
                         line[NDST_LSB +: CORE_W]));
        end
        deliver(addr, line);
        lines[addr].hold = NOT_HELD;
        lines[addr].write_back_sent = 0;
        lines[addr].closed_at = now;
        if (stash) begin
          stashes++;
        end else begin
          write_backs++;
        end
      end else if (resp == RESP_I) begin
        // The buffer entry may be marked snooped, and give up its data, before the answer leaves
        if (lines[addr].snoop_out && lines[addr].hold == HELD && lines[addr].write_back_sent) begin
          lines[addr].released_early = 1;
          lines[addr].write_back_sent = 0;
        end else if (lines[addr].answered && lines[addr].late_write_back_sent) begin
          lines[addr].answered = 0;
          lines[addr].late_write_back_sent = 0;
        end else begin
          fail($sformatf("copy-back data with resp I for line %s, which no snoop took", hex(addr)));
        end
        late_copy_backs++;
      end else begin
        fail($sformatf("copy-back data for line %s with resp %03b", hex(addr), resp));
      end
    endfunction

    // SNOOPS
    function void snoop_sent(addr_t addr);
      expect_known(addr, "snoop");
      lines[addr].snoop_out = 1;
    endfunction

    function void snoop_answer(addr_t addr, bit with_data, line_t line, longint snooped_at, longint answered_at);
      pir_t missing;
      expect_known(addr, "snoop");
      note($sformatf("snoop answer %s data %b, snooped at %0d", hex(addr), with_data, snooped_at));
      lines[addr].snoop_out = 0;
      if (lines[addr].excused) begin
        return;
      end
      if (!with_data) begin
        snoops_without_data++;
        if (lines[addr].hold == HELD) begin
          fail($sformatf("SnpResp_I for line %s, which the unit holds, so its vectors are lost", hex(addr)));
        end
        // The home snooped between CompData and CompAck; the unit logs it and the line is not judged further
        if (lines[addr].hold == FILLED) begin
          lines[addr].excused = 1;
        end
        return;
      end
      snoops_with_data++;
      // A copy-back that completed after the snoop was sent crossed it; the answer
      // comes from the same buffer entry, perhaps with a waiting merge applied
      if (lines[addr].hold == NOT_HELD && !lines[addr].answered && lines[addr].closed_at >= snooped_at) begin
        check_line("snoop data crossing a copy-back", addr, line);
        lines[addr].optional = lines[addr].optional | (lines[addr].pending & line[PIR_W-1:0]);
        lines[addr].pending = lines[addr].pending & ~line[PIR_W-1:0];
        lines[addr].image = line;
        return;
      end
      if (lines[addr].hold != HELD) begin
        fail($sformatf("SnpRespData for line %s, which the unit does not hold", hex(addr)));
      end
      check_line("snoop data", addr, line);
      if (lines[addr].stash_fill && !(lines[addr].notified && lines[addr].notified_at < answered_at)) begin
        fail($sformatf("snoop answer for line %s leaves before its notification to core %0d was accepted",
                       hex(addr), lines[addr].fetched[NDST_LSB +: CORE_W]));
      end
      if (strict_margin > 0) begin
        missing = '0;
        for (int vector = 0; vector < PIR_W; vector++) begin
          if (lines[addr].pending[vector] && !line[vector] && lines[addr].accepted_at[vector] + strict_margin <= snooped_at) begin
            missing[vector] = 1'b1;
          end
        end
        if (missing != '0) begin
          fail($sformatf("snoop data of line %s misses vector %0d, accepted at cycle %0d, before the snoop at cycle %0d",
                         hex(addr), first_bit(missing), lines[addr].accepted_at[first_bit(missing)], snooped_at));
        end
      end
      deliver(addr, line);
      lines[addr].hold = NOT_HELD;
      lines[addr].answered = !lines[addr].released_early;
      lines[addr].answered_stash = lines[addr].stash_fill;
      lines[addr].late_write_back_sent = lines[addr].write_back_sent;
      lines[addr].write_back_sent = 0;
      lines[addr].released_early = 0;
    endfunction

    // NOTIFICATIONS
    function void notification(logic [CORE_W-1:0] core, logic [VECTOR_W-1:0] nv, longint accepted_at);
      target_t target = {core, nv};
      addr_t addr;
      note($sformatf("notification core %0d NV %0d", core, nv));
      if (!owed.exists(target)) begin
        fail($sformatf("notification to core %0d with NV %0d, which no line owes", core, nv));
      end
      addr = owed[target];
      owed.delete(target);
      lines[addr].notified = 1;
      lines[addr].notified_at = accepted_at;
      notifications++;
      notified_cores[core]++;
    endfunction

    // GUESTS
    function void guest(addr_t addr, line_t line);
      expect_known(addr, "guest update");
      note($sformatf("guest update %s ON=%b SN=%b core %0d", hex(addr), line[ON_BIT], line[SN_BIT], line[NDST_LSB +: CORE_W]));
      if (!lines[addr].excused && (lines[addr].hold == HELD || lines[addr].hold == FILLED)) begin
        fail($sformatf("home model lets a guest write line %s while the unit holds it", hex(addr)));
      end
      lines[addr].image = line;
      guest_updates++;
    endfunction

    // RESET OF THE UNIT ALONE: its lines, merges and transactions are lost
    function void reset();
      foreach (lines[addr]) begin
        lines[addr].hold = NOT_HELD;
        lines[addr].stash_fill = 0;
        lines[addr].ack_owed = 0;
        lines[addr].notified = 0;
        lines[addr].write_back_sent = 0;
        lines[addr].answered = 0;
        lines[addr].late_write_back_sent = 0;
        lines[addr].snoop_out = 0;
        lines[addr].released_early = 0;
        lines[addr].pending = '0;
        lines[addr].optional = '0;
      end
      owed.delete();
    endfunction

    // QUERIES FOR THE BENCH
    function automatic bit excused(addr_t addr);
      return lines.exists(addr) && lines[addr].excused;
    endfunction

    function automatic bit holds(addr_t addr);
      return lines.exists(addr) && lines[addr].hold == HELD;
    endfunction

    function automatic bit has_pending(addr_t addr);
      return lines.exists(addr) && lines[addr].pending != '0;
    endfunction

    function automatic bit owes_notification(addr_t addr);
      return lines.exists(addr) && lines[addr].stash_fill && !lines[addr].notified && lines[addr].hold != NOT_HELD;
    endfunction

    function automatic int unsigned open_work();
      int unsigned count = owed.size();
      foreach (lines[addr]) begin
        if (!lines[addr].excused && (lines[addr].hold == FETCHING || lines[addr].hold == FILLED ||
            lines[addr].ack_owed || lines[addr].write_back_sent || lines[addr].late_write_back_sent)) begin
          count++;
        end
      end
      return count;
    endfunction

    function void held_lines(ref addr_t found [$]);
      found.delete();
      foreach (lines[addr]) begin
        if (!lines[addr].excused && lines[addr].hold == HELD) begin
          found.push_back(addr);
        end
      end
    endfunction

    // END OF A RUN: nothing held, every vector delivered, every notification sent
    function void final_check();
      foreach (lines[addr]) begin
        if (lines[addr].excused) begin
          continue;
        end
        if (lines[addr].hold != NOT_HELD) begin
          fail($sformatf("line %s is still held or fetched at the end", hex(addr)));
        end
        if (lines[addr].ack_owed) begin
          fail($sformatf("line %s never got its CompAck", hex(addr)));
        end
        if (lines[addr].late_write_back_sent) begin
          fail($sformatf("copy-back of line %s never completed", hex(addr)));
        end
        if (lines[addr].pending != '0) begin
          fail($sformatf("vector %0d of line %s, accepted at cycle %0d, never reached the descriptor",
                         first_bit(lines[addr].pending), hex(addr), lines[addr].accepted_at[first_bit(lines[addr].pending)]));
        end
      end
      foreach (owed[target]) begin
        if (!lines[owed[target]].excused) begin
          fail($sformatf("notification to core %0d with NV %0d, owed by line %s, was never sent",
                         target[VECTOR_W +: CORE_W], target[VECTOR_W-1:0], hex(owed[target])));
        end
      end
    endfunction

    function void summary();
      $display("model: %0d messages, %0d fetches (%0d stash fills, %0d install fills), %0d notifications, %0d stashes, %0d write-backs",
               messages, fetches, stash_fills, install_fills, notifications, stashes, write_backs);
      $display("model: %0d snoops with data, %0d without, %0d copy-backs with resp I, %0d guest updates",
               snoops_with_data, snoops_without_data, late_copy_backs, guest_updates);
    endfunction

  endclass

endpackage
