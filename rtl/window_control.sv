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
  input  logic [19:0] bin_k,             // k[n] of the bin about to issue
  input  logic [7:0]  bin_mu,
  input  logic [9:0]  bin_angle,
  output logic        fresh,             // the bin about to issue is bin 0
  output logic        issue,
  output logic        issue_last,        // the issuing bin is its ping's last
  output logic        load,              // generators take the head header

  // LOOK-AHEAD
  input  logic        target_known,
  input  logic        target_beyond,
  input  logic signed [13:0] target_need,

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

  assign last_bin   = (12'(n) == ping_len - 12'd1);
  assign issue_last = issue && last_bin;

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
  // The limit is a count of entries, taken from the issuing ping's first, that the window and the input
  // register may hold. It keeps one entry ahead of the bin at the head, and keeps any lead that the bins
  // have needed so far, as long as the target bin DISTANCE bins further on still issues within the write
  // bound's wait of its last sample and the window still holds the head's oldest tap. So the input stops
  // for a fall of c only where a later bin would otherwise wait too long. Until the look-ahead has caught
  // up, after a reset or a lost header, the input is let in just in time and the bins issue at most every
  // other cycle, which lets it catch up.
  logic signed [4:0]  head_c;
  logic               head_next;
  logic signed [4:0]  upper_c;
  logic signed [4:0]  lower_c;
  logic signed [14:0] head_index;
  logic signed [14:0] upper_need;                // at the issuing bin's c
  logic signed [14:0] head_need;
  logic signed [14:0] ahead_limit;
  logic signed [14:0] lead_limit;
  logic signed [14:0] wanted;
  logic signed [14:0] target_limit;
  logic signed [14:0] depth_limit;
  logic signed [14:0] cap;
  logic signed [14:0] limit;
  logic signed [6:0]  lead;
  logic               capped;

  assign head_c = ($signed(head_k) > 20'sd7) ? 5'sd7 : ($signed(head_k) < -20'sd8) ? -5'sd8 : 5'($signed(head_k));

  // The bin at the head after this edge is a bin 0 of the head header, or the bin after an issuing one,
  // whose c lies within one of the issuing bin's.
  assign head_next  = (bin_next == 11'd0);
  assign upper_c    = head_next ? head_c : 5'(c);
  assign lower_c    = head_next ? head_c : (issue ? 5'(c) - 5'sd1 : 5'(c));
  assign head_index = $signed({4'b0000, bin_next});

  // A bin issues once x[n + c + 2] has entered, but never before its ping's first entry. The head's need is
  // taken at the lowest c that it can have, since only that much is let in past the cuts. Where c is still
  // coming down, the issuing bin's c would let in a sample that the bins after the head share.
  function automatic logic signed [14:0] entries_needed(input logic signed [14:0] index, input logic signed [4:0] window,
                                                        input logic signed [14:0] length);
    logic signed [14:0] sum;

    sum = index + 15'(window) + 15'sd3;
    return (sum < 15'sd1) ? 15'sd1 : (sum > length) ? length : sum;
  endfunction

  assign head_need = entries_needed(head_index, lower_c, 15'(length_signed));
  assign upper_need  = entries_needed(head_index, upper_c, 15'(length_signed));

  assign ahead_limit  = upper_need + 15'sd1;
  assign lead_limit   = head_index + 15'(lead);
  assign target_limit = target_known ? 15'(target_need) - 15'sd1 : 15'(length_signed);
  assign depth_limit  = head_index + 15'(lower_c) + 15'sd14;
  assign capped       = target_known || target_beyond;

  // The head's own need is let in whatever the caps say, so that the bin at the head can always issue
  always_comb begin
    wanted = (lead_limit > ahead_limit) ? lead_limit : ahead_limit;
    cap    = (depth_limit < target_limit) ? depth_limit : target_limit;
    if (!capped)
      limit = head_need;
    else if (wanted < cap)
      limit = (wanted > head_need) ? wanted : head_need;
    else
      limit = (cap > head_need) ? cap : head_need;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= -7'sd16;
    end else begin
      lead <= 7'(limit - head_index);
    end
  end

  // The entry count waits on the input's handshake, so the limit is compared with both counts and the
  // handshake only picks one at the end.
  logic signed [14:0] entries_now;

  assign entries_now = 15'(shift_count_next) + 15'sd1;
  assign room        = entry_next ? (entries_now + 15'sd1 <= limit) : (entries_now <= limit);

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
  // A bin whose c lies from -5 to 1 must issue within WAIT_BOUND cycles of its last sample, counted as the
  // ping's first or last where its window lies wholly before or reaches past the ping, unless that sample
  // was let in for the bin then at the head. Bins that share it with the head can only follow one a cycle.
  localparam int WAIT_BOUND = 6;

  int unsigned cycle;
  int unsigned entry_total;
  int unsigned ping_base;
  int unsigned entry_time [64];
  bit          entry_real [64];
  bit          entry_claimed [64];
  bit          claimed_asked;                 // room on the last edge was for the head's own need
  bit          claimed_loaded;                // the entry in the input register is the head's own need
  int          need_last;
  int unsigned need_index;
  int unsigned waited;
  bit          need_real;
  bit          need_claimed;

  always_comb begin
    need_last  = (need < 14'sd0) ? 0 : (need > length_signed - 14'sd1) ? int'(length_signed) - 1 : int'(need);
    need_index = (active ? ping_base : entry_total) + 32'(need_last);
    if (entry_valid && need_index == entry_total) begin
      waited      = 0;
      need_real   = entry_sample;
      need_claimed = claimed_loaded;
    end else begin
      waited      = cycle - entry_time[need_index % 64];
      need_real   = entry_real[need_index % 64];
      need_claimed = entry_claimed[need_index % 64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle         <= 0;
      entry_total   <= 0;
      ping_base     <= 0;
      claimed_asked  <= 1'b0;
      claimed_loaded <= 1'b0;
    end else begin
      cycle        <= cycle + 1;
      claimed_asked <= room && ((entry_next ? entries_now + 15'sd1 : entries_now) <= head_need);
      if (entry_next) begin
        claimed_loaded <= claimed_asked;
      end

      if (entry_valid) begin
        entry_time[entry_total % 64]   <= cycle;
        entry_real[entry_total % 64]   <= entry_sample;
        entry_claimed[entry_total % 64] <= claimed_loaded;
        entry_total                    <= entry_total + 1;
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
        if (c >= -4'sd5 && c <= 4'sd1 && need_real) begin
          assert (!reset_seen || waited <= WAIT_BOUND || need_claimed)
            else $error("bin %0d at c = %0d issued %0d cycles after its last sample", n, c, waited);
        end
      end
    end
  end
`endif

endmodule
