`timescale 1ns/1ps

// Lane port writes and ring bank accesses, from the probes that the latency runs bind into the design
package moco_tb_pins;

  typedef struct {
    realtime     at;
    int          lane;
    int          bank;          // -1 at a lane port
    bit          write;
    logic [3:0]  slot;          // lane port
    logic [8:0]  bin;           // lane port
    logic [9:0]  address;       // bank
    logic [63:0] mask;          // bank
    logic [31:0] data;
  } access_t;

  bit recording = 0;
  access_t accesses [$];

  // The number after a label in an instance path, such as 0 after u_lane in "dut.u_lane0.u_ring".
  // Flattened netlists escape the path, and the number is found there all the same.
  function automatic int path_number(string path, string label);
    int value;

    for (int i = 0; i + label.len() < path.len(); i++) begin
      if (path.substr(i, i + label.len() - 1) != label)
        continue;
      value = -1;
      for (int j = i + label.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
        value = (value < 0 ? 0 : 10 * value) + (path[j] - "0");
      return value;
    end
    return -1;
  endfunction

endpackage

// Flop skew at a core reset, applied where tests/reset_skew.sv is bound
package moco_tb_skew;

  typedef enum int {
    NONE,
    BRIDGE_REQUEST_LATE,     // the AHB bridge request keeps its value at the hclk edge after the fall
    STATE_SPLIT_ERROR,       // bit 0 of the AHB state does
    STATE_SPLIT_OKAY,        // bit 0 of the AHB state and the error flag do
    KERNEL_ENABLES_LATE      // the kernel macro enables clear after the address and data registers
  } skew_t;

  skew_t armed = NONE;
  bit access_seen = 0;       // the access to cut is at the flops that skew, seen at a falling clock edge
  int applied = 0;

endpackage

module moco_tb;

  // LIMITS AND ADDRESSES
  localparam int MAX_HEADERS = 8192;
  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_OUTPUTS = 65536;
  localparam int MAX_ACTIONS = 1024;
  localparam int MAX_LINES = 256;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_CYCLES = 20000;     // no handshake on any stream for this long is a hang
  localparam int AHB_MAX_WAITS = 400;
  localparam int BIST_CYCLES = 200000;
  localparam int BIST_MIN_CYCLES = 10 * 1024;   // March C- on the lanes' 1024-word banks, one operation a cycle
  localparam int WRAP_CUT_FIRST = 0;            // cycles after the first sample of ping 16
  localparam int WRAP_CUT_LAST = 28;
  localparam int BIST_CUT_CYCLES = 4000;        // inside the third element (r1 w0) of the lanes' March C-
  localparam realtime DRIVE_SKEW = 1.0;    // ns after an edge at which tasks change inputs

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_PING_LEN = 12'h010;
  localparam logic [11:0] ADDR_GRID_START = 12'h014;
  localparam logic [11:0] ADDR_GRID_STEP = 12'h018;
  localparam logic [11:0] ADDR_GRID_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_PING_COUNT = 12'h020;
  localparam logic [11:0] ADDR_LINE_COUNT = 12'h024;
  localparam logic [11:0] ADDR_KERNEL = 12'h800;

  localparam logic [31:0] BLOCK_ID = 32'h4D4F_4331;
  localparam logic [31:0] STATUS_RUNNING = 32'h01;
  localparam logic [31:0] STATUS_DONE = 32'h02;
  localparam logic [31:0] STATUS_ENDING = 32'h04;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h08;
  localparam logic [31:0] STATUS_BIST_FAIL = 32'h10;
  localparam logic [31:0] ERROR_SAMPLE_EARLY = 32'h01;
  localparam logic [31:0] ERROR_HEADER_SHORT = 32'h04;
  localparam logic [31:0] ERROR_HEADER_LONG = 32'h08;
  localparam logic [31:0] ERROR_SAMPLE_LATE = 32'h02;
  localparam logic [31:0] ERROR_PING_LOST = 32'h10;
  localparam logic [31:0] ERROR_DELAY_CLAMP = 32'h20;

  logic [11:0] unmapped [5] = '{12'h028, 12'h02C, 12'h400, 12'h7FC, 12'h006};   // 12'h006 is a misaligned word

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // CLOCKS
  real clk_period_ns = 10.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The bus clock starts 3.3 ns late so that its edges never meet the core clock edges.
  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic s_axis_sample_tvalid = 1'b0;
  wire s_axis_sample_tready;
  logic [31:0] s_axis_sample_tdata = '0;
  logic s_axis_sample_tlast = 1'b0;

  logic s_axis_header_tvalid = 1'b0;
  wire s_axis_header_tready;
  logic [63:0] s_axis_header_tdata = '0;
  logic s_axis_header_tlast = 1'b0;

  wire m_axis_out_tvalid;
  logic m_axis_out_tready = 1'b0;
  wire [31:0] m_axis_out_tdata;
  wire m_axis_out_tlast;
  wire m_axis_out_tuser;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = HSIZE_WORD;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  wire [10:0] scan_out;
  logic bist_en = 1'b0;
  wire bist_done;
  wire bist_fail;

  moco dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .s_axis_sample_tvalid (s_axis_sample_tvalid),
    .s_axis_sample_tready (s_axis_sample_tready),
    .s_axis_sample_tdata  (s_axis_sample_tdata),
    .s_axis_sample_tlast  (s_axis_sample_tlast),
    .s_axis_header_tvalid (s_axis_header_tvalid),
    .s_axis_header_tready (s_axis_header_tready),
    .s_axis_header_tdata  (s_axis_header_tdata),
    .s_axis_header_tlast  (s_axis_header_tlast),
    .m_axis_out_tvalid    (m_axis_out_tvalid),
    .m_axis_out_tready    (m_axis_out_tready),
    .m_axis_out_tdata     (m_axis_out_tdata),
    .m_axis_out_tlast     (m_axis_out_tlast),
    .m_axis_out_tuser     (m_axis_out_tuser),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .bist_en              (bist_en),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  // RESULT
  int error_count = 0;
  string test_name = "";

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("bench failed");
    end
    $finish(0);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %t: %s", $realtime, message);
    if (error_count == MAX_ERRORS)
      finish_run();
  endfunction

  // CASE STORAGE
  logic [67:0] header_mem [MAX_HEADERS];     // {last[3:0], tdata[63:0]}
  logic [35:0] sample_mem [MAX_SAMPLES];     // {last[3:0], tdata[31:0]}
  logic [35:0] out_mem [MAX_OUTPUTS];        // {flags[3:0], tdata[31:0]}, flag 1 tuser, flag 0 tlast
  logic [71:0] setup_mem [MAX_ACTIONS];      // {op[7:0], addr[31:0], data[31:0]}
  logic [71:0] finish_mem [MAX_ACTIONS];
  logic [31:0] count_mem [4];

  string path_list [6] = '{"count.hex", "header.hex", "sample.hex", "out.hex", "setup.hex", "finish.hex"};
  int header_count = 0;
  int sample_count = 0;
  int out_count = 0;
  logic [31:0] case_flags = '0;
  logic [31:0] case_ping_len = '0;
  logic [31:0] case_grid_count = '0;
  string case_name = "";
  string cases_folder = "tests/cases/";    // +cases=FOLDER
  bit clear_memories = 0;                  // +clear_memories: a BIST pass first leaves every memory at zero

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string path;

    folder = {cases_folder, name, "/"};
    case_name = name;
    foreach (path_list[i]) begin
      path = {folder, path_list[i]};
      if (!file_exists(path)) begin
        fail({"missing case file ", path});
        finish_run();
      end
    end

    for (int i = 0; i < 4; i++)
      count_mem[i] = '0;
    for (int i = 0; i < MAX_ACTIONS; i++) begin
      setup_mem[i] = '0;
      finish_mem[i] = '0;
    end

    $readmemh({folder, "count.hex"}, count_mem);
    header_count = int'(count_mem[0]);
    sample_count = int'(count_mem[1]);
    out_count = int'(count_mem[2]);
    case_flags = count_mem[3];
    if (header_count > MAX_HEADERS || sample_count > MAX_SAMPLES || out_count > MAX_OUTPUTS) begin
      fail($sformatf("case %s is larger than the bench storage", name));
      finish_run();
    end

    $readmemh({folder, "header.hex"}, header_mem);
    $readmemh({folder, "sample.hex"}, sample_mem);
    $readmemh({folder, "out.hex"}, out_mem);
    $readmemh({folder, "setup.hex"}, setup_mem);
    $readmemh({folder, "finish.hex"}, finish_mem);

    case_ping_len = '0;
    case_grid_count = '0;
    for (int i = 0; i < MAX_ACTIONS && setup_mem[i][71:64] != 8'h00; i++) begin
      if (setup_mem[i][71:64] == 8'h01 && setup_mem[i][63:32] == 32'(ADDR_PING_LEN))
        case_ping_len = setup_mem[i][31:0];
      if (setup_mem[i][71:64] == 8'h01 && setup_mem[i][63:32] == 32'(ADDR_GRID_COUNT))
        case_grid_count = setup_mem[i][31:0];
    end

    $display("case %s: %0d header beats, %0d samples, %0d output beats, N = %0d, flags %0h",
             name, header_count, sample_count, out_count, case_ping_len, case_flags);
  endtask

  // STREAM CONTROL
  bit streams_on = 0;          // drivers offer beats
  bit checking = 0;            // output beats are expected
  bit compare_data = 1;        // clear to check only tuser and tlast
  int valid_percent = 100;
  bit header_late = 0;         // a header waits for its ping to start or the samples to stall
  int frame_order = 0;         // one of the source orders below
  int ready_percent = 100;
  int stream_epoch = 0;        // a change restarts both drivers and the checker
  bit enable_requested = 0;    // CTRL.ENABLE written since the last core reset

  // Source orders, with headers and pings counted by tlast. In step, header k is sent once ping k-1 has
  // been taken and ping k once header k has been taken. With overlap, header k is sent once ping k-1 has
  // started, and ping k still waits for header k to be taken.
  localparam int FRAMES_FREE = 0;
  localparam int FRAMES_IN_STEP = 1;
  localparam int FRAMES_OVERLAP = 2;

  function automatic bit chance(int percent);
    if (percent >= 100)
      return 1;
    return ($urandom % 100) < percent;
  endfunction

  // INPUT DRIVERS
  int driver_epoch = 0;
  int header_index = 0;
  int sample_index = 0;
  int headers_ended = 0;       // header beats with tlast taken
  int ping_ends = 0;
  int sample_held_cycles = 0;
  int header_held_cycles = 0;
  int ping_frames_started = 0;
  int ping_frames_ended = 0;
  bit ping_frame_open = 0;
  int samples_first = 0;       // pings whose first sample was taken before their header started
  int header_marks = 0;        // source frames taken, each closed by flag bit 1 of its last beat
  int sample_marks = 0;
  bit sample_open = 0;         // the source's current ping has started
  longint ping_end_cycle [MAX_LINES];
  realtime ping_end_time [MAX_LINES];
  realtime last_sample_time = 0.0;

  always @(posedge clk) begin : drivers
    bit header_taken;
    bit sample_taken;
    int next_header;
    int next_sample;
    int next_ended;
    int next_header_marks;
    int next_sample_marks;
    bit next_open;
    int next_started;
    int next_ping_ended;

    header_taken = s_axis_header_tvalid && s_axis_header_tready;
    sample_taken = s_axis_sample_tvalid && s_axis_sample_tready;
    next_header = header_index + int'(header_taken);
    next_sample = sample_index + int'(sample_taken);
    next_ended = headers_ended + int'(header_taken && s_axis_header_tlast);
    next_header_marks = header_marks + int'(header_taken && header_mem[header_index][65]);
    next_sample_marks = sample_marks + int'(sample_taken && sample_mem[sample_index][33]);
    next_open = sample_taken ? !sample_mem[sample_index][33] : sample_open;
    next_started = ping_frames_started + int'(sample_taken && !ping_frame_open);
    next_ping_ended = ping_frames_ended + int'(sample_taken && s_axis_sample_tlast);
    if (sample_taken)
      ping_frame_open <= !s_axis_sample_tlast;

    if (sample_taken) begin
      last_sample_time <= $realtime;
      if (s_axis_sample_tlast && ping_ends < MAX_LINES) begin
        ping_end_cycle[ping_ends] <= cycle;
        ping_end_time[ping_ends] <= $realtime;
        ping_ends <= ping_ends + 1;
      end
    end

    sample_held_cycles <= (s_axis_sample_tvalid && !s_axis_sample_tready) ? sample_held_cycles + 1 : 0;
    header_held_cycles <= (s_axis_header_tvalid && !s_axis_header_tready) ? header_held_cycles + 1 : 0;
    if (header_taken && header_index % 9 == 0 && sample_index > header_index / 9 * int'(case_ping_len))
      samples_first <= samples_first + 1;

    if (driver_epoch != stream_epoch) begin
      next_header = 0;
      next_sample = 0;
      next_ended = 0;
      next_header_marks = 0;
      next_sample_marks = 0;
      next_open = 0;
      next_started = 0;
      next_ping_ended = 0;
      ping_frame_open <= 0;
      ping_ends <= 0;
      driver_epoch <= stream_epoch;
    end
    header_index <= next_header;
    sample_index <= next_sample;
    headers_ended <= next_ended;
    header_marks <= next_header_marks;
    sample_marks <= next_sample_marks;
    sample_open <= next_open;
    ping_frames_started <= next_started;
    ping_frames_ended <= next_ping_ended;

    // Header stream. With case flag 2 header k waits, with no way out, until the first sample
    // of ping k-1 has been taken, counting pings by N and headers by tlast. Flags 3 to 5 count
    // the source's own frames by their marks.
    if (!streams_on || driver_epoch != stream_epoch) begin
      s_axis_header_tvalid <= 1'b0;
    end else if (!s_axis_header_tvalid || header_taken) begin
      if (next_header < header_count && chance(valid_percent)
          && (!header_late || next_header / 9 * int'(case_ping_len) < next_sample || sample_held_cycles >= 8)
          && (!case_flags[2] || next_ended == 0 || (next_ended - 1) * int'(case_ping_len) < next_sample)
          && (!case_flags[4] || next_header_marks <= next_sample_marks)
          && (!case_flags[5] || next_header_marks <= next_sample_marks + int'(next_open))
          && (frame_order != FRAMES_IN_STEP || next_ping_ended >= next_ended)
          && (frame_order != FRAMES_OVERLAP || next_started >= next_ended)) begin
        s_axis_header_tvalid <= 1'b1;
        s_axis_header_tdata <= header_mem[next_header][63:0];
        s_axis_header_tlast <= header_mem[next_header][64];
      end else begin
        s_axis_header_tvalid <= 1'b0;
      end
    end

    // Sample stream
    if (!streams_on || driver_epoch != stream_epoch) begin
      s_axis_sample_tvalid <= 1'b0;
    end else if (!s_axis_sample_tvalid || sample_taken) begin
      if (next_sample < sample_count && chance(valid_percent)
          && (!case_flags[3] || next_sample_marks < next_header_marks)
          && (frame_order == FRAMES_FREE || next_ended > next_ping_ended)) begin
        s_axis_sample_tvalid <= 1'b1;
        s_axis_sample_tdata <= sample_mem[next_sample][31:0];
        s_axis_sample_tlast <= sample_mem[next_sample][32];
      end else begin
        s_axis_sample_tvalid <= 1'b0;
      end
    end
  end

  // OUTPUT STALLS
  // m_axis_out_tready falls for stall_lengths[0] cycles once stall_beats[0] output beats have been taken.
  int stall_beats [$];
  int stall_lengths [$];
  int stall_left = 0;

  function automatic bit output_stalled(int beats_taken);
    if (stall_left == 0 && stall_beats.size() > 0 && beats_taken >= stall_beats[0]) begin
      void'(stall_beats.pop_front());
      stall_left = stall_lengths.pop_front();
    end
    if (stall_left == 0)
      return 0;
    stall_left--;
    return 1;
  endfunction

  // OUTPUT CHECKER
  int checker_epoch = 0;
  int out_index = 0;
  int line_index = 0;
  int expected_line = -1;
  int expected_bin = 0;
  longint line_start_cycle [MAX_LINES];
  realtime line_start_time [MAX_LINES];
  realtime first_out_time = 0.0;
  bit out_stalled = 0;
  logic [33:0] out_held = '0;

  always @(posedge clk) begin : output_checker
    bit taken;
    logic [33:0] seen;
    logic [33:0] expected;

    taken = m_axis_out_tvalid && m_axis_out_tready;
    seen = {m_axis_out_tuser, m_axis_out_tlast, m_axis_out_tdata};

    if (checker_epoch != stream_epoch) begin
      checker_epoch <= stream_epoch;
      out_index <= 0;
      line_index <= 0;
      expected_line <= -1;
      expected_bin <= 0;
      out_stalled <= 0;
    end else if (rst_n) begin
      if (out_stalled) begin
        if (m_axis_out_tvalid !== 1'b1)
          fail("m_axis_out_tvalid fell before its beat was taken");
        else if (seen !== out_held)
          fail($sformatf("stalled output changed: held tuser %b tlast %b data %08h, now %b %b %08h",
                         out_held[33], out_held[32], out_held[31:0], seen[33], seen[32], seen[31:0]));
      end

      if (taken) begin
        if (!checking) begin
          fail($sformatf("output beat %08h while no case runs", m_axis_out_tdata));
        end else if (out_index >= out_count) begin
          fail($sformatf("extra output beat %0d (tuser %b tlast %b data %08h) beyond the %0d expected",
                         out_index, seen[33], seen[32], seen[31:0], out_count));
        end else begin
          expected = {out_mem[out_index][33:32], out_mem[out_index][31:0]};
          if (expected[33]) begin
            expected_line <= expected_line + 1;
            expected_bin <= 1;
          end else begin
            expected_bin <= expected_bin + 1;
          end
          if (compare_data ? seen !== expected : seen[33:32] !== expected[33:32])
            fail($sformatf("case %s output beat %0d (line %0d bin %0d): expected tuser %b tlast %b data %08h, seen %b %b %08h",
                           case_name, out_index, expected[33] ? expected_line + 1 : expected_line,
                           expected[33] ? 0 : expected_bin, expected[33], expected[32], expected[31:0],
                           seen[33], seen[32], seen[31:0]));
        end
        if (out_index == 0)
          first_out_time <= $realtime;
        if (m_axis_out_tuser && line_index < MAX_LINES) begin
          line_start_cycle[line_index] <= cycle;
          line_start_time[line_index] <= $realtime;
        end
        if (m_axis_out_tuser)
          line_index <= line_index + 1;
        out_index <= out_index + 1;
      end

      out_stalled <= m_axis_out_tvalid && !m_axis_out_tready;
      out_held <= seen;
    end else begin
      out_stalled <= 0;
    end

    m_axis_out_tready <= !output_stalled(out_index + int'(taken)) && chance(ready_percent);
  end

  // PORT MONITORS
  bit core_reset_done = 0;     // rst_n has been released once
  bit bus_reset_done = 0;

  // Outputs are judged from the second edge of the first reset, once the reset has acted.
  int core_reset_edges = 0;

  always @(posedge clk) begin : core_monitor
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    if (!rst_n && (core_reset_done || core_reset_edges >= 1)) begin
      if (s_axis_sample_tready !== 1'b0 || s_axis_header_tready !== 1'b0)
        fail("a stream is ready while rst_n is low");
      if (m_axis_out_tvalid !== 1'b0)
        fail("m_axis_out_tvalid is not low while rst_n is low");
    end else if (core_reset_done) begin
      if ($isunknown({s_axis_sample_tready, s_axis_header_tready, m_axis_out_tvalid, bist_done, bist_fail}))
        fail("unknown stream control or BIST output after reset");
      if (m_axis_out_tvalid === 1'b1 && $isunknown({m_axis_out_tuser, m_axis_out_tlast, m_axis_out_tdata}))
        fail("unknown output beat after reset");
      if (bist_en && (s_axis_sample_tready || s_axis_header_tready))
        fail("a stream is ready while bist_en is high");
      if (bist_en && m_axis_out_tvalid)
        fail("output beat while bist_en is high");
      if (!enable_requested && (s_axis_sample_tready || s_axis_header_tready))
        fail("a stream is ready before CTRL.ENABLE was written");
    end
  end

  always @(posedge hclk) begin : bus_monitor
    if (hresetn && bus_reset_done && $isunknown({hreadyout, hresp}))
      fail("unknown hreadyout or hresp after reset");
  end

  // BIST DURATION
  longint cycles_since_reset = 0;
  longint bist_done_after = -1;    // cycles from the core reset release to the first bist_done

  always @(posedge clk) begin : bist_monitor
    if (!rst_n) begin
      cycles_since_reset <= 0;
      bist_done_after <= -1;
    end else begin
      cycles_since_reset <= cycles_since_reset + 1;
      if (bist_done === 1'b1 && bist_done_after < 0)
        bist_done_after <= cycles_since_reset;
    end
  end

  // LATENCY
  // With +latency both bounds are measured end to end in the workload and virus runs, from the top's
  // ports and from probes that tests/latency_probes.sv binds into the lanes' write ports and the ring
  // banks' pins, which every netlist keeps. Each event counts at the edge that takes it: a sample at
  // its handshake, a write or read at the bank's clock, and an output bin at the edge that puts it
  // on m_axis_out_tdata, one before its handshake when tready is high. A local bin pair reads its
  // words in order and then its last word again. At TAPS 10 and 12 the first word of the next pair
  // may come between those two reads, so two pairs can be open at once. A bin is timed from the
  // latest read of a word that feeds one of its taps: the first read of the last word for bin 2k
  // and the second for bin 2k+1. While the output runs a bin leaves 8 edges after that read, and
  // it waits in the merge only for the stall cycles of the four edges before the read, which the
  // lane cannot see yet.
  localparam int WRITE_BOUND = 20;
  localparam int OUTPUT_BOUND = 12;
  localparam int OUTPUT_RUNNING = 8;
  localparam int STALL_UNSEEN = 4;
  localparam int WINDOW_LOW = -5;            // window delays c[n] for which the write bound holds
  localparam int WINDOW_HIGH = 1;
  localparam int PAIR_WORDS = (moco_pkg::TAPS + 3) / 4;
  localparam int PAIR_READS = PAIR_WORDS + 1;
  localparam int LAST_WORD_SLOTS = moco_pkg::TAPS - 4 * (PAIR_WORDS - 1);   // 2 at TAPS 6 and 10
  localparam int LATE_SHOWN = 5;             // late bins and read faults printed one by one

  typedef struct {
    int      bin;                            // local bin, 0 to 511
    realtime at;
    bit      own;                            // not shared with bin 2k
  } bin_read_t;

  typedef struct {
    int index;                               // local bin pair, 0 to 255
    int slot;                                // window start slot, from the first word
    int reads;
  } pair_t;

  bit latency_probes = 0;                    // +latency: the probes are bound
  bit latency_on = 0;
  realtime sample_time [MAX_SAMPLES];
  int needed_sample [MAX_SAMPLES];           // by ping and bin, the last input sample that the bin needs
  int window_delay [MAX_SAMPLES];            // by ping and bin, c[n]
  moco_tb_pins::access_t port_writes [4][$];
  int lane_writes [4];
  realtime word_at [4];                      // banks of a lane read on one edge, gathered
  bit [3:0] word_banks [4];
  logic [9:0] word_address [4][4];
  pair_t open_pairs [4][$];                  // pairs read in part, oldest first
  pair_t previous_pair [4];                  // last pair read in full
  bin_read_t bin_reads [4][$];               // last tap read of each local bin, in bin order
  int read_faults = 0;
  int output_line = -1;
  int output_bin = 0;
  realtime previous_edge = 0.0;
  realtime output_shown_at = 0.0;            // edge that put the beat now on the port there
  bit output_waiting = 0;
  int writes_in_range = 0;
  int writes_out_of_range = 0;
  int writes_late = 0;
  int write_latency_max = -1;
  int write_latency_out_of_range_max = -1;
  int port_waits [16];                       // ring writes by edges from the lane port
  int outputs_measured = 0;
  int outputs_stalled = 0;                   // m_axis_out_tready low between last bank read and output
  realtime ready_low_at = -1.0;              // last edge with m_axis_out_tready low
  int outputs_late = 0;
  int late_lines [2];                        // first and last line with a late bin
  int output_latency_max = -1;
  int outputs_running = 0;
  int outputs_running_late = 0;
  int running_latency_max = -1;
  int line_outputs_late [MAX_LINES];
  int line_latency_max [MAX_LINES];

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int edges_between(realtime from, realtime to);
    return $rtoi((to - from) / clk_period_ns + 0.5);
  endfunction

  // Window delay and last needed sample of every bin, from each ping's delay terms
  function automatic void plan_windows();
    int ping_len;
    int pings;
    logic [63:0] delay;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    int whole;
    int window;
    int index;

    ping_len = int'(case_ping_len);
    pings = header_count / 9;
    if (ping_len == 0 || pings * ping_len != sample_count || header_count != 9 * pings) begin
      fail($sformatf("latency: case %s is not whole pings and headers", case_name));
      return;
    end

    for (int ping = 0; ping < pings; ping++) begin
      delay = header_mem[9 * ping + 1][63:0];
      first = header_mem[9 * ping + 2][63:0];
      second = header_mem[9 * ping + 3][63:0];
      third = header_mem[9 * ping + 4][63:0];
      window = 0;
      for (int bin = 0; bin < ping_len; bin++) begin
        index = ping * ping_len + bin;
        if (sample_mem[index][32] !== (bin == ping_len - 1)) begin
          fail($sformatf("latency: case %s ping %0d has tlast off its last sample", case_name, ping));
          return;
        end
        whole = int'($signed(delay) >>> 44);
        window = (bin == 0) ? clamp(whole, -8, 7) : clamp(window + clamp(whole - window, -1, 1), -8, 7);
        window_delay[index] = window;

        // A window wholly before the ping is timed from its first sample, one past its end from its last.
        needed_sample[index] = ping * ping_len + clamp(bin + window + 2, 0, ping_len - 1);
        delay += first;
        first += second;
        second += third;
      end
    end
  endfunction

  task automatic start_latency();
    writes_in_range = 0;
    writes_out_of_range = 0;
    writes_late = 0;
    write_latency_max = -1;
    write_latency_out_of_range_max = -1;
    outputs_measured = 0;
    outputs_stalled = 0;
    outputs_late = 0;
    output_latency_max = -1;
    outputs_running = 0;
    outputs_running_late = 0;
    running_latency_max = -1;
    read_faults = 0;
    port_waits = '{default: 0};
    output_line = -1;
    output_bin = 0;
    for (int line = 0; line < MAX_LINES; line++) begin
      line_outputs_late[line] = 0;
      line_latency_max[line] = -1;
    end
    plan_windows();
    for (int lane = 0; lane < 4; lane++) begin
      port_writes[lane].delete();
      bin_reads[lane].delete();
      lane_writes[lane] = 0;
      word_banks[lane] = '0;
      open_pairs[lane].delete();
      previous_pair[lane] = '{index: -1, slot: -1, reads: 0};
    end
    moco_tb_pins::accesses.delete();
    moco_tb_pins::recording = 1;
  endtask

  always @(posedge clk) begin : latency_ports
    int line;
    int bin;
    int lane;
    int latency;
    bin_read_t read;

    if (latency_on && s_axis_sample_tvalid === 1'b1 && s_axis_sample_tready === 1'b1 && sample_index < MAX_SAMPLES)
      sample_time[sample_index] <= $realtime;

    if (m_axis_out_tvalid === 1'b1 && !output_waiting)
      output_shown_at = previous_edge;
    output_waiting <= m_axis_out_tvalid === 1'b1 && m_axis_out_tready !== 1'b1;
    previous_edge = $realtime;
    if (m_axis_out_tready !== 1'b1)
      ready_low_at = $realtime;

    // Bank reads come at least eight edges before their bins leave, so they are all in by now.
    if (latency_on && m_axis_out_tvalid === 1'b1 && m_axis_out_tready === 1'b1) begin
      bin = m_axis_out_tuser ? 0 : output_bin;
      line = m_axis_out_tuser ? output_line + 1 : output_line;
      output_bin <= bin + 1;
      output_line <= line;
      lane = bin % 4;
      if (bin_reads[lane].size() == 0) begin
        fail($sformatf("latency: output bin %0d of line %0d left with no bank read in lane %0d", bin, line, lane));
      end else if (bin_reads[lane][0].bin != (bin / 4) % 512) begin
        fail($sformatf("latency: output bin %0d of line %0d needs local bin %0d of lane %0d, whose next read is of local bin %0d",
                       bin, line, (bin / 4) % 512, lane, bin_reads[lane][0].bin));
      end else begin
        read = bin_reads[lane].pop_front();
        if (!read.own)
          read_fault($sformatf("output bin %0d of line %0d left lane %0d before the second read of its pair's last word",
                               bin, line, lane));
        if (ready_low_at >= read.at) begin
          outputs_stalled++;
        end else begin
          latency = edges_between(read.at, output_shown_at);
          outputs_measured++;
          if (latency > output_latency_max)
            output_latency_max = latency;
          if (ready_low_at < 0.0 || edges_between(ready_low_at, read.at) > STALL_UNSEEN) begin
            outputs_running++;
            if (latency > running_latency_max)
              running_latency_max = latency;
            if (latency > OUTPUT_RUNNING) begin
              outputs_running_late++;
              if (outputs_running_late <= LATE_SHOWN)
                $display("latency: output bin %0d of line %0d on the port %0d edges after its last bank read in lane %0d, with no stall since %0d edges before it",
                         bin, line, latency, lane, STALL_UNSEEN);
            end
          end
          if (line >= 0 && line < MAX_LINES) begin
            if (latency > line_latency_max[line])
              line_latency_max[line] = latency;
            if (latency > OUTPUT_BOUND)
              line_outputs_late[line]++;
          end
          if (latency > OUTPUT_BOUND) begin
            if (outputs_late == 0)
              late_lines[0] = line;
            late_lines[1] = line;
            outputs_late++;
            if (outputs_late <= LATE_SHOWN)
              $display("latency: output bin %0d of line %0d on the port %0d edges after its last bank read in lane %0d",
                       bin, line, latency, lane);
          end
        end
      end
    end
  end

  function automatic void take_bank_write(moco_tb_pins::access_t access);
    moco_tb_pins::access_t port;
    int lane;
    int lane_bins;
    int ping;
    int local_bin;
    int index;
    int latency;

    lane = access.lane;
    if (port_writes[lane].size() == 0) begin
      fail($sformatf("latency: bank %0d of lane %0d written at %t with no write at the lane's port", access.bank,
                     lane, access.at));
      return;
    end
    port = port_writes[lane].pop_front();
    port_waits[clamp(edges_between(port.at, access.at), 0, 15)]++;
    if (access.bank != int'(port.slot[1:0]) || access.address !== {port.slot[3:2], port.bin[8:1]}
        || access.mask !== (port.bin[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}}) || access.data !== port.data)
      fail($sformatf("latency: lane %0d wrote bank %0d address %03h mask %016h data %08h for slot %0d local bin %0d data %08h",
                     lane, access.bank, access.address, access.mask, access.data, port.slot, port.bin, port.data));

    // Bins reach a lane in order, a quarter of each ping.
    lane_bins = int'(case_ping_len) / 4;
    ping = lane_writes[lane] / lane_bins;
    local_bin = lane_writes[lane] % lane_bins;
    lane_writes[lane]++;
    if (int'(port.slot) != ping % 16 || int'(port.bin) != local_bin) begin
      fail($sformatf("latency: write %0d of lane %0d is for slot %0d local bin %0d, not ping %0d local bin %0d",
                     lane_writes[lane] - 1, lane, port.slot, port.bin, ping, local_bin));
      return;
    end
    index = ping * int'(case_ping_len) + 4 * local_bin + lane;
    if (index >= sample_count || needed_sample[index] >= sample_index) begin
      fail($sformatf("latency: ping %0d bin %0d written before its last input sample was taken", ping,
                     4 * local_bin + lane));
      return;
    end

    latency = edges_between(sample_time[needed_sample[index]], access.at);
    if (window_delay[index] < WINDOW_LOW || window_delay[index] > WINDOW_HIGH) begin
      writes_out_of_range++;
      if (latency > write_latency_out_of_range_max)
        write_latency_out_of_range_max = latency;
      return;
    end
    writes_in_range++;
    if (latency > write_latency_max)
      write_latency_max = latency;
    if (latency > WRITE_BOUND) begin
      writes_late++;
      if (writes_late <= LATE_SHOWN)
        $display("latency: ping %0d bin %0d (window delay %0d) written %0d edges after input sample %0d",
                 ping, 4 * local_bin + lane, window_delay[index], latency, needed_sample[index] % int'(case_ping_len));
    end
  endfunction

  // A fault of the read schedule is counted and the run goes on, so that the bins are still timed.
  function automatic void read_fault(string message);
    read_faults++;
    if (read_faults <= LATE_SHOWN)
      $display("latency: at %t %s", $realtime, message);
  endfunction

  function automatic bit word_holds(int lane, int slot);
    return word_banks[lane][slot % 4] && int'(word_address[lane][slot % 4][9:8]) == (slot % 16) / 4;
  endfunction

  // Banks of one lane that read on one edge give one word.
  function automatic void take_bank_read(moco_tb_pins::access_t access);
    if (word_banks[access.lane] != '0 && word_at[access.lane] != access.at)
      take_word(access.lane);
    word_at[access.lane] = access.at;
    word_banks[access.lane][access.bank] = 1'b1;
    word_address[access.lane][access.bank] = access.address;
  endfunction

  function automatic void take_word(int lane);
    int index;
    int slots;
    int first;
    int word;
    int open;
    int expected_first;
    int expected_slots;
    bit run;
    pair_t earlier;
    pair_t started;
    bin_read_t read;

    // Pair and slots of the word
    index = -1;
    for (int bank = 0; bank < 4; bank++) begin
      if (!word_banks[lane][bank])
        continue;
      if (index >= 0 && int'(word_address[lane][bank][7:0]) != index)
        fail($sformatf("latency: the banks of lane %0d read pairs %0d and %0d on one edge", lane, index,
                       word_address[lane][bank][7:0]));
      index = int'(word_address[lane][bank][7:0]);
    end
    slots = $countones(word_banks[lane]);
    first = -1;
    for (int start = 0; start < 16 && first < 0; start++) begin
      run = 1'b1;
      for (int i = 0; i < slots; i++)
        run &= word_holds(lane, start + i);
      if (run)
        first = start;
    end
    word_banks[lane] = '0;
    if (first < 0) begin
      read_fault($sformatf("lane %0d read %0d banks of pair %0d that hold no run of consecutive slots", lane, slots,
                           index));
      return;
    end

    // Open pair of the word
    open = -1;
    foreach (open_pairs[lane][i])
      if (open_pairs[lane][i].index == index)
        open = i;
    if (open > 0) begin
      read_fault($sformatf("lane %0d read word %0d of pair %0d before the second read of the last word of pair %0d",
                           lane, open_pairs[lane][open].reads, index, open_pairs[lane][0].index));
      open_pairs[lane].pop_front();
      open = 0;
    end

    // Next pair
    // It may start before the pair ahead is complete only at TAPS 10 and 12, between its last two reads.
    if (open < 0) begin
      if (open_pairs[lane].size() > 1
          || (open_pairs[lane].size() == 1 && (PAIR_WORDS < 3 || open_pairs[lane][0].reads != PAIR_WORDS))) begin
        read_fault($sformatf("lane %0d left pair %0d after %0d of its %0d reads", lane, open_pairs[lane][0].index,
                             open_pairs[lane][0].reads, PAIR_READS));
        open_pairs[lane].delete();
      end
      earlier = open_pairs[lane].size() > 0 ? open_pairs[lane][0] : previous_pair[lane];
      if (index == earlier.index)
        read_fault($sformatf("lane %0d read pair %0d again after its %0d reads", lane, index, PAIR_READS));
      if (earlier.index >= 0 && index == earlier.index + 1 && first != earlier.slot)
        read_fault($sformatf("lane %0d read pair %0d from slot %0d and pair %0d of the same line from slot %0d", lane,
                             earlier.index, earlier.slot, index, first));
      started = '{index: index, slot: first, reads: 0};
      open_pairs[lane].push_back(started);
      open = open_pairs[lane].size() - 1;
    end

    // Leading words in order, then the last word twice
    word = open_pairs[lane][open].reads < PAIR_WORDS ? open_pairs[lane][open].reads : PAIR_WORDS - 1;
    expected_first = (open_pairs[lane][open].slot + 4 * word) % 16;
    expected_slots = word == PAIR_WORDS - 1 ? LAST_WORD_SLOTS : 4;
    if (first != expected_first || slots != expected_slots)
      read_fault($sformatf("lane %0d read %0d slots from %0d in read %0d of pair %0d, expected %0d from %0d", lane, slots,
                           first, open_pairs[lane][open].reads, index, expected_slots, expected_first));
    open_pairs[lane][open].reads++;

    // Bin 2k+1 takes the first read of the last word until its own comes.
    if (open_pairs[lane][open].reads == PAIR_WORDS) begin
      read.at = word_at[lane];
      read.bin = 2 * index;
      read.own = 1'b1;
      bin_reads[lane].push_back(read);
      read.bin = 2 * index + 1;
      read.own = 1'b0;
      bin_reads[lane].push_back(read);
    end else if (open_pairs[lane][open].reads == PAIR_READS) begin
      if (bin_reads[lane].size() == 0 || bin_reads[lane][$].bin != 2 * index + 1)
        read_fault($sformatf("lane %0d read the last word of pair %0d again after bin %0d had left", lane, index,
                             2 * index + 1));
      else begin
        read = bin_reads[lane].pop_back();
        read.at = word_at[lane];
        read.own = 1'b1;
        bin_reads[lane].push_back(read);
      end
      previous_pair[lane] = open_pairs[lane][open];
      open_pairs[lane].delete(open);
    end
  endfunction

  // Pin accesses of an edge are taken half a cycle later, once every probe has seen that edge.
  always @(negedge clk) begin : latency_pins
    moco_tb_pins::access_t access;

    while (moco_tb_pins::accesses.size() > 0) begin
      access = moco_tb_pins::accesses.pop_front();
      if (access.lane < 0 || access.lane > 3 || access.bank > 3) begin
        fail("latency: a probe cannot tell its lane or bank from its instance path");
        moco_tb_pins::recording = 0;
      end else if (access.bank < 0) begin
        port_writes[access.lane].push_back(access);
      end else if (access.write) begin
        take_bank_write(access);
      end else begin
        take_bank_read(access);
      end
    end
    for (int lane = 0; lane < 4; lane++)
      if (word_banks[lane] != '0)
        take_word(lane);
  end

  // A run of several cases names the case in the bound's error line, and a bench-built track names its figures.
  task automatic report_latency(input string label = "latency", input string track = "");
    string figure;
    int bank_write_edges;

    figure = track.len() > 0 ? {track, "_"} : "";
    bank_write_edges = -1;
    foreach (port_waits[edges])
      if (port_waits[edges] > 0)
        bank_write_edges = edges;
    moco_tb_pins::recording = 0;
    $display("latency: %0d bins with window delays from %0d to %0d written at most %0d edges after their last input sample",
             writes_in_range, WINDOW_LOW, WINDOW_HIGH, write_latency_max);
    if (writes_out_of_range > 0)
      $display("latency: %0d bins with other window delays written at most %0d edges after it, outside the bound",
               writes_out_of_range, write_latency_out_of_range_max);
    foreach (port_waits[edges])
      if (port_waits[edges] > 0)
        $display("latency: %0d ring writes %0d edges after the write at the lane port", port_waits[edges], edges);
    $display("latency: %0d output bins on the port at most %0d edges after their last bank read",
             outputs_measured, output_latency_max);
    if (outputs_stalled > 0)
      $display("latency: %0d output bins with m_axis_out_tready low after their last bank read, not measured",
               outputs_stalled);
    $display("latency: %0d of them with m_axis_out_tready high from %0d edges before the read, at most %0d edges",
             outputs_running, STALL_UNSEEN, running_latency_max);
    $display("FIGURE %swrite_latency_cycles %0d", figure, write_latency_max);
    $display("FIGURE %soutput_latency_cycles %0d", figure, output_latency_max);
    $display("FIGURE %sbank_write_edges %0d", figure, bank_write_edges);

    if (writes_in_range + writes_out_of_range != sample_count)
      fail($sformatf("latency: %0d bins written, expected %0d", writes_in_range + writes_out_of_range, sample_count));
    if (writes_in_range == 0)
      fail("latency: no bin had a window delay within the write bound's range");
    if (outputs_measured + outputs_stalled != out_count)
      fail($sformatf("latency: %0d output bins measured and %0d stalled, expected %0d", outputs_measured,
                     outputs_stalled, out_count));
    for (int lane = 0; lane < 4; lane++) begin
      if (port_writes[lane].size() != 0 || bin_reads[lane].size() != 0 || open_pairs[lane].size() != 0)
        fail($sformatf("latency: lane %0d has %0d port writes, %0d bin reads and %0d pairs read in part left over", lane,
                       port_writes[lane].size(), bin_reads[lane].size(), open_pairs[lane].size()));
    end
    if (read_faults > 0)
      fail($sformatf("latency: %0d bank reads or output bins off the read schedule of a pair", read_faults));
    if (writes_late > 0)
      fail($sformatf("%s: %0d bins written more than %0d edges after their last input sample, at most %0d",
                     label, writes_late, WRITE_BOUND, write_latency_max));
    if (outputs_late > 0)
      fail($sformatf("%s: %0d output bins in lines %0d to %0d on the port more than %0d edges after their last bank read, at most %0d",
                     label, outputs_late, late_lines[0], late_lines[1], OUTPUT_BOUND, output_latency_max));
    if (outputs_running_late > 0)
      fail($sformatf("%s: %0d output bins with m_axis_out_tready high from %0d edges before their last bank read on the port more than %0d edges after it, at most %0d",
                     label, outputs_running_late, STALL_UNSEEN, OUTPUT_RUNNING, running_latency_max));
  endtask

  // MEMORY FAULTS
  // The faulty BIST passes need a second top module that writes a stuck bit into the memory model
  // that faulty_memory names. The bench itself never reaches into the design.
  bit bist_fault = 0;          // +bist_fault: the bist run ends with passes over stuck bits
  int faulty_memory = -1;      // 0 to 3 the ring of that lane, 4 the kernel memory

  // WATCHDOG
  longint watchdog_cycles = 100000;

  always @(posedge clk) begin : watchdog
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // AHB-LITE MASTER
  bit other_slave = 0;         // the data phase belongs to another slave, which never waits
  realtime ahb_edge_time = -1.0;
  bit ahb_start_now = 0;       // the next address phase goes out at once, with the reset release
  bit ahb_data_phase = 0;

  assign hready = other_slave ? 1'b1 : hreadyout;

  task automatic ahb_edge();
    @(posedge hclk);
    ahb_edge_time = $realtime;
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_ERROR: return "ERROR";
      ADDR_PING_LEN: return "PING_LEN";
      ADDR_GRID_START: return "GRID_START";
      ADDR_GRID_STEP: return "GRID_STEP";
      ADDR_GRID_COUNT: return "GRID_COUNT";
      ADDR_PING_COUNT: return "PING_COUNT";
      ADDR_LINE_COUNT: return "LINE_COUNT";
      default: begin
        if (address >= ADDR_KERNEL && address[1:0] == 2'b00)
          return $sformatf("KERNEL[%0d]", (address - ADDR_KERNEL) >> 2);
        return $sformatf("address %03h", address);
      end
    endcase
  endfunction

  // Tasks sample the bus on an edge and drive it DRIVE_SKEW later. Verilator lets a task's
  // nonblocking write on an edge reach flops on that same edge, so it is not used here. A
  // transfer starts in the cycle in which the previous one ended, or in the next one.
  task automatic ahb_execute(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [2:0] size, output bit error, output logic [31:0] read_data,
                             output int waits, output bit abandoned);
    bit error_first;

    error = 0;
    read_data = '0;
    waits = 0;
    abandoned = 0;
    if (ahb_start_now) begin
      ahb_start_now = 0;
    end else begin
      if (ahb_edge_time != $realtime)
        ahb_edge();
      #DRIVE_SKEW;
    end

    if (write && address == ADDR_CTRL && data[0] && size == HSIZE_WORD)
      enable_requested = 1;

    // Address phase
    hsel = 1'b1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    do begin
      ahb_edge();
      if (!hresetn) begin
        abandoned = 1;
        break;
      end
    end while (hready !== 1'b1);

    // Data phase
    if (!abandoned) begin
      ahb_data_phase = 1;
      #DRIVE_SKEW;
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      hwdata = write ? data : 32'h0;
      error_first = 0;
      forever begin
        ahb_edge();
        if (!hresetn) begin
          abandoned = 1;
          break;
        end
        if ($isunknown({hreadyout, hresp})) begin
          fail($sformatf("unknown hreadyout or hresp in the data phase of %s", register_name(address)));
          error = 1;
          break;
        end
        if (error_first) begin
          if (!(hreadyout && hresp))
            fail($sformatf("ERROR response to %s not held for its second cycle", register_name(address)));
          error = 1;
          read_data = hrdata;
          break;
        end
        if (hresp) begin
          if (hreadyout) begin
            fail($sformatf("one-cycle ERROR response to %s", register_name(address)));
            error = 1;
            read_data = hrdata;
            break;
          end
          error_first = 1;
        end else if (hreadyout) begin
          read_data = hrdata;
          break;
        end else begin
          waits++;
          if (waits > AHB_MAX_WAITS) begin
            fail($sformatf("AHB transfer to %s hung", register_name(address)));
            finish_run();
          end
        end
      end
      ahb_data_phase = 0;
    end

    if (abandoned) begin
      #DRIVE_SKEW;
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
    end
  endtask

  // Every transfer and its check run in this one process. Verilator copies a task into each
  // place that calls it, and a copy of the whole transfer at every call made a very slow build.
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h02;
  localparam logic [7:0] OP_READ_CHECK = 8'h03;
  localparam logic [7:0] OP_READ_ERROR = 8'h04;
  localparam logic [7:0] OP_READ = 8'h10;
  localparam logic [7:0] OP_REFUSED = 8'h11;     // ERROR, and zero read data
  localparam logic [7:0] OP_RAW = 8'h12;         // no expectation

  bit request_pending = 0;
  logic [7:0] request_op;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  bit response_error;
  bit response_abandoned;
  logic [31:0] response_data;
  int response_waits;

  initial begin : bus_master
    string access;

    forever begin
      wait (request_pending);
      ahb_execute(request_write, request_address, request_data, request_size,
                  response_error, response_data, response_waits, response_abandoned);
      access = $sformatf("%s of %08h to %s with hsize %0d", request_write ? "write" : "read",
                         request_data, register_name(request_address), request_size);
      if (request_op != OP_RAW && response_abandoned) begin
        fail({access, ": no response"});
      end else begin
        case (request_op)
          OP_WRITE, OP_READ, OP_READ_CHECK:
            if (response_error)
              fail({access, ": ERROR, expected OKAY"});
            else if (request_op == OP_READ_CHECK && response_data !== request_data)
              fail($sformatf("read of %s: expected %08h, got %08h", register_name(request_address),
                             request_data, response_data));
          OP_WRITE_ERROR, OP_READ_ERROR, OP_REFUSED:
            if (!response_error)
              fail({access, ": OKAY, expected ERROR"});
            else if (request_op == OP_REFUSED && !request_write && response_data !== 32'h0)
              fail($sformatf("%s: ERROR with hrdata %08h, not zero", access, response_data));
          default: ;
        endcase
      end
      request_pending = 0;
    end
  end

  task automatic ahb_request(input logic [7:0] op, input bit write, input logic [11:0] address,
                             input logic [31:0] data, input logic [2:0] size);
    request_op = op;
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output bit error, output logic [31:0] read_data,
                              output int waits, output bit abandoned);
    ahb_request(OP_RAW, write, address, data, size);
    error = response_error;
    read_data = response_data;
    waits = response_waits;
    abandoned = response_abandoned;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    ahb_request(expect_error ? OP_WRITE_ERROR : OP_WRITE, 1, address, data, HSIZE_WORD);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    ahb_request(OP_READ, 0, address, 32'h0, HSIZE_WORD);
    value = response_data;
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected);
    ahb_request(OP_READ_CHECK, 0, address, expected, HSIZE_WORD);
  endtask

  task automatic ahb_read_error(input logic [11:0] address);
    ahb_request(OP_READ_ERROR, 0, address, 32'h0, HSIZE_WORD);
  endtask

  // Non-word and unmapped transfers must also return zero read data with their ERROR.
  task automatic ahb_refused(input bit write, input logic [11:0] address, input logic [2:0] size);
    ahb_request(OP_REFUSED, write, address, 32'hA5A5_5A5A, size);
  endtask

  // CASE ACTIONS
  task automatic run_actions(input bit finish_list);
    logic [71:0] action;
    logic [7:0] op;
    logic [31:0] address;
    logic [31:0] data;

    for (int i = 0; i < MAX_ACTIONS; i++) begin
      action = finish_list ? finish_mem[i] : setup_mem[i];
      op = action[71:64];
      address = action[63:32];
      data = action[31:0];
      if (op == 8'h00)
        return;
      if (address[31:12] != 0 && op != 8'h05) begin
        fail($sformatf("case %s action %0d: address %08h outside the block", case_name, i, address));
        continue;
      end
      if (op == 8'h05)
        wait_outputs();
      else if (op >= OP_WRITE && op <= OP_READ_ERROR)
        ahb_request(op, op <= OP_WRITE_ERROR, address[11:0], data, HSIZE_WORD);
      else
        fail($sformatf("case %s action %0d: unknown op %02h", case_name, i, op));
    end
    fail($sformatf("case %s: action list has no end", case_name));
  endtask

  // STREAM WAITS
  task automatic wait_inputs();
    longint progress_cycle;
    int progress;

    progress_cycle = cycle;
    progress = 0;
    while (header_index < header_count || sample_index < sample_count) begin
      @(posedge clk);
      if (header_index + sample_index + out_index != progress) begin
        progress = header_index + sample_index + out_index;
        progress_cycle = cycle;
      end else if (cycle - progress_cycle > STALL_CYCLES) begin
        fail($sformatf("case %s inputs stalled: header beat %0d of %0d, sample %0d of %0d, output %0d of %0d",
                       case_name, header_index, header_count, sample_index, sample_count, out_index, out_count));
        finish_run();
      end
    end
  endtask

  task automatic wait_outputs();
    longint progress_cycle;
    int progress;

    progress_cycle = cycle;
    progress = out_index;
    while (out_index < out_count) begin
      @(posedge clk);
      if (out_index != progress) begin
        progress = out_index;
        progress_cycle = cycle;
      end else if (cycle - progress_cycle > STALL_CYCLES) begin
        fail($sformatf("case %s output stalled at beat %0d of %0d", case_name, out_index, out_count));
        finish_run();
      end
    end
  endtask

  task automatic wait_output_beats(input int beats);
    longint start;

    start = cycle;
    while (out_index < beats) begin
      @(posedge clk);
      if (cycle - start > 10 * STALL_CYCLES) begin
        fail($sformatf("case %s: output beat %0d never arrived", case_name, beats));
        finish_run();
      end
    end
  endtask

  // CASE RUN
  task automatic start_streams(input int valid_pct, input int ready_pct);
    valid_percent = valid_pct;
    ready_percent = ready_pct;
    stream_epoch++;
    streams_on = 1;
    checking = 1;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic stop_streams();
    streams_on = 0;
    checking = 0;
    stream_epoch++;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic run_case(input int valid_pct, input int ready_pct);
    start_streams(valid_pct, ready_pct);
    run_actions(0);
    wait_inputs();
    run_actions(1);
    wait_outputs();

    // Quiet period to catch beats beyond the expected ones
    repeat (200) @(posedge clk);
    if (out_index != out_count)
      fail($sformatf("case %s: %0d output beats, expected %0d", case_name, out_index, out_count));
    $display("case %s: %0d output beats checked at %t", case_name, out_index, $realtime);
  endtask

  // RESETS
  task automatic reset_both(input bit bist);
    rst_n = 1'b0;
    hresetn = 1'b0;
    enable_requested = 0;
    #1.1;
    bist_en = bist;
    repeat (4) @(posedge hclk);

    // Core reset is released mid-cycle, the bus reset on an hclk edge as AHB requires.
    #2.7;
    rst_n = 1'b1;
    core_reset_done = 1;
    @(posedge hclk);
    #DRIVE_SKEW;
    hresetn = 1'b1;
    @(posedge hclk);
    bus_reset_done = 1;
    repeat (8) @(posedge clk);
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    enable_requested = 0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(clk_period_ns * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic wait_bist_done(input bit expect_fail);
    longint start;

    start = cycle;
    while (bist_done !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > BIST_CYCLES) begin
        fail($sformatf("bist_done not seen %0d cycles after reset", BIST_CYCLES));
        finish_run();
      end
    end
    @(posedge clk);
    $display("BIST done after %0d cycles, %0d after the reset release, bist_fail %b", cycle - start,
             bist_done_after, bist_fail);
    if (expect_fail) begin
      if (bist_fail !== 1'b1)
        fail("bist_fail is not set after BIST over a faulty memory word");
      return;
    end
    if (bist_fail !== 1'b0)
      fail("bist_fail is set after BIST");

    // An engine that skips an element finishes early.
    if (bist_done_after < BIST_MIN_CYCLES)
      fail($sformatf("bist_done %0d cycles after the reset release, sooner than the %0d that March C- needs",
                     bist_done_after, BIST_MIN_CYCLES));
  endtask

  // THROUGHPUT
  function automatic real mean_period(longint first, longint last, int count);
    return real'(last - first) / real'(count);
  endfunction

  // TESTS
  task automatic test_full_rate(input string name);
    reset_both(0);
    load_case(name);
    if (latency_on)
      start_latency();
    run_case(100, 100);
  endtask

  task automatic test_stalls(input string name, input int valid_pct, input int ready_pct);
    reset_both(0);
    load_case(name);
    if (!case_flags[1])
      $display("note: case %s does not ask for stalls", name);
    run_case(valid_pct, ready_pct);
    if (header_late)
      $display("case %s: the first sample was taken before the header in %0d of %0d pings", name, samples_first, header_count / 9);
  endtask

  // Steady state is measured on both streams. The output window runs from the start of line 4,
  // after the ring holds enough pings for every tap, to the start of line 10, which leaves the
  // lines that end-of-track releases after the last ping. The input window runs from the end of
  // ping 1 to the end of ping 11. Either stream falling behind raises the figure. Activity for
  // power is taken where the two windows overlap, so that both streams run at full rate in it.
  task automatic test_workload();
    real output_mean;
    real input_mean;
    real ping_cycles;
    realtime from_ns;
    realtime to_ns;

    latency_on = latency_probes;
    test_full_rate("workload");
    if (latency_on)
      report_latency();
    if (line_index < 11 || ping_ends < 12) begin
      fail($sformatf("workload: %0d lines and %0d pings, too few to measure", line_index, ping_ends));
      return;
    end
    output_mean = mean_period(line_start_cycle[4], line_start_cycle[10], 6);
    input_mean = mean_period(ping_end_cycle[1], ping_end_cycle[11], 10);
    ping_cycles = output_mean > input_mean ? output_mean : input_mean;
    $display("workload: %0.2f cycles a line at the output, %0.2f a ping at the input", output_mean, input_mean);
    $display("FIGURE ping_cycles %0.2f", ping_cycles);
    if (ping_cycles > real'(case_ping_len) * 1.01)
      fail($sformatf("workload: %0.2f cycles a ping, more than 1%% over %0d", ping_cycles, case_ping_len));

    from_ns = line_start_time[4] > ping_end_time[1] ? line_start_time[4] : ping_end_time[1];
    to_ns = line_start_time[10] < ping_end_time[11] ? line_start_time[10] : ping_end_time[11];
    $display("FIGURE workload_from_ns %0.1f", from_ns);
    $display("FIGURE workload_to_ns %0.1f", to_ns);
    if (to_ns - from_ns < 2.0 * real'(case_ping_len) * clk_period_ns)
      fail($sformatf("workload: the input and output windows overlap from %0.1f to %0.1f ns only, less than two pings",
                     from_ns, to_ns));
  endtask

  // Lines 12 to 32 and pings 12 to 32 lie inside the sustained part of the 40-ping track for
  // every allowed kernel length, and the ring has wrapped before them.
  task automatic test_short();
    real output_mean;
    real input_mean;

    test_full_rate("short");
    if (line_index < 33 || ping_ends < 33) begin
      fail($sformatf("short: %0d lines and %0d pings, too few to measure", line_index, ping_ends));
      return;
    end
    output_mean = mean_period(line_start_cycle[12], line_start_cycle[32], 20);
    input_mean = mean_period(ping_end_cycle[12], ping_end_cycle[32], 20);
    $display("short: %0.2f cycles a line at the output, %0.2f a ping at the input", output_mean, input_mean);
    if (output_mean > real'(case_ping_len) || input_mean > real'(case_ping_len)) begin
      fail($sformatf("short: a ping takes more than %0d cycles in steady state", case_ping_len));
      for (int i = 13; i <= 32; i++)
        $display("ping %0d ends %0d cycles after ping %0d, line %0d starts %0d cycles after line %0d",
                 i, ping_end_cycle[i] - ping_end_cycle[i - 1], i - 1,
                 i, line_start_cycle[i] - line_start_cycle[i - 1], i - 1);
    end
  endtask

  task automatic test_virus();
    latency_on = latency_probes;
    test_full_rate("virus");
    if (latency_on)
      report_latency();
    $display("FIGURE virus_from_ns %0.1f", first_out_time);
    $display("FIGURE virus_to_ns %0.1f", last_sample_time);
  endtask

  // END_TRACK halfway through ping 6 of the clean case. That ping completes, no later ping or
  // header is taken, and every grid point still leaves as a line. The model has no case for
  // this track, so only the framing of the lines is compared.
  task automatic test_end_track_mid_ping();
    int samples_at_end;
    int headers_at_end;
    int ping_len;

    ahb_write(ADDR_CTRL, 32'h0, 0);
    load_case("clean");
    ping_len = int'(case_ping_len);
    out_count = int'(case_grid_count) * ping_len;
    for (int i = 0; i < out_count; i++)
      out_mem[i] = {2'b00, i % ping_len == 0, i % ping_len == ping_len - 1, 32'h0};
    compare_data = 0;
    case_name = "clean ended in ping 6";

    start_streams(100, 100);
    run_actions(0);
    while (sample_index < 6 * ping_len + ping_len / 2)
      @(posedge clk);
    ahb_write(ADDR_CTRL, 32'h3, 0);
    samples_at_end = sample_index;
    headers_at_end = header_index;
    ahb_check(ADDR_STATUS, STATUS_RUNNING | STATUS_ENDING);
    wait_outputs();
    repeat (200) @(posedge clk);

    if (header_index != headers_at_end)
      fail($sformatf("%0d header beats taken after END_TRACK", header_index - headers_at_end));
    if (sample_index % ping_len != 0 || sample_index > (samples_at_end / ping_len + 1) * ping_len)
      fail($sformatf("%0d samples taken in all, %0d when END_TRACK was written: not the end of that ping",
                     sample_index, samples_at_end));
    if (out_index != out_count)
      fail($sformatf("%0d output beats after END_TRACK in ping 6, expected %0d", out_index, out_count));
    ahb_check(ADDR_PING_COUNT, 32'(sample_index / ping_len));
    ahb_check(ADDR_LINE_COUNT, case_grid_count);
    ahb_check(ADDR_STATUS, STATUS_DONE);
    $display("END_TRACK in ping 6: %0d pings written, %0d lines checked for framing", sample_index / ping_len, line_index);
    stop_streams();
    compare_data = 1;
  endtask

  // A track of 560 pings with a grid point on every 32nd ping, so that the ping count, the grid
  // search and the ring hold all run past ping 512. The bench builds the pings itself and the
  // model has no case for them, so only the framing of the lines and the counts are compared.
  task automatic test_long_track();
    localparam int PINGS = 560;
    localparam int LINES = 18;
    localparam int PING_LEN = 64;
    localparam logic [31:0] GRID_STEP = 32'h0020_0000;

    ahb_write(ADDR_CTRL, 32'h0, 0);
    for (int ping = 0; ping < PINGS; ping++) begin
      for (int beat = 0; beat < 9; beat++)
        header_mem[9 * ping + beat] = {3'b000, beat == 8, beat == 0 ? 64'(ping) << 16 : 64'h0};
      for (int bin = 0; bin < PING_LEN; bin++)
        sample_mem[PING_LEN * ping + bin] = {3'b000, bin == PING_LEN - 1, $urandom};
    end
    for (int i = 0; i < LINES * PING_LEN; i++)
      out_mem[i] = {2'b00, i % PING_LEN == 0, i % PING_LEN == PING_LEN - 1, 32'h0};
    header_count = 9 * PINGS;
    sample_count = PING_LEN * PINGS;
    out_count = LINES * PING_LEN;
    case_ping_len = PING_LEN;
    case_grid_count = LINES;
    compare_data = 0;
    case_name = "long track";

    start_streams(100, 100);
    ahb_write(ADDR_ERROR, 32'h3F, 0);
    ahb_write(ADDR_PING_LEN, PING_LEN, 0);
    ahb_write(ADDR_GRID_START, 32'h0, 0);
    ahb_write(ADDR_GRID_STEP, GRID_STEP, 0);
    ahb_write(ADDR_GRID_COUNT, LINES, 0);
    ahb_write(ADDR_CTRL, 32'h1, 0);
    wait_inputs();
    wait_outputs();
    repeat (200) @(posedge clk);

    if (out_index != out_count)
      fail($sformatf("long track: %0d output beats, expected %0d", out_index, out_count));
    ahb_check(ADDR_PING_COUNT, PINGS);
    ahb_check(ADDR_LINE_COUNT, LINES);
    ahb_check(ADDR_STATUS, STATUS_DONE);
    ahb_check(ADDR_ERROR, 32'h0);
    $display("long track: %0d pings written, %0d lines checked for framing", PINGS, line_index);
    stop_streams();
    compare_data = 1;
  endtask

  // Clearing ENABLE in mid-traffic holds the datapath in reset and abandons the track, while
  // the configuration stays. The same case then runs again from its first beat, fully checked.
  task automatic test_enable_cleared();
    int beats;

    start_streams(100, 100);
    run_actions(0);
    wait_output_beats(100);
    ahb_write(ADDR_CTRL, 32'h0, 0);
    beats = out_index;

    // A few cycles are allowed for the datapath reset to reach the ports.
    repeat (4) @(posedge clk);
    repeat (100) begin
      @(posedge clk);
      if (s_axis_sample_tready !== 1'b0 || s_axis_header_tready !== 1'b0 || m_axis_out_tvalid !== 1'b0) begin
        fail("a stream is still active after CTRL.ENABLE was cleared in mid-traffic");
        break;
      end
    end
    $display("ENABLE cleared at %t after %0d output beats", $realtime, beats);
    stop_streams();
    ahb_check(ADDR_PING_LEN, case_ping_len);
    ahb_check(ADDR_GRID_COUNT, case_grid_count);
    ahb_check(ADDR_CTRL, 32'h0);
    run_case(100, 100);
  endtask

  task automatic test_core_reset();
    bit error;
    bit abandoned;
    logic [31:0] value;
    int waits;
    longint release_cycle;

    reset_both(0);
    load_case("clean");
    start_streams(100, 100);
    run_actions(0);
    wait_output_beats(100);

    // Core reset while a core register read is in flight
    fork
      ahb_transfer(0, ADDR_STATUS, 32'h0, HSIZE_WORD, error, value, waits, abandoned);
      begin
        wait (ahb_data_phase);
        #7.1;
        rst_n = 1'b0;
        enable_requested = 0;
      end
    join
    if (abandoned || !error)
      fail("read of STATUS in flight when rst_n asserted did not end with ERROR");
    $display("core reset asserted at %t with %0d output beats taken", $realtime, out_index);

    // The same case is offered again from its first beat and must wait for ENABLE.
    stop_streams();
    start_streams(100, 100);

    // Bus traffic during core reset
    repeat (3) begin
      ahb_check(ADDR_ID, BLOCK_ID);
      ahb_read_error(ADDR_CTRL);
      ahb_write(ADDR_GRID_START, 32'h0003_0000, 1);
      ahb_read_error(ADDR_PING_LEN);
      ahb_write(ADDR_KERNEL, 32'h0000_1000, 1);
    end

    // First cycle after release: streams are offered, a core register read starts on the bus
    @(posedge hclk);
    ahb_edge_time = $realtime;
    fork
      ahb_transfer(0, ADDR_PING_LEN, 32'h0, HSIZE_WORD, error, value, waits, abandoned);
      begin
        #1.7;
        rst_n = 1'b1;
        release_cycle = cycle;
        @(posedge clk);
        if (s_axis_sample_tready !== 1'b0 || s_axis_header_tready !== 1'b0)
          fail("a stream is ready in the first cycle after rst_n is released");
      end
    join
    if (abandoned)
      fail("read of PING_LEN in the first cycle after rst_n release got no response");
    else if (!error && value !== 32'd2048)
      fail($sformatf("read of PING_LEN in the first cycle after rst_n release: OKAY with %08h, not the reset value", value));
    else
      $display("read of PING_LEN in the first cycle after rst_n release: %s", error ? "ERROR" : "OKAY 2048");

    // Configuration back at reset values
    ahb_check(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_PING_LEN, 32'd2048);
    ahb_check(ADDR_GRID_START, 32'h0);
    ahb_check(ADDR_GRID_STEP, 32'h0001_0000);
    ahb_check(ADDR_GRID_COUNT, 32'h0);
    ahb_check(ADDR_ERROR, 32'h0);
    if (sample_index != 0 || header_index != 0)
      fail("a stream took a beat after core reset before CTRL.ENABLE was written");

    // The case from reset, fully checked
    run_actions(0);
    wait_inputs();
    run_actions(1);
    wait_outputs();
    repeat (200) @(posedge clk);
    if (out_index != out_count)
      fail($sformatf("case clean after core reset: %0d output beats, expected %0d", out_index, out_count));
    $display("case clean after core reset: %0d output beats checked", out_index);

    // Core reset while a request crosses the bridge, one bus cycle later than the first one
    fork
      ahb_transfer(0, ADDR_LINE_COUNT, 32'h0, HSIZE_WORD, error, value, waits, abandoned);
      begin
        wait (ahb_data_phase);
        @(posedge hclk);
        #7.1;
        rst_n = 1'b0;
        enable_requested = 0;
      end
    join
    if (abandoned || !error)
      fail("read of LINE_COUNT crossing the bridge when rst_n asserted did not end with ERROR");
    stop_streams();
    repeat (4) @(posedge hclk);
    release_core_reset();
    repeat (8) @(posedge clk);
    ahb_check(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_LINE_COUNT, 32'h0);
  endtask

  // ENABLE cleared soon after the ring has wrapped to slot 0 with lines running, at steps of one lane
  // write, and each time the same track again from its start. No ring write of the cut track that
  // still waits in a lane may reach the first pings of the new one.
  task automatic test_enable_after_wrap();
    reset_both(0);
    load_case("short");
    for (int cut = WRAP_CUT_FIRST; cut <= WRAP_CUT_LAST; cut += 4) begin
      start_streams(100, 100);
      if (cut == WRAP_CUT_FIRST)
        run_actions(0);
      else
        ahb_write(ADDR_CTRL, 32'h1, 0);
      while (sample_index < 16 * int'(case_ping_len))
        @(posedge clk);
      repeat (cut) @(posedge clk);
      ahb_write(ADDR_CTRL, 32'h0, 0);
      $display("ENABLE cleared %0d cycles into ping 16, %0d output beats taken", cut, out_index);
      stop_streams();

      start_streams(100, 100);
      ahb_write(ADDR_CTRL, 32'h1, 0);
      wait_inputs();
      run_actions(1);
      wait_outputs();
      repeat (200) @(posedge clk);
      if (out_index != out_count)
        fail($sformatf("case %s after ENABLE was cleared in ping 16: %0d output beats, expected %0d",
                       case_name, out_index, out_count));
      ahb_write(ADDR_CTRL, 32'h0, 0);
      stop_streams();
    end
  endtask

  // A write of GRID_START cut by a core reset at 2 ns steps across its whole transfer. Whether or
  // not the write took effect first, the register must hold its reset value afterwards, so a
  // write replayed after the release fails.
  task automatic test_reset_sweep();
    bit error;
    bit abandoned;
    logic [31:0] value;
    int waits;
    int steps;
    int errors_seen;

    // The sweep runs two bus cycles past the end of an uncut write.
    ahb_transfer(1, ADDR_GRID_START, 32'h0003_0000, HSIZE_WORD, error, value, waits, abandoned);
    if (error || abandoned)
      fail("write of GRID_START before the sweep did not end with OKAY");
    steps = 10 * (waits + 3);

    errors_seen = 0;
    for (int step = 0; step < steps; step++) begin
      fork
        ahb_transfer(1, ADDR_GRID_START, 32'h0003_0000 + 32'(step), HSIZE_WORD, error, value, waits, abandoned);
        begin
          wait (ahb_data_phase);
          #(0.5 + 2.0 * step);
          rst_n = 1'b0;
          enable_requested = 0;
        end
      join
      if (abandoned)
        fail($sformatf("write of GRID_START cut by rst_n %0d ns into its data phase got no response", 2 * step));
      errors_seen += int'(error);

      repeat (4) @(posedge hclk);
      release_core_reset();
      repeat (8) @(posedge clk);
      ahb_check(ADDR_GRID_START, 32'h0);
    end
    $display("core reset across a GRID_START write: %0d of %0d writes ended with ERROR", errors_seen, steps);
  endtask

  task automatic test_ahb_reset();
    bit error;
    bit abandoned;
    logic [31:0] value;
    logic [31:0] old_start;
    logic [31:0] new_start;
    logic [31:0] new_step;
    int waits;
    int beats_before;
    int inputs_before;
    int cuts;
    int kept;

    reset_both(0);
    load_case("clean");
    start_streams(100, 100);
    run_actions(0);
    wait_output_beats(100);
    ahb_check(ADDR_STATUS, STATUS_RUNNING);

    // Bus reset while a core register read is in flight
    fork
      ahb_transfer(0, ADDR_STATUS, 32'h0, HSIZE_WORD, error, value, waits, abandoned);
      begin
        wait (ahb_data_phase);
        #4.1;
        hresetn = 1'b0;
      end
    join
    if (!abandoned)
      fail("read of STATUS was not in flight when hresetn asserted");
    beats_before = out_index;
    inputs_before = sample_index;
    $display("bus reset asserted at %t with %0d output beats taken", $realtime, out_index);

    // The core keeps running while the bus is in reset.
    repeat (40) @(posedge hclk);
    if (out_index == beats_before && sample_index == inputs_before)
      fail("no stream progress while hresetn is low");

    // A read presented in the first cycle after release is held and completed.
    @(posedge hclk);
    #DRIVE_SKEW;
    hresetn = 1'b1;
    ahb_start_now = 1;
    ahb_transfer(0, ADDR_PING_LEN, 32'h0, HSIZE_WORD, error, value, waits, abandoned);
    if (abandoned || error)
      fail("read of PING_LEN in the first cycle after hresetn release did not end with OKAY");
    else if (value !== case_ping_len)
      fail($sformatf("read of PING_LEN in the first cycle after hresetn release: %08h, expected %08h", value, case_ping_len));
    if (waits < 1)
      fail("read of PING_LEN in the first cycle after hresetn release had no wait state");
    $display("read in the first cycle after hresetn release: %0d wait states", waits);

    wait_inputs();
    run_actions(1);
    wait_outputs();
    repeat (200) @(posedge clk);
    if (out_index != out_count)
      fail($sformatf("case clean across bus reset: %0d output beats, expected %0d", out_index, out_count));
    $display("case clean across bus reset: %0d output beats checked", out_index);
    stop_streams();

    // A write cut by hresetn takes effect completely or not at all. The cut moves one clk edge at
    // a time from the address phase to beyond the end of an uncut write, so one of them falls on
    // the edge after the bridge request rises. Old and new values share no bit, so a cleared or
    // mixed word is seen.
    ahb_write(ADDR_CTRL, 32'h0, 0);
    ahb_transfer(1, ADDR_GRID_START, 32'h0, HSIZE_WORD, error, value, waits, abandoned);
    if (error || abandoned)
      fail("write of GRID_START before the hresetn sweep did not end with OKAY");
    cuts = 2 * (waits + 3);
    kept = 0;
    for (int cut = 1; cut <= cuts; cut++) begin
      old_start = 32'hC3A5_0000 | 32'(cut);
      new_start = ~old_start;
      ahb_write(ADDR_GRID_START, old_start, 0);
      fork
        ahb_transfer(1, ADDR_GRID_START, new_start, HSIZE_WORD, error, value, waits, abandoned);
        begin
          wait (ahb_data_phase);
          repeat (cut) @(posedge clk);
          #1.0;
          hresetn = 1'b0;
        end
      join
      repeat (5) @(posedge hclk);

      // A write presented in the first cycle after release is held and takes effect. HREADY is
      // driven high for its address phase, as the bus gives it after an idle cycle.
      new_step = 32'h0002_8000 + 32'(cut);
      @(posedge hclk);
      #DRIVE_SKEW;
      hresetn = 1'b1;
      other_slave = 1'b1;
      ahb_start_now = 1;
      fork
        ahb_transfer(1, ADDR_GRID_STEP, new_step, HSIZE_WORD, error, value, waits, abandoned);
        begin
          @(posedge hclk);
          #DRIVE_SKEW;
          other_slave = 1'b0;
        end
      join
      if (abandoned || error)
        fail("write of GRID_STEP in the first cycle after hresetn release did not end with OKAY");
      else if (waits < 1)
        fail("write of GRID_STEP in the first cycle after hresetn release had no wait state");
      ahb_read(ADDR_GRID_START, value);
      if (value !== old_start && value !== new_start)
        fail($sformatf("GRID_START after a write cut by hresetn %0d clk edges into its data phase: %08h, neither %08h nor %08h",
                       cut, value, old_start, new_start));
      kept += int'(value === old_start);
      ahb_check(ADDR_GRID_STEP, new_step);
    end
    $display("hresetn across a GRID_START write at %0d clk edges: %0d kept the old value", cuts, kept);
  endtask

  task automatic test_bist();
    logic [31:0] value;

    // BIST from reset, with both streams offered
    reset_both(1);
    load_case("clean");
    start_streams(100, 100);
    checking = 0;
    wait_bist_done(0);
    ahb_check(ADDR_STATUS, STATUS_BIST_DONE);
    ahb_write(ADDR_KERNEL, 32'h0000_4000, 1);
    ahb_read_error(ADDR_KERNEL + 12'h3FC);
    ahb_check(ADDR_PING_LEN, 32'd2048);
    ahb_write(ADDR_CTRL, 32'h1, 0);
    repeat (100) @(posedge clk);
    if (sample_index != 0 || header_index != 0)
      fail("a stream took a beat while bist_en is high");
    stop_streams();

    // Functional operation after a reset with bist_en low
    assert_core_reset();
    #1.3;
    bist_en = 1'b0;
    release_core_reset();
    repeat (8) @(posedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail still set after a reset with bist_en low");
    ahb_check(ADDR_STATUS, 32'h0);
    run_case(100, 100);

    // Core reset in mid-traffic into BIST
    start_streams(100, 100);
    run_actions(0);
    wait_output_beats(100);
    assert_core_reset();
    #1.3;
    bist_en = 1'b1;
    stop_streams();
    release_core_reset();
    wait_bist_done(0);
    ahb_read(ADDR_STATUS, value);
    if ((value & (STATUS_BIST_DONE | STATUS_BIST_FAIL)) !== STATUS_BIST_DONE)
      fail($sformatf("STATUS after BIST in mid-traffic: %08h", value));

    // Core reset in the middle of BIST, with bist_en kept high. The cuts fall on two neighbouring
    // cycles of the element that reads ones, so one of them stops a read. Each release starts BIST
    // afresh, and nothing of the cut run may show in bist_fail.
    assert_core_reset();
    release_core_reset();
    for (int offset = 0; offset < 2; offset++) begin
      while (cycles_since_reset < BIST_CUT_CYCLES + offset)
        @(posedge clk);
      assert_core_reset();
      release_core_reset();
      repeat (8) @(posedge clk);
      if (bist_fail !== 1'b0 || bist_done !== 1'b0)
        fail($sformatf("bist_fail %b bist_done %b after BIST was cut by a core reset %0d cycles in",
                       bist_fail, bist_done, BIST_CUT_CYCLES + offset));
    end
    wait_bist_done(0);

    // BIST again with a stuck bit in one memory at a time, so that every engine and every input
    // of the fail OR is seen alone
    if (bist_fault) begin
      for (int memory = 0; memory <= 4; memory++) begin
        assert_core_reset();
        faulty_memory = memory;
        release_core_reset();
        wait_bist_done(1);
        ahb_read(ADDR_STATUS, value);
        if ((value & (STATUS_BIST_DONE | STATUS_BIST_FAIL)) !== (STATUS_BIST_DONE | STATUS_BIST_FAIL))
          fail($sformatf("STATUS after BIST over a stuck bit in %s: %08h, BIST_DONE and BIST_FAIL expected",
                         memory < 4 ? $sformatf("the ring of lane %0d", memory) : "the kernel memory", value));
      end
      faulty_memory = -1;
    end
  endtask

  // Framing recovery with sources that wait for the port, and with one that runs ahead
  task automatic test_framing_ordered();
    test_stalls("framing_handshake", 70, 70);
    test_stalls("framing_overlap", 70, 70);
    test_stalls("framing_ahead", 70, 70);
  endtask

  // A header with its tlast misplaced, sent alone on the header stream
  task automatic send_bad_header(input int beats);
    for (int i = 0; i < beats; i++)
      header_mem[i] = {4'h0, 32'h0, 32'(i) << 16};
    header_mem[beats - 1][64] = 1'b1;
    header_count = beats;
    sample_count = 0;
    out_count = 0;
    case_name = $sformatf("header of %0d beats", beats);
    start_streams(100, 100);
    wait_inputs();
    repeat (20) @(posedge clk);
  endtask

  task automatic test_registers();
    bit error;
    bit abandoned;
    logic [31:0] value;
    int waits;

    reset_both(0);

    // Reset values
    ahb_check(ADDR_ID, BLOCK_ID);
    ahb_check(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_STATUS, 32'h0);
    ahb_check(ADDR_ERROR, 32'h0);
    ahb_check(ADDR_PING_LEN, 32'd2048);
    ahb_check(ADDR_GRID_START, 32'h0);
    ahb_check(ADDR_GRID_STEP, 32'h0001_0000);
    ahb_check(ADDR_GRID_COUNT, 32'h0);
    ahb_check(ADDR_PING_COUNT, 32'h0);
    ahb_check(ADDR_LINE_COUNT, 32'h0);

    // Configuration registers
    ahb_write(ADDR_PING_LEN, 32'd64, 0);
    ahb_check(ADDR_PING_LEN, 32'd64);
    ahb_write(ADDR_PING_LEN, 32'd2048, 0);
    ahb_check(ADDR_PING_LEN, 32'd2048);
    ahb_write(ADDR_PING_LEN, 32'd72, 0);
    ahb_check(ADDR_PING_LEN, 32'd72);
    ahb_write(ADDR_PING_LEN, 32'd63, 1);
    ahb_write(ADDR_PING_LEN, 32'd2056, 1);
    ahb_write(ADDR_PING_LEN, 32'd100, 1);
    ahb_write(ADDR_PING_LEN, 32'd0, 1);
    ahb_write(ADDR_PING_LEN, 32'd56, 1);
    ahb_check(ADDR_PING_LEN, 32'd72);
    ahb_write(ADDR_GRID_START, 32'hDEAD_BEEF, 0);
    ahb_check(ADDR_GRID_START, 32'hDEAD_BEEF);
    ahb_write(ADDR_GRID_STEP, 32'h8001_8000, 0);
    ahb_check(ADDR_GRID_STEP, 32'h8001_8000);
    ahb_write(ADDR_GRID_COUNT, 32'hFFFF_1234, 0);
    ahb_check(ADDR_GRID_COUNT, 32'h0000_1234);

    // END_TRACK alone is ignored while ENABLE is clear.
    ahb_write(ADDR_CTRL, 32'h2, 0);
    ahb_check(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_STATUS, 32'h0);

    // Read-only registers ignore writes
    ahb_write(ADDR_ID, 32'h0, 0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF, 0);
    ahb_write(ADDR_PING_COUNT, 32'h0000_0055, 0);
    ahb_write(ADDR_LINE_COUNT, 32'h0000_0055, 0);
    ahb_check(ADDR_ID, BLOCK_ID);
    ahb_check(ADDR_STATUS, 32'h0);
    ahb_check(ADDR_PING_COUNT, 32'h0);
    ahb_check(ADDR_LINE_COUNT, 32'h0);

    // Non-word and unmapped transfers
    for (int size = 0; size < 8; size++) begin
      if (size == HSIZE_WORD)
        continue;
      ahb_refused(1, ADDR_GRID_START, 3'(size));
      ahb_refused(0, ADDR_GRID_START, 3'(size));
      ahb_refused(0, ADDR_ID, 3'(size));
    end
    ahb_refused(1, ADDR_KERNEL, 3'b001);
    ahb_check(ADDR_GRID_START, 32'hDEAD_BEEF);
    foreach (unmapped[i]) begin
      ahb_refused(1, unmapped[i], HSIZE_WORD);
      ahb_refused(0, unmapped[i], HSIZE_WORD);
    end
    ahb_check(ADDR_GRID_STEP, 32'h8001_8000);

    // Kernel words while ENABLE is clear
    ahb_write(ADDR_KERNEL, 32'h0000_7FFF, 0);
    ahb_write(ADDR_KERNEL + 12'h004, 32'hFFFF_8001, 0);
    ahb_write(ADDR_KERNEL + 12'h3FC, 32'h0000_1234, 0);
    ahb_check(ADDR_KERNEL, 32'h0000_7FFF);
    ahb_check(ADDR_KERNEL + 12'h004, 32'h0000_8001);
    ahb_check(ADDR_KERNEL + 12'h3FC, 32'h0000_1234);

    // A transfer for another slave and an idle transfer are ignored.
    ahb_edge();
    #DRIVE_SKEW;
    hsel = 1'b0;
    haddr = ADDR_GRID_START;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = HSIZE_WORD;
    ahb_edge();
    #DRIVE_SKEW;
    other_slave = 1'b1;
    htrans = HTRANS_IDLE;
    hwdata = 32'h1111_1111;
    ahb_edge();
    #DRIVE_SKEW;
    other_slave = 1'b0;
    hsel = 1'b1;
    haddr = ADDR_GRID_STEP;
    htrans = HTRANS_IDLE;
    hwrite = 1'b1;
    ahb_edge();
    #DRIVE_SKEW;
    hsel = 1'b0;
    hwrite = 1'b0;
    hwdata = 32'h2222_2222;
    ahb_edge();
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("an IDLE transfer did not get a zero-wait OKAY response");
    ahb_check(ADDR_GRID_START, 32'hDEAD_BEEF);
    ahb_check(ADDR_GRID_STEP, 32'h8001_8000);

    // With ENABLE set, configuration and kernel are closed
    ahb_write(ADDR_PING_LEN, 32'd64, 0);
    ahb_write(ADDR_GRID_COUNT, 32'd3, 0);
    ahb_write(ADDR_CTRL, 32'h1, 0);
    ahb_check(ADDR_CTRL, 32'h1);
    ahb_check(ADDR_STATUS, STATUS_RUNNING);
    ahb_write(ADDR_PING_LEN, 32'd128, 1);
    ahb_write(ADDR_GRID_START, 32'h0000_8000, 1);
    ahb_write(ADDR_GRID_STEP, 32'h0002_0000, 1);
    ahb_write(ADDR_GRID_COUNT, 32'd9, 1);
    ahb_write(ADDR_KERNEL + 12'h008, 32'h0000_0100, 1);
    ahb_read_error(ADDR_KERNEL);
    ahb_check(ADDR_PING_LEN, 32'd64);
    ahb_check(ADDR_GRID_START, 32'hDEAD_BEEF);
    ahb_check(ADDR_GRID_STEP, 32'h8001_8000);
    ahb_check(ADDR_GRID_COUNT, 32'd3);

    // Sticky error bits, cleared by writing ones
    send_bad_header(3);
    ahb_check(ADDR_ERROR, ERROR_HEADER_SHORT);
    ahb_write(ADDR_ERROR, 32'h0, 0);
    ahb_check(ADDR_ERROR, ERROR_HEADER_SHORT);
    ahb_write(ADDR_ERROR, ~ERROR_HEADER_SHORT, 0);
    ahb_check(ADDR_ERROR, ERROR_HEADER_SHORT);
    ahb_write(ADDR_ERROR, ERROR_HEADER_SHORT, 0);
    ahb_check(ADDR_ERROR, 32'h0);

    send_bad_header(11);
    ahb_check(ADDR_ERROR, ERROR_HEADER_LONG);
    ahb_write(ADDR_ERROR, 32'hFFFF_FFFF, 0);
    ahb_check(ADDR_ERROR, 32'h0);
    ahb_check(ADDR_PING_COUNT, 32'h0);
    ahb_check(ADDR_LINE_COUNT, 32'h0);
    stop_streams();

    // Clearing ENABLE opens the configuration again
    ahb_write(ADDR_CTRL, 32'h0, 0);
    ahb_check(ADDR_CTRL, 32'h0);
    ahb_check(ADDR_STATUS, 32'h0);
    ahb_write(ADDR_GRID_COUNT, 32'd9, 0);
    ahb_check(ADDR_GRID_COUNT, 32'd9);
    ahb_check(ADDR_KERNEL + 12'h3FC, 32'h0000_1234);
  endtask

  // STALLED OUTPUT
  // m_axis_out_tready falls in the middle of line 4 for 8 cycles in one track and for 2 in the next,
  // with every stream at full rate otherwise. With +latency the output bound is judged for every bin
  // whose bank read came after the stall.
  task automatic test_output_stall();
    int lengths [2] = '{8, 2};

    latency_on = latency_probes;
    foreach (lengths[i]) begin
      reset_both(0);
      load_case("output_stall");
      $display("case output_stall: m_axis_out_tready low for %0d cycles in line 4", lengths[i]);
      stall_beats = '{4 * int'(case_ping_len) + int'(case_ping_len) / 2};
      stall_lengths = '{lengths[i]};
      if (latency_on)
        start_latency();
      run_case(100, 100);
      if (stall_beats.size() != 0 || stall_left != 0)
        fail($sformatf("output_stall: the stall of %0d cycles did not happen", lengths[i]));
      if (latency_on) begin
        report_latency();
        if (outputs_stalled == 0 || outputs_measured < out_count / 2)
          fail($sformatf("output_stall: %0d bins measured and %0d stalled, not a stall in mid-track", outputs_measured,
                         outputs_stalled));
      end
      stop_streams();
    end
  endtask

  // m_axis_out_tready falls in the middle of lines 4, 6, 8, 10, 12 and 14 for 2, 1, 3, 4, 5 and 6 cycles of
  // one track. With +latency the output bound is judged for every bin of every line, unless
  // m_axis_out_tready was low between its last bank read and its output.
  task automatic test_short_stalls();
    int lengths [6] = '{2, 1, 3, 4, 5, 6};
    int line;

    latency_on = latency_probes;
    reset_both(0);
    load_case("output_stall");
    stall_beats.delete();
    stall_lengths.delete();
    foreach (lengths[i]) begin
      stall_beats.push_back((4 + 2 * i) * int'(case_ping_len) + int'(case_ping_len) / 2);
      stall_lengths.push_back(lengths[i]);
    end
    $display("case output_stall: m_axis_out_tready low for 2, 1, 3, 4, 5 and 6 cycles in lines 4 to 14");
    if (latency_on)
      start_latency();
    run_case(100, 100);
    if (stall_beats.size() != 0 || stall_left != 0)
      fail($sformatf("short_stalls: %0d of the 6 stalls did not happen", stall_beats.size() + int'(stall_left != 0)));
    if (latency_on) begin
      foreach (lengths[i]) begin
        line = 4 + 2 * i;
        $display("short_stalls: %0d-cycle stall in line %0d, %0d bins of the line over %0d edges, at most %0d",
                 lengths[i], line, line_outputs_late[line], OUTPUT_BOUND, line_latency_max[line]);
      end
      report_latency();
      if (outputs_stalled == 0 || outputs_measured < out_count / 2)
        fail($sformatf("short_stalls: %0d bins measured and %0d stalled, not short stalls in mid-track",
                       outputs_measured, outputs_stalled));
    end
    stop_streams();
  endtask

  // Every ping after the first must take exactly N cycles at the input, from the end of one ping to
  // the end of the next, since every stream runs at full rate. With +latency both bounds are also
  // judged where the case has window delays inside the write bound's range. A track that may take more
  // than N cycles a ping gives its own limit, and a limit on any two pings in a row where the block must
  // make up a slow ping in the next.
  task automatic test_ping_rate(input string name, input bit window_in_range, input bit built = 0,
                                input int ping_limit = 0, input int pair_limit = 0);
    int pings;
    int limit;
    longint cycles;
    longint worst;
    longint worst_pair;
    int slow;
    int slow_pairs;

    latency_on = latency_probes && window_in_range;
    reset_both(0);
    if (!built)
      load_case(name);
    if (latency_on)
      start_latency();
    run_case(100, 100);
    if (latency_on)
      report_latency(built ? {name, " latency"} : "latency", built ? name : "");
    pings = header_count / 9;
    if (ping_ends != pings) begin
      fail($sformatf("%s: %0d pings ended, expected %0d", name, ping_ends, pings));
      return;
    end

    if (pings < 2 || (pair_limit > 0 && pings < 3))
      fail($sformatf("%s: %0d pings, too few to time", name, pings));

    limit = ping_limit > 0 ? ping_limit : int'(case_ping_len);
    worst = 0;
    slow = 0;
    for (int ping = 1; ping < pings; ping++) begin
      cycles = ping_end_cycle[ping] - ping_end_cycle[ping - 1];
      if (cycles > worst)
        worst = cycles;
      if (cycles > longint'(limit)) begin
        slow++;
        $display("%s: ping %0d takes %0d cycles at the input", name, ping, cycles);
      end
    end
    $display("%s: pings 1 to %0d take at most %0d cycles at the input, %0d of them more than %0d", name, pings - 1,
             worst, slow, limit);
    $display("FIGURE %s_ping_cycles %0d", name, worst);
    if (slow > 0)
      fail($sformatf("%s: %0d pings take more than %0d cycles, at most %0d", name, slow, limit, worst));

    // Pairs of pings in a row
    if (pair_limit > 0) begin
      worst_pair = 0;
      slow_pairs = 0;
      for (int ping = 2; ping < pings; ping++) begin
        cycles = ping_end_cycle[ping] - ping_end_cycle[ping - 2];
        if (cycles > worst_pair)
          worst_pair = cycles;
        if (cycles > longint'(pair_limit)) begin
          slow_pairs++;
          $display("%s: pings %0d and %0d take %0d cycles at the input", name, ping - 1, ping, cycles);
        end
      end
      $display("%s: pings 1 to %0d take at most %0d cycles two in a row, %0d pairs more than %0d", name, pings - 1,
               worst_pair, slow_pairs, pair_limit);
      $display("FIGURE %s_pair_cycles %0d", name, worst_pair);
      if (slow_pairs > 0)
        fail($sformatf("%s: %0d pairs of pings take more than %0d cycles, at most %0d", name, slow_pairs, pair_limit,
                       worst_pair));
    end
    stop_streams();
  endtask

  // WINDOW DELAY FALLS
  // Tracks of one line a ping at full rate, whose delay the bench sets itself: each ping's delay start and
  // first, second and third differences in Q20.44 bins. The model has no case for them, so lines are checked
  // for framing only. The kernel gets the words that taps at whole spacings read, so that the lines are not all
  // zero. A track whose delay leaves [-8, 8) bins must end with DELAY_CLAMP set.
  localparam int FALL_PING_LEN = 64;
  localparam longint HALF_BIN = longint'(1) << 43;
  localparam longint BIN = longint'(1) << 44;

  // Whether the window delay clamps anywhere in a ping with these delay terms, and its lowest and highest value
  // up to the clamp
  function automatic bit window_clamps(longint start, longint step, longint second, longint third, int ping_len,
                                       output int lowest, output int highest);
    logic [63:0] delay;
    logic [63:0] first;
    logic [63:0] bend;
    longint whole;
    longint window;
    longint stepped;

    delay = start;
    first = step;
    bend = second;
    window = 0;
    lowest = 8;
    highest = -9;
    for (int bin = 0; bin < ping_len; bin++) begin
      whole = longint'($signed(delay) >>> 44);
      stepped = bin == 0 ? whole : window + clamp(int'(whole - window), -1, 1);
      if (bin > 0 && stepped != whole)
        return 1;
      if (stepped < -8 || stepped > 7)
        return 1;
      window = stepped;
      if (window < lowest)
        lowest = int'(window);
      if (window > highest)
        highest = int'(window);
      delay += first;
      first += bend;
      bend += third;
    end
    return 0;
  endfunction

  // Delay term in bins to the nearest Q20.44 value
  function automatic longint q44(real value);
    return longint'(value * real'(BIN));
  endfunction

  // A track whose window delays are not those that its case states fails, so that a wrong constant cannot
  // pass as another case.
  function automatic void expect_windows(string name, longint start, longint step, longint second, int ping_len,
                                         int lowest, int highest);
    int low;
    int high;

    if (window_clamps(start, step, second, 0, ping_len, low, high))
      fail($sformatf("%s: the window delay clamps in a ping that starts at %0d bins", name, start >>> 44));
    else if (low != lowest || high != highest)
      fail($sformatf("%s: window delays from %0d to %0d in a ping, expected %0d to %0d", name, low, high, lowest,
                     highest));
  endfunction

  task automatic build_delay_track(input string name, input longint starts [$], input longint step, input int pings,
                                   input longint second = 0, input longint third = 0,
                                   input int ping_len = FALL_PING_LEN);
    int action;
    int index;
    int lowest;
    int highest;
    logic [31:0] errors;

    header_count = moco_pkg::HEADER_BEATS * pings;
    sample_count = ping_len * pings;
    out_count = ping_len * pings;
    for (int ping = 0; ping < pings; ping++) begin
      for (int beat = 0; beat < moco_pkg::HEADER_BEATS; beat++)
        header_mem[moco_pkg::HEADER_BEATS * ping + beat] = {3'b000, beat == moco_pkg::HEADER_BEATS - 1, 64'h0};
      header_mem[moco_pkg::HEADER_BEATS * ping][63:0] = 64'(ping) << 16;
      header_mem[moco_pkg::HEADER_BEATS * ping + 1][63:0] = starts[ping % starts.size()];
      header_mem[moco_pkg::HEADER_BEATS * ping + 2][63:0] = step;
      header_mem[moco_pkg::HEADER_BEATS * ping + 3][63:0] = second;
      header_mem[moco_pkg::HEADER_BEATS * ping + 4][63:0] = third;
    end
    errors = '0;
    foreach (starts[i])
      if (window_clamps(starts[i], step, second, third, ping_len, lowest, highest))
        errors = ERROR_DELAY_CLAMP;
    for (int i = 0; i < sample_count; i++)
      sample_mem[i] = {3'b000, i % ping_len == ping_len - 1, $urandom};
    for (int i = 0; i < out_count; i++)
      out_mem[i] = {2'b00, i % ping_len == 0, i % ping_len == ping_len - 1, 32'h0};

    // Setup and end of track
    action = 0;
    setup_mem[action++] = {OP_WRITE, 32'(ADDR_CTRL), 32'h0};
    setup_mem[action++] = {OP_WRITE, 32'(ADDR_ERROR), 32'h3F};
    setup_mem[action++] = {OP_WRITE, 32'(ADDR_PING_LEN), 32'(ping_len)};
    setup_mem[action++] = {OP_WRITE, 32'(ADDR_GRID_START), 32'h0};
    setup_mem[action++] = {OP_WRITE, 32'(ADDR_GRID_STEP), 32'h0001_0000};
    setup_mem[action++] = {OP_WRITE, 32'(ADDR_GRID_COUNT), 32'(pings)};
    for (int distance = 0; distance < moco_pkg::TAPS / 2; distance++) begin
      index = int'((longint'(distance) * 65536 * ((1 << 18) / moco_pkg::TAPS)) >> 24);
      setup_mem[action++] = {OP_WRITE, 32'(ADDR_KERNEL) + 32'(4 * index), 32'(16384 >> distance)};
    end
    setup_mem[action++] = {OP_WRITE, 32'(ADDR_CTRL), 32'h1};
    setup_mem[action] = '0;
    action = 0;
    finish_mem[action++] = {OP_WRITE, 32'(ADDR_CTRL), 32'h3};
    finish_mem[action++] = {8'h05, 64'h0};
    finish_mem[action++] = {OP_READ_CHECK, 32'(ADDR_ERROR), errors};
    finish_mem[action++] = {OP_READ_CHECK, 32'(ADDR_PING_COUNT), 32'(pings)};
    finish_mem[action++] = {OP_READ_CHECK, 32'(ADDR_LINE_COUNT), 32'(pings)};
    finish_mem[action++] = {OP_READ_CHECK, 32'(ADDR_STATUS), STATUS_DONE};
    finish_mem[action] = '0;

    case_name = name;
    case_ping_len = ping_len;
    case_grid_count = pings;
    case_flags = 32'h1;
    $display("case %s: %0d pings of %0d bins built by the bench", name, pings, ping_len);
  endtask

  task automatic test_delay_falls();
    compare_data = 0;

    // Delay starts 1.5, -0.5, -2.5 and -4.5 bins in turn, constant in each ping, so c = 1, -1, -3 and -5
    build_delay_track("delay_steps", '{3 * HALF_BIN, -1 * HALF_BIN, -5 * HALF_BIN, -9 * HALF_BIN}, 0, 32);
    test_ping_rate("delay_steps", 1, 1);

    // Delay start 1.5 bins and first difference -6/64 bin in every ping, so c falls from 1 to -5 in each
    build_delay_track("delay_ramp", '{3 * HALF_BIN}, -3 * (longint'(1) << 39), 30);
    test_ping_rate("delay_ramp", 1, 1);

    // Delay start 1.5 bins and first difference -0.4 bin, so c falls one bin every two or three bins and leaves
    // the range at bin 17
    build_delay_track("delay_slope", '{3 * HALF_BIN}, -2 * BIN / 5, 24);
    test_ping_rate("delay_slope", 1, 1);

    // d(n) = 1.5 - 0.4 n + 0.00625 n^2 bins, lowest at bin 32 with -4.9, so every c lies from -5 to 1
    build_delay_track("delay_curve", '{3 * HALF_BIN}, -63 * BIN / 160, 24, BIN / 80);
    test_ping_rate("delay_curve", 1, 1);

    // First difference -1 bin, so bins 0 to 9 all need sample 3 and bin n waits n cycles for its turn
    build_delay_track("delay_unit", '{3 * HALF_BIN}, -BIN, 24);
    test_ping_rate("delay_unit", 1, 1);

    compare_data = 1;
  endtask

  task automatic test_delay_high();
    compare_data = 0;

    // Delay start 7.5 bins and first difference -0.65 bin, so c falls from 7 at bin 0 to 1 at bins 9 and 10 and
    // to -5 at bins 18 and 19. The first difference rounds toward zero, so that bin 10 stays above 1 bin.
    build_delay_track("delay_high", '{15 * HALF_BIN}, -13 * BIN / 20, 24);
    test_ping_rate("delay_high", 1, 1);

    // d(n) = 7.5 - n + 0.017 n^2 - 0.00002 n^3 bins, so c falls from 7 to -5 at bins 16 and 17 and to -8 at bin
    // 25, and climbs back to 6. The lowest delay is -7.76 bins at bin 31 and every step is under one bin, so the
    // window never clamps. Bins 7 to 17 and 45 to 56 lie from -5 to 1.
    build_delay_track("delay_cubic", '{15 * HALF_BIN}, -98302 * BIN / 100000, 24, 3388 * BIN / 100000,
                      -12 * BIN / 100000);
    test_ping_rate("delay_cubic", 1, 1);

    compare_data = 1;
  endtask

  // Steady c in each ping, stepping down from 1 to -5 and back up: 1, -1, -3 and -5 in turn, and 0 and -5 at
  // TAPS 12
  task automatic test_window_steps();
    longint starts [$];

    compare_data = 0;
    if (moco_pkg::TAPS == 12)
      starts = '{HALF_BIN, -9 * HALF_BIN};
    else
      starts = '{3 * HALF_BIN, -1 * HALF_BIN, -5 * HALF_BIN, -9 * HALF_BIN};
    build_delay_track("window_steps", starts, 0, 40);
    test_ping_rate("window_steps", 1, 1);
    compare_data = 1;
  endtask

  // WINDOW DELAY ABOVE ONE BIN
  // Tracks whose c stays above 1 in every bin. With c steady the bins never wait for samples and the input never
  // waits for the bins, so every ping must take exactly N cycles. No bin lies in the write bound's range, so the
  // input rate alone is judged.
  task automatic test_delay_above();
    longint start;
    longint step;
    longint second;

    compare_data = 0;

    // d(n) = 3.0035 - 0.00005 n bins, so c = 3 at every bin
    start = q44(3.0035);
    step = q44(-0.00005);
    expect_windows("above_three", start, step, 0, FALL_PING_LEN, 3, 3);
    build_delay_track("above_three", '{start}, step, 24);
    test_ping_rate("above_three", 0, 1);

    // d(n) = 2.0035 - 0.00005 n bins, so c = 2 at every bin
    start = q44(2.0035);
    expect_windows("above_two", start, step, 0, FALL_PING_LEN, 2, 2);
    build_delay_track("above_two", '{start}, step, 24);
    test_ping_rate("above_two", 0, 1);

    // d(n) = 3.514 - 0.032 n + 0.0005 n^2 bins, lowest at bin 32 with 3.002, so c = 3 at every bin
    start = q44(3.514);
    step = q44(-0.0315);
    second = q44(0.001);
    expect_windows("above_curve", start, step, second, FALL_PING_LEN, 3, 3);
    build_delay_track("above_curve", '{start}, step, 24, second);
    test_ping_rate("above_curve", 0, 1);

    // 2,048-bin pings with d(n) = 3.0039 - 0.0000019 n bins, down to 3.00001 at the last bin, so c = 3 at every
    // bin. Four pings keep the run short, and pings 1 to 3 are timed.
    start = q44(3.0039);
    step = q44(-0.0000019);
    expect_windows("above_long", start, step, 0, 2048, 3, 3);
    build_delay_track("above_long", '{start}, step, 4, 0, 0, 2048);
    test_ping_rate("above_long", 0, 1);

    compare_data = 1;
  endtask

  // Falls of c from above 1 to 1 or below, between pings and inside them. The input must keep one sample a
  // cycle, except after a fall from 6, which may cost a ping two cycles that the next ping makes up. With
  // +latency every bin from -5 to 1 is held to the write bound.
  task automatic test_falls_above();
    longint step;

    compare_data = 0;

    // Delay starts 3.5 and 1.5 bins in turn, constant in each ping, so c = 3 and 1
    expect_windows("falls_steps", 7 * HALF_BIN, 0, 0, FALL_PING_LEN, 3, 3);
    expect_windows("falls_steps", 3 * HALF_BIN, 0, 0, FALL_PING_LEN, 1, 1);
    build_delay_track("falls_steps", '{7 * HALF_BIN, 3 * HALF_BIN}, 0, 24);
    test_ping_rate("falls_steps", 1, 1);

    // Delay starts 3.5 and -1.5 bins in turn, so c = 3 and -2
    expect_windows("falls_deep", 7 * HALF_BIN, 0, 0, FALL_PING_LEN, 3, 3);
    expect_windows("falls_deep", -3 * HALF_BIN, 0, 0, FALL_PING_LEN, -2, -2);
    build_delay_track("falls_deep", '{7 * HALF_BIN, -3 * HALF_BIN}, 0, 24);
    test_ping_rate("falls_deep", 1, 1);

    // Delay start 3.5 bins and first difference -2/64 bin in every ping, so c = 3 to bin 16, 2 to bin 48 and 1
    // to the end of the ping
    step = -2 * BIN / 64;
    expect_windows("falls_ramp", 7 * HALF_BIN, step, 0, FALL_PING_LEN, 1, 3);
    build_delay_track("falls_ramp", '{7 * HALF_BIN}, step, 24);
    test_ping_rate("falls_ramp", 1, 1);

    // Delay starts 6.5 and 1.5 bins in turn, so c = 6 and 1. A ping may take 66 cycles if the next takes 64.
    expect_windows("falls_high", 13 * HALF_BIN, 0, 0, FALL_PING_LEN, 6, 6);
    expect_windows("falls_high", 3 * HALF_BIN, 0, 0, FALL_PING_LEN, 1, 1);
    build_delay_track("falls_high", '{13 * HALF_BIN, 3 * HALF_BIN}, 0, 24);
    test_ping_rate("falls_high", 1, 1, FALL_PING_LEN + 2, 2 * FALL_PING_LEN + 2);

    compare_data = 1;
  endtask

  // STEEP FALLS AND DEEP WINDOW DELAYS
  // Falls of c at 0.85 and 0.9 bin a bin, where runs of bins share a last sample but no bin from -5 to 1 shares
  // it with more than six before it, so every such bin can be written within 20 edges if the input waits
  // between the runs. The ping limit is the input time that this needs. Then pings at c = 2 and -7 in turn,
  // where no bin lies in the bound's range, so the input has no reason to wait.
  task automatic test_delay_steep();
    compare_data = 0;

    // d(n) = 5.5 - 0.9 n bins, so c = 5, 4, 3, 2, 1, 1, 0, -1, -2, -3, -4, -5, -6. Bins 0 to 4 share sample 7
    // and bins 5 to 14 share sample 8. Held until four cycles after sample 7, sample 8 keeps bin 11 at c = -5
    // to a wait of six cycles.
    build_delay_track("steep_five", '{11 * HALF_BIN}, q44(-0.9), 24);
    test_ping_rate("steep_five", 1, 1, FALL_PING_LEN + 4);

    // d(n) = 4.5 - 0.85 n bins, so c = 4, 3, 2, 1, 1, 0, -1, -2, -3, -4, -5. Bins 4 to 10 share sample 7.
    build_delay_track("steep_four", '{9 * HALF_BIN}, q44(-0.85), 24);
    test_ping_rate("steep_four", 1, 1, FALL_PING_LEN + 3);

    // d(n) = 7.5 - 0.85 n bins, so c falls from 7 to -8 with pauses at bins 4, 11 and 17
    build_delay_track("steep_seven", '{15 * HALF_BIN}, q44(-0.85), 24);
    test_ping_rate("steep_seven", 1, 1, FALL_PING_LEN + 6);

    // Delay starts 2.5 and -6.5 bins in turn, so c = 2 and -7
    expect_windows("below_range", 5 * HALF_BIN, 0, 0, FALL_PING_LEN, 2, 2);
    expect_windows("below_range", -13 * HALF_BIN, 0, 0, FALL_PING_LEN, -7, -7);
    build_delay_track("below_range", '{5 * HALF_BIN, -13 * HALF_BIN}, 0, 24);
    test_ping_rate("below_range", 0, 1);

    compare_data = 1;
  endtask

  // LATE HEADERS
  // Steady c of 6 and -2 in turn, with each header held back until its ping's samples have stalled, so that
  // the throttle's look-ahead reaches every ping's end before the next header comes and must start again
  // behind. The lead that c = 6 needs would make the bins at -2 wait eight cycles, so every bin at -2 must
  // still be written within the bound. The rate is not judged, since the input waits for each header.
  task automatic test_headers_late();
    compare_data = 0;
    build_delay_track("headers_late", '{13 * HALF_BIN, -3 * HALF_BIN}, 0, 16);
    latency_on = latency_probes;
    reset_both(0);
    header_late = 1;
    if (latency_on)
      start_latency();
    run_case(100, 100);
    if (latency_on)
      report_latency("headers_late latency", "headers_late");
    if (ping_ends != header_count / 9)
      fail($sformatf("headers_late: %0d pings ended, expected %0d", ping_ends, header_count / 9));
    header_late = 0;
    stop_streams();
    compare_data = 1;
  endtask

  // Line i waits for ping i + TAPS/2, so the lines from 2 to pings - TAPS/2 - 1 start as their pings
  // arrive. From line 3 on each must start at most N cycles after the one before.
  task automatic test_line_rate(input string name);
    int last;
    longint cycles;
    longint worst;
    int slow;

    reset_both(0);
    load_case(name);
    run_case(100, 100);
    last = header_count / 9 - moco_pkg::TAPS / 2 - 1;
    if (last < 4 || line_index <= last) begin
      fail($sformatf("%s: %0d lines, too few to measure to line %0d", name, line_index, last));
      return;
    end

    worst = 0;
    slow = 0;
    for (int line = 3; line <= last; line++) begin
      cycles = line_start_cycle[line] - line_start_cycle[line - 1];
      if (cycles > worst)
        worst = cycles;
      if (cycles > longint'(case_ping_len)) begin
        slow++;
        if (slow <= LATE_SHOWN)
          $display("%s: line %0d starts %0d cycles after line %0d", name, line, cycles, line - 1);
      end
    end
    $display("%s: TAPS %0d, lines 3 to %0d start at most %0d cycles apart, %0d of them more than %0d", name,
             moco_pkg::TAPS, last, worst, slow, case_ping_len);
    $display("FIGURE %s_cycles %0d", name, worst);
    if (slow > 0)
      fail($sformatf("%s: %0d lines take more than %0d cycles at TAPS %0d, at most %0d", name, slow, case_ping_len,
                     moco_pkg::TAPS, worst));
    stop_streams();
  endtask

  // FRAMING LIVENESS
  // A source that keeps headers and pings in step must never be left waiting after a framing error,
  // whichever pairing the block then follows. So every beat offered must be taken within
  // LIVENESS_WAIT cycles, the last ping of the track must be written, and END_TRACK must bring
  // the track to DONE. Lines are checked for framing only, because their pings depend on the pairing.
  localparam int LIVENESS_PINGS = 10;
  localparam int LIVENESS_PING_LEN = 64;
  localparam int LIVENESS_WAIT = 1000;
  localparam int LIVENESS_SETTLE = 200;     // cycles for a ping to reach the ring and the count

  localparam int FAULT_NONE = 0;
  localparam int FAULT_HEADER_LONG = 1;     // header 1 as 27 beats, tlast on beat 26
  localparam int FAULT_PING_LONG = 2;       // ping 1 as 2N samples, tlast on the last

  int longest_wait = 0;
  bit stalled = 0;

  // Until the source has sent up to header_count and sample_count, or a beat waits too long
  task automatic wait_source_taken(input string step);
    string waiting;

    while (header_index < header_count || sample_index < sample_count) begin
      @(posedge clk);
      if (header_held_cycles > longest_wait)
        longest_wait = header_held_cycles;
      if (sample_held_cycles > longest_wait)
        longest_wait = sample_held_cycles;
      if (header_held_cycles > LIVENESS_WAIT || sample_held_cycles > LIVENESS_WAIT) begin
        waiting = header_held_cycles > LIVENESS_WAIT ? "header beat" : "sample";
        fail($sformatf("%s, %s: a %s waits for %0d cycles, after %0d header beats and %0d samples were taken",
                       case_name, step, waiting, LIVENESS_WAIT, header_index, sample_index));
        stalled = 1;
        return;
      end
    end
  endtask

  task automatic test_framing_liveness(input int order, input int fault);
    int header_total;
    int sample_total;
    int beats;
    int samples;
    logic [31:0] pings_before;
    logic [31:0] pings_after;
    logic [31:0] pings_written;
    logic [31:0] errors;
    logic [31:0] expected_errors;
    logic [31:0] optional_errors;
    string source;
    string outcome;

    reset_both(0);
    source = order == FRAMES_IN_STEP ? "headers and pings in step" : "overlapping headers";
    case (fault)
      FAULT_HEADER_LONG: case_name = {source, " with a 27-beat header 1"};
      FAULT_PING_LONG: case_name = {source, " with a 2N-sample ping 1"};
      default: case_name = {source, " with no fault"};
    endcase

    // Track
    header_total = 0;
    sample_total = 0;
    for (int ping = 0; ping < LIVENESS_PINGS; ping++) begin
      beats = (ping == 1 && fault == FAULT_HEADER_LONG) ? 3 * moco_pkg::HEADER_BEATS : moco_pkg::HEADER_BEATS;
      for (int beat = 0; beat < beats; beat++)
        header_mem[header_total + beat] = {3'b000, beat == beats - 1, beat == 0 ? 64'(ping) << 16 : 64'h0};
      header_total += beats;
      samples = (ping == 1 && fault == FAULT_PING_LONG) ? 2 * LIVENESS_PING_LEN : LIVENESS_PING_LEN;
      for (int bin = 0; bin < samples; bin++)
        sample_mem[sample_total + bin] = {3'b000, bin == samples - 1, $urandom};
      sample_total += samples;
    end
    out_count = LIVENESS_PINGS * LIVENESS_PING_LEN;
    for (int i = 0; i < out_count; i++)
      out_mem[i] = {2'b00, i % LIVENESS_PING_LEN == 0, i % LIVENESS_PING_LEN == LIVENESS_PING_LEN - 1, 32'h0};
    case_ping_len = LIVENESS_PING_LEN;
    case_grid_count = LIVENESS_PINGS;
    compare_data = 0;
    frame_order = order;
    longest_wait = 0;
    stalled = 0;

    // Every frame but the last pair
    header_count = header_total - moco_pkg::HEADER_BEATS;
    sample_count = sample_total - LIVENESS_PING_LEN;
    start_streams(100, 100);
    ahb_write(ADDR_PING_LEN, LIVENESS_PING_LEN, 0);
    ahb_write(ADDR_GRID_START, 32'h0, 0);
    ahb_write(ADDR_GRID_STEP, 32'h0001_0000, 0);
    ahb_write(ADDR_GRID_COUNT, LIVENESS_PINGS, 0);
    ahb_write(ADDR_CTRL, 32'h1, 0);
    wait_source_taken("before the last ping");

    // The last header and ping
    if (!stalled) begin
      repeat (LIVENESS_SETTLE) @(posedge clk);
      ahb_read(ADDR_PING_COUNT, pings_before);
      header_count = header_total;
      sample_count = sample_total;
      wait_source_taken("the last ping");
    end
    if (!stalled) begin
      repeat (LIVENESS_SETTLE) @(posedge clk);
      ahb_read(ADDR_PING_COUNT, pings_after);
      if (pings_after != pings_before + 1)
        fail($sformatf("%s: ping count %0d before the last ping and %0d after it", case_name, pings_before,
                       pings_after));
    end

    // End of track
    if (!stalled) begin
      ahb_write(ADDR_CTRL, 32'h3, 0);
      wait_outputs();
      repeat (LIVENESS_SETTLE) @(posedge clk);
      if (out_index != out_count)
        fail($sformatf("%s: %0d output beats after END_TRACK, expected %0d", case_name, out_index, out_count));
      ahb_check(ADDR_STATUS, STATUS_DONE);
      ahb_check(ADDR_LINE_COUNT, LIVENESS_PINGS);
    end

    // Sticky errors. Whether an over-long ping also counts as lost depends on the pairing.
    expected_errors = fault == FAULT_HEADER_LONG ? ERROR_HEADER_LONG : fault == FAULT_PING_LONG ? ERROR_SAMPLE_LATE : 32'h0;
    optional_errors = fault == FAULT_PING_LONG ? ERROR_PING_LOST : 32'h0;
    ahb_read(ADDR_ERROR, errors);
    if ((errors & ~optional_errors) !== expected_errors)
      fail($sformatf("%s: ERROR reads %02h, expected %02h", case_name, errors, expected_errors));
    ahb_read(ADDR_PING_COUNT, pings_written);
    outcome = stalled ? "stalled" : "completed";
    $display("%s: %s, longest wait for a beat %0d cycles, %0d pings written, ERROR %02h", case_name, outcome,
             longest_wait, pings_written, errors);

    stop_streams();
    frame_order = FRAMES_FREE;
    compare_data = 1;

    // The next reset then falls between clk edges, so the port monitor sees it after the flops.
    @(negedge clk);
  endtask

  // FAULTS IN A ROW
  // The source sends header k whole and waits until it has been taken, then sends ping k and waits until
  // it has been taken, counting its own frames by their marks. Two or three faulty frames come in a row,
  // and every correct pair after them must be taken. Which pings are written then depends on the pairing,
  // so besides liveness only the sticky errors, the end of track and the framing of the lines are judged.
  localparam int WAITING_PINGS = 12;
  localparam int HEADER_FRAME = 0;
  localparam int PING_FRAME = 1;
  localparam logic [31:0] FLAGS_WAIT_FOR_FRAMES = 32'h18;   // ping k after header k, header k after ping k-1

  int frame_beats [2][WAITING_PINGS];
  int frame_last [2][WAITING_PINGS];        // beat with tlast, -1 for none

  function automatic void correct_frames();
    for (int frame = 0; frame < WAITING_PINGS; frame++) begin
      frame_beats[HEADER_FRAME][frame] = moco_pkg::HEADER_BEATS;
      frame_last[HEADER_FRAME][frame] = moco_pkg::HEADER_BEATS - 1;
      frame_beats[PING_FRAME][frame] = LIVENESS_PING_LEN;
      frame_last[PING_FRAME][frame] = LIVENESS_PING_LEN - 1;
    end
  endfunction

  function automatic void faulty_frame(int kind, int frame, int beats, int last);
    frame_beats[kind][frame] = beats;
    frame_last[kind][frame] = last;
  endfunction

  task automatic test_faults_in_a_row(input string faults, input logic [31:0] expected_errors);
    int header_total;
    int sample_total;
    int beats;
    logic [31:0] saved_flags;
    logic [31:0] errors;
    logic [31:0] pings_written;
    string outcome;

    reset_both(0);
    case_name = {"a source that waits for each frame, with ", faults};

    // Track
    header_total = 0;
    sample_total = 0;
    for (int frame = 0; frame < WAITING_PINGS; frame++) begin
      beats = frame_beats[HEADER_FRAME][frame];
      for (int beat = 0; beat < beats; beat++)
        header_mem[header_total + beat] = {2'b00, beat == beats - 1, beat == frame_last[HEADER_FRAME][frame],
                                           beat == 0 ? 64'(frame) << 16 : 64'h0};
      header_total += beats;
      beats = frame_beats[PING_FRAME][frame];
      for (int bin = 0; bin < beats; bin++)
        sample_mem[sample_total + bin] = {2'b00, bin == beats - 1, bin == frame_last[PING_FRAME][frame], $urandom};
      sample_total += beats;
    end
    header_count = header_total;
    sample_count = sample_total;
    out_count = WAITING_PINGS * LIVENESS_PING_LEN;
    for (int i = 0; i < out_count; i++)
      out_mem[i] = {2'b00, i % LIVENESS_PING_LEN == 0, i % LIVENESS_PING_LEN == LIVENESS_PING_LEN - 1, 32'h0};
    case_ping_len = LIVENESS_PING_LEN;
    case_grid_count = WAITING_PINGS;
    saved_flags = case_flags;
    case_flags = FLAGS_WAIT_FOR_FRAMES;
    compare_data = 0;
    longest_wait = 0;
    stalled = 0;

    start_streams(100, 100);
    ahb_write(ADDR_PING_LEN, LIVENESS_PING_LEN, 0);
    ahb_write(ADDR_GRID_START, 32'h0, 0);
    ahb_write(ADDR_GRID_STEP, 32'h0001_0000, 0);
    ahb_write(ADDR_GRID_COUNT, WAITING_PINGS, 0);
    ahb_write(ADDR_CTRL, 32'h1, 0);
    wait_source_taken("every frame");

    // End of track
    if (!stalled) begin
      ahb_write(ADDR_CTRL, 32'h3, 0);
      wait_outputs();
      repeat (LIVENESS_SETTLE) @(posedge clk);
      if (out_index != out_count)
        fail($sformatf("%s: %0d output beats after END_TRACK, expected %0d", case_name, out_index, out_count));
      ahb_check(ADDR_STATUS, STATUS_DONE);
      ahb_check(ADDR_LINE_COUNT, WAITING_PINGS);
    end

    ahb_read(ADDR_ERROR, errors);
    if (errors !== expected_errors)
      fail($sformatf("%s: ERROR reads %02h, expected %02h", case_name, errors, expected_errors));
    ahb_read(ADDR_PING_COUNT, pings_written);
    outcome = stalled ? "stalled" : "completed";
    $display("%s: %s, longest wait for a beat %0d cycles, %0d pings written, ERROR %02h", case_name, outcome,
             longest_wait, pings_written, errors);

    stop_streams();
    case_flags = saved_flags;
    compare_data = 1;
    @(negedge clk);
  endtask

  // Errors follow from each stream's framing alone: a ping without tlast drops the samples up to the
  // next tlast, and every N of them count as a lost ping.
  task automatic test_faults_in_sequence();
    correct_frames();
    faulty_frame(PING_FRAME, 1, LIVENESS_PING_LEN, -1);
    faulty_frame(PING_FRAME, 2, 16, 15);
    faulty_frame(HEADER_FRAME, 5, 18, 17);
    test_faults_in_a_row("ping 1 without tlast, a 16-sample ping 2 and an 18-beat header 5",
                         ERROR_SAMPLE_LATE | ERROR_HEADER_LONG);

    correct_frames();
    faulty_frame(PING_FRAME, 1, LIVENESS_PING_LEN, -1);
    faulty_frame(PING_FRAME, 2, 16, 15);
    faulty_frame(HEADER_FRAME, 3, 27, 26);
    test_faults_in_a_row("ping 1 without tlast, a 16-sample ping 2 and a 27-beat header 3",
                         ERROR_SAMPLE_LATE | ERROR_HEADER_LONG);

    correct_frames();
    faulty_frame(HEADER_FRAME, 1, 27, 26);
    faulty_frame(PING_FRAME, 2, 2 * LIVENESS_PING_LEN, 2 * LIVENESS_PING_LEN - 1);
    faulty_frame(HEADER_FRAME, 3, 5, 4);
    test_faults_in_a_row("a 27-beat header 1, a 2N-sample ping 2 and a 5-beat header 3",
                         ERROR_HEADER_LONG | ERROR_SAMPLE_LATE | ERROR_PING_LOST | ERROR_HEADER_SHORT);

    correct_frames();
    faulty_frame(PING_FRAME, 1, 16, 15);
    faulty_frame(HEADER_FRAME, 2, moco_pkg::HEADER_BEATS, -1);
    faulty_frame(PING_FRAME, 3, LIVENESS_PING_LEN, -1);
    test_faults_in_a_row("a 16-sample ping 1, header 2 and ping 3 without tlast",
                         ERROR_SAMPLE_EARLY | ERROR_HEADER_LONG | ERROR_SAMPLE_LATE | ERROR_PING_LOST);

    correct_frames();
    faulty_frame(HEADER_FRAME, 1, 5, 4);
    faulty_frame(PING_FRAME, 1, LIVENESS_PING_LEN, -1);
    faulty_frame(HEADER_FRAME, 3, moco_pkg::HEADER_BEATS, -1);
    test_faults_in_a_row("a 5-beat header 1, ping 1 and header 3 without tlast",
                         ERROR_HEADER_SHORT | ERROR_SAMPLE_LATE | ERROR_PING_LOST | ERROR_HEADER_LONG);

    correct_frames();
    faulty_frame(PING_FRAME, 1, LIVENESS_PING_LEN, -1);
    faulty_frame(PING_FRAME, 2, LIVENESS_PING_LEN, -1);
    faulty_frame(HEADER_FRAME, 4, 27, 26);
    test_faults_in_a_row("pings 1 and 2 without tlast and a 27-beat header 4",
                         ERROR_SAMPLE_LATE | ERROR_PING_LOST | ERROR_HEADER_LONG);
  endtask

  // CORE RESET SKEW
  // In these runs tests/reset_skew.sv lets chosen flops keep their old value at the first edge after
  // rst_n falls, as placement skew can where a flop reads an asynchronously reset signal as data.
  // Without it bound, no skew is applied and the tests fail.
  localparam realtime RESET_LEAD = 0.3;       // ns from the rst_n fall to the hclk edge it cuts
  localparam int BRIDGE_WAITS = 40;           // wait states allowed to a core register access after the reset
  localparam int SKEW_ACCESS_CYCLES = 200;    // from the start of the access to cut to its skewed flops
  localparam int KERNEL_CUT_WORD = 341;
  localparam realtime KERNEL_RESET_LEAD = 0.25;   // ns from the rst_n fall to the kernel memory's edge

  function automatic logic [15:0] kernel_pattern(int word);
    return 16'(word * 40503) ^ 16'h5A5A;
  endfunction

  // Until the skew module sees the access to cut, or for the given cycles without it
  task automatic wait_skew_access(input int cycles);
    fork
      wait (moco_tb_skew::access_seen);
      repeat (cycles) @(posedge clk);
    join_any
    disable fork;
  endtask

  task automatic release_after_cut();
    repeat (4) @(posedge hclk);
    release_core_reset();
    repeat (4) @(posedge hclk);
  endtask

  // Accesses after the reset, each answered within BRIDGE_WAITS wait states
  task automatic check_bridge_after_cut(input string cut);
    bit error;
    bit abandoned;
    logic [31:0] value;
    int waits;
    logic [31:0] start;
    string outcome;

    start = 32'h0001_0000 + 32'(moco_tb_skew::applied);
    for (int access = 0; access < 3; access++) begin
      case (access)
        0: ahb_transfer(0, ADDR_CTRL, 32'h0, HSIZE_WORD, error, value, waits, abandoned);
        1: ahb_transfer(1, ADDR_GRID_START, start, HSIZE_WORD, error, value, waits, abandoned);
        default: ahb_transfer(0, ADDR_GRID_START, 32'h0, HSIZE_WORD, error, value, waits, abandoned);
      endcase
      outcome = abandoned ? "without a response" : error ? "with ERROR" : "with OKAY";
      if (abandoned || error || waits > BRIDGE_WAITS)
        fail($sformatf("%s: access %0d after the reset ended %s after %0d wait states", cut, access, outcome, waits));
      else if (access == 0 && value !== 32'h0)
        fail($sformatf("%s: CTRL reads %08h after the reset", cut, value));
      else if (access == 2 && value !== start)
        fail($sformatf("%s: GRID_START reads %08h after writing %08h", cut, value, start));
    end
  endtask

  // A read of CTRL waits in REQUEST when rst_n falls RESET_LEAD before an hclk edge. The cut falls
  // on the first edge after the request rises, two edges before the acknowledge can return.
  task automatic cut_bridge_read(input moco_tb_skew::skew_t skew, input string cut);
    bit error;
    bit abandoned;
    logic [31:0] value;
    int waits;
    int applied;

    applied = moco_tb_skew::applied;
    moco_tb_skew::access_seen = 0;
    moco_tb_skew::armed = skew;
    fork
      ahb_transfer(0, ADDR_CTRL, 32'h0, HSIZE_WORD, error, value, waits, abandoned);
      begin
        wait_skew_access(SKEW_ACCESS_CYCLES);
        #(10.0 - RESET_LEAD);
        rst_n = 1'b0;
        enable_requested = 0;
      end
    join
    moco_tb_skew::armed = moco_tb_skew::NONE;

    if (moco_tb_skew::applied != applied + 1)
      fail($sformatf("%s: no skew applied, so the case was not reached", cut));
    if (abandoned)
      fail($sformatf("%s: the cut read of CTRL ended without a response, expected a two-cycle ERROR", cut));
    else if (!error)
      fail($sformatf("%s: the cut read of CTRL ended OKAY with hrdata %08h, expected a two-cycle ERROR", cut, value));
    release_after_cut();
    check_bridge_after_cut(cut);
    $display("%s: done", cut);
  endtask

  task automatic test_bridge_skew();
    reset_both(0);
    cut_bridge_read(moco_tb_skew::STATE_SPLIT_OKAY, "state split to FINISH, error flag late");
    cut_bridge_read(moco_tb_skew::STATE_SPLIT_ERROR, "state split to FINISH");
    cut_bridge_read(moco_tb_skew::BRIDGE_REQUEST_LATE, "bridge request late");
  endtask

  // Every kernel word is loaded, and a write of one more is cut by a core reset that falls just
  // before the kernel memory's edge of that write, with the macro enables late. Afterwards every
  // other word must hold its value, and the cut word either value.
  task automatic test_kernel_skew();
    bit error;
    bit abandoned;
    logic [31:0] value;
    int waits;
    int applied;
    int wrong;
    logic [15:0] expected;
    logic [15:0] cut_value;
    string other;
    string kept;

    reset_both(0);
    for (int word = 0; word < 512; word++)
      ahb_write(ADDR_KERNEL + 12'(4 * word), {16'h0, kernel_pattern(word)}, 0);

    cut_value = ~kernel_pattern(KERNEL_CUT_WORD);
    applied = moco_tb_skew::applied;
    moco_tb_skew::access_seen = 0;
    moco_tb_skew::armed = moco_tb_skew::KERNEL_ENABLES_LATE;
    fork
      ahb_transfer(1, ADDR_KERNEL + 12'(4 * KERNEL_CUT_WORD), {16'h0, cut_value}, HSIZE_WORD, error, value, waits,
                   abandoned);
      begin
        wait_skew_access(SKEW_ACCESS_CYCLES);
        #(clk_period_ns / 2.0 - KERNEL_RESET_LEAD);
        rst_n = 1'b0;
        enable_requested = 0;
      end
    join
    moco_tb_skew::armed = moco_tb_skew::NONE;

    if (moco_tb_skew::applied != applied + 1)
      fail("kernel write cut by a core reset: no skew applied, so the case was not reached");
    if (abandoned || !error)
      fail("kernel write cut by a core reset did not end with ERROR");
    release_after_cut();

    wrong = 0;
    for (int word = 0; word < 512; word++) begin
      ahb_read(ADDR_KERNEL + 12'(4 * word), value);
      expected = kernel_pattern(word);
      if (word == KERNEL_CUT_WORD)
        kept = value === {16'h0, expected} ? "its old value" : value === {16'h0, cut_value} ? "the new value" : "neither value";
      if (value !== {16'h0, expected} && !(word == KERNEL_CUT_WORD && value === {16'h0, cut_value})) begin
        wrong++;
        other = word == KERNEL_CUT_WORD ? $sformatf(" or %04h", cut_value) : "";
        fail($sformatf("KERNEL[%0d] reads %08h after a write to KERNEL[%0d] was cut by a core reset, expected %04h%s",
                       word, value, KERNEL_CUT_WORD, expected, other));
      end
    end
    $display("kernel write cut by a core reset: %0d of 512 words wrong, KERNEL[%0d] holds %s", wrong, KERNEL_CUT_WORD,
             kept);
  endtask

  // MAIN
  initial begin
    int seed;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bist_fault = $test$plusargs("bist_fault");
    if ($value$plusargs("cases=%s", cases_folder) && cases_folder.len() > 0
        && cases_folder[cases_folder.len() - 1] != "/")
      cases_folder = {cases_folder, "/"};
    clear_memories = $test$plusargs("clear_memories");
    latency_probes = $test$plusargs("latency");
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.2f ns, cases in %s, TAPS %0d", test_name, seed, clk_period_ns,
             cases_folder, moco_pkg::TAPS);

    // A four-state simulator starts the memories unknown, and an unwritten slot then gives an unknown
    // output even under a zero weight.
    if (clear_memories) begin
      reset_both(1);
      wait_bist_done(0);
    end

    case (test_name)
      "workload": begin
        watchdog_cycles = 200000;
        test_workload();
      end
      "virus": begin
        watchdog_cycles = 250000;
        test_virus();
      end
      "short": begin
        watchdog_cycles = 100000;
        test_short();
        test_full_rate("odd_pairs");
      end
      "grid": begin
        watchdog_cycles = 200000;
        test_stalls("grid", 70, 70);
        test_end_track_mid_ping();
        test_long_track();
      end
      "precision": begin
        watchdog_cycles = 200000;
        test_stalls("precision", 70, 70);
      end
      "framing": begin
        watchdog_cycles = 400000;
        test_stalls("framing", 70, 70);
        test_stalls("framing_edges", 70, 70);
        test_stalls("header_short", 70, 70);
        test_stalls("sample_late", 70, 70);
        test_framing_ordered();
        test_framing_liveness(FRAMES_IN_STEP, FAULT_NONE);
        test_framing_liveness(FRAMES_IN_STEP, FAULT_HEADER_LONG);
        test_framing_liveness(FRAMES_IN_STEP, FAULT_PING_LONG);
        test_framing_liveness(FRAMES_OVERLAP, FAULT_HEADER_LONG);
        test_framing_liveness(FRAMES_OVERLAP, FAULT_PING_LONG);
        test_faults_in_sequence();
      end
      "rate": begin
        watchdog_cycles = 600000;
        test_output_stall();
        test_short_stalls();
        test_ping_rate("delay_drop", 1);
        test_ping_rate("delay_deep", 0);
        test_delay_falls();
        test_window_steps();
        test_delay_above();
        test_falls_above();
        test_delay_steep();
        test_line_rate("line_rate");
        test_line_rate("line_rate_long");
      end
      "framing_ordered": begin
        watchdog_cycles = 100000;
        test_framing_ordered();
      end
      "backpressure": begin
        watchdog_cycles = 250000;
        header_late = 1;
        test_stalls("short", 50, 20);
      end
      "core_reset": begin
        watchdog_cycles = 200000;
        test_core_reset();
        test_reset_sweep();
        test_enable_cleared();
        test_enable_after_wrap();
      end
      "ahb_reset": begin
        watchdog_cycles = 100000;
        test_ahb_reset();
      end
      "bist": begin
        watchdog_cycles = 600000;
        test_bist();
      end
      "registers": begin
        watchdog_cycles = 50000;
        test_registers();
      end
      "output_stall": begin
        watchdog_cycles = 100000;
        test_output_stall();
      end
      "short_stalls": begin
        watchdog_cycles = 100000;
        test_short_stalls();
      end
      "ping_rate": begin
        watchdog_cycles = 150000;
        test_ping_rate("delay_drop", 1);
        test_ping_rate("delay_deep", 0);
      end
      "delay_falls": begin
        watchdog_cycles = 100000;
        test_delay_falls();
      end
      "delay_high": begin
        watchdog_cycles = 50000;
        test_delay_high();
      end
      "window_steps": begin
        watchdog_cycles = 50000;
        test_window_steps();
      end
      "delay_above": begin
        watchdog_cycles = 60000;
        test_delay_above();
      end
      "headers_late": begin
        watchdog_cycles = 30000;
        test_headers_late();
      end
      "delay_steep": begin
        watchdog_cycles = 30000;
        test_delay_steep();
      end
      "falls_above": begin
        watchdog_cycles = 30000;
        test_falls_above();
      end
      "line_rate": begin
        watchdog_cycles = 150000;
        test_line_rate("line_rate");
        test_line_rate("line_rate_long");
      end
      "framing_liveness": begin
        watchdog_cycles = 60000;
        test_framing_liveness(FRAMES_IN_STEP, FAULT_NONE);
        test_framing_liveness(FRAMES_IN_STEP, FAULT_HEADER_LONG);
        test_framing_liveness(FRAMES_IN_STEP, FAULT_PING_LONG);
        test_framing_liveness(FRAMES_OVERLAP, FAULT_HEADER_LONG);
        test_framing_liveness(FRAMES_OVERLAP, FAULT_PING_LONG);
        test_faults_in_sequence();
      end
      "bridge_skew": begin
        watchdog_cycles = 20000;
        test_bridge_skew();
      end
      "kernel_skew": begin
        watchdog_cycles = 60000;
        test_kernel_skew();
      end
      default: fail({"unknown test ", test_name});
    endcase

    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule

