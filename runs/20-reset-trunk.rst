A reset trunk on the middle band
================================

Run 20 lays out the RTL with its fifth repair, which drops a delay-lock move
not yet judged when the core drains (specification, Delay-lock loop). The
flow's one change is the reset tree of the clock tree stage: a trunk along the
middle band with a local tree for each column, in place of one tree halved
over all 876 sinks (specification, Clock trees, Reset tree). The ECO rounds
find the tree's nets by walking below the synchronizer's mux, and global
routing allows 30 congestion iterations.

The run was made in one clone from an empty build folder. Synthesis to the
scan chains ran at commit d6c58e9. The clock tree and global route stages ran
three times in that clone while the reset tree was written, and the clone was
then moved to 798d575, whose stage inputs are the files of the third try.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then found every stage up to
global route up to date and built the rest. The bench at 798d575 did not yet
hold the ``drainjudge`` test, which the next commit adds; its run in the
bench is recorded with that commit, not here.

The reset tree
--------------

On this placement 803 of the 876 sinks lie in the clock trunk's first column,
in the west channel and the west end of the band, and the rest in columns 3
and 4 at the centre of the south row. No sink lies behind a macro. The stage
gave::

    reset_tree: place10893 from core_rst_n sized to sky130_fd_sc_hd__buf_8
    reset_tree: reset_tree_column_0, 803 sinks, 89 leaves, from column 0
    reset_tree: reset_tree_column_3, 47 sinks, 14 leaves, from column 3
    reset_tree: reset_tree_column_4, 24 sinks, 4 leaves, from column 4
    reset_tree: 28 buffers removed, 134 buffers for 876 sinks in 108 leaves

Placement had put the synchronizer and the mux 280 um below the pin, so the
buf_2 between them took 0.52 ns, and the mux's single buf_16 drove 0.35 pF.
The third try sized that buffer to buf_8 and gave the trunk a buf_16 of its
own beside the mux. The reset pin's worst path, probed in the flow's view with
the placement estimate, went from +0.22 to +0.55 ns at the clock tree stage.
At global route the recovery endpoints stood at +0.98 ns, and one clock gate
enable (``u_apb.u_config_copy.u_copy_gate``, fed by a nand2_1 240 um from
the gate) at -0.24 ns, which the ECO rounds repaired.

The first try of global routing, with 15 congestion iterations, ended with one
gcell at the south edge by tap bank CO a track over (19 edges on met3), and
the antenna repair then stopped with GRT-0045. With 30 allowed, the route
after repair needed 14.

Stages
------

==================  ==============  ==============  ===========  ==============
Stage               Setup, run 20   Setup, run 19   Hold at ff   Utilization
==================  ==============  ==============  ===========  ==============
placement           +0.145 ns       +0.005 ns       -            -
clock tree          +0.129 ns       -0.066 ns       +0.043 ns    -
global route        -0.547 ns       -0.548 ns       +0.010 ns    -
detailed route      -0.979 ns       -0.586 ns       -0.005 ns    -
ECO round 1         -0.035 ns       -2.447 ns       -            -
ECO round 2         +0.110 ns       +0.082 ns       -            -
ECO round 3         +0.110 ns       +0.098 ns       -            -
last round          -0.054 ns       +0.100 ns       +0.039 ns    46.08% routed
==================  ==============  ==============  ===========  ==============

Setup is ``core_clk`` at ss_100C_1v60 in the flow's view. Global routing had
no overflow, and detailed routing ended with no markers. The ECO stage ran
three rounds in 33 minutes, clocked 153 and 3 registers late, and gave
``reset_tree_column_0_level4_4`` one twin; round 1 did not fall on the
tap-bank read select as in runs 18 and 19. The last round balanced the roots
on routed parasitics (8 pads added, 1 taken off), which put 10 endpoints at up
to -0.074 ns; sizing brought them to +0.003 ns on the estimate, and one was
left at -0.054 ns after routing.

Sign-off
--------

The command gave SIGNOFF FAIL, 26 checks passed, ``slack`` and ``clocks``
failed::

    fail setup/func/ss_100C_1v60: -0.054204 ns, u_filter.u_mac_de.x_second[5]$_SDFF_PP0_/Q to u_filter.cross_q_de[15]$_DFF_P_/D; 1 of 13842 endpoints miss
    fail port_skew/func/ss_100C_1v60/core_clk: 0.66307 ns (at most 0.5), core_rdata[23]$_DFFE_PN0P_/CLK at 6.379, mean 5.716; 1 of 89 port registers over

Shift mode closes: the reset pin's recovery is +0.774 ns at ss (run 19:
-0.146 ns) and its setup to the clock gates +0.376 ns. Hold is +0.319, +0.102
and +0.039 ns at ss, tt and ff, and power 121.9 mW. DRC, LVS, routing,
antennas, IR drop, equivalence, gate simulation, the rtl comparison, the bench
(16 of 16 items), coverage and mutants passed. Two mutants survived: mutant 19,
as argued in run 14's record, and control mutant 111, which takes the strobe's
term out of the sequencer's drain point and which no test of this bench
reached. The ``drainedge`` test, added after this run, places strobe j+2 on
the cycle in which the core drains and catches it: on the bench with that
test the mutants check gives 29 of 30 and 20 of 20 in control.

``core_rdata[23]`` is one of the registers that the ECO's late clocks put
three pads (about 0.63 ns) later. The command counts it as a port register
of ``core_clk``, but the flow's test for a register beside a port looks only
at the register's own nets and buffers, so it was not kept.

Of the project's scripts, check-gates (scan shift through every chain and the
gate-level reset simulation) and correlation (median 1.02%, 100% of paths
within 10%) passed. margins failed::

    stage_margins: FAIL global route: WNS falls by 0.432 ns to detailed route, over its margin of 0.40 ns

The routed utilization (46.08%) and the cell count (44,593) are open on the
pending list. ``make signoff`` therefore failed.

What failed or went unchecked
-----------------------------

The layout is not signed off: functional setup misses by 0.054 ns at one
endpoint after the last round's root balancing, the port skew of
``core_clk`` is 0.663 ns against 0.5 ns, and global route to detailed route
lost 0.432 ns against its 0.40 ns margin. The changes that these call for are
not made or tried here: the late clocks must keep every register that the
command counts as a port register, and the last round must not give back
the margin that its root balancing costs. The pictures were drawn from this run's final database with the
commit's ``flow/layout_image.py`` and ``flow/unit_image.py``. The hand-off
views were then written from this layout in the same clone (``make views``,
26 files), and ``make check-views`` and ``make check-timing-model`` passed,
each with its damaged run failing as it must; they are views of a layout that
is not signed off.
