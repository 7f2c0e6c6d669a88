// Bearing-MOCO top with the front end, the regrid controller and four lanes.
module moco
  import moco_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // SAMPLE AND HEADER STREAMS
  input  logic        s_axis_sample_tvalid,
  output logic        s_axis_sample_tready,
  input  logic [31:0] s_axis_sample_tdata,
  input  logic        s_axis_sample_tlast,
  input  logic        s_axis_header_tvalid,
  output logic        s_axis_header_tready,
  input  logic [63:0] s_axis_header_tdata,
  input  logic        s_axis_header_tlast,

  // OUTPUT STREAM
  output logic        m_axis_out_tvalid,
  input  logic        m_axis_out_tready,
  output logic [31:0] m_axis_out_tdata,
  output logic        m_axis_out_tlast,
  output logic        m_axis_out_tuser,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // TEST AND BIST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,            // bits 2 to 0 feed the top's own chains in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out,
  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail
);

  // RESETS
  logic core_rst_n;
  logic core_stage_n;
  logic hrst_n;
  logic core_ready;
  logic dp_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_rst_n),
    .stage_out_n (core_stage_n)
  );

  // verilator lint_off PINCONNECTEMPTY
  reset_sync u_ahb_reset (
    .clk         (hclk),
    .rst_in_n    (hresetn),
    .test_mode   (test_mode),
    .rst_out_n   (hrst_n),
    .stage_out_n ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // The AHB slave reads the core reset as data, so both its edges pass a two-flop synchronizer and
  // arrive two or three hclk edges late. It takes the reset flop rather than the scan bypass and has
  // no reset, so that its first stage is fed straight by a flop and never ends a scan chain. A reset
  // to 1 would be built as an inverted flop behind an inverter. It follows the core through an AHB
  // reset, so a transfer held over an AHB reset alone finds the core ready.
  sync_2ff u_core_ready (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_stage_n),
    .q     (core_ready)
  );

  // AHB SLAVE AND BRIDGE
  logic        bridge_req;
  logic [9:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_write;
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;

  ahb_slave u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hrst_n       (hrst_n),
    .core_ready   (core_ready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_write (bridge_write),
    .bridge_ack   (bridge_ack),
    .bridge_error (bridge_error),
    .bridge_rdata (bridge_rdata)
  );

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  reg_bridge u_bridge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_write (bridge_write),
    .bridge_ack   (bridge_ack),
    .bridge_error (bridge_error),
    .bridge_rdata (bridge_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  // CORE REGISTERS
  logic        end_request;
  logic [11:0] ping_len;
  logic [31:0] grid_start;
  logic [31:0] grid_step;
  logic [15:0] grid_count;
  logic [5:0]  error_set;
  logic [15:0] ping_count;
  logic [15:0] line_count;
  logic        track_done;
  logic        ending;
  logic        kern_req;
  logic        kern_write;
  logic [8:0]  kern_addr;
  logic [15:0] kern_wdata;
  logic        kern_ack;
  logic [15:0] kern_rdata;

  core_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .end_request  (end_request),
    .ping_len     (ping_len),
    .grid_start   (grid_start),
    .grid_step    (grid_step),
    .grid_count   (grid_count),
    .dp_rst_n     (dp_rst_n),
    .error_set    (error_set),
    .ping_count   (ping_count),
    .line_count   (line_count),
    .track_done   (track_done),
    .ending       (ending),
    .bist_en      (bist_en),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .kern_req     (kern_req),
    .kern_write   (kern_write),
    .kern_addr    (kern_addr),
    .kern_wdata   (kern_wdata),
    .kern_ack     (kern_ack),
    .kern_rdata   (kern_rdata)
  );

  // FRONT END
  logic        ping_ready;
  logic        end_track;
  logic        ping_begin;
  logic [31:0] ping_position;
  logic        ping_written;
  logic [3:0]  wr_valid;
  logic [3:0]  wr_slot;
  logic [8:0]  wr_bin;
  logic [31:0] wr_data;

  front_end u_front (
    .clk                  (clk),
    .rst_n                (dp_rst_n),
    .test_mode            (test_mode),
    .ping_len             (ping_len),
    .end_request          (end_request),
    .bist_en              (bist_en),
    .s_axis_sample_tvalid (s_axis_sample_tvalid),
    .s_axis_sample_tready (s_axis_sample_tready),
    .s_axis_sample_tdata  (s_axis_sample_tdata),
    .s_axis_sample_tlast  (s_axis_sample_tlast),
    .s_axis_header_tvalid (s_axis_header_tvalid),
    .s_axis_header_tready (s_axis_header_tready),
    .s_axis_header_tdata  (s_axis_header_tdata),
    .s_axis_header_tlast  (s_axis_header_tlast),
    .ping_ready           (ping_ready),
    .end_track            (end_track),
    .ping_begin           (ping_begin),
    .ping_position        (ping_position),
    .ping_written         (ping_written),
    .wr_valid             (wr_valid),
    .wr_slot              (wr_slot),
    .wr_bin               (wr_bin),
    .wr_data              (wr_data),
    .error_set            (error_set)
  );

  // REGRID
  logic         regrid_bist_done;
  logic         regrid_bist_fail;
  logic         line_valid;
  logic [3:0]   line_slot;
  logic [7:0]   line_pairs;
  logic [3:0]   line_ready;
  logic         lanes_started;
  logic         weight_valid;
  logic [3:0]   weight_tap;
  logic [15:0]  weight_data;
  logic [3:0]   out_valid;
  logic [127:0] out_data;
  logic [3:0]   out_credit;

  regrid u_regrid (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .dp_rst_n          (dp_rst_n),
    .test_mode         (test_mode),
    .cfg_ping_len      (ping_len),
    .cfg_grid_start    (grid_start),
    .cfg_grid_step     (grid_step),
    .cfg_grid_count    (grid_count),
    .end_track         (end_track),
    .ping_ready        (ping_ready),
    .ping_begin        (ping_begin),
    .ping_position     (ping_position),
    .ping_written      (ping_written),
    .ping_count        (ping_count),
    .line_count        (line_count),
    .track_done        (track_done),
    .ending            (ending),
    .kern_req          (kern_req),
    .kern_write        (kern_write),
    .kern_addr         (kern_addr),
    .kern_wdata        (kern_wdata),
    .kern_ack          (kern_ack),
    .kern_rdata        (kern_rdata),
    .bist_en           (bist_en),
    .bist_done         (regrid_bist_done),
    .bist_fail         (regrid_bist_fail),
    .line_valid        (line_valid),
    .line_slot         (line_slot),
    .line_pairs        (line_pairs),
    .line_ready        (line_ready),
    .lanes_started     (lanes_started),
    .weight_valid      (weight_valid),
    .weight_tap        (weight_tap),
    .weight_data       (weight_data),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_credit        (out_credit),
    .m_axis_out_tvalid (m_axis_out_tvalid),
    .m_axis_out_tready (m_axis_out_tready),
    .m_axis_out_tdata  (m_axis_out_tdata),
    .m_axis_out_tlast  (m_axis_out_tlast),
    .m_axis_out_tuser  (m_axis_out_tuser)
  );

  // LANE OUTPUT REGISTERS
  // The lanes' inputs are registered in the lane ports further down. Where every start waits in the
  // top for its own lane, the regrid controller sends a line once the last start has gone out.
  localparam bit START_HELD = (READY_REGISTERS == 0);

  logic [3:0]   lane_line_ready;
  logic [3:0]   lane_out_valid;
  logic [127:0] lane_out_data;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      line_ready <= 4'd0;
      out_valid  <= 4'd0;
    end else begin
      line_ready <= {4{(lane_line_ready[0] || START_HELD) && (start_wanted == 4'd0)}};
      out_valid  <= lane_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= lane_out_data;
  end

  // LANES
  logic [3:0] lane_bist_done;
  logic [3:0] lane_bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] lane_scan_out;              // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */

  // LINE START STAGGER
  // Lane l starts a line at least one cycle after lane l-1, and only once it is ready. The
  // lanes then deliver their bins in the merge's order, so every lane meets the bound from
  // last tap read to output. The regrid controller waits on lane 0 and on every start having
  // gone out, so the shared weight bus never overwrites a set that a lane has not taken.
  logic [3:0] start_wanted;
  logic [3:0] start_fire;
  logic [3:0] start_pending;

  assign start_wanted = start_pending | {4{line_valid}};

  // A lane's line_ready looks ahead by the edges from its output register to its input register,
  // so it is read here through READY_REGISTERS registers.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] lane_ready_q;               // not built at TAPS 10 and 12
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0] lane_ready_seen;

  always_comb begin
    start_fire[0] = start_wanted[0] && lane_ready_seen[0];
    for (int lane = 1; lane < LANES; lane++) begin
      start_fire[lane] = start_wanted[lane] && lane_ready_seen[lane] && !start_wanted[lane - 1];
    end
  end

  assign lanes_started = (start_wanted == 4'd0);

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      start_pending <= 4'd0;
    end else begin
      start_pending <= start_wanted & ~start_fire;
    end
  end

  if (READY_REGISTERS > 0) begin : g_ready_registered
    always_ff @(posedge clk or negedge dp_rst_n) begin
      if (!dp_rst_n)
        lane_ready_q <= 4'd0;
      else
        lane_ready_q <= lane_line_ready;
    end

    assign lane_ready_seen = lane_ready_q;
  end else begin : g_ready_direct
    // The lane port's line_valid register takes this path straight from the lane's line_ready
    // register, so the start lands two edges after line_ready rises.
    assign lane_ready_seen = lane_line_ready;
  end

`ifndef SYNTHESIS
  // From a random start the reset flops settle only at the first clock edge, so the
  // check starts once a reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!dp_rst_n)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!dp_rst_n || !reset_seen) weight_valid |=> (start_pending == 4'd0))
    else $error("weights sent while a lane has not taken its line start");

  // The lane ports leave reset one edge after the rest of the datapath, so nothing may be sent to
  // a lane in the first cycle.
  assert property (@(posedge clk) disable iff (!reset_seen) $rose(dp_rst_n) |->
                   (wr_valid == 4'd0) && (start_fire == 4'd0) && !weight_valid && (out_credit == 4'd0))
    else $error("lane traffic in the first cycle after the datapath reset");
`endif

  // LANE PORTS AND LANES
  logic [3:0]        port_rst_n;
  logic [3:0]        port_line_valid;
  logic [3:0][3:0]   port_line_slot;
  logic [3:0][7:0]   port_line_pairs;
  logic [3:0]        port_weight_valid;
  logic [3:0][3:0]   port_weight_tap;
  logic [3:0][15:0]  port_weight_data;
  logic [3:0]        port_out_credit;

  lane_port u_port0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dp_rst_n        (dp_rst_n),
    .test_mode       (test_mode),
    .line_valid_in   (start_fire[0]),
    .line_slot_in    (line_slot),
    .line_pairs_in   (line_pairs),
    .weight_valid_in (weight_valid),
    .weight_tap_in   (weight_tap),
    .weight_data_in  (weight_data),
    .out_credit_in   (out_credit[0]),
    .lane_rst_n      (port_rst_n[0]),
    .line_valid      (port_line_valid[0]),
    .line_slot       (port_line_slot[0]),
    .line_pairs      (port_line_pairs[0]),
    .weight_valid    (port_weight_valid[0]),
    .weight_tap      (port_weight_tap[0]),
    .weight_data     (port_weight_data[0]),
    .out_credit      (port_out_credit[0])
  );

  moco_lane u_lane0 (
    .clk          (clk),
    .rst_n        (port_rst_n[0]),
    .wr_valid     (wr_valid[0]),
    .wr_slot      (wr_slot),
    .wr_bin       (wr_bin),
    .wr_data      (wr_data),
    .line_valid   (port_line_valid[0]),
    .line_ready   (lane_line_ready[0]),
    .line_slot    (port_line_slot[0]),
    .line_pairs   (port_line_pairs[0]),
    .weight_valid (port_weight_valid[0]),
    .weight_tap   (port_weight_tap[0]),
    .weight_data  (port_weight_data[0]),
    .out_valid    (lane_out_valid[0]),
    .out_data     (lane_out_data[31:0]),
    .out_credit   (port_out_credit[0]),
    .bist_en      (bist_en),
    .bist_done    (lane_bist_done[0]),
    .bist_fail    (lane_bist_fail[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4:3]),
    .scan_out     (lane_scan_out[1:0])
  );

  lane_port u_port1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dp_rst_n        (dp_rst_n),
    .test_mode       (test_mode),
    .line_valid_in   (start_fire[1]),
    .line_slot_in    (line_slot),
    .line_pairs_in   (line_pairs),
    .weight_valid_in (weight_valid),
    .weight_tap_in   (weight_tap),
    .weight_data_in  (weight_data),
    .out_credit_in   (out_credit[1]),
    .lane_rst_n      (port_rst_n[1]),
    .line_valid      (port_line_valid[1]),
    .line_slot       (port_line_slot[1]),
    .line_pairs      (port_line_pairs[1]),
    .weight_valid    (port_weight_valid[1]),
    .weight_tap      (port_weight_tap[1]),
    .weight_data     (port_weight_data[1]),
    .out_credit      (port_out_credit[1])
  );

  moco_lane u_lane1 (
    .clk          (clk),
    .rst_n        (port_rst_n[1]),
    .wr_valid     (wr_valid[1]),
    .wr_slot      (wr_slot),
    .wr_bin       (wr_bin),
    .wr_data      (wr_data),
    .line_valid   (port_line_valid[1]),
    .line_ready   (lane_line_ready[1]),
    .line_slot    (port_line_slot[1]),
    .line_pairs   (port_line_pairs[1]),
    .weight_valid (port_weight_valid[1]),
    .weight_tap   (port_weight_tap[1]),
    .weight_data  (port_weight_data[1]),
    .out_valid    (lane_out_valid[1]),
    .out_data     (lane_out_data[63:32]),
    .out_credit   (port_out_credit[1]),
    .bist_en      (bist_en),
    .bist_done    (lane_bist_done[1]),
    .bist_fail    (lane_bist_fail[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6:5]),
    .scan_out     (lane_scan_out[3:2])
  );

  lane_port u_port2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dp_rst_n        (dp_rst_n),
    .test_mode       (test_mode),
    .line_valid_in   (start_fire[2]),
    .line_slot_in    (line_slot),
    .line_pairs_in   (line_pairs),
    .weight_valid_in (weight_valid),
    .weight_tap_in   (weight_tap),
    .weight_data_in  (weight_data),
    .out_credit_in   (out_credit[2]),
    .lane_rst_n      (port_rst_n[2]),
    .line_valid      (port_line_valid[2]),
    .line_slot       (port_line_slot[2]),
    .line_pairs      (port_line_pairs[2]),
    .weight_valid    (port_weight_valid[2]),
    .weight_tap      (port_weight_tap[2]),
    .weight_data     (port_weight_data[2]),
    .out_credit      (port_out_credit[2])
  );

  moco_lane u_lane2 (
    .clk          (clk),
    .rst_n        (port_rst_n[2]),
    .wr_valid     (wr_valid[2]),
    .wr_slot      (wr_slot),
    .wr_bin       (wr_bin),
    .wr_data      (wr_data),
    .line_valid   (port_line_valid[2]),
    .line_ready   (lane_line_ready[2]),
    .line_slot    (port_line_slot[2]),
    .line_pairs   (port_line_pairs[2]),
    .weight_valid (port_weight_valid[2]),
    .weight_tap   (port_weight_tap[2]),
    .weight_data  (port_weight_data[2]),
    .out_valid    (lane_out_valid[2]),
    .out_data     (lane_out_data[95:64]),
    .out_credit   (port_out_credit[2]),
    .bist_en      (bist_en),
    .bist_done    (lane_bist_done[2]),
    .bist_fail    (lane_bist_fail[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:7]),
    .scan_out     (lane_scan_out[5:4])
  );

  lane_port u_port3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .dp_rst_n        (dp_rst_n),
    .test_mode       (test_mode),
    .line_valid_in   (start_fire[3]),
    .line_slot_in    (line_slot),
    .line_pairs_in   (line_pairs),
    .weight_valid_in (weight_valid),
    .weight_tap_in   (weight_tap),
    .weight_data_in  (weight_data),
    .out_credit_in   (out_credit[3]),
    .lane_rst_n      (port_rst_n[3]),
    .line_valid      (port_line_valid[3]),
    .line_slot       (port_line_slot[3]),
    .line_pairs      (port_line_pairs[3]),
    .weight_valid    (port_weight_valid[3]),
    .weight_tap      (port_weight_tap[3]),
    .weight_data     (port_weight_data[3]),
    .out_credit      (port_out_credit[3])
  );

  moco_lane u_lane3 (
    .clk          (clk),
    .rst_n        (port_rst_n[3]),
    .wr_valid     (wr_valid[3]),
    .wr_slot      (wr_slot),
    .wr_bin       (wr_bin),
    .wr_data      (wr_data),
    .line_valid   (port_line_valid[3]),
    .line_ready   (lane_line_ready[3]),
    .line_slot    (port_line_slot[3]),
    .line_pairs   (port_line_pairs[3]),
    .weight_valid (port_weight_valid[3]),
    .weight_tap   (port_weight_tap[3]),
    .weight_data  (port_weight_data[3]),
    .out_valid    (lane_out_valid[3]),
    .out_data     (lane_out_data[127:96]),
    .out_credit   (port_out_credit[3]),
    .bist_en      (bist_en),
    .bist_done    (lane_bist_done[3]),
    .bist_fail    (lane_bist_fail[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[10:9]),
    .scan_out     (lane_scan_out[7:6])
  );

  // BIST RESULT
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= regrid_bist_done && (&lane_bist_done);
      bist_fail <= regrid_bist_fail || (|lane_bist_fail);
    end
  end

  // SCAN
  assign scan_out = 11'd0;

endmodule
