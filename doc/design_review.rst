Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Bench runs are
named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At about 100 cells per tap, tuning T to 36,000 cells gives T = 40. A pass
       then takes 20 cycles against a 16-cycle slot, every second strobe is an
       overrun and adaptation never runs.
     - serious
     - T is at most 32 at 5 Msps. It stays at 32 unless the first synthesis is
       above 36,000 cells and a lower T comes nearer; otherwise the size table
       is corrected. The first synthesis counted 41,850 cells at T = 32, so T
       is 24, and the size table is corrected to the 44,394 cells counted
       there.
     - ``workload`` at one sample every 16 cycles, its ``sample_cycles`` and
       ``taps_per_branch`` figures against the specification's goals
   * - R2
     - LMS writes to one bank run from 14 cycles into a slot to 13 cycles into
       the next, so an APB tap read that waits for a write-free slot is never
       granted.
     - serious
     - A tap read is served on port 0 in any cycle without an LMS write to that
       bank, with a latency bound of 32 ``pclk`` cycles.
     - ``apb_taps``: reads during full-rate adaptation, with the streams
       stopped and across a core reset, latency and data checked
   * - R3
     - A full-scale reference rotated by 45 degrees reaches 2895 and overflows
       12 bits. Negating Q = -2048 for the conjugate branch wraps.
     - serious
     - The derotator rounds to 13 bits, the windows and the filter carry 13-bit
       samples, and the conjugate is folded into the MAC's signs.
     - ``rotation``: full-scale reference through every table phase, Q = -2048,
       both CONJ_TX settings, bit-exact
   * - R4
     - A core reset alone restarts both pointers together, D becomes -1, the
       read reaches unwritten words and the echo falls outside the taps.
     - serious
     - INIT_DELAY sets the read pointer at every start, including the first
       strobe after a core reset, and the pass waits for D + T + 1 new samples.
     - ``resets``: core reset alone in mid-traffic at a known residual delay,
       pass-through length and reconvergence checked
   * - R5
     - A 3-slot reference stall at D = 6 takes D to 3 and stale samples enter
       the window. A received stall lets the writes overrun unread samples.
     - serious
     - The pointer distance is checked at every strobe. A mismatch sets
       STATUS.GAP and restarts with the tracked D and its matching NCO phase.
     - ``gaps``: a reference stall and a received stall, status and recovery
       against the model
   * - R6
     - A clear in mid-traffic puts two writes on one port 0 in a cycle. A tap
       write just after a halt is overwritten by an in-flight update. A port 0
       write can meet the filter's read of the same word.
     - serious
     - Tap writes and CLEAR are taken only when drained, else answered with
       ``pslverr``, and never on the word that port 1 reads in that cycle.
     - ``tap_writes``: write right after a halt, write while adapting, write
       after the drain, CLEAR in mid-traffic
   * - R7
     - A received strobe in the first cycle after reset reads every tap before
       the sweep, and the delay-lock integrator goes unknown.
     - minor
     - y is zero and the loop is held until the sweep has ended and the window
       is full. The integrator starts from zero when adaptation starts.
     - four-state simulation after reset, gate-level simulation from random
       memory contents
   * - R8
     - The loop needs eight real squares for both branches but the plan had
       four squarers.
     - minor
     - The loop uses the direct branch only, which needs the four squarers.
     - ``drift``: a drifting residual delay, every move checked
   * - R9
     - In R0 the west pair of tap banks faces its write port away from the
       engines and the south channel needs 70 to 120 nets under one bank,
       over met3's 58 tracks.
     - minor
     - The west pair is mirrored (MY), so every port 0 faces the centre, and the
       south channel is budgeted for write data and readback.
     - floorplan check in CI (macro orientations) and the congestion map at
       global route
   * - R10
     - The 45% utilization is not the sign-off command's ``utilisation_pct``,
       which counts the macros and reads about 78%.
     - minor
     - 45% is the project's own figure, cells over the core outside the macros
       and their keep-outs, measured by the project's floorplan check.
     - floorplan check in CI

Second review
-------------

These cases were found by reading the plan. Each held for the plan, and each
fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With e(n) updating the taps of parity n, n - k is always even, so only
       even-numbered reference samples ever act as regressors. A reference 0,
       A, 0, -A never moves a tap, and a two-sample-per-symbol signal with
       symbols on odd samples diverges.
     - serious
     - Errors 0 and 1 of every four update both banks of the direct branch,
       errors 2 and 3 both banks of the conjugate branch, so every tap sees
       odd and even regressors. Engine 0 serves the even banks and engine 1 the
       odd banks. The update rate and the two-sample delay are unchanged; a
       bank's write runs grew to 32 cycles at T = 32 (12 at T = 24), so the APB
       tap latency bound is 32 ``pclk`` cycles. Strict alternation by sample parity, the first fix
       tried, still gave each tap one regressor parity and failed this case.
     - ``review_cases``: reference with zero even samples converges
   * - S2
     - A received gap of 40 samples at D = 1000 moves D to 1040, inside the
       limits, so nothing is flagged and the echo leaves the taps for good.
     - serious
     - Any change of the pointer distance is a gap. The read pointer is set
       back from the tracked D with its NCO phase, and the pass waits for
       D + T + 1 new samples.
     - ``review_cases`` and ``gaps``: gaps inside the limits, status and
       recovery
   * - S3
     - The conjugate branch conjugates the derotated sample, x* e^(+j phi), but
       the modulator's image turns with the Doppler shift as x* e^(-j phi). At
       5 kHz the taps would have to turn at 10 kHz, so the image stays.
     - serious
     - CTRL.CONJ_TX selects a second window holding x e^(+j phi), whose
       conjugate is the modulator's image. One image model serves at a time;
       cancelling the receiver's and the modulator's images together is not
       provided.
     - ``review_cases``: modulator image under Doppler with CONJ_TX = 1
   * - S4
     - While software loads taps with adaptation halted, the loop can move the
       pointer half way, so the remaining taps land one sample off and the
       wrapped tap ignores its write.
     - serious
     - The loop and its integrator are held whenever adaptation is halted. An
       APB write or the sweep ends a tap's reads-as-zero state.
     - ``review_cases``: tap load with the loop enabled, DELAY unchanged
