module vsr_result (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        rec_start,
  input  logic [63:0] rec_word0,
  input  logic [63:0] rec_word1,
  input  logic [63:0] rec_word2,
  input  logic [63:0] rec_word3,
  output logic        rec_taken,
  output logic        rec_handover,

  output logic [63:0] m_res_data,
  output logic        m_res_valid,
  output logic        m_res_last,
  input  logic        m_res_ready
);

  logic        sending;
  logic [1:0]  word_index;
  logic [63:0] word;
  logic        word_last;
  logic        word_take;
  logic        output_free;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_clk;
  logic        output_clk;

  // word sequence
  always_comb begin
    case (word_index)
      2'd0:    word = rec_word0;
      2'd1:    word = rec_word1;
      2'd2:    word = rec_word2;
      default: word = rec_word3;
    endcase
  end

  assign word_last = word_index == 2'd3;
  assign word_take = sending & ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      word_index <= 2'd0;
    end else if (rec_start) begin
      sending <= 1'b1;
      word_index <= 2'd0;
    end else if (word_take) begin
      sending <= ~word_last;
      word_index <= word_index + 2'd1;
    end
  end

  // skid buffer
  assign output_free = ~m_res_valid | m_res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (word_take) begin
      skid_valid <= 1'b1;
    end
  end

  vsr_clock_gate u_skid_gate (
    .clk     (clk),
    .en      ((~output_free & word_take) | rst),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (rst) begin
      skid_data <= 64'd0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= word;
      skid_last <= word_last;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      m_res_valid <= 1'b0;
    end else if (output_free) begin
      m_res_valid <= skid_valid | word_take;
    end
  end

  vsr_clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_free | rst),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      m_res_data <= 64'd0;
      m_res_last <= 1'b0;
    end else if (skid_valid) begin
      m_res_data <= skid_data;
      m_res_last <= skid_last;
    end else begin
      m_res_data <= word;
      m_res_last <= word_last;
    end
  end

  // rec_handover marks the edge that takes the fourth word, also where a
  // core reset acts at that edge. rec_taken follows it one edge later.
  assign rec_handover = m_res_valid & m_res_ready & m_res_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_taken <= 1'b0;
    end else begin
      rec_taken <= rec_handover;
    end
  end

endmodule
