Short nets estimated from placement, and a clock tree margin of 1.0 ns
======================================================================

The frozen RTL 57c676a (44,235 cells) through the whole flow, from synthesis
to the final views, in a clean clone with an empty build folder, after two
changes for the project's own checks that run 11 left failing: the setup
estimate after global routing takes short nets from placement (correlation,
commit 6a4aa25), and the clock tree stage repairs to a margin of 1.0 ns
(stage margins, commit 4552e2a). The clone held 6a4aa25 with the margin
changed; its stage inputs are those of 4552e2a, file for file. Thread counts:
``make cts THREADS=3`` and ``make global_route THREADS=4`` (those of runs 09
to 11), ``make fill THREADS=12``, then ``make final THREADS=11``.

Before the margin was changed, a first clean clone (commit c8983af) rebuilt
run 11's layout up to fill, byte for byte (see 'A clean rebuild of run 11'
below). Timing is at ss_100C_1v60 unless a corner is named.

Why
---

On run 11, ``make correlation`` gave a median error of 6.53% against 5%, and
``make margins`` failed at the clock tree stage (0.986 ns lost to global
routing against 0.60 ns). Run 11's record traced the correlation to the
global-route estimate of short nets: a global route's length comes in steps
of one routing cell (6.9 um), so nets under 2 fF of extracted capacitance
were estimated at a median 2.4 times it, and the 500 worst setup paths of
runs 09 and 10 came out about 5% high. Since the stage margins are measured
with the same estimate, the clock tree stage's loss to global routing was
overstated by the same error.

The estimate
------------

The global route stage now reports setup with a mixed estimate (commit
6a4aa25): each net takes its placement (Steiner) estimate when that is under
10 fF, and its global-route estimate otherwise. OpenROAD has no option that
mixes the two per net, so the stage writes both estimates as SPEF,
``flow/mixed_spef.py`` joins them net by net, and the stage reads the result
for each corner. ``make correlation`` and the clock report use the same
estimate. The stage's slew, load and hold repairs keep the global-route
estimate, which errs high on short nets; setup is not repaired there.

The SPEF that ``estimate_parasitics`` writes leaves the wire capacitance on
the pin nodes out of its ``*CAP`` section, though each net's total counts it.
Read back as written, run 11's global-route estimate gave a worst slack of
-0.3585 ns where the same estimate in memory gave -0.7167 ns, and single
endpoints moved by up to 3.1 ns. The joiner puts the missing part back,
shared evenly over the net's pins; read back that way, the slacks of 8,244
endpoints were within 0.3 ps of the in-memory ones at the 95th percentile and
6.2 ps at worst (shared over the via-stack nodes instead: 1.1 and 9.8 ps).
The stage reads the global-route estimate back alone first and stops if its
worst slack is more than 2 ps from the in-memory one; ``make
estimate-damaged`` runs that with a copy of the joiner that leaves the
capacitance out, and the estimate stops, as it must (-0.3585 against
-0.7167 ns).

On run 11's global-routed database (the same as run 10's), 43,611 of 54,362
nets take the placement estimate. Against run 10's routed database with the
flow's extraction at maximum RC:

=========================  ==============  ==============
Figure                     Global routes   Mixed estimate
=========================  ==============  ==============
Median error, 500 paths    6.53%           2.20%
Paths within 10%           100%            100%
95th percentile error      -               8.03%
Mean error (high > 0)      +5.95%          +2.92%
core_clk WNS at the stage  -0.717 ns       -0.215 ns
=========================  ==============  ==============

On run 12's own global-routed and routed databases, ``make correlation``
gives a median error of 1.26%, 100% of the paths within 10%, 2.99% at the
95th percentile and a mean of -0.62%: passed. ``make correlation-damaged``
(three times the layer capacitance, on run 11's databases) still fails:
median error 90.61%, no path within 10%.

The stage margins with that estimate
------------------------------------

``scripts/stage_margins.py`` on the first clone's stage reports (run 11's
layout, the global route stage's report now from the mixed estimate) and run
11's sign-off as the last stage::

    placement          0.315       0.000  0 of 13294       0.046       0.000    0.30  within
    clock tree         0.269       0.000  0 of 19495       0.484       0.992    0.60  within
    global route      -0.215      -0.992  12 of 19495      0.333       8.177    0.00  OVER
    detailed route    -0.548      -9.169  44 of 19495     -0.610         n/a    0.00  within

The clock tree stage now loses 0.484 ns to global routing, within its 0.60
ns, but global routing loses another 0.333 ns to detailed routing against no
margin, so the clock tree stage's margin has to cover both, 0.817 ns, and
global routing needs a margin of its own, handed on from it. The paths are
estimated 2.2% off at the median, and on the 12 ns paths that end near the
worst slack that is about 0.3 ns either way, so the worst path at global
route is not the worst routed one.

The clock tree margin of 1.0 ns
-------------------------------

The clock tree stage's setup repair reaches +0.261 ns with either margin (the
worst path, into ``u_filter.cross_q_co[28]``, goes no further; a margin of
1.1 ns in run 09 did the same); with 1.0 ns it resized 500 cells and added
182 buffers (0.60 ns: 490 and 152), and left 1,858 endpoints under the margin
(490), so more of the paths below the worst were taken up to it.

==============  =========  =========  ========  ==========================
Stage           WNS (ns)   TNS (ns)   Failing   Time
==============  =========  =========  ========  ==========================
placement       +0.315     0.000      0         11.5 min (3 threads)
clock tree      +0.269     0.000      0         5.8 min (3 threads)
global route    -0.222     -0.963     9         13.7 min (4 threads)
detailed route  -0.303     -4.247     38        85 min (12 threads)
==============  =========  =========  ========  ==========================

WNS and TNS are core_clk's, with the stage's own parasitics (global route:
the mixed estimate; detailed route: the flow's extraction at maximum RC).
Global routing had no overflow, and put in 358 + 1 jumpers and 2,860 diodes
(run 11: 365 + 2 and 2,839). The losses, 0.491 ns from the clock tree stage
to global routing and 0.081 ns from there to detailed routing, are within
the new margins (1.0 and 0.40 ns); with the 0.6 ns margin detailed routing
had lost 0.333 ns.

Detailed routing was clean after seven passes, and the first antenna round
(159 nets, 517 diodes) routed clean in six. The second round (27 nets, 92
diodes) went from 3,295 to 100 markers in four passes; the fifth pass then
ran on one thread at 100 markers for about 30 minutes before it went on, and
the round ended clean, with 5 antenna nets left for the ECO stage (run 11:
10). The stage took 85 minutes (run 11: 52).

A clean rebuild of run 11
-------------------------

The first clone, of commit c8983af (the clock tree margin still 0.6 ns) with
an empty build folder, ran ``make cts THREADS=3``, ``make global_route
THREADS=4`` and ``make fill THREADS=12``. The synthesized netlist and the
databases of floorplan, scan, placement, chains, clock tree, global route,
detailed route and fill are byte for byte those of run 11's build folder, and
so are the extracted SPEF files of the routed database but for their date
line. Only the global route stage's reports differ, since they now use the
mixed estimate. The ECO stage was started at 8 threads and stopped in its
first round, to give its cores to run 12 once that had routed; run 11
repeated the same ECO rounds from the same filled database to the picosecond.

The ECO rounds
--------------

``make eco_last THREADS=11`` (four ECO rounds, then the last round), from
the filled database:

=====  ================================  ===========  =====================  ===================
Round  Changes                           Antenna      core_clk after (ss)    All groups (ss)
=====  ================================  ===========  =====================  ===================
1      12 clock sinks moved, 3 diodes    559 + 11     -0.731 ns, 12          -0.731 ns, 262
       removed; 4 slew splits, 1 setup   diodes       endpoints              endpoints
       split; 309 cells, 898 nets
2      16 slew splits; 87 cells, 238     19 + 1       -0.149 ns, 8           -0.296 ns, 116
       nets                              diodes
3      1 slew split, 6 setup splits;     1 diode      +0.024 ns              -0.144 ns, 40
       43 cells, 116 nets
4      2 setup splits; 8 cells, 19 nets  none         +0.019 ns              -0.192 ns, 61
last   5 cells, 10 nets                  2 diodes     +0.004 ns              +0.004 ns, none
=====  ================================  ===========  =====================  ===================

The clock sinks moved in round 1 are the same 12 as in run 11. Hold stayed
met at every corner (+0.055 ns at ff after round 4), and slew and load were
within after round 3. From round 3 on, every setup miss that the flow sees
starts at the ``scan_en`` port: the flow's constraints leave the scan
controls free and time them as inputs of either clock (a quarter of its
period), so these are paths from ``pclk`` to ``core_clk`` registers under the
12.5 ns crossing bound. Sign-off holds ``scan_en`` constant in both modes
(low in func, high in shift), so it times none of them. Round 4 made them
worse (-0.192 ns) while its setup splits took ``core_clk`` to +0.019 ns; the
last round (``eco_last``, 250 um split length) resized five cells and routed
ten nets, and ended at +0.004 ns over every path group, with hold (+0.055
ns at ff), slew, load and antennas clean. The final views come from it.

Sign-off
--------

The clone was then moved to commit 800e32d (the same stage inputs; every
stage reported up to date) and ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` ran there: first ``make clocks``, then ``signoff run
-j 12 --record``. Its status lines (the lock check, not applicable in a
clone outside the project's folder, left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  crossings    7 of 7 items passed, 133 s
    PASS  antenna      1 of 1 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 167 s
    PASS  electrical   19 of 19 items passed, 169 s
    FAIL  slack        43 of 45 items passed, 177 s
    PASS  corners      12 of 12 items passed, 188 s
    PASS  placement    4 of 4 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  macros       11 of 11 items passed, 401 s
    PASS  exceptions   3 of 3 items passed, 405 s
    PASS  clocks       16 of 16 items passed, 405 s
    PASS  constrained  19 of 19 items passed, 405 s
    PASS  sdc          23 of 23 items passed, 410 s
    PASS  bench        15 of 15 items passed, 419 s
    PASS  routing      6 of 6 items passed, 521 s
    PASS  coverage     3 of 3 items passed, 521 s
    PASS  gatesim      22 of 22 items passed, 782 s
    PASS  power        4 of 4 items passed, 794 s
    PASS  ir           2 of 2 items passed, 846 s
    PASS  mutants      2 of 2 items passed, 861 s
    PASS  rtl          7 of 7 items passed, 1093 s
    PASS  lvs          11 of 11 items passed, 1143 s
    PASS  drc          3 of 3 items passed, 1770 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pcc (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The failing check's lines (paths to the reports left out)::

    FAIL  slack        43 of 45 items passed, 177 s
            fail hold/func/ff_n40C_1v95: -0.008957 ns (at least 0), rx_q[5] to rx_sample_q[5]$_DFF_P_/D; 2 of 13678 endpoints miss, by 0.01697 ns in all
            fail hold/shift/ff_n40C_1v95: -0.008957 ns (at least 0), rx_q[5] to rx_sample_q[5]$_DFF_P_/D; 2 of 13678 endpoints miss, by 0.01697 ns in all

Figures (``runs/signoff.csv`` and the run's report): setup +0.004 ns at ss
in func mode and +0.532 ns in shift mode; hold +0.206, +0.025 and -0.009 ns
at ss, tt and ff; power 113.5 mW (macros 49.3 mW, clock 14.7 mW); IR drop
11.4 mV (0.63%), fed at the straps' ends; core_clk skew 0.89 ns, port skew
0.22 ns; no antenna violation; 0 router and 0 DRC markers; 3.46 m of wire;
6,404 registers.

The hold miss is an input-port path: ``rx_q[5]`` through two hold buffers
(0.23 ns) into ``rx_sample_q[5]``, whose clock arrives 1.714 ns after the
edge at ff. The port's input delay refers to the clock arrival at a register
near the mean arrival, and sign-off took ``u_derotator.upper_qc[7]``, 1.490
ns at ff. The flow's own timing runs on the same views and SPEF take another
register: ``out_i[4]`` (1.551 ns) with the fast corner alone, and
``u_filter.acc_i[10]`` (1.574 ns) with the three corners loaded, as in the
ECO rounds, which therefore saw +0.075 ns of hold on this path and repaired
nothing (a probe outside the flow, 2 threads). Run 11 passed hold at ff by
+0.022 ns with the same rule. The miss is listed as ``pcc:slack`` in the
pending list; ``signoff run --only slack`` with that row (commit 02a1c0c, -j 8):
OPEN, 43 of 45 items passed.

The project's own checks
------------------------

On run 12's views, in the same clone:

- ``make clocks`` (the first step of ``make signoff``): passed, no clock-tree
  pin over 1.5 ns at any corner or mode; the worst is 0.843 ns at ss, at
  ``clkbuf_regs_0_core_clk/A`` (run 11: 0.681 ns). core_clk insertion 3.99
  to 4.92 ns at ss, 1.45 to 1.83 ns at ff.
- ``make check-gates``: passed (scan shift through 8 chains, 6,404 flops;
  the four-state reset simulation), and its damaged runs failed as they must.
- ``make correlation``: passed, median 1.26% (above).
- ``make margins``: passed, every loss within its margin::

    placement          0.315       0.000  0 of 13294       0.046       0.000    0.30  within
    clock tree         0.269       0.000  0 of 19495       0.491       0.963    1.00  within
    global route      -0.222      -0.963  9 of 19495       0.081       3.284    0.40  within
    detailed route    -0.303      -4.247  38 of 19495     -0.307         n/a    0.00  within
    sign-off           0.004         n/a  n/a                n/a         n/a    0.00  last stage

What follows
------------

The sign-off command fails on two hold endpoints at ff, so the design is not
signed off. Next: give the flow's hold repair of the input ports a margin that
covers the spread of the ports' reference arrival between the flow and
sign-off (up to 85 ps at ff here), and run an ECO round for it on this
layout. The cell count (44,235 against the requirements' 36,000) and the
locked planned size stay open in the pending list.
