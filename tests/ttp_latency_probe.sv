// Lane latency at the correlator input, bound into every ttp_lane for runs outside sign-off
`timescale 1ns/1ps

module ttp_latency_probe (
  input logic        lane_clk,
  input logic        core_clk,
  input logic        write_en,
  input logic [7:0]  write_addr,
  input logic        write_mark,
  input logic        step,
  input logic [7:0]  read_addr,
  input logic [7:0]  deskew,
  input logic        word_valid
);

  longint  core_edges = 0;
  realtime core_edge_time = -1.0;
  longint  capture_edge = -1;
  longint  credit_edge [256];
  bit      mark [256];
  longint  stepped [$];
  longint  credit;
  int      latency;
  int      worst = -1;
  int      marks = 0;

  // first core edge at or after each capture at the pins; the word is written one lane edge later
  always @(posedge lane_clk) begin
    if (write_en && capture_edge >= 0) begin
      credit_edge[write_addr] = capture_edge;
      mark[write_addr] = write_mark;
    end
    capture_edge = (core_edge_time == $realtime) ? core_edges : core_edges + 1;
  end

  // Edges are numbered as the testbench numbers its cycles. A stepped word leaves its credit edge in order,
  // or -1 for a word without a mark, and word_valid high before this edge means it was loaded at the last one.
  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $realtime;
    if (word_valid && stepped.size() > 0) begin
      credit = stepped.pop_front();
      if (credit >= 0) begin
        latency = int'(core_edges - 1 - credit);
        marks++;
        if (latency > worst) worst = latency;
        $display("PROBE %m load %0d latency %0d credit %0d", core_edges - 1, latency, credit);
      end
    end
    if (step) stepped.push_back(mark[read_addr] ? credit_edge[8'(read_addr + deskew)] : -1);
  end

  final $display("PROBE %m worst %0d over %0d marks", worst, marks);

endmodule

bind ttp_lane ttp_latency_probe u_latency_probe (
  .lane_clk   (lane_clk),
  .core_clk   (core_clk),
  .write_en   (u_capture.write_en),
  .write_addr (u_capture.write_addr),
  .write_mark (u_capture.write_data[24]),
  .step       (u_buffer.step),
  .read_addr  (u_buffer.read_addr),
  .deskew     (deskew),
  .word_valid (u_buffer.word_valid)
);
