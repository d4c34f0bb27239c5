// Komarom-PCC testbench

`timescale 1ns / 1ps

module pcc_tb;
  import pcc_model_pkg::*;

  // clocks and resets
  real core_period;
  real pclk_period;
  logic core_clk;
  logic pclk;
  logic core_rst_n;
  logic presetn;

  // APB
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // streams
  logic ref_valid;
  logic [11:0] ref_i;
  logic [11:0] ref_q;
  logic rx_valid;
  logic [11:0] rx_i;
  logic [11:0] rx_q;
  logic out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;

  // scan, held off
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pcc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .ref_valid(ref_valid),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .rx_valid(rx_valid),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pcc_model_set model;
  regs_t shadow;
  regs_t pending_regs;
  string test_name;
  int seed;
  int failures;
  bit done;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void fail(string msg);
    failures++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, msg);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, msg);
  endfunction

  // xorshift stimulus generator, independent of $urandom
  bit [31:0] rand_state;

  function automatic bit [31:0] rnd();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 17;
    rand_state ^= rand_state << 5;
    return rand_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    core_period = 12.5;
    pclk_period = 20.0;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    core_clk = 0;
    pclk = 0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(3.7);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // ------------------------------------------------------------------
  // Stimulus state

  longint cycle;
  longint slot_origin;
  int ref_phase;
  int rx_phase;
  bit streams_on;
  bit ref_on;
  bit rx_on;
  bit ref_extra;
  bit rx_extra;
  int extra_offset;
  int ref_skip;
  int rx_skip;

  int ref_mode;
  int rx_mode;
  int ref_amp;
  int noise_amp;
  int echo_delay;
  real echo_re[TAPS];
  real echo_im[TAPS];
  real image_re;
  real image_im;
  real mod_re;
  real mod_im;
  bit [31:0] doppler;
  bit [31:0] doppler_phase;
  real hist_re[4096];
  real hist_im[4096];
  real himg_re[4096];
  real himg_im[4096];
  int ref_sent;
  int ref_count;

  // core reset tracking; no strobe is taken in the first HOLD_OFF edges
  // after core_rst_n rises
  localparam int HOLD_OFF = 16;
  bit core_seen_low;
  int core_high_edges;
  int first_rx_edge;
  bit core_ready;
  realtime core_fall_time;
  realtime core_rise_time;
  bit apb_seen_low;
  realtime apb_rise_time;

  // output tracking
  bit [11:0] last_i;
  bit [11:0] last_q;
  longint outputs;
  longint first_out_cycle;
  longint last_out_cycle;
  longint max_latency;
  longint rx_cycles[$];
  bit measuring;
  real power_out;
  real power_in;
  int power_n;
  real power_out_odd;
  real power_in_odd;
  int accepted_rx;

  // ------------------------------------------------------------------
  // Sample generators

  function automatic void clear_echo();
    foreach (echo_re[k]) begin
      echo_re[k] = 0.0;
      echo_im[k] = 0.0;
    end
    image_re = 0.0;
    image_im = 0.0;
    mod_re = 0.0;
    mod_im = 0.0;
  endfunction

  function automatic int clamp12(real v);
    int n = int'(v);
    if (n > 2047) return 2047;
    if (n < -2048) return -2048;
    return n;
  endfunction

  function automatic void gen_ref(output int xi, output int xq);
    real theta;
    real c;
    real s;
    int slot = ref_sent % 4096;
    case (ref_mode)
      1: begin
        xi = rnd()[0] ? 2047 : -2048;
        xq = rnd()[1] ? 2047 : -2048;
      end
      2: begin
        if (ref_count % 2 == 0) begin
          xi = 0;
          xq = 0;
        end else begin
          xi = rnd_range(-ref_amp, ref_amp);
          xq = rnd_range(-ref_amp, ref_amp);
        end
      end
      default: begin
        xi = rnd_range(-ref_amp, ref_amp);
        xq = rnd_range(-ref_amp, ref_amp);
      end
    endcase
    theta = 2.0 * 3.14159265358979 * real'(doppler_phase) / 4294967296.0;
    c = $cos(theta);
    s = $sin(theta);
    // rotation by -theta, as the derotator expects
    hist_re[slot] = xi * c + xq * s;
    hist_im[slot] = xq * c - xi * s;
    himg_re[slot] = xi * c - xq * s;
    himg_im[slot] = -xq * c - xi * s;
    doppler_phase += doppler;
    ref_sent++;
    ref_count++;
  endfunction

  function automatic void gen_rx(output int di, output int dq);
    real acc_re = 0.0;
    real acc_im = 0.0;
    real out_re;
    real out_im;
    int newest = ref_sent - 1 - echo_delay;
    if (rx_mode == 1) begin
      di = rnd()[4] ? 2047 : -2048;
      dq = rnd()[5] ? 2047 : -2048;
      if (rnd()[8]) di = rnd_range(-2048, 2047);
      return;
    end
    if (rx_mode == 2) begin
      di = rnd_range(-2048, 2047);
      dq = rnd_range(-2048, 2047);
      return;
    end
    for (int k = 0; k < TAPS; k++) begin
      int n = newest - k;
      real xr;
      real xm;
      if (n < 0 || (echo_re[k] == 0.0 && echo_im[k] == 0.0)) continue;
      xr = hist_re[n % 4096] + mod_re * himg_re[n % 4096] - mod_im * himg_im[n % 4096];
      xm = hist_im[n % 4096] + mod_re * himg_im[n % 4096] + mod_im * himg_re[n % 4096];
      acc_re += echo_re[k] * xr - echo_im[k] * xm;
      acc_im += echo_re[k] * xm + echo_im[k] * xr;
    end
    // receiver image b * conj(echo)
    out_re = acc_re + image_re * acc_re + image_im * acc_im;
    out_im = acc_im + image_im * acc_re - image_re * acc_im;
    di = clamp12(out_re + rnd_range(-noise_amp, noise_amp));
    dq = clamp12(out_im + rnd_range(-noise_amp, noise_amp));
  endfunction

  // ------------------------------------------------------------------
  // Core clock: monitor, checker and stream driver

  initial begin
    cycle = 0;
    slot_origin = 0;
    stimulus_defaults();
    core_seen_low = 0;
    core_high_edges = 0;
    first_rx_edge = -1;
    core_ready = 0;
    core_fall_time = 0;
    core_rise_time = 0;
    apb_seen_low = 0;
    apb_rise_time = 0;
    last_i = 0;
    last_q = 0;
    outputs = 0;
    first_out_cycle = -1;
    last_out_cycle = -1;
    max_latency = 0;
    ref_valid = 0;
    rx_valid = 0;
    ref_i = 0;
    ref_q = 0;
    rx_i = 0;
    rx_q = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
  end

  // Stimulus settings that every test starts from
  function automatic void stimulus_defaults();
    ref_phase = 0;
    rx_phase = 5;
    streams_on = 0;
    ref_on = 1;
    rx_on = 1;
    ref_extra = 0;
    rx_extra = 0;
    extra_offset = 8;
    ref_skip = 0;
    rx_skip = 0;
    ref_mode = 0;
    rx_mode = 0;
    ref_amp = 1000;
    noise_amp = 2;
    echo_delay = 40;
    doppler = 0;
    doppler_phase = 0;
    ref_sent = 0;
    ref_count = 0;
    measuring = 0;
    power_out = 0.0;
    power_in = 0.0;
    power_n = 0;
    accepted_rx = 0;
    for (int k = 0; k < 4096; k++) begin
      hist_re[k] = 0.0;
      hist_im[k] = 0.0;
      himg_re[k] = 0.0;
      himg_im[k] = 0.0;
    end
    clear_echo();
  endfunction

  // Tasks that count edges wait on core_edge, which follows the cycle count
  event core_edge;

  always @(posedge core_clk) begin
    int xi, xq, di, dq;
    longint pos;
    cycle++;

    // outputs, judged only once the core reset has acted
    if (core_seen_low) begin
      if ($isunknown({out_valid, out_i, out_q})) fail("unknown value on out_*");
      if (!core_rst_n || core_high_edges < 1) begin
        if (out_valid !== 1'b0 || out_i !== 12'h0 || out_q !== 12'h0)
          fail($sformatf("outputs not cleared in core reset: valid %b i %0d q %0d", out_valid, out_i, out_q));
      end else if (core_ready && model.output_due(cycle)) begin
        string expected;
        if (out_valid !== 1'b1) begin
          fail($sformatf("out_valid low at cycle %0d, %0d cycles after an accepted rx strobe", cycle, LATENCY));
          model.skip_output();
          if (rx_cycles.size() > 0) void'(rx_cycles.pop_front());
        end else begin
          if (!model.check_output(s12(out_i), s12(out_q), expected))
            fail($sformatf("out sample %0d: seen (%0d,%0d) expected%s", outputs, s12(out_i), s12(out_q), expected));
          note_output();
        end
        last_i = out_i;
        last_q = out_q;
      end else begin
        if (out_valid !== 1'b0) fail($sformatf("out_valid high at cycle %0d with no strobe due", cycle));
        if (out_i !== last_i || out_q !== last_q)
          fail($sformatf("out_i/out_q changed between strobes at cycle %0d", cycle));
      end
    end

    // core reset sequencing
    if (!core_rst_n) begin
      if (core_seen_low == 0 || core_high_edges > 0) model.drop_outputs();
      core_seen_low = 1;
      core_high_edges = 0;
      first_rx_edge = -1;
      core_ready = 0;
      last_i = 0;
      last_q = 0;
      rx_cycles.delete();
    end else if (core_seen_low) begin
      core_high_edges++;
      if (core_high_edges == HOLD_OFF + 1) begin
        model.reset_core(cycle, shadow);
        core_ready = 1;
      end
    end

    // inputs sampled at this edge
    if (core_ready) begin
      if (ref_valid === 1'b1) model.ref_strobe(cycle, s12(ref_i), s12(ref_q));
      if (rx_valid === 1'b1) begin
        if (model.rx_strobe(cycle, s12(rx_i), s12(rx_q))) begin
          rx_cycles.push_back(cycle);
          if (first_rx_edge < 0) first_rx_edge = core_high_edges;
          accepted_rx++;
          if (measuring) power_in += real'(s12(rx_i)) ** 2 + real'(s12(rx_q)) ** 2;
          if (measuring && accepted_rx % 2 == 1) power_in_odd += real'(s12(rx_i)) ** 2 + real'(s12(rx_q)) ** 2;
        end
      end
    end

    // strobes for the next edge
    pos = (cycle + 1 - slot_origin) % 16;
    ref_valid <= 0;
    rx_valid <= 0;
    if (streams_on && ref_on && pos == ref_phase) begin
      if (ref_skip > 0) ref_skip--;
      else begin
        gen_ref(xi, xq);
        ref_valid <= 1;
        ref_i <= xi[11:0];
        ref_q <= xq[11:0];
      end
    end
    if (streams_on && rx_on && pos == rx_phase) begin
      if (rx_skip > 0) rx_skip--;
      else begin
        gen_rx(di, dq);
        rx_valid <= 1;
        rx_i <= di[11:0];
        rx_q <= dq[11:0];
      end
    end
    if (ref_extra && pos == (ref_phase + extra_offset) % 16) begin
      ref_extra = 0;
      ref_valid <= 1;
      ref_i <= 12'h5A5;
      ref_q <= 12'hA5A;
    end
    if (rx_extra && pos == (rx_phase + extra_offset) % 16) begin
      rx_extra = 0;
      rx_valid <= 1;
      rx_i <= 12'h3C3;
      rx_q <= 12'hC3C;
    end
    -> core_edge;
  end

  function automatic void note_output();
    longint latency;
    outputs++;
    if (rx_cycles.size() > 0) begin
      latency = cycle - rx_cycles.pop_front();
      if (latency > max_latency) max_latency = latency;
    end
    if (measuring) begin
      if (outputs % 2 == 1) power_out_odd += real'(s12(out_i)) ** 2 + real'(s12(out_q)) ** 2;
      power_out += real'(s12(out_i)) ** 2 + real'(s12(out_q)) ** 2;
      power_n++;
      if (first_out_cycle < 0) first_out_cycle = cycle;
      last_out_cycle = cycle;
    end
  endfunction

  // ------------------------------------------------------------------
  // APB bus checks

  // Tasks wait on apb_edge and read the values sampled at the edge,
  // because Verilator resumes them after the edge's updates.
  event apb_edge;
  bit s_pready;
  bit s_pslverr;
  bit [31:0] s_prdata;

  always @(posedge pclk) begin
    s_pready = pready === 1'b1;
    s_pslverr = pslverr === 1'b1;
    s_prdata = prdata;
    if (!presetn) apb_seen_low = 1;
    if (apb_seen_low) begin
      if ($isunknown({pready, pslverr, prdata})) fail("unknown value on APB outputs");
      if (pslverr === 1'b1 && pready !== 1'b1) fail("pslverr without pready");
      if (!(psel && !pwrite) && prdata !== 32'h0)
        fail($sformatf("prdata %08h outside a read", prdata));
    end
    -> apb_edge;
  end

  // ------------------------------------------------------------------
  // Waits

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic pclk_cycles(int n);
    repeat (n) @(posedge pclk);
  endtask

  task automatic wait_outputs(int n);
    int target = accepted_rx + n;
    while (accepted_rx < target) @(posedge core_clk);
  endtask

  // Stop both streams at a slot boundary, so the pause is no gap
  task automatic pause_streams();
    while ((cycle + 1 - slot_origin) % 16 != 10) @(posedge core_clk);
    streams_on = 0;
    core_cycles(24);
  endtask

  task automatic resume_streams();
    while ((cycle + 1 - slot_origin) % 16 != 10) @(posedge core_clk);
    streams_on = 1;
  endtask

  // ------------------------------------------------------------------
  // Core state as the APB side sees it over an access

  localparam int CORE_IN = 1;
  localparam int CORE_OUT = 0;
  localparam int CORE_EITHER = -1;

  function automatic int core_state(realtime t0, realtime t1);
    realtime settle = 3 * core_period + 5 * pclk_period;
    if (core_rst_n && core_seen_low && core_rise_time + settle < t0 && core_fall_time < core_rise_time) return CORE_OUT;
    if (!core_rst_n && core_fall_time + 5 * pclk_period < t0) return CORE_IN;
    return CORE_EITHER;
  endfunction

  // The core copies the configuration within the hold-off after its reset,
  // and a write that meets that copy takes two handshakes
  function automatic bit copy_after_reset(realtime t0);
    return core_seen_low && core_rise_time > core_fall_time && t0 < core_rise_time + HOLD_OFF * core_period;
  endfunction

  // ------------------------------------------------------------------
  // APB master

  int last_latency;
  bit last_err;
  bit last_aborted;
  longint last_t0;
  longint last_t1;
  realtime last_rt0;
  realtime last_rt1;

  // One transfer. Calls begin_pending at the setup phase so that the
  // model can fork around the strobes that the transfer overlaps.
  task automatic apb(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                     output bit [31:0] rdata, input int kind = 0, input bit conj = 0, input int k = 0);
    int n = 0;
    @(apb_edge);
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= write ? wdata : 32'h0;
    @(apb_edge);
    last_t0 = cycle;
    last_rt0 = $realtime;
    last_aborted = 0;
    case (kind)
      1: model.begin_config(config_of(pending_regs));
      2: model.begin_tap_write(conj, k, wdata, cycle);
      3: model.begin_clear(cycle);
      default: ;
    endcase
    penable <= 1;
    forever begin
      @(apb_edge);
      n++;
      if (!presetn) begin
        last_aborted = 1;
        break;
      end
      if (s_pready) break;
      if (n > 200) begin
        fail($sformatf("no pready for %s %03h within 200 pclk cycles", write ? "write" : "read", addr));
        break;
      end
    end
    rdata = s_prdata;
    last_err = s_pslverr || last_aborted;
    last_latency = n;
    last_t1 = cycle;
    last_rt1 = $realtime;
    psel <= 0;
    penable <= 0;
    pwrite <= 0;
    pwdata <= 0;
  endtask

  localparam int TAP_LATENCY = 32;

  function automatic string hex3(bit [11:0] a);
    return $sformatf("%03h", a);
  endfunction

  task automatic check_latency(string what, int limit);
    if (!last_aborted && last_latency > limit)
      fail($sformatf("%s latency %0d pclk cycles above %0d", what, last_latency, limit));
  endtask

  // Configuration register write; expect_err 1 for a refused value
  task automatic cfg_write(bit [11:0] addr, bit [31:0] value);
    bit [31:0] rdata;
    bit valid;
    int state;
    pending_regs = shadow;
    valid = regs_write(pending_regs, addr, value);
    apb(1, addr, value, rdata, valid ? 1 : 0);
    if (last_aborted) begin
      model.abort_transfer();
      return;
    end
    state = core_state(last_rt0, last_rt1);
    if (state == CORE_IN) check_latency($sformatf("write %s in core reset", hex3(addr)), 1);
    else if (copy_after_reset(last_rt0)) check_latency($sformatf("write %s beside the copy after a core reset", hex3(addr)), 20);
    else check_latency($sformatf("write %s", hex3(addr)), 10);
    if (last_err == valid) begin
      if (state == CORE_EITHER && last_err)
        note($sformatf("write %s ended with an error across a core reset", hex3(addr)));
      else
        fail($sformatf("write %s data %08h: pslverr %0d, expected %0d", hex3(addr), value, last_err, !valid));
    end
    if (!last_err && valid) shadow = pending_regs;
    model.end_transfer(!last_err && valid, cycle);
  endtask

  // Configuration register write with the streams held, so that it
  // lands between two known strobes
  task automatic cfg_write_held(bit [11:0] addr, bit [31:0] value);
    bit was_on = streams_on;
    if (was_on) pause_streams();
    cfg_write(addr, value);
    if (was_on) resume_streams();
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    apb(0, addr, 0, value);
  endtask

  // Register read checked against the APB image
  task automatic cfg_check(bit [11:0] addr);
    bit [31:0] value;
    reg_read(addr, value);
    if (last_aborted) return;
    check_latency($sformatf("read %s", hex3(addr)), 1);
    if (last_err) fail($sformatf("read %s answered with an error", hex3(addr)));
    else if (value !== regs_read(shadow, addr))
      fail($sformatf("read %s: %08h, expected %08h", hex3(addr), value, regs_read(shadow, addr)));
  endtask

  task automatic cfg_check_all();
    cfg_check(A_ID);
    cfg_check(A_CTRL);
    cfg_check(A_STEP);
    cfg_check(A_INIT_DELAY);
    cfg_check(A_NCO_FREQ);
    cfg_check(A_DLL_GAIN);
    cfg_check(A_DLL_THRESHOLD);
    cfg_check(A_DLL_DWELL);
  endtask

  // Accesses that need the core
  task automatic core_access_result(string what, int limit, bit expect_err, output bit served, input bit either = 0);
    int state = core_state(last_rt0, last_rt1);
    served = 0;
    if (last_aborted) return;
    if (state == CORE_IN) begin
      check_latency({what, " in core reset"}, 1);
      if (!last_err) fail({what, " in core reset answered without error"});
    end else if (state == CORE_OUT) begin
      check_latency(what, limit);
      if (!either && last_err != expect_err)
        fail($sformatf("%s: pslverr %0d, expected %0d", what, last_err, expect_err));
      served = !last_err;
    end else begin
      check_latency(what, limit + 4);
      served = !last_err;
    end
  endtask

  task automatic status_read(output bit [31:0] value);
    bit served;
    string why;
    reg_read(A_STATUS, value);
    core_access_result("STATUS read", 10, 0, served);
    if (served && !model.status_ok(value, last_t0, last_t1, why))
      fail($sformatf("STATUS %08h: %s", value, why));
  endtask

  task automatic status_clear(bit [31:0] bits);
    bit [31:0] rdata;
    bit served;
    apb(1, A_STATUS, bits, rdata);
    core_access_result("STATUS write", 10, 0, served);
    if (served) model.status_clear(bits, last_t0, last_t1);
  endtask

  task automatic delay_read(output int value);
    bit [31:0] rdata;
    bit served;
    reg_read(A_DELAY, rdata);
    value = int'(rdata[10:0]);
    core_access_result("DELAY read", 10, 0, served);
    if (served) begin
      if (rdata[31:11] != 0) fail($sformatf("DELAY upper bits set: %08h", rdata));
      if (!model.delay_read_ok(value, last_t0, last_t1))
        fail($sformatf("DELAY %0d, expected %0d", value, model.first().delay));
    end
  endtask

  function automatic bit [11:0] tap_addr(bit conj, int k);
    return (conj ? A_TAP_CONJ : A_TAP_DIRECT) + 12'(4 * k);
  endfunction

  task automatic tap_read(bit conj, int k, output bit [31:0] value);
    bit served;
    string seen;
    reg_read(tap_addr(conj, k), value);
    core_access_result($sformatf("tap read %s", hex3(tap_addr(conj, k))), TAP_LATENCY, 0, served);
    if (served && !model.tap_read_ok(conj, k, value, last_t0, last_t1, seen))
      fail($sformatf("%s tap %0d read %08h, expected one of%s", conj ? "conjugate" : "direct", k, value, seen));
  endtask

  // Tap write; returns whether it was taken
  task automatic tap_write(bit conj, int k, bit [31:0] value, output bit taken);
    bit [31:0] rdata;
    bit served;
    int drained;
    apb(1, tap_addr(conj, k), value, rdata, 2, conj, k);
    drained = model.drained_state(last_t0, last_t1);
    core_access_result($sformatf("tap write %s", hex3(tap_addr(conj, k))), TAP_LATENCY, drained == 0, served, drained == -1);
    if (drained == -1 && core_state(last_rt0, last_rt1) == CORE_OUT)
      note($sformatf("tap write %s at the drain boundary: %s", hex3(tap_addr(conj, k)), last_err ? "refused" : "taken"));
    taken = !last_err && !last_aborted;
    if (last_aborted) model.abort_transfer();
    else model.end_transfer(taken, cycle);
  endtask

  task automatic clear_command(output bit taken);
    bit [31:0] rdata;
    bit served;
    int drained;
    apb(1, A_COMMAND, 32'h1, rdata, 3);
    drained = model.drained_state(last_t0, last_t1);
    core_access_result("COMMAND.CLEAR", 10, drained == 0, served, drained == -1);
    taken = !last_err && !last_aborted;
    if (last_aborted) model.abort_transfer();
    else model.end_transfer(taken, cycle);
  endtask

  // Expect an error answer, with nothing changed
  task automatic expect_error(bit write, bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] rdata;
    apb(write, addr, value, rdata);
    if (last_aborted) return;
    if (!last_err) fail($sformatf("%s (%s %s) answered without error", what, write ? "write" : "read", hex3(addr)));
    check_latency(what, 24);
  endtask

  // ------------------------------------------------------------------
  // Resets

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_rise_time = $realtime;
  always @(posedge presetn) apb_rise_time = $realtime;

  // Resets move a little off the clock edges to avoid races with them
  task automatic core_reset(realtime width);
    #(0.9);
    core_rst_n = 0;
    #(width);
    core_rst_n = 1;
  endtask

  // APB reset alone: the core takes the reset configuration within 10
  // pclk cycles of the release.
  task automatic apb_reset(realtime width);
    #(0.9);
    presetn = 0;
    psel <= 0;
    penable <= 0;
    shadow = regs_reset();
    #(width);
    presetn = 1;
    model.begin_config(config_of(regs_reset()));
    pclk_cycles(14);
    model.end_transfer(1, cycle);
  endtask

  task automatic both_resets(realtime width);
    #(0.9);
    presetn = 0;
    core_rst_n = 0;
    psel <= 0;
    penable <= 0;
    shadow = regs_reset();
    #(width);
    presetn = 1;
    core_rst_n = 1;
    pclk_cycles(14);
  endtask

  // Release the core reset so that an rx strobe meets the edge given by
  // offset (HOLD_OFF + 1 is the first edge that accepts it).
  task automatic core_release_before_rx(int offset);
    while ((cycle + offset - slot_origin) % 16 != rx_phase) @(core_edge);
    #(core_period / 2.0);
    core_rst_n = 1;
  endtask

  // Check the edge, counted from the release, of the first rx strobe taken
  task automatic expect_first_rx(int edge_index);
    note($sformatf("first rx strobe taken at edge %0d after the core reset", first_rx_edge));
    if (first_rx_edge != edge_index)
      fail($sformatf("first rx strobe taken at edge %0d after the core reset, expected %0d", first_rx_edge, edge_index));
  endtask

  // ------------------------------------------------------------------
  // Common setup

  task automatic bring_up();
    core_rst_n = 1;
    presetn = 1;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    shadow = regs_reset();
    #(2.0);
    core_rst_n = 0;
    presetn = 0;
    #(250.0);
    presetn = 1;
    #(30.0);
    core_rst_n = 1;
    core_cycles(8);
    pclk_cycles(8);
  endtask

  task automatic set_echo_default();
    clear_echo();
    echo_re[10] = 0.30;
    echo_im[10] = 0.12;
    echo_re[13] = -0.22;
    echo_im[13] = 0.18;
    echo_re[16] = 0.12;
    echo_im[16] = -0.15;
    echo_re[19] = -0.06;
    echo_im[19] = -0.05;
    image_re = 0.04;
    image_im = -0.03;
  endtask

  task automatic measure_begin();
    power_out = 0.0;
    power_in = 0.0;
    power_n = 0;
    power_out_odd = 0.0;
    power_in_odd = 0.0;
    first_out_cycle = -1;
    last_out_cycle = -1;
    measuring = 1;
  endtask

  task automatic measure_end(output real out_power, output real in_power);
    measuring = 0;
    out_power = power_n > 0 ? power_out / power_n : 0.0;
    in_power = power_n > 0 ? power_in / power_n : 0.0;
  endtask

  // Measure the residual over n samples and compare with a reference power
  // Residual power over n samples against the received power of the same samples
  task automatic expect_residual(int n, real unused, real factor, string what);
    real out_power, in_power;
    measure_begin();
    wait_outputs(n);
    core_cycles(12);
    measure_end(out_power, in_power);
    note($sformatf("%s: residual power %.1f against received %.1f, a factor of %.1f", what, out_power, in_power,
                   in_power / (out_power + 1e-9)));
    if (out_power * factor > in_power)
      fail($sformatf("%s: residual power %.1f not below %.1f / %.0f", what, out_power, in_power, factor));
  endtask

  task automatic passthrough_power(int n, output real power);
    real in_power;
    measure_begin();
    wait_outputs(n);
    core_cycles(12);
    measure_end(power, in_power);
  endtask

  task automatic expect_sticky(int bit_index, bit value, string what);
    bit [31:0] status;
    status_read(status);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d is %0d, expected %0d (STATUS %08h)", what, bit_index, status[bit_index], value, status));
  endtask

  task automatic expect_delay(int value, string what);
    int seen;
    delay_read(seen);
    if (seen != value) fail($sformatf("%s: DELAY %0d, expected %0d", what, seen, value));
  endtask

  // Load every tap of a branch, with the streams held or running
  task automatic load_taps(bit conj, int magnitude);
    bit taken;
    for (int k = 0; k < TAPS; k++) begin
      bit [15:0] ti = 16'(rnd_range(-magnitude, magnitude));
      bit [15:0] tq = 16'(rnd_range(-magnitude, magnitude));
      tap_write(conj, k, {ti, tq}, taken);
      if (!taken) fail($sformatf("tap write %0d refused while drained", k));
    end
  endtask

  task automatic read_all_taps();
    bit [31:0] value;
    for (int k = 0; k < TAPS; k++) begin
      tap_read(0, k, value);
      tap_read(1, k, value);
    end
  endtask

  task automatic wait_drained();
    bit [31:0] status;
    int tries = 0;
    core_cycles(48);
    do begin
      status_read(status);
      tries++;
    end while (!status[S_DRAINED] && tries < 20);
    if (!status[S_DRAINED]) fail("core never drained");
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Program the canceller with the streams held. A start needs a strobe
  // that sees EN clear, so let two samples pass with EN = 0 first.
  task automatic configure(int d0, int shift, bit [31:0] freq, bit [3:0] ctrl);
    cfg_write_held(A_CTRL, 0);
    if (streams_on) wait_outputs(2);
    cfg_write_held(A_STEP, shift);
    cfg_write_held(A_INIT_DELAY, d0);
    cfg_write_held(A_NCO_FREQ, freq);
    cfg_write_held(A_CTRL, ctrl);
  endtask

  localparam bit [3:0] C_EN = 4'b0001;
  localparam bit [3:0] C_ADAPT = 4'b0010;
  localparam bit [3:0] C_DLL = 4'b0100;
  localparam bit [3:0] C_CONJ = 4'b1000;

  // R1: sustained workload at the full rate
  task automatic test_workload();
    real p0;
    real out_power, in_power;
    note("echo at D0 = 40, taps 10 to 19, receiver image, Doppler");
    set_echo_default();
    echo_delay = 40;
    doppler = 32'h0005_3E2D;
    noise_amp = 3;
    configure(40, 11, doppler, C_EN | C_ADAPT);
    resume_streams();
    passthrough_power(40 + WINDOW, p0);
    note($sformatf("pass-through power %.1f", p0));
    wait_outputs(3);
    for (int n = 0; n < 4; n++) begin
      measure_begin();
      wait_outputs(200);
      measure_end(out_power, in_power);
      note($sformatf("after %0d samples: residual power %.1f", accepted_rx, out_power));
    end
    expect_residual(512, p0, 300.0, "converged");
    $display("FIGURE sample_cycles %.2f", real'(last_out_cycle - first_out_cycle) / real'(power_n - 1));
    $display("FIGURE taps_per_branch %0d", TAPS);
    $display("FIGURE latency_cycles %0d", max_latency);
    expect_sticky(S_GAP, 0, "workload");
  endtask

  // R2: tap reads during adaptation, with the streams held and across a core reset
  task automatic test_tapread();
    bit [31:0] value;
    int worst = 0;
    real p0;
    set_echo_default();
    echo_delay = 24;
    doppler = 32'h0002_1111;
    configure(24, 11, doppler, C_EN | C_ADAPT);
    resume_streams();
    passthrough_power(24 + WINDOW, p0);
    wait_outputs(250);

    note("tap reads during full-rate adaptation");
    for (int n = 0; n < 2 * TAPS; n++) begin
      tap_read(rnd()[0], rnd_range(0, TAPS - 1), value);
      if (last_latency > worst) worst = last_latency;
    end
    read_all_taps();
    note($sformatf("longest tap read %0d pclk cycles", worst));

    note("tap reads with the streams held");
    pause_streams();
    read_all_taps();
    resume_streams();
    wait_outputs(20);

    note("tap reads across core resets");
    for (int n = 0; n < 8; n++) begin
      realtime offset = real'(n) * 2.5 * pclk_period + real'(rnd_range(0, 7));
      fork
        tap_read(n % 2, rnd_range(0, TAPS - 1), value);
        begin
          #(offset);
          core_reset(200.0);
        end
      join
      note($sformatf("reset %0.1f ns into a tap read: %s", offset, last_err ? "error" : "served"));
      core_cycles(4);
      tap_read(0, 3, value);
      core_cycles(100);
    end
    #(0.9);
    core_rst_n = 0;
    pclk_cycles(6);
    tap_read(1, 7, value);
    tap_read(0, TAPS - 1, value);
    #(200.0);
    core_rst_n = 1;
    core_cycles(80);
    read_all_taps();

    note("re-convergence after the resets");
    wait_outputs(300);
    for (int n = 0; n < TAPS; n++) tap_read(rnd()[0], rnd_range(0, TAPS - 1), value);
    expect_residual(200, p0, 10.0, "after core resets");
  endtask

  // R3: full-scale reference through every phase, CONJ_TX 0 and 1
  task automatic test_fullscale();
    bit [31:0] value;
    ref_mode = 1;
    rx_mode = 1;
    note("full-scale reference, CONJ_TX = 0, phase step +1");
    configure(4, 12, 32'h0040_1357, C_EN);
    load_taps(0, 14000);
    load_taps(1, 14000);
    resume_streams();
    wait_outputs(4 + WINDOW + 1030);

    note("full-scale reference, CONJ_TX = 1, phase step -1");
    configure(4, 12, 32'hFFBF_ECA9, C_EN | C_CONJ);
    load_taps(1, 30000);
    wait_outputs(4 + WINDOW + 1030);

    note("full-scale adaptation, STEP.SHIFT 0 and 31");
    pause_streams();
    cfg_write(A_STEP, 0);
    cfg_write(A_CTRL, C_EN | C_ADAPT | C_CONJ);
    resume_streams();
    wait_outputs(40);
    pause_streams();
    read_all_taps();
    cfg_write(A_STEP, 31);
    cfg_write(A_CTRL, C_EN | C_ADAPT);
    resume_streams();
    wait_outputs(40);
    pause_streams();
    read_all_taps();
    cfg_write(A_STEP, 1);
    resume_streams();
    wait_outputs(40);
  endtask

  // R4: each reset alone in mid-traffic, and the first cycle after it
  task automatic test_corereset();
    real p0;
    bit [31:0] value;
    set_echo_default();
    echo_delay = 24;
    doppler = 32'h0001_9999;
    configure(24, 11, doppler, C_EN | C_ADAPT);
    resume_streams();
    passthrough_power(24 + WINDOW, p0);
    wait_outputs(600);
    expect_residual(200, p0, 30.0, "before the core reset");

    note("core reset alone in mid-traffic, 200 ns");
    core_cycles(rnd_range(0, 15));
    #(3.1);
    core_reset(200.0);
    wait_outputs(24 + WINDOW);
    expect_delay(24, "after the core reset");
    wait_outputs(500);
    expect_residual(200, p0, 30.0, "re-converged after the core reset");

    note("core reset ending just before an rx strobe");
    #(0.9);
    core_rst_n = 0;
    #(200.0);
    core_release_before_rx(HOLD_OFF + 1);
    core_cycles(40);
    expect_first_rx(HOLD_OFF + 1);
    #(0.9);
    core_rst_n = 0;
    #(200.0);
    core_release_before_rx(HOLD_OFF);
    core_cycles(40);
    expect_first_rx(2 * HOLD_OFF);

    note("accesses in the first cycle after the core reset");
    #(0.9);
    core_rst_n = 0;
    #(200.0);
    @(posedge pclk);
    #(pclk_period / 4.0);
    core_rst_n = 1;
    status_read(value);
    cfg_write(A_DLL_DWELL, 32'h20);
    #(0.9);
    core_rst_n = 0;
    #(200.0);
    @(posedge pclk);
    #(pclk_period / 4.0);
    core_rst_n = 1;
    cfg_write(A_STEP, 11);
    tap_read(0, 0, value);
    core_cycles(80);
    read_all_taps();
    wait_outputs(24 + WINDOW + 300);
    expect_residual(200, p0, 10.0, "after the short resets");

    note("APB reset alone in mid-traffic");
    #(0.9);
    presetn = 0;
    psel <= 0;
    penable <= 0;
    shadow = regs_reset();
    #(200.0);
    @(posedge pclk);
    #(pclk_period / 4.0);
    presetn = 1;
    model.begin_config(config_of(regs_reset()));
    // access in the first cycle after the release: waits, then served
    psel = 1;
    penable = 0;
    pwrite = 0;
    paddr = A_ID;
    begin
      int n = 0;
      @(apb_edge);
      penable <= 1;
      do begin
        @(apb_edge);
        n++;
      end while (!s_pready && n < 40);
      if (!s_pready || s_pslverr || s_prdata !== ID_VALUE)
        fail($sformatf("ID read after the APB reset: ready %b err %b data %08h", s_pready, s_pslverr, s_prdata));
      note($sformatf("ID read in the first cycle after the APB reset took %0d cycles", n));
      psel <= 0;
      penable <= 0;
    end
    pclk_cycles(14);
    model.end_transfer(1, cycle);
    cfg_check_all();
    wait_outputs(40);
    expect_sticky(S_RUNNING, 0, "after the APB reset");
    configure(24, 11, doppler, C_EN | C_ADAPT);
    wait_outputs(24 + WINDOW + 400);
    expect_residual(200, p0, 30.0, "after the APB reset");

    note("both resets together in mid-traffic");
    both_resets(200.0);
    cfg_check_all();
    expect_delay(0, "after both resets");
    configure(24, 11, doppler, C_EN | C_ADAPT);
    wait_outputs(24 + WINDOW + 100);
  endtask

  // R5 and review case 2: stalls and gaps
  task automatic test_stall();
    real p0;
    set_echo_default();
    echo_delay = 20;
    doppler = 32'h0003_1234;
    configure(20, 11, doppler, C_EN | C_ADAPT);
    resume_streams();
    passthrough_power(20 + WINDOW, p0);
    wait_outputs(650);
    expect_residual(150, p0, 30.0, "before the stalls");
    expect_sticky(S_GAP, 0, "before the stalls");

    note("reference stall of 12 slots");
    ref_skip = 12;
    wait_outputs(14);
    expect_sticky(S_GAP, 1, "after the reference stall");
    expect_sticky(S_RUNNING, 0, "during gap recovery");
    wait_outputs(20 + WINDOW);
    expect_residual(150, p0, 30.0, "after the reference stall");
    status_clear(32'h1 << S_GAP);
    expect_sticky(S_GAP, 0, "GAP cleared");
    expect_delay(20, "after the reference stall");

    note("received stall of 10 slots");
    rx_skip = 10;
    wait_outputs(2);
    expect_sticky(S_GAP, 1, "after the received stall");
    wait_outputs(20 + WINDOW);
    expect_residual(150, p0, 30.0, "after the received stall");
    status_clear(32'h1 << S_GAP);

    note("received gap of 30 samples at D = 120");
    echo_delay = 120;
    configure(120, 11, doppler, C_EN | C_ADAPT);
    wait_outputs(120 + WINDOW + 100);
    expect_residual(100, p0, 30.0, "at D = 120");
    rx_skip = 30;
    wait_outputs(2);
    expect_sticky(S_GAP, 1, "after the 30-sample gap");
    expect_delay(120, "after the 30-sample gap");
    wait_outputs(120 + WINDOW);
    expect_residual(150, p0, 30.0, "after the 30-sample gap");
  endtask

  // R6 and review case 4: tap writes, CLEAR, and a load under DLL_EN
  task automatic test_tapwrite();
    real p0;
    bit taken;
    bit [31:0] value;
    int d_halt;
    int seen;
    set_echo_default();
    echo_delay = 20;
    doppler = 32'h0000_7777;
    configure(20, 11, doppler, C_EN | C_ADAPT);
    resume_streams();
    passthrough_power(20 + WINDOW, p0);
    wait_outputs(300);

    note("tap write and CLEAR while adapting");
    tap_write(0, 5, 32'h1234_4321, taken);
    if (taken) fail("tap write taken while adapting");
    clear_command(taken);
    if (taken) fail("CLEAR taken while adapting");
    wait_outputs(4);
    read_all_taps();

    note("tap write right after the halt");
    cfg_write(A_CTRL, C_EN);
    tap_write(1, 9, 32'h0100_0200, taken);
    note($sformatf("tap write right after the halt %s", taken ? "taken" : "refused"));
    wait_drained();

    note("tap writes after the drain, streams running");
    for (int n = 0; n < 8; n++) begin
      int k = rnd_range(0, TAPS - 1);
      bit conj = rnd()[0];
      tap_write(conj, k, {16'(rnd_range(-20000, 20000)), 16'(rnd_range(-20000, 20000))}, taken);
      if (!taken) fail("tap write refused after the drain");
      tap_read(conj, k, value);
      wait_outputs(2);
    end
    load_taps(0, 3000);
    wait_outputs(10);
    read_all_taps();

    note("CLEAR in mid-traffic after the drain");
    clear_command(taken);
    if (!taken) fail("CLEAR refused after the drain");
    core_cycles(60);
    read_all_taps();
    wait_outputs(20);

    note("re-adapt with the delay-lock loop");
    cfg_write_held(A_DLL_GAIN, 10);
    cfg_write_held(A_DLL_THRESHOLD, 5000);
    cfg_write_held(A_DLL_DWELL, 24);
    cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
    wait_outputs(200);

    note("halt with DLL_EN, load the direct taps with late energy");
    cfg_write_held(A_CTRL, C_EN | C_DLL);
    wait_drained();
    delay_read(d_halt);
    for (int k = 0; k < TAPS; k++) begin
      int magnitude = k >= TAPS / 2 ? 9000 : 300;
      tap_write(0, k, {16'(rnd_range(-magnitude, magnitude)), 16'(rnd_range(-magnitude, magnitude))}, taken);
      if (!taken) fail($sformatf("tap %0d refused while halted", k));
    end
    read_all_taps();
    for (int n = 0; n < 6; n++) begin
      wait_outputs(30);
      delay_read(seen);
      if (seen != d_halt) fail($sformatf("DELAY moved from %0d to %0d while halted", d_halt, seen));
    end
    read_all_taps();

    note("resume: the loop moves the delay");
    cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
    wait_outputs(120);
    delay_read(seen);
    note($sformatf("DELAY %0d after resuming, from %0d; %0d later and %0d earlier moves", seen, d_halt,
                   model.first().moves_later, model.first().moves_earlier));
    if (model.first().moves_later + model.first().moves_earlier == 0) fail("no delay-lock move after resuming");
  endtask

  // R8: drifting delay with the loop on, overruns on both streams, and the
  // integrator at its limits and at the exact threshold
  task automatic test_dll();
    real p0;
    int seen;
    int d_start;
    int moves;
    int wraps;
    longint balance;
    bit [31:0] value;
    clear_echo();
    echo_re[TAPS / 2 - 2] = 0.12;
    echo_im[TAPS / 2 - 2] = 0.05;
    echo_re[TAPS / 2 - 1] = 0.30;
    echo_im[TAPS / 2 - 1] = -0.10;
    echo_re[TAPS / 2] = 0.28;
    echo_im[TAPS / 2] = 0.12;
    echo_re[TAPS / 2 + 1] = 0.10;
    echo_im[TAPS / 2 + 1] = -0.06;
    echo_delay = 40;
    doppler = 32'h0002_2222;
    cfg_write(A_DLL_GAIN, 12);
    cfg_write(A_DLL_THRESHOLD, 400000);
    cfg_write(A_DLL_DWELL, 48);
    configure(40, 11, doppler, C_EN | C_ADAPT);
    resume_streams();
    passthrough_power(40 + WINDOW, p0);
    wait_outputs(300);
    cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);

    note("echo drifts later by one sample every 200 samples");
    for (int n = 0; n < 4; n++) begin
      echo_delay++;
      wait_outputs(200);
      delay_read(seen);
      note($sformatf("echo delay %0d, DELAY %0d", echo_delay, seen));
    end
    note("echo drifts earlier");
    for (int n = 0; n < 5; n++) begin
      echo_delay--;
      wait_outputs(200);
      delay_read(seen);
      note($sformatf("echo delay %0d, DELAY %0d", echo_delay, seen));
    end
    note($sformatf("%0d later and %0d earlier moves", model.first().moves_later, model.first().moves_earlier));
    if (model.first().moves_later == 0) fail("no later move while the echo drifted later");
    if (model.first().moves_earlier == 0) fail("no earlier move while the echo drifted earlier");
    expect_residual(100, p0, 5.0, "tracking");

    note("overruns on both streams while adapting");
    expect_sticky(S_RX_OVERRUN, 0, "before the overruns");
    rx_extra = 1;
    wait_outputs(6);
    expect_sticky(S_RX_OVERRUN, 1, "after the rx overrun");
    expect_sticky(S_REF_OVERRUN, 0, "after the rx overrun");
    ref_extra = 1;
    wait_outputs(6);
    expect_sticky(S_REF_OVERRUN, 1, "after the reference overrun");
    status_clear(32'h3);
    expect_sticky(S_RX_OVERRUN, 0, "after W1C");
    expect_sticky(S_REF_OVERRUN, 0, "after W1C");
    extra_offset = 3;
    rx_extra = 1;
    wait_outputs(3);
    extra_offset = 13;
    ref_extra = 1;
    wait_outputs(3);
    rx_extra = 1;
    wait_outputs(40);

    note("integrator held at its upper limit by the largest threshold");
    cfg_write_held(A_CTRL, C_EN | C_DLL);
    wait_drained();
    load_half_taps(1, 3000, 3000, balance);
    cfg_write_held(A_STEP, 31);
    cfg_write_held(A_DLL_GAIN, 0);
    cfg_write_held(A_DLL_THRESHOLD, 32'h7FFF_FFFF);
    cfg_write_held(A_DLL_DWELL, 2);
    delay_read(d_start);
    moves = model.first().moves_later + model.first().moves_earlier;
    cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
    wait_outputs(60);
    expect_delay(d_start, "integrator at its upper limit");
    if (model.first().moves_later + model.first().moves_earlier != moves)
      fail("delay-lock move with the integrator at its upper limit");

    // With a gain of 0 the integrator steps by the exact energy balance X,
    // so a threshold of X moves in the second slot and X - 1 in the first.
    note("moves at the exact threshold");
    cfg_write_held(A_DLL_DWELL, 1);
    for (int trial = 0; trial < 4; trial++) begin
      longint threshold;
      cfg_write_held(A_CTRL, C_EN | C_DLL);
      wait_drained();
      load_half_taps(trial % 2, 100, 5000, balance);
      threshold = (balance < 0 ? -balance : balance) - trial / 2;
      cfg_write_held(A_DLL_THRESHOLD, 32'(threshold));
      moves = model.first().moves_later + model.first().moves_earlier;
      cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
      wait_outputs(6);
      note($sformatf("energy balance %0d, threshold %0d: %0d moves", balance, threshold,
                     model.first().moves_later + model.first().moves_earlier - moves));
    end

    note("integrator at its lower limit: earlier moves, wrapped taps read as zero");
    cfg_write_held(A_CTRL, C_EN | C_DLL);
    wait_drained();
    load_half_taps(0, 3000, 3000, balance);
    cfg_write_held(A_STEP, 14);
    cfg_write_held(A_DLL_THRESHOLD, 32'h7FFF_FFFF);
    cfg_write_held(A_DLL_DWELL, 2);
    moves = model.first().moves_earlier;
    cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
    for (int n = 0; n < 200 && model.first().moves_earlier == moves; n++) wait_outputs(1);
    if (model.first().moves_earlier == moves) fail("no earlier move with the integrator at its lower limit");

    // Halt before the strobe after the move, so that the update at the
    // move writes one branch only and the other keeps its wrapped tap
    cfg_write_held(A_CTRL, C_EN | C_DLL);
    wait_drained();
    delay_read(seen);
    note($sformatf("DELAY %0d after %0d earlier moves", seen, model.first().moves_earlier - moves));
    read_wrapped_tap(0, "after an earlier move");
    read_all_taps();

    // Each load of late energy gives a few later moves before the moved
    // taps balance, so reload until the base wraps from the top to 0
    note($sformatf("later moves until the tap base wraps round, base now %0d", model.first().base));
    cfg_write_held(A_DLL_THRESHOLD, 1000);
    wraps = model.first().base_wraps_later;
    for (int load = 0; load < 8 && model.first().base_wraps_later == wraps; load++) begin
      cfg_write_held(A_CTRL, C_EN | C_DLL);
      wait_drained();
      load_half_taps(1, 3000, 3000, balance);
      cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
      for (int n = 0; n < 40 && model.first().base_wraps_later == wraps; n++) wait_outputs(1);
    end
    if (model.first().base_wraps_later == wraps) fail("the tap base never wrapped round on a later move");
    cfg_write_held(A_CTRL, C_EN | C_DLL);
    wait_drained();
    delay_read(seen);
    note($sformatf("DELAY %0d, tap base %0d", seen, model.first().base));
    read_wrapped_tap(TAPS - 1, "after a later move");
    read_all_taps();
    cfg_write_held(A_DLL_THRESHOLD, 32'h7FFF_FFFF);
    cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);

    // Run for more than 4096 reference samples after the start, twice
    // round the delay line
    note("long run since the start");
    while (model.first().w - model.first().w_start < 4200) wait_outputs(50);
    delay_read(seen);
    note($sformatf("tap base wrapped %0d times on later moves and %0d times on earlier moves",
                   model.first().base_wraps_later, model.first().base_wraps_earlier));
    if (model.first().base_wraps_earlier == 0) fail("the tap base never wrapped round on an earlier move");
  endtask

  // Read logical tap k of both branches after a move. At least one branch
  // must still read it as zero, else the read proves nothing.
  task automatic read_wrapped_tap(int k, string what);
    bit [31:0] direct_value;
    bit [31:0] conj_value;
    int p = model.first().phys(k);
    bit stale = model.first().stale_h[p] || model.first().stale_g[p];
    tap_read(0, k, direct_value);
    tap_read(1, k, conj_value);
    note($sformatf("%s: tap %0d reads %08h direct and %08h conjugate", what, k, direct_value, conj_value));
    if (!stale) fail($sformatf("%s: tap %0d reads as zero in neither branch", what, k));
  endtask

  // Load one half of the direct taps with magnitudes from lo to hi and zero
  // the other half. The energy balance comes back as late minus early.
  task automatic load_half_taps(bit late, int lo, int hi, output longint balance);
    bit taken;
    balance = 0;
    for (int k = 0; k < TAPS; k++) begin
      int ti = 0;
      int tq = 0;
      if ((k >= TAPS / 2) == late) begin
        ti = rnd()[0] ? rnd_range(lo, hi) : -rnd_range(lo, hi);
        tq = rnd()[1] ? rnd_range(lo, hi) : -rnd_range(lo, hi);
      end
      balance += longint'(ti) * ti + longint'(tq) * tq;
      tap_write(0, k, {16'(ti), 16'(tq)}, taken);
      if (!taken) fail($sformatf("tap write %0d refused while drained", k));
    end
    if (!late) balance = -balance;
  endtask

  // Load the direct taps so that logical tap k + 12 holds tap k with I and Q
  // swapped, which gives an energy balance of exactly 0. Taps in the odd bank
  // get positive I values whose squares have bit 9 set and positive Q values
  // whose squares have it clear, so that an error in one bit of one bank's
  // energy does not cancel between the two halves.
  task automatic load_balanced_taps();
    bit taken;
    int ti[TAPS / 2];
    int tq[TAPS / 2];
    for (int k = 0; k < TAPS / 2; k++) begin
      bit odd = model.first().phys(k) % 2 == 1;
      do ti[k] = rnd_range(100, 5000); while (odd && (ti[k] * ti[k]) % 1024 < 512);
      do tq[k] = rnd_range(100, 5000); while (odd && (tq[k] * tq[k]) % 1024 >= 512);
      if (!odd && rnd()[0]) ti[k] = -ti[k];
      if (!odd && rnd()[1]) tq[k] = -tq[k];
    end

    for (int k = 0; k < TAPS; k++) begin
      int n = k % (TAPS / 2);
      bit [31:0] value = k < TAPS / 2 ? {16'(ti[n]), 16'(tq[n])} : {16'(tq[n]), 16'(ti[n])};
      tap_write(0, k, value, taken);
      if (!taken) fail($sformatf("tap write %0d refused while drained", k));
    end
  endtask

  // Delay-lock loop held by balanced taps, and a dwell count that passes 4096
  task automatic test_dllhold();
    longint balance;
    int d0 = 20;
    int moves;
    int seen;
    set_echo_default();
    echo_delay = d0;
    configure(d0, 31, 32'h0004_0000, C_EN | C_DLL);
    resume_streams();
    wait_outputs(d0 + WINDOW + 4);

    // STEP.SHIFT 31 keeps every update at zero, so the taps stay as loaded
    note("balanced taps, gain 0, threshold 0, dwell 1");
    cfg_write_held(A_DLL_GAIN, 0);
    cfg_write_held(A_DLL_THRESHOLD, 0);
    cfg_write_held(A_DLL_DWELL, 1);
    wait_drained();
    load_balanced_taps();
    moves = model.first().moves_later + model.first().moves_earlier;
    cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
    wait_outputs(48);
    delay_read(seen);
    note($sformatf("DELAY %0d after 48 adapting slots, %0d moves", seen,
                   model.first().moves_later + model.first().moves_earlier - moves));
    if (model.first().adapting_slots < 40) fail("the loop did not run with balanced taps");
    if (model.first().moves_later + model.first().moves_earlier != moves)
      fail("delay-lock move with balanced taps");
    expect_delay(d0, "balanced taps");

    note("late energy with DLL_DWELL 4097");
    cfg_write_held(A_CTRL, C_EN | C_DLL);
    wait_drained();
    load_half_taps(1, 1000, 2000, balance);
    cfg_write_held(A_DLL_DWELL, 4097);
    moves = model.first().moves_later;
    cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
    for (int n = 0; n < 4; n++) begin
      wait_outputs(1000);
      delay_read(seen);
      note($sformatf("DELAY %0d after %0d adapting slots", seen, 1000 * (n + 1)));
    end
    if (model.first().moves_later != moves) fail("delay-lock move before the dwell reached 4097");
    expect_delay(d0, "before the dwell reached 4097");
    wait_outputs(120);
    delay_read(seen);
    note($sformatf("DELAY %0d after 4120 adapting slots", seen));
    if (model.first().moves_later != moves + 1) fail("no single later move once the dwell reached 4097");
    expect_delay(d0 + 1, "after the dwell reached 4097");
  endtask

  // Reset sweeps over a configuration write and a tap access
  task automatic sweep_step(int kind, int access, realtime offset);
    bit [31:0] value;
    bit taken;
    int seen;
    bit conj = rnd()[0];
    int k = rnd_range(0, TAPS - 1);
    fork
      begin
        case (access)
          0: cfg_write(A_DLL_GAIN, rnd_range(0, 63));
          1: tap_write(conj, k, rnd(), taken);
          2: tap_read(rnd()[0], rnd_range(0, TAPS - 1), value);
          default: begin
            // the second write waits for the first handshake to return to zero
            cfg_write(A_DLL_GAIN, rnd_range(0, 63));
            cfg_write(A_INIT_DELAY, rnd_range(5, 40));
          end
        endcase
      end
      begin
        #(offset);
        case (kind)
          0: core_reset(200.0);
          1: apb_reset(200.0);
          default: both_resets(200.0);
        endcase
      end
    join
    core_cycles(40);
    cfg_check_all();
    status_read(value);
    delay_read(seen);
    tap_read(0, 0, value);

    // Read the written tap back, which settles whether a write cut off by
    // presetn landed, and keeps the model's histories few.
    if (access == 1) tap_read(conj, k, value);
    if (shadow.ctrl != 32'(C_EN) || shadow.init_delay != 4) begin
      cfg_write(A_INIT_DELAY, 4);
      cfg_write(A_CTRL, C_EN);
    end
  endtask

  // Core reset over status reads that wait behind the copy after a core reset
  task automatic copy_sweep_step(realtime offset);
    bit [31:0] value;
    core_reset(200.0);
    fork
      repeat (6) status_read(value);
      begin
        #(offset);
        core_reset(200.0);
      end
    join
    core_cycles(40);
    status_read(value);
  endtask

  task automatic test_resetsweep();
    bit [31:0] value;
    int latency[3];
    int steps;
    rx_mode = 2;
    configure(4, 12, 32'h0123_4567, C_EN);
    resume_streams();
    wait_outputs(50);
    cfg_write(A_DLL_GAIN, 5);
    latency[0] = last_latency;
    tap_write(0, 1, 32'h0001_0001, latency[1]);
    latency[1] = last_latency;
    tap_read(0, 1, value);
    latency[2] = last_latency;
    note($sformatf("latencies: configuration write %0d, tap write %0d, tap read %0d", latency[0], latency[1], latency[2]));
    for (int access = 0; access < 3; access++) begin
      steps = int'((latency[access] + 3) * pclk_period / core_period) + 1;
      for (int kind = 0; kind < 3; kind++) begin
        note($sformatf("sweep of %0d steps, reset kind %0d, access %0d", steps, kind, access));
        for (int s = 0; s < steps; s++) sweep_step(kind, access, real'(s) * core_period + 0.3);
      end
    end

    note("core reset over a configuration write that waits behind another");
    steps = int'((latency[0] + 1) * pclk_period / core_period);
    for (int s = 0; s < 16; s++) sweep_step(0, 3, real'(steps + s) * core_period + 0.3);

    note("core reset over status reads that wait behind the copy");
    for (int s = 0; s < 26; s++) copy_sweep_step(real'(s) * core_period + 0.3);
    wait_outputs(60);
  endtask

  // Resets at their minimum length from a random state
  task automatic test_random();
    bit [31:0] value;
    bit taken;
    int seen;
    set_echo_default();
    for (int iteration = 0; iteration < 6; iteration++) begin
      int d0 = rnd_range(4, 40);
      bit [3:0] ctrl = C_EN | (rnd()[0] ? C_ADAPT : 0) | (rnd()[1] ? C_DLL : 0) | (rnd()[2] ? C_CONJ : 0);
      echo_delay = d0;
      doppler = rnd() & 32'h000F_FFFF;
      cfg_write_held(A_DLL_GAIN, rnd_range(6, 16));
      cfg_write_held(A_DLL_THRESHOLD, rnd_range(1000, 100000));
      cfg_write_held(A_DLL_DWELL, rnd_range(2, 40));
      configure(d0, rnd_range(9, 13), doppler, ctrl);
      note($sformatf("iteration %0d: D0 %0d CTRL %h", iteration, d0, ctrl));
      resume_streams();
      wait_outputs(d0 + WINDOW + rnd_range(20, 120));
      for (int n = 0; n < 12; n++) begin
        case (rnd_range(0, 9))
          0: tap_read(rnd()[0], rnd_range(0, TAPS - 1), value);
          1: status_read(value);
          2: status_clear(rnd() & 32'hF);
          3: delay_read(seen);
          4: cfg_write(A_STEP, rnd_range(8, 13));
          5: cfg_write(A_CTRL, ctrl ^ (rnd()[0] ? C_ADAPT : 0));
          6: cfg_write(A_DLL_THRESHOLD, rnd_range(1000, 100000));
          7: if (!shadow.ctrl[2]) rx_skip = rnd_range(1, 3);
          8: rx_extra = 1;
          default: ref_extra = 1;
        endcase
        wait_outputs(rnd_range(1, 12));
      end
      core_cycles(rnd_range(0, 31));
      #(real'(rnd_range(0, 120)) / 10.0);
      case (rnd_range(0, 2))
        0: begin
          note("core reset");
          core_reset(200.0);
        end
        1: begin
          note("APB reset");
          apb_reset(200.0);
        end
        default: begin
          note("both resets");
          both_resets(200.0);
        end
      endcase
      core_cycles(40);
      cfg_check_all();
      status_read(value);
      tap_read(1, rnd_range(0, TAPS - 1), value);
      wait_outputs(20);
    end
  endtask

  // Review cases 1 and 3
  task automatic test_cases();
    real p0;
    bit taken;
    note("reference with its even samples zero");
    set_echo_default();
    ref_mode = 2;
    echo_delay = 20;
    doppler = 0;
    configure(20, 11, 0, C_EN | C_ADAPT);
    resume_streams();
    passthrough_power(20 + WINDOW, p0);
    wait_outputs(700);
    measure_begin();
    wait_outputs(200);
    core_cycles(12);
    measuring = 0;
    begin
      real factor = power_in / (power_out + 1e-9);
      real odd_factor = power_in_odd / (power_out_odd + 1e-9);
      real even_factor = (power_in - power_in_odd) / (power_out - power_out_odd + 1e-9);
      note($sformatf("residual factor %.1f over all outputs, %.1f on odd and %.1f on even outputs",
                     factor, odd_factor, even_factor));
      if (factor < 30.0)
        fail($sformatf("even reference samples zero: residual power falls by %.1f, not 30", factor));
      if (odd_factor < 30.0 || even_factor < 30.0)
        fail("even reference samples zero: echo not cancelled on both output parities");
    end

    note("modulator image under Doppler, CONJ_TX = 1");
    cfg_write_held(A_CTRL, 0);
    wait_outputs(2);
    pause_streams();
    ref_mode = 0;
    image_re = 0.0;
    image_im = 0.0;
    mod_re = 0.12;
    mod_im = -0.07;
    doppler = 32'h0031_4159;
    cfg_write(A_NCO_FREQ, doppler);
    wait_drained();
    clear_command(taken);
    if (!taken) fail("CLEAR refused");
    cfg_write(A_CTRL, C_EN | C_ADAPT | C_CONJ);
    resume_streams();
    passthrough_power(20 + WINDOW, p0);
    wait_outputs(700);
    expect_residual(200, p0, 100.0, "modulator image");
  endtask

  // Register map, errors and accesses in core reset
  task automatic test_regs();
    bit [31:0] value;
    bit taken;
    int seen;
    note("reset values");
    cfg_check_all();
    status_read(value);
    expect_delay(0, "after reset");

    note("field masks");
    cfg_write(A_CTRL, 32'hFFFF_FFF0);
    cfg_write(A_CTRL, 32'hFFFF_FFFF);
    cfg_write(A_CTRL, 0);
    cfg_write(A_STEP, 32'hFFFF_FFFF);
    cfg_write(A_NCO_FREQ, 32'hFFFF_FFFF);
    cfg_write(A_DLL_GAIN, 32'hFFFF_FFFF);
    cfg_write(A_DLL_THRESHOLD, 32'hFFFF_FFFF);
    cfg_write(A_DLL_DWELL, 32'hFFFF_FFFF);
    cfg_check_all();
    cfg_write(A_INIT_DELAY, 32'hFFFF_FFFF);
    cfg_write(A_INIT_DELAY, DELAY_MAX);
    cfg_check(A_INIT_DELAY);
    cfg_write(A_INIT_DELAY, DELAY_MAX + 1);
    cfg_write(A_INIT_DELAY, 3);
    cfg_write(A_INIT_DELAY, 4);
    cfg_check(A_INIT_DELAY);
    cfg_write(A_INIT_DELAY, 32'h0000_F80A);
    cfg_check_all();
    cfg_write(A_STEP, 32'h0000_000A);
    cfg_write(A_NCO_FREQ, 32'h5555_AAAA);
    cfg_write(A_DLL_GAIN, 32'h15);
    cfg_write(A_DLL_THRESHOLD, 32'h2AAA_5555);
    cfg_write(A_DLL_DWELL, 32'hA5A5);
    cfg_check_all();

    note("error answers");
    expect_error(1, A_ID, 32'h0, "write to ID");
    expect_error(1, A_DELAY, 32'h5, "write to DELAY");
    expect_error(0, 12'h02C, 0, "unmapped read");
    expect_error(1, 12'h030, 1, "unmapped write");
    expect_error(0, 12'h0FC, 0, "unmapped read");
    expect_error(0, 12'h200, 0, "unmapped read");
    expect_error(1, 12'h400, 0, "unmapped write");
    expect_error(0, 12'hFFC, 0, "unmapped read");
    expect_error(0, 12'h005, 0, "unaligned read");
    expect_error(1, 12'h006, 32'h1, "unaligned write");
    expect_error(0, 12'h103, 0, "unaligned tap read");
    cfg_check_all();

    // The tap blocks keep 32 words each, of which the last eight are
    // unmapped. A write there must leave every tap as it was.
    note("addresses above the last tap of each branch");
    for (int k = TAPS; k < 32; k++) begin
      expect_error(0, tap_addr(0, k), 0, "read above the direct taps");
      expect_error(1, tap_addr(0, k), 32'h1357_2468, "write above the direct taps");
      expect_error(0, tap_addr(1, k), 0, "read above the conjugate taps");
      expect_error(1, tap_addr(1, k), 32'h2468_1357, "write above the conjugate taps");
    end
    read_all_taps();
    reg_read(A_COMMAND, value);
    if (last_err) fail("COMMAND read answered with an error");
    expect_delay(0, "after the error answers");

    note("accesses while the core is in reset");
    #(0.9);
    core_rst_n = 0;
    pclk_cycles(6);
    expect_error(0, A_STATUS, 0, "STATUS read in core reset");
    check_latency("STATUS read in core reset", 1);
    expect_error(1, A_STATUS, 32'hF, "STATUS write in core reset");
    expect_error(0, A_DELAY, 0, "DELAY read in core reset");
    expect_error(1, A_COMMAND, 1, "COMMAND in core reset");
    check_latency("COMMAND in core reset", 1);
    expect_error(0, tap_addr(0, 4), 0, "tap read in core reset");
    check_latency("tap read in core reset", 1);
    expect_error(1, tap_addr(1, 4), 0, "tap write in core reset");
    cfg_write(A_INIT_DELAY, 10);
    cfg_write(A_STEP, 11);
    cfg_write(A_NCO_FREQ, 32'h0);
    cfg_write(A_DLL_GAIN, 16);
    cfg_write(A_DLL_THRESHOLD, 3000);
    cfg_write(A_DLL_DWELL, 8);
    cfg_write(A_CTRL, C_EN | C_ADAPT | C_DLL);
    cfg_check_all();
    #(100.0);
    core_rst_n = 1;
    core_cycles(20);

    note("delay limit at D = 4");
    clear_echo();
    echo_re[1] = 0.4;
    echo_im[1] = 0.2;
    echo_re[2] = 0.2;
    echo_delay = 10;
    resume_streams();
    wait_outputs(10 + WINDOW + 150);
    delay_read(seen);
    note($sformatf("DELAY %0d, %0d earlier moves", seen, model.first().moves_earlier));
    wait_outputs(200);
    expect_sticky(S_DELAY_LIMIT, 1, "at the lower limit");
    expect_delay(4, "at the lower limit");
    status_clear(32'h8);
    expect_sticky(S_DELAY_LIMIT, 0, "after W1C");

    note($sformatf("delay limit at D = %0d", DELAY_MAX));
    cfg_write_held(A_CTRL, C_EN);
    wait_drained();
    clear_command(taken);
    clear_echo();
    echo_re[TAPS - 3] = 0.4;
    echo_re[TAPS - 2] = 0.3;
    echo_delay = DELAY_MAX - 1;
    ref_mode = 0;
    rx_mode = 0;
    configure(DELAY_MAX - 1, 11, 0, C_EN | C_ADAPT | C_DLL);
    wait_outputs(DELAY_MAX - 1 + WINDOW + 150);
    expect_sticky(S_DELAY_LIMIT, 1, "at the upper limit");
    expect_delay(DELAY_MAX, "at the upper limit");
  endtask


  // Earlier moves at every phase between the two streams. With the taps
  // frozen and all energy early, the third adapting slot asks for D - 1.
  task automatic test_dllphase();
    longint balance;
    int d0 = 8;
    int order[$];
    int failed_phases[$];
    order = '{6, 7};
    for (int offset = 0; offset < 16; offset++)
      if (offset != 6 && offset != 7) order.push_back(offset);
    rx_mode = 2;
    configure(d0, 31, 32'h0003_0405, 0);
    cfg_write_held(A_DLL_GAIN, 0);
    cfg_write_held(A_DLL_THRESHOLD, 0);
    cfg_write_held(A_DLL_DWELL, 3);
    resume_streams();

    foreach (order[n]) begin
      int failures_then = failures;
      int moves;

      // set the phase with the canceller off
      cfg_write_held(A_CTRL, 0);
      wait_outputs(2);
      pause_streams();
      ref_phase = 0;
      rx_phase = order[n];
      wait_drained();
      load_half_taps(0, 1500, 4000, balance);
      resume_streams();
      wait_outputs(3);

      // start, fill the window, then earlier moves
      moves = model.first().moves_earlier;
      cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
      wait_outputs(d0 + WINDOW + 16);
      note($sformatf("rx %0d cycles after ref: %0d earlier moves, %s", order[n],
                     model.first().moves_earlier - moves, failures == failures_then ? "outputs match" : "outputs differ"));
      if (model.first().moves_earlier == moves)
        fail($sformatf("rx %0d cycles after ref: no earlier move", order[n]));
      if (failures != failures_then) failed_phases.push_back(order[n]);
    end
    if (failed_phases.size() > 0)
      fail($sformatf("earlier moves lose a sample at %0d of 16 phases, first at rx %0d cycles after ref",
                     failed_phases.size(), failed_phases[0]));
  endtask

  // presetn over a configuration write: the core keeps its copy, old or
  // new, until presetn rises, and takes the reset values within 10 pclk
  // cycles of the release
  task automatic apb_reset_cut(realtime width);
    presetn = 0;
    psel <= 0;
    penable <= 0;
    shadow = regs_reset();
    #(width);
    presetn = 1;
    model.begin_config(config_of(regs_reset()));
    pclk_cycles(10);
    model.end_transfer(1, cycle);
  endtask

  task automatic presetn_over_write(bit [11:0] addr, bit [31:0] value, realtime offset);
    fork
      cfg_write(addr, value);
      begin
        @(apb_edge);
        #(offset);
        apb_reset_cut(200.0);
      end
    join
  endtask

  // core_rst_n around a tap write or CLEAR that the core refuses: the
  // answer is an error whether the refusal or the reset comes first
  task automatic core_reset_over_refusal(bit clear, realtime offset);
    bit [31:0] rdata;
    string what = clear ? "CLEAR" : "tap write";
    fork
      begin
        if (clear) apb(1, A_COMMAND, 32'h1, rdata);
        else apb(1, tap_addr(rnd()[0], rnd_range(0, TAPS - 1)), rnd(), rdata);
      end
      begin
        @(apb_edge);
        #(offset);
        core_reset(200.0);
      end
    join
    if (!last_err)
      fail($sformatf("%s refused by the core answered without error, core reset %0.1f ns after the setup phase",
                     what, offset));
    core_cycles(HOLD_OFF + 40);
  endtask

  task automatic test_presetcut();
    int d0 = 8;
    int refusal;
    bit [31:0] rdata;
    bit [3:0] ctrl = C_EN | C_ADAPT | C_DLL;
    set_echo_default();
    echo_delay = d0;
    configure(d0, 11, 0, ctrl);
    resume_streams();
    wait_outputs(d0 + WINDOW + 200);

    note("presetn over a STEP or CTRL write, 20 to 160 ns after the setup phase");
    for (int n = 0; n < 30; n++) begin
      int failures_then = failures;
      realtime offset = 20.0 + real'(n / 2) * 10.0 + real'(rnd_range(0, 9)) / 10.0;
      if (n % 2 == 0) presetn_over_write(A_STEP, 11, offset);
      else begin
        ctrl ^= C_DLL;
        presetn_over_write(A_CTRL, ctrl, offset);
      end
      wait_outputs(3);
      note($sformatf("%s write cut %0.1f ns after the setup phase: %s", n % 2 == 0 ? "STEP" : "CTRL", offset,
                     failures == failures_then ? "outputs match" : "outputs differ"));
      expect_sticky(S_RUNNING, 0, "after the APB reset");
      configure(d0, 11, 0, ctrl);
      wait_outputs(d0 + WINDOW + 8);
    end

    note("core reset around the refusal of a tap write or CLEAR");
    apb(1, tap_addr(0, 0), 32'h0123_4567, rdata);
    refusal = last_latency;
    if (!last_err) fail("tap write while adapting answered without error");
    note($sformatf("refusal after %0d pclk cycles", refusal));
    for (int n = 0; n < 48; n++)
      core_reset_over_refusal(n % 2, real'(refusal - 4) * pclk_period + real'(n) * 2.1);
    wait_outputs(d0 + WINDOW + 8);
  endtask

  // A move still pending when adaptation stops must not meet the taps that
  // software writes while the core is drained and both streams stand still
  task automatic test_drainmove();
    longint balance;
    int d0 = 40;
    configure(d0, 31, 0, 0);
    cfg_write_held(A_DLL_GAIN, 0);
    cfg_write_held(A_DLL_THRESHOLD, 0);
    cfg_write_held(A_DLL_DWELL, 0);
    resume_streams();
    for (int round = 0; round < 6; round++) begin
      bit single = round % 2 == 1;
      int pause_slots = single ? 12 : 90;
      int d_drained;
      int seen;
      bit taken;
      bit [31:0] status;
      bit [31:0] value;
      bit [31:0] written[2][TAPS];
      int k_single = rnd_range(0, TAPS - 1);

      // late energy: every adapting slot asks for D + 1
      cfg_write_held(A_CTRL, 0);
      wait_outputs(2);
      wait_drained();
      load_taps_late();
      cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
      wait_outputs(72);
      note($sformatf("round %0d: DELAY %0d after %0d later moves, halt with CTRL %s and a pause of %0d slots",
                     round, model.first().delay, model.first().moves_later, single ? "EN | DLL_EN" : "0", pause_slots));

      // halt just after a strobe, stop both streams after the next one
      wait_outputs(1);
      cfg_write(A_CTRL, single ? C_EN | C_DLL : 0);
      wait_outputs(1);
      pause_streams();
      core_cycles(36);
      status_read(status);
      if (!status[S_DRAINED]) fail($sformatf("round %0d: not drained 60 cycles into the pause", round));
      delay_read(d_drained);

      // write while drained, read back in the pause
      for (int k = 0; k < TAPS; k++)
        for (int conj = 0; conj < 2; conj++)
          if (!single || (k == k_single && conj == 0)) begin
            written[conj][k] = rnd();
            tap_write(conj, k, written[conj][k], taken);
            if (!taken) fail($sformatf("round %0d: tap write %s refused while drained", round, hex3(tap_addr(conj, k))));
          end
      check_written(written, single, k_single, "in the pause");
      if (single) core_cycles(12 * 16 - 200);
      else core_cycles(90 * 16 - 900);

      // restart both streams together
      resume_streams();
      wait_outputs(4);
      delay_read(seen);
      if (seen != d_drained)
        fail($sformatf("round %0d: DELAY %0d after the pause, %0d while drained", round, seen, d_drained));
      check_written(written, single, k_single, "after the pause");
      note($sformatf("round %0d: %0d moves dropped at the halt", round, model.first().moves_dropped));
    end
    drain_settle_rounds();
  endtask

  // Pause both streams between the adapting strobe j+1 and strobe j+2, so
  // that the move kept at j+1 completes when the core drains, then resume
  // with EN still set. Strobe j+2 must step the read pointer as after the
  // move, or the block sees a gap.
  task automatic drain_settle_rounds();
    longint balance;
    int d0 = 16;
    int ref_phases[8] = '{0, 0, 3, 7, 12, 9, 14, 0};
    int rx_phases[8] = '{5, 12, 3, 2, 4, 15, 0, 9};
    int settled[2] = '{0, 0};
    rx_mode = 2;
    cfg_write_held(A_CTRL, 0);
    cfg_write_held(A_INIT_DELAY, d0);
    cfg_write_held(A_NCO_FREQ, 32'h0003_0405);
    for (int round = 0; round < 8; round++) begin
      bit late = round % 2 == 0;
      int adapting = 2 + round % 3;
      int failures_then = failures;
      int dir = 0;
      int d_expect;
      int k_wrap;
      int seen;
      bit taken;
      bit [31:0] written;
      bit [31:0] value;
      string direction;
      string outcome;

      // set the phase with the canceller off
      cfg_write_held(A_CTRL, 0);
      wait_outputs(2);
      pause_streams();
      ref_phase = ref_phases[round];
      rx_phase = rx_phases[round];
      wait_drained();
      load_taps(1, 3000);
      load_half_taps(late, 800, 3000, balance);
      resume_streams();
      wait_outputs(3);

      // start and fill the window with the loop held, then adapt
      cfg_write_held(A_CTRL, C_EN | C_DLL);
      wait_outputs(d0 + WINDOW + 4);
      cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
      wait_outputs(adapting);
      pause_streams();

      // the move kept at the last strobe must still be due
      for (int n = 0; n < 2; n++)
        if (model.first().move_strobe[n] == model.first().strobe && model.first().move_kept[n])
          dir = model.first().move_dir[n];
      if (dir == 0) begin
        fail($sformatf("drain round %0d: no kept move due at the pause", round));
        resume_streams();
        continue;
      end
      d_expect = model.first().delay + dir;
      k_wrap = dir > 0 ? TAPS - 1 : 0;

      // halt adaptation in the pause; D moves before DRAINED is set
      cfg_write(A_CTRL, C_EN | C_DLL);
      wait_drained();
      delay_read(seen);
      if (seen != d_expect)
        fail($sformatf("drain round %0d: DELAY %0d when drained, expected %0d", round, seen, d_expect));
      if (model.first().delay != d_expect)
        fail($sformatf("drain round %0d: model D %0d when drained, expected %0d", round, model.first().delay, d_expect));
      tap_read(1, k_wrap, value);
      if (value !== 32'h0)
        fail($sformatf("drain round %0d: wrapped conjugate tap %0d reads %08h when drained", round, k_wrap, value));
      written = {16'(rnd_range(-3000, 3000)), 16'(rnd_range(-3000, 3000))};
      tap_write(0, k_wrap, written, taken);
      if (!taken) fail($sformatf("drain round %0d: tap write refused while drained", round));

      // resume both streams together with EN set
      resume_streams();
      wait_outputs(8);
      expect_delay(d_expect, $sformatf("drain round %0d after the pause", round));
      tap_read(0, k_wrap, value);
      if (value !== written)
        fail($sformatf("drain round %0d: direct tap %0d reads %08h after the pause, written %08h", round, k_wrap,
                       value, written));
      expect_sticky(S_GAP, 0, $sformatf("drain round %0d", round));
      status_clear(32'h1 << S_GAP);
      settled[dir > 0] += 1;
      direction = dir > 0 ? "later" : "earlier";
      outcome = failures == failures_then ? "outputs match" : "outputs differ";
      note($sformatf("drain round %0d: ref at %0d, rx at %0d, %0d adapting slots, %s move to D %0d at the drain, %s",
                     round, ref_phase, rx_phase, adapting, direction, d_expect, outcome));
    end
    if (settled[1] == 0 || settled[0] == 0)
      fail($sformatf("drain rounds: %0d later and %0d earlier moves completed at the drain", settled[1], settled[0]));
  endtask

  task automatic load_taps_late();
    bit taken;
    for (int k = 0; k < TAPS; k++) begin
      int magnitude = k >= 14 && k <= 19 ? 6000 : 40;
      tap_write(0, k, {16'(rnd_range(-magnitude, magnitude)), 16'(rnd_range(-magnitude, magnitude))}, taken);
      if (!taken) fail($sformatf("tap write %0d refused while drained", k));
    end
  endtask

  task automatic check_written(bit [31:0] written[2][TAPS], bit single, int k_single, string what);
    bit [31:0] value;
    for (int k = 0; k < TAPS; k++)
      for (int conj = 0; conj < 2; conj++)
        if (!single || (k == k_single && conj == 0)) begin
          tap_read(conj, k, value);
          if (value !== written[conj][k])
            fail($sformatf("%s tap %0d reads %08h %s, written %08h", conj ? "conjugate" : "direct", k, value,
                           what, written[conj][k]));
        end
  endtask

  // A move requested in the last adapting slot before both streams pause is
  // not judged until slot j+1. Halt in the pause, load every tap while
  // drained, then adapt again with the loop off: D and the taps must stay
  // as written.
  task automatic test_drainjudge();
    int d0 = 100;
    int rounds_kept = 0;
    configure(d0, 31, 0, 0);
    cfg_write_held(A_DLL_GAIN, 0);
    cfg_write_held(A_DLL_THRESHOLD, 0);
    cfg_write_held(A_DLL_DWELL, 0);
    resume_streams();
    for (int round = 0; round < 8; round++) begin
      bit late = round % 2 == 0;
      int adapting = 1 + round % 4;
      int halt_wait = 8 * (round / 2);
      int failures_then = failures;
      int dir = 0;
      int d_drained;
      int seen;
      int differ = 0;
      int shifted = 0;
      bit taken;
      bit [31:0] status;
      bit [31:0] value;
      bit [31:0] written[2][TAPS];
      string direction = late ? "later" : "earlier";

      // load energy on one side with the canceller off
      cfg_write_held(A_CTRL, 0);
      wait_outputs(2);
      wait_drained();
      load_taps_energy(late);
      load_taps(1, 40);

      // fill the window with the loop held, then adapt a few slots
      cfg_write_held(A_CTRL, C_EN | C_DLL);
      wait_outputs(d0 + WINDOW + 4);
      cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
      wait_outputs(adapting);

      // pause both streams right after adapting strobe j
      while ((cycle + 1 - slot_origin) % 16 != 10) @(posedge core_clk);
      streams_on = 0;
      for (int n = 0; n < 2; n++)
        if (model.first().move_strobe[n] == model.first().strobe + 1 && !model.first().move_kept[n])
          dir = model.first().move_dir[n];
      if (dir != (late ? 1 : -1))
        fail($sformatf("judge round %0d: no %s move awaits slot j+1 at the pause", round, direction));

      // halt in the pause, then load every tap while drained
      core_cycles(halt_wait);
      cfg_write(A_CTRL, C_EN | C_DLL);
      core_cycles(60);
      status_read(status);
      if (!status[S_DRAINED])
        fail($sformatf("judge round %0d: STATUS %08h 60 cycles after the halt, not drained", round, status));
      delay_read(d_drained);
      for (int k = 0; k < TAPS; k++)
        for (int conj = 0; conj < 2; conj++) begin
          written[conj][k] = rnd();
          tap_write(conj, k, written[conj][k], taken);
          if (!taken) fail($sformatf("judge round %0d: tap write %s refused while drained", round, hex3(tap_addr(conj, k))));
        end

      // adapt again with the loop off and resume both streams
      cfg_write(A_CTRL, C_EN | C_ADAPT);
      resume_streams();
      wait_outputs(4);
      cfg_write(A_CTRL, C_EN);
      wait_drained();

      // D and every tap must be as written
      delay_read(seen);
      if (seen != d_drained)
        fail($sformatf("judge round %0d: DELAY %0d after the resume, %0d while drained", round, seen, d_drained));
      for (int k = 0; k < TAPS; k++)
        for (int conj = 0; conj < 2; conj++) begin
          int neighbour = k + dir;
          tap_read(conj, k, value);
          if (value !== written[conj][k]) begin
            differ++;
            if (neighbour >= 0 && neighbour < TAPS && value === written[conj][neighbour]) shifted++;
          end
        end
      if (differ > 0)
        fail($sformatf("judge round %0d: %0d of %0d taps differ from their writes, %0d read the write of tap k%s1",
                       round, differ, 2 * TAPS, shifted, dir > 0 ? "+" : "-"));
      expect_sticky(S_GAP, 0, $sformatf("judge round %0d", round));
      if (failures == failures_then) rounds_kept++;
      note($sformatf("judge round %0d: adapting for %0d slots, %s move pending, halt from c(j) + %0d, DELAY %0d then %0d, %0d taps differ",
                     round, adapting, direction, halt_wait + 4, d_drained, seen, differ));
    end
    note($sformatf("%0d of 8 rounds kept D and every tap as written", rounds_kept));
  endtask

  // Clear ADAPT after the adapting strobe j+1 and hold strobe j+2 back by
  // one slot, so that it lands on the cycle in which the core would drain
  // (offset 0) or next to it. The move kept at j+1 must complete at its own
  // strobe and step the read pointer once, or strobe j+3 sees a gap.
  task automatic test_drainedge();
    int d0 = 100;
    int offsets[6] = '{0, 0, -1, -1, 1, 1};
    int edge_rounds = 0;
    configure(d0, 31, 0, 0);
    cfg_write_held(A_DLL_GAIN, 0);
    cfg_write_held(A_DLL_THRESHOLD, 0);
    cfg_write_held(A_DLL_DWELL, 0);
    resume_streams();
    for (int round = 0; round < 6; round++) begin
      bit late = round % 2 == 0;
      int adapting = 2 + round % 3;
      int offset = offsets[round];
      int failures_then = failures;
      int dir = 0;
      int d_expect;
      longint strobe_kept;
      longint strobe_due;
      longint write_done;
      string direction = late ? "later" : "earlier";
      string outcome;

      // load energy on one side with the canceller off
      cfg_write_held(A_CTRL, 0);
      wait_outputs(2);
      wait_drained();
      load_taps_energy(late);
      load_taps(1, 40);

      // fill the window with the loop held, then adapt
      cfg_write_held(A_CTRL, C_EN | C_DLL);
      wait_outputs(d0 + WINDOW + 4);
      cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
      wait_outputs(adapting);

      // find the move kept at strobe j+1
      strobe_kept = model.first().last_rx_cycle;
      for (int n = 0; n < 2; n++)
        if (model.first().move_strobe[n] == model.first().strobe && model.first().move_kept[n])
          dir = model.first().move_dir[n];
      if (dir != (late ? 1 : -1))
        fail($sformatf("edge round %0d: no %s move kept at strobe j+1", round, direction));
      d_expect = model.first().delay + dir;

      // skip one slot on both streams, shift strobe j+2 and clear ADAPT
      ref_skip = 1;
      rx_skip = 1;
      slot_origin += offset;
      cfg_write(A_CTRL, C_EN | C_DLL);
      write_done = cycle;
      if (write_done > strobe_kept + 28)
        fail($sformatf("edge round %0d: ADAPT cleared %0d cycles after strobe j+1", round, write_done - strobe_kept));

      // strobe j+2 must land 32 + offset cycles after strobe j+1
      wait_outputs(1);
      strobe_due = model.first().last_rx_cycle;
      if (strobe_due - strobe_kept != 32 + offset)
        fail($sformatf("edge round %0d: strobe j+2 %0d cycles after strobe j+1, expected %0d", round,
                       strobe_due - strobe_kept, 32 + offset));

      // run on with EN set
      wait_outputs(12);
      expect_delay(d_expect, $sformatf("edge round %0d", round));
      expect_sticky(S_GAP, 0, $sformatf("edge round %0d", round));
      status_clear(32'h1 << S_GAP);
      if (failures == failures_then) edge_rounds++;
      outcome = failures == failures_then ? "outputs match" : "outputs differ";
      note($sformatf("edge round %0d: %0d adapting slots, %s move to D %0d, ADAPT clear at +%0d, strobe j+2 at +%0d, %s",
                     round, adapting, direction, d_expect, write_done - strobe_kept, strobe_due - strobe_kept, outcome));
    end
    note($sformatf("%0d of 6 edge rounds completed the move at its own strobe", edge_rounds));
  endtask

  // Direct taps: the largest energy at logical taps 14 to 19, or 4 to 9
  task automatic load_taps_energy(bit late);
    bit taken;
    int first = late ? 14 : 4;
    for (int k = 0; k < TAPS; k++) begin
      bit [31:0] value = {16'(rnd_range(-40, 40)), 16'(rnd_range(-40, 40))};
      if (k >= first && k < first + 6) value = {16'(12000), -16'(7000)};
      tap_write(0, k, value, taken);
      if (!taken) fail($sformatf("tap write %0d refused while drained", k));
    end
  endtask

  // Back-to-back reads of the tap that wraps while the loop moves every
  // slot or two
  task automatic test_tapwrap();
    longint balance;
    int d0 = 20;
    int reads = 0;
    int moves_seen = 0;
    bit [31:0] value;
    set_echo_default();
    echo_delay = d0;
    configure(d0, 11, 0, 0);
    cfg_write_held(A_DLL_GAIN, 0);
    cfg_write_held(A_DLL_THRESHOLD, 0);
    resume_streams();
    for (int round = 0; round < 8; round++) begin
      bit late = round % 2 == 0;
      int k = late ? 0 : TAPS - 1;
      int moves;
      int errors = failures;
      cfg_write_held(A_CTRL, 0);
      wait_outputs(2);
      wait_drained();
      load_taps(1, 9000);
      load_half_taps(late, 2000, 8000, balance);
      cfg_write_held(A_STEP, rnd_range(9, 12));
      cfg_write_held(A_DLL_DWELL, round / 2 % 2);
      cfg_write_held(A_CTRL, C_EN | C_ADAPT | C_DLL);
      wait_outputs(d0 + WINDOW);
      moves = model.first().moves_later + model.first().moves_earlier;
      for (int n = 0; n < 30; n++) begin
        tap_read(n % 2, k, value);
        reads++;
      end
      moves = model.first().moves_later + model.first().moves_earlier - moves;
      moves_seen += moves;
      note($sformatf("round %0d: %0d reads of tap %0d over %0d %s moves, %s", round, 30, k, moves,
                     late ? "later" : "earlier", failures == errors ? "all before or after a move" : "some wrong"));
      if (moves == 0) fail($sformatf("round %0d: no move during the reads", round));
    end
    note($sformatf("%0d tap reads over %0d moves", reads, moves_seen));
  endtask

  // ------------------------------------------------------------------
  // Main

  string run_names[$];

  initial begin
    realtime limit;
    failures = 0;
    done = 0;
    seed = 1;
    test_name = "workload";
    model = new();
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    // A run may list several tests, each from both resets
    begin
      string name = "";
      for (int n = 0; n < test_name.len(); n++) begin
        if (test_name.getc(n) == 8'h2C) begin
          run_names.push_back(name);
          name = "";
        end else name = {name, string'(test_name.getc(n))};
      end
      run_names.push_back(name);
    end
    foreach (run_names[n]) begin
      test_name = run_names[n];
      if (n > 0) begin
        streams_on = 0;
        core_cycles(40);
        if (model.due.size() != 0) fail("outputs still due at the end");
        stimulus_defaults();
      end
      rand_state = 32'h9E37_79B9 ^ 32'(seed * 7919 + 1);
      void'(rnd());
      note($sformatf("seed %0d", seed));
      bring_up();
      run_test();
    end
    // let the last outputs leave
    streams_on = 0;
    core_cycles(40);
    if (model.due.size() != 0) fail("outputs still due at the end");
    note($sformatf("%0d outputs checked, at most %0d model histories, %0d forks",
                   outputs, model.max_histories, model.forks));
    done = 1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "tapread": test_tapread();
      "fullscale": test_fullscale();
      "corereset": test_corereset();
      "stall": test_stall();
      "tapwrite": test_tapwrite();
      "dll": test_dll();
      "resetsweep": test_resetsweep();
      "random": test_random();
      "cases": test_cases();
      "regs": test_regs();
      "dllhold": test_dllhold();
      "dllphase": test_dllphase();
      "presetcut": test_presetcut();
      "drainmove": test_drainmove();
      "drainjudge": test_drainjudge();
      "drainedge": test_drainedge();
      "tapwrap": test_tapwrap();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  // watchdog
  initial begin
    realtime limit = 2_000_000.0;
    if ($value$plusargs("watchdog_ns=%f", limit)) ;
    #(limit);
    if (!done) begin
      $display("BENCH FAIL watchdog expired in %s", test_name);
      $finish;
    end
  end

endmodule
