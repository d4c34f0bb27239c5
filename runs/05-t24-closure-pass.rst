T = 24 and the first closure pass
=================================

The second pass from RTL to GDS and sign-off, on the RTL of commit 35f8e33
(T = 24). Synthesis to global routing ran with ``make`` at 8 threads on the
flow of commit c2d5a05. Detailed routing, fill, ECO and final views ran stage by
stage from the same global-route database, on the flow of commit f90da7d, at 5
threads and with ``ANTENNA_ROUNDS=0``, in a build folder of their own. A run of
``make`` at 10 threads with antenna repair went on beside it and was stopped in
its second repair round for time. The sign-off run read the views of the first.
Timing is at ss_100C_1v60 unless a corner is named.

What changed from run 04
------------------------

- RTL at T = 24, with the tap read data selected a cycle after its capture and
  the delay-lock loop's energy sums split. Synthesis keeps registers apart from
  memory read ports (``-nordff``): 44,394 cells, 0.453 mm2.
- Wires are estimated with the per-layer RC fitted to run 04's parasitics
  (``flow/layer_rc.tcl``), which has twice the kit-derived wire resistance.
- The place stage pulls each SRAM read capture register to its data pins.
  The floorplan keeps rows under each tap bank's dout0 pins for them, under a
  soft blockage, and the met5 straps start with VPWR at 6 um and VGND at 31 um,
  so that both cross those rows.
- Per-stage setup margins (placement 0.3 ns, clock tree 0.6 ns), repair of slew
  and load after the clock tree and after global routing, hold repair at all
  three corners, antenna repair after detailed routing, and an ECO stage that
  routes again after DRT-1231.

What the tools said
-------------------

=============  ========  ==========================  =========  ==========================
Stage          Time (s)  core_clk WNS / TNS (ns)     pclk WNS   Other
=============  ========  ==========================  =========  ==========================
synth          106                                              44,394 cells
global_place   456       -3.177 / -202.3             +0.220     ideal clocks
place          584       +0.158 / 0                  +0.434     ideal clocks
chains         37        -1.924 / -42.1              +0.415     scan wires not repaired
cts            410       -0.152 / -0.152             +0.344     hold met at ss, tt, ff
global_route   710       -1.704 / -168.7             -0.511     overflow 35
detail_route   3254      -1.133 / -54.2 (all)                   0 markers, 688 antenna nets
fill           214
eco            1010      -0.426 / -5.1 (all)                    hold met at ss, tt, ff
final          31                                               GDS streamed
=============  ========  ==========================  =========  ==========================

The times of detailed routing and the ECO stage (its second try) are at 5 threads beside other
runs; the same routing at 10 threads reached zero markers in 34 minutes, pass by
pass identical (40,973, 25,171, 22,919, 2,545, 198, 48, 13, 13, 0 markers). The
figures of the last three rows are over all path groups, from the flow's own
extraction with the kit's nominal rules. The utilization rose from 43.06% placed
to 45.09% after the tree and 45.69% routed (622,468 um2 of cells with taps).

Placement met timing with ideal clocks (+0.158 ns). After the clock tree one
endpoint missed by 0.152 ns (a filter product register) and hold was met at all
three corners. Global routing overflowed by 39 edges before repair and 35
after, in the middle band above the east tap banks (x 2,100 to 2,300 um); the
south-east corner, where the dout0 nets of run 04 overflowed, is clear. The
global-route estimate put the worst path at -1.704 ns, from
``u_dll.prev_adapting`` through the integrator sum, its saturation and the
threshold compare to ``move_parity``, ``move_later`` and the integrator.

The ECO stage resized 14 cells and added 3 buffers for 26 slew and 5 load
misses, 9 hold buffers, and 69 resized and 17 swapped cells for setup, and
routed 275 nets again. Its first try stopped with DRT-1010 (non-orthogonal
wires): it had extracted parasitics in its own session before routing. It now
reads the routing stage's SPEF.

In the run with antenna repair, one round of diodes took the antenna nets from
688 to 60; the router then began again at 37,172 markers and needed 34 minutes
to reach zero. The second round started at 6,688 markers and had 85 left after
14 passes when it was stopped.

The sign-off run (``signoff run signoff/pcc.toml --record``, at -j 9, from a
clean clone of commit f90da7d whose build folder held these views) gave::

    OPEN  antenna      686 nets break an antenna rule
    OPEN  electrical   slew/func/ss_100C_1v60: 77 pins over; worst u_tap_access.read_data[27]$_DFFE_PP_/D 5.483 ns
                       capacitance/func/ss_100C_1v60: 11 pins over; worst wire15167/X 299.3 fF (at most 81.49)
    OPEN  slack        44 of 45 items passed
                       setup/func/ss_100C_1v60: -0.5841 ns, u_filter.u_mac_co.x_second[3] to u_filter.cross_q_co[27]; 133 of 13807 endpoints miss
    FAIL  clocks       slew/func/tt_025C_1v80: 164.92 ps (at most 150); 9 of 6391 pins over
                       pending/port_skew/func/ss_100C_1v60/core_clk: nothing fails under the pending row
    OPEN  routing      shorts: 1 shorts: VGND to rx_q[0] on met2 at 1624.428 0.037 um
    OPEN  rtl          registers: 705 of 5969 registers' next states differ from the RTL
    OPEN  lvs          shorts: 1 shorts: VGND [_37620_/VNB] with rx_q[0] [hold15133/A (1633.00, 6.80)]
    OPEN  drc          rule/npc.2: 19 of 'npc.2 : min. npc spacing' at (2814.36, 512.88) in pcc and 16 more
    SIGNOFF FAIL pcc (not signed off): 20 passed; failed: clocks; open: rtl, routing, antenna, drc, lvs, slack, electrical

Passed: design, size, structure, grid, crossings, equiv, placement, parasitics,
corners, exceptions, constrained, sdc, macros, bench, power, ir, coverage,
gatesim, mutants and goals (power 114 mW); lock is not applicable in a clone and passes in the
checkout (``--only lock``). Hold is met at every corner in both modes, where
run 04 missed by 0.126 ns, and the port skew that failed run 04 now passes,
so its pending row is gone. The slew and load misses gather behind ``wire15167``,
a buffer that the global-route repair inserted on a long net in the south
channel; with no row there, legalization moved it far from its net. The rtl
check's remaining misses are in the LMS engines' hold pipelines, which synthesis
still maps as memories. DRC finds only 19 npc.2 markers (run 04: 785 in ten
rules).

Diagnosis
---------

Incremental global routing after repair did not end. With overflow left, the
router kept ripping up the nets near each congested cell (``endIncremental``
calling ``getCongestionNets``) for over 15 minutes on one core, and
``repair_timing -setup`` with global-route parasitics ran 30 minutes without
finishing its first pass. The stage now repairs slew, load and hold only, and
routes the whole block again (about 3 minutes).

A wire buffer that repair put in the south channel found no site within the
detailed placer's default reach (DPL-0036); the stage now allows long moves.
The first floorplan with capture rows left VPWR unconnected in them (PSM-0069,
found by the flow check in CI): their met4 straps reached no VPWR met5 strap,
which is why the met5 offset changed.

Antenna repair after detailed routing works but is expensive. Diodes on 688
nets made the router start again at 37,172 markers, and it took about as long
as the first routing to reach zero; 60 nets were left after that round. The
number of rounds is bounded by ``ANTENNA_ROUNDS`` (one unless set).

The delay-lock loop's decision path is an RTL matter. It selects the base
integrator by ``prev_adapting`` and then adds three 40-bit terms and compares,
in one cycle, ahead of about 50 enables. Commit 57c676a registers the
decision and applies it a cycle later, which the move timing allows (the
request is consumed at the earliest 24 cycles after the slot's strobe), and
clears the integrator at the settings load instead of selecting it. Bench,
coverage and mutants pass on it; its layout is not made yet.

What follows
------------

- Lay out the frozen RTL (commit 57c676a) on the derived outline, with the
  [power] sources of that outline, which commit 57c676a's successor regenerated.
- Keep repair buffers out of the south channel, or let the global-route repair
  run before the channel's cells are legalized far away; the worst slew and load
  misses sit behind one such buffer.
- Repair antennas in the same routing as the timing fixes, and give the
  rounds the time they need (about half an hour each at 10 threads), or protect
  the long tap-bank input nets with a buffer near each pin so that fewer nets
  need diodes.
- Close the last setup paths in the filter products, raise the clock tree
  stage's margin to what global routing takes, and balance the clock-pin slew at
  the typical corner.
- Diagnose the rtl check on the LMS hold pipelines, and run the correlation
  check on the new layout.
