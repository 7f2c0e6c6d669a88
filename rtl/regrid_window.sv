// Grid point search and line scheduling for the regrid controller.
module regrid_window
  import moco_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic [31:0] cfg_grid_start,
  input  logic [31:0] cfg_grid_step,
  input  logic [15:0] cfg_grid_count,

  // RING STATE
  input  logic [15:0] begun_count,
  input  logic [15:0] written_count,
  input  logic        end_seen,
  input  logic        search_hold,     // the weight fetch owns the slot read port
  output logic [3:0]  read_slot,
  input  logic [31:0] read_position,

  // SCHEDULED LINE
  output logic        line_request,
  input  logic        line_accept,
  output logic [31:0] line_grid,
  output logic [15:0] line_first,      // ping of tap 0

  // RING HOLD BOUND
  output logic        bound_valid,
  output logic [15:0] bound_first
);

  typedef enum logic [1:0] {
    LOAD,
    SEARCH,
    FOUND,
    FINISHED
  } state_t;

  state_t      state;
  logic [31:0] grid;
  logic [15:0] line_index;
  logic [15:0] candidate;        // first ping not yet known to lie at or before the grid point

  // CANDIDATE TESTS
  logic [15:0] unread_pings;
  logic        candidate_written;
  logic [31:0] distance;
  logic        candidate_beyond;
  logic        track_complete;
  logic signed [15:0] pings_past_window;

  assign unread_pings = written_count - candidate;
  assign candidate_written = !unread_pings[15] && (unread_pings != 16'd0);
  assign distance = read_position - grid;
  assign candidate_beyond = !distance[31] && (distance != 32'd0);
  assign track_complete = end_seen && (begun_count == written_count);

  // The line needs ping candidate - 1 + TAPS/2, so it waits until written_count passes it.
  assign pings_past_window = written_count - candidate - 16'(TAPS_HALF);

  assign read_slot = candidate[3:0];

  // SEARCH AND SCHEDULE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LOAD;
      grid <= '0;
      line_index <= '0;
      candidate <= '0;
    end else begin
      case (state)
        LOAD: begin
          grid <= cfg_grid_start;
          line_index <= '0;
          candidate <= '0;
          if (cfg_grid_count == 16'd0)
            state <= FINISHED;
          else
            state <= SEARCH;
        end

        SEARCH: begin
          if (!search_hold && candidate_written) begin
            if (candidate_beyond)
              state <= FOUND;
            else
              candidate <= candidate + 16'd1;
          end else if (!candidate_written && track_complete) begin
            state <= FOUND;
          end
        end

        FOUND: begin
          if (line_request && line_accept) begin
            grid <= grid + cfg_grid_step;
            line_index <= line_index + 16'd1;
            if (line_index + 16'd1 == cfg_grid_count)
              state <= FINISHED;
            else
              state <= SEARCH;
          end
        end

        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // OUTPUTS
  assign line_request = (state == FOUND) && (pings_past_window >= 0 || track_complete);
  assign line_grid = grid;
  assign line_first = candidate - 16'(TAPS_HALF);

  assign bound_valid = (state != FINISHED);
  assign bound_first = candidate - 16'(TAPS_HALF);

endmodule
