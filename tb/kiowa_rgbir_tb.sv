// Kiowa-RGBIR top-level testbench; stimulus and expected output come from tests/cases

module kiowa_rgbir_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // case files
  localparam int SCRIPT_DEPTH = 1 << 14;
  localparam int RAW_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam logic [31:0] SCRIPT_FORMAT = 32'h4B52_0001;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // script header
  localparam int HEADER_WORDS = 8;
  localparam int H_FORMAT = 0;
  localparam int H_FRAMES = 1;
  localparam int H_MATRICES = 2;
  localparam int H_INITIAL = 3;
  localparam int H_RAW = 4;
  localparam int H_EXPECT = 5;

  // frame record
  localparam int RECORD_WORDS = 24;
  localparam int R_WIDTH = 0;
  localparam int R_LINES = 1;
  localparam int R_HBLANK = 2;
  localparam int R_VBLANK = 3;
  localparam int R_KIND = 4;
  localparam int R_ERROR_ROW = 5;
  localparam int R_ERROR_PARAM = 6;
  localparam int R_RAW = 7;
  localparam int R_EXPECT = 8;
  localparam int R_ROWS = 9;
  localparam int R_ALTERNATIVE = 10;
  localparam int R_FLAGS = 11;
  localparam int R_SLOTS = 12;
  localparam int R_OUTPUT_WIDTH = 20;
  localparam int R_LAST_GAP = 21;
  localparam int SLOTS = 4;

  // record flags
  localparam int STRICT = 1;
  localparam int PIX_RESET_DURING = 2;
  localparam int CFG_RESET_DURING = 4;
  localparam int AFTER_PIX_RESET = 8;

  // frame kinds
  localparam int NORMAL = 0;
  localparam int ERR_LINE_SHORT = 1;
  localparam int ERR_LINE_LONG = 2;
  localparam int ERR_GAP = 3;
  localparam int ERR_FRAME_SHORT = 4;
  localparam int ERR_FRAME_LONG = 5;
  localparam int ERR_BLANKING = 6;
  localparam int ERR_CONFIG = 7;
  localparam int STRAY = 8;
  localparam int GAP_CLOCKS = 3;

  // register operations
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WAIT = 3;
  localparam int OP_ACTIVE = 4;

  // registers
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] VERSION = 8'h01;
  localparam logic [7:0] WIDTH = 8'h02;
  localparam logic [7:0] HEIGHT = 8'h03;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] EPSILON = 8'h05;
  localparam logic [7:0] COMMIT = 8'h06;
  localparam logic [7:0] STATUS = 8'h07;
  localparam logic [7:0] FRAME_COUNT = 8'h08;
  localparam logic [15:0] ID_VALUE = 16'h4B52;

  // bookkeeping limits
  localparam int MAX_FRAMES = 256;
  localparam int MAX_ROWS = 64;
  localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;
  localparam int START_TOLERANCE = 8;
  localparam int PRINT_LIMIT = 200;
  localparam int BEATS_PRINTED = 3;

  // resets and the host
  localparam real RESET_NS = 200.0;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam int ACK_TIMEOUT = 1000;

  // ports
  logic pix_clk;
  logic cfg_clk;
  logic pix_rst_n;
  logic cfg_rst_n;
  logic [11:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic [23:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic csr_req;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [15:0] csr_wdata;
  logic [15:0] csr_rdata;
  logic csr_ack;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  kiowa_rgbir dut (
    .pix_clk(pix_clk),
    .cfg_clk(cfg_clk),
    .pix_rst_n(pix_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .csr_ack(csr_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real pix_period_ns;
  real cfg_phase_ns;
  int unsigned random_state;

  // case data
  logic [31:0] script [SCRIPT_DEPTH];
  logic [11:0] raw_pixels [RAW_DEPTH];
  logic [23:0] expected [EXPECT_DEPTH];
  int script_frames;
  int num_matrices;

  // clock counts, at each rising edge of pix_clk and of cfg_clk
  longint cycle;
  longint cfg_cycle;

  // results
  int errors;
  int printed;
  bit finished;
  longint beats_seen;
  longint rows_seen;
  longint frames_checked;
  longint burst_pixels;
  longint burst_clocks;
  longint latency_max;

  // frames as driven; index = sequence number in this run
  int frames_driven;
  int frame_record [MAX_FRAMES];
  int frame_kind [MAX_FRAMES];
  int frame_width [MAX_FRAMES];
  int frame_lines [MAX_FRAMES];
  int frame_rows [MAX_FRAMES];
  int frame_expect [MAX_FRAMES];
  int frame_alternative [MAX_FRAMES];
  longint frame_row_start [MAX_FRAMES][MAX_ROWS];
  int frame_rows_started [MAX_FRAMES];
  bit frame_flush [MAX_FRAMES];
  longint frame_period [MAX_FRAMES];
  longint frame_cut [MAX_FRAMES];
  bit frame_reset_cut [MAX_FRAMES];
  int frame_error_row [MAX_FRAMES];
  int frame_error_column [MAX_FRAMES];
  int frame_seen_rows [MAX_FRAMES];
  int frame_complete_rows [MAX_FRAMES];
  int frame_mismatches [MAX_FRAMES];
  int frame_alternative_mismatches [MAX_FRAMES];
  bit frame_closed [MAX_FRAMES];

  // stream driver
  longint next_tuser;
  bit abort_frame;

  // output monitor
  int monitor_frame;
  int monitor_row;
  int monitor_column;
  bit monitor_in_row;
  bit monitor_skip;
  longint monitor_row_start;
  longint fixed_offset;
  bit fixed_known;

  // register host
  bit host_lock;
  bit host_active;
  int ops_queue [$];
  longint ops_trigger [$];
  int ops_outstanding;
  int pix_resets;
  int cfg_resets;
  realtime pix_release_time;
  realtime last_release_time;
  realtime last_ack_time;
  longint last_ack_cfg_cycle;

  // messages

  function automatic void show_error(string message);
    if (!finished && printed < PRINT_LIMIT) begin
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
      printed++;
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    show_error(message);
  endfunction

  function automatic void note(string message);
    if (!finished) $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // random numbers, from +seed

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 1000) / 1000.0;
  endfunction

  // clocks

  task automatic pix_clock();
    forever begin
      #(pix_period_ns / 2.0);
      pix_clk = 1'b1;
      cycle++;
      #(pix_period_ns / 2.0);
      pix_clk = 1'b0;
    end
  endtask

  task automatic cfg_clock();
    #(cfg_phase_ns);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b1;
      cfg_cycle++;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge pix_clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge pix_clk);
  endtask

  // case files

  function automatic int word(int index);
    return int'(script[index]);
  endfunction

  function automatic int field(int record, int index);
    return word(HEADER_WORDS + record * RECORD_WORDS + index);
  endfunction

  task automatic load_cases();
    string base;
    int handle;
    base = {"tests/cases/", test_name};
    foreach (script[i]) script[i] = '0;
    foreach (raw_pixels[i]) raw_pixels[i] = '0;
    foreach (expected[i]) expected[i] = '0;
    handle = $fopen({base, ".script.hex"}, "r");
    if (handle == 0) begin
      fail({"missing ", base, ".script.hex; run python3 tests/cases/gen_cases.py"});
      finish_run();
    end
    $fclose(handle);
    $readmemh({base, ".script.hex"}, script);
    $readmemh({base, ".raw.hex"}, raw_pixels);
    $readmemh({base, ".expect.hex"}, expected);
    if (script[H_FORMAT] != SCRIPT_FORMAT) begin
      fail($sformatf("%s.script.hex: format %h, expected %h", base, script[H_FORMAT], SCRIPT_FORMAT));
      finish_run();
    end
    if (word(H_RAW) > RAW_DEPTH || word(H_EXPECT) > EXPECT_DEPTH || word(H_FRAMES) > MAX_FRAMES) begin
      fail("case files larger than the bench's memories");
      finish_run();
    end
    script_frames = word(H_FRAMES);
    num_matrices = word(H_MATRICES);
    note($sformatf("test %s: %0d frames, %0d pixels, %0d expected beats, cases for NUM_MATRICES %0d",
                   test_name, script_frames, word(H_RAW), word(H_EXPECT), num_matrices));
  endtask

  // end of run

  function automatic void summary();
    $display("summary: %0d frames checked, %0d rows, %0d beats, %0d errors", frames_checked, rows_seen,
             beats_seen, errors);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      summary();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
    #1;
  endtask

  task automatic watchdog(longint limit_cycles);
    #(real'(limit_cycles) * pix_period_ns);
    fail($sformatf("watchdog: run not finished after %0d clocks", limit_cycles));
    finish_run();
  endtask

  // register host, four-phase on cfg_clk

  task automatic host_acquire();
    while (host_lock) @(negedge cfg_clk);
    host_lock = 1'b1;
  endtask

  task automatic host_release();
    host_lock = 1'b0;
  endtask

  // One transfer. It starts at once when `immediate` is set, else at the next falling cfg_clk edge, and gives
  // up when cfg_rst_n falls before the acknowledge.
  task automatic csr_transfer(input bit write, input logic [7:0] address, input logic [15:0] data,
                              input bit immediate, output logic [15:0] read_data, output bit acknowledged);
    int waited;
    int resets_before;
    bit idle_port;
    realtime raised;
    read_data = '0;
    acknowledged = 1'b0;
    if (!immediate) @(negedge cfg_clk);
    if (!cfg_rst_n) @(posedge cfg_rst_n);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
    host_active = 1'b1;
    raised = $realtime;
    resets_before = pix_resets + cfg_resets;
    idle_port = raised - last_ack_time >= 6.0 * CFG_PERIOD_NS && raised - last_release_time >= 4.0 * CFG_PERIOD_NS
                && pix_rst_n;

    waited = 0;
    while (1) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        csr_req = 1'b0;
        host_active = 1'b0;
        return;
      end
      if (csr_ack) break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no csr_ack for %s of 0x%02h", access_name(write), address));
        csr_req = 1'b0;
        host_active = 1'b0;
        return;
      end
    end
    acknowledged = 1'b1;
    last_ack_time = $realtime;
    last_ack_cfg_cycle = cfg_cycle;
    read_data = csr_rdata;
    if (write && read_data !== 16'h0000) begin
      fail($sformatf("csr_rdata 0x%04h after a write of 0x%02h, expected 0", read_data, address));
    end

    // at most five cfg_clk edges from the request to csr_ack on an idle port; staging writes can wait for a copy
    if (idle_port && !(write && address >= 8'h10) && pix_resets + cfg_resets == resets_before && pix_rst_n
        && last_ack_time - raised > 6.5 * CFG_PERIOD_NS) begin
      fail($sformatf("csr_ack %0.1f ns after csr_req for 0x%02h, more than five cfg_clk edges",
                     last_ack_time - raised, address));
    end

    // csr_ack and csr_rdata fall at the first edge that sees csr_req low
    csr_req = 1'b0;
    @(negedge cfg_clk);
    if (cfg_rst_n && csr_ack) begin
      fail($sformatf("csr_ack still high a cfg_clk cycle after csr_req fell (0x%02h)", address));
    end
    host_active = 1'b0;
  endtask

  task automatic csr_write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] unused;
    bit acknowledged;
    csr_transfer(1'b1, address, data, 1'b0, unused, acknowledged);
    if (!acknowledged) fail($sformatf("write of 0x%02h not acknowledged", address));
  endtask

  task automatic csr_read_register(logic [7:0] address, output logic [15:0] data);
    bit acknowledged;
    csr_transfer(1'b0, address, 16'h0000, 1'b0, data, acknowledged);
    if (!acknowledged) fail($sformatf("read of 0x%02h not acknowledged", address));
  endtask

  task automatic csr_check(logic [7:0] address, logic [15:0] wanted, logic [15:0] mask, string label);
    logic [15:0] data;
    csr_read_register(address, data);
    if ((data & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", label, address, data,
                     wanted, mask));
    end
  endtask

  // Access timing of an idle port, as the interface specification gives it for ideal synchronizers: the front
  // end takes the request at the first cfg_clk rising edge that sees csr_req, the request needs two pix_clk
  // edges to cross, and the access cycle ends at the third. Rising pix_clk edge n comes at (n - 0.5) periods.
  // Times are rounded to whole picoseconds, the time precision.
  function automatic longint time_ps(realtime t);
    return longint'(t * 1000.0);
  endfunction

  function automatic longint pix_period_ps();
    return longint'(pix_period_ns * 1000.0);
  endfunction

  // the first rising pix_clk edge strictly after time t
  function automatic longint pix_edge_after(realtime t);
    return (time_ps(t) + pix_period_ps() / 2) / pix_period_ps() + 1;
  endfunction

  function automatic realtime pix_edge_time(longint number);
    return (real'(number) - 0.5) * pix_period_ns;
  endfunction

  // the edge that ends the access cycle of a request that the front end takes at time `taken`
  function automatic longint access_edge(realtime taken);
    return pix_edge_after(taken) + 2;
  endfunction

  // A read of STATUS whose access cycle ends at edge `target` or up to a cfg_clk period later. FRAME_ACTIVE
  // falls at edge `fall`, so it must read 1 when the access cycle ends at or before that edge and 0 after it.
  task automatic read_frame_active(longint target, longint fall);
    logic [15:0] data;
    bit acknowledged;
    longint access_end;
    @(negedge cfg_clk);
    while ($realtime - last_ack_time < 6.0 * CFG_PERIOD_NS
           || access_edge($realtime + CFG_PERIOD_NS / 2.0) < target) begin
      @(negedge cfg_clk);
    end
    access_end = access_edge($realtime + CFG_PERIOD_NS / 2.0);
    csr_transfer(1'b0, STATUS, 16'h0000, 1'b1, data, acknowledged);
    if (!acknowledged) begin
      fail("read of STATUS for FRAME_ACTIVE not acknowledged");
    end else if (data[15] != (access_end <= fall)) begin
      fail($sformatf("FRAME_ACTIVE %0d in the access cycle ending at edge %0d; it falls at edge %0d", data[15],
                     access_end, fall));
    end else begin
      note($sformatf("FRAME_ACTIVE %0d in the access cycle ending %0d edges after its fall", data[15],
                     access_end - fall));
    end
  endtask

  // csr_ack only answers a transfer, csr_rdata is 0 without it, and both are low during cfg_rst_n
  task automatic csr_watch();
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n && csr_ack) fail("csr_ack high during cfg_rst_n");
      if (cfg_rst_n && csr_ack && !host_active) fail("csr_ack high with no transfer");
      if (!csr_ack && csr_rdata !== 16'h0000) fail($sformatf("csr_rdata 0x%04h while csr_ack is low", csr_rdata));
    end
  endtask

  // register operation lists of the script

  task automatic run_operations(int offset, longint trigger_edge);
    int index;
    int operation;
    logic [7:0] address;
    logic [15:0] data;
    index = offset;
    while (1) begin
      operation = word(index) >>> 28 & 15;
      address = script[index][23:16];
      data = script[index][15:0];
      if (operation == OP_END) break;
      case (operation)
        OP_WRITE: begin
          csr_write_register(address, data);
        end
        OP_READ: begin
          index++;
          csr_check(address, data, script[index][15:0], $sformatf("script word %0d", index - 1));
        end
        OP_WAIT: begin
          wait_cycles(word(index) & 32'h00FF_FFFF);
        end
        OP_ACTIVE: begin
          index++;
          read_frame_active(trigger_edge + longint'(word(index - 1) & 32'h00FF_FFFF),
                            trigger_edge + longint'(word(index)));
        end
        default: begin
          fail($sformatf("script word %0d: unknown operation %0d", index, operation));
          return;
        end
      endcase
      index++;
    end
  endtask

  // Lists run one after another; the stream driver waits only for those not marked background.
  task automatic host_loop();
    int item;
    longint trigger_edge;
    forever begin
      while (ops_queue.size() == 0) @(negedge cfg_clk);
      item = ops_queue.pop_front();
      trigger_edge = ops_trigger.pop_front();
      host_acquire();
      run_operations(item & 32'h7FFF_FFFF, trigger_edge);
      host_release();
      if (item >= 0) ops_outstanding--;
    end
  endtask

  // The trigger edge is the pix_clk edge that registers the first beat of the line that starts the list.
  function automatic void queue_operations(int offset, bit background);
    ops_trigger.push_back(cycle + 1);
    if (background) begin
      ops_queue.push_back(offset | 32'h8000_0000);
    end else begin
      ops_queue.push_back(offset);
      ops_outstanding++;
    end
  endfunction

  task automatic wait_operations();
    while (ops_outstanding != 0) @(negedge pix_clk);
  endtask

  // slots whose row is `row`, or at the end of the frame every slot whose row was not reached
  function automatic void trigger_slots(int record, int row, int lines_sent, bit end_of_frame);
    int offset;
    int trigger;
    int slot_row;
    for (int slot = 0; slot < SLOTS; slot++) begin
      offset = field(record, R_SLOTS + 2 * slot);
      trigger = field(record, R_SLOTS + 2 * slot + 1);
      slot_row = trigger & 32'h0000_FFFF;
      if (offset != NONE) begin
        if ((!end_of_frame && slot_row == row) || (end_of_frame && slot_row >= lines_sent)) begin
          queue_operations(offset, trigger[16]);
        end
      end
    end
  endfunction

  // stream driver

  function automatic void idle_stream();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = 12'(random_word());
  endfunction

  task automatic drive_beat(logic [11:0] data, bit user, bit last);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
    @(negedge pix_clk);
  endtask

  task automatic drive_idle(int count);
    repeat (count) begin
      idle_stream();
      @(negedge pix_clk);
    end
  endtask

  function automatic logic [11:0] pixel(int record, int y, int x);
    int width;
    width = field(record, R_WIDTH);
    if (x >= width) return 12'(random_word());
    return raw_pixels[field(record, R_RAW) + y * width + x];
  endfunction

  // Cut every frame still open: no output row of it may start from now on.
  function automatic void cut_open_frames(bit by_reset);
    for (int s = 0; s < frames_driven; s++) begin
      if (!frame_closed[s] && frame_cut[s] == NEVER) begin
        frame_cut[s] = cycle;
        frame_reset_cut[s] = by_reset;
      end
    end
  endfunction

  function automatic void open_frame(int s, int record);
    int kind;
    kind = field(record, R_KIND);
    frame_record[s] = record;
    frame_kind[s] = kind;
    frame_width[s] = field(record, R_OUTPUT_WIDTH);
    frame_lines[s] = field(record, R_LINES);
    frame_rows[s] = field(record, R_ROWS);
    frame_expect[s] = field(record, R_EXPECT);
    frame_alternative[s] = field(record, R_ALTERNATIVE) == NONE ? -1 : field(record, R_ALTERNATIVE);
    frame_rows_started[s] = 0;
    frame_flush[s] = 1'b0;
    frame_period[s] = longint'(field(record, R_WIDTH)) + longint'(field(record, R_HBLANK));
    frame_cut[s] = NEVER;
    frame_reset_cut[s] = 1'b0;
    frame_error_row[s] = -1;
    frame_error_column[s] = 0;
    frame_seen_rows[s] = 0;
    frame_complete_rows[s] = 0;
    frame_mismatches[s] = 0;
    frame_alternative_mismatches[s] = 0;
    frame_closed[s] = 1'b0;
    for (int y = 0; y < MAX_ROWS; y++) frame_row_start[s][y] = -1;
    if (kind == ERR_CONFIG || kind == STRAY) frame_rows[s] = 0;
  endfunction

  // The broken line has started, so the output row it completes may still come; later rows may not.
  function automatic void line_error(int s, int y, int x);
    frame_cut[s] = cycle + 1;
    frame_error_row[s] = y;
    frame_error_column[s] = x;
  endfunction

  function automatic void row_started(int s, int y);
    if (y < MAX_ROWS) frame_row_start[s][y] = cycle;
    frame_rows_started[s] = y + 1;
  endfunction

  // One frame of the script. It starts at next_tuser, or later when operations are still running, and sets
  // next_tuser for the frame after it.
  task automatic drive_frame(int record, bit first_cycle_after_reset);
    int s;
    int kind;
    int width;
    int lines;
    int hblank;
    int error_row;
    int error_param;
    int lines_sent;
    int length;
    longint line_start;
    bit tracking;
    bit user_beat;

    s = frames_driven;
    if (s >= MAX_FRAMES) begin
      fail("too many frames for the bench");
      finish_run();
    end
    kind = field(record, R_KIND);
    width = field(record, R_WIDTH);
    lines = field(record, R_LINES);
    hblank = field(record, R_HBLANK);
    error_row = field(record, R_ERROR_ROW);
    error_param = field(record, R_ERROR_PARAM);
    lines_sent = kind == ERR_FRAME_SHORT ? error_row : lines;

    // start of frame: after the blanking and the register writes it waits for
    if (!first_cycle_after_reset) begin
      wait_until(next_tuser);
      wait_operations();
      if (cycle > next_tuser && s > 0) begin
        if ((field(frame_record[s - 1], R_FLAGS) & STRICT) != 0 || frame_kind[s - 1] == ERR_FRAME_SHORT
            || frame_kind[s - 1] == ERR_BLANKING) begin
          fail($sformatf("frame %0d: register operations delayed TUSER by %0d clocks", s,
                         cycle - next_tuser));
        end
      end
    end
    if (s > 0 && (frame_kind[s - 1] == ERR_FRAME_SHORT || frame_kind[s - 1] == ERR_BLANKING)) begin
      if (frame_cut[s - 1] == NEVER) frame_cut[s - 1] = cycle;
    end

    open_frame(s, record);
    frames_driven = s + 1;
    abort_frame = 1'b0;
    tracking = kind != STRAY;
    line_start = cycle;

    for (int y = 0; y < lines_sent; y++) begin
      wait_until(line_start);
      if (abort_frame) break;
      trigger_slots(record, y, lines_sent, 1'b0);
      if (tracking) row_started(s, y);
      length = width;
      if (kind == ERR_LINE_SHORT && y == error_row) length = error_param + 1;
      if (kind == ERR_LINE_LONG && y == error_row) length = width + error_param;

      for (int x = 0; x < length; x++) begin
        if (abort_frame) break;
        if (kind == ERR_GAP && y == error_row && x == error_param) begin
          if (tracking) line_error(s, y, x);
          drive_idle(GAP_CLOCKS);
        end
        user_beat = y == 0 && x == 0 && kind != STRAY;
        if (tracking && x == length - 1 && kind == ERR_LINE_SHORT && y == error_row) line_error(s, y, x);
        if (tracking && x == width - 1 && kind == ERR_LINE_LONG && y == error_row) line_error(s, y, x);
        drive_beat(pixel(record, y, x), user_beat, x == length - 1);
      end
      idle_stream();
      if (frame_error_row[s] >= 0) tracking = 1'b0;
      line_start = cycle + longint'(hblank);
      if (y == lines - 2) line_start += longint'(field(record, R_LAST_GAP));
    end

    idle_stream();
    if (abort_frame) begin
      trigger_slots(record, 0, lines_sent, 1'b1);
      return;
    end

    // the flush rows follow a frame whose last line arrived intact
    if (tracking && frame_error_row[s] < 0 && frame_rows_started[s] == lines && lines >= 2 && lines <= MAX_ROWS) begin
      frame_flush[s] = 1'b1;
      frame_period[s] = frame_row_start[s][lines - 1] - frame_row_start[s][lines - 2];
    end

    // a burst after the last line
    if (kind == ERR_FRAME_LONG) begin
      wait_until(frame_row_start[s][lines - 1] + frame_period[s]);
      for (int x = 0; x < error_param; x++) begin
        drive_beat(12'(random_word()), 1'b0, x == error_param - 1);
      end
      idle_stream();
    end
    trigger_slots(record, 0, lines_sent, 1'b1);

    if (kind == ERR_FRAME_SHORT) begin
      next_tuser = frame_row_start[s][lines_sent - 1] + frame_period[s];
    end else if (lines - 1 < MAX_ROWS && frame_row_start[s][lines - 1] >= 0) begin
      next_tuser = frame_row_start[s][lines - 1] + longint'(field(record, R_VBLANK));
    end else begin
      next_tuser = cycle + longint'(field(record, R_VBLANK));
    end
  endtask

  // output monitor

  // clock at which the source row of output row r started, or -1 if it never did
  function automatic longint source_start(int s, int r);
    int y;
    int lines;
    int ahead;
    y = r + 3;
    lines = frame_lines[s];
    if (y < lines) begin
      if (y >= frame_rows_started[s] || y >= MAX_ROWS) return -1;
      if (frame_error_row[s] >= 0 && y > frame_error_row[s]) return -1;
      return frame_row_start[s][y];
    end
    if (!frame_flush[s]) return -1;
    ahead = y - lines + 1;
    return frame_row_start[s][lines - 1] + longint'(ahead) * frame_period[s];
  endfunction

  function automatic bit row_may_start(int s, int r);
    longint source;
    if (r >= frame_rows[s]) return 1'b0;
    source = source_start(s, r);
    return source >= 0 && source < frame_cut[s];
  endfunction

  function automatic bit row_required(int s, int r);
    longint source;
    if (!row_may_start(s, r)) return 1'b0;
    if (frame_cut[s] == NEVER) return 1'b1;
    source = source_start(s, r);
    return fixed_known && source + fixed_offset < frame_cut[s] - longint'(START_TOLERANCE);
  endfunction

  // Columns of the row in progress when its last source row broke off. Output column c uses input columns
  // up to c + 3 for the window and up to 4 * (c / 4) + 7 for the next pair's column sums.
  function automatic bit column_known(int s, int r, int c);
    if (frame_error_row[s] < 0 || r != frame_error_row[s] - 3) return 1'b1;
    return 4 * (c / 4) + 7 < frame_error_column[s];
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      NORMAL: return "normal";
      ERR_LINE_SHORT: return "LINE_SHORT";
      ERR_LINE_LONG: return "LINE_LONG";
      ERR_GAP: return "GAP";
      ERR_FRAME_SHORT: return "FRAME_SHORT";
      ERR_FRAME_LONG: return "FRAME_LONG";
      ERR_BLANKING: return "BLANKING";
      ERR_CONFIG: return "CONFIG";
      default: return "stray lines";
    endcase
  endfunction

  function automatic string frame_label(int s);
    return $sformatf("frame %0d (%0dx%0d %s)", s, frame_width[s], frame_lines[s], kind_name(frame_kind[s]));
  endfunction

  function automatic void close_frame(int s);
    int required;
    string outcome;
    if (frame_closed[s]) return;
    frame_closed[s] = 1'b1;
    required = 0;
    while (required < frame_rows[s] && row_required(s, required)) required++;
    if (frame_seen_rows[s] < required) begin
      fail($sformatf("%s: %0d output rows, expected at least %0d", frame_label(s), frame_seen_rows[s], required));
    end
    if (frame_cut[s] == NEVER && frame_complete_rows[s] != frame_rows[s]) begin
      fail($sformatf("%s: %0d complete output rows, expected %0d", frame_label(s), frame_complete_rows[s],
                     frame_rows[s]));
    end
    outcome = frame_mismatches[s] == 0 ? "exact" : $sformatf("%0d beats differ", frame_mismatches[s]);
    if (frame_alternative[s] >= 0) begin
      if (frame_mismatches[s] == 0) begin
        outcome = "exact, on the racing write";
      end else if (frame_alternative_mismatches[s] == 0) begin
        outcome = "exact, on the registers before the racing write";
      end else begin
        fail($sformatf("%s: matches neither outcome of the racing write (%0d and %0d beats differ)",
                       frame_label(s), frame_alternative_mismatches[s], frame_mismatches[s]));
      end
    end
    if (frame_rows[s] > 0 || frame_seen_rows[s] > 0) frames_checked++;
    note($sformatf("%s: %0d of %0d rows out, %s", frame_label(s), frame_seen_rows[s], frame_rows[s], outcome));
  endfunction

  // the frame that an output beat with TUSER starts
  function automatic int frame_for_start(longint t);
    int first;
    int best;
    longint source;
    longint distance;
    longint best_distance;
    first = monitor_frame < 0 ? 0 : monitor_frame + 1;
    best = -1;
    best_distance = NEVER;
    for (int s = first; s < frames_driven; s++) begin
      if (row_may_start(s, 0)) begin
        source = source_start(s, 0);
        if (!fixed_known) return s;
        distance = t - source - fixed_offset;
        if (distance < 0) distance = -distance;
        if (distance < best_distance) begin
          best = s;
          best_distance = distance;
        end
      end
    end
    return best;
  endfunction

  function automatic void start_row(longint t);
    int s;
    int r;
    longint source;
    monitor_skip = 1'b0;
    if (m_axis_tuser) begin
      s = frame_for_start(t);
      if (s < 0) begin
        fail("output frame start (TUSER) with no frame expected");
        monitor_skip = 1'b1;
        return;
      end
      for (int earlier = (monitor_frame < 0 ? 0 : monitor_frame); earlier < s; earlier++) close_frame(earlier);
      monitor_frame = s;
      r = 0;
    end else begin
      s = monitor_frame;
      if (s < 0 || frame_closed[s]) begin
        fail("output row without TUSER and no frame open");
        monitor_skip = 1'b1;
        return;
      end
      r = frame_seen_rows[s];
    end

    if (!row_may_start(s, r)) begin
      fail($sformatf("%s: output row %0d starts, but its input never arrived or the frame was abandoned",
                     frame_label(s), r));
      monitor_skip = 1'b1;
      frame_seen_rows[s] = r + 1;
      return;
    end
    source = source_start(s, r);
    if (!fixed_known) begin
      fixed_offset = t - source;
      fixed_known = 1'b1;
      note($sformatf("output row 0 starts %0d clocks after input row 3", fixed_offset));
    end else if (t - source != fixed_offset) begin
      fail($sformatf("%s: output row %0d starts %0d clocks after its source row, not %0d", frame_label(s), r,
                     t - source, fixed_offset));
    end
    if (frame_reset_cut[s] && t >= frame_cut[s]) begin
      fail($sformatf("%s: output row %0d starts after pix_rst_n", frame_label(s), r));
    end
    monitor_row = r;
    monitor_column = 0;
    monitor_row_start = t;
    monitor_in_row = 1'b1;
    frame_seen_rows[s] = r + 1;
  endfunction

  function automatic void end_row(longint t);
    int s;
    s = monitor_frame;
    monitor_in_row = 1'b0;
    if (monitor_skip) return;
    frame_complete_rows[s]++;
    rows_seen++;
    burst_pixels += longint'(frame_width[s]);
    burst_clocks += t - monitor_row_start + 1;
    if (monitor_row < frame_rows_started[s] && monitor_row < MAX_ROWS) begin
      if (monitor_row_start - frame_row_start[s][monitor_row] > latency_max) begin
        latency_max = monitor_row_start - frame_row_start[s][monitor_row];
      end
    end
  endfunction

  // Case inequality here and in the register checks, so an unknown value fails in a four-state simulator
  function automatic void check_beat();
    int s;
    int width;
    int index;
    logic [23:0] wanted;
    s = monitor_frame;
    width = frame_width[s];
    if (m_axis_tuser !== (monitor_row == 0 && monitor_column == 0)) begin
      fail($sformatf("%s: TUSER %0d at row %0d column %0d", frame_label(s), m_axis_tuser, monitor_row, monitor_column));
    end
    if (m_axis_tlast !== (monitor_column == width - 1)) begin
      fail($sformatf("%s: TLAST %0d at row %0d column %0d", frame_label(s), m_axis_tlast, monitor_row, monitor_column));
    end
    if (!column_known(s, monitor_row, monitor_column)) return;
    index = frame_expect[s] + monitor_row * width + monitor_column;
    wanted = expected[index];
    if (m_axis_tdata !== wanted) begin
      frame_mismatches[s]++;
      if (frame_alternative[s] < 0) begin
        errors++;
        if (frame_mismatches[s] <= BEATS_PRINTED) begin
          show_error($sformatf("%s: row %0d column %0d TDATA %06h, expected %06h", frame_label(s), monitor_row,
                               monitor_column, m_axis_tdata, wanted));
        end
      end
    end
    if (frame_alternative[s] >= 0) begin
      index = frame_alternative[s] + monitor_row * width + monitor_column;
      if (m_axis_tdata !== expected[index]) frame_alternative_mismatches[s]++;
    end
  endfunction

  function automatic void monitor_beat();
    longint t;
    t = cycle;
    if (!pix_rst_n) begin
      if (m_axis_tvalid) fail("m_axis_tvalid high during pix_rst_n");
      monitor_in_row = 1'b0;
      return;
    end

    if (!m_axis_tvalid) begin
      if (monitor_in_row && !monitor_skip) begin
        fail($sformatf("%s: output row %0d broken off at column %0d", frame_label(monitor_frame), monitor_row,
                       monitor_column));
      end
      monitor_in_row = 1'b0;
      return;
    end

    beats_seen++;
    if (!monitor_in_row) start_row(t);
    if (!monitor_in_row) monitor_in_row = monitor_skip;
    if (monitor_skip) begin
      if (m_axis_tlast) monitor_in_row = 1'b0;
      return;
    end
    check_beat();
    monitor_column++;
    if (monitor_column == frame_width[monitor_frame]) end_row(t);
  endfunction

  task automatic monitor();
    forever begin
      @(negedge pix_clk);
      monitor_beat();
    end
  endtask

  // wait for the last flush row, then close every frame
  task automatic drain();
    longint last;
    longint source;
    wait_operations();
    while (host_lock || ops_queue.size() != 0) @(negedge pix_clk);
    last = cycle;
    for (int s = 0; s < frames_driven; s++) begin
      for (int r = 0; r < frame_rows[s]; r++) begin
        source = source_start(s, r);
        if (source >= 0 && source < frame_cut[s] && source > last) last = source;
      end
    end
    wait_until(last + (fixed_known ? fixed_offset : 0) + 3000);
    while (monitor_in_row) @(negedge pix_clk);
    for (int s = 0; s < frames_driven; s++) close_frame(s);
  endtask

  // resets

  task automatic pulse_resets(bit pix, bit cfg, real length_ns);
    if (pix) begin
      pix_rst_n = 1'b0;
      pix_resets++;
      cut_open_frames(1'b1);
    end
    if (cfg) begin
      cfg_rst_n = 1'b0;
      cfg_resets++;
    end
    #(length_ns);
    if (pix) begin
      pix_rst_n = 1'b1;
      pix_release_time = $realtime;
    end
    if (cfg) cfg_rst_n = 1'b1;
    last_release_time = $realtime;
  endtask

  // both resets from time zero, with the clocks running
  task automatic power_on_reset(real length_ns);
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(length_ns);
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    pix_release_time = $realtime;
    last_release_time = $realtime;
    wait_cycles(4);
  endtask

  // the stream's first cycle out of reset: the synchronizer releases after the second rising edge
  task automatic first_cycle_after_pix_reset();
    while (!pix_rst_n) @(negedge pix_clk);
    repeat (2) @(posedge pix_clk);
    @(negedge pix_clk);
  endtask

  // common steps

  task automatic check_version();
    logic [15:0] version;
    csr_read_register(VERSION, version);
    if (version[15:8] != 8'h01) fail($sformatf("VERSION 0x%04h: version is not 1", version));
    if (int'(version[7:0]) != num_matrices) begin
      fail($sformatf("VERSION gives NUM_MATRICES %0d, the cases assume %0d; regenerate them with %s %0d",
                     version[7:0], num_matrices, "python3 tests/cases/gen_cases.py --num-matrices", version[7:0]));
      finish_run();
    end
  endtask

  task automatic run_initial_operations();
    queue_operations(word(H_INITIAL), 1'b0);
    wait_operations();
    next_tuser = cycle + 8;
  endtask

  function automatic longint script_clocks();
    longint total;
    int lines;
    int period;
    int operation;
    int clocks;
    total = 0;
    for (int record = 0; record < script_frames; record++) begin
      lines = field(record, R_LINES) + 4;
      period = field(record, R_WIDTH) + field(record, R_HBLANK);
      total += longint'(lines) * longint'(period) + 5 * longint'(field(record, R_LAST_GAP));
    end
    for (int index = HEADER_WORDS + script_frames * RECORD_WORDS; index < SCRIPT_DEPTH; index++) begin
      operation = word(index) >>> 28 & 15;
      clocks = word(index) & 32'h00FF_FFFF;
      if (operation == OP_WAIT) total += longint'(clocks);
      if (operation == OP_WRITE || operation == OP_READ || operation == OP_ACTIVE) total += 64;
    end
    return total;
  endfunction

  task automatic run_script();
    for (int record = 0; record < script_frames; record++) drive_frame(record, 1'b0);
  endtask

  // tests

  task automatic test_script();
    power_on_reset(500.0);
    check_version();
    run_initial_operations();
    run_script();
    drain();
  endtask

  task automatic test_workload();
    power_on_reset(500.0);
    check_version();
    run_initial_operations();
    $display("FIGURE stream_start_ns %0d", longint'($realtime));
    run_script();
    drain();
    $display("FIGURE stream_end_ns %0d", longint'($realtime));
    if (burst_clocks > 0) begin
      $display("FIGURE pixels_per_clock %0.4f", real'(burst_pixels) / real'(burst_clocks));
    end
    $display("FIGURE latency_clocks %0d", latency_max);
  endtask

  // Reset sweep: each reset alone and both together, at the minimum length, asserted in every pix_clk cycle
  // of a write and of a read, including just before the transfer so that it starts in or after the reset.
  localparam int MODE_PIX = 0;
  localparam int MODE_CFG = 1;
  localparam int MODE_BOTH = 2;

  function automatic string mode_name(int mode);
    case (mode)
      MODE_PIX: return "pix";
      MODE_CFG: return "cfg";
      default: return "both";
    endcase
  endfunction

  function automatic string stream_name(bit stop);
    return stop ? "stream stops" : "stream goes on";
  endfunction

  function automatic string access_name(bit write);
    return write ? "write" : "read";
  endfunction

  // Where a reset trial places the reset: `step` pix_clk cycles after the transfer starts, or in the last
  // pix_clk cycle before the acknowledge reaches the front end, or in the cycle after.
  localparam int AT_STEP = 0;
  localparam int BEFORE_ARRIVAL = 1;
  localparam int AFTER_ARRIVAL = 2;

  // Pin edges closer than this to a clock edge may land on either side of it
  localparam real RACE_NS = 0.5;

  task automatic reset_trial(int mode, bit write, int step, int trial, int placement = AT_STEP,
                             real length_ns = RESET_NS);
    logic [15:0] previous;
    logic [15:0] value;
    logic [15:0] read_data;
    logic [15:0] result;
    logic [15:0] wanted;
    logic [15:0] first_data;
    bit acknowledged;
    bit first_read;
    bit pix;
    bit cfg;
    realtime reset_at;
    realtime acked_at;
    realtime taken;
    realtime access_time;
    realtime arrival;
    realtime edge_before_arrival;
    realtime cfg_release;
    longint release_cfg_cycle;
    longint ack_edge;
    longint cycles_to_arrival;
    bit decisive;
    bit ack_expected;
    string label;

    pix = mode != MODE_CFG;
    cfg = mode != MODE_PIX;
    previous = 16'h1000 + 16'(trial * 7);
    value = 16'h8000 + 16'(trial * 13);
    label = $sformatf("reset trial %0d (%s, %s, step %0d, %0.0f ns)", trial, mode_name(mode), access_name(write),
                      step, length_ns);

    // known state
    host_acquire();
    csr_write_register(EPSILON, previous);
    csr_write_register(WIDTH, 16'h0100);
    csr_write_register(CONTROL, 16'h0002);
    @(negedge cfg_clk);

    // The request is raised ten cfg_clk cycles from now and taken at the next rising edge. The access cycle
    // ends at the third pix_clk edge after that, and the acknowledge reaches the front end at the first
    // rising cfg_clk edge after the access cycle.
    taken = $realtime + 10.5 * CFG_PERIOD_NS;
    access_time = pix_edge_time(access_edge(taken));
    cycles_to_arrival = (time_ps(access_time) - time_ps(taken)) / time_ps(CFG_PERIOD_NS) + 1;
    arrival = taken + real'(cycles_to_arrival) * CFG_PERIOD_NS;
    edge_before_arrival = pix_edge_time(pix_edge_after(arrival - 0.001) - 1);
    if (edge_before_arrival < access_time) edge_before_arrival = access_time;

    // reset at `step` pix_clk cycles after the transfer starts, at a random point of the cycle, or beside
    // the arrival of the acknowledge
    case (placement)
      BEFORE_ARRIVAL: begin
        reset_at = edge_before_arrival + RACE_NS
                   + random_fraction() * (arrival - edge_before_arrival - 2.0 * RACE_NS);
        label = $sformatf("reset trial %0d (%s, %s, %0.0f ns, %0.2f ns before the acknowledge reaches the front end)",
                          trial, mode_name(mode), access_name(write), length_ns, arrival - reset_at);
      end
      AFTER_ARRIVAL: begin
        reset_at = arrival + RACE_NS + random_fraction() * (pix_period_ns - 2.0 * RACE_NS);
        label = $sformatf("reset trial %0d (%s, %s, %0.0f ns, %0.2f ns after the acknowledge reaches the front end)",
                          trial, mode_name(mode), access_name(write), length_ns, reset_at - arrival);
      end
      default: begin
        reset_at = $realtime + 10.0 * CFG_PERIOD_NS + (real'(step) + random_fraction()) * pix_period_ns;
      end
    endcase

    // A pix reset alone before the access cycle ends, or after it but before the acknowledge reaches the
    // front end, has the access performed after the reset; a later one lets csr_ack rise before the reset ends.
    ack_expected = reset_at > arrival;
    decisive = (reset_at - access_time > RACE_NS || access_time - reset_at > RACE_NS)
               && (reset_at - arrival > RACE_NS || arrival - reset_at > RACE_NS);
    acknowledged = 1'b0;
    acked_at = 0;
    fork
      begin
        #(reset_at - $realtime);
        pulse_resets(pix, cfg, length_ns);
      end
      begin
        repeat (10) @(negedge cfg_clk);
        csr_transfer(write, EPSILON, value, 1'b1, read_data, acknowledged);
        acked_at = acknowledged ? last_ack_time : 0;
        first_read = 1'b0;
        if (!acknowledged) begin
          // access in the first cfg_clk cycle after the reset ends
          if (!cfg_rst_n) @(posedge cfg_rst_n);
          cfg_release = $realtime;
          release_cfg_cycle = cfg_cycle;
          csr_transfer(1'b0, EPSILON, 16'h0000, 1'b1, first_data, first_read);
          if (!first_read) fail($sformatf("%s: read at the end of the reset not acknowledged", label));

          // After cfg_rst_n the front end takes it at the third rising cfg_clk edge, and csr_ack rises 3 to 5
          // edges later. A pin edge inside the race window may count as one edge early.
          if (first_read && cfg) begin
            ack_edge = last_ack_cfg_cycle - release_cfg_cycle;
            if (ack_edge > 8 || ack_edge < (cfg_edge_near(cfg_release) ? 5 : 6)) begin
              fail($sformatf("%s: csr_ack for the read in the first cycle after cfg_rst_n at cfg_clk edge %0d, %s",
                             label, ack_edge, "expected edge 6 to 8"));
            end
            first_ack_edges[ack_edge > 8 ? 9 : ack_edge]++;
          end
        end
      end
    join
    wait_cycles(40);

    // outcome
    if (mode == MODE_PIX && decisive && acknowledged && (acked_at < pix_release_time) != ack_expected) begin
      fail($sformatf("%s: csr_ack %s the reset ended, but the reset came %0.2f ns %s the acknowledge %s",
                     label, ack_expected ? "after" : "before",
                     ack_expected ? reset_at - arrival : arrival - reset_at, ack_expected ? "after" : "before",
                     "reached the front end"));
    end
    if (write) begin
      case (mode)
        MODE_PIX: wanted = acknowledged && acked_at < pix_release_time ? 16'd256 : value;
        MODE_CFG: wanted = value;
        default: wanted = acknowledged && acked_at > pix_release_time ? value : 16'd256;
      endcase
    end else begin
      case (mode)
        MODE_PIX: wanted = acked_at < pix_release_time ? previous : 16'd256;
        MODE_CFG: wanted = previous;
        default: wanted = acked_at < pix_release_time ? previous : 16'd256;
      endcase
      if (acknowledged && read_data != wanted) begin
        fail($sformatf("%s: read gives 0x%04h, expected 0x%04h", label, read_data, wanted));
      end
      if (mode == MODE_PIX && !acknowledged) fail($sformatf("%s: read not acknowledged", label));
      wanted = mode == MODE_CFG ? previous : 16'd256;
    end
    if (write && mode == MODE_PIX && !acknowledged) fail($sformatf("%s: write not acknowledged", label));

    // an abandoned write lands once or not at all, and before the transfer after the reset
    csr_read_register(EPSILON, result);
    if (mode == MODE_CFG && write && !acknowledged) begin
      if (result != previous && result != value) begin
        fail($sformatf("%s: EPSILON 0x%04h after an abandoned write, expected 0x%04h or 0x%04h", label, result,
                       previous, value));
      end
      wanted = result;
    end
    if (result != wanted) fail($sformatf("%s: EPSILON 0x%04h, expected 0x%04h", label, result, wanted));
    if (first_read && first_data != wanted) begin
      fail($sformatf("%s: EPSILON 0x%04h in the first cycle after the reset, 0x%04h later", label, first_data,
                     result));
    end
    csr_check(WIDTH, pix ? 16'd1280 : 16'h0100, 16'hFFFF, label);
    csr_check(CONTROL, pix ? 16'h0000 : 16'h0002, 16'hFFFF, label);
    host_release();

    if (!acknowledged) begin
      outcome_abandoned++;
    end else if (acked_at < last_release_time) begin
      outcome_before++;
    end else begin
      outcome_after++;
    end
  endtask

  int outcome_before;
  int outcome_after;
  int outcome_abandoned;
  int first_ack_edges [10];

  // whether time t lies within the race window of a rising cfg_clk edge
  function automatic bit cfg_edge_near(realtime t);
    real phase;
    phase = (t - cfg_phase_ns - CFG_PERIOD_NS / 2.0) / CFG_PERIOD_NS;
    phase = (phase - $floor(phase)) * CFG_PERIOD_NS;
    return phase > CFG_PERIOD_NS - RACE_NS || phase < RACE_NS;
  endfunction

  // A pix reset while the host holds csr_req after the acknowledge: csr_ack and csr_rdata hold, and the next
  // read returns its own data.
  task automatic hold_trial(int delay, int hold, bit write, int trial);
    logic [15:0] value;
    logic [15:0] data;
    int held;
    string label;
    label = $sformatf("hold trial %0d (%s, reset %0d cycles after csr_ack, held %0d cfg cycles)", trial,
                      access_name(write), delay, hold);
    value = 16'h2000 + 16'(trial * 11);
    host_acquire();
    csr_write_register(EPSILON, value);

    @(negedge cfg_clk);
    csr_write = write;
    csr_addr = EPSILON;
    csr_wdata = ~value;
    csr_req = 1'b1;
    host_active = 1'b1;
    held = 0;
    while (!csr_ack && held < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      held++;
    end
    data = csr_rdata;
    if (data != (write ? 16'h0000 : value)) fail($sformatf("%s: csr_rdata 0x%04h at csr_ack", label, data));
    fork
      begin
        wait_cycles(delay);
        pulse_resets(1'b1, 1'b0, RESET_NS);
      end
      begin
        repeat (hold) begin
          @(negedge cfg_clk);
          if (!csr_ack) fail($sformatf("%s: csr_ack fell while csr_req was held", label));
          if (csr_rdata != data) fail($sformatf("%s: csr_rdata moved to 0x%04h while held", label, csr_rdata));
        end
        csr_req = 1'b0;
        held = 0;
        while (csr_ack && held < ACK_TIMEOUT) begin
          @(negedge cfg_clk);
          held++;
        end
        host_active = 1'b0;
      end
    join
    while (!pix_rst_n) @(negedge cfg_clk);
    csr_check(WIDTH, 16'd1280, 16'hFFFF, label);
    csr_check(ID, ID_VALUE, 16'hFFFF, label);
    csr_check(EPSILON, 16'd256, 16'hFFFF, label);
    host_release();
  endtask

  // The host lowers csr_req before csr_ack rises: the access is still performed once and csr_ack is high for
  // one cycle. The port is left idle first, so the front end takes the request at its first edge.
  task automatic early_drop_trial(bit write, int held, int trial);
    logic [15:0] value;
    int pulses;
    string label;
    label = $sformatf("early drop trial %0d (%s, csr_req high for %0d cycles)", trial, access_name(write), held);
    value = 16'h3000 + 16'(trial * 5);
    host_acquire();
    csr_write_register(EPSILON, ~value);
    repeat (8) @(negedge cfg_clk);
    csr_write = write;
    csr_addr = EPSILON;
    csr_wdata = value;
    csr_req = 1'b1;
    host_active = 1'b1;
    repeat (held) @(negedge cfg_clk);
    if (csr_ack) fail($sformatf("%s: csr_ack already high", label));
    csr_req = 1'b0;
    pulses = 0;
    repeat (16) begin
      @(negedge cfg_clk);
      if (csr_ack) pulses++;
    end
    host_active = 1'b0;
    if (pulses != 1) fail($sformatf("%s: csr_ack high for %0d cycles, expected 1", label, pulses));
    csr_check(EPSILON, write ? value : ~value, 16'hFFFF, label);
    host_release();
  endtask

  task automatic check_reset_values(string label);
    csr_check(ID, ID_VALUE, 16'hFFFF, label);
    csr_check(VERSION, 16'h0100 + 16'(num_matrices), 16'hFFFF, label);
    csr_check(WIDTH, 16'd1280, 16'hFFFF, label);
    csr_check(HEIGHT, 16'd960, 16'hFFFF, label);
    csr_check(CONTROL, 16'd0, 16'hFFFF, label);
    csr_check(EPSILON, 16'd256, 16'hFFFF, label);
    csr_check(COMMIT, 16'd0, 16'hFFFF, label);
    csr_check(STATUS, 16'd0, 16'hFFFF, label);
    csr_check(FRAME_COUNT, 16'd0, 16'hFFFF, label);
    csr_check(8'h10, 16'hFFFF, 16'hFFFF, label);
    csr_check(8'h20, 16'd1024, 16'hFFFF, label);
    csr_check(8'h21, 16'd0, 16'hFFFF, label);
  endtask

  task automatic test_reset_sweep();
    realtime start;
    int span;
    int trial;
    real long_resets [3] = '{RESET_NS, 240.0, 400.0};

    power_on_reset(RESET_NS);
    check_version();
    check_reset_values("after power-on reset at the minimum length");

    // length of one write in pix_clk cycles
    start = $realtime;
    host_acquire();
    csr_write_register(EPSILON, 16'h0123);
    host_release();
    span = int'(($realtime - start) / pix_period_ns) + 4;
    note($sformatf("a write takes about %0d pix_clk cycles", span));

    trial = 0;
    for (int mode = MODE_PIX; mode <= MODE_BOTH; mode++) begin
      for (int write = 0; write < 2; write++) begin
        outcome_before = 0;
        outcome_after = 0;
        outcome_abandoned = 0;
        for (int step = -int'(RESET_NS / pix_period_ns) - 2; step <= span; step++) begin
          reset_trial(mode, write[0], step, trial);
          trial++;
        end
        note($sformatf("%s reset against a %s: %0d acknowledged before the reset ended, %0d after, %0d abandoned",
                       mode_name(mode), access_name(write[0]), outcome_before, outcome_after, outcome_abandoned));
      end
    end

    // pix reset alone beside the arrival of the acknowledge at the front end
    for (int index = 0; index < 16; index++) begin
      reset_trial(MODE_PIX, index[0], 0, trial, index < 12 ? BEFORE_ARRIVAL : AFTER_ARRIVAL);
      trial++;
    end

    // cfg_rst_n, alone and with pix_rst_n, while the pix side's acknowledge is still high, at the minimum
    // length and above it
    foreach (long_resets[length]) begin
      for (int mode = MODE_CFG; mode <= MODE_BOTH; mode++) begin
        for (int index = 0; index < 4; index++) begin
          reset_trial(mode, index[0], 0, trial, index < 2 ? BEFORE_ARRIVAL : AFTER_ARRIVAL, long_resets[length]);
          trial++;
        end
      end
    end
    note($sformatf("%0d reset trials", trial));
    note($sformatf("csr_ack of the first read after cfg_rst_n at cfg_clk edge 5, 6, 7, 8: %0d, %0d, %0d, %0d trials",
                   first_ack_edges[5], first_ack_edges[6], first_ack_edges[7], first_ack_edges[8]));

    for (int index = 0; index < 4; index++) begin
      early_drop_trial(index[0], 1 + index / 2, index);
    end
    for (int index = 0; index < 16; index++) begin
      hold_trial(index % 8, 2 + index, index >= 12, index);
    end
    check_reset_values("after the last hold trial");
    test_mode_trial();
  endtask

  // With test_mode at 1 the reset pins reach the flops directly; each reset still clears its own side.
  task automatic test_mode_trial();
    host_acquire();
    test_mode = 1'b1;
    csr_write_register(EPSILON, 16'h0777);
    @(negedge cfg_clk);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    @(negedge cfg_clk);
    csr_check(EPSILON, 16'd256, 16'hFFFF, "pix_rst_n with test_mode at 1");
    csr_write_register(EPSILON, 16'h0555);
    @(negedge cfg_clk);
    pulse_resets(1'b0, 1'b1, RESET_NS);
    @(negedge cfg_clk);
    csr_check(EPSILON, 16'h0555, 16'hFFFF, "cfg_rst_n with test_mode at 1");
    test_mode = 1'b0;
    repeat (4) @(negedge cfg_clk);
    csr_check(ID, ID_VALUE, 16'hFFFF, "after test_mode returns to 0");
    host_release();
  endtask

  // Register traffic beside the stream, checked where no reset came in between.
  bit traffic_on;

  task automatic register_traffic();
    logic [15:0] data;
    logic [15:0] value;
    bit acknowledged;
    int resets_before;
    while (traffic_on) begin
      wait_cycles(random_range(2, 40));
      if (!traffic_on) break;
      if (ops_outstanding != 0 || ops_queue.size() != 0 || host_lock || !cfg_rst_n) continue;
      host_acquire();
      resets_before = pix_resets + cfg_resets;
      case (random_range(0, 2))
        0: begin
          csr_transfer(1'b0, ID, 16'h0000, 1'b0, data, acknowledged);
          if (acknowledged && data != ID_VALUE) fail($sformatf("traffic: ID reads 0x%04h", data));
        end
        1: begin
          csr_transfer(1'b0, VERSION, 16'h0000, 1'b0, data, acknowledged);
          if (acknowledged && data != 16'h0100 + 16'(num_matrices)) fail($sformatf("traffic: VERSION 0x%04h", data));
        end
        // A staging register would withdraw the run's commits, so the writes go to an empty address
        default: begin
          value = 16'(random_word());
          csr_transfer(1'b1, 8'h09, value, 1'b0, data, acknowledged);
          csr_transfer(1'b0, 8'h09, 16'h0000, 1'b0, data, acknowledged);
          if (acknowledged && data != 16'h0000) begin
            fail($sformatf("traffic: empty address 0x09 reads 0x%04h after writing 0x%04h", data, value));
          end
        end
      endcase
      host_release();
    end
  endtask

  // A read in the first cfg_clk cycle after the reset ends, unless a transfer caught in the reset still holds
  // the port; WIDTH shows whether the pix side came back with its reset values.
  task automatic first_access_after_reset(bit pix);
    logic [15:0] data;
    bit acknowledged;
    bit first;
    first = !host_lock;
    host_acquire();
    // After a pending transfer WIDTH may already hold the next frame's value, so only the first read is checked
    if (pix) begin
      csr_transfer(1'b0, WIDTH, 16'h0000, 1'b1, data, acknowledged);
      if (!acknowledged || first && data != 16'd1280) fail($sformatf("WIDTH reads 0x%04h after pix_rst_n", data));
    end else begin
      csr_transfer(1'b0, ID, 16'h0000, 1'b1, data, acknowledged);
      if (!acknowledged || data != ID_VALUE) fail($sformatf("ID reads 0x%04h after cfg_rst_n", data));
    end
    host_release();
    note(first ? "register read in the first cycle after the reset" : "register read after the pending transfer");
  endtask

  // Resets in mid-traffic at random points of the marked frames; the frame after a pix reset starts in the
  // stream's first cycle out of reset, with the reset geometry.
  task automatic test_reset_traffic();
    int flags;
    int lines;
    longint period;
    int at;
    bit pix;
    bit cfg;
    bit stop_stream;
    bit after_reset;
    int resets_before;

    power_on_reset(RESET_NS);
    check_version();
    check_reset_values("after power-on reset at the minimum length");
    run_initial_operations();
    traffic_on = 1'b1;
    fork
      register_traffic();
    join_none

    after_reset = 1'b0;
    for (int record = 0; record < script_frames; record++) begin
      flags = field(record, R_FLAGS);
      pix = (flags & PIX_RESET_DURING) != 0;
      cfg = (flags & CFG_RESET_DURING) != 0;
      resets_before = pix_resets;
      if (pix || cfg) begin
        lines = field(record, R_LINES);
        period = longint'(field(record, R_WIDTH)) + longint'(field(record, R_HBLANK));
        at = random_range(int'(period), lines * int'(period));
        // the stream stops at a pix reset alone in odd seeds and at both resets in even seeds
        stop_stream = pix && ((seed % 2 == 1) == !cfg);
        note($sformatf("frame %0d: %s reset %0d clocks after TUSER, %s", frames_driven,
                       mode_name(pix && cfg ? MODE_BOTH : pix ? MODE_PIX : MODE_CFG), at,
                       stream_name(stop_stream)));
        fork
          begin
            wait_until(next_tuser);
            wait_operations();
            wait_cycles(at);
            if (stop_stream) abort_frame = 1'b1;
            pulse_resets(pix, cfg, RESET_NS);
            first_access_after_reset(pix);
          end
        join_none
      end
      drive_frame(record, after_reset);
      after_reset = 1'b0;
      if (record + 1 < script_frames && (field(record + 1, R_FLAGS) & AFTER_PIX_RESET) != 0) begin
        // wait for the reset, then TUSER in the first cycle out of it
        while (pix_resets == resets_before || !pix_rst_n) @(negedge pix_clk);
        first_cycle_after_pix_reset();
        after_reset = 1'b1;
      end
    end
    traffic_on = 1'b0;
    drain();
    check_end_of_run();
  endtask

  task automatic check_end_of_run();
    csr_check(ID, ID_VALUE, 16'hFFFF, "end of run");
    csr_check(STATUS, 16'h0000, 16'h007F, "end of run");
  endtask

  // main

  initial begin
    cycle = 0;
    cfg_cycle = 0;
    errors = 0;
    printed = 0;
    finished = 1'b0;
    beats_seen = 0;
    rows_seen = 0;
    frames_checked = 0;
    burst_pixels = 0;
    burst_clocks = 0;
    latency_max = 0;
    frames_driven = 0;
    next_tuser = 0;
    abort_frame = 1'b0;
    monitor_frame = -1;
    monitor_row = 0;
    monitor_column = 0;
    monitor_in_row = 1'b0;
    monitor_skip = 1'b0;
    monitor_row_start = 0;
    fixed_offset = 0;
    fixed_known = 1'b0;
    host_lock = 1'b0;
    host_active = 1'b0;
    ops_outstanding = 0;
    pix_resets = 0;
    cfg_resets = 0;
    pix_release_time = 0;
    last_release_time = 0;
    last_ack_time = 0;
    last_ack_cfg_cycle = 0;
    traffic_on = 1'b0;

    pix_clk = 1'b0;
    cfg_clk = 1'b0;
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) pix_period_ns = 12.5;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    // the first draws of neighbouring seeds are alike
    repeat (4) void'(random_word());
    cfg_phase_ns = random_fraction() * CFG_PERIOD_NS;
    note($sformatf("test %s, seed %0d, pix_clk %0.3f ns, cfg_clk %0.1f ns with phase %0.2f ns", test_name, seed,
                   pix_period_ns, CFG_PERIOD_NS, cfg_phase_ns));

    load_cases();
    fork
      pix_clock();
      cfg_clock();
      monitor();
      csr_watch();
      host_loop();
      watchdog(test_name == "reset_sweep" ? 800000 : 2 * script_clocks() + 200000);
    join_none

    case (test_name)
      "workload": test_workload();
      "registers", "commit", "edges", "noise", "thresholds", "back_to_back", "malformed": test_script();
      "reset_sweep": test_reset_sweep();
      "reset_traffic": test_reset_traffic();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
