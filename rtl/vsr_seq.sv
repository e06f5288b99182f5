module vsr_seq (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               reg_in_reset,
  input  logic               count_clear,

  input  logic               settings_load,
  input  logic [81:0]        settings,

  input  logic [63:0]        s_desc_data,
  input  logic               s_desc_valid,
  output logic               s_desc_ready,

  output logic               load_start,
  input  logic               load_done,
  input  logic               load_short,
  input  logic               load_long,
  input  logic               load_lost,

  output logic               iter_start,
  output logic               iter_first,
  output logic signed [2:0]  iter_cx,
  output logic signed [2:0]  iter_cy,
  output logic signed [2:0]  iter_cz,
  input  logic               iter_done,
  input  logic               srch_ranked,
  input  logic [4:0]         srch_index,
  input  logic signed [41:0] srch_num,
  input  logic [40:0]        srch_den,
  input  logic signed [41:0] srch_den_f,

  output logic               blend_start,
  output logic signed [2:0]  blend_sx,
  output logic signed [2:0]  blend_sy,
  output logic signed [2:0]  blend_sz,
  output logic [1:0]         ramp_axis,
  output logic [8:0]         ramp_start,
  output logic signed [15:0] ramp_step,
  input  logic               blend_done,

  output logic               rec_start,
  output logic [63:0]        rec_word0,
  output logic [63:0]        rec_word1,
  output logic [63:0]        rec_word2,
  output logic [63:0]        rec_word3,
  input  logic               rec_taken,
  input  logic               rec_handover,

  output logic [83:0]        status
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ITERATE,
    DECODE,
    DECIDE,
    BLEND,
    RECORD
  } state_t;

  localparam logic [4:0] CENTER = 5'd13;

  state_t              state;
  logic                accept;
  logic                accepted;
  logic                settings_ready;
  logic                ctrl_enable;
  logic [26:0]         ramp_selected;
  logic                load_failed;

  logic [15:0]         tag;
  logic [1:0]          seam;
  logic [3:0]          iteration;
  logic [7:0]          flags;
  logic signed [2:0]   center_x;
  logic signed [2:0]   center_y;
  logic signed [2:0]   center_z;

  logic                ranked;
  logic [4:0]          winner;
  logic signed [41:0]  num;
  logic [40:0]         den;
  logic signed [41:0]  den_f;

  logic [1:0]          step_z;
  logic [4:0]          winner_in_plane;
  logic [1:0]          step_y;
  logic [1:0]          step_x;
  logic signed [2:0]   next_x;
  logic signed [2:0]   next_y;
  logic signed [2:0]   next_z;
  logic signed [2:0]   moved_x;
  logic signed [2:0]   moved_y;
  logic signed [2:0]   moved_z;
  logic                at_edge;
  logic                at_limit;
  logic                converged;

  logic [31:0]         pairs;
  logic [31:0]         last;
  logic [9:0]          last_flags;
  logic [1:0]          seam_errors;
  logic [1:0]          short_slabs;
  logic [1:0]          long_slabs;
  logic [1:0]          lost_marks;
  logic [3:0]          counted;

  logic                descriptor_clk;
  logic                result_clk;
  logic                history_clk;

  // descriptor intake
  assign ctrl_enable = settings[0];
  assign accept = s_desc_valid & s_desc_ready;

  always_comb begin
    case (s_desc_data[17:16])
      2'd0:    ramp_selected = settings[27:1];
      2'd1:    ramp_selected = settings[54:28];
      default: ramp_selected = settings[81:55];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || reg_in_reset) begin
      settings_ready <= 1'b0;
    end else if (settings_load) begin
      settings_ready <= 1'b1;
    end
  end

  // a settings update closes the port for one cycle, so that no descriptor
  // is taken with a setting that the core copy has already replaced
  always_ff @(posedge clk) begin
    if (rst) begin
      s_desc_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      s_desc_ready <= (state == IDLE) & ~accept & ~accepted & settings_ready & ~reg_in_reset & ctrl_enable & ~settings_load;
      accepted <= accept;
    end
  end

  vsr_clock_gate u_descriptor_gate (
    .clk     (clk),
    .en      (accept | rst),
    .test_en (test_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (rst) begin
      tag <= 16'd0;
      seam <= 2'd0;
      ramp_start <= 9'd0;
      ramp_axis <= 2'd0;
      ramp_step <= 16'sd0;
    end else begin
      tag <= s_desc_data[15:0];
      seam <= s_desc_data[17:16];
      ramp_start <= ramp_selected[8:0];
      ramp_axis <= ramp_selected[10:9];
      ramp_step <= ramp_selected[26:11];
    end
  end

  // search results of the current iteration
  vsr_clock_gate u_result_gate (
    .clk     (clk),
    .en      (iter_done | accepted | rst),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst || accepted) begin
      ranked <= 1'b0;
      winner <= CENTER;
      num <= 42'sd0;
      den <= 41'd0;
      den_f <= 42'sd0;
    end else begin
      ranked <= srch_ranked;
      winner <= srch_index;
      num <= srch_num;
      den <= srch_den;
      den_f <= srch_den_f;
    end
  end

  // winner index 9(dz+1) + 3(dy+1) + (dx+1) to center steps
  always_comb begin
    if (winner >= 5'd18) begin
      step_z = 2'd2;
      winner_in_plane = winner - 5'd18;
    end else if (winner >= 5'd9) begin
      step_z = 2'd1;
      winner_in_plane = winner - 5'd9;
    end else begin
      step_z = 2'd0;
      winner_in_plane = winner;
    end
    if (winner_in_plane >= 5'd6) begin
      step_y = 2'd2;
      step_x = 2'(winner_in_plane - 5'd6);
    end else if (winner_in_plane >= 5'd3) begin
      step_y = 2'd1;
      step_x = 2'(winner_in_plane - 5'd3);
    end else begin
      step_y = 2'd0;
      step_x = winner_in_plane[1:0];
    end
  end

  assign next_x = center_x + signed'({1'b0, step_x}) - 3'sd1;
  assign next_y = center_y + signed'({1'b0, step_y}) - 3'sd1;
  assign next_z = center_z + signed'({1'b0, step_z}) - 3'sd1;

  // moved center
  always_ff @(posedge clk) begin
    moved_x <= next_x;
    moved_y <= next_y;
    moved_z <= next_z;
  end

  assign at_edge = (moved_x == 3'sd3) | (moved_x == -3'sd3) | (moved_y == 3'sd3) | (moved_y == -3'sd3) | (moved_z == 3'sd3) | (moved_z == -3'sd3);
  assign at_limit = iteration == 4'd8;
  assign converged = winner == CENTER;
  assign load_failed = (seam == 2'd3) | load_short | load_long | load_lost;

  // phases
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      load_start <= 1'b0;
      iter_start <= 1'b0;
      iter_first <= 1'b0;
      blend_start <= 1'b0;
      rec_start <= 1'b0;
      iteration <= 4'd0;
      flags <= 8'd0;
      center_x <= 3'sd0;
      center_y <= 3'sd0;
      center_z <= 3'sd0;
    end else begin
      load_start <= 1'b0;
      iter_start <= 1'b0;
      blend_start <= 1'b0;
      rec_start <= 1'b0;
      case (state)
        IDLE: begin
          if (accepted) begin
            state <= LOAD;
            load_start <= 1'b1;
            iteration <= 4'd0;
            flags <= 8'd0;
            center_x <= 3'sd0;
            center_y <= 3'sd0;
            center_z <= 3'sd0;
          end
        end
        LOAD: begin
          if (load_done && load_failed) begin
            state <= RECORD;
            rec_start <= 1'b1;
            flags[0] <= seam == 2'd3;
            flags[1] <= load_short;
            flags[2] <= load_long;
            flags[6] <= load_lost;
          end else if (load_done) begin
            state <= ITERATE;
            iter_start <= 1'b1;
            iter_first <= 1'b1;
            iteration <= 4'd1;
          end
        end
        ITERATE: begin
          if (iter_done) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (!ranked) begin
            state <= BLEND;
            blend_start <= 1'b1;
            flags[3] <= 1'b1;
          end else if (converged) begin
            state <= BLEND;
            blend_start <= 1'b1;
          end else begin
            center_x <= moved_x;
            center_y <= moved_y;
            center_z <= moved_z;
            if (at_edge || at_limit) begin
              state <= BLEND;
              blend_start <= 1'b1;
              flags[4] <= at_edge;
              flags[5] <= at_limit;
            end else begin
              state <= ITERATE;
              iter_start <= 1'b1;
              iter_first <= 1'b0;
              iteration <= iteration + 4'd1;
            end
          end
        end
        BLEND: begin
          if (blend_done) begin
            state <= RECORD;
            rec_start <= 1'b1;
          end
        end
        RECORD: begin
          if (rec_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign iter_cx = center_x;
  assign iter_cy = center_y;
  assign iter_cz = center_z;
  assign blend_sx = center_x;
  assign blend_sy = center_y;
  assign blend_sz = center_z;

  // record, held until the last word is taken
  assign rec_word0 = {12'd0, center_z[2], center_z, center_y[2], center_y, center_x[2], center_x, 4'd0, iteration, flags, 6'd0, seam, tag};
  assign rec_word1 = {{22{num[41]}}, num};
  assign rec_word2 = {23'd0, den};
  assign rec_word3 = {{22{den_f[41]}}, den_f};

  // finished pairs for the register file, since the later reset of either
  // domain
  vsr_clock_gate u_history_gate (
    .clk     (clk),
    .en      (rec_taken | rst | reg_in_reset),
    .test_en (test_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst || reg_in_reset) begin
      pairs <= 32'd0;
      last <= 32'd0;
      last_flags <= 10'd0;
    end else begin
      pairs <= pairs + 32'd1;
      last <= {center_z[2], center_z, center_y[2], center_y, center_x[2], center_x, iteration, tag};
      last_flags <= {seam, flags};
    end
  end

  // error counts for the register file's sticky bits, since the last reset
  // of the register domain. A core reset keeps them, so that a record whose
  // fourth word is taken up to and including the edge at which the core
  // reset acts still reaches the register file after the reset. Its flags
  // are caught at that edge and counted one edge later, at the edge at which
  // the pair count and the state take the record, so that one status word
  // carries all of them.
  always_ff @(posedge clk) begin
    if (count_clear) begin
      counted <= 4'd0;
      seam_errors <= 2'd0;
      short_slabs <= 2'd0;
      long_slabs <= 2'd0;
      lost_marks <= 2'd0;
    end else begin
      counted <= {flags[6], flags[2], flags[1], flags[0]} & {4{rec_handover}};
      seam_errors <= seam_errors + {1'b0, counted[0]};
      short_slabs <= short_slabs + {1'b0, counted[1]};
      long_slabs <= long_slabs + {1'b0, counted[2]};
      lost_marks <= lost_marks + {1'b0, counted[3]};
    end
  end

  assign status = {lost_marks, last_flags, last, pairs, long_slabs, short_slabs, seam_errors, settings_ready, state != IDLE};

endmodule
