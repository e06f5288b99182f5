module vsr_gather #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_en,

  input  logic                         iter_start,
  input  logic                         iter_first,
  input  logic signed [2:0]            iter_cx,
  input  logic signed [2:0]            iter_cy,
  input  logic signed [2:0]            iter_cz,
  input  logic                         blend_start,
  input  logic signed [2:0]            blend_sx,
  input  logic signed [2:0]            blend_sy,
  input  logic signed [2:0]            blend_sz,

  output logic [8:0]                   mb_re,
  output logic [71:0]                  mb_raddr,
  input  logic [1151:0]                mb_rdata,
  output logic [2:0]                   fb_re,
  output logic [23:0]                  fb_raddr,
  input  logic [383:0]                 fb_rdata,

  output logic                         win_valid,
  output logic                         win_first,
  output logic                         win_last,
  output logic [8*LANES-1:0]           win_fixed,
  output logic [8*9*(LANES+2)-1:0]     win_moving,

  output logic                         bl_issue,
  output logic                         bl_valid,
  output logic                         bl_last,
  output logic [8*LANES-1:0]           bl_fixed,
  output logic [8*LANES-1:0]           bl_moving,
  output logic [5:0]                   bl_x,
  output logic [5:0]                   bl_y,
  output logic [1:0]                   bl_z,
  input  logic                         bl_ready
);

  localparam int COLUMNS = LANES + 2;
  localparam int TAIL = LANES + 1;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int GROUP_BITS = 4 - LANE_BITS;
  localparam int ROW_BITS = 8 * COLUMNS;

  localparam int GROUP_INDEX_BITS = 6 - LANE_BITS;
  localparam logic [GROUP_INDEX_BITS-1:0] X_FIRST_GROUP = GROUP_INDEX_BITS'(4 / LANES);
  localparam logic [GROUP_INDEX_BITS-1:0] X_LAST_GROUP = GROUP_INDEX_BITS'((60 - LANES) / LANES);
  localparam logic [5:0] Y_FIRST = 6'd4;
  localparam logic [5:0] Y_LAST = 6'd43;
  localparam logic [1:0] Z_LAST = 2'd3;
  localparam logic [3:0] Y_FIRST_QUOTIENT = 4'd1;
  localparam logic [1:0] Y_FIRST_RESIDUE = 2'd1;
  localparam logic [3:0] Y_LAST_QUOTIENT = 4'd14;
  localparam logic [1:0] Y_LAST_RESIDUE = 2'd1;

  function automatic logic [1:0] next_residue(input logic [1:0] residue);
    return (residue == 2'd2) ? 2'd0 : residue + 2'd1;
  endfunction

  // quotient and residue by 3 of 3 + shift, for shifts -3..3
  function automatic logic [1:0] low_quotient(input logic signed [2:0] shift);
    if (shift == 3'sd3) begin
      return 2'd2;
    end
    return (shift < 0) ? 2'd0 : 2'd1;
  endfunction

  function automatic logic [1:0] low_residue(input logic signed [2:0] shift);
    case (shift)
      -3'sd2, 3'sd1: return 2'd1;
      -3'sd1, 3'sd2: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [2:0] one_hot(input logic [1:0] residue);
    return 3'b001 << residue;
  endfunction

  function automatic logic [ROW_BITS-1:0] pick3(
    input logic [2:0]          select,
    input logic [ROW_BITS-1:0] first,
    input logic [ROW_BITS-1:0] second,
    input logic [ROW_BITS-1:0] third
  );
    return ({ROW_BITS{select[0]}} & first) | ({ROW_BITS{select[1]}} & second) | ({ROW_BITS{select[2]}} & third);
  endfunction

  // start values
  logic              start;
  logic signed [2:0] start_x;
  logic signed [2:0] start_y;
  logic signed [2:0] start_z;
  logic [1:0]        start_y_quotient;
  logic [1:0]        start_y_residue;
  logic [1:0]        start_z_quotient;
  logic [1:0]        start_z_residue;
  logic [3:0]        offset_first;

  assign start = iter_start | blend_start;
  assign start_x = blend_start ? blend_sx : iter_cx;
  assign start_y = blend_start ? blend_sy : iter_cy;
  assign start_z = blend_start ? blend_sz : iter_cz;
  assign start_y_quotient = low_quotient(start_y);
  assign start_y_residue = low_residue(start_y);
  assign start_z_quotient = low_quotient(start_z);
  assign start_z_residue = low_residue(start_z);
  assign offset_first = 4'(int'(start_x) + LANES + 4);

  // phase
  logic prefetch;
  logic settle;
  logic running;
  logic blend_mode;
  logic issue;

  // issue position
  logic                        first_step;
  logic [GROUP_INDEX_BITS-1:0] x_group;
  logic [5:0]                  x0;
  logic [3:0] offset;
  logic [3:0] offset_start;
  logic [5:0] row_y;
  logic [1:0] row_z;
  logic [1:0] row_y_residue;
  logic [1:0] row_z_residue;
  logic [1:0] first_row_y_residue;
  logic [1:0] first_row_y_quotient;
  logic       row_end;
  logic       last_step;
  logic       moving_entry;
  logic       fixed_entry;
  logic       moving_load;
  logic       fixed_load;

  assign issue = running & (~blend_mode | bl_ready);
  assign x0 = {x_group, LANE_BITS'(0)};
  assign row_end = (x_group == X_LAST_GROUP);
  assign last_step = row_end & (row_y == Y_LAST) & (row_z == Z_LAST);
  assign moving_entry = (x_group == X_FIRST_GROUP) | (offset < 4'(LANES));
  assign fixed_entry = (x_group == X_FIRST_GROUP) | (x0[3:0] == 4'd0);
  assign moving_load = issue & moving_entry;
  assign fixed_load = issue & fixed_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch <= 1'b0;
      settle <= 1'b0;
      running <= 1'b0;
      blend_mode <= 1'b0;
    end else begin
      prefetch <= start;
      settle <= prefetch;
      if (start) begin
        blend_mode <= blend_start;
      end
      if (settle) begin
        running <= 1'b1;
      end else if (issue & last_step) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      first_step <= 1'b1;
      x_group <= X_FIRST_GROUP;
      offset <= offset_first;
      offset_start <= offset_first;
      row_y <= Y_FIRST;
      row_z <= 2'd0;
      row_y_residue <= start_y_residue;
      row_z_residue <= start_z_residue;
      first_row_y_residue <= start_y_residue;
      first_row_y_quotient <= start_y_quotient;
    end else if (issue) begin
      first_step <= 1'b0;
      if (row_end) begin
        x_group <= X_FIRST_GROUP;
        offset <= offset_start;
        if (row_y == Y_LAST) begin
          row_y <= Y_FIRST;
          row_z <= row_z + 2'd1;
          row_y_residue <= first_row_y_residue;
          row_z_residue <= next_residue(row_z_residue);
        end else begin
          row_y <= row_y + 6'd1;
          row_y_residue <= next_residue(row_y_residue);
        end
      end else begin
        x_group <= x_group + 1'b1;
        offset <= offset + 4'(LANES);
      end
    end
  end

  // moving reads
  // each bank reads the word after the one now entering the window. The
  // wrapper's read register holds it until its own entry step, which makes
  // blend stalls of any length safe.
  logic       moving_read;
  logic       moving_more;
  logic [1:0] moving_word;
  logic [5:0] moving_row_y;
  logic [1:0] moving_plane;
  logic [1:0] moving_y_residue;
  logic [1:0] moving_z_residue;
  logic [3:0] moving_y_quotient [3];
  logic [1:0] moving_z_quotient [3];

  assign moving_read = prefetch | (moving_load & moving_more);

  always_ff @(posedge clk) begin
    if (rst) begin
      moving_more <= 1'b0;
      moving_word <= 2'd0;
      moving_row_y <= Y_FIRST;
      moving_plane <= 2'd0;
      moving_y_residue <= 2'd0;
      moving_z_residue <= 2'd0;
      for (int i = 0; i < 3; i++) begin
        moving_y_quotient[i] <= 4'd0;
        moving_z_quotient[i] <= 2'd0;
      end
    end else if (start) begin
      moving_more <= 1'b1;
      moving_word <= 2'd0;
      moving_row_y <= Y_FIRST;
      moving_plane <= 2'd0;
      moving_y_residue <= start_y_residue;
      moving_z_residue <= start_z_residue;
      for (int i = 0; i < 3; i++) begin
        moving_y_quotient[i] <= {2'd0, start_y_quotient} + 4'(i < int'(start_y_residue));
        moving_z_quotient[i] <= start_z_quotient + 2'(i < int'(start_z_residue));
      end
    end else if (moving_read) begin
      moving_word <= moving_word + 2'd1;
      if (moving_word == 2'd3) begin
        if (moving_row_y == Y_LAST) begin
          moving_row_y <= Y_FIRST;
          moving_plane <= moving_plane + 2'd1;
          moving_y_residue <= first_row_y_residue;
          moving_z_residue <= next_residue(moving_z_residue);
          for (int i = 0; i < 3; i++) begin
            moving_y_quotient[i] <= {2'd0, first_row_y_quotient} + 4'(i < int'(first_row_y_residue));
            if (i == int'(moving_z_residue)) begin
              moving_z_quotient[i] <= moving_z_quotient[i] + 2'd1;
            end
          end
          if (moving_plane == Z_LAST) begin
            moving_more <= 1'b0;
          end
        end else begin
          moving_row_y <= moving_row_y + 6'd1;
          moving_y_residue <= next_residue(moving_y_residue);
          for (int i = 0; i < 3; i++) begin
            if (i == int'(moving_y_residue)) begin
              moving_y_quotient[i] <= moving_y_quotient[i] + 4'd1;
            end
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 9; b++) begin : gen_moving_address
    assign mb_re[b] = moving_read;
    assign mb_raddr[8*b +: 8] = {moving_z_quotient[b % 3], moving_y_quotient[b / 3], moving_word};
  end

  // fixed reads
  logic       fixed_read;
  logic       fixed_more;
  logic [1:0] fixed_word;
  logic [3:0] fixed_y_quotient;
  logic [1:0] fixed_y_residue;
  logic [1:0] fixed_plane;
  logic [1:0] fixed_bank;

  assign fixed_read = prefetch | (fixed_load & fixed_more);

  always_ff @(posedge clk) begin
    if (rst) begin
      fixed_more <= 1'b0;
      fixed_word <= 2'd0;
      fixed_y_quotient <= Y_FIRST_QUOTIENT;
      fixed_y_residue <= Y_FIRST_RESIDUE;
      fixed_plane <= 2'd0;
      fixed_bank <= 2'd0;
    end else if (start) begin
      fixed_more <= 1'b1;
      fixed_word <= 2'd0;
      fixed_y_quotient <= Y_FIRST_QUOTIENT;
      fixed_y_residue <= Y_FIRST_RESIDUE;
      fixed_plane <= 2'd0;
    end else if (fixed_read) begin
      fixed_word <= fixed_word + 2'd1;
      fixed_bank <= fixed_y_residue;
      if (fixed_word == 2'd3) begin
        if ((fixed_y_quotient == Y_LAST_QUOTIENT) && (fixed_y_residue == Y_LAST_RESIDUE)) begin
          fixed_y_quotient <= Y_FIRST_QUOTIENT;
          fixed_y_residue <= Y_FIRST_RESIDUE;
          fixed_plane <= fixed_plane + 2'd1;
          if (fixed_plane == Z_LAST) begin
            fixed_more <= 1'b0;
          end
        end else begin
          fixed_y_residue <= next_residue(fixed_y_residue);
          if (fixed_y_residue == 2'd2) begin
            fixed_y_quotient <= fixed_y_quotient + 4'd1;
          end
        end
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : gen_fixed_address
    assign fb_re[b] = fixed_read & (fixed_y_residue == 2'(b));
    assign fb_raddr[8*b +: 8] = {fixed_plane, fixed_y_quotient, fixed_word};
  end

  // stage 1 control
  logic                  s1_valid;
  logic                  s1_blend;
  logic                  s1_first;
  logic                  s1_last;
  logic [3:0]            s1_offset;
  logic [GROUP_BITS-1:0] s1_fixed_select;
  logic [2:0]            s1_y_select [3];
  logic [2:0]            s1_z_select [3];
  logic [GROUP_INDEX_BITS-1:0] s1_x;
  logic [5:0]            s1_y;
  logic [1:0]            s1_z;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_first <= issue & first_step;
      s1_last <= issue & last_step;
    end
  end

  always_ff @(posedge clk) begin
    s1_blend <= blend_mode;
    s1_offset <= offset;
    s1_fixed_select <= x0[3:LANE_BITS];
    s1_y_select[0] <= one_hot(row_y_residue);
    s1_y_select[1] <= one_hot(next_residue(row_y_residue));
    s1_y_select[2] <= one_hot(next_residue(next_residue(row_y_residue)));
    s1_z_select[0] <= one_hot(row_z_residue);
    s1_z_select[1] <= one_hot(next_residue(row_z_residue));
    s1_z_select[2] <= one_hot(next_residue(next_residue(row_z_residue)));
    s1_x <= x_group;
    s1_y <= row_y;
    s1_z <= row_z;
  end

  // moving words and aligners
  // the tail keeps the last LANES+1 voxels of the previous word, which is all
  // that a window straddling two words can need from it
  logic [ROW_BITS-1:0] aligned [9];

  for (genvar b = 0; b < 9; b++) begin : gen_bank
    logic                        word_clk;
    logic                        aligned_clk;
    logic [127:0]                word;
    logic [8*TAIL-1:0]           tail;
    logic [8*(TAIL+16)-1:0]      joined;
    logic [8*(TAIL+16)-1:0]      shifted;
    logic [ROW_BITS-1:0]         voxels;

    vsr_clock_gate u_gate_word (
      .clk     (clk),
      .en      (moving_load | rst),
      .test_en (test_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= mb_rdata[128*b +: 128];
      tail <= word[127 -: 8*TAIL];
    end

    assign joined = {word, tail};
    assign shifted = joined >> (8 * s1_offset);

    vsr_clock_gate u_gate_aligned (
      .clk     (clk),
      .en      (s1_valid | rst),
      .test_en (test_en),
      .gclk    (aligned_clk)
    );

    always_ff @(posedge aligned_clk) begin
      voxels <= shifted[ROW_BITS-1:0];
    end

    assign aligned[b] = voxels;
  end

  // fixed word and aligner
  logic                  fixed_word_clk;
  logic                  fixed_aligned_clk;
  logic [127:0]          fixed_data;
  logic [127:0]          fixed_shifted;
  logic [8*LANES-1:0]    s2_fixed;
  logic [2:0]            s2_y_select [3][3];
  logic [2:0]            s2_z_select [3][3];
  logic [GROUP_INDEX_BITS-1:0] s2_x;
  logic [5:0]            s2_y;
  logic [1:0]            s2_z;

  vsr_clock_gate u_gate_fixed_word (
    .clk     (clk),
    .en      (fixed_load | rst),
    .test_en (test_en),
    .gclk    (fixed_word_clk)
  );

  always_ff @(posedge fixed_word_clk) begin
    case (fixed_bank)
      2'd0: fixed_data <= fb_rdata[127:0];
      2'd1: fixed_data <= fb_rdata[255:128];
      default: fixed_data <= fb_rdata[383:256];
    endcase
  end

  assign fixed_shifted = fixed_data >> (8 * LANES * s1_fixed_select);

  vsr_clock_gate u_gate_fixed_aligned (
    .clk     (clk),
    .en      (s1_valid | rst),
    .test_en (test_en),
    .gclk    (fixed_aligned_clk)
  );

  always_ff @(posedge fixed_aligned_clk) begin
    s2_fixed <= fixed_shifted[8*LANES-1:0];
    // one copy of each rotation select for every row it steers, to keep the
    // select fanout to one row's width
    for (int copy = 0; copy < 3; copy++) begin
      s2_y_select[copy] <= s1_y_select;
      s2_z_select[copy] <= s1_z_select;
    end
    s2_x <= s1_x;
    s2_y <= s1_y;
    s2_z <= s1_z;
  end

  // stage 2 control
  logic s2_valid;
  logic s2_blend;
  logic s2_first;
  logic s2_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_blend <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_blend <= s1_valid & s1_blend;
      s2_first <= s1_first;
      s2_last <= s1_last;
    end
  end

  // rotation into the window
  // bank b = 3*(y%3) + (z%3). Window row 3*(dz+1) + (dy+1) takes the bank
  // whose residues follow those of the row's lowest moving y and z.
  logic [ROW_BITS-1:0] by_line [3][3];
  logic [ROW_BITS-1:0] window [9];

  for (genvar pz = 0; pz < 3; pz++) begin : gen_line_select
    for (genvar line = 0; line < 3; line++) begin : gen_line
      assign by_line[pz][line] = pick3(s2_y_select[pz][line], aligned[pz], aligned[3 + pz], aligned[6 + pz]);
    end
  end

  for (genvar plane = 0; plane < 3; plane++) begin : gen_window_plane
    for (genvar line = 0; line < 3; line++) begin : gen_window_line
      logic                window_clk;
      logic [ROW_BITS-1:0] voxels;

      vsr_clock_gate u_gate_window (
        .clk     (clk),
        .en      (s2_valid | rst),
        .test_en (test_en),
        .gclk    (window_clk)
      );

      always_ff @(posedge window_clk) begin
        voxels <= pick3(s2_z_select[line][plane], by_line[0][line], by_line[1][line], by_line[2][line]);
      end

      assign window[3*plane + line] = voxels;
      assign win_moving[ROW_BITS*(3*plane + line) +: ROW_BITS] = voxels;
    end
  end

  // stage 3
  logic               output_clk;
  logic [8*LANES-1:0] s3_fixed;
  logic [GROUP_INDEX_BITS-1:0] s3_x;
  logic [5:0]         s3_y;
  logic [1:0]         s3_z;
  logic               s3_window;
  logic               s3_blend;
  logic               s3_first;
  logic               s3_last;

  vsr_clock_gate u_gate_output (
    .clk     (clk),
    .en      (s2_valid | rst),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    s3_fixed <= s2_fixed;
    s3_x <= s2_x;
    s3_y <= s2_y;
    s3_z <= s2_z;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_window <= 1'b0;
      s3_blend <= 1'b0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      s3_window <= s2_valid & ~s2_blend;
      s3_blend <= s2_blend;
      s3_first <= s2_first & ~s2_blend;
      s3_last <= s2_last;
    end
  end

  // outputs
  assign win_valid = s3_window;
  assign win_first = s3_first;
  assign win_last = s3_last & s3_window;
  assign win_fixed = s3_fixed;

  assign bl_issue = issue & blend_mode;
  assign bl_valid = s3_blend;
  assign bl_last = s3_last & s3_blend;
  assign bl_fixed = s3_fixed;
  assign bl_moving = window[4][8 +: 8*LANES];
  assign bl_x = {s3_x, LANE_BITS'(0)};
  assign bl_y = s3_y;
  assign bl_z = s3_z;

endmodule
