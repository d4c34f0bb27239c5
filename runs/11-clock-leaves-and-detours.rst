Clock leaves and wires round a macro in the ECO rounds
======================================================

Run 10's filled layout (the frozen RTL 57c676a, 44,235 cells) through the ECO
stage as changed for the two items that run 10's sign-off left open. The
stages up to fill were taken from run 10's build folder (stamps equal, the
content unchanged); the ECO stage and the final views were made with
``make final THREADS=8`` in a clone of each commit named below. Timing is at
ss_100C_1v60 unless a corner is named.

Why
---

Run 10's sign-off was OPEN on two items:

- Clock-pin slew at tt, 156.14 ps against 150 ps, at the 13 sinks of
  ``clknet_leaf_48_core_clk_regs``. The leaf's clkbuf_16 stands at (946, 472)
  um and 12 of its sinks within 70 um of it, but one, the read capture
  register ``bank_rdata1[0]``, sits 368 um away along the row above a tap
  bank. That wire, and three antenna diodes that routing put on it, gave the
  leaf 115 fF. Another leaf of the same tree (``clknet_leaf_44``) stands 57
  um from that register.
- Slew 1.66 ns against 1.5 ns at ``u_bank_do.u_sram/din0[15]``. Its driver
  stands 290 um from the pin by their places, so the ECO's wire split (300
  um at least) left it, but its routed wire runs 1,642 um: up the east side
  of the bank, along its top, down the west side and back along the south
  channel.

The changes
-----------

The ECO rounds now (commit c1e8fd1):

- move each sink of a clock-tree leaf that lies more than 150 um from its
  leaf driver, and more than three times as far as the leaf's median sink,
  to the nearest leaf of the same tree if that leaf's driver is less than
  half as far, and remove the antenna diodes from the leaves that change
  (the round's antenna step repairs their new routes);
- measure a wire's span along its routed wire as well as between its pins,
  and split it if either is over 300 um.

The first try, at c1e8fd1, failed twice, and commit 34fb001 mends both:

- Round 1's antenna step stopped with SIGSEGV in ``repair_antennas``. The
  repair names its diodes from the first free ANTENNA_N on, and after the
  three removed diodes that name was followed by taken ones, so a new diode
  was not created. The rounds now give the last-numbered diodes the removed
  diodes' names.
- Round 2 put its split buffers half way along the routed wires, and the
  first round's reroute had sent several nets on 3 mm detours along the die
  edge (3,113 um of wire for a 1,047 um span), where two buffers found no
  site and legalization failed. A buffer now goes half way between the pins,
  as before, unless that point lies in a macro or its keep-out, and then half
  way along the wire, moved out of any macro; legalization that fails is
  tried again with a wider search.

The rounds
----------

At 34fb001 (79 minutes for three rounds at 8 threads):

=====  ===============================  ================  ============================  ===========
Round  Changes                          Antenna repair    After the round (ss)          Slew / load
=====  ===============================  ================  ============================  ===========
1      12 clock sinks moved, 3 diodes   28 nets; 606 and  -0.912 ns, 35 endpoints       92 pins
       removed; 7 slew splits and 1     24 diodes
       setup split; 274 cells, 776
       nets routed again
2      16 slew splits; 67 cells, 177    7 nets; 24        -0.182 ns, 12 endpoints       none
       nets                             diodes
3      1 setup split; 12 cells, 46      none              -0.023 ns, 1 endpoint         none
       nets
=====  ===============================  ================  ============================  ===========

The clock sinks moved in round 1 (distance to the old leaf driver, then to
the new one):

=========================================  ==================================  ==============================
Sink                                       From                                To
=========================================  ==================================  ==============================
``bank_rdata1[0]``                         leaf 48, 368 um                     leaf 44, 57 um
``bank_rdata0[57]``, ``bank_rdata0[63]``   leaf 285, 387 and 346 um            leaf 284, 47 and 82 um
``u_delay_line.bank_d3[1]``                leaf 46, 276 um                     leaf 45, 77 um
``capture_wrap_odd``                       leaf 248, 242 um                    leaf 247, 54 um
``u_derotator.cos_value[6]``               leaf 87, 231 um                     leaf 85, 91 um
``u_delay_line.bank_rdata[86]``, ``[87]``  leaf 112, 215 and 202 um            leaves 66 and 63, 84 and 92 um
``u_lms_odd.hold_stale[5]``, ``[6]``       leaf 5 of hold_clk, 208 and 199 um  leaf 4, 73 and 83 um
``bank_rdata0[30]``, ``bank_rdata0[31]``   leaf 288, 174 and 177 um            leaf 287, 54 and 51 um
=========================================  ==================================  ==============================

``din0[15]`` and ``din0[13]`` of the same bank were split half way along
their wires, above the bank at (876, 453) and (875, 477) um. With the
extraction of the result, leaf 48 carries 0.04 pF (0.14 pF before) and no
clock pin is over 140 ps at tt.

Sign-off of the third round
---------------------------

The final views of the three rounds were copied into a clean clone of
commit 55a8390 whose pending list held a slack row for the one endpoint in
place of the clocks and electrical rows, and ``signoff run signoff/pcc.toml``
ran at -j 6. Clocks and electrical now pass, and slack is the only check
open::

    PASS  electrical   19 of 19 items passed, 473 s
    OPEN  slack        44 of 45 items passed, 481 s
            fail setup/func/ss_100C_1v60: -0.023062 ns (at least 0), u_filter.u_mac_de.x_first[5]$_SDFF_PP0_/Q to u_filter.cross_i_de[21]$_DFF_P_/D; 1 of 13833 endpoints miss, by 0.02306 ns in all [open: ...]
    PASS  clocks       16 of 16 items passed, 928 s

The failing path ends in an xnor2_4 that drives 80 fF to a buf_12 with
0.92 ns of slew.

The fourth round
----------------

The ECO stage now runs up to four rounds (commit 55a8390). ``make final
THREADS=8`` from the same filled database repeated rounds 1 to 3 to the
picosecond (-0.912, -0.182, -0.023 ns) in 107 minutes for the stage, with a sign-off run
beside it. Round 4 resized three cells, split nothing and routed 18 nets
again, and ended at -0.018 ns on the same endpoint, with no hold, slew, load
or antenna miss (hold +0.307, +0.106 and +0.051 ns at ss, tt and ff).

The path's last stage was not split because its wire is 297 um along its
route (the xnor2_4 at (2114, 466) um, the buf_12 at (2367, 472) um), under
the split's 300 um. Sizing has taken the rest of the path as far as it goes.

The correlation
---------------

Run 11 keeps run 10's global-routed and routed databases, so ``make
correlation`` gives run 10's figures (median 6.53% against 5%, all 500 paths
within 10%). A probe on runs 09 and 10 (scripts outside the flow, 3 threads)
found why run 09 passed and run 10 does not:

- The paths of the logic alone are estimated about 5% high in both runs
  (median error 5.25% in run 09, 5.15% in run 10). Their wires add under
  0.13 ns, so the error is in the cells, which see too much load: a
  global route's length comes in steps of one routing cell (6.9 um), so a
  short net is estimated at 13.8 to 55 um where it is routed in 3 to 40 um.
  On the 23,703 nets under 2 fF of extracted capacitance the estimate is a
  median 2.4 times too high, and 1.5 times from 2 to 5 fF; nets over 50 fF
  come out at 0.95. The per-layer RC cannot take out such an offset: fitted
  again to run 10's routing it moves by under 5% and gives a median of 7.15%.
- 197 of the 500 paths start at the scan enable port and share one
  trunk net, ``net11939`` (a buf_16 driving a buf_8 1.1 mm away). Its
  estimate is the same in both runs (2,353 um, mostly met1 and met2, 0.41 ns
  of wire delay). Run 09 routed it in 1,975 um, 616 of them on met3 (2.76
  kOhm, 0.59 ns), so those paths were estimated 1.7% low and pulled the
  median under 5%. In run 10 the routing stage's first antenna round put a
  diode on it and routed it again, 967 of 1,359 um on met3 (0.84 kOhm, 0.19
  ns), so those paths are estimated 7.4% high.

Estimating each net under 10 fF (by its Steiner estimate) from placement and
the rest from the global routes, written as SPEF and read back on each run's
global-routed database, gives a median error of 1.73% on run 10 and 1.18% on
run 09, all paths within 10% (the placement estimate alone: 3.31%, only
60.2% within 10%). The tool has no option that mixes the two estimates per
net, so the flow would have to build that SPEF itself at global route, and
the stages from global route on would run again. It is not in the flow yet,
and the correlation stays open. The route of the scan enable trunk cannot be
estimated before the antenna round changes it.

A clean rebuild
---------------

A clean clone of c1e8fd1 with an empty build folder ran ``make cts
THREADS=3`` and ``make global_route THREADS=4``, the thread counts of runs 09
and 10. The synthesized netlist and the databases of floorplan, scan,
placement, chains, clock tree and global route are byte for byte those of
run 10's build folder (equal MD5 sums), and so are the stage reports. The
stages after global route were not run again in that clone.

Sign-off of the fourth round
----------------------------

The final views of the four rounds were copied into a clean clone of commit
55a8390 whose pending list holds a slack row for the one endpoint and no
longer the clocks and electrical rows, and ``signoff run signoff/pcc.toml
--record`` ran at -j 12 (36 minutes). Its status lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  crossings    7 of 7 items passed, 137 s
    PASS  antenna      1 of 1 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 172 s
    OPEN  slack        44 of 45 items passed, 178 s
    PASS  corners      12 of 12 items passed, 191 s
    PASS  placement    4 of 4 items passed, 202 s
    PASS  macros       11 of 11 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 385 s
    PASS  exceptions   3 of 3 items passed, 451 s
    PASS  bench        15 of 15 items passed, 458 s
    PASS  clocks       16 of 16 items passed, 466 s
    PASS  constrained  19 of 19 items passed, 477 s
    PASS  sdc          23 of 23 items passed, 489 s
    PASS  coverage     3 of 3 items passed, 568 s
    PASS  routing      6 of 6 items passed, 569 s
    PASS  gatesim      22 of 22 items passed, 903 s
    PASS  power        4 of 4 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 974 s
    PASS  ir           2 of 2 items passed, 978 s
    PASS  rtl          7 of 7 items passed, 1219 s
    PASS  lvs          11 of 11 items passed, 1310 s
    PASS  drc          3 of 3 items passed, 2064 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pcc (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The open check's line (the pending row abridged)::

    OPEN  slack        44 of 45 items passed, 178 s
            fail setup/func/ss_100C_1v60: -0.017835 ns (at least 0), u_filter.u_mac_de.x_first[1]$_SDFF_PP0_/Q to u_filter.cross_i_de[21]$_DFF_P_/D; 1 of 13833 endpoints miss, by 0.01784 ns in all [open: ...]

Figures (``runs/signoff.csv`` and the run's report): setup -0.018 ns at ss
in func mode at that endpoint and +0.505 ns in shift mode; hold +0.287,
+0.079 and +0.022 ns at ss, tt and ff; power 113.5 mW (macros 49.3 mW, clock
14.7 mW); IR drop 11.4 mV (0.63%), fed at the straps' ends; core_clk skew
0.86 ns, port skew 0.22 ns; no antenna violation; 0 router and 0 DRC
markers; 3.46 m of wire; 6,404 registers.

Against run 10's sign-off, clocks and electrical now pass and slack is open:

========================  ===========================  ==========================
Item                      Run 10                       Run 11
========================  ===========================  ==========================
Clock-pin slew at tt      156.14 ps, 13 pins over      pass
Slew at ss                din0[15] 1.661 ns            pass
Setup at ss, func         +0.055 ns                    -0.018 ns, 1 endpoint
Hold at ff                +0.025 ns                    +0.022 ns
Checks passed             26                           27
========================  ===========================  ==========================

The last round
--------------

A probe round on the fourth round's result with a 250 um split length (a
scratch clone, the same script and 8 threads) split that wire half way, at
(2240, 469) um, and ended at +0.062 ns with no hold, slew, load or antenna
miss. The flow now does the same in a stage of its own, ``eco_last`` (commit
9b8c493): it copies the ECO stage's result into ``build/eco_last``, runs one
more round there with the 250 um split length, and the final views are
written from its result. ``make final THREADS=8`` in the run's clone ran only
that stage and the final views (11 minutes) and repeated the probe to the
picosecond:

=========================  ==========  ==========  ==========
After                      Setup (ss)  Hold (ff)   Slew, load
=========================  ==========  ==========  ==========
the ECO stage, 4 rounds    -0.018 ns   +0.051 ns   none over
the last round             +0.062 ns   +0.051 ns   none over
=========================  ==========  ==========  ==========

Sign-off
--------

The final views of the last round were copied into a clean clone of commit
9b8c493 whose pending list no longer holds a slack row, and ``signoff run
signoff/pcc.toml --record`` ran at -j 13 (35 minutes). Its status lines::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  antenna      1 of 1 items passed, 164 s
    PASS  crossings    7 of 7 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  placement    4 of 4 items passed, 202 s
    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        45 of 45 items passed, 206 s
    PASS  corners      12 of 12 items passed, 227 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  macros       11 of 11 items passed, 322 s
    PASS  bench        15 of 15 items passed, 323 s
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  constrained  19 of 19 items passed, 433 s
    PASS  exceptions   3 of 3 items passed, 435 s
    PASS  clocks       16 of 16 items passed, 439 s
    PASS  sdc          23 of 23 items passed, 444 s
    PASS  routing      6 of 6 items passed, 526 s
    PASS  gatesim      22 of 22 items passed, 767 s
    PASS  power        4 of 4 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 835 s
    PASS  ir           2 of 2 items passed, 866 s
    PASS  rtl          7 of 7 items passed, 1084 s
    PASS  lvs          11 of 11 items passed, 1260 s
    PASS  drc          3 of 3 items passed, 1992 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures (``runs/signoff.csv`` and the run's report): setup +0.062 ns at ss in
func mode and +0.505 ns in shift mode; hold +0.287, +0.079 and +0.022 ns at
ss, tt and ff; power 113.5 mW (macros 49.3 mW, clock 14.7 mW); IR drop 11.4
mV (0.63%), fed at the straps' ends; core_clk skew 0.86 ns, port skew 0.22
ns; no antenna violation; 0 router and 0 DRC markers; 3.46 m of wire; 6,404
registers.

Own checks on this layout
-------------------------

These ran on the final views of the last round, except where named.

- ``make check-gates`` (the final netlist): the scan shift passes through
  all 8 chains (seven of 884 or 885 flops on core_clk, one of 210 on pclk,
  6,404 in all) and agrees with the stitching report; the four-state reset
  simulation passes; both fail on their damaged inputs, as they must.
- ``make clocks`` passes: no clock-tree pin over the SDC's 1.5 ns at any
  corner or mode (worst 0.681 ns at ss); core_clk insertion 4.02 to 4.92 ns
  at ss and 2.24 to 2.80 ns at tt. A probe that held the clock pins to 140
  ps at tt with the flow's extraction found none over.
- ``make margins`` (with the sign-off report of the fourth round) fails at
  the clock tree stage only, as on run 10 (0.986 ns lost against 0.60); the
  detailed route stage gains 0.530 ns through the four rounds (-0.548 to
  -0.018 ns) and 0.610 ns with the last round (+0.062 ns at sign-off).
- ``make correlation``: run 10's figures, since the databases it reads are
  run 10's (see above).

What follows
------------

- The sign-off command passes on this layout. The design is not signed off:
  the correlation and the clock tree stage margin fail the project's own
  checks, and the cell count is over the requirements' 36,000.
- The correlation: estimate the short nets from placement at global route,
  as the probe did, which reruns the flow from global route.
- A full ``make signoff`` from a clean checkout: synthesis to global route
  was rebuilt byte for byte here, detailed routing and the ECO were not.
