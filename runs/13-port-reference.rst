Port budgets timed as sign-off times them, and a last ECO round without pin swaps
=================================================================================

Run 12's layout failed sign-off on hold at ff, -0.009 ns at two input-port
paths into ``rx_sample_q[5]``, while the flow's ECO rounds had seen +0.075 ns
there. This run finds the cause in the order in which the ECO sessions read
their inputs, changes the ECO stages only (commits eeeebbb and 3ebf16e), and
reruns the ECO stage, the last round, the final views and the sign-off on run
12's filled database. Every stage before the ECO stage is run 12's, up to date
at these commits. Thread counts: ``make final THREADS=11`` for the ECO stage,
``THREADS=12`` for the last round and the final views. Timing is at
ss_100C_1v60 unless a corner is named.

Why the flow and sign-off differed
----------------------------------

The constraints give each port's budget against the clock arrival at a
register near the mean arrival of its clock (specification, Clocks, resets
and modes; the sign-off command's ``at_mean_arrival``), and that register is
chosen when the constraints are read. The ECO rounds read the constraints first and the
extracted parasitics after them, so the register was chosen from clock
arrivals without any wire. Probes on run 12's final database, outside the
flow, with the sessions set up as the ECO rounds set them up:

========================================  ==========================  ==============  ===============
Session                                   Register chosen (core_clk)  Arrival at ff   rx_q[5] hold
========================================  ==========================  ==============  ===============
three corners, constraints first (ECO)    u_filter.acc_i[10]          1.574 ns        +0.075 ns
three corners, parasitics first           u_delay_line.port_din[10]   1.501 ns        +0.002 ns
fast corner alone, parasitics first       u_derotator.upper_qc[7]     1.490 ns        -0.0090 ns
sign-off (fast corner alone)              u_derotator.upper_qc[7]     1.490 ns        -0.0090 ns
========================================  ==========================  ==============  ===============

With the fast corner alone and the parasitics read first, the probe gives
sign-off's register and its slack to the picosecond. Reading the parasitics a
second time after the constraints (the constraints set the output load)
changed no figure. With three corners loaded the choice takes the register
nearest the mean at all three, 10.5 ps later at ff than sign-off's choice
there, which the ECO's hold margin of 0.05 ns covers.

The ECO round (``flow/eco_round.tcl``) now reads the input's extraction before
the constraints, and the step that extracts and reports each round's result
(``flow/eco_route.tcl``) extracts and reads the parasitics before the
constraints (commit eeeebbb). The stages before the ECO still read the
constraints first: their reports time the ports against a register chosen
without wires, and the ports' hold is repaired to the right register only
from the ECO stage on.

The ECO rounds
--------------

``make final THREADS=11`` from run 12's filled database (ECO stage 73
minutes, four rounds):

=====  ==========================================  ===========  ====================  ==============
Round  Changes                                     Antenna      core_clk after (ss)   Hold at ff
=====  ==========================================  ===========  ====================  ==============
1      12 clock sinks moved, 3 diodes removed;     541 + 5      -0.696 ns, 10         +0.038 ns
       12 hold buffers (fast hold +0.017 ns        diodes       endpoints
       before); 4 slew splits, 1 setup split;
       321 cells, 922 nets
2      13 slew splits; 80 cells, 207 nets          23 diodes    -0.093 ns, 6          +0.052 ns
3      7 slew splits, 1 setup split; 25 cells,     3 diodes     -0.044 ns, 1          +0.052 ns
       87 nets
4      2 pin swaps; 4 nets                         none         -0.050 ns, 1          +0.052 ns
=====  ==========================================  ===========  ====================  ==============

From round 2 on, no path group but core_clk had a failing endpoint; in run
12 the ``scan_en`` paths from ``pclk`` ended the rounds at -0.192 ns. Run 12's
first round had read +0.055 ns of hold at ff before its repair and put in no
hold buffer; this one read +0.017 ns and put in 12.

The last ECO round without pin swaps
------------------------------------

The last round (``eco_last``, 250 um split length) first ran with the ECO
stage's setup repair unchanged. It swapped the inputs of two gates on the one
failing path, ``u_filter.u_mac_de.x_first[5]`` to
``u_filter.cross_i_de[21]``, timed it at +0.103 ns in its own session, so the
path was no longer below the setup margin when the round looked for long
wires to split, and routed it at -0.044 ns (-0.050 ns before the swaps).
``signoff run --only slack`` on those final views (-j 4, 244 s) read the same
path at -0.0438 ns in func mode at ss, and hold at ff +0.040 ns: the hold
miss was gone, and setup was open.

A probe on the ECO stage's result showed the cause: after ``repair_timing
-setup`` with the round's options, ``report_parasitic_annotation`` lists 4
drivers as partially unannotated, ``_41619_``, ``_41623_``, ``_41737_`` and
``_41777_``, whose loads at ``_41651_`` and ``_41884_`` had their pins swapped,
and the worst slack reads +0.1027 ns. A swap moves a net to another pin of
the gate, which the extracted network of that net does not have, so the
session times those nets without their wires until they are routed and
extracted again. Rounds 3 and 4 met the same trap on the same path: round 4
swapped two pins and split nothing, although the path's 313 um wire was
above the rounds' 300 um split length. An earlier round leaves the real
figure to the next round; the last round cannot, so it now sizes cells but
swaps no pins (``flow/eco_last.tcl``, commit 3ebf16e).

The last round run again: sizing made two cells larger, the path's wire was
split (``_02072_``, 313 um along its route, from ``_41884_`` to
``place3895``), and 3 cells and 10 nets were routed again (12 minutes at 12
threads). After routing, by the flow's extraction:

==========  ============  ==========  ==================================
Corner      Setup WNS     Hold WNS    Misses
==========  ============  ==========  ==================================
ss          +0.103 ns     +0.299 ns   none
tt          +3.411 ns     +0.119 ns   none
ff          +4.904 ns     +0.052 ns   none
==========  ============  ==========  ==================================

No slew, load or antenna miss; utilization 45.02%. The final views come from
it.

Sign-off
--------

The clone was moved to commit 75c260d (the ECO stages of 3ebf16e; the
pending list without the hold row; every stage reported up to date) and
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran there (50 minutes:
``make clocks``, then ``signoff run -j 12 --record``). Its status lines (the
lock check, not applicable in a clone outside the project's folder, left
out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  crossings    7 of 7 items passed, 139 s
    PASS  antenna      1 of 1 items passed, 200 s
    PASS  macros       11 of 11 items passed, 202 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  electrical   19 of 19 items passed, 213 s
    PASS  slack        45 of 45 items passed, 218 s
    PASS  corners      12 of 12 items passed, 237 s
    PASS  placement    4 of 4 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 446 s
    PASS  bench        15 of 15 items passed, 454 s
    PASS  coverage     3 of 3 items passed, 469 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  exceptions   3 of 3 items passed, 733 s
    PASS  clocks       16 of 16 items passed, 733 s
    PASS  constrained  19 of 19 items passed, 733 s
    PASS  sdc          23 of 23 items passed, 736 s
    PASS  gatesim      22 of 22 items passed, 1062 s
    PASS  power        4 of 4 items passed, 1093 s
    PASS  mutants      2 of 2 items passed, 1147 s
    PASS  ir           2 of 2 items passed, 1153 s
    PASS  rtl          7 of 7 items passed, 1375 s
    PASS  lvs          11 of 11 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 2477 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures (``runs/signoff.csv`` and the run's report): setup +0.103 ns at ss in
func mode (``u_lms_odd.stage2_shift[0]`` to ``lms1_data[20]``) and +0.558 ns
in shift mode; hold +0.295, +0.105 and +0.040 ns at ss, tt and ff (at ff
``ref_q[1]`` to ``ref_sample_q[1]``; ``rx_q[5]``, run 12's miss, is no longer
the worst); power 113.5 mW (macros 49.3 mW, clock 14.7 mW); IR drop 11.4 mV
(0.63%), fed at the straps' ends; core_clk skew 0.89 ns, port skew 0.23 ns;
no antenna violation; 0 router and 0 DRC markers; 3.46 m of wire. The
mutants check passes (27 of 30 and 18 of 20, as in run 12) and names five
surviving mutants, the same five as in run 12's sign-off.

This is the first SIGNOFF PASS of the layout that the committed flow builds
from a clean checkout: run 12's clean clone for every stage to fill, and the
ECO stages as committed.

The project's own checks
------------------------

On run 13's views, in the same clone:

- ``make check-gates``: passed (scan shift through 8 chains, 6,404 flops;
  the four-state reset simulation), and its damaged runs failed as they must.
- ``make clocks`` (the first step of ``make signoff``): passed, no clock-tree
  pin over 1.5 ns at any corner or mode; the worst is 0.815 ns at ss, at
  ``clkbuf_regs_0_core_clk/A`` (run 12: 0.843 ns). core_clk insertion 3.96
  to 4.89 ns at ss, 1.44 to 1.81 ns at ff.
- ``make margins``: passed, every loss within its margin; detailed
  routing now gains 0.406 ns through the ECO (-0.303 to +0.103 ns)::

    placement          0.315       0.000  0 of 13294       0.046       0.000    0.30  within
    clock tree         0.269       0.000  0 of 19495       0.491       0.963    1.00  within
    global route      -0.222      -0.963  9 of 19495       0.081       3.284    0.40  within
    detailed route    -0.303      -4.247  38 of 19495     -0.406         n/a    0.00  within
    sign-off           0.103         n/a  n/a                n/a         n/a    0.00  last stage
- ``make correlation`` reads the global-routed and routed databases, which
  are run 12's: its result, median 1.26%, stands for this run.

Surviving mutants
-----------------

Run 13's sign-off named five surviving mutants, the same five as run 12's. A
new bench run, ``+test=dllhold``, loads taps whose late and early energies
are exactly equal, with the odd bank's squares chosen so that an error in one
energy bit does not cancel, and checks that the delay-lock loop does not move
in 48 adapting slots; it then loads late energy with DLL_DWELL at 4097 and
checks that the loop moves once, after the dwell and not before (specification,
Delay-lock loop). ``signoff run --only design,bench,coverage,mutants -j 4``
on a clone with the new run (15 minutes): bench 16 of 16, coverage 99.31% of
lines and 99.34% of branches, mutants 28 of 30 and 19 of 20. It catches the
mutant that inverts bit 9 of the odd bank's energy sum and the one that holds
bit 12 of the dwell count at 0 (a dwell of 4096 did not, since the count is
compared before it is stored). Three survive, each for a reason found by
reading the design against the interface, not by a test:

- The core's copy of CONJ_TX without a reset: EN and CONJ_TX are copied
  together, so a stale CONJ_TX exists only while EN is 0, and the samples it
  derotates leave the 25-entry window before any output uses them.
- The APB write-pending flag left set when the request drops: it differs only
  after a write aborted by a core reset pulse shorter than about 60 ns, and
  the interface requires at least 200 ns.
- The even LMS engine's first hold-state write landing in entry 4: entry 0 is
  never written again, and the mutants check starts every register and memory
  at ones. From zeros the ``dll`` run fails on it (21 mismatches, a
  simulation outside the check).

What follows
------------

The layout is signed off. Open, each in the pending list: the cell count
(44,235 against the requirements' 36,000, at the lowest T that the
architecture accepts) and the locked planned size of 72,000 cells, which
misstates the requirement. Weaknesses left in the flow: the stages before
the ECO still read the constraints before any parasitics, so their reports
time the ports against a register chosen without wires (the ECO stage
repairs the ports' hold against the right one); the ECO stage's rounds still
swap pins, and rounds 3 and 4 here lost a round each to it; the ports' hold
at ff is +0.040 ns, under the ECO's 0.05 ns margin by the 10 ps between the
three-corner choice of the reference register and sign-off's.
