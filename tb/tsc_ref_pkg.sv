package tsc_ref_pkg;

  // RING BUFFERS AND LIMITS
  localparam int RING = 4096;
  localparam int RMASK = RING - 1;
  localparam int LAND_MAX = 1000;   // a write-back lands within this many cycles of its block's last cycle
  localparam int READY_MAX = 35;    // 32 cycles to core_ready, plus the release synchronizer
  localparam int IDLE_MIN = 17;
  localparam int CHANGE_WINDOW = 64;

  // SETTINGS AND COEFFICIENT SETS
  typedef struct packed {
    logic [3:0]  temp;
    logic        bank;
    logic [1:0]  zone;
    logic [63:0] taps;                  // {h4, h3, h2, h1}
    logic        lms_en;
    logic [4:0]  lms_shift;
  } settings_t;

  typedef struct packed {
    logic             known;
    settings_t        s;
    logic [3:0][63:0] word;             // {sigma, tau, offset, gain} per channel
  } coef_set_t;

  // CORE CONTROL STATE
  typedef struct packed {
    logic      in_reset;
    logic      ready_seen;
    int        release_cycle;
    logic      blk_active;
    int        pos;
    int        idle;
    int        last_bnd;
    int        last_end;
    logic      last_end_lms;
    settings_t cur;
    settings_t prev;
    int        t_change;
    int        t_change_prev;
    int        next_event;
    int        next_update;
    int        min_update_cycle;
    coef_set_t committed;
    logic      snap_armed;
    int        snap_req_cycle;
    int        snap_word;
  } ctl_t;

  // ARITHMETIC
  function automatic longint sat(input longint value, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint s16(input logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint s12(input logic [11:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint trim(input longint raw, input logic [63:0] word, input int lane);
    longint u;
    if (lane == 0) return 8 * raw;
    u = 8 * raw - s16(word[31:16]);
    return sat((u * s16(word[15:0]) + 8192) >>> 14, 16);
  endfunction

  // LMS steps of a block, floors raised by largest remainder until they sum to zero
  function automatic void round_lms_steps(input longint gradient [4], input int shift, output longint step [4]);
    longint quotient [4];
    longint remainder [4];
    logic   raised [4];
    longint short_by;
    int     best;
    short_by = 0;
    for (int c = 0; c < 4; c++) begin
      quotient[c] = gradient[c] >>> shift;
      remainder[c] = gradient[c] - (quotient[c] <<< shift);
      raised[c] = 1'b0;
      short_by -= quotient[c];
    end
    for (int n = 0; n < short_by; n++) begin
      best = -1;
      for (int c = 0; c < 4; c++)
        if (!raised[c] && (best < 0 || remainder[c] > remainder[best])) best = c;
      raised[best] = 1'b1;
    end
    for (int c = 0; c < 4; c++) step[c] = sat(quotient[c] + longint'(raised[c]), 17);
  endfunction

  function automatic logic [15:0] sigma_of(input logic [15:0] tau);
    longint t;
    t = s16(tau);
    return 16'((t * t) >>> 17);
  endfunction

  function automatic logic [7:0] coef_addr(input logic [1:0] zone, input logic [3:0] temp, input int channel);
    return {zone, temp, 2'(channel)};
  endfunction

  function automatic logic [63:0] coef_word(input longint gain, input longint offset, input longint tau);
    logic [15:0] t;
    t = 16'(tau);
    return {sigma_of(t), t, 16'(offset), 16'(gain)};
  endfunction

  function automatic logic [15:0] lfsr_next(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

endpackage
