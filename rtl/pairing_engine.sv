// ----------------------------------------------------------------
// pairing_engine.sv  S1/S2 pairing scan and queue retirement
// ----------------------------------------------------------------

module pairing_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
  output logic [8:0]   unscanned
);

  localparam logic [1:0] KIND_WALK  = 2'd0;
  localparam logic [1:0] KIND_SCAN  = 2'd1;
  localparam logic [1:0] KIND_FETCH = 2'd2;
  localparam logic [1:0] KIND_HEAD  = 2'd3;

  localparam logic [1:0] PHASE_WAIT  = 2'd0;
  localparam logic [1:0] PHASE_SCAN  = 2'd1;
  localparam logic [1:0] PHASE_FETCH = 2'd2;

  localparam int KEY_S1 = 48;

  // ================================================================
  // State
  // ================================================================

  // cur is the oldest S2 not yet scanned, next the S2 after it. cursor
  // is the oldest entry not yet classified, walk the next one to read.
  logic         cur_valid;
  logic [1:0]   cur_phase;
  logic [7:0]   cur_entry;
  logic [63:0]  cur_key;
  logic [63:0]  cur_payload;
  logic         next_valid;
  logic [7:0]   next_entry;
  logic [63:0]  next_key;
  logic [63:0]  next_payload;
  logic [7:0]   cursor;
  logic [7:0]   walk_entry;
  logic [7:0]   scan_entry;
  logic [8:0]   scan_remaining;
  logic         match_found;
  logic [7:0]   match_entry;
  logic         fetch_issued;
  logic [31:0]  head_start;
  logic         head_known;
  logic [31:0]  second_start;
  logic         second_known;
  logic         head_read_busy;
  logic [2:0]   tag_valid;
  logic [1:0]   tag_kind  [3];
  logic [7:0]   tag_entry [3];

  // ================================================================
  // Read requests
  // ================================================================

  logic want_fetch;
  logic want_head;
  logic want_scan;
  logic want_walk;
  logic [1:0] request_kind;

  assign want_fetch = cur_valid && (cur_phase == PHASE_FETCH) && !fetch_issued;
  assign want_head  = (count != 9'd0) && !head_known && !head_read_busy;
  assign want_scan  = cur_valid && (cur_phase == PHASE_SCAN) && (scan_remaining != 9'd0);
  assign want_walk  = (walk_entry != tail) && !(cur_valid && next_valid);

  always_comb begin
    read_request = 1'b1;
    read_full    = 1'b0;
    read_entry   = scan_entry;
    request_kind = KIND_SCAN;
    if (want_fetch) begin
      read_full    = 1'b1;
      read_entry   = match_entry;
      request_kind = KIND_FETCH;
    end else if (want_head) begin
      read_entry   = head;
      request_kind = KIND_HEAD;
    end else if (want_scan) begin
      read_entry   = scan_entry;
      request_kind = KIND_SCAN;
    end else if (want_walk) begin
      read_full    = 1'b1;
      read_entry   = walk_entry;
      request_kind = KIND_WALK;
    end else begin
      read_request = 1'b0;
    end
  end

  // ================================================================
  // Retirement
  // ================================================================

  // The reference time is the start of the oldest S2 not yet scanned.
  // While entries wait to be classified that start is unknown, so
  // nothing retires. A candidate being written may be an S2 that the
  // reference does not show yet, so nothing retires in that cycle.
  logic        reference_known;
  logic [31:0] reference_time;
  logic [31:0] head_age;

  always_comb begin
    reference_known = 1'b1;
    reference_time  = aligned_time;
    if (cur_valid)
      reference_time = cur_key[31:0];
    else if (cursor != tail)
      reference_known = 1'b0;
    else if (pending_valid)
      reference_time = pending_start;
  end

  assign head_age = reference_time - head_start;
  assign retire   = (count != 9'd0) && head_known && reference_known && !cand_valid && !time_load
                    && (head_age > {14'd0, cfg_drift_max});

  // ================================================================
  // Read data
  // ================================================================

  logic        consume_walk;
  logic        consume_scan;
  logic        consume_fetch;
  logic        consume_head;
  logic [7:0]  first_entry;
  logic [7:0]  second_entry;

  assign consume_walk  = tag_valid[2] && (tag_kind[2] == KIND_WALK);
  assign consume_scan  = tag_valid[2] && (tag_kind[2] == KIND_SCAN);
  assign consume_fetch = tag_valid[2] && (tag_kind[2] == KIND_FETCH);
  assign consume_head  = tag_valid[2] && (tag_kind[2] == KIND_HEAD);
  assign first_entry   = tag_entry[2];
  assign second_entry  = tag_entry[2] + 8'd1;

  // scan of two keys
  logic [31:0] drift_first;
  logic [31:0] drift_second;
  logic        below_first;
  logic        below_second;
  logic        above_first;
  logic        above_second;
  logic        stop_first;
  logic        stop_second;
  logic        match_first;
  logic        match_second;

  assign drift_first  = cur_key[31:0] - read_first[31:0];
  assign drift_second = cur_key[31:0] - read_second[31:0];
  assign below_first  = drift_first < {14'd0, cfg_drift_min};
  assign below_second = drift_second < {14'd0, cfg_drift_min};
  assign above_first  = drift_first > {14'd0, cfg_drift_max};
  assign above_second = drift_second > {14'd0, cfg_drift_max};
  assign stop_first   = (first_entry == cur_entry) || below_first;
  assign stop_second  = (second_entry == cur_entry) || below_second;
  assign match_first  = !stop_first && !above_first && read_first[KEY_S1];
  assign match_second = !stop_second && !above_second && read_second[KEY_S1];

  logic       scan_done;
  logic       scan_single;
  logic       scan_found;
  logic [7:0] scan_match_entry;

  always_comb begin
    scan_done        = 1'b0;
    scan_single      = 1'b0;
    scan_found       = match_found;
    scan_match_entry = match_entry;
    if (stop_first) begin
      scan_done   = 1'b1;
      scan_single = match_found;
    end else if (match_first && match_found) begin
      scan_done = 1'b1;
    end else begin
      if (match_first) begin
        scan_found       = 1'b1;
        scan_match_entry = first_entry;
      end
      if (stop_second) begin
        scan_done   = 1'b1;
        scan_single = scan_found;
      end else if (match_second && scan_found) begin
        scan_done = 1'b1;
      end else if (match_second) begin
        scan_found       = 1'b1;
        scan_match_entry = second_entry;
      end
    end
  end

  // pair record
  logic [24:0] s1_area_sum;
  logic [24:0] s2_area_sum;
  logic [23:0] s1_area;
  logic [23:0] s2_area;
  logic [17:0] pair_drift;

  assign s1_area_sum = {1'b0, read_second[23:0]} + {1'b0, read_second[47:24]};
  assign s2_area_sum = {1'b0, cur_payload[23:0]} + {1'b0, cur_payload[47:24]};
  assign s1_area     = s1_area_sum[24] ? 24'hFF_FFFF : s1_area_sum[23:0];
  assign s2_area     = s2_area_sum[24] ? 24'hFF_FFFF : s2_area_sum[23:0];
  assign pair_drift  = cur_key[17:0] - read_first[17:0];

  assign pair_valid        = consume_fetch && !time_load;
  assign pair_data[31:0]   = cur_key[31:0];
  assign pair_data[49:32]  = pair_drift;
  assign pair_data[50]     = read_first[49];
  assign pair_data[51]     = cur_key[49];
  assign pair_data[54:52]  = read_first[52:50];
  assign pair_data[57:55]  = cur_key[52:50];
  assign pair_data[60:58]  = cur_key[55:53];
  assign pair_data[63:61]  = 3'd0;
  assign pair_data[87:64]  = s1_area;
  assign pair_data[111:88] = s2_area;
  assign pair_data[127:112] = cur_key[47:32];

  // ================================================================
  // Next state
  // ================================================================

  logic         cur_valid_next;
  logic [1:0]   cur_phase_next;
  logic [7:0]   cur_entry_next;
  logic [63:0]  cur_key_next;
  logic [63:0]  cur_payload_next;
  logic         next_valid_next;
  logic [7:0]   next_entry_next;
  logic [63:0]  next_key_next;
  logic [63:0]  next_payload_next;
  logic [7:0]   cursor_next;
  logic [7:0]   walk_entry_next;
  logic [7:0]   scan_entry_next;
  logic [8:0]   scan_remaining_next;
  logic         match_found_next;
  logic [7:0]   match_entry_next;
  logic         fetch_issued_next;
  logic [31:0]  head_start_next;
  logic         head_known_next;
  logic [31:0]  second_start_next;
  logic         second_known_next;
  logic         head_read_busy_next;
  logic [2:0]   tag_valid_next;
  logic [8:0]   unscanned_next;
  logic         release_cur;
  logic         flush_walk;
  logic         flush_scan;
  logic         found_s2;
  logic [8:0]   head_distance;

  assign head_distance = {1'b0, cur_entry_next - head} + 9'd1;

  always_comb begin
    cur_valid_next      = cur_valid;
    cur_phase_next      = cur_phase;
    cur_entry_next      = cur_entry;
    cur_key_next        = cur_key;
    cur_payload_next    = cur_payload;
    next_valid_next     = next_valid;
    next_entry_next     = next_entry;
    next_key_next       = next_key;
    next_payload_next   = next_payload;
    cursor_next         = cursor;
    walk_entry_next     = walk_entry;
    scan_entry_next     = scan_entry;
    scan_remaining_next = scan_remaining;
    match_found_next    = match_found;
    match_entry_next    = match_entry;
    fetch_issued_next   = fetch_issued;
    head_start_next     = head_start;
    head_known_next     = head_known;
    second_start_next   = second_start;
    second_known_next   = second_known;
    head_read_busy_next = head_read_busy;
    unscanned_next      = unscanned;
    release_cur         = 1'b0;
    flush_walk          = 1'b0;
    flush_scan          = 1'b0;
    found_s2            = 1'b0;

    // issue
    if (read_grant) begin
      case (request_kind)
        KIND_FETCH: fetch_issued_next   = 1'b1;
        KIND_HEAD:  head_read_busy_next = 1'b1;
        KIND_SCAN: begin
          scan_entry_next     = scan_entry + 8'd2;
          scan_remaining_next = (scan_remaining > 9'd2) ? scan_remaining - 9'd2 : 9'd0;
        end
        default:    walk_entry_next     = walk_entry + 8'd1;
      endcase
    end

    // classification
    if (consume_walk && (first_entry == cursor)) begin
      cursor_next = first_entry + 8'd1;
      if (!read_first[KEY_S1]) begin
        found_s2        = 1'b1;
        flush_walk      = 1'b1;
        walk_entry_next = first_entry + 8'd1;
      end
    end

    // scan result
    if (consume_scan) begin
      match_found_next = scan_found;
      match_entry_next = scan_match_entry;
      if (scan_done) begin
        flush_scan          = 1'b1;
        scan_remaining_next = 9'd0;
        if (scan_single) begin
          cur_phase_next    = PHASE_FETCH;
          fetch_issued_next = 1'b0;
        end else begin
          release_cur = 1'b1;
        end
      end
    end

    if (consume_fetch)
      release_cur = 1'b1;

    if (release_cur) begin
      unscanned_next  = unscanned_next - 9'd1;
      cur_valid_next  = next_valid;
      cur_phase_next  = PHASE_WAIT;
      cur_entry_next  = next_entry;
      cur_key_next    = next_key;
      cur_payload_next = next_payload;
      next_valid_next = 1'b0;
    end

    if (found_s2) begin
      if (!cur_valid_next) begin
        cur_valid_next   = 1'b1;
        cur_phase_next   = PHASE_WAIT;
        cur_entry_next   = first_entry;
        cur_key_next     = read_first;
        cur_payload_next = read_second;
      end else begin
        next_valid_next   = 1'b1;
        next_entry_next   = first_entry;
        next_key_next     = read_first;
        next_payload_next = read_second;
      end
    end

    // Head cache: retire shifts it, a head read fills it, and a write
    // fills the slot that the new entry takes.
    if (retire) begin
      head_start_next   = second_start;
      head_known_next   = second_known;
      second_known_next = 1'b0;
    end

    if (consume_head) begin
      head_read_busy_next = 1'b0;
      if ((first_entry == head) && !retire) begin
        head_start_next = read_first[31:0];
        head_known_next = 1'b1;
        if ((count > 9'd1) && !second_known) begin
          second_start_next = read_second[31:0];
          second_known_next = 1'b1;
        end
      end
    end

    if (write_accept) begin
      if (count == {8'd0, retire}) begin
        head_start_next = cand_key[31:0];
        head_known_next = 1'b1;
      end else if (count == {8'd0, retire} + 9'd1) begin
        second_start_next = cand_key[31:0];
        second_known_next = 1'b1;
      end
    end

    // Direct classification of a candidate written while every older
    // entry is classified, which saves a read in the usual case.
    if (write_accept) begin
      if (!cand_key[KEY_S1])
        unscanned_next = unscanned_next + 9'd1;
      if (cursor_next == tail) begin
        if (cand_key[KEY_S1]) begin
          cursor_next     = tail + 8'd1;
          walk_entry_next = tail + 8'd1;
        end else if (!cur_valid_next) begin
          cur_valid_next   = 1'b1;
          cur_phase_next   = PHASE_WAIT;
          cur_entry_next   = tail;
          cur_key_next     = cand_key;
          cur_payload_next = cand_payload;
          cursor_next      = tail + 8'd1;
          walk_entry_next  = tail + 8'd1;
        end else if (!next_valid_next) begin
          next_valid_next   = 1'b1;
          next_entry_next   = tail;
          next_key_next     = cand_key;
          next_payload_next = cand_payload;
          cursor_next       = tail + 8'd1;
          walk_entry_next   = tail + 8'd1;
        end
      end
    end

    // Scan start, once the record output can take a pair record. The
    // scan begins at the head, and entries that are too old for this S2
    // are skipped while the retirement catches up with them.
    if (cur_valid_next && (cur_phase_next == PHASE_WAIT) && pair_ready && !pair_valid) begin
      cur_phase_next      = PHASE_SCAN;
      scan_entry_next     = head;
      scan_remaining_next = head_distance;
      match_found_next    = 1'b0;
    end

    // timestamp load empties the queue
    if (time_load) begin
      cur_valid_next      = 1'b0;
      cur_phase_next      = PHASE_WAIT;
      next_valid_next     = 1'b0;
      cursor_next         = tail;
      walk_entry_next     = tail;
      scan_remaining_next = 9'd0;
      match_found_next    = 1'b0;
      head_known_next     = 1'b0;
      second_known_next   = 1'b0;
      head_read_busy_next = 1'b0;
      unscanned_next      = 9'd0;
    end
  end

  // Reads in flight behind a finished walk or scan are dropped.
  always_comb begin
    tag_valid_next[0] = read_grant;
    tag_valid_next[1] = tag_valid[0];
    tag_valid_next[2] = tag_valid[1];
    if (flush_walk && (request_kind == KIND_WALK))
      tag_valid_next[0] = 1'b0;
    if (flush_scan && (request_kind == KIND_SCAN))
      tag_valid_next[0] = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (flush_walk && (tag_kind[s] == KIND_WALK))
        tag_valid_next[s + 1] = 1'b0;
      if (flush_scan && (tag_kind[s] == KIND_SCAN))
        tag_valid_next[s + 1] = 1'b0;
    end
    if (time_load)
      tag_valid_next = 3'd0;
  end

  // ================================================================
  // Registers
  // ================================================================

  // The engine clock runs while the queue holds work, a pulse is on
  // its way, or a candidate or timestamp load arrives.
  logic awake;
  logic awake_next;
  logic engine_clk;

  assign awake_next = (count != 9'd0) || write_accept || pending_valid || cur_valid_next
                      || (tag_valid_next != 3'd0) || head_read_busy_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      awake <= 1'b0;
    else
      awake <= awake_next;
  end

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (awake || cand_valid || time_load),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid      <= 1'b0;
      cur_phase      <= PHASE_WAIT;
      cur_entry      <= '0;
      cur_key        <= '0;
      cur_payload    <= '0;
      next_valid     <= 1'b0;
      next_entry     <= '0;
      next_key       <= '0;
      next_payload   <= '0;
      cursor         <= '0;
      walk_entry     <= '0;
      scan_entry     <= '0;
      scan_remaining <= '0;
      match_found    <= 1'b0;
      match_entry    <= '0;
      fetch_issued   <= 1'b0;
      head_start     <= '0;
      head_known     <= 1'b0;
      second_start   <= '0;
      second_known   <= 1'b0;
      head_read_busy <= 1'b0;
      unscanned      <= '0;
      tag_valid      <= '0;
      tag_kind[0]    <= KIND_WALK;
      tag_kind[1]    <= KIND_WALK;
      tag_kind[2]    <= KIND_WALK;
      tag_entry[0]   <= '0;
      tag_entry[1]   <= '0;
      tag_entry[2]   <= '0;
    end else begin
      cur_valid      <= cur_valid_next;
      cur_phase      <= cur_phase_next;
      cur_entry      <= cur_entry_next;
      cur_key        <= cur_key_next;
      cur_payload    <= cur_payload_next;
      next_valid     <= next_valid_next;
      next_entry     <= next_entry_next;
      next_key       <= next_key_next;
      next_payload   <= next_payload_next;
      cursor         <= cursor_next;
      walk_entry     <= walk_entry_next;
      scan_entry     <= scan_entry_next;
      scan_remaining <= scan_remaining_next;
      match_found    <= match_found_next;
      match_entry    <= match_entry_next;
      fetch_issued   <= fetch_issued_next;
      head_start     <= head_start_next;
      head_known     <= head_known_next;
      second_start   <= second_start_next;
      second_known   <= second_known_next;
      head_read_busy <= head_read_busy_next;
      unscanned      <= unscanned_next;
      tag_valid      <= tag_valid_next;
      tag_kind[0]    <= request_kind;
      tag_kind[1]    <= tag_kind[0];
      tag_kind[2]    <= tag_kind[1];
      tag_entry[0]   <= read_entry;
      tag_entry[1]   <= tag_entry[0];
      tag_entry[2]   <= tag_entry[1];
    end
  end

endmodule
