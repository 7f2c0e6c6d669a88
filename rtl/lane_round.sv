// Rounding of a bin sum from Q2.14 weights back to a 16-bit sample, with saturation.
module lane_round #(
  parameter int ACC_W = 35
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sum_valid,
  input  logic             sum_odd,
  input  logic [ACC_W-1:0] sum_i,
  input  logic [ACC_W-1:0] sum_q,
  output logic             round_valid,
  output logic             round_odd,
  output logic [31:0]      round_data      // Q in 31:16, I in 15:0
);

  localparam int SHIFTED_W = ACC_W - 14;
  localparam logic signed [SHIFTED_W-1:0] SAMPLE_MAX = 32767;
  localparam logic signed [SHIFTED_W-1:0] SAMPLE_MIN = -32768;

  function automatic logic [15:0] round_saturate(logic [ACC_W-1:0] sum);
    logic [SHIFTED_W-1:0] shifted;

    shifted = SHIFTED_W'($signed(sum + ACC_W'(1 << 13)) >>> 14);
    if ($signed(shifted) > SAMPLE_MAX)
      return 16'h7FFF;
    else if ($signed(shifted) < SAMPLE_MIN)
      return 16'h8000;
    else
      return shifted[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_odd <= 1'b0;
    end else begin
      round_valid <= sum_valid;
      round_odd <= sum_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid)
      round_data <= {round_saturate(sum_q), round_saturate(sum_i)};
  end

endmodule
