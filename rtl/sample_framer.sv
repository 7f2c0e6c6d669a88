// Sample stream framing by count, with the input register and header pairing.
module sample_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] ping_len,

  // SAMPLE STREAM
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [31:0] s_tdata,
  input  logic        s_tlast,

  // PAIRING AND FLOW
  input  logic        ping_ready,       // regrid can take another ping
  input  logic        end_request,
  input  logic        hold,             // BIST: take nothing
  input  logic        head_valid,
  input  logic        head_drop,
  input  logic [7:0]  head_skip,
  input  logic        head_partial,
  input  logic        next_valid,       // a second complete header waits
  input  logic        arriving,         // a further header is on its way
  input  logic        skip_late,        // a lost header counted after its entry left
  input  logic        partial_late,
  input  logic        head_pop_other,   // the window side pops the head this cycle
  input  logic        room,             // the window can take one more entry next cycle
  output logic        drop_pop,         // a dropped ping takes its header
  output logic        discard_pop,      // a lost ping takes its header

  // WINDOW ENTRY
  output logic        entry_next,       // an entry is loaded on this edge
  output logic        entry_valid,
  output logic [31:0] entry_data,
  output logic        entry_sample,     // the entry is a received sample, not fill

  // TRACK END AND ERRORS
  output logic        end_taken,
  output logic        end_track,
  output logic        sample_early,
  output logic        sample_late,
  output logic        ping_lost
);

  typedef enum logic [1:0] {
    BOUNDARY,
    RECEIVE,
    FILL,
    LATE
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;
  logic [11:0]  count;
  logic [11:0]  count_next;
  logic [11:0]  late_count;
  logic [11:0]  late_count_next;
  logic         late_whole;             // a whole ping has been lost in this run of dropped samples
  logic         late_whole_next;
  logic [15:0]  lost_pending;
  logic [15:0]  lost_pending_next;
  logic [7:0]   skip;
  logic [7:0]   skip_next;
  logic         skip_partial;
  logic         skip_partial_next;
  logic         skip_armed;             // the next first sample is dropped without a header
  logic         waited;                 // first sample offered while fewer than two headers waited
  logic         dropped;
  logic         dropped_next;
  logic         fill_go;
  logic         accept;
  logic         start;
  logic         fill_entry;
  logic         early_now;
  logic         late_now;
  logic         lost_now;
  logic         rest_now;
  logic [11:0]  last_index;

  assign last_index = ping_len - 12'd1;
  assign accept     = s_tvalid && s_tready;
  assign start      = accept && (state == BOUNDARY);
  assign fill_entry = (state == FILL) && fill_go;

  // FRAMING
  always_comb begin
    state_next      = state;
    count_next      = count;
    late_count_next = late_count;
    late_whole_next = late_whole;
    dropped_next    = dropped;
    entry_next      = 1'b0;
    drop_pop        = 1'b0;
    early_now       = 1'b0;
    late_now        = 1'b0;
    lost_now        = 1'b0;
    rest_now        = 1'b0;

    case (state)
      BOUNDARY: begin
        if (accept) begin
          dropped_next = skip_armed || head_drop;
          drop_pop     = !skip_armed && head_drop;
          entry_next   = !skip_armed && !head_drop;
          count_next   = 12'd1;
          if (s_tlast) begin
            early_now  = 1'b1;
            state_next = dropped_next ? BOUNDARY : FILL;
          end else begin
            state_next = RECEIVE;
          end
        end
      end

      RECEIVE: begin
        if (accept) begin
          entry_next = !dropped;
          count_next = count + 12'd1;
          if (count == last_index) begin
            if (s_tlast) begin
              state_next = BOUNDARY;
            end else begin
              late_now        = 1'b1;
              late_count_next = 12'd0;
              late_whole_next = 1'b0;
              state_next      = LATE;
            end
          end else if (s_tlast) begin
            early_now  = 1'b1;
            state_next = dropped ? BOUNDARY : FILL;
          end
        end
      end

      FILL: begin
        if (fill_go) begin
          entry_next = 1'b1;
          count_next = count + 12'd1;
          if (count == last_index) begin
            state_next = BOUNDARY;
          end
        end
      end

      LATE: begin
        if (accept) begin
          if (late_count == last_index) begin
            lost_now        = 1'b1;
            late_count_next = 12'd0;
            late_whole_next = 1'b1;
          end else begin
            late_count_next = late_count + 12'd1;
          end
          if (s_tlast) begin
            rest_now   = !lost_now && !late_whole && !(head_valid && next_valid && arriving);
            state_next = BOUNDARY;
          end
        end
      end

      default: begin
        state_next = BOUNDARY;
      end
    endcase
  end

  // LOST PING HEADERS
  // A lost ping discards the head only while a newer complete header waits behind it. What is
  // left over when the next ping starts had no header here and is forgotten. No discard is
  // made while the sample port is ready at a boundary, since the head is promised to that ping.
  // A run of fewer than N dropped samples counts as a lost ping too, because it may be a short
  // ping whose header already waits. It does not count when two headers wait and a third is
  // offered as it ends, since a source that runs that far ahead more likely sent an over-long ping.
  assign discard_pop = (lost_pending != 16'd0) && head_valid && next_valid && !head_pop_other
                       && !((state == BOUNDARY) && s_tready);

  always_comb begin
    lost_pending_next = lost_pending;
    if ((lost_now || rest_now) && lost_pending != 16'hFFFF) begin
      lost_pending_next = lost_pending_next + 16'd1;
    end
    if (discard_pop) begin
      lost_pending_next = lost_pending_next - 16'd1;
    end
    if (start) begin
      lost_pending_next = 16'd0;
    end
  end

  // LOST HEADERS
  // A ping paired with a head entry takes over that entry's lost headers. Each of them drops
  // one later ping, without a header, if two headers wait or if none waits when its first
  // sample is offered. A ping that finds exactly one header pairs with it and clears them.
  always_comb begin
    skip_next         = skip;
    skip_partial_next = skip_partial;
    if (start && !skip_armed) begin
      skip_next         = head_skip;
      skip_partial_next = head_partial;
    end else if (start && skip != 8'd0) begin
      skip_next = skip - 8'd1;
    end else if (start) begin
      skip_partial_next = 1'b0;
    end
    if (discard_pop) begin
      skip_next         = (skip_next > 8'hFF - head_skip) ? 8'hFF : skip_next + head_skip;
      skip_partial_next = skip_partial_next || head_partial;
    end
    if (skip_late && skip_next != 8'hFF) begin
      skip_next = skip_next + 8'd1;
    end
    if (partial_late) begin
      skip_partial_next = 1'b1;
    end
  end

  // FLOW CONTROL
  // A new ping waits for its header, a free ring slot and room in the window.
  // The head is judged one cycle late whenever it moves, to avoid pairing with a stale entry.
  // With lost pings or headers pending, a ping is judged only once its first sample is offered,
  // so that a header taken in that cycle still counts, and with one header waiting only once no
  // further header is on its way into an entry that a discard may just have freed.
  logic start_ok;
  logic pending;
  logic settling;
  logic skip_start;
  logic discard_due;
  logic end_now;
  logic head_moves;

  assign head_moves  = drop_pop || discard_pop || head_pop_other;
  assign end_now     = (state == BOUNDARY) && !accept && end_request && !end_taken;
  assign pending     = (lost_pending_next != 16'd0) || (skip_next != 8'd0) || skip_partial_next;
  assign settling    = ((lost_pending_next != 16'd0) || (skip_next != 8'd0))
                       && head_valid && !next_valid && arriving;
  assign discard_due = (lost_pending_next != 16'd0) && head_valid && next_valid;
  assign skip_start  = (skip_next != 8'd0)
                       ? (head_valid ? (next_valid && (arriving || waited)) : 1'b1)
                       : (skip_partial_next && !head_valid);
  assign start_ok    = !head_moves && !discard_due && !settling && ping_ready && !end_request
                       && (!pending || (s_tvalid && state == BOUNDARY))
                       && (skip_start || (head_valid && (head_drop || room)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= BOUNDARY;
      count        <= 12'd0;
      late_count   <= 12'd0;
      late_whole   <= 1'b0;
      lost_pending <= 16'd0;
      skip         <= 8'd0;
      skip_partial <= 1'b0;
      skip_armed   <= 1'b0;
      waited       <= 1'b0;
      dropped      <= 1'b0;
      s_tready     <= 1'b0;
      fill_go      <= 1'b0;
      end_taken    <= 1'b0;
      end_track    <= 1'b0;
      sample_early <= 1'b0;
      sample_late  <= 1'b0;
      ping_lost    <= 1'b0;
    end else begin
      state        <= state_next;
      count        <= count_next;
      late_count   <= late_count_next;
      late_whole   <= late_whole_next;
      lost_pending <= lost_pending_next;
      skip         <= skip_next;
      skip_partial <= skip_partial_next;
      skip_armed   <= skip_start;
      waited       <= (state == BOUNDARY) && !accept && (waited || (s_tvalid && !next_valid));
      dropped      <= dropped_next;
      end_track    <= end_now;
      sample_early <= early_now;
      sample_late  <= late_now;
      ping_lost    <= lost_now;

      if (end_now) begin
        end_taken <= 1'b1;
      end

      case (state_next)
        BOUNDARY: s_tready <= start_ok && !end_taken && !end_now && !hold;
        RECEIVE:  s_tready <= dropped_next || room;
        LATE:     s_tready <= 1'b1;
        default:  s_tready <= 1'b0;
      endcase

      fill_go <= (state_next == FILL) && room;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= 1'b0;
      entry_sample <= 1'b0;
    end else begin
      entry_valid  <= entry_next;
      entry_sample <= entry_next && !fill_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_next) begin
      entry_data <= fill_entry ? 32'd0 : s_tdata;
    end
  end

endmodule
