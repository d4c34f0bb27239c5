// Slot sequencer
module pcc_sequencer
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Strobes
  input  logic        rx_accept,
  input  logic        strobes_open,
  input  logic        rx_overrun,
  input  logic        ref_accept,
  input  logic [10:0] write_pointer,

  // Live configuration
  input  logic        cfg_en,
  input  logic        cfg_adapt,
  input  logic        cfg_dll_en,
  input  logic        cfg_conj_tx,
  input  logic [4:0]  cfg_step_shift,
  input  logic [10:0] cfg_init_delay,
  input  logic [31:0] cfg_nco_freq,
  input  logic [5:0]  cfg_dll_gain,
  input  logic [30:0] cfg_dll_threshold,
  input  logic [15:0] cfg_dll_dwell,

  // Configuration taken at the last accepted strobe
  output logic        slot_conj_tx,
  output logic        slot_dll_en,
  output logic [4:0]  slot_step_shift,
  output logic [31:0] slot_nco_freq,
  output logic [5:0]  slot_dll_gain,
  output logic [30:0] slot_dll_threshold,
  output logic [15:0] slot_dll_dwell,

  // Slot state
  output logic [5:0]  slot_cycle,
  output logic        slot_parity,
  output logic        slot_conj,
  output logic        slot_adapting,
  output logic        slot_prev_adapting,
  output logic        slot_gap,
  output logic        strobe,
  output logic        restart,
  output logic [10:0] read_pointer,
  output logic [10:0] delay,
  output logic [1:0]  read_count,
  output logic [TAP_BITS-1:0] base,

  // Delay-lock moves
  input  logic        move_request,
  input  logic        move_later,
  input  logic        move_parity,
  output logic        limit_event,
  output logic        gap_event,

  // Port 1 reads
  output logic        read_active,
  output logic [WORD_BITS-1:0] read_word,
  output logic        read_next_active,
  output logic [WORD_BITS-1:0] read_next_word,

  // Window selects
  output logic [TAP_BITS-1:0] select_even,
  output logic [TAP_BITS-1:0] select_odd,

  // Captured taps
  output logic        capture_valid,
  output logic        capture_first,
  output logic        capture_last,
  output logic [WORD_BITS-1:0] capture_word,
  output logic        capture_conj,
  output logic        capture_parity,
  output logic        capture_dll,
  output logic        capture_late_even,
  output logic        capture_late_odd,
  output logic        capture_wrap_even,
  output logic        capture_wrap_odd,
  output logic [3:0]  capture_stale,

  // Pass result
  output logic        slot_valid,
  output logic        pass_valid_final,

  // Tap writes that end a reads-as-zero state
  input  logic        lms0_write,
  input  logic        lms0_conj,
  input  logic        lms0_clear,
  input  logic        lms0_parity,
  input  logic [WORD_BITS-1:0] lms0_word,
  input  logic        lms1_write,
  input  logic        lms1_conj,
  input  logic        lms1_clear,
  input  logic        lms1_parity,
  input  logic [WORD_BITS-1:0] lms1_word,
  input  logic        access_clear,
  input  logic        access_clear_conj,
  input  logic [TAP_BITS-1:0] access_clear_tap,
  output logic [TAPS-1:0] stale_direct,
  output logic [TAPS-1:0] stale_conj,

  // Clear sweep
  input  logic        sweep_start,
  input  logic        lms_busy,
  output logic        sweep_launch,
  output logic [WORD_BITS-1:0] sweep_word,
  output logic        sweeping,

  // Live status
  output logic        drained
);

  localparam logic [11:0] WINDOW_FILL = 12'(WINDOW);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS - 1);

  // Hold DRAINED off for the 32 cycles that the interface gives. The engines issue
  // the last write of a pass 25 cycles after its strobe at T = 24, 29 at T = 32.
  localparam int DRAIN_CYCLES = 32;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  logic        slot_en;
  logic [31:0] held_nco_freq;
  logic        parity_next;
  logic        conj_next;
  logic [1:0]  pending_valid;
  logic [1:0]  pending_later;
  logic        move_now;
  logic        move_now_later;
  logic        drain_point;
  logic        move_settle;
  logic        settled_valid;
  logic        settled_later;
  logic        step_move;
  logic        step_later;
  logic        request_keep;
  logic [10:0] delay_moved;
  logic [10:0] read_stepped;
  logic [10:0] write_now;
  logic [10:0] distance;
  logic        start;
  logic        gap;
  logic        restart_now;
  logic [10:0] delay_new;
  logic [10:0] read_start;
  logic [10:0] read_gap;
  logic [11:0] fill;
  logic [11:0] fill_now;
  logic [11:0] fill_need;
  logic        valid_base;
  logic        pass_valid;
  logic        pass_done;
  logic        previous_valid;
  logic [1:0]  suppress;
  logic        adapt_now;
  logic [DRAIN_BITS-1:0] drain_count;
  logic [TAP_BITS-1:0] move_tap;
  logic        blocked_valid;
  logic        blocked_parity;
  logic [TAP_BITS-1:0] blocked_tap;
  logic [11:0] delay_future;
  logic [11:0] delay_request;
  logic        request_ok;
  logic        context_conj;
  logic        context_parity;
  logic        context_dll;
  logic        select_active;
  logic [WORD_BITS-1:0] select_word;
  logic        select_conj;
  logic        select_parity;
  logic        select_dll;
  logic [3:0]  select_stale;
  logic [TAPS-1:0] stale_direct_next;
  logic [TAPS-1:0] stale_conj_next;
  logic        lms0_clear_ok;
  logic        lms1_clear_ok;
  logic [TAP_BITS-1:0] lms0_tap;
  logic [TAP_BITS-1:0] lms1_tap;

  // Index the strobe being taken
  assign parity_next = ~slot_parity;

  // Update the conjugate branch when j mod 4 is 2 or 3
  assign conj_next = parity_next ? slot_conj : ~slot_conj;

  // Apply a move due at this strobe
  assign move_now = pending_valid[parity_next];
  assign move_now_later = pending_later[parity_next];
  assign move_tap = move_now_later ? base : tap_sub(base, TAP_BITS'(1));

  // The core drains in this cycle. A kept move due at the next strobe completes
  // here; both streams must have paused, and the strobe then only steps the read
  // pointer, because its reads were made in the slot before. A move whose slot
  // j+1 has not begun is dropped here.
  assign drain_point = ~rx_accept & ~cfg_adapt & (drain_count <= DRAIN_BITS'(1));
  assign move_settle = move_now & drain_point;

  assign step_move = move_now | settled_valid;
  assign step_later = settled_valid ? settled_later : move_now_later;

  always_comb begin
    delay_moved = delay;
    read_stepped = read_pointer + 11'd1;
    if (move_now) begin
      delay_moved = move_now_later ? delay + 11'd1 : delay - 11'd1;
    end
    if (step_move) begin
      read_stepped = step_later ? read_pointer : read_pointer + 11'd2;
    end
  end

  // Check start and gap
  assign write_now = write_pointer + {10'd0, ref_accept};
  assign distance = write_now - read_stepped;
  assign start = cfg_en & ~slot_en;
  assign gap = cfg_en & slot_en & (distance != delay_moved);
  assign restart_now = start | gap;
  assign delay_new = start ? cfg_init_delay : delay_moved;

  // Form both restart pointers beside the gap check
  assign read_start = write_now - cfg_init_delay;
  assign read_gap = write_now - delay_moved;

  // Check the window fill since the last start or gap
  assign fill_now = (fill == 12'hFFF) ? fill : fill + {11'd0, ref_accept};
  assign fill_need = {1'b0, delay_moved} + WINDOW_FILL;
  assign valid_base = cfg_en & ~restart_now & (fill_now >= fill_need);

  // Judge the update
  assign pass_done = read_active & (read_word == LAST_WORD);
  assign adapt_now = cfg_en & cfg_adapt & previous_valid & valid_base & (suppress == 2'd0);

  // Follow the configured F until strobes are accepted after a core reset, then take it
  // at each received strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_nco_freq <= 32'd0;
    end else if (rx_accept || !strobes_open) begin
      held_nco_freq <= cfg_nco_freq;
    end
  end

  assign slot_nco_freq = held_nco_freq;

  // Take the slot configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_en <= 1'b0;
      slot_conj_tx <= 1'b0;
      slot_dll_en <= 1'b0;
      slot_step_shift <= 5'd12;
      slot_dll_gain <= 6'd16;
      slot_dll_threshold <= 31'h0001_0000;
      slot_dll_dwell <= 16'd64;
    end else if (rx_accept) begin
      slot_en <= cfg_en;
      slot_conj_tx <= cfg_conj_tx;
      slot_dll_en <= cfg_dll_en;
      slot_step_shift <= cfg_step_shift;
      slot_dll_gain <= cfg_dll_gain;
      slot_dll_threshold <= cfg_dll_threshold;
      slot_dll_dwell <= cfg_dll_dwell;
    end
  end

  // Track slot timing and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 6'd63;
      slot_parity <= 1'b1;
      slot_conj <= 1'b1;
      slot_adapting <= 1'b0;
      slot_prev_adapting <= 1'b0;
      slot_gap <= 1'b0;
      strobe <= 1'b0;
      restart <= 1'b0;
      read_pointer <= 11'd0;
      delay <= 11'd0;
      base <= '0;
      fill <= 12'd0;
      suppress <= 2'd0;
      gap_event <= 1'b0;
    end else begin
      strobe <= rx_accept;
      restart <= rx_accept & restart_now;
      gap_event <= rx_accept & gap;
      if (rx_accept) begin
        slot_cycle <= 6'd1;
        slot_parity <= parity_next;
        slot_conj <= conj_next;
        slot_adapting <= adapt_now;
        slot_prev_adapting <= slot_adapting;
        slot_gap <= gap;
        delay <= delay_new;
        read_pointer <= start ? read_start : (gap ? read_gap : read_stepped);
        fill <= restart_now ? 12'd0 : fill_now;
        if (move_now) begin
          base <= move_now_later ? tap_add(base, TAP_BITS'(1)) : tap_sub(base, TAP_BITS'(1));
        end
        if (suppress != 2'd0) begin
          suppress <= suppress - 2'd1;
        end
      end else begin
        if (slot_cycle != 6'd63) begin
          slot_cycle <= slot_cycle + 6'd1;
        end
        if (move_settle) begin
          delay <= delay_moved;
          base <= move_now_later ? tap_add(base, TAP_BITS'(1)) : tap_sub(base, TAP_BITS'(1));
        end
        fill <= fill_now;
        if (rx_overrun) begin
          suppress <= 2'd2;
        end
      end
    end
  end

  // Queue delay-lock moves by the parity of the strobe they take effect at
  always_comb begin
    delay_future = {1'b0, delay};
    for (int n = 0; n < 2; n++) begin
      if (pending_valid[n]) begin
        delay_future = pending_later[n] ? delay_future + 12'd1 : delay_future - 12'd1;
      end
    end
    delay_request = move_later ? delay_future + 12'd1 : delay_future - 12'd1;
  end

  assign request_ok = (delay_request >= 12'(DELAY_MIN)) & (delay_request <= 12'(DELAY_MAX));

  // Keep a move only if the slot after its request adapts. A request made after
  // that slot's strobe is judged by the slot's own flag.
  assign request_keep = rx_accept ? adapt_now : ((move_parity == slot_parity) | slot_adapting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 2'b00;
      pending_later <= 2'b00;
      settled_valid <= 1'b0;
      settled_later <= 1'b0;
      limit_event <= 1'b0;
    end else begin
      limit_event <= move_request & ~request_ok;
      if (rx_accept) begin
        pending_valid[parity_next] <= 1'b0;
        settled_valid <= 1'b0;
        if (!adapt_now) begin
          pending_valid[slot_parity] <= 1'b0;
        end
      end
      if (move_settle) begin
        pending_valid[parity_next] <= 1'b0;
        settled_valid <= 1'b1;
        settled_later <= move_now_later;
      end
      if (drain_point) begin
        pending_valid[slot_parity] <= 1'b0;
      end
      if (move_request & request_ok & request_keep) begin
        pending_valid[move_parity] <= 1'b1;
        pending_later[move_parity] <= move_later;
      end
    end
  end

  // Read ahead for the next strobe
  always_comb begin
    read_count = 2'd1;
    if (pending_valid[~slot_parity]) begin
      read_count = pending_later[~slot_parity] ? 2'd0 : 2'd2;
    end
  end

  // Judge the passes; a sweep forces y to zero but leaves the update rules alone
  assign previous_valid = slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      pass_valid <= 1'b0;
      pass_valid_final <= 1'b0;
    end else begin
      if (rx_accept) begin
        slot_valid <= valid_base;
        pass_valid <= valid_base & ~sweeping;
      end else if (read_active & sweeping) begin
        pass_valid <= 1'b0;
      end
      if (pass_done) begin
        pass_valid_final <= pass_valid & ~sweeping;
      end
    end
  end

  // Count down the updates in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (rx_accept & adapt_now) begin
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  // Hold DRAINED off until every pending move has completed or been dropped, so
  // that D and the tap base never change while it is set
  assign drained = ~cfg_adapt & (drain_count == '0) & ~move_now & ~pending_valid[slot_parity];

  // Step the port 1 reads
  assign read_next_active = rx_accept | (read_active & (read_word != LAST_WORD));
  assign read_next_word = rx_accept ? '0 : read_word + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_word <= '0;
      context_conj <= 1'b0;
      context_parity <= 1'b0;
      context_dll <= 1'b0;
      select_active <= 1'b0;
      select_word <= '0;
      select_conj <= 1'b0;
      select_parity <= 1'b0;
      select_dll <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      capture_word <= '0;
      capture_conj <= 1'b0;
      capture_parity <= 1'b0;
      capture_dll <= 1'b0;
    end else begin
      read_active <= read_next_active;
      if (read_next_active) begin
        read_word <= read_next_word;
      end
      if (rx_accept) begin
        context_conj <= conj_next;
        context_parity <= parity_next;
        context_dll <= adapt_now & cfg_dll_en;
      end
      select_active <= read_active;
      select_word <= read_word;
      select_conj <= context_conj;
      select_parity <= context_parity;
      select_dll <= context_dll;
      capture_valid <= select_active;
      capture_first <= select_active & (select_word == '0);
      capture_last <= select_active & (select_word == LAST_WORD);
      capture_word <= select_word;
      capture_conj <= select_conj;
      capture_parity <= select_parity;
      capture_dll <= select_dll;
    end
  end

  // Map physical taps to window entries, k = (p - b) mod T
  always_ff @(posedge clk) begin
    select_even <= tap_sub({read_word, 1'b0}, base);
    select_odd <= tap_sub({read_word, 1'b1}, base);
    capture_late_even <= (select_even >= TAP_BITS'(TAPS / 2));
    capture_late_odd <= (select_odd >= TAP_BITS'(TAPS / 2));
    capture_wrap_even <= (select_even == TAP_BITS'(TAPS - 1));
    capture_wrap_odd <= (select_odd == TAP_BITS'(TAPS - 1));
    capture_stale <= select_stale;
  end

  // Look the flags up with the read address, because a move at the next
  // strobe sets them while the last word of this pass is still on its way
  always_ff @(posedge clk) begin
    select_stale[0] <= stale_direct[{read_word, 1'b0}];
    select_stale[1] <= stale_direct[{read_word, 1'b1}];
    select_stale[2] <= stale_conj[{read_word, 1'b0}];
    select_stale[3] <= stale_conj[{read_word, 1'b1}];
  end

  // Sweep all banks, never on the word port 1 reads
  assign sweep_launch = sweeping & ~lms_busy & ~(read_next_active & (read_next_word == sweep_word));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_start) begin
      sweeping <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_launch) begin
      sweep_word <= sweep_word + 1'b1;
      if (sweep_word == LAST_WORD) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Keep in-flight writes of the pass before a move from ending its state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked_valid <= 1'b0;
      blocked_parity <= 1'b0;
      blocked_tap <= '0;
    end else if (rx_accept) begin
      blocked_valid <= move_now;
      blocked_parity <= slot_parity;
      blocked_tap <= move_tap;
    end
  end

  assign lms0_tap = {lms0_word, 1'b0};
  assign lms1_tap = {lms1_word, 1'b1};
  assign lms0_clear_ok = lms0_write & lms0_clear & ~(blocked_valid & (lms0_parity == blocked_parity) & (lms0_tap == blocked_tap));
  assign lms1_clear_ok = lms1_write & lms1_clear & ~(blocked_valid & (lms1_parity == blocked_parity) & (lms1_tap == blocked_tap));

  // Update the reads-as-zero flags
  always_comb begin
    stale_direct_next = stale_direct;
    stale_conj_next = stale_conj;
    if (lms0_clear_ok) begin
      if (lms0_conj) begin
        stale_conj_next[lms0_tap] = 1'b0;
      end else begin
        stale_direct_next[lms0_tap] = 1'b0;
      end
    end
    if (lms1_clear_ok) begin
      if (lms1_conj) begin
        stale_conj_next[lms1_tap] = 1'b0;
      end else begin
        stale_direct_next[lms1_tap] = 1'b0;
      end
    end
    if (access_clear) begin
      if (access_clear_conj) begin
        stale_conj_next[access_clear_tap] = 1'b0;
      end else begin
        stale_direct_next[access_clear_tap] = 1'b0;
      end
    end
    if (sweep_launch) begin
      stale_direct_next[{sweep_word, 1'b0}] = 1'b0;
      stale_direct_next[{sweep_word, 1'b1}] = 1'b0;
      stale_conj_next[{sweep_word, 1'b0}] = 1'b0;
      stale_conj_next[{sweep_word, 1'b1}] = 1'b0;
    end
    if (move_now & (rx_accept | move_settle)) begin
      stale_direct_next[move_tap] = 1'b1;
      stale_conj_next[move_tap] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_direct <= '0;
      stale_conj <= '0;
    end else begin
      stale_direct <= stale_direct_next;
      stale_conj <= stale_conj_next;
    end
  end

endmodule
