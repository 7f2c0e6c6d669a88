`timescale 1ns/1ps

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
  localparam logic [31:0] ERROR_HEADER_SHORT = 32'h04;
  localparam logic [31:0] ERROR_HEADER_LONG = 32'h08;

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
  int ready_percent = 100;
  int stream_epoch = 0;        // a change restarts both drivers and the checker
  bit enable_requested = 0;    // CTRL.ENABLE written since the last core reset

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
  int samples_first = 0;       // pings whose first sample was taken before their header started
  longint ping_end_cycle [MAX_LINES];
  realtime ping_end_time [MAX_LINES];
  realtime last_sample_time = 0.0;

  always @(posedge clk) begin : drivers
    bit header_taken;
    bit sample_taken;
    int next_header;
    int next_sample;
    int next_ended;

    header_taken = s_axis_header_tvalid && s_axis_header_tready;
    sample_taken = s_axis_sample_tvalid && s_axis_sample_tready;
    next_header = header_index + int'(header_taken);
    next_sample = sample_index + int'(sample_taken);
    next_ended = headers_ended + int'(header_taken && s_axis_header_tlast);

    if (sample_taken) begin
      last_sample_time <= $realtime;
      if (s_axis_sample_tlast && ping_ends < MAX_LINES) begin
        ping_end_cycle[ping_ends] <= cycle;
        ping_end_time[ping_ends] <= $realtime;
        ping_ends <= ping_ends + 1;
      end
    end

    sample_held_cycles <= (s_axis_sample_tvalid && !s_axis_sample_tready) ? sample_held_cycles + 1 : 0;
    if (header_taken && header_index % 9 == 0 && sample_index > header_index / 9 * int'(case_ping_len))
      samples_first <= samples_first + 1;

    if (driver_epoch != stream_epoch) begin
      next_header = 0;
      next_sample = 0;
      next_ended = 0;
      ping_ends <= 0;
      driver_epoch <= stream_epoch;
    end
    header_index <= next_header;
    sample_index <= next_sample;
    headers_ended <= next_ended;

    // Header stream. With case flag 2 header k waits, with no way out, until the first sample
    // of ping k-1 has been taken, counting pings by N and headers by tlast.
    if (!streams_on || driver_epoch != stream_epoch) begin
      s_axis_header_tvalid <= 1'b0;
    end else if (!s_axis_header_tvalid || header_taken) begin
      if (next_header < header_count && chance(valid_percent)
          && (!header_late || next_header / 9 * int'(case_ping_len) < next_sample || sample_held_cycles >= 8)
          && (!case_flags[2] || next_ended == 0 || (next_ended - 1) * int'(case_ping_len) < next_sample)) begin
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
      if (next_sample < sample_count && chance(valid_percent)) begin
        s_axis_sample_tvalid <= 1'b1;
        s_axis_sample_tdata <= sample_mem[next_sample][31:0];
        s_axis_sample_tlast <= sample_mem[next_sample][32];
      end else begin
        s_axis_sample_tvalid <= 1'b0;
      end
    end
  end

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

    m_axis_out_tready <= chance(ready_percent);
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

    test_full_rate("workload");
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
    test_full_rate("virus");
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
        watchdog_cycles = 200000;
        test_stalls("framing", 70, 70);
        test_stalls("framing_edges", 70, 70);
        test_stalls("header_short", 70, 70);
        test_stalls("sample_late", 70, 70);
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
      default: fail({"unknown test ", test_name});
    endcase

    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule
