The balanced variant through sign-off
=====================================

``make CLOCK_TREE=balanced`` builds the designed trees and then balances their
roots and leaves once more on global routes, in a session of its own. Run 15's
record left it at detailed routing. This run takes it through the ECO stages
and sign-off, to see whether the balance on global routes survives routing.

It ran in a clean clone of commit 376703d whose build folder held run 15's
stages up to ``5_chains.odb`` with their stamps, equal to release 1.0's. The
clone built the rest with ``make final CLOCK_TREE=balanced THREADS=12`` at low
priority beside the release run, then ran ``make signoff CLOCK_TREE=balanced
THREADS=12``. Timing is at ss_100C_1v60 unless a corner is named.

Stages
------

The clock tree stage ended at +0.139 ns, as in run 15, and the balancing
session then moved pads on global routes::

    clock_balance: roots, round 1, 2 pads added, 4 taken off
    clock_balance: roots, round 2, 1 pads added, 5 taken off
    clock_balance: leaves, round 1, 67 pads added, 70 taken off
    clock_balance: leaves, round 2, 13 pads added, 17 taken off
    clock_balance: after, core_clk 5.373 to 5.778 ns, spread 0.405 ns

==================================  ======================  ======================
Figure                              Release 1.0 (run 16)    Balanced variant
==================================  ======================  ======================
setup at global route, TNS          -0.536, -6.486 ns       -0.390, -5.586 ns
utilization at global route         45.43%                  45.44%
setup routed, TNS                   -0.849, -17.236 ns      -0.730, -16.787 ns
router markers                      0                       0
ECO rounds, core_clk after each     -0.974, -0.205,         -0.126, -0.321,
                                    -0.189, -0.193 ns       -0.023, -0.023 ns
last round                          +0.040 ns, 8 pads       -0.055 ns, 5 pads
                                    added, 3 taken off      added, 1 taken off
hold at ff, flow's view, final      +0.046 ns               +0.057 ns
utilization, routed                 45.99%                  45.99%
core_clk spread at ss / tt / ff,    0.472 / 0.282 /         0.468 / 0.307 /
final                               0.191 ns                0.188 ns
core_clk insertion at ss, final     5.344 to 5.816 ns       5.395 to 5.863 ns
==================================  ======================  ======================

The ECO rounds started much nearer closure, and round 1 alone reached
-0.126 ns. The last round's root balancing then moved six pads and left the
design at -0.055 ns, worse than the -0.023 ns that round 4 had left.

Sign-off
--------

``make signoff CLOCK_TREE=balanced THREADS=12`` ran ``make clocks`` (passed)
and the sign-off command, which failed on setup::

    FAIL  slack        44 of 45 items passed, 115 s
            fail setup/func/ss_100C_1v60: -0.05511 ns (at least 0), u_filter.u_mac_do.tap_sum[4]$_DFF_P_/Q to u_filter.common_do[26]$_DFF_P_/D; 2 of 13833 endpoints miss, by 0.07788 ns in all

Every other check passed but record, which compares the figures with
``runs/signoff.csv``, where release 1.0's stand: the setup slack differs. The
final line::

    SIGNOFF FAIL pcc (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

DRC and LVS pass. Hold is +0.339, +0.129 and +0.058 ns at ss, tt and ff,
shift mode +0.142 ns of setup, the sign-off skew 0.45 ns (release 1.0:
0.45 ns), clock-pin slew at tt 112.6 ps, and power 120.2 mW with 21.4 mW in
the clock trees (release 1.0: 120.3 and 21.5 mW).

The failing path is the one that limited run 15's ECO rounds, from column 5
to column 7.

What it shows
-------------

Balancing on global routes takes the spread there from 0.758 to 0.405 ns and
brings the routed design 0.12 ns nearer closure, so that the ECO rounds close
most of it. It does not take the routed spread below run 15's: 0.468 ns
against 0.472 ns at ss. That agrees with release 1.0's record (What limits the
routed skew): the spread lies between the leaves of each root, and pads of
0.21 ns cannot trim a leaf finer than that, whether on the placement estimate
or on global routes. The variant stays in trial and is not signed off; the
default remains the designed trees of release 1.0.
