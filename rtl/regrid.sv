// Regrid controller, weight normalization, kernel memory and output merge of the top.
module regrid
  import moco_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         dp_rst_n,
  input  logic         test_mode,

  // CONFIGURATION
  input  logic [11:0]  cfg_ping_len,
  input  logic [31:0]  cfg_grid_start,
  input  logic [31:0]  cfg_grid_step,
  input  logic [15:0]  cfg_grid_count,

  // TRACK CONTROL
  input  logic         end_track,
  output logic         ping_ready,
  input  logic         ping_begin,
  input  logic [31:0]  ping_position,
  input  logic         ping_written,
  output logic [15:0]  ping_count,
  output logic [15:0]  line_count,
  output logic         track_done,
  output logic         ending,

  // KERNEL REGISTER PORT
  input  logic         kern_req,
  input  logic         kern_write,
  input  logic [8:0]   kern_addr,
  input  logic [15:0]  kern_wdata,
  output logic         kern_ack,
  output logic [15:0]  kern_rdata,

  // BIST
  input  logic         bist_en,
  output logic         bist_done,
  output logic         bist_fail,

  // LANES
  output logic         line_valid,
  output logic [3:0]   line_slot,
  output logic [7:0]   line_pairs,
  input  logic [3:0]   line_ready,
  input  logic         lanes_started,    // every lane has taken the last line start
  output logic         weight_valid,
  output logic [3:0]   weight_tap,
  output logic [15:0]  weight_data,
  input  logic [3:0]   out_valid,
  input  logic [127:0] out_data,
  output logic [3:0]   out_credit,

  // OUTPUT STREAM
  output logic         m_axis_out_tvalid,
  input  logic         m_axis_out_tready,
  output logic [31:0]  m_axis_out_tdata,
  output logic         m_axis_out_tlast,
  output logic         m_axis_out_tuser
);

  // SLOT TABLE
  logic [15:0] begun_count;
  logic [15:0] written_count;
  logic [3:0]  read_slot;
  logic [31:0] read_position;
  logic        read_written;

  regrid_slots u_slots (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .ping_begin    (ping_begin),
    .ping_position (ping_position),
    .ping_written  (ping_written),
    .read_slot     (read_slot),
    .read_position (read_position),
    .read_written  (read_written),
    .begun_count   (begun_count),
    .written_count (written_count)
  );

  assign ping_count = written_count;

  // TRACK
  logic end_seen;
  logic line_done;

  regrid_track u_track (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .cfg_grid_count (cfg_grid_count),
    .end_track      (end_track),
    .line_done      (line_done),
    .end_seen       (end_seen),
    .line_count     (line_count),
    .track_done     (track_done),
    .ending         (ending)
  );

  // LINE SEARCH
  logic        fetch_port_active;
  logic [3:0]  window_slot;
  logic [3:0]  fetch_slot;
  logic        line_request;
  logic        line_accept;
  logic [31:0] line_grid;
  logic [15:0] line_first;
  logic        window_busy;
  logic [15:0] window_first;

  regrid_window u_window (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .cfg_grid_start (cfg_grid_start),
    .cfg_grid_step  (cfg_grid_step),
    .cfg_grid_count (cfg_grid_count),
    .begun_count    (begun_count),
    .written_count  (written_count),
    .end_seen       (end_seen),
    .search_hold    (fetch_port_active),
    .read_slot      (window_slot),
    .read_position  (read_position),
    .line_request   (line_request),
    .line_accept    (line_accept),
    .line_grid      (line_grid),
    .line_first     (line_first),
    .bound_valid    (window_busy),
    .bound_first    (window_first)
  );

  assign read_slot = fetch_port_active ? fetch_slot : window_slot;

  // WEIGHT FETCH
  logic        fetch_busy;
  logic [15:0] fetch_first;
  logic        line_release;
  logic        fetch_read;
  logic [8:0]  fetch_addr;
  logic [15:0] kernel_data;
  logic        raw_valid;
  logic [3:0]  raw_tap;
  logic [15:0] raw_data;

  weight_fetch u_fetch (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .line_request  (line_request),
    .line_accept   (line_accept),
    .line_grid     (line_grid),
    .line_first    (line_first),
    .line_release  (line_release),
    .busy          (fetch_busy),
    .first         (fetch_first),
    .written_count (written_count),
    .port_active   (fetch_port_active),
    .read_slot     (fetch_slot),
    .read_position (read_position),
    .read_written  (read_written),
    .mem_read      (fetch_read),
    .mem_addr      (fetch_addr),
    .mem_data      (kernel_data),
    .raw_valid     (raw_valid),
    .raw_tap       (raw_tap),
    .raw_data      (raw_data)
  );

  // WEIGHT SUM AND RECIPROCAL
  logic [TAPS*16-1:0] raw_weights;
  logic               sum_valid;
  logic signed [19:0] sum;
  logic               reciprocal_valid;
  logic [32:0]        reciprocal;
  logic               zero_line;

  weight_sum u_sum (
    .clk         (clk),
    .rst_n       (dp_rst_n),
    .raw_valid   (raw_valid),
    .raw_tap     (raw_tap),
    .raw_data    (raw_data),
    .raw_weights (raw_weights),
    .sum_valid   (sum_valid),
    .sum         (sum)
  );

  weight_reciprocal u_reciprocal (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .start        (sum_valid),
    .sum          (sum),
    .result_valid (reciprocal_valid),
    .result_take  (line_release),
    .reciprocal   (reciprocal),
    .zero_line    (zero_line)
  );

  // WEIGHT MULTIPLY
  logic        scale_busy;
  logic [15:0] scale_first;
  logic        weights_sent;
  logic        line_issued;

  // The next weights wait until every lane has taken the last line start, because the
  // lanes start one after another and share the weight bus.
  assign line_release = reciprocal_valid && !scale_busy && lanes_started;

  weight_scale u_scale (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .load            (line_release),
    .load_raw        (raw_weights),
    .load_reciprocal (reciprocal),
    .load_zero       (zero_line),
    .load_first      (fetch_first),
    .busy            (scale_busy),
    .first           (scale_first),
    .weights_sent    (weights_sent),
    .line_issued     (line_issued),
    .weight_valid    (weight_valid),
    .weight_tap      (weight_tap),
    .weight_data     (weight_data)
  );

  // LINE ISSUE
  logic outstanding_full;

  regrid_issue u_issue (
    .clk              (clk),
    .rst_n            (dp_rst_n),
    .ping_octets      (cfg_ping_len[11:3]),
    .line_held        (scale_busy),
    .weights_sent     (weights_sent),
    .first_slot       (scale_first[3:0]),
    .outstanding_full (outstanding_full),
    .line_issued      (line_issued),
    .weight_valid     (weight_valid),
    .weight_tap       (weight_tap),
    .line_valid       (line_valid),
    .line_slot        (line_slot),
    .line_pairs       (line_pairs),
    .line_ready       (line_ready)
  );

  // RING HOLD
  regrid_hold u_hold (
    .clk              (clk),
    .rst_n            (dp_rst_n),
    .ping_begin       (ping_begin),
    .begun_count      (begun_count),
    .written_count    (written_count),
    .end_seen         (end_seen),
    .line_issued      (line_issued),
    .issue_first      (scale_first),
    .line_done        (line_done),
    .scale_busy       (scale_busy),
    .scale_first      (scale_first),
    .fetch_busy       (fetch_busy),
    .fetch_first      (fetch_first),
    .window_busy      (window_busy),
    .window_first     (window_first),
    .outstanding_full (outstanding_full),
    .ping_ready       (ping_ready)
  );

  // KERNEL MEMORY
  regrid_kernel u_kernel (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .dp_rst_n   (dp_rst_n),
    .test_mode  (test_mode),
    .kern_req   (kern_req),
    .kern_write (kern_write),
    .kern_addr  (kern_addr),
    .kern_wdata (kern_wdata),
    .kern_ack   (kern_ack),
    .kern_rdata (kern_rdata),
    .fetch_read (fetch_read),
    .fetch_addr (fetch_addr),
    .read_data  (kernel_data),
    .bist_en    (bist_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // MERGE
  logic        merge_valid;
  logic [31:0] merge_data;
  logic        merge_first;
  logic        merge_last;
  logic        merge_direct;
  logic        merge_ready;

  merge u_merge (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .cfg_ping_len (cfg_ping_len),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_credit   (out_credit),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .merge_first  (merge_first),
    .merge_last   (merge_last),
    .merge_direct (merge_direct),
    .merge_ready  (merge_ready)
  );

  // OUTPUT BUFFER
  output_skid #(
    .WIDTH (34)
  ) u_output (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .in_valid  (merge_valid),
    .in_data   ({merge_first, merge_last, merge_data}),
    .in_ready  (merge_ready),
    .out_valid (m_axis_out_tvalid),
    .out_data  ({m_axis_out_tuser, m_axis_out_tlast, m_axis_out_tdata}),
    .out_ready (m_axis_out_tready)
  );

  assign line_done = m_axis_out_tvalid && m_axis_out_tready && m_axis_out_tlast;

`ifndef SYNTHESIS
  // From a random start the reset flops settle only at the first clock edge, so the
  // checks below start once a reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!dp_rst_n)
      reset_seen <= 1'b1;
  end
  // A bin taken straight from a lane while the output is free is on tdata one edge later.
  logic        direct_sent;
  logic [31:0] direct_data;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      direct_sent <= 1'b0;
      direct_data <= '0;
    end else begin
      direct_sent <= merge_valid && merge_ready && merge_direct && (!m_axis_out_tvalid || m_axis_out_tready);
      direct_data <= merge_data;
    end
  end

  always_ff @(posedge clk) begin
    if (dp_rst_n && direct_sent)
      assert (!reset_seen || m_axis_out_tvalid && m_axis_out_tdata == direct_data)
      else $error("merge added more than one register");
  end
`endif

endmodule
