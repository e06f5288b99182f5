module vsr_blender #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,

  input  logic                blend_start,
  input  logic [1:0]          ramp_axis,
  input  logic [8:0]          ramp_start,
  input  logic signed [15:0]  ramp_step,

  input  logic                bl_issue,
  input  logic                bl_valid,
  input  logic                bl_last,
  input  logic [8*LANES-1:0]  bl_fixed,
  input  logic [8*LANES-1:0]  bl_moving,
  input  logic [5:0]          bl_x,
  input  logic [5:0]          bl_y,
  input  logic [1:0]          bl_z,
  output logic                bl_ready,

  output logic [127:0]        m_blend_tdata,
  output logic                m_blend_tvalid,
  output logic                m_blend_tlast,
  input  logic                m_blend_tready,

  output logic                blend_done
);

  localparam int GROUPS = 16 / LANES;
  localparam int SLOT_BITS = $clog2(GROUPS);
  // four beats cover the credit round trip and keep one group a cycle at
  // four lanes when the sink never stalls. The pointers wrap freely, which
  // needs a power-of-two depth.
  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CAPACITY = (DEPTH + 1) * GROUPS;
  localparam int CREDIT_BITS = $clog2(CAPACITY + 1) + 1;
  localparam int PACK_BITS = 8 * LANES * (GROUPS - 1);

  // ramp settings
  logic                     ramp_clk;
  logic [1:0]               axis;
  logic [8:0]               start_weight;
  logic signed [15:0]       step;
  logic signed [15:0]       x_step;
  logic signed [17:0]       lane_offset [LANES];

  vsr_clock_gate u_gate_ramp (
    .clk     (clk),
    .en      (blend_start | rst),
    .test_en (test_en),
    .gclk    (ramp_clk)
  );

  always_ff @(posedge ramp_clk) begin
    axis <= ramp_axis;
    start_weight <= (ramp_start > 9'd256) ? 9'd256 : ramp_start;
    step <= ramp_step;
    x_step <= (ramp_axis == 2'd0) ? ramp_step : 16'sd0;
  end

  // lanes differ in weight only along x
  for (genvar l = 0; l < LANES; l++) begin : gen_lane_offset
    if (l == 3) begin : gen_triple
      logic signed [17:0] x_step_triple;

      always_ff @(posedge ramp_clk) begin
        x_step_triple <= (ramp_axis == 2'd0) ? 18'(ramp_step * 3) : 18'sd0;
      end

      assign lane_offset[l] = x_step_triple;
    end else begin : gen_shift
      assign lane_offset[l] = 18'(x_step * l);
    end
  end

  // pipeline valids
  logic r0_valid;
  logic r1_valid;
  logic r2_valid;
  logic r3_valid;
  logic r0_last;
  logic r1_last;
  logic r2_last;
  logic r3_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r0_valid <= bl_valid;
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  // input register
  logic               r0_clk;
  logic [8*LANES-1:0] r0_fixed;
  logic [8*LANES-1:0] r0_moving;
  logic [5:0]         r0_position;

  vsr_clock_gate u_gate_r0 (
    .clk     (clk),
    .en      (bl_valid | rst),
    .test_en (test_en),
    .gclk    (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_last <= bl_last;
    r0_fixed <= bl_fixed;
    r0_moving <= bl_moving;
    case (axis)
      2'd0: r0_position <= bl_x;
      2'd1: r0_position <= bl_y;
      default: r0_position <= {4'd0, bl_z};
    endcase
  end

  // ramp product and differences
  logic                r1_clk;
  logic signed [21:0]  r1_product;
  logic signed [8:0]   r1_difference [LANES];
  logic [7:0]          r1_moving [LANES];

  vsr_clock_gate u_gate_r1 (
    .clk     (clk),
    .en      (r0_valid | rst),
    .test_en (test_en),
    .gclk    (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_last <= r0_last;
    r1_product <= step * $signed({1'b0, r0_position});
    for (int l = 0; l < LANES; l++) begin
      r1_difference[l] <= $signed({1'b0, r0_fixed[8*l +: 8]}) - $signed({1'b0, r0_moving[8*l +: 8]});
      r1_moving[l] <= r0_moving[8*l +: 8];
    end
  end

  // weights
  logic                r2_clk;
  logic signed [22:0]  ramp_sum [LANES];
  logic [8:0]          r2_weight [LANES];
  logic signed [8:0]   r2_difference [LANES];
  logic [7:0]          r2_moving [LANES];

  for (genvar l = 0; l < LANES; l++) begin : gen_ramp_sum
    assign ramp_sum[l] = $signed({10'd0, start_weight, 4'd0}) + 23'(r1_product) + 23'(lane_offset[l]);
  end

  vsr_clock_gate u_gate_r2 (
    .clk     (clk),
    .en      (r1_valid | rst),
    .test_en (test_en),
    .gclk    (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_last <= r1_last;
    for (int l = 0; l < LANES; l++) begin
      if (ramp_sum[l] < 0) begin
        r2_weight[l] <= 9'd0;
      end else if (ramp_sum[l] >= 23'sd4096) begin
        r2_weight[l] <= 9'd256;
      end else begin
        r2_weight[l] <= 9'(ramp_sum[l][12:4]);
      end
      r2_difference[l] <= r1_difference[l];
      r2_moving[l] <= r1_moving[l];
    end
  end

  // weighted difference with rounding
  // o = (w*f + (256-w)*m + 128) >> 8 is formed as m + ((w*(f-m) + 128) >>> 8),
  // which needs one multiplier a lane and gives the same integer
  logic                r3_clk;
  logic signed [17:0]  r3_scaled [LANES];
  logic [7:0]          r3_moving [LANES];

  vsr_clock_gate u_gate_r3 (
    .clk     (clk),
    .en      (r2_valid | rst),
    .test_en (test_en),
    .gclk    (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_last <= r2_last;
    for (int l = 0; l < LANES; l++) begin
      r3_scaled[l] <= 18'($signed({1'b0, r2_weight[l]}) * r2_difference[l] + 18'sd128);
      r3_moving[l] <= r2_moving[l];
    end
  end

  // packer
  logic [8*LANES-1:0]   voxels;
  logic [SLOT_BITS-1:0] slot;
  logic                 pack_clk;
  logic [PACK_BITS-1:0] pack;
  logic                 push;
  logic [127:0]         beat;

  for (genvar l = 0; l < LANES; l++) begin : gen_voxel
    assign voxels[8*l +: 8] = r3_moving[l] + r3_scaled[l][15:8];
  end

  assign push = r3_valid & (slot == SLOT_BITS'(GROUPS - 1));
  assign beat = {voxels, pack};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else if (r3_valid) begin
      slot <= slot + 1'b1;
    end
  end

  vsr_clock_gate u_gate_pack (
    .clk     (clk),
    .en      (r3_valid | rst),
    .test_en (test_en),
    .gclk    (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack <= beat[127 -: PACK_BITS];
  end

  // beat buffer
  logic [127:0]            entry_data [DEPTH];
  logic                    entry_last [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic                    out_valid;
  logic                    accept;
  logic                    pop;
  logic                    taken;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] data;
    logic         last;

    vsr_clock_gate u_gate_entry (
      .clk     (clk),
      .en      ((push & (write_pointer == POINTER_BITS'(e))) | rst),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat;
      last <= r3_last;
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  assign accept = ~out_valid | m_blend_tready;
  assign pop = accept & (fill != '0);
  assign taken = out_valid & m_blend_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      if (accept) begin
        out_valid <= (fill != '0);
      end
    end
  end

  // output register
  logic out_clk;

  vsr_clock_gate u_gate_out (
    .clk     (clk),
    .en      (pop | rst),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_blend_tdata <= entry_data[read_pointer];
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      m_blend_tlast <= 1'b0;
    end else begin
      m_blend_tlast <= entry_last[read_pointer];
    end
  end

  assign m_blend_tvalid = out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_done <= 1'b0;
    end else begin
      blend_done <= taken & m_blend_tlast;
    end
  end

  // credit toward the gather
  // groups count from issue until their beat leaves. Issues and departures
  // are counted a cycle late, and a group that may be issued in the current
  // cycle is taken as issued. The count never falls below the groups held,
  // and the buffer cannot overflow.
  logic                   issue_seen;
  logic                   departed;
  logic [CREDIT_BITS-1:0] outstanding;
  logic [CREDIT_BITS-1:0] outstanding_next;

  assign outstanding_next = outstanding + CREDIT_BITS'(issue_seen) - (departed ? CREDIT_BITS'(GROUPS) : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_seen <= 1'b0;
      departed <= 1'b0;
      outstanding <= '0;
      bl_ready <= 1'b0;
    end else begin
      issue_seen <= bl_issue;
      departed <= taken;
      outstanding <= outstanding_next;
      bl_ready <= (outstanding_next + CREDIT_BITS'(bl_ready) < CREDIT_BITS'(CAPACITY));
    end
  end

endmodule
