// Register branch clock gates in an RTL run of the bench: cycles open, by term and by access
`timescale 1ns/1ps

// Every open edge is given the terms of the enable that held it open and the kind of access it served, and
// the register bits that changed at that edge are counted by group, the groups listed from bit 0 up. Only
// edges between the plusargs +gate_from_ns and +gate_to_ns count, and the run ends at +gate_to_ns.
module register_gate_count #(
  parameter int    TERMS = 8,
  parameter string TERM_NAMES = "",
  parameter int    GROUPS = 1,
  parameter int    BITS = 1,
  parameter string GROUP_NAMES = "",
  parameter int    GROUP_WIDTHS [GROUPS] = '{1},
  parameter bit    ENDS_RUN = 0
) (
  input logic               clk,
  input logic               open,
  input logic [TERMS-1:0]   terms,
  input logic [2:0]         kind,
  input logic [BITS-1:0]    registers
);

  localparam int KINDS = 8;
  localparam string KIND_NAMES [KINDS] = '{"none", "template write", "template read", "lane register read",
                                          "lane register write", "top read", "top write", "history read"};

  real from_ns = 12000.0;
  real to_ns = 172000.0;

  longint edges;
  longint open_edges;
  longint by_kind [KINDS];
  longint by_terms [int];
  longint kind_bits [KINDS];
  longint kind_changed [KINDS][GROUPS];
  longint kind_group_bits [KINDS][GROUPS];
  longint kind_idle_edges [KINDS];
  int     kind_most [KINDS];

  logic              was_open;
  logic [2:0]        was_kind;
  logic [TERMS-1:0]  was_terms;
  logic [BITS-1:0]   previous;
  logic [BITS-1:0]   changed;
  int                offset;
  int                count;

  initial begin
    void'($value$plusargs("gate_from_ns=%f", from_ns));
    void'($value$plusargs("gate_to_ns=%f", to_ns));
    was_open = 0;
    #(to_ns);
    report();
    if (ENDS_RUN) begin
      #1;
      $finish;
    end
  end

  // u_lane0 to u_lane3, or top
  function automatic string level();
    string path = $sformatf("%m");
    string name = "top";
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_lane") name = path.substr(i, i + 6);
    return name;
  endfunction

  function automatic string field(string names, int index);
    int start = 0;
    int count = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (count == index) return names.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    return "?";
  endfunction

  // The enable, its terms and the registers are read at each rising edge before any register takes its new
  // value, so the change seen at one edge was made by the edge before. The bench moves its requests at the
  // falling edge, which rules out reading them there.
  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      changed = registers ^ previous;
      edges++;
      if (was_open) begin
        offset = 0;
        open_edges++;
        by_kind[was_kind]++;
        by_terms[int'(was_terms)]++;
        kind_bits[was_kind] += $countones(changed);
        if ($countones(changed) > kind_most[was_kind]) kind_most[was_kind] = $countones(changed);
        if (changed == '0) kind_idle_edges[was_kind]++;
        for (int g = 0; g < GROUPS; g++) begin
          count = 0;
          for (int b = 0; b < GROUP_WIDTHS[g]; b++) count += changed[offset + b];
          if (count > 0) kind_changed[was_kind][g]++;
          kind_group_bits[was_kind][g] += count;
          offset += GROUP_WIDTHS[g];
        end
      end else if (changed != '0) begin
        $display("GATE %s: %0d register bits changed with the gate closed at %0.3f ns", level(), $countones(changed),
                 $realtime);
      end
    end
    was_open = open;
    was_kind = kind;
    was_terms = terms;
    previous = registers;
  end

  function void report();
    string line;
    string edges_text;
    $display("GATE %s: %0d of %0d edges open from %0.0f to %0.0f ns", level(), open_edges, edges, from_ns, to_ns);
    foreach (by_terms[set]) begin
      line = "";
      for (int t = 0; t < TERMS; t++) if (set[t]) line = {line, (line == "") ? "" : " + ", field(TERM_NAMES, t)};
      $display("GATE %s: terms %s: %0d", level(), line, by_terms[set]);
    end
    for (int k = 0; k < KINDS; k++) begin
      if (by_kind[k] == 0) continue;
      line = "";
      for (int g = 0; g < GROUPS; g++)
        if (kind_changed[k][g] > 0)
          line = {line, $sformatf(" %s %0d/%0d", field(GROUP_NAMES, g), kind_changed[k][g], kind_group_bits[k][g])};
      edges_text = $sformatf("%0d open edges, %0d with no change", by_kind[k], kind_idle_edges[k]);
      $display("GATE %s: kind %s: %s, %0d bits changed, at most %0d at one edge (edges/bits:%s)", level(),
               KIND_NAMES[k], edges_text, kind_bits[k], kind_most[k], line);
    end
  endfunction

endmodule

// Access kinds: 0 none, 1 template write, 2 template read, 3 lane register read, 4 lane register write,
// 5 top read, 6 top write, 7 history read (HIST_DATA_LO)
module lane_gate_probe (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         register_load,
  input logic         request_start,
  input logic         take,
  input logic [1:0]   op,
  input logic         fetch_template,
  input logic         fetch_history,
  input logic         restart,
  input logic         commit,
  input logic         status_event,
  input logic         cfg_write,
  input logic [8:0]   cfg_addr,
  input logic         write,
  input logic [8:0]   addr,
  input logic [230:0] regs_bits,
  input logic [11:0]  buffer_bits
);

  logic [7:0] terms;
  logic [2:0] kind;
  logic       access;

  assign terms = {status_event, commit, restart, fetch_history, fetch_template, op == 2'd2, take, request_start};
  assign access = request_start | take | (op == 2'd2) | fetch_template | fetch_history;

  function automatic logic [2:0] kind_of(logic is_write, logic [8:0] address);
    if (!address[8]) return is_write ? 3'd1 : 3'd2;
    if (!is_write && address[7:0] == 8'h0a) return 3'd7;
    return is_write ? 3'd4 : 3'd3;
  endfunction

  assign kind = !access ? 3'd0 : request_start ? kind_of(cfg_write, cfg_addr) : kind_of(write, addr);

  register_gate_count #(
    .TERMS       (8),
    .TERM_NAMES  ("request_start,take,op == OP_TEMPLATE_WRITE,fetch_template,fetch_history,restart,commit,status_event"),
    .GROUPS      (7),
    .BITS        (243),
    .GROUP_NAMES ("status,averaging,settings,history high,read data,request,lost words"),
    .GROUP_WIDTHS('{22, 47, 56, 32, 32, 42, 12})
  ) u_count (
    .clk       (core_clk),
    .open      (register_load | ~core_rst_n),
    .terms     (terms),
    .kind      (kind),
    .registers ({buffer_bits, regs_bits})
  );

endmodule

module top_gate_probe (
  input logic         core_clk,
  input logic         core_rst_sync_n,
  input logic         register_load,
  input logic         request_take,
  input logic         top_access,
  input logic         lane_acked,
  input logic         reg_write,
  input logic [11:0]  reg_addr,
  input logic         request_write,
  input logic [11:0]  request_addr,
  input logic [241:0] regs_bits
);

  logic [2:0] terms;
  logic [2:0] kind;

  assign terms = {lane_acked, top_access, request_take};

  function automatic logic [2:0] kind_of(logic is_write, logic [11:0] address);
    if (!address[11]) return is_write ? 3'd6 : 3'd5;
    if (!address[8]) return is_write ? 3'd1 : 3'd2;
    if (!is_write && address[7:0] == 8'h0a) return 3'd7;
    return is_write ? 3'd4 : 3'd3;
  endfunction

  assign kind = request_take ? kind_of(reg_write, reg_addr)
              : (top_access | lane_acked) ? kind_of(request_write, request_addr) : 3'd0;

  register_gate_count #(
    .TERMS       (3),
    .TERM_NAMES  ("request_take,top_access,lane_acked"),
    .GROUPS      (3),
    .BITS        (242),
    .GROUP_NAMES ("control,read data,request"),
    .GROUP_WIDTHS('{165, 32, 45}),
    .ENDS_RUN    (1)
  ) u_count (
    .clk       (core_clk),
    .open      (register_load | ~core_rst_sync_n),
    .terms     (terms),
    .kind      (kind),
    .registers (regs_bits)
  );

endmodule

bind ttp_lane lane_gate_probe u_gate_probe (
  .core_clk       (core_clk),
  .core_rst_n     (core_rst_n),
  .register_load  (register_load),
  .request_start  (u_regs.request_start),
  .take           (u_regs.take),
  .op             (u_regs.op),
  .fetch_template (u_regs.fetch_template),
  .fetch_history  (u_regs.fetch_history),
  .restart        (u_regs.restart),
  .commit         (u_regs.commit),
  .status_event   (u_regs.status_event),
  .cfg_write      (u_regs.cfg_write),
  .cfg_addr       (u_regs.cfg_addr),
  .write          (u_regs.write),
  .addr           (u_regs.addr),
  .regs_bits      ({u_regs.write, u_regs.addr, u_regs.wdata, u_regs.cfg_rdata, u_regs.history_high,
                    u_regs.deskew, u_regs.template_length, u_regs.average_count, u_regs.sum_shift,
                    u_regs.frame_words, u_regs.history_index, u_regs.predict, u_regs.predict_pending,
                    u_regs.count_pending, u_regs.centre, u_regs.count, u_regs.frame_index, u_regs.status,
                    u_regs.overflow_count}),
  .buffer_bits    ({u_buffer.drop_bin, u_buffer.drop_seen, u_buffer.drop_delta})
);

bind ttp_top top_gate_probe u_gate_probe (
  .core_clk        (core_clk),
  .core_rst_sync_n (core_rst_sync_n),
  .register_load   (register_load),
  .request_take    (u_regs.request_take),
  .top_access      (u_regs.top_access),
  .lane_acked      (u_regs.lane_acked),
  .reg_write       (reg_write),
  .reg_addr        (reg_addr),
  .request_write   (u_regs.request_write),
  .request_addr    (u_regs.request_addr),
  .regs_bits       ({u_regs.request_write, u_regs.request_addr, u_regs.request_wdata, u_regs.reg_rdata,
                     u_regs.run_request, u_regs.lane_enable, u_regs.step_timeout, u_regs.weight,
                     u_regs.gain_offset, u_regs.gain_rate, u_regs.gain_freq_offset, u_regs.gain_freq_rate,
                     u_regs.freq_base})
);
