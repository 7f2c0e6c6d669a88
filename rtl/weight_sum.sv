// Raw weight store and sum of one line.
module weight_sum
  import moco_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // RAW WEIGHTS
  input  logic                 raw_valid,
  input  logic [3:0]           raw_tap,
  input  logic [15:0]          raw_data,

  // LINE RESULT
  output logic [TAPS*16-1:0]   raw_weights,    // tap t in bits 16t+15:16t
  output logic                 sum_valid,      // one cycle, after the last tap
  output logic signed [19:0]   sum
);

  logic signed [19:0] partial;

  assign partial = (raw_tap == 4'd0) ? 20'sd0 : sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= raw_valid && (raw_tap == 4'(TAPS - 1));
      if (raw_valid)
        sum <= partial + 20'(signed'(raw_data));
    end
  end

  // RAW STORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_weights <= '0;
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (raw_valid && raw_tap == 4'(tap))
          raw_weights[16*tap +: 16] <= raw_data;
      end
    end
  end

endmodule
