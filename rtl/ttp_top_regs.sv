// Register port, top registers and forwarding to the lanes
//
// A request is taken into a holding register when the port is free, and a
// top address is served in the next cycle. A lane address raises that lane's
// cfg_req, which falls in the cycle after the lane's cfg_ack. The acknowledge
// and read data leave from registers, and a request still high in the
// acknowledge cycle is not taken again. The holding register and the read
// data are clocked only in the cycles of an access, and the control registers
// only on a write to a top register.
module ttp_top_regs (
  input  logic         clk,
  input  logic         access_clk,
  input  logic         settings_clk,
  input  logic         rst_n,
  output logic         access_load,
  output logic         settings_load,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // forwarded lane access
  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [8:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,

  // control registers
  output logic         run_request,
  output logic [3:0]   lane_enable,
  output logic [15:0]  step_timeout,
  output logic [31:0]  weight,
  output logic [15:0]  gain_offset,
  output logic [15:0]  gain_rate,
  output logic [15:0]  gain_freq_offset,
  output logic [15:0]  gain_freq_rate,
  output logic [47:0]  freq_base,

  // writes served by the step
  output logic         align_write,
  output logic         flags_write,
  output logic         frame_number_write,
  output logic [15:0]  write_data,
  output logic [3:0]   deskew_write,
  output logic [7:0]   deskew_value,

  // read-back
  input  logic         running,
  input  logic [3:0]   aligned,
  input  logic [7:0]   lane_state,
  input  logic [7:0]   lane_flags,
  input  logic [15:0]  frame_number,
  input  logic [33:0]  local_time,
  input  logic [47:0]  theta,
  input  logic [31:0]  rho,
  input  logic [15:0]  accepted_count,
  input  logic [15:0]  used_count,
  input  logic [15:0]  dropped_count,
  input  logic [15:0]  discarded_count,
  input  logic [15:0]  steer_count,
  input  logic [15:0]  frame_done_count
);

  localparam logic [10:0] ADDR_ID               = 11'h000;
  localparam logic [10:0] ADDR_CTRL             = 11'h001;
  localparam logic [10:0] ADDR_STATUS           = 11'h002;
  localparam logic [10:0] ADDR_LANE_ENABLE      = 11'h003;
  localparam logic [10:0] ADDR_ALIGN            = 11'h004;
  localparam logic [10:0] ADDR_LANE_STATE       = 11'h005;
  localparam logic [10:0] ADDR_LANE_FLAGS       = 11'h006;
  localparam logic [10:0] ADDR_STEP_TIMEOUT     = 11'h007;
  localparam logic [10:0] ADDR_FRAME_NUMBER     = 11'h008;
  localparam logic [10:0] ADDR_WEIGHT0          = 11'h010;
  localparam logic [10:0] ADDR_WEIGHT1          = 11'h011;
  localparam logic [10:0] ADDR_WEIGHT2          = 11'h012;
  localparam logic [10:0] ADDR_WEIGHT3          = 11'h013;
  localparam logic [10:0] ADDR_GAIN_OFFSET      = 11'h018;
  localparam logic [10:0] ADDR_GAIN_RATE        = 11'h019;
  localparam logic [10:0] ADDR_GAIN_FREQ_OFFSET = 11'h01A;
  localparam logic [10:0] ADDR_GAIN_FREQ_RATE   = 11'h01B;
  localparam logic [10:0] ADDR_FREQ_BASE_LO     = 11'h020;
  localparam logic [10:0] ADDR_FREQ_BASE_HI     = 11'h021;
  localparam logic [10:0] ADDR_LOCAL_TIME_LO    = 11'h028;
  localparam logic [10:0] ADDR_LOCAL_TIME_HI    = 11'h029;
  localparam logic [10:0] ADDR_THETA_LO         = 11'h02A;
  localparam logic [10:0] ADDR_THETA_HI         = 11'h02B;
  localparam logic [10:0] ADDR_RHO              = 11'h02C;
  localparam logic [10:0] ADDR_RMT_ACCEPTED     = 11'h030;
  localparam logic [10:0] ADDR_RMT_USED         = 11'h031;
  localparam logic [10:0] ADDR_RMT_DROPPED      = 11'h032;
  localparam logic [10:0] ADDR_RMT_DISCARDED    = 11'h033;
  localparam logic [10:0] ADDR_STEER_COUNT      = 11'h034;
  localparam logic [10:0] ADDR_FRAME_DONE_COUNT = 11'h035;

  localparam logic [31:0] BLOCK_ID = 32'h7770_0001;

  logic        pending;
  logic        request_take;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        lane_wait;
  logic        top_access;
  logic        lane_start;
  logic        lane_acked;
  logic        write_enable;
  logic [10:0] offset;
  logic [3:0]  lane_select;
  logic [31:0] lane_rdata;
  logic [31:0] read_value;

  assign lane_wait  = (cfg_req != 4'd0);
  assign top_access = pending && !lane_wait && !request_addr[11];
  assign lane_start = pending && !lane_wait && request_addr[11];
  assign lane_acked = ((cfg_req & cfg_ack) != 4'd0);

  // request holding register
  assign request_take = reg_req && !pending && !reg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (request_take) begin
      pending <= 1'b1;
    end else if (top_access || lane_acked) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else if (request_take) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // lane access: the fields stay in the holding register while cfg_req is high
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_select[i] = (request_addr[10:9] == 2'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= '0;
    end else if (lane_start) begin
      cfg_req <= lane_select;
    end else begin
      cfg_req <= cfg_req & ~cfg_ack;
    end
  end

  assign cfg_write  = request_write;
  assign cfg_addr   = request_addr[8:0];
  assign cfg_wdata  = request_wdata;
  assign lane_rdata = cfg_rdata[32*request_addr[10:9] +: 32];

  // acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= top_access || lane_acked;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      if (top_access) begin
        reg_rdata <= request_write ? 32'd0 : read_value;
      end else if (lane_acked) begin
        reg_rdata <= request_write ? 32'd0 : lane_rdata;
      end
    end
  end

  // top registers
  assign offset       = request_addr[10:0];
  assign write_enable = top_access && request_write;

  assign align_write        = write_enable && (offset == ADDR_ALIGN);
  assign flags_write        = write_enable && (offset == ADDR_LANE_FLAGS);
  assign frame_number_write = write_enable && (offset == ADDR_FRAME_NUMBER);
  assign write_data         = request_wdata[15:0];

  // A lane's DESKEW write, at its acknowledge, with the value the lane stores
  assign deskew_write = cfg_req & cfg_ack & {4{request_write && request_addr[8] && (request_addr[7:0] == 8'h00)}};
  assign deskew_value = (request_wdata > 32'd192) ? 8'd192 : request_wdata[7:0];

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_request      <= 1'b0;
      lane_enable      <= '0;
      step_timeout     <= 16'd32;
      weight           <= {4{8'd64}};
      gain_offset      <= '0;
      gain_rate        <= '0;
      gain_freq_offset <= '0;
      gain_freq_rate   <= '0;
      freq_base        <= '0;
    end else if (write_enable) begin
      case (offset)
        ADDR_CTRL: begin
          run_request <= request_wdata[0];
        end
        ADDR_LANE_ENABLE: begin
          lane_enable <= request_wdata[3:0];
        end
        ADDR_STEP_TIMEOUT: begin
          step_timeout <= request_wdata[15:0];
        end
        ADDR_WEIGHT0: begin
          weight[7:0] <= request_wdata[7:0];
        end
        ADDR_WEIGHT1: begin
          weight[15:8] <= request_wdata[7:0];
        end
        ADDR_WEIGHT2: begin
          weight[23:16] <= request_wdata[7:0];
        end
        ADDR_WEIGHT3: begin
          weight[31:24] <= request_wdata[7:0];
        end
        ADDR_GAIN_OFFSET: begin
          gain_offset <= request_wdata[15:0];
        end
        ADDR_GAIN_RATE: begin
          gain_rate <= request_wdata[15:0];
        end
        ADDR_GAIN_FREQ_OFFSET: begin
          gain_freq_offset <= request_wdata[15:0];
        end
        ADDR_GAIN_FREQ_RATE: begin
          gain_freq_rate <= request_wdata[15:0];
        end
        ADDR_FREQ_BASE_LO: begin
          freq_base[31:0] <= request_wdata;
        end
        ADDR_FREQ_BASE_HI: begin
          freq_base[47:32] <= request_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // branch clocks: a request taken or answered, and a top register written
  assign access_load   = request_take || top_access || lane_acked;
  assign settings_load = write_enable;

  // read multiplexer
  always_comb begin
    case (offset)
      ADDR_ID:               read_value = BLOCK_ID;
      ADDR_CTRL:             read_value = {31'd0, run_request};
      ADDR_STATUS:           read_value = {24'd0, aligned, 2'd0, |lane_flags, !running};
      ADDR_LANE_ENABLE:      read_value = {28'd0, lane_enable};
      ADDR_LANE_STATE:       read_value = {24'd0, lane_state};
      ADDR_LANE_FLAGS:       read_value = {24'd0, lane_flags};
      ADDR_STEP_TIMEOUT:     read_value = {16'd0, step_timeout};
      ADDR_FRAME_NUMBER:     read_value = {16'd0, frame_number};
      ADDR_WEIGHT0:          read_value = {24'd0, weight[7:0]};
      ADDR_WEIGHT1:          read_value = {24'd0, weight[15:8]};
      ADDR_WEIGHT2:          read_value = {24'd0, weight[23:16]};
      ADDR_WEIGHT3:          read_value = {24'd0, weight[31:24]};
      ADDR_GAIN_OFFSET:      read_value = {16'd0, gain_offset};
      ADDR_GAIN_RATE:        read_value = {16'd0, gain_rate};
      ADDR_GAIN_FREQ_OFFSET: read_value = {16'd0, gain_freq_offset};
      ADDR_GAIN_FREQ_RATE:   read_value = {16'd0, gain_freq_rate};
      ADDR_FREQ_BASE_LO:     read_value = freq_base[31:0];
      ADDR_FREQ_BASE_HI:     read_value = {16'd0, freq_base[47:32]};
      ADDR_LOCAL_TIME_LO:    read_value = local_time[31:0];
      ADDR_LOCAL_TIME_HI:    read_value = {{30{local_time[33]}}, local_time[33:32]};
      ADDR_THETA_LO:         read_value = theta[31:0];
      ADDR_THETA_HI:         read_value = {{16{theta[47]}}, theta[47:32]};
      ADDR_RHO:              read_value = rho;
      ADDR_RMT_ACCEPTED:     read_value = {16'd0, accepted_count};
      ADDR_RMT_USED:         read_value = {16'd0, used_count};
      ADDR_RMT_DROPPED:      read_value = {16'd0, dropped_count};
      ADDR_RMT_DISCARDED:    read_value = {16'd0, discarded_count};
      ADDR_STEER_COUNT:      read_value = {16'd0, steer_count};
      ADDR_FRAME_DONE_COUNT: read_value = {16'd0, frame_done_count};
      default:               read_value = 32'd0;
    endcase
  end

endmodule
