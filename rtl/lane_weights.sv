// Next and current tap weights, the current set rotated onto the multipliers at line start.
module lane_weights
  import moco_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,

  // NEXT SET
  input  logic                  weight_write,
  input  logic [3:0]            weight_tap,
  input  logic [15:0]           weight_data,

  // CURRENT SET
  input  logic                  line_start,
  input  logic [1:0]            start_phase,    // window start slot mod 4
  output logic [TAPS-1:0][15:0] weight          // by multiplier entry, first half then second half
);

  localparam int FULL_WORDS = TAPS / 4;

  logic [TAPS-1:0][15:0] next_weight;
  logic [TAPS-1:0][15:0] rotated;
  logic                  current_clk;

  // NEXT SET
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_next
    logic        next_clk;
    logic [15:0] value;

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (weight_write && (weight_tap == 4'(tap))),
      .test_enable (test_mode),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      value <= weight_data;
    end

    assign next_weight[tap] = value;
  end

  // ROTATION
  // Entry e of a full word serves bank e mod 4, whose tap in that word is (bank - start) mod 4. The
  // two entries of a part word are fed by slot order already.
  for (genvar entry = 0; entry < TAPS; entry++) begin : g_rotate
    if (entry < 4 * FULL_WORDS) begin : g_full
      logic [1:0] offset;

      assign offset = 2'(entry) - start_phase;
      assign rotated[entry] = next_weight[4 * (entry / 4) + int'(offset)];
    end else begin : g_part
      assign rotated[entry] = next_weight[entry];
    end
  end

  // CURRENT SET
  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    weight <= rotated;
  end

endmodule
