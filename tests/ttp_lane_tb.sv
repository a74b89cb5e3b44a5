// Partition testbench of ttp_lane: register port, resets and short core reset pulses
`timescale 1ns/1ps

module ttp_lane_tb;

  localparam real LANE_PERIOD_NS = 8.0;
  localparam int  ACCESS_LIMIT   = 16;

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

  // register access
  task automatic access(input logic write, input logic [8:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int latency);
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
      if (latency > ACCESS_LIMIT) begin
        fail($sformatf("access to 0x%03h not acknowledged within %0d cycles", addr, ACCESS_LIMIT));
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

  bit          mark_next = 0;
  int          steps = 0;
  int          steps_d1 = 0;
  int          steps_d2 = 0;
  int          steps_d3 = 0;

  always @(posedge lane_clk) begin
    if (feed) begin
      lane_data <= {mark_next, 1'b1, 12'(words), 12'(~words)};
      mark_next = 1'b0;
      words++;
    end else begin
      lane_data <= '0;
    end
  end

  // one lane in the step: a step in the cycle after each credit
  always @(posedge core_clk) begin
    #(period_ns * 0.1);
    adv_step = adv_member & (credit_seen | extra_step);
  end

  // steps counted up to each of the last three edges
  always @(posedge core_clk) begin
    if (adv_step === 1'b1) steps++;
    steps_d3 = steps_d2;
    steps_d2 = steps_d1;
    steps_d1 = steps;
  end

  always @(posedge core_clk) begin
    #(period_ns * 0.85);
    credit_seen = adv_ready;
    if (adv_ready === 1'b1) credits++;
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
    write_check("PREDICT", PREDICT, 32'd5, 32'd34);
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
    if (history) return;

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
  endtask

  // Words flow into a member lane across a full core reset and a short pulse.
  task automatic run_buffer();
    localparam int DRAIN = 120;
    int words_from;
    int credits_from;
    int credits_before;
    int expected;
    int count;

    write_reg(DESKEW, 32'd4);
    next_cycle();
    adv_member = 1'b1;
    feed = 1'b1;
    cycles(40);
    checks++;
    if (credits < words - 4 - 8) fail($sformatf("%0d credits for %0d words before the reset", credits, words));

    // a full reset restarts the buffer empty
    core_reset(16);
    words_from = words;
    credits_from = credits;
    expect_lane_up("after a core reset with words arriving");
    cycles(60);
    feed = 1'b0;
    cycles(DRAIN);
    expected = words - words_from;
    checks++;
    if (credits - credits_from > expected || credits - credits_from < expected - 6)
      fail($sformatf("%0d credits for %0d words after a core reset, expected %0d less up to 6 dropped",
                     credits - credits_from, words - words_from, expected));
    $display("NOTE %0d credits for %0d words after a core reset", credits - credits_from, words - words_from);
    check_reg("LANE_STATUS after a core reset with words arriving", LANE_STATUS, 32'd0);
    check_reg("LANE_OVERFLOW_COUNT after a core reset with words arriving", OVERFLOW_COUNT, 32'd0);

    // A short pulse is not seen by the write side: the read side starts
    // again at word zero and credits every word since the full reset again.
    // DESKEW is 0 from the reset on.
    feed = 1'b1;
    cycles(30);
    credits_before = credits;
    next_cycle();
    at(0.3);
    core_rst_n = 1'b0;
    at(0.5);
    core_rst_n = 1'b1;
    for (int i = 0; i < 4; i++) begin
      sample();
      checks++;
      if (adv_reset !== (i < 3)) fail($sformatf("adv_reset %b %0d cycles after a short pulse", adv_reset, i));
      next_cycle();
    end
    cycles(40);
    feed = 1'b0;
    cycles(DRAIN);
    expected = words - words_from;
    checks++;
    if (credits - credits_before > expected || credits - credits_before < expected - 6)
      fail($sformatf("%0d credits after a short pulse for %0d words since the full reset, expected %0d less up to 6",
                     credits - credits_before, words - words_from, expected));
    $display("NOTE %0d credits after a short pulse, %0d words since the core reset", credits - credits_before,
             words - words_from);
    check_reg("LANE_STATUS after a short pulse with words arriving", LANE_STATUS, 32'd0);
    check_reg("LANE_OVERFLOW_COUNT after a short pulse with words arriving", OVERFLOW_COUNT, 32'd0);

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
  endtask

  // A frame from a full reset, up to the step that reads its one-word window
  // (word 18 after the mark for PREDICT 34 and an even template length).
  task automatic frame_to_window(input string name);
    localparam int WINDOW_WORD = 18;
    int count;
    int window_step;

    core_reset(16);
    expect_lane_up("after a core reset");
    write_reg(PREDICT, 32'd34);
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

  // A pulse in each cycle around the end of the window, with the correlator
  // running. The top stops the lane and drops its membership with the same
  // reset. No update may then follow, and HIST_DATA_LO is served as usual.
  task automatic run_window();
    logic [31:0] record_low;
    logic [31:0] rdata;
    string       name;
    real         from;

    frame_to_window("window without a pulse");
    cycles(40);
    ctl_run    = 1'b0;
    adv_member = 1'b0;
    feed       = 1'b0;
    check_reg("FRAME_INDEX after a window without a pulse", FRAME_INDEX, 32'd1);
    read_reg(HIST_DATA_LO, record_low);

    for (int offset = 0; offset < 16; offset++) begin
      for (int variant = 0; variant < 2; variant++) begin
        from = variant[0] ? 0.55 : 0.2;
        name = $sformatf("window, pulse %0d cycles after the window word's step at %0.2f of the period", offset, from);
        trials++;
        frame_to_window(name);
        cycles(offset);
        at(from);
        core_rst_n = 1'b0;
        ctl_run    = 1'b0;
        adv_member = 1'b0;
        at(from + 0.2);
        core_rst_n = 1'b1;
        feed = 1'b0;
        expect_lane_up("after a short core reset pulse");
        check_reg({name, ": HIST_DATA_LO"}, HIST_DATA_LO, record_low);
        check_reg({name, ": FRAME_INDEX"}, FRAME_INDEX, 32'd0);
        cycles(40);
        check_reg({name, ": FRAME_INDEX later"}, FRAME_INDEX, 32'd0);
      end
    end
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
