Port registers, a guarded root balance and a 1000 um wire limit
===============================================================

Run 21 lays out the RTL with its five repairs again, with three changes to the
flow over run 20:

- The late capture clocks of the clock tree and ECO stages leave every port
  register on its clock, including a register that a timed path joins to a
  port through logic or the scan chain (specification, Clock trees, Late
  capture clocks).
- The last ECO round keeps its balancing of the clock roots only if the worst
  setup slack is no lower after it, and the pads that it puts back are
  legalized like new cells.
- The global route stage buffers every wire over 1000 um in its slew and load
  repair.

The stages ran in three clones that share their results by the stage stamps.
Synthesis to the scan chains are run 20's files, whose stage inputs equal
this commit's. The clock tree stage ran in a clone of 0eaf661 (run 21a, below),
and global routing to the last ECO round in a clone of 170dbbf, moved to
edef3de before the last round. At edef3de ``make final`` finds every stage up
to date, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` gave the
sign-off below.

Causes
------

Run 20's sign-off failed the port skew of ``core_clk`` at ss (0.663 ns against
0.5 ns). Its ECO had clocked ``core_rdata[23]`` three pads late. That register
heads scan chain 0, so ``scan_in[0]`` reaches its SCD pin, and the command
counts it as a port register. The flow's test looked only at a register's own
nets and buffers. It now also asks the timer for a path from an input port to
the register's D or SCD pin, or from its clock pin to an output port (about
0.25 s a register). On run 20's final database 14 of its 179 late registers
are port registers by this test, among them ``core_rdata[23]``, ``out_q[1]``,
``out_q[3]`` and eleven ``u_apb.dll_dwell`` bits.

Run 20's functional setup missed by 0.054 ns after the last round's root
balancing took the round's start from +0.104 to -0.074 ns. Timed right after
the change, the round now puts every root back to its old pads when the worst
slack has fallen.

Both run 20 and run 21a lost about 0.43 ns from global to detailed routing on
``u_streams.rx_spacing[3]`` to ``bank_din[9]``, which runs through wire
repeaters 1.6 mm apart::

    run 21a, routed, slow corner
     Fanout  Cap     Slew    Delay    Time
         1   0.344   0.454   0.423   14.793 ^ wire10947/X (sky130_fd_sc_hd__buf_16)
         1   0.130   0.226   1.014   15.807 ^ wire10946/X (sky130_fd_sc_hd__buf_16)
         6   0.304   0.415   0.568   17.887 ^ wire11717/X (sky130_fd_sc_hd__buf_16)
                     0.734   0.320   18.207 ^ bank_din[9]$_DFF_P_/D

``repair_design`` allows 2.75 mm of wire by its own limit, worked out from the
nominal RC. At ss the maximum rules give met2 1.70 ohm/um against the
estimate's 1.27 ohm/um (``make layer-rc`` on run 20's routes), so the
longest wires carry the largest estimate error. The global route stage now
gives ``repair_design`` a limit of 1000 um. It put 498 buffers into 419 nets,
against 181 into 175.

Stages
------

==================  ==============  ==============  ===========  ==============
Stage               Setup, run 21   Setup, run 20   Hold at ff   Utilization
==================  ==============  ==============  ===========  ==============
placement           +0.145 ns       +0.145 ns       -            -
clock tree          +0.129 ns       +0.129 ns       +0.043 ns    44.50%
global route        -0.394 ns       -0.547 ns       +0.025 ns    46.08%
detailed route      -0.767 ns       -0.979 ns       +0.038 ns    46.17%
ECO round 1         -0.013 ns       -0.035 ns       -            -
ECO round 2         +0.087 ns       +0.110 ns       -            -
last round          +0.044 ns       -0.054 ns       +0.050 ns    46.49%
==================  ==============  ==============  ===========  ==============

Setup is ``core_clk`` at ss_100C_1v60 in the flow's view. Global routing had
no overflow, and detailed routing ended with no markers. The clock tree stage
clocked 39 registers late (run 20: 41, two of them ``u_apb.dll_dwell`` port
registers). The ECO stage clocked 114 and 7 registers late in two rounds, which
left no setup, hold, slew or load miss, in 37 minutes. The last round's
balancing (3 pads added, 4 taken off) took its start from +0.087 to -0.200
ns, and the 7 pads were put back (+0.088 ns). Stage times: global route 9.5
minutes, detailed route 38, ECO 37, last round 7, with a second run beside
them.

Sign-off
--------

The command gave SIGNOFF PASS, 28 checks passed, with lock, frozen, rebuilt,
levels, faults and record not applicable::

    pass setup/func/ss_100C_1v60 0.044434 ns (at least 0), u_filter.u_mac_do.x_second[7]$_SDFF_PP0_/Q to u_filter.cross_q_do[27]$_DFF_P_/D
    pass port_skew/func/ss_100C_1v60/core_clk 0.1665 ns (at most 0.5), out_i[2]$_DFFE_PN0P_/CLK at 5.403, mean 5.57; 0 of 89 port registers over
    pass recovery/shift/ss_100C_1v60 1.1318 ns (at least 0), core_rst_n to u_bank_ce.csb0$_DFF_PN1_/SET_B

==========================  ============================  ============================
Figure                      Run 21                        Run 20
==========================  ============================  ============================
setup, func, ss             +0.044 ns                     -0.054 ns
setup, shift, ss            +0.401 ns                     +0.376 ns
hold, ss / tt / ff          +0.318 / +0.109 / +0.050 ns   +0.319 / +0.102 / +0.039 ns
port skew, core_clk, ss     0.166 ns                      0.663 ns
clock-pin slew, tt          122.6 ps                      126.3 ps
power, IR drop              122.0 mW, 12.3 mV             121.9 mW, 12.3 mV
bench                       16 of 16 items                16 of 16, without drainjudge
mutants                     29 of 30, 20 of 20 control    29 of 30, 19 of 20 control
coverage, lines, branches   99.3%, 99.3%                  99.3%, 99.3%
==========================  ============================  ============================

The bench held every test, ``drainjudge`` and ``drainedge`` among them. The
surviving mutant is mutant 19, as argued in run 14's record.

Of the project's scripts, check-gates (scan shift through every chain and the
gate-level reset simulation), correlation (median 0.54%, 100% of paths within
10%, mean -0.34%) and margins passed, each damaged run failing as it must::

    placement          0.145   0.000  0 of 13300    0.016  0.000  0.30  within
    clock tree         0.129   0.000  0 of 19504    0.523  8.377  1.00  within
    global route      -0.394  -8.377  54 of 19504   0.373  9.851  0.40  within

The routed utilization (46.49%) and the cell count (44,593) are open on the
pending list, so ``make signoff`` ended OPEN and exited 1.

The hand-off views were written from this layout in the same clone (``make
views``, 26 files and the manifest), and ``make check-views`` and ``make
check-timing-model`` passed, each with its damaged run failing as it must.
The worst timing model difference was 6% of the limit (``prdata[24]``
clock-to-output at ff).

Trials not kept
---------------

Run 21a took the port register test and the guarded balance alone (flow of
0eaf661) through the ECO stages: global route -0.476 ns, routed -0.911 ns,
0.435 ns lost against the 0.40 ns margin, ECO rounds to +0.097 ns. Its last
round stopped in the finish step with DPL-0033: two pads put back under their
old names had been locked where they were placed. With the fix, run by hand on
the same database, the round ended at +0.017 ns. Run 21a was not signed off.

Run 21b fitted the wire RC for each corner to that corner's extraction
(maximum rules at slow) and estimated every stage with it. Placement reached
+0.127 ns and the clock tree stage +0.058 ns, but global routing read -2.219
ns: a buf_12 at x = 213 um drove its one load at x = 1308 um through 3.8 mm
of global route guides, 0.48 pF and 1.91 ns of wire delay. A loss of 2.28 ns
is over the clock tree stage's 1.00 ns margin, so the run was stopped and
the change reverted.

What failed or went unchecked
-----------------------------

The routed utilization is 46.49% against the requirements' 45% (run 20:
46.08%), since the 1000 um limit adds 0.57 points at global route. The cell
count is 44,593 against about 36,000. Both stay on the pending list. The
ECO rounds still fall before they recover (round 1 at -0.013 ns), and the
last round's balancing was undone in runs 21a and 21, so the root spread at
ss stays as the ECO stage leaves it. The views are of this layout, but no
release run (``signoff --release``) was made.
