module vsr_cdc_word #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             test_en,

  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_done,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_load,
  output logic [WIDTH-1:0] dst_data
);

  logic             src_launch;
  logic             request_toggle;
  logic             acknowledge_sync;
  logic             acknowledge_seen;
  logic             held_clk;
  logic [WIDTH-1:0] held_word;

  logic             request_sync;
  logic             acknowledge_toggle;
  logic             dst_word_clk;

  // source side
  assign src_busy = request_toggle ^ acknowledge_sync;
  assign src_launch = src_send & ~src_busy & ~src_rst;
  assign src_done = acknowledge_sync ^ acknowledge_seen;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ src_launch;
      acknowledge_seen <= acknowledge_sync;
    end
  end

  // the held word is kept out of the reset, so that the toggle edge caused
  // by a source reset can only show the destination a word it was sent
  vsr_clock_gate u_held_gate (
    .clk     (src_clk),
    .en      (src_launch),
    .test_en (test_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= src_data;
  end

  vsr_sync u_acknowledge_sync (
    .clk (src_clk),
    .rst (src_rst),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  // destination side
  vsr_sync u_request_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign dst_load = (request_sync ^ acknowledge_toggle) & ~dst_rst;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_sync;
    end
  end

  vsr_clock_gate u_word_gate (
    .clk     (dst_clk),
    .en      (dst_load | dst_rst),
    .test_en (test_en),
    .gclk    (dst_word_clk)
  );

  always_ff @(posedge dst_word_clk) begin
    if (dst_rst) begin
      dst_data <= RESET_VALUE;
    end else begin
      dst_data <= held_word;
    end
  end

endmodule
