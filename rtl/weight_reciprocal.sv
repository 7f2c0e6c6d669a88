// Restoring division of 2^32 by the weight sum, one quotient bit a cycle.
module weight_reciprocal (
  input  logic               clk,
  input  logic               rst_n,

  // DIVISOR
  input  logic               start,
  input  logic signed [19:0] sum,

  // RESULT
  output logic               result_valid,   // held until taken
  input  logic               result_take,
  output logic [32:0]        reciprocal,
  output logic               zero_line        // the sum was zero or negative
);

  localparam int QUOTIENT_BITS = 33;

  logic        running;
  logic [5:0]  remaining;
  logic [18:0] divisor;
  logic [19:0] remainder;
  logic [20:0] shifted;
  logic [20:0] trial;

  // The dividend is a single one at bit 32, so only the first step shifts in a one.
  assign shifted = {remainder, (remaining == 6'(QUOTIENT_BITS))};
  assign trial = shifted - {2'b00, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      remaining <= '0;
      divisor <= '0;
      remainder <= '0;
      reciprocal <= '0;
      zero_line <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (start) begin
        divisor <= sum[18:0];
        remainder <= '0;
        reciprocal <= '0;
        remaining <= 6'(QUOTIENT_BITS);
        zero_line <= (sum <= 20'sd0);
        running <= (sum > 20'sd0);
        result_valid <= (sum <= 20'sd0);
      end else if (running) begin
        if (!trial[20]) begin
          remainder <= trial[19:0];
          reciprocal <= {reciprocal[31:0], 1'b1};
        end else begin
          remainder <= shifted[19:0];
          reciprocal <= {reciprocal[31:0], 1'b0};
        end
        remaining <= remaining - 6'd1;
        if (remaining == 6'd1) begin
          running <= 1'b0;
          result_valid <= 1'b1;
        end
      end else if (result_take) begin
        result_valid <= 1'b0;
      end
    end
  end

endmodule
