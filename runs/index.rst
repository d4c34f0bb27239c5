Runs
====

Each row is one run of the flow; the record beside it gives the tools' lines,
the diagnosis and what followed. Timing is at ss_100C_1v60 with the flow
constraints, OCV derates and uncertainty, before any clock tree (ideal clocks).
Hold, overflow and DRC columns are empty until a run reaches the clock tree,
global routing and detailed routing.

======================  ======  ==============  =========  ===========  ====  ========  ===  ===========  ============
Run                     Commit  Stage reached   WNS (ns)   TNS (ns)     Hold  Overflow  DRC  Cells        Cell area
======================  ======  ==============  =========  ===========  ====  ========  ===  ===========  ============
01-first-placement      beb105a detailed place  -2.698     -117.0       -     -         -    116,717      0.846 mm2
02-booth-mapping        b56a9f7 detailed place  -4.691     -1089.5      -     -         -    41,850       0.616 mm2
03-adder-mapping        this    detailed place  +0.008     0.0          -     -         -    45,115       0.613 mm2
======================  ======  ==============  =========  ===========  ====  ========  ===  ===========  ============

Cells are counted after synthesis; cell area is the placed standard-cell area
with taps, as the utilization figure counts it.
