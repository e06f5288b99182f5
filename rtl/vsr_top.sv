module vsr_top #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic [127:0] s_vol_tdata,
  input  logic         s_vol_tvalid,
  input  logic         s_vol_tlast,
  input  logic         s_vol_tuser,
  output logic         s_vol_tready,

  input  logic [63:0]  s_desc_data,
  input  logic         s_desc_valid,
  output logic         s_desc_ready,

  output logic [127:0] m_blend_tdata,
  output logic         m_blend_tvalid,
  output logic         m_blend_tlast,
  input  logic         m_blend_tready,

  output logic [63:0]  m_res_data,
  output logic         m_res_valid,
  output logic         m_res_last,
  input  logic         m_res_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam logic [81:0] SETTINGS_RESET = {27'h100, 27'h100, 27'h100, 1'b0};

  if ((LANES != 2) && (LANES != 4)) begin : gen_lanes_check
    $fatal(1, "LANES must be 2 or 4");
  end

  logic                         clk_reg_domain;
  logic                         rst_core_sync;
  logic                         rst_seq;
  logic                         rst_loader;
  logic                         rst_gather;
  logic                         rst_correlator;
  logic                         rst_search;
  logic                         rst_blender;
  logic                         rst_result;
  logic                         rst_crossing;
  logic                         rst_reg_sync;
  logic                         rst_reg;
  logic                         core_in_reset;
  logic                         reg_in_reset;
  logic                         count_clear;
  logic                         core_clear;
  logic                         reg_clear;

  logic                         settings_send;
  logic [81:0]                  settings_data;
  logic                         settings_busy;
  logic                         settings_done;
  logic                         settings_load;
  logic [81:0]                  settings;
  logic [83:0]                  status;
  logic                         status_load;
  logic [83:0]                  status_data;

  logic                         load_start;
  logic                         load_done;
  logic                         load_short;
  logic                         load_long;
  logic                         load_lost;
  logic [8:0]                   mb_we;
  logic [2:0]                   fb_we;
  logic [7:0]                   near_waddr;
  logic [127:0]                 near_wdata;
  logic [7:0]                   far_waddr;
  logic [127:0]                 far_wdata;

  logic                         iter_start;
  logic                         iter_first;
  logic signed [2:0]            iter_cx;
  logic signed [2:0]            iter_cy;
  logic signed [2:0]            iter_cz;
  logic                         iter_done;
  logic                         srch_ranked;
  logic [4:0]                   srch_index;
  logic signed [41:0]           srch_num;
  logic [40:0]                  srch_den;
  logic signed [41:0]           srch_den_f;
  logic                         blend_start;
  logic signed [2:0]            blend_sx;
  logic signed [2:0]            blend_sy;
  logic signed [2:0]            blend_sz;
  logic [1:0]                   ramp_axis;
  logic [8:0]                   ramp_start;
  logic signed [15:0]           ramp_step;
  logic                         blend_done;

  logic [8:0]                   mb_re;
  logic [71:0]                  mb_raddr;
  logic [1151:0]                mb_rdata;
  logic [2:0]                   fb_re;
  logic [23:0]                  fb_raddr;
  logic [383:0]                 fb_rdata;

  logic                         win_valid;
  logic                         win_first;
  logic                         win_last;
  logic [8*LANES-1:0]           win_fixed;
  logic [8*9*(LANES+2)-1:0]     win_moving;
  logic                         cand_valid;
  logic [4:0]                   cand_index;
  logic [29:0]                  cand_sfm;
  logic [21:0]                  cand_sm;
  logic [29:0]                  cand_smm;
  logic [21:0]                  sum_f;
  logic [29:0]                  sum_ff;

  logic                         bl_issue;
  logic                         bl_valid;
  logic                         bl_last;
  logic [8*LANES-1:0]           bl_fixed;
  logic [8*LANES-1:0]           bl_moving;
  logic [5:0]                   bl_x;
  logic [5:0]                   bl_y;
  logic [1:0]                   bl_z;
  logic                         bl_ready;

  logic                         rec_start;
  logic [63:0]                  rec_word0;
  logic [63:0]                  rec_word1;
  logic [63:0]                  rec_word2;
  logic [63:0]                  rec_word3;
  logic                         rec_taken;
  logic                         rec_handover;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // clocks
  vsr_clock_mux u_clock_mux (
    .clk_func (clk_reg),
    .clk_test (clk_core),
    .sel      (scan_mode),
    .clk_out  (clk_reg_domain)
  );

  // core reset, one register copy for each unit
  vsr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst       (rst_core_sync)
  );

  always_ff @(posedge clk_core) begin
    rst_seq <= rst_core_sync;
    rst_loader <= rst_core_sync;
    rst_gather <= rst_core_sync;
    rst_correlator <= rst_core_sync;
    rst_search <= rst_core_sync;
    rst_blender <= rst_core_sync;
    rst_result <= rst_core_sync;
    rst_crossing <= rst_core_sync;
  end

  // register domain reset
  vsr_reset_sync u_reg_reset_sync (
    .clk       (clk_reg_domain),
    .rst_pin_n (rst_reg_n),
    .rst       (rst_reg_sync)
  );

  always_ff @(posedge clk_reg_domain) begin
    rst_reg <= rst_reg_sync;
  end

  // reset state of each domain in the other
  vsr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_seen (
    .clk (clk_reg_domain),
    .rst (rst_reg),
    .d   (rst_crossing),
    .q   (core_in_reset)
  );

  vsr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_reg_reset_seen (
    .clk (clk_core),
    .rst (rst_crossing),
    .d   (rst_reg),
    .q   (reg_in_reset)
  );

  // the register domain's reset alone, for the core's error counts, which a
  // core reset keeps. Its flops have no reset: a register reset lasts long
  // enough to pass through them.
  vsr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_reg_reset_count (
    .clk (clk_core),
    .rst (1'b0),
    .d   (rst_reg),
    .q   (count_clear)
  );

  assign core_clear = rst_crossing | reg_in_reset;
  assign reg_clear = rst_reg | core_in_reset;

  // register file and crossings
  vsr_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (clk_reg_domain),
    .rst           (rst_reg),
    .test_en       (scan_en),
    .core_in_reset (core_in_reset),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .settings_send (settings_send),
    .settings_data (settings_data),
    .settings_busy (settings_busy),
    .settings_done (settings_done),
    .status_load   (status_load),
    .status_data   (status_data)
  );

  vsr_cdc_word #(
    .WIDTH       (82),
    .RESET_VALUE (SETTINGS_RESET)
  ) u_settings_cdc (
    .test_en  (scan_en),
    .src_clk  (clk_reg_domain),
    .src_rst  (reg_clear),
    .src_send (settings_send),
    .src_data (settings_data),
    .src_busy (settings_busy),
    .src_done (settings_done),
    .dst_clk  (clk_core),
    .dst_rst  (core_clear),
    .dst_load (settings_load),
    .dst_data (settings)
  );

  // status is sent again as soon as the previous word has arrived
  vsr_cdc_word #(
    .WIDTH       (84),
    .RESET_VALUE (84'd0)
  ) u_status_cdc (
    .test_en  (scan_en),
    .src_clk  (clk_core),
    .src_rst  (core_clear),
    .src_send (1'b1),
    .src_data (status),
    .src_busy (),
    .src_done (),
    .dst_clk  (clk_reg_domain),
    .dst_rst  (reg_clear),
    .dst_load (status_load),
    .dst_data (status_data)
  );

  // sequencer, loader and record
  vsr_seq u_seq (
    .clk           (clk_core),
    .rst           (rst_seq),
    .test_en       (scan_en),
    .reg_in_reset  (reg_in_reset),
    .count_clear   (count_clear),
    .settings_load (settings_load),
    .settings      (settings),
    .s_desc_data   (s_desc_data),
    .s_desc_valid  (s_desc_valid),
    .s_desc_ready  (s_desc_ready),
    .load_start    (load_start),
    .load_done     (load_done),
    .load_short    (load_short),
    .load_long     (load_long),
    .load_lost     (load_lost),
    .iter_start    (iter_start),
    .iter_first    (iter_first),
    .iter_cx       (iter_cx),
    .iter_cy       (iter_cy),
    .iter_cz       (iter_cz),
    .iter_done     (iter_done),
    .srch_ranked   (srch_ranked),
    .srch_index    (srch_index),
    .srch_num      (srch_num),
    .srch_den      (srch_den),
    .srch_den_f    (srch_den_f),
    .blend_start   (blend_start),
    .blend_sx      (blend_sx),
    .blend_sy      (blend_sy),
    .blend_sz      (blend_sz),
    .ramp_axis     (ramp_axis),
    .ramp_start    (ramp_start),
    .ramp_step     (ramp_step),
    .blend_done    (blend_done),
    .rec_start     (rec_start),
    .rec_word0     (rec_word0),
    .rec_word1     (rec_word1),
    .rec_word2     (rec_word2),
    .rec_word3     (rec_word3),
    .rec_taken     (rec_taken),
    .rec_handover  (rec_handover),
    .status        (status)
  );

  vsr_loader u_loader (
    .clk          (clk_core),
    .rst          (rst_loader),
    .test_en      (scan_en),
    .load_start   (load_start),
    .load_done    (load_done),
    .load_short   (load_short),
    .load_long    (load_long),
    .load_lost    (load_lost),
    .s_vol_tdata  (s_vol_tdata),
    .s_vol_tvalid (s_vol_tvalid),
    .s_vol_tlast  (s_vol_tlast),
    .s_vol_tuser  (s_vol_tuser),
    .s_vol_tready (s_vol_tready),
    .mb_we        (mb_we),
    .fb_we        (fb_we),
    .near_waddr   (near_waddr),
    .near_wdata   (near_wdata),
    .far_waddr    (far_waddr),
    .far_wdata    (far_wdata)
  );

  vsr_result u_result (
    .clk         (clk_core),
    .rst         (rst_result),
    .test_en     (scan_en),
    .rec_start   (rec_start),
    .rec_word0   (rec_word0),
    .rec_word1   (rec_word1),
    .rec_word2   (rec_word2),
    .rec_word3   (rec_word3),
    .rec_taken   (rec_taken),
    .rec_handover (rec_handover),
    .m_res_data  (m_res_data),
    .m_res_valid (m_res_valid),
    .m_res_last  (m_res_last),
    .m_res_ready (m_res_ready)
  );

  // engine
  vsr_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk         (clk_core),
    .rst         (rst_gather),
    .test_en     (scan_en),
    .iter_start  (iter_start),
    .iter_first  (iter_first),
    .iter_cx     (iter_cx),
    .iter_cy     (iter_cy),
    .iter_cz     (iter_cz),
    .blend_start (blend_start),
    .blend_sx    (blend_sx),
    .blend_sy    (blend_sy),
    .blend_sz    (blend_sz),
    .mb_re       (mb_re),
    .mb_raddr    (mb_raddr),
    .mb_rdata    (mb_rdata),
    .fb_re       (fb_re),
    .fb_raddr    (fb_raddr),
    .fb_rdata    (fb_rdata),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_last    (win_last),
    .win_fixed   (win_fixed),
    .win_moving  (win_moving),
    .bl_issue    (bl_issue),
    .bl_valid    (bl_valid),
    .bl_last     (bl_last),
    .bl_fixed    (bl_fixed),
    .bl_moving   (bl_moving),
    .bl_x        (bl_x),
    .bl_y        (bl_y),
    .bl_z        (bl_z),
    .bl_ready    (bl_ready)
  );

  vsr_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk        (clk_core),
    .rst        (rst_correlator),
    .test_en    (scan_en),
    .iter_first (iter_first),
    .win_valid  (win_valid),
    .win_first  (win_first),
    .win_last   (win_last),
    .win_fixed  (win_fixed),
    .win_moving (win_moving),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_sfm   (cand_sfm),
    .cand_sm    (cand_sm),
    .cand_smm   (cand_smm),
    .sum_f      (sum_f),
    .sum_ff     (sum_ff)
  );

  vsr_search u_search (
    .clk         (clk_core),
    .rst         (rst_search),
    .test_en     (scan_en),
    .cand_valid  (cand_valid),
    .cand_index  (cand_index),
    .cand_sfm    (cand_sfm),
    .cand_sm     (cand_sm),
    .cand_smm    (cand_smm),
    .sum_f       (sum_f),
    .sum_ff      (sum_ff),
    .iter_done   (iter_done),
    .srch_ranked (srch_ranked),
    .srch_index  (srch_index),
    .srch_num    (srch_num),
    .srch_den    (srch_den),
    .srch_den_f  (srch_den_f)
  );

  vsr_blender #(
    .LANES (LANES)
  ) u_blender (
    .clk            (clk_core),
    .rst            (rst_blender),
    .test_en        (scan_en),
    .blend_start    (blend_start),
    .ramp_axis      (ramp_axis),
    .ramp_start     (ramp_start),
    .ramp_step      (ramp_step),
    .bl_issue       (bl_issue),
    .bl_valid       (bl_valid),
    .bl_last        (bl_last),
    .bl_fixed       (bl_fixed),
    .bl_moving      (bl_moving),
    .bl_x           (bl_x),
    .bl_y           (bl_y),
    .bl_z           (bl_z),
    .bl_ready       (bl_ready),
    .m_blend_tdata  (m_blend_tdata),
    .m_blend_tvalid (m_blend_tvalid),
    .m_blend_tlast  (m_blend_tlast),
    .m_blend_tready (m_blend_tready),
    .blend_done     (blend_done)
  );

  // memories
  // moving bank u_mbank_<y mod 3><z mod 3> is bit 3*(y mod 3) + (z mod 3) of
  // the bank buses. banks 00 to 12 take the write bus before its middle
  // register stage, and the other six take it after that stage
  vsr_sram u_mbank_00 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (mb_we[0]),
    .waddr   (near_waddr),
    .wdata   (near_wdata),
    .re      (mb_re[0]),
    .raddr   (mb_raddr[7:0]),
    .rdata   (mb_rdata[127:0])
  );

  vsr_sram u_mbank_01 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (mb_we[1]),
    .waddr   (near_waddr),
    .wdata   (near_wdata),
    .re      (mb_re[1]),
    .raddr   (mb_raddr[15:8]),
    .rdata   (mb_rdata[255:128])
  );

  vsr_sram u_mbank_02 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (mb_we[2]),
    .waddr   (near_waddr),
    .wdata   (near_wdata),
    .re      (mb_re[2]),
    .raddr   (mb_raddr[23:16]),
    .rdata   (mb_rdata[383:256])
  );

  vsr_sram u_mbank_10 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (mb_we[3]),
    .waddr   (near_waddr),
    .wdata   (near_wdata),
    .re      (mb_re[3]),
    .raddr   (mb_raddr[31:24]),
    .rdata   (mb_rdata[511:384])
  );

  vsr_sram u_mbank_11 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (mb_we[4]),
    .waddr   (near_waddr),
    .wdata   (near_wdata),
    .re      (mb_re[4]),
    .raddr   (mb_raddr[39:32]),
    .rdata   (mb_rdata[639:512])
  );

  vsr_sram u_mbank_12 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (mb_we[5]),
    .waddr   (near_waddr),
    .wdata   (near_wdata),
    .re      (mb_re[5]),
    .raddr   (mb_raddr[47:40]),
    .rdata   (mb_rdata[767:640])
  );

  vsr_sram u_mbank_20 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (mb_we[6]),
    .waddr   (far_waddr),
    .wdata   (far_wdata),
    .re      (mb_re[6]),
    .raddr   (mb_raddr[55:48]),
    .rdata   (mb_rdata[895:768])
  );

  vsr_sram u_mbank_21 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (mb_we[7]),
    .waddr   (far_waddr),
    .wdata   (far_wdata),
    .re      (mb_re[7]),
    .raddr   (mb_raddr[63:56]),
    .rdata   (mb_rdata[1023:896])
  );

  vsr_sram u_mbank_22 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (mb_we[8]),
    .waddr   (far_waddr),
    .wdata   (far_wdata),
    .re      (mb_re[8]),
    .raddr   (mb_raddr[71:64]),
    .rdata   (mb_rdata[1151:1024])
  );

  vsr_sram u_fbank_0 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (fb_we[0]),
    .waddr   (far_waddr),
    .wdata   (far_wdata),
    .re      (fb_re[0]),
    .raddr   (fb_raddr[7:0]),
    .rdata   (fb_rdata[127:0])
  );

  vsr_sram u_fbank_1 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (fb_we[1]),
    .waddr   (far_waddr),
    .wdata   (far_wdata),
    .re      (fb_re[1]),
    .raddr   (fb_raddr[15:8]),
    .rdata   (fb_rdata[255:128])
  );

  vsr_sram u_fbank_2 (
    .clk     (clk_core),
    .test_en (scan_en),
    .we      (fb_we[2]),
    .waddr   (far_waddr),
    .wdata   (far_wdata),
    .re      (fb_re[2]),
    .raddr   (fb_raddr[23:16]),
    .rdata   (fb_rdata[383:256])
  );

endmodule
