module vsr_mac #(
  parameter int WIDTH = 28,
  parameter bit SQUARE = 1'b0
) (
  input  logic             product_clk,
  input  logic             sum_clk,
  input  logic [7:0]       fixed,
  input  logic [7:0]       moving,
  input  logic             shift,
  input  logic [WIDTH-1:0] shift_in,
  output logic [WIDTH-1:0] sum
);

  logic [15:0] product;

  if (SQUARE) begin : gen_square
    // bit 1 of a square is always zero and is not stored
    logic [15:0] square;
    logic [14:0] kept;

    assign square = fixed * fixed;

    always_ff @(posedge product_clk) begin
      kept <= {square[15:2], square[0]};
    end

    assign product = {kept[14:1], 1'b0, kept[0]};
  end else begin : gen_product
    always_ff @(posedge product_clk) begin
      product <= fixed * moving;
    end
  end

  // no clear: the readout and the reset leave zeros behind
  always_ff @(posedge sum_clk) begin
    if (shift) begin
      sum <= shift_in;
    end else begin
      sum <= sum + WIDTH'(product);
    end
  end

endmodule
