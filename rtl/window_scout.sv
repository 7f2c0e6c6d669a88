// Delay generator that runs ahead of bin issue for the input throttle.
module window_scout #(
  parameter int DISTANCE = 8             // target bin, counted from the bin at the head
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      ping_len,

  // HEAD HEADER
  input  logic             head_valid,
  input  logic [3:0][63:0] head_delay,
  input  logic             head_lost,    // the head is dropped or discarded on this edge

  // BIN ISSUE
  input  logic             fresh,        // the bin at the head is a bin 0
  input  logic             issue,
  input  logic             issue_last,   // the issuing bin is its ping's last

  // TARGET BIN
  output logic             target_known,
  output logic             target_beyond,  // the target lies in a ping whose header has not come
  output logic signed [13:0] target_need     // entries it needs, counted from the issuing ping's first
);

  // The generator holds bin g, SPAN bins past the bin at the head once it has caught up. The needs of
  // the three bins before g are kept, so the target is found in registers whether or not a bin issues.
  localparam int SPAN = DISTANCE + 3;
  localparam logic signed [4:0] C_FLOOR = -5'sd5;   // lowest c that the write bound covers

  logic             valid;
  logic             loaded;                  // g has its header
  logic [3:0][63:0] delay;
  logic [10:0]      index;
  logic             first;
  logic             ahead;                   // g lies in the ping after the issuing one
  logic signed [3:0] c_previous;
  logic [4:0]       gap;
  logic [2:0][12:0] queue_need;              // needs of g-3, g-2 and g-1 in entries of their own ping,
                                             // or for a bin outside the bound a floor on the needs after it
  logic [2:0]       queue_ahead;
  logic [2:0]       queue_covered;           // c of that bin is 1 or below, so the write bound covers it

  // WINDOW DELAY OF G
  logic signed [19:0] k;
  logic signed [20:0] difference;
  logic signed [20:0] inner;
  logic signed [4:0]  c;
  logic signed [14:0] need_sum;
  logic [12:0]        need;
  logic [12:0]        length;

  assign k          = $signed(delay[0][63:44]);
  assign difference = 21'(k) - 21'(c_previous);
  assign length     = {1'b0, ping_len};

  always_comb begin
    if (first) begin
      inner = 21'(k);
    end else if (difference > 21'sd1) begin
      inner = 21'(c_previous) + 21'sd1;
    end else if (difference < -21'sd1) begin
      inner = 21'(c_previous) - 21'sd1;
    end else begin
      inner = 21'(k);
    end

    if (inner > 21'sd7) begin
      c = 5'sd7;
    end else if (inner < -21'sd8) begin
      c = -5'sd8;
    end else begin
      c = 5'(inner);
    end
  end

  // The write bound covers c from -5 to 1. A bin outside that range gives instead a floor on the needs of the
  // covered bins after it: c moves one a bin, so the first of them lies at least as many bins on as c is out
  // of range, or in the next ping, where every bin needs at least that ping's first sample.
  logic               covered;
  logic signed [4:0]  c_covered;
  logic signed [4:0]  distance_out;
  logic signed [14:0] reach;
  logic [12:0]        bound;

  assign covered      = (c >= C_FLOOR) && (c <= 5'sd1);
  assign c_covered    = (c < C_FLOOR) ? C_FLOOR : (c > 5'sd1) ? 5'sd1 : c;
  assign distance_out = (c < C_FLOOR) ? C_FLOOR - c : (c > 5'sd1) ? c - 5'sd1 : 5'sd0;
  assign reach        = $signed({4'b0000, index}) + 15'(distance_out);
  assign need_sum     = reach + 15'(c_covered) + 15'sd3;
  assign need         = (need_sum < 15'sd1) ? 13'd1 : (need_sum > $signed({2'b00, length})) ? length : 13'(need_sum);
  assign bound        = (reach > $signed({2'b00, length}) - 15'sd1) ? length + 13'd1 : need;

  // STEP AND LOAD
  logic main_last;
  logic signed [5:0] gap_after;
  logic step;
  logic crossing;
  logic take_head;
  logic start;
  logic behind;

  assign main_last = issue_last;
  assign gap_after = $signed({1'b0, gap}) - 6'(issue);
  assign step      = valid && loaded && (gap_after < $signed(6'(SPAN)));
  assign crossing  = step && (12'(index) == ping_len - 12'd1);
  // A lost head is seen one edge late, since the framer's pop follows the input's handshake. A header taken in
  // that edge is dropped again on the next.
  logic head_gone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_gone <= 1'b0;
    end else begin
      head_gone <= head_lost;
    end
  end

  assign take_head = head_valid && !head_gone;
  assign start     = !valid && fresh && !issue && take_head;
  assign behind    = valid && (gap == 5'd0) && issue && !step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      loaded      <= 1'b0;
      index       <= 11'd0;
      first       <= 1'b1;
      ahead       <= 1'b0;
      c_previous  <= 4'sd0;
      gap         <= 5'd0;
      queue_ahead <= '0;
      queue_covered <= '0;
    end else if (head_gone || behind) begin
      valid  <= 1'b0;
      loaded <= 1'b0;
    end else if (start) begin
      valid  <= 1'b1;
      loaded <= 1'b1;
      index  <= 11'd0;
      first  <= 1'b1;
      ahead  <= 1'b0;
      gap    <= 5'd0;
    end else if (valid) begin
      gap         <= gap + 5'(step) - 5'(issue);
      queue_ahead <= step ? {ahead, queue_ahead[2:1]} & {3{!main_last}} : queue_ahead & {3{!main_last}};
      if (step) begin
        queue_covered <= {covered, queue_covered[2:1]};
      end
      if (step) begin
        c_previous <= 4'(c);
      end
      if (crossing) begin
        index  <= 11'd0;
        first  <= 1'b1;
        ahead  <= !main_last;
        loaded <= take_head;
      end else if (step) begin
        index <= index + 11'd1;
        first <= 1'b0;
        ahead <= ahead && !main_last;
      end else begin
        ahead <= ahead && !main_last;
        if (!loaded && take_head) begin
          loaded <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || (valid && !loaded && take_head) || (crossing && take_head)) begin
      delay <= head_delay;
    end else if (step) begin
      delay[0] <= delay[0] + delay[1];
      delay[1] <= delay[1] + delay[2];
      delay[2] <= delay[2] + delay[3];
    end

    if (step) begin
      queue_need <= {bound, queue_need[2:1]};
    end
  end

  // TARGET
  // The target is the bin DISTANCE past the bin at the head after this edge. Its need is exact once g is at
  // least one bin past it. A target outside the bound's range gives way to the next covered bin up to g - 1,
  // or failing that to the highest floor that the bins from the target to g - 1 set. Short of that the need
  // is known only to lie past a ping that has no header yet.
  logic [1:0]         slot_stay;
  logic [1:0]         slot_issue;
  logic               known_stay;
  logic               known_issue;
  logic signed [13:0] need_stay;
  logic signed [13:0] need_issue;
  logic               found_stay;
  logic               found_issue;

  assign known_stay  = valid && (gap >= 5'(DISTANCE + 1));
  assign known_issue = valid && (gap >= 5'(DISTANCE + 2));
  assign slot_stay   = 2'(5'(SPAN) - gap);
  assign slot_issue  = 2'(5'(SPAN + 1) - gap);

  function automatic logic signed [13:0] slot_need(input logic [12:0] need_value, input logic next_ping,
                                                  input logic [12:0] length_value);
    return $signed({1'b0, need_value}) + (next_ping ? $signed({1'b0, length_value}) : 14'sd0);
  endfunction

  always_comb begin
    need_stay   = 14'sd0;
    need_issue  = 14'sd0;
    found_stay  = 1'b0;
    found_issue = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      if (!found_stay && 2'(slot) >= slot_stay) begin
        if (queue_covered[slot]) begin
          need_stay  = slot_need(queue_need[slot], queue_ahead[slot], length);
          found_stay = 1'b1;
        end else if (slot_need(queue_need[slot], queue_ahead[slot], length) > need_stay) begin
          need_stay = slot_need(queue_need[slot], queue_ahead[slot], length);
        end
      end
      if (!found_issue && 2'(slot) >= slot_issue) begin
        if (queue_covered[slot]) begin
          need_issue  = slot_need(queue_need[slot], queue_ahead[slot] && !issue_last, length);
          found_issue = 1'b1;
        end else if (slot_need(queue_need[slot], queue_ahead[slot] && !issue_last, length) > need_issue) begin
          need_issue = slot_need(queue_need[slot], queue_ahead[slot] && !issue_last, length);
        end
      end
    end
  end

  assign target_known  = issue ? known_issue : known_stay;
  assign target_need   = issue ? need_issue : need_stay;
  assign target_beyond = valid && !loaded && ahead && !main_last;

endmodule
