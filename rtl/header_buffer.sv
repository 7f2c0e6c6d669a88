// Ping header parser with two header entries.
module header_buffer
  import moco_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stop,            // END_TRACK has taken effect, or BIST

  // HEADER STREAM
  input  logic             s_tvalid,
  output logic             s_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      s_tdata,         // phase bits above 47 never reach a[n]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_tlast,

  // HEAD ENTRY
  output logic             head_valid,
  output logic             head_drop,       // header was malformed, its ping is dropped
  output logic [7:0]       head_skip,       // lost headers after it, one ping dropped for each
  output logic             head_partial,    // a partial header was dropped after it
  output logic [31:0]      head_position,
  output logic [3:0][63:0] head_delay,
  output logic [3:0][47:0] head_phase,
  output logic             next_valid,      // a second complete header waits behind the head
  output logic             arriving,        // a further header is offered or partly taken
  input  logic             pop,

  // LOST HEADERS AFTER A POPPED ENTRY
  output logic             skip_late,
  output logic             partial_late,

  // FRAMING ERRORS
  output logic             header_short,
  output logic             header_long
);

  localparam logic [3:0] LAST_BEAT = 4'(HEADER_BEATS - 1);

  // ENTRIES
  logic             valid_first;
  logic             valid_second;
  logic             drop_first;
  logic             drop_second;
  logic [31:0]      position_first;
  logic [31:0]      position_second;
  logic [3:0][63:0] delay_first;
  logic [3:0][63:0] delay_second;
  logic [3:0][47:0] phase_first;
  logic [3:0][47:0] phase_second;

  // PARSER STATE
  // A long header is marked dropped at its beat 8. The beats dropped after it take no entry:
  // every nine of them count as one lost header, and a shorter rest before the tlast as a
  // partial one, so the header stream is never held for them.
  logic [3:0] beat;
  logic       discarding;
  logic [3:0] discarded;                    // beats dropped after beat 8, modulo 9
  logic       discarding_next;
  logic [3:0] discarded_next;
  logic       accept;
  logic       push;
  logic       push_drop;
  logic       to_second;
  logic       lost_whole;
  logic       lost_partial;

  assign accept       = s_tvalid && s_tready;
  assign push         = accept && !discarding && (s_tlast || beat == LAST_BEAT);
  assign push_drop    = !s_tlast || (beat != LAST_BEAT);
  assign lost_whole   = accept && discarding && (discarded == LAST_BEAT);
  assign lost_partial = accept && discarding && s_tlast && (discarded != LAST_BEAT);

  // A pop moves the second entry, finished or not, into the first
  assign to_second = pop ? valid_second : valid_first;

  always_comb begin
    discarding_next = discarding;
    discarded_next  = discarded;
    if (accept && s_tlast) begin
      discarding_next = 1'b0;
    end else if (accept && !discarding && beat == LAST_BEAT) begin
      discarding_next = 1'b1;
      discarded_next  = 4'd0;
    end
    if (accept && discarding) begin
      discarded_next = (discarded == LAST_BEAT) ? 4'd0 : discarded + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat         <= 4'd0;
      discarding   <= 1'b0;
      discarded    <= 4'd0;
      header_short <= 1'b0;
      header_long  <= 1'b0;
    end else begin
      header_short <= accept && !discarding && s_tlast && (beat != LAST_BEAT);
      header_long  <= accept && !discarding && !s_tlast && (beat == LAST_BEAT);
      discarding   <= discarding_next;
      discarded    <= discarded_next;

      if (accept && (s_tlast || beat == LAST_BEAT)) begin
        beat <= 4'd0;
      end else if (accept && !discarding) begin
        beat <= beat + 4'd1;
      end
    end
  end

  // ENTRY FLAGS
  // Only a beat that may push an entry waits for a free one.
  logic valid_first_next;
  logic valid_second_next;

  always_comb begin
    valid_first_next  = pop ? valid_second : valid_first;
    valid_second_next = pop ? 1'b0 : valid_second;
    if (push && !to_second) begin
      valid_first_next = 1'b1;
    end
    if (push && to_second) begin
      valid_second_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_first  <= 1'b0;
      valid_second <= 1'b0;
      drop_first   <= 1'b0;
      drop_second  <= 1'b0;
      s_tready     <= 1'b0;
    end else begin
      valid_first  <= valid_first_next;
      valid_second <= valid_second_next;

      if (push && !to_second) begin
        drop_first <= push_drop;
      end else if (pop) begin
        drop_first <= drop_second;
      end

      if (push && to_second) begin
        drop_second <= push_drop;
      end

      s_tready <= !stop && (!(valid_first_next && valid_second_next) || discarding_next);
    end
  end

  // LOST HEADER COUNTS
  // No entry is pushed while beats are dropped, so the long header's entry is the newest one
  // as long as any waits. Counts found after it has been popped go straight to the framer.
  logic       kept;
  logic       kept_second;
  logic [7:0] skip_first;
  logic [7:0] skip_second;
  logic [7:0] skip_moved;
  logic       partial_first;
  logic       partial_second;
  logic       partial_moved;

  assign kept          = valid_first_next;
  assign kept_second   = valid_second_next;
  assign skip_moved    = pop ? skip_second : skip_first;
  assign partial_moved = pop ? partial_second : partial_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_first     <= 8'd0;
      skip_second    <= 8'd0;
      partial_first  <= 1'b0;
      partial_second <= 1'b0;
      skip_late      <= 1'b0;
      partial_late   <= 1'b0;
    end else begin
      skip_late    <= lost_whole && !kept;
      partial_late <= lost_partial && !kept;

      if (push && !to_second) begin
        skip_first    <= 8'd0;
        partial_first <= 1'b0;
      end else if (kept && !kept_second && (lost_whole || lost_partial)) begin
        skip_first    <= (lost_whole && skip_moved != 8'hFF) ? skip_moved + 8'd1 : skip_moved;
        partial_first <= partial_moved || lost_partial;
      end else if (pop) begin
        skip_first    <= skip_second;
        partial_first <= partial_second;
      end

      if (push && to_second) begin
        skip_second    <= 8'd0;
        partial_second <= 1'b0;
      end else if (kept_second && (lost_whole || lost_partial)) begin
        skip_second    <= (lost_whole && skip_second != 8'hFF) ? skip_second + 8'd1 : skip_second;
        partial_second <= partial_second || lost_partial;
      end
    end
  end

  // ENTRY DATA
  logic write_first;
  logic write_second;

  assign write_first  = accept && !discarding && !to_second;
  assign write_second = accept && !discarding && to_second;

  always_ff @(posedge clk) begin
    if (write_first && beat == 4'd0) begin
      position_first <= s_tdata[31:0];
    end else if (pop) begin
      position_first <= position_second;
    end

    if (write_second && beat == 4'd0) begin
      position_second <= s_tdata[31:0];
    end

    for (int term = 0; term < 4; term++) begin
      if (write_first && beat == 4'(term + 1)) begin
        delay_first[term] <= s_tdata;
      end else if (pop) begin
        delay_first[term] <= delay_second[term];
      end

      if (write_first && beat == 4'(term + 5)) begin
        phase_first[term] <= s_tdata[47:0];
      end else if (pop) begin
        phase_first[term] <= phase_second[term];
      end

      if (write_second && beat == 4'(term + 1)) begin
        delay_second[term] <= s_tdata;
      end

      if (write_second && beat == 4'(term + 5)) begin
        phase_second[term] <= s_tdata[47:0];
      end
    end
  end

  assign head_valid    = valid_first;
  assign head_drop     = drop_first;
  assign head_skip     = skip_first;
  assign head_partial  = partial_first;
  assign next_valid    = valid_second;
  assign arriving      = !discarding && (s_tvalid || beat != 4'd0);
  assign head_position = position_first;
  assign head_delay    = delay_first;
  assign head_phase    = phase_first;

endmodule
