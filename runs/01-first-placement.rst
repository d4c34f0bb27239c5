First placement of the full design
==================================

Run on an RTL snapshot taken shortly before commit beb105a, with the flow of
that commit, four threads, slow corner ss_100C_1v60 with the flow constraints, 5%
OCV and the clock uncertainties.

What the tools said
-------------------

Synthesis::

    116717 6.54E+05 cells
     51678 1.94E+05   sky130_fd_sc_hd__nand2_1
     14960 5.62E+04   sky130_fd_sc_hd__nor2_1

Global placement (2,002 s) and detailed placement::

    4_1_global: core_clk wns -6.643 ns  tns -502.405 ns  failing endpoints 412 of 14186
    4_place:    core_clk wns -2.698 ns  tns -117.029 ns  failing endpoints 203 of 14186
    4_place:    pclk     wns  0.325 ns  tns    0.000 ns
    4_place: utilization 43.07% (cells 159397, 845933 um2 over 1964009 um2 free of 4026367 um2 core)

Diagnosis
---------

The size came from the mapping, not the RTL's function. The flow mapped every
adder and multiplier with a carry-lookahead adder library and an ABC script that
ends in gate-level mapping, so each 16x13 multiplier became about 1,800 two-input
gates. Four times the planned cells made the core 4.0 mm2 and global placement
33 minutes long, most of it in the placer's timing-driven buffering.

All 203 failing endpoints were the filter MAC product registers. The worst path
starts at the reads-as-zero mask register, fans out through two buf_16 and an
inv_16 to the tap operand, and then runs through the whole 16x13 multiply in one
cycle (18.5 ns of 11.9 ns at global placement). Two xor2_1 stages drove about
0.1 pF each with up to 3.2 ns of slew.

About 90 SRAM input pins tied to constants (delay-line port 1, unused mask and
data bits) showed up to 3.1 ns of slew, because few tie cells drove long stubs.

Fix that followed
-----------------

Synthesis now uses Booth multipliers and maps full and half adders to the kit's
adder cells of drive 2 before a delay-driven ABC pass; a trial of that mapping
gave 41,299 cells. The reads-as-zero mask moves off the multiplier's input, and
each tied SRAM pin gets its own tie cell.

=========================  ==========  ==========
Figure                     This run    Goal
=========================  ==========  ==========
cells after synthesis      116,717     about 36,000
placed WNS, core_clk       -2.698 ns   -0.63 ns or better
placed TNS, core_clk       -117.0 ns   -
utilization (own figure)   43.1%       45% routed
global placement time      2,002 s     -
=========================  ==========  ==========
