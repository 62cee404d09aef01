// Revision 3 against the speed grade: both driven by one stimulus, every output compared clock by clock

module fast_compare_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_MATRICES = 10;
  localparam realtime PIX_HALF = 5.0ns;
  localparam realtime CFG_HALF = 20.0ns;

  // register addresses
  localparam logic [7:0] ADDR_WIDTH = 8'h02;
  localparam logic [7:0] ADDR_HEIGHT = 8'h03;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_EPSILON = 8'h05;
  localparam logic [7:0] ADDR_COMMIT = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h07;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h08;
  localparam logic [7:0] ADDR_DROPPED_COUNT = 8'h09;

  // kinds of the writes placed around a frame's first pixel
  localparam int KIND_MATRIX = 0;
  localparam int KIND_THRESHOLD = 1;
  localparam int KIND_EPSILON = 2;
  localparam int KIND_COMMIT = 3;
  localparam int KIND_CONTROL = 4;
  localparam int NUM_KINDS = 5;
  localparam int SWEEP_SPAN = 8;

  // transfer outcomes
  localparam int WAITING = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;

  // Clocks
  logic pix_clk = 1'b0;
  logic cfg_clk = 1'b0;
  realtime cfg_phase;
  longint pix_cycle = 0;
  longint cfg_cycle = 0;

  initial begin
    forever #(PIX_HALF) pix_clk = ~pix_clk;
  end

  // The phase between the clocks is drawn per run and kept away from a shared edge
  initial begin
    cfg_phase = 1.0ns + real'($urandom_range(0, 7800)) * 1ps;
    if (cfg_phase > 4.8ns && cfg_phase < 5.2ns) cfg_phase += 0.5ns;
    #(cfg_phase);
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  always @(posedge pix_clk) pix_cycle <= pix_cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // Ports
  logic        pix_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [11:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [7:0]  csr_addr = '0;
  logic [15:0] csr_wdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  logic [23:0] r3_tdata;
  logic        r3_tvalid;
  logic        r3_tuser;
  logic        r3_tlast;
  logic [15:0] r3_rdata;
  logic        r3_ack;
  logic [7:0]  r3_scan_out;

  logic [23:0] grade_tdata;
  logic        grade_tvalid;
  logic        grade_tuser;
  logic        grade_tlast;
  logic [15:0] grade_rdata;
  logic        grade_ack;
  logic [7:0]  grade_scan_out;

  r3_kiowa_rgbir #(
    .NUM_MATRICES (NUM_MATRICES)
  ) u_r3 (
    .pix_clk       (pix_clk),
    .cfg_clk       (cfg_clk),
    .pix_rst_n     (pix_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (r3_tdata),
    .m_axis_tvalid (r3_tvalid),
    .m_axis_tuser  (r3_tuser),
    .m_axis_tlast  (r3_tlast),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (r3_rdata),
    .csr_ack       (r3_ack),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (r3_scan_out)
  );

  gr_kiowa_rgbir #(
    .NUM_MATRICES (NUM_MATRICES)
  ) u_grade (
    .pix_clk       (pix_clk),
    .cfg_clk       (cfg_clk),
    .pix_rst_n     (pix_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (grade_tdata),
    .m_axis_tvalid (grade_tvalid),
    .m_axis_tuser  (grade_tuser),
    .m_axis_tlast  (grade_tlast),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_rdata     (grade_rdata),
    .csr_ack       (grade_ack),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (grade_scan_out)
  );

  // Run settings and tallies
  int     seed;
  int     random_frames;
  int     boundary_frames;
  int     expected_delay;
  bit     random_phase = 1'b0;
  bit     stimulus_done = 1'b0;
  int     mismatches = 0;
  int     frames_sent = 0;
  int     max_line_period = 0;
  int     pix_resets = 0;
  int     cfg_resets = 0;
  int     both_resets = 0;
  int     pix_reset_count = 0;
  int     writes_done = 0;
  int     reads_done = 0;
  int     transfers_aborted = 0;
  int     status_reads = 0;
  longint beats_compared = 0;
  longint beats_cut = 0;
  int     r3_frames_out = 0;
  int     r3_rows_out = 0;
  longint ack_cycles = 0;

  task automatic report_mismatch(input string text);
    mismatches++;
    if (mismatches <= 20) begin
      $display("MISMATCH %0d at %0t (pix clock %0d, cfg clock %0d): %s", mismatches, $realtime, pix_cycle, cfg_cycle,
               text);
    end
    if (mismatches >= 200) begin
      $display("COMPARE FAIL seed=%0d: stopped after %0d mismatches", seed, mismatches);
      $finish;
    end
  endtask

  // Register port host
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [15:0] data;
    bit          timed;
    int          tag;
  } transfer_t;

  transfer_t   host_queue[$];
  int          outcome[int];
  logic [15:0] read_data[int];
  int          next_tag = 1;
  int          current_tag = 0;
  bit          host_busy = 1'b0;
  longint      go_cycle = -1;
  int          go_tag = 0;

  function automatic int queue_transfer(input bit write, input logic [7:0] addr, input logic [15:0] data,
                                        input bit timed, input bit urgent);
    transfer_t item;
    item.write = write;
    item.addr = addr;
    item.data = data;
    item.timed = timed;
    item.tag = next_tag;
    next_tag++;
    outcome[item.tag] = WAITING;
    if (urgent) host_queue.push_front(item);
    else host_queue.push_back(item);
    return item.tag;
  endfunction

  // The host works on the falling edge of cfg_clk, which meets the port's 20 ns input delay, reads csr_ack there
  // and lowers csr_req while cfg_rst_n is low. A timed transfer announces the pix clock on which it starts, then
  // raises its request two cfg_clk cycles later, so that the frame can be placed around its access.
  initial begin
    transfer_t item;
    int        wait_cycles;
    bit        aborted;
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n || host_queue.size() == 0) begin
        csr_req = 1'b0;
        continue;
      end
      item = host_queue.pop_front();
      current_tag = item.tag;
      host_busy = 1'b1;
      aborted = 1'b0;
      if (item.timed) begin
        go_cycle = pix_cycle;
        go_tag = item.tag;
        repeat (2) begin
          @(negedge cfg_clk);
          if (!cfg_rst_n) aborted = 1'b1;
        end
      end
      if (!aborted) begin
        csr_write = item.write;
        csr_addr = item.addr;
        csr_wdata = item.write ? item.data : 16'($urandom);
        csr_req = 1'b1;
        wait_cycles = 0;
        forever begin
          @(negedge cfg_clk);
          if (!cfg_rst_n) begin
            aborted = 1'b1;
            break;
          end
          if (r3_ack) break;
          wait_cycles++;
          if (wait_cycles == 400) begin
            report_mismatch($sformatf("no acknowledge of the transfer to 0x%02h after 400 cfg_clk cycles",
                                      item.addr));
          end
        end
      end
      csr_req = 1'b0;
      if (aborted) begin
        outcome[item.tag] = ABORTED;
        transfers_aborted++;
      end else begin
        read_data[item.tag] = r3_rdata;
        outcome[item.tag] = DONE;
        if (item.write) writes_done++;
        else reads_done++;
        if (!item.write && item.addr == ADDR_STATUS) status_reads++;
        // csr_ack falls at the next edge; the next request may follow at once or a few cycles later
        @(negedge cfg_clk);
        repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0) @(negedge cfg_clk);
      end
      csr_write = 1'b0;
      csr_addr = 8'($urandom);
      host_busy = 1'b0;
      current_tag = 0;
    end
  end

  // Only the stream source waits on a transfer, and it keeps the stream idle meanwhile
  task automatic wait_transfer(input int tag, output int result);
    while (outcome[tag] == WAITING) idle_beat();
    result = outcome[tag];
  endtask

  // Register values
  function automatic logic [7:0] coefficient_address(input int matrix, input int coefficient);
    return 8'(8'h20 + 16 * matrix + coefficient);
  endfunction

  function automatic logic [15:0] random_coefficient();
    case ($urandom_range(0, 3))
      0: return 16'($urandom_range(0, 4095));
      1: return 16'(1024 + $urandom_range(0, 300) - 150);
      2: return 16'(12'($urandom_range(0, 200) - 100));
      default: return 16'({$urandom_range(0, 15), 12'($urandom)});
    endcase
  endfunction

  function automatic logic [15:0] random_threshold();
    case ($urandom_range(0, 3))
      0: return 16'($urandom);
      1: return 16'($urandom_range(0, 255));
      default: return 16'($urandom_range(32, 1023));
    endcase
  endfunction

  function automatic logic [15:0] random_epsilon();
    case ($urandom_range(0, 4))
      0: return 16'($urandom_range(0, 24));
      1: return 16'($urandom_range(16, 256));
      2: return 16'($urandom_range(256, 4096));
      3: return 16'($urandom);
      default: return 16'(1 << $urandom_range(0, 15));
    endcase
  endfunction

  function automatic logic [15:0] random_control();
    return 16'({$urandom_range(0, 15), 1'b0, 1'($urandom_range(0, 2) == 0), 2'($urandom)});
  endfunction

  // A staging write of a random coefficient or threshold
  function automatic void random_staging(output logic [7:0] addr, output logic [15:0] data);
    if ($urandom_range(0, 3) == 0) begin
      addr = 8'(8'h10 + $urandom_range(0, NUM_MATRICES - 2));
      data = random_threshold();
    end else begin
      addr = coefficient_address($urandom_range(0, NUM_MATRICES - 1), $urandom_range(0, 11));
      data = random_coefficient();
    end
  endfunction

  // Background register traffic of the random part: staging and frame configuration writes, reads of any
  // address, STATUS and DROPPED_COUNT clears. WIDTH and HEIGHT are left to the frame source.
  initial begin
    logic [7:0]  addr;
    logic [15:0] data;
    int          tag;
    int          choice;
    wait (random_phase);
    while (!stimulus_done) begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(0, 2) : $urandom_range(2, 60)) @(negedge cfg_clk);
      if (host_queue.size() > 1) continue;
      choice = $urandom_range(0, 99);
      if (choice < 35) begin
        random_staging(addr, data);
        tag = queue_transfer(1'b1, addr, data, 1'b0, 1'b0);
      end else if (choice < 45) begin
        tag = queue_transfer(1'b1, ADDR_COMMIT, 16'($urandom) | 16'h1, 1'b0, 1'b0);
      end else if (choice < 52) begin
        tag = queue_transfer(1'b1, ADDR_EPSILON, random_epsilon(), 1'b0, 1'b0);
      end else if (choice < 58) begin
        tag = queue_transfer(1'b1, ADDR_CONTROL, random_control(), 1'b0, 1'b0);
      end else if (choice < 62) begin
        tag = queue_transfer(1'b1, $urandom_range(0, 1) ? ADDR_STATUS : ADDR_DROPPED_COUNT, 16'($urandom), 1'b0,
                             1'b0);
      end else if (choice < 80) begin
        case ($urandom_range(0, 3))
          0: addr = ADDR_STATUS;
          1: addr = ADDR_COMMIT;
          2: addr = ADDR_FRAME_COUNT;
          default: addr = ADDR_DROPPED_COUNT;
        endcase
        tag = queue_transfer(1'b0, addr, '0, 1'b0, 1'b0);
      end else begin
        tag = queue_transfer(1'b0, 8'($urandom), '0, 1'b0, 1'b0);
      end
    end
  end

  // Resets of the random part: pix alone, cfg alone or both, at random picoseconds, each held 200 to 700 ns. A
  // read is queued for the first cfg_clk cycle after each reset ends.
  task automatic hold_reset(input bit pix, input bit cfg);
    realtime length;
    int      tag;
    length = 200ns + real'($urandom_range(0, 500000)) * 1ps;
    if (pix) begin
      pix_rst_n = 1'b0;
      pix_reset_count++;
    end
    if (cfg) cfg_rst_n = 1'b0;
    if (pix && cfg && $urandom_range(0, 1)) begin
      // both fall together, and cfg_rst_n rises up to 90 ns after pix_rst_n
      #(length);
      pix_rst_n = 1'b1;
      #(real'($urandom_range(1000, 90000)) * 1ps);
      cfg_rst_n = 1'b1;
    end else begin
      #(length);
      pix_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    tag = queue_transfer(1'b0, $urandom_range(0, 1) ? ADDR_STATUS : 8'($urandom), '0, 1'b0, 1'b1);
  endtask

  initial begin
    int choice;
    wait (random_phase);
    while (!stimulus_done) begin
      #(real'($urandom_range(5000, 120000)) * 1ns + real'($urandom_range(1, 999)) * 1ps);
      if (stimulus_done) break;
      choice = $urandom_range(0, 9);
      if (choice < 4) begin
        pix_resets++;
        hold_reset(1'b1, 1'b0);
      end else if (choice < 8) begin
        cfg_resets++;
        hold_reset(1'b0, 1'b1);
      end else begin
        both_resets++;
        hold_reset(1'b1, 1'b1);
      end
    end
  end

  // Sensor stream source. It drives on the falling edge of pix_clk, and a beat driven there is registered at the
  // next rising edge, which is the clock that the tallies give it.
  int          frame_width;
  int          frame_height;
  int          pattern;
  int          level [4];
  int          second_level [4];
  int          noise;
  int          slope_x;
  int          slope_y;
  int          block;
  longint      line_start [$];
  longint      earliest_start = 0;

  function automatic int site_colour(input int y, input int x);
    int v = y % 4;
    int u = x % 4;
    if ((v + u) % 2 == 1) return 1;
    if (v % 2 == 1) return 3;
    return (v == u) ? 0 : 2;
  endfunction

  function automatic logic [11:0] pixel_value(input int y, input int x);
    int site = site_colour(y, x);
    int value;
    int spread;
    spread = (noise == 0) ? 0 : ($urandom_range(0, 2 * noise) - noise);
    case (pattern)
      0: value = $urandom_range(0, 4095);
      1: value = level[site] + spread;
      2: value = level[site] + (slope_x * x + slope_y * y) / 16 + spread;
      default: value = (((x / block) + (y / block)) % 2 == 1 ? level[site] : second_level[site]) + spread;
    endcase
    if (value < 0) value = 0;
    if (value > 4095) value = 4095;
    return 12'(value);
  endfunction

  task automatic idle_beat();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 12'($urandom);
    s_axis_tuser = 1'($urandom);
    s_axis_tlast = 1'($urandom);
    scan_in = 8'($urandom);
    @(negedge pix_clk);
  endtask

  task automatic choose_content();
    pattern = $urandom_range(0, 3);
    noise = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 4) : $urandom_range(0, 300);
    slope_x = $urandom_range(0, 400) - 200;
    slope_y = $urandom_range(0, 400) - 200;
    block = 2 << $urandom_range(0, 3);
    for (int site = 0; site < 4; site++) begin
      level[site] = $urandom_range(0, 4095);
      second_level[site] = $urandom_range(0, 4095);
    end
  endtask

  // One frame from its TUSER beat, which the caller places. Horizontal blanking is 32 clocks or more per line,
  // and the next frame may start 4T after the first pixel of line H-1.
  localparam int BLANK_SHORT = 0;
  localparam int BLANK_LONG = 1;
  localparam int BLANK_MINIMUM = 2;

  task automatic send_frame(input int blanking_kind);
    int blanking;
    line_start.delete();
    for (int y = 0; y < frame_height; y++) begin
      line_start.push_back(pix_cycle + 1);
      for (int x = 0; x < frame_width; x++) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = pixel_value(y, x);
        s_axis_tuser = (y == 0 && x == 0);
        s_axis_tlast = (x == frame_width - 1);
        scan_in = 8'($urandom);
        @(negedge pix_clk);
      end
      case (blanking_kind)
        BLANK_LONG: blanking = 32 + $urandom_range(0, 400);
        BLANK_MINIMUM: blanking = 32 + $urandom_range(0, 3);
        default: blanking = 32 + $urandom_range(0, 24);
      endcase
      repeat (y < frame_height - 1 ? blanking : 1) idle_beat();
    end
    max_line_period = (int'(line_start[frame_height - 1] - line_start[frame_height - 2]) > max_line_period)
                      ? int'(line_start[frame_height - 1] - line_start[frame_height - 2]) : max_line_period;
    earliest_start = line_start[frame_height - 1] + 4 * (line_start[frame_height - 1] - line_start[frame_height - 2]);
    frames_sent++;
  endtask

  // WIDTH and HEIGHT go in before a frame, and again if a pix reset or a cfg reset may have undone them
  int configured_resets = -1;

  task automatic configure_size();
    int first;
    int second;
    int result_first;
    int result_second;
    forever begin
      configured_resets = pix_reset_count;
      first = queue_transfer(1'b1, ADDR_WIDTH, 16'(frame_width), 1'b0, 1'b1);
      second = queue_transfer(1'b1, ADDR_HEIGHT, 16'(frame_height), 1'b0, 1'b1);
      wait_transfer(first, result_first);
      wait_transfer(second, result_second);
      if (result_first == DONE && result_second == DONE && configured_resets == pix_reset_count) break;
    end
  endtask

  task automatic wait_until(input longint start);
    while (pix_cycle + 1 < start) idle_beat();
  endtask

  // Writes placed around the first pixel of a frame: the edge that ends the access minus the edge that registers
  // the first pixel, from -8 to +8, for each kind
  int     sweep_seen [NUM_KINDS][2 * SWEEP_SPAN + 1];
  longint request_arrival = -1;
  int     arrival_tag = 0;
  logic   previous_request = 1'b0;
  int     timed_lead = -1;

  // The access that a request reaches: the edge that ends its first cycle on the pix side
  always @(negedge pix_clk) begin
    if (u_r3.u_csr.req_sync && !previous_request) begin
      request_arrival = pix_cycle + 1;
      arrival_tag = current_tag;
    end
    previous_request <= u_r3.u_csr.req_sync;
  end

  task automatic timed_write(input logic [7:0] addr, input logic [15:0] data, output int tag);
    go_tag = 0;
    tag = queue_transfer(1'b1, addr, data, 1'b1, 1'b1);
    while (go_tag != tag) idle_beat();
  endtask

  // The clocks from the announcement of a timed write to the end of its access, measured once
  task automatic measure_lead();
    int tag;
    int result;
    timed_write(ADDR_EPSILON, 16'd256, tag);
    wait_transfer(tag, result);
    if (arrival_tag != tag) begin
      report_mismatch("the timed write's arrival on the pix side was not seen");
      timed_lead = 16;
    end else begin
      timed_lead = int'(request_arrival - go_cycle);
    end
    $display("timed write: access ends %0d pix clocks after its announcement", timed_lead);
  endtask

  task automatic sweep_frame(input int kind, input int offset);
    logic [7:0]  addr;
    logic [15:0] data;
    int          tag;
    int          result;
    longint      first_pixel;

    frame_width = 8 * $urandom_range(2, 6);
    frame_height = 2 * $urandom_range(4, 6);
    choose_content();
    configure_size();

    // what stands before the timed write
    case (kind)
      KIND_MATRIX, KIND_THRESHOLD: begin
        tag = queue_transfer(1'b1, ADDR_COMMIT, 16'h0001, 1'b0, 1'b1);
        wait_transfer(tag, result);
      end
      KIND_COMMIT: begin
        repeat ($urandom_range(1, 4)) begin
          random_staging(addr, data);
          tag = queue_transfer(1'b1, addr, data, 1'b0, 1'b1);
        end
        wait_transfer(tag, result);
      end
      default: ;
    endcase
    wait_until(earliest_start - timed_lead + SWEEP_SPAN);

    case (kind)
      KIND_MATRIX: begin
        addr = coefficient_address($urandom_range(0, NUM_MATRICES - 1), $urandom_range(0, 11));
        data = random_coefficient();
      end
      KIND_THRESHOLD: begin
        addr = 8'(8'h10 + $urandom_range(0, NUM_MATRICES - 2));
        data = random_threshold();
      end
      KIND_EPSILON: begin
        addr = ADDR_EPSILON;
        data = random_epsilon();
      end
      KIND_COMMIT: begin
        addr = ADDR_COMMIT;
        data = 16'h0001;
      end
      default: begin
        addr = ADDR_CONTROL;
        data = random_control();
      end
    endcase
    timed_write(addr, data, tag);
    first_pixel = go_cycle + timed_lead - offset;
    wait_until(first_pixel);
    send_frame(BLANK_SHORT);
    wait_transfer(tag, result);
    if (arrival_tag == tag && line_start[0] == first_pixel) begin
      offset = int'(request_arrival - line_start[0]);
      if (offset >= -SWEEP_SPAN && offset <= SWEEP_SPAN) sweep_seen[kind][offset + SWEEP_SPAN]++;
    end
  endtask

  // A frame of the random part: mostly small, some up to the largest width or a taller height, often
  // back to back at the shortest vertical blanking
  task automatic random_frame();
    int gap;
    case ($urandom_range(0, 19))
      0: begin
        frame_width = 8 * $urandom_range(100, 160);
        frame_height = 8;
      end
      1: begin
        frame_width = 8 * $urandom_range(2, 4);
        frame_height = 2 * $urandom_range(10, 40);
      end
      2: begin
        frame_width = 8 * $urandom_range(20, 60);
        frame_height = 2 * $urandom_range(4, 8);
      end
      default: begin
        frame_width = 8 * $urandom_range(2, 16);
        frame_height = 2 * $urandom_range(4, 10);
      end
    endcase
    choose_content();
    configure_size();
    gap = ($urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 3000);
    wait_until(earliest_start + gap);
    // a reset between the size writes and this edge undoes them, so write them again
    while (configured_resets != pix_reset_count) begin
      configure_size();
      wait_until(earliest_start + gap);
    end
    send_frame($urandom_range(0, 4) == 0 ? BLANK_LONG : BLANK_SHORT);
  endtask

  // Frames at the shortest blanking, 32 clocks after every line and the next TUSER exactly 4T after line H-1,
  // with textured content and EPSILON swung between a low and a high value in every frame, so that the previous
  // frame's last coefficients are still in the guided filter when the new frame's epsilon arrives
  task automatic boundary_frame(input int index);
    int tag;
    frame_width = 8 * $urandom_range(2, 20);
    frame_height = 2 * $urandom_range(4, 5);
    choose_content();
    pattern = (index % 2 == 0) ? 0 : 3;
    noise = $urandom_range(20, 400);
    configure_size();
    wait_until(earliest_start);
    tag = queue_transfer(1'b1, ADDR_EPSILON, (index % 2 == 0) ? 16'($urandom_range(0, 64))
                                                              : 16'($urandom_range(4096, 65535)), 1'b0, 1'b0);
    send_frame(BLANK_MINIMUM);
  endtask

  // Output comparison: every beat of the grade must equal revision 3's beat D clocks earlier, with D the same for
  // the whole run. A pix reset clears both streams at once, so it may cut up to D of revision 3's last beats
  // from the grade.
  typedef struct {
    longint      cycle;
    logic [23:0] data;
    logic        user;
    logic        last;
    int          frame;
    int          row;
    int          column;
  } beat_t;

  beat_t  pending[$];
  longint delay = -1;
  bit     reset_pending = 1'b0;
  int     out_frame = -1;
  int     out_row = 0;
  int     out_column = 0;

  always @(negedge pix_rst_n) reset_pending = 1'b1;

  always @(negedge pix_clk) begin
    beat_t beat;
    beat_t expected;
    int    allowed;
    allowed = (delay < 0) ? 8 : int'(delay);

    if (reset_pending) begin
      if (pending.size() > allowed) begin
        report_mismatch($sformatf("%0d beats of revision 3 missing from the grade at a pix reset (D is %0d)",
                                  pending.size(), delay));
      end
      beats_cut += pending.size();
      pending.delete();
      reset_pending = 1'b0;
      out_row = 0;
      out_column = 0;
    end

    if (r3_tvalid) begin
      if (r3_tuser) begin
        out_frame++;
        r3_frames_out++;
        out_row = 0;
        out_column = 0;
      end
      beat.cycle = pix_cycle;
      beat.data = r3_tdata;
      beat.user = r3_tuser;
      beat.last = r3_tlast;
      beat.frame = out_frame;
      beat.row = out_row;
      beat.column = out_column;
      pending.push_back(beat);
      out_column++;
      if (r3_tlast) begin
        out_row++;
        r3_rows_out++;
        out_column = 0;
      end
    end

    if (grade_tvalid) begin
      if (pending.size() == 0) begin
        report_mismatch($sformatf("grade beat with no beat of revision 3: data %06h user %0d last %0d",
                                  grade_tdata, grade_tuser, grade_tlast));
      end else begin
        expected = pending.pop_front();
        if (delay < 0) delay = pix_cycle - expected.cycle;
        if (pix_cycle - expected.cycle != delay || expected.data !== grade_tdata || expected.user !== grade_tuser
            || expected.last !== grade_tlast) begin
          report_mismatch({$sformatf("output frame %0d row %0d column %0d: ", expected.frame, expected.row,
                                     expected.column),
                           $sformatf("revision 3 data %06h user %0d last %0d at clock %0d, ", expected.data,
                                     expected.user, expected.last, expected.cycle),
                           $sformatf("grade data %06h user %0d last %0d at clock %0d (D %0d)", grade_tdata,
                                     grade_tuser, grade_tlast, pix_cycle, delay)});
        end
        beats_compared++;
      end
    end

    if (pending.size() > 0 && pix_cycle - pending[0].cycle > allowed) begin
      expected = pending.pop_front();
      report_mismatch($sformatf("output frame %0d row %0d column %0d of revision 3 (clock %0d) missing from the grade",
                                expected.frame, expected.row, expected.column, expected.cycle));
    end

    if (r3_scan_out != 8'd0 || grade_scan_out != 8'd0) begin
      report_mismatch($sformatf("scan_out %02h / %02h in functional mode", r3_scan_out, grade_scan_out));
    end
  end

  // The register port must match on every cfg_clk cycle, with no shift
  always @(negedge cfg_clk) begin
    if (r3_ack) ack_cycles++;
    if (r3_ack !== grade_ack || r3_rdata !== grade_rdata) begin
      report_mismatch($sformatf("register port: revision 3 ack %0d rdata %04h, grade ack %0d rdata %04h (address %02h)",
                                r3_ack, r3_rdata, grade_ack, grade_rdata, csr_addr));
    end
  end

  // Run
  initial begin
    int tag;
    int result;
    int covered;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frames=%d", random_frames)) random_frames = 150;
    if (!$value$plusargs("boundary_frames=%d", boundary_frames)) boundary_frames = 60;
    if (!$value$plusargs("expected_delay=%d", expected_delay)) expected_delay = 1;
    foreach (sweep_seen[kind, offset]) sweep_seen[kind][offset] = 0;

    // both resets from time zero, then a random start of the staging set
    #(300ns + real'($urandom_range(0, 9999)) * 1ps);
    pix_rst_n = 1'b1;
    #(real'($urandom_range(0, 50000)) * 1ps);
    cfg_rst_n = 1'b1;
    repeat (4) idle_beat();
    for (int matrix = 0; matrix < NUM_MATRICES; matrix++) begin
      for (int coefficient = 0; coefficient < 12; coefficient++) begin
        tag = queue_transfer(1'b1, coefficient_address(matrix, coefficient), random_coefficient(), 1'b0, 1'b0);
      end
    end
    for (int index = 0; index < NUM_MATRICES - 1; index++) begin
      tag = queue_transfer(1'b1, 8'(8'h10 + index), random_threshold(), 1'b0, 1'b0);
    end
    tag = queue_transfer(1'b1, ADDR_COMMIT, 16'h0001, 1'b0, 1'b0);
    wait_transfer(tag, result);
    measure_lead();

    // writes around the first pixel, every kind at every offset
    for (int kind = 0; kind < NUM_KINDS; kind++) begin
      for (int offset = -SWEEP_SPAN; offset <= SWEEP_SPAN; offset++) begin
        sweep_frame(kind, offset);
      end
    end
    covered = 0;
    for (int kind = 0; kind < NUM_KINDS; kind++) begin
      for (int offset = 0; offset <= 2 * SWEEP_SPAN; offset++) begin
        if (sweep_seen[kind][offset] > 0) covered++;
      end
    end

    for (int index = 0; index < boundary_frames; index++) boundary_frame(index);

    // random frames, register traffic and resets
    random_phase = 1'b1;
    for (int frame = 0; frame < random_frames; frame++) random_frame();
    stimulus_done = 1'b1;

    // let the last frame and any transfer finish
    repeat (4 * max_line_period + 4 * 1400) idle_beat();
    while (host_busy || host_queue.size() > 0) idle_beat();
    repeat (200) idle_beat();

    if (pending.size() > 0) report_mismatch($sformatf("%0d beats of revision 3 never left the grade", pending.size()));
    if (beats_compared == 0) report_mismatch("no output beat was compared");
    if (delay != expected_delay) begin
      report_mismatch($sformatf("the grade's beats leave %0d clocks after revision 3's, %0d expected", delay,
                                expected_delay));
    end
    if (covered != NUM_KINDS * (2 * SWEEP_SPAN + 1)) begin
      report_mismatch($sformatf("writes around the first pixel covered %0d of %0d kind and offset pairs", covered,
                                NUM_KINDS * (2 * SWEEP_SPAN + 1)));
    end

    $write("COMPARE %s seed=%0d clocks=%0d cfg_phase=%0.3fns ", mismatches == 0 ? "PASS" : "FAIL", seed, pix_cycle,
           cfg_phase);
    $write("frames_in=%0d frames_out=%0d rows_out=%0d beats=%0d D=%0d cut_by_reset=%0d ", frames_sent, r3_frames_out,
           r3_rows_out, beats_compared, delay, beats_cut);
    $write("writes=%0d reads=%0d status_reads=%0d aborted=%0d ack_cycles=%0d ", writes_done, reads_done, status_reads,
           transfers_aborted, ack_cycles);
    $display("resets_pix=%0d resets_cfg=%0d resets_both=%0d sweep=%0d/%0d mismatches=%0d", pix_resets, cfg_resets,
             both_resets, covered, NUM_KINDS * (2 * SWEEP_SPAN + 1), mismatches);
    $finish;
  end

endmodule
