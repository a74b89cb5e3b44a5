// Unknown outputs of ttp_top from an all-X start, through the shortest resets and then traffic
`timescale 1ns/1ps

module ttp_xcheck_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam real LANE_PERIOD = 8.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  LANE_RESET_CYCLES = 8;
  localparam int  FRAME_WORDS = 512;
  localparam int  PEAK = 256;
  localparam real LANE_PHASE [4] = '{0.9, 2.7, 4.1, 6.3};

  // pulse and template, eight samples
  localparam int SHAPE [8] = '{100, 300, 700, 1000, 1000, 700, 300, 100};

  logic        core_clk = 1'b0;
  logic [3:0]  lane_clk = '0;
  logic        core_rst_n = 1'bx;
  logic [3:0]  lane_rst_n = 'x;
  logic [25:0] lane_data [4];
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rmt_valid = 1'b0;
  logic [63:0] rmt_data = '0;
  logic        rmt_ready;
  logic [79:0] steer_word;
  logic        steer_valid;
  logic [13:0] scan_out;

  ttp_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .rmt_valid   (rmt_valid),
    .rmt_data    (rmt_data),
    .rmt_ready   (rmt_ready),
    .steer_word  (steer_word),
    .steer_valid (steer_valid),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (14'd0),
    .scan_out    (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_side
    int word = 0;

    initial begin
      lane_data[lane] = '0;
      #(LANE_PHASE[lane]);
      forever #(LANE_PERIOD / 2.0) lane_clk[lane] = ~lane_clk[lane];
    end

    // one valid word every lane cycle once the lane is out of reset, a frame mark every FRAME_WORDS
    always @(negedge lane_clk[lane]) begin
      if (lane_rst_n[lane] === 1'b1) begin
        lane_data[lane] <= {word == 0, 1'b1, sample(lane, 2 * word + 1), sample(lane, 2 * word)};
        word <= (word + 1) % FRAME_WORDS;
      end
    end
  end

  function automatic logic [11:0] sample(int lane, int position);
    int value = ((position * 37 + lane * 11) % 31) - 15;
    if (position >= PEAK && position < PEAK + 8) value += 2 * SHAPE[position - PEAK];
    return 12'(value);
  endfunction

  // resets: both asserted from the unknown start, each released after its shortest length
  bit in_reset = 1'b1;
  bit checking = 1'b0;

  initial begin
    #1;
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    fork
      #(LANE_RESET_CYCLES * LANE_PERIOD) lane_rst_n = '1;
      #(CORE_RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
    join
    in_reset = 1'b0;
    checking = 1'b1;
  end

  // checks in the middle of every core cycle
  int errors = 0;
  int steer_words = 0;
  int accesses = 0;
  int records = 0;
  int cycles = 0;
  bit steered = 1'b0;
  bit first_edge = 1'b0;

  task automatic fail(string what);
    if (errors < 20) $display("XCHECK FAIL t=%0.3f ns: %s", $realtime, what);
    errors++;
  endtask

  always @(posedge core_clk) if (core_rst_n === 1'b0) first_edge <= 1'b1;

  always @(negedge core_clk) begin
    if (in_reset && first_edge) begin
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b during the core reset", reg_ack));
      if (rmt_ready !== 1'b0) fail($sformatf("rmt_ready is %b during the core reset", rmt_ready));
    end
    if (checking) begin
      cycles++;
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if ($isunknown(rmt_ready)) fail("rmt_ready is unknown");
      if ($isunknown(steer_valid)) fail("steer_valid is unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (steer_valid === 1'b1) begin
        steered = 1'b1;
        steer_words++;
      end
      if ($isunknown(steer_word)) fail($sformatf("steer_word is %h", steer_word));
      else if (!steered && steer_word !== '0) fail($sformatf("steer_word is %h before any steer_valid", steer_word));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail($sformatf("reg_rdata is %h with reg_ack", reg_rdata));
    end
  end

  // register port
  task automatic access(bit write, bit [11:0] address, bit [31:0] data);
    int waited = 0;
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge core_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (waited >= 200) fail($sformatf("no reg_ack for address %h", address));
    accesses++;
    @(negedge core_clk);
    reg_req = 1'b0;
  endtask

  function automatic bit [11:0] lane_address(int lane, int offset);
    return 12'h800 + 12'h200 * lane + 12'(offset);
  endfunction

  // remote records for frame numbers 0 to 15, a record every 150 cycles
  task automatic send_records();
    for (int frame = 0; frame < 16; frame++) begin
      int waited = 0;
      @(negedge core_clk);
      rmt_valid = 1'b1;
      rmt_data = {16'(frame), 48'(PEAK * 65536 + 4000 + 17 * frame)};
      do begin
        @(posedge core_clk);
        waited++;
      end while (rmt_ready !== 1'b1 && waited < 2000);
      @(negedge core_clk);
      rmt_valid = 1'b0;
      if (waited < 2000) records++;
      repeat (150) @(negedge core_clk);
    end
  endtask

  // set-up, run, reads, stop
  localparam bit [11:0] READS [15] = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h008, 12'h028,
                                       12'h029, 12'h02A, 12'h02C, 12'h030, 12'h032, 12'h034, 12'h035};
  localparam int LANE_READS [6] = '{'h101, 'h102, 'h106, 'h107, 'h108, 'h10C};

  initial begin
    wait (checking);
    repeat (4) @(negedge core_clk);

    access(1, 12'h003, 32'hF);
    for (int lane = 0; lane < 4; lane++) begin
      access(1, lane_address(lane, 'h101), 8);
      for (int w = 0; w < 4; w++) access(1, lane_address(lane, w), {16'(SHAPE[2 * w + 1]), 16'(SHAPE[2 * w])});
      access(1, lane_address(lane, 'h104), 5);
      access(1, lane_address(lane, 'h103), 1);
      access(1, lane_address(lane, 'h102), PEAK);
      access(1, lane_address(lane, 'h100), 2);
      for (int w = 0; w < 4; w++) access(0, lane_address(lane, w), 0);
    end
    for (int lane = 0; lane < 4; lane++) access(1, 12'h010 + 12'(lane), 32 + 16 * lane);
    access(1, 12'h018, 16'h3000);
    access(1, 12'h019, 16'h1000);
    access(1, 12'h01A, 16'h0200);
    access(1, 12'h01B, 16'h0100);
    access(1, 12'h020, 32'h0123_4567);
    access(1, 12'h021, 32'h89AB);
    access(1, 12'h004, 32'hF);
    access(1, 12'h001, 1);

    fork
      send_records();
    join_none

    while (accesses < 400) begin
      access(0, READS[accesses % 15], 0);
      access(0, lane_address(accesses % 4, LANE_READS[accesses % 6]), 0);
    end

    // stop, so the gated branches close, and read on
    access(1, 12'h001, 0);
    repeat (30) access(0, READS[accesses % 15], 0);
    repeat (200) @(negedge core_clk);

    $display("XCHECK cycles %0d accesses %0d records %0d steering words %0d errors %0d", cycles, accesses, records,
             steer_words, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(200_000);
    $display("XCHECK FAIL the run did not end");
    $finish;
  end

endmodule
