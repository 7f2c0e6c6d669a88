`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #5.0 clk = ~clk;

  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  // DESIGN
  logic        rst_n;
  logic        hresetn;
  logic        s_axis_sample_tready;
  logic        s_axis_header_tready;
  logic        m_axis_out_tvalid;
  logic [31:0] m_axis_out_tdata;
  logic        m_axis_out_tlast;
  logic        m_axis_out_tuser;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [10:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  moco dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_sample_tvalid (1'b0),
    .s_axis_sample_tready (s_axis_sample_tready),
    .s_axis_sample_tdata  (32'd0),
    .s_axis_sample_tlast  (1'b0),
    .s_axis_header_tvalid (1'b0),
    .s_axis_header_tready (s_axis_header_tready),
    .s_axis_header_tdata  (64'd0),
    .s_axis_header_tlast  (1'b0),
    .m_axis_out_tvalid    (m_axis_out_tvalid),
    .m_axis_out_tready    (1'b1),
    .m_axis_out_tdata     (m_axis_out_tdata),
    .m_axis_out_tlast     (m_axis_out_tlast),
    .m_axis_out_tuser     (m_axis_out_tuser),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (1'b0),
    .haddr                (12'd0),
    .htrans               (2'b00),
    .hwrite               (1'b0),
    .hsize                (3'b010),
    .hwdata               (32'd0),
    .hready               (1'b1),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (11'd0),
    .scan_out             (scan_out),
    .bist_en              (1'b0),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  // CONTROL OUTPUTS
  // The data outputs (m_axis_out_tdata, hrdata, scan_out) may stay unknown until written.
  logic [8:0] controls;

  assign controls = {s_axis_sample_tready, s_axis_header_tready, m_axis_out_tvalid, m_axis_out_tlast,
                     m_axis_out_tuser, hreadyout, hresp, bist_done, bist_fail};

  localparam string NAMES [9] = '{"s_axis_sample_tready", "s_axis_header_tready", "m_axis_out_tvalid",
                                   "m_axis_out_tlast", "m_axis_out_tuser", "hreadyout", "hresp",
                                   "bist_done", "bist_fail"};

  int unknown_count = 0;

  task automatic check_controls(string edge_name, int cycle);
    for (int i = 0; i < 9; i++) begin
      if ($isunknown(controls[8 - i])) begin
        unknown_count++;
        $error("%s unknown at %s cycle %0d after reset", NAMES[i], edge_name, cycle);
      end
    end
  endtask

  // RESET FROM X
  initial begin
    rst_n = 1'bx;
    hresetn = 1'bx;
    #2.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #1.0;
    rst_n = 1'b1;
    hresetn = 1'b1;

    // CHECK EVERY EDGE
    fork
      for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
        @(negedge clk);
        check_controls("clk", cycle);
      end
      for (int cycle = 0; cycle < CHECK_CYCLES / 2; cycle++) begin
        @(negedge hclk);
        check_controls("hclk", cycle);
      end
    join

    if (unknown_count == 0) begin
      $display("FOUR-STATE PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown control outputs", unknown_count);
    end
    $finish;
  end

endmodule
