The ECO stage on run 06
=======================

The ECO stage of run 06, which did not end there, run again on run 06's filled
database (frozen RTL 57c676a, the netlist and layout of run 06 up to
``9_fill``) with the ECO of commits f142f5b and 394b8da: each routing step in
a process of its own, DRT-1231 handled by unrouting the named cell's nets and
starting the router again, antennas repaired in a step of its own, and each
corner timed with the kit's extraction rules for it. The first round was run
by ``make final`` at 6 threads in a clone of 394b8da whose build folder held
run 06's stages, reading run 06's sign-off parasitics. The second and third
rounds were run by hand with ``flow/eco_round.tcl``, as the round loop of
``flow/eco.tcl`` runs it (``ECO_INPUT=10_eco_roundN ECO_SPEF=10_eco_roundN
ECO_ROUND=N+1``, 6 threads): the second with commit eda7dca, the third with
commit 9e367ad, whose rounds also split long wires that break the slew limit
(``flow/eco_split.tcl``). The final views were written with
``flow/final.tcl`` after the second round and again after the third, and each
was signed off. Timing is at ss_100C_1v60 unless a corner is named.

What the tools said
-------------------

Round 1 read the sign-off parasitics of run 06 (which equal the flow's own
extraction with the kit's maximum and minimum rules, byte for byte). It found
174 slew and 13 capacitance misses (110 cells resized, 49 buffers in 81 nets),
14 hold endpoints (14 buffers) and 282 setup endpoints below the 0.1 ns
margin (75 cells sized up, 30 pin swaps); estimated from placement, the new
nets had 9 slew and 1 capacitance misses (9 resized, 10 buffers). 246 cells
were new, resized or moved and 719 nets were unrouted.

The router stopped with DRT-1231 on ``u_nco.advance_term[22]``'s RESET_B, as
in run 06, although no cell near it had changed. The pin is a met1 shape that
crosses the boundary of a routing worker (x 144.9 um) by 55 nm; with the
block's wires in place, its access points were all on the other side. With
the cell's 6 nets unrouted, the second attempt, in a new process, routed the
changes: 8,126 markers after the first pass, then 1,526, 1,240, 207, 19, 1, 1
and 0. Antenna repair found 43 nets, put in 705 diodes (0 markers after 7
passes), then 7 nets and 38 diodes (0 markers after 6 passes); 1 net was
left. Round 1 took 51 minutes and ended at:

==========  ===================================================
core_clk    -0.120 ns, TNS -0.206 ns, 2 of 19,465 endpoints
pclk        +0.293 ns
hold        met at ss, tt and ff (worst +0.035 ns at ff)
electrical  45 slew and 1 capacitance misses at ss
antenna     1 net
==========  ===================================================

Round 2 read round 1's extraction. It found 47 slew and 1 capacitance misses
(20 resized, 4 buffers), 10 hold endpoints (12 buffers) and 95 setup
endpoints below the margin (10 sized up, 13 pin swaps); 46 cells changed and
147 nets were unrouted. The router needed one attempt (1,798, 160, 137, 3, 0
markers); antenna repair found 3 nets (37 diodes) and then 1 (13 diodes), 0
markers after each, and 1 net was left. Round 2 took 39 minutes and ended at
core_clk +0.008 ns with no failing endpoint, pclk +0.291 ns, hold met at
every corner (+0.035 ns at ff), 24 slew pins over the limit on 3 nets, and 1
antenna net. The utilization is 44.45% (621,109 um2 of cells with taps).

Round 3 read round 2's extraction. repair_design found 27 slew misses and
changed nothing for them; 4 setup endpoints below the margin got 3 cells sized
up and 9 pin swaps; no hold endpoint. The wire split found the three wires
left over the slew limit and put a buf_8 at the middle of each: 743 um from
``place10025`` to ``u_bank_de.u_sram/din0[7]`` (1 load), 1,146 um from
``wire11747`` and 1,200 um from ``wire11748`` to ``u_tap_access.read_data[24]``
and ``[20]`` with their diodes (12 and 11 loads). 21 cells changed and 36 nets
were unrouted; the router needed one attempt (330, 29, 21, 0 markers), and
antenna repair found 2 nets, put in 8 diodes (0 markers after 4 passes) and
left none. Round 3 took 22 minutes and ended at core_clk +0.061 ns with no
failing endpoint, pclk +0.291 ns, hold met at every corner (+0.059 ns at ff),
no slew, load or fanout miss at any corner, and no antenna violation. The
utilization is 44.46% (621,198 um2).

The sign-off runs
-----------------

After round 2, ``signoff run signoff/pcc.toml --record``, at -j 6, in a clean clone of
commit eda7dca whose build folder held these final views, after ``make
clocks`` passed (no clock-tree pin over 1.5 ns), with the pending rows
narrowed to what this layout was expected to fail (slack removed), gave::

    OPEN  antenna      fail nets: 1 nets break an antenna rule: net9848 on met3 at _46616_/B (ratio 536.10, at most 400.00)
    OPEN  electrical   fail slew/func/ss_100C_1v60: 24 pins over; worst u_bank_de.u_sram/din0[7] 1.833 ns (at most 1.5), ANTENNA_2687/DIODE 1.726 ns (at most 1.5)
                       fail slew/shift/ss_100C_1v60: the same 24 pins
    PASS  slack        45 of 45 items passed
    OPEN  rtl          fail registers: 1083 of 6422 registers' next states differ from the RTL: u_lms_even.hold_conj[0] ... and 1078 more
                       note: 9 registers of the RTL have no partner: u_bank_co.read1_active, u_bank_do.read1_active, u_bank_de.read1_active, u_window_direct.first, u_lms_odd.hold_valid[3] and 4 more
    SIGNOFF OPEN pcc (not signed off): 25 passed; open: rtl, antenna, electrical

Passed: design, size, structure, equiv, placement, crossings, grid,
parasitics, slack, corners, constrained, clocks, exceptions, sdc, macros,
routing, bench (15 of 15), coverage, power, lvs, gatesim, ir, mutants, drc and
goals. Setup is met at every corner and mode: +0.008 ns at ss in func mode
(+0.627 ns in shift), the same figure as the flow's own timing of the ECO
result. Hold is met everywhere, worst +0.059 ns at ff. Power is 112.6 mW, the
IR drop 11.2 mV (0.62%), the wire length 3.43 m. Every check that is not open
passes: no check fails outside its pending row.

After round 3, ``signoff run signoff/pcc.toml --record``, at -j 10, in a
clone of commit 9e367ad with the pending keys of this commit (electrical and
antenna removed), after ``make clocks`` passed, gave::

    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  slack        45 of 45 items passed
    OPEN  rtl          fail registers: 1083 of 6422 registers' next states differ from the RTL: u_lms_even.hold_conj[0] ... and 1078 more
    SIGNOFF OPEN pcc (not signed off): 27 passed; open: rtl

All checks but rtl pass: design, size, structure, grid, crossings,
parasitics, electrical, antenna, slack, corners, placement, equiv, bench (15
of 15), constrained, clocks, exceptions, sdc, routing, macros, coverage,
power, gatesim, ir, mutants, lvs, drc and goals. Setup is +0.061 ns at ss in
func mode and +0.628 ns in shift mode, hold +0.059 ns at ff; power 112.6 mW,
IR drop 11.2 mV (0.62%), wire length 3.42 m. ``runs/signoff.csv`` holds this
run's recorded figures.

Own checks on this layout
-------------------------

After round 2, in the sign-off clone: ``make clocks`` passed (no clock-tree
pin over 1.5 ns at any corner or mode); ``make check-gates`` passed on the
final netlist (scan shift through all 8 chains, 6,394 flops, 256 bits each, no
mismatch, the chains agreeing with the stitching report; the four-state reset
simulation), and each of its checks failed on its damaged input as it must.
``make margins`` failed as before: the clock tree stage loses 1.106 ns to
global routing against 0.60 ns; detailed routing (the flow's nominal
extraction of run 06, -0.488 ns) gains 0.496 ns to sign-off through the ECO
rounds. The correlation check reads run 06's global and detailed routes, which
the ECO does not change, so its result stands as recorded for run 06 and was
not run again. After round 3, ``make clocks`` ran again before the sign-off
run (no clock-tree pin over 1.5 ns), and ``make margins`` ran on its sign-off
report: it fails only at the clock tree stage, as before, and detailed routing
gains 0.549 ns to sign-off. ``make check-gates`` passed again on round 3's
final netlist (8 chains, 6,394 flops, no mismatch; the reset simulation), and
each of its checks failed on its damaged input as it must.

Diagnosis
---------

The ECO's routing now ends: started in a new process after DRT-1231, the
router keeps the block's wires and routes only the changes. Two rounds
brought setup from -0.859 ns (run 06 without the ECO) to met at sign-off, and
the third, with the wire split, cleared slew and the last antenna net.

The DRT-1231 stop is geometric and repeatable: the RESET_B pin of
``u_nco.advance_term[22]`` ends 55 nm past a worker's edge, and once the
block's wires take the access points on the near side, the worker that holds
that sliver of the pin finds none. Unrouting the pin's own nets gave the
router its access points back.

The slew misses that two rounds left were three long wires: 743 um from
``place10025`` to ``u_bank_de.u_sram/din0[7]`` (0.33 pF of routed wire) and
1.15 to 1.2 mm from ``wire11747`` and ``wire11748`` to
``u_tap_access.read_data[24]`` and ``[20]``, each with 11 or 12 antenna diodes
at the far end. repair_design judges these wires by their Steiner estimate,
under which they pass; routed, they carry about twice the estimated
capacitance (the diodes add only 1 fF each). A buffer at the middle of each
wire cleared them in round 3.

The rtl check stays open on this netlist: the nine one-bit registers that
synthesis merged are kept apart only in run 08's synthesis, whose rtl check
passes (run record 'The frozen RTL with its one-bit registers kept apart').

What follows
------------

- Carry run 08's netlist, whose rtl check passes, through routing with the
  routing stage's antenna margin back at 10%, and the ECO rounds with the
  wire split, to sign-off.
- The clock tree stage's margin (1.106 ns lost to global routing against
  0.60 ns), the correlation check and the global-route overflow of 2 at the
  tap banks' top edge stay open.
