module vsr_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;

  // ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  vsr_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .s_vol_tdata(128'd0),
    .s_vol_tvalid(1'b0),
    .s_vol_tlast(1'b0),
    .s_vol_tuser(1'b0),
    .s_vol_tready(),
    .s_desc_data(64'd0),
    .s_desc_valid(1'b0),
    .s_desc_ready(),
    .m_blend_tdata(),
    .m_blend_tvalid(),
    .m_blend_tlast(),
    .m_blend_tready(1'b0),
    .m_res_data(),
    .m_res_valid(),
    .m_res_last(),
    .m_res_ready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period = 10.0;
  int seed = 1;
  int chain_count;
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;

  // history of the shift
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] received [];

  function automatic bit follows(int chain, int delay, bit invert, int first, int last);
    for (int cycle = first; cycle <= last; cycle++) begin
      if (received[cycle][chain] !== (sent[cycle - delay][chain] ^ invert)) return 0;
    end
    return 1;
  endfunction

  initial begin
    int errors;
    bit settings_ok;

    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    settings_ok = $value$plusargs("chain_count=%d", chain_count) && chain_count == CHAINS;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int parity;
      settings_ok &= $value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]);
      settings_ok &= $value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), parity);
      inverted[chain] = parity[0];
      if (length[chain] > longest) longest = length[chain];
    end
    if (!settings_ok || longest == 0) begin
      $error("chain lengths and inversions must be given for %0d chains", CHAINS);
      $display("SCAN FAIL");
      $finish;
    end

    // Every chain is compared over at least 2 * longest + 32 cycles, after
    // its own length has flushed the unknown start state.
    cycles = 3 * longest + 32;
    sent = new[cycles];
    received = new[cycles];
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns, seed %0d",
             CHAINS, longest, cycles, period, seed);

    // scan_out is strobed on the falling edge before scan_in changes, so a
    // chain of L flops gives received[k] = sent[k - L], inverted for odd L.
    void'($urandom(seed));
    fork
      forever #(period / 2) clk_core = ~clk_core;
    join_none
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      received[cycle] = scan_out;
      sent[cycle] = CHAINS'($urandom());
      scan_in = sent[cycle];
    end

    // compare
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_mismatch;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ inverted[chain])) begin
          if (first_mismatch < 0) first_mismatch = cycle;
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d  %4d flops  %s  pass", chain, length[chain],
                 inverted[chain] ? "inverting    " : "non-inverting");
        continue;
      end

      // Find the delay and polarity that scan_out follows instead, over the
      // last longest + 32 cycles, to tell a short or long chain from a cut.
      errors++;
      $error("chain %0d: %0d of %0d cycles differ, first at cycle %0d (scan_out %b, expected %b)",
             chain, mismatches, cycles - length[chain], first_mismatch,
             received[first_mismatch][chain],
             sent[first_mismatch - length[chain]][chain] ^ inverted[chain]);
      begin
        bit found;
        found = 0;
        for (int delay = 1; delay <= 2 * longest && !found; delay++) begin
          for (int invert = 0; invert < 2 && !found; invert++) begin
            if (follows(chain, delay, invert[0], 2 * longest, cycles - 1)) begin
              $display("chain %2d  scan_out follows scan_in delayed by %0d cycles%s, expected %0d%s",
                       chain, delay, invert ? " inverted" : "", length[chain],
                       inverted[chain] ? " inverted" : "");
              found = 1;
            end
          end
        end
        if (!found) begin
          $display("chain %2d  scan_out follows no delayed copy of scan_in (last value %b)",
                   chain, received[cycles - 1][chain]);
        end
      end
    end

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
