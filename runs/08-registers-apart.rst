The frozen RTL with its one-bit registers kept apart
====================================================

The fourth pass from RTL to GDS and sign-off, the second of the frozen RTL
(commit 57c676a). Synthesis keeps equal one-bit registers apart (commit
3a61ef6), so that the nine registers that run 06's netlist merged are flops
of their own again, for the rtl check. ``make final`` ran from synthesis to
fill at 8 threads with the flow of commit 3a61ef6 (detailed routing with two
antenna rounds at a ratio margin of 30%, each routed corner extracted with the
kit's rules for it); the ECO stage and the final views ran at ECO_THREADS
threads with the flow of commit ECO_COMMIT. Timing is at ss_100C_1v60 unless a
corner is named.

First try
---------

With keep on every register until flop mapping (commit 6660231), the netlist
had 44,400 cells and 448,000 um2, and placed at -0.586 ns, after the clock
tree -0.616 ns (45 endpoints), against +0.140 and +0.201 ns for run 06's
netlist. The worst path runs from ``u_lms_odd.stage2_shift[0]`` through the
shifter and rounding to ``lms1_data[10]`` (12.2 ns of logic at ss). The
attribute had also held back the width and constant reductions of the
datapath words. That run was stopped at global routing, and the attribute now
goes on one-bit registers only, which all nine merged registers are.

The netlist
-----------

44,235 cells and 452,020 um2 (run 06: 44,076 and 455,965 um2), 6,404 flops
(run 06: 6,394), with ``u_lms_odd.hold_valid[1]`` to ``[5]``, the four tap
banks' ``read1_active`` and ``u_window_direct.first`` each a flop of its own.
Any change ahead of ABC changes its mapping throughout: the counts of full
adder carries (maj3, 1,925 against 2,035) and xnor2 (5,607 against 5,266)
moved, with the same RTL.

The floorplan derives the outline from the netlist's area, so it is
3214.48 by 1071.68 um (3.445 mm2) here, against 3220.00 by 1074.40 um for run
06's netlist (specification, Floorplan); the [power] sources in
``signoff/pcc.toml`` were generated again for it with
``scripts/feed_points.tcl``.

What the tools said
-------------------

=============  ========  ==========================  =========  ==========================
Stage          Time (s)  core_clk WNS / TNS (ns)     pclk WNS   Other
=============  ========  ==========================  =========  ==========================
synth          84                                               44,235 cells
global_place   304       -1.813 / -66.7              -1.545     ideal clocks
place          204       +0.062 / 0                  +0.423     ideal clocks, 41.92%
chains         24        -2.370 / -55.1              +0.354     scan wires not repaired
cts            316       +0.132 / 0                  +0.440     hold met at ss, tt, ff
global_route   725       -0.808 / -49.5              +0.016     overflow 26, then 10; 44.24%
ROUTE_ROWS
=============  ========  ==========================  =========  ==========================

TOOL_TEXT

The sign-off run
----------------

SIGNOFF_RESULT

Diagnosis
---------

DIAGNOSIS

What follows
------------

FOLLOWS
