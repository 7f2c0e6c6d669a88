// Line start toward the lanes once the weights are sent and every lane is ready.
module regrid_issue
  import moco_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic [8:0]  ping_octets,      // N / 8

  // HELD LINE
  input  logic        line_held,
  input  logic        weights_sent,
  input  logic [3:0]  first_slot,
  input  logic        outstanding_full,
  output logic        line_issued,

  // WEIGHT BUS, OBSERVED
  input  logic        weight_valid,
  input  logic [3:0]  weight_tap,

  // LANES
  output logic        line_valid,
  output logic [3:0]  line_slot,
  output logic [7:0]  line_pairs,
  input  logic [3:0]  line_ready
);

  // line_ready comes back through registers on both sides and the last lane starts three
  // cycles late, so it still shows the old line for a while.
  localparam int READY_BLIND = 12;

  logic [3:0] blind_count;

  assign line_issued = line_held && weights_sent && (line_ready == 4'hF) && (blind_count == 4'd0) && !outstanding_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blind_count <= '0;
      line_valid <= 1'b0;
      line_slot <= '0;
      line_pairs <= '0;
    end else begin
      line_valid <= line_issued;
      if (line_issued) begin
        blind_count <= 4'(READY_BLIND);
        line_slot <= first_slot;
        line_pairs <= 8'(ping_octets - 9'd1);
      end else if (blind_count != 4'd0) begin
        blind_count <= blind_count - 4'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // From a random start the reset flops settle only at the first clock edge, so the
  // checks below start once a reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end
  // Every tap of the next set must be written between two line starts.
  logic [TAPS-1:0] taps_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_written <= '0;
    end else begin
      if (line_valid)
        assert (!reset_seen || taps_written == {TAPS{1'b1}})
        else $error("line started with taps %b written", taps_written);
      if (line_valid)
        taps_written <= '0;
      else if (weight_valid)
        for (int tap = 0; tap < TAPS; tap++)
          if (weight_tap == 4'(tap))
            taps_written[tap] <= 1'b1;
    end
  end
`endif

endmodule
