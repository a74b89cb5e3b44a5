// Lane capture and elastic buffer write side, on the lane clock.
// Every lane word is registered, and a valid word is written into the
// elastic buffer one lane cycle later while the Gray write pointer advances
// on the same edge. A word that finds 256 unread words is dropped and counted
// in a small Gray counter that the core side turns into the overflow count.
// While the core is in reset, and for four lane cycles after the core logic
// leaves it, the write side is held empty and words are dropped without being
// counted. A lane reset clears write_live at once but the pointers only three
// or four lane edges later, so the core side sees the lane down before any
// pointer bit moves.
module ttp_lane_capture (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        test_mode,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [25:0] lane_data,
  input  logic [8:0]  read_gray,
  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic [8:0]  write_gray,
  output logic [3:0]  drop_gray,
  output logic        write_live
);

  logic       rst_n;
  logic       core_released;
  logic       core_live;
  logic [1:0] core_live_delay;
  logic       accept;
  logic       accept_late;
  logic       pointer_clear;
  logic       capture_valid;
  logic [24:0] capture_word;
  logic [8:0] read_sync;
  logic       full;
  logic [8:0] write_bin;
  logic [8:0] write_bin_next;
  logic [3:0] drop_bin;
  logic [3:0] drop_bin_next;

  function automatic logic [8:0] gray_to_bin9(input logic [8:0] gray);
    logic [8:0] bin;
    bin[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [3:0] gray_to_bin4(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // lane reset
  ttp_reset_sync u_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_live <= 1'b0;
    end else begin
      write_live <= 1'b1;
    end
  end

  // The core reset is registered on core_clk beside the synchronizer before it
  // crosses, so the long reset wire becomes an ordinary core_clk path and the
  // crossing starts close by. The register has no clear, because a clear would
  // put the wire back on the crossing. It rises at the core logic's first edge
  // out of reset, and the four dropped lane cycles count from there.
  always_ff @(posedge core_clk) begin
    core_released <= core_rst_n;
  end

  // core reset seen on the lane clock
  ttp_sync u_core_sync (
    .clk   (lane_clk),
    .rst_n (rst_n),
    .d     (core_released),
    .q     (core_live)
  );

  // Words are dropped from the synchronized core reset on, and for two more
  // cycles after its release, so four lane cycles in all.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live_delay <= 2'b00;
    end else begin
      core_live_delay <= {core_live_delay[0], core_live};
    end
  end

  assign accept = core_live & core_live_delay[1];

  // The pointers clear only once accept has also fallen through a synchronizer,
  // so in a lane reset their Gray jump comes well after write_live falls and
  // the core never takes a half-seen jump for a credit. The synchronizer has
  // no reset, since the lane reset must reach the pointers late.
  ttp_sync u_accept_sync (
    .clk   (lane_clk),
    .rst_n (1'b1),
    .d     (accept),
    .q     (accept_late)
  );

  assign pointer_clear = ~accept & ~accept_late;

  // capture register
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lane_data[24] & accept;
    end
  end

  always_ff @(posedge lane_clk) begin
    capture_word <= {lane_data[25], lane_data[23:0]};
  end

  // read pointer from the core
  for (genvar i = 0; i < 9; i++) begin : g_read_sync
    ttp_sync u_sync (
      .clk   (lane_clk),
      .rst_n (rst_n),
      .d     (read_gray[i]),
      .q     (read_sync[i])
    );
  end

  assign full = (write_gray == {~read_sync[8:7], read_sync[6:0]});

  // buffer write port
  assign write_en   = capture_valid & ~full;
  assign write_addr = write_bin[7:0];
  assign write_data = {7'd0, capture_word};

  // Write pointer and lost words, held in Gray code only. Each is decoded
  // where it counts rather than kept twice, to save the registers' clock.
  assign write_bin      = gray_to_bin9(write_gray);
  assign write_bin_next = write_bin + 9'd1;
  assign drop_bin       = gray_to_bin4(drop_gray);
  assign drop_bin_next  = drop_bin + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (pointer_clear) begin
      write_gray <= '0;
      drop_gray  <= '0;
    end else begin
      if (write_en) begin
        write_gray <= write_bin_next ^ (write_bin_next >> 1);
      end
      if (capture_valid && full) begin
        drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
      end
    end
  end

endmodule
