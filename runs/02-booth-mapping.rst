Placement with Booth multipliers and adder cells
================================================

Run with `make place`, four threads, slow corner ss_100C_1v60 with the flow
constraints, 5% OCV and the clock uncertainties. The RTL was that of commit
b56a9f7 plus a change in the sequencer's NCO step register (one flip-flop and a
32-bit multiplexer) that was reverted before the commit. The same flow on the
committed tree, in a clean-checkout CI run, reached global placement with
core_clk WNS -6.969 ns and TNS -1715.9 ns (against -6.510 and -1563.9 here), so
the figures below are close to, not equal to, the committed tree's.

What the tools said
-------------------

Synthesis (113 s)::

    41850 4.61E+05 cells

Floorplan, global placement (409 s) and detailed placement (316 s)::

    floorplan: core 3215.40 x 1074.40 um (3.455 mm2)
    4_1_global: core_clk wns -6.510 ns  tns -1563.880 ns  failing endpoints 743 of 13432
    4_place:    core_clk wns -4.691 ns  tns -1089.467 ns  failing endpoints 604 of 13432
    4_place:    pclk     wns  0.430 ns  tns     0.000 ns
    4_place: utilization 44.24% (cells 71773, 615919 um2 over 1392268 um2 free of 3454626 um2 core)

Worst endpoints after placement::

    u_derotator.product_is[24]   required 11.63  arrival 16.32  slack -4.69
    u_filter.cross_q_co[29]      required 11.66  arrival 16.22  slack -4.56
    u_filter.common_do[29]       required 11.67  arrival 16.07  slack -4.40
    u_lms_even.product_i[24]     required 11.64  arrival 15.86  slack -4.22

The early sign-off check on the globally placed database gave SIGNOFF PARTIAL
with lock, constrained, exceptions, sdc and the tap rule passed.

Diagnosis
---------

Booth encoding with the kit's full-adder cells and a delay-driven ABC pass cut
the netlist from 116,717 to 41,850 cells and global placement from 2,002 s to
409 s. The reads-as-zero mask and the pre-adders of the three-multiply complex
product now sit in their own stage, so the MAC paths no longer start at the mask
register.

Every remaining failing path is one multiplier between two registers: the
derotator's 12x14 products, the filter's 17x14 products and the LMS engines'
products. Each takes about 16 ns at the slow corner once placed: Booth select
about 1.8 ns, five levels of fa_2 at about 1.1 ns, and a carry-propagate adder
of about 5 ns, plus wire. A single-cycle multiplier of this width does not fit
12.5 ns on sky130hd at ss.

Fix that follows
----------------

Each multiplier gets two stages: partial products compressed to a carry-save
pair in the first, the final add in the second. The LMS loop has three cycles of
slack for its two multipliers, the derotator's read-ahead has several slots of
slack, and the filter path adds at most one cycle to the 9-cycle output
latency, against the limit of 20.

=========================  ==============  =============  ============
Figure                     First run       This run       Goal
=========================  ==============  =============  ============
cells after synthesis      116,717         41,850         about 36,000
placed WNS, core_clk       -2.698 ns       -4.691 ns      -0.63 ns
placed TNS, core_clk       -117.0 ns       -1089.5 ns     -
placed WNS, pclk           0.325 ns        0.430 ns       0
utilization (own figure)   43.1%           44.2%          45% routed
global placement time      2,002 s         409 s          -
=========================  ==============  =============  ============

The first run's better WNS came with the multiply mapped as fast gate trees at
three times the area; its multipliers were still one cycle each.
