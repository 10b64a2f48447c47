// ----------------------------------------------------------------
// pairing_engine.sv  S1/S2 pairing window and queue retirement
// ----------------------------------------------------------------

module pairing_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         gate_clk,
  input  logic [17:0]  cfg_drift_min,
  input  logic [17:0]  cfg_drift_max,
  input  logic         time_load,
  input  logic         pending_valid,
  input  logic [31:0]  pending_start,
  input  logic [31:0]  aligned_time,
  input  logic         cand_valid,
  input  logic [63:0]  cand_key,
  input  logic [63:0]  cand_payload,
  input  logic         write_accept,
  input  logic         read_grant,
  input  logic [7:0]   head,
  input  logic [7:0]   tail,
  input  logic [8:0]   count,
  input  logic [63:0]  read_first,
  input  logic [63:0]  read_second,
  input  logic         pair_ready,
  output logic         retire,
  output logic         read_request,
  output logic         read_full,
  output logic [7:0]   read_entry,
  output logic         pair_valid,
  output logic [127:0] pair_data,
  output logic [8:0]   unscanned,
  output logic         active
);

  localparam logic [2:0] KIND_WALK      = 3'd0;
  localparam logic [2:0] KIND_PROBE     = 3'd1;
  localparam logic [2:0] KIND_FETCH     = 3'd2;
  localparam logic [2:0] KIND_HIGH      = 3'd3;
  localparam logic [2:0] KIND_LOW       = 3'd4;
  localparam logic [2:0] KIND_PROBE_ONE = 3'd5;

  localparam int         KEY_S1       = 48;
  localparam logic [3:0] SWEEP_AHEAD  = 4'd8;
  localparam logic [4:0] CREDIT_LIMIT = 5'd16;

  // ================================================================
  // State
  // ================================================================

  // The S2 under way is cur, the one after it next. A decided pair
  // waits in pend for its S1 record. cursor is the oldest entry not
  // yet classified, walk_entry the next one to read.
  logic         pend_valid;
  logic [55:0]  pend_key;
  logic [23:0]  pend_area;
  logic [7:0]   pend_s1_entry;
  logic         fetch_issued;
  logic         cur_valid;
  logic [7:0]   cur_entry;
  logic [55:0]  cur_key;
  logic [47:0]  cur_payload;
  logic         next_valid;
  logic [7:0]   next_entry;
  logic [55:0]  next_key;
  logic [47:0]  next_payload;
  logic [7:0]   cursor;
  logic [7:0]   walk_entry;

  // The drift window of cur is the entries from low up to high. Both
  // pointers only move forward, because each S2 starts no earlier
  // than the one before it, so every entry enters and leaves the
  // window once. window_s1 counts the S1s inside and last_s1 is the
  // newest S1 that entered, which is the only one when the count is 1.
  logic [7:0]   low;
  logic [7:0]   high;
  logic [8:0]   window_s1;
  logic [7:0]   last_s1;
  logic         low_stop;
  logic         high_stop;
  logic [3:0]   low_issued;
  logic [3:0]   high_issued;
  logic         prefer_low;
  logic [31:0]  low_bound;
  logic [31:0]  high_bound;
  logic [17:0]  drift_min_used;
  logic [17:0]  drift_max_used;

  // The credit entries from head up to probe_entry are known to be
  // retirable, and their S1 bits are kept by entry number. Probes read
  // keys from probe_entry on. A probe that finds an entry too young
  // stops there, and the entry's start is held for a compare each cycle.
  logic [4:0]   credit;
  logic [15:0]  credit_s1;
  logic [7:0]   probe_entry;
  logic [4:0]   probe_issued;
  logic         prefer_probe;
  logic         hold_valid;
  logic [31:0]  hold_start;
  logic         hold_s1;
  logic         result_valid;
  logic         result_pair;
  logic [1:0]   result_old;
  logic [31:0]  result_start;
  logic [31:0]  classified_start;

  logic [2:0]   tag_valid;
  logic [2:0]   tag_kind  [3];
  logic [7:0]   tag_entry [3];

  logic         flag_valid;
  logic         flag_low;
  logic [7:0]   flag_entry;
  logic [1:0]   flag_below;
  logic [1:0]   flag_above;
  logic [1:0]   flag_s1;

  // ================================================================
  // Read requests
  // ================================================================

  logic [7:0] low_span;
  logic [7:0] high_span;
  logic [8:0] probe_room;
  logic [4:0] probe_ahead;
  logic       probe_single;
  logic       want_fetch;
  logic       want_probe;
  logic       want_scan;
  logic       want_high;
  logic       want_low;
  logic       want_walk;
  logic [2:0] request_kind;

  assign low_span     = high - low;
  assign high_span    = cur_entry - high;
  assign probe_ahead  = credit + probe_issued;
  assign probe_room   = count - {4'd0, probe_ahead};
  assign probe_single = (probe_room == 9'd1);

  assign want_fetch = pend_valid && !fetch_issued && pair_ready;
  assign want_probe = (probe_room != 9'd0) && !hold_valid && (probe_ahead <= CREDIT_LIMIT - 5'd2);
  assign want_high  = cur_valid && !high_stop && ({4'd0, high_issued} < high_span) && (high_issued < SWEEP_AHEAD);
  assign want_low   = cur_valid && !low_stop && ({4'd0, low_issued} < low_span) && (low_issued < SWEEP_AHEAD);
  assign want_walk  = (walk_entry != tail) && !(cur_valid && next_valid);
  assign want_scan  = want_high || want_low || want_walk;

  // Probes and the scan take turns while both wait.
  always_comb begin
    read_request = 1'b1;
    read_full    = 1'b0;
    read_entry   = walk_entry;
    request_kind = KIND_WALK;
    if (want_fetch) begin
      read_full    = 1'b1;
      read_entry   = pend_s1_entry;
      request_kind = KIND_FETCH;
    end else if (want_probe && (prefer_probe || !want_scan)) begin
      read_entry   = probe_entry + {3'd0, probe_issued};
      request_kind = probe_single ? KIND_PROBE_ONE : KIND_PROBE;
    end else if (want_high && !(want_low && prefer_low)) begin
      read_entry   = high + {4'd0, high_issued};
      request_kind = KIND_HIGH;
    end else if (want_low) begin
      read_entry   = low + {4'd0, low_issued};
      request_kind = KIND_LOW;
    end else if (want_walk) begin
      read_full    = 1'b1;
      request_kind = KIND_WALK;
    end else begin
      read_request = 1'b0;
    end
  end

  // ================================================================
  // Retirement
  // ================================================================

  // The reference time is the start of the oldest S2 not yet scanned.
  // While that S2 still waits to be classified, the start of the
  // newest classified entry stands in as a lower bound, because the
  // S2 lies behind it. A candidate being written may be an S2 that the
  // reference does not show yet, so the limit is not updated in that
  // cycle.
  logic [31:0] reference_time;

  always_comb begin
    reference_time = aligned_time;
    if (pend_valid)
      reference_time = pend_key[31:0];
    else if (cur_valid)
      reference_time = cur_key[31:0];
    else if (unscanned != 9'd0)
      reference_time = classified_start;
    else if (pending_valid)
      reference_time = pending_start;
  end

  // The limit, reference minus DRIFT_MAX minus 1, is registered to keep
  // the subtraction out of the compares. The reference never moves back
  // except in a write cycle or when the window changes, so the limit
  // keeps its value through a write and an entry once found retirable
  // stays so until the window changes.
  logic [31:0] retire_limit;
  logic        limit_known;
  logic [31:0] hold_distance;
  logic        hold_passed;

  assign hold_distance = retire_limit - hold_start;
  assign hold_passed   = hold_valid && limit_known && !hold_distance[31];

  // While an S2 is under way the low sweep reads from low onwards, so
  // the head stops there until the sweep has passed it. Without an S2
  // the window pointers are dragged along instead. A decided pair's S1
  // stays in the ring until its record has been read: the head stops at
  // that entry while the pair waits, whatever the window does meanwhile,
  // so the entry is neither retired nor written over. The head never
  // passes it, because the S1 lies in the window of its S2 when the pair
  // is decided and the head stops at the window's low end until then.
  logic head_in_sweep;
  logic head_at_pair;
  logic window_reset;

  assign window_reset  = (cfg_drift_min != drift_min_used) || (cfg_drift_max != drift_max_used);
  assign head_in_sweep = cur_valid && (head == low);
  assign head_at_pair  = pend_valid && (head == pend_s1_entry);
  assign retire        = (credit != 5'd0) && !cand_valid && !time_load && !window_reset && !head_in_sweep
                         && !head_at_pair;

  // ================================================================
  // Read data
  // ================================================================

  logic        consume_walk;
  logic        consume_fetch;
  logic        consume_probe;
  logic        consume_sweep;
  logic [7:0]  first_entry;

  assign consume_walk  = tag_valid[2] && (tag_kind[2] == KIND_WALK);
  assign consume_fetch = tag_valid[2] && (tag_kind[2] == KIND_FETCH);
  assign consume_probe = tag_valid[2] && ((tag_kind[2] == KIND_PROBE) || (tag_kind[2] == KIND_PROBE_ONE));
  assign consume_sweep = tag_valid[2] && ((tag_kind[2] == KIND_HIGH) || (tag_kind[2] == KIND_LOW));
  assign first_entry   = tag_entry[2];

  // Window compares against the bounds of cur. With starts ahead of
  // an S2 less than 2^31 older, the sign of each difference gives
  // drift < DRIFT_MIN and drift > DRIFT_MAX.
  logic [31:0] below_difference [2];
  logic [31:0] above_difference [2];
  logic [1:0]  below;
  logic [1:0]  above;

  assign below_difference[0] = high_bound - read_first[31:0];
  assign below_difference[1] = high_bound - read_second[31:0];
  assign above_difference[0] = read_first[31:0] - low_bound;
  assign above_difference[1] = read_second[31:0] - low_bound;
  assign below[0]            = below_difference[0][31];
  assign below[1]            = below_difference[1][31];
  assign above[0]            = above_difference[0][31];
  assign above[1]            = above_difference[1][31];

  // Probe compares against the retire limit. The start of the first
  // entry found too young is kept for the hold.
  logic [31:0] old_difference [2];
  logic [1:0]  old;

  assign old_difference[0] = retire_limit - read_first[31:0];
  assign old_difference[1] = retire_limit - read_second[31:0];
  assign old[0]            = limit_known && !old_difference[0][31];
  assign old[1]            = limit_known && !old_difference[1][31];

  // pair record
  logic [24:0] s1_area_sum;
  logic [23:0] s1_area;
  logic [17:0] pair_drift;

  assign s1_area_sum = {1'b0, read_second[23:0]} + {1'b0, read_second[47:24]};
  assign s1_area     = s1_area_sum[24] ? 24'hFF_FFFF : s1_area_sum[23:0];
  assign pair_drift  = pend_key[17:0] - read_first[17:0];

  assign pair_valid         = consume_fetch && !time_load;
  assign pair_data[31:0]    = pend_key[31:0];
  assign pair_data[49:32]   = pair_drift;
  assign pair_data[50]      = read_first[49];
  assign pair_data[51]      = pend_key[49];
  assign pair_data[54:52]   = read_first[52:50];
  assign pair_data[57:55]   = pend_key[52:50];
  assign pair_data[60:58]   = pend_key[55:53];
  assign pair_data[63:61]   = 3'd0;
  assign pair_data[87:64]   = s1_area;
  assign pair_data[111:88]  = pend_area;
  assign pair_data[127:112] = pend_key[47:32];

  // ================================================================
  // Window sweeps
  // ================================================================

  // The high sweep takes entries into the window until the first one
  // with a drift below DRIFT_MIN, or up to cur. An entry that is
  // already too old while the window is empty is passed by both
  // pointers at once. The low sweep drops entries with a drift above
  // DRIFT_MAX. Each result covers two entries.
  logic [7:0] flag_second;
  logic [7:0] flag_third;
  logic       high_pass   [2];
  logic       high_skip   [2];
  logic       high_join   [2];
  logic       low_pass    [2];
  logic       low_leave   [2];
  logic       high_update;
  logic       low_update;
  logic       high_halt;
  logic       low_halt;

  assign flag_second = flag_entry + 8'd1;
  assign flag_third  = flag_entry + 8'd2;
  assign high_update = flag_valid && !flag_low;
  assign low_update  = flag_valid && flag_low;

  assign high_pass[0] = (flag_entry != cur_entry) && (!flag_below[0] || flag_above[0]);
  assign high_pass[1] = high_pass[0] && (flag_second != cur_entry) && (!flag_below[1] || flag_above[1]);
  assign high_skip[0] = high_pass[0] && (low == high) && flag_above[0];
  assign high_skip[1] = high_pass[1] && high_skip[0] && flag_above[1];
  assign high_join[0] = high_pass[0] && !high_skip[0] && flag_s1[0];
  assign high_join[1] = high_pass[1] && !high_skip[1] && flag_s1[1];
  assign high_halt    = !high_pass[1];

  assign low_pass[0]  = (flag_entry != high) && flag_above[0];
  assign low_pass[1]  = low_pass[0] && (flag_second != high) && flag_above[1];
  assign low_leave[0] = low_pass[0] && flag_s1[0];
  assign low_leave[1] = low_pass[1] && flag_s1[1];
  assign low_halt     = !low_pass[1];

  // ================================================================
  // Next state
  // ================================================================

  logic         pend_valid_next;
  logic [55:0]  pend_key_next;
  logic [23:0]  pend_area_next;
  logic [7:0]   pend_s1_entry_next;
  logic         fetch_issued_next;
  logic         cur_valid_next;
  logic [7:0]   cur_entry_next;
  logic [55:0]  cur_key_next;
  logic [47:0]  cur_payload_next;
  logic         next_valid_next;
  logic [7:0]   next_entry_next;
  logic [55:0]  next_key_next;
  logic [47:0]  next_payload_next;
  logic [7:0]   cursor_next;
  logic [7:0]   walk_entry_next;
  logic [7:0]   low_next;
  logic [7:0]   high_next;
  logic [8:0]   window_s1_next;
  logic [7:0]   last_s1_next;
  logic         low_stop_next;
  logic         high_stop_next;
  logic [3:0]   low_issued_next;
  logic [3:0]   high_issued_next;
  logic         prefer_low_next;
  logic [4:0]   credit_next;
  logic [15:0]  credit_s1_next;
  logic [7:0]   probe_entry_next;
  logic [4:0]   probe_issued_next;
  logic         prefer_probe_next;
  logic         hold_valid_next;
  logic [31:0]  hold_start_next;
  logic         hold_s1_next;
  logic [31:0]  classified_start_next;
  logic [8:0]   unscanned_next;
  logic         decide;
  logic         decide_pair;
  logic         flush_walk;
  logic         flush_high;
  logic         flush_low;
  logic         flush_probe;
  logic         found_s2;
  logic [1:0]   gain;
  logic [7:0]   head_after;
  logic [24:0]  cur_area_sum;
  logic [23:0]  cur_area;

  assign head_after   = head + {7'd0, retire};
  assign cur_area_sum = {1'b0, cur_payload[23:0]} + {1'b0, cur_payload[47:24]};
  assign cur_area     = cur_area_sum[24] ? 24'hFF_FFFF : cur_area_sum[23:0];

  always_comb begin
    pend_valid_next       = pend_valid;
    pend_key_next         = pend_key;
    pend_area_next        = pend_area;
    pend_s1_entry_next    = pend_s1_entry;
    fetch_issued_next     = fetch_issued;
    cur_valid_next        = cur_valid;
    cur_entry_next        = cur_entry;
    cur_key_next          = cur_key;
    cur_payload_next      = cur_payload;
    next_valid_next       = next_valid;
    next_entry_next       = next_entry;
    next_key_next         = next_key;
    next_payload_next     = next_payload;
    cursor_next           = cursor;
    walk_entry_next       = walk_entry;
    low_next              = low;
    high_next             = high;
    window_s1_next        = window_s1;
    last_s1_next          = last_s1;
    low_stop_next         = low_stop;
    high_stop_next        = high_stop;
    low_issued_next       = low_issued;
    high_issued_next      = high_issued;
    prefer_low_next       = prefer_low;
    credit_next           = credit;
    credit_s1_next        = credit_s1;
    probe_entry_next      = probe_entry;
    probe_issued_next     = probe_issued;
    prefer_probe_next     = prefer_probe;
    hold_valid_next       = hold_valid;
    hold_start_next       = hold_start;
    hold_s1_next          = hold_s1;
    classified_start_next = classified_start;
    unscanned_next        = unscanned;
    decide                = 1'b0;
    decide_pair           = 1'b0;
    flush_walk            = 1'b0;
    flush_high            = 1'b0;
    flush_low             = 1'b0;
    flush_probe           = 1'b0;
    found_s2              = 1'b0;
    gain                  = 2'd0;

    // read issue
    if (read_grant) begin
      case (request_kind)
        KIND_FETCH: fetch_issued_next = 1'b1;
        KIND_PROBE: begin
          probe_issued_next = probe_issued + 5'd2;
          prefer_probe_next = 1'b0;
        end
        KIND_PROBE_ONE: begin
          probe_issued_next = probe_issued + 5'd1;
          prefer_probe_next = 1'b0;
        end
        KIND_HIGH: begin
          high_issued_next  = high_issued + 4'd2;
          prefer_low_next   = 1'b1;
          prefer_probe_next = 1'b1;
        end
        KIND_LOW: begin
          low_issued_next   = low_issued + 4'd2;
          prefer_low_next   = 1'b0;
          prefer_probe_next = 1'b1;
        end
        default: begin
          walk_entry_next   = walk_entry + 8'd1;
          prefer_probe_next = 1'b1;
        end
      endcase
    end

    // high sweep result
    if (high_update) begin
      high_issued_next = high_issued_next - 4'd2;
      if (high_pass[1])
        high_next = flag_third;
      else if (high_pass[0])
        high_next = flag_second;
      if (high_skip[1])
        low_next = flag_third;
      else if (high_skip[0])
        low_next = flag_second;
      if (high_skip[0])
        low_stop_next = 1'b0;
      window_s1_next = window_s1 + {8'd0, high_join[0]} + {8'd0, high_join[1]};
      if (high_join[1])
        last_s1_next = flag_second;
      else if (high_join[0])
        last_s1_next = flag_entry;
      if (high_halt) begin
        flush_high     = 1'b1;
        high_stop_next = (high_next != cur_entry);
      end
    end

    // low sweep result
    if (low_update) begin
      low_issued_next = low_issued_next - 4'd2;
      if (low_pass[1])
        low_next = flag_third;
      else if (low_pass[0])
        low_next = flag_second;
      window_s1_next = window_s1 - {8'd0, low_leave[0]} - {8'd0, low_leave[1]};
      if (low_halt) begin
        flush_low     = 1'b1;
        low_stop_next = (low_next != high);
      end
    end

    if (flush_high)
      high_issued_next = 4'd0;
    if (flush_low)
      low_issued_next = 4'd0;

    // Decision, once both sweeps have settled. An S2 is decided only
    // while no earlier pair waits, so S2s count as scanned in queue
    // order. A pair then waits in pend for the output's free place.
    if (cur_valid && ((high_next == cur_entry) || high_stop_next) && ((low_next == high_next) || low_stop_next)
        && !pend_valid && !window_reset) begin
      decide      = 1'b1;
      decide_pair = (window_s1_next == 9'd1);
    end

    if (decide) begin
      flush_high       = 1'b1;
      flush_low        = 1'b1;
      high_stop_next   = 1'b0;
      low_stop_next    = 1'b0;
      high_issued_next = 4'd0;
      low_issued_next  = 4'd0;
      if (decide_pair) begin
        pend_valid_next    = 1'b1;
        pend_key_next      = cur_key;
        pend_area_next     = cur_area;
        pend_s1_entry_next = last_s1_next;
        fetch_issued_next  = 1'b0;
      end else begin
        unscanned_next = unscanned_next - 9'd1;
      end
      cur_valid_next   = next_valid;
      cur_entry_next   = next_entry;
      cur_key_next     = next_key;
      cur_payload_next = next_payload;
      next_valid_next  = 1'b0;
    end

    // pair record enters the record output
    if (consume_fetch) begin
      pend_valid_next = 1'b0;
      unscanned_next  = unscanned_next - 9'd1;
    end

    // classification
    if (consume_walk && (first_entry == cursor)) begin
      cursor_next           = first_entry + 8'd1;
      classified_start_next = read_first[31:0];
      if (!read_first[KEY_S1]) begin
        found_s2        = 1'b1;
        flush_walk      = 1'b1;
        walk_entry_next = first_entry + 8'd1;
      end
    end

    if (found_s2) begin
      if (!cur_valid_next) begin
        cur_valid_next   = 1'b1;
        cur_entry_next   = first_entry;
        cur_key_next     = read_first[55:0];
        cur_payload_next = read_second[47:0];
      end else begin
        next_valid_next   = 1'b1;
        next_entry_next   = first_entry;
        next_key_next     = read_first[55:0];
        next_payload_next = read_second[47:0];
      end
    end

    // With no S2 left to scan every entry still to classify is an S1,
    // so the walk skips to the tail.
    if (unscanned == 9'd0) begin
      cursor_next     = tail;
      walk_entry_next = tail;
      flush_walk      = 1'b1;
    end

    // Credit: a probe result or a released hold adds entries, and a
    // retirement takes one. A write that finds every entry credited
    // holds the new entry at once, which saves a probe.
    if (result_valid) begin
      probe_issued_next = probe_issued_next - (result_pair ? 5'd2 : 5'd1);
      if (result_old[0]) begin
        gain                             = 2'd1;
        credit_s1_next[flag_entry[3:0]]  = flag_s1[0];
      end
      if (result_old[0] && result_pair && result_old[1]) begin
        gain                             = 2'd2;
        credit_s1_next[flag_second[3:0]] = flag_s1[1];
      end
      if (!result_old[0] || (result_pair && !result_old[1])) begin
        hold_valid_next   = 1'b1;
        hold_start_next   = result_start;
        hold_s1_next      = result_old[0] ? flag_s1[1] : flag_s1[0];
        flush_probe       = 1'b1;
        probe_issued_next = 5'd0;
      end
    end

    if (hold_passed) begin
      gain                              = 2'd1;
      credit_s1_next[probe_entry[3:0]]  = hold_s1;
      hold_valid_next                   = 1'b0;
    end

    credit_next      = credit - {4'd0, retire} + {3'd0, gain};
    probe_entry_next = probe_entry + {6'd0, gain};

    if (write_accept && !hold_valid && !result_valid && (probe_issued == 5'd0) && (count == {4'd0, credit})
        && (credit < CREDIT_LIMIT)) begin
      hold_valid_next = 1'b1;
      hold_start_next = cand_key[31:0];
      hold_s1_next    = cand_key[KEY_S1];
    end

    // window pointers follow a retired head
    if (retire && (head == low)) begin
      low_next = head_after;
      if (low == high)
        high_next = head_after;
      else if (credit_s1[head[3:0]])
        window_s1_next = window_s1_next - 9'd1;
    end

    // Direct classification of a candidate written while every older
    // entry is classified, which saves a read in the usual case.
    if (write_accept) begin
      if (!cand_key[KEY_S1])
        unscanned_next = unscanned_next + 9'd1;
      if (cursor_next == tail) begin
        if (cand_key[KEY_S1] || !(cur_valid_next && next_valid_next))
          classified_start_next = cand_key[31:0];
        if (cand_key[KEY_S1]) begin
          cursor_next     = tail + 8'd1;
          walk_entry_next = tail + 8'd1;
        end else if (!cur_valid_next) begin
          cur_valid_next   = 1'b1;
          cur_entry_next   = tail;
          cur_key_next     = cand_key[55:0];
          cur_payload_next = cand_payload[47:0];
          cursor_next      = tail + 8'd1;
          walk_entry_next  = tail + 8'd1;
        end else if (!next_valid_next) begin
          next_valid_next   = 1'b1;
          next_entry_next   = tail;
          next_key_next     = cand_key[55:0];
          next_payload_next = cand_payload[47:0];
          cursor_next       = tail + 8'd1;
          walk_entry_next   = tail + 8'd1;
        end
      end
    end

    // A new drift window empties the window, and the sweeps of cur
    // start again from the head.
    if (window_reset) begin
      flush_high        = 1'b1;
      flush_low         = 1'b1;
      low_next          = head_after;
      high_next         = head_after;
      window_s1_next    = 9'd0;
      low_stop_next     = 1'b0;
      high_stop_next    = 1'b0;
      low_issued_next   = 4'd0;
      high_issued_next  = 4'd0;
      credit_next       = 5'd0;
      probe_entry_next  = head;
      probe_issued_next = 5'd0;
      hold_valid_next   = 1'b0;
      flush_probe       = 1'b1;
    end

    // timestamp load empties the queue
    if (time_load) begin
      pend_valid_next   = 1'b0;
      cur_valid_next    = 1'b0;
      next_valid_next   = 1'b0;
      cursor_next       = tail;
      walk_entry_next   = tail;
      low_next          = tail;
      high_next         = tail;
      window_s1_next    = 9'd0;
      low_stop_next     = 1'b0;
      high_stop_next    = 1'b0;
      low_issued_next   = 4'd0;
      high_issued_next  = 4'd0;
      credit_next       = 5'd0;
      probe_entry_next  = tail;
      probe_issued_next = 5'd0;
      hold_valid_next   = 1'b0;
      unscanned_next    = 9'd0;
    end
  end

  // Reads in flight behind a finished walk, sweep or probe are dropped.
  logic [2:0] tag_valid_next;
  logic       flag_valid_next;
  logic       result_valid_next;
  logic [2:0] kind_probe;

  for (genvar stage = 0; stage < 3; stage++) begin : g_kind_probe
    assign kind_probe[stage] = (tag_kind[stage] == KIND_PROBE) || (tag_kind[stage] == KIND_PROBE_ONE);
  end

  always_comb begin
    tag_valid_next[0] = read_grant;
    tag_valid_next[1] = tag_valid[0];
    tag_valid_next[2] = tag_valid[1];
    if (flush_walk && (request_kind == KIND_WALK))
      tag_valid_next[0] = 1'b0;
    if (flush_high && (request_kind == KIND_HIGH))
      tag_valid_next[0] = 1'b0;
    if (flush_low && (request_kind == KIND_LOW))
      tag_valid_next[0] = 1'b0;
    if (flush_probe && ((request_kind == KIND_PROBE) || (request_kind == KIND_PROBE_ONE)))
      tag_valid_next[0] = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (flush_walk && (tag_kind[s] == KIND_WALK))
        tag_valid_next[s + 1] = 1'b0;
      if (flush_high && (tag_kind[s] == KIND_HIGH))
        tag_valid_next[s + 1] = 1'b0;
      if (flush_low && (tag_kind[s] == KIND_LOW))
        tag_valid_next[s + 1] = 1'b0;
      if (flush_probe && kind_probe[s])
        tag_valid_next[s + 1] = 1'b0;
    end
    flag_valid_next = consume_sweep;
    if (flush_high && (tag_kind[2] == KIND_HIGH))
      flag_valid_next = 1'b0;
    if (flush_low && (tag_kind[2] == KIND_LOW))
      flag_valid_next = 1'b0;
    result_valid_next = consume_probe && !flush_probe;
    if (time_load) begin
      tag_valid_next    = 3'd0;
      flag_valid_next   = 1'b0;
      result_valid_next = 1'b0;
    end
  end

  // ================================================================
  // Registers
  // ================================================================

  // The limit clock runs while the queue holds work, a pulse is on its
  // way, or a candidate or timestamp load arrives. The limit follows the
  // timestamp in every such cycle, and the probe compares against it.
  logic awake;
  logic awake_next;
  logic limit_clk;

  assign awake_next = (count != 9'd0) || write_accept || pending_valid || cur_valid_next || pend_valid_next
                      || (tag_valid_next != 3'd0) || flag_valid_next || result_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      awake <= 1'b0;
    else
      awake <= awake_next;
  end

  logic limit_enable;

  assign limit_enable = awake || cand_valid || time_load;

  clock_gate u_limit_gate (
    .clk         (gate_clk),
    .enable      (limit_enable),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_limit <= '0;
      limit_known  <= 1'b0;
      result_old   <= '0;
      result_start <= '0;
    end else begin
      if (!cand_valid)
        retire_limit <= reference_time + ~{14'd0, cfg_drift_max};
      limit_known  <= (limit_known || !cand_valid) && !time_load && !window_reset;
      result_old   <= old;
      result_start <= old[0] ? read_second[31:0] : read_first[31:0];
    end
  end

  // Within the limit clock's cycles the engine clock runs only while
  // there is work: a read to issue or in flight, an S2 or pair under way,
  // a result, a due retirement or hold, a write, a timestamp load or a new
  // window. The read data, the bounds and the tag pipeline settle within
  // four cycles of the last such cycle, so the clock runs on for five
  // more. Between S2s, with the queue holding only entries that wait to
  // retire, it stands still.
  logic       engine_work;
  logic       engine_enable;
  logic [2:0] linger;
  logic       engine_clk;

  assign engine_work   = read_request || pend_valid || cur_valid || next_valid || (tag_valid != 3'd0) || flag_valid
                         || result_valid || hold_passed || retire || write_accept || cand_valid || time_load
                         || window_reset || (cursor != tail) || (walk_entry != tail);
  assign engine_enable = limit_enable && (engine_work || (linger != 3'd0));
  assign active        = limit_enable;

  clock_gate u_engine_gate (
    .clk         (gate_clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n)
      linger <= '0;
    else if (engine_work)
      linger <= 3'd5;
    else
      linger <= linger - 3'd1;
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid       <= 1'b0;
      pend_key         <= '0;
      pend_area        <= '0;
      pend_s1_entry    <= '0;
      fetch_issued     <= 1'b0;
      cur_valid        <= 1'b0;
      cur_entry        <= '0;
      cur_key          <= '0;
      cur_payload      <= '0;
      next_valid       <= 1'b0;
      next_entry       <= '0;
      next_key         <= '0;
      next_payload     <= '0;
      cursor           <= '0;
      walk_entry       <= '0;
      low              <= '0;
      high             <= '0;
      window_s1        <= '0;
      last_s1          <= '0;
      low_stop         <= 1'b0;
      high_stop        <= 1'b0;
      low_issued       <= '0;
      high_issued      <= '0;
      prefer_low       <= 1'b0;
      low_bound        <= '0;
      high_bound       <= '0;
      credit           <= '0;
      credit_s1        <= '0;
      probe_entry      <= '0;
      probe_issued     <= '0;
      prefer_probe     <= 1'b0;
      hold_valid       <= 1'b0;
      hold_start       <= '0;
      hold_s1          <= 1'b0;
      result_valid     <= 1'b0;
      result_pair      <= 1'b0;
      classified_start <= '0;
      drift_min_used   <= '0;
      drift_max_used   <= '0;
      unscanned        <= '0;
      tag_valid        <= '0;
      tag_kind[0]      <= KIND_WALK;
      tag_kind[1]      <= KIND_WALK;
      tag_kind[2]      <= KIND_WALK;
      tag_entry[0]     <= '0;
      tag_entry[1]     <= '0;
      tag_entry[2]     <= '0;
      flag_valid       <= 1'b0;
      flag_low         <= 1'b0;
      flag_entry       <= '0;
      flag_below       <= '0;
      flag_above       <= '0;
      flag_s1          <= '0;
    end else begin
      pend_valid     <= pend_valid_next;
      pend_key       <= pend_key_next;
      pend_area      <= pend_area_next;
      pend_s1_entry  <= pend_s1_entry_next;
      fetch_issued   <= fetch_issued_next;
      cur_valid      <= cur_valid_next;
      cur_entry      <= cur_entry_next;
      cur_key        <= cur_key_next;
      cur_payload    <= cur_payload_next;
      next_valid     <= next_valid_next;
      next_entry     <= next_entry_next;
      next_key       <= next_key_next;
      next_payload   <= next_payload_next;
      cursor         <= cursor_next;
      walk_entry     <= walk_entry_next;
      low            <= low_next;
      high           <= high_next;
      window_s1      <= window_s1_next;
      last_s1        <= last_s1_next;
      low_stop       <= low_stop_next;
      high_stop      <= high_stop_next;
      low_issued     <= low_issued_next;
      high_issued    <= high_issued_next;
      prefer_low     <= prefer_low_next;
      low_bound      <= cur_key[31:0] - {14'd0, cfg_drift_max};
      high_bound     <= cur_key[31:0] - {14'd0, cfg_drift_min};
      credit           <= credit_next;
      credit_s1        <= credit_s1_next;
      probe_entry      <= probe_entry_next;
      probe_issued     <= probe_issued_next;
      prefer_probe     <= prefer_probe_next;
      hold_valid       <= hold_valid_next;
      hold_start       <= hold_start_next;
      hold_s1          <= hold_s1_next;
      result_valid     <= result_valid_next;
      result_pair      <= (tag_kind[2] == KIND_PROBE);
      classified_start <= classified_start_next;
      drift_min_used   <= cfg_drift_min;
      drift_max_used   <= cfg_drift_max;
      unscanned        <= unscanned_next;
      tag_valid        <= tag_valid_next;
      tag_kind[0]      <= request_kind;
      tag_kind[1]      <= tag_kind[0];
      tag_kind[2]      <= tag_kind[1];
      tag_entry[0]     <= read_entry;
      tag_entry[1]     <= tag_entry[0];
      tag_entry[2]     <= tag_entry[1];
      flag_valid       <= flag_valid_next;
      flag_low         <= (tag_kind[2] == KIND_LOW);
      flag_entry       <= tag_entry[2];
      flag_below       <= below;
      flag_above       <= above;
      flag_s1          <= {read_second[KEY_S1], read_first[KEY_S1]};
    end
  end

endmodule
