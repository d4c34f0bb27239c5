Antenna repair at global route
==============================

The sixth pass from RTL to GDS, the fourth of the frozen RTL (commit 57c676a),
on run 08's netlist (one-bit registers kept apart, 44,235 cells). Synthesis,
floorplan, placement, chains and the clock tree were taken from run 09's build
folder (their stamps equal, the content unchanged). From global routing on,
the flow is that of commit 3cc53b5, which repairs antennas at global route:
``make global_route THREADS=4`` and ``make final THREADS=12`` in a clone of
it. The ECO stage was then run again with the setup splits of commit a59823e
(its other stages unchanged, their stamps equal), and that layout was signed
off. Timing is at ss_100C_1v60 unless a corner is named.

Why
---

Run 09's routing stage was stopped in its first antenna round: after
detailed routing, 658 nets broke an antenna rule, the round put in 3,175
diodes at once, and the router had 99 markers left after 15 passes and two
hours, its last passes on one thread. The violations are long met3 wires
into small gates: the check's required ratio on met3 side area was 400, or
2,778 where diffusion counts, and the worst nets reached 3,588 and 3,999, so
the round put in about five diodes a net.

Three probes on run 09's global-routed database (scripts outside the flow,
4 threads):

==================================================  ===========  ======================
Repair on the global routes                         Nets left    Added
==================================================  ===========  ======================
none (``check_antennas``)                           723          -
``repair_antennas -jumper_only -ratio_margin 10``   458          368 jumpers, no cell
then ``repair_antennas -ratio_margin 10``           45           2,836 diodes, 4 minutes
==================================================  ===========  ======================

The flow now does the last two after its final global route, so that the
detailed router routes the diodes with everything else, and keeps the routing
stage's rounds for what the detailed wires still break. A variant that also
buffered every wire over 800 um at global route (``repair_design
-max_wire_length 800``, a scratch clone) put in 808 buffers instead of 183 and
still 2,326 diodes, and left global route at -0.931 ns against -0.717; it was
not taken further.

What the tools said
-------------------

=============  ========  ==========================  =========  ==================================
Stage          Time (s)  core_clk WNS / TNS (ns)     pclk WNS   Other
=============  ========  ==========================  =========  ==================================
global_route   547       -0.717 / -64.6              -0.292     overflow 0, then 0; 44.59%
detail_route   3117      -0.548 / -9.2               +0.017     0 markers, 10 antenna nets
fill           79        -0.548 / -9.2               +0.017     extracted per corner
=============  ========  ==========================  =========  ==================================

Global route: 365 jumpers on 339 nets and 2 more on a second pass, then 2,839
diodes; ``check_antennas`` on the global routes counted 42 nets after the
repair. Setup at global route stayed at -0.717 ns (TNS -64.6 against -61.5
ns in run 09); no overflow before or after repair; 4.41 m of wire.

Detailed routing (12 threads): the first routing was clean in 9 passes
(49,101, 27,711, 25,266, 2,769, 132, 14, 2, 2, 0 markers) in 25 minutes. The
antenna rounds then ended, where run 09's first round had not:

=====  ============  =======  =================================================  ========
Round  Nets before   Diodes   Router markers by pass                             Minutes
=====  ============  =======  =================================================  ========
1      146           510      14,904, 4,423, 3,597, 587, 122, 28, 0              10.7
2      23            72       4,925, 1,733, 1,370, 381, 85, 0                    5.2
=====  ============  =======  =================================================  ========

Ten nets (15 pins) were left for the ECO rounds. With the flow's extraction,
the routed block reads -0.548 ns (44 endpoints) against run 09's -0.302 ns.
Its worst path crosses the block on three long wires (tap access to
``access_clear_tap[1]``), the kind the ECO rounds split.

The ECO rounds
--------------

``make final`` went on from the filled database into the ECO stage (three
rounds, 62 minutes at 12 threads), each round repairing with the previous
extraction, routing its changes, repairing antennas (ratio margin 30%) and
extracting again:

=====  ============================  ==============  ============================  ===========
Round  Changes                       Antenna nets    After the round (ss)          Slew / load
=====  ============================  ==============  ============================  ===========
1      269 cells, 756 nets; 6 wires  35, 9           -0.897 ns, 18 endpoints       82 pins
       split                         (621 and 32
                                     diodes)
2      79 cells, 237 nets; 15 wires  1 (5 diodes)    -0.133 ns, 6 endpoints        1 pin
       split
3      16 cells, 65 nets             0               -0.053 ns, 1 endpoint         1 pin
=====  ============================  ==============  ============================  ===========

Round 1's own antenna step put 621 diodes on the 35 nets that its rerouting
broke; 82 pins on those nets then had up to 4.57 ns of slew, and the worst
setup path fell to -0.897 ns. Round 2 split 15 of those wires and took back
all but one slew pin and 0.76 ns; round 3 sized the last paths. Left after
three rounds, by the flow's extraction:

- Setup -0.053 ns at one endpoint, ``slot_gap`` to ``out_i[0]``. The path
  crosses the block, and one buffer (``wire12782``, buf_6) drives 0.31 pF to
  a load 1.09 mm away, which it reaches 0.98 ns later with 1.22 ns of slew.
  The rounds repair setup by sizing only (a buffer inserted there would be
  timed without its wire), and the slew split did not apply, since the
  slew there is under the limit.
- Slew 1.63 ns at ``u_bank_do.u_sram/din0[15]``, a tap bank's input on its
  south edge. The driver (place11152, buf_6) stands 290 um away by the pins'
  places, so the split (300 um at least) left it alone; the net's global
  route goes round the whole bank (up the east side to 441 um, along the top,
  down the west side and back along the south channel), 2.8 kOhm and 0.29 pF
  where a straight route would be about 300 um.

Sign-off of the first ECO
-------------------------

The final views (``make final`` from the ECO) were copied into a clean clone
of commit 8d38a70, whose pending list holds rows for the two misses above
and no longer one for antennas, and ``signoff run signoff/pcc.toml
--record`` ran at -j 10 (32 minutes). Its status lines::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  crossings    7 of 7 items passed, 134 s
    PASS  antenna      1 of 1 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 183 s
    OPEN  electrical   17 of 19 items passed, 185 s
    OPEN  slack        44 of 45 items passed, 188 s
    PASS  placement    4 of 4 items passed, 197 s
    PASS  corners      12 of 12 items passed, 201 s
    PASS  bench        15 of 15 items passed, 429 s
    PASS  macros       11 of 11 items passed, 432 s
    PASS  routing      6 of 6 items passed, 519 s
    PASS  coverage     3 of 3 items passed, 536 s
    PASS  exceptions   3 of 3 items passed, 559 s
    FAIL  clocks       14 of 16 items passed, 559 s
    PASS  constrained  19 of 19 items passed, 559 s
    PASS  sdc          23 of 23 items passed, 559 s
    PASS  power        4 of 4 items passed, 720 s
    PASS  ir           2 of 2 items passed, 807 s
    PASS  gatesim      22 of 22 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 987 s
    PASS  rtl          7 of 7 items passed, 1228 s
    PASS  lvs          11 of 11 items passed, 1253 s
    PASS  drc          3 of 3 items passed, 1902 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pcc (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lines of the checks that did not pass (electrical and slack abridged)::

    OPEN  electrical   17 of 19 items passed, 185 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_bank_do.u_sram/din0[15] 1.63 ns (at most 1.5) [open: ...]
            fail slew/shift/ss_100C_1v60: 1 pins over; worst u_bank_do.u_sram/din0[15] 1.63 ns (at most 1.5) [open: ...]
    OPEN  slack        44 of 45 items passed, 188 s
            fail setup/func/ss_100C_1v60: -0.05333 ns (at least 0), slot_gap$_DFFE_PN0P_/Q to out_i[0]$_DFFE_PN0P_/D; 1 of 13833 endpoints miss, by 0.05333 ns in all [open: ...]
    FAIL  clocks       14 of 16 items passed, 559 s
            fail slew/func/tt_025C_1v80: 155.11 ps (at most 150), bank_rdata1[0]$_DFFE_PP_/CLK; 13 of 6404 pins over
            fail slew/shift/tt_025C_1v80: 155.11 ps (at most 150), bank_rdata1[0]$_DFFE_PP_/CLK; 13 of 6404 pins over

Sign-off's extraction gave the flow's figures to the picosecond (-0.05333 ns,
1.63 ns). Antennas pass on the whole block, where run 09 had 658 nets. Other
figures (``runs/signoff.csv``): setup +0.492 ns in shift mode; hold +0.300,
+0.087 and +0.027 ns at ss, tt and ff; power 113.5 mW (macros 49.3, clock
14.8); IR drop 11.4 mV (0.63%); core_clk insertion 4.24 ns at ss, skew 0.86
ns, port skew 0.23 ns; 0 router and 0 DRC markers; 3.45 m of wire.

The clock-pin slew at tt is new: run 09 read 141.06 ps at its worst pin on
the same clock tree (the stages to the tree were reused). The 13 pins over
are all the sinks of one leaf, ``clknet_leaf_48_core_clk_regs``, which
drives read capture registers under a tap bank from a clkbuf_16. Sign-off's
extraction at tt gives that net 114.0 fF against 91.0 fF in run 09: three
diodes from the antenna repair (about 2.6 fF) and some 20 fF more of routed
wire. Removing two of its diodes (a probe on the final database; with one
left the rule still holds) gave 152.4 ps, so the diodes alone do not explain
it. The antenna repair put 42 diodes on 31 clock nets in all; without them,
5 of those nets would break the rule.

The ECO rounds with the setup splits
------------------------------------

The rounds repair setup by sizing only, and the last path had a long wire
that sizing could not mend, so each round now also splits the long wires on
the paths still below the ECO's setup margin (0.1 ns) after sizing: a load
more than 300 um from its driver with more than 0.6 ns of slew gets a buffer
at the middle of the span, as the slew split does (commits 0315f89 and
a59823e). The first version looked only at failing paths; the ECO stage,
run again with it from the same filled database, repeated the three rounds
to the picosecond (-0.897, -0.133, -0.053 ns) and split nothing. Replaying
round 3's repair on its input showed why: sizing took the path to +0.041 ns
in the round's own timing, so nothing failed when the split looked, and the
routed changes lost 0.094 ns. With the margin (``make final THREADS=12`` in a
clone of a59823e, 67 minutes for the stage):

=====  =============================  ==============  ============================  ===========
Round  Changes                        Antenna nets    After the round (ss)          Slew / load
=====  =============================  ==============  ============================  ===========
1      270 cells, 758 nets; 6 slew    34, 7           -0.711 ns, 28 endpoints       84 pins
       splits and 1 setup split       (638 and 32
                                      diodes)
2      79 cells, 219 nets; 15 slew    2 (17 diodes)   +0.025 ns                     1 pin
       splits
3      8 cells, 30 nets               0               +0.055 ns                     1 pin
=====  =============================  ==============  ============================  ===========

The one setup split was in round 1 (``_02105_``, 428 um to place3900); from
there the rounds took another course and ended with setup met. Hold stayed
met at every corner (+0.303, +0.112 and +0.055 ns at ss, tt and ff). The
slew at ``u_bank_do.u_sram/din0[15]`` is still over (1.66 ns): the net's
global route still goes round the bank, and the split still leaves it,
since its driver stands under 300 um from the pin by their places.

Sign-off
--------

The final views of the rounds with the setup splits were copied into a clean
clone of commit e79e107, whose pending list no longer holds the slack row,
and ``signoff run signoff/pcc.toml --record`` ran at -j 14. Its status
lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  crossings    7 of 7 items passed, 121 s
    PASS  macros       11 of 11 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  antenna      1 of 1 items passed, 138 s
    OPEN  electrical   17 of 19 items passed, 139 s
    PASS  slack        45 of 45 items passed, 145 s
    PASS  corners      12 of 12 items passed, 152 s
    PASS  placement    4 of 4 items passed, 158 s
    PASS  bench        15 of 15 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 270 s
    OPEN  clocks       14 of 16 items passed, 297 s
    PASS  constrained  19 of 19 items passed, 298 s
    PASS  exceptions   3 of 3 items passed, 298 s
    PASS  sdc          23 of 23 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 317 s
    PASS  routing      6 of 6 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  gatesim      22 of 22 items passed, 675 s
    PASS  power        4 of 4 items passed, 689 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  rtl          7 of 7 items passed, 919 s
    PASS  lvs          11 of 11 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1855 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pcc (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lines of the two open checks (the pending rows abridged)::

    OPEN  electrical   17 of 19 items passed, 139 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_bank_do.u_sram/din0[15] 1.661 ns (at most 1.5) [open: ...]
            fail slew/shift/ss_100C_1v60: 1 pins over; worst u_bank_do.u_sram/din0[15] 1.661 ns (at most 1.5) [open: ...]
    OPEN  clocks       14 of 16 items passed, 297 s
            fail slew/func/tt_025C_1v80: 156.14 ps (at most 150), bank_rdata1[0]$_DFFE_PP_/CLK; 13 of 6404 pins over [open: ...]
            fail slew/shift/tt_025C_1v80: 156.14 ps (at most 150), bank_rdata1[0]$_DFFE_PP_/CLK; 13 of 6404 pins over [open: ...]

Figures (``runs/signoff.csv`` and the run's report): setup +0.055 ns at ss in
func mode and +0.495 ns in shift mode, no endpoint failing; hold +0.296,
+0.084 and +0.025 ns at ss, tt and ff; power 113.5 mW (macros 49.3 mW, clock
14.8 mW); IR drop 11.4 mV (0.63%), fed at the straps' ends; core_clk
insertion 4.23 ns at ss, skew 0.87 ns, port skew 0.22 ns; no antenna
violation; 0 router and 0 DRC markers; 3.46 m of wire; 6,404 registers.

Own checks on this layout
-------------------------

- ``make check-gates`` (the final netlist): the scan shift passes through
  all 8 chains (seven of 884 or 885 flops on core_clk, one of 210 on pclk,
  6,404 in all) and agrees with the stitching report; the four-state reset
  simulation passes; both fail on their damaged inputs, as they must.
- ``make clocks`` (the tree stage's and the final database) passes: no
  clock-tree pin over the SDC's 1.5 ns at any corner or mode (worst 0.686 ns
  at ss); core_clk insertion 4.02 to 4.93 ns at ss, 2.24 to 2.81 ns at tt.
  This check holds the pins to the SDC's limit; the 150 ps at tt that the
  sign-off command applies to clock pins is not part of it.
- ``make margins`` (with this sign-off's report):

  ==============  ========  ==========  ============  ========  ==========  ======  ==========
  Stage           WNS (ns)  TNS (ns)    Failing       WNS loss  TNS loss    Margin  Result
  ==============  ========  ==========  ============  ========  ==========  ======  ==========
  placement          0.315       0.000  0 of 13294       0.046       0.000    0.30  within
  clock tree         0.269       0.000  0 of 19495       0.986      64.568    0.60  OVER
  global route      -0.717     -64.568  219 of 19495    -0.169     -55.399    0.00  within
  detailed route    -0.548      -9.169  44 of 19495     -0.603         n/a    0.00  within
  sign-off           0.055         n/a  n/a                n/a         n/a    0.00  last stage
  ==============  ========  ==========  ============  ========  ==========  ======  ==========

  It fails at the clock tree stage only; the detailed route stage gains
  0.603 ns through the ECO rounds.

- ``make correlation`` (this run's global-routed and routed databases, the
  routed paths timed at ss with the kit's maximum rules) fails::

    correlation: median error 6.53%, 100.0% within 10%, 95th percentile 8.07%, mean +5.96%
    correlation: FAIL median error 6.53% is over 5%

  Run 09 passed the same check at 3.06% with the same estimates: on the 482
  paths that both runs list, the estimated delays agree to 5 ps (median), and
  the routed delays of run 10 are 0.11 ns shorter (median; 0.19 ns on
  average). The estimate's per-layer RC was fitted to run 06's routed block;
  fitting it again (``make layer-rc``) changes every stage's input, so it
  waits for the next full run.

Diagnosis
---------

- Antenna repair at global route (jumpers, then diodes) takes the routing
  stage's work from 658 nets, whose first round did not end in two hours, to
  146 and 23 nets in two rounds of 11 and 5 minutes, and the layout ends with
  no antenna violation. Its cost is timing at the first routing (-0.548 ns
  against -0.302 ns), which the ECO rounds take back.
- The ECO rounds' own antenna step still puts in over 600 diodes in the
  first round, on the nets that its rerouting breaks (ratio margin 30%), and
  their slew is what the second round repairs.
- A path that sizing brings just above zero in the round's own timing can
  fall below zero once its changes are routed; splitting long wires on the
  paths below the ECO's setup margin, not only on failing ones, closed setup
  (+0.055 ns by the flow's extraction).
- The last slew miss is a routing detour: a tap bank's ``din0[15]`` is
  reached from a driver 290 um away by a route round the whole bank. The
  split's rule, by the pins' places, does not see it.
- The clock-pin slew at tt on one leaf rose from 141.06 to 156.14 ps with
  the new routing and three diodes on that leaf; the antenna repair put 42
  diodes on 31 clock nets.

What follows
------------

- The leaf over 150 ps at tt: keep the antenna repair off clock nets where
  the rule holds without it, and give the leaves under the tap banks fewer
  sinks or a shorter wire at the clock tree stage.
- ``din0[15]``: judge a slew miss by its routed wire rather than by the pins'
  places, and route the south channel's inputs so that none goes round a
  bank.
- Fit the per-layer RC to this run's routed block and run the flow again
  from the floorplan, then the correlation.

