// Komarom-PCC reference model

`timescale 1ns / 1ps

package pcc_model_pkg;

  localparam int TAPS = 24;
  localparam int WINDOW = TAPS + 1;
  localparam int LINE = 2048;
  localparam int DELAY_MIN = 4;
  localparam int DELAY_MAX = 2022;
  localparam int LATENCY = 9;

  // register offsets
  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_CTRL = 12'h004;
  localparam bit [11:0] A_COMMAND = 12'h008;
  localparam bit [11:0] A_STATUS = 12'h00C;
  localparam bit [11:0] A_STEP = 12'h010;
  localparam bit [11:0] A_INIT_DELAY = 12'h014;
  localparam bit [11:0] A_NCO_FREQ = 12'h018;
  localparam bit [11:0] A_DLL_GAIN = 12'h01C;
  localparam bit [11:0] A_DLL_THRESHOLD = 12'h020;
  localparam bit [11:0] A_DLL_DWELL = 12'h024;
  localparam bit [11:0] A_DELAY = 12'h028;
  localparam bit [11:0] A_TAP_DIRECT = 12'h100;
  localparam bit [11:0] A_TAP_CONJ = 12'h180;
  localparam bit [31:0] ID_VALUE = 32'h5043_4301;

  // status bits
  localparam int S_RX_OVERRUN = 0;
  localparam int S_REF_OVERRUN = 1;
  localparam int S_GAP = 2;
  localparam int S_DELAY_LIMIT = 3;
  localparam int S_RUNNING = 8;
  localparam int S_ADAPTING = 9;
  localparam int S_SWEEPING = 10;
  localparam int S_DRAINED = 11;

  // Cycles allowed between a core event and its status bit, and for an
  // update to land in a tap bank after its strobe.
  localparam int STATUS_MARGIN = 24;
  localparam int LAND_MARGIN = 40;
  localparam int SWEEP_CYCLES = 48;

  typedef struct packed {
    bit        en;
    bit        adapt;
    bit        dll_en;
    bit        conj_tx;
    bit [4:0]  step_shift;
    bit [10:0] init_delay;
    bit [31:0] nco_freq;
    bit [5:0]  dll_gain;
    bit [30:0] dll_threshold;
    bit [15:0] dll_dwell;
  } config_t;

  // Register image as seen on the APB side
  typedef struct packed {
    bit [31:0] ctrl;
    bit [31:0] step;
    bit [31:0] init_delay;
    bit [31:0] nco_freq;
    bit [31:0] dll_gain;
    bit [31:0] dll_threshold;
    bit [31:0] dll_dwell;
  } regs_t;

  function automatic regs_t regs_reset();
    regs_t r;
    r.ctrl = 32'h0;
    r.step = 32'h0000_000C;
    r.init_delay = 32'h0000_0040;
    r.nco_freq = 32'h0;
    r.dll_gain = 32'h0000_0010;
    r.dll_threshold = 32'h0001_0000;
    r.dll_dwell = 32'h0000_0040;
    return r;
  endfunction

  function automatic config_t config_of(regs_t r);
    config_t c;
    c.en = r.ctrl[0];
    c.adapt = r.ctrl[1];
    c.dll_en = r.ctrl[2];
    c.conj_tx = r.ctrl[3];
    c.step_shift = r.step[4:0];
    c.init_delay = r.init_delay[10:0];
    c.nco_freq = r.nco_freq;
    c.dll_gain = r.dll_gain[5:0];
    c.dll_threshold = r.dll_threshold[30:0];
    c.dll_dwell = r.dll_dwell[15:0];
    return c;
  endfunction

  // Store a register write into the image; returns 0 when the register
  // is not a configuration register or the value is refused.
  function automatic bit regs_write(ref regs_t r, input bit [11:0] addr, input bit [31:0] value);
    case (addr)
      A_CTRL: r.ctrl = {28'h0, value[3:0]};
      A_STEP: r.step = {27'h0, value[4:0]};
      A_INIT_DELAY: begin
        if (value[10:0] < DELAY_MIN || value[10:0] > DELAY_MAX) return 0;
        r.init_delay = {21'h0, value[10:0]};
      end
      A_NCO_FREQ: r.nco_freq = value;
      A_DLL_GAIN: r.dll_gain = {26'h0, value[5:0]};
      A_DLL_THRESHOLD: r.dll_threshold = {1'b0, value[30:0]};
      A_DLL_DWELL: r.dll_dwell = {16'h0, value[15:0]};
      default: return 0;
    endcase
    return 1;
  endfunction

  function automatic bit [31:0] regs_read(regs_t r, bit [11:0] addr);
    case (addr)
      A_ID: return ID_VALUE;
      A_CTRL: return r.ctrl;
      A_STEP: return r.step;
      A_INIT_DELAY: return r.init_delay;
      A_NCO_FREQ: return r.nco_freq;
      A_DLL_GAIN: return r.dll_gain;
      A_DLL_THRESHOLD: return r.dll_threshold;
      A_DLL_DWELL: return r.dll_dwell;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_config_addr(bit [11:0] addr);
    return addr inside {A_CTRL, A_STEP, A_INIT_DELAY, A_NCO_FREQ, A_DLL_GAIN,
                        A_DLL_THRESHOLD, A_DLL_DWELL};
  endfunction

  // Arithmetic functions
  function automatic longint sat(longint v, int bits);
    longint hi = (longint'(1) <<< (bits - 1)) - 1;
    longint lo = -(longint'(1) <<< (bits - 1));
    if (v > hi) return hi;
    if (v < lo) return lo;
    return v;
  endfunction

  function automatic longint round_shift(longint p, int s);
    if (s == 0) return p;
    return (p + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic int sine_entry(int a);
    real pi = 3.14159265358979323846;
    return int'($floor(8191.0 * $sin(2.0 * pi * (real'(a) + 0.5) / 1024.0) + 0.5));
  endfunction

  function automatic int sine_of(int m);
    int q = (m >> 8) & 3;
    int a = m & 255;
    case (q)
      0: return sine_entry(a);
      1: return sine_entry(255 - a);
      2: return -sine_entry(a);
      default: return -sine_entry(255 - a);
    endcase
  endfunction

  function automatic int s12(bit [11:0] v);
    return int'($signed(v));
  endfunction

  function automatic int s16(bit [15:0] v);
    return int'($signed(v));
  endfunction

  // One derotated window entry
  typedef struct packed {
    int ui;
    int uq;
    int vi;
    int vq;
  } entry_t;

  function automatic entry_t derotate(int xi, int xq, bit [31:0] phase, bit conj_tx);
    entry_t e;
    int m = int'(phase[31:22]);
    int c = sine_of((m + 256) % 1024);
    int s = sine_of(m);
    e.ui = (xi * c + xq * s + 4096) >>> 13;
    e.uq = (xq * c - xi * s + 4096) >>> 13;
    if (conj_tx) begin
      e.vi = (xi * c - xq * s + 4096) >>> 13;
      e.vq = (xq * c + xi * s + 4096) >>> 13;
    end else begin
      e.vi = e.ui;
      e.vq = e.uq;
    end
    return e;
  endfunction

  // Taps as seen through APB at one strobe
  class tap_snapshot;
    longint cycle;
    bit [31:0] direct[TAPS];
    bit [31:0] conj[TAPS];
    int delay;
  endclass

  // One consistent history of the block at the sample level
  class pcc_model;

    // configuration in use (taken at the last received strobe) and the core copy
    config_t cfg;
    config_t copy;

    // delay line and pointers
    int line_i[LINE];
    int line_q[LINE];
    int w;
    int r;
    int delay;
    int w_start;
    bit [31:0] phase_w;
    bit [31:0] phase_r;

    // window, entry 0 newest, and the samples read ahead in the current slot
    entry_t window[WINDOW];
    entry_t ahead[2];
    int ahead_count;

    // physical taps, reads-as-zero flags and the tap base
    int h_i[TAPS];
    int h_q[TAPS];
    int g_i[TAPS];
    int g_q[TAPS];
    bit stale_h[TAPS];
    bit stale_g[TAPS];
    int base;

    // sequencing
    int strobe;
    bit prev_en;
    bit prev_valid;
    bit last_valid_pass;
    int y_i;
    int y_q;
    int suppress;
    bit ref_seen;
    longint last_ref_cycle;
    bit rx_seen;
    longint last_rx_cycle;

    // delay-lock loop
    longint integ;
    int dwell;
    bit prev_adapting;
    int move_strobe[2];
    int move_dir[2];
    bit move_kept[2];
    bit move_early[2];

    // status and their change times
    bit sticky[4];
    longint sticky_time[4];
    bit sticky_unknown[4];
    bit running;
    longint running_time;
    bit adapting;
    longint adapting_time;
    longint last_adapt_cycle;
    longint copy_adapt_time;
    longint sweep_time;

    // expected outputs, oldest first
    bit [23:0] expect_q[$];

    // a pending transfer already applied in this history
    bit pending_done;

    // snapshots for tap reads
    tap_snapshot snaps[$];

    int moves_later;
    int moves_earlier;
    int base_wraps_later;
    int base_wraps_earlier;
    int adapting_slots;
    int moves_dropped;

    function new();
      reset_core(0, regs_reset());
    endfunction

    // Core reset: everything but the delay line. The sweep that follows
    // clears the taps. The core takes the APB configuration before it
    // accepts a strobe, so reference strobes ahead of the first received
    // strobe already use its F.
    function void reset_core(longint cycle, regs_t regs);
      copy = config_of(regs);
      cfg = copy;
      w = 0;
      r = 0;
      delay = 0;
      w_start = 0;
      phase_w = 0;
      phase_r = 0;
      foreach (window[k]) window[k] = '0;
      ahead_count = 0;
      foreach (h_i[k]) begin
        h_i[k] = 0;
        h_q[k] = 0;
        g_i[k] = 0;
        g_q[k] = 0;
        stale_h[k] = 0;
        stale_g[k] = 0;
      end
      base = 0;
      strobe = 0;
      prev_en = 0;
      prev_valid = 0;
      last_valid_pass = 0;
      y_i = 0;
      y_q = 0;
      suppress = 0;
      ref_seen = 0;
      last_ref_cycle = 0;
      rx_seen = 0;
      last_rx_cycle = 0;
      integ = 0;
      dwell = 0;
      prev_adapting = 0;
      move_strobe[0] = -1;
      move_strobe[1] = -1;
      move_dir[0] = 0;
      move_dir[1] = 0;
      move_kept = '{0, 0};
      move_early = '{0, 0};
      foreach (sticky[b]) begin
        sticky[b] = 0;
        sticky_time[b] = cycle;
        sticky_unknown[b] = 0;
      end
      running = 0;
      running_time = cycle;
      adapting = 0;
      adapting_time = cycle;
      last_adapt_cycle = -1000;
      copy_adapt_time = cycle;
      sweep_time = cycle;
      expect_q.delete();
      pending_done = 0;
      snaps.delete();
      moves_later = 0;
      moves_earlier = 0;
      base_wraps_later = 0;
      base_wraps_earlier = 0;
      adapting_slots = 0;
      moves_dropped = 0;
      take_snapshot(cycle);
    endfunction

    function pcc_model clone();
      pcc_model c = new();
      c.cfg = cfg;
      c.copy = copy;
      c.line_i = line_i;
      c.line_q = line_q;
      c.w = w;
      c.r = r;
      c.delay = delay;
      c.w_start = w_start;
      c.phase_w = phase_w;
      c.phase_r = phase_r;
      c.window = window;
      c.ahead = ahead;
      c.ahead_count = ahead_count;
      c.h_i = h_i;
      c.h_q = h_q;
      c.g_i = g_i;
      c.g_q = g_q;
      c.stale_h = stale_h;
      c.stale_g = stale_g;
      c.base = base;
      c.strobe = strobe;
      c.prev_en = prev_en;
      c.prev_valid = prev_valid;
      c.last_valid_pass = last_valid_pass;
      c.y_i = y_i;
      c.y_q = y_q;
      c.suppress = suppress;
      c.ref_seen = ref_seen;
      c.last_ref_cycle = last_ref_cycle;
      c.rx_seen = rx_seen;
      c.last_rx_cycle = last_rx_cycle;
      c.integ = integ;
      c.dwell = dwell;
      c.prev_adapting = prev_adapting;
      c.move_strobe = move_strobe;
      c.move_dir = move_dir;
      c.move_kept = move_kept;
      c.move_early = move_early;
      c.sticky = sticky;
      c.sticky_time = sticky_time;
      c.sticky_unknown = sticky_unknown;
      c.running = running;
      c.running_time = running_time;
      c.adapting = adapting;
      c.adapting_time = adapting_time;
      c.last_adapt_cycle = last_adapt_cycle;
      c.copy_adapt_time = copy_adapt_time;
      c.sweep_time = sweep_time;
      c.expect_q = expect_q;
      c.pending_done = pending_done;
      c.snaps = snaps;
      c.moves_later = moves_later;
      c.moves_earlier = moves_earlier;
      c.base_wraps_later = base_wraps_later;
      c.base_wraps_earlier = base_wraps_earlier;
      c.adapting_slots = adapting_slots;
      c.moves_dropped = moves_dropped;
      return c;
    endfunction

    // Two histories are merged when everything that can still reach an
    // output is the same.
    function bit same(pcc_model o);
      if (cfg != o.cfg || copy != o.copy) return 0;
      if (w != o.w || r != o.r || delay != o.delay || w_start != o.w_start) return 0;
      if (phase_w != o.phase_w || phase_r != o.phase_r) return 0;
      if (window != o.window || ahead_count != o.ahead_count || ahead != o.ahead) return 0;
      if (h_i != o.h_i || h_q != o.h_q || g_i != o.g_i || g_q != o.g_q) return 0;
      if (stale_h != o.stale_h || stale_g != o.stale_g || base != o.base) return 0;
      if (prev_en != o.prev_en || prev_valid != o.prev_valid) return 0;
      if (y_i != o.y_i || y_q != o.y_q || suppress != o.suppress) return 0;
      if (integ != o.integ || dwell != o.dwell || prev_adapting != o.prev_adapting) return 0;
      if (move_strobe != o.move_strobe || move_dir != o.move_dir) return 0;
      if (move_kept != o.move_kept || move_early != o.move_early) return 0;
      if (sticky != o.sticky) return 0;
      if (expect_q != o.expect_q) return 0;
      if (pending_done != o.pending_done) return 0;
      return 1;
    endfunction

    // tap access by logical index
    function int phys(int k);
      return (k + base) % TAPS;
    endfunction

    function void read_direct(int k, output int ti, output int tq);
      int p = phys(k);
      ti = stale_h[p] ? 0 : h_i[p];
      tq = stale_h[p] ? 0 : h_q[p];
    endfunction

    function void read_conj(int k, output int ti, output int tq);
      int p = phys(k);
      ti = stale_g[p] ? 0 : g_i[p];
      tq = stale_g[p] ? 0 : g_q[p];
    endfunction

    function bit [31:0] tap_word(bit conj, int k);
      int ti, tq;
      if (conj) read_conj(k, ti, tq);
      else read_direct(k, ti, tq);
      return {ti[15:0], tq[15:0]};
    endfunction

    function void write_tap(bit conj, int k, bit [31:0] value);
      int p = phys(k);
      if (conj) begin
        g_i[p] = s16(value[31:16]);
        g_q[p] = s16(value[15:0]);
        stale_g[p] = 0;
      end else begin
        h_i[p] = s16(value[31:16]);
        h_q[p] = s16(value[15:0]);
        stale_h[p] = 0;
      end
    endfunction

    function void clear_taps(longint cycle);
      foreach (h_i[k]) begin
        h_i[k] = 0;
        h_q[k] = 0;
        g_i[k] = 0;
        g_q[k] = 0;
        stale_h[k] = 0;
        stale_g[k] = 0;
      end
      sweep_time = cycle;
    endfunction

    function void set_copy(config_t c, longint cycle);
      if (c.adapt != copy.adapt) copy_adapt_time = cycle;
      copy = c;
    endfunction

    // Filter output of the pass over the current window
    function void filter(output int yi, output int yq);
      longint acc_i = 0;
      longint acc_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        int hi, hq, gi, gq;
        entry_t x = window[k];
        read_direct(k, hi, hq);
        read_conj(k, gi, gq);
        acc_i += longint'(hi) * x.ui - longint'(hq) * x.uq + longint'(gi) * x.vi + longint'(gq) * x.vq;
        acc_q += longint'(hi) * x.uq + longint'(hq) * x.ui + longint'(gq) * x.vi - longint'(gi) * x.vq;
      end
      yi = int'(sat((acc_i + 8192) >>> 14, 13));
      yq = int'(sat((acc_q + 8192) >>> 14, 13));
    endfunction

    // Recompute the output of the last pass, for a tap write that lands
    // while that pass still reads.
    function void refilter();
      if (last_valid_pass) filter(y_i, y_q);
    endfunction

    function void set_sticky(int b, longint cycle);
      if (!sticky[b] || sticky_unknown[b]) sticky_time[b] = cycle;
      sticky[b] = 1;
      sticky_unknown[b] = 0;
    endfunction

    // Accepted reference strobe; returns 0 for an overrun.
    function bit ref_strobe(longint cycle, int xi, int xq);
      if (ref_seen && cycle - last_ref_cycle < 16) begin
        set_sticky(S_REF_OVERRUN, cycle);
        return 0;
      end
      ref_seen = 1;
      last_ref_cycle = cycle;
      line_i[w % LINE] = xi;
      line_q[w % LINE] = xq;
      w++;
      phase_w += cfg.nco_freq;
      return 1;
    endfunction

    function bit rx_overrun(longint cycle);
      return rx_seen && cycle - last_rx_cycle < 16;
    endfunction

    // Received strobe: appends the expected e to expect_q; returns 0 for
    // an overrun, which is dropped.
    function bit rx_strobe(longint cycle, int di, int dq);
      bit start, gap, valid, adapt_now;
      int j = strobe;
      int move = 0;
      int ei, eq;
      if (rx_overrun(cycle)) begin
        set_sticky(S_RX_OVERRUN, cycle);
        suppress = 2;
        return 0;
      end
      rx_seen = 1;
      last_rx_cycle = cycle;

      // take the configuration
      cfg = copy;
      start = cfg.en && !prev_en;

      // apply a delay-lock move due at this strobe; one that the drain
      // already applied steps only the read pointer
      for (int n = 0; n < 2; n++)
        if (move_strobe[n] == j) begin
          move = move_dir[n];
          if (!move_early[n]) shift_base(move);
          move_strobe[n] = -1;
          move_kept[n] = 0;
          move_early[n] = 0;
        end
      if (move < 0) r += 2;
      else if (move == 0) r++;

      // A read between this strobe and the landing of the update below sees
      // the moved base over the taps before the update
      if (move != 0) take_snapshot(cycle);

      // shift the samples read in the last slot into the window
      for (int n = 0; n < ahead_count; n++) begin
        for (int k = WINDOW - 1; k > 0; k--) window[k] = window[k - 1];
        window[0] = ahead[n];
      end
      ahead_count = 0;

      // start and gap
      gap = cfg.en && prev_en && (((w - r) % LINE + LINE) % LINE != delay);
      if (start) delay = int'(cfg.init_delay);
      if (start || gap) begin
        r = w - delay;
        w_start = w;
        phase_r = phase_w - 32'(delay) * cfg.nco_freq;
      end
      if (gap) begin
        set_sticky(S_GAP, cycle);
        y_i = 0;
        y_q = 0;
      end

      // error from the last pass
      ei = int'(sat(longint'(di) - y_i, 12));
      eq = int'(sat(longint'(dq) - y_q, 12));
      expect_q.push_back({ei[11:0], eq[11:0]});

      // this pass
      valid = cfg.en && !start && !gap && (w - w_start >= delay + WINDOW);
      if (valid) filter(y_i, y_q);
      else begin
        y_i = 0;
        y_q = 0;
      end
      last_valid_pass = valid;

      // update from this error
      adapt_now = cfg.en && cfg.adapt && prev_valid && valid && suppress == 0;
      if (suppress > 0) suppress--;
      if (adapt_now) begin
        if (!prev_adapting) begin
          integ = 0;
          dwell = 0;
        end
        if (cfg.dll_en) delay_lock(j, cycle);
        update(j, ei, eq);
        last_adapt_cycle = cycle;
        adapting_slots++;
      end

      // keep the move requested in the last slot only if this slot adapts
      for (int n = 0; n < 2; n++)
        if (move_strobe[n] == j + 1) begin
          if (adapt_now) move_kept[n] = 1;
          else begin
            move_strobe[n] = -1;
            move_dir[n] = 0;
            moves_dropped++;
          end
        end

      if (adapt_now != adapting) adapting_time = cycle;
      adapting = adapt_now;
      if (valid != running) running_time = cycle;
      running = valid;
      prev_adapting = adapt_now;
      prev_valid = valid;
      prev_en = cfg.en;

      // read ahead for the next strobe
      move = 0;
      for (int n = 0; n < 2; n++)
        if (move_strobe[n] == j + 1) move = move_dir[n];
      ahead_count = move > 0 ? 0 : (move < 0 ? 2 : 1);
      for (int n = 0; n < ahead_count; n++) begin
        int idx = (r + 1 + n) % LINE;
        if (idx < 0) idx += LINE;
        phase_r += cfg.nco_freq;
        ahead[n] = derotate(line_i[idx], line_q[idx], phase_r, cfg.conj_tx);
      end

      strobe++;
      take_snapshot(cycle);
      return 1;
    endfunction

    // D and the tap base of a move; the tap that wraps reads as zero
    function void shift_base(int move);
      if (move > 0) begin
        delay++;
        if (base == TAPS - 1) base_wraps_later++;
        base = (base + 1) % TAPS;
        stale_h[phys(TAPS - 1)] = 1;
        stale_g[phys(TAPS - 1)] = 1;
        moves_later++;
      end else if (move < 0) begin
        delay--;
        if (base == 0) base_wraps_earlier++;
        base = (base + TAPS - 1) % TAPS;
        stale_h[phys(0)] = 1;
        stale_g[phys(0)] = 1;
        moves_earlier++;
      end
    endfunction

    // When the core drains ahead of a move's strobe, a kept move takes
    // effect and one whose slot j+1 has not begun is dropped, so D and the
    // tap base never change while drained. A tap write or CLEAR that lands
    // proves the core drained, hence force.
    function void settle(longint cycle, bit force_drained = 0);
      bit moved = 0;
      if (!force_drained && !drained_at(cycle)) return;
      for (int n = 0; n < 2; n++)
        if (move_strobe[n] >= 0 && move_kept[n] && !move_early[n]) begin
          shift_base(move_dir[n]);
          move_early[n] = 1;
          moved = 1;
        end else if (move_strobe[n] >= 0 && !move_kept[n]) begin
          move_strobe[n] = -1;
          move_dir[n] = 0;
          moves_dropped++;
        end
      if (moved) take_snapshot(cycle);
    endfunction

    // LMS update of one branch from e(j) over the window of pass j
    function void update(int j, int ei, int eq);
      int s = int'(cfg.step_shift);
      for (int k = 0; k < TAPS; k++) begin
        entry_t x = window[k + 1];
        int p = phys(k);
        longint pi, pq;
        int ti, tq;
        if (j % 4 < 2) begin
          read_direct(k, ti, tq);
          pi = longint'(ei) * x.ui + longint'(eq) * x.uq;
          pq = longint'(eq) * x.ui - longint'(ei) * x.uq;
          h_i[p] = int'(sat(ti + round_shift(pi, s), 16));
          h_q[p] = int'(sat(tq + round_shift(pq, s), 16));
          stale_h[p] = 0;
        end else begin
          read_conj(k, ti, tq);
          pi = longint'(ei) * x.vi - longint'(eq) * x.vq;
          pq = longint'(ei) * x.vq + longint'(eq) * x.vi;
          g_i[p] = int'(sat(ti + round_shift(pi, s), 16));
          g_q[p] = int'(sat(tq + round_shift(pq, s), 16));
          stale_g[p] = 0;
        end
      end
    endfunction

    // Delay-lock loop in an adapting slot, on the direct taps of pass j
    function void delay_lock(int j, longint cycle);
      longint early = 0;
      longint late = 0;
      longint diff;
      int dir = 0;
      int pending = 0;
      for (int k = 0; k < TAPS; k++) begin
        int ti, tq;
        read_direct(k, ti, tq);
        if (k < TAPS / 2) early += longint'(ti) * ti + longint'(tq) * tq;
        else late += longint'(ti) * ti + longint'(tq) * tq;
      end
      diff = (late - early) >>> int'(cfg.dll_gain);
      integ = sat(integ + diff, 32);
      if (dwell < 65535) dwell++;
      if (integ > longint'(cfg.dll_threshold)) dir = 1;
      else if (integ < -longint'(cfg.dll_threshold)) dir = -1;
      if (dir == 0 || dwell < int'(cfg.dll_dwell)) return;
      for (int n = 0; n < 2; n++)
        if (move_strobe[n] >= 0) pending += move_dir[n];
      if (delay + pending + dir < DELAY_MIN || delay + pending + dir > DELAY_MAX) begin
        set_sticky(S_DELAY_LIMIT, cycle);
      end else begin
        for (int n = 0; n < 2; n++)
          if (move_strobe[n] < 0) begin
            move_strobe[n] = j + 2;
            move_dir[n] = dir;
            move_kept[n] = 0;
            move_early[n] = 0;
            break;
          end
      end
      integ = 0;
      dwell = 0;
    endfunction

    function void take_snapshot(longint cycle);
      tap_snapshot s = new();
      s.cycle = cycle;
      for (int k = 0; k < TAPS; k++) begin
        s.direct[k] = tap_word(0, k);
        s.conj[k] = tap_word(1, k);
      end
      s.delay = delay;
      snaps.push_back(s);
      while (snaps.size() > 16) void'(snaps.pop_front());
    endfunction

    // Values a tap read may return over core cycles t0 to t1
    function void tap_candidates(bit conj, int k, longint t0, longint t1, ref bit [31:0] values[$]);
      int first = 0;
      for (int n = 0; n < snaps.size(); n++)
        if (snaps[n].cycle < t0 - LAND_MARGIN) first = n;
      for (int n = first; n < snaps.size(); n++)
        if (snaps[n].cycle <= t1) values.push_back(conj ? snaps[n].conj[k] : snaps[n].direct[k]);
      values.push_back(tap_word(conj, k));
    endfunction

    function void delay_candidates(longint t0, longint t1, ref int values[$]);
      int first = 0;
      for (int n = 0; n < snaps.size(); n++)
        if (snaps[n].cycle < t0 - STATUS_MARGIN) first = n;
      for (int n = first; n < snaps.size(); n++)
        if (snaps[n].cycle <= t1) values.push_back(snaps[n].delay);
      values.push_back(delay);
    endfunction

    function bit drained_at(longint t);
      return !copy.adapt && last_adapt_cycle + 32 < t;
    endfunction

    // Status bits a read over t0..t1 must show; mask marks the bits that
    // are settled.
    function void status_expect(longint t0, longint t1, output bit [31:0] value, output bit [31:0] mask);
      longint settled = t0 - STATUS_MARGIN;
      value = '0;
      mask = '0;
      for (int b = 0; b < 4; b++) begin
        value[b] = sticky[b];
        mask[b] = !sticky_unknown[b] && sticky_time[b] < settled;
      end
      value[S_RUNNING] = running;
      mask[S_RUNNING] = running_time < settled;
      value[S_ADAPTING] = adapting;
      mask[S_ADAPTING] = adapting_time < settled;
      value[S_SWEEPING] = 0;
      mask[S_SWEEPING] = sweep_time + SWEEP_CYCLES < settled;
      if (copy_adapt_time < settled) begin
        value[S_DRAINED] = drained_at(settled);
        mask[S_DRAINED] = copy.adapt || last_adapt_cycle + 32 + STATUS_MARGIN < settled;
      end
      // other bits read as zero
      mask |= ~32'h0000_0F0F;
    endfunction

    // W1C over the write window
    function void status_clear(bit [31:0] bits, longint t0, longint t1);
      for (int b = 0; b < 4; b++)
        if (bits[b]) begin
          if (sticky[b] && sticky_time[b] >= t0 - STATUS_MARGIN) sticky_unknown[b] = 1;
          sticky[b] = 0;
          sticky_time[b] = t1;
        end
    endfunction

  endclass

  typedef enum int {P_NONE, P_CONFIG, P_TAP, P_CLEAR} pending_kind_t;

  // The set of histories that the order-free rules allow. Each event is
  // applied to every history; a transfer whose landing strobe is free
  // forks a history at each strobe it may land before, and an output
  // removes the histories that disagree with it.
  class pcc_model_set;
    pcc_model hyp[$];
    longint due[$];
    pending_kind_t pending;
    config_t pending_config;
    bit pending_conj;
    int pending_tap;
    bit [31:0] pending_value;
    longint last_ref_cycle;
    bit aborted;
    int max_histories;
    int forks;
    string last_error;

    function new();
      pcc_model m = new();
      hyp.push_back(m);
      pending = P_NONE;
      aborted = 0;
      last_ref_cycle = -1;
      max_histories = 1;
      forks = 0;
    endfunction

    // Called at the first edge that accepts a strobe. A configuration
    // write still waiting for the core stays pending, because it lands
    // in the new copy at some later strobe.
    function void reset_core(longint cycle, regs_t regs);
      pcc_model m = new();
      m.reset_core(cycle, regs);
      m.line_i = hyp[0].line_i;
      m.line_q = hyp[0].line_q;
      hyp.delete();
      hyp.push_back(m);
      due.delete();
      if (pending != P_CONFIG || aborted) pending = P_NONE;
      aborted = 0;
      merge();
    endfunction

    function void apply_pending(pcc_model m, longint cycle);
      if (pending == P_TAP || pending == P_CLEAR) m.settle(cycle, 1);
      case (pending)
        P_CONFIG: m.set_copy(pending_config, cycle);
        P_TAP: m.write_tap(pending_conj, pending_tap, pending_value);
        P_CLEAR: m.clear_taps(cycle);
        default: ;
      endcase
      m.pending_done = 1;
      m.take_snapshot(cycle);
    endfunction

    // A transfer begins (setup phase seen by the core side)
    function void begin_config(config_t c);
      settle_aborted();
      pending = P_CONFIG;
      pending_config = c;
      foreach (hyp[n]) hyp[n].pending_done = 0;
    endfunction

    function void begin_tap_write(bit conj, int k, bit [31:0] value, longint cycle);
      settle_aborted();
      settle(cycle);
      pending = P_TAP;
      pending_conj = conj;
      pending_tap = k;
      pending_value = value;
      fork_landing(cycle);
    endfunction

    function void begin_clear(longint cycle);
      settle_aborted();
      settle(cycle);
      pending = P_CLEAR;
      fork_landing(cycle);
    endfunction

    // A tap write may land while the last pass still reads.
    function void fork_landing(longint cycle);
      int n0 = hyp.size();
      foreach (hyp[n]) hyp[n].pending_done = 0;
      for (int n = 0; n < n0; n++) begin
        pcc_model c = hyp[n].clone();
        apply_pending(c, cycle);
        c.refilter();
        hyp.push_back(c);
      end
      forks++;
      merge();
    endfunction

    // The transfer has ended; accepted tells whether it changed anything.
    function void end_transfer(bit accepted, longint cycle);
      settle(cycle);
      if (pending == P_NONE || aborted) return;
      if (accepted) begin
        foreach (hyp[n])
          if (!hyp[n].pending_done) apply_pending(hyp[n], cycle);
      end else begin
        // refused: drop the histories in which it landed
        pcc_model keep[$];
        foreach (hyp[n])
          if (!hyp[n].pending_done) keep.push_back(hyp[n]);
        if (keep.size() > 0) hyp = keep;
      end
      foreach (hyp[n]) hyp[n].pending_done = 0;
      pending = P_NONE;
      merge();
    endfunction

    // An access cut off by presetn may or may not reach the core. Keep it
    // pending, so that it may still land before any strobe, until the
    // next transfer begins; then keep the histories with and without it.
    function void abort_transfer();
      if (pending != P_NONE) aborted = 1;
    endfunction

    function void settle_aborted();
      if (!aborted) return;
      foreach (hyp[n]) hyp[n].pending_done = 0;
      pending = P_NONE;
      aborted = 0;
      merge();
    endfunction

    function void ref_strobe(longint cycle, int xi, int xq);
      foreach (hyp[n]) void'(hyp[n].ref_strobe(cycle, xi, xq));
      last_ref_cycle = cycle;
    endfunction

    // Returns 1 when the strobe is accepted
    function bit rx_strobe(longint cycle, int di, int dq);
      bit accepted;
      int n0;
      settle(cycle);
      if (hyp[0].rx_overrun(cycle)) begin
        foreach (hyp[n]) void'(hyp[n].rx_strobe(cycle, di, dq));
        return 0;
      end

      // a pending transfer may land before this strobe
      n0 = hyp.size();
      if (pending != P_NONE)
        for (int n = 0; n < n0; n++)
          if (!hyp[n].pending_done) begin
            pcc_model c = hyp[n].clone();
            apply_pending(c, cycle);
            hyp.push_back(c);
            forks++;
          end

      // a reference strobe in this cycle may use the new F
      n0 = hyp.size();
      if (last_ref_cycle == cycle)
        for (int n = 0; n < n0; n++)
          if (hyp[n].copy.nco_freq != hyp[n].cfg.nco_freq) begin
            pcc_model c = hyp[n].clone();
            c.phase_w += hyp[n].copy.nco_freq - hyp[n].cfg.nco_freq;
            hyp.push_back(c);
            forks++;
          end

      foreach (hyp[n]) accepted = hyp[n].rx_strobe(cycle, di, dq);
      due.push_back(cycle + LATENCY);
      merge();
      return 1;
    endfunction

    function void settle(longint cycle);
      foreach (hyp[n]) hyp[n].settle(cycle);
    endfunction

    function void merge();
      pcc_model keep[$];
      foreach (hyp[n]) begin
        bit dup = 0;
        foreach (keep[m])
          if (keep[m].same(hyp[n])) dup = 1;
        if (!dup) keep.push_back(hyp[n]);
      end
      hyp = keep;
      if (hyp.size() > max_histories) max_histories = hyp.size();
    endfunction

    function bit output_due(longint cycle);
      return due.size() > 0 && due[0] == cycle;
    endfunction

    function bit output_overdue(longint cycle);
      return due.size() > 0 && due[0] < cycle;
    endfunction

    // Check one output sample; returns 0 when no history agrees.
    function bit check_output(int ei, int eq, output string expected);
      pcc_model keep[$];
      expected = "";
      void'(due.pop_front());
      foreach (hyp[n]) begin
        bit [23:0] x = hyp[n].expect_q.pop_front();
        if (n < 3) expected = {expected, $sformatf(" (%0d,%0d)", s12(x[23:12]), s12(x[11:0]))};
        if (x == {ei[11:0], eq[11:0]}) keep.push_back(hyp[n]);
      end
      if (keep.size() == 0) return 0;
      hyp = keep;
      merge();
      return 1;
    endfunction

    // A missing output: forget it so that later ones line up again
    function void skip_output();
      void'(due.pop_front());
      foreach (hyp[n]) void'(hyp[n].expect_q.pop_front());
    endfunction

    function void drop_outputs();
      due.delete();
      foreach (hyp[n]) hyp[n].expect_q.delete();
    endfunction

    // Drop the histories that cannot give the value read, so that an
    // access of unknown outcome is resolved by reading its tap back.
    function bit tap_read_ok(bit conj, int k, bit [31:0] value, longint t0, longint t1, output string seen);
      pcc_model keep[$];
      seen = "";
      settle(t1);
      foreach (hyp[n]) begin
        bit [31:0] values[$];
        bit match = 0;
        hyp[n].tap_candidates(conj, k, t0, t1, values);
        foreach (values[m]) begin
          if (values[m] == value) match = 1;
          if (n == 0 && m < 6) seen = {seen, $sformatf(" %08h", values[m])};
        end
        if (match) keep.push_back(hyp[n]);
      end
      if (keep.size() == 0) return 0;
      if (!aborted) hyp = keep;
      return 1;
    endfunction

    function bit delay_read_ok(int value, longint t0, longint t1);
      int values[$];
      settle(t1);
      foreach (hyp[n]) hyp[n].delay_candidates(t0, t1, values);
      foreach (values[n])
        if (values[n] == value) return 1;
      return 0;
    endfunction

    function bit status_ok(bit [31:0] value, longint t0, longint t1, output string why);
      settle(t1);
      foreach (hyp[n]) begin
        bit [31:0] want, mask;
        hyp[n].status_expect(t0, t1, want, mask);
        if (((value ^ want) & mask) == 0) return 1;
        if (n == 0) why = $sformatf("want %08h mask %08h", want, mask);
      end
      return 0;
    endfunction

    // 1: must be drained, 0: must not be, -1: either
    function int drained_state(longint t0, longint t1);
      bit all_yes = 1;
      bit all_no = 1;
      foreach (hyp[n]) begin
        pcc_model m = hyp[n];
        bit yes = !m.copy.adapt && m.copy_adapt_time < t0 && m.last_adapt_cycle + 32 + 8 < t0;
        bit no = (m.copy.adapt && m.copy_adapt_time < t0) || m.last_adapt_cycle + 24 > t1;
        if (!yes) all_yes = 0;
        if (!no) all_no = 0;
      end
      if (all_yes) return 1;
      if (all_no) return 0;
      return -1;
    endfunction

    function void status_clear(bit [31:0] bits, longint t0, longint t1);
      foreach (hyp[n]) hyp[n].status_clear(bits, t0, t1);
    endfunction

    function pcc_model first();
      return hyp[0];
    endfunction

  endclass

endpackage
