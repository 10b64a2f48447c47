// ----------------------------------------------------------------
// firetail_trg_tb.sv  Self-checking testbench of Firetail-TRG
// ----------------------------------------------------------------

`timescale 1ns/1ps

module firetail_trg_tb;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------

  localparam real APB_HALF_PERIOD_NS = 10.0;
  localparam real DEFAULT_PERIOD_NS  = 7.518;

  localparam int  POLL_LIMIT         = 1000;
  localparam int  READY_LIMIT        = 1000;
  localparam int  ERROR_LIMIT        = 10;
  localparam int  RESET_ACT_EDGES    = 3;
  localparam int  READY_EDGE         = 4;

  localparam int  TRANSFER_DONE      = 0;
  localparam int  TRANSFER_ABORTED   = 1;
  localparam int  TRANSFER_FAILED    = 2;

  localparam int  OP_APB_WRITE       = 1;
  localparam int  OP_APB_READ        = 2;
  localparam int  OP_CORE_RESET      = 3;
  localparam int  OP_APB_RESET       = 4;
  localparam int  OP_RECORD_STALL    = 5;
  localparam int  OP_APB_POLL        = 6;
  localparam int  OP_START_OFFSET    = 7;
  localparam int  OP_RELEASE_WRITE   = 8;
  localparam int  OP_RELEASE_READ    = 9;

  localparam logic [11:0] SNAPSHOT_ADDR        = 12'h00C;
  localparam logic [11:0] SNAP_TIMESTAMP_ADDR  = 12'h040;
  localparam logic [11:0] SNAP_CANDIDATES_ADDR = 12'h044;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic [383:0] adc_sample  = '0;
  logic [63:0]  rec_data;
  logic         rec_valid;
  logic         rec_last;
  logic         rec_ready   = 1'b1;

  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  firetail_trg dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .adc_sample  (adc_sample),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [31:0] cycle;
    logic [31:0] code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
  } operation_t;

  string        test_name     = "";
  real          period_ns     = DEFAULT_PERIOD_NS;
  bit           case_loaded   = 1'b0;

  logic [383:0] samples [$];
  operation_t   operations [$];
  logic [63:0]  expected_beat0 [$];
  logic [63:0]  expected_beat1 [$];

  int           errors             = 0;
  int           core_cycle         = -1;
  int           apb_cycle          = -1;
  int           operations_done    = 0;
  int           records_received   = 0;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL %s (core cycle %0d, %t)", reason, core_cycle, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // A case that cannot be read stops the run, and the run never passes
  function automatic void stop(string reason);
    errors++;
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic bit is_data_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character == " " || character == "\t" || character == "\r" || character == "\n")
        continue;
      return !(character == "#" || character == "/");
    end
    return 1'b0;
  endfunction

  function automatic int open_case_file(string name);
    string path = {"tests/cases/", test_name, "/", name};
    int    file = $fopen(path, "r");
    if (file == 0)
      stop({"cannot open ", path});
    return file;
  endfunction

  function automatic void read_case();
    int           file;
    string        line;
    int           count;
    logic [383:0] sample;
    logic [31:0]  word [5];
    logic [63:0]  beat [2];

    file = open_case_file("samples.hex");
    if (file == 0)
      return;
    while ($fgets(line, file) > 0) begin
      if (!is_data_line(line))
        continue;
      count = $sscanf(line, "%h", sample);
      if (count != 1) begin
        stop({"bad line in samples.hex: ", line});
        return;
      end
      samples.push_back(sample);
    end
    $fclose(file);

    file = open_case_file("ops.hex");
    if (file == 0)
      return;
    while ($fgets(line, file) > 0) begin
      if (!is_data_line(line))
        continue;
      count = $sscanf(line, "%h %h %h %h %h", word[0], word[1], word[2], word[3], word[4]);
      if (count != 5) begin
        stop({"bad line in ops.hex: ", line});
        return;
      end
      operations.push_back({word[0], word[1], word[2], word[3], word[4]});
    end
    $fclose(file);

    file = open_case_file("records.hex");
    if (file == 0)
      return;
    while ($fgets(line, file) > 0) begin
      if (!is_data_line(line))
        continue;
      count = $sscanf(line, "%h %h", beat[0], beat[1]);
      if (count != 2) begin
        stop({"bad line in records.hex: ", line});
        return;
      end
      expected_beat0.push_back(beat[0]);
      expected_beat1.push_back(beat[1]);
    end
    $fclose(file);

    if (samples.size() == 0)
      stop({"samples.hex of ", test_name, " is empty"});
  endfunction

  initial begin : load_case
    if (!$value$plusargs("test=%s", test_name)) begin
      stop("no +test=NAME given");
      disable load_case;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    $timeformat(-9, 3, " ns", 0);
    read_case();
    if (errors > 0)
      disable load_case;
    $display("case %s: %0d samples, %0d operations, %0d records, core period %0.3f ns",
             test_name, samples.size(), operations.size(), expected_beat0.size(), period_ns);
    case_loaded = 1'b1;
  end

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  // Both clocks start low at time 0 and rise half a period later. With
  // 20 ns and 7.518 ns periods no core edge ever meets an APB edge.
  initial begin : core_clock
    real half_period;
    wait (case_loaded);
    half_period = period_ns / 2.0;
    forever begin
      #(half_period) core_clk = 1'b1;
      #(half_period) core_clk = 1'b0;
    end
  end

  initial begin : apb_clock
    forever begin
      #(APB_HALF_PERIOD_NS) apb_pclk = 1'b1;
      #(APB_HALF_PERIOD_NS) apb_pclk = 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------

  initial begin : watchdog
    real limit_ns;
    wait (case_loaded);
    limit_ns = (samples.size() + 100) * period_ns + 1000.0;
    #(limit_ns);
    fail("watchdog expired");
    $finish;
  end

  // ----------------------------------------------------------------
  // Sample stream and end of run
  // ----------------------------------------------------------------

  // Sample i is driven from the falling edge before core edge i, so the
  // run ends with the falling edge after the last line's edge.
  initial begin : sample_driver
    wait (case_loaded);
    adc_sample = samples[0];
    for (int i = 0; i < samples.size(); i++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (i + 1 < samples.size())
        adc_sample = samples[i + 1];
    end
    finish_run();
  end

  // ----------------------------------------------------------------
  // Resets and record stalls
  // ----------------------------------------------------------------

  initial begin : core_reset_driver
    wait (case_loaded);
    foreach (operations[i]) begin
      if (operations[i].code != OP_CORE_RESET)
        continue;
      wait (core_cycle >= int'(operations[i].cycle));
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (operations[i].a) @(negedge core_clk);
      core_rst_n = 1'b1;
      operations_done++;
    end
  end

  initial begin : apb_reset_driver
    wait (case_loaded);
    foreach (operations[i]) begin
      if (operations[i].code != OP_APB_RESET)
        continue;
      wait (core_cycle >= int'(operations[i].cycle));
      @(negedge apb_pclk);
      apb_presetn = 1'b0;
      repeat (operations[i].a) @(negedge apb_pclk);
      apb_presetn = 1'b1;
      operations_done++;
    end
  end

  initial begin : record_stall_driver
    wait (case_loaded);
    foreach (operations[i]) begin
      if (operations[i].code != OP_RECORD_STALL)
        continue;
      wait (core_cycle >= int'(operations[i].cycle));
      @(negedge core_clk);
      rec_ready = 1'b0;
      repeat (operations[i].a) @(negedge core_clk);
      rec_ready = 1'b1;
      operations_done++;
    end
  end

  // ----------------------------------------------------------------
  // Start-time offset
  // ----------------------------------------------------------------

  // After an operation 7 the next record sets the constant that is added to
  // every later S2_START, because the model cannot place a timestamp load
  // to the exact core cycle.
  bit          offset_pending = 1'b0;
  bit          offset_active  = 1'b0;
  logic [31:0] start_offset   = '0;

  initial begin : offset_driver
    wait (case_loaded);
    foreach (operations[i]) begin
      if (operations[i].code != OP_START_OFFSET)
        continue;
      wait (core_cycle >= int'(operations[i].cycle));
      offset_pending = 1'b1;
      operations_done++;
    end
  end

  // ----------------------------------------------------------------
  // Reset state seen at the ports
  // ----------------------------------------------------------------

  // A domain counts as closed while its reset is low and for the two
  // release edges of its synchronizer. Outputs are judged only once the
  // reset has been low for a few edges, because a netlist starts from
  // random or all-ones state.
  int core_low_edges  = 0;
  int core_high_edges = 0;
  int apb_low_edges   = 0;
  int apb_high_edges  = 0;
  int apb_resets      = 0;
  bit apb_pready_seen = 1'b0;

  wire core_reset_acted = core_low_edges >= RESET_ACT_EDGES;
  wire apb_reset_acted  = apb_low_edges  >= RESET_ACT_EDGES;

  always @(negedge apb_presetn)
    apb_resets++;

  // ----------------------------------------------------------------
  // Record port
  // ----------------------------------------------------------------

  bit          stalled_beat   = 1'b0;
  logic [63:0] stalled_data   = '0;
  logic        stalled_last   = 1'b0;
  bit          first_beat_in  = 1'b0;
  logic [63:0] first_beat     = '0;

  function automatic string record_fields(logic [63:0] beat0, logic [63:0] beat1);
    return $sformatf("S2_START %08h DRIFT %05h S1_GAS %0d S2_GAS %0d S1_FLAGS %0d S2_FLAGS %0d S2_BRIGHT %0d zero %0d / S1_AREA %06h S2_AREA %06h S2_WIDTH %04h",
                     beat0[31:0], beat0[49:32], beat0[50], beat0[51], beat0[54:52],
                     beat0[57:55], beat0[60:58], beat0[63:61], beat1[23:0], beat1[47:24],
                     beat1[63:48]);
  endfunction

  function automatic void check_record(logic [63:0] beat0, logic [63:0] beat1);
    logic [63:0] compared0;

    if (records_received >= expected_beat0.size()) begin
      fail($sformatf("extra record %0d: %016h %016h (%s)", records_received, beat0, beat1,
                     record_fields(beat0, beat1)));
      records_received++;
      return;
    end

    if (offset_pending) begin
      start_offset   = expected_beat0[records_received][31:0] - beat0[31:0];
      offset_active  = 1'b1;
      offset_pending = 1'b0;
      $display("record %0d: S2_START offset %08h learned", records_received, start_offset);
    end

    compared0 = beat0;
    if (offset_active)
      compared0[31:0] = beat0[31:0] + start_offset;

    if (compared0 != expected_beat0[records_received] || beat1 != expected_beat1[records_received]) begin
      $display("record %0d expected %016h %016h (%s)", records_received,
               expected_beat0[records_received], expected_beat1[records_received],
               record_fields(expected_beat0[records_received], expected_beat1[records_received]));
      $display("record %0d got      %016h %016h (%s)", records_received, compared0, beat1,
               record_fields(compared0, beat1));
      if (offset_active)
        $display("record %0d S2_START compared after adding %08h", records_received, start_offset);
      fail($sformatf("record %0d differs", records_received));
    end
    records_received++;
  endfunction

  // The monitors count the edges, so core_cycle is the index of the edge
  // being judged and of the latest edge elsewhere. No other process reads
  // it at a rising edge of its own clock.
  always @(posedge core_clk) begin : record_monitor
    bit closed;
    core_cycle++;
    closed = !core_rst_n || core_high_edges < 2;

    if (core_reset_acted) begin
      assert (!$isunknown(rec_valid))
        else fail("rec_valid unknown after reset");
      assert (!(closed && rec_valid))
        else fail("rec_valid high while the core is in reset");
      assert (!(rec_last && !rec_valid))
        else fail("rec_last high without rec_valid");

      if (stalled_beat && !closed) begin
        assert (rec_valid)
          else fail("rec_valid fell without a transfer");
        assert (!rec_valid || (rec_data == stalled_data && rec_last == stalled_last))
          else fail($sformatf("rec_data or rec_last changed while rec_ready was low: %016h/%0d to %016h/%0d",
                              stalled_data, stalled_last, rec_data, rec_last));
      end

      stalled_beat = 1'b0;
      if (rec_valid && !closed) begin
        assert (!$isunknown({rec_data, rec_last}))
          else fail("rec_data or rec_last unknown while rec_valid");
        if (rec_ready) begin
          if (!first_beat_in) begin
            if (rec_last)
              fail($sformatf("rec_last on the first beat of record %0d", records_received));
            first_beat    = rec_data;
            first_beat_in = 1'b1;
          end else begin
            if (!rec_last)
              fail($sformatf("rec_last low on the second beat of record %0d", records_received));
            first_beat_in = 1'b0;
            check_record(first_beat, rec_data);
          end
        end else begin
          stalled_beat = 1'b1;
          stalled_data = rec_data;
          stalled_last = rec_last;
        end
      end
    end

    // A core reset may cut a record after its first beat
    if (!core_rst_n && first_beat_in) begin
      $display("record %0d: first beat %016h cut by core reset", records_received, first_beat);
      first_beat_in = 1'b0;
    end

    if (core_rst_n) begin
      core_high_edges = core_high_edges + 1;
    end else begin
      core_high_edges = 0;
      core_low_edges  = core_low_edges + 1;
    end
  end

  // ----------------------------------------------------------------
  // APB port
  // ----------------------------------------------------------------

  always @(posedge apb_pclk) begin : apb_monitor
    bit closed;
    apb_cycle++;
    closed = !apb_presetn || apb_high_edges < 2;

    if (apb_reset_acted) begin
      assert (!$isunknown({apb_pready, apb_pslverr}))
        else fail("apb_pready or apb_pslverr unknown after reset");
      assert (!(closed && apb_pready))
        else fail("apb_pready high while the APB domain is in reset");
      assert (closed || !apb_pready_seen || !(apb_psel && apb_penable) || apb_pready)
        else fail($sformatf("wait state on an access to %03h", apb_paddr));
      if (closed)
        apb_pready_seen = 1'b0;
      else if (apb_pready)
        apb_pready_seen = 1'b1;
    end

    if (apb_presetn) begin
      apb_high_edges = apb_high_edges + 1;
    end else begin
      apb_high_edges = 0;
      apb_low_edges  = apb_low_edges + 1;
    end
  end

  int completion_cycle = -1;

  // One transfer: setup phase from a falling edge at which apb_pready is
  // high, access phase from the next falling edge, completion at the first
  // rising edge with apb_pready high. An APB reset abandons the transfer,
  // and the operation is then repeated once the port is ready again.
  //
  // A transfer at release (setup_cycle 0 or more) does not wait for the
  // port. Its setup phase starts at the falling edge at which apb_presetn
  // next rises, or setup_cycle apb_pclk cycles later, and its access phase
  // waits for apb_pready.
  task automatic apb_transfer(input  bit          write,
                              input  logic [11:0] address,
                              input  logic [31:0] write_data,
                              input  int          setup_cycle,
                              output logic [31:0] read_data,
                              output logic        slave_error,
                              output int          status);
    int waits;
    int resets_at_start;
    int ready_edge;

    read_data   = '0;
    slave_error = 1'b0;
    status      = TRANSFER_FAILED;

    // Wait for the port, or for the reset release
    if (setup_cycle >= 0) begin
      @(posedge apb_presetn);
      repeat (setup_cycle) @(negedge apb_pclk);
    end else begin
      waits = 0;
      forever begin
        @(negedge apb_pclk);
        if (apb_presetn && apb_pready && apb_reset_acted)
          break;
        if (apb_presetn)
          waits++;
        if (waits > READY_LIMIT) begin
          fail("apb_pready stays low out of reset");
          return;
        end
      end
    end

    // Setup phase
    resets_at_start = apb_resets;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? write_data : '0;

    // Access phase
    @(negedge apb_pclk);
    if (!apb_presetn || apb_resets != resets_at_start) begin
      apb_psel = 1'b0;
      status   = TRANSFER_ABORTED;
      return;
    end
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn || apb_resets != resets_at_start) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        status      = TRANSFER_ABORTED;
        return;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > READY_LIMIT) begin
        fail($sformatf("APB access to %03h never completes", address));
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end

    // The setup edge of a transfer at release is rising edge setup_cycle + 1
    // after apb_presetn rises, and apb_pready is first found high at edge 4.
    if (setup_cycle >= 0) begin
      ready_edge = (setup_cycle + 2 > READY_EDGE) ? setup_cycle + 2 : READY_EDGE;
      if (setup_cycle + 2 + waits != ready_edge)
        fail($sformatf("access to %03h at release + %0d completed at edge %0d after the release, expected %0d",
                       address, setup_cycle, setup_cycle + 2 + waits, ready_edge));
    end

    read_data        = apb_prdata;
    slave_error      = apb_pslverr;
    status           = TRANSFER_DONE;
    completion_cycle = core_cycle;
    if (!write && $isunknown(read_data))
      fail($sformatf("apb_prdata unknown reading %03h", address));

    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Throughput snapshots
  // ----------------------------------------------------------------

  // For sustained_workload the bench keeps, for every SNAPSHOT.GO write, the
  // core cycle at which the write completed, and the values that the
  // following reads of SNAP_TIMESTAMP and SNAP_CANDIDATES returned. The
  // figures come from the first and the last such snapshot. The case puts
  // both writes at the same phase of the two clocks, so the core takes both
  // snapshots equally long after the write, and the difference of the two
  // cycles is the number of core cycles between the snapshots. Its interval
  // is a whole number of 8-cycle candidate slots, so the candidate count
  // has no rounding error.
  int          snapshot_go_cycle [$];
  logic [31:0] snapshot_timestamp [$];
  logic [31:0] snapshot_candidates [$];
  bit          snapshot_has_timestamp [$];
  bit          snapshot_has_candidates [$];

  function automatic void note_snapshot(bit write, logic [11:0] address, logic [31:0] data,
                                        logic slave_error, int cycle);
    int last = snapshot_go_cycle.size() - 1;
    if (write && address[11:2] == SNAPSHOT_ADDR[11:2] && data[0] && !slave_error) begin
      snapshot_go_cycle.push_back(cycle);
      snapshot_timestamp.push_back('0);
      snapshot_candidates.push_back('0);
      snapshot_has_timestamp.push_back(1'b0);
      snapshot_has_candidates.push_back(1'b0);
    end else if (!write && last >= 0 && address[11:2] == SNAP_TIMESTAMP_ADDR[11:2]) begin
      snapshot_timestamp[last]     = data;
      snapshot_has_timestamp[last] = 1'b1;
    end else if (!write && last >= 0 && address[11:2] == SNAP_CANDIDATES_ADDR[11:2]) begin
      snapshot_candidates[last]     = data;
      snapshot_has_candidates[last] = 1'b1;
    end
  endfunction

  function automatic void report_throughput();
    int          first = -1;
    int          last  = -1;
    int          cycles;
    logic [31:0] advance;
    logic [15:0] candidates;

    foreach (snapshot_go_cycle[i]) begin
      if (snapshot_has_timestamp[i] && snapshot_has_candidates[i]) begin
        if (first < 0)
          first = i;
        last = i;
      end
    end
    if (first < 0 || last == first) begin
      fail("sustained_workload needs two snapshots with SNAP_TIMESTAMP and SNAP_CANDIDATES reads");
      return;
    end

    cycles     = snapshot_go_cycle[last] - snapshot_go_cycle[first];
    advance    = snapshot_timestamp[last] - snapshot_timestamp[first];
    candidates = snapshot_candidates[last][15:0] - snapshot_candidates[first][15:0];
    $display("snapshots at core cycles %0d and %0d: timestamp advance %0d, candidates %0d",
             snapshot_go_cycle[first], snapshot_go_cycle[last], advance, candidates);
    if (cycles <= 0 || candidates == 0) begin
      fail("snapshot interval holds no cycles or no candidates");
      return;
    end
    $display("FIGURE samples_per_cycle %0.3f", 32.0 * real'(advance) / real'(cycles));
    $display("FIGURE cycles_per_candidate %0.3f", real'(cycles) / real'(candidates));
  endfunction

  // ----------------------------------------------------------------
  // APB operations
  // ----------------------------------------------------------------

  // Operations 8 and 9 carry the setup cycle in A[31:16]
  function automatic int setup_cycle_of(operation_t operation);
    if (operation.code inside {OP_RELEASE_WRITE, OP_RELEASE_READ})
      return int'(operation.a[31:16]);
    return -1;
  endfunction

  function automatic string access_name(bit write, int setup_cycle);
    string name = write ? "write" : "read";
    if (setup_cycle >= 0)
      name = $sformatf("%s at release + %0d", name, setup_cycle);
    return name;
  endfunction

  initial begin : apb_master
    logic [31:0] read_data;
    logic        slave_error;
    int          status;
    int          poll_start;
    int          setup_cycle;
    string       name;

    wait (case_loaded);
    foreach (operations[i]) begin
      if (!(operations[i].code inside {OP_APB_WRITE, OP_APB_READ, OP_APB_POLL, OP_RELEASE_WRITE,
                                       OP_RELEASE_READ}))
        continue;
      wait (core_cycle >= int'(operations[i].cycle));
      setup_cycle = setup_cycle_of(operations[i]);

      case (operations[i].code)
        OP_APB_WRITE, OP_RELEASE_WRITE: begin
          name = access_name(1'b1, setup_cycle);
          apb_transfer(1'b1, operations[i].a[11:0], operations[i].b, setup_cycle, read_data, slave_error,
                       status);
          while (status == TRANSFER_ABORTED) begin
            $display("%s %03h at core cycle %0d cut by APB reset, repeated", name, operations[i].a[11:0], core_cycle);
            apb_transfer(1'b1, operations[i].a[11:0], operations[i].b, -1, read_data, slave_error, status);
          end
          if (status == TRANSFER_DONE && slave_error !== operations[i].c[0])
            fail($sformatf("%s %03h = %08h: apb_pslverr %0d, expected %0d", name, operations[i].a[11:0],
                           operations[i].b, slave_error, operations[i].c[0]));
          note_snapshot(1'b1, operations[i].a[11:0], operations[i].b, slave_error, completion_cycle);
        end

        OP_APB_READ, OP_RELEASE_READ: begin
          name = access_name(1'b0, setup_cycle);
          apb_transfer(1'b0, operations[i].a[11:0], '0, setup_cycle, read_data, slave_error, status);
          while (status == TRANSFER_ABORTED) begin
            $display("%s %03h at core cycle %0d cut by APB reset, repeated", name, operations[i].a[11:0], core_cycle);
            apb_transfer(1'b0, operations[i].a[11:0], '0, -1, read_data, slave_error, status);
          end
          if (status == TRANSFER_DONE && slave_error)
            fail($sformatf("%s %03h: apb_pslverr", name, operations[i].a[11:0]));
          if (status == TRANSFER_DONE && (read_data & operations[i].c) !== (operations[i].b & operations[i].c))
            fail($sformatf("%s %03h: got %08h, expected %08h under mask %08h (op %0d at cycle %0d)",
                           name, operations[i].a[11:0], read_data, operations[i].b, operations[i].c, i,
                           operations[i].cycle));
          note_snapshot(1'b0, operations[i].a[11:0], read_data, slave_error, completion_cycle);
        end

        OP_APB_POLL: begin
          poll_start = apb_cycle;
          forever begin
            apb_transfer(1'b0, operations[i].a[11:0], '0, -1, read_data, slave_error, status);
            if (status == TRANSFER_DONE && slave_error)
              fail($sformatf("poll %03h: apb_pslverr", operations[i].a[11:0]));
            if (status == TRANSFER_DONE && (read_data & operations[i].b) == operations[i].c)
              break;
            if (apb_cycle - poll_start > POLL_LIMIT || status == TRANSFER_FAILED) begin
              fail($sformatf("poll %03h for %08h under %08h timed out, last read %08h (op %0d at cycle %0d)",
                             operations[i].a[11:0], operations[i].c, operations[i].b, read_data, i,
                             operations[i].cycle));
              break;
            end
          end
        end

        default: ;
      endcase
      operations_done++;
    end
  end

  // ----------------------------------------------------------------
  // Operation codes
  // ----------------------------------------------------------------

  initial begin : operation_check
    wait (case_loaded);
    foreach (operations[i]) begin
      if (!(operations[i].code inside {[OP_APB_WRITE:OP_RELEASE_READ]}))
        fail($sformatf("unknown operation %0d at cycle %0d", operations[i].code, operations[i].cycle));
      if (i > 0 && operations[i].cycle < operations[i - 1].cycle)
        fail($sformatf("operation %0d at cycle %0d is out of order", i, operations[i].cycle));
    end
  end

  // ----------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------

  task automatic finish_run();
    if (first_beat_in)
      fail($sformatf("record %0d has only its first beat at the end", records_received));
    if (records_received < expected_beat0.size())
      fail($sformatf("%0d of %0d records arrived", records_received, expected_beat0.size()));
    if (operations_done < operations.size())
      fail($sformatf("%0d of %0d operations finished within the run", operations_done,
                     operations.size()));

    $display("FIGURE cycles %0d", samples.size());
    $display("FIGURE records %0d", records_received);
    if (test_name == "sustained_workload")
      report_throughput();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
