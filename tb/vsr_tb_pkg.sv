package vsr_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // stream sizes
  localparam int MOVING_BEATS = 2304;
  localparam int FIXED_BEATS = 768;
  localparam int PAIR_BEATS = MOVING_BEATS + FIXED_BEATS;
  localparam int BLEND_BEATS = 560;
  localparam int RECORD_WORDS = 4;
  localparam int PLANE_BEATS = 192;
  localparam int ROW_BEATS = 4;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_PAIRS = 8'h0C;
  localparam logic [7:0] ADDR_LAST = 8'h10;
  localparam logic [7:0] ADDR_LAST_FLAGS = 8'h14;
  localparam logic [7:0] ADDR_RAMP0 = 8'h20;
  localparam logic [7:0] ADDR_RAMP1 = 8'h24;
  localparam logic [7:0] ADDR_RAMP2 = 8'h28;

  localparam logic [31:0] RAMP_RESET = 32'h0000_0100;
  localparam logic [31:0] RAMP_MASK = 32'hFFFF_07FF;
  localparam logic [23:0] ID_UPPER = 24'h5652_02;

  // record flags
  localparam logic [7:0] FLAG_SEAM = 8'h01;
  localparam logic [7:0] FLAG_SHORT = 8'h02;
  localparam logic [7:0] FLAG_LONG = 8'h04;
  localparam logic [7:0] FLAG_LOST = 8'h40;

  function automatic bit is_core_side(logic [7:0] address);
    logic [7:0] word = {address[7:2], 2'b00};
    return word == ADDR_CTRL || word == ADDR_RAMP0 || word == ADDR_RAMP1 || word == ADDR_RAMP2;
  endfunction

  function automatic int ramp_weight(logic [31:0] ramp, int x, int y, int z);
    int start = int'(ramp[8:0]);
    int step = int'($signed(ramp[31:16]));
    int position;
    int accumulated;
    if (start > 256) start = 256;
    case (ramp[10:9])
      2'd0: position = x;
      2'd1: position = y;
      default: position = z;
    endcase
    accumulated = 16 * start + step * position;
    if (accumulated < 0) accumulated = 0;
    if (accumulated > 4096) accumulated = 4096;
    return accumulated >> 4;
  endfunction

  function automatic logic [7:0] blend_voxel(int fixed, int moving, int weight);
    int sum = weight * fixed + (256 - weight) * moving + 128;
    return 8'(sum >> 8);
  endfunction

  // bank checks
  localparam int BANKS = 12;
  real bank_clock_period = 0.714;
  bit bank_check_armed = 0;
  int bank_accesses = 0;
  int bank_index [string];
  int bank_number [$];
  int bank_access_edges [$];
  int bank_reads [$];
  int bank_writes [$];
  int bank_idle_cycles [$];
  int bank_idle_edges [$];
  realtime bank_idle_start [$];

  // u_mbank_<y mod 3><z mod 3> is bank 3 (y mod 3) + z mod 3, and u_fbank_<y mod 3> is bank 9 + y mod 3
  function automatic int bank_of_path(string path);
    for (int index = 0; index + 7 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "mbank_") begin
        int y = path[index + 6] - "0";
        int z = path[index + 7] - "0";
        if (y >= 0 && y < 3 && z >= 0 && z < 3) return 3 * y + z;
      end
      if (path.substr(index, index + 5) == "fbank_") begin
        int y = path[index + 6] - "0";
        if (y >= 0 && y < 3) return 9 + y;
      end
    end
    return -1;
  endfunction

  function automatic string bank_name(int bank);
    if (bank < 9) return $sformatf("u_mbank_%0d%0d", bank / 3, bank % 3);
    return $sformatf("u_fbank_%0d", bank - 9);
  endfunction

  // reads of one pass over the interior: words 0 to 3 of each of the 160 rows,
  // which a fixed bank serves only for the rows of its own y mod 3
  function automatic int pass_reads(int bank);
    if (bank < 9) return 640;
    return bank == 10 ? 224 : 208;
  endfunction

  function automatic int load_bank(bit fixed, int beat);
    int y = (beat / 4) % 48;
    if (fixed) return 9 + y % 3;
    return 3 * (y % 3) + (beat / 192) % 3;
  endfunction

  function automatic int bank_register(string path);
    bank_index[path] = bank_access_edges.size();
    bank_number.push_back(bank_of_path(path));
    bank_access_edges.push_back(0);
    bank_reads.push_back(0);
    bank_writes.push_back(0);
    bank_idle_cycles.push_back(0);
    bank_idle_edges.push_back(0);
    bank_idle_start.push_back(-1.0);
    return bank_index[path];
  endfunction

  function automatic int idle_periods(realtime start);
    return $rtoi(($realtime - start) / bank_clock_period + 0.5);
  endfunction

  function automatic logic [63:0] record_word0(logic [15:0] tag, logic [1:0] seam, logic [7:0] flags,
                                               int iterations, int sx, int sy, int sz);
    logic [63:0] word = '0;
    word[15:0] = tag;
    word[17:16] = seam;
    word[31:24] = flags;
    word[35:32] = 4'(iterations);
    word[43:40] = 4'(sx);
    word[47:44] = 4'(sy);
    word[51:48] = 4'(sz);
    return word;
  endfunction

  // xorshift, so that every simulator draws the same sequence from a seed
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] first, logic [31:0] second);
    logic [31:0] value = first * 32'h9E37_79B9 ^ second * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'hC2B2_AE35;
    return value ^ (value >> 13);
  endfunction

endpackage
