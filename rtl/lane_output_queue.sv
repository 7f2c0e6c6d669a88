// Output queue toward the merge, sending a bin only while a credit is held.
module lane_output_queue
  import moco_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        credit_return,
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH);

  logic [31:0]          entry [QUEUE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [2:0]           credits;
  logic                 bin_sent;       // a bin leaves on this edge
  logic                 queued;
  logic                 push;
  logic                 pop;

  // SEND
  // A bin goes straight from the rounding stage to the output register when nothing waits ahead of it.
  assign queued = (count != '0);
  assign bin_sent = (credits != 3'd0) && (queued || in_valid);
  assign push = in_valid && !(bin_sent && !queued);
  assign pop = bin_sent && queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 3'(LANE_CREDITS);
      out_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
      credits <= credits + {2'd0, credit_return} - {2'd0, bin_sent};
      out_valid <= bin_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= in_data;
    if (bin_sent)
      out_data <= queued ? entry[read_pointer] : in_data;
  end

`ifndef SYNTHESIS
  // From a random start the reset flops settle only at the first clock edge, so the
  // checks below start once a reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // CHECKS
  a_bypass: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (in_valid && !queued && (credits != 3'd0)) |=> (out_valid && (out_data === $past(in_data))));
  a_queue_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && (count == (POINTER_W + 1)'(QUEUE_DEPTH))));
  a_credit_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credits <= 3'(LANE_CREDITS));
`endif

endmodule
