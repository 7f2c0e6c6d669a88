// Window of the most recent input samples with the four-tap select.
module sample_window #(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            shift,
  input  logic [31:0]     entry,
  input  logic [4:0]      distance,     // position of x[w-1], 0 is the newest entry
  input  logic [3:0]      mask,
  output logic [3:0][31:0] taps         // x[w-1] to x[w+2]
);

  logic [DEPTH-1:0][31:0] window;

  always_ff @(posedge clk) begin
    if (shift) begin
      window <= {window[DEPTH-2:0], entry};
    end
  end

  // TAP SELECT
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      taps[tap] = 32'd0;
      for (int position = 0; position < DEPTH; position++) begin
        if (mask[tap] && (6'(distance) == 6'(position + tap))) begin
          taps[tap] = window[position];
        end
      end
    end
  end

endmodule
