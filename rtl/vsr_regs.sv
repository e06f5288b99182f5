module vsr_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        core_in_reset,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        settings_send,
  output logic [81:0] settings_data,
  input  logic        settings_busy,
  input  logic        settings_done,

  input  logic        status_load,
  input  logic [83:0] status_data
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_PAIRS = 6'h03;
  localparam logic [5:0] ADDR_LAST = 6'h04;
  localparam logic [5:0] ADDR_LAST_FLAGS = 6'h05;
  localparam logic [5:0] ADDR_RAMP0 = 6'h08;
  localparam logic [5:0] ADDR_RAMP1 = 6'h09;
  localparam logic [5:0] ADDR_RAMP2 = 6'h0a;

  localparam logic [26:0] RAMP_RESET = 27'h100;
  localparam logic [31:0] ID_VALUE = {16'h5652, 8'h02, 8'(LANES)};

  logic        clear;
  logic [5:0]  word_addr;
  logic        accept;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_ramp0;
  logic        hit_ramp1;
  logic        hit_ramp2;
  logic        settings_write;
  logic        plain_access;
  logic        plain_read;
  logic        settings_launch;
  logic        waiting;
  logic        covered;
  logic        pending;
  logic        ack_next;
  logic [31:0] read_value;
  logic [26:0] ramp_write;

  logic        ctrl_enable;
  logic [26:0] ramp0;
  logic [26:0] ramp1;
  logic [26:0] ramp2;
  logic        ctrl_clk;
  logic        ramp0_clk;
  logic        ramp1_clk;
  logic        ramp2_clk;
  logic        rdata_clk;

  logic [3:0]  sticky;
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;
  logic [7:0]  error_counts;
  logic [7:0]  error_counts_seen;
  logic        primed;
  logic        status_fresh;
  logic [3:0]  sticky_shown;

  assign clear = rst | core_in_reset;

  // request decode
  assign word_addr = reg_addr[7:2];
  assign accept = reg_req & ~reg_ack & ~waiting & ~rst;
  assign hit_ctrl = word_addr == ADDR_CTRL;
  assign hit_status = word_addr == ADDR_STATUS;
  assign hit_ramp0 = word_addr == ADDR_RAMP0;
  assign hit_ramp1 = word_addr == ADDR_RAMP1;
  assign hit_ramp2 = word_addr == ADDR_RAMP2;
  assign settings_write = accept & reg_we & (hit_ctrl | hit_ramp0 | hit_ramp1 | hit_ramp2);
  assign plain_access = accept & ~settings_write;
  assign plain_read = plain_access & ~reg_we;
  assign ramp_write = {reg_wdata[31:16], reg_wdata[10:0]};

  // core-side settings
  vsr_clock_gate u_ctrl_gate (
    .clk     (clk),
    .en      ((settings_write & hit_ctrl) | rst),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= reg_wdata[0];
    end
  end

  vsr_clock_gate u_ramp0_gate (
    .clk     (clk),
    .en      ((settings_write & hit_ramp0) | rst),
    .test_en (test_en),
    .gclk    (ramp0_clk)
  );

  always_ff @(posedge ramp0_clk) begin
    if (rst) begin
      ramp0 <= RAMP_RESET;
    end else begin
      ramp0 <= ramp_write;
    end
  end

  vsr_clock_gate u_ramp1_gate (
    .clk     (clk),
    .en      ((settings_write & hit_ramp1) | rst),
    .test_en (test_en),
    .gclk    (ramp1_clk)
  );

  always_ff @(posedge ramp1_clk) begin
    if (rst) begin
      ramp1 <= RAMP_RESET;
    end else begin
      ramp1 <= ramp_write;
    end
  end

  vsr_clock_gate u_ramp2_gate (
    .clk     (clk),
    .en      ((settings_write & hit_ramp2) | rst),
    .test_en (test_en),
    .gclk    (ramp2_clk)
  );

  always_ff @(posedge ramp2_clk) begin
    if (rst) begin
      ramp2 <= RAMP_RESET;
    end else begin
      ramp2 <= ramp_write;
    end
  end

  // settings transfer and refresh
  // pending stays set through every reset of either domain, so the first
  // transfer after a reset carries every setting to the core
  assign settings_data = {ramp2, ramp1, ramp0, ctrl_enable};
  assign settings_send = pending & ~clear;
  assign settings_launch = settings_send & ~settings_busy;

  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= 1'b1;
    end else if (settings_write) begin
      pending <= 1'b1;
    end else if (settings_launch) begin
      pending <= 1'b0;
    end
  end

  // a settings write waits for a transfer launched after it, and is
  // acknowledged at once while the core is in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      covered <= 1'b0;
    end else if (settings_write) begin
      waiting <= 1'b1;
      covered <= 1'b0;
    end else if (waiting && ack_next) begin
      waiting <= 1'b0;
      covered <= 1'b0;
    end else if (waiting && settings_launch) begin
      covered <= 1'b1;
    end
  end

  assign ack_next = plain_access | (waiting & (core_in_reset | (settings_done & covered)));

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_next;
    end
  end

  // error flags
  // status_data holds a new word from the cycle after status_load
  assign error_counts = {status_data[83:82], status_data[7:2]};
  assign sticky_clear = (plain_access & reg_we & hit_status) ? reg_wdata[11:8] : 4'b0000;

  always_ff @(posedge clk) begin
    if (clear) begin
      status_fresh <= 1'b0;
    end else begin
      status_fresh <= status_load;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sticky_set[i] = status_fresh & primed & (error_counts[2*i +: 2] != error_counts_seen[2*i +: 2]);
    end
  end

  // status_data shows a new word in the cycle in which status_fresh is 1, and
  // so do the sticky bits that it sets, so that every copy of one core event
  // changes on one edge
  assign sticky_shown = sticky | sticky_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 4'b0000;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // The core keeps its error counts through a core reset, so only the first
  // status word after a register reset sets the baseline. A word that a core
  // reset cuts off is compared with the baseline when the next word lands.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_counts_seen <= 8'd0;
      primed <= 1'b0;
    end else if (status_fresh) begin
      error_counts_seen <= error_counts;
      primed <= 1'b1;
    end
  end

  // read data
  always_comb begin
    case (word_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {31'd0, ctrl_enable};
      ADDR_STATUS:     read_value = {20'd0, sticky_shown, 6'd0, status_data[1:0]};
      ADDR_PAIRS:      read_value = status_data[39:8];
      ADDR_LAST:       read_value = status_data[71:40];
      ADDR_LAST_FLAGS: read_value = {22'd0, status_data[81:72]};
      ADDR_RAMP0:      read_value = {ramp0[26:11], 5'd0, ramp0[10:0]};
      ADDR_RAMP1:      read_value = {ramp1[26:11], 5'd0, ramp1[10:0]};
      ADDR_RAMP2:      read_value = {ramp2[26:11], 5'd0, ramp2[10:0]};
      default:         read_value = 32'd0;
    endcase
  end

  vsr_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (plain_access | reg_ack | rst),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else if (plain_read) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
