// Ring slot table holding the position and written state of each ping.
module regrid_slots
  import moco_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PING EVENTS
  input  logic        ping_begin,
  input  logic [31:0] ping_position,
  input  logic        ping_written,

  // READ PORT
  input  logic [3:0]  read_slot,
  output logic [31:0] read_position,
  output logic        read_written,

  // COUNTS
  output logic [15:0] begun_count,
  output logic [15:0] written_count
);

  logic [31:0]      position [SLOTS];
  logic [SLOTS-1:0] slot_written;

  // PING NUMBERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begun_count <= '0;
      written_count <= '0;
    end else begin
      if (ping_begin)
        begun_count <= begun_count + 16'd1;
      if (ping_written)
        written_count <= written_count + 16'd1;
    end
  end

  // WRITTEN FLAGS
  // A slot loses its flag when the next ping into it begins, and gains it once that ping is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_written <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (ping_written && written_count[3:0] == slot[3:0])
          slot_written[slot] <= 1'b1;
        else if (ping_begin && begun_count[3:0] == slot[3:0])
          slot_written[slot] <= 1'b0;
      end
    end
  end

  // POSITIONS
  always_ff @(posedge clk) begin
    if (ping_begin)
      position[begun_count[3:0]] <= ping_position;
  end

  assign read_position = position[read_slot];
  assign read_written = slot_written[read_slot];

endmodule
