module vsr_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst
);

  logic first_stage_n;
  logic second_stage_n;

  // the pin is sampled like any other asynchronous input, because the scan
  // flops of the library have no asynchronous reset. the clock must run
  // while the pin is low, and rst follows the pin two rising edges later
  always_ff @(posedge clk) begin
    first_stage_n <= rst_pin_n;
    second_stage_n <= first_stage_n;
  end

  assign rst = ~second_stage_n;

endmodule
