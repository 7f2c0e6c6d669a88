// Per-ping front end: framing, headers, delay and phase, Farrow, rotator and dealer.
module front_end (
  input  logic        clk,
  input  logic        rst_n,             // datapath reset
  input  logic        test_mode,

  // CONFIGURATION
  input  logic [11:0] ping_len,
  input  logic        end_request,
  input  logic        bist_en,

  // INPUT STREAMS
  input  logic        s_axis_sample_tvalid,
  output logic        s_axis_sample_tready,
  input  logic [31:0] s_axis_sample_tdata,
  input  logic        s_axis_sample_tlast,
  input  logic        s_axis_header_tvalid,
  output logic        s_axis_header_tready,
  input  logic [63:0] s_axis_header_tdata,
  input  logic        s_axis_header_tlast,

  // REGRID
  input  logic        ping_ready,
  output logic        end_track,
  output logic        ping_begin,
  output logic [31:0] ping_position,
  output logic        ping_written,

  // LANE WRITE BUS
  output logic [3:0]  wr_valid,
  output logic [3:0]  wr_slot,
  output logic [8:0]  wr_bin,
  output logic [31:0] wr_data,

  output logic [5:0]  error_set          // DELAY_CLAMP down to SAMPLE_EARLY
);

  // HEADERS
  logic             head_valid;
  logic             head_drop;
  logic [7:0]       head_skip;
  logic             head_partial;
  logic             next_valid;
  logic             arriving;
  logic             skip_late;
  logic             partial_late;
  logic [31:0]      head_position;
  logic [3:0][63:0] head_delay;
  logic [3:0][47:0] head_phase;
  logic             head_pop;
  logic             header_short;
  logic             header_long;
  logic             end_taken;

  header_buffer u_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .stop          (end_taken || bist_en),
    .s_tvalid      (s_axis_header_tvalid),
    .s_tready      (s_axis_header_tready),
    .s_tdata       (s_axis_header_tdata),
    .s_tlast       (s_axis_header_tlast),
    .head_valid    (head_valid),
    .head_drop     (head_drop),
    .head_skip     (head_skip),
    .head_partial  (head_partial),
    .head_position (head_position),
    .head_delay    (head_delay),
    .head_phase    (head_phase),
    .next_valid    (next_valid),
    .arriving      (arriving),
    .pop           (head_pop),
    .skip_late     (skip_late),
    .partial_late  (partial_late),
    .header_short  (header_short),
    .header_long   (header_long)
  );

  // SAMPLE FRAMING
  logic        issue;
  logic        fresh;
  logic        load;
  logic        issue_pop;
  logic        room;
  logic        drop_pop;
  logic        discard_pop;
  logic        entry_next;
  logic        entry_valid;
  logic [31:0] entry_data;
  logic        entry_sample;
  logic        sample_early;
  logic        sample_late;
  logic        ping_lost;

  assign issue_pop = issue && fresh;
  assign head_pop  = issue_pop || drop_pop || discard_pop;

  sample_framer u_framer (
    .clk            (clk),
    .rst_n          (rst_n),
    .ping_len       (ping_len),
    .s_tvalid       (s_axis_sample_tvalid),
    .s_tready       (s_axis_sample_tready),
    .s_tdata        (s_axis_sample_tdata),
    .s_tlast        (s_axis_sample_tlast),
    .ping_ready     (ping_ready),
    .end_request    (end_request),
    .hold           (bist_en),
    .head_valid     (head_valid),
    .head_drop      (head_drop),
    .head_skip      (head_skip),
    .head_partial   (head_partial),
    .next_valid     (next_valid),
    .arriving       (arriving),
    .skip_late      (skip_late),
    .partial_late   (partial_late),
    .head_pop_other (issue_pop),
    .room           (room),
    .drop_pop       (drop_pop),
    .discard_pop    (discard_pop),
    .entry_next     (entry_next),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data),
    .entry_sample   (entry_sample),
    .end_taken      (end_taken),
    .end_track      (end_track),
    .sample_early   (sample_early),
    .sample_late    (sample_late),
    .ping_lost      (ping_lost)
  );

  // DELAY AND PHASE
  logic [19:0] bin_k;
  logic [7:0]  bin_mu;
  logic [9:0]  bin_angle;

  delay_phase_gen u_generator (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load),
    .step       (issue),
    .head_delay (head_delay),
    .head_phase (head_phase),
    .bin_k      (bin_k),
    .bin_mu     (bin_mu),
    .bin_angle  (bin_angle)
  );

  // BIN ISSUE
  // At or below c = 1 the input runs as far ahead as c = 1 needs, so at c = -8 the oldest tap is the
  // thirteenth entry. Sixteen entries also keep a finished ping's tail at c = -8 while the next ping
  // takes the same lead, and the window control asserts both.
  localparam int WINDOW_DEPTH = 16;

  logic       desc_valid;
  logic       desc_first;
  logic       desc_last;
  logic [4:0] desc_distance;
  logic [3:0] desc_mask;
  logic [7:0] desc_mu;
  logic [9:0] desc_angle;
  logic       delay_clamp;
  logic       issue_last;
  logic       target_known;
  logic       target_beyond;
  logic [13:0] target_need;

  window_control #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .ping_len      (ping_len),
    .entry_valid   (entry_valid),
    .entry_next    (entry_next),
    .entry_sample  (entry_sample),
    .room          (room),
    .head_k        (head_delay[0][63:44]),
    .bin_k         (bin_k),
    .bin_mu        (bin_mu),
    .bin_angle     (bin_angle),
    .fresh         (fresh),
    .issue         (issue),
    .issue_last    (issue_last),
    .load          (load),
    .target_known  (target_known),
    .target_beyond (target_beyond),
    .target_need   (target_need),
    .desc_valid    (desc_valid),
    .desc_first    (desc_first),
    .desc_last     (desc_last),
    .desc_distance (desc_distance),
    .desc_mask     (desc_mask),
    .desc_mu       (desc_mu),
    .desc_angle    (desc_angle),
    .delay_clamp   (delay_clamp)
  );

  window_scout u_scout (
    .clk           (clk),
    .rst_n         (rst_n),
    .ping_len      (ping_len),
    .head_valid    (head_valid),
    .head_delay    (head_delay),
    .head_lost     (drop_pop || discard_pop),
    .fresh         (fresh),
    .issue         (issue),
    .issue_last    (issue_last),
    .target_known  (target_known),
    .target_beyond (target_beyond),
    .target_need   (target_need)
  );

  // Position of the ping whose bin 0 issues, held until that bin reaches the dealer
  logic [31:0] position;

  always_ff @(posedge clk) begin
    if (issue_pop) begin
      position <= head_position;
    end
  end

  // WINDOW
  logic [3:0][31:0] taps;

  sample_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk      (clk),
    .shift    (entry_valid),
    .entry    (entry_data),
    .distance (desc_distance),
    .mask     (desc_mask),
    .taps     (taps)
  );

  // PIPELINE CONTROL
  // Stage 0 is the descriptor, 1 to 5 the Farrow and 6 to 9 the rotator.
  localparam int STAGES = 9;

  logic [STAGES:0] stage_valid;
  logic [STAGES:0] stage_first;
  logic [STAGES:0] stage_last;

  assign stage_valid[0] = desc_valid;
  assign stage_first[0] = desc_first;
  assign stage_last[0]  = desc_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[STAGES:1] <= '0;
      stage_first[STAGES:1] <= '0;
      stage_last[STAGES:1]  <= '0;
    end else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
      stage_first[STAGES:1] <= stage_first[STAGES-1:0];
      stage_last[STAGES:1]  <= stage_last[STAGES-1:0];
    end
  end

  // CLOCK GATE
  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (|stage_valid[STAGES-1:0]),
    .test_enable (test_mode),
    .gated_clk   (pipeline_clk)
  );

  // FARROW
  logic [31:0] interpolated;
  logic [9:0]  angle_1;
  logic [9:0]  angle_2;
  logic [9:0]  angle_3;

  farrow u_farrow (
    .clk    (pipeline_clk),
    .taps   (taps),
    .mu     (desc_mu),
    .result (interpolated)
  );

  always_ff @(posedge pipeline_clk) begin
    angle_1 <= desc_angle;
    angle_2 <= angle_1;
    angle_3 <= angle_2;
  end

  // ROTATOR
  logic [31:0] rotated;

  rotator u_rotator (
    .clk    (pipeline_clk),
    .angle  (angle_3),
    .sample (interpolated),
    .result (rotated)
  );

  // DEALER
  dealer u_dealer (
    .clk           (clk),
    .rst_n         (rst_n),
    .bin_valid     (stage_valid[STAGES]),
    .bin_first     (stage_first[STAGES]),
    .bin_last      (stage_last[STAGES]),
    .bin_data      (rotated),
    .position      (position),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_bin        (wr_bin),
    .wr_data       (wr_data),
    .ping_begin    (ping_begin),
    .ping_position (ping_position),
    .ping_written  (ping_written)
  );

  // ERRORS
  assign error_set = {delay_clamp, ping_lost, header_long, header_short, sample_late, sample_early};

endmodule
