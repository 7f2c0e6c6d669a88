// First stage of a signed 16 by 16 multiply: two registered partial products for the adder tree.
module lane_multiplier (
  input  logic               clk,            // gated, loads on multiplier cycles only
  input  logic signed [15:0] sample,
  input  logic signed [15:0] weight,
  output logic signed [24:0] low_product,    // sample times the unsigned lower weight byte
  output logic signed [23:0] high_product    // sample times the signed upper weight byte, weight 256
);

  logic signed [8:0] weight_low;
  logic signed [7:0] weight_high;

  assign weight_low = $signed({1'b0, weight[7:0]});
  assign weight_high = weight[15:8];

  always_ff @(posedge clk) begin
    low_product <= 25'(sample) * 25'(weight_low);
    high_product <= 24'(sample) * 24'(weight_high);
  end

endmodule
