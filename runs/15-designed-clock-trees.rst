Designed clock trees from a clean checkout
==========================================

Runs 1 to 14 were built on the tool's stock clock trees, which spread
``core_clk`` by 0.81 ns at the clock tree stage and by 1.02 ns after the ECO
rounds (run 14, ss). This run builds the whole flow with the designed trees
of the specification's Clock trees section, which the clock tree stage now
builds by default (commit c4ec836), after these changes:

- The clock tree stage runs ``flow/cts_designed.tcl`` with
  ``flow/clock_trunk.tcl``; ``make CLOCK_TREE=stock`` keeps the tool's
  builder.
- The designed trees' nets end in ``_net``. Named as the buffer that drives
  it, a net's SPEF nodes (``net:N``) were read as pins of that buffer, the
  global route estimate's read-back lost the clock wires, and the stage's
  read-back check stopped (-1.089 against -1.061 ns on the trial layout).
- Every ECO round tries each slow load of a net until one split is made, as
  run 14's last round did.
- The ECO's sink moves report that no leaf of the tool's tree is found, and
  move nothing.

Commands: ``make final``, then ``make signoff THREADS=12
SIGNOFF_FLAGS=--record``, ``make check-gates``, ``make correlation``,
``make margins`` and ``make utilization``. Timing is at ss_100C_1v60 unless a
corner is named.

Two clones
----------

The stages up to global route were built twice, at commit c4ec836:

- in a clean clone with an empty build folder, stopped once global route was
  written, to keep the cores for the second;
- in a clean clone whose build folder held run 14's stages up to scan
  stitching (synthesis to ``5_chains.odb``, with their stamps), which built the
  clock tree and global route stages itself.

``1_synth.v``, ``2_floorplan.odb``, ``3_scan.odb``, ``4_1_global.odb``,
``4_place.odb``, ``5_chains.odb``, ``6_cts.odb`` and ``7_global_route.odb``
are byte for byte equal in the two. Detailed routing, fill, the ECO stages
and the final views ran once, in the second clone, moved to commit 96fd1e5
first (documents only since c4ec836, every stage up to date). So every stage
of this run was built from a clean checkout at one set of stage inputs, and
the stages up to global route from an empty build folder, but the layout was
not carried from an empty folder to the end in one clone.

The clock tree stage
--------------------

The stage (3 threads, 11 minutes) found 3,452 registers, 12 SRAM clock pins
and 8 gates on ``core_clk``, and 99 registers and 3 gates on ``pclk``, and
built 32 roots and 800 leaves. Balancing put 118 pads at the roots and
trimmed 379, then 109 leaves. Repair then took setup to +0.139 ns with 63
hold buffers. The project's clock report on the stage's database (func mode;
shift is the same):

=============  ======================  ======================  =========
Corner         core_clk insertion      core_clk spread         pclk
                                                               spread
=============  ======================  ======================  =========
ss             5.048 to 5.368 ns       0.320 ns                0.295 ns
tt             2.913 to 3.120 ns       0.207 ns                0.188 ns
ff             2.015 to 2.188 ns       0.173 ns                0.138 ns
=============  ======================  ======================  =========

The worst clock-tree pin slew is 0.495 ns at ss (``core_clk_tap_east/A``,
the end of an 804 um trunk wire), and every register clock pin is within
0.115 ns at tt. The spread meets the 0.35 ns aim at this stage.

Global route
------------

The read-back check passes now: -1.0215 ns read back from the SPEF files
against -1.0214 ns in memory. Overflow is 0. With the mixed estimate the
stage ends at -0.536 ns (43 failing ``core_clk`` endpoints, TNS -6.486 ns),
hold +0.272 ns at ss and -0.004 ns at ff on one endpoint; run 14's stock trees
gave -0.231 ns. The clock report on the stage's database gives a ``core_clk``
spread of 0.815 ns at ss (5.345 to 6.159 ns), 0.547 ns at tt and 0.404 ns at
ff, against 0.847, 0.551 and 0.415 ns for run 14's stock trees at the same
stage. The balance made at the clock tree stage does not survive global
routing.

The worst path shows why. It runs from ``u_filter.cross_q_de[11]`` in column
5 to ``sum_i[21]`` in column 6, whose clocks part at the trunk node that
feeds columns 4 to 7, and column 5's register is clocked 0.84 ns after column
6's::

    0.405    0.614    0.793    1.865 ^ core_clk_tap/X (sky130_fd_sc_hd__clkbuf_16)
    0.253    0.394    0.785    2.650 ^ core_clk_tap_east/X (sky130_fd_sc_hd__clkbuf_16)
    0.231    0.362    0.648    3.298 ^ core_clk_tap_east_west/X (sky130_fd_sc_hd__clkbuf_16)
    ...
    0.324    0.497    0.557    4.666 ^ core_clk_column_5_level0_0/X (sky130_fd_sc_hd__clkbuf_16)

The tap nets and the columns' upper nets, several hundred micrometres of
wire each, came out heavier on the global routes than in the placement
estimate that the balancing used, and by different amounts in each column
(0.231 pF on the tap net of columns 4 and 5 against 0.130 pF on that of
columns 6 and 7). The 5% derates on the unshared part of such paths, about
3.3 ns, add 0.25 ns more, less 0.252 ns of reconvergence credit.

Detailed routing and fill
-------------------------

Detailed routing (12 threads, 90 minutes with two antenna rounds) ended with
no router marker; the antenna rounds took the nets over the rule from 155 to
25 and 7. Timed with the flow's extraction, the routed design is at
-0.849 ns (69 failing ``core_clk`` endpoints, TNS -17.236 ns); hold is
+0.189 ns at ss, +0.051 ns at tt and -0.001 ns at ff on one endpoint. The
routed spread of ``core_clk`` is 0.801 ns at ss (5.365 to 6.166 ns), 0.495 ns
at tt and 0.307 ns at ff: the global route estimate predicted it within
0.014 ns at ss. Fill took 2.2 minutes.

The ECO rounds
--------------

The ECO stage (12 threads, 107 minutes, with the analysis and a second clone
sharing the cores) ran its four rounds on the filled design. No clock sink was
moved: the rounds find no leaf of the tool's tree builder, and the designed
leaves hold their sinks within 100 um.

=====  ==========================================  ===========  ====================  ==========
Round  Changes                                     Antenna      core_clk after (ss)   Hold at ff
=====  ==========================================  ===========  ====================  ==========
1      133 cells resized and 62 buffers for slew   22 diodes    -0.974 ns             +0.048 ns
       and load; 13 hold buffers; 256 sized up;
       9 slew splits (``bank_addr[11]`` among
       them); 465 cells, 1,191 nets
2      34 resized and 5 buffers for slew; 1 hold   1 diode      -0.205 ns             +0.053 ns
       buffer; 87 sized up; 33 slew splits;
       149 cells, 343 nets
3      2 resized and 1 buffer; 13 sized up; 8      none         -0.189 ns             +0.052 ns
       slew splits, 1 setup split; 24 cells,
       62 nets
4      3 sized up; 3 cells, 7 nets                 none         -0.193 ns             +0.052 ns
=====  ==========================================  ===========  ====================  ==========

Sizing in the first round reached -0.127 ns in its session, but the routed
result was -0.974 ns on a path whose routed wire (``wire12283``, 0.645 pF)
the round had not yet split; the second round split it. From the second round
on, one path was left, from ``u_filter.u_mac_do.tap_sum[5]`` in column 5 to
``u_filter.common_do[26]`` in column 7. Its logic is sized up (xor3, xnor3 and
drive-4 and-or cells), and it fails because its launch clock arrives 0.72 ns
after its capture clock: column 5's root came out the latest root once routed.
Sizing cannot remove that, so the ECO stage ended at -0.193 ns with one
failing ``core_clk`` endpoint and 31 slew and load misses on two nets in the
south channel.

The last round, with the roots balanced on routed parasitics
------------------------------------------------------------

The column-5 path cannot be closed by sizing, so the last round now starts by
balancing the designed trees' roots on the routed parasitics that it reads
(commits 986a734 and 0cf26ff, ``flow/eco_last.tcl`` with
``flow/clock_balance.tcl``). A root later than its clock's median root loses a
pad and one earlier gains one, for each 0.21 ns, inside the round's
incremental global route. The round also splits each net over its
capacitance limit at the middle of its pins, whatever the span::

    clock_balance: core_clk 5.349 to 6.215 ns, spread 0.867 ns
    clock_balance: targets core_clk 5.626462 pclk 1.676798 ns
    clock_balance: roots on routed parasitics, 8 pads added, 3 taken off
    eco: split bank_rdata0[52] at (1159.5, 24.6) um, 289 um by the pins from its driver to eco_split_3_012372/A, 1 far loads (slew)
    eco: split bank_rdata0[52] at (1088.4, 24.4) um, 146 um by the pins from its driver to eco_split_5_012382/A, 1 far loads (capacitance)
    eco: split bank_rdata0[53] at (1073.1, 14.9) um, 131 um by the pins from its driver to eco_split_3_612378/A, 1 far loads (capacitance)
    eco: 32 new, resized or moved cells, 71 nets to route again

Two earlier tries of this round are recorded because they failed. In the
first (commit 986a734) the pads were put in before the round started its
incremental global route, got no routing guides, and four of their nets were
left unrouted: sign-off's parasitics check failed on them, and its electrical
check on ``bank_rdata0[53]`` (0.364 pF against 0.351, 1.822 ns of slew at
``eco_split_3_612378/A``), whose wire, read back from the database, did not
reach that load, so the span by the pins (125 um) was under the split length.
The sign-off run of that try was stopped. The round as committed gives, by the
flow's extraction, setup +0.040 ns at ss with no failing endpoint in any path
group, hold +0.361, +0.119 and +0.046 ns at ss, tt and ff, and no slew, load
or antenna miss.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 0cf26ff, every
stage up to date (``make clocks``, then ``signoff run -j 12 --record``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  crossings    7 of 7 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  antenna      1 of 1 items passed, 148 s
    PASS  placement    4 of 4 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 173 s
    PASS  electrical   19 of 19 items passed, 173 s
    PASS  slack        45 of 45 items passed, 180 s
    PASS  corners      12 of 12 items passed, 190 s
    PASS  bench        16 of 16 items passed, 316 s
    PASS  macros       11 of 11 items passed, 317 s
    PASS  clocks       16 of 16 items passed, 371 s
    PASS  constrained  19 of 19 items passed, 371 s
    PASS  exceptions   3 of 3 items passed, 371 s
    PASS  sdc          23 of 23 items passed, 372 s
    PASS  routing      6 of 6 items passed, 437 s
    PASS  coverage     3 of 3 items passed, 440 s
    PASS  power        4 of 4 items passed, 618 s
    PASS  ir           2 of 2 items passed, 702 s
    PASS  gatesim      24 of 24 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 785 s
    PASS  rtl          7 of 7 items passed, 1003 s
    PASS  lvs          11 of 11 items passed, 1067 s
    PASS  drc          3 of 3 items passed, 1741 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's folder.
Figures (``runs/signoff.csv`` and the run's report): setup +0.040 ns at ss in
func mode and +0.244 ns in shift mode; hold +0.361, +0.119 and +0.046 ns at
ss, tt and ff; clock-pin slew at tt 113.7 ps; ``core_clk`` skew 0.45 ns and
latency 5.36 ns at ss, port skew 0.19 ns; power 120.3 mW, of which 21.5 mW in
the clock trees; IR drop 12.2 mV (0.68%); 0 router and 0 DRC markers; 3.49 m
of wire. The bench passes 16 of 16 items, and the mutants check 28 of 30 and
19 of 20.

The project's own checks
------------------------

- ``make clocks``: passed, no clock-tree pin over 1.5 ns. On the final
  database ``core_clk`` reaches its 6,206 register and SRAM clock pins in
  5.344 to 5.816 ns at ss (spread 0.472 ns), 3.006 to 3.289 ns at tt
  (0.282 ns) and 1.936 to 2.127 ns at ff (0.191 ns); ``pclk`` spreads
  0.295 ns at ss. The worst clock-tree pin slew is 0.629 ns at ss, at the end
  of an 804 um trunk wire.
- ``make check-gates``: passed (8 chains, 6,404 flops; the four-state reset
  simulation), with its damaged runs failing as they must.
- ``make correlation`` on this run's databases: passed, median 2.21%, 100%
  within 10%, 95th percentile 4.65%.
- ``make margins``: passed::

    clock tree         0.139       0.000  0 of 19495       0.675       6.486    1.00  within
    global route      -0.536      -6.486  43 of 19495      0.313      10.750    0.40  within
    detailed route    -0.849     -17.236  69 of 19495     -0.889         n/a    0.00  within
    sign-off           0.040         n/a  n/a                n/a         n/a    0.00  last stage

- ``make utilization`` on the final database: 45.99% (635,777 um2 of cells
  over 1,382,536 um2), over the requirements' 45%. The designed trees add
  11,700 um2 at the clock tree stage (44.49% against the stock trees' 43.64%),
  800 clkbuf_16 leaves and 118 pads among them, and the stages after add what
  they added on the stock trees. This is listed as open.

``make views`` and its checks were run later on this run's final database,
at commit 94678ce with every stage up to date, and all passed:

- ``make check-views``: the LEF's pins, edges, layers and size and the
  netlists' ports passed; ``make check-views-damaged`` rejected the moved pin
  and the dropped port.
- ``make check-timing-model``: 212 setup, 210 hold and 134 clock-to-output
  figures and 4 clock latencies at each corner within 2% or 10 ps of flat
  timing (worst 7% of the limit, ``prdata[0]`` at ff);
  ``make check-timing-model-damaged`` rejected the slowed ``out_valid``.
- ``make power-split``: 120.15 mW, within 1% of the sign-off figure of
  120.32 mW.

The manifest then listed the nine Liberty and SDC views without a stage or
commit, with only a note. Since commit 13432cc the timing views record both
and the manifest stops on a view without them; on this run it failed before
``make timing-views`` was run again and passed after it (26 files).

Balancing on global routes, in trial
------------------------------------

The cause of the column-5 path lies before routing: the clock tree stage
balances on the placement estimate. ``make CLOCK_TREE=balanced`` (commit
821a0e0) balances the trees once more on global routes, in a session of its
own at the end of the clock tree stage. It was run from this run's
``5_chains.odb`` in a third clone, at low priority beside this run, and
stopped in its ECO stage when this run was signed off:

=====================================  ================  ================
Figure                                 Run 15            Balanced variant
=====================================  ================  ================
core_clk spread on global routes, ss   0.758 ns          0.405 ns
                                       (first route)     (after balancing)
setup at global route, TNS             -0.536, -9.56 ns  -0.390, -39.77 ns
hold at global route, ff               -0.004 ns         +0.024 ns
setup routed, TNS                      -0.849, -42.9 ns  -0.730, -71.2 ns
router markers                         0                 0
=====================================  ================  ================

The variant's TNS is larger because its targets are the median roots: late
roots lose pads, which brings the capture clock of the scan-enable path
delays and of many ``core_clk`` endpoints earlier. In the balancing session,
the repair that followed on the same session's estimate stopped with
EST-0104, so the balancing runs in a session of its own. Its ECO was not run.

Run 14 against run 15
---------------------

======================================  ======================  ======================
Figure                                  Run 14 (stock trees)    Run 15 (designed)
======================================  ======================  ======================
core_clk insertion at ss, clock tree    3.67 to 4.48 ns         5.05 to 5.37 ns
core_clk spread at ss / tt / ff,        0.813 / 0.579 /         0.320 / 0.207 /
clock tree stage                        0.444 ns                0.173 ns
core_clk spread at ss, global route     0.847 ns                0.815 ns
core_clk spread at ss / tt / ff,        1.016 / 0.624 /         0.472 / 0.282 /
final                                   0.406 ns                0.191 ns
core_clk insertion at ss, final         3.923 to 4.938 ns       5.344 to 5.816 ns
core_clk skew, sign-off                 0.97 ns                 0.45 ns
setup after placement / clock tree      +0.315 / +0.269 ns      +0.315 / +0.139 ns
hold buffers at the clock tree stage    442                     63
setup at global route, TNS              -0.231, -0.966 ns       -0.536, -6.486 ns
setup routed, TNS (flow extraction)     -0.430, -6.811 ns       -0.849, -17.236 ns
ECO rounds, core_clk after each         -0.724, +0.088,         -0.974, -0.205,
                                        +0.099, +0.101 ns       -0.189, -0.193 ns
last round                              +0.104 ns, one split    +0.040 ns, 11 pads
                                                                moved, 3 splits
clock sinks moved by the ECO            12                      0
setup at sign-off, func / shift         +0.104 / +0.541 ns      +0.040 / +0.244 ns
hold at sign-off, ss / tt / ff          +0.300 / +0.102 /       +0.361 / +0.119 /
                                        +0.042 ns               +0.046 ns
cells after synthesis                   44,235                  44,235
utilization, routed                     44.97%                  45.99%
power, IR drop                          113.4 mW, 11.4 mV       120.3 mW, 12.2 mV
correlation, median                     2.20%                   2.21%
======================================  ======================  ======================

The designed trees halve the routed spread of ``core_clk`` and its sign-off
skew, and the ECO moves no clock sink. They do not reach the 0.35 ns aim at
ss after routing (0.472 ns), they cost 1 ns more insertion delay, 6.9 mW more
power and a point of utilization, and the routed design reached the ECO
further from closure than on the stock trees, so the ECO still carries the
closure, and its last round now balances the clock roots as well.

What limits the skew
--------------------

At the clock tree stage the spread is 0.320 ns, limited by the pad step
(0.21 ns at ss, no delay cells) and the leaf nets. After routing, what is left
(0.472 ns at ss) is mostly within the roots: the last round moves only root
pads, and the leaves, trimmed on the placement estimate, are not trimmed
again on routed wires. The balanced variant trims the leaves too, on global
routes, and reached 0.405 ns there; its routed and signed-off spread is not
measured yet.

What was not done
-----------------

- The layout was not carried from an empty build folder to sign-off in one
  clone (see Two clones).
- The balanced variant was not taken through its ECO and sign-off.
- The routed utilization is 45.99%, over the 45% of the requirements.
- ``flow/eco_last.tcl`` parses the capacitance violators with a loop of the
  same shape as ``flow/eco_split.tcl``'s slew parser; sharing it would change
  an input of the ECO stage and rerun it.
