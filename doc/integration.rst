Komarom-PCC integration guide
=============================

``pcc`` is one flat sky130hd block with eight SRAM macros and two asynchronous
clocks, ``core_clk`` at 80 MHz and ``pclk`` at 50 MHz. It synthesizes to
44,235 cells and is laid out on a fixed outline at 45% utilization.

Every measured figure below comes from release 1.0 (run 16), which is
signed off (SIGNOFF PASS, 28 checks passed). Its layout was built from an
empty build folder and is byte for byte that of run 15, on the designed clock
trees of the specification (section Clock trees). Each table names the run
it comes from. Timing is at ss_100C_1v60, power and IR drop at
tt_025C_1v80, unless a table names another corner.

Outline and keep-outs
---------------------

The die equals the core, so the rows, the met1 rails, the met5 straps and the
pins all end on the block edge. The block keeps no margin of its own inside
the outline, and you set any spacing to neighbouring blocks at chip level.
Coordinates are in um from the lower left corner.

=============================  ================================================
Item                           Value (run 16)
=============================  ================================================
Die and core                   3214.48 um by 1071.68 um, 3.445 mm2
Rows                           unithd site, 0.46 um by 2.72 um
Macro keep-out                 10 um round every macro, no cells
Channels between macros        60 um wide, placement blockage that only repair
                               and legalization may fill
South channel                  below each pair of tap banks (y under 34.72 um,
                               x 239.78 to 1279.34 and 2034.70 to 3074.26),
                               routing only, with rows only under each bank's
                               dout0 pins
Strip above the delay line     no rows over y 1058.08 um, and the last row
                               (1055.36 to 1058.08 um) only beside the
                               delay-line macros' keep-outs
Layout past the die            the bottom row's met1 rail and the met4 straps
                               with their vias reach 0.24 um below the die,
                               the n-well 0.19 um past the west and east
                               edges; keep that margin clear of other shapes
Utilization                    45.99% (cells over the core outside the macros
                               and their keep-outs)
=============================  ================================================

=======================================  ==================================  ===========  ====================  ======================
Instance                                 Macro                               Orientation  Lower left            Upper right
=======================================  ==================================  ===========  ====================  ======================
``u_delay_line.u_delay_bank0.u_sram``    sky130_sram_2kbyte_1rw1r_32x512_8   R0           (150.88, 639.96)      (833.98, 1056.50)
``u_delay_line.u_delay_bank1.u_sram``    sky130_sram_2kbyte_1rw1r_32x512_8   R0           (893.98, 639.96)      (1577.08, 1056.50)
``u_delay_line.u_delay_bank2.u_sram``    sky130_sram_2kbyte_1rw1r_32x512_8   R0           (1637.08, 639.96)     (2320.18, 1056.50)
``u_delay_line.u_delay_bank3.u_sram``    sky130_sram_2kbyte_1rw1r_32x512_8   R0           (2380.18, 639.96)     (3063.28, 1056.50)
``u_bank_de.u_sram``                     sky130_sram_1kbyte_1rw1r_32x256_8   MY           (249.78, 44.72)       (729.56, 442.22)
``u_bank_do.u_sram``                     sky130_sram_1kbyte_1rw1r_32x256_8   MY           (789.56, 44.72)       (1269.34, 442.22)
``u_bank_co.u_sram``                     sky130_sram_1kbyte_1rw1r_32x256_8   R0           (2044.70, 44.72)      (2524.48, 442.22)
``u_bank_ce.u_sram``                     sky130_sram_1kbyte_1rw1r_32x256_8   R0           (2584.48, 44.72)      (3064.26, 442.22)
=======================================  ==================================  ===========  ====================  ======================

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

No chip signal may route over the block. Its signals use met1 to met4, and
met5, the top layer of the kit, carries the block's supply straps across the
whole width. The only chip connection on met5 is the supply, which joins the
straps at the west and east edges (see Supplies).

Pins
----

The signal pins stand on the west, north and south edges, and none on the east
edge. The floorplan stage places them, so a new floorplan can move them within
the regions of the specification, section Floorplan.

=====  =====  ===================  =======  =====================  ==========================================
Edge   Layer  Pin size, x by y     Pitch    Span (um)              Ports
=====  =====  ===================  =======  =====================  ==========================================
West   met3   0.80 by 0.30 um      1.36 um  y 526.66 to 1069.30    clocks, resets, APB and scan
North  met2   0.14 by 0.485 um     0.92 um  x 1595.97 to 1618.05   ``ref_*``, between delay-line macros 1, 2
South  met2   0.14 by 0.485 um     0.92 um  x 1582.17 to 1632.77   ``rx_*`` and ``out_*``, centre of the row
=====  =====  ===================  =======  =====================  ==========================================

The order along each edge is given below, by the pin's centre. On the north and
south edges the placer interleaved the buses, so route them bit by bit from
this table or from the block's abstract.

.. list-table:: Pin order (run 16)
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Position (um)
     - Pins, south to north on the west edge, west to east on the others
   * - West
     - y 526.66 to 530.74
     - prdata[20], prdata[17], prdata[13], prdata[0]
   * - West
     - y 532.10 to 547.06
     - paddr[8], [4], [11], [0], [10], [1], [2], [3], [5], [6], [7], [9]
   * - West
     - y 548.42 to 549.78
     - pclk, penable
   * - West
     - y 551.14 to 587.86
     - prdata[10], [11], [12], [14], [15], [16], [18], [19], [1], [21] to
       [29], [2], [30], [31], [3] to [9]
   * - West
     - y 589.22 to 593.30
     - pready, presetn, psel, pslverr
   * - West
     - y 594.66 to 636.82
     - pwdata[0], [10] to [19], [1], [20] to [29], [2], [30], [31], [3] to [9]
   * - West
     - y 638.18 to 640.90
     - pwrite, scan_en, scan_mode
   * - West
     - y 642.26 to 651.78
     - scan_out[0] to scan_out[7]
   * - West
     - y 653.14
     - core_rst_n
   * - West
     - y 680.34
     - core_clk
   * - West
     - y 1059.78 to 1069.30
     - scan_in[7] down to scan_in[0]
   * - North
     - x 1595.97 to 1618.05
     - ref_i[0], ref_i[3], ref_i[8], ref_q[9], ref_i[9], ref_i[4], ref_i[10],
       ref_q[7], ref_q[3], ref_q[10], ref_i[7], ref_q[2], ref_q[4], ref_i[11],
       ref_i[1], ref_i[2], ref_q[1], ref_i[5], ref_i[6], ref_valid, ref_q[0],
       ref_q[11], ref_q[8], ref_q[5], ref_q[6]
   * - South
     - x 1582.17 to 1621.73
     - rx_q[9], rx_q[5], rx_valid, rx_q[3], rx_i[9], rx_i[7], rx_i[5],
       rx_i[3], rx_q[6], rx_i[0], out_valid, out_q[8], rx_q[7], rx_q[0],
       out_q[4], rx_i[10], out_q[7], out_q[11], out_q[10], rx_i[2], out_i[8],
       rx_q[1], rx_i[1], out_i[4], out_i[3], out_i[2], out_q[6], out_i[10],
       out_i[1], rx_q[2], rx_q[10], out_q[1], out_q[5], out_i[7], rx_i[11],
       rx_i[4], rx_i[6], rx_q[11], rx_i[8], rx_q[8], out_i[11], out_i[5],
       out_q[0], out_q[3]
   * - South
     - x 1628.17 to 1632.77
     - out_i[6], out_q[9], rx_q[4], out_q[2], out_i[9], out_i[0]

Supplies
--------

The block has one supply pair, ``VPWR`` and ``VGND``, on met5 straps of 3.2 um
that run the full width of the block at a 50 um pitch for each net. They join
the macros' met4 rings and the met4 straps over the logic. Feed the block at
both ends of every met5 strap, 0.8 um inside the west and east edges, as the
sign-off analysis does. The met1 rails also end on both edges as pins, but the
block is not fed through them.

The currents and drops below are from the sign-off run's static analysis at
120.3 mW, with ideal supplies at the feed points.

=====  ====================  ===========  =========================  ====================  ==========================
Net    met5 straps (y, um)   Feed points  Current (run 16)           Per feed point        Worst static drop (run 16)
=====  ====================  ===========  =========================  ====================  ==========================
VPWR   22, at 6 + 50k        44           66.84 mA, 31.12 mA west    0.40 to 2.98 mA       11.7 mV (0.65%) at
                                          and 35.72 mA east                                (1526.74, 258.40)
VGND   21, at 31 + 50k       42           66.84 mA, 31.13 mA west    0.52 to 3.06 mA       12.2 mV (0.68%) at
                                          and 35.71 mA east                                (1754.90, 348.16)
=====  ====================  ===========  =========================  ====================  ==========================

The specification (section Floorplan) allows the block a static drop of at
most 3% on each rail, measured from its feed points. The block uses 0.68%, or
23% of that allowance. No chip-level IR-drop budget is stated in the project's
documents, so the share of the chip's budget that the block uses cannot be
given. When the chip's budget is set, add the drop from the chip's supply to
the feed points to the block's 12.2 mV.

Power
~~~~~

The power is computed on the final layout with its extracted parasitics at
tt_025C_1v80, with the activity of the bench's ``workload`` run (278 us of
simulated time, ``core_clk`` at 80 MHz, ``pclk`` at 50 MHz, one sample every
16 cycles on both streams, the taps adapting until the canceller converges).
The workload makes few APB accesses (``psel`` is high 0.3% of the time), so
the ``pclk`` figures are those of an almost idle bus. Glitch power is left out
because the activity comes from a simulation without cell delays.

The SRAM figures are estimates. Their Liberty views are typical only, and each
tap-bank macro is assumed to take 6 mW and each delay-line macro 1 mW on top of
its Liberty power (specification, Memories). Every row and total that holds
them is marked as an estimate.

.. list-table:: Power by unit, mW (run 16, tt_025C_1v80, workload activity)
   :header-rows: 1
   :widths: 34 12 12 12 16 14

   * - Unit
     - Registers
     - Logic
     - Clock tree
     - Macros
     - Total
   * - filter
     - 5.43
     - 18.70
     -
     -
     - 24.13
   * - LMS engines
     - 6.83
     - 5.68
     -
     -
     - 12.51
   * - tap banks (estimate)
     - 1.61
     - 1.10
     -
     - 36.31
     - 39.03
   * - delay line (estimate)
     - 0.67
     - 0.20
     -
     - 12.91
     - 13.77
   * - delay-lock loop
     - 0.61
     - 1.10
     -
     -
     - 1.71
   * - sequencer
     - 1.10
     - 0.42
     -
     -
     - 1.51
   * - derotator
     - 1.26
     - 0.22
     -
     -
     - 1.48
   * - regressor windows
     - 0.83
     - 0.54
     -
     -
     - 1.36
   * - tap access
     - 1.10
     - 0.15
     -
     -
     - 1.25
   * - NCO
     - 0.69
     - 0.06
     -
     -
     - 0.74
   * - error unit
     - 0.41
     - 0.16
     -
     -
     - 0.57
   * - stream ports
     - 0.24
     - 0.05
     -
     -
     - 0.29
   * - APB registers, crossings and reset synchronizers
     - 0.28
     - 0.00
     -
     -
     - 0.28
   * - ``core_clk`` tree
     -
     -
     - 21.20
     -
     - 21.20
   * - ``pclk`` tree
     -
     -
     - 0.31
     -
     - 0.31
   * - total (estimate)
     - 21.05
     - 28.37
     - 21.51
     - 49.22
     - 120.15

A unit's registers include their clock pins. A logic cell counts toward the
registers and macro pins that its output reaches, shared equally when it
reaches more than one unit. The tap banks and the delay line include the
registers that capture the macros' read data and the logic at the macros' pins.
The macros' power is their Liberty power (12.31 mW for the tap banks, 8.91 mW
for the delay line) plus the assumed 24 mW and 4 mW. The clock trees include
the clock gates and the SRAM clock buffers. The total is 0.17 mW (0.14%) under
the sign-off figure of 120.32 mW for the same layout and activity. ``make power-split`` computes these tables.

.. list-table:: Power by clock, mW (run 16, tt_025C_1v80, workload activity)
   :header-rows: 1
   :widths: 20 14 14 14 20 18

   * - Clock
     - Clock tree
     - Registers
     - Logic
     - Macros
     - Total
   * - ``core_clk``
     - 21.20
     - 20.82
     - 28.37
     - 49.22 (estimate)
     - 119.61 (estimate)
   * - ``pclk``
     - 0.31
     - 0.23
     - 0.00
     -
     - 0.54

All eight macros are clocked by ``core_clk``. At 1.80 V the block draws
66.8 mA, which is the current of the Supplies table.

Clocks
------

``core_clk`` and ``pclk`` are asynchronous, and you need not balance them
against each other. Every crossing passes a two-stage synchronizer or a
four-phase handshake, and the constraints bound each crossing's data path to
12.5 ns and check no hold across it. Each clock pin drives its tree through one
sky130_fd_sc_hd__clkbuf_16 beside the pin.

The constraints assume the uncertainty below, with on-chip variation of 5% on
cells and wires and 10% on the SRAM macros.

========  ================  =================  =================  ================
Clock     Period, func      Period, shift      Setup uncertainty  Hold uncertainty
========  ================  =================  =================  ================
core_clk  12.5 ns (80 MHz)  40 ns (25 MHz)     375 ps             50 ps
pclk      20 ns (50 MHz)    40 ns (25 MHz)     600 ps             50 ps
========  ================  =================  =================  ================

The insertion delay runs from the clock pin to every register and macro clock
pin, as the late arrival with the 5% derate. Spread is the largest minus the
smallest. Skew is the worst setup skew between related clock pins as the timer
reports it, less the uncertainty. On the designed trees that pair is a
register and the clock pin of a clock gate that its logic enables (at ss
``capture_valid`` at 5.703 ns against ``u_lms_even.u_hold_gate.u_gate`` at
3.345 ns). A gate sits one root above its registers, so the figure is not a
spread of the registers, and the gate's enable path is timed with it. The
sign-off command's clocks check gives a skew of 0.45 ns. The trees are those of the specification
(section Clock trees). A trunk carries ``core_clk`` from the pin to eight taps,
each tap clocks one column through local trees, and the clock gates and the
SRAM clocks are balanced with the registers as roots of their own. The
balance is made on the placement estimate, and the routed tap nets and column
nets come out heavier than estimated, so the routed spread is larger than the
0.320 ns at ss that the clock tree stage leaves. The last ECO round balances
the roots again on the routed parasitics. The shift mode gives the same
figures.

.. list-table:: Insertion delay and skew, ns (run 16, func mode)
   :header-rows: 1
   :widths: 14 18 10 10 10 10 12 10

   * - Clock
     - Corner
     - Sinks
     - Min
     - Mean
     - Max
     - Spread
     - Skew
   * - core_clk
     - ss_100C_1v60
     - 6206
     - 5.344
     - 5.627
     - 5.816
     - 0.472
     - 2.182
   * - core_clk
     - tt_025C_1v80
     - 6206
     - 3.006
     - 3.156
     - 3.289
     - 0.282
     - 1.202
   * - core_clk
     - ff_n40C_1v95
     - 6206
     - 1.936
     - 2.051
     - 2.127
     - 0.191
     - 0.789
   * - pclk
     - ss_100C_1v60
     - 210
     - 1.562
     - 1.682
     - 1.857
     - 0.295
     - 1.251
   * - pclk
     - tt_025C_1v80
     - 210
     - 0.852
     - 0.931
     - 1.038
     - 0.186
     - 0.696
   * - pclk
     - ff_n40C_1v95
     - 210
     - 0.561
     - 0.619
     - 0.694
     - 0.134
     - 0.466

No clock-tree pin is over the 1.5 ns transition limit at any corner (worst
0.629 ns at ss, on ``core_clk_tap_east/A`` at the end of an 804 um trunk wire),
and the worst clock-pin slew at tt is 113.71 ps against 150 ps.

Port budgets
------------

Each port is budgeted against the clock arrival at a register of the block
that lies nearest the mean arrival of its clock at the block's registers, not
against the clock pin. The constraints choose that register when they are read
(``at_mean_arrival`` in ``constraints/pcc_common.tcl``). A budget is the time
left outside the block, so a neighbour that launches or captures at the same
clock arrival as that mean has the budget below.

.. list-table:: Port budgets (constraints, all modes unless named)
   :header-rows: 1
   :widths: 30 11 17 14 28

   * - Ports
     - Clock
     - Max outside
     - Min outside
     - Driver or load assumed
   * - ``ref_*``, ``rx_*`` (inputs)
     - core_clk
     - 5.0 ns
     - 0.0 ns
     - sky130_fd_sc_hd__buf_4
   * - ``out_*``
     - core_clk
     - 5.6 ns
     - 0.0 ns
     - 10 fF
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - pclk
     - 11.0 ns
     - 0.0 ns
     - sky130_fd_sc_hd__buf_4
   * - ``prdata``, ``pready``, ``pslverr``
     - pclk
     - 11.0 ns
     - 0.0 ns
     - 10 fF
   * - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - core_clk
     - 3.125 ns in func, 10 ns in shift
     - 0.0 ns
     - buf_4 on inputs, 10 fF on outputs
   * - ``scan_in[7]``, ``scan_out[7]``
     - pclk
     - 5.0 ns in func, 10 ns in shift
     - 0.0 ns
     - buf_4 on inputs, 10 fF on outputs
   * - ``core_rst_n``, ``presetn``
     - none
     - 10 ns from the pin to its flip-flops
     - not checked
     - sky130_fd_sc_hd__buf_4
   * - ``scan_mode``, ``scan_en``
     - none
     - held constant by the mode
     - held constant by the mode
     - sky130_fd_sc_hd__buf_4

The driver stands for a neighbour's output register with a short wire, and the
10 fF load for one gate input and about 50 um of wire (specification, Clocks,
resets and modes). The mean arrival is the midpoint of the early and late
arrival, which is why it lies below the insertion table's late mean. The
registers at the ports lie within the offset below of that mean.

=========  ==============  ==============  ==============  ===========================
Clock      Mean, ss (ns)   Mean, tt (ns)   Mean, ff (ns)   Port registers' offset (ns)
=========  ==============  ==============  ==============  ===========================
core_clk   5.359           3.006           1.954           0.186, 0.100, 0.071
pclk       1.602           0.886           0.589           0.167, 0.102, 0.072
=========  ==============  ==============  ==============  ===========================

These are the sign-off run's figures for run 16. The offsets, at ss, tt and ff,
are over 89 port registers on ``core_clk`` and 197 on ``pclk``.

Resets
------

``core_rst_n`` and ``presetn`` are active low. Each is asserted asynchronously
and released through a two-stage synchronizer in its own clock domain.

==========  ========  ===============================  ============================================
Reset       Domain    Minimum low                      Alone, it
==========  ========  ===============================  ============================================
core_rst_n  core_clk  200 ns (16 ``core_clk`` cycles)  clears the core and its copy of the
                                                       configuration (EN = 0), and keeps the APB
                                                       registers. The sweep after it clears the taps.
presetn     pclk      200 ns (10 ``pclk`` cycles)      resets the APB registers, after which the
                                                       core is disabled within 10 ``pclk`` cycles
                                                       of the release
==========  ========  ===============================  ============================================

The full effect of each reset alone and of both together is given in the
interface specification, section Resets. The specification sets no order
between the two resets. The core takes the configuration from the APB
registers as it leaves reset, provided that the APB side is then out of reset,
so you can release ``presetn``, write the configuration, and then release
``core_rst_n``. For 16 ``core_clk`` cycles after ``core_rst_n`` rises the block
accepts no stream strobe (interface specification, section Streams).

Scan
----

Every flip-flop is scanned, in eight chains stitched by placement. Chain N runs
from ``scan_in[N]`` to ``scan_out[N]``. No chain crosses clocks, and none ends
on the first stage of a synchronizer.

=====  ================================  ========  ==============
Chain  Ports                             Clock     Length (run 16)
=====  ================================  ========  ==============
0      ``scan_in[0]``, ``scan_out[0]``   core_clk  885
1      ``scan_in[1]``, ``scan_out[1]``   core_clk  885
2      ``scan_in[2]``, ``scan_out[2]``   core_clk  885
3      ``scan_in[3]``, ``scan_out[3]``   core_clk  884
4      ``scan_in[4]``, ``scan_out[4]``   core_clk  885
5      ``scan_in[5]``, ``scan_out[5]``   core_clk  885
6      ``scan_in[6]``, ``scan_out[6]``   core_clk  885
7      ``scan_in[7]``, ``scan_out[7]``   pclk      210
=====  ================================  ========  ==============

The chains hold 6,404 flip-flops in all. Each shifts one bit per rising edge
of its clock, and both clocks shift at 25 MHz (40 ns).

=========  =============  ===========  ==============================================
Mode       ``scan_mode``  ``scan_en``  Use
=========  =============  ===========  ==============================================
func       0              0            normal operation, ``scan_out`` carries no
                                       function
shift      1              1            chains shift, reset synchronizers bypassed
=========  =============  ===========  ==============================================

In shift mode the reset pins reach the flip-flops' reset pins directly, so you
must hold ``core_rst_n`` and ``presetn`` high while you shift.

Views
-----

``make views`` writes the block's views from the final database into
``build/pcc/views``, and ``manifest.tsv`` there gives each file's stage,
commit and checksum.

==============================  ==============================================
File                            Content
==============================  ==============================================
``pcc.gds``                     the layout, with filler and decap cells
``pcc.lef``                     abstract with pins, antenna areas, met1 to met4
                                obstructions and the supply pins at the met5
                                strap ends
``pcc_<corner>.lib``            timing model at ss_100C_1v60, tt_025C_1v80 and
                                ff_n40C_1v95, func mode, an estimate
``pcc_<mode>_<corner>.sdc``     constraints for func and shift, port budgets as
                                values for that corner's layout
``pcc_<corner>.spef``           the flow's extraction at that corner
``pcc.v``, ``pcc.pg.v``         netlist, without and with supply connections
``cells_*.txt``                 the flow's cell lists
==============================  ==============================================

The timing models carry no derate and no driving cell. Apply the chip's
on-chip variation to the instance, and count the output pins' own capacitance
(up to 63 fF on ``prdata``), which the models include as a pin load. Because
the ``core_clk`` insertion delay is 1.9 to 5.8 ns, the inputs need long hold
times against the clock pin (up to 4.57 ns at ss on ``ref_i``). Balance the
chip's tree to the insertion delays in the Clocks section. The models give the
latency without the derate and the port's driver (5.470 ns at ss on run 16,
against 5.816 ns in the Clocks section). ``make check-views`` and ``make check-timing-model``
compare the views with the database, the RTL's ports and flat timing.

Estimates and checks not run
----------------------------

================================================  ================================================
Item                                              State (run 16)
================================================  ================================================
SRAM timing                                       estimate, the typical views are used at every
                                                  corner for every path that touches a macro
SRAM power, and so power, currents and IR drop    estimate, the macros' typical Liberty power
                                                  plus 6 mW per tap bank and 1 mW per delay-line
                                                  macro
Glitch power                                      left out
Power at ss or ff, and in shift mode              not computed
Dynamic IR drop and current density               not run, the IR drop is static only
Metal density                                     not checked
Inside the SRAM macros                            not checked by DRC or LVS (the kit's black boxes)
Equivalence with the RTL                          only with ``scan_mode`` = ``scan_en`` = 0, and
                                                  ``scan_out`` not compared
Crossings in shift mode                           not searched
Scan capture, with ``scan_en`` low in scan mode   not constrained and not timed, and no test
                                                  patterns or fault coverage
Release sign-off                                  SIGNOFF PASS, 29 checks passed; it does
                                                  not judge the cell count or the routed
                                                  utilization, which stay open
Chip-level IR-drop budget                         not stated
================================================  ================================================
