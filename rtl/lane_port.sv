// Input registers of one lane, placed beside the lane's pins.
module lane_port (
  input  logic        clk,
  input  logic        rst_n,              // core reset, for scan
  input  logic        dp_rst_n,           // datapath reset
  input  logic        test_mode,

  // FROM THE TOP
  input  logic        line_valid_in,
  input  logic [3:0]  line_slot_in,
  input  logic [7:0]  line_pairs_in,
  input  logic        weight_valid_in,
  input  logic [3:0]  weight_tap_in,
  input  logic [15:0] weight_data_in,
  input  logic        out_credit_in,

  // TO THE LANE
  output logic        lane_rst_n,
  output logic        line_valid,
  output logic [3:0]  line_slot,
  output logic [7:0]  line_pairs,
  output logic        weight_valid,
  output logic [3:0]  weight_tap,
  output logic [15:0] weight_data,
  output logic        out_credit
);

  // LANE RESET
  // The datapath reset asserts here at once and releases one edge later, so the long wire
  // from the north band gets a whole cycle and the lane's own reset leaves from its strip.
  // Scan takes the core reset, as for the top's datapath.
  logic release_q;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  assign lane_rst_n = test_mode ? rst_n : release_q;

  // CONTROL
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      line_valid   <= 1'b0;
      weight_valid <= 1'b0;
      out_credit   <= 1'b0;
    end else begin
      line_valid   <= line_valid_in;
      weight_valid <= weight_valid_in;
      out_credit   <= out_credit_in;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    line_slot   <= line_slot_in;
    line_pairs  <= line_pairs_in;
    weight_tap  <= weight_tap_in;
    weight_data <= weight_data_in;
  end

endmodule
