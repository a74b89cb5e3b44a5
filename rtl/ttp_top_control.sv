// Run and stop, result capture and the clock enable of the fit and loop
//
// Setting CTRL.run starts the block at once, with a one-cycle restart for the
// loop. Once it is cleared, we stop at the first frame step after the loop
// has finished a frame, or at once when no lane is aligned and the fit and
// loop are idle. The lane results of a frame step taken while running are
// latched 15 cycles after the step is seen, the cycle in which they appear.
module ttp_top_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run_request,
  input  logic        frame_step,
  input  logic [15:0] frame_number,
  input  logic [3:0]  frame_use,
  input  logic [3:0]  aligned,
  input  logic        engine_busy,
  input  logic        frame_done,

  output logic        running,
  output logic        restart,
  output logic        stop,
  output logic        run_settled,
  output logic        capture,
  output logic [15:0] capture_frame,
  output logic [3:0]  capture_use,
  output logic        clock_enable
);

  logic       start;
  logic       done_seen;
  logic [3:0] capture_wait;
  logic [2:0] run_age;
  logic       busy_hold;

  assign start = !running && run_request;
  assign stop  = running && !run_request && ((frame_step && done_seen) || (aligned == 4'd0 && !engine_busy && capture_wait == 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      restart   <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      running   <= start || (running && !stop);
      restart   <= start;
      done_seen <= running && !run_request && (done_seen || frame_done);
    end
  end

  // a lane result is used only if the lane saw ctl_run before the step of its frame mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_age <= '0;
    end else if (!running) begin
      run_age <= '0;
    end else if (run_age != 3'd6) begin
      run_age <= run_age + 3'd1;
    end
  end

  assign run_settled = (run_age == 3'd6);

  // result capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_wait  <= '0;
      capture_frame <= '0;
      capture_use   <= '0;
    end else if (frame_step && running && !stop) begin
      capture_wait  <= 4'd15;
      capture_frame <= frame_number;
      capture_use   <= frame_use;
    end else if (capture_wait != 4'd0) begin
      capture_wait <= capture_wait - 4'd1;
    end
  end

  assign capture = running && (capture_wait == 4'd1);

  // the fit and loop clock runs one cycle past busy, so their one-cycle pulses end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_hold <= 1'b0;
    end else begin
      busy_hold <= engine_busy;
    end
  end

  assign clock_enable = running || engine_busy || busy_hold;

endmodule
