// Pairing of local and remote peak times, and the two-state loop
//
// The last four local peak times are kept with their frame numbers and used
// flags, newest first. While idle we take a local time from the fit, or judge
// the head of the remote queue against the table: a match starts an update, a
// record for a frame later than the newest finished one stays, and any other
// is dropped. An update is a fixed sequence of eleven phases that shares the
// multiplier with the fit and ends with the steering word.
module ttp_top_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               running,
  input  logic               restart,
  input  logic               records_open,

  // local peak time from the fit
  input  logic               local_ready,
  input  logic               local_valid,
  input  logic signed [33:0] local_time,
  input  logic [15:0]        local_frame,
  output logic               local_taken,

  // head of the remote queue
  input  logic               head_present,
  input  logic [63:0]        head_data,
  output logic               pop,

  // gains and base frequency
  input  logic [15:0]        gain_offset,
  input  logic [15:0]        gain_rate,
  input  logic [15:0]        gain_freq_offset,
  input  logic [15:0]        gain_freq_rate,
  input  logic [47:0]        freq_base,

  // shared multiplier, product bits 63:16
  output logic               mul_issue,
  output logic signed [47:0] mul_operand,
  output logic [15:0]        mul_gain,
  input  logic signed [47:0] mul_result,

  // steering word and read-back
  output logic [79:0]        steer_word,
  output logic               steer_valid,
  output logic signed [47:0] theta,
  output logic signed [31:0] rho,
  output logic [15:0]        used_count,
  output logic [15:0]        dropped_count,
  output logic [15:0]        steer_count,
  output logic [15:0]        frame_done_count,
  output logic               frame_done,
  output logic               busy
);

  localparam int LAST_PHASE = 11;

  // pairing table, entry 0 newest
  logic [3:0]         entry_valid;
  logic [3:0]         entry_used;
  logic [15:0]        entry_frame [4];
  logic signed [33:0] entry_time [4];

  logic [15:0]        finished_frame;
  logic               finished_any;
  logic [15:0]        head_frame;
  logic [3:0]         hit;
  logic [1:0]         hit_index;
  logic [15:0]        frame_ahead;
  logic               later;
  logic               idle;
  logic               take;
  logic               keep;
  logic               evaluate;
  logic               start;
  logic               drop;
  logic               frame_open;

  // update
  logic [3:0]         phase;
  logic               first;
  logic signed [33:0] pair_local;
  logic signed [47:0] pair_remote;
  logic signed [48:0] sum_pair;
  logic signed [48:0] difference_pair;
  logic signed [47:0] tau;
  logic signed [47:0] delta;
  logic signed [47:0] tau_prev;
  logic signed [48:0] tau_step;
  logic signed [48:0] theta_error;
  logic signed [49:0] rho_error;
  logic signed [48:0] rho_sum;
  logic signed [47:0] freq_partial;

  function automatic logic signed [47:0] saturate48(input logic signed [49:0] value);
    if (value > 50'sh0_7FFF_FFFF_FFFF) begin
      return 48'sh7FFF_FFFF_FFFF;
    end else if (value < -50'sh0_8000_0000_0000) begin
      return -48'sh8000_0000_0000;
    end else begin
      return value[47:0];
    end
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [48:0] value);
    if (value > 49'sh0_0000_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -49'sh0_0000_8000_0000) begin
      return -32'sh8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  // judge the head of the queue
  assign head_frame  = head_data[63:48];
  assign frame_ahead = head_frame - finished_frame;
  assign later       = !finished_any || (!frame_ahead[15] && frame_ahead != 16'd0);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hit[i] = entry_valid[i] && !entry_used[i] && (entry_frame[i] == head_frame);
    end
  end

  always_comb begin
    if (hit[0]) begin
      hit_index = 2'd0;
    end else if (hit[1]) begin
      hit_index = 2'd1;
    end else if (hit[2]) begin
      hit_index = 2'd2;
    end else begin
      hit_index = 2'd3;
    end
  end

  // A local time that arrives while stopped is taken and thrown away. The fit
  // then never holds a stale one into the next run.
  assign idle        = (phase == 4'd0);
  assign take        = idle && local_ready;
  assign keep        = take && running;
  assign evaluate    = idle && records_open && !local_ready && head_present;
  assign start       = evaluate && (hit != 4'd0);
  assign drop        = evaluate && (hit == 4'd0) && !later;
  assign pop         = start || drop;
  assign local_taken = take;

  // a frame ends at its first judgement of the queue, or after the update it starts
  assign frame_done = frame_open && ((idle && !start) || phase == 4'(LAST_PHASE));
  assign busy       = !idle || frame_open;

  // Table and frame. A frame counts as finished from the cycle it is taken.
  // Its done event falls on the judgement that follows or at the end of the
  // update that this judgement starts, and no other record is judged between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_used     <= '0;
      frame_open     <= 1'b0;
      finished_any   <= 1'b0;
      finished_frame <= '0;
      for (int i = 0; i < 4; i++) begin
        entry_frame[i] <= '0;
        entry_time[i]  <= '0;
      end
    end else if (restart) begin
      entry_valid  <= '0;
      frame_open   <= 1'b0;
      finished_any <= 1'b0;
    end else begin
      if (keep) begin
        frame_open     <= 1'b1;
        finished_any   <= 1'b1;
        finished_frame <= local_frame;
      end else if (frame_done) begin
        frame_open <= 1'b0;
      end
      if (keep && local_valid) begin
        entry_valid    <= {entry_valid[2:0], 1'b1};
        entry_used     <= {entry_used[2:0], 1'b0};
        entry_frame[0] <= local_frame;
        entry_time[0]  <= local_time;
        for (int i = 1; i < 4; i++) begin
          entry_frame[i] <= entry_frame[i-1];
          entry_time[i]  <= entry_time[i-1];
        end
      end else if (start) begin
        entry_used[hit_index] <= 1'b1;
      end
    end
  end

  // update arithmetic
  assign sum_pair        = 49'(pair_local) + 49'(pair_remote);
  assign difference_pair = 49'(pair_local) - 49'(pair_remote);
  assign rho_sum         = 49'(rho) + 49'(mul_result);

  always_comb begin
    mul_issue   = 1'b0;
    mul_operand = saturate48(50'(theta_error));
    mul_gain    = gain_offset;
    case (phase)
      4'd3: begin
        mul_issue = 1'b1;
      end
      4'd4: begin
        mul_issue   = 1'b1;
        mul_operand = saturate48(rho_error);
        mul_gain    = gain_rate;
      end
      4'd7: begin
        mul_issue   = 1'b1;
        mul_operand = theta;
        mul_gain    = gain_freq_offset;
      end
      4'd8: begin
        mul_issue   = 1'b1;
        mul_operand = 48'(rho);
        mul_gain    = gain_freq_rate;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= '0;
      first        <= 1'b1;
      pair_local   <= '0;
      pair_remote  <= '0;
      tau          <= '0;
      delta        <= '0;
      tau_prev     <= '0;
      tau_step     <= '0;
      theta_error  <= '0;
      rho_error    <= '0;
      theta        <= '0;
      rho          <= '0;
      freq_partial <= '0;
      steer_word   <= '0;
      steer_valid  <= 1'b0;
    end else begin
      steer_valid <= 1'b0;
      if (restart) begin
        first <= 1'b1;
      end
      if (start) begin
        phase       <= 4'd1;
        pair_local  <= entry_time[hit_index];
        pair_remote <= head_data[47:0];
      end else if (phase == 4'(LAST_PHASE)) begin
        phase <= 4'd0;
      end else if (!idle) begin
        phase <= phase + 4'd1;
      end
      case (phase)
        // time of flight and clock offset
        4'd1: begin
          tau   <= 48'(sum_pair >>> 1);
          delta <= 48'(difference_pair >>> 1);
        end
        4'd2: begin
          tau_step    <= 49'(tau) - 49'(tau_prev);
          theta_error <= 49'(delta) - 49'(theta);
        end
        4'd3: begin
          rho_error <= 50'(tau_step) - 50'(rho);
        end
        // new states
        4'd6: begin
          tau_prev <= tau;
          if (first) begin
            theta <= delta;
          end else begin
            theta <= theta + mul_result;
          end
        end
        4'd7: begin
          if (first) begin
            rho <= '0;
          end else begin
            rho <= saturate32(rho_sum);
          end
        end
        4'd8: begin
          first <= 1'b0;
        end
        // frequency word
        4'd10: begin
          freq_partial <= $signed(freq_base) + mul_result;
        end
        4'd11: begin
          steer_word  <= {freq_partial + mul_result, theta[31:0]};
          steer_valid <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_count       <= '0;
      dropped_count    <= '0;
      steer_count      <= '0;
      frame_done_count <= '0;
    end else begin
      if (start) begin
        used_count <= used_count + 16'd1;
      end
      if (drop) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (steer_valid) begin
        steer_count <= steer_count + 16'd1;
      end
      if (frame_done) begin
        frame_done_count <= frame_done_count + 16'd1;
      end
    end
  end

endmodule
