module vsr_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         load_start,
  output logic         load_done,
  output logic         load_short,
  output logic         load_long,
  output logic         load_lost,

  input  logic [127:0] s_vol_tdata,
  input  logic         s_vol_tvalid,
  input  logic         s_vol_tlast,
  input  logic         s_vol_tuser,
  output logic         s_vol_tready,

  output logic [8:0]   mb_we,
  output logic [2:0]   fb_we,
  output logic [7:0]   near_waddr,
  output logic [127:0] near_wdata,
  output logic [7:0]   far_waddr,
  output logic [127:0] far_wdata
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    MOVING,
    FIXED
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         accepting;
  logic         marked;
  logic         beat;
  logic         first_beat;
  logic         writing;
  logic         fixed_slab;
  logic         slab_end;
  logic         row_end;
  logic         plane_end;
  logic         last_position;
  logic         short_next;
  logic         long_next;
  logic         done_next;

  logic         unmarked_beat;
  logic [11:0]  segment_beats;
  logic         segment_marked;
  logic         moving_shape;
  logic         moving_ready;
  logic         fixed_ready;
  logic         stream_end;
  logic [11:0]  segment_step;
  logic         marked_taken;
  logic         pair_lost;
  logic [3:0]   lost_pairs;
  logic [3:0]   pairs_if_end;
  logic [3:0]   pairs_if_not;
  logic         lost_pending;
  logic         starting;
  logic         retire_if_end;
  logic         retire_if_not;
  logic         retire;

  logic [1:0]   x_word;
  logic [3:0]   y_quotient;
  logic [1:0]   y_remainder;
  logic [1:0]   z_quotient;
  logic [1:0]   z_remainder;

  logic [3:0]   moving_bank;
  logic [3:0]   fixed_bank;
  logic [11:0]  bank_select;
  logic [11:0]  near_we;
  logic [5:0]   far_we;
  logic         near_done;
  logic         near_clk;
  logic         far_clk;

  // stream handshake
  // A marked beat opens a pair, so it is taken only while a descriptor waits
  // for its data. Everywhere else it is held back by a ready that follows
  // s_vol_tuser in the same cycle, and other beats are taken and discarded.
  assign marked = s_vol_tvalid & s_vol_tuser;
  assign s_vol_tready = accepting & ((state == START) | ~s_vol_tuser);

  // beat position
  // the fixed slab steps z_quotient once a plane with z_remainder held at 0,
  // so the word address is {z_quotient, y_quotient, x_word} for both slabs
  assign beat = s_vol_tvalid & s_vol_tready;
  assign first_beat = beat & s_vol_tuser & (state == START);
  assign writing = first_beat | (beat & ((state == MOVING) | (state == FIXED)));
  assign slab_end = beat & s_vol_tlast;
  assign fixed_slab = state == FIXED;
  assign row_end = x_word == 2'd3;
  assign plane_end = row_end & (y_quotient == 4'd15) & (y_remainder == 2'd2);
  assign last_position = plane_end & (z_quotient == 2'd3) & (fixed_slab | (z_remainder == 2'd2));

  always_ff @(posedge clk) begin
    if (rst || load_start || slab_end) begin
      x_word <= 2'd0;
      y_quotient <= 4'd0;
      y_remainder <= 2'd0;
      z_quotient <= 2'd0;
      z_remainder <= 2'd0;
    end else if (writing) begin
      x_word <= x_word + 2'd1;
      if (row_end) begin
        if (y_remainder == 2'd2) begin
          y_remainder <= 2'd0;
          y_quotient <= y_quotient + 4'd1;
        end else begin
          y_remainder <= y_remainder + 2'd1;
        end
      end
      if (plane_end) begin
        if (fixed_slab || (z_remainder == 2'd2)) begin
          z_remainder <= 2'd0;
          z_quotient <= z_quotient + 2'd1;
        end else begin
          z_remainder <= z_remainder + 2'd1;
        end
      end
    end
  end

  // pairs whose mark was lost
  // A segment runs from a slab end, a marked beat or a reset to the next
  // slab end. An unmarked segment of exactly one moving slab followed by an
  // unmarked segment of exactly one fixed slab is a pair without its mark,
  // and it retires the oldest descriptor that has not met its own pair.
  // A descriptor is retired where it waits or as its load starts, so the
  // loader never waits while a lost pair is pending. The retire overrides
  // the framing state machine as its last step, because the stream ports
  // reach it late.
  // Every term that the stream ports decide is formed from registers twice,
  // for a slab end in this cycle and for none, and stream_end selects.
  assign unmarked_beat = s_vol_tvalid & accepting & ~s_vol_tuser;
  assign stream_end = unmarked_beat & s_vol_tlast;
  assign moving_ready = ~segment_marked & (segment_beats == 12'd2303);
  assign fixed_ready = ~segment_marked & (segment_beats == 12'd767) & moving_shape;
  assign pair_lost = stream_end & fixed_ready;
  assign starting = (state == IDLE) & load_start;
  assign retire_if_end = fixed_ready & ((state == START) | starting) | starting & lost_pending;
  assign retire_if_not = starting & lost_pending;
  assign retire = stream_end ? retire_if_end : retire_if_not;

  // A marked beat is taken only while a descriptor waits, and an unmarked
  // one whenever the loader accepts, so the ports select among values that
  // registers have formed.
  assign segment_step = (segment_beats == 12'hfff) ? segment_beats : segment_beats + 12'd1;
  assign marked_taken = (state == START);

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_beats <= 12'd0;
      segment_marked <= 1'b0;
      moving_shape <= 1'b0;
    end else if (s_vol_tvalid && accepting) begin
      if (!s_vol_tuser) begin
        segment_beats <= s_vol_tlast ? 12'd0 : segment_step;
        segment_marked <= s_vol_tlast ? 1'b0 : segment_marked;
        moving_shape <= s_vol_tlast ? moving_ready : moving_shape;
      end else if (marked_taken) begin
        segment_beats <= s_vol_tlast ? 12'd0 : 12'd1;
        segment_marked <= ~s_vol_tlast;
        moving_shape <= s_vol_tlast ? 1'b0 : moving_shape;
      end
    end
  end

  // A lost pair that retires a descriptor in its own last cycle is not
  // counted. The count saturates, so a sixteenth pending lost pair is lost.
  always_comb begin
    pairs_if_end = lost_pairs;
    if (fixed_ready && !retire_if_end && (lost_pairs != 4'hf)) begin
      pairs_if_end = lost_pairs + 4'd1;
    end else if (!fixed_ready && retire_if_end) begin
      pairs_if_end = lost_pairs - 4'd1;
    end
    pairs_if_not = lost_pairs;
    if (retire_if_not) begin
      pairs_if_not = lost_pairs - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_pairs <= 4'd0;
      lost_pending <= 1'b0;
    end else if (stream_end) begin
      lost_pairs <= pairs_if_end;
      lost_pending <= pairs_if_end != 4'd0;
    end else begin
      lost_pairs <= pairs_if_not;
      lost_pending <= pairs_if_not != 4'd0;
    end
  end

  // slab framing
  // Any framing error ends the pair at once. The rest of its beats are then
  // discarded as unmarked beats, up to the next pair's mark.
  always_comb begin
    state_next = state;
    short_next = 1'b0;
    long_next = 1'b0;
    done_next = 1'b0;
    case (state)
      IDLE: begin
        if (load_start) begin
          state_next = START;
        end
      end
      START: begin
        if (first_beat && s_vol_tlast) begin
          short_next = 1'b1;
          done_next = 1'b1;
          state_next = IDLE;
        end else if (first_beat) begin
          state_next = MOVING;
        end
      end
      MOVING: begin
        if (marked) begin
          short_next = 1'b1;
          done_next = 1'b1;
          state_next = IDLE;
        end else if (slab_end && last_position) begin
          state_next = FIXED;
        end else if (slab_end) begin
          short_next = 1'b1;
          done_next = 1'b1;
          state_next = IDLE;
        end else if (writing && last_position) begin
          long_next = 1'b1;
          done_next = 1'b1;
          state_next = IDLE;
        end
      end
      FIXED: begin
        if (marked) begin
          short_next = 1'b1;
          done_next = 1'b1;
          state_next = IDLE;
        end else if (slab_end) begin
          short_next = ~last_position;
          done_next = 1'b1;
          state_next = IDLE;
        end else if (writing && last_position) begin
          long_next = 1'b1;
          done_next = 1'b1;
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      accepting <= 1'b0;
    end else begin
      state <= retire ? IDLE : state_next;
      accepting <= 1'b1;
    end
  end

  // a descriptor can be retired in the cycle of its own load_start
  always_ff @(posedge clk) begin
    if (rst) begin
      load_lost <= 1'b0;
    end else if (load_start) begin
      load_lost <= retire;
    end else begin
      load_lost <= load_lost | retire;
    end
  end

  // framing flags, held from the slab's end to load_done
  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      load_short <= 1'b0;
      load_long <= 1'b0;
    end else begin
      load_short <= load_short | short_next;
      load_long <= load_long | long_next;
    end
  end

  // bank select
  assign moving_bank = {y_remainder, 1'b0} + {2'd0, y_remainder} + {2'd0, z_remainder};
  assign fixed_bank = 4'd9 + {2'd0, y_remainder};

  always_comb begin
    bank_select = 12'd0;
    if (writing && fixed_slab) begin
      bank_select[fixed_bank] = 1'b1;
    end else if (writing) begin
      bank_select[moving_bank] = 1'b1;
    end
  end

  // write bus, western banks
  always_ff @(posedge clk) begin
    if (rst) begin
      near_we <= 12'd0;
      near_done <= 1'b0;
    end else begin
      near_we <= bank_select;
      near_done <= done_next | retire;
    end
  end

  vsr_clock_gate u_near_gate (
    .clk     (clk),
    .en      (writing | rst),
    .test_en (test_en),
    .gclk    (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_waddr <= {z_quotient, y_quotient, x_word};
    near_wdata <= s_vol_tdata;
  end

  // write bus stage at the middle of the macro row
  always_ff @(posedge clk) begin
    if (rst) begin
      far_we <= 6'd0;
      load_done <= 1'b0;
    end else begin
      far_we <= near_we[11:6];
      load_done <= near_done;
    end
  end

  vsr_clock_gate u_far_gate (
    .clk     (clk),
    .en      ((|near_we[11:6]) | rst),
    .test_en (test_en),
    .gclk    (far_clk)
  );

  always_ff @(posedge far_clk) begin
    far_waddr <= near_waddr;
    far_wdata <= near_wdata;
  end

  assign mb_we = {far_we[2:0], near_we[5:0]};
  assign fb_we = far_we[5:3];

endmodule
