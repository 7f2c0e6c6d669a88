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
  logic [15:0]  lost_pending;
  logic [15:0]  lost_pending_next;
  logic         dropped;
  logic         dropped_next;
  logic         fill_go;
  logic         accept;
  logic         fill_entry;
  logic         early_now;
  logic         late_now;
  logic         lost_now;
  logic [11:0]  last_index;

  assign last_index = ping_len - 12'd1;
  assign accept     = s_tvalid && s_tready;
  assign fill_entry = (state == FILL) && fill_go;

  // FRAMING
  always_comb begin
    state_next      = state;
    count_next      = count;
    late_count_next = late_count;
    dropped_next    = dropped;
    entry_next      = 1'b0;
    drop_pop        = 1'b0;
    early_now       = 1'b0;
    late_now        = 1'b0;
    lost_now        = 1'b0;

    case (state)
      BOUNDARY: begin
        if (accept) begin
          dropped_next = head_drop;
          drop_pop     = head_drop;
          entry_next   = !head_drop;
          count_next   = 12'd1;
          if (s_tlast) begin
            early_now  = 1'b1;
            state_next = head_drop ? BOUNDARY : FILL;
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
          end else begin
            late_count_next = late_count + 12'd1;
          end
          if (s_tlast) begin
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
  assign discard_pop = (lost_pending != 16'd0) && head_valid && !head_pop_other;

  always_comb begin
    lost_pending_next = lost_pending;
    if (lost_now && lost_pending != 16'hFFFF) begin
      lost_pending_next = lost_pending_next + 16'd1;
    end
    if (discard_pop) begin
      lost_pending_next = lost_pending_next - 16'd1;
    end
  end

  // FLOW CONTROL
  // A new ping waits for its header, a free ring slot and room in the window.
  // The head is judged one cycle late whenever it moves, to avoid pairing with a stale entry.
  logic start_ok;
  logic end_now;
  logic head_moves;

  assign head_moves = drop_pop || discard_pop || head_pop_other;
  assign end_now    = (state == BOUNDARY) && !accept && end_request && !end_taken;
  assign start_ok   = head_valid && !head_moves && (lost_pending_next == 16'd0) && ping_ready
                      && !end_request && (head_drop || room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= BOUNDARY;
      count        <= 12'd0;
      late_count   <= 12'd0;
      lost_pending <= 16'd0;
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
      lost_pending <= lost_pending_next;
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
