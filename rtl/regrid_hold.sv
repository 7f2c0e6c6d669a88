// Ring hold: the next ping may begin only when no unfinished line can read its slot.
module regrid_hold
  import moco_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // RING STATE
  input  logic        ping_begin,
  input  logic [15:0] begun_count,
  input  logic [15:0] written_count,
  input  logic        end_seen,

  // LINES IN ORDER, OLDEST FIRST
  input  logic        line_issued,
  input  logic [15:0] issue_first,
  input  logic        line_done,          // last bin of the oldest line has left
  input  logic        scale_busy,
  input  logic [15:0] scale_first,
  input  logic        fetch_busy,
  input  logic [15:0] fetch_first,
  input  logic        window_busy,
  input  logic [15:0] window_first,

  output logic        outstanding_full,
  output logic        ping_ready
);

  localparam int DEPTH = 4;

  // ISSUED LINES
  logic [15:0] outstanding [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  assign outstanding_full = (count == 3'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      for (int entry = 0; entry < DEPTH; entry++)
        outstanding[entry] <= '0;
    end else begin
      if (line_issued) begin
        outstanding[write_pointer] <= issue_first;
        write_pointer <= write_pointer + 2'd1;
      end
      if (line_done)
        read_pointer <= read_pointer + 2'd1;
      case ({line_issued, line_done})
        2'b10: count <= count + 3'd1;
        2'b01: count <= count - 3'd1;
        default: count <= count;
      endcase
    end
  end

  // OLDEST WINDOW
  // Lines move forward in ping order, so the oldest unfinished line bounds every other one.
  logic        bound_valid;
  logic [15:0] bound_first;

  always_comb begin
    bound_valid = 1'b1;
    if (count != 3'd0)
      bound_first = outstanding[read_pointer];
    else if (scale_busy)
      bound_first = scale_first;
    else if (fetch_busy)
      bound_first = fetch_first;
    else if (window_busy)
      bound_first = window_first;
    else begin
      bound_valid = 1'b0;
      bound_first = '0;
    end
  end

  // The next ping goes to the slot of ping begun_count - 16.
  logic signed [15:0] overwrite_margin;
  logic        slot_in_use;

  assign overwrite_margin = begun_count - 16'(SLOTS) - bound_first;
  assign slot_in_use = bound_valid && (overwrite_margin >= 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ping_ready <= 1'b0;
    else
      ping_ready <= !end_seen && !slot_in_use && !ping_begin;
  end

`ifndef SYNTHESIS
  // From a random start the reset flops settle only at the first clock edge, so the
  // checks below start once a reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end
  // No issued line may read a slot while a ping is written into it.
  logic [15:0] in_progress;
  logic [15:0] line_first [DEPTH];

  assign in_progress = begun_count - 16'd1;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++)
      line_first[entry] = outstanding[2'(read_pointer + 2'(entry))];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!reset_seen || !(line_done && count == 3'd0))
      else $error("line finished with none outstanding");
      assert (!reset_seen || !(line_issued && outstanding_full))
      else $error("outstanding line queue overflow");
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (rst_n && 3'(entry) < count) begin
        if (ping_begin)
          assert (!reset_seen || 4'(begun_count - line_first[entry]) >= 4'(TAPS))
          else $error("ping %0d begins in a slot read by a line", begun_count);
        if (begun_count != written_count)
          assert (!reset_seen || 4'(in_progress - line_first[entry]) >= 4'(TAPS))
          else $error("line reads slot of ping %0d while it is written", in_progress);
      end
    end
  end
`endif

endmodule
