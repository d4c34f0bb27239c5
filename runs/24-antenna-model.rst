Diodes without gate area, split antenna wires and a further last round
======================================================================

Runs 22 to 24 lay out the RTL of run 21 again, with the antenna changes of
this record. Run 22 was the first of them alone and was stopped in detailed
routing. Run 23 ran from run 22's clock-tree database at 47630a8 and again
from global routing at 966d469; its sign-off failed functional setup. Run 24
is run 23's build with the last ECO stage run again at 5410564, which adds a
further round, and it was signed off. Each ran in a clean clone, run 22 from
an empty build folder; at 5410564 ``make final`` finds every stage of run 24
up to date, and later commits change only documents. To measure a layout of
the earlier antenna repair, defbd4f (run 21's commit) was built again in
another clone; that layout is called the defbd4f rebuild below. Runs 22 to 24
and the defbd4f rebuild ran on one machine, with 15 cores and 48 GB, on
2026-12-29.

The defbd4f rebuild is not run 21's layout. Its global route stage's first
antenna check found 879 violations, as run 23's did. A clean checkout of
defbd4f built with ``make final`` on another machine with the same tools
repeats run 21's stage figures and finds 868 there, and a clean checkout of
this record's flow built on that machine does not repeat run 24 either (868
again, and from there another layout). The stages repeat on one machine at
their fixed thread counts, but not from one machine to another: run 24's
layout is the one built on this record's machine, and a clean checkout
rebuilds it only on a machine that repeats these stages.

Causes
------

On the defbd4f rebuild's GDS the layout's own metal and gates break the
technology LEF's antenna limits on 93 nets. Its antenna repair judged the nets
with check_antennas, as run 21's did, and sign-off's check_antennas found no
violation on run 21's layout. The kit's ``sky130_fd_sc_hd__diode_2`` gives its pin an
``ANTENNAGATEAREA`` of 0.4347 um2, equal to its diffusion area, although a
diode has no gate. check_antennas and repair_antennas add that area to the
gate area of the net. A probe net in OpenROAD, a ``dfxtp_1`` D pin with 600 um
of met3 and one diode, read::

    kit LEF        Partial area ratio: 1714.51   Required ratio: 2773.88 (Side area)
    diode's gate   Partial area ratio: 7627      Required ratio: 2773.88 (Side area) (VIOLATED)
    area removed

So each diode divided the ratio by up to 4.4 as well as raising the limit, and
the repair stopped with too few diodes: on the defbd4f rebuild ``net4108``
has 11 and measures 7,938 against 5,047 on the GDS. A second probe, with the
diode joined only through met4, showed that check_antennas counts a diode only
from the layer that joins it (met3 limit 400, met4 2773.88), as the layout
does.

Changes
-------

- The flow reads run-time copies of the cell LEFs (``flow/tech.tcl``). The
  diode has no gate area in them; any other input pin without one would get
  0.06 um2, and the kit's LEFs have none. The SRAM copies keep their 0.06 um2
  on every input pin. Sign-off reads the database, so its antenna check now
  uses the same areas.
- Global route repairs diodes in up to three rounds after the jumpers.
- A net that the diodes leave over a limit is split half way from its driver
  to the gate that breaks it (``split_antenna_wires``), at global route and in
  every ECO round. Clock and reset tree nets are left to diodes. The ECO stage
  counts nets over a limit among the misses that call for another round.
- The last ECO stage runs one further plain round when its round leaves a
  setup endpoint failing (run 24).
- ``scripts/antenna_gds.py`` (``make antenna-gds``, one of ``make signoff``'s
  scripts) measures every net's partial ratios on the GDS, standard cells and
  SRAM macros included, by the technology LEF's PWL limits. A driver or diode
  counts only from the layer that joins it. ``make antenna-gds-damaged`` (in
  ``make ci``) runs it on four drawn cases.

Antenna repair, global route
----------------------------

===========================  ====================  ====================
Step                         defbd4f rebuild       Run 23
===========================  ====================  ====================
first check                  879 violations        879
jumpers                      330 on 305 nets       330 on 305 nets
diodes, round 1              2,863, 605 to 37      2,863, 605 to 187
diodes, rounds 2 and 3       -                     1,062 and 399, 20 jumpers
left after the diodes        37 nets               14 nets
split half way               -                     14 nets, then 115 diodes
left at the stage's end      37 nets               1 net
===========================  ====================  ====================

Run 22 stopped at the same 14 nets: wires of 584 to 1,011 um to one input,
which 11 to 34 diodes each left up to 17,593 against 9,764. After detailed
routing and two diode rounds run 23 had 7 nets over a limit. The ECO rounds
split 6 and 5 nets, and the last round none; its check found no net over a
limit, nor did run 24's further round. Run 24's layout holds 7,663 diodes, 14
antenna split buffers from global route and 11 from the ECO rounds.

GDS antenna check
-----------------

``scripts/antenna_gds.py`` on each final GDS, about 11 minutes at 4 to 8
threads:

===============  =======================  ================
Layout           Nets over the limit      Layers
===============  =======================  ================
defbd4f rebuild  93 (93 items)            met3 76, met4 17
run 23           0                        -
run 24           0                        -
===============  =======================  ================

The worst items on the defbd4f rebuild, as layer, ratio, limit, gate and
diffusion area in um2, net and pin::

    met3 10044 5938 0.1590 8.3457 net11785 u_tap_access.read_data[28]$_DFFE_PP_/D
    met4 8608 4831 0.1566 5.5769 scan_chain_7_in prdata[31]$_DFF_PN0_/SCD
    met3 8498 4869 0.1260 5.6727 net9718 _45445_/B_N
    met3 7938 5047 0.1590 6.1182 net4108 u_filter.common_de[17]$_DFF_P_/D
    met4 7337 4513 0.1965 4.7817 ref_i[0] input50/A

The check's gate areas were compared with the LEF on two cells only:
``sedfxtp_1`` (D, CLK, SCD 0.159, DE and SCE 0.318 um2) and ``dfxtp_1`` (D
0.126, CLK 0.159), which agree.

Stages
------

=====================  ==============  ==============  ==============
Stage                  Setup, run 23   Setup, run 21   Utilization
=====================  ==============  ==============  ==============
placement              +0.145 ns       +0.145 ns       -
clock tree             +0.129 ns       +0.129 ns       -
global route           -0.496 ns       -0.394 ns       -
detailed route         -0.626 ns       -0.767 ns       -
ECO round 1            -0.503 ns       -0.013 ns       -
ECO round 2            +0.006 ns       +0.087 ns       -
last round             -0.046 ns       +0.044 ns       47.21%
further round, run 24  +0.105 ns       -               47.24%
=====================  ==============  ==============  ==============

Setup is ``core_clk`` at ss_100C_1v60 in the flow's view. Global routing had no
overflow and detailed routing ended with no markers. The last round's root
balancing took its start from +0.062 to -0.090 ns and was undone (+0.063 ns);
its routing, antenna repair and extraction then left 6 endpoints at up to
-0.046 ns, the worst from ``u_filter.u_mac_do.tap_sum[15]``, a ``sdfxtp_1``
driving 67.7 fF (1.36 ns; ``sdfxtp_2`` in run 21). Run 24 ran the last stage
again with one further plain round, which ended with no setup, hold, slew,
load or antenna miss (+0.105 ns setup, +0.050 ns hold at ff); run 24's last
stage took 26 minutes.

Sign-off
--------

Run 23: SIGNOFF FAIL, 27 checks passed, slack failed::

    fail setup/func/ss_100C_1v60: -0.045555 ns (at least 0), u_filter.u_mac_do.tap_sum[15]$_DFF_P_/Q to u_filter.common_do[18]$_DFF_P_/D; 6 of 13842 endpoints miss, by 0.1332 ns in all

Its antenna check passed, as did hold (+0.315 / +0.117 / +0.045 ns), shift
mode (+0.402 ns), power (122.2 mW) and IR drop (12.4 mV). Its scripts:
check-gates, correlation (median 1.02%), margins (clock tree 0.625 ns within
1.00, global route 0.130 within 0.40) and antenna-gds passed; routed
utilization (47.21%) and cell count open on the pending list.

Run 24: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS,
28 checks passed, with lock, frozen, rebuilt, levels, faults and record not
applicable.

==========================  ============================  ============================
Figure                      Run 24                        Run 21
==========================  ============================  ============================
setup, func, ss             +0.104 ns                     +0.044 ns
setup, shift, ss            +0.402 ns                     +0.401 ns
hold, ss / tt / ff          +0.315 / +0.122 / +0.050 ns   +0.318 / +0.109 / +0.050 ns
port skew, core_clk, ss     0.180 ns                      0.166 ns
clock-pin slew, tt          124.9 ps                      122.6 ps
power, IR drop              122.4 mW, 12.4 mV             122.0 mW, 12.3 mV
bench                       16 of 16 items                16 of 16 items
mutants                     29 of 30, 20 of 20 control    29 of 30, 20 of 20 control
antenna (check_antennas)    no violation                  no violation, by the kit's
                                                          diode gate area
GDS antenna check           0 nets over a limit           not measured
==========================  ============================  ============================

Of the project's scripts on run 24, check-gates, correlation (median 1.02%,
100% of paths within 10%), margins and antenna-gds passed, each damaged run
failing as it must::

    placement          0.145   0.000  0 of 13300    0.016  0.000  0.30  within
    clock tree         0.129   0.000  0 of 19504    0.625  9.582  1.00  within
    global route      -0.496  -9.582  64 of 19504   0.130  4.232  0.40  within

The routed utilization (47.24%) and the cell count (44,593) are open on the
pending list, so ``make signoff`` ended OPEN and exited 1.

What failed or went unchecked
-----------------------------

The routed utilization is 47.24% against the requirements' 45% (run 21:
46.49%). It stays on the pending list with the cell count. The GDS antenna
check's gate areas were compared with the LEF on two cells only, and its
judgement of the defbd4f rebuild was not compared net by net with any other
measurement. Run 21's own GDS was not measured in these runs. The SRAM macros'
input pins carry 0.06 um2 in the flow's LEF copies; the GDS check measures their real
gates. No hand-off views were written from run 24's layout, and no release run
(``signoff --release``) was made.
