// Bin issue, window clamp and input throttle of the Farrow resampler.
module window_control #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] ping_len,

  // WINDOW ENTRIES
  input  logic        entry_valid,       // entry shifts into the window on this edge
  input  logic        entry_next,        // an entry is loaded into the input register on this edge
  input  logic        entry_sample,
  output logic        room,

  // CURRENT BIN
  input  logic [19:0] head_k,            // k[0] of the header at the head
  input  logic [27:0] head_fine,         // D[0] of that header, 8 fraction bits
  input  logic [27:0] head_slope,        // its D1, 8 fraction bits
  input  logic [27:0] head_bend,         // its D2, 8 fraction bits
  input  logic [19:0] bin_k,             // k[n] of the bin about to issue
  input  logic [27:0] bin_fine,          // D[n], 8 fraction bits
  input  logic [27:0] bin_slope,         // D1[n], 8 fraction bits
  input  logic [27:0] bin_bend,          // D2[n], 8 fraction bits
  input  logic [7:0]  bin_mu,
  input  logic [9:0]  bin_angle,
  output logic        fresh,             // the bin about to issue is bin 0
  output logic        issue,
  output logic        load,              // generators take the head header

  // BIN DESCRIPTOR
  output logic        desc_valid,
  output logic        desc_first,
  output logic        desc_last,
  output logic [4:0]  desc_distance,     // window position of x[w-1]
  output logic [3:0]  desc_mask,         // taps that lie inside the ping
  output logic [7:0]  desc_mu,
  output logic [9:0]  desc_angle,

  output logic        delay_clamp
);

  localparam logic signed [13:0] DISTANCE_MAX = 14'sd21;

  // ISSUING PING
  // shift_count counts window shifts since the ping's first entry, including those of the next
  // ping. A ping whose bins finish before its last entries arrive leaves it negative, and those
  // entries are skipped before the next ping starts. bin is zero whenever no ping is issuing.
  logic        active;
  logic signed [13:0] shift_count;
  logic [10:0] bin;
  logic signed [3:0] c_last;

  logic [10:0]        n;
  logic signed [13:0] count_after;
  logic signed [13:0] length_signed;
  logic               complete;
  logic               starting;

  assign length_signed = $signed({2'b00, ping_len});
  assign n             = bin;
  assign count_after   = shift_count + $signed({13'd0, entry_valid});
  assign complete      = (count_after >= length_signed);
  assign starting      = !active && entry_valid && (count_after == 14'sd1);

  // WINDOW CLAMP
  logic signed [20:0] k_wide;
  logic signed [20:0] difference;
  logic signed [20:0] inner;
  logic signed [3:0]  c;
  logic               step_clamped;
  logic               range_clamped;

  assign k_wide     = {bin_k[19], bin_k};
  assign difference = k_wide - 21'(c_last);

  always_comb begin
    step_clamped = 1'b0;
    if (fresh) begin
      inner = k_wide;
    end else if (difference > 21'sd1) begin
      inner        = 21'(c_last) + 21'sd1;
      step_clamped = 1'b1;
    end else if (difference < -21'sd1) begin
      inner        = 21'(c_last) - 21'sd1;
      step_clamped = 1'b1;
    end else begin
      inner = k_wide;
    end

    range_clamped = 1'b1;
    if (inner > 21'sd7) begin
      c = 4'sd7;
    end else if (inner < -21'sd8) begin
      c = -4'sd8;
    end else begin
      c             = inner[3:0];
      range_clamped = 1'b0;
    end
  end

  // ISSUE
  // A bin issues once its sample x[w+2] has entered, or once the whole ping has.
  logic signed [13:0] w;
  logic signed [13:0] need;
  logic signed [13:0] distance;
  logic [3:0]         mask;

  assign w        = $signed({3'b000, n}) + 14'(c);
  assign need     = w + 14'sd2;
  assign distance = count_after - w;
  assign issue    = (active || starting) && (complete || need < count_after);

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      mask[tap] = (w + 14'(tap) - 14'sd1 >= 14'sd0) && (w + 14'(tap) - 14'sd1 < length_signed);
    end
  end

  // NEXT STATE
  logic        active_next;
  logic signed [13:0] shift_count_next;
  logic [10:0] bin_next;
  logic signed [3:0] c_last_next;
  logic        last_bin;

  assign last_bin = (12'(n) == ping_len - 12'd1);

  // While the next bin is a bin 0 the generators follow the head header, which cannot move
  // between a ping's start and its bin 0.
  assign load = (issue && last_bin) || (fresh && !issue);

  always_comb begin
    active_next      = active || starting;
    shift_count_next = count_after;
    bin_next         = n;
    c_last_next      = c_last;
    if (issue) begin
      c_last_next = c;
      if (last_bin) begin
        active_next      = (count_after > length_signed);
        shift_count_next = count_after - length_signed;
        bin_next         = 11'd0;
      end else begin
        active_next = 1'b1;
        bin_next    = n + 11'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      shift_count <= 14'sd0;
      bin         <= 11'd0;
      c_last      <= 4'sd0;
      fresh       <= 1'b1;
    end else begin
      active      <= active_next;
      if (issue) begin
        fresh <= last_bin;
      end
      shift_count <= shift_count_next;
      bin         <= bin_next;
      c_last      <= c_last_next;
    end
  end

  // INPUT THROTTLE
  // The input runs as far ahead as the next bin needs at c = 1, or at a higher c where the next bins
  // keep it, so a fall of c inside the write bound's range costs no input cycle and a bin at c waits
  // at most 1 - c cycles. Above 1 the lowest c of the bin at the head and the two after it sets the
  // lead, because a sample let in now reaches the window two bins later. The next ping's entries also
  // wait while a finished ping's oldest tap would leave the window, because its tail bins may advance
  // by zero.
  localparam int C_REFERENCE = 1;

  logic signed [4:0]  head_c;
  logic signed [5:0]  head_reference;
  logic signed [5:0]  bin_reference;

  assign head_c = ($signed(head_k) > 20'sd7) ? 5'sd7 : ($signed(head_k) < -20'sd8) ? -5'sd8 : 5'($signed(head_k));

  // The lowest c of a bin and the two after it, from k of the next two bins estimated with the
  // delay and its first two differences. Cutting the fraction and leaving out D3 can only lower k,
  // and the step clamp keeps the next two bins within two of the bin's own c. Never below 1.
  function automatic logic signed [5:0] lowest_c(input logic signed [5:0] own_c, input logic signed [27:0] fine,
                                                 input logic signed [27:0] slope, input logic signed [27:0] bend);
    logic signed [29:0] sum_1;
    logic signed [29:0] sum_2;
    logic signed [21:0] k_1;
    logic signed [21:0] k_2;
    logic signed [21:0] low_k;
    logic signed [5:0]  low_c;

    sum_1 = 30'(fine) + 30'(slope);
    sum_2 = 30'(fine) + 30'(slope) + 30'(slope) + 30'(bend);
    k_1   = 22'(sum_1 >>> 8);
    k_2   = 22'(sum_2 >>> 8);
    low_k = (k_1 < k_2) ? k_1 : k_2;
    if (low_k >= 22'(own_c))
      low_c = own_c;
    else if (low_k < 22'(own_c) - 22'sd2)
      low_c = own_c - 6'sd2;
    else
      low_c = 6'(low_k);
    return (low_c < 6'(C_REFERENCE)) ? 6'(C_REFERENCE) : low_c;
  endfunction

  assign head_reference = lowest_c(6'(head_c), $signed(head_fine), $signed(head_slope), $signed(head_bend));
  assign bin_reference  = lowest_c(6'(c), $signed(bin_fine), $signed(bin_slope), $signed(bin_bend));

  // The entry count waits on the input's handshake, so the limit is worked out for both counts and
  // the handshake only picks one at the end.
  logic [1:0] room_for;

  for (genvar next = 0; next < 2; next++) begin : g_room
    logic signed [13:0] entries;
    logic signed [13:0] owed;
    logic signed [13:0] own_entries;
    logic signed [13:0] allowed;
    logic               same_ping;
    logic               head_next;
    logic signed [5:0]  reference_c;
    logic signed [5:0]  base_c;
    logic signed [5:0]  floor_c;
    logic signed [5:0]  lead_c;
    logic               tail_room;

    always_comb begin
      entries   = shift_count_next + 14'(next);
      same_ping = active_next && (entries < length_signed);

      // Look-ahead for the head bin, or for the next ping's bin 0
      head_next   = !same_ping || (bin_next == 11'd0);
      reference_c = head_next ? head_reference : bin_reference;

      // The bin at the head is always let in its own last sample, so a steep fall cannot stall it
      base_c  = head_next ? 6'(head_c) : 6'(c);
      floor_c = (issue && !head_next) ? base_c - 6'sd1 : base_c;
      lead_c  = (reference_c + 6'sd1 > floor_c) ? reference_c + 6'sd1 : floor_c;

      if (same_ping) begin
        own_entries = entries;
        owed        = 14'sd0;
        allowed     = $signed({3'b000, bin_next}) + 14'(lead_c) + 14'sd3;
      end else begin
        own_entries = active_next ? entries - length_signed : entries;
        owed        = active_next ? length_signed - $signed({3'b000, bin_next}) : 14'sd0;
        allowed     = 14'(lead_c) + 14'sd3;
      end

      // The last bin of a ping issues on the next edge, before the entry asked for now shifts in
      tail_room = !active_next || same_ping || (12'(bin_next) == ping_len - 12'd1)
                  || (owed + own_entries + 14'sd1 - 14'(c_last_next) <= 14'(WINDOW_DEPTH - 3));
      room_for[next] = (own_entries + 14'sd1 + owed <= allowed) && tail_room;
    end
  end

  assign room = entry_next ? room_for[1] : room_for[0];

  // DESCRIPTOR
  logic [4:0] distance_clamped;

  assign distance_clamped = (distance < 14'sd0) ? 5'd0 : (distance > DISTANCE_MAX) ? 5'(DISTANCE_MAX) : 5'(distance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid  <= 1'b0;
      desc_first  <= 1'b0;
      desc_last   <= 1'b0;
      delay_clamp <= 1'b0;
    end else begin
      desc_valid  <= issue;
      desc_first  <= issue && fresh;
      desc_last   <= issue && last_bin;
      delay_clamp <= issue && (step_clamped || range_clamped);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      desc_distance <= distance_clamped;
      desc_mask     <= mask;
      desc_mu       <= bin_mu;
      desc_angle    <= bin_angle;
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
  // LATENCY AND DEPTH CHECKS
  // A bin at c must issue within max(1, c) - c cycles of its last received sample x[w+2], unless
  // that sample is the ping's last, or a bin issued in every cycle since, as after a fall of c
  // from above 1 where the lead of the higher c carries on.
  int unsigned cycle;
  int unsigned entry_total;
  int unsigned ping_base;
  int unsigned entry_time [64];
  bit          entry_real [64];
  int unsigned need_index;
  int unsigned waited;
  bit          need_real;
  logic [63:0] issue_history;
  bit          busy_since;

  always_comb begin
    need_index = (active ? ping_base : entry_total) + 32'(need);
    if (entry_valid && need_index == entry_total) begin
      waited    = 0;
      need_real = entry_sample;
    end else begin
      waited    = cycle - entry_time[need_index % 64];
      need_real = entry_real[need_index % 64];
    end
    busy_since = (waited < 64) && ((issue_history & ((64'd1 << waited) - 64'd1)) == ((64'd1 << waited) - 64'd1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle         <= 0;
      issue_history <= '0;
      entry_total   <= 0;
      ping_base   <= 0;
    end else begin
      cycle         <= cycle + 1;
      issue_history <= {issue_history[62:0], issue};

      if (entry_valid) begin
        entry_time[entry_total % 64] <= cycle;
        entry_real[entry_total % 64] <= entry_sample;
        entry_total                  <= entry_total + 1;
      end

      if (starting) begin
        ping_base <= entry_total;
      end else if (issue && last_bin) begin
        ping_base <= ping_base + 32'(ping_len);
      end

      if (issue) begin
        for (int tap = 0; tap < 4; tap++) begin
          if (mask[tap]) begin
            assert (!reset_seen || distance - 14'(tap) >= 0 && distance - 14'(tap) < 14'(WINDOW_DEPTH))
              else $error("window tap %0d of bin %0d lies outside the window", tap, n);
          end
        end
        if (need >= 0 && need < length_signed - 14'sd1 && need_real) begin
          assert (!reset_seen || waited <= ((c > 4'sd1) ? 0 : 32'(1 - int'(c))) || busy_since)
            else $error("bin %0d issued %0d cycles after its last sample", n, waited);
        end
      end
    end
  end
`endif

endmodule
