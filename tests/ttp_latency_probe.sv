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

  localparam int METASTABLE_CYCLES = 1;

  longint  core_edges = 0;
  realtime core_edge_time = -1.0;
  longint  edge_ps = -1;
  longint  load_ps;
  longint  period_ps;
  realtime capture_time = -1.0;
  longint  credit_ps [256];
  bit      mark [256];
  longint  stepped [$];
  longint  credit;
  int      latency;
  int      worst = -1;
  int      marks = 0;

  // Times go through a realtime variable, which keeps its picoseconds in Verilator. Each capture at the pins
  // is written one lane edge later.
  always @(posedge lane_clk) begin
    if (write_en && capture_time >= 0.0) begin
      credit_ps[write_addr] = longint'(capture_time * 1000.0);
      mark[write_addr] = write_mark;
    end
    capture_time = $realtime;
  end

  // Edges are numbered as the testbench numbers its cycles. A stepped word leaves its credit's capture in
  // order, or -1 for a word without a mark, and word_valid high before this edge means it was loaded at the
  // last one. The latency is rounded up to whole core cycles and takes the metastable cycle as the bench does.
  always @(posedge core_clk) begin
    load_ps = edge_ps;
    core_edges++;
    core_edge_time = $realtime;
    edge_ps = longint'(core_edge_time * 1000.0);
    period_ps = edge_ps - load_ps;
    if (word_valid && stepped.size() > 0) begin
      credit = stepped.pop_front();
      if (credit >= 0) begin
        latency = int'((load_ps - credit + period_ps - 1) / period_ps) + METASTABLE_CYCLES;
        marks++;
        if (latency > worst) worst = latency;
        $display("PROBE %m load %0d latency %0d capture %0d time %0d period %0d", core_edges - 1, latency, credit,
                 load_ps - credit, period_ps);
      end
    end
    if (step) stepped.push_back(mark[read_addr] ? credit_ps[8'(read_addr + deskew)] : -1);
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
