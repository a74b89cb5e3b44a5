// Partition testbench of ttp_lane: register port, resets and short core reset pulses
`timescale 1ns/1ps

module ttp_lane_tb;

  import ttp_lane_pkg::LAGS;

  localparam real LANE_PERIOD_NS = 8.0;
  localparam int  LOWEST_PREDICT = LAGS / 2 + 32;
  localparam int  ACCESS_LIMIT   = 16;

  // With a template of two samples and the lowest PREDICT, the window is the
  // samples 32 to LAGS + 32, and its last sample is the first of this word.
  localparam int  WINDOW_WORD    = (LOWEST_PREDICT + LAGS / 2) / 2;

  localparam logic [8:0] DESKEW          = 9'h100;
  localparam logic [8:0] TEMPLATE_LENGTH = 9'h101;
  localparam logic [8:0] PREDICT         = 9'h102;
  localparam logic [8:0] AVERAGE_COUNT   = 9'h103;
  localparam logic [8:0] SUM_SHIFT       = 9'h104;
  localparam logic [8:0] FRAME_WORDS     = 9'h105;
  localparam logic [8:0] LANE_STATUS     = 9'h106;
  localparam logic [8:0] OVERFLOW_COUNT  = 9'h107;
  localparam logic [8:0] CENTRE          = 9'h108;
  localparam logic [8:0] HIST_INDEX      = 9'h109;
  localparam logic [8:0] HIST_DATA_LO    = 9'h10A;
  localparam logic [8:0] HIST_DATA_HI    = 9'h10B;
  localparam logic [8:0] FRAME_INDEX     = 9'h10C;

  logic        lane_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [25:0] lane_data = '0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [8:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        ctl_run = 1'b0;
  logic        adv_member = 1'b0;
  logic        adv_ready;
  logic        adv_step = 1'b0;
  logic        adv_frame;
  logic        adv_reset;
  logic        fit_valid;
  logic [15:0] fit_position;
  logic [27:0] fit_sum_early;
  logic [27:0] fit_sum_peak;
  logic [27:0] fit_sum_late;
  logic [2:0]  scan_out;

  ttp_lane dut (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .lane_data     (lane_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .ctl_run       (ctl_run),
    .adv_member    (adv_member),
    .adv_ready     (adv_ready),
    .adv_step      (adv_step),
    .adv_frame     (adv_frame),
    .adv_reset     (adv_reset),
    .fit_valid     (fit_valid),
    .fit_position  (fit_position),
    .fit_sum_early (fit_sum_early),
    .fit_sum_peak  (fit_sum_peak),
    .fit_sum_late  (fit_sum_late),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (3'b000),
    .scan_out      (scan_out)
  );

  real     period_ns = 7.518;
  string   test_name = "access";
  int      errors = 0;
  int      checks = 0;
  int      trials = 0;
  bit      started = 0;
  realtime edge_time = 0.0;

  // clocks
  initial begin
    wait (started);
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    wait (started);
    #1.7;
    forever begin
      lane_clk = 1'b1;
      #(LANE_PERIOD_NS / 2.0);
      lane_clk = 1'b0;
      #(LANE_PERIOD_NS / 2.0);
    end
  end

  // timing within a core cycle
  task automatic at(input real fraction);
    realtime wait_ns = edge_time + fraction * period_ns - $realtime;
    if (wait_ns > 0.0) #(wait_ns);
  endtask

  task automatic next_cycle();
    @(posedge core_clk);
    edge_time = $realtime;
    at(0.1);
  endtask

  task automatic sample();
    at(0.85);
  endtask

  task automatic cycles(input int count);
    repeat (count) next_cycle();
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t %s", $realtime, message);
  endfunction

  function automatic void expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, wanted));
  endfunction

  // The port must stay quiet: no acknowledge, and read data as after a reset.
  task automatic expect_quiet(input string what, input int count);
    bit reported = 0;
    for (int i = 0; i < count; i++) begin
      sample();
      checks++;
      if (!reported && cfg_ack !== 1'b0) begin
        fail($sformatf("%s: cfg_ack high %0d cycles on, read data 0x%08h", what, i, cfg_rdata));
        reported = 1;
      end else if (!reported && cfg_rdata !== 32'd0) begin
        fail($sformatf("%s: cfg_rdata 0x%08h %0d cycles on", what, cfg_rdata, i));
        reported = 1;
      end
      next_cycle();
    end
  endtask

  // register access, which waits longer where it meets the correlator or the update
  task automatic access(input logic write, input logic [8:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int latency, input int limit = ACCESS_LIMIT);
    next_cycle();
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    latency   = 0;
    forever begin
      sample();
      if (cfg_ack === 1'b1) break;
      latency++;
      if (latency > limit) begin
        fail($sformatf("access to 0x%03h not acknowledged within %0d cycles", addr, limit));
        break;
      end
      next_cycle();
    end
    rdata = cfg_rdata;
    if (write) expect_value($sformatf("read data of a write to 0x%03h", addr), rdata, 32'd0);

    // exactly one acknowledge
    next_cycle();
    cfg_req = 1'b0;
    for (int i = 0; i < 3; i++) begin
      sample();
      checks++;
      if (cfg_ack !== 1'b0) fail($sformatf("second acknowledge of the access to 0x%03h", addr));
      next_cycle();
    end
  endtask

  task automatic write_reg(input logic [8:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int latency;
    access(1'b1, addr, wdata, rdata, latency);
  endtask

  task automatic read_reg(input logic [8:0] addr, output logic [31:0] rdata);
    int latency;
    access(1'b0, addr, 32'd0, rdata, latency);
  endtask

  task automatic check_reg(input string name, input logic [8:0] addr, input logic [31:0] wanted);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    expect_value(name, rdata, wanted);
  endtask

  task automatic write_check(input string name, input logic [8:0] addr, input logic [31:0] wdata,
                             input logic [31:0] wanted);
    write_reg(addr, wdata);
    check_reg($sformatf("%s after writing 0x%0h", name, wdata), addr, wanted);
  endtask

  task automatic check_reset_values(input string when);
    check_reg({"DESKEW ", when}, DESKEW, 32'd0);
    check_reg({"TEMPLATE_LENGTH ", when}, TEMPLATE_LENGTH, 32'd2);
    check_reg({"PREDICT ", when}, PREDICT, 32'd256);
    check_reg({"AVERAGE_COUNT ", when}, AVERAGE_COUNT, 32'd1);
    check_reg({"SUM_SHIFT ", when}, SUM_SHIFT, 32'd0);
    check_reg({"FRAME_WORDS ", when}, FRAME_WORDS, 32'd512);
    check_reg({"LANE_STATUS ", when}, LANE_STATUS, 32'd0);
    check_reg({"LANE_OVERFLOW_COUNT ", when}, OVERFLOW_COUNT, 32'd0);
    check_reg({"CENTRE ", when}, CENTRE, 32'd0);
    check_reg({"HIST_INDEX ", when}, HIST_INDEX, 32'd0);
    check_reg({"HIST_DATA_HI ", when}, HIST_DATA_HI, 32'd0);
    check_reg({"FRAME_INDEX ", when}, FRAME_INDEX, 32'd0);
  endtask

  // every setting away from its reset value, and deskew_clamped set
  task automatic write_settings();
    write_reg(DESKEW, 32'd300);
    write_reg(TEMPLATE_LENGTH, 32'd77);
    write_reg(PREDICT, 32'd4000);
    write_reg(AVERAGE_COUNT, 32'd12);
    write_reg(SUM_SHIFT, 32'd3);
    write_reg(FRAME_WORDS, 32'd2048);
  endtask

  // resets
  task automatic core_reset(input int length);
    next_cycle();
    core_rst_n = 1'b0;
    cfg_req    = 1'b0;
    for (int i = 0; i < length; i++) begin
      sample();
      checks++;
      if (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0) fail("register port active during a core reset");
      if (adv_reset !== 1'b1) fail("adv_reset low during a core reset");
      next_cycle();
    end
    core_rst_n = 1'b1;
  endtask

  // adv_reset falls once the lane's write side is seen live again
  task automatic expect_lane_up(input string when);
    int count = 0;
    sample();
    while (adv_reset !== 1'b0) begin
      count++;
      if (count > 4) begin
        fail($sformatf("adv_reset still high 4 cycles %s", when));
        break;
      end
      next_cycle();
      sample();
    end
    next_cycle();
  endtask

  // A core reset pulse between two core clock edges, in the cycle of the
  // access given by hit (0 is the cycle in which cfg_req rises). The top's
  // cfg_req register is cleared by the same reset, so the request drops with
  // the pulse unless hold is set.
  task automatic pulse_trial(input string what, input logic write, input logic [8:0] addr,
                             input logic [31:0] wdata, input int hit, input real from, input bit hold,
                             input logic [31:0] expected);
    logic [31:0] rdata;
    int latency;
    string name = $sformatf("%s, pulse in cycle %0d at %0.2f of the period", what, hit, from);
    if (hold) name = {name, ", request held"};
    trials++;
    next_cycle();
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    for (int i = 0; i < hit; i++) begin
      sample();
      checks++;
      if (cfg_ack !== 1'b0) fail({name, ": acknowledged before the pulse"});
      next_cycle();
    end
    at(from);
    core_rst_n = 1'b0;
    if (!hold) cfg_req = 1'b0;
    at(from + 0.2);
    core_rst_n = 1'b1;

    if (!hold) begin
      expect_quiet(name, 24);
    end else begin
      // a held request is taken as a new one and answered once
      latency = 0;
      forever begin
        sample();
        if (cfg_ack === 1'b1) break;
        checks++;
        if (cfg_rdata !== 32'd0) fail($sformatf("%s: cfg_rdata 0x%08h before the acknowledge", name, cfg_rdata));
        latency++;
        if (latency > ACCESS_LIMIT) begin
          fail({name, ": no acknowledge after the pulse"});
          break;
        end
        next_cycle();
      end
      expect_value({name, ": read data"}, cfg_rdata, expected);
      next_cycle();
      cfg_req = 1'b0;
      expect_quiet_ack(name, 24);
    end
  endtask

  // A pulse in one of the four cycles after an acknowledge, then a new request
  // at the first edge after the pulse, which must take its usual time.
  task automatic pulse_after_ack(input int after, input real from, input int usual);
    logic [31:0] rdata;
    int latency;
    string name = $sformatf("template read after a pulse in cycle %0d after an acknowledge at %0.2f of the period",
                            after, from);
    trials++;
    next_cycle();
    cfg_req   = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = 9'h05A;
    latency   = 0;
    sample();
    while (cfg_ack !== 1'b1 && latency <= ACCESS_LIMIT) begin
      latency++;
      next_cycle();
      sample();
    end
    next_cycle();
    cfg_req = 1'b0;
    cycles(after);
    at(from);
    core_rst_n = 1'b0;
    at(from + 0.2);
    core_rst_n = 1'b1;

    access(1'b0, 9'h05A, 32'd0, rdata, latency);
    expect_value({name, ": read data"}, rdata, 32'hC001_D00D);
    checks++;
    if (latency != usual) fail($sformatf("%s: acknowledged at edge %0d, expected %0d", name, latency, usual));
    expect_lane_up("after a short core reset pulse");
  endtask

  task automatic expect_quiet_ack(input string what, input int count);
    for (int i = 0; i < count; i++) begin
      sample();
      checks++;
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("%s: second acknowledge %0d cycles on", what, i));
        break;
      end
      next_cycle();
    end
  endtask

  // lane words and the step
  bit          feed = 0;
  int          words = 0;
  int          credits = 0;
  logic        credit_seen = 1'b0;
  bit          extra_step = 0;

  // Samples count from the last mark, so a frame's sums and record do not
  // depend on how many words came before it. A nonzero frame_length puts a
  // mark on every frame_length-th word.
  bit          mark_next = 0;
  int          frame_length = 0;
  int          frame_word = 0;
  int          steps = 0;
  int          steps_d1 = 0;
  int          steps_d2 = 0;
  int          steps_d3 = 0;

  always @(posedge lane_clk) begin
    if (feed) begin
      if (frame_length != 0 && frame_word >= frame_length) mark_next = 1'b1;
      if (mark_next) frame_word = 0;
      lane_data <= {mark_next, 1'b1, 12'(frame_word), 12'(~frame_word)};
      mark_next = 1'b0;
      frame_word++;
      words++;
    end else begin
      lane_data <= '0;
    end
  end

  // one lane in the step: a step in the cycle after each credit, none while held
  bit          hold_steps = 0;

  always @(posedge core_clk) begin
    #(period_ns * 0.1);
    adv_step = adv_member & ((credit_seen & ~hold_steps) | extra_step);
  end

  // Read pointer to the lane clock, at most one bit of its Gray code a cycle. The project's own RTL runs
  // define BENCH_INTERNALS; sign-off's mutant check and the netlist runs build this bench on flat models
  // that name neither signal.
`ifdef BENCH_INTERNALS
  // the lane side's synchronizer is held in reset while the lane is down, so a jump to zero is allowed then
  read_gray_steps: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $past(dut.u_buffer.lane_down) || adv_reset || $countones(dut.read_gray ^ $past(dut.read_gray)) <= 1)
    else begin
      errors++;
      $error("read pointer Gray code went from %03h to %03h in one core cycle", $past(dut.read_gray), dut.read_gray);
    end
`endif

  // steps counted up to each of the last three edges
  always @(posedge core_clk) begin
    if (adv_step === 1'b1) steps++;
    steps_d3 = steps_d2;
    steps_d2 = steps_d1;
    steps_d1 = steps;
  end

  // credits, marks and the fit outputs 16 cycles after each mark
  typedef struct packed {
    logic        valid;
    logic [15:0] position;
    logic [27:0] early;
    logic [27:0] peak;
    logic [27:0] late;
  } shown_t;

  int          frames_seen = 0;
  logic [15:0] frame_history = '0;
  shown_t      shown [$];

  always @(posedge core_clk) begin
    #(period_ns * 0.85);
    credit_seen = adv_ready;
    if (adv_ready === 1'b1) credits++;
    if (adv_frame === 1'b1) frames_seen++;
    if (frame_history[15]) shown.push_back('{fit_valid, fit_position, fit_sum_early, fit_sum_peak, fit_sum_late});
    frame_history = {frame_history[14:0], adv_frame === 1'b1};
  end

  // runs
  task automatic run_access();
    logic [31:0] rdata;
    logic [31:0] history_low;
    logic [31:0] history_high;
    int latency;

    check_reset_values("after reset");

    write_check("DESKEW", DESKEW, 32'd50, 32'd50);
    check_reg("LANE_STATUS after an unclamped DESKEW", LANE_STATUS, 32'd0);
    write_check("DESKEW", DESKEW, 32'h100, 32'd192);
    check_reg("LANE_STATUS after a clamped DESKEW", LANE_STATUS, 32'h40);
    write_reg(LANE_STATUS, 32'h3F);
    check_reg("LANE_STATUS after clearing other bits", LANE_STATUS, 32'h40);
    write_reg(LANE_STATUS, 32'h40);
    check_reg("LANE_STATUS after clearing bit 6", LANE_STATUS, 32'h00);
    write_check("TEMPLATE_LENGTH", TEMPLATE_LENGTH, 32'd100, 32'd100);
    write_check("TEMPLATE_LENGTH", TEMPLATE_LENGTH, 32'd0, 32'd2);
    write_check("TEMPLATE_LENGTH", TEMPLATE_LENGTH, 32'h8000_0000, 32'd512);
    write_check("PREDICT", PREDICT, 32'd1000, 32'd1000);
    write_check("PREDICT", PREDICT, 32'd5, 32'(LOWEST_PREDICT));
    write_check("PREDICT", PREDICT, 32'h12345, 32'hFFFF);
    write_check("AVERAGE_COUNT", AVERAGE_COUNT, 32'd7, 32'd7);
    write_check("AVERAGE_COUNT", AVERAGE_COUNT, 32'd0, 32'd1);
    write_check("AVERAGE_COUNT", AVERAGE_COUNT, 32'd300, 32'd256);
    write_check("SUM_SHIFT", SUM_SHIFT, 32'd9, 32'd9);
    write_check("SUM_SHIFT", SUM_SHIFT, 32'd40, 32'd17);
    write_check("FRAME_WORDS", FRAME_WORDS, 32'd1000, 32'd1000);
    write_check("FRAME_WORDS", FRAME_WORDS, 32'd10, 32'd512);
    write_check("FRAME_WORDS", FRAME_WORDS, 32'd40000, 32'd32768);
    write_check("HIST_INDEX", HIST_INDEX, 32'h1_23, 32'h23);

    // read-only registers and unmapped offsets
    write_check("LANE_OVERFLOW_COUNT", OVERFLOW_COUNT, 32'd5, 32'd0);
    write_check("CENTRE", CENTRE, 32'hFFFF_FFFF, 32'd0);
    write_check("FRAME_INDEX", FRAME_INDEX, 32'd9, 32'd0);
    write_check("offset 0x10D", 9'h10D, 32'h1234_5678, 32'd0);
    write_check("offset 0x1FF", 9'h1FF, 32'hFFFF_FFFF, 32'd0);

    // template words
    for (int n = 0; n < 8; n++) begin
      write_reg(9'(n * 36), 32'hA5C3_0000 ^ (n * 32'h0101_1111));
    end
    write_reg(9'h0FF, 32'h0BAD_F00D);
    for (int n = 7; n >= 0; n--) begin
      access(1'b0, 9'(n * 36), 32'd0, rdata, latency);
      expect_value($sformatf("template word %0d", n * 36), rdata, 32'hA5C3_0000 ^ (n * 32'h0101_1111));
    end
    check_reg("template word 255", 9'h0FF, 32'h0BAD_F00D);

    // writes straight after reads of nonzero data
    write_reg(9'h0FE, 32'h1111_2222);
    check_reg("template word 254", 9'h0FE, 32'h1111_2222);
    write_reg(DESKEW, 32'd9);
    check_reg("DESKEW after a template read", DESKEW, 32'd9);

    // history data through HIST_INDEX
    read_reg(HIST_DATA_LO, history_low);
    read_reg(HIST_DATA_HI, history_high);
    check_reg("HIST_DATA_LO again", HIST_DATA_LO, history_low);
    check_reg("HIST_DATA_HI again", HIST_DATA_HI, history_high);
    write_reg(HIST_DATA_LO, 32'hFFFF_FFFF);
    check_reg("HIST_DATA_HI after a write to HIST_DATA_LO", HIST_DATA_HI, history_high);
    check_reg("HIST_INDEX after the history reads", HIST_INDEX, 32'h23);
  endtask

  task automatic run_reset();
    logic [31:0] history_low;
    logic [31:0] history_high;

    write_reg(9'h011, 32'h1357_9BDF);
    write_reg(9'h0EE, 32'h2468_ACE0);
    write_reg(HIST_INDEX, 32'd7);
    read_reg(HIST_DATA_LO, history_low);
    read_reg(HIST_DATA_HI, history_high);
    write_settings();

    // a reset of the specified length in the middle of a template read
    next_cycle();
    cfg_req   = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = 9'h011;
    cycles(2);
    core_reset(16);
    expect_quiet("after a reset in a template read", 8);
    expect_lane_up("after a core reset");
    check_reset_values("after a core reset");
    check_reg("template word 0x011 after a core reset", 9'h011, 32'h1357_9BDF);
    check_reg("template word 0x0EE after a core reset", 9'h0EE, 32'h2468_ACE0);

    // a reset in a history read, with the history index set again
    write_reg(HIST_INDEX, 32'd7);
    next_cycle();
    cfg_req   = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = HIST_DATA_LO;
    cycles(3);
    core_reset(16);
    expect_quiet("after a reset in a history read", 8);
    expect_lane_up("after a core reset");
    check_reg("HIST_DATA_HI after a core reset", HIST_DATA_HI, 32'd0);
    write_reg(HIST_INDEX, 32'd7);
    check_reg("HIST_DATA_LO after a core reset", HIST_DATA_LO, history_low);
    check_reg("HIST_DATA_HI after a core reset", HIST_DATA_HI, history_high);

    // a lane reset leaves the core side's registers alone
    write_reg(DESKEW, 32'd40);
    next_cycle();
    lane_rst_n = 1'b0;
    #(LANE_PERIOD_NS * 8.0);
    next_cycle();
    sample();
    checks++;
    if (adv_reset !== 1'b1) fail("adv_reset low during a lane reset");
    next_cycle();
    lane_rst_n = 1'b1;
    #(LANE_PERIOD_NS * 4.0);
    expect_lane_up("after a lane reset");
    check_reg("DESKEW after a lane reset", DESKEW, 32'd40);
    check_reg("template word 0x0EE after a lane reset", 9'h0EE, 32'h2468_ACE0);
  endtask

  // Each cycle of the access is hit early and late in the cycle, with the
  // request dropped and held.
  task automatic run_pulses(input bit history);
    logic [31:0] rdata;
    logic [31:0] record_low;
    logic [31:0] record_high;
    logic [31:0] index_low;
    logic [31:0] index_high;
    logic [8:0]  addr;
    string       what;
    int          latency;
    real         from;

    write_reg(9'h05A, 32'hC001_D00D);
    if (history) begin
      read_reg(HIST_DATA_LO, record_low);
      read_reg(HIST_DATA_HI, record_high);
      write_reg(HIST_INDEX, 32'd9);
      read_reg(HIST_DATA_LO, index_low);
      read_reg(HIST_DATA_HI, index_high);
      addr = HIST_DATA_LO;
      what = "HIST_DATA_LO read";
    end else begin
      addr = 9'h05A;
      what = "template read";
    end

    // length of an undisturbed access
    access(1'b0, addr, 32'd0, rdata, latency);
    if (history) expect_value("HIST_DATA_LO at index 9", rdata, index_low);
    else expect_value("template word 0x05A", rdata, 32'hC001_D00D);

    $display("NOTE %s acknowledged at edge %0d after the request", what, latency);
    for (int hit = 0; hit <= latency; hit++) begin
      for (int variant = 0; variant < 4; variant++) begin
        from = variant[0] ? 0.55 : 0.2;
        if (variant == 0) write_settings();
        else write_reg(DESKEW, 32'd17);
        if (history) write_reg(HIST_INDEX, 32'd9);
        pulse_trial(what, 1'b0, addr, 32'd0, hit, from, variant[1], history ? record_low : 32'hC001_D00D);

        // the pulse acts as a reset
        expect_lane_up("after a short core reset pulse");
        if (variant == 0) check_reset_values("after a pulse");
        else check_reg("DESKEW after a pulse", DESKEW, 32'd0);
        if (history) begin
          check_reg("HIST_INDEX after a pulse", HIST_INDEX, 32'd0);
          if (!variant[1]) check_reg("HIST_DATA_HI after a pulse", HIST_DATA_HI, 32'd0);
          check_reg("HIST_DATA_LO after a pulse", HIST_DATA_LO, record_low);
          check_reg("HIST_DATA_HI after HIST_DATA_LO", HIST_DATA_HI, record_high);
        end else begin
          check_reg("template word 0x05A after a pulse", addr, 32'hC001_D00D);
        end
      end
    end
    if (history) begin
      history_reads_in_updates();
      return;
    end

    // pulses just after an acknowledge
    for (int after = 0; after < 4; after++) begin
      pulse_after_ack(after, 0.2, latency);
      pulse_after_ack(after, 0.55, latency);
    end

    // A template write reaches the SRAM at the edge that raises its cfg_ack,
    // so only a pulse in the acknowledge's cycle finds the word written.
    access(1'b1, 9'h0A5, 32'h600D_0001, rdata, latency);
    $display("NOTE template write acknowledged at edge %0d after the request", latency);
    for (int hit = 0; hit <= latency; hit++) begin
      for (int variant = 0; variant < 2; variant++) begin
        from = variant[0] ? 0.55 : 0.2;
        pulse_trial("template write", 1'b1, 9'h0A5, 32'h0BAD_0000 | hit, hit, from, 1'b0, 32'd0);
        expect_lane_up("after a short core reset pulse");
        check_reg($sformatf("template word 0x0A5 after a pulse in cycle %0d of its write", hit), 9'h0A5,
                  (hit == latency) ? 32'h0BAD_0000 | hit : 32'h600D_0001);
        write_reg(9'h0A5, 32'h600D_0001);
      end
    end

    template_reads_in_windows();
  endtask

  // HIST_DATA_LO reads of record 0 while the frames after it record in slots
  // 1 and up. A read that meets a frame's own history access waits for it, so
  // it may take up to the update's length longer than usual. Record 0 holds
  // another scale than the frames, so a read that took the frame's SRAM word,
  // or an update that took the read's, shows in the data.
  task automatic history_reads_in_updates();
    localparam int OLD_SCALE = 40;
    localparam int NEW_SCALE = 72;
    localparam int FRAMES    = 12;
    logic [63:0] old_record = record_for(OLD_SCALE);
    logic [31:0] rdata;
    int          latency;
    int          usual;
    int          first;
    int          reads = 0;
    int          waited = 0;
    int          longest = 0;

    // record 0 from one frame
    core_reset(16);
    expect_lane_up("after a core reset");
    write_reg(9'h000, 32'(OLD_SCALE) << 16);
    write_reg(PREDICT, 32'(LOWEST_PREDICT));
    first = frames_seen;
    start_lane(WINDOW_WORD + 6);
    wait_marks("record 0", first + 2);
    stop_lane();
    cycles(20);
    check_reg("FRAME_INDEX after record 0", FRAME_INDEX, 32'd1);
    write_reg(HIST_INDEX, 32'd0);
    access(1'b0, HIST_DATA_LO, 32'd0, rdata, usual);
    expect_value("record 0, low half", rdata, old_record[31:0]);

    write_reg(9'h000, 32'(NEW_SCALE) << 16);
    cycles(20);
    first = frames_seen;
    start_lane(WINDOW_WORD + 6);
    while (frames_seen < first + FRAMES) begin
      access(1'b0, HIST_DATA_LO, 32'd0, rdata, latency, ACCESS_LIMIT + 12);
      expect_value("record 0, low half, read while frames record", rdata, old_record[31:0]);
      reads++;
      if (latency > usual) waited++;
      if (latency > longest) longest = latency;
      if (reads % 4 == 0) check_reg("record 0, high half, read while frames record", HIST_DATA_HI, old_record[63:32]);
      cycles(reads % 3);
    end
    stop_lane();
    wait_shown("history reads", FRAMES);
    expect_shown("history reads, first frame after the start", 0, 0);
    for (int i = 1; i < FRAMES; i++) expect_shown($sformatf("history reads, frame %0d", i), i, NEW_SCALE);
    check_reg("FRAME_INDEX after history reads", FRAME_INDEX, 32'(FRAMES));
    checks++;
    if (waited == 0) fail($sformatf("history reads in updates: none of %0d waited for an update", reads));
    $display("NOTE %0d history reads in %0d frames, %0d waited for an update, the longest acknowledged at edge %0d",
             reads, FRAMES, waited, longest);
  endtask

  // Template reads while the correlator reads the template. A read waits for
  // a cycle in which the correlator does not, so it may take up to a window's
  // length longer than usual, and it must return the word asked for.
  task automatic template_reads_in_windows();
    localparam int WORDS  = 24;
    localparam int FRAMES = 6;
    logic [31:0] rdata;
    int          latency;
    int          usual;
    int          first;
    int          reads = 0;
    int          waited = 0;
    int          longest = 0;
    int          word = 0;

    core_reset(16);
    expect_lane_up("after a core reset");
    for (int n = 0; n < WORDS; n++) write_reg(9'(n), template_value(n));
    access(1'b0, 9'(WORDS - 1), 32'd0, rdata, usual);
    write_reg(TEMPLATE_LENGTH, 32'(2 * WORDS));
    write_reg(PREDICT, 32'(LOWEST_PREDICT));
    first = frames_seen;
    start_lane(WINDOW_WORD + WORDS + 8);
    while (frames_seen < first + FRAMES) begin
      access(1'b0, 9'(word), 32'd0, rdata, latency, ACCESS_LIMIT + WORDS);
      expect_value($sformatf("template word %0d read while the correlator runs", word), rdata, template_value(word));
      reads++;
      if (latency > usual) waited++;
      if (latency > longest) longest = latency;
      word = (word + 7) % WORDS;
      cycles(reads % 3);
    end
    stop_lane();
    checks++;
    if (waited == 0) fail($sformatf("template reads in windows: none of %0d waited for the correlator", reads));
    $display("NOTE %0d template reads in %0d frames, %0d waited for the correlator, the longest acknowledged at edge %0d",
             reads, FRAMES, waited, longest);

    // The sums of this template may peak at an edge lag, which sets edge and
    // can set clamp, so only the other bits are held.
    read_reg(LANE_STATUS, rdata);
    expect_value("LANE_STATUS after template reads in windows, edge and clamp aside", rdata & ~32'hC, 32'd0);
  endtask

  function automatic logic [31:0] template_value(input int word);
    return {16'(3 * word + 5), 16'(-7 * word - 2)};
  endfunction

  // A pulse between two edges, at 0.3 of the cycle. Returns the credit count
  // at the fall, after the sample of the cycle before and ahead of the next.
  task automatic short_pulse(output int credits_at_fall);
    next_cycle();
    at(0.3);
    credits_at_fall = credits;
    core_rst_n = 1'b0;
    at(0.5);
    core_rst_n = 1'b1;
  endtask

  // until no credit has come for 16 cycles, or 600 cycles at most
  task automatic drain();
    int quiet = 0;
    for (int i = 0; i < 600 && quiet < 16; i++) begin
      int seen = credits;
      next_cycle();
      quiet = (credits == seen) ? quiet + 1 : 0;
    end
  endtask

  // Words flow into a member lane across a full core reset and two pulses.
  task automatic run_buffer();
    localparam int DEPTH     = 256;
    localparam int MAX_DROPS = 5;
    localparam int RESUMED   = 40;
    int words_from;
    int credits_from;
    int frames_from;
    int written;
    int dropped;
    int held;
    int words_at_fall;
    int credits_at_fall;
    int count;

    write_reg(DESKEW, 32'd4);
    next_cycle();
    adv_member = 1'b1;
    feed = 1'b1;
    cycles(40);
    checks++;
    if (credits < words - 4 - 8) fail($sformatf("%0d credits for %0d words before the reset", credits, words));

    // A full reset restarts the buffer empty, and only the words of 4 lane
    // cycles and of the release's phase may be dropped. DESKEW is 0 from the
    // reset on, so the last word is credited as well, and its mark shows
    // that it was read.
    core_reset(16);
    words_from = words;
    credits_from = credits;
    expect_lane_up("after a core reset with words arriving");
    cycles(60);
    frames_from = frames_seen;
    mark_next = 1'b1;
    @(posedge lane_clk);
    #1.0;
    feed = 1'b0;
    drain();
    written = credits - credits_from;
    dropped = words - words_from - written;
    checks += 2;
    if (dropped < 0 || dropped > MAX_DROPS)
      fail($sformatf("%0d credits for %0d words after a core reset: %0d dropped, expected 0 to %0d", written,
                     words - words_from, dropped, MAX_DROPS));
    if (frames_seen != frames_from + 1)
      fail($sformatf("%0d adv_frame pulses for the last word before the drain, expected 1", frames_seen - frames_from));
    $display("NOTE %0d credits for %0d words after a core reset, %0d dropped", written, words - words_from, dropped);
    check_reg("LANE_STATUS after a core reset with words arriving", LANE_STATUS, 32'd0);
    check_reg("LANE_OVERFLOW_COUNT after a core reset with words arriving", OVERFLOW_COUNT, 32'd0);

    // The write side does not see a pulse, so every word fed from here on is
    // written, and the write pointer keeps counting from the full reset. With
    // fewer than 256 words written since then, the lane must credit every word
    // fed after the pulse, and may credit the words held at it once more.
    words_at_fall = words;
    feed = 1'b1;
    cycles(30);
    short_pulse(credits_at_fall);
    held = written + words - words_at_fall;
    words_at_fall = words;
    for (int i = 0; i < 4; i++) begin
      sample();
      checks++;
      if (adv_reset !== (i < 3)) fail($sformatf("adv_reset %b %0d cycles after a short pulse", adv_reset, i));
      next_cycle();
    end
    cycles(40);
    feed = 1'b0;
    drain();
    checks++;
    if (credits - credits_at_fall < words - words_at_fall || credits - credits_at_fall > held + words - words_at_fall)
      fail($sformatf("%0d credits after a short pulse, with %0d words held and %0d fed after it: expected %0d to %0d",
                     credits - credits_at_fall, held, words - words_at_fall, words - words_at_fall,
                     held + words - words_at_fall));
    $display("NOTE %0d credits after a short pulse, %0d words held at it and %0d fed after it",
             credits - credits_at_fall, held, words - words_at_fall);
    check_reg("LANE_STATUS after a short pulse with words arriving", LANE_STATUS, 32'd0);
    check_reg("LANE_OVERFLOW_COUNT after a short pulse with words arriving", OVERFLOW_COUNT, 32'd0);

    // A second pulse once more than 256 words have been written since the full
    // reset. The words fed until the write pointer comes round to word 0, 512
    // words after the full reset, may go uncredited, and every word from there
    // on must be credited. Besides these the lane may credit the 256 words held
    // at the pulse once more. The last word fed carries a mark, which must be read.
    feed = 1'b1;
    count = 0;
    while (words - words_from - dropped < DEPTH + 48 && count < 400) begin
      count++;
      next_cycle();
    end
    short_pulse(credits_at_fall);
    words_at_fall = words;
    frames_from = frames_seen;
    count = 0;
    while (words - words_from - dropped < 2 * DEPTH + RESUMED - 1 && count < 400) begin
      count++;
      next_cycle();
    end
    mark_next = 1'b1;
    @(posedge lane_clk);
    #1.0;
    feed = 1'b0;
    drain();
    checks += 2;
    if (credits - credits_at_fall < words - words_from - dropped - 2 * DEPTH ||
        credits - credits_at_fall > DEPTH + words - words_at_fall)
      fail($sformatf("%0d credits after a pulse with %0d words written since the full reset and %0d fed after it: expected %0d to %0d",
                     credits - credits_at_fall, words_at_fall - words_from - dropped, words - words_at_fall,
                     words - words_from - dropped - 2 * DEPTH, DEPTH + words - words_at_fall));
    if (frames_seen == frames_from)
      fail("no adv_frame for the last word after the second pulse");
    $display("NOTE %0d credits after a pulse with %0d words written since the full reset and %0d fed after it",
             credits - credits_at_fall, words_at_fall - words_from - dropped, words - words_at_fall);
    check_reg("LANE_STATUS after the second pulse", LANE_STATUS, 32'd0);
    check_reg("LANE_OVERFLOW_COUNT after the second pulse", OVERFLOW_COUNT, 32'd0);

    // Single steps while the lane's write side is in reset. Each one meets an
    // empty buffer, because both pointers are back at zero.
    next_cycle();
    lane_rst_n = 1'b0;
    count = 0;
    sample();
    while (adv_reset !== 1'b1 && count <= 8) begin
      count++;
      next_cycle();
      sample();
    end
    checks++;
    if (adv_reset !== 1'b1) fail("adv_reset low 8 cycles into a lane reset");
    cycles(8);
    for (int i = 0; i < 4; i++) begin
      at(0.5);
      extra_step = 1'b1;
      next_cycle();
      at(0.5);
      extra_step = 1'b0;
      checks++;
      if (adv_reset !== 1'b1) fail("adv_reset low at a step in a lane reset");
      cycles(3);
    end
    lane_rst_n = 1'b1;
    #(LANE_PERIOD_NS * 4.0);
    expect_lane_up("after a lane reset with steps");
    cycles(8);
    check_reg("LANE_STATUS after steps in a lane reset", LANE_STATUS, 32'd0);
    drain_moves();
  endtask

  // The drain's read pointer must cross in Gray code like the step's, one bit a cycle, where it has far to
  // go: a lane out of the step whose DESKEW falls from 186 to 0 with its write pointer well past 186, and a
  // member that leaves with words credited and not yet read. The lane must then join and credit every word
  // fed after the join.
  task automatic drain_moves();
    int words_from;
    int credits_from;

    core_reset(16);
    expect_lane_up("after a core reset");
    write_reg(DESKEW, 32'd186);
    next_cycle();
    adv_member = 1'b0;
    feed = 1'b1;
    cycles(300);
    write_reg(DESKEW, 32'd0);
    cycles(20);
    feed = 1'b0;
    cycles(300);

    hold_steps = 1'b1;
    feed = 1'b1;
    next_cycle();
    adv_member = 1'b1;
    cycles(60);
    adv_member = 1'b0;
    cycles(20);
    feed = 1'b0;
    hold_steps = 1'b0;
    cycles(100);

    words_from = words;
    credits_from = credits;
    adv_member = 1'b1;
    feed = 1'b1;
    cycles(40);
    feed = 1'b0;
    drain();
    checks++;
    if (credits - credits_from != words - words_from)
      fail($sformatf("%0d credits for %0d words fed after a join that followed the drains", credits - credits_from,
                     words - words_from));
    check_reg("LANE_STATUS after the drains", LANE_STATUS, 32'd0);
    check_reg("LANE_OVERFLOW_COUNT after the drains", OVERFLOW_COUNT, 32'd0);
    adv_member = 1'b0;
  endtask

  // A frame from a full reset, up to the step that reads the window's word
  task automatic frame_to_window(input string name);
    int count;
    int window_step;

    core_reset(16);
    expect_lane_up("after a core reset");
    write_reg(PREDICT, 32'(LOWEST_PREDICT));
    next_cycle();
    adv_member = 1'b1;
    ctl_run    = 1'b1;
    feed       = 1'b1;
    cycles(12);
    mark_next = 1'b1;

    // adv_frame follows the mark's step by 3 cycles
    count = 0;
    sample();
    while (adv_frame !== 1'b1 && count < 64) begin
      count++;
      next_cycle();
      sample();
    end
    checks++;
    if (adv_frame !== 1'b1) fail({name, ": no adv_frame for the mark"});
    window_step = steps_d3 + WINDOW_WORD;
    count = 0;
    while (steps < window_step && count < 64) begin
      count++;
      next_cycle();
    end
    checks++;
    if (steps != window_step) fail($sformatf("%s: step count %0d, expected %0d", name, steps, window_step));
  endtask

  // Sample n after a mark: word i carries ~i and then i.
  function automatic int sample_at(input int n);
    logic [11:0] value = (n % 2 == 0) ? ~12'(n / 2) : 12'(n / 2);
    return int'($signed(value));
  endfunction

  // Template word 0 holds {scale, 0}, so h[0] is 0 and h[1] is scale, and at
  // the lowest PREDICT s[j] is scale times sample 33 + j. The sums run 16, -18,
  // 17, -19, 18, -20, 19, -21 times scale, so the peak is at lag LAGS - 2 (2,
  // 4 or 6) and every frame records and gives a result.
  function automatic int lag_sum(input int lag, input int scale);
    return sample_at(LOWEST_PREDICT - LAGS / 2 + lag + 1) * scale;
  endfunction

  // lowest lag with the largest sum
  function automatic int peak_lag();
    int best = 0;
    for (int j = 1; j < LAGS; j++) begin
      if (lag_sum(j, 1) > lag_sum(best, 1)) best = j;
    end
    return best;
  endfunction

  function automatic int result_position();
    return LOWEST_PREDICT - LAGS / 2 + peak_lag();
  endfunction

  function automatic logic [63:0] record_for(input int scale);
    int centre_lag = peak_lag();
    return {4'(centre_lag), 20'(lag_sum(centre_lag + 1, scale)), 20'(lag_sum(centre_lag, scale)),
            20'(lag_sum(centre_lag - 1, scale))};
  endfunction

  task automatic read_record(input logic [7:0] index, output logic [63:0] record);
    write_reg(HIST_INDEX, 32'(index));
    read_reg(HIST_DATA_LO, record[31:0]);
    read_reg(HIST_DATA_HI, record[63:32]);
  endtask

  task automatic start_lane(input int length);
    frame_length = length;
    shown.delete();
    next_cycle();
    adv_member = 1'b1;
    ctl_run    = 1'b1;
    feed       = 1'b1;
  endtask

  task automatic stop_lane();
    next_cycle();
    ctl_run      = 1'b0;
    adv_member   = 1'b0;
    feed         = 1'b0;
    frame_length = 0;
  endtask

  task automatic wait_marks(input string name, input int count);
    int waited = 0;
    while (frames_seen < count && waited < 200) begin
      waited++;
      next_cycle();
    end
    checks++;
    if (frames_seen < count) fail($sformatf("%s: adv_frame missing after %0d cycles", name, waited));
  endtask

  task automatic wait_shown(input string name, input int count);
    int waited = 0;
    while (shown.size() < count && waited < 40) begin
      waited++;
      next_cycle();
    end
    checks++;
    if (shown.size() < count) fail($sformatf("%s: %0d presentations, expected %0d", name, shown.size(), count));
  endtask

  // A presentation with no result (scale 0) or with the result of a frame
  function automatic void expect_shown(input string name, input int index, input int scale);
    logic [63:0] record = record_for(scale);
    shown_t      wanted = '{1'b1, 16'(result_position()), 28'($signed(record[19:0])), 28'($signed(record[39:20])),
                            28'($signed(record[59:40]))};
    checks++;
    if (index >= shown.size()) return;
    if (scale == 0) begin
      if (shown[index].valid !== 1'b0) fail($sformatf("%s: fit_valid %b, expected 0", name, shown[index].valid));
    end else if (shown[index] !== wanted) begin
      fail($sformatf("%s: fit_valid %b, position %0d, sums %0d %0d %0d, expected 1, %0d, %0d %0d %0d", name,
                     shown[index].valid, shown[index].position, $signed(shown[index].early),
                     $signed(shown[index].peak), $signed(shown[index].late), result_position(),
                     $signed(wanted.early), $signed(wanted.peak), $signed(wanted.late)));
    end
  endfunction

  // Two frames from a start of the lane after a reset. The first mark closes no frame, and
  // the next two present the frame before them. The lane stops at the third
  // mark, which cuts that frame's window.
  task automatic record_frames(input string name, input int scale);
    int first = frames_seen;
    write_reg(PREDICT, 32'(LOWEST_PREDICT));
    start_lane(WINDOW_WORD + 6);
    wait_marks(name, first + 3);
    stop_lane();
    wait_shown(name, 3);
    expect_shown({name, ", first frame after the start"}, 0, 0);
    expect_shown({name, ", next frame"}, 1, scale);
    expect_shown({name, ", second frame"}, 2, scale);
    check_reg({name, ": FRAME_INDEX after two frames"}, FRAME_INDEX, 32'd2);
    check_reg({name, ": LANE_STATUS after two frames"}, LANE_STATUS, 32'd0);
  endtask

  // A reset with the correlator running, offset cycles after the step that
  // reads the window's word. The top stops the lane and drops its membership
  // with the same reset. No update may follow, so FRAME_INDEX and CENTRE stay
  // 0, and record 0 is either the one before the frame or the frame's own.
  // Around the record's write the next two frames must record as usual.
  localparam int WRITE_OFFSET = 10;

  task automatic window_trial(input int offset, input real from, input bit full);
    logic [63:0] old_record;
    logic [63:0] new_record;
    logic [63:0] record;
    int          scale = 64 + trials;
    string       name = $sformatf("window, %s %0d cycles after the window word's step at %0.2f of the period",
                                  full ? "core reset" : "pulse", offset, from);

    trials++;
    write_reg(9'h000, 32'(scale) << 16);
    read_record(8'd0, old_record);
    new_record = record_for(scale);
    frame_to_window(name);
    cycles(offset);
    at(from);
    core_rst_n = 1'b0;
    ctl_run    = 1'b0;
    adv_member = 1'b0;
    if (full) begin
      cycles(16);
    end else begin
      at(from + 0.2);
    end
    core_rst_n = 1'b1;
    feed = 1'b0;
    expect_lane_up("after a reset in a window");

    read_reg(HIST_DATA_LO, record[31:0]);
    read_reg(HIST_DATA_HI, record[63:32]);
    checks++;
    if (record !== new_record && record !== old_record)
      fail($sformatf("%s: record 0 reads 0x%016h, neither the old 0x%016h nor the new 0x%016h", name, record,
                     old_record, new_record));
    $display("NOTE %s: record 0 is the %s one", name, (record === new_record) ? "new" : "old");
    check_reg({name, ": FRAME_INDEX"}, FRAME_INDEX, 32'd0);
    check_reg({name, ": CENTRE"}, CENTRE, 32'd0);
    if (offset >= WRITE_OFFSET - 1 && offset <= WRITE_OFFSET + 2) begin
      record_frames(name, scale);
    end else begin
      cycles(40);
      check_reg({name, ": LANE_STATUS later"}, LANE_STATUS, 32'd0);
    end
  endtask

  // ctl_run falls at the mark that ends a complete window and rises again
  // delay cycles later. A rise up to the 13th cycle after that mark's
  // adv_frame drops the frame's result, and a later one leaves it presented.
  task automatic restart_trial(input int delay);
    localparam int SCALE        = 200;
    localparam int LAST_RESTART = 13;
    int    first;
    bit    presented = (2 + delay > LAST_RESTART);
    string name = $sformatf("ctl_run high again %0d cycles after adv_frame at a window's end", 2 + delay);

    trials++;
    core_reset(16);
    expect_lane_up("after a core reset");
    write_reg(PREDICT, 32'(LOWEST_PREDICT));
    first = frames_seen;
    start_lane(WINDOW_WORD + 2);
    wait_marks(name, first + 2);
    next_cycle();
    ctl_run = 1'b0;
    cycles(delay);
    ctl_run = 1'b1;
    wait_marks(name, first + 4);
    stop_lane();
    wait_shown(name, 4);
    expect_shown({name, ", stopped frame"}, 1, presented ? SCALE : 0);
    expect_shown({name, ", first frame after the restart"}, 2, 0);
    expect_shown({name, ", next frame"}, 3, SCALE);
    check_reg({name, ": FRAME_INDEX"}, FRAME_INDEX, 32'd2);
  endtask

  task automatic run_window();
    localparam int FIRST_SCALE = 256;
    logic [63:0] record;

    // a frame without a reset, which records
    write_reg(9'h000, 32'(FIRST_SCALE) << 16);
    frame_to_window("window without a pulse");
    cycles(40);
    stop_lane();
    check_reg("FRAME_INDEX after a window without a pulse", FRAME_INDEX, 32'd1);
    check_reg("CENTRE after a window without a pulse", CENTRE, 32'h100 | 32'(peak_lag()));
    check_reg("LANE_STATUS after a window without a pulse", LANE_STATUS, 32'd0);
    read_record(8'd0, record);
    expect_value("HIST_DATA_LO after a window without a pulse", record[31:0], record_for(FIRST_SCALE)[31:0]);
    expect_value("HIST_DATA_HI after a window without a pulse", record[63:32], record_for(FIRST_SCALE)[63:32]);

    for (int offset = 0; offset < 16; offset++) begin
      window_trial(offset, 0.2, 1'b0);
      window_trial(offset, 0.55, 1'b0);
    end

    // The record is written between offsets 10 and 11 at both grades.
    for (int offset = WRITE_OFFSET - 1; offset <= WRITE_OFFSET + 2; offset++) begin
      window_trial(offset, 0.2, 1'b1);
      window_trial(offset, 0.55, 1'b1);
    end

    write_reg(9'h000, 32'(200) << 16);
    for (int delay = 1; delay <= 12; delay++) restart_trial(delay);
    run_stop_before_mark();
    run_join_before_presentation();
  endtask

  // A frame whose window is complete when run falls presents fit_valid = 0
  // at its mark. The same frame is first let run to its mark, where it must
  // present its result.
  task automatic run_stop_before_mark();
    localparam int SCALE = 96;
    int count;

    write_reg(9'h000, 32'(SCALE) << 16);
    for (int stop = 0; stop < 2; stop++) begin
      string name = stop ? "run cleared before the mark" : "run kept to the mark";
      frame_to_window(name);
      cycles(30);
      if (stop) ctl_run = 1'b0;
      cycles(4);
      mark_next = 1'b1;
      count = 0;
      sample();
      while (adv_frame !== 1'b1 && count < 64) begin
        count++;
        next_cycle();
        sample();
      end
      checks++;
      if (adv_frame !== 1'b1) fail({name, ": no adv_frame for the next mark"});
      cycles(20);
      sample();
      checks++;
      if (fit_valid !== !stop || (!stop && fit_position !== 16'(result_position())))
        fail($sformatf("%s: fit_valid %b, fit_position %0d", name, fit_valid, fit_position));
      stop_lane();
      cycles(4);
    end
  endtask

  // adv_member falls in the cycle after the adv_frame of a mark that ends a
  // complete window and rises again delay cycles later. A join up to the 13th
  // cycle after that adv_frame drops the frame's result, like a restart of
  // ctl_run, and a later one leaves it presented. Delay 0 keeps the lane in
  // the step throughout.
  task automatic join_trial(input int delay);
    localparam int SCALE     = 160;
    localparam int LAST_JOIN = 13;
    int    first;
    bit    presented = (delay == 0 || 2 + delay > LAST_JOIN);
    string name = (delay == 0) ? "adv_member kept high"
                               : $sformatf("adv_member high again %0d cycles after adv_frame at a window's end",
                                           2 + delay);

    trials++;
    core_reset(16);
    expect_lane_up("after a core reset");
    write_reg(PREDICT, 32'(LOWEST_PREDICT));
    first = frames_seen;
    start_lane(WINDOW_WORD + 2);
    wait_marks(name, first + 2);
    if (delay != 0) begin
      next_cycle();
      adv_member = 1'b0;
      cycles(delay);
      adv_member = 1'b1;
    end
    wait_marks(name, first + 4);
    stop_lane();
    wait_shown(name, 4);
    expect_shown({name, ", left frame"}, 1, presented ? SCALE : 0);
    expect_shown({name, ", first frame after the join"}, 2, (delay == 0) ? SCALE : 0);
    expect_shown({name, ", next frame"}, 3, SCALE);
    check_reg({name, ": FRAME_INDEX"}, FRAME_INDEX, (delay == 0) ? 32'd3 : 32'd2);
  endtask

  task automatic run_join_before_presentation();
    write_reg(9'h000, 32'(160) << 16);
    for (int delay = 0; delay <= 12; delay++) join_trial(delay);
  endtask

  // watchdog
  initial begin
    wait (started);
    #(200_000.0);
    fail("watchdog: the run did not end within 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    $display("NOTE test %s, core period %0.3f ns", test_name, period_ns);
    started = 1;

    #(period_ns * 3.3);
    lane_rst_n = 1'b1;
    #(period_ns * 16.0);
    next_cycle();
    core_rst_n = 1'b1;
    cycles(6);

    case (test_name)
      "access":   run_access();
      "reset":    run_reset();
      "template": run_pulses(1'b0);
      "history":  run_pulses(1'b1);
      "buffer":   run_buffer();
      "window":   run_window();
      default:    fail({"unknown test ", test_name});
    endcase

    cycles(4);
    $display("NOTE %0d checks, %0d pulse trials, ended at %0.1f us", checks, trials, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
