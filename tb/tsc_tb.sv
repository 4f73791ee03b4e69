`timescale 1ns/1ps

module tsc_tb;

  import tsc_ref_pkg::*;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic [47:0] adc_data = '0;
  wire         cor_valid;
  wire  [55:0] cor_data;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [3:0]  temp_bin = '0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  delaware_tsc dut (.*);

  // REGISTER MAP
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_TAP_A = 16'h0008;
  localparam logic [15:0] A_TAP_B = 16'h000C;
  localparam logic [15:0] A_APPLY = 16'h0010;
  localparam logic [15:0] A_SNAP = 16'h0014;
  localparam logic [15:0] A_STATUS = 16'h0018;
  localparam logic [15:0] A_BLOCKS = 16'h001C;
  localparam int W_COEF_A = 1;
  localparam int W_STAT0 = 3;
  localparam int W_SNAP_RAW = 7;
  localparam int W_SNAP_COR = 8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CTL_LAG = 12;
  localparam int DP_LAG = 13;
  localparam int EST_LAG = 46;

  localparam int EV_LOAD = 0;
  localparam int EV_APPLY = 1;
  localparam int EV_BIN = 2;
  localparam int EV_SNAP = 3;

  // RUN STATE
  real   period_ns = 7.5;
  string test_name = "workload";
  int    cycle = 0;
  int    errors = 0;
  int    notes = 0;
  int    checked_cycles = 0;
  int    checked_valid = 0;
  int    axi_checks = 0;
  int    taps_n = 7;
  int    taps_j = 3;
  logic [31:0] id_word = '0;          // last value read by read_id

  // CLOCKS
  logic functional_clocks_off = 1'b0;   // scan mode leaves clk_core and clk_cfg unused

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk_core = !functional_clocks_off;
      clk_cfg = functional_clocks_off ? 1'b0 : ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial forever #20 clk_scan = ~clk_scan;

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) $display("ERROR further errors are counted only");
  endfunction

  function automatic void setup_error(input string message);
    fail({"bench arrangement: ", message});
  endfunction

  function automatic void note(input string message);
    notes++;
    if (notes <= 200) $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // STIMULUS STATE
  int          stim_mode = 0;           // 1 tones, 2 random, 3 fixed pattern
  int          valid_mode = 0;          // 0 off, 1 continuous, 2 gaps, 3 bursts
  int          stream_left = 0;         // valid cycles still to send, -1 without end
  int          gen_count = 0;
  int          gap_left = 0;
  int          burst_on = 37;
  int          burst_off = 23;
  logic [47:0] fixed_data = '0;
  real         tone_amp [2] = '{0.0, 0.0};
  real         tone_freq [2] = '{0.0, 0.0};
  real         tone_phase [2] = '{0.0, 0.0};
  real         tone_clip = 2047.0;
  real         signal_dc = 0.0;
  real         noise_rms = 0.0;           // Gaussian, in LSB, added to each lane before rounding
  real         lane_gain [4] = '{1.0, 1.0, 1.0, 1.0};
  real         lane_off [4] = '{0.0, 0.0, 0.0, 0.0};
  real         lane_skew [4] = '{0.0, 0.0, 0.0, 0.0};
  logic [31:0] rng = 32'h1234_5678;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'(random32()) + 1.0) / 4294967296.0;
    u2 = real'(random32()) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic logic stim_valid_next();
    int block_index;
    int position;
    if (valid_mode == 0 || stream_left == 0) return 1'b0;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    gen_count++;
    if (stream_left > 0) stream_left--;
    block_index = (gen_count - 1) / 1024;
    position = (gen_count - 1) % 1024;
    if (valid_mode == 2) begin
      if (block_index % 4 == 1 && position < 1000 && random32() % 40 == 0) gap_left = 1 + random32() % 12;
      if (block_index % 4 == 3 && position == 1023) gap_left = 2;
    end
    if (valid_mode == 3 && gen_count % burst_on == 0) gap_left = burst_off;
    return 1'b1;
  endfunction

  function automatic logic [47:0] stim_data(input int n, input logic valid);
    logic [47:0] data;
    real value;
    real position;
    longint code;
    if (!valid) return {random32(), random32()};
    if (stim_mode == 3) return fixed_data;
    if (stim_mode == 2) begin
      data = {random32(), random32()};
      if (random32() % 16 == 0) data[11:0] = 12'h7FF;
      if (random32() % 16 == 0) data[35:24] = 12'h800;
      return data;
    end
    for (int k = 0; k < 4; k++) begin
      position = 4.0 * n + k + lane_skew[k];
      value = signal_dc;
      for (int t = 0; t < 2; t++) value += tone_amp[t] * $sin(6.283185307179586 * tone_freq[t] * position + tone_phase[t]);
      if (value > tone_clip) value = tone_clip;
      if (value < -tone_clip) value = -tone_clip;
      value = lane_off[k] + lane_gain[k] * value;
      if (noise_rms > 0.0) value += noise_rms * gaussian();
      code = longint'($rtoi($floor(value + 0.5)));
      data[12 * k +: 12] = 12'(sat(code, 12));
    end
    return data;
  endfunction

  // MODEL STORAGE
  logic        in_valid [RING];
  logic [47:0] in_data [RING];
  logic        rstlvl [RING];
  logic        obs_valid [RING];
  logic [55:0] obs_data [RING];
  logic        flushed [RING];
  logic        est_rst [RING];
  logic        acc_r [RING];
  int          pos_r [RING];
  logic        disc_r [RING];
  int          capw_r [RING];
  coef_set_t   set_r [RING];
  ctl_t        ctl_hist [RING];

  ctl_t        ctl;
  int          ctl_done = 0;
  int          snap_last_cycle = 1 << 30;
  int          force_late_at = -1;
  logic        alt_open = 1'b0;
  int          alt_cycle = 0;
  int          alt_late = 0;
  int          alt_early = 0;

  int          ev_count = 0;
  int          ev_time [1024];
  int          ev_kind [1024];
  settings_t   ev_set [1024];
  logic [3:0]  ev_temp [1024];

  logic [63:0] bank_mem [2][256];
  logic        bank_known [2][256];
  logic        bank_unc [2][256];
  logic [63:0] bank_alt [2][256];

  logic [63:0] stat_mem [4][256];
  logic        stat_known [4][256];
  logic [47:0] snap_raw_mem [256];
  logic [55:0] snap_cor_mem [256];
  logic        snap_known [256];

  int          upd_count = 0;
  int          upd_last [512];
  settings_t   upd_set [512];
  logic [63:0] upd_new [512][4];
  logic [63:0] upd_old [512][4];

  int          dq_count = 0;
  logic        dq_bank [64];
  logic [7:0]  dq_addr [64];
  logic [63:0] dq_word [64];

  logic [15:0] lfsr = 16'hACE1;
  longint      sum_yy [4];
  longint      sum_yd [4];
  logic        est_excl = 1'b0;
  int          est_blocks = 0;
  int          est_done = 0;
  logic        stat_sat_model = 1'b0;
  int          sat_words = 0;
  int          lms_steps = 0;
  int          steps_up [4] = '{0, 0, 0, 0};
  int          steps_down [4] = '{0, 0, 0, 0};
  int          last_reset_f = -100000;
  int          prev_reset_f = -100000;

  // DATAPATH MODEL
  function automatic longint x_at(input int n, input int lane);
    int i;
    i = n & RMASK;
    if (!acc_r[i]) return 0;
    return trim(s12(in_data[i][12 * lane +: 12]), set_r[i].word[lane], lane);
  endfunction

  function automatic longint x_m(input int n, input int relative);
    return x_at(n + (relative + 8) / 4 - 2, (relative + 8) % 4);
  endfunction

  function automatic void lane_out(input int n, input int k, output longint y, output longint d);
    coef_set_t set;
    longint sum;
    longint xm;
    longint e;
    longint tau;
    longint sigma;
    longint tau_eff;
    set = set_r[n & RMASK];
    sum = 0;
    for (int j = 1; j <= taps_j; j++) sum += (x_m(n, k + j) - x_m(n, k - j)) * s16(set.s.taps[16 * (j - 1) +: 16]);
    d = sat((sum + 8192) >>> 14, 18);
    xm = x_m(n, k);
    e = x_m(n, k + 1) - 2 * xm + x_m(n, k - 1);
    tau = s16(set.word[k][47:32]);
    sigma = s16(set.word[k][63:48]);
    tau_eff = set.s.zone[0] ? sat(-tau, 16) : tau;
    y = sat((65536 * xm - tau_eff * d + sigma * e + 65536) >>> 17, 14);
  endfunction

  function automatic logic [55:0] expected_out(input int n);
    logic [55:0] data;
    longint y;
    longint d;
    data = '0;
    for (int k = 0; k < 4; k++) begin
      lane_out(n, k, y, d);
      data[14 * k +: 14] = 14'(y);
    end
    return data;
  endfunction

  // COEFFICIENT BANK MODEL
  function automatic void bank_set(input logic bank, input logic [7:0] addr, input logic [63:0] word);
    bank_mem[bank][addr] = word;
    bank_known[bank][addr] = 1'b1;
    bank_unc[bank][addr] = 1'b0;
  endfunction

  function automatic void load_committed(input settings_t s);
    logic [7:0] addr;
    ctl.committed.s = s;
    ctl.committed.known = 1'b1;
    for (int c = 0; c < 4; c++) begin
      addr = coef_addr(s.zone, s.temp, c);
      ctl.committed.word[c] = bank_mem[s.bank][addr];
      if (!bank_known[s.bank][addr] || bank_unc[s.bank][addr]) ctl.committed.known = 1'b0;
    end
  endfunction

  // A block end with the LMS that the control model has not reached yet
  function automatic logic lms_end_ahead();
    int pos;
    if (!ctl.blk_active || !ctl.committed.s.lms_en) return 1'b0;
    pos = ctl.pos;
    for (int m = ctl_done + 1; m <= cycle; m++) if (in_valid[m & RMASK]) pos++;
    return pos >= 1024;
  endfunction

  function automatic void drain_writes();
    if (dq_count == 0) return;
    if (ctl.last_end_lms && est_done < ctl.last_end + 2) return;
    if (lms_end_ahead()) return;
    for (int q = 0; q < dq_count; q++) bank_set(dq_bank[q], dq_addr[q], dq_word[q]);
    dq_count = 0;
  endfunction

  // Bank words read back after a core reset that may have cut a write-back
  function automatic void resolve_word(input logic bank, input logic [7:0] addr, input logic [63:0] word);
    if (!bank_unc[bank][addr]) return;
    bank_set(bank, addr, word);
    if (!ctl.committed.known && ctl.committed.s.bank == bank) load_committed(ctl.committed.s);
  endfunction

  // CORE CONTROL MODEL
  function automatic void push_event(input int kind, input int time_cycle, input settings_t s, input logic [3:0] temp);
    ev_kind[ev_count] = kind;
    ev_time[ev_count] = time_cycle;
    ev_set[ev_count] = s;
    ev_temp[ev_count] = temp;
    ev_count++;
  endfunction

  function automatic void note_change(input int time_cycle, input settings_t s);
    if (s == ctl.cur) return;
    ctl.prev = ctl.cur;
    ctl.t_change_prev = ctl.t_change;
    ctl.t_change = time_cycle;
    ctl.cur = s;
  endfunction

  function automatic void consume_events(input int n);
    settings_t s;
    int e;
    while (ctl.next_event < ev_count && ev_time[ctl.next_event] <= n) begin
      e = ctl.next_event;
      s = ev_set[e];
      case (ev_kind[e])
        EV_LOAD: begin
          s.temp = ev_temp[e];
          ctl.cur = s;
          ctl.prev = s;
          ctl.t_change = -100000;
          ctl.t_change_prev = -100000;
        end
        EV_APPLY: if (!ctl.in_reset) begin
          s.temp = ctl.cur.temp;
          note_change(ev_time[e], s);
        end
        EV_BIN: if (!ctl.in_reset) begin
          s = ctl.cur;
          s.temp = ev_temp[e];
          note_change(ev_time[e], s);
        end
        EV_SNAP: if (!ctl.in_reset) begin
          ctl.snap_armed = 1'b1;
          ctl.snap_req_cycle = ev_time[e];
        end
        default: ;
      endcase
      ctl.next_event++;
    end
  endfunction

  function automatic void commit(input int n, input settings_t s);
    logic selection_change;
    int u;
    if (ctl.last_end_lms && n - ctl.last_end > 12 && n - ctl.last_end <= LAND_MAX)
      setup_error($sformatf("boundary at %0d lies where the write-back of block end %0d may or may not have landed", n, ctl.last_end));
    selection_change = {s.bank, s.zone, s.temp} != {ctl.committed.s.bank, ctl.committed.s.zone, ctl.committed.s.temp};
    if (selection_change) begin
      load_committed(s);
    end else begin
      ctl.committed.s = s;
    end
    while (ctl.next_update < upd_count && upd_last[ctl.next_update] + LAND_MAX < n) begin
      u = ctl.next_update;
      if (!selection_change && upd_last[u] >= ctl.min_update_cycle &&
          {upd_set[u].bank, upd_set[u].zone, upd_set[u].temp} == {s.bank, s.zone, s.temp}) begin
        for (int c = 0; c < 4; c++) ctl.committed.word[c][63:32] = upd_new[u][c][63:32];
      end
      ctl.next_update++;
    end
  endfunction

  function automatic void do_boundary(input int n);
    settings_t early;
    settings_t late;
    early = ctl.cur;
    late = (ctl.t_change > n - CHANGE_WINDOW) ? ctl.prev : ctl.cur;
    if (ctl.t_change > n - CHANGE_WINDOW && ctl.t_change_prev > n - CHANGE_WINDOW && ctl.t_change_prev != ctl.t_change)
      setup_error($sformatf("two changes within %0d cycles of boundary %0d", CHANGE_WINDOW, n));
    if (late != early && force_late_at != n) begin
      if (alt_open) setup_error("two undecided boundaries at once");
      alt_open = 1'b1;
      alt_cycle = n;
      commit(n, early);
    end else if (late != early) begin
      commit(n, late);
    end else begin
      commit(n, early);
    end
  endfunction

  function automatic void ctl_step(input int n);
    int i;
    logic accepted;
    i = n & RMASK;
    ctl_hist[i] = ctl;
    consume_events(n);
    acc_r[i] = 1'b0;
    pos_r[i] = -1;
    disc_r[i] = 1'b0;
    capw_r[i] = -1;
    ctl_done = n;
    if (!rstlvl[i]) begin
      ctl.in_reset = 1'b1;
      ctl.snap_armed = 1'b0;
      ctl.snap_word = -1;
      set_r[i] = ctl.committed;
      return;
    end
    if (ctl.in_reset) begin
      ctl.in_reset = 1'b0;
      ctl.release_cycle = n;
      ctl.ready_seen = 1'b0;
      ctl.blk_active = 1'b0;
      ctl.pos = 0;
      ctl.idle = 0;
      ctl.last_end = -100000;
      ctl.last_end_lms = 1'b0;
      ctl.min_update_cycle = n;
      load_committed(ctl.cur);
    end
    accepted = 1'b0;
    if (in_valid[i]) begin
      if (ctl.ready_seen || n >= ctl.release_cycle + READY_MAX) accepted = 1'b1;
      else if (obs_valid[i] === 1'b1) accepted = 1'b1;
    end
    if (accepted) begin
      ctl.ready_seen = 1'b1;
      if (ctl.blk_active && ctl.idle >= IDLE_MIN && ctl.cur != ctl.committed.s && n > ctl.t_change + 1)
        setup_error($sformatf("stream resumes at %0d while an idle boundary may or may not have been inserted", n));
      if (!ctl.blk_active) begin
        do_boundary(n);
        ctl.blk_active = 1'b1;
        ctl.pos = 0;
        ctl.last_bnd = n;
        if (ctl.snap_armed && n > ctl.snap_req_cycle + CHANGE_WINDOW) begin
          ctl.snap_armed = 1'b0;
          ctl.snap_word = 0;
        end else if (ctl.snap_armed && n > ctl.snap_req_cycle) begin
          setup_error($sformatf("capture request at %0d too close to boundary %0d", ctl.snap_req_cycle, n));
        end
      end
      pos_r[i] = ctl.pos;
      if (ctl.snap_word >= 0) begin
        capw_r[i] = ctl.snap_word;
        if (ctl.snap_word == 255) snap_last_cycle = n;
        ctl.snap_word++;
        if (ctl.snap_word == 256) ctl.snap_word = -1;
      end
      ctl.pos++;
      if (ctl.pos == 1024) begin
        ctl.blk_active = 1'b0;
        ctl.last_end = n;
        ctl.last_end_lms = ctl.committed.s.lms_en;
      end
      ctl.idle = 0;
    end else begin
      ctl.idle++;
      if (ctl.idle >= IDLE_MIN && ctl.cur != ctl.committed.s && n >= ctl.t_change + CHANGE_WINDOW) begin
        do_boundary(n);
        if (ctl.blk_active) disc_r[i] = 1'b1;
        ctl.blk_active = 1'b0;
        ctl.pos = 0;
      end
    end
    acc_r[i] = accepted;
    set_r[i] = ctl.committed;
  endfunction

  // A mismatch after an undecided boundary replays the control model with the later commit
  function automatic void switch_alt();
    int last;
    last = ctl_done;
    ctl = ctl_hist[alt_cycle & RMASK];
    force_late_at = alt_cycle;
    alt_open = 1'b0;
    for (int m = alt_cycle; m <= last; m++) ctl_step(m);
    alt_late++;
    note($sformatf("change near boundary %0d committed at the following boundary", alt_cycle));
  endfunction

  int unknown_reports = 0;

  function automatic void unknown_set(input int n);
    settings_t s;
    logic [7:0] addr;
    s = set_r[n & RMASK].s;
    unknown_reports++;
    if (unknown_reports > 1) return;
    for (int c = 0; c < 4; c++) begin
      addr = coef_addr(s.zone, s.temp, c);
      setup_error($sformatf("valid cycle %0d runs on bank %0d addr %h known %0b uncertain %0b", n, s.bank, addr,
                            bank_known[s.bank][addr], bank_unc[s.bank][addr]));
    end
  endfunction

  function automatic void dp_step(input int n);
    int i;
    logic exp_valid;
    logic [55:0] exp_data;
    i = n & RMASK;
    exp_valid = acc_r[i] && !flushed[i];
    if (exp_valid && !set_r[i].known) unknown_set(n);
    exp_data = exp_valid ? expected_out(n) : '0;
    if ((obs_valid[i] !== exp_valid || obs_data[i] !== exp_data) && alt_open && n >= alt_cycle - 1) begin
      switch_alt();
      exp_valid = acc_r[i] && !flushed[i];
      exp_data = exp_valid ? expected_out(n) : '0;
    end
    if (obs_valid[i] !== exp_valid) begin
      fail($sformatf("input cycle %0d cor_valid expected %0b actual %b", n, exp_valid, obs_valid[i]));
    end else if (obs_data[i] !== exp_data) begin
      for (int k = 0; k < 4; k++)
        if (obs_data[i][14 * k +: 14] !== exp_data[14 * k +: 14])
          fail($sformatf("input cycle %0d lane %0d cor_data expected %0d actual %0d", n, k,
                         $signed(exp_data[14 * k +: 14]), $signed(obs_data[i][14 * k +: 14])));
    end
    if (alt_open && n >= alt_cycle + 24) begin
      alt_open = 1'b0;
      alt_early++;
      note($sformatf("change near boundary %0d committed at that boundary", alt_cycle));
    end
    checked_cycles++;
    if (exp_valid) checked_valid++;
    if (exp_valid && capw_r[i] >= 0) begin
      snap_raw_mem[capw_r[i]] = in_data[i];
      snap_cor_mem[capw_r[i]] = exp_data;
      snap_known[capw_r[i]] = 1'b1;
    end
  endfunction

  // ESTIMATOR MODEL
  function automatic logic reset_near(input int n, input int low, input int high);
    return (last_reset_f > n + low && last_reset_f <= n + high) || (prev_reset_f > n + low && prev_reset_f <= n + high);
  endfunction

  function automatic void block_end(input int n);
    coef_set_t set;
    logic [7:0] addr;
    longint field_yy;
    longint field_yd;
    logic saturated;
    logic near;
    logic [63:0] old_word;
    logic [63:0] new_word;
    longint gradient [4];
    longint step [4];
    longint tau;
    logic [15:0] tau_new;
    set = set_r[n & RMASK];
    near = reset_near(n, -2, 30);
    addr = 8'(est_blocks);
    for (int c = 0; c < 4; c++) begin
      field_yy = sat(sum_yy[c] >>> 4, 30);
      field_yd = sat(sum_yd[c] >>> 6, 32);
      saturated = (field_yy != (sum_yy[c] >>> 4)) || (field_yd != (sum_yd[c] >>> 6));
      stat_mem[c][addr] = {est_excl, saturated, 30'(field_yy), 32'(field_yd)};
      stat_known[c][addr] = !near;
      // Statistics written during a cfg reset leave stat_sat clear
      if (saturated && !near && rst_cfg_n === 1'b1) begin
        stat_sat_model = 1'b1;
        sat_words++;
      end
    end
    est_blocks++;
    if (est_excl || !set.s.lms_en) return;
    for (int c = 0; c < 4; c++) gradient[c] = sum_yy[c] - sum_yy[(c + 3) % 4];
    round_lms_steps(gradient, int'(set.s.lms_shift), step);
    for (int c = 0; c < 4; c++) begin
      addr = coef_addr(set.s.zone, set.s.temp, c);
      old_word = bank_mem[set.s.bank][addr];
      if (step[c] == 65535) steps_up[c]++;
      if (step[c] == -65536) steps_down[c]++;
      tau = s16(old_word[47:32]);
      tau_new = 16'(sat(set.s.zone[0] ? tau - step[c] : tau + step[c], 16));
      new_word = {sigma_of(tau_new), tau_new, old_word[31:0]};
      if (!bank_known[set.s.bank][addr]) setup_error("write-back to an unknown coefficient word");
      if (near || reset_near(n, 30, LAND_MAX)) begin
        bank_alt[set.s.bank][addr] = new_word;
        bank_unc[set.s.bank][addr] = 1'b1;
      end else begin
        bank_set(set.s.bank, addr, new_word);
      end
      upd_new[upd_count][c] = new_word;
      upd_old[upd_count][c] = old_word;
    end
    if (near) return;
    upd_last[upd_count] = n;
    upd_set[upd_count] = set.s;
    upd_count++;
    lms_steps++;
  endfunction

  function automatic void est_step(input int n);
    int i;
    int p;
    int j;
    int c;
    longint y;
    longint d;
    longint y_next;
    longint d_next;
    i = n & RMASK;
    est_done = n;
    if (est_rst[i]) begin
      lfsr = 16'hACE1;
      est_blocks = 0;
      est_excl = 1'b0;
      for (int k = 0; k < 4; k++) begin
        sum_yy[k] = 0;
        sum_yd[k] = 0;
      end
    end
    if (disc_r[i]) begin
      est_excl = 1'b0;
      for (int k = 0; k < 4; k++) begin
        sum_yy[k] = 0;
        sum_yd[k] = 0;
      end
    end
    if (flushed[i] || pos_r[i] < 0) return;
    p = pos_r[i];
    j = p % 4;
    if (p == 0) begin
      est_excl = 1'b0;
      for (int k = 0; k < 4; k++) begin
        sum_yy[k] = 0;
        sum_yd[k] = 0;
      end
    end
    c = ((lfsr[2] ? 3 - j : j) + lfsr[1:0]) % 4;
    if (acc_r[(n - 1) & RMASK] && acc_r[i] && acc_r[(n + 1) & RMASK] && acc_r[(n + 2) & RMASK]) begin
      lane_out(n, c, y, d);
      if (c < 3) lane_out(n, c + 1, y_next, d_next);
      else lane_out(n + 1, 0, y_next, d_next);
      sum_yy[c] += y * y_next;
      sum_yd[c] += y * d;
    end else begin
      est_excl = 1'b1;
    end
    if (j == 3) lfsr = lfsr_next(lfsr);
    if (p == 1023) block_end(n);
  endfunction

  // Every produced write-back whose landing a new core reset may have cut
  function automatic void mark_cut_writebacks(input int first_flushed);
    logic [7:0] addr;
    for (int u = 0; u < upd_count; u++) begin
      if (upd_last[u] + 30 < first_flushed && upd_last[u] + LAND_MAX >= first_flushed) begin
        for (int c = 0; c < 4; c++) begin
          addr = coef_addr(upd_set[u].zone, upd_set[u].temp, c);
          if (bank_mem[upd_set[u].bank][addr] == upd_new[u][c] && !bank_unc[upd_set[u].bank][addr]) begin
            bank_mem[upd_set[u].bank][addr] = upd_old[u][c];
            bank_alt[upd_set[u].bank][addr] = upd_new[u][c];
            bank_unc[upd_set[u].bank][addr] = 1'b1;
          end
        end
      end
    end
  endfunction

  // CORE SIDE: OUTPUTS, STIMULUS, MODEL STEPS
  logic        core_rst_req_n = 1'b0;
  logic        core_rst_drive = 1'b0;
  logic        cfg_rst_req_n = 1'b0;
  logic [3:0]  temp_req = '0;
  settings_t   applied = '0;
  int          lat_input = -1;
  int          lat_cycles [4] = '{-1, -1, -1, -1};
  int          count_valid_out = 0;

  // Outputs are sampled and inputs driven at the falling edge, well away from both rising edges
  always @(negedge clk_core) begin : core_side
    int n_next;
    logic v;
    logic [47:0] d;
    if (cycle >= 12) begin
      obs_valid[(cycle - 12) & RMASK] = cor_valid;
      obs_data[(cycle - 12) & RMASK] = cor_data;
      if (cor_valid === 1'b1) count_valid_out++;
      if (lat_input >= 0 && cor_valid === 1'b1)
        for (int k = 0; k < 4; k++)
          if (lat_cycles[k] < 0 && cor_data[14 * k +: 14] != 0) lat_cycles[k] = cycle + 1 - lat_input;
    end
    if (cycle > 4 && scan_mode === 1'b0 && scan_out !== 8'h00) fail($sformatf("scan_out %h in functional mode", scan_out));

    n_next = cycle + 1;
    flushed[n_next & RMASK] = 1'b0;
    est_rst[n_next & RMASK] = 1'b0;
    if (core_rst_req_n !== core_rst_drive) begin
      if (!core_rst_req_n) begin
        for (int m = n_next - 12; m < n_next; m++) flushed[m & RMASK] = 1'b1;
        est_rst[(n_next - 12) & RMASK] = 1'b1;
        prev_reset_f = last_reset_f;
        last_reset_f = n_next - 12;
        mark_cut_writebacks(n_next - 12);
        if (ctl.snap_word >= 0 || ctl.snap_armed) begin
          for (int w = 0; w < 256; w++) snap_known[w] = 1'b0;
        end
      end else begin
        push_event(EV_LOAD, n_next, rst_cfg_n ? applied : settings_t'('0), temp_bin);
      end
      core_rst_drive = core_rst_req_n;
    end
    rst_core_n = core_rst_drive;
    rstlvl[n_next & RMASK] = core_rst_drive;

    v = stim_valid_next();
    d = stim_data(n_next, v);
    adc_valid = v;
    adc_data = d;
    in_valid[n_next & RMASK] = v;
    in_data[n_next & RMASK] = d;

    if (cycle > CTL_LAG) ctl_step(cycle - CTL_LAG);
    if (cycle > DP_LAG) dp_step(cycle - DP_LAG);
    if (cycle > EST_LAG) est_step(cycle - EST_LAG);
    drain_writes();
  end

  // CONFIGURATION SIDE: RESET AND TEMPERATURE
  int          axi_epoch = 0;
  logic        scan_run = 1'b0;         // both trees on clk_scan

  // The configuration side acts a quarter of a clk_cfg period after its rising edge, or half a clk_scan
  // period after its rising edge in scan mode
  task automatic cfg_tick();
    if (scan_run) @(negedge clk_scan);
    else do @(negedge clk_core); while (clk_cfg !== 1'b1);
  endtask

  task automatic port_edge();
    if (scan_run) @(posedge clk_scan);
    else @(posedge clk_core);
  endtask

  task automatic cfg_drive();
    if (cfg_rst_req_n !== rst_cfg_n) begin
      rst_cfg_n = cfg_rst_req_n;
      if (!cfg_rst_req_n) begin
        axi_epoch++;
        cfg_model_reset();
      end
    end
    if (temp_req !== temp_bin) begin
      temp_bin = temp_req;
      push_event(EV_BIN, cycle + 1, settings_t'('0), temp_req);
    end
  endtask

  always @(negedge clk_core) if (clk_cfg === 1'b1 && !scan_run) cfg_drive();
  always @(negedge clk_scan) if (scan_run) cfg_drive();

  // AXI MONITOR
  int b_seen = 0;
  int b_taken = 0;
  int r_seen = 0;
  int r_taken = 0;
  logic axi_jitter = 1'b0;
  logic b_stalled = 1'b0;
  logic r_stalled = 1'b0;
  logic [1:0] b_held;
  logic [33:0] r_held;
  logic port_shifted = 1'b0;          // the port carries chain data from a shift until both resets

  always @(negedge clk_core) if (clk_cfg === 1'b1 && !scan_run) axi_sample();
  always @(negedge clk_scan) if (scan_run) axi_sample();

  task automatic axi_sample();
    #0.01;
    if (port_shifted) begin
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end else if (rst_cfg_n === 1'b0) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("AXI ready or valid high during rst_cfg_n: aw %b w %b ar %b b %b r %b", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end else if (cycle > 60) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held)) fail("write response changed while bready was low");
      if (r_stalled && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held))
        fail("read response changed while rready was low");
      b_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
      r_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
      b_held = s_axi_bresp;
      r_held = {s_axi_rresp, s_axi_rdata};
      if (s_axi_bvalid === 1'b1 && s_axi_bready) b_seen++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) r_seen++;
    end
  endtask

  // AXI MASTER
  localparam int AXI_TICKS_MAX = 1000;  // longest legal wait is a read behind a capture, 256 cycles
  logic write_busy = 1'b0;
  logic read_busy = 1'b0;
  int   last_write_cycle = 0;

  task automatic write_transfer(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp, output logic done);
    logic aw_done;
    logic w_done;
    logic aw_take;
    logic w_take;
    int aw_delay;
    int w_delay;
    int epoch;
    int ticks;
    done = 1'b0;
    resp = 2'bxx;
    while (write_busy) cfg_tick();
    write_busy = 1'b1;
    cfg_tick();
    epoch = axi_epoch;
    aw_delay = axi_jitter ? random32() % 3 : 0;
    w_delay = axi_jitter ? random32() % 3 : 0;
    s_axi_awaddr = addr;
    s_axi_awprot = 3'(random32());
    s_axi_awvalid = aw_delay == 0;
    s_axi_wdata = data;
    s_axi_wstrb = 4'(random32());
    s_axi_wvalid = w_delay == 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ticks = 0;
    while (!(aw_done && w_done) && epoch == axi_epoch && ticks < AXI_TICKS_MAX) begin
      ticks++;
      #0.01;
      aw_take = s_axi_awvalid && s_axi_awready === 1'b1;
      w_take = s_axi_wvalid && s_axi_wready === 1'b1;
      cfg_tick();
      if (aw_take) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end else if (!aw_done && !s_axi_awvalid) begin
        aw_delay--;
        s_axi_awvalid = aw_delay <= 0;
      end
      if (w_take) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end else if (!w_done && !s_axi_wvalid) begin
        w_delay--;
        s_axi_wvalid = w_delay <= 0;
      end
    end
    while (!done && epoch == axi_epoch && ticks < AXI_TICKS_MAX) begin
      ticks++;
      s_axi_bready = !axi_jitter || random32() % 3 != 0;
      #0.01;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        resp = s_axi_bresp;
        b_taken++;
        last_write_cycle = cycle + 1;
        done = 1'b1;
      end
      cfg_tick();
    end
    if (ticks >= AXI_TICKS_MAX) fail($sformatf("write %h got no response in %0d clock cycles of the port", addr, ticks));
    if (!done) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b1;
    write_busy = 1'b0;
    port_edge();
  endtask

  task automatic read_transfer(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp, output logic done);
    logic ar_done;
    logic ar_take;
    int epoch;
    int ticks;
    done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    while (read_busy) cfg_tick();
    read_busy = 1'b1;
    cfg_tick();
    epoch = axi_epoch;
    s_axi_araddr = addr;
    s_axi_arprot = 3'(random32());
    s_axi_arvalid = 1'b1;
    ar_done = 1'b0;
    ticks = 0;
    while (!ar_done && epoch == axi_epoch && ticks < AXI_TICKS_MAX) begin
      ticks++;
      #0.01;
      ar_take = s_axi_arready === 1'b1;
      cfg_tick();
      if (ar_take) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
    end
    while (!done && epoch == axi_epoch && ticks < AXI_TICKS_MAX) begin
      ticks++;
      s_axi_rready = !axi_jitter || random32() % 3 != 0;
      #0.01;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        r_taken++;
        done = 1'b1;
      end
      cfg_tick();
    end
    if (ticks >= AXI_TICKS_MAX) fail($sformatf("read %h got no response in %0d clock cycles of the port", addr, ticks));
    if (!done) s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    read_busy = 1'b0;
    port_edge();
  endtask

  // One process drives each direction of the port, and the tests hand their transfers to it. The simulator
  // copies a task into every place that calls it, so the transfer and its checks are kept out of the tests.
  logic        write_request = 1'b0;
  logic        write_check;             // expect the register file's response and update the configuration model
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [1:0]  write_resp;
  logic        write_done;
  logic        read_request = 1'b0;
  logic        read_check;              // expect OKAY and compare the masked data
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  logic [15:0] read_addr;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  logic        read_done;

  initial forever begin : write_server
    while (write_request !== 1'b1) @(write_request);
    write_transfer(write_addr, write_data, write_resp, write_done);
    if (write_check) begin
      axi_checks++;
      if (!write_done || write_resp !== register_write_response(write_addr))
        fail($sformatf("write %h <= %h expected %b got %b", write_addr, write_data, register_write_response(write_addr),
                       write_resp));
      else if (write_resp === OKAY) cfg_model_write(write_addr, write_data);
    end
    write_request = 1'b0;
  end

  initial forever begin : read_server
    while (read_request !== 1'b1) @(read_request);
    read_transfer(read_addr, read_data, read_resp, read_done);
    // Out of reset without a committed set, the first set is loading
    if ((read_addr & 16'hFFFC) == A_STATUS && read_done && read_resp === OKAY && read_data[2:0] === 3'b000)
      fail("STATUS reads neither core_ready, core_reset nor pending");
    if (read_check) begin
      axi_checks++;
      if (!read_done || read_resp !== OKAY) fail($sformatf("read %h response %b", read_addr, read_resp));
      else if ((read_data & read_mask) !== (read_expected & read_mask))
        fail($sformatf("read %h expected %h actual %h (mask %h)", read_addr, read_expected, read_data, read_mask));
    end
    read_request = 1'b0;
  end

  task automatic submit_write(input logic [15:0] addr, input logic [31:0] data, input logic check, output logic [1:0] resp,
                              output logic done);
    while (write_request !== 1'b0) @(write_request);
    write_addr = addr;
    write_data = data;
    write_check = check;
    write_request = 1'b1;
    while (write_request !== 1'b0) @(write_request);
    resp = write_resp;
    done = write_done;
  endtask

  task automatic submit_read(input logic [15:0] addr, input logic check, input logic [31:0] expected, input logic [31:0] mask,
                             output logic [31:0] data, output logic [1:0] resp, output logic done);
    while (read_request !== 1'b0) @(read_request);
    read_addr = addr;
    read_check = check;
    read_expected = expected;
    read_mask = mask;
    read_request = 1'b1;
    while (read_request !== 1'b0) @(read_request);
    data = read_data;
    resp = read_resp;
    done = read_done;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp, output logic done);
    submit_write(addr, data, 1'b0, resp, done);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp, output logic done);
    submit_read(addr, 1'b0, '0, '0, data, resp, done);
  endtask

  // CONFIGURATION MODEL
  logic [31:0] staged_ctrl = '0;
  logic [31:0] staged_tap_a = '0;
  logic [31:0] staged_tap_b = '0;
  logic [31:0] holding = '0;
  logic        holding_known = 1'b0;

  function automatic void cfg_model_reset();
    staged_ctrl = '0;
    staged_tap_a = '0;
    staged_tap_b = '0;
    applied = '0;
    holding = '0;
    holding_known = 1'b1;
    stat_sat_model = 1'b0;
  endfunction

  function automatic settings_t staged_settings();
    settings_t s;
    s = '0;
    s.zone = staged_ctrl[1:0];
    s.bank = staged_ctrl[2];
    s.lms_en = staged_ctrl[3];
    s.lms_shift = staged_ctrl[8:4];
    s.taps = {staged_tap_b, staged_tap_a};
    return s;
  endfunction

  // Only h1 to h_J are stored, and the fields of the other taps read 0
  function automatic logic [63:0] tap_mask();
    return taps_j >= 4 ? '1 : (64'h1 << (16 * taps_j)) - 64'h1;
  endfunction

  // ID and BLOCKS refuse writes, and so does every address that the map does not list. The memory windows
  // answer by bank state and have their own checks.
  function automatic logic [1:0] register_write_response(input logic [15:0] addr);
    case (addr & 16'hFFFC)
      A_CTRL, A_TAP_A, A_TAP_B, A_APPLY, A_SNAP, A_STATUS: return OKAY;
      default: return SLVERR;
    endcase
  endfunction

  function automatic void cfg_model_write(input logic [15:0] addr, input logic [31:0] data);
    logic [63:0] mask;
    mask = tap_mask();
    case (addr & 16'hFFFC)
      A_CTRL: staged_ctrl = data & 32'h1FF;
      A_TAP_A: staged_tap_a = data & mask[31:0];
      A_TAP_B: staged_tap_b = data & mask[63:32];
      A_APPLY: begin
        applied = staged_settings();
        push_event(EV_APPLY, last_write_cycle, applied, 4'h0);
      end
      A_SNAP: if (data[0]) push_event(EV_SNAP, last_write_cycle, settings_t'('0), 4'h0);
      A_STATUS: if (data[10]) stat_sat_model = 1'b0;
      default: ;
    endcase
  endfunction

  // REGISTER ACCESS
  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    logic done;
    submit_write(addr, data, 1'b1, resp, done);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    logic done;
    submit_read(addr, 1'b1, '0, '0, data, resp, done);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    submit_read(addr, 1'b1, expected, mask, data, resp, done);
  endtask

  task automatic expect_slverr_read(input logic [15:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    axi_read(addr, data, resp, done);
    axi_checks++;
    if (!done || resp !== SLVERR || data !== 32'h0) fail($sformatf("read %h expected SLVERR and 0, got %b %h", addr, resp, data));
  endtask

  task automatic expect_slverr_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    logic done;
    axi_write(addr, data, resp, done);
    axi_checks++;
    if (!done || resp !== SLVERR) fail($sformatf("write %h expected SLVERR, got %b", addr, resp));
  endtask

  function automatic logic [31:0] status_expected();
    logic pending;
    logic [31:0] value;
    pending = ctl.cur != ctl.committed.s;
    value = '0;
    value[0] = !ctl.in_reset;
    value[1] = ctl.in_reset;
    value[2] = pending;
    value[4:3] = ctl.committed.s.zone;
    value[5] = ctl.committed.s.bank;
    value[9:6] = ctl.committed.s.temp;
    value[10] = stat_sat_model;
    return value;
  endfunction

  task automatic check_status(input logic [31:0] mask);
    reg_expect(A_STATUS, status_expected(), mask);
  endtask

  task automatic expect_taps(input logic [31:0] tap_a, input logic [31:0] tap_b);
    logic [63:0] taps;
    taps = {tap_b, tap_a} & tap_mask();
    reg_expect(A_TAP_A, taps[31:0], '1);
    reg_expect(A_TAP_B, taps[63:32], '1);
  endtask

  // MEMORY WINDOWS
  function automatic logic [15:0] win_addr(input int window, input int word, input int half);
    return 16'(window * 16'h0800 + word * 8 + half * 4);
  endfunction

  function automatic logic coef_write_allowed(input logic bank);
    if (!core_rst_drive || ctl.in_reset) return 1'b0;
    if (ctl.committed.s.bank == bank) return 1'b0;
    if (ctl.cur.bank == bank) return 1'b0;
    return 1'b1;
  endfunction

  task automatic coef_write(input logic bank, input logic [7:0] addr, input logic [63:0] word);
    logic [1:0] resp;
    logic done;
    logic allowed;
    axi_write(win_addr(W_COEF_A + bank, addr, 0), word[31:0], resp, done);
    axi_checks++;
    if (!done || resp !== OKAY) fail($sformatf("coefficient low write bank %0d addr %h response %b", bank, addr, resp));
    holding = word[31:0];
    holding_known = 1'b1;
    allowed = coef_write_allowed(bank);
    axi_write(win_addr(W_COEF_A + bank, addr, 1), word[63:32], resp, done);
    axi_checks++;
    if (!done || resp !== (allowed ? OKAY : SLVERR))
      fail($sformatf("coefficient high write bank %0d addr %h expected %b got %b", bank, addr, allowed ? OKAY : SLVERR, resp));
    if (done && resp === OKAY && allowed) begin
      dq_bank[dq_count] = bank;
      dq_addr[dq_count] = addr;
      dq_word[dq_count] = word;
      dq_count++;
    end
  endtask

  task automatic wait_model_quiet();
    while (dq_count != 0) wait_core(1);
    wait_core(EST_LAG + 4);
  endtask

  task automatic coef_check(input logic bank, input logic [7:0] addr, input logic resolve);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] word;
    while (dq_count != 0) wait_core(1);
    reg_read(win_addr(W_COEF_A + bank, addr, 0), low);
    reg_read(win_addr(W_COEF_A + bank, addr, 1), high);
    word = {high, low};
    if (!bank_known[bank][addr]) return;
    if (bank_unc[bank][addr]) begin
      if (word !== bank_mem[bank][addr] && word !== bank_alt[bank][addr])
        fail($sformatf("bank %0d addr %h is %h, neither the old %h nor the written-back %h", bank, addr, word,
                       bank_mem[bank][addr], bank_alt[bank][addr]));
      else if (resolve) begin
        if (word === bank_alt[bank][addr]) note($sformatf("bank %0d addr %h after the reset holds the written-back word", bank, addr));
        else note($sformatf("bank %0d addr %h after the reset holds the old word", bank, addr));
        resolve_word(bank, addr, word);
      end
    end else if (word !== bank_mem[bank][addr]) begin
      fail($sformatf("bank %0d addr %h expected %h actual %h", bank, addr, bank_mem[bank][addr], word));
      // Go on with the word as read, so that a wrong word is reported once and not again in every sample
      // that a later set computes from it
      if (!$isunknown(word)) bank_set(bank, addr, word);
    end
  endtask

  task automatic check_set(input logic bank, input logic [1:0] zone, input logic [3:0] temp);
    for (int c = 0; c < 4; c++) coef_check(bank, coef_addr(zone, temp, c), 1'b1);
  endtask

  task automatic stat_check(input int channel, input int addr);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(win_addr(W_STAT0 + channel, addr, 0), low);
    reg_read(win_addr(W_STAT0 + channel, addr, 1), high);
    if (stat_known[channel][addr] && {high, low} !== stat_mem[channel][addr])
      fail($sformatf("statistics channel %0d word %0d expected %h actual %h", channel, addr, stat_mem[channel][addr], {high, low}));
  endtask

  task automatic stats_check_all(input int first, input int count);
    for (int b = first; b < first + count; b++)
      for (int c = 0; c < 4; c++) stat_check(c, b & 255);
  endtask

  task automatic snap_check(input int word);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] cor_low;
    logic [31:0] cor_high;
    reg_read(win_addr(W_SNAP_RAW, word, 0), low);
    reg_read(win_addr(W_SNAP_RAW, word, 1), high);
    reg_read(win_addr(W_SNAP_COR, word, 0), cor_low);
    reg_read(win_addr(W_SNAP_COR, word, 1), cor_high);
    if (!snap_known[word]) return;
    if ({high, low} !== {16'h0, snap_raw_mem[word]})
      fail($sformatf("raw snapshot word %0d expected %h actual %h", word, snap_raw_mem[word], {high, low}));
    if ({cor_high, cor_low} !== {8'h0, snap_cor_mem[word]})
      fail($sformatf("corrected snapshot word %0d expected %h actual %h", word, snap_cor_mem[word], {cor_high, cor_low}));
  endtask

  // PORT SEQUENCES
  // A sequence drives the port directly, one clk_cfg cycle at a time, and checks every ready against the order
  // in which the port must take its requests. Results are kept per transfer for the checks that follow.
  localparam int TRANSFER_MAX = 32;
  localparam int AT_START = 0;
  localparam int AT_RESPONSE = 1;       // once the response of the source transfer is on the port
  localparam int AT_HANDSHAKE = 2;      // from the cycle after the response handshake of the source transfer
  localparam int AT_CORE_RISE = 3;      // from the first clk_cfg cycle in which rst_core_n is high again
  localparam int AT_CFG_RISE = 4;       // from the first clk_cfg cycle in which rst_cfg_n is high again
  localparam int AT_CFG_FALL = 5;       // from the first clk_cfg cycle in which rst_cfg_n is low
  localparam int DROPPED = -2;
  localparam int PORT_FREE = 0;
  localparam int PORT_TAKE_WRITE = 1;
  localparam int PORT_TAKE_READ = 2;
  localparam int PORT_WRITE = 3;
  localparam int PORT_READ = 4;

  string       sequence_name = "";
  int          transfer_count = 0;
  int          core_fall_at = -1;       // sequence cycles at which the resets are requested
  int          core_rise_at = -1;
  int          cfg_fall_at = -1;
  int          cfg_rise_at = -1;
  int          cfg_fall_on = -1;        // or rst_cfg_n falls once this transfer is taken
  int          cfg_low_for = 0;
  int          core_low_seen = -1;      // first cycles in which each reset input is seen low, and high again
  int          core_high_seen = -1;
  int          cfg_low_seen = -1;
  int          cfg_high_seen = -1;
  int          flag_edge_reads [3] = '{0, 0, 0};   // STATUS reads at edges 2 and 3 after rst_core_n falls, 5 after it rises
  logic        transfer_write [TRANSFER_MAX];
  logic [15:0] transfer_addr [TRANSFER_MAX];
  logic [31:0] transfer_data [TRANSFER_MAX];
  int          transfer_trigger [TRANSFER_MAX];
  int          transfer_source [TRANSFER_MAX];
  int          transfer_delay [TRANSFER_MAX];
  int          transfer_w_lag [TRANSFER_MAX];   // cycles from AW to W
  int          transfer_hold [TRANSFER_MAX];    // cycles that bready or rready stays low once the response is on the port
  logic        transfer_checked [TRANSFER_MAX];
  logic        transfer_may_drop [TRANSFER_MAX];
  logic        transfer_from_model [TRANSFER_MAX];
  logic        transfer_prompt [TRANSFER_MAX];   // presented to an idle port, so taken at the first edge
  int          transfer_behind [TRANSFER_MAX];   // held, and taken at the edge after this transfer's response handshake
  logic [1:0]  transfer_want_resp [TRANSFER_MAX];
  logic [31:0] transfer_want_data [TRANSFER_MAX];
  logic [31:0] transfer_want_mask [TRANSFER_MAX];
  int          transfer_shown [TRANSFER_MAX];
  int          transfer_taken [TRANSFER_MAX];   // cycle of the address handshake
  int          transfer_answer [TRANSFER_MAX];  // first cycle with the response on the port
  int          transfer_done [TRANSFER_MAX];    // cycle of the response handshake
  logic [1:0]  transfer_resp [TRANSFER_MAX];
  logic [31:0] transfer_rdata [TRANSFER_MAX];

  function automatic void clear_transfers(input string name);
    sequence_name = name;
    transfer_count = 0;
    core_fall_at = -1;
    core_rise_at = -1;
    cfg_fall_at = -1;
    cfg_rise_at = -1;
    cfg_fall_on = -1;
  endfunction

  function automatic int add_transfer(input logic write, input logic [15:0] addr, input logic [31:0] data,
                                      input int trigger, input int source, input int delay, input int hold);
    int i;
    i = transfer_count;
    if (i == TRANSFER_MAX) begin
      setup_error("too many transfers in one sequence");
      return i - 1;
    end
    transfer_count++;
    transfer_write[i] = write;
    transfer_addr[i] = addr;
    transfer_data[i] = data;
    transfer_trigger[i] = trigger;
    transfer_source[i] = source;
    transfer_delay[i] = delay;
    transfer_w_lag[i] = 0;
    transfer_hold[i] = hold;
    transfer_checked[i] = 1'b1;
    transfer_may_drop[i] = 1'b0;
    transfer_from_model[i] = !write;
    transfer_prompt[i] = 1'b0;
    transfer_behind[i] = -1;
    transfer_want_resp[i] = write && addr < 16'h0800 ? register_write_response(addr) : OKAY;
    transfer_want_data[i] = '0;
    transfer_want_mask[i] = '1;
    return i;
  endfunction

  function automatic int add_write(input logic [15:0] addr, input logic [31:0] data, input int trigger, input int source,
                                   input int delay, input int hold);
    return add_transfer(1'b1, addr, data, trigger, source, delay, hold);
  endfunction

  function automatic int add_read(input logic [15:0] addr, input int trigger, input int source, input int delay,
                                  input int hold);
    return add_transfer(1'b0, addr, '0, trigger, source, delay, hold);
  endfunction

  function automatic void expect_transfer(input int i, input logic [1:0] resp, input logic [31:0] data,
                                          input logic [31:0] mask);
    transfer_from_model[i] = 1'b0;
    transfer_want_resp[i] = resp;
    transfer_want_data[i] = data;
    transfer_want_mask[i] = mask;
  endfunction

  // Register reads are expected as the models stand when the response reaches the port
  function automatic void expect_from_model(input int i);
    logic [15:0] addr;
    addr = transfer_addr[i] & 16'hFFFC;
    transfer_want_resp[i] = OKAY;
    case (addr)
      A_ID: transfer_want_data[i] = id_word;
      A_CTRL: transfer_want_data[i] = staged_ctrl;
      A_TAP_A: transfer_want_data[i] = staged_tap_a;
      A_TAP_B: transfer_want_data[i] = staged_tap_b;
      A_APPLY: transfer_want_data[i] = '0;
      A_STATUS: begin
        transfer_want_data[i] = status_expected();
        transfer_want_mask[i] = 32'h7FF;
      end
      A_BLOCKS: begin
        transfer_want_data[i] = 32'(est_blocks);
        transfer_want_mask[i] = 32'hFFFF;
      end
      default: setup_error($sformatf("%s: no model value for %h", sequence_name, addr));
    endcase
  endfunction

  function automatic logic transfer_due(input int i, input int k);
    int base;
    case (transfer_trigger[i])
      AT_START: base = 0;
      AT_RESPONSE: base = transfer_answer[transfer_source[i]];
      AT_HANDSHAKE: base = transfer_done[transfer_source[i]] >= 0 ? transfer_done[transfer_source[i]] + 1 : -1;
      AT_CORE_RISE: base = core_high_seen;
      AT_CFG_RISE: base = cfg_high_seen;
      AT_CFG_FALL: base = cfg_low_seen;
      default: base = -1;
    endcase
    return base >= 0 && k >= base + transfer_delay[i];
  endfunction

  function automatic void sequence_fail(input int k, input string message);
    fail($sformatf("%s, sequence cycle %0d: %s", sequence_name, k, message));
  endfunction

  function automatic void transfer_fail(input int i, input string message);
    fail($sformatf("%s, transfer %0d, %s %h: %s", sequence_name, i, transfer_write[i] ? "write" : "read",
                   transfer_addr[i], message));
  endfunction

  // A write's response updates the models as the write server does
  function automatic void model_write_done(input int i);
    logic [7:0] word;
    if (transfer_resp[i] !== OKAY) return;
    if (transfer_addr[i] < 16'h0800) begin
      cfg_model_write(transfer_addr[i], transfer_data[i]);
    end else if (transfer_addr[i][2] == 1'b0) begin
      holding = transfer_data[i];
      holding_known = 1'b1;
    end else begin
      word = transfer_addr[i][10:3];
      if (!holding_known) setup_error("high half written with an unknown holding register");
      dq_bank[dq_count] = transfer_addr[i][12];
      dq_addr[dq_count] = word;
      dq_word[dq_count] = {transfer_data[i], holding};
      dq_count++;
    end
  endfunction

  task automatic run_sequence(input int limit);
    int k;
    int write_index;
    int read_index;
    int b_index;
    int r_index;
    int write_next;
    int read_next;
    int state;
    logic strict;
    logic aw_done;
    logic w_done;
    logic last_write;
    logic last_read;
    logic now_write;
    logic now_read;
    logic [2:0] readies;
    logic b_on;
    logic r_on;
    logic finished;
    int want;
    while (write_request !== 1'b0 || read_request !== 1'b0 || write_busy || read_busy) cfg_tick();
    for (int i = 0; i < transfer_count; i++) begin
      transfer_shown[i] = -1;
      transfer_taken[i] = -1;
      transfer_answer[i] = -1;
      transfer_done[i] = -1;
      transfer_resp[i] = 2'bxx;
      transfer_rdata[i] = 'x;
    end
    core_low_seen = -1;
    core_high_seen = -1;
    cfg_low_seen = -1;
    cfg_high_seen = -1;
    write_index = -1;
    read_index = -1;
    b_index = -1;
    r_index = -1;
    write_next = 0;
    read_next = 0;
    state = PORT_FREE;
    strict = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    last_write = 1'b0;
    last_read = 1'b0;
    finished = 1'b0;
    k = 0;
    while (!finished && k < limit) begin
      cfg_tick();
      #0.005;

      // Reset inputs as seen in this cycle
      if (rst_core_n === 1'b0 && core_low_seen < 0) core_low_seen = k;
      if (rst_core_n === 1'b1 && core_low_seen >= 0 && core_high_seen < 0) core_high_seen = k;
      if (rst_cfg_n === 1'b0 && cfg_low_seen < 0) cfg_low_seen = k;
      if (rst_cfg_n === 1'b1 && cfg_low_seen >= 0 && cfg_high_seen < 0) cfg_high_seen = k;
      if (rst_cfg_n !== 1'b1) begin
        if (b_index >= 0) transfer_done[b_index] = DROPPED;
        if (r_index >= 0) transfer_done[r_index] = DROPPED;
        b_index = -1;
        r_index = -1;
        aw_done = 1'b0;
        w_done = 1'b0;
      end

      // Responses on the port
      b_on = s_axi_bvalid === 1'b1;
      r_on = s_axi_rvalid === 1'b1;
      if (b_on && b_index >= 0 && transfer_answer[b_index] < 0) transfer_answer[b_index] = k;
      if (r_on && r_index >= 0 && transfer_answer[r_index] < 0) begin
        transfer_answer[r_index] = k;
        if (transfer_from_model[r_index] && transfer_checked[r_index]) expect_from_model(r_index);
      end

      // Requests, each channel in the order of the list
      while (write_next < transfer_count && !transfer_write[write_next]) write_next++;
      if (write_index < 0 && write_next < transfer_count && transfer_due(write_next, k)) begin
        write_index = write_next;
        write_next++;
        transfer_shown[write_index] = k;
      end
      while (read_next < transfer_count && transfer_write[read_next]) read_next++;
      if (read_index < 0 && read_next < transfer_count && transfer_due(read_next, k)) begin
        read_index = read_next;
        read_next++;
        transfer_shown[read_index] = k;
      end
      s_axi_awvalid = write_index >= 0 && !aw_done;
      s_axi_wvalid = write_index >= 0 && !w_done && k >= transfer_shown[write_index] + transfer_w_lag[write_index];
      if (write_index >= 0) begin
        s_axi_awaddr = transfer_addr[write_index];
        s_axi_wdata = transfer_data[write_index];
      end
      s_axi_awprot = 3'(random32());
      s_axi_wstrb = 4'(random32());
      s_axi_arvalid = read_index >= 0;
      if (read_index >= 0) s_axi_araddr = transfer_addr[read_index];
      s_axi_arprot = 3'(random32());
      if (b_index < 0) s_axi_bready = 1'b1;
      else if (transfer_answer[b_index] < 0) s_axi_bready = transfer_hold[b_index] == 0;
      else s_axi_bready = k >= transfer_answer[b_index] + transfer_hold[b_index];
      if (r_index < 0) s_axi_rready = 1'b1;
      else if (transfer_answer[r_index] < 0) s_axi_rready = transfer_hold[r_index] == 0;
      else s_axi_rready = k >= transfer_answer[r_index] + transfer_hold[r_index];

      // Order and timing of the readies
      readies = {s_axi_awready === 1'b1, s_axi_wready === 1'b1, s_axi_arready === 1'b1};
      now_write = s_axi_awvalid && s_axi_wvalid;
      now_read = s_axi_arvalid;
      if (rst_cfg_n !== 1'b1) begin
        state = PORT_FREE;
        strict = 1'b0;
      end else begin
        if (b_on && r_on) sequence_fail(k, "bvalid and rvalid together");
        if (state == PORT_FREE && !strict && readies != 3'b000) begin
          if (readies == 3'b110 && last_write && now_write) begin
            state = PORT_TAKE_WRITE;
          end else if (readies == 3'b001 && last_read && now_read) begin
            if (last_write) sequence_fail(k, "read taken while a write was waiting for the port");
            state = PORT_TAKE_READ;
          end
        end
        case (state)
          PORT_FREE: begin
            if (b_on || r_on) sequence_fail(k, "a response with no transfer taken");
            if (readies != 3'b000) begin
              sequence_fail(k, $sformatf("awready wready arready %b with no request taken at the edge before", readies));
              state = readies == 3'b110 ? PORT_WRITE : readies == 3'b001 ? PORT_READ : PORT_FREE;
            end else if (strict && now_write) begin
              state = PORT_TAKE_WRITE;
            end else if (strict && now_read) begin
              state = PORT_TAKE_READ;
            end
            strict = 1'b0;
          end
          PORT_TAKE_WRITE: begin
            if (readies != 3'b110)
              sequence_fail(k, $sformatf("awready wready arready %b, 110 expected in the cycle after the write was taken",
                                         readies));
            if (b_on || r_on) sequence_fail(k, "a response in the cycle of the address handshake");
            state = readies == 3'b110 ? PORT_WRITE : readies == 3'b001 ? PORT_READ : PORT_FREE;
          end
          PORT_TAKE_READ: begin
            if (readies != 3'b001)
              sequence_fail(k, $sformatf("awready wready arready %b, 001 expected in the cycle after the read was taken",
                                         readies));
            if (b_on || r_on) sequence_fail(k, "a response in the cycle of the address handshake");
            state = readies == 3'b001 ? PORT_READ : readies == 3'b110 ? PORT_WRITE : PORT_FREE;
          end
          PORT_WRITE: begin
            if (readies != 3'b000)
              sequence_fail(k, $sformatf("awready wready arready %b while a write is served", readies));
            if (r_on) sequence_fail(k, "rvalid while a write is served");
            if (b_on && s_axi_bready) begin
              state = PORT_FREE;
              strict = 1'b1;
            end
          end
          PORT_READ: begin
            if (readies != 3'b000)
              sequence_fail(k, $sformatf("awready wready arready %b while a read is served", readies));
            if (b_on) sequence_fail(k, "bvalid while a read is served");
            if (r_on && s_axi_rready) begin
              state = PORT_FREE;
              strict = 1'b1;
            end
          end
          default: ;
        endcase
      end
      last_write = now_write;
      last_read = now_read;

      // Handshakes at the coming edge
      if (s_axi_awvalid && readies[2]) aw_done = 1'b1;
      if (s_axi_wvalid && readies[1]) w_done = 1'b1;
      if (write_index >= 0 && aw_done && w_done) begin
        transfer_taken[write_index] = k;
        b_index = write_index;
        write_index = -1;
        aw_done = 1'b0;
        w_done = 1'b0;
      end
      if (read_index >= 0 && s_axi_arvalid && readies[0]) begin
        transfer_taken[read_index] = k;
        r_index = read_index;
        read_index = -1;
      end
      if (b_on && s_axi_bready) begin
        b_taken++;
        last_write_cycle = cycle + 1;
        if (b_index < 0) begin
          sequence_fail(k, "a write response with no write taken");
        end else begin
          transfer_done[b_index] = k;
          transfer_resp[b_index] = s_axi_bresp;
          model_write_done(b_index);
          b_index = -1;
        end
      end
      if (r_on && s_axi_rready) begin
        r_taken++;
        if (r_index < 0) begin
          sequence_fail(k, "a read response with no read taken");
        end else begin
          transfer_done[r_index] = k;
          transfer_resp[r_index] = s_axi_rresp;
          transfer_rdata[r_index] = s_axi_rdata;
          r_index = -1;
        end
      end

      // Reset inputs, taken up at the next clock edge of their side
      if (cfg_fall_on >= 0 && transfer_taken[cfg_fall_on] == k) begin
        cfg_fall_at = k;
        cfg_rise_at = k + cfg_low_for;
      end
      if (k == core_fall_at) core_rst_req_n = 1'b0;
      if (k == core_rise_at) core_rst_req_n = 1'b1;
      if (k == cfg_fall_at) cfg_rst_req_n = 1'b0;
      if (k == cfg_rise_at) cfg_rst_req_n = 1'b1;

      k++;
      finished = write_index < 0 && read_index < 0 && b_index < 0 && r_index < 0 && write_next >= transfer_count &&
                 read_next >= transfer_count && k > core_fall_at && k > core_rise_at && k > cfg_fall_at && k > cfg_rise_at;
    end
    cfg_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    if (!finished)
      sequence_fail(k, $sformatf("unfinished after %0d cycles, next write %0d, next read %0d", k, write_next, read_next));

    if ($test$plusargs("trace"))
      for (int i = 0; i < transfer_count; i++)
        $display("TRACE %s %0d %b %h shown %0d taken %0d answer %0d done %0d resp %b data %h", sequence_name, i,
                 transfer_write[i], transfer_addr[i], transfer_shown[i], transfer_taken[i], transfer_answer[i], transfer_done[i],
                 transfer_resp[i], transfer_rdata[i]);

    // Cycles of the address handshakes
    // A request is taken at an edge, and its ready is 1 in the cycle that follows it.
    for (int i = 0; i < transfer_count; i++) begin
      if (transfer_prompt[i]) want = transfer_shown[i] + transfer_w_lag[i] + 1;
      else if (transfer_behind[i] >= 0) want = transfer_done[transfer_behind[i]] + 2;
      else continue;
      axi_checks++;
      if (transfer_shown[i] < 0 || (transfer_behind[i] >= 0 && transfer_done[transfer_behind[i]] < 0))
        transfer_fail(i, "never presented, or the transfer ahead of it got no response");
      else if (transfer_taken[i] != want)
        transfer_fail(i, $sformatf("address handshake in sequence cycle %0d, expected in %0d", transfer_taken[i], want));
    end

    // Responses and read data
    for (int i = 0; i < transfer_count; i++) begin
      if (!transfer_checked[i]) continue;
      axi_checks++;
      if (transfer_done[i] == DROPPED && transfer_may_drop[i]) continue;
      if (transfer_done[i] < 0)
        transfer_fail(i, "got no response");
      else if (transfer_resp[i] !== transfer_want_resp[i])
        transfer_fail(i, $sformatf("expected %b, got %b", transfer_want_resp[i], transfer_resp[i]));
      else if (!transfer_write[i] && ((transfer_rdata[i] ^ transfer_want_data[i]) & transfer_want_mask[i]) !== 32'h0)
        transfer_fail(i, $sformatf("expected %h, got %h (mask %h)", transfer_want_data[i], transfer_rdata[i],
                                   transfer_want_mask[i]));
    end
  endtask

  // SETTINGS
  task automatic write_settings(input int zone, input int bank, input int lms_en, input int shift,
                                input logic [63:0] taps);
    reg_write(A_CTRL, 32'(zone) | (32'(bank) << 2) | (32'(lms_en) << 3) | (32'(shift) << 4));
    reg_write(A_TAP_A, taps[31:0]);
    reg_write(A_TAP_B, taps[63:32]);
    reg_write(A_APPLY, 32'h1);
  endtask

  // Maximally flat differentiator taps for the window the design was built with
  function automatic logic [63:0] flat_taps();
    real h [4];
    logic [63:0] taps;
    case (taps_j)
      2: h = '{2.0 / 3.0, -1.0 / 12.0, 0.0, 0.0};
      3: h = '{0.75, -0.15, 1.0 / 60.0, 0.0};
      default: h = '{0.8, -0.2, 4.0 / 105.0, -1.0 / 280.0};
    endcase
    for (int j = 0; j < 4; j++) taps[16 * j +: 16] = 16'($rtoi($floor(h[j] * 16384.0 + 0.5)));
    return taps;
  endfunction

  function automatic real taps_response(input logic [63:0] taps, input real w);
    real sum;
    sum = 0.0;
    for (int j = 1; j <= taps_j; j++) sum += 2.0 * s16(taps[16 * (j - 1) +: 16]) / 16384.0 * $sin(j * w);
    return sum / w;
  endfunction

  function automatic logic [63:0] trim_word(input int lane, input int variant, input longint tau);
    longint gain;
    longint offset;
    gain = longint'($rtoi($floor(16384.0 / lane_gain[lane] + 0.5))) + variant * (23 + 7 * lane);
    offset = longint'($rtoi($floor(8.0 * lane_off[lane] + 0.5))) - variant * (5 + 3 * lane);
    return coef_word(gain, offset, tau);
  endfunction

  task automatic program_set(input logic bank, input int zone, input int temp, input int variant,
                             input longint tau0, input longint tau1, input longint tau2, input longint tau3);
    longint taus [4];
    taus = '{tau0, tau1, tau2, tau3};
    for (int c = 0; c < 4; c++) coef_write(bank, coef_addr(2'(zone), 4'(temp), c), trim_word(c, variant, taus[c]));
  endtask

  // RESETS
  task automatic reset_all(input int temp);
    core_rst_req_n = 1'b0;
    cfg_rst_req_n = 1'b0;
    temp_req = 4'(temp);
    wait_core(12);
    cfg_rst_req_n = 1'b1;
    wait_core(6);
    core_rst_req_n = 1'b1;
    wait_core(45);
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(A_ID, id);
    id_word = id;
    if (id[31:8] !== 24'h545343) fail($sformatf("ID %h", id));
    taps_n = id[7:0];
    if (taps_n != 5 && taps_n != 7 && taps_n != 9) begin
      fail($sformatf("ID reports %0d taps", taps_n));
      taps_n = 7;
    end
    taps_j = (taps_n - 1) / 2;
    $display("INFO TAPS %0d", taps_n);
  endtask

  // STREAM CONTROL
  function automatic int block_pos_now();
    int pos;
    pos = ctl.pos;
    for (int m = ctl_done + 1; m <= cycle; m++) if (in_valid[m & RMASK]) pos++;
    return pos % 1024;
  endfunction

  task automatic stream_start(input int mode);
    gen_count = 0;
    gap_left = 0;
    stream_left = -1;
    valid_mode = mode;
  endtask

  task automatic stream_stop();
    valid_mode = 0;
  endtask

  // Stop a continuous stream so that the last valid cycle is position 1023
  task automatic stream_stop_at_block_end();
    wait_core(CTL_LAG + 2);
    stream_left = 1024 - block_pos_now();
    while (stream_left != 0) wait_core(1);
    valid_mode = 0;
  endtask

  // Cycle of the next p = 0 boundary of a running continuous stream
  function automatic int next_boundary();
    int b;
    b = ctl.last_bnd;
    while (b <= cycle) b += 1024;
    return b;
  endfunction

  task automatic wait_until(input int target);
    while (cycle < target) @(posedge clk_core);
  endtask

  task automatic tone_setup(input real amp0, input real freq0, input real amp1, input real freq1);
    stim_mode = 1;
    tone_amp = '{amp0, amp1};
    tone_freq = '{freq0, freq1};
    tone_phase = '{0.3, 1.1};
    lane_gain = '{1.0, 1.021, 0.984, 1.013};
    lane_off = '{0.0, 3.25, -2.5, 1.75};
  endtask

  task automatic print_taus(input string label);
    $display("TAU %s block %0d: %0d %0d %0d %0d", label, est_blocks, s16(ctl.committed.word[0][47:32]),
             s16(ctl.committed.word[1][47:32]), s16(ctl.committed.word[2][47:32]), s16(ctl.committed.word[3][47:32]));
  endtask

  // FINISH
  task automatic finish_run();
    if (functional_clocks_off) repeat (16) @(posedge clk_scan);
    else wait_core(80);
    if (b_seen != b_taken) fail($sformatf("%0d write responses on the port, %0d expected", b_seen, b_taken));
    if (r_seen != r_taken) fail($sformatf("%0d read responses on the port, %0d expected", r_seen, r_taken));
    if (alt_open) note("an undecided boundary was still open at the end");
    $display("SUMMARY test %s cycles %0d checked %0d valid %0d axi %0d blocks %0d lms_steps %0d errors %0d",
             test_name, cycle, checked_cycles, checked_valid, axi_checks, est_blocks, lms_steps, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // TESTS
  task automatic bring_up_set(input int temp, input int zone, input int lms_en, input int shift, input logic [63:0] taps,
                              input longint tau0, input longint tau1, input longint tau2, input longint tau3);
    program_set(1'b1, zone, temp, 0, tau0, tau1, tau2, tau3);
    write_settings(zone, 1, lms_en, shift, taps);
    wait_core(140);
    check_status(32'h7FF);
    program_set(1'b0, zone, temp, 0, tau0, tau1, tau2, tau3);
  endtask

  task automatic stream_valid_cycles(input int mode, input int count, input logic show);
    int seen;
    gen_count = 0;
    gap_left = 0;
    stream_left = count;
    valid_mode = mode;
    seen = est_blocks;
    while (stream_left != 0) begin
      wait_core(1);
      if (show && est_blocks != seen) begin
        seen = est_blocks;
        print_taus(test_name);
      end
    end
    valid_mode = 0;
    gap_left = 0;
  endtask

  task automatic coef_half(input logic bank, input logic [7:0] addr, input int half, input logic [31:0] data,
                           input logic [1:0] expected);
    logic [1:0] resp;
    logic done;
    axi_write(win_addr(W_COEF_A + bank, addr, half), data, resp, done);
    axi_checks++;
    if (!done || resp !== expected)
      fail($sformatf("coefficient bank %0d addr %h half %0d expected %b got %b", bank, addr, half, expected, resp));
    if (done && resp === OKAY) begin
      if (half == 0) begin
        holding = data;
        holding_known = 1'b1;
      end else begin
        if (!holding_known) setup_error("high half written with an unknown holding register");
        dq_bank[dq_count] = bank;
        dq_addr[dq_count] = addr;
        dq_word[dq_count] = {data, holding};
        dq_count++;
      end
    end
  endtask

  task automatic check_convergence(input string label, input logic bank, input int zone, input int temp, input real w0,
                                   input real weight0, input real w1, input real weight1, input real fraction,
                                   input logic [63:0] taps);
    real mean;
    real gain;
    real target;
    real error;
    real worst;
    real largest;
    real tolerance;
    logic [63:0] word;
    mean = (lane_skew[0] + lane_skew[1] + lane_skew[2] + lane_skew[3]) / 4.0;
    gain = (weight0 * taps_response(taps, w0) + weight1 * taps_response(taps, w1)) / (weight0 + weight1);
    largest = 0.0;
    for (int c = 0; c < 4; c++) begin
      target = (lane_skew[c] - mean) / gain * 65536.0;
      if (target > largest) largest = target;
      if (-target > largest) largest = -target;
    end
    tolerance = fraction * largest;
    worst = 0.0;
    for (int c = 0; c < 4; c++) begin
      word = bank_mem[bank][coef_addr(2'(zone), 4'(temp), c)];
      target = (lane_skew[c] - mean) / gain * 65536.0;
      error = s16(word[47:32]) - target;
      if (error < 0.0) error = -error;
      if (error > worst) worst = error;
      $display("CONVERGE %s channel %0d tau %0d target %0d sigma %0d", label, c, s16(word[47:32]), $rtoi(target),
               s16(word[63:48]));
    end
    $display("CONVERGE %s worst error %0d, limit %0d", label, $rtoi(worst), $rtoi(tolerance));
    if (worst > tolerance) fail($sformatf("%s: tau is %0d off its target, more than %0d", label, $rtoi(worst), $rtoi(tolerance)));
  endtask

  task automatic measure_latency();
    stim_mode = 3;
    fixed_data = {12'h2BC, 12'hC7C, 12'h44C, 12'hDA8};
    lat_input = cycle + 1;
    gen_count = 0;
    stream_left = 1;
    valid_mode = 1;
    wait_core(40);
    valid_mode = 0;
    for (int k = 0; k < 4; k++) begin
      $display("LATENCY lane %0d cycles %0d", k, lat_cycles[k]);
      if (lat_cycles[k] != 13) fail($sformatf("lane %0d latency %0d cycles", k, lat_cycles[k]));
    end
    lat_input = -1;
  endtask

  // RUN 1: SUSTAINED TWO-TONE WORKLOAD
  task automatic test_workload();
    logic [63:0] taps;
    int start_count;
    real start_time;
    real rate;
    real w0;
    real w1;
    int blocks;
    int shown;
    real freq0;
    real freq1;
    // Each tone and their sum and difference advance by close to a whole turn in one cycle, so the random
    // channel order adds little noise to the correlation sums
    freq0 = 0.2515;
    freq1 = 0.0035;
    reset_all(5);
    read_id();
    taps = flat_taps();
    lane_skew = '{0.012, -0.020, 0.018, -0.010};
    tone_setup(1200.0, freq0, 600.0, freq1);
    bring_up_set(5, 0, 1, 20, taps, 0, 0, 0, 0);
    measure_latency();
    stim_mode = 1;
    blocks = 32;
    gen_count = 0;
    stream_left = 1024 * blocks - 1;
    valid_mode = 1;
    shown = 0;
    wait_core(4 * 1024);
    start_count = count_valid_out;
    start_time = $realtime;
    wait_core((blocks - 8) * 1024);
    rate = (count_valid_out - start_count) * 4.0 / (($realtime - start_time) / 1000.0);
    $display("FIGURE msps %0d", $rtoi(rate));
    if (rate < 0.999 * 4000.0 / period_ns) fail($sformatf("%0.1f corrected samples per us in steady state", rate));
    while (stream_left != 0) begin
      wait_core(1);
      if (est_blocks != shown) begin
        shown = est_blocks;
        print_taus(test_name);
      end
    end
    valid_mode = 0;
    wait_core(LAND_MAX + 100);
    check_set(1'b1, 0, 5);
    w0 = 6.283185307179586 * freq0;
    w1 = 6.283185307179586 * freq1;
    check_convergence("workload", 1'b1, 0, 5, w0, 1200.0 * 1200.0 * w0 * $sin(w0), w1, 600.0 * 600.0 * w1 * $sin(w1),
                      0.2, taps);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
    check_status(32'h7FF);
  endtask

  // RUN 2: GAPS IN ADC_VALID
  task automatic test_gaps();
    logic [63:0] taps;
    logic [63:0] taps2;
    int excluded;
    int clean;
    reset_all(7);
    read_id();
    taps = flat_taps();
    lane_skew = '{0.010, -0.014, 0.012, -0.008};
    tone_setup(1500.0, 0.0713, 0.0, 0.0);
    bring_up_set(7, 0, 0, 0, taps, 300, -200, 100, -200);

    core_rst_req_n = 1'b0;
    wait_core(10);
    burst_on = 37;
    burst_off = 23;
    stream_start(3);
    wait_core(6);
    core_rst_req_n = 1'b1;
    wait_core(3 * 1700);
    stream_stop_at_block_end();
    wait_core(200);

    write_settings(0, 1, 1, 18, taps);
    wait_core(150);
    stream_valid_cycles(2, 8 * 1024, 1'b1);
    wait_core(LAND_MAX + 100);
    check_set(1'b1, 0, 7);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
    excluded = 0;
    clean = 0;
    for (int b = 0; b < est_blocks; b++) begin
      if (stat_mem[0][b][63]) excluded++;
      else clean++;
    end
    $display("INFO blocks %0d excluded %0d clean %0d lms steps %0d", est_blocks, excluded, clean, lms_steps);
    if (excluded == 0 || clean == 0 || lms_steps == 0) setup_error("gap pattern left no excluded or no clean block");

    // A change pending across gaps of 16 cycles waits for the next block, since an idle boundary needs a 17th
    // invalid cycle
    taps2 = taps;
    taps2[15:0] = taps[15:0] + 16'd1100;
    burst_on = 90;
    burst_off = 16;
    stream_start(3);
    wait_core(400);
    write_settings(0, 1, 0, 0, taps2);
    wait_core(100);
    check_status(32'h7FF);
    wait_core(1400);
    write_settings(0, 1, 0, 0, taps);
    wait_core(1500);
    stream_stop_at_block_end();
    wait_core(200);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
  endtask

  // RUN 3: CORE RESET ALONE IN MID-TRAFFIC
  task automatic core_reset_case(input int offset, input logic with_capture);
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    int b0;
    int boundary;
    logic [7:0] addr;
    stream_start(1);
    wait_core(CTL_LAG + 10);
    b0 = ctl.last_bnd;
    boundary = b0 + 3 * 1024;
    if (with_capture) begin
      wait_until(boundary - 300);
      reg_write(A_SNAP, 32'h1);
    end
    wait_until(boundary + 20);
    fork
      if (with_capture) begin
        axi_read(win_addr(W_SNAP_RAW, 200, 0), data, resp, done);
        axi_checks++;
        if (!done || resp !== SLVERR || data !== 32'h0)
          fail($sformatf("read waiting behind the capture across the core reset: done %0b response %b data %h", done, resp, data));
      end
      begin
        wait_until(boundary + offset);
        core_rst_req_n = 1'b0;
        wait_core(2);
        stream_stop();
      end
    join
    wait_core(10);
    reg_expect(A_STATUS, 32'h2, 32'h3);
    expect_slverr_write(A_ID + 16'd1, 32'h0000_0000);
    expect_slverr_write(A_BLOCKS + 16'd3, 32'hFFFF_FFFF);
    reg_expect(A_ID, id_word, '1);
    expect_slverr_read(win_addr(W_COEF_A, 5, 0));
    expect_slverr_read(win_addr(W_STAT0, 0, 1));
    expect_slverr_write(win_addr(W_COEF_A, 5, 0), 32'hDEAD_BEEF);
    expect_slverr_write(win_addr(W_COEF_A, 5, 1), 32'hDEAD_BEEF);
    wait_core(4);

    core_rst_req_n = 1'b1;
    addr = coef_addr(1, 2, 3);
    axi_read(win_addr(W_COEF_A, addr, 1), data, resp, done);
    axi_checks++;
    if (!(done && ((resp === SLVERR && data === 32'h0) || (resp === OKAY && data === bank_mem[0][addr][63:32]))))
      fail($sformatf("window read in the first cycle after the core reset: response %b data %h", resp, data));
    else if (resp === OKAY) note("window read in the first cycle after the core reset answered OKAY");
    else note("window read in the first cycle after the core reset answered SLVERR");
    wait_core(50);
    check_status(32'h7FF);
    reg_expect(A_BLOCKS, 32'h0, 32'hFFFF);
    check_set(1'b1, 1, 2);
  endtask

  task automatic test_core_reset();
    logic [63:0] taps;
    logic [7:0] word;
    logic [7:0] other;
    reset_all(2);
    read_id();
    taps = flat_taps();
    lane_skew = '{0.010, -0.010, 0.015, -0.015};
    tone_setup(1400.0, 0.0817, 500.0, 0.1519);
    bring_up_set(2, 1, 1, 18, taps, 500, -300, 200, -400);
    program_set(1'b0, 2, 2, 5, 100, 100, 100, 100);
    reg_write(A_CTRL, 32'h2 | (32'h1 << 3) | (32'd18 << 4));
    reg_write(A_TAP_A, 32'h1234_0567);
    core_reset_case(40, 1'b1);

    // The reset has cut a capture, and a new request before the stream resumes is taken at its first block
    reg_write(A_SNAP, 32'h1);
    wait_core(CHANGE_WINDOW + 10);
    stream_valid_cycles(1, 1024, 1'b0);
    wait_snap_done(cycle + 200);
    for (int w = 0; w < 256; w += 15) snap_check(w);
    core_reset_case(22, 1'b0);
    core_reset_case(70, 1'b0);
    stream_valid_cycles(1, 3 * 1024, 1'b1);
    wait_core(LAND_MAX + 100);
    check_set(1'b1, 1, 2);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
    reg_expect(A_CTRL, 32'h2 | (32'h1 << 3) | (32'd18 << 4), '1);

    // A configuration reset inside a core reset leaves the reset settings applied, which select bank A, zone 0
    // and bin 0, the reset values of the committed selection. The core must still load this set after its
    // reset, with the stream running through the release, and an APPLY of the same settings changes nothing.
    program_set(1'b0, 0, 0, 7, -700, 500, -300, 900);
    core_rst_req_n = 1'b0;
    wait_core(10);
    cfg_rst_req_n = 1'b0;
    wait_core(10);
    cfg_rst_req_n = 1'b1;
    temp_req = 4'd0;
    wait_core(6);
    stream_start(1);
    wait_core(10);
    core_rst_req_n = 1'b1;
    expect_slverr_write(A_BLOCKS + 16'd2, 32'hFFFF_FFFF);
    wait_core(READY_MAX + 20);
    check_status(32'h7FF);
    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
    reg_write(A_APPLY, 32'h1);
    check_status(32'h7FF);
    wait_core(200);
    check_status(32'h7FF);
    wait_core(2 * 1024);
    stream_stop();
    wait_core(EST_LAG + 20);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);

    // CORE RESET DURING BACK-TO-BACK TRANSFERS
    // The stream runs throughout, and the fall moves across four phases of the STATUS reads. A full-scale
    // block sets stat_sat first, which the core resets must leave set.
    word = coef_addr(3, 12, 1);
    other = coef_addr(3, 12, 2);
    coef_write(1'b1, word, 64'h0123_4567_89AB_CDEF);
    coef_write(1'b1, other, 64'h0FED_CBA9_7654_3210);
    coef_half(1'b1, other, 0, 32'hAAAA_0001, OKAY);
    signal_dc = 1500.0;
    stream_start(1);
    wait_core(CTL_LAG + 10);
    wait_core(2048 - block_pos_now() + EST_LAG + 60);
    if (!stat_sat_model) setup_error("the full-scale block saturated no statistics field");
    for (int offset = 0; offset < 4; offset++) begin
      core_reset_traffic(8 + offset, word, other);
      wait_core(READY_MAX + 20);
      check_status(32'h7FF);
      reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
      wait_core(300);
    end
    stream_stop();
    wait_core(EST_LAG + 20);

    // The refused low half left the holding register as it was
    coef_half(1'b1, other, 1, 32'hCCCC_0003, OKAY);
    coef_check(1'b1, other, 1'b0);
    coef_check(1'b1, word, 1'b0);
    check_staged();
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);

    // CORE RESET FLAG EDGES
    // The fall moves across four phases of the read rhythm
    for (int offset = 0; offset < 4; offset++) begin
      core_flag_edges(6 + offset);
      wait_core(READY_MAX + 20);
      check_status(32'h7FF);
    end
    if (flag_edge_reads[0] == 0 || flag_edge_reads[1] == 0 || flag_edge_reads[2] == 0)
      setup_error($sformatf("STATUS reads at the set and clear edges of the core reset flag: %0d %0d %0d", flag_edge_reads[0],
                            flag_edge_reads[1], flag_edge_reads[2]));

    // WINDOW WRITES CUT BY A CORE RESET
    // First to the shadow bank, then to the same word with its bank committed
    word = coef_addr(0, 0, 1);
    if (!coef_write_allowed(1'b1)) setup_error("bank B is not the shadow bank for the cut window writes");
    coef_write(1'b1, word, coef_word(16100, -24, 333));
    for (int offset = 0; offset < 6; offset++) cut_window_write(1'b1, word, offset);
    program_set(1'b1, 0, 0, 3, 250, -250, 125, -125);
    write_settings(0, 1, 0, 0, taps);
    wait_core(140);
    check_status(32'h7FF);
    for (int offset = 0; offset < 6; offset++) cut_window_write(1'b1, word, offset);

    // CAPTURE REQUESTS AROUND A CORE RESET
    stream_start(1);
    wait_core(CTL_LAG + 300);
    for (int release_after = 4; release_after <= 20; release_after += 8) snap_in_core_reset(release_after);

    // Request with the core running
    while (block_pos_now() < 200 || block_pos_now() > 600) wait_core(1);
    reg_write(A_SNAP, 32'h1);
    wait_snap_done(cycle + 3 * 1024);
    for (int w = 0; w < 256; w += 15) snap_check(w);
    stream_stop_at_block_end();
    wait_core(EST_LAG + 20);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
  endtask

  // RUN 3, CONTINUED: WINDOW WRITE CUT BY A CORE RESET
  // rst_core_n falls in the clk_core cycle that starts offset cycles after the edge of the high half's address
  // handshake, stays low for 8 cycles, and the word is read back once the core is ready
  task automatic cut_window_write(input logic bank, input logic [7:0] addr, input int offset);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] resp;
    logic done;
    logic shadow;
    string want;
    int ticks;
    while (dq_count != 0) wait_core(1);
    shadow = coef_write_allowed(bank);
    old_word = bank_mem[bank][addr];
    new_word = old_word ^ (64'h0101_0101_0101_0101 * 64'(offset + 1));
    coef_half(bank, addr, 0, new_word[31:0], OKAY);
    fork
      axi_write(win_addr(W_COEF_A + bank, addr, 1), new_word[63:32], resp, done);
      begin
        ticks = 0;
        do begin
          @(negedge clk_core);
          ticks++;
        end while (!(clk_cfg === 1'b1 && s_axi_awvalid && s_axi_awready === 1'b1) && ticks < 200);
        if (ticks >= 200) setup_error("the high half was not taken");
        @(posedge clk_cfg);
        repeat (offset) @(posedge clk_core);
        core_rst_req_n = 1'b0;
        wait_core(8);
        core_rst_req_n = 1'b1;
      end
    join
    wait_core(READY_MAX + 20);
    check_status(32'h7FF);
    reg_read(win_addr(W_COEF_A + bank, addr, 0), low);
    reg_read(win_addr(W_COEF_A + bank, addr, 1), high);
    word = {high, low};
    axi_checks++;
    $display("INFO high half to the %s bank %0d addr %h, core reset %0d cycles after its handshake: %b, word %h",
             shadow ? "shadow" : "active", bank, addr, offset, resp, word);
    want = shadow ? "SLVERR with the old word or OKAY with the new one" : "SLVERR with the old word";
    if (!(done && ((resp === SLVERR && word === old_word) || (shadow && resp === OKAY && word === new_word))))
      fail($sformatf("%s bank %0d addr %h, reset %0d cycles after the high half: expected %s, got %b with %h (old %h, new %h)",
                     shadow ? "shadow" : "active", bank, addr, offset, want, resp, word, old_word, new_word));

    // Go on with the word as read, which the core has loaded if its bank is committed
    if (!$isunknown(word)) begin
      bank_set(bank, addr, word);
      if (ctl.committed.s.bank == bank) load_committed(ctl.committed.s);
    end
  endtask

  // RUN 3, CONTINUED: CAPTURE REQUEST DURING A CORE RESET
  task automatic snap_in_core_reset(input int release_after);
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    logic capture_seen;
    int start;
    int reads;
    core_rst_req_n = 1'b0;
    wait_core(6);
    start = cycle;
    data = '0;
    while (data[1:0] !== 2'b10 && cycle < start + 200) reg_read(A_STATUS, data);
    if (data[1:0] !== 2'b10) fail($sformatf("STATUS reads %h with rst_core_n low, core_reset alone expected", data));
    axi_write(A_SNAP, 32'h1, resp, done);
    axi_checks++;
    if (!done || resp !== SLVERR)
      fail($sformatf("SNAP = 1 written while STATUS.core_reset reads 1: expected SLVERR, got %b", resp));
    wait_core(release_after);
    core_rst_req_n = 1'b1;
    start = cycle;
    reads = 0;
    capture_seen = 1'b0;
    while (cycle < start + 6000 && !capture_seen) begin
      axi_read(A_SNAP, data, resp, done);
      reads++;
      axi_checks++;
      if (!done || resp !== OKAY || data[1:0] !== 2'b00) begin
        fail($sformatf("SNAP read %0d cycles after the core reset: expected OKAY and 0 with no capture requested, got %b %h",
                       cycle - start, resp, data));
        capture_seen = 1'b1;
        for (int w = 0; w < 256; w++) snap_known[w] = 1'b0;
      end
    end
    $display("INFO SNAP written %0d cycles before the release of rst_core_n: %b, then read %0d times in %0d cycles",
             release_after, resp, reads, cycle - start);
  endtask

  // RUN 3, CONTINUED: CORE RESET DURING BACK-TO-BACK TRANSFERS
  // A read may sample STATUS from the cycle before the edge that takes it to the cycle in which its response
  // appears. Its core_reset bit is fixed only where that span lies wholly before the flag can be set (0), wholly
  // inside the reset (1), or wholly after the latest clear (0). Any other read may return either value (2).
  function automatic int flag_state(input int i);
    int first;
    int last;
    first = transfer_taken[i] - 1;
    last = transfer_answer[i];
    if (first < 0 || last < 0) return 2;
    if (last <= core_low_seen) return 0;
    if (first >= core_low_seen + 1 && last <= core_high_seen - 1) return 1;
    if (first >= core_high_seen + 3) return 0;
    return 2;
  endfunction

  // A read returns STATUS as it stands in the cycle that its address handshake ends. The flag is set at the edge
  // that starts cycle core_low_seen + 1 and is cleared at one of the edges that start cycles core_high_seen to
  // core_high_seen + 3.
  function automatic void check_flag_read(input int i);
    int taken;
    taken = transfer_taken[i];
    if (core_low_seen < 0 || core_high_seen < 0 || taken < 0 || transfer_resp[i] !== OKAY) return;
    if (taken == core_low_seen) flag_edge_reads[0]++;
    if (taken == core_low_seen + 1) flag_edge_reads[1]++;
    if (taken == core_high_seen + 3) flag_edge_reads[2]++;
    if (taken <= core_low_seen && transfer_rdata[i][1] !== 1'b0)
      transfer_fail(i, $sformatf("handshake at edge %0d after the fall of rst_core_n: core_reset set (%h)",
                                 taken + 2 - core_low_seen, transfer_rdata[i]));
    else if (taken > core_low_seen && taken < core_high_seen && transfer_rdata[i][11:0] !== {1'b0, stat_sat_model, 10'h002})
      transfer_fail(i, $sformatf("handshake at edge %0d after the fall of rst_core_n: %h, core_reset alone expected",
                                 taken + 2 - core_low_seen, transfer_rdata[i]));
    else if (taken >= core_high_seen + 3 && transfer_rdata[i][1] !== 1'b0)
      transfer_fail(i, $sformatf("handshake at edge %0d after the rise of rst_core_n: core_reset set (%h)",
                                 taken + 2 - core_high_seen, transfer_rdata[i]));
  endfunction

  task automatic core_reset_traffic(input int fall, input logic [7:0] word, input logic [7:0] other);
    int state;
    logic [63:0] stored;
    int last;
    int counts [3];
    int write_index;
    int read_index;
    clear_transfers("core reset during transfers");
    core_fall_at = fall;
    core_rise_at = fall + 90;
    last = add_read(A_STATUS, AT_START, 0, 0, 0);
    for (int n = 0; n < 7; n++) last = add_read(A_STATUS, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_ID, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_BLOCKS, AT_HANDSHAKE, last, 0, 0);
    last = add_read(win_addr(W_COEF_A + 1, word, 0), AT_HANDSHAKE, last, 0, 0);
    last = add_write(A_CTRL, 32'h0000_0093, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_CTRL, AT_HANDSHAKE, last, 0, 0);
    expect_transfer(last, OKAY, 32'h0000_0093, '1);
    last = add_write(win_addr(W_COEF_A + 1, other, 0), 32'hBBBB_0002, AT_HANDSHAKE, last, 0, 0);
    last = add_write(win_addr(W_COEF_A + 1, word, 1), 32'h5555_5555, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_STATUS, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_BLOCKS, AT_HANDSHAKE, last, 0, 0);

    // A register write and a window read in the first clk_cfg cycle after rst_core_n rises
    write_index = add_write(A_TAP_A, 32'h0102_0304 + 32'(fall), AT_CORE_RISE, 0, 0, 0);
    read_index = add_read(win_addr(W_COEF_A + 1, word, 1), AT_CORE_RISE, 0, 0, 0);
    last = read_index;
    for (int n = 0; n < 6; n++) last = add_read(A_STATUS, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_BLOCKS, AT_HANDSHAKE, last, 0, 0);
    last = add_read(win_addr(W_COEF_A + 1, word, 0), AT_HANDSHAKE, last, 0, 0);
    for (int i = 0; i < transfer_count; i++)
      if (!transfer_write[i] && transfer_addr[i] != A_ID && transfer_addr[i] != A_CTRL) transfer_checked[i] = 1'b0;
    for (int i = 0; i < transfer_count; i++)
      if (transfer_write[i] && transfer_addr[i] >= 16'h0800) transfer_checked[i] = 1'b0;
    run_sequence(400);

    counts = '{0, 0, 0};
    for (int i = 0; i < transfer_count; i++) begin
      if (transfer_checked[i]) continue;
      state = flag_state(i);
      axi_checks++;
      if (transfer_done[i] < 0) begin
        transfer_fail(i, "got no response");
        continue;
      end
      if (transfer_addr[i] == A_STATUS) begin
        counts[state]++;
        if (transfer_resp[i] !== OKAY) transfer_fail(i, $sformatf("response %b", transfer_resp[i]));
        else if (state == 1 && transfer_rdata[i][11:0] !== {1'b0, stat_sat_model, 10'h002})
          transfer_fail(i, $sformatf("taken at %0d and answered at %0d inside the core reset (%0d to %0d): %h",
                                     transfer_taken[i], transfer_answer[i], core_low_seen, core_high_seen,
                                     transfer_rdata[i]));
        else if (state == 0 && transfer_rdata[i][1] !== 1'b0)
          transfer_fail(i, $sformatf("taken at %0d and answered at %0d outside the core reset (%0d to %0d): core_reset set",
                                     transfer_taken[i], transfer_answer[i], core_low_seen, core_high_seen));
        else check_flag_read(i);
      end else if (transfer_addr[i] == A_BLOCKS) begin
        if (i < read_index && state != 1)
          setup_error($sformatf("%s: BLOCKS read %0d is not inside the core reset", sequence_name, i));
        if (transfer_resp[i] !== OKAY || ((state == 1 || i > read_index) && transfer_rdata[i] !== 32'h0))
          transfer_fail(i, $sformatf("during or after the core reset %b %h", transfer_resp[i], transfer_rdata[i]));
      end else if (transfer_write[i]) begin
        if (state != 1) setup_error($sformatf("%s: window write %0d is not inside the core reset", sequence_name, i));
        if (transfer_resp[i] !== SLVERR)
          transfer_fail(i, $sformatf("inside the core reset, expected SLVERR, got %b", transfer_resp[i]));
      end else if (state == 1 || (state == 2 && transfer_resp[i] === SLVERR)) begin
        if (transfer_resp[i] !== SLVERR || transfer_rdata[i] !== 32'h0)
          transfer_fail(i, $sformatf("with core_reset set, expected SLVERR and 0, got %b %h", transfer_resp[i],
                                     transfer_rdata[i]));
      end else begin
        stored = bank_mem[1][word];
        if (transfer_resp[i] !== OKAY || transfer_rdata[i] !== (transfer_addr[i][2] ? stored[63:32] : stored[31:0]))
          transfer_fail(i, $sformatf("with core_reset clear, expected OKAY and the stored half, got %b %h",
                                     transfer_resp[i], transfer_rdata[i]));
      end
    end
    $display("INFO core reset seen at sequence cycles %0d to %0d, STATUS reads outside %0d inside %0d either %0d",
             core_low_seen, core_high_seen, counts[0], counts[1], counts[2]);
    $display("INFO window read presented in the first cycle after the core reset taken at %0d, response %b",
             transfer_taken[read_index], transfer_resp[read_index]);
    if (counts[0] < 2 || counts[1] < 2) setup_error("too few STATUS reads on either side of the core reset flag");
  endtask

  // RUN 3, CONTINUED: EDGES OF THE CORE RESET FLAG
  // STATUS is read back to back from before the fall of rst_core_n to after its rise
  task automatic core_flag_edges(input int fall);
    int last;
    clear_transfers("core reset flag edges");
    core_fall_at = fall;
    core_rise_at = fall + 24;
    last = add_read(A_STATUS, AT_START, 0, 0, 0);
    for (int n = 0; n < 17; n++) last = add_read(A_STATUS, AT_HANDSHAKE, last, 0, 0);
    for (int i = 0; i < transfer_count; i++) transfer_checked[i] = 1'b0;
    run_sequence(200);
    for (int i = 0; i < transfer_count; i++) begin
      axi_checks++;
      if (transfer_done[i] < 0) transfer_fail(i, "got no response");
      else if (transfer_resp[i] !== OKAY) transfer_fail(i, $sformatf("response %b", transfer_resp[i]));
      else check_flag_read(i);
    end
    if (transfer_taken[transfer_count - 1] < core_high_seen + 3)
      setup_error($sformatf("%s: the last read ends before the fifth edge after the rise", sequence_name));
  endtask

  // RUN 4: CONFIGURATION RESET ALONE IN MID-TRAFFIC
  task automatic test_cfg_reset();
    logic [63:0] taps;
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    int b1;
    logic [7:0] word;
    int read_index;
    int write_index;
    int e;
    int addr;
    int saturated;
    reset_all(9);
    read_id();
    taps = flat_taps();
    lane_skew = '{-0.008, 0.011, -0.013, 0.010};
    tone_setup(1300.0, 0.0887, 600.0, 0.1333);
    bring_up_set(9, 2, 1, 18, taps, -200, 300, -100, 0);
    stream_start(1);
    wait_core(CTL_LAG + 10);
    b1 = ctl.last_bnd + 1024;
    wait_until(b1 - 300);
    reg_write(A_SNAP, 32'h1);
    wait_until(b1 + 20);
    fork
      axi_read(win_addr(W_SNAP_COR, 100, 0), data, resp, done);
      begin
        wait_until(b1 + 40);
        cfg_rst_req_n = 1'b0;
      end
    join
    if (done) fail($sformatf("read waiting behind the capture completed across rst_cfg_n: %b %h", resp, data));
    wait_core(10);
    cfg_rst_req_n = 1'b1;
    fork
      reg_write(A_TAP_A, 32'h0055_0066);
      coef_check(1'b0, coef_addr(2, 9, 1), 1'b0);
    join

    // BLOCKS holds still until the statistics write after the next block end
    if (est_blocks == 0 || block_pos_now() > 800)
      setup_error($sformatf("%0d blocks at position %0d for the read-only writes", est_blocks, block_pos_now()));
    expect_slverr_write(A_BLOCKS, 32'h0000_0000);
    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
    expect_slverr_write(A_ID + 16'd2, 32'hFFFF_FFFF);
    reg_expect(A_ID, id_word, '1);
    reg_expect(A_CTRL, 32'h0, '1);
    reg_expect(A_TAP_B, 32'h0, '1);
    reg_expect(A_TAP_A, 32'h0055_0066, '1);
    check_status(32'h7FF);
    wait_until(b1 + 2 * 1024 + 100);
    stream_stop_at_block_end();
    wait_core(LAND_MAX + 100);
    check_set(1'b1, 2, 9);
    stats_check_all(0, est_blocks);
    for (int w = 0; w < 256; w += 5) snap_check(w);

    program_set(1'b0, 0, 9, 6, 50, -50, 50, -50);
    cfg_rst_req_n = 1'b0;
    wait_core(10);
    core_rst_req_n = 1'b0;
    wait_core(20);
    core_rst_req_n = 1'b1;
    wait_core(40);
    cfg_rst_req_n = 1'b1;
    wait_core(30);
    check_status(32'h7FF);
    stream_valid_cycles(1, 2 * 1024, 1'b0);
    wait_core(100);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);

    // A write to BLOCKS in the first cycle after the release is held, then refused
    if (est_blocks == 0) setup_error("no block counted before the cfg reset");
    cfg_rst_req_n = 1'b0;
    wait_core(10);
    cfg_rst_req_n = 1'b1;
    expect_slverr_write(A_BLOCKS + 16'd1, 32'h0000_0000);
    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
    expect_slverr_write(A_ID, 32'hFFFF_FFFF);
    reg_expect(A_ID, id_word, '1);
    reg_write(A_TAP_B, 32'h0000_0000);
    check_status(32'h7FF);

    // SATURATION FLAG ACROSS A CFG RESET
    // A common level near full scale saturates the y*y fields of the next block. The stream is stopped before
    // rst_cfg_n falls, so that no statistics write meets the reset.
    signal_dc = 1500.0;
    reg_expect(A_STATUS, 32'h0, 32'h400);
    stream_valid_cycles(1, 1024, 1'b0);
    wait_core(EST_LAG + 60);
    if (!stat_sat_model) setup_error("the full-scale block saturated no statistics field");
    reg_expect(A_STATUS, 32'h400, 32'h400);
    check_status(32'h7FF);
    cfg_rst_req_n = 1'b0;
    wait_core(10);
    cfg_rst_req_n = 1'b1;
    wait_core(20);
    reg_expect(A_STATUS, 32'h0, 32'h400);
    check_status(32'h7FF);

    // The flag is set again by the next saturated block
    stream_valid_cycles(1, 1024, 1'b0);
    wait_core(EST_LAG + 60);
    reg_expect(A_STATUS, 32'h400, 32'h400);
    check_status(32'h7FF);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);

    // CFG RESET DURING TRANSFERS
    word = coef_addr(3, 13, 0);
    coef_write(1'b1, word, 64'h1122_3344_5566_7788);
    signal_dc = 0.0;
    stream_start(1);
    wait_core(CTL_LAG + 10);
    wait_until(ctl.last_bnd + 150);
    cfg_reset_traffic(A_ID, word, 32'h0101_0000);
    cfg_reset_traffic(A_STATUS, word, 32'h0202_0000);
    cfg_reset_traffic(A_BLOCKS, word, 32'h0303_0000);
    cfg_reset_traffic(win_addr(W_COEF_A + 1, word, 0), word, 32'h0404_0000);

    // A register read and a window write in the first clk_cfg cycle after rst_cfg_n rises
    clear_transfers("access in the first cycle after a cfg reset");
    cfg_fall_at = 2;
    cfg_rise_at = 12;
    read_index = add_read(A_BLOCKS, AT_CFG_RISE, 0, 0, 0);
    write_index = add_write(win_addr(W_COEF_A + 1, word, 0), 32'h1213_1415, AT_CFG_RISE, 0, 0, 0);
    write_index = add_write(win_addr(W_COEF_A + 1, word, 1), 32'h1617_1819, AT_HANDSHAKE, read_index, 0, 0);
    write_index = add_write(A_TAP_A, 32'h2468_1357, AT_HANDSHAKE, write_index, 0, 0);
    read_index = add_read(A_CTRL, AT_HANDSHAKE, write_index, 0, 0);
    read_index = add_read(A_TAP_A, AT_HANDSHAKE, read_index, 0, 0);
    read_index = add_read(win_addr(W_COEF_A + 1, word, 0), AT_HANDSHAKE, read_index, 0, 0);
    expect_transfer(read_index, OKAY, 32'h1213_1415, '1);
    read_index = add_read(win_addr(W_COEF_A + 1, word, 1), AT_HANDSHAKE, read_index, 0, 0);
    expect_transfer(read_index, OKAY, 32'h1617_1819, '1);
    read_index = add_read(A_STATUS, AT_HANDSHAKE, read_index, 0, 0);
    read_index = add_read(A_ID, AT_HANDSHAKE, read_index, 0, 0);
    run_sequence(400);
    if (block_pos_now() < 200 || block_pos_now() > 1000) setup_error("the cfg resets came too near a block end");
    stream_stop_at_block_end();
    wait_core(EST_LAG + 60);
    coef_check(1'b1, word, 1'b0);
    check_staged();
    check_status(32'h7FF);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);

    // HOLDING REGISTER AFTER A CFG RESET
    // A low half waits in the holding register when rst_cfg_n falls, and no low half is written after the release
    word = coef_addr(3, 13, 1);
    if (!coef_write_allowed(1'b1)) setup_error("bank B is not the shadow bank for the holding register check");
    coef_half(1'b1, word, 0, 32'hA5A5_5A5A, OKAY);
    clear_transfers("high half after a cfg reset");
    cfg_fall_at = 2;
    cfg_rise_at = 12;
    write_index = add_write(win_addr(W_COEF_A + 1, word, 1), 32'h0C0C_3030, AT_CFG_RISE, 0, 2, 0);
    read_index = add_read(win_addr(W_COEF_A + 1, word, 0), AT_HANDSHAKE, write_index, 0, 0);
    expect_transfer(read_index, OKAY, 32'h0, '1);
    read_index = add_read(win_addr(W_COEF_A + 1, word, 1), AT_HANDSHAKE, read_index, 0, 0);
    expect_transfer(read_index, OKAY, 32'h0C0C_3030, '1);
    run_sequence(400);
    coef_check(1'b1, word, 1'b0);
    check_staged();

    // SATURATED BLOCK DURING A CFG RESET
    // rst_cfg_n is low from 300 cycles before the last sample of a full-scale block to 300 after it, well
    // around the statistics write
    signal_dc = 1500.0;
    reg_write(A_STATUS, 32'h400);
    reg_expect(A_STATUS, 32'h0, 32'h400);
    stream_start(1);
    wait_core(CTL_LAG + 10);
    e = ctl.last_bnd + 1023;
    wait_until(e - 300);
    cfg_rst_req_n = 1'b0;
    wait_until(e + 300);
    cfg_rst_req_n = 1'b1;
    wait_core(20);
    addr = (est_blocks - 1) & 255;
    saturated = 0;
    for (int c = 0; c < 4; c++) if (stat_mem[c][addr][62]) saturated = c + 1;
    if (saturated == 0) setup_error("the block inside the cfg reset saturated no statistics field");
    reg_expect(A_STATUS, 32'h0, 32'h400);
    check_status(32'h7FF);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
    if (saturated > 0) begin
      reg_read(win_addr(W_STAT0 + saturated - 1, addr, 1), data);
      if (data[30] !== 1'b1)
        fail($sformatf("statistics channel %0d word %0d written during the cfg reset reads %h, saturated flag clear",
                       saturated - 1, addr, data));
    end
    wait_until(e + 1024 + EST_LAG + 60);
    reg_expect(A_STATUS, 32'h400, 32'h400);
    check_status(32'h7FF);
    stream_stop_at_block_end();
    wait_core(EST_LAG + 60);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
  endtask

  // RUN 4, CONTINUED: CFG RESET DURING TRANSFERS
  // Register writes follow each other, and rst_cfg_n falls as the last is taken, so that its response is dropped.
  // The read and the window write presented during the reset stay presented until the port serves them.
  task automatic cfg_reset_traffic(input logic [15:0] during, input logic [7:0] word, input logic [31:0] value);
    logic [63:0] old_word;
    int read_index;
    int write_index;
    int low_write;
    int during_read;
    int dropped;
    old_word = bank_mem[1][word];
    clear_transfers("cfg reset during transfers");
    cfg_fall_on = 2;
    cfg_low_for = 18;
    for (int n = 0; n < 3; n++) begin
      write_index = add_write(n % 2 == 0 ? A_TAP_A : A_CTRL, value + 32'(n), AT_START, 0, 0, 0);
      transfer_may_drop[write_index] = 1'b1;
    end
    during_read = add_read(during, AT_CFG_FALL, 0, 3, 0);
    if (during >= 16'h0800) expect_transfer(during_read, OKAY, during[2] ? old_word[63:32] : old_word[31:0], '1);
    low_write = add_write(win_addr(W_COEF_A + 1, word, 0), value, AT_CFG_FALL, 0, 3, 0);
    write_index = add_write(win_addr(W_COEF_A + 1, word, 1), ~value, AT_HANDSHAKE, during_read, 0, 0);
    read_index = add_read(win_addr(W_COEF_A + 1, word, 1), AT_HANDSHAKE, write_index, 0, 0);
    expect_transfer(read_index, OKAY, ~value, '1);
    read_index = add_read(win_addr(W_COEF_A + 1, word, 0), AT_HANDSHAKE, read_index, 0, 0);
    expect_transfer(read_index, OKAY, value, '1);
    read_index = add_read(A_CTRL, AT_HANDSHAKE, read_index, 0, 0);
    run_sequence(400);
    dropped = 0;
    for (int i = 0; i < transfer_count; i++) if (transfer_done[i] == DROPPED) dropped++;
    $display("INFO cfg reset seen at sequence cycles %0d to %0d, %0d transfers dropped", cfg_low_seen, cfg_high_seen, dropped);
    $display("INFO read of %h and window write presented at %0d and %0d, taken at %0d and %0d", during,
             transfer_shown[during_read], transfer_shown[low_write], transfer_taken[during_read], transfer_taken[low_write]);
    if (transfer_shown[during_read] < cfg_low_seen || transfer_shown[during_read] >= cfg_high_seen ||
        transfer_shown[low_write] < cfg_low_seen || transfer_shown[low_write] >= cfg_high_seen)
      setup_error($sformatf("%s: the read of %h or the window write was not presented during the reset", sequence_name,
                            during));
    if (transfer_done[2] != DROPPED)
      setup_error($sformatf("%s: the write taken as rst_cfg_n fell was answered", sequence_name));
  endtask

  // RUN 5: COEFFICIENT SET CHANGES
  task automatic test_sets();
    logic [63:0] taps;
    logic [63:0] taps2;
    logic [63:0] taps3;
    int b;
    int variant;
    reset_all(4);
    read_id();
    taps = flat_taps();
    taps2 = taps;
    taps2[15:0] = taps[15:0] + 16'd900;
    taps2[31:16] = taps[31:16] - 16'd700;
    taps3 = taps;
    taps3[15:0] = taps[15:0] - 16'd1500;
    taps3[47:32] = taps[47:32] + 16'd400;
    tone_setup(0.0, 0.0, 0.0, 0.0);
    stim_mode = 2;
    for (int z = 0; z < 4; z++)
      for (int t = 0; t < 2; t++) begin
        variant = 1 + z + 4 * t;
        program_set(1'b1, z, t ? 9 : 4, variant, -150 * variant, 97 * variant, 210 - 31 * variant, 55 * variant - 300);
      end
    write_settings(0, 1, 0, 0, taps);
    wait_core(140);
    check_status(32'h7FF);
    for (int z = 0; z < 4; z++)
      for (int t = 0; t < 2; t++) begin
        variant = 9 + z + 4 * t;
        program_set(1'b0, z, t ? 9 : 4, variant, 120 * variant - 900, -60 * variant, 33 * variant, 400 - 44 * variant);
      end

    stream_start(1);
    wait_core(CTL_LAG + 10);
    b = ctl.last_bnd;

    wait_until(b + 300);
    write_settings(1, 1, 0, 0, taps);
    wait_until(b + 700);
    check_status(32'h7FF);
    b += 1024;
    wait_until(b + 200);
    check_status(32'h7FF);

    wait_until(b + 300);
    temp_req = 4'd9;
    b += 1024;
    wait_until(b + 200);
    check_status(32'h7FF);

    wait_until(b + 300);
    write_settings(1, 0, 0, 0, taps);
    b += 1024;
    wait_until(b + 200);
    check_status(32'h7FF);

    wait_until(b + 300);
    write_settings(1, 0, 0, 0, taps2);
    b += 1024;

    wait_until(b + 300);
    write_settings(3, 0, 0, 0, taps2);
    temp_req = 4'd4;
    b += 1024;
    wait_until(b + 200);
    check_status(32'h7FF);

    wait_until(b + 300);
    write_settings(2, 0, 0, 0, taps2);
    write_settings(0, 0, 0, 0, taps2);
    b += 1024;
    wait_until(b + 200);
    check_status(32'h7FF);

    wait_until(b + 300);
    reg_write(A_TAP_A, taps3[31:0]);
    b += 1024;
    wait_until(b + 100);
    reg_write(A_TAP_B, taps3[63:32]);
    wait_until(b + 300);
    reg_write(A_APPLY, 32'h1);
    b += 1024;

    wait_until(b + 300);
    write_settings(0, 0, 1, 22, taps3);
    b += 2048;
    wait_until(b - 3);
    temp_req = 4'd9;
    b += 1024;
    wait_until(b + 200);
    check_status(32'h7FF);
    b += 1024;
    wait_until(b + 100);
    stream_stop_at_block_end();
    wait_core(LAND_MAX + 100);
    for (int bank = 0; bank < 2; bank++)
      for (int z = 0; z < 4; z++) begin
        check_set(1'(bank), 2'(z), 4'd4);
        check_set(1'(bank), 2'(z), 4'd9);
      end
    $display("INFO boundaries decided early %0d late %0d", alt_early, alt_late);
    if (alt_early + alt_late == 0) setup_error("the temperature change did not fall near a boundary");

    // Gains near 2 with offsets near full scale saturate the trim of lanes 1 to 3 in both directions. The
    // largest taps saturate the slope, and a skew of -32768 in an odd zone saturates its negation.
    taps3 = {16'h0000, 16'h0000, 16'h8000, 16'h7FFF};
    coef_write(1'b1, coef_addr(1, 9, 0), coef_word(16384, 0, -32768));
    coef_write(1'b1, coef_addr(1, 9, 1), coef_word(32767, -20480, 0));
    coef_write(1'b1, coef_addr(1, 9, 2), coef_word(32767, 20480, 0));
    coef_write(1'b1, coef_addr(1, 9, 3), coef_word(32767, -20480, 0));
    coef_write(1'b1, coef_addr(2, 9, 0), coef_word(16384, 0, 0));
    coef_write(1'b1, coef_addr(2, 9, 1), coef_word(-32768, -20480, 0));
    coef_write(1'b1, coef_addr(2, 9, 2), coef_word(-32768, 20480, 0));
    coef_write(1'b1, coef_addr(2, 9, 3), coef_word(32767, 20480, 0));
    for (int z = 1; z <= 2; z++) begin
      write_settings(z, 1, 0, 0, taps3);
      wait_core(150);
      check_status(32'h7FF);
      stream_valid_cycles(1, 1024, 1'b0);
      wait_core(60);
    end
    check_set(1'b1, 1, 9);
    check_set(1'b1, 2, 9);
  endtask

  // RUN 6: REGISTERS, WINDOWS AND RESPONSES
  task automatic test_axi();
    logic [63:0] taps;
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    logic [15:0] unlisted [8];
    logic [63:0] word;
    logic [63:0] absent;
    int b;
    int e;
    reset_all(3);
    read_id();
    taps = flat_taps();
    lane_skew = '{0.010, -0.010, 0.010, -0.010};
    tone_setup(1200.0, 0.0777, 500.0, 0.1411);
    axi_jitter = 1'b1;

    reg_expect(A_CTRL, 32'h0, '1);
    reg_expect(A_TAP_A, 32'h0, '1);
    reg_expect(A_TAP_B, 32'h0, '1);
    reg_expect(A_APPLY, 32'h0, '1);
    reg_expect(A_SNAP, 32'h0, '1);
    reg_expect(A_BLOCKS, 32'h0, '1);
    check_status(32'hFFF);

    reg_write(A_CTRL, 32'hFFFF_FFFF);
    reg_expect(A_CTRL, 32'h1FF, '1);
    reg_write(A_CTRL, 32'h0000_0FA5);
    reg_expect(A_CTRL + 16'd2, 32'h1A5, '1);
    reg_write(A_TAP_A + 16'd3, 32'hA5A5_5A5A);
    reg_expect(A_TAP_A, 32'hA5A5_5A5A, '1);
    reg_write(A_TAP_B + 16'd1, 32'h0123_FEDC);
    reg_expect(A_TAP_B + 16'd2, 32'h0123_FEDC & 32'(tap_mask() >> 32), '1);
    reg_expect(A_APPLY, 32'h0, '1);

    for (int i = 0; i < 4; i++) begin
      expect_slverr_write(A_ID + 16'(i), 32'hFFFF_FFFF);
      reg_expect(A_ID, id_word, '1);
      expect_slverr_write(A_BLOCKS + 16'(i), 32'h0000_1234);
      reg_expect(A_BLOCKS, 32'h0, '1);
    end
    read_id();
    reg_write(A_STATUS, 32'hFFFF_FBFF);
    check_status(32'hFFF);

    unlisted = '{16'h0020, 16'h0024, 16'h0400, 16'h07FC, 16'h4800, 16'h6000, 16'h8000, 16'hFFFC};
    for (int i = 0; i < 8; i++) begin
      expect_slverr_read(unlisted[i]);
      expect_slverr_write(unlisted[i], 32'hFFFF_FFFF);
    end
    reg_expect(A_CTRL, 32'h1A5, '1);
    expect_taps(32'hA5A5_5A5A, 32'h0123_FEDC);
    check_status(32'hFFF);

    // Fields of taps above h_J read 0 before and after APPLY
    absent = ~tap_mask();
    reg_write(A_CTRL, 32'h0);
    reg_write(A_TAP_A, 32'h0);
    reg_write(A_TAP_B, absent[63:32]);
    expect_taps(32'h0, 32'h0);
    reg_write(A_APPLY, 32'h1);
    check_status(32'hFFF);
    expect_taps(32'h0, 32'h0);
    reg_write(A_TAP_A, 32'h6E5D_1C2B);
    reg_write(A_TAP_B, 32'h3F4E_7D8C);
    expect_taps(32'h6E5D_1C2B, 32'h3F4E_7D8C);
    reg_write(A_APPLY, 32'h1);
    expect_taps(32'h6E5D_1C2B, 32'h3F4E_7D8C);
    wait_core(150);
    check_status(32'hFFF);

    // Write responses of the register block
    // Every byte address is written, and the staged values are written back, so that APPLY changes nothing.
    for (int a = 0; a < 32; a++) begin
      case (16'(a) & 16'hFFFC)
        A_CTRL: data = staged_ctrl;
        A_TAP_A: data = staged_tap_a;
        A_TAP_B: data = staged_tap_b;
        A_SNAP: data = 32'h0;
        A_STATUS: data = 32'hFFFF_FBFF;
        default: data = 32'hFFFF_FFFF;
      endcase
      reg_write(16'(a), data);
    end
    reg_expect(A_ID, id_word, '1);
    reg_expect(A_CTRL, 32'h0, '1);
    expect_taps(32'h6E5D_1C2B, 32'h3F4E_7D8C);
    reg_expect(A_SNAP, 32'h0, '1);
    reg_expect(A_BLOCKS, 32'h0, '1);
    wait_core(150);
    check_status(32'hFFF);

    for (int a = 0; a < 256; a++) begin
      if (a[7:2] == 6'h03) word = trim_word(a % 4, 0, 64 * (a % 4) - 100);
      else word = {random32(), random32()};
      coef_write(1'b1, 8'(a), word);
    end
    write_settings(0, 1, 0, 0, taps);
    wait_core(140);
    check_status(32'h7FF);
    for (int a = 0; a < 256; a++) coef_check(1'b1, 8'(a), 1'b0);
    for (int a = 0; a < 256; a++) begin
      if (a[7:2] == 6'h03) word = trim_word(a % 4, 2, 50 - 40 * (a % 4));
      else word = {random32(), random32()};
      coef_write(1'b0, 8'(a), word);
    end
    for (int a = 0; a < 256; a++) coef_check(1'b0, 8'(a), 1'b0);

    coef_half(1'b0, 8'd10, 0, 32'h1111_2222, OKAY);
    coef_half(1'b0, 8'd11, 0, 32'h3333_4444, OKAY);
    coef_half(1'b0, 8'd10, 1, 32'h5555_6666, OKAY);
    coef_half(1'b1, 8'd12, 1, 32'h7777_8888, SLVERR);
    coef_half(1'b1, 8'd13, 0, 32'h9999_AAAA, OKAY);
    coef_half(1'b0, 8'd12, 1, 32'hBBBB_CCCC, OKAY);
    coef_check(1'b0, 8'd10, 1'b0);
    coef_check(1'b0, 8'd11, 1'b0);
    coef_check(1'b0, 8'd12, 1'b0);
    coef_check(1'b1, 8'd12, 1'b0);
    coef_check(1'b1, 8'd13, 1'b0);

    axi_jitter = 1'b0;
    fork
      reg_write(A_TAP_A, 32'h0BAD_F00D);
      reg_expect(A_TAP_A, 32'h0BAD_F00D, '1);
    join
    coef_half(1'b0, 8'd20, 0, 32'h0101_0202, OKAY);
    fork
      coef_half(1'b0, 8'd20, 1, 32'h0303_0404, OKAY);
      begin
        axi_read(win_addr(W_COEF_A, 20, 1), data, resp, done);
        axi_checks++;
        if (!done || resp !== OKAY || data !== 32'h0303_0404)
          fail($sformatf("read presented with a write to the same word returned %b %h", resp, data));
      end
    join
    axi_jitter = 1'b1;
    reg_write(A_TAP_A, taps[31:0]);

    stream_start(1);
    wait_core(CTL_LAG + 10);
    b = ctl.last_bnd;
    wait_until(b + 1024 + 300);
    reg_write(A_SNAP, 32'h1);
    reg_expect(A_SNAP, 32'h1, 32'h3);
    wait_until(b + 2048 + 400);
    reg_expect(A_SNAP, 32'h2, 32'h3);
    reg_expect(A_STATUS, 32'h800, 32'h800);
    stream_stop_at_block_end();
    wait_core(100);
    stats_check_all(0, est_blocks);

    // READ-ONLY WRITES AMONG OTHER TRAFFIC
    // Bank A is the shadow bank, and the staged settings equal the applied ones
    if (est_blocks < 2) setup_error($sformatf("only %0d blocks counted before the read-only writes", est_blocks));
    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
    reg_write(A_CTRL, staged_ctrl);
    expect_slverr_write(A_BLOCKS + 16'd1, 32'h0000_0000);
    reg_write(A_TAP_B, staged_tap_b);
    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
    expect_slverr_write(A_ID + 16'd2, 32'h0000_0000);
    expect_slverr_read(16'h0024);
    expect_slverr_write(A_BLOCKS + 16'd3, 32'hFFFF_FFFF);
    expect_slverr_write(16'h4800, 32'hFFFF_FFFF);
    expect_slverr_write(A_ID + 16'd3, 32'h5453_4300);
    snap_check(9);
    expect_slverr_write(A_BLOCKS, 32'(est_blocks) + 32'd1);
    coef_half(1'b0, 8'd50, 0, 32'h2222_1111, OKAY);
    expect_slverr_write(A_ID + 16'd1, 32'hFFFF_FFFF);
    coef_half(1'b0, 8'd50, 1, 32'h4444_3333, OKAY);
    expect_slverr_write(A_BLOCKS + 16'd2, 32'h0000_0000);
    reg_write(A_STATUS, 32'h0000_0400);
    expect_slverr_write(A_ID, 32'h0000_0000);
    reg_write(A_APPLY, 32'h1);
    reg_expect(A_ID, id_word, '1);
    reg_expect(A_BLOCKS, 32'(est_blocks), '1);
    coef_check(1'b0, 8'd50, 1'b0);

    // A read of the same register presented in the same cycle finds it unchanged
    axi_jitter = 1'b0;
    fork
      expect_slverr_write(A_BLOCKS, 32'h0000_0000);
      reg_expect(A_BLOCKS, 32'(est_blocks), '1);
    join
    fork
      expect_slverr_write(A_ID, 32'h0000_0000);
      reg_expect(A_ID, id_word, '1);
    join
    axi_jitter = 1'b1;

    // With jitter on, reads are also taken while AW or W of a refused write waits for the other
    fork
      for (int i = 0; i < 8; i++) begin
        expect_slverr_write((i % 2 == 1 ? A_BLOCKS : A_ID) + 16'(i / 2), random32());
        reg_write(A_TAP_B, staged_tap_b);
      end
      for (int i = 0; i < 8; i++) begin
        reg_expect(A_ID, id_word, '1);
        reg_expect(A_BLOCKS, 32'(est_blocks), '1);
      end
    join
    check_status(32'h7FF);

    for (int c = 0; c < 4; c++) begin
      expect_slverr_write(win_addr(W_STAT0 + c, 1, 0), 32'h5A5A_5A5A);
      expect_slverr_write(win_addr(W_STAT0 + c, 1, 1), 32'h5A5A_5A5A);
    end
    stats_check_all(1, 1);
    for (int h = 0; h < 2; h++) begin
      expect_slverr_write(win_addr(W_SNAP_RAW, 3, h), 32'h5A5A_5A5A);
      expect_slverr_write(win_addr(W_SNAP_COR, 3, h), 32'h5A5A_5A5A);
    end
    snap_check(0);
    snap_check(3);
    snap_check(255);

    write_settings(0, 1, 1, 18, taps);
    wait_core(150);
    stream_start(1);
    wait_core(CTL_LAG + 10);
    b = ctl.last_bnd;
    wait_until(b + 2 * 1024 + 300);
    write_settings(0, 0, 1, 18, taps);
    wait_until(b + 2 * 1024 + 600);
    coef_half(1'b0, 8'd40, 1, 32'h1357_9BDF, SLVERR);
    coef_half(1'b1, 8'd40, 1, 32'h1357_9BDF, SLVERR);
    e = b + 3 * 1024 - 1;
    wait_until(e + 16);
    coef_write(1'b1, coef_addr(0, 3, 2), 64'h0FED_0321_0444_3FF0);
    wait_until(e + 1024 + 100);
    stream_stop_at_block_end();
    wait_core(LAND_MAX + 100);
    check_set(1'b1, 0, 3);
    check_set(1'b0, 0, 3);
    check_status(32'h7FF);
    axi_order();
  endtask

  // RUN 6, CONTINUED: TRANSFERS THAT WAIT ON EACH OTHER
  // Bank B is the shadow bank, and every sequence starts with the port idle
  task automatic axi_order();
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] ctrl;
    logic [31:0] tap_a;
    int write_index;
    int read_index;
    int last;
    logic [63:0] mask;
    mask = tap_mask();
    low = win_addr(W_COEF_A + 1, 8'hE7, 0);
    high = win_addr(W_COEF_A + 1, 8'hE7, 1);
    ctrl = staged_ctrl;
    tap_a = staged_tap_a;

    clear_transfers("requests behind a write response");
    write_index = add_write(A_CTRL, 32'h0000_0125, AT_START, 0, 0, 6);
    read_index = add_read(A_CTRL, AT_RESPONSE, write_index, 0, 0);
    expect_transfer(read_index, OKAY, 32'h0000_0125, '1);
    write_index = add_write(A_TAP_A, 32'h5A0F_C3E1, AT_HANDSHAKE, read_index, 0, 4);
    write_index = add_write(A_ID, 32'hFFFF_FFFF, AT_RESPONSE, write_index, 0, 3);
    write_index = add_write(low, 32'h1357_2468, AT_RESPONSE, write_index, 1, 2);
    read_index = add_read(A_ID, AT_RESPONSE, write_index, 0, 0);
    write_index = add_write(high, 32'h0ACE_0BDF, AT_HANDSHAKE, read_index, 0, 5);
    read_index = add_read(high, AT_RESPONSE, write_index, 1, 0);
    expect_transfer(read_index, OKAY, 32'h0ACE_0BDF, '1);
    read_index = add_read(A_TAP_A, AT_HANDSHAKE, read_index, 0, 0);
    expect_transfer(read_index, OKAY, 32'h5A0F_C3E1 & mask[31:0], '1);
    run_sequence(200);

    // A low half waits in the holding register, so the read finds the word of the last sequence
    clear_transfers("requests behind a read response");
    read_index = add_read(A_STATUS, AT_START, 0, 0, 5);
    last = add_read(A_TAP_A, AT_RESPONSE, read_index, 0, 4);
    expect_transfer(last, OKAY, 32'h0F1E_2D3C & mask[31:0], '1);
    write_index = add_write(A_TAP_A, 32'h0F1E_2D3C, AT_RESPONSE, read_index, 2, 0);
    read_index = add_read(A_ID, AT_RESPONSE, last, 0, 2);
    write_index = add_write(low, 32'h2222_1111, AT_RESPONSE, read_index, 0, 3);
    read_index = add_read(low, AT_RESPONSE, read_index, 1, 3);
    expect_transfer(read_index, OKAY, 32'h1357_2468, '1);
    write_index = add_write(high, 32'h4444_3333, AT_HANDSHAKE, read_index, 0, 0);
    read_index = add_read(high, AT_HANDSHAKE, write_index, 0, 0);
    expect_transfer(read_index, OKAY, 32'h4444_3333, '1);
    run_sequence(200);

    // The write wins a tie, and the read returns what it wrote
    clear_transfers("write and read in one cycle");
    write_index = add_write(A_TAP_A, 32'h7788_99AA, AT_START, 0, 0, 5);
    read_index = add_read(A_TAP_A, AT_START, 0, 0, 0);
    expect_transfer(read_index, OKAY, 32'h7788_99AA & mask[31:0], '1);
    write_index = add_write(low, 32'h3333_4444, AT_HANDSHAKE, read_index, 0, 4);
    read_index = add_read(A_STATUS, AT_HANDSHAKE, read_index, 0, 0);
    write_index = add_write(high, 32'h5555_6666, AT_HANDSHAKE, read_index, 0, 3);
    read_index = add_read(high, AT_HANDSHAKE, read_index, 0, 2);
    expect_transfer(read_index, OKAY, 32'h5555_6666, '1);
    run_sequence(200);

    clear_transfers("back to back");
    last = add_write(A_CTRL, 32'h0000_00F3, AT_START, 0, 0, 0);
    last = add_read(A_CTRL, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_ID, AT_HANDSHAKE, last, 0, 0);
    last = add_write(A_TAP_A, 32'h0BAD_CAFE, AT_HANDSHAKE, last, 0, 0);
    last = add_write(low, 32'h6666_7777, AT_HANDSHAKE, last, 0, 0);
    last = add_write(high, 32'h8888_9999, AT_HANDSHAKE, last, 0, 0);
    last = add_read(low, AT_HANDSHAKE, last, 0, 0);
    expect_transfer(last, OKAY, 32'h6666_7777, '1);
    last = add_read(high, AT_HANDSHAKE, last, 0, 0);
    expect_transfer(last, OKAY, 32'h8888_9999, '1);
    last = add_read(A_STATUS, AT_HANDSHAKE, last, 0, 0);
    last = add_write(A_ID, 32'h0000_0000, AT_HANDSHAKE, last, 0, 0);
    last = add_write(A_BLOCKS, 32'hFFFF_FFFF, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_BLOCKS, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_ID, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_TAP_A, AT_HANDSHAKE, last, 0, 0);
    last = add_write(A_CTRL, ctrl, AT_HANDSHAKE, last, 0, 0);
    last = add_write(A_TAP_A, tap_a, AT_HANDSHAKE, last, 0, 0);
    last = add_read(A_CTRL, AT_HANDSHAKE, last, 0, 0);
    run_sequence(300);

    // Both wait when the read response is taken, and the read came first
    clear_transfers("write and read waiting for the port");
    read_index = add_read(A_ID, AT_START, 0, 0, 6);
    last = add_read(A_CTRL, AT_RESPONSE, read_index, 0, 0);
    expect_transfer(last, OKAY, 32'h0000_0031, '1);
    write_index = add_write(A_CTRL, 32'h0000_0031, AT_RESPONSE, read_index, 3, 0);
    write_index = add_write(A_CTRL, ctrl, AT_HANDSHAKE, last, 0, 0);
    run_sequence(200);

    clear_transfers("read while AW waits for W");
    write_index = add_write(A_TAP_A, 32'h1111_2222, AT_START, 0, 0, 0);
    transfer_w_lag[write_index] = 8;
    read_index = add_read(A_TAP_A, AT_START, 0, 2, 0);
    expect_transfer(read_index, OKAY, tap_a, '1);
    read_index = add_read(A_TAP_A, AT_HANDSHAKE, write_index, 0, 0);
    expect_transfer(read_index, OKAY, 32'h1111_2222 & mask[31:0], '1);
    write_index = add_write(A_TAP_A, tap_a, AT_HANDSHAKE, read_index, 0, 0);
    run_sequence(200);

    // IDLE PORT
    // Each request follows the last response handshake by 0 to 3 cycles, so the port is idle when it comes
    clear_transfers("requests to an idle port");
    last = add_write(A_TAP_A, 32'h1357_9BDF, AT_START, 0, 0, 0);
    last = add_read(A_TAP_A, AT_HANDSHAKE, last, 2, 0);
    expect_transfer(last, OKAY, 32'h1357_9BDF & mask[31:0], '1);
    last = add_write(A_CTRL, 32'h0000_0042, AT_HANDSHAKE, last, 1, 0);
    transfer_w_lag[last] = 1;
    last = add_read(A_CTRL, AT_HANDSHAKE, last, 3, 0);
    expect_transfer(last, OKAY, 32'h0000_0042, '1);
    last = add_write(low, 32'h0F0F_1E1E, AT_HANDSHAKE, last, 0, 0);
    transfer_w_lag[last] = 3;
    last = add_write(high, 32'h2D2D_3C3C, AT_HANDSHAKE, last, 2, 0);
    transfer_w_lag[last] = 2;
    last = add_read(high, AT_HANDSHAKE, last, 1, 0);
    expect_transfer(last, OKAY, 32'h2D2D_3C3C, '1);
    last = add_read(low, AT_HANDSHAKE, last, 0, 0);
    expect_transfer(last, OKAY, 32'h0F0F_1E1E, '1);
    write_index = add_write(A_TAP_A, 32'h2468_ACE0, AT_HANDSHAKE, last, 0, 0);
    transfer_w_lag[write_index] = 9;
    read_index = add_read(A_ID, AT_HANDSHAKE, last, 1, 0);
    last = add_write(A_CTRL, ctrl, AT_HANDSHAKE, write_index, 3, 0);
    last = add_write(A_TAP_A, tap_a, AT_HANDSHAKE, last, 0, 0);
    // The read's response latency is not specified, so the write with the late W may find the port busy
    for (int i = 0; i < transfer_count; i++) transfer_prompt[i] = i != write_index;
    run_sequence(300);

    // A write presented in the cycle after a response handshake goes ahead of the read held behind that response
    clear_transfers("read behind a write response, then a new write");
    write_index = add_write(A_TAP_A, 32'h2233_4455, AT_START, 0, 0, 4);
    read_index = add_read(A_CTRL, AT_RESPONSE, write_index, 0, 0);
    last = add_write(A_CTRL, 32'h0000_0107, AT_HANDSHAKE, write_index, 0, 0);
    transfer_prompt[last] = 1'b1;
    transfer_behind[read_index] = last;
    expect_transfer(read_index, OKAY, 32'h0000_0107, '1);
    last = add_write(A_CTRL, ctrl, AT_HANDSHAKE, read_index, 0, 0);
    run_sequence(200);

    clear_transfers("read behind a read response, then a new write");
    read_index = add_read(A_ID, AT_START, 0, 0, 4);
    last = add_read(A_TAP_A, AT_RESPONSE, read_index, 1, 0);
    write_index = add_write(A_TAP_A, 32'h6677_8899, AT_HANDSHAKE, read_index, 0, 0);
    transfer_prompt[write_index] = 1'b1;
    transfer_behind[last] = write_index;
    expect_transfer(last, OKAY, 32'h6677_8899 & mask[31:0], '1);
    write_index = add_write(A_TAP_A, tap_a, AT_HANDSHAKE, last, 0, 0);
    run_sequence(200);

    check_staged();
    coef_check(1'b1, 8'hE7, 1'b0);
    check_status(32'h7FF);
  endtask

  // Poll STATUS.stat_sat during a continuous stream and clear it whenever it reads 1. Reads and clears stay
  // between positions 100 and 1000 of a block, away from the statistics write that follows each block end.
  task automatic watch_stat_sat(output int reads, output int clears);
    logic [31:0] data;
    int position;
    reads = 0;
    clears = 0;
    wait_core(20);
    while (valid_mode != 0) begin
      position = block_pos_now();
      if (position < 100 || position > 1000) begin
        wait_core(4);
      end else begin
        reg_read(A_STATUS, data);
        if (block_pos_now() > position) begin
          reads++;
          if (data[10] !== stat_sat_model)
            fail($sformatf("STATUS.stat_sat %b at block %0d position %0d, expected %b", data[10], est_blocks, position,
                           stat_sat_model));
          if (data[10] === 1'b1 && block_pos_now() < 1000) begin
            reg_write(A_STATUS, 32'h400);
            clears++;
          end
        end
      end
    end
  endtask

  // RUN 7: FULL-SCALE INPUT
  task automatic test_fullscale();
    logic [63:0] taps;
    logic [63:0] word;
    real mean;
    real target;
    longint tau;
    int reads;
    int clears;
    reset_all(6);
    read_id();
    taps = flat_taps();
    lane_skew = '{0.020, -0.020, 0.030, -0.030};
    // A common level near full scale saturates the y*y fields but cancels in G, and a tone just above fs/4
    // steers the LMS
    tone_setup(500.0, 0.2515, 0.0, 0.0);
    signal_dc = 1500.0;
    bring_up_set(6, 0, 1, 20, taps, 0, 0, 0, 0);
    fork
      stream_valid_cycles(1, 12 * 1024, 1'b1);
      watch_stat_sat(reads, clears);
    join
    $display("INFO STATUS.stat_sat read %0d times during the stream and cleared %0d times", reads, clears);
    if (reads < 100 || clears < 6) setup_error("too few stat_sat reads or clears during the full-scale stream");
    wait_core(LAND_MAX + 100);
    check_set(1'b1, 0, 6);
    stats_check_all(0, est_blocks);
    $display("INFO saturated statistics words %0d", sat_words);
    if (sat_words == 0) setup_error("full-scale input saturated no statistics field");
    reg_expect(A_STATUS, 32'h400, 32'h400);
    reg_write(A_STATUS, 32'h400);
    reg_expect(A_STATUS, 32'h0, 32'h400);
    mean = (lane_skew[0] + lane_skew[1] + lane_skew[2] + lane_skew[3]) / 4.0;
    for (int c = 0; c < 4; c++) begin
      word = bank_mem[1][coef_addr(0, 6, c)];
      tau = s16(word[47:32]);
      target = (lane_skew[c] - mean) * 65536.0;
      $display("DIRECTION channel %0d tau %0d skew %0d", c, tau, $rtoi(target));
      if (tau * target < 0.15 * target * target)
        fail($sformatf("full-scale LMS did not move channel %0d towards its skew: tau %0d for skew %0d", c, tau, $rtoi(target)));
    end
  endtask

  // RUN 8: TONE LOCKED TO 3/16 FS
  logic tau_saturated = 1'b0;         // a tau read since the stream started was saturated

  // Sum of the four taus of a set, read through its window. Two passes that agree hold the words of one
  // write-back, which writes the four in about 40 cycles, shorter than a pass and its repeat.
  task automatic check_tau_sum(input logic bank, input int zone, input int temp, input longint programmed);
    logic [31:0] high;
    logic [63:0] first;
    logic [63:0] taus;
    longint tau [4];
    longint sum;
    int passes;
    passes = 0;
    do begin
      first = taus;
      for (int c = 0; c < 4; c++) begin
        reg_read(win_addr(W_COEF_A + bank, coef_addr(2'(zone), 4'(temp), c), 1), high);
        taus[16 * c +: 16] = high[15:0];
      end
      passes++;
    end while ((passes < 2 || taus !== first) && passes < 3);
    if (taus !== first) setup_error("the taus changed during three passes of reads");
    sum = 0;
    for (int c = 0; c < 4; c++) begin
      tau[c] = s16(taus[16 * c +: 16]);
      if (tau[c] == 32767 || tau[c] == -32768) tau_saturated = 1'b1;
      sum += tau[c];
    end
    $display("TAUSUM %s after %0d blocks: %0d %0d %0d %0d sum %0d", test_name, est_blocks, tau[0], tau[1], tau[2], tau[3],
             sum);
    if (!tau_saturated && sum != programmed)
      fail($sformatf("taus of bank %0d zone %0d bin %0d after %0d blocks: sum expected %0d, got %0d", bank, zone, temp,
                     est_blocks, programmed, sum));
  endtask

  // The taus are read in the middle of each block, away from the write-back after its end
  task automatic stream_tau_sums(input int blocks, input logic bank, input int zone, input int temp,
                                 input longint programmed);
    int shown;
    int read_at;
    tau_saturated = 1'b0;
    gen_count = 0;
    gap_left = 0;
    stream_left = 1024 * blocks;
    valid_mode = 1;
    shown = est_blocks;
    read_at = -1000;
    while (stream_left != 0) begin
      wait_core(1);
      if (est_blocks != shown) begin
        shown = est_blocks;
        print_taus(test_name);
      end
      if (block_pos_now() >= 500 && block_pos_now() < 600 && cycle > read_at + 600) begin
        read_at = cycle;
        check_tau_sum(bank, zone, temp, programmed);
      end
    end
    valid_mode = 0;
    wait_core(LAND_MAX + 100);
    check_tau_sum(bank, zone, temp, programmed);
  endtask

  task automatic test_tone316();
    logic [63:0] taps;
    real w;
    reset_all(1);
    read_id();
    taps = flat_taps();
    lane_skew = '{0.040, -0.030, 0.020, -0.030};
    tone_setup(1500.0, 3.0 / 16.0, 0.0, 0.0);
    bring_up_set(1, 0, 1, 21, taps, 0, 0, 0, 0);
    stream_tau_sums(40, 1'b1, 0, 1, 0);
    check_set(1'b1, 0, 1);
    w = 6.283185307179586 * 3.0 / 16.0;
    check_convergence("tone316", 1'b1, 0, 1, w, 1.0, w, 0.0, 0.2, taps);

    // COMMON DELAY UNDER TWO TONES
    // Unit gains, zero offsets and taus, the 5-tap differentiator and 0.5 LSB of noise
    reset_all(0);
    lane_skew = '{0.0236, -0.0236, 0.0118, -0.0118};
    tone_setup(900.0, 0.0613, 700.0, 0.1171);
    lane_gain = '{1.0, 1.0, 1.0, 1.0};
    lane_off = '{0.0, 0.0, 0.0, 0.0};
    noise_rms = 0.5;
    taps = {32'h0, 16'(-1365), 16'(10923)};
    for (int c = 0; c < 4; c++) coef_write(1'b1, coef_addr(0, 0, c), coef_word(16384, 0, 0));
    write_settings(0, 1, 1, 20, taps);
    wait_core(140);
    check_status(32'h7FF);
    for (int c = 0; c < 4; c++) coef_write(1'b0, coef_addr(0, 0, c), coef_word(16384, 0, 0));
    stream_tau_sums(12, 1'b1, 0, 0, 0);
    check_set(1'b1, 0, 0);
  endtask

  // RUN 2, CONTINUED: COMMIT WHILE ADC_VALID IS LOW
  task automatic test_idle();
    logic [63:0] taps;
    logic [63:0] taps2;
    reset_all(11);
    read_id();
    taps = flat_taps();
    taps2 = taps;
    taps2[31:16] = taps[31:16] + 16'd1200;
    lane_skew = '{0.0, 0.0, 0.0, 0.0};
    tone_setup(1700.0, 0.1234, 250.0, 0.2101);
    program_set(1'b1, 2, 11, 2, -600, 900, -300, 700);
    bring_up_set(11, 0, 0, 0, taps, 800, -800, 400, -400);
    program_set(1'b0, 2, 11, 3, 200, 200, -200, -200);

    stream_valid_cycles(1, 1024 + 500, 1'b0);
    wait_core(100);
    check_status(32'h7FF);

    // An APPLY that changes only fields of taps above h_J changes no applied setting, so no idle boundary
    // cuts the block short
    reg_write(A_TAP_B, 32'(~tap_mask() >> 32) | taps[63:32]);
    reg_write(A_APPLY, 32'h1);
    wait_core(100);
    check_status(32'h7FF);
    stream_valid_cycles(1, 524 + 300, 1'b0);
    wait_core(60);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);

    write_settings(2, 1, 0, 0, taps2);
    wait_core(150);
    check_status(32'h7FF);
    stream_valid_cycles(1, 2 * 1024, 1'b0);
    wait_core(100);

    write_settings(2, 0, 0, 0, taps);
    wait_core(150);
    check_status(32'h7FF);
    stream_valid_cycles(1, 1024 + 100, 1'b0);
    wait_core(100);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);

    core_rst_req_n = 1'b0;
    wait_core(12);
    core_rst_req_n = 1'b1;
    wait_core(READY_MAX - 2);
    stream_valid_cycles(1, 1024, 1'b0);
    wait_core(100);
    check_status(32'h7FF);
    stats_check_all(0, est_blocks);
  endtask

  // RUN 9: SNAPSHOT CAPTURE AND READBACK
  // Poll SNAP during a capture until it reads done. Done cannot come before the corrected output of the last
  // captured cycle, which leaves the block 13 cycles after that cycle.
  task automatic wait_snap_done(input int limit);
    logic [31:0] data;
    int answered;
    data = '0;
    while (data[1] !== 1'b1 && cycle < limit) begin
      reg_read(A_SNAP, data);
      answered = cycle;
      if (data[1:0] === 2'b11) fail("SNAP reads busy and done together");
      if (data[1:0] === 2'b00) fail("SNAP reads neither busy nor done during a capture");
    end
    if (data[1] !== 1'b1) fail("SNAP never read done");
    wait_core(CTL_LAG + 10);
    if (answered < snap_last_cycle + DP_LAG)
      fail($sformatf("SNAP read done at cycle %0d, before the corrected output of captured cycle %0d", answered,
                     snap_last_cycle));
  endtask

  task automatic test_snapshot();
    logic [63:0] taps;
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    logic [47:0] old_raw;
    int b;
    reset_all(13);
    read_id();
    taps = flat_taps();
    lane_skew = '{0.006, -0.004, 0.002, -0.004};
    tone_setup(1000.0, 0.0555, 900.0, 0.2333);
    bring_up_set(13, 0, 0, 0, taps, 150, -250, 350, -450);
    reg_expect(A_SNAP, 32'h0, 32'h3);

    stream_start(1);
    wait_core(CTL_LAG + 10);
    b = ctl.last_bnd + 1024;
    wait_until(b - 400);
    reg_write(A_SNAP, 32'h1);
    reg_expect(A_SNAP, 32'h1, 32'h3);
    wait_until(b + 50);
    reg_read(win_addr(W_SNAP_RAW, 200, 0), data);
    note($sformatf("raw snapshot read during the first capture returned at cycle %0d, capture ends near %0d", cycle, b + 255));
    wait_snap_done(b + 256 + 200);
    wait_until(b + 256 + 200);
    reg_expect(A_SNAP, 32'h2, 32'h3);
    reg_expect(A_STATUS, 32'h800, 32'h800);
    stream_stop_at_block_end();
    wait_core(100);
    for (int w = 0; w < 256; w++) snap_check(w);

    stream_start(2);
    wait_core(CTL_LAG + 10);
    b = ctl.last_bnd + 1024;
    wait_until(b - 300);
    reg_write(A_SNAP, 32'h1);
    old_raw = snap_raw_mem[100];
    wait_until(b + 30);
    reg_read(win_addr(W_SNAP_RAW, 100, 0), data);
    if (data !== old_raw[31:0] && data !== snap_raw_mem[100][31:0])
      fail($sformatf("raw snapshot word 100 read during a capture returned %h, neither old %h nor new %h", data,
                     old_raw[31:0], snap_raw_mem[100][31:0]));
    wait_snap_done(b + 2 * 1024);
    wait_until(b + 2 * 1024);
    reg_expect(A_SNAP, 32'h2, 32'h3);
    stream_stop();
    wait_core(100);
    for (int w = 0; w < 256; w++) snap_check(w);
  endtask

  // RUN 10: REQUESTS THAT MEET ON THE COEFFICIENT BANKS
  task automatic check_staged();
    reg_expect(A_CTRL, staged_ctrl, '1);
    reg_expect(A_TAP_A, staged_tap_a, '1);
    reg_expect(A_TAP_B, staged_tap_b, '1);
  endtask

  task automatic apply_ctrl(input int bank, input int lms_en, input logic [63:0] taps, input int shift = 25);
    reg_write(A_CTRL, (32'(bank) << 2) | (32'(lms_en) << 3) | (32'(shift) << 4));
    reg_write(A_TAP_A, taps[31:0]);
    reg_write(A_TAP_B, taps[63:32]);
    reg_write(A_APPLY, 32'h1);
  endtask

  // Read one statistics word again and again across the block end that writes it
  task automatic stats_read_across(input int channel, input int half, input int first_read);
    logic [31:0] old_value;
    logic [31:0] values [32];
    logic [31:0] new_value;
    logic seen_new;
    int count;
    int addr;
    addr = est_blocks & 255;
    reg_read(win_addr(W_STAT0 + channel, addr, half), old_value);
    wait_until(first_read);
    count = 0;
    while (cycle < first_read + 104 && count < 32) begin
      reg_read(win_addr(W_STAT0 + channel, addr, half), values[count]);
      count++;
    end
    wait_core(EST_LAG + 10);
    new_value = half ? stat_mem[channel][addr][63:32] : stat_mem[channel][addr][31:0];
    seen_new = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (values[i] === new_value) seen_new = 1'b1;
      else if (seen_new || values[i] !== old_value)
        fail($sformatf("statistics channel %0d word %0d read %0d of %0d across its write returned %h, old %h new %h",
                       channel, addr, i, count, values[i], old_value, new_value));
    end
    if (!seen_new) fail($sformatf("statistics channel %0d word %0d never read back its new value", channel, addr));
    for (int i = 0; i < count; i++)
      if (values[i] === new_value) begin
        $display("INFO statistics word %0d read %0d times across its write, new from read %0d", addr, count, i);
        break;
      end
  endtask

  // The banks take turns, one block each with the LMS on. Right after each block end the bank that has just
  // been left is written, for two turns at each offset from the block end. A write that reaches the core before
  // the swap is refused, and one that comes after it must wait for the write-back of that block and then stay.
  task automatic bank_turns(input int offsets [3], input logic [63:0] taps, inout int b, output int held_write);
    logic [1:0] resp;
    logic done;
    logic left_bank;
    logic [7:0] addr;
    int e;
    int start;
    int accepted;
    wait_until(b + 300);
    apply_ctrl(1, 1, taps, 20);
    held_write = 0;
    accepted = 0;
    for (int trial = 0; trial < 6; trial++) begin
      left_bank = trial % 2 == 0;
      addr = coef_addr(0, 8, trial % 4);
      b += 1024;
      wait_until(b + 300);
      apply_ctrl(!left_bank, 1, taps, 20);
      wait_until(b + 900);
      coef_half(left_bank, addr, 0, 32'h0100_3F00 + 32'(trial), OKAY);
      e = b + 1023;
      wait_until(e + offsets[trial / 2]);
      start = cycle;
      axi_write(win_addr(W_COEF_A + left_bank, addr, 1), 32'h0A50_1190 + 32'(trial), resp, done);
      axi_checks++;
      if (!done || (resp !== OKAY && resp !== SLVERR)) begin
        fail($sformatf("write of bank %0d addr %h just after its block end: response %b", left_bank, addr, resp));
      end else if (resp === OKAY) begin
        dq_bank[dq_count] = left_bank;
        dq_addr[dq_count] = addr;
        dq_word[dq_count] = {32'h0A50_1190 + 32'(trial), holding};
        dq_count++;
        accepted++;
        if (cycle - start > held_write) held_write = cycle - start;
      end
      $display("INFO write of bank %0d at block end %0d answered %b after %0d cycles", left_bank, offsets[trial / 2], resp,
               cycle - start);
      coef_check(left_bank, addr, 1'b0);
    end
    if (accepted < 2) setup_error("fewer than two writes just after a block end were accepted");
  endtask

  task automatic test_meet();
    logic [63:0] taps;
    logic [63:0] taps2;
    logic [31:0] data;
    logic [1:0] resp;
    logic done;
    int b;
    int e;
    int start;
    int plain_write;
    int held_write;
    int delays [3];
    reset_all(8);
    read_id();
    taps = flat_taps();
    taps2 = taps;
    taps2[15:0] = taps[15:0] + 16'd700;
    taps2[31:16] = taps[31:16] - 16'd500;
    lane_skew = '{0.012, -0.009, 0.014, -0.011};
    tone_setup(1300.0, 0.0911, 450.0, 0.1733);

    // Bank A holds skews of 4096 and more, so that the write-back squares every digit of tau
    program_set(1'b1, 0, 8, 1, 300, -250, 150, -200);
    program_set(1'b1, 0, 10, 2, -350, 200, 100, -50);
    write_settings(0, 1, 0, 0, taps);
    wait_core(150);
    check_status(32'h7FF);
    program_set(1'b0, 0, 8, 3, 5000, -9000, 17000, -30000);
    program_set(1'b0, 0, 10, 4, -4200, 8300, -12500, 26000);
    coef_half(1'b0, coef_addr(0, 0, 0), 0, 32'h2468_ACE0, OKAY);
    start = cycle;
    coef_half(1'b0, coef_addr(0, 0, 0), 1, 32'h1357_9BDF, OKAY);
    plain_write = cycle - start;

    stream_start(1);
    wait_core(CTL_LAG + 10);
    b = ctl.last_bnd;

    // A selection change taken back before its boundary leaves only the new taps to commit
    wait_until(b + 300);
    write_settings(0, 0, 0, 0, taps);
    wait_until(b + 500);
    check_status(32'h7FF);
    write_settings(0, 1, 0, 0, taps2);
    wait_until(b + 700);
    check_status(32'h7FF);
    check_staged();
    b += 1024;
    wait_until(b + 300);
    write_settings(0, 0, 0, 0, taps2);
    wait_until(b + 500);
    write_settings(0, 1, 0, 0, taps2);
    wait_until(b + 700);
    check_status(32'h7FF);

    b += 1024;
    bank_turns('{14, 20, 26}, taps2, b, held_write);
    $display("INFO high-half write took %0d cycles alone and up to %0d just after a block end", plain_write, held_write);
    b += 1024;

    // In each bank, the set of the last block is selected again while its write-back is still pending. The
    // active bank is read meanwhile.
    for (int side = 1; side >= 0; side--) begin
      if (side == 0) begin
        wait_until(b + 300);
        apply_ctrl(0, 1, taps2, 20);
        b += 1024;
      end
      wait_until(b + 700);
      temp_req = 4'd10;
      b += 1024;
      fork
        begin
          wait_until(b + 3);
          temp_req = 4'd8;
        end
        begin
          wait_until(b - 8);
          while (cycle < b + 120) for (int c = 0; c < 4; c++) coef_check(1'(side), coef_addr(0, 10, c), 1'b0);
        end
      join
      wait_until(b + 200);
      check_status(32'h7FF);
      b += 1024;
      wait_until(b + 200);
      check_status(32'h7FF);
    end
    wait_until(b + 300);
    apply_ctrl(1, 1, taps2, 20);
    b += 1024;

    // Statistics write and AXI read of the same word, with the reads started at 16 consecutive clk_core
    // offsets from the block end. The reads follow each other at a fixed pitch of under 16 cycles, so at
    // some offsets a read is up when the block end's words start to be written, or reaches the statistics
    // unit while they are written. A gap of one cycle in the middle moves the later block ends to the other
    // clk_cfg phase.
    for (int k = 0; k < 16; k++) begin
      wait_until(b + 500);
      if (k == 8) gap_left = 1;
      wait_until(b + 880);
      b = cycle + 1024 - block_pos_now();
      stats_read_across(k % 4, (k / 4) % 2, b - 24 + k);
    end

    // A bank swap arrives while a temperature change is loading
    delays = '{0, 2, 5};
    for (int trial = 0; trial < 3; trial++) begin
      wait_until(b + 300);
      reg_write(A_CTRL, (32'(trial % 2 == 0 ? 0 : 1) << 2) | (32'h1 << 3) | (32'd17 << 4));
      fork
        reg_write(A_APPLY, 32'h1);
        begin
          wait_core(delays[trial]);
          temp_req = trial % 2 == 0 ? 4'd10 : 4'd8;
        end
      join
      wait_until(b + 600);
      check_status(32'h7FF);
      b += 1024;
      wait_until(b + 200);
      check_status(32'h7FF);
    end

    // A bank A write held behind a write-back is cancelled by rst_cfg_n
    wait_until(b + 300);
    apply_ctrl(1, 1, taps2);
    b += 1024;
    e = b - 1;
    wait_until(e + 16);
    coef_half(1'b0, coef_addr(0, 10, 1), 0, 32'h0246_3FC0, OKAY);
    if (held_write < plain_write + 12) setup_error("the earlier write behind a write-back was not held long enough");
    fork
      begin
        axi_write(win_addr(W_COEF_A, coef_addr(0, 10, 1), 1), 32'h0A0B_0C0D, resp, done);
        axi_checks++;
        if (done) fail($sformatf("write held behind a write-back completed across rst_cfg_n with %b", resp));
      end
      begin
        wait_core(plain_write - 2);
        cfg_rst_req_n = 1'b0;
      end
    join
    wait_core(12);
    cfg_rst_req_n = 1'b1;
    wait_core(20);
    check_staged();
    check_status(32'h7FF);

    // The loader reads the other set of bank B while the write-back of the last block to bank B runs, at six
    // delays after the block end
    for (int trial = 0; trial < 6; trial++) begin
      b += trial == 0 ? 1024 : 2048;
      wait_until(b + 14 + 6 * trial);
      temp_req = trial % 2 == 0 ? 4'd10 : 4'd8;
    end

    // With no shift every LMS step saturates
    b += 1024;
    wait_until(b + 300);
    apply_ctrl(1, 1, taps2, 0);
    b += 4 * 1024;
    wait_until(b + 300);
    apply_ctrl(1, 0, taps2);
    $display("INFO saturated LMS steps up %0d %0d %0d %0d, down %0d %0d %0d %0d", steps_up[0], steps_up[1], steps_up[2],
             steps_up[3], steps_down[0], steps_down[1], steps_down[2], steps_down[3]);

    wait_until(b + 1024 + 100);
    stream_stop_at_block_end();
    wait_core(LAND_MAX + 100);
    for (int bank = 0; bank < 2; bank++) begin
      check_set(1'(bank), 0, 8);
      check_set(1'(bank), 0, 10);
    end
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
    check_status(32'h7FF);
    print_taus(test_name);
  endtask

  // RUN 11: COEFFICIENT WRITES AROUND A BLOCK END
  // The bank turns of the meet run, with each write issued from 4 cycles before the end of the block that runs
  // on the written bank, while the write-back of that block is still to come
  task automatic test_early_writes();
    logic [63:0] taps;
    logic [63:0] taps2;
    logic [7:0] addr;
    logic [1:0] resp;
    logic done;
    int b;
    int e;
    int start;
    int answered;
    int plain_write;
    int held_write;
    int offsets [2];
    reset_all(8);
    read_id();
    taps = flat_taps();
    taps2 = taps;
    taps2[15:0] = taps[15:0] + 16'd700;
    taps2[31:16] = taps[31:16] - 16'd500;
    lane_skew = '{0.012, -0.009, 0.014, -0.011};
    tone_setup(1300.0, 0.0911, 450.0, 0.1733);

    program_set(1'b1, 0, 8, 1, 300, -250, 150, -200);
    write_settings(0, 1, 0, 0, taps);
    wait_core(150);
    check_status(32'h7FF);
    program_set(1'b0, 0, 8, 3, 5000, -9000, 17000, -30000);
    coef_half(1'b0, coef_addr(0, 0, 0), 0, 32'h2468_ACE0, OKAY);
    cfg_tick();
    start = cycle;
    coef_half(1'b0, coef_addr(0, 0, 0), 1, 32'h1357_9BDF, OKAY);
    plain_write = cycle - start;

    stream_start(1);
    wait_core(CTL_LAG + 10);
    b = ctl.last_bnd;
    bank_turns('{-4, 0, 4}, taps2, b, held_write);
    $display("INFO high-half write took up to %0d cycles around a block end", held_write);

    // SHADOW BANK WRITE DURING A WRITE-BACK
    // Bank B stays active with lms_en for two more blocks, and after each block end a word of bank A is written,
    // first while the step is awaited and then while the bank B write-back runs. The write starts on the same
    // clk_cfg phase as the plain write above and must take no longer. Its address is that of a bank B word being
    // written back, and it is read again after the write-back has landed.
    offsets = '{4, 24};
    for (int trial = 0; trial < 2; trial++) begin
      b += 1024;
      addr = coef_addr(0, 8, 3 - trial);
      wait_until(b + 900);
      coef_half(1'b0, addr, 0, 32'h0100_3E40 + 32'(trial), OKAY);
      e = b + 1023;
      wait_until(e);
      if (block_pos_now() != 0 || !ctl.committed.s.lms_en || ctl.committed.s.bank != 1'b1 || ctl.cur.bank != 1'b1)
        setup_error($sformatf("cycle %0d is not the last sample of a bank B block with lms_en and bank A as the shadow bank", e));
      wait_until(e + offsets[trial]);
      cfg_tick();
      start = cycle;
      axi_write(win_addr(W_COEF_A, addr, 1), 32'h0B60_1240 + 32'(trial), resp, done);
      axi_checks++;
      $display("INFO write of shadow bank 0 at %0d cycles after a bank 1 block end answered %b after %0d cycles, %0d alone",
               start - e, resp, cycle - start, plain_write);
      if (!done || resp !== OKAY) begin
        fail($sformatf("write of shadow bank 0 addr %h during a bank 1 write-back: response %b", addr, resp));
      end else begin
        if (cycle - start > plain_write)
          fail($sformatf("write of shadow bank 0 addr %h during a bank 1 write-back took %0d cycles, %0d alone", addr,
                         cycle - start, plain_write));
        dq_bank[dq_count] = 1'b0;
        dq_addr[dq_count] = addr;
        dq_word[dq_count] = {32'h0B60_1240 + 32'(trial), holding};
        dq_count++;
      end
      wait_until(e + 120);
      coef_check(1'b0, addr, 1'b0);
    end

    // EXCLUDED BLOCK WITH LMS_EN
    // A gap of three cycles after the last sample of a bank B block excludes it, so no step arrives and only
    // the 64-cycle hold delays the bank B write. The bank swap commits at the first valid cycle after the gap.
    b += 1024;
    addr = coef_addr(0, 8, 2);
    wait_until(b + 300);
    apply_ctrl(0, 1, taps2, 20);
    wait_until(b + 900);
    coef_half(1'b1, addr, 0, 32'h0100_5E07, OKAY);
    e = b + 1023;
    wait_until(e);
    if (block_pos_now() != 0 || !ctl.committed.s.lms_en || ctl.committed.s.bank != 1'b1)
      setup_error($sformatf("cycle %0d is not the last sample of a bank B block with lms_en", e));
    gap_left = 3;
    b = e + 4;
    wait_until(e + 8);
    axi_write(win_addr(W_COEF_A + 1, addr, 1), 32'h0A50_2207, resp, done);
    answered = last_write_cycle - 1;
    axi_checks++;
    $display("INFO write of bank 1 after an excluded block answered %b %0d cycles after its last sample, %0d alone", resp,
             answered - e, plain_write);
    if (!done || resp !== OKAY) begin
      fail($sformatf("write of bank 1 addr %h after an excluded block: response %b", addr, resp));
    end else begin
      if (answered - e < 64)
        fail($sformatf("write of bank 1 answered %0d cycles after the last sample of its excluded block, inside the hold",
                       answered - e));
      if (answered - e > 64 + plain_write)
        fail($sformatf("write of bank 1 answered %0d cycles after the last sample of its excluded block, %0d after the hold",
                       answered - e, answered - e - 64));
      dq_bank[dq_count] = 1'b1;
      dq_addr[dq_count] = addr;
      dq_word[dq_count] = {32'h0A50_2207, holding};
      dq_count++;
    end
    coef_check(1'b1, addr, 1'b0);
    wait_until(e + EST_LAG + 10);
    if (stat_mem[0][(est_blocks - 1) & 255][63] !== 1'b1) setup_error($sformatf("block ending at %0d was not excluded", e));

    wait_until(b + 1024 + 100);
    stream_stop_at_block_end();
    wait_core(LAND_MAX + 100);
    check_set(1'b0, 0, 8);
    check_set(1'b1, 0, 8);
    stats_check_all(0, est_blocks);
    reg_expect(A_BLOCKS, 32'(est_blocks), 32'hFFFF);
    check_status(32'h7FF);
  endtask

  // RUN 12: SCAN MODE WITH SHIFT OFF
  task automatic wait_scan(input int count);
    repeat (count) @(negedge clk_scan);
  endtask

  // Drive rst_core_n directly, since clk_core does not run in this test
  task automatic scan_core_reset(input logic level);
    core_rst_req_n = level;
    core_rst_drive = level;
    rst_core_n = level;
  endtask

  task automatic test_scan();
    logic [31:0] data;
    logic [31:0] first [2];
    logic [1:0] resp;
    logic done;
    int ticks;
    real start;
    scan_core_reset(1'b0);
    cfg_rst_req_n = 1'b0;
    wait_scan(12);
    cfg_rst_req_n = 1'b1;
    wait_scan(1);
    read_id();
    reg_expect(A_STATUS, 32'h2, 32'h3);
    expect_slverr_read(win_addr(W_COEF_A, 9, 0));
    expect_slverr_write(win_addr(W_COEF_A + 1, 9, 1), 32'h1234_5678);
    reg_write(A_CTRL, 32'h0000_01A5);
    reg_write(A_TAP_A, 32'h7654_3210);
    reg_write(A_TAP_B, 32'h0F1E_2D3C);
    check_staged();

    // The steps below need a working port
    if (errors > 0) return;

    // STATUS is read from the first clk_scan cycle after each release
    for (int k = 0; k < 4; k++) begin
      scan_core_reset(1'b1);
      wait_scan(k);
      reg_read(A_STATUS, data);
      wait_scan(40);
      reg_expect(A_STATUS, 32'h0, 32'h2);
      scan_core_reset(1'b0);
      wait_scan(4);
    end
    scan_core_reset(1'b1);
    wait_scan(40);

    // A block of samples, a capture and a coefficient write reach no macro, so two words of one window read
    // back the same held output
    reg_write(A_SNAP, 32'h1);
    coef_half(1'b1, 8'd0, 0, 32'h1357_9BDF, OKAY);
    axi_write(win_addr(W_COEF_A + 1, 0, 1), 32'h2468_ACE0, resp, done);
    axi_checks++;
    if (!done || resp !== OKAY) fail($sformatf("coefficient write in scan mode: response %b", resp));
    for (int n = 0; n < 1100; n++) begin
      @(negedge clk_scan);
      adc_valid = 1'b1;
      adc_data = {random32(), random32()};
    end
    @(negedge clk_scan);
    adc_valid = 1'b0;
    wait_scan(60);
    for (int window = W_COEF_A; window <= W_SNAP_COR; window++)
      for (int half = 0; half < 2; half++) begin
        for (int word = 0; word < 2; word++) begin
          axi_read(win_addr(window, 117 * word, half), first[word], resp, done);
          axi_checks++;
          if (!done || resp !== OKAY) fail($sformatf("window %0d read in scan mode: response %b", window, resp));
        end
        if (first[0] !== first[1])
          fail($sformatf("window %0d half %0d returned %h and %h for two words with every macro disabled", window, half,
                         first[0], first[1]));
      end

    scan_core_reset(1'b0);
    wait_scan(2);
    reg_expect(A_STATUS, 32'h2, 32'h3);
    expect_slverr_read(win_addr(W_STAT0, 3, 1));
    scan_core_reset(1'b1);
    wait_scan(40);
    reg_expect(A_STATUS, 32'h0, 32'h2);

    // A read response held by rready low is withdrawn as soon as rst_cfg_n falls
    wait_scan(1);
    s_axi_araddr = A_TAP_A;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    ticks = 0;
    while (s_axi_rvalid !== 1'b1 && ticks < 20) begin
      #0.01;
      if (s_axi_arready === 1'b1) begin
        wait_scan(1);
        s_axi_arvalid = 1'b0;
      end else begin
        wait_scan(1);
      end
      ticks++;
    end
    s_axi_arvalid = 1'b0;
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'h7654_3210)
      fail($sformatf("held read of TAP_A: rvalid %b data %h", s_axi_rvalid, s_axi_rdata));
    #5;
    cfg_rst_req_n = 1'b0;
    rst_cfg_n = 1'b0;
    axi_epoch++;
    cfg_model_reset();
    #1;
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI outputs 1 ns after rst_cfg_n fell: aw %b w %b ar %b b %b r %b", s_axi_awready, s_axi_wready,
                     s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    s_axi_rready = 1'b1;
    wait_scan(3);

    // Without the synchronizer the port serves the first transfer after the release
    cfg_rst_req_n = 1'b1;
    start = $realtime;
    reg_expect(A_TAP_A, 32'h0, '1);
    if ($realtime - start > 6 * 40.0) fail($sformatf("first read after rst_cfg_n took %0.1f ns", $realtime - start));
    check_staged();
    reg_expect(A_STATUS, 32'h0, 32'h2);

    // SHIFT, THEN FUNCTIONAL MODE AGAIN
    // Shift opens every clock gate, and in the netlist moves chain data through the port's registers, so the
    // master accepts no response and the monitor ignores the port until both resets have been applied.
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    port_shifted = 1'b1;
    scan_en = 1'b1;
    for (int n = 0; n < 64; n++) begin
      @(negedge clk_scan);
      scan_in = 8'(random32());
    end
    @(negedge clk_scan);
    scan_en = 1'b0;
    scan_in = '0;
    scan_core_reset(1'b0);
    cfg_rst_req_n = 1'b0;
    wait_scan(2);
    scan_mode = 1'b0;
    scan_run = 1'b0;
    functional_clocks_off = 1'b0;
    reset_all(0);
    port_shifted = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    expect_slverr_write(A_ID, 32'h0000_0000);
    expect_slverr_write(A_BLOCKS + 16'd2, 32'hFFFF_FFFF);
    reg_expect(A_ID, id_word, '1);
    reg_expect(A_BLOCKS, 32'h0, '1);
    check_status(32'hFFF);
  endtask

  task automatic run_test();
    $display("INFO test %s period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "gaps": begin
        test_gaps();
        test_idle();
      end
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "sets": test_sets();
      "axi": test_axi();
      "fullscale": test_fullscale();
      "tone316": test_tone316();
      "snapshot": test_snapshot();
      "meet": test_meet();
      "early_writes": test_early_writes();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  initial begin
    for (int i = 0; i < RING; i++) begin
      in_valid[i] = 1'b0;
      in_data[i] = '0;
      rstlvl[i] = 1'b0;
      obs_valid[i] = 1'b0;
      obs_data[i] = '0;
      flushed[i] = 1'b0;
      est_rst[i] = 1'b0;
      acc_r[i] = 1'b0;
      pos_r[i] = -1;
      disc_r[i] = 1'b0;
      capw_r[i] = -1;
      set_r[i] = '0;
    end
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 256; a++) begin
        bank_known[b][a] = 1'b0;
        bank_unc[b][a] = 1'b0;
      end
    for (int c = 0; c < 4; c++) begin
      sum_yy[c] = 0;
      sum_yd[c] = 0;
      for (int a = 0; a < 256; a++) stat_known[c][a] = 1'b0;
    end
    for (int w = 0; w < 256; w++) snap_known[w] = 1'b0;
    ctl = '0;
    ctl.in_reset = 1'b1;
    ctl.last_end = -100000;
    ctl.last_bnd = -100000;
    ctl.t_change = -100000;
    ctl.t_change_prev = -100000;
    ctl.snap_word = -1;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "scan") begin
      scan_mode = 1'b1;
      scan_run = 1'b1;
      functional_clocks_off = 1'b1;
    end
    run_test();
  end

  // WATCHDOG
  initial begin
    wait (cycle >= 400000);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
