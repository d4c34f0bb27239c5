Komarom-PCC production flow
===========================

The flow takes the RTL of ``pcc`` through Yosys and OpenROAD to a GDS that the
sign-off command accepts, on sky130hd with the kit's SRAM macros. It runs in
stages under make. Each stage is a script in ``flow/`` that reads the previous
stage's database, and ``flow/stage.sh`` runs it at the thread count that
``flow/settings.tcl`` gives the stage. A stage is redone when the content of
its inputs, its thread count or one of the run-time settings ``DRT_END_ITER``,
``ANTENNA_ROUNDS``, ``ECO_ROUNDS`` and ``FINAL_FROM`` changes.

This page is the baseline for the next block on this flow. Figures measured
on ``pcc`` come from release 1.0 (run 16), built in one clean clone from an
empty build folder at the thread counts of the Stages table and signed off
(run record 'Release 1.0 from an empty build folder'). Its layout is byte for
byte that of run 15, so figures that name run 15 hold for it too.

The clock tree stage builds the designed trees of the specification (section
Clock trees). ``make CLOCK_TREE=stock`` selects the tool's tree builder
(``flow/cts.tcl``), with which runs 1 to 14 were built, and
``make CLOCK_TREE=balanced`` a variant in trial that balances the designed
trees again on global routes. Either changes the layout.

Stages
------

=================  ========================================  ===============================  =======
Target             Script                                    Result in ``build/pcc``          Threads
=================  ========================================  ===============================  =======
``setup``          ``flow/tech.tcl``                         ``build/tech``, the kit views    1
``synth``          ``flow/synth.tcl`` (Yosys)                ``1_synth.v``                    4
``floorplan``      ``flow/floorplan.tcl``                    ``2_floorplan.odb``              3
``scan``           ``flow/scan.tcl``                         ``3_scan.odb``                   3
``global_place``   ``flow/global_place.tcl``                 ``4_1_global.odb``               3
``place``          ``flow/place.tcl``                        ``4_place.odb``                  3
``chains``         ``flow/chains.tcl``                       ``5_chains.odb``                 3
``cts``            ``flow/cts_designed.tcl``,                ``6_cts.odb``                    3
                   ``flow/clock_trunk.tcl``
``global_route``   ``flow/global_route.tcl``,                ``7_global_route.odb``           4
                   ``flow/estimate.tcl``
``detail_route``   ``flow/detail_route.tcl``                 ``8_route.odb``                  12
``fill``           ``flow/fill.tcl``                         ``9_fill.odb``                   12
``eco``            ``flow/eco.tcl`` and its round scripts    ``10_eco.odb``                   12
``eco_last``       ``flow/eco_last.tcl``,                    ``11_eco_last.odb``              12
                   ``flow/clock_balance.tcl``
``final``          ``flow/final.tcl``, ``flow/stream.py``    ``final.odb``, ``.v``, ``.def``  12
                                                             and ``.gds``
=================  ========================================  ===============================  =======

Placement, repair and routing results depend on the thread count, so keep the
counts of the table when you want a stage to rebuild a known layout. They can
also differ between machines with the same scripts, inputs and tools: the flow
of run 24 first gave another result at global route when built on another
machine. ``THREADS`` sets only the sign-off command's jobs and the analysis
scripts.

Technology set-up
-----------------

``make setup`` runs ``flow/tech.tcl``, which writes copies of the kit's views
into ``build/tech`` and changes them as below. Every later stage reads these
copies and never the kit's own Liberty or SRAM LEF files.

.. list-table:: Changes to the kit's views (counts from ``make setup``)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Kit
     - Flow
     - Reason
   * - Cell transition limits
     - 175 limits above 1.5 ns at ss, 303 at tt and 301 at ff
     - capped at 1.5 ns
     - 1.5 ns is the block's limit, which the constraints set on the whole
       design and sign-off judges, so repair works to the same limit
   * - SRAM pin transition limit
     - 0.04 ns, three limits in each macro's Liberty
     - removed
     - no cell can drive a pin that fast, and sign-off holds these pins to the
       constraints' 1.5 ns instead
   * - SRAM input antenna gate area
     - none
     - 0.06 um2 on every input pin (59 on the delay-line macro, 57 on the
       tap-bank macro)
     - antenna repair then counts the long nets to the SRAM inputs
   * - Diode antenna gate area
     - 0.4347 um2 on the pin of ``sky130_fd_sc_hd__diode_2``, equal to its
       diffusion area
     - none, in run-time copies of the cell LEFs; any other input pin without
       a gate area would get 0.06 um2 (the kit's LEFs have none)
     - a diode has no gate. check_antennas and repair_antennas add a pin's gate
       area to the net's, so each diode lowered the ratio as well as raising
       the limit: on a probe net of a ``dfxtp_1`` D pin, 600 um of met3 and
       one diode, check_antennas read 1,714.51 against 2,773.88 where the gate
       sees 7,627
   * - Don't-use list
     - none
     - 110 cells by rule (see Cell lists)
     - see Cell lists
   * - Wire RC
     - extraction rules only
     - ``rc.tcl``, each layer's RC for a minimum-width wire between neighbours
       on both tracks, from the nominal rules
     - a reference for ``make layer-rc`` and ``make correlation-damaged``, since
       the stages estimate with ``flow/layer_rc.tcl``

Per-layer RC
~~~~~~~~~~~~

Every stage estimates wires with ``flow/layer_rc.tcl``, which
``apply_flow_settings`` reads. ``make layer-rc`` writes it with
``scripts/gen_layer_rc.py``, which fits each layer's capacitance and wire
resistance by least squares to the extracted parasitics of a routed database,
with the vias at the LEF's resistance. The committed fit comes from the routed
block of run 04, the first layout of ``pcc`` (the RTL at 32 taps per branch,
45,115 cells, four router passes), over 42,933 nets. It doubles the kit's wire
resistance on met1 to met4 and predicts each net's resistance within 2.3% at
the median, where the kit's values were 51.9% off. Fits to the routed blocks of
runs 06 and 10 moved no layer by more than 5%, so the fit was kept.

==============  ========================  ========================
Layer or wire   Kit, R (ohm/um), C        Fit on run 04, R
                (fF/um)                   (ohm/um), C (fF/um)
==============  ========================  ========================
met1            0.619, 0.207              1.253, 0.188
met2            0.619, 0.163              1.266, 0.151
met3            0.085, 0.227              0.171, 0.227
met4            0.085, 0.172              0.169, 0.179
met5            0.009, 0.191              0.009, 0.191 (not fitted)
signal wires    0.352, 0.195              0.921, 0.186
clock wires     0.085, 0.199              0.811, 0.188
==============  ========================  ========================

In the kit's column the signal wires take the mean of met2 and met3, and the
clock wires that of met3 and met4. In the fit each is the mean over the layers
that its nets used in the fitted route, weighted by length. The fit belongs to
this block. On a new block, route it once, run ``make layer-rc`` on the routed
database and run the stages again from the floorplan.

Cell lists
----------

``make views`` writes each list below as a file into the views folder. The
table gives their content, and where the flow sets it.

.. list-table:: Cell lists (cell names without the sky130_fd_sc_hd\_\_ prefix)
   :header-rows: 1
   :widths: 18 44 38

   * - List
     - Cells
     - Set in
   * - don't use
     - 110 cells, in the next table
     - ``flow/tech.tcl``, by rule from the slow Liberty
   * - clock-tree buffers
     - clkbuf_16 beside each clock pin and for the trunk, tree and leaf
       buffers, clkbuf_8 for the gate and SRAM feeds and as a leaf's smaller
       size, clkbuf_4 for pads, and all three for the tool's builder
     - ``flow/cts_designed.tcl``, and ``clock_buffers`` and
       ``clock_root_buffer`` in ``flow/settings.tcl``
   * - SRAM clock buffers
     - clkbuf_8 beside the pin, fed by a clkbuf_16 at the tap; with the tool's
       builder, the master of the nearest leaf buffer
     - ``flow/cts_designed.tcl``, ``flow/cts.tcl``
   * - clock gates
     - sdlclkp_2, with its test enable on ``scan_en``
     - the RTL's clock gate wrapper
   * - scan flip-flops
     - each flip-flop's scan twin (sdf or sedf) at its own drive, or else at
       drive 1, 2 or 4
     - ``flow/scan.tcl``
   * - tie
     - conb_1, one for each tied pin, one site clear on each side
     - ``flow/synth.tcl`` and every placement step
   * - tap and end cap
     - tapvpwrvgnd_1 every 14 um, decap_3 at the row ends
     - ``tap_cell``, ``endcap_cell`` and ``tap_distance`` in
       ``flow/settings.tcl``
   * - fill
     - fill_1, fill_2, fill_4, fill_8
     - ``filler_cells`` in ``flow/settings.tcl``
   * - decap
     - decap_12, decap_8, decap_6, decap_4, decap_3, placed ahead of the fill
     - ``decap_cells`` in ``flow/settings.tcl``
   * - antenna diode
     - diode_2
     - ``diode_cell`` in ``flow/settings.tcl``
   * - hold
     - the buffers that hold repair picks from the usable cells (all 91 hold
       buffers of run 15 are clkbuf_2), no delay cell
     - the don't-use list
   * - ECO
     - buf_8 for wire splits, and the usable cells for sizing
     - ``split_buffer`` in ``flow/eco_split.tcl``
   * - port buffers
     - usable buffers at the functional ports, buf_2 at each scan port
     - ``flow/global_place.tcl``, ``flow/chains.tcl``

.. list-table:: Don't-use list
   :header-rows: 1
   :widths: 22 52 26

   * - Rule
     - Cells
     - Reason
   * - power-domain and probe cells (36)
     - lpflow_bleeder_1, lpflow_clkbufkapwr_1, _2, _4, _8, _16,
       lpflow_clkinvkapwr_1, _2, _4, _8, _16, lpflow_decapkapwr_3, _4, _6, _8,
       _12, lpflow_inputiso0n_1, lpflow_inputiso0p_1, lpflow_inputiso1n_1,
       lpflow_inputiso1p_1, lpflow_inputisolatch_1, lpflow_isobufsrc_1, _2, _4,
       _8, _16, lpflow_isobufsrckapwr_16, lpflow_lsbuf_lh_hl_isowell_tap_1,
       _2, _4, lpflow_lsbuf_lh_isowell_4, lpflow_lsbuf_lh_isowell_tap_1, _2,
       _4, probe_p_8, probec_p_8
     - the block has one supply pair and no probe points
   * - delay cells (14)
     - clkdlybuf4s15_1, _2, clkdlybuf4s18_1, _2, clkdlybuf4s25_1, _2,
       clkdlybuf4s50_1, _2, dlygate4sd1_1, dlygate4sd2_1, dlygate4sd3_1,
       dlymetal6s2s_1, dlymetal6s4s_1, dlymetal6s6s_1
     - kept out since the first flow, so hold is repaired with buffers, and no
       run measured the choice
   * - and2_0
     - and2_0
     - its nitride poly cut reaches its west edge, and all 19 npc.2 markers of
       run 05's sign-off DRC were an and2_0 beside a decap or buffer
   * - weak complex gates (59), drive 0 or 1 with three or more inputs and an
       output that is neither one product nor one sum
     - a2111o_1, a2111oi_0, a2111oi_1, a211o_1, a211oi_1, a21bo_1, a21boi_0,
       a21boi_1, a21o_1, a21oi_1, a221o_1, a221oi_1, a222oi_1, a22o_1,
       a22oi_1, a2bb2o_1, a2bb2oi_1, a311o_1, a311oi_1, a31o_1, a31oi_1,
       a32o_1, a32oi_1, a41o_1, a41oi_1, fa_1, fah_1, fahcin_1, fahcon_1,
       maj3_1, mux2_1, mux2i_1, mux4_1, o2111a_1, o2111ai_1, o211a_1,
       o211ai_1, o21a_1, o21ai_0, o21ai_1, o21ba_1, o21bai_1, o221a_1,
       o221ai_1, o22a_1, o22ai_1, o2bb2a_1, o2bb2ai_1, o311a_1, o311ai_0,
       o311ai_1, o31a_1, o31ai_1, o32a_1, o32ai_1, o41a_1, o41ai_1, xnor3_1,
       xor3_1
     - kept out since the first flow, and no run measured the choice

Stage margins
-------------

Each stage repairs setup to its own margin, which must cover what the design
loses before the next stage repairs setup again (specification, Stage
margins). Global routing repairs no setup, so the clock tree stage's margin
covers both routing stages. The loss is the fall of the worst ``core_clk``
setup slack at ss_100C_1v60 from one stage to the next, each stage timed with
its own estimate. The ECO stages repair the routed design to 0.10 ns with the
extracted parasitics. ``make margins`` fails unless every margin covers its
loss.

==============  ============  =============================================
Stage           Setup margin  Loss to the next stage (run 16)
==============  ============  =============================================
placement       0.30 ns       0.176 ns (+0.315 to +0.139)
clock tree      1.00 ns       0.675 ns (+0.139 to -0.536)
global route    0.40 ns       0.313 ns (-0.536 to -0.849)
detailed route  0.00 ns       a gain of 0.889 ns through the ECO stages
                              (-0.849 to +0.040)
sign-off        0.00 ns       none, the slack is final
==============  ============  =============================================

The margins were set from the losses of run 11, built on the tool's trees with
a clock tree margin of 0.6 ns (0.484 ns from the clock tree stage to global
routing and 0.333 ns more to detailed routing). On those trees the clock tree
stage reached about +0.26 ns whatever its margin, and the larger margin made it
repair more of the paths below the worst. On the designed trees the stage ends
lower and the routing stages lose more, because the trees are balanced on the
placement estimate and that balance does not hold on routed wires
(specification, Clock trees). The losses stay within the margins.

The margins rest on the setup estimate after global routing, which takes each
net under 10 fF from placement and the rest from its global route. ``make
correlation`` compares it with the routed extraction on the 500 worst paths.

=====================  =============  ============================
Correlation            Required       Run 16's databases
=====================  =============  ============================
Median error           5% at most     2.21%
Paths within 10%       95% at least   100%
95th percentile error  none           4.65%
=====================  =============  ============================

With global routes alone, the median error was 6.53% (run 11).

Settings by stage
-----------------

The settings below are those that the scripts choose. A reason is given for
each, and where no run recorded one, the table says so.

.. list-table:: Settings by stage
   :header-rows: 1
   :widths: 13 37 50

   * - Stage
     - Setting
     - Reason
   * - all
     - repair at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, report at ss
     - hold missed by 0.126 ns at tt when only ss and ff were repaired
   * - all
     - ``constraints/pcc_flow.sdc``, the functional clocks with ``scan_mode``
       and ``scan_en`` left free
     - the stages then repair the shift paths as well
   * - all
     - signals on met1 to met4, met5 for the supply only
     - the supply straps take met5 across the whole block, and sign-off allows
       signals up to met4
   * - synth
     - register arrays mapped to flip-flops word by word before the generic
       passes
     - the generic memory passes merged the LMS hold pipelines into wide words
       whose flip-flops lost the RTL names
   * - synth
     - equal one-bit registers kept apart, ``-nordff``
     - merged registers and read ports no longer compared one to one with the
       RTL in the sign-off rtl check (1,083 and 786 registers)
   * - synth
     - Booth multipliers
     - 41,850 cells where the first synthesis had 116,717 (run 02)
   * - synth
     - Kogge-Stone prefix adders, no full-adder cells
     - behind full-adder cells ABC took the adder trees for short paths and
       mapped ripple chains
   * - synth
     - ABC script ``&nf -D 12500`` without the area rewriting of ``dc2``
     - the area rewriting turned the prefix adders into ripple chains
   * - synth
     - one conb_1 for each tied pin
     - one shared tie cell drove the tied SRAM inputs with 3.1 ns of slew
   * - synth
     - ``TMPDIR`` of ``/tmp``
     - ABC can hang with a long ``TMPDIR``
   * - floorplan
     - fixed outline of 3214.48 um by 1071.68 um, 45% utilization, routed
       growth 1.375, the stage stops when the netlist no longer fits
     - derived from the frozen netlist (specification, Floorplan), so that a
       netlist that outgrows it is seen before placement
   * - floorplan
     - delay line 10 um below the north edge, tap banks 40 um above the south
       edge, 60 um between macros, 250 um free at the west end and 150 um at
       the east end
     - the west end holds the APB block, which sends its configuration to the
       middle band
   * - floorplan
     - delay-line top edges 0.8 um above a multiple of 6.9 um, tap-bank
       obstructions ending on a multiple of 6.9 um
     - other offsets overflowed there, and two tap-bank read pins in one
       routing cell overflowed 10 edges (run 08)
   * - floorplan
     - west tap banks mirrored
     - every bank's port 0 faces the engines at the centre
   * - floorplan
     - 10 um keep-out round each macro, no rows above the delay line, south
       channel rows only under each bank's dout0 pins (12 um wider each side)
     - no strap reaches above the delay line, and the south channel carries
       each bank's port 0 data to the far bank
   * - floorplan
     - soft placement blockages over the channels between macros and the
       capture rows
     - the channels' mouths overflowed in global routing when the placer
       filled them, and the capture rows are kept for the capture registers
   * - floorplan
     - no pin within 3 um of x = 25 + 50k um on the north and south edges
     - a south pin on a strap's via stack shorted to VGND (run 05)
   * - floorplan
     - met1 rails of 0.48 um, met4 straps of 1.6 um at 50 um from 25 um,
       met5 straps of 3.2 um at 50 um from 6 um, pins on met5 only
     - the first two met5 straps cross the capture rows under the tap banks,
       whose met4 straps reach no other met5 strap
   * - scan
     - every flip-flop replaced by its scan twin, scan data tied low in groups
       of 32 until the chains are stitched
     - the chains are stitched by place after placement
   * - global_place
     - ``repair_design -pre_placement`` on the widest nets
     - the placer's own repair rebuilt a Steiner tree over thousands of pins
       for each buffer, and one pass ran past 15 minutes
   * - global_place
     - SRAM read capture registers pulled to their data pins and locked while
       the rest is placed
     - pulled only after placement, a filter register stood 1.5 mm from its
       multiplier and missed setup by 1.2 ns at global routing (run 06)
   * - global_place
     - timing driven, one re-weighting point at 50% overflow
     - each point repairs the whole block, and one point keeps the stage near
       10 minutes
   * - global_place
     - density 0.60, one site of padding on each side of every cell
     - set with the first placement, no run measured the choice
   * - place
     - capture registers pulled to their pins again, then setup repair to
       0.30 ns (``-repair_tns 100 -max_passes 500``)
     - the global placer's repair may put buffers ahead of them, and the margin
       is the placement stage's
   * - chains
     - seven ``core_clk`` chains in bands of equal flop count and one ``pclk``
       chain, each running east and back west
     - every chain starts and ends near the scan pins on the west edge
   * - chains
     - a synchronizer's first stage kept directly ahead of its second
     - no chain ends on a first stage
   * - cts
     - a ``core_clk`` trunk of clkbuf_16 from the strip's centre to eight taps
       402 um apart (one tap for ``pclk``), and local trees halved down to
       leaves of at most 16 registers and 100 um
     - a clkbuf_16 leaf then holds every register clock pin at or below about
       0.115 ns of slew at tt, against the limit of 0.150 ns
   * - cts
     - each clock gate moved to the centre of its registers, fed from its
       column's tap by a clkbuf_8 beside it, and balanced as one more root
     - the clkbuf_8 keeps the edge sharp over the wire from the tap, which is
       up to 450 um long for a gate in the south row
   * - cts
     - each SRAM clock pin driven by a clkbuf_8 beside it, fed by a clkbuf_16
       at the tap whose pads stand in the middle band
     - the tool's builder clocked the macros well ahead of the registers, and
       a pin hung on a leaf net gave that leaf 164.9 ps of slew at tt (run 05).
       Pads beside the tap banks' clock pins overflowed global routing in the
       south channel (35 edges).
   * - cts
     - the leaves trimmed within each root, each root padded with clkbuf_4 to
       the latest root of its clock (0.21 ns a pad at ss, SRAM clocks rounded
       down), and the leaves trimmed again to that target
     - with every leaf trimmed straight to the latest leaf of its clock, 792
       of 800 leaves took pads, and the worst setup slack after the repair was
       0.14 ns lower
   * - cts
     - sink clustering, with ``CLOCK_TREE=stock`` only
     - set with the first clock trees, no run measured the choice
   * - cts
     - no non-default rules, and no dummy loads in the tool's builder
     - with the rules, the later repair stopped on a clock net (ODB-0445) and
       global routing underflowed its heap (GRT-0183), and no placeable dummy
       load was found (CTS-0118)
   * - cts
     - a clkbuf_16 beside each clock pin
     - driven by the port alone, the wire to the roots took 1.2 ns with 1.6 ns
       of slew, and a wire repair of the clock nets doubled the skew
   * - cts
     - slew and load repair with 20% margin before any timing repair
     - routing takes back part of the margin, and the scan wires stitched
       after placement, left unrepaired, put 1,067 pins over the slew limit
       after routing
   * - cts
     - the reset tree below the synchronizer's bypass mux built again as a
       trunk along the middle band with a local tree of leaves of 16 sinks
       within 100 um for each column
     - as buffered before placement its wires ran round the tap banks (run
       18: -1.268 ns at the reset pin in shift mode), and as one tree halved
       over all sinks an upper buffer drove 1.7 mm round tap bank DE (run 19:
       -0.146 ns)
   * - cts
     - setup repair to 1.0 ns, then capture registers still below 0.1 ns
       clocked up to four pads later where their launches allow, then hold
       repair to 0.05 ns at every corner
     - the margin is the clock tree stage's (see Stage margins). A path
       between columns 3 and 4 lost 0.45 ns to the derates on separate
       branches, which sizing could not close (run 18)
   * - global_route
     - layer adjustment 0.20, 0.15, 0.10 and 0.05 on met1 to met4
     - with 0.45, 0.35, 0.1 and 0.1, met1 and met2 overflowed by 25,600 edges
       while met4 ran at 27%
   * - global_route
     - 30 congestion iterations, routing goes on with overflow left
     - bounds the stage and lets the detailed router show where overflow
       lands. With 15, the route after repair left one cell at the south edge
       by tap bank CO a track over (run 20)
   * - global_route
     - slew, load and hold repaired, setup not, and the whole block routed
       again
     - setup repair with these parasitics ran 30 minutes without ending a
       pass, and incremental routing did not end with overflow left
   * - global_route
     - wires over 1000 um buffered in the slew and load repair
     - the tool's own limit is 2.75 mm, from the nominal RC. On runs 20 and
       21a the worst routed path ran through two 0.3 pF wires of about 1.6
       mm, and detailed routing lost 0.43 ns against the estimate
   * - global_route
     - antenna jumpers, then diodes in up to three rounds, with a ratio margin
       of 10%
     - on run 09's routes 723 nets fell to 45, and the same repair after
       detailed routing left the router with 99 markers after two hours
   * - global_route, eco
     - a net that the diodes leave over an antenna limit split half way from
       its driver to the gate that breaks it, then repaired again; the ECO
       stage counts such nets among the misses that call for another round
     - a diode raises a metal's limit by about 174; run 22's global route
       stage left 14 nets of 700 to 1,000 um to one input over a limit with
       11 to 33 diodes each
   * - global_route
     - setup reported with nets under 10 fF estimated from placement
     - a short net's global route is rounded up to whole 6.9 um cells, which
       put the median error at 6.53% (run 11)
   * - global_route, detail_route, fill, eco
     - parasitics read before the constraints
     - the port budgets refer to the register nearest the mean clock arrival,
       chosen when the constraints are read, and sign-off reads them that way
   * - detail_route
     - 15 router passes (``DRT_END_ITER``)
     - a design that does not converge still ends in bounded time with its
       markers reported
   * - detail_route
     - two antenna rounds (``ANTENNA_ROUNDS``) at a ratio margin of 10%
     - run 06 went from 767 nets to 79 and 24, each round routed clean, while
       30% left 1,517 markers after 70 minutes (run 08)
   * - detail_route
     - extraction with the maximum, nominal and minimum rules at ss, tt and ff
     - with the nominal rules alone, run 06 read -0.488 ns where sign-off read
       -0.859 ns
   * - eco
     - up to four rounds (``ECO_ROUNDS``) until a round leaves no setup, hold,
       slew or load miss
     - one round left 2 setup endpoints and 45 slew misses (run 06)
   * - eco
     - on the tool's trees, clock sinks over 150 um from their leaf, and three
       times the median, moved to a leaf less than half as far
     - a far capture register gave its leaf 156 ps of slew at tt (run 10). The
       designed leaves hold their sinks within 100 um, and run 15 moved none
   * - eco
     - capture registers below 0.10 ns clocked up to four pads later where
       their launches allow, before each round's repairs
     - the same paths as in the clock tree stage lose more to routing
   * - eco
     - setup repair to 0.10 ns by sizing alone, hold repair to 0.05 ns
     - a net that a buffer splits or a pin swap changes is timed without its
       wire in the round (run 13, +0.103 ns in the round and -0.044 ns routed)
   * - eco
     - routed wires split with buf_8 from 300 um along the route, and on setup
       paths where the load's slew is over 0.6 ns
     - routed wires carried about twice their estimate and kept 1.73 to
       1.83 ns of slew through two rounds (run 06)
   * - eco
     - 30 router passes, each routing step in a process of its own, antenna
       ratio margin 30%
     - routing again in the same process after DRT-1231 rerouted the whole block
       (run 06), and the routing stage's 10% left 24 nets
   * - eco_last
     - one more round with a 250 um split length
     - run 11's rounds left a path whose last wire was 297 um
   * - eco_last
     - the designed trees' roots padded or unpadded to the median root on
       routed parasitics, and nets over their capacitance limit split at the
       middle of their pins
     - run 15's rounds ended at -0.193 ns on a path from the latest routed
       root, and left one net at 0.364 pF whose wire detoured
   * - eco_last
     - the roots' pads put back as they were when the worst setup slack is
       lower after the balancing than before it
     - on run 20 the balancing took the round's start from +0.104 to
       -0.074 ns, and the round ended at -0.054 ns
   * - eco_last
     - one further plain ECO round, in a process of its own, when the round
       leaves a setup endpoint failing
     - run 23's round reached +0.063 ns before routing and ended at -0.046 ns
       on 6 endpoints once routed, repaired for antennas and extracted
   * - cts, eco
     - registers that a timed path joins to a port keep their clocks
     - run 20's ECO clocked the head of scan chain 0 three pads late, and the
       port skew of core_clk read 0.663 ns at ss against 0.5 ns
   * - final
     - views from ``11_eco_last`` unless ``FINAL_FROM`` names another
       database
     - ``FINAL_FROM=9_fill`` writes the views without the ECO stages

Figures that belong to this block
---------------------------------

The settings above that carry a length, a count or a measured margin were
tuned on ``pcc``. On the next block, keep the technology set-up, the cell
lists, the corners, the extraction rules and the transition limit, and measure
the following again.

.. list-table:: Figures to measure again
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Value on ``pcc``
     - How to measure it
   * - per-layer RC
     - fit on run 04
     - ``make layer-rc`` on the first routed database
   * - stage losses and margins
     - the Stage margins table
     - ``make margins`` after a full run
   * - correlation and the 10 fF threshold
     - 2.21% median (run 16)
     - ``make correlation``
   * - routed growth and outline
     - 1.375, 3214.48 um by 1071.68 um
     - a first routed layout (specification, Floorplan)
   * - macro rows, gaps and edge offsets
     - the floorplan rows of Settings by stage
     - global-route overflow at the macros
   * - global-route layer adjustment
     - 0.20, 0.15, 0.10, 0.05
     - the congestion report of the global route stage
   * - ECO split lengths, split slew and clock sink reach
     - 300 um, 250 um, 0.6 ns, 150 um
     - the paths that the ECO rounds leave failing
   * - antenna ratio margins
     - 10% at routing, 30% in the ECO
     - the router's markers after each antenna round
   * - supply feed points
     - both ends of every met5 strap
     - ``scripts/feed_points.tcl`` on the new floorplan, then sign-off's IR
       drop
