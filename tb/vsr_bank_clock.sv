// Every clock edge that reaches a bank must come with ce_in high, and each
// such edge is counted as a read or a write for the bench's access check. The
// check is bound to the macro model, whose instances and pins the flattened
// netlist keeps. It reads ce_in and we_in at the macro's own edge, as the model
// does, because in a netlist with delays they change shortly after that edge.
module vsr_tb_bank_clock (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  timeunit 1ns;
  timeprecision 1ps;

  import vsr_tb_pkg::*;

  int bank;

  initial bank = bank_register($sformatf("%m"));

  always @(posedge clk) begin
    if (bank_check_armed) begin
      if (ce_in === 1'b1) begin
        bank_access_edges[bank]++;
        bank_accesses++;
        if (we_in === 1'b1) bank_writes[bank]++;
        else bank_reads[bank]++;
      end else begin
        bank_idle_edges[bank]++;
        if (bank_idle_edges[bank] <= 3) begin
          $display("BENCH FAIL at %0.3f ns: %m got a clock edge with ce_in %b", $realtime, ce_in);
          $error("bank clock edge with ce_in %b", ce_in);
        end
      end
    end
  end

  // idle cycles, in whole core periods of ce_in low
  bit idle_open = 0;

  always @(ce_in or bank_check_armed) begin
    if (ce_in === 1'b0 && bank_check_armed) begin
      if (!idle_open) bank_idle_start[bank] = $realtime;
      idle_open = 1;
    end else if (idle_open) begin
      idle_open = 0;
      bank_idle_cycles[bank] += idle_periods(bank_idle_start[bank]);
      bank_idle_start[bank] = -1.0;
    end
  end

endmodule

bind fakeram_256x128 vsr_tb_bank_clock u_clock_check (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
