// Track counters and end-of-track state.
module regrid_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_grid_count,
  input  logic        end_track,
  input  logic        line_done,
  output logic        end_seen,
  output logic [15:0] line_count,
  output logic        track_done,
  output logic        ending
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_seen <= 1'b0;
      line_count <= '0;
    end else begin
      if (end_track)
        end_seen <= 1'b1;
      if (line_done)
        line_count <= line_count + 16'd1;
    end
  end

  assign track_done = (line_count == cfg_grid_count);
  assign ending = end_seen && !track_done;

endmodule
