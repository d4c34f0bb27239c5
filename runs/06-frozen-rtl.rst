The frozen RTL on the derived outline
=====================================

The third pass from RTL to GDS and sign-off, and the first of the frozen RTL
(commit 57c676a), on the flow of commit f64d527. Synthesis ran at 8 threads
in the second of the first tries below (the same netlist), floorplan to
global routing with ``make`` at 6 threads, and detailed routing and fill at 12
threads with ``ANTENNA_ROUNDS=2``, all in one build folder. The ECO stage did not end
in the time (below), so the final views were written from the filled database
with ``FINAL_FROM=9_fill``, and the sign-off run read those. Timing is at
ss_100C_1v60 unless a corner is named.

What changed from run 05
------------------------

- Synthesis maps register arrays to flip-flops word by word before the generic
  memory passes, which had merged the LMS engines' hold pipelines into wide
  words (six 32-bit taps in one 192-bit word) whose flops no longer carried the
  RTL names. and2_0 is not used: each of the 19 npc.2 markers of run 05 was an
  and2_0 abutting a decap or buffer. The frozen RTL synthesizes to 44,076
  cells and 455,965 um2, and the outline derived from it is 3220.00 by
  1074.40 um (specification, Floorplan), with the [power] sources generated
  again for it.
- The SRAM read capture registers are put at their data pins and held there
  during global placement, instead of being pulled there after it.
- Each SRAM clock pin has a buffer of its own beside the pin, on the parent net
  of the nearest leaf buffer; the delay-line banks' gated read clocks, which
  have no tree, get it on the gated net.
- No pin is placed within 3 um of a met4 strap on the south and north edges.
- The ECO stage repairs setup by sizing and pin swaps over every failing
  endpoint, checks slew and load again with placement estimates for the nets it
  created, and finds the instance that DRT-1231 names with the log's escaped
  brackets.

First tries in this session
---------------------------

Two runs went before this one and were stopped at global routing:

- The flow of run 05 on the frozen RTL (44,119 cells) placed at -0.132 ns and
  came out of the clock tree stage at -0.137 ns (15 endpoints).
- The flow with all the changes above except the capture registers held during
  global placement (they were pulled to their pins after it) placed at
  +0.230 ns and reached +0.124 ns after the clock tree, but global routing
  estimated -1.215 ns over 709 endpoints, with overflow 31. The worst path
  started at ``u_filter.u_mac_co.x_i_d1[12]``, a capture register of the tap
  bank ``u_bank_co``, pulled to the bank's pin at (1972, 438) um while the
  multiplier it feeds had been placed at (3096, 881) um: 1.57 ns of wire
  before the first gate. Holding the capture registers during global placement
  gave the placer that information; the same netlist then reached global
  routing at -0.905 ns over 472 endpoints with overflow 2.

What the tools said
-------------------

=============  ========  ==========================  =========  ==========================
Stage          Time (s)  core_clk WNS / TNS (ns)     pclk WNS   Other
=============  ========  ==========================  =========  ==========================
synth          104                                              44,076 cells
global_place   524       -3.858 / -67.7              -0.017     ideal clocks, 352 capture registers held
place          230       +0.140 / 0                  +0.360     ideal clocks
chains         42        -2.128 / -50.3              +0.330     scan wires not repaired
cts            415       +0.201 / 0                  +0.610     hold met at ss, tt, ff
global_route   714       -0.905 / -52.3              +0.005     overflow 13, then 2
detail_route   6807      -0.488 / -9.4 (all)                    0 markers, 24 antenna nets
fill           66
eco            stopped                                          routing did not converge
final          50                                               from 9_fill, GDS streamed
=============  ========  ==========================  =========  ==========================

The figures of the last three rows are over all path groups, from the flow's
own extraction with the kit's nominal rules. The utilization was 41.34% placed,
43.56% after global routing and 44.19% routed (617,368 um2 of cells with taps).

Detailed routing reached zero markers in 9 passes (42,227, 21,791, 19,913,
1,802, 135, 19, 4, 4, 0), about 35 minutes. The first antenna round found 767
violations and put in 3,278 diodes; the router started again at 37,663 markers
and reached zero in 13 passes. The second found 79 and put in 227 diodes; zero
markers again after 11 passes, with 24 nets (34 pins) left over the antenna
ratio. The stage took 113 minutes in all.

Global routing overflowed by 13 edges before repair and 2 after, both in the
row of global-routing cells along the tap banks' top edge (y 441.6 um), at the
dout1 pins of ``u_bank_co`` and ``u_bank_do``, where the macro leaves a
capacity of 0 to 2 tracks. The south channel and the middle band are clear.

The ECO stage read the routing stage's SPEF and found 84 slew and 6
capacitance misses, which it repaired (51 cells resized, 22 buffers), 19 hold
endpoints (15 buffers) and 154 setup endpoints, which sizing and pin swaps
alone brought from -0.115 ns to +0.105 ns in its own timing (18 cells sized
up, 9 pin swaps). Estimated from placement, the new nets showed 8 slew and 1
capacitance misses, repaired with 7 buffers. Legalization moved or changed 114
cells and 324 nets were unrouted. The router then stopped at once with
DRT-1231 on ``u_nco.advance_term[22]``'s RESET_B, an unchanged cell beside a
new one. The first try of the stage failed there, because it looked for the
instance without the log's backslashes (fixed in f64d527). On the second try
it unrouted the cell's 6 nets and routed again, but that routing began at
53,933 markers, a routing of the whole block, and after 17 passes it still had
1,952 (53,933, 29,069, 26,807, 4,718, 2,455, then 2,254 down to 1,952 over
twelve passes). It was stopped there, after about an hour, so that the
sign-off run could end in the session.

Own checks on this layout
-------------------------

On the final views (from ``9_fill``), in a clean clone of commit f64d527 whose
build folder held them:

- ``make check-gates``: the scan shift passes through all 8 chains (6,394
  flops: seven of 883 or 884 on core_clk, 210 on pclk, 256 bits each, no
  mismatch, and the chains agree with the stitching report); the four-state
  reset simulation passes; each fails on its damaged input as it must.
- ``make clocks``: no clock-tree pin over 1.5 ns at any corner or mode (worst
  0.653 ns at ss, at ``clkbuf_regs_0_core_clk/A``); core_clk insertion delay
  4.107 to 4.629 ns at ss (spread 0.523 ns), 2.303 to 2.638 ns at tt;
  utilization 44.19%.
- ``make correlation`` (on 7_global_route and 8_route): FAIL, median error
  5.90% against 5%; 98.8% of the 500 paths within 10% (passes); mean +5.60%,
  the estimate high. The global routes total 4.34 m, the detailed ones
  3.41 m. A per-layer fit to this layout's extraction (``gen_layer_rc.py``
  run to a folder of its own, not committed) differs from the committed one by
  at most 5% per layer, so the bias is in the route lengths, not the RC.
- ``make margins``: FAIL, the clock tree stage loses 1.106 ns against 0.60 ns
  and detailed routing 0.371 ns against 0 (specification, Stage margins).

The sign-off run
----------------

``signoff run signoff/pcc.toml --record``, at -j 8, from the same clone, with
the pending rows of run 05, gave::

    OPEN  antenna      fail nets: 24 nets break an antenna rule: _33012_ on met2 at place6633/A (ratio 568.52, at most 400.00) and 23 more
    OPEN  electrical   fail slew/func/ss_100C_1v60: 40 pins over; worst u_bank_de.u_sram/din0[7] 2.276 ns (at most 1.5)
                       fail capacitance/func/ss_100C_1v60: 3 pins over; worst _63855_/Y 99.83 fF (at most 82.41)
    OPEN  slack        fail setup/func/ss_100C_1v60: -0.85904 ns, u_filter.first_d2$_DFF_P_/Q to sum_q[20]$_DFF_P_/D; 36 of 13814 endpoints miss
    FAIL  routing      fail pending/*: nothing fails under the pending row pcc:routing: remove the row
    FAIL  clocks       fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row ...: remove the row
    FAIL  lvs          fail pending/*: nothing fails under the pending row pcc:lvs: remove the row
    OPEN  rtl          fail registers: 1083 of 6422 registers' next states differ from the RTL: u_lms_even.hold_conj[0] ...
    FAIL  drc          fail pending/*: nothing fails under the pending row pcc:drc: remove the row
    SIGNOFF FAIL pcc (not signed off): 20 passed; failed: routing, drc, lvs, clocks; open: rtl, antenna, slack, electrical

Passed: design, size, structure, grid, crossings, placement, equiv,
parasitics, corners, bench, macros, power (112.4 mW), coverage, exceptions,
constrained, sdc, gatesim, ir, mutants and goals; lock is not applicable in a
clone. Hold is met at every corner and mode (worst +0.032 ns). Routing, lvs,
drc and the clock-pin slew at typical now pass: their only failures are the
pending rows of run 05, which nothing fails under, so those rows are removed.
The routing short at the south pin, the LVS short, the 19 npc.2 markers and
the 164.9 ps clock-pin slew of run 05 are gone. Slew and load now fail at ss
only (run 05: at all three corners).

With those rows removed (this commit's ``signoff/pending``), ``signoff run
--only routing,lvs,clocks,drc`` with an output folder of its own, on the same
views, gave::

    PASS  clocks       16 of 16 items passed, 243 s
    PASS  routing      6 of 6 items passed, 321 s
    PASS  lvs          11 of 11 items passed, 828 s
    PASS  drc          3 of 3 items passed, 1594 s
    SIGNOFF PARTIAL pcc (not signed off): 4 passed

So 24 of the sign-off checks pass on this layout; rtl, antenna, slack and
electrical are open.

Diagnosis
---------

Holding the SRAM capture registers during global placement is what brought
global routing from -1.215 ns (709 endpoints, overflow 31) to -0.905 ns (472
endpoints, overflow 2) on the same netlist: the placer put the multipliers and
the delay-lock loop's sums near the registers that feed them.

The ECO stage is the open step. Its repairs work with the routed parasitics
(setup from -0.115 ns to +0.105 ns by sizing alone, 84 slew and 6 load misses
repaired), but its routing did not. The router's first call stopped with
DRT-1231 at a pin of an unchanged cell beside a new one, and the retry routed
the whole block again from 53,933 markers and was still at 1,952 after 17
passes: after the failed call, the block's routes were not kept. The stage
must not reach DRT-1231 in the first place (keep new and resized cells from
taking the pin access of their neighbours, or move the new neighbour and
legalize again), or must restart from the filled database when it does.

Without the ECO, sign-off setup is -0.859 ns over 36 endpoints. The worst path
ends in the delay-lock loop's energy sum ``sum_q[20]`` behind a nor3_1 that
drives 26 fF with 1.31 ns of slew, the kind of path the ECO's sizing repaired.
The 40 slew and 3 load misses at ss are on wires that the routing made longer
than their estimate (the worst at ``u_bank_de.u_sram/din0[7]``), which the ECO
stage found and repaired with the routed parasitics.

The rtl check now matches every pipeline register by name. What is left comes
from flip-flops that synthesis merged because they hold the same value: the
odd LMS engine's ``hold_valid[1]`` to ``[5]`` into the even engine's, the
three tap banks' ``read1_active`` into one, and ``u_window_direct.first``. The
registers those enable no longer compare one to one (481 differ, 602
unmatched). equiv and gatesim pass, and the bench passes on the netlists.

Antenna repair needs more than two rounds here: 767 nets, then 79, then 24,
at about 25 to 45 minutes of routing per round on 12 threads.

The remaining global-route overflow (2) is in the row of global-routing cells
along the tap banks' top edge, where the macro leaves 0 to 2 tracks at the
dout1 pins. The global-route estimate is 5.6% above extraction on average,
because the global routes are 27% longer than the detailed ones; this is most
of the clock tree stage's 1.1 ns loss to global routing.

What follows
------------

- Make the ECO stage's routing keep the block's routes: avoid DRT-1231 by
  keeping new and resized cells off their neighbours' pin access, and restart
  from the filled database instead of retrying on a routing that failed. Then
  run the ECO stage and the final views from the filled database of this run
  (the stages before it are unchanged) and sign off again.
- Keep equivalent flip-flops apart in synthesis, so that every RTL register
  has its own flop, for the rtl check.
- Give antenna repair a third round, or repair the last nets in the ECO stage.
- Raise the clock tree stage's margin to the measured loss, or correct the
  global-route estimate's length bias, and clear the last two overflowed
  global-routing cells at the tap banks' top edge.
