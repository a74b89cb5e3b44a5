// Four-entry queue of remote records, head in entry 0
module ttp_top_remote (
  input  logic        clk,
  input  logic        queue_clk,
  input  logic        rst_n,
  output logic        queue_load,
  input  logic        running,
  input  logic        stop,

  input  logic        rmt_valid,
  input  logic [63:0] rmt_data,
  output logic        rmt_ready,

  input  logic        pop,
  output logic        head_present,
  output logic [63:0] head_data,

  output logic [15:0] accepted_count,
  output logic [15:0] discarded_count
);

  logic [63:0] entry [4];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        transfer;
  logic        enqueue;
  logic        dequeue;
  logic [2:0]  write_index;
  logic        refused;
  logic [15:0] refused_count;
  logic [15:0] flushed_count;

  assign head_present = (count != 3'd0);
  assign head_data    = entry[0];

  // records that arrive while stopped, or in the cycle of the stop, are discarded
  assign transfer    = rmt_valid && rmt_ready;
  assign enqueue     = transfer && running && !stop;
  assign dequeue     = pop && head_present;
  assign write_index = dequeue ? count - 3'd1 : count;

  always_comb begin
    count_next = count;
    if (stop) begin
      count_next = 3'd0;
    end else if (enqueue && !dequeue) begin
      count_next = count + 3'd1;
    end else if (dequeue && !enqueue) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      rmt_ready <= 1'b0;
    end else begin
      count     <= count_next;
      rmt_ready <= (count_next != 3'd4);
    end
  end

  // storage
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (enqueue && write_index == 3'(i)) begin
          entry[i] <= rmt_data;
        end else if (dequeue) begin
          entry[i] <= entry[i+1];
        end
      end
      if (enqueue && write_index == 3'd3) begin
        entry[3] <= rmt_data;
      end
    end
  end

  // Counters. The loop takes no record in the cycle of a stop, and every
  // record still queued then is discarded. Records refused at the port and
  // those flushed at a stop are counted apart and added for the read, which
  // keeps the late rmt_valid off an adder's carry chain.
  assign refused         = transfer && !enqueue;
  assign discarded_count = refused_count + flushed_count;

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= '0;
      refused_count  <= '0;
      flushed_count  <= '0;
    end else begin
      if (enqueue) begin
        accepted_count <= accepted_count + 16'd1;
      end
      if (refused) begin
        refused_count <= refused_count + 16'd1;
      end
      if (stop) begin
        flushed_count <= flushed_count + 16'(count);
      end
    end
  end

  // Storage and counters are clocked for a record at the port and while one is
  // queued. A dequeue and the flush at a stop both need a record queued, and
  // the loop only takes one while running.
  assign queue_load = (rmt_valid && rmt_ready) || (running && head_present);

endmodule
