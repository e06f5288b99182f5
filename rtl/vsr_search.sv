module vsr_search (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,

  input  logic               cand_valid,
  input  logic [4:0]         cand_index,
  input  logic [29:0]        cand_sfm,
  input  logic [21:0]        cand_sm,
  input  logic [29:0]        cand_smm,
  input  logic [21:0]        sum_f,
  input  logic [29:0]        sum_ff,

  output logic               iter_done,
  output logic               srch_ranked,
  output logic [4:0]         srch_index,
  output logic signed [41:0] srch_num,
  output logic [40:0]        srch_den,
  output logic signed [41:0] srch_den_f
);

  localparam int CANDIDATES = 27;
  localparam logic [4:0] CENTER = 5'd13;
  localparam logic [4:0] LAST_CANDIDATE = 5'd26;

  // N = 8960 = 35 * 2^8, and 35 = 2^5 + 2^1 + 1
  function automatic logic [35:0] times_35(input logic [29:0] value);
    return (36'(value) << 5) + (36'(value) << 1) + 36'(value);
  endfunction

  // bit 1 of a square is always zero and is not stored
  function automatic logic [20:0] pack_square(input logic [21:0] square);
    return {square[21:2], square[0]};
  endfunction

  function automatic logic [21:0] unpack_square(input logic [20:0] kept);
    return {kept[20:1], 1'b0, kept[0]};
  endfunction

  // den is -Sm*Sm modulo 4 and a square is 0 or 1 modulo 4, so bit 1 of den
  // equals bit 0 and is not stored
  function automatic logic [39:0] pack_den(input logic [40:0] den);
    return {den[40:2], den[0]};
  endfunction

  function automatic logic [40:0] unpack_den(input logic [39:0] kept);
    return {kept[39:1], kept[0], kept[0]};
  endfunction

  // pair slot
  // The cycle after candidate 26, the pair's Sf and Sff take the den path to
  // form den_f.
  logic pair_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_slot <= 1'b0;
    end else begin
      pair_slot <= cand_valid && cand_index == LAST_CANDIDATE;
    end
  end

  // term stage
  logic        term_clk;
  logic        term_valid;
  logic        term_pair;
  logic [4:0]  term_index;
  logic [21:0] square_in;
  logic [29:0] linear_in;
  logic [33:0] term_num_linear;
  logic [32:0] term_den_linear;
  logic [21:0] term_fm_ll;
  logic [21:0] term_fm_lh;
  logic [21:0] term_fm_hl;
  logic [19:0] term_fm_hh;
  logic [20:0] term_sq_ll;
  logic [21:0] term_sq_lh;
  logic [17:0] term_sq_hh;

  assign square_in = pair_slot ? sum_f : cand_sm;
  assign linear_in = pair_slot ? sum_ff : cand_smm;

  vsr_clock_gate u_gate_term (
    .clk     (clk),
    .en      (cand_valid | pair_slot | rst),
    .test_en (test_en),
    .gclk    (term_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
      term_pair <= 1'b0;
    end else begin
      term_valid <= cand_valid | pair_slot;
      term_pair <= pair_slot;
    end
  end

  always_ff @(posedge term_clk) begin
    term_index <= cand_index;
    term_num_linear <= 34'(times_35(cand_sfm));
    term_den_linear <= 33'(times_35(linear_in));
    term_fm_ll <= sum_f[10:0] * cand_sm[10:0];
    term_fm_lh <= sum_f[10:0] * cand_sm[21:11];
    term_fm_hl <= sum_f[21:11] * cand_sm[10:0];
    term_fm_hh <= 20'(sum_f[21:11] * cand_sm[21:11]);
    term_sq_ll <= pack_square(square_in[10:0] * square_in[10:0]);
    term_sq_lh <= square_in[10:0] * square_in[21:11];
    term_sq_hh <= 18'(pack_square(square_in[21:11] * square_in[21:11]));
  end

  // score stage
  // num and den are exact below 2^41, so they are formed modulo 2^42.
  logic        score_clk;
  logic        score_valid;
  logic        score_pair;
  logic [4:0]  score_index;
  logic [41:0] score_num;
  logic [39:0] score_den;

  vsr_clock_gate u_gate_score (
    .clk     (clk),
    .en      (term_valid | rst),
    .test_en (test_en),
    .gclk    (score_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
      score_pair <= 1'b0;
    end else begin
      score_valid <= term_valid;
      score_pair <= term_pair;
    end
  end

  always_ff @(posedge score_clk) begin
    score_index <= term_index;
    score_num <= {term_num_linear, 8'd0} - {term_fm_hh, term_fm_ll} - (42'(term_fm_lh) << 11) - (42'(term_fm_hl) << 11);
    score_den <= pack_den({term_den_linear, 8'd0} - 41'({unpack_square(21'(term_sq_hh)), unpack_square(term_sq_ll)}) - (41'(term_sq_lh) << 12));
  end

  // candidate pool, one entry per index
  logic        score_write;
  logic        score_ranked;
  logic [41:0] pool_num [CANDIDATES];
  logic [39:0] pool_den [CANDIDATES];

  assign score_write = score_valid & ~score_pair;
  assign score_ranked = ~score_num[41] && score_num != '0 && score_den != '0;

  for (genvar k = 0; k < CANDIDATES; k++) begin : gen_pool
    logic entry_clk;

    vsr_clock_gate u_gate_entry (
      .clk     (clk),
      .en      ((score_write && score_index == 5'(k)) | rst),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [41:0] entry_num;
    logic [39:0] entry_den;

    always_ff @(posedge entry_clk) begin
      entry_num <= score_num;
      entry_den <= score_den;
    end

    assign pool_num[k] = entry_num;
    assign pool_den[k] = entry_den;
  end

  // den_f of the pair
  logic        den_f_clk;
  logic [39:0] den_f;

  vsr_clock_gate u_gate_den_f (
    .clk     (clk),
    .en      ((score_valid & score_pair) | rst),
    .test_en (test_en),
    .gclk    (den_f_clk)
  );

  always_ff @(posedge den_f_clk) begin
    den_f <= score_den;
  end

  assign srch_den_f = {1'b0, unpack_den(den_f)};

  // tournament state
  // Every ranked candidate waits in ready until it is paired. A pair takes the
  // two lowest ready indices, so the first round pairs candidates as they
  // arrive and later rounds fill in behind them. The ranking with its tie
  // rules is a total order, so the pairing order never changes the winner.
  logic [CANDIDATES-1:0] ready;
  logic [CANDIDATES-1:0] ready_rest;
  logic [4:0]            lowest;
  logic [4:0]            second;
  logic                  has_one;
  logic                  has_two;
  logic                  all_scored;
  logic                  busy;
  logic                  finish;
  logic                  pick;
  logic [4:0]            final_index;

  assign ready_rest = ready & (ready - 27'd1);
  assign has_one = |ready;
  assign has_two = |ready_rest;

  always_comb begin
    lowest = '0;
    second = '0;
    for (int k = CANDIDATES - 1; k >= 0; k--) begin
      if (ready[k]) begin
        lowest = 5'(k);
      end
      if (ready_rest[k]) begin
        second = 5'(k);
      end
    end
  end

  assign final_index = has_one ? lowest : CENTER;

  // issue: each pair takes the multiplier for two cycles
  logic       issue_active;
  logic       issue_phase;
  logic [4:0] issue_a;
  logic [4:0] issue_b;

  assign pick = has_two && (!issue_active || issue_phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_phase <= 1'b0;
    end else begin
      issue_active <= pick | (issue_active & ~issue_phase);
      issue_phase <= issue_active & ~issue_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      issue_a <= lowest;
      issue_b <= second;
    end
  end

  // pool read ports
  logic [4:0]  num_read_index;
  logic [4:0]  den_read_index;
  logic [41:0] num_read;
  logic [39:0] den_read;

  // An index past the pool reads zero, so that no read has an unknown value.
  assign num_read = (num_read_index < 5'(CANDIDATES)) ? pool_num[num_read_index] : '0;
  assign den_read = (den_read_index < 5'(CANDIDATES)) ? pool_den[den_read_index] : '0;

  // operand stage
  logic        operand_clk;
  logic        operand_valid;
  logic        operand_phase;
  logic [4:0]  operand_a;
  logic [4:0]  operand_b;
  logic [40:0] operand;

  // idle read ports point at the final index, so the results need no extra cycle
  assign num_read_index = !issue_active ? final_index : (issue_phase ? issue_b : issue_a);

  vsr_clock_gate u_gate_operand (
    .clk     (clk),
    .en      (issue_active | rst),
    .test_en (test_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_active;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_phase <= issue_phase;
    operand_a <= issue_a;
    operand_b <= issue_b;
    operand <= num_read[40:0];
  end

  // squarer, first stage: 11-bit partial products
  logic        square_term_clk;
  logic        square_term_valid;
  logic        square_term_phase;
  logic [4:0]  square_term_a;
  logic [4:0]  square_term_b;
  logic [10:0] digit0;
  logic [10:0] digit1;
  logic [10:0] digit2;
  logic [7:0]  digit3;
  logic [20:0] square00;
  logic [20:0] square11;
  logic [20:0] square22;
  logic [14:0] square33;
  logic [21:0] cross01;
  logic [21:0] cross02;
  logic [18:0] cross03;
  logic [21:0] cross12;
  logic [18:0] cross13;
  logic [18:0] cross23;

  assign digit0 = operand[10:0];
  assign digit1 = operand[21:11];
  assign digit2 = operand[32:22];
  assign digit3 = operand[40:33];

  vsr_clock_gate u_gate_square_term (
    .clk     (clk),
    .en      (operand_valid | rst),
    .test_en (test_en),
    .gclk    (square_term_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      square_term_valid <= 1'b0;
    end else begin
      square_term_valid <= operand_valid;
    end
  end

  always_ff @(posedge square_term_clk) begin
    square_term_phase <= operand_phase;
    square_term_a <= operand_a;
    square_term_b <= operand_b;
    square00 <= pack_square(digit0 * digit0);
    square11 <= pack_square(digit1 * digit1);
    square22 <= pack_square(digit2 * digit2);
    square33 <= 15'(pack_square(22'(digit3 * digit3)));
    cross01 <= digit0 * digit1;
    cross02 <= digit0 * digit2;
    cross03 <= digit0 * digit3;
    cross12 <= digit1 * digit2;
    cross13 <= digit1 * digit3;
    cross23 <= digit2 * digit3;
  end

  // squarer, second stage, with the den read for the cross product
  // Squares sit side by side in one row. Cross terms are doubled by a one-bit
  // shift and packed into three rows where they do not overlap.
  logic        square_clk;
  logic        square_valid;
  logic        square_phase;
  logic [4:0]  square_a;
  logic [4:0]  square_b;
  logic [81:0] square_row;
  logic [81:0] cross_row0;
  logic [81:0] cross_row1;
  logic [81:0] cross_row2;
  logic [81:0] num_square;
  logic [80:0] num_square_kept;
  logic [81:0] num_square_sum;
  logic [39:0] den_kept;
  logic [40:0] den_operand;

  assign square_row = {16'(unpack_square(21'(square33))), unpack_square(square22), unpack_square(square11), unpack_square(square00)};
  assign cross_row0 = (82'(cross01) << 12) | (82'(cross03) << 34) | (82'(cross23) << 56);
  assign cross_row1 = (82'(cross02) << 23) | (82'(cross13) << 45);
  assign cross_row2 = 82'(cross12) << 34;
  assign den_read_index = !square_term_valid ? final_index : (square_term_phase ? square_term_a : square_term_b);

  vsr_clock_gate u_gate_square (
    .clk     (clk),
    .en      (square_term_valid | rst),
    .test_en (test_en),
    .gclk    (square_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= square_term_valid;
    end
  end

  always_ff @(posedge square_clk) begin
    square_phase <= square_term_phase;
    square_a <= square_term_a;
    square_b <= square_term_b;
    num_square_kept <= {num_square_sum[81:2], num_square_sum[0]};
    den_kept <= den_read;
  end

  assign num_square_sum = square_row + cross_row0 + cross_row1 + cross_row2;
  assign num_square = {num_square_kept[80:1], 1'b0, num_square_kept[0]};
  assign den_operand = unpack_den(den_kept);

  // cross product, first stage: 11-bit partial products of num^2 and den
  logic       partial_clk;
  logic       partial_valid;
  logic       partial_phase;
  logic [4:0] partial_a;
  logic [4:0] partial_b;
  logic [21:0] partial [8][4];

  vsr_clock_gate u_gate_partial (
    .clk     (clk),
    .en      (square_valid | rst),
    .test_en (test_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= square_valid;
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_phase <= square_phase;
    partial_a <= square_a;
    partial_b <= square_b;
  end

  for (genvar i = 0; i < 8; i++) begin : gen_num_digit
    for (genvar j = 0; j < 4; j++) begin : gen_den_digit
      localparam int NUM_BITS = (i == 7) ? 5 : 11;
      localparam int DEN_BITS = (j == 3) ? 8 : 11;

      logic [NUM_BITS+DEN_BITS-1:0] product;

      always_ff @(posedge partial_clk) begin
        product <= num_square[11*i +: NUM_BITS] * den_operand[11*j +: DEN_BITS];
      end

      assign partial[i][j] = 22'(product);
    end
  end

  // cross product, second stage: two row pairs
  // Partial products of one den digit are 22 bits apart at every other num
  // digit, so each row is the sum of an even and an odd concatenation.
  logic [92:0]  even_row [4];
  logic [92:0]  odd_row [4];
  logic         row_clk;
  logic         row_valid;
  logic         row_phase;
  logic [4:0]   row_a;
  logic [4:0]   row_b;
  logic [103:0] low_rows;
  logic [100:0] high_rows;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      even_row[j] = '0;
      odd_row[j] = '0;
      for (int i = 0; i < 8; i = i + 2) begin
        even_row[j] = even_row[j] | (93'(partial[i][j]) << (11 * i));
        odd_row[j] = odd_row[j] | (93'(partial[i+1][j]) << (11 * (i + 1)));
      end
    end
  end

  vsr_clock_gate u_gate_row (
    .clk     (clk),
    .en      (partial_valid | rst),
    .test_en (test_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= partial_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    row_phase <= partial_phase;
    row_a <= partial_a;
    row_b <= partial_b;
    low_rows <= 104'(even_row[0]) + 104'(odd_row[0]) + (104'(even_row[1]) << 11) + (104'(odd_row[1]) << 11);
    high_rows <= 101'(even_row[2]) + 101'(odd_row[2]) + (101'(even_row[3]) << 11) + (101'(odd_row[3]) << 11);
  end

  // cross product, third stage
  logic         product_clk;
  logic         first_product_clk;
  logic         product_valid;
  logic         product_phase;
  logic [4:0]   product_a;
  logic [4:0]   product_b;
  logic [122:0] product;
  logic [122:0] first_product;

  vsr_clock_gate u_gate_product (
    .clk     (clk),
    .en      (row_valid | rst),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  vsr_clock_gate u_gate_first_product (
    .clk     (clk),
    .en      ((product_valid & ~product_phase) | rst),
    .test_en (test_en),
    .gclk    (first_product_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= row_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_phase <= row_phase;
    product_a <= row_a;
    product_b <= row_b;
    product <= 123'(low_rows) + (123'(high_rows) << 22);
  end

  always_ff @(posedge first_product_clk) begin
    first_product <= product;
  end

  // comparison: a beats b when num_a^2 * den_b > num_b^2 * den_a
  logic       decide;
  logic       prefer_a;
  logic       a_wins;
  logic [4:0] winner;

  assign decide = product_valid & product_phase;
  assign prefer_a = product_a == CENTER || (product_b != CENTER && product_a < product_b);
  assign a_wins = first_product > product || (first_product == product && prefer_a);
  assign winner = a_wins ? product_a : product_b;

  // ready bits
  always_ff @(posedge clk) begin
    if (rst || finish) begin
      ready <= '0;
    end else begin
      for (int k = 0; k < CANDIDATES; k++) begin
        if (pick && (lowest == 5'(k) || second == 5'(k))) begin
          ready[k] <= 1'b0;
        end else if (score_write && score_ranked && score_index == 5'(k)) begin
          ready[k] <= 1'b1;
        end else if (decide && winner == 5'(k)) begin
          ready[k] <= 1'b1;
        end
      end
    end
  end

  // end of the tournament
  assign busy = issue_active | operand_valid | square_term_valid | square_valid | partial_valid | row_valid | product_valid;
  assign finish = all_scored & ~busy & ~has_two;

  always_ff @(posedge clk) begin
    if (rst || finish) begin
      all_scored <= 1'b0;
    end else if (score_valid && score_pair) begin
      all_scored <= 1'b1;
    end
  end

  // results
  logic        result_clk;
  logic [39:0] result_den;

  vsr_clock_gate u_gate_result (
    .clk     (clk),
    .en      (finish | rst),
    .test_en (test_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      iter_done <= 1'b0;
    end else begin
      iter_done <= finish;
    end
  end

  always_ff @(posedge result_clk) begin
    srch_ranked <= has_one;
    srch_index <= final_index;
    srch_num <= num_read;
    result_den <= den_read;
  end

  assign srch_den = unpack_den(result_den);

endmodule
