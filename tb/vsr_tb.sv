module vsr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vsr_tb_pkg::*;

  localparam realtime REG_PERIOD = 5.0;
  localparam realtime REG_PHASE = 1.093;
  localparam realtime RESET_LENGTH = 8 * REG_PERIOD;

  localparam int CASES = 12;
  localparam int CASE_WALK8 = 0;
  localparam int CASE_EDGE3 = 1;
  localparam int CASE_CONV_FAST = 2;
  localparam int CASE_SMOOTH = 3;
  localparam int CASE_FLAT = 4;
  localparam int CASE_NEGATIVE = 5;
  localparam int CASE_BRIGHT = 6;
  localparam int CASE_RAMP_Y = 7;
  localparam int CASE_RAMP_Z = 8;
  localparam int CASE_TIE = 9;
  localparam int CASE_WALK8_EDGE = 10;
  localparam int CASE_RAMP_X = 11;

  // ramp on x, start 0, step 74
  localparam logic [31:0] RAMP_X = 32'h004A_0000;

  localparam int PAIR_QUEUED = 0;
  localparam int PAIR_ACCEPTED = 1;
  localparam int PAIR_DONE = 2;
  localparam int PAIR_DROPPED = 3;

  localparam int STREAM_MAIN = 0;
  localparam int STREAM_VOLUME = 1;
  localparam int STREAM_DESCRIPTOR = 2;
  localparam int STREAM_BLEND = 3;
  localparam int STREAM_RECORD = 4;
  localparam int STREAM_REGISTER = 5;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_UNKNOWN = 2;

  localparam int LOAD_IDLE = 0;
  localparam int LOAD_WAIT = 1;
  localparam int LOAD_MOVING = 2;
  localparam int LOAD_FIXED = 3;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic clk_reg;
  logic rst_reg_n;
  logic [127:0] s_vol_tdata;
  logic s_vol_tvalid;
  logic s_vol_tlast;
  logic s_vol_tuser;
  wire s_vol_tready;
  logic [63:0] s_desc_data;
  logic s_desc_valid;
  wire s_desc_ready;
  wire [127:0] m_blend_tdata;
  wire m_blend_tvalid;
  wire m_blend_tlast;
  logic m_blend_tready;
  wire [63:0] m_res_data;
  wire m_res_valid;
  wire m_res_last;
  logic m_res_ready;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // with scan_mode at 1 the register domain runs on clk_core
  wire reg_clock = scan_mode ? clk_core : clk_reg;

  vsr_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .s_vol_tdata(s_vol_tdata),
    .s_vol_tvalid(s_vol_tvalid),
    .s_vol_tlast(s_vol_tlast),
    .s_vol_tuser(s_vol_tuser),
    .s_vol_tready(s_vol_tready),
    .s_desc_data(s_desc_data),
    .s_desc_valid(s_desc_valid),
    .s_desc_ready(s_desc_ready),
    .m_blend_tdata(m_blend_tdata),
    .m_blend_tvalid(m_blend_tvalid),
    .m_blend_tlast(m_blend_tlast),
    .m_blend_tready(m_blend_tready),
    .m_res_data(m_res_data),
    .m_res_valid(m_res_valid),
    .m_res_last(m_res_last),
    .m_res_ready(m_res_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real core_period;
  bit stall_mode;
  bit bank_clocks;
  int errors;
  int lanes;
  logic [31:0] random_state [6];

  // case data
  logic [127:0] case_volume [CASES][PAIR_BEATS];
  logic [63:0] case_record [CASES][RECORD_WORDS];
  logic [31:0] case_config [CASES][8];
  bit case_loaded [CASES];
  logic [127:0] file_volume [PAIR_BEATS];
  logic [127:0] file_blend [BLEND_BEATS];
  logic [63:0] file_record [RECORD_WORDS];
  logic [31:0] file_config [8];

  // pairs
  typedef struct {
    int case_id;
    logic [63:0] descriptor;
    logic [15:0] tag;
    logic [1:0] seam;
    int lead_beats;
    bit marked;
    int moving_beats;
    bit moving_last;
    int fixed_beats;
    bit fixed_last;
    int hold_for;
    logic [7:0] error_flags;
    int state;
    logic [31:0] ramp;
    logic [3:0][63:0] record;
    logic [63:0] record_seen;
    bit load_over;
    longint load_end_cycle;
    int loaded_beats;
    int discarded_beats;
    int mark_wait_cycles;
    longint accept_cycle;
    longint first_beat_cycle;
    longint last_beat_cycle;
    longint last_blend_cycle;
    int iterations;
  } pair_t;

  pair_t pairs [$];
  int pair_writes [$];
  int descriptor_queue [$];
  int volume_queue [$];
  int pairs_sent;
  int pairs_finished;
  logic [127:0] blend_expected [BLEND_BEATS];
  logic [127:0] blend_seen [BLEND_BEATS];

  // core domain state
  longint core_cycle;
  int core_low_edges;
  int core_high_edges;
  bit core_in_reset;
  bit core_acted;
  int current;
  int load_state;
  int load_count;
  longint load_window;
  int segment_beats;
  bit segment_marked;
  bit moving_ended;
  int lost_pending;
  int volume_taken;
  int blend_count;
  int record_count;
  bit blend_held;
  logic [128:0] blend_held_value;
  bit record_held;
  logic [64:0] record_held_value;
  bit volume_fired;
  bit descriptor_fired;
  int volume_id;
  int volume_index;
  int volume_gap;
  int descriptor_id;
  int descriptor_delay;
  bit blend_sink_hold;
  bit record_sink_hold;

  // bank accesses of the pair in progress, or of the idle time between pairs
  bit access_check;
  int account_pair;
  longint account_close;
  int account_start;
  bit account_reported;
  int account_reads [BANKS];
  int account_writes [BANKS];
  int accounts_checked;
  int passes_checked;

  // register domain state
  bit reg_clock_stopped;
  bit reg_entering;
  int reg_low_edges;
  int reg_high_edges;
  bit reg_in_reset;
  bit reg_acted;
  int core_fall_reg_edges;
  realtime reg_fall_time;
  realtime reg_rise_time;
  realtime reg_release_time;
  bit reg_hold_through_reset;
  bit request_pending = 0;
  bit request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  bit request_now;
  logic [31:0] request_value;
  bit request_acknowledged;

  // register model
  logic [31:0] model_ctrl;
  logic [31:0] model_ramp [3];
  bit ctrl_known;
  bit ramp_known [3];
  logic [3:0] model_sticky;
  logic [31:0] model_pairs;
  logic [31:0] model_last;
  logic [9:0] model_last_flags;
  bit model_busy;
  realtime busy_settle_time;
  realtime copies_settle_time;
  realtime sticky_settle_time;
  bit sticky_cut;
  bit copies_uncertain;
  int ready_state;
  realtime ready_settle_time;

  function automatic logic [31:0] draw(int stream, logic [31:0] range);
    random_state[stream] = next_random(random_state[stream]);
    return range == 0 ? random_state[stream] : random_state[stream] % range;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // case files

  function automatic string case_name(int case_id);
    case (case_id)
      CASE_WALK8: return "walk8";
      CASE_EDGE3: return "edge3";
      CASE_CONV_FAST: return "conv_fast";
      CASE_SMOOTH: return "smooth";
      CASE_FLAT: return "flat";
      CASE_NEGATIVE: return "negative";
      CASE_BRIGHT: return "bright";
      CASE_RAMP_Y: return "ramp_y";
      CASE_RAMP_Z: return "ramp_z";
      CASE_TIE: return "tie";
      CASE_RAMP_X: return "ramp_x";
      default: return "walk8_edge";
    endcase
  endfunction

  function automatic bit blank_line(string line);
    for (int index = 0; index < line.len(); index++) begin
      if (line[index] != " " && line[index] != "\t" && line[index] != "\n" && line[index] != "\r") begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int data_lines(string path);
    int file;
    int count = 0;
    string line;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (blank_line(line)) continue;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic bit check_file(string path, int expected);
    int count = data_lines(path);
    if (count < 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return 0;
    end
    if (count != expected) begin
      fail($sformatf("case file %s has %0d data lines, expected %0d", path, count, expected));
      return 0;
    end
    return 1;
  endfunction

  function automatic int moving_voxel(int case_id, int x, int y, int z);
    logic [127:0] beat = case_volume[case_id][z * PLANE_BEATS + y * ROW_BEATS + x / 16];
    return int'(beat[8 * (x % 16) +: 8]);
  endfunction

  function automatic int fixed_voxel(int case_id, int x, int y, int z);
    logic [127:0] beat = case_volume[case_id][MOVING_BEATS + z * PLANE_BEATS + y * ROW_BEATS + x / 16];
    return int'(beat[8 * (x % 16) +: 8]);
  endfunction

  function automatic void compute_blend(int case_id, int sx, int sy, int sz, logic [31:0] ramp);
    for (int beat = 0; beat < BLEND_BEATS; beat++) begin
      logic [127:0] value;
      for (int lane = 0; lane < 16; lane++) begin
        int voxel = 16 * beat + lane;
        int x = 4 + voxel % 56;
        int y = 4 + (voxel / 56) % 40;
        int z = voxel / 2240;
        int fixed = fixed_voxel(case_id, x, y, z);
        int moving = moving_voxel(case_id, x + sx, y + sy, z + 4 + sz);
        value[8 * lane +: 8] = blend_voxel(fixed, moving, ramp_weight(ramp, x, y, z));
      end
      blend_expected[beat] = value;
    end
  endfunction

  function automatic int record_shift(logic [63:0] word, int low);
    return int'($signed(word[low +: 4]));
  endfunction

  function automatic void load_case(int case_id);
    string stem = {"tests/cases/", case_name(case_id)};
    logic [63:0] word;
    if (case_loaded[case_id]) return;
    if (case_id == CASE_RAMP_X) begin
      flat_case(case_id, 8'd100, 8'd200, RAMP_X);
      return;
    end
    if (!check_file({stem, ".vol.hex"}, PAIR_BEATS)) return;
    if (!check_file({stem, ".blend.hex"}, BLEND_BEATS)) return;
    if (!check_file({stem, ".rec.hex"}, RECORD_WORDS)) return;
    if (!check_file({stem, ".cfg.hex"}, 8)) return;
    $readmemh({stem, ".vol.hex"}, file_volume);
    $readmemh({stem, ".blend.hex"}, file_blend);
    $readmemh({stem, ".rec.hex"}, file_record);
    $readmemh({stem, ".cfg.hex"}, file_config);
    for (int index = 0; index < PAIR_BEATS; index++) case_volume[case_id][index] = file_volume[index];
    for (int index = 0; index < RECORD_WORDS; index++) case_record[case_id][index] = file_record[index];
    for (int index = 0; index < 8; index++) case_config[case_id][index] = file_config[index];
    case_loaded[case_id] = 1;

    // the case must agree with itself and with the blend rule of the specification
    word = file_record[0];
    if (word[17:16] != file_config[0][17:16] || word[15:0] != file_config[0][15:0]) begin
      fail($sformatf("case %s: record tag and seam differ from the descriptor", case_name(case_id)));
    end
    if (int'(word[35:32]) != int'(file_config[2]) || word[31:24] != file_config[3][7:0]) begin
      fail($sformatf("case %s: record iterations or flags differ from the configuration", case_name(case_id)));
    end
    compute_blend(case_id, record_shift(word, 40), record_shift(word, 44), record_shift(word, 48), file_config[1]);
    for (int beat = 0; beat < BLEND_BEATS; beat++) begin
      if (blend_expected[beat] !== file_blend[beat]) begin
        fail($sformatf("case %s: blended beat %0d of the case file %h differs from the blend rule %h",
                       case_name(case_id), beat, file_blend[beat], blend_expected[beat]));
        break;
      end
    end
  endfunction

  // both slabs are flat, so the search is unranked in iteration 1 with shift 0
  // and num, den and den_f all 0, and the record is typed from those rules
  function automatic void flat_case(int case_id, logic [7:0] moving, logic [7:0] fixed, logic [31:0] ramp);
    for (int index = 0; index < PAIR_BEATS; index++) begin
      case_volume[case_id][index] = {16{index < MOVING_BEATS ? moving : fixed}};
    end
    case_record[case_id][0] = record_word0(16'h0, 2'd0, 8'h08, 1, 0, 0, 0);
    for (int word = 1; word < RECORD_WORDS; word++) case_record[case_id][word] = 64'h0;
    case_config[case_id][0] = 32'h0;
    case_config[case_id][1] = ramp;
    case_config[case_id][2] = 1;
    case_config[case_id][3] = 32'h08;
    for (int word = 4; word < 8; word++) case_config[case_id][word] = 32'h0;
    case_loaded[case_id] = 1;
  endfunction

  // pair creation

  function automatic int new_pair(int case_id, int seam = -1, int moving_beats = MOVING_BEATS,
                                  int fixed_beats = FIXED_BEATS);
    pair_t pair;
    logic [63:0] word;
    pair.case_id = case_id;
    pair.tag = 16'(draw(STREAM_MAIN, 0));
    pair.seam = seam < 0 ? case_config[case_id][0][17:16] : 2'(seam);
    pair.descriptor = {draw(STREAM_MAIN, 0), draw(STREAM_MAIN, 0)};
    pair.descriptor[17:0] = {pair.seam, pair.tag};
    pair.lead_beats = 0;
    pair.marked = 1;
    pair.moving_beats = moving_beats;
    pair.moving_last = 1;
    pair.fixed_beats = fixed_beats;
    pair.fixed_last = 1;
    pair.hold_for = -1;
    pair.error_flags = pair.seam == 2'd3 ? FLAG_SEAM : 8'h00;
    pair.state = PAIR_QUEUED;
    pair.ramp = 32'h0;
    if (pair.error_flags != 0) begin
      pair.record[0] = record_word0(pair.tag, pair.seam, pair.error_flags, 0, 0, 0, 0);
      pair.record[1] = 64'h0;
      pair.record[2] = 64'h0;
      pair.record[3] = 64'h0;
    end else begin
      word = case_record[case_id][0];
      word[17:0] = {pair.seam, pair.tag};
      pair.record[0] = word;
      pair.record[1] = case_record[case_id][1];
      pair.record[2] = case_record[case_id][2];
      pair.record[3] = case_record[case_id][3];
    end
    pair.record_seen = '0;
    pair.load_over = 0;
    pair.load_end_cycle = -1;
    pair.loaded_beats = 0;
    pair.discarded_beats = 0;
    pair.mark_wait_cycles = 0;
    pair.accept_cycle = -1;
    pair.first_beat_cycle = -1;
    pair.last_beat_cycle = -1;
    pair.last_blend_cycle = -1;
    pair.iterations = -1;
    pairs.push_back(pair);
    repeat (BANKS) pair_writes.push_back(0);
    return pairs.size() - 1;
  endfunction

  function automatic int case_seam(int case_id);
    return int'(case_config[case_id][0][17:16]);
  endfunction

  function automatic logic [31:0] case_ramp(int case_id);
    return case_config[case_id][1];
  endfunction

  function automatic int stream_beats(int id);
    return pairs[id].lead_beats + pairs[id].moving_beats + pairs[id].fixed_beats;
  endfunction

  // {s_vol_tuser, s_vol_tlast, s_vol_tdata} of beat index of the pair's stream
  function automatic logic [129:0] pair_beat(int id, int index);
    int moving_beats = pairs[id].moving_beats;
    int fixed_beats = pairs[id].fixed_beats;
    int case_id = pairs[id].case_id;
    logic [127:0] filler;
    filler = {mix(id, index), mix(index, 1), mix(index, 2), mix(id, 3)};
    if (index < pairs[id].lead_beats) return {1'b0, index % 7 == 3, filler};
    index -= pairs[id].lead_beats;
    if (index < moving_beats) begin
      return {index == 0 && pairs[id].marked, pairs[id].moving_last && index == moving_beats - 1,
              index < MOVING_BEATS ? case_volume[case_id][index] : filler};
    end
    index -= moving_beats;
    return {1'b0, pairs[id].fixed_last && index == fixed_beats - 1,
            index < FIXED_BEATS ? case_volume[case_id][MOVING_BEATS + index] : filler};
  endfunction

  function automatic void send_pair(int id);
    descriptor_queue.push_back(id);
    volume_queue.push_back(id);
    pairs_sent++;
  endfunction

  function automatic void send_volume_only(int id);
    volume_queue.push_back(id);
  endfunction

  function automatic void send_descriptor_only(int id);
    descriptor_queue.push_back(id);
    pairs_sent++;
  endfunction

  // bank access accounts

  function automatic int bank_count(int bank, bit write);
    int count = 0;
    foreach (bank_number[index]) begin
      if (bank_number[index] == bank) count += write ? bank_writes[index] : bank_reads[index];
    end
    return count;
  endfunction

  function automatic void open_account(int id);
    account_pair = id;
    account_close = -1;
    account_start = bank_accesses;
    account_reported = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      account_reads[bank] = bank_count(bank, 0);
      account_writes[bank] = bank_count(bank, 1);
    end
  endfunction

  // A finished pair must match its counts exactly. A dropped pair may stop
  // short of them, but never reads before its load is over or beyond eight
  // iterations and the blend.
  function automatic void close_account();
    int id = account_pair;
    bit finished;
    int passes;
    string line;
    if (!access_check) return;
    if (id < 0) begin
      open_account(-1);
      return;
    end
    finished = pairs[id].state == PAIR_DONE;
    passes = 9;
    if (!pairs[id].load_over || pairs[id].error_flags != 0) passes = 0;
    else if (finished) passes = pairs[id].iterations + 1;
    line = $sformatf("bank accesses of pair %0d (%s, flags %h, %0d passes):", id,
                     finished ? "finished" : "dropped", pairs[id].error_flags, passes);
    for (int bank = 0; bank < BANKS; bank++) begin
      int reads = bank_count(bank, 0) - account_reads[bank];
      int writes = bank_count(bank, 1) - account_writes[bank];
      int read_limit = passes * pass_reads(bank);
      int write_limit = pair_writes[BANKS * id + bank];
      line = {line, $sformatf(" %0d/%0d", reads, writes)};
      if (finished ? reads != read_limit : reads > read_limit) begin
        fail($sformatf("%s read %0d times for pair %0d, expected %s%0d", bank_name(bank), reads, id,
                       finished ? "" : "at most ", read_limit));
      end
      if (finished ? writes != write_limit : writes > write_limit) begin
        fail($sformatf("%s written %0d times for pair %0d, expected %s%0d", bank_name(bank), writes, id,
                       finished ? "" : "at most ", write_limit));
      end
    end
    $display("%s", line);
    accounts_checked++;
    if (finished) passes_checked += passes;
    open_account(-1);
  endfunction

  function automatic void check_idle_banks();
    if (!access_check || account_pair >= 0 || account_reported || bank_accesses == account_start) return;
    account_reported = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      int reads = bank_count(bank, 0) - account_reads[bank];
      int writes = bank_count(bank, 1) - account_writes[bank];
      if (reads != 0 || writes != 0) begin
        fail($sformatf("%s got %0d reads and %0d writes with no pair in progress", bank_name(bank), reads, writes));
      end
    end
  endfunction

  // acceptance and completion

  function automatic void accept_pair(int id);
    logic [63:0] word;
    current = id;
    volume_taken = 0;
    blend_count = 0;
    record_count = 0;
    pairs[id].state = PAIR_ACCEPTED;
    pairs[id].accept_cycle = core_cycle;
    if (access_check) begin
      check_idle_banks();
      open_account(id);
    end
    if (ctrl_known && model_ctrl[0] == 1'b0) fail("descriptor accepted while CTRL.enable is 0");
    if (pairs[id].seam != 2'd3) begin
      if (!ramp_known[pairs[id].seam]) begin
        fail($sformatf("testbench order: descriptor accepted while a write to RAMP%0d is pending", pairs[id].seam));
      end
      pairs[id].ramp = model_ramp[pairs[id].seam];
    end
    load_state = LOAD_WAIT;
    load_count = 0;
    load_window = core_cycle + 3;
    if (pairs[id].error_flags == 0) begin
      word = pairs[id].record[0];
      compute_blend(pairs[id].case_id, record_shift(word, 40), record_shift(word, 44), record_shift(word, 48),
                    pairs[id].ramp);
    end
    model_busy = 1;
    busy_settle_time = $realtime + 16 * REG_PERIOD;
  endfunction

  function automatic bit near_reg_reset_edge();
    realtime window = 5 * REG_PERIOD;
    return ($realtime - reg_fall_time < window) || ($realtime - reg_rise_time < window);
  endfunction

  function automatic void complete_pair(int id);
    logic [63:0] word = pairs[id].record[0];
    pairs[id].state = PAIR_DONE;
    pairs_finished++;
    current = -1;
    close_account();
    model_busy = 0;
    busy_settle_time = $realtime + 16 * REG_PERIOD;
    if (near_reg_reset_edge()) begin
      copies_uncertain = 1;
    end else if (rst_reg_n) begin
      model_pairs++;
      model_last = {word[51:48], word[47:44], word[43:40], word[35:32], word[15:0]};
      model_last_flags = {word[17:16], word[31:24]};
      model_sticky |= {word[30], word[26:24]};
      copies_settle_time = $realtime + 16 * REG_PERIOD;
      sticky_settle_time = copies_settle_time;
      if (!rst_core_n) sticky_cut = 1;
    end
  endfunction

  // accesses still in flight when the reset acts count for the dropped pair
  function automatic void drop_pair();
    if (current >= 0) begin
      pairs[current].state = PAIR_DROPPED;
      pairs_finished++;
      current = -1;
      account_close = core_cycle + 2;
    end
    blend_held = 0;
    record_held = 0;
    model_busy = 0;
    load_state = LOAD_IDLE;
  endfunction

  // the load of a pair is over, with the framing flags found
  function automatic void end_load(int id, logic [7:0] framing);
    pairs[id].error_flags |= framing;
    pairs[id].load_over = 1;
    pairs[id].load_end_cycle = core_cycle;
    if (pairs[id].error_flags != 0) begin
      pairs[id].record[0] = record_word0(pairs[id].tag, pairs[id].seam, pairs[id].error_flags, 0, 0, 0, 0);
      pairs[id].record[1] = 64'h0;
      pairs[id].record[2] = 64'h0;
      pairs[id].record[3] = 64'h0;
    end
    load_state = LOAD_IDLE;
  endfunction

  function automatic void count_beat(bit loaded);
    if (volume_id < 0) return;
    pairs[volume_id].last_beat_cycle = core_cycle;
    if (loaded) pairs[volume_id].loaded_beats++;
    else pairs[volume_id].discarded_beats++;
  endfunction

  // core domain checks

  function automatic void check_core_reset_values();
    if (s_vol_tready !== 1'b0) fail("s_vol_tready is not 0 while the core domain is in reset");
    if (s_desc_ready !== 1'b0) fail("s_desc_ready is not 0 while the core domain is in reset");
    if (m_blend_tvalid !== 1'b0 || m_blend_tlast !== 1'b0) fail("m_blend_tvalid or m_blend_tlast is not 0 in core reset");
    if (m_res_valid !== 1'b0 || m_res_last !== 1'b0) fail("m_res_valid or m_res_last is not 0 in core reset");
  endfunction

  function automatic void check_core_known();
    if ($isunknown({s_vol_tready, s_desc_ready, m_blend_tvalid, m_blend_tlast, m_res_valid, m_res_last, scan_out})) begin
      fail($sformatf("a core control output is unknown after reset: readies %b%b, blend %b%b, record %b%b, scan_out %h",
                     s_vol_tready, s_desc_ready, m_blend_tvalid, m_blend_tlast, m_res_valid, m_res_last, scan_out));
    end
  endfunction

  // segments of the accepted beats, and whether this beat ends a lost pair
  function automatic bit count_segment(bit marked, bit last);
    bit lost;
    if (marked) begin
      segment_beats = 0;
      segment_marked = 1;
    end
    if (segment_beats < 4095) segment_beats++;
    if (!last) return 0;
    lost = !segment_marked && segment_beats == FIXED_BEATS && moving_ended;
    moving_ended = !segment_marked && segment_beats == MOVING_BEATS;
    segment_beats = 0;
    segment_marked = 0;
    return lost;
  endfunction

  function automatic void clear_segments();
    segment_beats = 0;
    segment_marked = 0;
    moving_ended = 0;
    lost_pending = 0;
  endfunction

  function automatic void note_write(int id, bit fixed, int beat);
    pair_writes[BANKS * id + load_bank(fixed, beat)]++;
  endfunction

  // s_vol_tready is the inverse of s_vol_tuser, except from the third edge
  // after a descriptor until its marked beat or its retire, where it is 1,
  // and for five edges after the core reset pin rises, where it may still be 0
  function automatic void check_volume(int pair_before);
    bit expected;
    bit taken;
    bit lost;
    bit starting = load_state == LOAD_WAIT && core_cycle == load_window - 1;
    bit waiting = load_state == LOAD_WAIT && core_cycle >= load_window;
    expected = waiting ? 1'b1 : !s_vol_tuser;
    if (core_high_edges <= 5) begin
      if (s_vol_tready === 1'b1 && !expected) fail("s_vol_tready is 1 for a marked beat after the core reset");
    end else if (s_vol_tready !== expected) begin
      fail($sformatf("s_vol_tready is %b with s_vol_tuser %b, expected %b (load state %0d)",
                     s_vol_tready, s_vol_tuser, expected, load_state));
    end
    taken = s_vol_tvalid && s_vol_tready === 1'b1;
    if (taken) volume_fired = 1;

    // retire in the load_start cycle or while waiting
    // A lost pair that retires the descriptor in its own last cycle is not
    // counted, so a retire with a pending pair and a new one leaves the count.
    lost = taken && count_segment(s_vol_tuser, s_vol_tlast);
    if ((starting && lost_pending > 0) || ((starting || waiting) && lost)) begin
      if (!lost) lost_pending--;
      end_load(pair_before, FLAG_LOST);
    end else if (lost && lost_pending < 15) begin
      lost_pending++;
    end

    // a marked beat offered in a load ends it and waits
    if (s_vol_tvalid && s_vol_tuser && !taken) begin
      if (volume_id >= 0) pairs[volume_id].mark_wait_cycles++;
      if (load_state == LOAD_MOVING || load_state == LOAD_FIXED) end_load(pair_before, FLAG_SHORT);
    end
    if (!taken) return;

    case (load_state)
      LOAD_WAIT: begin
        if (s_vol_tuser) begin
          if (volume_id != pair_before) fail("the marked beat of another pair was taken for the accepted descriptor");
          pairs[pair_before].first_beat_cycle = core_cycle;
          note_write(pair_before, 0, 0);
          count_beat(1);
          volume_taken = 1;
          load_state = LOAD_MOVING;
          load_count = 1;
          if (s_vol_tlast) end_load(pair_before, FLAG_SHORT);
        end else begin
          count_beat(0);
        end
      end
      LOAD_MOVING: begin
        if (volume_id != pair_before) fail("a beat of another pair was loaded into the pair in progress");
        note_write(pair_before, 0, load_count);
        count_beat(1);
        volume_taken++;
        load_count++;
        if (s_vol_tlast && load_count == MOVING_BEATS) begin
          load_state = LOAD_FIXED;
          load_count = 0;
        end else if (s_vol_tlast) begin
          end_load(pair_before, FLAG_SHORT);
        end else if (load_count == MOVING_BEATS) begin
          end_load(pair_before, FLAG_LONG);
        end
      end
      LOAD_FIXED: begin
        if (volume_id != pair_before) fail("a beat of another pair was loaded into the pair in progress");
        note_write(pair_before, 1, load_count);
        count_beat(1);
        volume_taken++;
        load_count++;
        if (s_vol_tlast) begin
          end_load(pair_before, load_count == FIXED_BEATS ? 8'h00 : FLAG_SHORT);
        end else if (load_count == FIXED_BEATS) begin
          end_load(pair_before, FLAG_LONG);
        end
      end
      default: count_beat(0);
    endcase
  endfunction

  function automatic void check_blend(int pair_before);
    logic [128:0] value = {m_blend_tlast, m_blend_tdata};
    if (blend_held && (m_blend_tvalid !== 1'b1 || value !== blend_held_value)) begin
      fail("m_blend_tvalid fell or the beat changed while m_blend_tready was 0");
    end
    blend_held = m_blend_tvalid === 1'b1 && !m_blend_tready;
    blend_held_value = value;
    if (m_blend_tvalid !== 1'b1) return;
    if (pair_before < 0) begin
      fail("m_blend_tvalid is 1 with no pair in progress");
      return;
    end
    if (pairs[pair_before].error_flags != 0) begin
      fail("m_blend_tvalid is 1 for a pair with a seam or framing error");
      return;
    end
    if (!m_blend_tready) return;
    if (blend_count >= BLEND_BEATS) begin
      fail("more than 560 blended beats in a pair");
      return;
    end
    blend_seen[blend_count] = m_blend_tdata;
    if (m_blend_tdata !== blend_expected[blend_count]) begin
      fail($sformatf("%s blended beat %0d is %h, expected %h", case_name(pairs[pair_before].case_id),
                     blend_count, m_blend_tdata, blend_expected[blend_count]));
    end
    if (m_blend_tlast !== (blend_count == BLEND_BEATS - 1)) begin
      fail($sformatf("m_blend_tlast is %b on blended beat %0d", m_blend_tlast, blend_count));
    end
    if (blend_count == BLEND_BEATS - 1) pairs[pair_before].last_blend_cycle = core_cycle;
    blend_count++;
  endfunction

  // the first record word follows the last blended beat at E + 3, or the end
  // of an error pair's load at E + 4, so it is sampled at E + 4 or E + 5
  function automatic void check_record(int pair_before, int blend_before);
    logic [64:0] value = {m_res_last, m_res_data};
    logic [63:0] expected;
    longint due = -1;
    if (record_held && (m_res_valid !== 1'b1 || value !== record_held_value)) begin
      fail("m_res_valid fell or the record word changed while m_res_ready was 0");
    end
    record_held = m_res_valid === 1'b1 && !m_res_ready;
    record_held_value = value;
    if (pair_before >= 0 && record_count == 0) begin
      if (pairs[pair_before].error_flags != 0 && pairs[pair_before].load_over) due = pairs[pair_before].load_end_cycle + 5;
      if (pairs[pair_before].error_flags == 0 && blend_before == BLEND_BEATS) due = pairs[pair_before].last_blend_cycle + 4;
      if (core_cycle == due && m_res_valid !== 1'b1) begin
        fail($sformatf("first record word not offered in time after the %s",
                       pairs[pair_before].error_flags != 0 ? "end of the load" : "last blended beat"));
      end
    end
    if (m_res_valid !== 1'b1) return;
    if (pair_before < 0) begin
      fail("m_res_valid is 1 with no pair in progress");
      return;
    end
    if (pairs[pair_before].error_flags == 0 && blend_before < BLEND_BEATS) begin
      fail($sformatf("record word offered after %0d of 560 blended beats", blend_before));
    end
    if (pairs[pair_before].error_flags != 0 && !pairs[pair_before].load_over) begin
      fail("record word of an error pair offered before its load is over");
    end
    if (record_count == 0 && (due < 0 || core_cycle < due)) begin
      fail($sformatf("first record word offered early, %0d cycles before it is due", due - core_cycle));
    end
    if (!m_res_ready) return;
    expected = pairs[pair_before].record[record_count];
    if (m_res_data !== expected) begin
      fail($sformatf("%s record word %0d is %h, expected %h", case_name(pairs[pair_before].case_id),
                     record_count, m_res_data, expected));
    end
    if (m_res_last !== (record_count == RECORD_WORDS - 1)) begin
      fail($sformatf("m_res_last is %b on record word %0d", m_res_last, record_count));
    end
    if (record_count == 0) begin
      pairs[pair_before].iterations = int'(m_res_data[35:32]);
      pairs[pair_before].record_seen = m_res_data;
    end
    record_count++;
    if (record_count == RECORD_WORDS) complete_pair(pair_before);
  endfunction

  function automatic void check_descriptor(int pair_before);
    if (s_desc_ready === 1'b1) begin
      if (pair_before >= 0) fail("s_desc_ready is 1 while a pair is in progress");
      if (reg_in_reset) fail("s_desc_ready is 1 while the register domain is in reset");
      if (ctrl_known && model_ctrl[0] == 1'b0) fail("s_desc_ready is 1 while CTRL.enable is 0");
    end
    if (s_desc_valid && s_desc_ready === 1'b1) begin
      descriptor_fired = 1;
      if (pair_before < 0 && !reg_in_reset) accept_pair(descriptor_id);
    end
  endfunction

  always @(posedge clk_core) begin
    int pair_before;
    int blend_before;
    bit entering;
    core_cycle++;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      if (core_in_reset && core_high_edges > 2) core_in_reset = 0;
    end
    // the domain is in reset from the fourth rising edge after the pin falls, so values sampled from the fifth on are reset values
    entering = !rst_core_n && core_low_edges == 4 && !core_in_reset;

    // the gate passes every edge while scan_en is high
    bank_check_armed = core_acted && scan_en === 1'b0;

    pair_before = current;
    blend_before = blend_count;
    if (core_acted) begin
      check_core_known();
      if (core_in_reset) begin
        check_core_reset_values();
      end else begin
        check_volume(pair_before);
        check_blend(pair_before);
        check_record(pair_before, blend_before);
        check_descriptor(pair_before);
      end
    end

    if (entering) begin
      core_in_reset = 1;
      core_acted = 1;
      drop_pair();
      clear_segments();
    end

    if (account_close >= 0 && core_cycle >= account_close) close_account();
    check_idle_banks();
  end

  // The bank clock and access checks are bound to the macros from a file of
  // their own, which only the runs with +bank_clocks compile, because the
  // sign-off runs of this bench must not reach inside the design.
  function automatic void check_bank_clocks();
    bit [BANKS-1:0] found;
    found = '0;
    if (bank_index.num() != BANKS) begin
      fail($sformatf("the bank clock check is bound to %0d macros, expected %0d", bank_index.num(), BANKS));
    end
    foreach (bank_index[path]) begin
      int bank = bank_index[path];
      int idle = bank_idle_cycles[bank];
      if (bank_number[bank] < 0 || found[bank_number[bank]]) fail($sformatf("no bank or a second one is named by %s", path));
      else found[bank_number[bank]] = 1;
      if (bank_idle_start[bank] >= 0.0) idle += idle_periods(bank_idle_start[bank]);
      $display("bank clock %s: %0d access edges, %0d idle cycles, %0d edges with ce_in low",
               path, bank_access_edges[bank], idle, bank_idle_edges[bank]);
      if (bank_idle_edges[bank] != 0) fail($sformatf("%s got %0d clock edges with ce_in low", path, bank_idle_edges[bank]));
      if (bank_access_edges[bank] == 0) fail($sformatf("%s got no access", path));
      if (idle == 0) fail($sformatf("%s had no idle cycle", path));
    end
  endfunction

  // core domain sources and sinks

  // the source sends every beat of a pair, also after a framing error or a
  // core reset, but withdraws a dropped pair whose marked beat was not taken,
  // and a dropped pair without its mark that it has not started
  function automatic bit volume_held(int id);
    int other = pairs[id].hold_for;
    return other >= 0 && (pairs[other].state == PAIR_QUEUED || pairs[other].state == PAIR_ACCEPTED);
  endfunction

  function automatic void drive_volume();
    logic [129:0] beat;
    if (volume_fired) begin
      volume_fired = 0;
      s_vol_tvalid = 0;
      if (volume_id >= 0) volume_index++;
    end
    if (volume_id >= 0) begin
      if (volume_index >= stream_beats(volume_id) ||
          (pairs[volume_id].state == PAIR_DROPPED && pairs[volume_id].first_beat_cycle < 0 &&
           (pairs[volume_id].marked || volume_index == 0))) begin
        volume_id = -1;
        s_vol_tvalid = 0;
      end
    end
    if (!rst_core_n && !core_in_reset) begin
      s_vol_tvalid = 0;
      return;
    end
    while (volume_id < 0 && volume_queue.size() > 0 && !volume_held(volume_queue[0])) begin
      volume_id = volume_queue.pop_front();
      volume_index = 0;
      if (pairs[volume_id].state == PAIR_DROPPED) volume_id = -1;
    end
    if (volume_id < 0) begin
      s_vol_tvalid = 0;
      return;
    end
    if (s_vol_tvalid) return;
    if (stall_mode) begin
      if (volume_gap > 0) begin
        volume_gap--;
        return;
      end
      if (draw(STREAM_VOLUME, 8) == 0) begin
        volume_gap = int'(draw(STREAM_VOLUME, 12));
        return;
      end
    end
    beat = pair_beat(volume_id, volume_index);
    s_vol_tvalid = 1;
    s_vol_tuser = beat[129];
    s_vol_tlast = beat[128];
    s_vol_tdata = beat[127:0];
  endfunction

  function automatic void drive_descriptor();
    if (descriptor_fired) begin
      descriptor_fired = 0;
      s_desc_valid = 0;
      descriptor_id = -1;
    end
    if (s_desc_valid) return;
    if (descriptor_queue.size() == 0) return;
    if (stall_mode) begin
      if (descriptor_delay < 0) descriptor_delay = int'(draw(STREAM_DESCRIPTOR, 40));
      if (descriptor_delay > 0) begin
        descriptor_delay--;
        return;
      end
      descriptor_delay = -1;
    end
    descriptor_id = descriptor_queue.pop_front();
    s_desc_valid = 1;
    s_desc_data = pairs[descriptor_id].descriptor;
  endfunction

  always @(negedge clk_core) begin
    drive_volume();
    drive_descriptor();
    if (blend_sink_hold) m_blend_tready = 0;
    else if (stall_mode) m_blend_tready = draw(STREAM_BLEND, 3) != 0;
    else m_blend_tready = 1;
    if (record_sink_hold) m_res_ready = 0;
    else if (stall_mode) m_res_ready = draw(STREAM_RECORD, 2) != 0;
    else m_res_ready = 1;
  end

  // register domain checks

  function automatic void reset_register_model();
    model_ctrl = 0;
    for (int seam = 0; seam < 3; seam++) begin
      model_ramp[seam] = RAMP_RESET;
      ramp_known[seam] = 1;
    end
    ctrl_known = 1;
    model_sticky = 0;
    model_pairs = 0;
    model_last = 0;
    model_last_flags = 0;
    copies_uncertain = 0;
    ready_state = READY_UNKNOWN;
  endfunction

  always @(posedge reg_clock) begin
    bit entering;
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_high_edges++;
      reg_low_edges = 0;
      if (reg_in_reset && reg_high_edges > 2) reg_in_reset = 0;
    end
    entering = !rst_reg_n && reg_low_edges == 4 && !reg_in_reset;

    if (!rst_core_n) begin
      core_fall_reg_edges++;
      if (core_fall_reg_edges == 4) begin
        ready_state = READY_LOW;
        ready_settle_time = $realtime;
        model_busy = 0;
        model_pairs = 0;
        model_last = 0;
        model_last_flags = 0;
        busy_settle_time = $realtime;
        copies_settle_time = $realtime;
      end
    end else begin
      if (core_fall_reg_edges > 0) ready_state = READY_UNKNOWN;
      core_fall_reg_edges = 0;
    end

    if (reg_acted) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown after reset");
      if (reg_in_reset) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) fail("reg_ack or reg_rdata is not 0 while the register domain is in reset");
      end else begin
        if (reg_ack === 1'b1 && reg_req !== 1'b1 && !near_reg_reset_edge()) fail("reg_ack is 1 without a request");
        if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) fail("reg_rdata is not 0 outside an acknowledge");
      end
    end

    if (entering) reg_entering = 1;
  end

  // the reset state is taken at the falling edge, because under test clocking
  // the core checks of the same rising edge must still see the state before it
  always @(negedge reg_clock) begin
    if (reg_entering) begin
      reg_entering = 0;
      reg_in_reset = 1;
      reg_acted = 1;
      reset_register_model();
    end
  end

  always @(negedge rst_reg_n) reg_fall_time = $realtime;

  always @(posedge rst_reg_n) begin
    reg_rise_time = $realtime;
    busy_settle_time = $realtime + 17 * REG_PERIOD;
    copies_settle_time = $realtime;
    sticky_settle_time = $realtime;
  end

  // The sticky bits keep their own settle time, because a core reset does not
  // clear them. A record that the reset cuts off from the register side may
  // set them up to 16 cycles after the pin rises.
  always @(negedge rst_core_n) begin
    busy_settle_time = 1.0e12;
    copies_settle_time = 1.0e12;
    if (sticky_settle_time > $realtime) sticky_cut = 1;
  end

  always @(posedge rst_core_n) begin
    if (sticky_cut && sticky_settle_time < $realtime + 16 * REG_PERIOD) sticky_settle_time = $realtime + 16 * REG_PERIOD;
    sticky_cut = 0;
  end

  // register expectations

  function automatic void expected_register(logic [7:0] address, realtime start,
                                            output logic [31:0] value, output logic [31:0] mask);
    bit busy_settled = start >= busy_settle_time;
    bit copies_settled = start >= copies_settle_time && !copies_uncertain;
    bit sticky_settled = start >= sticky_settle_time && !copies_uncertain;
    value = 32'h0;
    mask = 32'hFFFF_FFFF;
    case ({address[7:2], 2'b00})
      ADDR_ID: begin
        value = {ID_UPPER, 8'(lanes)};
        if (lanes == 0) mask = 32'hFFFF_FF00;
      end
      ADDR_CTRL: value = {31'h0, model_ctrl[0]};
      ADDR_STATUS: begin
        value = {20'h0, model_sticky, 6'h0, ready_state == READY_HIGH, model_busy};
        if (!busy_settled) mask[0] = 0;
        if (ready_state == READY_UNKNOWN || start < ready_settle_time) mask[1] = 0;
        if (!sticky_settled) mask[11:8] = 4'b0000;
      end
      ADDR_PAIRS: begin
        value = model_pairs;
        if (!copies_settled) mask = 0;
      end
      ADDR_LAST: begin
        value = model_last;
        if (!copies_settled) mask = 0;
      end
      ADDR_LAST_FLAGS: begin
        value = {22'h0, model_last_flags};
        if (!copies_settled) mask = 0;
      end
      ADDR_RAMP0: value = model_ramp[0] & RAMP_MASK;
      ADDR_RAMP1: value = model_ramp[1] & RAMP_MASK;
      ADDR_RAMP2: value = model_ramp[2] & RAMP_MASK;
      default: value = 32'h0;
    endcase
  endfunction

  function automatic void setting_pending(logic [7:0] address);
    case ({address[7:2], 2'b00})
      ADDR_CTRL: ctrl_known = 0;
      ADDR_RAMP0: ramp_known[0] = 0;
      ADDR_RAMP1: ramp_known[1] = 0;
      ADDR_RAMP2: ramp_known[2] = 0;
      default: ;
    endcase
  endfunction

  function automatic void register_written(logic [7:0] address, logic [31:0] data);
    case ({address[7:2], 2'b00})
      ADDR_CTRL: begin
        model_ctrl = {31'h0, data[0]};
        ctrl_known = 1;
      end
      ADDR_STATUS: model_sticky &= ~data[11:8];
      ADDR_RAMP0: begin
        model_ramp[0] = data;
        ramp_known[0] = 1;
      end
      ADDR_RAMP1: begin
        model_ramp[1] = data;
        ramp_known[1] = 1;
      end
      ADDR_RAMP2: begin
        model_ramp[2] = data;
        ramp_known[2] = 1;
      end
      default: ;
    endcase
  endfunction

  // register port, served by one process so that the transfer code exists once
  always begin
    int edges;
    int limit;
    int rise_edges;
    int grace;
    bit core_side;
    bit through_reset;
    realtime start;
    logic [31:0] expected;
    logic [31:0] mask;
    wait (request_pending);
    edges = 0;
    rise_edges = -1;
    grace = 0;
    core_side = request_write && is_core_side(request_address);
    through_reset = 0;
    start = $realtime;
    if (!request_now && $realtime != reg_release_time) @(negedge reg_clock);
    if (stall_mode && !request_now) repeat (int'(draw(STREAM_REGISTER, 4))) @(negedge reg_clock);
    reg_req = 1;
    reg_we = request_write;
    reg_addr = request_address;
    reg_wdata = request_write ? request_data : draw(STREAM_REGISTER, 0);
    if (core_side) setting_pending(request_address);
    limit = core_side ? 64 : 3;
    if (core_side && !rst_core_n && core_fall_reg_edges >= 4) limit = 3;
    if (rst_reg_n && reg_high_edges < 3) grace = 3 - reg_high_edges;
    request_acknowledged = 0;
    request_value = 0;
    forever begin
      @(posedge reg_clock);
      edges++;
      if (reg_ack === 1'b1) begin
        request_acknowledged = 1;
        request_value = reg_rdata;
        break;
      end
      if (!rst_reg_n) begin
        if (!reg_hold_through_reset) break;
        through_reset = 1;
        rise_edges = -1;
        continue;
      end
      if (through_reset) begin
        if (rise_edges < 0) begin
          rise_edges = 0;
          if (core_side) setting_pending(request_address);
        end
        rise_edges++;
        if (rise_edges > 3 + limit + 1) begin
          fail($sformatf("no acknowledge of a request held through a register reset, address %h", request_address));
          break;
        end
        continue;
      end
      if (edges > limit + 1 + grace) begin
        fail($sformatf("no acknowledge within %0d cycles, address %h, write %b", limit, request_address, request_write));
        break;
      end
    end

    if (request_acknowledged) begin
      if (!through_reset && edges < 2) fail($sformatf("acknowledge in the cycle of the request, address %h", request_address));
      if (request_write) begin
        if (request_value !== 32'h0) fail("reg_rdata is not 0 in the acknowledge of a write");
        register_written(request_address, request_data);
      end else begin
        expected_register(request_address, start, expected, mask);
        if ((request_value & mask) !== (expected & mask)) begin
          fail($sformatf("register %h reads %h, expected %h under mask %h", request_address, request_value, expected, mask));
        end
      end
    end else if (request_write && rst_reg_n && reg_low_edges == 0 && !reg_in_reset) begin
      fail($sformatf("write to %h was not acknowledged", request_address));
    end

    @(negedge reg_clock);
    reg_req = 0;
    reg_release_time = $realtime;
    request_pending = 0;
  end

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, input bit now);
    if (request_pending) fail("testbench order: two register requests at once");
    request_write = write;
    request_address = address;
    request_data = data;
    request_now = now;
    request_pending = 1;
    wait (!request_pending);
    value = request_value;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, bit now = 0);
    logic [31:0] value;
    reg_access(1, address, data, value, now);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value, input bit now = 0);
    reg_access(0, address, 32'h0, value, now);
  endtask

  task automatic reg_check(logic [7:0] address);
    logic [31:0] value;
    reg_read(address, value);
  endtask

  task automatic check_map();
    for (int word = 0; word < 64; word++) reg_check(8'(4 * word));
  endtask

  task automatic settle_copies();
    repeat (18) @(posedge reg_clock);
  endtask

  task automatic wait_ready(int limit = 400);
    logic [31:0] value;
    for (int attempt = 0; attempt < limit; attempt++) begin
      reg_read(ADDR_STATUS, value);
      if (value[1] === 1'b1) begin
        ready_state = READY_HIGH;
        return;
      end
    end
    fail("STATUS.ready did not rise");
  endtask

  task automatic set_enable(bit value);
    reg_write(ADDR_CTRL, {31'h0, value});
  endtask

  task automatic set_ramp(int seam, logic [31:0] value);
    reg_write(8'(ADDR_RAMP0 + 4 * seam), value);
  endtask

  // resets

  task automatic reset_pulse(bit core, bit registers, realtime length = RESET_LENGTH);
    if (core) rst_core_n = 0;
    if (registers) rst_reg_n = 0;
    #(length);
    if (core) rst_core_n = 1;
    if (registers) rst_reg_n = 1;
  endtask

  task automatic wait_core_in_reset();
    while (!core_in_reset) @(posedge clk_core);
  endtask

  task automatic wait_reg_in_reset();
    while (!reg_in_reset) @(posedge reg_clock);
  endtask

  // waits

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic longint pair_limit();
    longint limit = 3 * (PAIR_BEATS + 9 * 8960 / (lanes == 0 ? 2 : lanes) + 8 * 160);
    return stall_mode ? 3 * limit : limit;
  endfunction

  task automatic wait_finished(bit browse = 0);
    longint start = core_cycle;
    longint limit = pair_limit() * longint'(pairs_sent - pairs_finished + 1);
    logic [31:0] value;
    while (pairs_finished < pairs_sent) begin
      if (browse) begin
        reg_read(8'(4 * draw(STREAM_MAIN, 11)), value);
      end else begin
        @(posedge clk_core);
      end
      if (core_cycle - start > limit) begin
        fail($sformatf("pairs did not finish within %0d cycles (%0d of %0d)", limit, pairs_finished, pairs_sent));
        return;
      end
    end
  endtask

  task automatic wait_accepted(int id);
    longint start = core_cycle;
    while (pairs[id].state == PAIR_QUEUED) begin
      @(posedge clk_core);
      if (core_cycle - start > pair_limit()) begin
        fail($sformatf("descriptor of pair %0d was not accepted", id));
        return;
      end
    end
  endtask

  task automatic wait_volume(int id, int beats);
    longint start = core_cycle;
    while (!(current == id && volume_taken >= beats)) begin
      @(posedge clk_core);
      if (core_cycle - start > pair_limit()) begin
        fail($sformatf("pair %0d did not reach volume beat %0d", id, beats));
        return;
      end
    end
  endtask

  task automatic wait_blend(int id, int beats);
    longint start = core_cycle;
    while (!(current == id && blend_count >= beats)) begin
      @(posedge clk_core);
      if (core_cycle - start > pair_limit()) begin
        fail($sformatf("pair %0d did not reach blended beat %0d", id, beats));
        return;
      end
    end
  endtask

  task automatic wait_done_load(int id);
    longint start = core_cycle;
    while (!pairs[id].load_over) begin
      @(posedge clk_core);
      if (core_cycle - start > pair_limit()) begin
        fail($sformatf("the load of pair %0d did not end", id));
        return;
      end
    end
  endtask

  task automatic wait_done(int id);
    longint start = core_cycle;
    while (pairs[id].state == PAIR_QUEUED || pairs[id].state == PAIR_ACCEPTED) begin
      @(posedge clk_core);
      if (core_cycle - start > pair_limit()) begin
        fail($sformatf("pair %0d did not finish", id));
        return;
      end
    end
  endtask

  task automatic wait_record(int id, int words);
    longint start = core_cycle;
    while (!(current == id && record_count >= words)) begin
      @(posedge clk_core);
      if (core_cycle - start > pair_limit()) begin
        fail($sformatf("pair %0d did not reach record word %0d", id, words));
        return;
      end
    end
  endtask

  // returns in the cycle after the edge that takes the last of those beats
  task automatic wait_discarded(int id, int beats);
    longint start = core_cycle;
    while (pairs[id].discarded_beats < beats) begin
      @(negedge clk_core);
      if (core_cycle - start > pair_limit()) begin
        fail($sformatf("pair %0d did not reach %0d discarded beats", id, beats));
        return;
      end
    end
  endtask

  // The descriptor is offered so that it is taken at the edge that takes beat
  // number beats of the stream, which must flow without a gap, while the
  // core is idle and enabled.
  task automatic send_descriptor_at(int id, int stream, int beats);
    longint target;
    wait_discarded(stream, beats - 2);
    target = core_cycle + 2;
    @(posedge clk_core);
    #(core_period / 4.0);
    send_descriptor_only(id);
    wait_accepted(id);
    if (pairs[id].accept_cycle != target) begin
      fail($sformatf("testbench order: descriptor of pair %0d was not accepted with beat %0d of pair %0d", id, beats, stream));
    end
  endtask

  task automatic expect_not_accepted(int id, int reg_cycles);
    repeat (reg_cycles) @(posedge reg_clock);
    if (pairs[id].state != PAIR_QUEUED) fail($sformatf("descriptor of pair %0d was accepted early", id));
  endtask

  // status checks

  task automatic check_status_all();
    settle_copies();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_PAIRS);
    reg_check(ADDR_LAST);
    reg_check(ADDR_LAST_FLAGS);
  endtask

  // expectations typed from the documents

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, the documents give %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic expect_outcome(int id, logic [7:0] flags, int loaded, int discarded);
    logic [63:0] word = pairs[id].record_seen;
    if (pairs[id].state != PAIR_DONE) begin
      fail($sformatf("pair %0d has no record", id));
      return;
    end
    if (word[31:24] !== flags) fail($sformatf("pair %0d: record flags %h, expected %h", id, word[31:24], flags));
    if ((flags & (FLAG_LOST | FLAG_LONG | FLAG_SHORT | FLAG_SEAM)) != 0 && word[51:32] !== 20'h0) fail($sformatf("pair %0d: error record with iterations or shift, word 0 %h", id, word));
    if (pairs[id].loaded_beats != loaded) fail($sformatf("pair %0d: %0d beats loaded, expected %0d", id, pairs[id].loaded_beats, loaded));
    if (pairs[id].discarded_beats != discarded) begin
      fail($sformatf("pair %0d: %0d beats discarded, expected %0d", id, pairs[id].discarded_beats, discarded));
    end
  endtask

  task automatic expect_clean(int id);
    int case_id = pairs[id].case_id;
    expect_outcome(id, case_config[case_id][3][7:0], PAIR_BEATS, pairs[id].lead_beats);
    if (pairs[id].iterations != int'(case_config[case_id][2])) begin
      fail($sformatf("pair %0d: %0d iterations, expected %0d", id, pairs[id].iterations, case_config[case_id][2]));
    end
  endtask

  function automatic void expect_voxel(int x, int y, int z, int expected);
    int index = (z * 40 + y - 4) * 56 + x - 4;
    int value = int'(blend_seen[index / 16][8 * (index % 16) +: 8]);
    if (value != expected) fail($sformatf("blended voxel (%0d, %0d, %0d) is %0d, expected %0d", x, y, z, value, expected));
  endfunction

  function automatic int lost_pair(int case_id, int seam = -1, int moving_beats = MOVING_BEATS);
    int id = new_pair(case_id, seam, moving_beats);
    pairs[id].marked = 0;
    return id;
  endfunction

  task automatic expect_lost(int id);
    expect_outcome(id, pairs[id].seam == 2'd3 ? FLAG_LOST | FLAG_SEAM : FLAG_LOST, 0, PAIR_BEATS);
  endtask

  task automatic expect_accepted_before_end(int id, int stream);
    if (pairs[id].accept_cycle < 0 || pairs[id].accept_cycle >= pairs[stream].last_beat_cycle) begin
      fail($sformatf("testbench order: descriptor of pair %0d was not accepted before the last beat of pair %0d", id, stream));
    end
  endtask

  task automatic expect_accepted_after_end(int id, int stream);
    if (pairs[id].accept_cycle <= pairs[stream].last_beat_cycle) begin
      fail($sformatf("testbench order: descriptor of pair %0d was accepted before the last beat of pair %0d", id, stream));
    end
  endtask

  task automatic run_pair(int id);
    send_pair(id);
    wait_finished();
  endtask

  task automatic run_case(int case_id, int seam = -1);
    int id = new_pair(case_id, seam);
    if (seam < 0) set_ramp(case_seam(case_id), case_ramp(case_id));
    send_pair(id);
    wait_finished();
  endtask

  function automatic logic [31:0] random_ramp();
    logic [31:0] value = draw(STREAM_MAIN, 0);
    int roll = int'(draw(STREAM_MAIN, 4));
    value[15:11] = 5'(draw(STREAM_MAIN, 32));
    if (roll == 0) value[31:16] = 16'(int'(draw(STREAM_MAIN, 128)) - 64);
    return value;
  endfunction

  // tests

  task automatic test_workload();
    int order [8] = '{CASE_WALK8, CASE_EDGE3, CASE_CONV_FAST, CASE_SMOOTH, CASE_RAMP_Y, CASE_RAMP_Z, CASE_TIE,
                      CASE_WALK8_EDGE};
    int ids [8];
    int longest = -1;
    longint longest_cycles = 0;
    set_enable(1);
    foreach (order[index]) begin
      ids[index] = new_pair(order[index]);
      if (index > 0) wait_accepted(ids[index - 1]);
      set_ramp(case_seam(order[index]), case_ramp(order[index]));
      send_pair(ids[index]);
    end
    wait_finished();
    check_status_all();
    foreach (ids[index]) begin
      longint cycles = pairs[ids[index]].last_blend_cycle - pairs[ids[index]].first_beat_cycle + 1;
      $display("pair %s: %0d cycles, %0d iterations", case_name(order[index]), cycles, pairs[ids[index]].iterations);
      if (pairs[ids[index]].state == PAIR_DONE && cycles > longest_cycles) begin
        longest_cycles = cycles;
        longest = ids[index];
      end
    end
    if (longest < 0) begin
      fail("no pair of the workload finished");
      return;
    end
    $display("FIGURE pair_cycles %0d", longest_cycles);
    $display("FIGURE pair_iterations %0d", pairs[longest].iterations);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic test_stalls();
    int order [$];
    int seams [$];
    int id;
    case (seed % 3)
      1: begin
        order = '{CASE_SMOOTH, CASE_EDGE3, CASE_NEGATIVE, CASE_RAMP_Y, CASE_CONV_FAST};
        seams = '{0, 1, 3, -1, 2};
      end
      2: begin
        order = '{CASE_WALK8, CASE_RAMP_Z, CASE_BRIGHT, CASE_CONV_FAST, CASE_FLAT};
        seams = '{2, -1, 1, 3, 0};
      end
      default: begin
        order = '{CASE_TIE, CASE_WALK8_EDGE, CASE_FLAT, CASE_SMOOTH, CASE_NEGATIVE};
        seams = '{1, 0, 3, 2, -1};
      end
    endcase
    set_enable(1);
    foreach (order[index]) begin
      int seam = seams[index];
      if (index == 3) id = new_pair(order[index], seam, MOVING_BEATS - 1 - int'(draw(STREAM_MAIN, 500)));
      else id = new_pair(order[index], seam);
      if (index > 0) wait_accepted(id - 1);
      if (seam < 0) set_ramp(case_seam(order[index]), case_ramp(order[index]));
      else if (seam < 3) set_ramp(seam, random_ramp());
      send_pair(id);
    end
    wait_finished(1);
    check_status_all();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int first;
    int second;
    int id;

    // reset values and the whole map
    check_map();
    reg_check(8'h01);
    reg_check(8'h0B);
    reg_check(8'h22);
    reg_check(8'h27);
    reg_check(8'h2B);

    // unmapped and read-only words ignore writes
    for (int word = 0; word < 64; word++) begin
      logic [7:0] address = 8'(4 * word);
      if (address == ADDR_CTRL || address == ADDR_STATUS || address == ADDR_RAMP0 || address == ADDR_RAMP1 || address == ADDR_RAMP2) continue;
      reg_write(address, 32'hFFFF_FFFF);
    end
    reg_write(ADDR_STATUS, 32'hFFFF_F8FF);
    check_map();

    // read-write fields
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_CTRL, 32'h0000_0000);
    reg_check(ADDR_CTRL);
    for (int seam = 0; seam < 3; seam++) begin
      set_ramp(seam, 32'hFFFF_FFFF);
      reg_check(8'(ADDR_RAMP0 + 4 * seam));
      set_ramp(seam, 32'h0000_0000);
      reg_check(8'(ADDR_RAMP0 + 4 * seam));
      set_ramp(seam, 32'h5A5A_A5A5);
      set_ramp(seam, 32'hA5A5_5A5A);
      reg_check(8'(ADDR_RAMP0 + 4 * seam));
    end
    reg_write(8'h25, 32'h0003_0204);
    reg_check(ADDR_RAMP1);
    check_map();

    // a disabled block holds the descriptor off
    set_ramp(0, 32'hFFF0_0100);
    first = new_pair(CASE_NEGATIVE, 0);
    send_pair(first);
    expect_not_accepted(first, 40);
    set_enable(1);
    wait_accepted(first);
    reg_check(ADDR_STATUS);
    wait_volume(first, PAIR_BEATS);
    settle_copies();
    reg_check(ADDR_STATUS);

    // settings written during a pair apply to the next one
    set_ramp(0, 32'h0010_0000);
    set_enable(0);
    reg_check(ADDR_RAMP0);
    second = new_pair(CASE_NEGATIVE, 0);
    send_pair(second);
    wait_done(first);
    check_status_all();
    expect_not_accepted(second, 20);
    set_enable(1);
    wait_finished();
    check_status_all();

    // clamped start and axis 3
    set_ramp(2, 32'hFF80_07FF);
    reg_check(ADDR_RAMP2);
    id = new_pair(CASE_NEGATIVE, 2);
    run_pair(id);
    check_status_all();

    // sticky bits
    id = new_pair(CASE_FLAT, 3);
    run_pair(id);
    check_status_all();
    id = new_pair(CASE_FLAT, 1, 1000);
    run_pair(id);
    id = new_pair(CASE_FLAT, 1, MOVING_BEATS, FIXED_BEATS + 3);
    run_pair(id);
    check_status_all();
    reg_write(ADDR_STATUS, 32'h0000_0000);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0100);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0403);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h0000_0700);
    reg_check(ADDR_STATUS);
    id = new_pair(CASE_FLAT);
    set_ramp(case_seam(CASE_FLAT), case_ramp(CASE_FLAT));
    run_pair(id);
    check_status_all();
    reg_read(ADDR_PAIRS, value);
    if (value !== 32'd7) fail($sformatf("PAIRS reads %0d after seven pairs", value));
    check_map();

    test_clocking();
  endtask

  // scan_mode is switched only under both resets and while clk_reg is stopped
  // low, so that the register clock select never passes a partial pulse
  task automatic test_clocking();
    @(negedge clk_core);
    rst_core_n = 0;
    rst_reg_n = 0;
    reg_clock_stopped = 1;
    wait (!clk_reg);
    @(negedge clk_core);
    scan_mode = 1;
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_reg_n = 1;

    // register port, settings and a pair on clk_core alone
    wait_ready();
    check_map();
    set_enable(1);
    run_case(CASE_FLAT);
    // the model times the status copies in clk_reg periods
    #(16 * REG_PERIOD);
    check_status_all();

    // back to clk_reg
    @(negedge clk_core);
    rst_core_n = 0;
    rst_reg_n = 0;
    #(RESET_LENGTH);
    @(negedge clk_core);
    scan_mode = 0;
    reg_clock_stopped = 0;
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_reg_n = 1;
    wait_ready();
    check_map();
  endtask

  task automatic test_core_reset();
    int id;
    int next;
    logic [31:0] value;
    set_enable(1);

    // sticky bits survive a core reset
    id = new_pair(CASE_FLAT, 3);
    run_pair(id);
    check_status_all();

    // during the load, with a status read in the reset
    set_ramp(case_seam(CASE_CONV_FAST), case_ramp(CASE_CONV_FAST));
    id = new_pair(CASE_CONV_FAST);
    send_pair(id);
    wait_volume(id, 1000);
    @(negedge clk_core);
    fork
      reset_pulse(1, 0);
      begin
        repeat (5) @(posedge reg_clock);
        reg_check(ADDR_STATUS);
      end
      begin
        wait_core_in_reset();
        next = new_pair(CASE_CONV_FAST);
        send_pair(next);
      end
    join
    wait_finished();
    check_status_all();
    reg_write(ADDR_STATUS, 32'h0000_0700);

    // during the search, with a settings write inside the reset
    set_ramp(case_seam(CASE_SMOOTH), case_ramp(CASE_SMOOTH));
    id = new_pair(CASE_SMOOTH);
    send_pair(id);
    wait_volume(id, PAIR_BEATS);
    wait_core_cycles(3000);
    @(negedge clk_core);
    fork
      reset_pulse(1, 0);
      begin
        while (core_fall_reg_edges < 4) @(posedge reg_clock);
        @(negedge reg_clock);
        set_ramp(1, 32'hFFE0_0100);
      end
      begin
        wait_core_in_reset();
        next = new_pair(CASE_NEGATIVE, 1);
        while (!ramp_known[1]) @(posedge clk_core);
        send_pair(next);
      end
    join
    wait_finished();
    check_status_all();

    // during the blend with a stalled sink, and a settings write in flight
    set_ramp(case_seam(CASE_CONV_FAST), case_ramp(CASE_CONV_FAST));
    id = new_pair(CASE_CONV_FAST);
    send_pair(id);
    wait_blend(id, 100);
    blend_sink_hold = 1;
    wait_core_cycles(30);
    fork
      set_ramp(2, 32'h0020_0004);
      begin
        repeat (2) @(posedge reg_clock);
        @(negedge clk_core);
        reset_pulse(1, 0);
      end
      begin
        wait_core_in_reset();
        blend_sink_hold = 0;
        next = new_pair(CASE_NEGATIVE, 2);
        while (!ramp_known[2]) @(posedge clk_core);
        send_pair(next);
      end
    join
    wait_finished();
    check_status_all();

    // during the record with a stalled sink, and a register request at the end of the reset
    set_ramp(case_seam(CASE_FLAT), case_ramp(CASE_FLAT));
    id = new_pair(CASE_FLAT);
    send_pair(id);
    wait_record(id, 2);
    record_sink_hold = 1;
    wait_core_cycles(20);
    @(negedge clk_core);
    fork
      reset_pulse(1, 0);
      begin
        wait_core_in_reset();
        record_sink_hold = 0;
        next = new_pair(CASE_NEGATIVE, 1);
        send_pair(next);
        @(posedge rst_core_n);
        reg_read(ADDR_RAMP1, value, 1);
      end
    join
    wait_finished();
    check_status_all();
    check_map();
  endtask

  task automatic test_reg_reset();
    int id;
    int next;
    set_enable(1);

    // sticky bit to be cleared by the reset
    id = new_pair(CASE_NEGATIVE, 3);
    run_pair(id);
    check_status_all();

    // in mid-write, the request abandoned
    @(negedge clk_core);
    fork
      set_ramp(0, 32'h0040_0000);
      begin
        repeat (2) @(posedge reg_clock);
        @(negedge clk_core);
        reset_pulse(0, 1);
      end
      begin
        wait_reg_in_reset();
        next = new_pair(CASE_NEGATIVE, 0);
        send_pair(next);
      end
    join
    wait_ready();
    check_map();
    expect_not_accepted(next, 30);
    set_enable(1);
    wait_finished();
    check_status_all();

    // in mid-write, the request held through the reset
    reg_hold_through_reset = 1;
    @(negedge clk_core);
    fork
      set_ramp(1, 32'hFFC0_0100);
      begin
        repeat (2) @(posedge reg_clock);
        @(negedge clk_core);
        reset_pulse(0, 1);
      end
    join
    reg_hold_through_reset = 0;
    reg_check(ADDR_RAMP1);
    reg_check(ADDR_CTRL);
    next = new_pair(CASE_NEGATIVE, 1);
    send_pair(next);
    wait_ready();
    expect_not_accepted(next, 20);
    set_enable(1);
    wait_finished();
    check_status_all();

    // during a pair, which finishes
    set_ramp(case_seam(CASE_SMOOTH), case_ramp(CASE_SMOOTH));
    id = new_pair(CASE_SMOOTH);
    send_pair(id);
    wait_volume(id, PAIR_BEATS);
    wait_core_cycles(1000);
    @(negedge clk_core);
    reset_pulse(0, 1);
    repeat (18) @(posedge reg_clock);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_PAIRS);
    next = new_pair(CASE_CONV_FAST, 2);
    send_pair(next);
    wait_done(id);
    check_status_all();
    expect_not_accepted(next, 20);
    set_enable(1);
    wait_finished();
    check_status_all();

    // both together in the blend, with both accesses in the first cycle after
    set_ramp(case_seam(CASE_CONV_FAST), case_ramp(CASE_CONV_FAST));
    id = new_pair(CASE_CONV_FAST);
    send_pair(id);
    wait_blend(id, 300);
    @(negedge clk_core);
    fork
      reset_pulse(1, 1);
      begin
        wait_core_in_reset();
        wait_reg_in_reset();
        next = new_pair(CASE_CONV_FAST, 0);
        send_pair(next);
        @(posedge rst_reg_n);
        reg_write(ADDR_CTRL, 32'h1, 1);
      end
    join
    wait_finished();
    check_status_all();
    check_map();
  endtask

  // one point of the sweep: a CTRL write meets a reset that falls offset core cycles after the request
  task automatic sweep_point(bit core, bit registers, bit value, int offset);
    int id;
    bit final_value = core && !registers ? value : 1'b0;
    if (offset < 0) @(negedge clk_core);
    else @(negedge reg_clock);
    fork
      begin
        if (offset < 0) repeat (-offset) @(negedge clk_core);
        reg_write(ADDR_CTRL, {31'h0, value}, 1);
      end
      begin
        if (offset >= 0) repeat (offset + 1) @(negedge clk_core);
        reset_pulse(core, registers);
      end
      begin
        if (core) wait_core_in_reset();
        if (registers) wait_reg_in_reset();
        id = new_pair(CASE_NEGATIVE, 0);
        send_descriptor_only(id);
      end
    join
    wait_ready();
    repeat (8) @(posedge reg_clock);
    if (final_value) begin
      if (pairs[id].state == PAIR_QUEUED) fail($sformatf("sweep offset %0d: CTRL.enable 1 was lost in the reset", offset));
    end else begin
      if (pairs[id].state != PAIR_QUEUED) fail($sformatf("sweep offset %0d: descriptor accepted with CTRL.enable 0", offset));
      set_enable(1);
      wait_accepted(id);
    end
    @(negedge clk_core);
    reset_pulse(1, 0);
    wait_ready();
    if (pairs_finished != pairs_sent) fail("sweep: a pair was left in progress");
  endtask

  task automatic test_reset_sweep();
    int span;
    realtime start;
    set_ramp(0, case_ramp(CASE_NEGATIVE));

    // length of an undisturbed settings write, in core cycles
    @(negedge reg_clock);
    start = $realtime;
    set_enable(1);
    span = int'(($realtime - start) / core_period) + 14;
    $display("sweep over %0d core cycles", span + 7);

    for (int offset = -7; offset <= span; offset++) begin
      bit value = offset % 2 != 0;
      set_enable(!value);
      sweep_point(1, 0, value, offset);
    end
    for (int offset = -7; offset <= span; offset += 3) begin
      bit value = (offset / 3) % 2 != 0;
      set_enable(!value);
      sweep_point(0, 1, value, offset);
    end
    for (int offset = -7; offset <= span; offset += 2) begin
      bit value = (offset / 2) % 2 != 0;
      set_enable(!value);
      sweep_point(1, 1, value, offset);
    end

    // a good pair after the sweep
    set_enable(1);
    run_case(CASE_NEGATIVE);
    check_status_all();
  endtask

  task automatic test_errors();
    int id;
    set_enable(1);

    id = new_pair(CASE_WALK8, 3);
    run_pair(id);
    check_status_all();
    run_case(CASE_CONV_FAST);

    id = new_pair(CASE_WALK8, 0, 1000);
    run_pair(id);
    check_status_all();
    run_case(CASE_FLAT);

    id = new_pair(CASE_WALK8, 1, MOVING_BEATS, 1);
    run_pair(id);
    check_status_all();
    run_case(CASE_NEGATIVE);

    reg_write(ADDR_STATUS, 32'h0000_0700);
    id = new_pair(CASE_WALK8, 2, MOVING_BEATS + 37);
    run_pair(id);
    check_status_all();
    run_case(CASE_BRIGHT);

    id = new_pair(CASE_WALK8, 0, MOVING_BEATS, FIXED_BEATS + 5);
    run_pair(id);
    check_status_all();
    run_case(CASE_RAMP_Y);

    reg_write(ADDR_STATUS, 32'h0000_0700);
    id = new_pair(CASE_WALK8, 3, 17, FIXED_BEATS + 64);
    run_pair(id);
    check_status_all();
    run_case(CASE_CONV_FAST);
    check_status_all();
  endtask

  task automatic set_case_ramps();
    set_ramp(case_seam(CASE_CONV_FAST), case_ramp(CASE_CONV_FAST));
    set_ramp(case_seam(CASE_FLAT), case_ramp(CASE_FLAT));
    set_ramp(case_seam(CASE_NEGATIVE), case_ramp(CASE_NEGATIVE));
  endtask

  task automatic test_framing();
    int first;
    int second;
    int third;
    set_enable(1);
    set_case_ramps();

    // lost s_vol_tlast on a fixed slab, two pairs back to back behind it
    first = new_pair(CASE_NEGATIVE);
    pairs[first].fixed_last = 0;
    second = new_pair(CASE_CONV_FAST);
    third = new_pair(CASE_FLAT);
    send_pair(first);
    send_pair(second);
    send_pair(third);
    wait_finished();
    expect_outcome(first, FLAG_LONG, PAIR_BEATS, 0);
    expect_clean(second);
    expect_clean(third);
    if (pairs[second].mark_wait_cycles == 0) fail("the marked beat after a long fixed slab did not wait for its descriptor");

    // the same, with the next pair held back until the record
    first = new_pair(CASE_NEGATIVE);
    pairs[first].fixed_last = 0;
    second = new_pair(CASE_FLAT);
    pairs[second].hold_for = first;
    send_pair(first);
    send_pair(second);
    wait_finished();
    expect_outcome(first, FLAG_LONG, PAIR_BEATS, 0);
    expect_clean(second);

    // lost s_vol_tlast on a moving slab of exactly 2,304 beats
    first = new_pair(CASE_NEGATIVE);
    pairs[first].moving_last = 0;
    second = new_pair(CASE_CONV_FAST);
    send_pair(first);
    send_pair(second);
    wait_finished();
    expect_outcome(first, FLAG_LONG, MOVING_BEATS, FIXED_BEATS);
    expect_clean(second);

    first = new_pair(CASE_NEGATIVE);
    pairs[first].moving_last = 0;
    second = new_pair(CASE_FLAT);
    pairs[second].hold_for = first;
    send_pair(first);
    send_pair(second);
    wait_finished();
    expect_outcome(first, FLAG_LONG, MOVING_BEATS, FIXED_BEATS);
    expect_clean(second);

    // marked beat inside the moving slab, then inside the fixed slab
    first = new_pair(CASE_NEGATIVE, -1, 1500, 0);
    pairs[first].moving_last = 0;
    second = new_pair(CASE_CONV_FAST);
    send_pair(first);
    send_pair(second);
    wait_finished();
    expect_outcome(first, FLAG_SHORT, 1500, 0);
    expect_clean(second);
    if (pairs[second].mark_wait_cycles == 0) fail("the marked beat that cut a moving slab short was taken at once");

    first = new_pair(CASE_NEGATIVE, -1, MOVING_BEATS, 500);
    pairs[first].fixed_last = 0;
    second = new_pair(CASE_FLAT);
    send_pair(first);
    send_pair(second);
    wait_finished();
    expect_outcome(first, FLAG_SHORT, MOVING_BEATS + 500, 0);
    expect_clean(second);
    if (pairs[second].mark_wait_cycles == 0) fail("the marked beat that cut a fixed slab short was taken at once");

    // a marked beat with s_vol_tlast is a short pair of one beat
    first = new_pair(CASE_NEGATIVE, -1, 1, 0);
    second = new_pair(CASE_FLAT);
    send_pair(first);
    send_pair(second);
    wait_finished();
    expect_outcome(first, FLAG_SHORT, 1, 0);
    expect_clean(second);

    // unmarked beats and a marked beat ahead of the descriptor
    first = new_pair(CASE_FLAT);
    pairs[first].lead_beats = 37;
    send_volume_only(first);
    wait_core_cycles(300);
    if (pairs[first].discarded_beats != 37) fail($sformatf("%0d of 37 unmarked beats taken between pairs", pairs[first].discarded_beats));
    if (pairs[first].mark_wait_cycles < 200) fail("the marked beat was not held back before its descriptor");
    send_descriptor_only(first);
    wait_finished();
    expect_clean(first);

    // unmarked beats after the descriptor, before its marked beat
    second = new_pair(CASE_CONV_FAST);
    pairs[second].lead_beats = 23;
    send_descriptor_only(second);
    wait_accepted(second);
    send_volume_only(second);
    wait_finished();
    expect_clean(second);

    // ramp origin and rounding, typed from the blend rule
    set_ramp(0, RAMP_X);
    first = new_pair(CASE_RAMP_X);
    run_pair(first);
    expect_clean(first);
    expect_voxel(4, 4, 0, 107);
    expect_voxel(5, 4, 0, 109);
    expect_voxel(6, 4, 0, 111);
    expect_voxel(7, 4, 0, 113);
    expect_voxel(10, 4, 0, 118);
    expect_voxel(20, 4, 0, 136);
    expect_voxel(55, 4, 0, 199);
    expect_voxel(56, 4, 0, 200);
    expect_voxel(59, 4, 0, 200);
    expect_voxel(4, 43, 3, 107);
    expect_voxel(56, 17, 2, 200);
    check_status_all();
  endtask

  task automatic test_recovery();
    int first;
    int second;
    int third;
    set_enable(1);
    set_case_ramps();

    // register reset alone after a framing error
    first = new_pair(CASE_NEGATIVE);
    pairs[first].fixed_last = 0;
    run_pair(first);
    second = new_pair(CASE_NEGATIVE, 3);
    run_pair(second);
    third = new_pair(CASE_FLAT);
    run_pair(third);
    settle_copies();
    expect_register(ADDR_STATUS, 32'h0000_0502);
    expect_register(ADDR_PAIRS, 32'd3);
    @(negedge clk_core);
    reset_pulse(0, 1);
    wait_ready();
    expect_register(ADDR_STATUS, 32'h0000_0002);
    expect_register(ADDR_PAIRS, 32'd0);
    expect_register(ADDR_LAST, 32'd0);
    expect_register(ADDR_LAST_FLAGS, 32'd0);
    expect_register(ADDR_CTRL, 32'd0);
    set_enable(1);
    first = new_pair(CASE_NEGATIVE);
    run_pair(first);
    settle_copies();
    expect_register(ADDR_PAIRS, 32'd1);
    expect_register(ADDR_LAST, {16'h0001, pairs[first].tag});
    expect_register(ADDR_LAST_FLAGS, {22'h0, pairs[first].seam, 8'h08});
    expect_register(ADDR_STATUS, 32'h0000_0002);

    // a record taken while the register domain is in reset is not counted
    first = new_pair(CASE_NEGATIVE, 3);
    record_sink_hold = 1;
    send_pair(first);
    wait_done_load(first);
    wait_core_cycles(20);
    fork
      reset_pulse(0, 1, 20 * REG_PERIOD);
      begin
        wait_reg_in_reset();
        repeat (3) @(posedge reg_clock);
        record_sink_hold = 0;
        wait_done(first);
        if (!reg_in_reset || rst_reg_n) fail("testbench order: the record was not taken inside the register reset");
      end
    join
    wait_ready();
    expect_register(ADDR_PAIRS, 32'd0);
    expect_register(ADDR_LAST, 32'd0);
    expect_register(ADDR_LAST_FLAGS, 32'd0);
    expect_register(ADDR_STATUS, 32'h0000_0002);
    set_enable(1);
    first = new_pair(CASE_FLAT);
    run_pair(first);
    settle_copies();
    expect_register(ADDR_PAIRS, 32'd1);
    expect_register(ADDR_STATUS, 32'h0000_0002);

    // core reset alone between pairs
    @(negedge clk_core);
    reset_pulse(1, 0);
    wait_ready();
    settle_copies();
    expect_register(ADDR_PAIRS, 32'd0);
    expect_register(ADDR_LAST, 32'd0);
    first = new_pair(CASE_NEGATIVE);
    run_pair(first);
    settle_copies();
    expect_register(ADDR_PAIRS, 32'd1);

    // core reset after 300 fixed beats, with the source going on
    first = new_pair(CASE_CONV_FAST);
    second = new_pair(CASE_NEGATIVE);
    third = new_pair(CASE_FLAT);
    send_pair(first);
    send_pair(second);
    send_pair(third);
    wait_volume(first, MOVING_BEATS + 300);
    @(negedge clk_core);
    reset_pulse(1, 0);
    wait_finished();
    if (pairs[first].state != PAIR_DROPPED) fail("the pair in the core reset was not dropped");
    if (pairs[first].loaded_beats + pairs[first].discarded_beats != PAIR_BEATS) begin
      fail($sformatf("%0d of the dropped pair's beats were taken", pairs[first].loaded_beats + pairs[first].discarded_beats));
    end
    if (pairs[first].discarded_beats == 0) fail("no beat of the dropped pair was discarded");
    expect_clean(second);
    expect_clean(third);
    settle_copies();
    expect_register(ADDR_PAIRS, 32'd2);
    check_status_all();
  endtask

  task automatic test_lost_mark();
    int first;
    int second;
    int third;
    int fourth;
    int fifth;
    int sixth;
    int seventh;
    int lost [16];
    set_enable(1);
    set_case_ramps();

    // lost mark alone
    first = lost_pair(CASE_CONV_FAST);
    second = new_pair(CASE_FLAT);
    send_pair(first);
    send_pair(second);
    wait_done(first);
    settle_copies();
    expect_register(ADDR_LAST, {16'h0, pairs[first].tag});
    expect_register(ADDR_LAST_FLAGS, {22'h0, pairs[first].seam, FLAG_LOST});
    expect_register(ADDR_STATUS, 32'h0000_0802, 32'hFFFF_FFFE);
    expect_register(ADDR_PAIRS, 32'd1);
    wait_finished();
    expect_lost(first);
    expect_clean(second);
    expect_accepted_before_end(first, first);
    if (pairs[second].mark_wait_cycles == 0) fail("the marked beat after the lost pair was not held back");
    settle_copies();
    expect_register(ADDR_STATUS, 32'h0000_0802);
    expect_register(ADDR_PAIRS, 32'd2);
    reg_write(ADDR_STATUS, 32'h0000_0700);
    expect_register(ADDR_STATUS, 32'h0000_0802);
    reg_write(ADDR_STATUS, 32'h0000_0800);
    expect_register(ADDR_STATUS, 32'h0000_0002);

    // right after a short moving slab, and after a short fixed slab
    first = new_pair(CASE_NEGATIVE, -1, 1000);
    second = lost_pair(CASE_CONV_FAST);
    third = new_pair(CASE_NEGATIVE, -1, MOVING_BEATS, 500);
    fourth = lost_pair(CASE_FLAT, 3);
    fifth = new_pair(CASE_FLAT);
    send_pair(first);
    send_pair(second);
    send_pair(third);
    send_pair(fourth);
    send_pair(fifth);
    wait_finished();
    expect_outcome(first, FLAG_SHORT, 1000, FIXED_BEATS);
    expect_lost(second);
    expect_outcome(third, FLAG_SHORT, MOVING_BEATS + 500, 0);
    expect_lost(fourth);
    expect_clean(fifth);
    check_status_all();

    // right after long slabs, whose rest is still being discarded when the
    // next descriptor is accepted
    first = new_pair(CASE_NEGATIVE, -1, MOVING_BEATS + 37);
    second = lost_pair(CASE_CONV_FAST);
    third = new_pair(CASE_NEGATIVE);
    pairs[third].moving_last = 0;
    fourth = lost_pair(CASE_FLAT);
    fifth = new_pair(CASE_NEGATIVE, -1, MOVING_BEATS, FIXED_BEATS + 64);
    sixth = lost_pair(CASE_CONV_FAST);
    seventh = new_pair(CASE_FLAT);
    send_pair(first);
    send_pair(second);
    send_pair(third);
    send_pair(fourth);
    send_pair(fifth);
    send_pair(sixth);
    send_pair(seventh);
    wait_finished();
    expect_outcome(first, FLAG_LONG, MOVING_BEATS, 37 + FIXED_BEATS);
    expect_lost(second);
    expect_outcome(third, FLAG_LONG, MOVING_BEATS, FIXED_BEATS);
    expect_lost(fourth);
    expect_outcome(fifth, FLAG_LONG, PAIR_BEATS, 64);
    expect_lost(sixth);
    expect_clean(seventh);
    expect_accepted_before_end(second, first);
    expect_accepted_before_end(fourth, third);
    expect_accepted_before_end(sixth, fifth);
    check_status_all();
    reg_write(ADDR_STATUS, 32'h0000_0F00);

    // a moving slab one beat too long, whose mark is first offered while its
    // descriptor waits, so that only the taken mark starts the segment
    first = new_pair(CASE_FLAT, -1, MOVING_BEATS + 1);
    second = new_pair(CASE_CONV_FAST);
    send_descriptor_only(first);
    wait_accepted(first);
    wait_core_cycles(4);
    if (load_state != LOAD_WAIT || core_cycle < load_window) fail("testbench order: the descriptor was not waiting for its mark");
    send_volume_only(first);
    send_pair(second);
    wait_finished();
    expect_outcome(first, FLAG_LONG, MOVING_BEATS, 1 + FIXED_BEATS);
    expect_clean(second);
    if (pairs[first].mark_wait_cycles != 0) fail("testbench order: the mark of the long slab was held back");
    check_status_all();

    // two in a row, each descriptor waiting for its pair
    first = lost_pair(CASE_CONV_FAST);
    second = lost_pair(CASE_FLAT, 3);
    third = new_pair(CASE_NEGATIVE);
    send_pair(first);
    send_pair(second);
    send_pair(third);
    wait_finished();
    expect_lost(first);
    expect_lost(second);
    expect_clean(third);
    expect_accepted_before_end(second, second);
    check_status_all();

    // two in a row, both pending while an earlier pair runs its search
    first = new_pair(CASE_CONV_FAST);
    second = lost_pair(CASE_NEGATIVE);
    third = lost_pair(CASE_FLAT);
    fourth = new_pair(CASE_FLAT);
    send_pair(first);
    send_pair(second);
    send_pair(third);
    send_pair(fourth);
    wait_finished();
    expect_clean(first);
    expect_lost(second);
    expect_lost(third);
    expect_clean(fourth);
    expect_accepted_after_end(second, third);
    check_status_all();

    // late descriptor, with the mark held back until it comes
    first = new_pair(CASE_FLAT);
    send_volume_only(first);
    wait_core_cycles(300);
    if (pairs[first].mark_wait_cycles < 200) fail("the marked beat was not held back before its descriptor");
    send_descriptor_only(first);
    wait_finished();
    expect_clean(first);

    // late descriptor without the mark, accepted in the middle of its pair
    first = lost_pair(CASE_CONV_FAST);
    second = new_pair(CASE_FLAT);
    send_volume_only(first);
    send_volume_only(second);
    wait_discarded(first, 1500);
    send_descriptor_only(first);
    send_descriptor_only(second);
    wait_finished();
    expect_lost(first);
    expect_clean(second);
    expect_accepted_before_end(first, first);

    // late descriptor without the mark, accepted after its pair
    first = lost_pair(CASE_NEGATIVE);
    second = new_pair(CASE_CONV_FAST);
    send_volume_only(first);
    send_volume_only(second);
    wait_discarded(first, PAIR_BEATS);
    wait_core_cycles(50);
    send_descriptor_only(first);
    send_descriptor_only(second);
    wait_finished();
    expect_lost(first);
    expect_clean(second);
    check_status_all();

    // core reset in the middle of a lost pair, whose rest is then discarded
    first = lost_pair(CASE_CONV_FAST);
    send_pair(first);
    wait_discarded(first, 1500);
    fork
      reset_pulse(1, 0);
      begin
        wait_core_in_reset();
        second = new_pair(CASE_FLAT);
        send_pair(second);
      end
    join
    wait_finished();
    if (pairs[first].state != PAIR_DROPPED) fail("the descriptor waiting in the core reset was not dropped");
    if (pairs[first].discarded_beats != PAIR_BEATS) begin
      fail($sformatf("%0d of the lost pair's beats were taken", pairs[first].discarded_beats));
    end
    expect_clean(second);

    // core reset in the first cycle after a lost pair ends, with no descriptor waiting
    first = lost_pair(CASE_NEGATIVE);
    send_volume_only(first);
    wait_discarded(first, PAIR_BEATS);
    reset_pulse(1, 0);
    second = new_pair(CASE_FLAT);
    send_pair(second);
    wait_finished();
    expect_clean(second);

    // the same with its descriptor waiting, so the reset meets the retire
    first = lost_pair(CASE_FLAT);
    send_pair(first);
    wait_discarded(first, PAIR_BEATS);
    fork
      reset_pulse(1, 0);
      begin
        wait_core_in_reset();
        second = new_pair(CASE_NEGATIVE);
        send_pair(second);
      end
    join
    wait_finished();
    if (pairs[first].state != PAIR_DROPPED) fail("the retired descriptor's record outlived the core reset");
    expect_clean(second);
    check_status_all();

    // the retired descriptor's record held back by the sink
    first = lost_pair(CASE_CONV_FAST);
    second = new_pair(CASE_NEGATIVE);
    record_sink_hold = 1;
    send_pair(first);
    send_pair(second);
    wait_done_load(first);
    wait_core_cycles(200);
    if (m_res_valid !== 1'b1) fail("the retired descriptor's record is not offered");
    record_sink_hold = 0;
    wait_finished();
    expect_lost(first);
    expect_clean(second);
    if (pairs[second].mark_wait_cycles < 150) fail("the marked beat behind the held record was not held back");

    // a lost pair that ends while an earlier record is held back
    first = new_pair(CASE_FLAT, 3);
    second = lost_pair(CASE_NEGATIVE);
    third = new_pair(CASE_CONV_FAST);
    record_sink_hold = 1;
    send_pair(first);
    send_pair(second);
    send_pair(third);
    wait_discarded(second, PAIR_BEATS);
    wait_core_cycles(20);
    record_sink_hold = 0;
    wait_finished();
    expect_outcome(first, FLAG_SEAM, PAIR_BEATS, 0);
    expect_lost(second);
    expect_clean(third);
    expect_accepted_after_end(second, second);
    check_status_all();

    // a second lost pair found in the cycle of a retire, which leaves the count at 1
    first = lost_pair(CASE_NEGATIVE);
    second = lost_pair(CASE_FLAT);
    third = new_pair(CASE_CONV_FAST);
    send_volume_only(first);
    send_volume_only(second);
    send_volume_only(third);
    send_descriptor_at(first, second, PAIR_BEATS - 2);
    send_descriptor_only(second);
    send_descriptor_only(third);
    wait_finished();
    expect_lost(first);
    expect_lost(second);
    expect_clean(third);
    if (pairs[first].load_end_cycle != pairs[second].last_beat_cycle) begin
      fail("testbench order: the retire did not meet the end of the second lost pair");
    end

    // accepted one cycle before its lost pair ends, so that the pair is
    // pending when the load starts
    first = lost_pair(CASE_CONV_FAST);
    second = new_pair(CASE_NEGATIVE);
    send_volume_only(first);
    send_volume_only(second);
    send_descriptor_at(first, first, PAIR_BEATS - 1);
    send_descriptor_only(second);
    wait_finished();
    expect_lost(first);
    expect_clean(second);
    if (pairs[first].last_beat_cycle != pairs[first].accept_cycle + 1) fail("testbench order: the lost pair did not end after its descriptor");

    // accepted two cycles before its lost pair ends, so that the pair ends in
    // the load_start cycle and retires the descriptor without being counted
    first = lost_pair(CASE_FLAT);
    second = new_pair(CASE_CONV_FAST);
    send_volume_only(first);
    send_volume_only(second);
    send_descriptor_at(first, first, PAIR_BEATS - 2);
    send_descriptor_only(second);
    wait_finished();
    expect_lost(first);
    expect_clean(second);
    if (pairs[first].last_beat_cycle != pairs[first].accept_cycle + 2) fail("testbench order: the lost pair did not end as the load started");

    // accepted three cycles before its lost pair ends, which then ends in the
    // first cycle in which the descriptor waits
    first = lost_pair(CASE_NEGATIVE);
    second = new_pair(CASE_FLAT);
    send_volume_only(first);
    send_volume_only(second);
    send_descriptor_at(first, first, PAIR_BEATS - 3);
    send_descriptor_only(second);
    wait_finished();
    expect_lost(first);
    expect_clean(second);
    if (pairs[first].last_beat_cycle != pairs[first].accept_cycle + 3) fail("testbench order: the lost pair did not end as the descriptor began to wait");
    check_status_all();

    // random gaps, descriptor delays and sink stalls
    stall_mode = 1;
    first = lost_pair(CASE_NEGATIVE);
    second = new_pair(CASE_CONV_FAST);
    third = lost_pair(CASE_FLAT, 3);
    fourth = new_pair(CASE_FLAT);
    send_pair(first);
    send_pair(second);
    send_pair(third);
    send_pair(fourth);
    wait_finished(1);
    stall_mode = 0;
    expect_lost(first);
    expect_clean(second);
    expect_lost(third);
    expect_clean(fourth);
    check_status_all();

    // Two lost marks that are not recognized: one on a pair with a short
    // moving slab, and one on a pair that follows a fixed slab without
    // s_vol_tlast. Neither stream retires the waiting descriptor, which then
    // takes the next marked pair, so the bench sends each as a stream alone.
    first = lost_pair(CASE_FLAT, -1, MOVING_BEATS - 4);
    second = new_pair(CASE_NEGATIVE);
    third = new_pair(CASE_NEGATIVE);
    pairs[third].fixed_last = 0;
    fourth = lost_pair(CASE_CONV_FAST);
    fifth = new_pair(CASE_FLAT);
    send_volume_only(first);
    send_pair(second);
    send_pair(third);
    send_volume_only(fourth);
    send_pair(fifth);
    wait_finished();
    expect_clean(second);
    expect_outcome(third, FLAG_LONG, PAIR_BEATS, 0);
    expect_clean(fifth);
    expect_accepted_before_end(second, first);
    expect_accepted_before_end(fifth, fourth);
    check_status_all();

    // Sixteen lost pairs while the block is disabled. The count holds 15, so
    // the sixteenth is not counted and the next descriptor meets the next
    // marked pair. The bench sends that pair's own descriptor there.
    set_enable(0);
    foreach (lost[index]) begin
      lost[index] = lost_pair(index % 2 == 0 ? CASE_NEGATIVE : CASE_FLAT);
      send_volume_only(lost[index]);
    end
    first = new_pair(CASE_CONV_FAST);
    send_volume_only(first);
    wait_discarded(lost[15], PAIR_BEATS);
    wait_core_cycles(50);
    for (int index = 0; index < 15; index++) send_descriptor_only(lost[index]);
    send_descriptor_only(first);
    set_enable(1);
    wait_finished();
    for (int index = 0; index < 15; index++) expect_lost(lost[index]);
    expect_clean(first);
    second = new_pair(CASE_FLAT);
    run_pair(second);
    expect_clean(second);
    check_status_all();
  endtask

  // One step of the sticky sweep. The record of an error pair waits on
  // m_res_ready, its four words then go on the four edges after the release,
  // and rst_core_n falls offset + 4 falling edges after the release. An offset
  // from -1 to -4 puts the fourth word on edge -offset after the fall.
  task automatic sticky_step(bit lost, int offset, output real appeared, output real latency, output bit failed);
    int id;
    int flag_bit = lost ? 11 : 9;
    logic [31:0] expected = lost ? 32'h0000_0802 : 32'h0000_0202;
    int words = 0;
    int last_edge = -1;
    int fall_edge = -1;
    bit reset_over = 0;
    bit seen = 0;
    bit ready_back = 0;
    realtime rise_time = 0.0;
    realtime seen_time = 0.0;
    realtime ready_time = 0.0;
    realtime taken_time = 0.0;
    int polls = 0;
    logic [31:0] value;
    appeared = 1.0e9;
    latency = 1.0e9;

    reg_write(ADDR_STATUS, 32'h0000_0F00);
    expect_register(ADDR_STATUS, 32'h0000_0002);
    record_sink_hold = 1;
    if (lost) id = lost_pair(CASE_FLAT, 0);
    else id = new_pair(CASE_FLAT, 0, 1);
    send_pair(id);
    wait_discarded(id, lost ? PAIR_BEATS : FIXED_BEATS);
    wait_core_cycles(10);
    if (m_res_valid !== 1'b1 || m_res_ready !== 1'b0) fail("testbench order: the record is not waiting on m_res_ready");

    // release the sink and reset the core around the fourth word
    @(posedge clk_core);
    record_sink_hold = 0;
    @(negedge clk_core);
    fork
      begin
        repeat (offset + 4) @(negedge clk_core);
        reset_pulse(1, 0);
        rise_time = $realtime;
        reset_over = 1;
      end

      // record transfers, and the first edge that samples the pin low
      for (int count = 1; count <= offset + 10; count++) begin
        @(posedge clk_core);
        if (m_res_valid === 1'b1 && m_res_ready === 1'b1) begin
          words++;
          if (m_res_last === 1'b1) begin
            last_edge = count;
            taken_time = $realtime;
          end
        end
        if (rst_core_n === 1'b0 && fall_edge < 0) fall_edge = count;
      end

      // status polled until 20 cycles after ready returns
      while (!ready_back || $realtime - ready_time < 20 * REG_PERIOD) begin
        realtime start = $realtime;
        reg_read(ADDR_STATUS, value);
        if (value[flag_bit] === 1'b1 && !seen) begin
          seen = 1;
          seen_time = $realtime;
        end else if (value[flag_bit] !== 1'b1 && seen) begin
          fail($sformatf("offset %0d: STATUS reads %h, sticky bit %0d has been cleared", offset, value, flag_bit));
        end
        if (reset_over && start >= rise_time + 16 * REG_PERIOD && value[1] !== 1'b1 && !ready_back) begin
          fail($sformatf("offset %0d: STATUS reads %h more than 16 cycles after rst_core_n rose", offset, value));
        end
        if (reset_over && start > rise_time && value[1] === 1'b1 && !ready_back) begin
          ready_back = 1;
          ready_time = $realtime;
          ready_state = READY_HIGH;
        end
        polls++;
        if (polls > 400) begin
          fail($sformatf("offset %0d: STATUS.ready did not return after the core reset", offset));
          break;
        end
      end
    join

    if (words != 4 || last_edge != 4) begin
      fail($sformatf("offset %0d: %0d record words taken, the last at edge %0d after the release, expected 4 at edge 4",
                     offset, words, last_edge));
    end
    if (fall_edge - last_edge != offset + 1) begin
      fail($sformatf("testbench order: offset %0d, rst_core_n first sampled low %0d edges after the fourth word",
                     offset, fall_edge - last_edge));
    end
    expect_outcome(id, lost ? FLAG_LOST : FLAG_SHORT, lost ? 0 : 1, lost ? PAIR_BEATS : FIXED_BEATS);
    reg_read(ADDR_STATUS, value);
    failed = value !== expected;
    if (failed) begin
      fail($sformatf("offset %0d, %s: STATUS reads %h 20 cycles after ready, expected %h", offset,
                     lost ? "lost mark" : "short slab", value, expected));
    end
    if (seen) begin
      appeared = (seen_time - rise_time) / REG_PERIOD;
      latency = (seen_time - taken_time) / REG_PERIOD;
    end
  endtask

  task automatic test_sticky_core_reset();
    real appeared;
    real latency;
    real latest = -1.0e9;
    real longest = 0.0;
    int steps = 0;
    int failed_steps = 0;
    bit failed;
    set_enable(1);
    for (int offset = 25; offset >= -4; offset--) begin
      for (int lost = 0; lost < 2; lost++) begin
        sticky_step(lost, offset, appeared, latency, failed);
        steps++;
        if (failed) failed_steps++;
        if (appeared < 1.0e9) begin
          $display("sticky step, %s, offset %0d: bit read from %0.1f clk_reg cycles after rst_core_n rose, %0.1f after the fourth word",
                   lost ? "lost mark" : "short slab", offset, appeared, latency);
          if (appeared > latest) latest = appeared;
          if (latency > longest) longest = latency;
        end
      end
    end
    $display("sticky steps %0d, %0d lost the bit, latest %0.1f clk_reg cycles after rst_core_n rose, %0.1f after the fourth word",
             steps, failed_steps, latest, longest);
  endtask

  // Back-to-back STATUS reads across a short error pair. Busy falls and the
  // sticky bit sets on one event, so no read may show one without the other.
  task automatic test_status_order();
    int rounds = 40;
    int reads = 300;
    int busy_rounds = 0;
    int mixed_rounds = 0;
    set_enable(1);
    for (int round = 0; round < rounds; round++) begin
      int id;
      int mixed = 0;
      bit busy_seen = 0;
      bit sticky_seen = 0;
      realtime start;
      reg_write(ADDR_STATUS, 32'h0000_0F00);
      id = new_pair(CASE_FLAT, 0, 1);
      start = $realtime;
      fork
        for (int read = 0; read < reads; read++) begin
          logic [31:0] value;
          reg_read(ADDR_STATUS, value);
          if (value[0] === 1'b1 && value[9] === 1'b1) begin
            mixed++;
            fail($sformatf("round %0d, read %0d: STATUS reads %h, bit 9 is set while busy is still 1", round, read, value));
          end else if (busy_seen && value[0] === 1'b0 && value[9] !== 1'b1) begin
            mixed++;
            fail($sformatf("round %0d, read %0d: STATUS reads %h, busy has fallen while bit 9 is still clear",
                           round, read, value));
          end
          if (value[0] === 1'b1) busy_seen = 1;
          if (value[9] === 1'b1) sticky_seen = 1;
        end
        // 13 core cycles a round step the acceptance through the 14 core cycles of one read
        begin
          wait_core_cycles(100 + 13 * round);
          send_pair(id);
        end
      join
      if ($realtime - start > (2 * reads + 2) * REG_PERIOD) fail("testbench order: the STATUS reads were not back to back");
      wait_finished();
      expect_outcome(id, FLAG_SHORT, 1, FIXED_BEATS);
      if (!sticky_seen) fail($sformatf("testbench order: round %0d, bit 9 did not appear within the reads", round));
      if (busy_seen) busy_rounds++;
      if (mixed > 0) mixed_rounds++;
    end
    $display("status order: %0d rounds, busy seen in %0d, a mixed read in %0d", rounds, busy_rounds, mixed_rounds);
  endtask

  function automatic bit [CASES-1:0] test_cases(string name);
    bit [CASES-1:0] needed = '0;
    case (name)
      "workload": needed = '1;
      "stalls": needed = '1;
      "registers": begin
        needed[CASE_NEGATIVE] = 1;
        needed[CASE_FLAT] = 1;
      end
      "core_reset": begin
        needed[CASE_CONV_FAST] = 1;
        needed[CASE_SMOOTH] = 1;
        needed[CASE_NEGATIVE] = 1;
        needed[CASE_FLAT] = 1;
      end
      "reg_reset": begin
        needed[CASE_NEGATIVE] = 1;
        needed[CASE_SMOOTH] = 1;
        needed[CASE_CONV_FAST] = 1;
      end
      "reset_sweep": needed[CASE_NEGATIVE] = 1;
      "errors": needed = '1;
      "sticky_core_reset", "status_order": needed[CASE_FLAT] = 1;
      "framing", "recovery", "lost_mark": begin
        needed[CASE_CONV_FAST] = 1;
        needed[CASE_NEGATIVE] = 1;
        needed[CASE_FLAT] = 1;
        needed[CASE_RAMP_X] = 1;
      end
      default: ;
    endcase
    return needed;
  endfunction

  // start and run

  task automatic start_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(REG_PHASE);
        forever begin
          clk_reg = reg_clock_stopped ? 1'b0 : ~clk_reg;
          #(REG_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  initial begin
    logic [31:0] value;
    bit [CASES-1:0] cases;
    clk_core = 0;
    clk_reg = 0;
    rst_core_n = 0;
    rst_reg_n = 0;
    s_vol_tdata = '0;
    s_vol_tvalid = 0;
    s_vol_tlast = 0;
    s_vol_tuser = 0;
    s_desc_data = '0;
    s_desc_valid = 0;
    m_blend_tready = 0;
    m_res_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    errors = 0;
    lanes = 0;
    pairs_sent = 0;
    pairs_finished = 0;
    core_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_in_reset = 0;
    core_acted = 0;
    current = -1;
    load_state = LOAD_IDLE;
    load_count = 0;
    load_window = 0;
    volume_taken = 0;
    blend_count = 0;
    record_count = 0;
    blend_held = 0;
    blend_held_value = '0;
    record_held = 0;
    record_held_value = '0;
    volume_fired = 0;
    descriptor_fired = 0;
    volume_id = -1;
    volume_index = 0;
    volume_gap = 0;
    descriptor_id = -1;
    descriptor_delay = -1;
    blend_sink_hold = 0;
    record_sink_hold = 0;
    access_check = 0;
    account_pair = -1;
    account_close = -1;
    account_start = 0;
    account_reported = 0;
    accounts_checked = 0;
    passes_checked = 0;
    segment_beats = 0;
    segment_marked = 0;
    moving_ended = 0;
    lost_pending = 0;
    reg_clock_stopped = 0;
    reg_entering = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    reg_in_reset = 0;
    reg_acted = 0;
    core_fall_reg_edges = 0;
    reg_fall_time = 0.0;
    reg_rise_time = -1.0e6;
    reg_release_time = -1.0;
    reg_hold_through_reset = 0;
    request_pending = 0;
    request_write = 0;
    request_address = '0;
    request_data = '0;
    request_now = 0;
    request_value = '0;
    request_acknowledged = 0;
    model_ctrl = 0;
    ctrl_known = 1;
    for (int seam = 0; seam < 3; seam++) begin
      model_ramp[seam] = RAMP_RESET;
      ramp_known[seam] = 1;
    end
    model_sticky = 0;
    model_pairs = 0;
    model_last = 0;
    model_last_flags = 0;
    model_busy = 0;
    busy_settle_time = 1.0e12;
    copies_settle_time = 1.0e12;
    sticky_settle_time = 1.0e12;
    sticky_cut = 0;
    copies_uncertain = 0;
    ready_state = READY_UNKNOWN;
    ready_settle_time = 0.0;
    for (int case_id = 0; case_id < CASES; case_id++) case_loaded[case_id] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.714;
    stall_mode = test_name == "stalls";
    bank_clocks = $test$plusargs("bank_clocks");
    bank_clock_period = core_period;
    for (int stream = 0; stream < 6; stream++) begin
      random_state[stream] = mix(32'(seed), 32'(stream)) | 32'h1;
    end
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);

    cases = test_cases(test_name);
    for (int case_id = 0; case_id < CASES; case_id++) begin
      if (cases[case_id]) load_case(case_id);
    end

    start_clocks();
    fork
      begin
        #(1.0e6);
        fail("watchdog: the run did not end within 1 ms of simulated time");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-up: both resets together at their minimum length
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_reg_n = 1;
    if (bank_clocks) begin
      access_check = 1;
      open_account(-1);
    end
    reg_read(ADDR_ID, value);
    lanes = int'(value[7:0]);
    if (lanes != 2 && lanes != 4) fail($sformatf("ID reports %0d lanes", lanes));
    wait_ready();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "registers": begin
        test_registers();
        test_status_order();
      end
      "core_reset": begin
        test_core_reset();
        test_sticky_core_reset();
      end
      "reg_reset": test_reg_reset();
      "reset_sweep": test_reset_sweep();
      "errors": test_errors();
      "framing": test_framing();
      "recovery": test_recovery();
      "lost_mark": test_lost_mark();
      "sticky_core_reset": test_sticky_core_reset();
      "status_order": test_status_order();
      default: fail({"unknown test ", test_name});
    endcase

    wait_core_cycles(20);
    if (pairs_finished != pairs_sent) fail("pairs are left unfinished at the end of the run");
    if (bank_clocks) begin
      check_bank_clocks();
      check_idle_banks();
      $display("bank accesses: %0d pairs checked, %0d read passes", accounts_checked, passes_checked);
    end
    $display("core cycles %0d, pairs %0d", core_cycle, pairs_finished);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
