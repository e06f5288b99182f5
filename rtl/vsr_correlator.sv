module vsr_correlator #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_en,
  input  logic                         iter_first,

  input  logic                         win_valid,
  input  logic                         win_first,
  input  logic                         win_last,
  input  logic [8*LANES-1:0]           win_fixed,
  input  logic [8*9*(LANES+2)-1:0]     win_moving,

  output logic                         cand_valid,
  output logic [4:0]                   cand_index,
  output logic [29:0]                  cand_sfm,
  output logic [21:0]                  cand_sm,
  output logic [29:0]                  cand_smm,
  output logic [21:0]                  sum_f,
  output logic [29:0]                  sum_ff
);

  localparam int ROWS = 9;
  localparam int COLUMNS = LANES + 2;

  // one lane or column sums 8960/LANES voxels
  localparam int SUM_WIDTH = (LANES == 2) ? 29 : 28;
  localparam int VOXEL_SUM_WIDTH = (LANES == 2) ? 21 : 20;
  localparam logic [7:0] TURNAROUND_LIMIT = 8'd160;

  if (LANES != 2 && LANES != 4) begin : gen_lanes_check
    initial $fatal(1, "LANES must be 2 or 4, not %0d", LANES);
  end

  // product stage
  logic product_valid;
  logic product_first;
  logic product_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= win_first;
    product_last <= win_last;
  end

  // readout sequence
  logic       readout_start;
  logic       readout_active;
  logic       readout_end;
  logic [4:0] readout_count;
  logic [1:0] readout_phase;
  logic       row_step;

  assign readout_start = product_valid & product_last;
  assign readout_end = readout_active && readout_count == 5'd26;
  assign row_step = readout_active && readout_phase == 2'd2;

  // The readout shifts zeros in behind the last candidate, so every sum is
  // zero when the next iteration starts. The reset shifts the same way and
  // must therefore last at least 27 cycles.
  logic chain_shift;
  logic row_shift;

  assign chain_shift = readout_active | rst;
  assign row_shift = row_step | rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_active <= 1'b0;
    end else if (readout_start) begin
      readout_active <= 1'b1;
    end else if (readout_end) begin
      readout_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_start) begin
      readout_count <= '0;
      readout_phase <= '0;
    end else if (readout_active) begin
      readout_count <= readout_count + 5'd1;
      readout_phase <= (readout_phase == 2'd2) ? 2'd0 : readout_phase + 2'd1;
    end
  end

  // lanes
  logic [SUM_WIDTH-1:0]       lane_sum_fm [LANES];
  logic [VOXEL_SUM_WIDTH-1:0] lane_sum_f [LANES];
  logic [SUM_WIDTH-1:0]       lane_sum_ff [LANES];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [8*27-1:0] lane_moving;

    for (genvar k = 0; k < 27; k++) begin : gen_candidate
      assign lane_moving[8*k +: 8] = win_moving[8*((k/3)*COLUMNS + l + k%3) +: 8];
    end

    vsr_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk              (clk),
      .rst              (rst),
      .test_en          (test_en),
      .pair_first       (iter_first),
      .load             (win_valid),
      .load_first       (win_first),
      .accumulate       (product_valid),
      .accumulate_first (product_first),
      .shift            (chain_shift),
      .fixed            (win_fixed[8*l +: 8]),
      .moving           (lane_moving),
      .sum_fm           (lane_sum_fm[l]),
      .sum_f            (lane_sum_f[l]),
      .sum_ff           (lane_sum_ff[l])
    );
  end

  // column accumulators of sum m and sum m*m
  // Row 0 shifts left during readout to present the three column windows of
  // a row, and every third cycle all rows move up by one.
  logic head_sm_clk;
  logic body_sm_clk;
  logic square_clk;
  logic head_smm_clk;
  logic body_smm_clk;

  vsr_clock_gate u_gate_head_sm (
    .clk     (clk),
    .en      (win_valid | readout_active | rst),
    .test_en (test_en),
    .gclk    (head_sm_clk)
  );

  vsr_clock_gate u_gate_body_sm (
    .clk     (clk),
    .en      (win_valid | row_step | rst),
    .test_en (test_en),
    .gclk    (body_sm_clk)
  );

  vsr_clock_gate u_gate_square (
    .clk     (clk),
    .en      (win_valid | rst),
    .test_en (test_en),
    .gclk    (square_clk)
  );

  vsr_clock_gate u_gate_head_smm (
    .clk     (clk),
    .en      (product_valid | readout_active | rst),
    .test_en (test_en),
    .gclk    (head_smm_clk)
  );

  vsr_clock_gate u_gate_body_smm (
    .clk     (clk),
    .en      (product_valid | row_step | rst),
    .test_en (test_en),
    .gclk    (body_smm_clk)
  );

  logic [VOXEL_SUM_WIDTH-1:0] column_sm [ROWS][COLUMNS];
  logic [SUM_WIDTH-1:0]       column_smm [ROWS][COLUMNS];

  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
      logic [7:0]                 voxel;
      logic                       sm_clk;
      logic                       smm_clk;
      logic                       column_shift;
      logic [VOXEL_SUM_WIDTH-1:0] sm_shift_in;
      logic [SUM_WIDTH-1:0]       smm_shift_in;
      logic [VOXEL_SUM_WIDTH-1:0] sm;

      assign voxel = win_moving[8*(r*COLUMNS + c) +: 8];

      if (r == 0) begin : gen_head
        assign sm_clk = head_sm_clk;
        assign smm_clk = head_smm_clk;
        assign column_shift = chain_shift;
        if (c == COLUMNS - 1) begin : gen_edge
          assign sm_shift_in = column_sm[1][c];
          assign smm_shift_in = column_smm[1][c];
        end else begin : gen_inner
          assign sm_shift_in = row_shift ? column_sm[1][c] : column_sm[0][c+1];
          assign smm_shift_in = row_shift ? column_smm[1][c] : column_smm[0][c+1];
        end
      end else if (r == ROWS - 1) begin : gen_tail
        assign sm_clk = body_sm_clk;
        assign smm_clk = body_smm_clk;
        assign column_shift = row_shift;
        assign sm_shift_in = '0;
        assign smm_shift_in = '0;
      end else begin : gen_body
        assign sm_clk = body_sm_clk;
        assign smm_clk = body_smm_clk;
        assign column_shift = row_shift;
        assign sm_shift_in = column_sm[r+1][c];
        assign smm_shift_in = column_smm[r+1][c];
      end

      always_ff @(posedge sm_clk) begin
        if (column_shift) begin
          sm <= sm_shift_in;
        end else begin
          sm <= sm + VOXEL_SUM_WIDTH'(voxel);
        end
      end

      assign column_sm[r][c] = sm;

      vsr_mac #(
        .WIDTH  (SUM_WIDTH),
        .SQUARE (1'b1)
      ) u_square (
        .product_clk (square_clk),
        .sum_clk     (smm_clk),
        .fixed       (voxel),
        .moving      (voxel),
        .shift       (column_shift),
        .shift_in    (smm_shift_in),
        .sum         (column_smm[r][c])
      );
    end
  end

  // lane reduction and column windows
  logic [29:0] total_sfm;
  logic [21:0] total_sm;
  logic [29:0] total_smm;
  logic [21:0] total_f;
  logic [29:0] total_ff;

  always_comb begin
    total_sfm = '0;
    total_sm = '0;
    total_smm = '0;
    total_f = '0;
    total_ff = '0;
    for (int l = 0; l < LANES; l++) begin
      total_sfm = total_sfm + 30'(lane_sum_fm[l]);
      total_sm = total_sm + 22'(column_sm[0][l]);
      total_smm = total_smm + 30'(column_smm[0][l]);
      total_f = total_f + 22'(lane_sum_f[l]);
      total_ff = total_ff + 30'(lane_sum_ff[l]);
    end
  end

  // readout registers
  logic candidate_clk;
  logic pair_sum_clk;

  vsr_clock_gate u_gate_candidate (
    .clk     (clk),
    .en      (readout_active | rst),
    .test_en (test_en),
    .gclk    (candidate_clk)
  );

  vsr_clock_gate u_gate_pair_sum (
    .clk     (clk),
    .en      ((readout_active & iter_first && readout_count == 5'd0) | rst),
    .test_en (test_en),
    .gclk    (pair_sum_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= readout_active;
    end
  end

  always_ff @(posedge candidate_clk) begin
    cand_index <= readout_count;
    cand_sfm <= total_sfm;
    cand_sm <= total_sm;
    cand_smm <= total_smm;
  end

  always_ff @(posedge pair_sum_clk) begin
    sum_f <= total_f;
    sum_ff <= total_ff;
  end

  // turnaround check
  logic       turn_active;
  logic [7:0] turn_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_active <= 1'b0;
    end else if (win_valid && win_last) begin
      turn_active <= 1'b1;
    end else if (win_valid && win_first) begin
      turn_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid && win_last) begin
      turn_count <= 8'd1;
    end else if (turn_active && turn_count != 8'hff) begin
      turn_count <= turn_count + 8'd1;
    end
  end

  turnaround_bound: assert property (
    @(posedge clk) disable iff (rst)
    (win_valid && win_first && !iter_first && turn_active) |-> (turn_count <= TURNAROUND_LIMIT)
  ) else $error("turnaround of %0d cycles exceeds %0d", turn_count, TURNAROUND_LIMIT);

endmodule
