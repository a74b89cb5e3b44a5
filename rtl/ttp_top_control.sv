// Run and stop, result capture and the clock enable of the fit and loop
//
// Setting CTRL.run starts the block, with a one-cycle restart for the loop.
// Once it is cleared, we stop at the first frame step after the loop has
// finished a frame, or at once when no lane is aligned and the fit and loop
// are idle, and from the loop's next done event on no remote record is taken.
// The lane results of a frame step taken while running are latched 15 cycles
// after the step is seen, the cycle in which they appear.
module ttp_top_control (
  input  logic        clk,
  input  logic        fit_clk,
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
  output logic        records_open,
  output logic        capture,
  output logic [15:0] capture_frame,
  output logic [3:0]  capture_use,
  output logic        clock_enable
);

  logic       start;
  logic       stopping;
  logic       idle_stop;
  logic       done_seen;
  logic [3:0] capture_wait;
  logic       capture_free;
  logic [2:0] run_age;
  logic       busy_hold;

  // A restart waits until the fit and loop have drained what they held at the
  // stop. That only happens with frames shorter than the fit, and keeps a stale
  // local time out of the new run.
  assign start     = !running && run_request && !engine_busy;
  assign stopping  = running && !run_request;
  assign idle_stop = (aligned == 4'd0) && !engine_busy && (capture_wait == 4'd0);
  assign stop      = stopping && ((frame_step && done_seen) || idle_stop);

  // no record is judged after the done event, nor in the cycle of an idle stop
  assign records_open = running && !(stopping && (done_seen || idle_stop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      restart   <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      running   <= start || (running && !stop);
      restart   <= start;
      done_seen <= stopping && (done_seen || frame_done);
    end
  end

  // We see a frame step 4 cycles after its adv_step. A run age of 4 there
  // means the block was running at the step itself, which a frame needs at its
  // start for its lane results to be used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_age <= '0;
    end else if (!running) begin
      run_age <= '0;
    end else if (run_age != 3'd4) begin
      run_age <= run_age + 3'd1;
    end
  end

  assign run_settled = (run_age == 3'd4);

  // Result capture. A frame step that comes while a capture is still counting
  // is not captured. Frames of under 15 cycles then still reach the fit, and
  // the loop keeps giving the done events that a stop waits for. Every change
  // here needs running, and the stop clears the count, so the capture registers
  // sit on the fit and loop clock.
  assign capture_free = (capture_wait[3:1] == 3'd0);

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_wait  <= '0;
      capture_frame <= '0;
      capture_use   <= '0;
    end else if (frame_step && running && !stop && capture_free) begin
      capture_wait  <= 4'd15;
      capture_frame <= frame_number;
      capture_use   <= frame_use;
    end else if (stop) begin
      capture_wait <= '0;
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
