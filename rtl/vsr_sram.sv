module vsr_sram (
  input  logic         clk,
  input  logic         test_en,
  input  logic         we,
  input  logic [7:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         re,
  input  logic [7:0]   raddr,
  output logic [127:0] rdata
);

  logic [7:0]   macro_addr;
  logic         macro_enable;
  logic [127:0] macro_rdata;
  logic         read_pending;
  logic         macro_clk;

  assign macro_addr = we ? waddr : raddr;
  assign macro_enable = we | re;

  // the macro draws its clock energy on every edge, enabled or not, so its
  // clock runs only in access cycles.
  vsr_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (macro_enable),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (we),
    .addr_in (macro_addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // read register
  // the macro output is unknown after an idle or write cycle, so the
  // register loads only in the cycle after a read
  always_ff @(posedge clk) begin
    read_pending <= re;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
