`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 11;
`else
  localparam int CHAINS = 2;
`endif
  localparam int CHECKED_BITS = 256;
  localparam real PERIOD_NS = 40.0;

  // CLOCK AND TEST PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // DESIGN
`ifdef SCAN_TOP
  moco dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_sample_tvalid (1'b0),
    .s_axis_sample_tdata  (32'd0),
    .s_axis_sample_tlast  (1'b0),
    .s_axis_header_tvalid (1'b0),
    .s_axis_header_tdata  (64'd0),
    .s_axis_header_tlast  (1'b0),
    .m_axis_out_tready    (1'b0),
    .hclk                 (clk),
    .hresetn              (rst_n),
    .hsel                 (1'b0),
    .haddr                (12'd0),
    .htrans               (2'b00),
    .hwrite               (1'b0),
    .hsize                (3'b010),
    .hwdata               (32'd0),
    .hready               (1'b1),
    .test_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .bist_en              (1'b0)
  );
`else
  moco_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_valid     (1'b0),
    .wr_slot      (4'd0),
    .wr_bin       (9'd0),
    .wr_data      (32'd0),
    .line_valid   (1'b0),
    .line_slot    (4'd0),
    .line_pairs   (8'd0),
    .weight_valid (1'b0),
    .weight_tap   (4'd0),
    .weight_data  (16'd0),
    .out_credit   (1'b0),
    .bist_en      (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "no length given for chain %0d", c);
      end
      if (length[c] > longest) longest = length[c];
    end
  end

  // PATTERN
  // Each chain gets its own maximal-length sequence, so a wrong length or a crossed chain shows.
  logic pattern [CHAINS][];

  // SHIFT
  // Bits enter before each rising edge, and the bit that entered length - 1 edges earlier is
  // read after it.
  int mismatches = 0;
  int checked = 0;

  initial begin
    #1.0;
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(c * 16'h1357);
      pattern[c] = new[longest + CHECKED_BITS];
      for (int i = 0; i < longest + CHECKED_BITS; i++) begin
        pattern[c][i] = state[0];
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
    end

    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int t = 0; t < longest + CHECKED_BITS; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][t];
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        index = t - (length[c] - 1);
        if (index < 0 || index >= CHECKED_BITS) continue;
        checked++;
        if (scan_out[c] !== pattern[c][index]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $error("chain %0d: bit %0d out as %b, shifted in as %b", c, index, scan_out[c], pattern[c][index]);
          end
        end
      end
      @(negedge clk);
    end

    if (mismatches == 0 && checked == CHAINS * CHECKED_BITS) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each after their length", CHAINS, CHECKED_BITS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", mismatches, checked);
    end
    $finish;
  end

endmodule
