module vsr_lane #(
  parameter int LANES = 4,
  localparam int SUM_WIDTH = (LANES == 2) ? 29 : 28,
  localparam int VOXEL_SUM_WIDTH = (LANES == 2) ? 21 : 20
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_en,
  input  logic                       pair_first,
  input  logic                       load,
  input  logic                       load_first,
  input  logic                       accumulate,
  input  logic                       accumulate_first,
  input  logic                       shift,
  input  logic [7:0]                 fixed,
  input  logic [8*27-1:0]            moving,
  output logic [SUM_WIDTH-1:0]       sum_fm,
  output logic [VOXEL_SUM_WIDTH-1:0] sum_f,
  output logic [SUM_WIDTH-1:0]       sum_ff
);

  // clock gates
  logic product_clk;
  logic sum_clk;
  logic fixed_clk;
  logic fixed_square_clk;

  vsr_clock_gate u_gate_product (
    .clk     (clk),
    .en      (load | rst),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  vsr_clock_gate u_gate_sum (
    .clk     (clk),
    .en      (accumulate | shift | rst),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  vsr_clock_gate u_gate_fixed (
    .clk     (clk),
    .en      ((load & pair_first) | rst),
    .test_en (test_en),
    .gclk    (fixed_clk)
  );

  vsr_clock_gate u_gate_fixed_square (
    .clk     (clk),
    .en      ((accumulate & pair_first) | rst),
    .test_en (test_en),
    .gclk    (fixed_square_clk)
  );

  // candidate cells, read out as a shift chain towards cell 0
  logic [SUM_WIDTH-1:0] cell_sum [27];

  for (genvar k = 0; k < 27; k++) begin : gen_cell
    logic [SUM_WIDTH-1:0] cell_shift_in;

    if (k == 26) begin : gen_tail
      assign cell_shift_in = '0;
    end else begin : gen_body
      assign cell_shift_in = cell_sum[k+1];
    end

    vsr_mac #(
      .WIDTH (SUM_WIDTH)
    ) u_mac (
      .product_clk (product_clk),
      .sum_clk     (sum_clk),
      .fixed       (fixed),
      .moving      (moving[8*k +: 8]),
      .shift       (shift),
      .shift_in    (cell_shift_in),
      .sum         (cell_sum[k])
    );
  end

  assign sum_fm = cell_sum[0];

  // fixed voxel sums of the first iteration
  logic [15:0] fixed_square;
  logic [14:0] fixed_square_kept;
  logic [15:0] fixed_square_term;

  assign fixed_square = fixed * fixed;
  assign fixed_square_term = {fixed_square_kept[14:1], 1'b0, fixed_square_kept[0]};

  always_ff @(posedge fixed_clk) begin
    fixed_square_kept <= {fixed_square[15:2], fixed_square[0]};
    if (load_first) begin
      sum_f <= VOXEL_SUM_WIDTH'(fixed);
    end else begin
      sum_f <= sum_f + VOXEL_SUM_WIDTH'(fixed);
    end
  end

  always_ff @(posedge fixed_square_clk) begin
    if (accumulate_first) begin
      sum_ff <= SUM_WIDTH'(fixed_square_term);
    end else begin
      sum_ff <= sum_ff + SUM_WIDTH'(fixed_square_term);
    end
  end

endmodule
