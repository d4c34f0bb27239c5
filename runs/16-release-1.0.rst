Release 1.0 from an empty build folder
======================================

Release 1.0 is the layout that the committed flow builds from a clean
checkout with an empty build folder, at the thread counts that the settings
fix for each stage. It was built once, in one clone, from synthesis to
sign-off and the hand-off views. The clone was taken at commit 94678ce and
ran ``make final THREADS=12`` there. Before sign-off it was moved to commit
376703d, which changes only the timing views' record for the manifest
(``flow/timing_views.tcl``, ``flow/views_manifest.py``) and documents, so no
stage input changed. ``make final`` at the new commit found every stage up to
date. Then, side by side:

- ``make signoff THREADS=7 SIGNOFF_FLAGS=--record``;
- ``signoff run -j 6 signoff/pcc.toml --release --out build/signoff/release``;
- ``make views``, ``check-views``, ``check-views-damaged``,
  ``check-timing-model`` and ``check-timing-model-damaged``.

After sign-off: ``make power-split``, ``power-split-damaged``,
``check-gates``, ``correlation``, ``margins``, ``utilization``,
``unit_image`` and ``routed_image``. Timing is at ss_100C_1v60 unless a
corner is named.

Run 15's layout, rebuilt
------------------------

Every database and netlist of the flow is byte for byte run 15's: equal
checksums of ``1_synth.v``, ``2_floorplan.odb``, ``3_scan.odb``,
``4_1_global.odb``, ``4_place.odb``, ``5_chains.odb``, ``6_cts.odb``,
``7_global_route.odb``, ``8_route.odb``, ``9_fill.odb``, ``10_eco.odb``,
``11_eco_last.odb``, ``final.odb``, ``final.v`` and ``final.def``. The SPEF
files differ in their date line only, and ``final.gds`` in the dates of its
516 library and structure records only (equal checksums with those dates
zeroed). So the release is run 15's layout, built now from an empty folder in
one clone, and every figure of run 15's stages holds for it: the clock tree
stage at +0.139 ns, global route at -0.536 ns, detailed routing at -0.849 ns
with no router marker, the ECO rounds at -0.974, -0.205, -0.189 and
-0.193 ns, and the last round at +0.040 ns with no setup, hold, slew, load or
antenna miss in the flow's view.

Without other work on the machine, the stages took 2 hours 42 minutes:

=============  =======  =====================  =======
Stage          Threads  Time                   Result
=============  =======  =====================  =======
synth          4        1.3 min                ``1_synth.v``
floorplan to   3        8.5 min                ``5_chains.odb``
chains
cts            3        5.7 min                ``6_cts.odb``
global_route   4        9.3 min                ``7_global_route.odb``
detail_route   12       41.4 min               ``8_route.odb``
fill           12       1.4 min                ``9_fill.odb``
eco            12       77.5 min, four rounds  ``10_eco.odb``
eco_last       12       16.4 min               ``11_eco_last.odb``
final          12       0.4 min                ``final.odb``, ``.gds``
=============  =======  =====================  =======

Detailed routing took 41 minutes here against 90 in run 15, where other runs
shared the cores; the result is the same.

Sign-off
--------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran ``make clocks`` and
then the sign-off command::

    PASS  slack        45 of 45 items passed, 473 s
    PASS  clocks       16 of 16 items passed, 956 s
    PASS  bench        16 of 16 items passed, 1033 s
    PASS  lvs          11 of 11 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 1363 s
    PASS  drc          3 of 3 items passed, 1499 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed as well (design, size, structure, crossings,
placement, grid, equiv, parasitics, electrical, corners, routing, antenna,
constrained, exceptions, sdc, coverage, power, macros, ir, gatesim, rtl,
goals). The lock check is not applicable in a clone outside the project's
folder. The figures it wrote are run 15's, to the last digit, so
``runs/signoff.csv`` is unchanged: setup +0.040 ns at ss in func mode and
+0.244 ns in shift mode; hold +0.361, +0.119 and +0.046 ns at ss, tt and ff;
clock-pin slew at tt 113.7 ps; ``core_clk`` skew 0.45 ns, port skew 0.19 ns;
power 120.3 mW, 21.5 mW of it in the clock trees; IR drop 12.2 mV (0.68%).
The mutants check caught 28 of 30 and 19 of 20; mutants 19, 29 and 98
survive, as listed in the README.

The release run
---------------

``signoff run -j 6 signoff/pcc.toml --release --out build/signoff/release``
ran beside it and gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run adds the record check, which compared the 16 measured figures
with ``runs/signoff.csv`` and found each within its tolerance (the file held
run 15's figures, equal to this run's; ``make signoff --record`` rewrote it
with the same figures while the release run was going). No check failed and
none was open.
Its bars do not include the two items in ``signoff/pending``: the sign-off
command's size check compares the cell count with the locked ceiling, not with
the requirements' 36,000, and it does not measure the routed utilization,
which is the project's own figure. Both stay unmet.

Views
-----

``make views`` wrote 26 files into ``build/pcc/views`` in 9 minutes, each
listed in ``manifest.tsv`` with its size, checksum, the stage it came from
(``final`` for the layout views, ``settings`` or ``setup`` for the cell lists)
and commit 376703d. The checks, each with its damaged run:

- ``make check-views``: passed. The LEF has 180 pins and 48 obstruction
  rectangles; its 178 signal pins equal the RTL top's 178 port bits on their
  planned edges and layers; its size, 3214.48 by 1071.68 um, equals the
  database's die and the GDS's extent on li1 to met5; VPWR has 44 pin shapes
  and VGND 42, one for each feed point. The netlists' and the three SPEF
  files' ports equal the LEF's. ``make check-views-damaged`` rejected a LEF
  with ``pready`` on the east edge and a supply netlist without ``pslverr``.
- ``make check-timing-model``: passed at ss, tt and ff. 212 setup, 210 hold
  and 134 clock-to-output figures and 4 clock latencies at each corner are
  within 2% or 10 ps of flat timing of the routed block with that corner's
  SPEF, the worst at 7% of the limit (``prdata[0]`` at ff, 0.9990 against
  1.0003 ns). ``make check-timing-model-damaged`` rejected a fast model whose
  ``out_valid`` clock-to-output is 10% longer.

The check notes that the GDS reaches 0.24 um below the die (the bottom row's
rail and the met4 straps) and the n-well 0.19 um past the west and east edges,
as in run 15; the integration guide says so.

The project's own checks
------------------------

- ``make clocks`` (run by ``make signoff``): passed, no clock-tree pin over
  1.5 ns. ``core_clk`` spreads 0.320, 0.207 and 0.173 ns at ss, tt and ff at
  the clock tree stage, and 0.472, 0.282 and 0.191 ns on the final database.
- ``make check-gates``: passed, the scan shift through the 8 chains and the
  four-state reset simulation, with their damaged runs failing.
- ``make correlation``: passed, median 2.21%, 100% within 10%, 95th
  percentile 4.65%.
- ``make margins``: passed, losses 0.176, 0.675 and 0.313 ns within the
  margins of 0.30, 1.00 and 0.40 ns, and a gain of 0.889 ns through the ECO.
- ``make power-split``: passed, 120.15 mW against sign-off's 120.32 mW; every
  table equals run 15's. ``make power-split-damaged`` stopped on the cut line.
- ``make utilization ODB=build/pcc/final.odb``: 45.99% (635,777 um2 over
  1,382,536 um2), over the requirements' 45%, as in run 15. The target reads
  the placed database unless ``ODB`` is given.
- ``make unit_image`` and ``make routed_image``: both pictures are byte for
  byte the ones in ``runs/images``.

What limits the routed skew
---------------------------

The routed ``core_clk`` spread is 0.472 ns at ss against the aim of
0.35 ns. A probe outside the flow timed each leaf's register clock pins on
the final database with the sign-off extraction at ss, and on the clock tree
stage's database with the placement estimate:

==============================  =====================  =====================
Figure, ss                      Clock tree stage       Final
==============================  =====================  =====================
leaf-to-leaf, within one root   0.17 to 0.24 ns        0.22 to 0.27 ns
(columns)                                              (column 5: 0.47 ns)
pins of one leaf                at most 1 ps           at most 4 ps
whole clock                     0.320 ns               0.472 ns
==============================  =====================  =====================

The spread is not inside the leaves. It is between the leaves of each root,
and it is there before routing: the whole clock's range at the end, 5.344 to
5.816 ns, lies within column 5's leaves. The leaves are trimmed by clkbuf_4
pads of 0.21 ns and by a change from clkbuf_16 to clkbuf_8. On 112 sampled
leaves the probe measured that change at -0.04 to +0.03 ns at ss for all but
one, since the smaller buffer is as fast on these loads and its smaller input
lightens the node above. So the trim cannot set a leaf finer than about
0.21 ns, and each root keeps a spread of that size. The next step is a finer
trim step, for example a leaf buffer size with a measured delay between the
pads, and a trim of the leaves on the routed parasitics in the last ECO round
as is done for the roots. The balanced variant, taken to sign-off beside
this run (run record 'The balanced variant through sign-off'), ends at
0.468 ns: balancing again on global routes with the same pads does not remove
it either.

What limits the routed utilization
----------------------------------

The routed utilization is 45.99% against 45%, about 13,600 um2 of cells too
many.
The cells that the stages add after the clock tree stage, by master and name
on run 15's databases (the same figures hold here):

=================================  ===========  ===========  ============
Cells                              Clock tree   Final        Added, um2
                                   stage
=================================  ===========  ===========  ============
antenna diodes                     0            4,167        10,428
repair buffers and splits          600          877          6,254
logic, sized up                    42,411       42,413       2,598
clock buffers, pads and hold       2,978        3,176        1,547
buffers
=================================  ===========  ===========  ============

The other buffers lose 152 um2, and 20,676 um2 are added in all (1.50
points). The diodes are three quarters of a point. 465 nets carry one diode,
and 186 nets carry eleven or more: 10 input-port nets (``ref_i``, ``ref_q``),
7 read-data nets of the tap banks and 169 others, among them single-load nets
from multiplexers to scan flip-flops. The clock cells hold 35,600 um2 at the
end of the clock tree stage, 788 clkbuf_16 leaves (19,700 um2) and 1,065
clkbuf_4 pads among them.

A trial of smaller tree buffers
-------------------------------

The probe above also measured the leaves' buffers. At typical, on the clock
tree stage's database, a clkbuf_8 leaf holds its register clock pins at or
below 0.106 ns of slew for up to 15 registers, against 0.074 ns for a
clkbuf_16 and the limit of 0.150 ns, at the same delay. Two trials built the
clock tree stage and global route from run 15's ``5_chains.odb`` in a clone of
their own, at the stages' thread counts and at low priority, with the
settings of ``flow/cts_designed.tcl`` changed as below. Neither was routed in
detail, and neither change is committed.

======================================  ==============  ==============  ==============
Figure                                  Run 15          Leaves          Leaves and
                                                        clkbuf_8        nodes clkbuf_8
======================================  ==============  ==============  ==============
clock cells before repair               35,300 um2      25,260 um2      25,260 um2
utilization, clock tree stage           44.49%          43.87%          43.86%
setup, clock tree stage                 +0.139 ns       +0.162 ns       +0.201 ns
core_clk spread at ss, clock tree       0.320 ns        0.346 ns        0.274 ns
stage (trees alone for the third)
utilization, global route               45.43%          44.85%          44.82%
setup at global route, TNS              -0.536,         -0.548,         -0.645,
                                        -6.486 ns       -5.093 ns       -9.163 ns
hold at ff, global route                -0.004 ns       +0.060 ns       +0.019 ns
core_clk spread at ss, global route     0.815 ns        0.793 ns        0.943 ns
worst register clock-pin slew at tt     0.114 ns        0.115 ns        0.115 ns
======================================  ==============  ==============  ==============

Run 15's clock cells and slew are at the end of its clock tree stage, less
its 63 hold buffers; the trials' are on the trees alone, before the stage's
repair (``CTS_TREE_ONLY``). The trials' stage figures come from a second
run of the whole stage.

clkbuf_8 leaves take 0.6 points off the utilization with the same timing and
spread. Run 15 added 0.56 points after global route, which would leave about
45.4% routed, still over 45%. clkbuf_8 nodes above the leaves save no more
area, since the balancing then puts in more pads, and they spread the clock
more on global routes, where their wires come out heavier than estimated.

Run 13 against release 1.0
--------------------------

==================================  ======================  ======================
Figure                              Run 13 (stock trees)    Release 1.0 (run 16)
==================================  ======================  ======================
built from                          stages at 3, 4, 11 and  one clean clone, empty
                                    12 threads, rebuilt in  build folder, thread
                                    parts                   counts fixed
core_clk insertion at ss, final     3.962 to 4.892 ns       5.344 to 5.816 ns
core_clk spread at ss / tt / ff,    0.930 / 0.577 /         0.472 / 0.282 /
final                               0.372 ns                0.191 ns
core_clk spread at ss, clock tree   not measured            0.320 ns
stage
core_clk skew, sign-off             0.89 ns                 0.45 ns
setup after placement / clock tree  +0.315 / +0.269 ns      +0.315 / +0.139 ns
setup at global route, TNS          -0.222, -0.963 ns       -0.536, -6.486 ns
setup routed, TNS (flow             -0.303, -4.247 ns       -0.849, -17.236 ns
extraction)
ECO rounds, setup after each        -0.696, -0.093,         -0.974, -0.205,
                                    -0.044, -0.050 ns       -0.189, -0.193 ns
last round                          +0.103 ns, one split    +0.040 ns, 8 pads
                                                            added and 3 taken
                                                            off, 3 splits
clock sinks moved by the ECO        not recorded            0
hold buffers, clock tree stage      not recorded            63
setup at sign-off, func / shift     +0.103 / +0.558 ns      +0.040 / +0.244 ns
hold at sign-off, ss / tt / ff      +0.295 / +0.105 /       +0.361 / +0.119 /
                                    +0.040 ns               +0.046 ns
cells after synthesis               44,235                  44,235
utilization, routed                 45.02%                  45.99%
power, IR drop                      113.5 mW, 11.4 mV       120.3 mW, 12.2 mV
correlation, median                 1.26% (run 12's)        2.21%
==================================  ======================  ======================

The designed trees halve the routed spread and the sign-off skew, and cost
1 ns of insertion, 6.8 mW and a point of utilization. The routed design
reaches the ECO further from closure than on the stock trees, and the ECO,
not the stages before it, closes setup.

What was not done
-----------------

- The skew aim of 0.35 ns is met at the clock tree stage and not after
  routing (0.472 ns); see What limits the routed skew.
- The routed utilization is 45.99%, over 45%.
- The routed design reaches the ECO at -0.849 ns, outside what the stage
  margins aim at, so the ECO is not a short repair.
- The cell count, 44,235, is over the requirements' 36,000.
- The trials of smaller tree buffers stopped at global route.
- ``make utilization`` reads the placed database by default; the record
  gives the figure with ``ODB=build/pcc/final.odb``.
