// ----------------------------------------------------------------
// apb_bank.sv  APB configuration and status registers
// ----------------------------------------------------------------

module apb_bank #(
  parameter int SNAPSHOT_WIDTH = 141
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [11:0]               paddr,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,
  output logic [170:0]              config_word,
  output logic                      commit_request,
  input  logic                      commit_acknowledge,
  output logic                      snapshot_request,
  input  logic                      snapshot_acknowledge,
  input  logic [SNAPSHOT_WIDTH-1:0] snapshot_hold
);

  localparam logic [31:0] BLOCK_ID = 32'h4654_0001;

  localparam logic [9:0] WORD_ID                = 10'd0;
  localparam logic [9:0] WORD_CONTROL           = 10'd1;
  localparam logic [9:0] WORD_COMMIT            = 10'd2;
  localparam logic [9:0] WORD_SNAPSHOT          = 10'd3;
  localparam logic [9:0] WORD_FRONT_END         = 10'd4;
  localparam logic [9:0] WORD_START_THRESHOLD   = 10'd5;
  localparam logic [9:0] WORD_END_THRESHOLD     = 10'd6;
  localparam logic [9:0] WORD_LOOKBACK          = 10'd7;
  localparam logic [9:0] WORD_PROMPT            = 10'd8;
  localparam logic [9:0] WORD_CLASSIFY          = 10'd9;
  localparam logic [9:0] WORD_DRIFT_MIN         = 10'd10;
  localparam logic [9:0] WORD_DRIFT_MAX         = 10'd11;
  localparam logic [9:0] WORD_MAX_WIDTH         = 10'd12;
  localparam logic [9:0] WORD_TIME_LOAD         = 10'd13;
  localparam logic [9:0] WORD_SNAP_TIMESTAMP    = 10'd16;
  localparam logic [9:0] WORD_SNAP_CANDIDATES   = 10'd17;
  localparam logic [9:0] WORD_SNAP_PAIRS        = 10'd18;
  localparam logic [9:0] WORD_SNAP_DROP_BUSY    = 10'd19;
  localparam logic [9:0] WORD_SNAP_DROP_FULL    = 10'd20;
  localparam logic [9:0] WORD_SNAP_ABORTED      = 10'd21;
  localparam logic [9:0] WORD_SNAP_DISCARDED    = 10'd22;
  localparam logic [9:0] WORD_SNAP_STATUS       = 10'd23;

  // ================================================================
  // Ready
  // ================================================================

  // Ready rises one edge after the synchronized reset releases, so no
  // access completes while the registers are still held in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pready <= 1'b0;
    else
      pready <= 1'b1;
  end

  // ================================================================
  // Handshakes
  // ================================================================

  logic                      commit_busy;
  logic                      commit_acknowledged;
  logic                      commit_go;
  logic                      snapshot_busy;
  logic                      snapshot_valid;
  logic                      snapshot_lost;
  logic                      snapshot_go;
  logic [SNAPSHOT_WIDTH-1:0] snapshot;

  commit_apb u_commit (
    .clk          (clk),
    .rst_n        (rst_n),
    .go           (commit_go),
    .acknowledge  (commit_acknowledge),
    .request      (commit_request),
    .busy         (commit_busy),
    .acknowledged (commit_acknowledged)
  );

  snapshot_apb #(.WIDTH(SNAPSHOT_WIDTH)) u_snapshot (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .go          (snapshot_go),
    .acknowledge (snapshot_acknowledge),
    .hold        (snapshot_hold),
    .request     (snapshot_request),
    .busy        (snapshot_busy),
    .valid       (snapshot_valid),
    .lost        (snapshot_lost),
    .snapshot    (snapshot)
  );

  // ================================================================
  // Setup phase decode
  // ================================================================

  // Each transfer is decoded on the edge that ends its setup phase, so
  // that the write enables, pslverr and prdata are registers in the
  // access phase. A transfer whose access phase waits for pready (only
  // in the edge after the synchronized reset releases) is decoded on
  // that wait edge instead, since its setup edge met the registers in
  // reset. pready is high from the edge after that one on, so each
  // transfer is decoded exactly once.
  logic       setup;
  logic       access;
  logic [9:0] word;
  logic       config_word_selected;
  logic       in_range;
  logic       write_error;

  assign setup  = psel && (!penable || !pready);
  assign access = psel && penable;
  assign word   = paddr[11:2];

  always_comb begin
    config_word_selected = (word == WORD_CONTROL) || ((word >= WORD_FRONT_END) && (word <= WORD_TIME_LOAD));
    case (word)
      WORD_FRONT_END: in_range = (pwdata[3:0] >= 4'd2) && (pwdata[3:0] <= 4'd9);
      WORD_END_THRESHOLD: in_range = pwdata[16:0] != 17'd0;
      WORD_LOOKBACK:  in_range = pwdata[7:0] >= 8'd16;
      WORD_PROMPT:    in_range = (pwdata[6:0] >= 7'd4) && (pwdata[6:0] <= 7'd64);
      WORD_MAX_WIDTH: in_range = pwdata[15:0] >= 16'd16;
      default:        in_range = 1'b1;
    endcase
  end

  assign write_error = pwrite && ((commit_busy && (config_word_selected || (word == WORD_COMMIT)))
                                  || (config_word_selected && !in_range)
                                  || (snapshot_busy && (word == WORD_SNAPSHOT)));

  logic [13:0] write_select;
  logic        commit_go_setup;
  logic        snapshot_go_setup;

  always_comb begin
    for (int i = 0; i < 14; i++)
      write_select[i] = setup && pwrite && !write_error && config_word_selected && (word == 10'(i));
  end

  assign commit_go_setup   = setup && pwrite && !write_error && (word == WORD_COMMIT) && pwdata[0];
  assign snapshot_go_setup = setup && pwrite && !write_error && (word == WORD_SNAPSHOT) && pwdata[0];

  logic [13:0] write_enable;
  logic        commit_go_access;
  logic        snapshot_go_access;

  // Every value below is zero outside a decode edge, so the registers
  // take a clock only on that edge and on the edge that clears them.
  logic decode_clk;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (setup || (write_enable != 14'd0) || commit_go_access || snapshot_go_access || pslverr),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable       <= '0;
      commit_go_access   <= 1'b0;
      snapshot_go_access <= 1'b0;
      pslverr            <= 1'b0;
    end else begin
      write_enable       <= write_select;
      commit_go_access   <= commit_go_setup;
      snapshot_go_access <= snapshot_go_setup;
      pslverr            <= setup && write_error;
    end
  end

  assign commit_go   = commit_go_access && access;
  assign snapshot_go = snapshot_go_access && access;

  // ================================================================
  // Configuration registers
  // ================================================================

  logic        control_enable;
  logic        control_load_time;
  logic [3:0]  k;
  logic [3:0]  hold;
  logic [11:0] channel_threshold;
  logic [16:0] start_threshold;
  logic [16:0] end_threshold;
  logic [7:0]  lookback;
  logic [6:0]  prompt;
  logic [7:0]  ratio;
  logic [7:0]  asymmetry;
  logic [17:0] drift_min;
  logic [17:0] drift_max;
  logic [15:0] max_width;
  logic [31:0] time_load;

  // LOAD_TIME clears when the commit that carried it is acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable    <= 1'b0;
      control_load_time <= 1'b0;
    end else if (write_enable[WORD_CONTROL[3:0]]) begin
      control_enable    <= pwdata[0];
      control_load_time <= pwdata[1];
    end else if (commit_acknowledged) begin
      control_load_time <= 1'b0;
    end
  end

  logic [13:4] register_clk;

  for (genvar i = 4; i <= 13; i++) begin : g_register_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (register_clk[i])
    );
  end

  always_ff @(posedge register_clk[WORD_FRONT_END] or negedge rst_n) begin
    if (!rst_n) begin
      k                 <= 4'd4;
      hold              <= 4'd0;
      channel_threshold <= 12'hFFF;
    end else begin
      k                 <= pwdata[3:0];
      hold              <= pwdata[7:4];
      channel_threshold <= pwdata[27:16];
    end
  end

  always_ff @(posedge register_clk[WORD_START_THRESHOLD] or negedge rst_n) begin
    if (!rst_n)
      start_threshold <= 17'h1_FFFF;
    else
      start_threshold <= pwdata[16:0];
  end

  always_ff @(posedge register_clk[WORD_END_THRESHOLD] or negedge rst_n) begin
    if (!rst_n)
      end_threshold <= 17'h1_FFFF;
    else
      end_threshold <= pwdata[16:0];
  end

  always_ff @(posedge register_clk[WORD_LOOKBACK] or negedge rst_n) begin
    if (!rst_n)
      lookback <= 8'd16;
    else
      lookback <= pwdata[7:0];
  end

  always_ff @(posedge register_clk[WORD_PROMPT] or negedge rst_n) begin
    if (!rst_n)
      prompt <= 7'd16;
    else
      prompt <= pwdata[6:0];
  end

  always_ff @(posedge register_clk[WORD_CLASSIFY] or negedge rst_n) begin
    if (!rst_n) begin
      ratio     <= 8'd0;
      asymmetry <= 8'd0;
    end else begin
      ratio     <= pwdata[7:0];
      asymmetry <= pwdata[15:8];
    end
  end

  always_ff @(posedge register_clk[WORD_DRIFT_MIN] or negedge rst_n) begin
    if (!rst_n)
      drift_min <= 18'd0;
    else
      drift_min <= pwdata[17:0];
  end

  always_ff @(posedge register_clk[WORD_DRIFT_MAX] or negedge rst_n) begin
    if (!rst_n)
      drift_max <= 18'h3_FFFF;
    else
      drift_max <= pwdata[17:0];
  end

  always_ff @(posedge register_clk[WORD_MAX_WIDTH] or negedge rst_n) begin
    if (!rst_n)
      max_width <= 16'h1000;
    else
      max_width <= pwdata[15:0];
  end

  always_ff @(posedge register_clk[WORD_TIME_LOAD] or negedge rst_n) begin
    if (!rst_n)
      time_load <= 32'd0;
    else
      time_load <= pwdata;
  end

  assign config_word = {time_load, max_width, drift_max, drift_min, asymmetry, ratio, prompt, lookback,
                        end_threshold, start_threshold, channel_threshold, hold, k,
                        control_load_time, control_enable};

  // ================================================================
  // Read data
  // ================================================================

  logic [31:0] read_value;

  always_comb begin
    case (word)
      WORD_ID:              read_value = BLOCK_ID;
      WORD_CONTROL:         read_value = {30'd0, control_load_time, control_enable};
      WORD_COMMIT:          read_value = {31'd0, commit_busy};
      WORD_SNAPSHOT:        read_value = {29'd0, snapshot_lost, snapshot_valid, snapshot_busy};
      WORD_FRONT_END:       read_value = {4'd0, channel_threshold, 8'd0, hold, k};
      WORD_START_THRESHOLD: read_value = {15'd0, start_threshold};
      WORD_END_THRESHOLD:   read_value = {15'd0, end_threshold};
      WORD_LOOKBACK:        read_value = {24'd0, lookback};
      WORD_PROMPT:          read_value = {25'd0, prompt};
      WORD_CLASSIFY:        read_value = {16'd0, asymmetry, ratio};
      WORD_DRIFT_MIN:       read_value = {14'd0, drift_min};
      WORD_DRIFT_MAX:       read_value = {14'd0, drift_max};
      WORD_MAX_WIDTH:       read_value = {16'd0, max_width};
      WORD_TIME_LOAD:       read_value = time_load;
      WORD_SNAP_TIMESTAMP:  read_value = snapshot[31:0];
      WORD_SNAP_CANDIDATES: read_value = {16'd0, snapshot[47:32]};
      WORD_SNAP_PAIRS:      read_value = {16'd0, snapshot[63:48]};
      WORD_SNAP_DROP_BUSY:  read_value = {16'd0, snapshot[79:64]};
      WORD_SNAP_DROP_FULL:  read_value = {16'd0, snapshot[95:80]};
      WORD_SNAP_ABORTED:    read_value = {16'd0, snapshot[111:96]};
      WORD_SNAP_DISCARDED:  read_value = {16'd0, snapshot[127:112]};
      WORD_SNAP_STATUS:     read_value = {19'd0, snapshot[140:128]};
      default:              read_value = 32'd0;
    endcase
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (setup && !pwrite),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      prdata <= '0;
    else
      prdata <= read_value;
  end

endmodule
