Late capture clocks and a rebuilt reset tree
============================================

Run 19 lays out the repaired RTL of run 18 again, with three changes to the
flow after placement. The clock tree stage replaces the buffers of the reset
tree below the synchronizer's bypass mux by a tree built like a clock column,
and clocks late the capture registers that still miss after its setup repair.
The ECO rounds clock late the capture registers that still miss, and, from the
second pass on, leave the reset tree's wires unsplit on setup paths and give a
reset tree buffer with more than eight loads on a failing path a twin
(specification, Clock trees, Late capture clocks and Reset tree).

The run was made in one clone from an empty build folder with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, started at commit 8d95c56
and moved to c903070 before the ECO stage (only ``flow/eco_round.tcl``
changed, which no earlier stage reads). That first pass, 19a, failed sign-off
on the reset pin alone. The clone then moved to d471d13, whose changes are in
the ECO stages only, and ``make signoff`` rebuilt the ECO stages and signed off
again (19b). The clone moved to e00c704, which changes only
``flow/eco_last.tcl``, while the ECO stage ran and before the last round
began. The stages up to fill are the same files in both passes.

Placement and the clock tree stage
----------------------------------

Placement is byte for byte run 18's (``4_place.odb`` compares equal), since no
input of the stages up to placement changed. The clock tree stage then gave::

    reset_tree: 27 buffers removed, 144 buffers for 876 sinks in 122 leaves
    cts: 52 capture registers clocked later

The late registers are the 32 bits of ``lms0_data`` (two or three pads), 14
bits of ``lms1_data``, and a few filter, delay-lock loop and LMS product
registers (one pad each). After the hold repair the stage ends at -0.066 ns on
two paths into ``u_filter.common_do`` from ``u_mac_do``, against -0.346 ns in
run 18, and hold at ff is +0.046 ns.

==================  ==============  ==============  ===========  ==============
Stage               Setup, 19a      Setup, run 18   Hold at ff   Utilization
==================  ==============  ==============  ===========  ==============
placement           +0.005 ns       +0.005 ns       -            41.83%
clock tree          -0.066 ns       -0.346 ns       +0.046 ns    44.89%
global route        -0.548 ns       -0.646 ns       -0.013 ns    45.89%
detailed route      -0.586 ns       -0.724 ns       +0.015 ns    46.00%
ECO round 1         -2.447 ns       -2.501 ns       +0.043 ns    46.43%
ECO round 2         +0.082 ns       -0.587 ns       +0.010 ns    46.60%
ECO round 3         +0.098 ns       -0.605 ns       +0.050 ns    46.63%
ECO round 4         +0.100 ns       -0.609 ns       +0.050 ns    46.64%
last round          +0.100 ns       -0.593 ns       +0.050 ns    46.65%
==================  ==============  ==============  ===========  ==============

Setup is ``core_clk`` at ss_100C_1v60 in the flow's view. Global routing had
no overflow. The ECO rounds clocked 134, 22 and 1 more registers late. Round 1
again fell on the tap-bank read select (``u_tap_access.read_data``, its
routed wires and antenna diodes), which round 2 repaired, as in run 18.

The first sign-off (19a)
------------------------

The command gave SIGNOFF FAIL, 27 checks passed and ``slack`` failed in shift
mode only::

    fail recovery/shift/ss_100C_1v60: -2.7444 ns, core_rst_n to u_bank_de.csb0$_DFF_PN1_/SET_B; 133 of 933 endpoints miss
    fail setup/shift/ss_100C_1v60: -2.3178 ns, core_rst_n to ANTENNA_4756/DIODE; 6 of 13850 endpoints miss

Functional setup passed (+0.100 ns at ss), and hold passed at every corner
(+0.050 ns). check-gates, correlation and margins passed, with every stage's
loss within its margin (placement to clock tree 0.071 ns against 0.30 ns).

The reset tree had routed at -0.13 ns in the flow's view (55 endpoints):
``reset_tree_level2_3`` drove 1.7 mm of wire round tap bank DE into
``reset_tree_level4_15``, which drove 17 loads in 1.50 ns. Round 1 split that
wire half way along its route, on a setup path. The split buffer then drove
0.81 pF of new route, and the later rounds split its nets again in series::

    reset_tree_level2_3/X     0.677    8.370
    eco_split_1_1212919/X     1.242    9.612   (0.811 pF, 1.83 ns slew)
    reset_tree_level4_15/X    2.366   11.978

The second pass keeps setup splits off the reset tree's nets, and gives each
reset tree buffer with more than eight loads on a failing path a twin, fed from
the same net and placed beside the farther half of its loads. On the routed
database the twins went to ``reset_tree_level4_14`` and
``reset_tree_level4_15`` (8 and 9 loads).

The second sign-off (19b)
-------------------------

The ECO stage ran four rounds in 56 minutes, and the last round 17 minutes.
Functional setup ended as in 19a, +0.108 ns in the flow's view. The reset
pin went from -0.13 ns routed to -0.18 ns after round 1 and -0.62 ns after
round 3 (flow's view), since a repair buffer of round 1 (``wire12936``) took
the wire into ``reset_tree_level4_14_twin_1``, whose net was then no longer
driven by a buffer named for the tree, and round 3 split it. The last round,
with a twin for every reset tree buffer on a failing path with more than two
loads (``reset_tree_level0_0`` only, at -0.137 ns), brought it to -0.145 ns.

The command gave SIGNOFF FAIL, 27 checks passed and ``slack`` failed, in
shift mode only::

    fail recovery/shift/ss_100C_1v60: -0.14564 ns, core_rst_n to u_delay_line.u_delay_bank3.csb$_DFF_PN1_/SET_B; 21 of 933 endpoints miss
    fail setup/shift/ss_100C_1v60: -0.017804 ns, core_rst_n to ANTENNA_4482/DIODE; 1 of 13845 endpoints miss

The worst path, from the report (ns)::

    reset_tree_level0_0_twin_1/X   0.4589    7.5926
    reset_tree_level2_3/X          0.5931    8.1857
    wire12936/X                    0.2190    8.4046
    eco_split_3_413016/X           0.6805    9.0851   (531 fF)
    reset_tree_level4_14_twin_1/X  0.8535    9.9386   (412 fF)
    reset_tree_leaf_101/X          0.5083   10.4469

Every other check of the command passed in 19b (27 checks): DRC, LVS,
routing, antennas, electrical, hold (+0.306, +0.122 and +0.050 ns at ss, tt
and ff), IR drop, power (122.0 mW), equivalence, gate simulation, the rtl
comparison, the bench, coverage and mutants (only mutant 19 survives, as
argued in run 14's record). In 19a the same 27 checks passed, and
check-gates, correlation and margins passed. On 19b's databases
check-gates, correlation (median 1.48%, 100% of paths within 10%) and margins
passed, and the routed utilization (46.59%) and the cell count (44,647) are
open on the pending list. ``make signoff`` therefore failed, because the
command did not give SIGNOFF PASS.

What failed or went unchecked
-----------------------------

The layout does not close the reset pin in shift mode, so the repaired RTL is
still not signed off, and the hand-off views were not written. The reset
tree's upper buffers stand at the centres of their sinks, and their wires
run round tap bank DE. The next change is in the clock tree stage: lay the
tree's upper levels along the middle band as the clock trunk is, so that no
upper wire reaches round a macro, and treat every buffer below
``core_reset_n`` as part of the tree in the ECO rounds, not only those named
for it. Neither was tried here.

The late capture clocks widen the spread of clock arrivals (specification,
Clock trees, What limits the skew), and the skew aim stays open. The
routed utilization and the cell count stay on the pending list. The first
ECO round again fell to about -2.4 ns on the tap-bank read select before the
second recovered, so the rounds are not a short repair. The picture was
drawn with ``flow/unit_image.py`` of the commit that records this run, which
counts the reset tree's cells with the clock tree and repair cells; the
layout's stages do not read that file.
