Komarom-PCC specification
=========================

Komarom-PCC removes the terminal's own uplink echo from the shared-frequency
downlink of a satellite terminal modem. The chip's memory subsystem delivers the
transmitted reference with the coarse satellite delay already applied. The block
delays the reference further by a residual delay D, derotates it by the Doppler
offset, and passes it through a widely linear filter whose output y is
subtracted from the received stream d. The filter taps adapt by partial-update
complex LMS, and a delay-lock loop moves D so that the tap energy stays centred.

The block is one flat level, ``pcc``, on sky130hd, with eight SRAM macros, a
core clock of 80 MHz and an APB clock of 50 MHz. Its ports and registers are
given in the interface specification (:doc:`interface`), which is the reference
for verification together with the arithmetic and sequencing rules below.

Parameters
----------

=============================  =========  ===================================
Parameter                      Value      Note
=============================  =========  ===================================
Taps per branch, T             24         two branches, 48 complex taps
Sample slot                    16 cycles  5 Msps at 80 MHz
Stream samples                 12 bits    signed I and Q
Derotated samples              13 bits    signed I and Q
Taps                           16 bits    signed I and Q, 14 fraction bits
Regressor window               T + 1      25 entries per branch
Delay line                     2,048      samples, four 512x32 macros
Residual delay D               4 to 2022  2,047 - (T + 1) at the top
Output latency                 9 cycles   limit 20
=============================  =========  ===================================

T is 24. The filter reads two taps of each branch in every cycle, so a pass
over the taps takes T/2 cycles, and the filter can serve 160 MHz divided by T.
At T = 32 a pass would fill the 16-cycle slot of a 5 Msps stream, so T cannot
exceed 32, and the accepted range of 24 to 40 is used only from 24 to 32. The
size rule (see Size) set T to 24, where a pass takes 12 cycles of the 16-cycle
slot.

Sample slot
-----------

Each stream carries one complex sample per 16 cycles of ``core_clk``. The
received strobe ``rx_valid`` times the block. An accepted received strobe is
numbered j, counted from 0 after the end of a core reset, and the cycle in which
``rx_valid`` is sampled high is called c(j). The interval between c(j-1) and
c(j) is slot j-1.

Each accepted strobe j does three things:

1. It completes the received sample d(j): e(j) = d(j) - y(j) leaves on
   ``out_*`` exactly 9 cycles after c(j).
2. It starts pass j, which computes y(j+1) from the window of pass j.
3. It schedules the LMS update from e(j), which is captured during pass j and
   used from pass j+1 on.

A strobe that comes less than 16 cycles after the last accepted one is an
overrun. It is dropped: it is not numbered, produces no ``out_valid``, and sets
a sticky status bit. The updates from the next two accepted strobes are
suppressed. The reference stream has the same rule and its own status bit.

Arithmetic
----------

All values are two's complement integers. ``sat_n(v)`` clamps v to the range of
an n-bit signed number. ``v >>> s`` is an arithmetic shift right (floor
division by 2^s).

Sine and cosine
~~~~~~~~~~~~~~~

The phase accumulator is 32 bits. The top 10 bits m = P[31:22] select the phase
theta(m) = 2*pi*(m + 0.5)/1024. A quarter-wave table of 256 entries holds::

    TABLE[a] = floor(8191 * sin(2*pi*(a + 0.5)/1024) + 0.5),   a = 0 .. 255

With q = m[9:8] and a = m[7:0], sin(m) is TABLE[a], TABLE[255-a], -TABLE[a] or
-TABLE[255-a] for q = 0, 1, 2, 3. The cosine is cos(m) = sin((m + 256) mod
1024). Both are 14-bit signed values of magnitude at most 8191.

Derotation
~~~~~~~~~~

A reference sample x = (xi, xq) read from the delay line with phase P gives,
with c = cos(m) and s = sin(m)::

    ui = (xi*c + xq*s + 4096) >>> 13
    uq = (xq*c - xi*s + 4096) >>> 13

which is x * e^(-j*theta) rounded to 13 bits. A full-scale sample reaches 2047
times the square root of 2, about 2896, so 13 bits hold every result and no
saturation is needed.

The conjugate branch takes its samples from a second value v. With
``CTRL.CONJ_TX`` = 0, v = u. With ``CTRL.CONJ_TX`` = 1, v is x * e^(+j*theta)::

    vi = (xi*c - xq*s + 4096) >>> 13
    vq = (xq*c + xi*s + 4096) >>> 13

The conjugate branch uses conj(v). With CONJ_TX = 0 this is the conjugate of the
derotated reference, which models IQ imbalance after the Doppler shift (the
terminal's receiver). With CONJ_TX = 1 it is the conjugate reference derotated
by the same phase, which models the image sent by the terminal's modulator,
turned by the Doppler shift together with the wanted signal. Both use the same
four real products, so the second rotation costs only two adders. One setting
serves at a time.

Filter
~~~~~~

The window of pass j holds u_j[k] and v_j[k] for k = 0 .. 24, where entry k is
the sample read k samples before the newest. The taps are h_k (direct) and g_k
(conjugate), k = 0 .. 23. A tap that reads as zero (see Delay-lock loop)
contributes zero. The pass computes the exact sum::

    acc_i = sum_k (hi*ui - hq*uq) + (gi*vi + gq*vq)
    acc_q = sum_k (hi*uq + hq*ui) + (gq*vi - gi*vq)

over k = 0 .. 23 with u = u_j[k] and v = v_j[k], and::

    y_i = sat_13((acc_i + 8192) >>> 14)
    y_q = sat_13((acc_q + 8192) >>> 14)

If pass j is not valid, or runs during a clear sweep (see Valid pass),
y(j+1) = 0.

Error
~~~~~

::

    e_i = sat_12(d_i - y_i)
    e_q = sat_12(d_q - y_q)

``out_i`` and ``out_q`` carry e. With y = 0 the output equals the received
sample.

Update
~~~~~~

The update from e(j) changes the direct taps when j mod 4 is 0 or 1 and the
conjugate taps when j mod 4 is 2 or 3. It uses the window of pass j, whose entry k+1 is the sample
that tap k multiplied in pass j-1, and the tap values as read in pass j. With
s = ``STEP.SHIFT`` and r(p) = (p + 2^(s-1)) >>> s for s > 0, r(p) = p for s =
0::

    direct, j mod 4 < 2:   p_i = e_i*ui + e_q*uq        u = u_j[k+1]
                           p_q = e_q*ui - e_i*uq
                           h_k <- sat_16(h_k + r(p))    (I and Q apart)

    conjugate, j mod 4 >= 2: p_i = e_i*vi - e_q*vq        v = v_j[k+1]
                             p_q = e_i*vq + e_q*vi
                             g_k <- sat_16(g_k + r(p))

These are e*conj(u) and e*v, the gradients of the two branches. The new values
are used from pass j+1 on, so an update from sample n's error is used from
sample n+2 on, exactly. Every tap is updated by the errors of two samples in
every four. Because these are one even and one odd sample, the regressors of
every tap are odd and even samples alike. An update from strictly every second
sample would give each tap regressors of one parity only, and a reference whose
even samples are zero would then leave half the taps untrained. The pattern of
period four has no component at half the sample rate, so a reference of two
samples per symbol biases no tap.

The update from e(j) is applied only if all of the following hold:

* ``CTRL.EN`` and ``CTRL.ADAPT`` are set in the configuration taken at strobe j;
* pass j-1 and pass j are both valid;
* no received strobe was dropped as an overrun since strobe j-2.

A slot in which the update is applied is an adapting slot.

Residual delay and start-up
---------------------------

The write pointer w counts accepted reference strobes since the end of a core
reset; the reference sample with index i is written to delay-line word i mod
2048. w(j) is the count at c(j), including a reference strobe sampled in the
same cycle. The residual delay D is the tracked distance between the write
pointer and the read pointer. The index of the newest window entry of pass j is
r(j), and entry k of pass j is the sample with index r(j) - k.

The read pointer advances by one for each strobe::

    r(j) = r(j-1) + 1

except that a delay-lock move changes the step (see below). The delay line is
read ahead: the sample r(j-1) + 1 is read and derotated during slot j-1, before
strobe j is seen.

Start
~~~~~

A start happens at strobe j when ``CTRL.EN`` is set in the configuration taken at
strobe j and was clear at the previous accepted strobe (this includes the first
strobe after a core reset, since the core's copy of the configuration resets
to EN = 0). At a start D = ``INIT_DELAY``, r(j) = w(j) - D and w_start = w(j).
The tap base (see Delay-lock loop) is kept at a start and a gap, and only a
core reset sets it to 0.

Gap
~~~
At every accepted strobe j with EN set at strobes j-1 and j, the block checks::

    w(j) - r(j) = D

where r(j) follows from r(j-1) as above. A mismatch is a gap: one stream
stopped or lost a sample while the other went on (a missing received sample,
a reference pause, or an overrun). Both streams pausing together keep the
difference and are no gap. A gap sets ``STATUS.GAP`` and restarts the
canceller with the tracked D: r(j) = w(j) - D and w_start = w(j). D, the taps
and the delay-lock loop's settings are kept. y(j) is forced to zero as well,
since it was formed for a received sample that did not arrive in order.

Valid pass
~~~~~~~~~~
Pass j is valid when:

* ``CTRL.EN`` is set in the configuration taken at strobe j;
* no start or gap happened at strobe j;
* w(j) - w_start >= D + T + 1, so that every window entry was written after the
  last start or gap.

A valid pass takes y(j+1) from the taps. A pass that runs during a clear sweep
gives y(j+1) = 0 but still counts as valid for the update rule and for
``STATUS.RUNNING``. After a pass that is not valid, y(j+1) = 0 and the received
stream passes through with the same latency. After a start or a gap the block
therefore passes the received stream for at least D + T + 1 samples, which also
covers a reference pause, whose samples before the pause no longer line up with
the received stream.

NCO phase
~~~~~~~~~
The phase of the reference sample with index i is the phase with which it is
derotated. A write accumulator P_w starts at 0 after a core reset and advances by
``NCO_FREQ`` at every accepted reference strobe. A read accumulator P_r gives
the phase of each sample read: at a start or gap at strobe j it is set to P_w -
D * F, the phase of sample r(j), and it advances by F for every sample read.
With F constant since the core reset, the phase of sample i is i * F (mod 2^32)
whatever the pointer moves, restarts and gaps, so a restored read pointer
always carries its matching phase. F is the value taken at the latest accepted
received strobe, or, before the first one after a core reset, the value that
the core's copy holds at the first edge that accepts a strobe. A reference
strobe in the cycle of an accepted received strobe steps P_w by the F taken at
that strobe. Reference strobes accepted between the end of a core reset and the
first received strobe therefore step P_w by the configured ``NCO_FREQ``. Change
F while EN is clear if the relation above is to hold across the change.

Delay-lock loop
---------------

The loop works on the direct branch's taps as read in each pass. In an
adapting slot j with ``CTRL.DLL_EN`` set::

    E_early = sum over k = 0 .. 11 of  (hi^2 + hq^2)
    E_late  = sum over k = 12 .. 23 of (hi^2 + hq^2)
    I       <- sat_32(I + ((E_late - E_early) >>> DLL_GAIN.SHIFT))
    dwell   <- min(dwell + 1, 65535)

A move is requested when I > ``DLL_THRESHOLD`` (a later move, D + 1) or I <
-``DLL_THRESHOLD`` (an earlier move, D - 1), and dwell >= ``DLL_DWELL``. After
the request, or a refusal, I and dwell restart from zero. A move that would take D
outside 4 .. 2022 is refused and sets ``STATUS.DELAY_LIMIT``.

I and dwell hold their values in any other slot, so the loop is held whenever
adaptation is halted, while software loads taps, and during start-up and gap
recovery. When a slot adapts and the previous accepted slot did not, I and dwell
start from zero in that slot.

A move requested in slot j is kept only if slot j+1 is an adapting slot, and
is dropped otherwise. A request that arrives after strobe j+1 is judged by the
adapting state that slot j+1 took at that strobe. A dropped move changes
neither D nor the tap base, and I and dwell restart from zero as after any
request.

A move whose slot j+1 has not begun when the core becomes drained
(``STATUS.DRAINED`` set) is dropped. A kept move takes effect at strobe j+2, or
earlier if the core becomes drained before that strobe, which needs a pause of
the received stream. D and the tap base then take their new values and the
wrapping tap starts to read as zero. D and the tap base therefore never change
while DRAINED is set, and a tap written then keeps the logical index and the D
that it was written with. Strobe j+2 reads and shifts the window as after the
move in both cases, because the delay line is read ahead in slot j+1:

* D + 1: r(j+2) = r(j+1). The window holds for one slot and no sample is read.
* D - 1: r(j+2) = r(j+1) + 2. Two samples are read and the window shifts by two.

The tap base b moves with D (b + 1 for a later move, b - 1 for an earlier one,
mod 24), so that logical tap k of pass j+2 is the physical tap (k + b) mod 24,
and every tap keeps its delay. The physical tap that wraps round, logical tap 23
after a later move or logical tap 0 after an earlier one, reads as zero in both
branches until it is next written in that branch. Its next update starts from
zero. An update captured before the move does not end this state, and neither
does a write that was in flight from such an update. An APB tap write ends it in
the written branch, and a clear sweep in both.

The NCO phase follows the read pointer, so a move changes no sample already in
the window.

Memories
--------

==================================  =====  ======================================
Macro                               Count  Use
==================================  =====  ======================================
sky130_sram_2kbyte_1rw1r_32x512_8   4      delay line; sample index bits [10:9]
                                           select the macro, bits [8:0] the word
sky130_sram_1kbyte_1rw1r_32x256_8   4      tap banks; direct even, direct odd,
                                           conjugate even, conjugate odd
==================================  =====  ======================================

A delay-line word holds {8'b0, I[11:0], Q[11:0]} of one reference sample. Port 0
carries the write of each accepted reference sample and the reads of the read
pointer (one per slot, none or two after a move). Port 1 is tied off.

A tap-bank word holds {I[15:0], Q[15:0]} of one tap. The physical tap p of a
branch is in the even bank for even p and the odd bank for odd p, at word p >>
1. Only words 0 to 11 are used. Port 1 carries the filter's reads: in cycle t
of a pass (t = 0 .. 11) each bank reads word t, and port 1 is idle in the other
4 cycles of a 16-cycle slot. Port 0 carries the LMS writes,
the clear sweep, and APB tap reads and writes.

The macros give read data after the falling edge of the clock, so a read has
half a cycle. Every read port is captured by a register placed at the macro's
data pins, with no logic in between. The ``dout`` pins drive at most 27.6 fF,
which also calls for that register.

Each bank's port 0 carries LMS writes in 24 of every 64 cycles, in runs of at
most 12 cycles, so a bank serves an APB tap read in any cycle in which it has no
LMS write, whether or not the
streams run. Tap writes from the sweep or from APB are taken only while
adaptation is halted and drained, and never on the word that port 1 reads in the
same cycle.

The SRAM content is undefined after power-up. After every core reset the
sequencer clears all taps by a sweep. Until the sweep has ended and the window is
full, y is zero and the delay-lock loop is held.

SRAM timing and power rest on the kit's typical-only models and are estimates.
Each tap-bank macro is assumed to take 6 mW and each delay-line macro 1 mW.

Pipeline
--------

Cycles are counted from c(j), the cycle in which strobe j is sampled at the
port. The pass j started by strobe j reads its taps in cycles c(j) + 2 to
c(j) + 13, and y(j+1) is ready six cycles after its last read, at c(j) + 19,
which is c(j+1) + 3 in a 16-cycle slot. It is held until the error unit takes it
at c(j+1) + 7, the cycle it would reach at T = 32, so the output latency does
not depend on T. The error follows one cycle later and leaves on ``out_*`` at
c(j+1) + 9.

The LMS loop is the critical loop. A tap read in pass j must be written back
before pass j+1 reads the same word, 16 cycles later, and the error e(j) that
drives it is ready at c(j) + 8.

=============================================  ======
Segment                                        Cycles
=============================================  ======
tap read address to captured tap               1
complex multiply, two stages                   2
accumulate                                     1
transport to the error unit                    1
branch and bank sum                            1
round, subtract, saturate (error ready)        1
step-size scaling                              1
transport to the engine                        1
update multiply, two stages                    2
add, saturate                                  1
transport to the write port                    1
write to next read                             1
fixed total                                    14
=============================================  ======

The loop takes T/2 - 1 = 11 cycles of reads plus the fixed 14, which is 25
cycles at T = 24 (29 at T = 32), against the 32 cycles of two slots. Each LMS engine captures
the tap value that the filter reads and the matching window entry, holds them
for 12 cycles until the scaled error is ready, and writes the updated tap on
port 0. Engine 0 serves the even banks and engine 1 the odd banks: in a slot
with j mod 4 below 2 both update the direct branch, otherwise the conjugate
branch.
In-flight updates carry the physical word address from their read, so a
delay-lock move need not wait for them.

Units
-----

==========================  ===================================================
Unit                        Function
==========================  ===================================================
stream ports                input and output registers, overrun checks
delay line                  write and read pointers, four 512x32 macros
NCO and derotator           two phase accumulators, sine table, complex multiply
regressor window            T + 1 derotated samples per branch, read multiplexers
filter                      four complex MACs, one per tap bank
error unit                  bank sum, rounding, e = d - y, output register
LMS engines                 one per bank parity, 12-cycle hold pipelines
delay-lock loop             four squarers, early and late sums, integrator
sequencer                   slot timing, start, gap, valid pass, tap base, sweep
tap access                  APB tap reads and writes on port 0
APB registers               configuration, status, handshakes into core_clk
==========================  ===================================================

Clocks, resets and modes
------------------------

==========  ==========  ===========  ===========  =================
Clock       Port        func         shift        Setup uncertainty
==========  ==========  ===========  ===========  =================
core_clk    core_clk    12.5 ns      40 ns        375 ps
pclk        pclk        20 ns        40 ns        600 ps
==========  ==========  ===========  ===========  =================

Hold uncertainty is 50 ps on both clocks. The clocks are asynchronous, and every
crossing goes through a synchronizer wrapper. Setup is met at ss, 1.60 V, 100 C,
and hold at ss and ff.

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and
released through a two-stage reset synchronizer in their own domain. Each is
held low for at least 200 ns, which is 16 cycles of ``core_clk`` and 10 cycles of
``pclk``. That covers the synchronizers of both domains, the configuration
handshake and the status crossing, so that the other domain sees every reset. What
each reset does alone is given in the interface specification.

Every port is budgeted against the mean clock arrival at its registers. The
streams get 5.0 ns of input delay (``ref_*``, ``rx_*``) and 5.6 ns of output
delay (``out_*``) in 12.5 ns, and the APB ports 11 ns in 20 ns, as the
requirements give them. The neighbouring blocks are on the same chip, so each
input is driven by a sky130_fd_sc_hd__buf_4, about the drive of a neighbour's
output register with a short wire, and each output sees 10 fF, one gate input
and about 50 um of wire. In shift mode the functional ports keep the same
budgets, and the scan ports get 10 ns in and 10 ns out of the 40 ns shift
period, a quarter each, which leaves the chains' own paths most of the period.
Chains 0 to 6 count against ``core_clk`` and chain 7 against ``pclk``.

There are two modes. In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In
``shift`` mode both are 1. Every flip-flop is scanned. Clock gates are
sky130_fd_sc_hd__sdlclkp cells behind a wrapper, with their test enable on
``scan_en``. In scan mode the reset synchronizers pass the reset pin straight
through. Chains 0 to 6 are in the ``core_clk`` domain and chain 7 in the
``pclk`` domain, so no chain crosses clocks, and no chain ends on the first stage
of a synchronizer.

Size
----

The filter and the LMS engines do a fixed amount of work per cycle, so T moves
only the window, its multiplexers, the counters and the tap base.

=====================================================  ============
Unit                                                   Planned cells
=====================================================  ============
filter, 16 real multipliers 16x13, four accumulators   8,700
LMS engines, 8 real multipliers, hold pipelines        5,500
regressor windows (two) and their read multiplexers    4,200
NCO, sine and cosine, derotator                        3,000
delay-lock loop, four squarers                         2,000
error unit                                             1,000
delay-line control                                     600
APB registers and crossings                            1,500
sequencer and tap access                               1,000
buffers and repair at placement                        4,000
total                                                  31,500
=====================================================  ============

The second window serves the conjugate branch when it models the modulator's
image (CONJ_TX). Cells are counted at the first synthesis with T = 32; T is
lowered within 24 to 32 only if the count is above 36,000 and a lower T comes
nearer. Otherwise T stays at 32 and this table is corrected. Nothing is added to
reach a size.

The first synthesis with Booth multipliers and the kit's adder cells counted
41,850 cells at T = 32. Mapped for speed with prefix adders and no adder cells
(run record 'Placement with prefix adders and an ABC script without rewriting'),
the design counted 45,115 cells and 0.471 mm2 at T = 32, 25% above 36,000, with
the multipliers and the two windows taking most of the difference. Lowering T
to 24 removes window entries, their multiplexers and a quarter of the tap
counters, and so comes nearer; by the rule above T is 24.

At T = 24 the synthesized design counts 44,394 cells, against 45,115 at T = 32,
and is still 23% above 36,000. The windows lost 946 cells, less than the 2,000
expected, because the filter and the engines, which do not depend on T, hold
most of the logic. The delay-lock loop grew by 346 cells, where its energy sums
were split for timing. The table below gives the count by unit, from a
synthesis that keeps the hierarchy (44,682 cells in all). Since T cannot go
below 24, the planned size of 36,000 cells is corrected to about 44,500 cells.
Synthesis keeps every RTL register apart from the memory read ports, so that
each has its own flip-flop. The frozen RTL, synthesized with register arrays
mapped word by word, without and2_0 and with equal one-bit registers kept
apart, counts 44,235 cells (run record 'The frozen RTL with its one-bit
registers kept apart'), 23% above 36,000. The RTL with the delay-lock and
crossing repairs counts 44,647 cells (run record 'The repaired RTL laid out
again'), 24% above 36,000.

=====================================  ======  ======
Unit                                   T = 32  T = 24
=====================================  ======  ======
filter, four complex MACs              14,102  14,102
LMS engines                            9,432   9,516
delay-lock loop                        5,437   5,783
derotator                              4,938   4,939
regressor windows                      4,754   3,808
sequencer                              1,717   1,660
NCO                                    1,462   1,462
tap access                             1,130   1,084
APB registers and crossings            1,104   1,080
delay-line control                     438     438
error unit                             376     376
SRAM wrapper registers                 276     276
other                                  158     158
total, hierarchy kept                  45,324  44,682
=====================================  ======  ======

The size requirement is the requirements' 36,000 cells, and the design misses
it at 44,647 cells. ``make signoff`` counts the cells after synthesis against a
bar of 39,600, which reads "about" as 10% above 36,000, and the miss stands in
the sign-off pending list under the size row. The limits' cell count of 72,000 is not that requirement. It is the
ceiling of the sign-off command's size check, set at twice the requirements'
estimate because the synthesis settings alone move the count by about half, so
a design under it is not thereby within the size requirement.

Floorplan
---------

The outline is 3:1. The core is sized from the synthesized cell area, grown for
scan, repair, the clock trees and the taps, at 45% utilization, where
utilization is the area of the placed standard cells, taps included and fill and
decap left out, over the core area outside the macros and their 10 um
keep-outs. The die equals the core, so that straps and pins end on the block
edge.

The growth was measured on the T = 24 layout (run record 'T = 24 and the first
closure pass'): 452,778 um2 after synthesis became 622,468 um2 when routed, a
factor of 1.375. The frozen RTL, as the flow synthesizes it since register
arrays keep their names, and2_0 is not used and equal one-bit registers are
kept apart, counts 44,235 cells and 452,020 um2, so the free area is
452,020 x 1.375 / 0.45 = 1,381,172 um2. With the macros and their keep-outs
(2,062,358 um2) the core area is 3,443,530 um2, and at 3:1, on the 0.46 um
site and the 2.72 um row:

=================  ==============
Die width          3214.48 um
Die height         1071.68 um
Die area           3.445 mm2
=================  ==============

These are the flow's settings for the die, which the floorplan stage takes as
they are. The stage computes the core that the netlist needs at 45% with the
growth above and stops with a message when that is more than the outline, so
that a netlist which no longer fits is seen before placement. The frozen
netlist needs 3,443,530 um2 of the outline's 3,444,894 um2.

The same RTL synthesized with merged one-bit registers (44,076 cells,
455,964.8 um2, run record 'The frozen RTL on the derived outline') gave
3220.00 um by 1074.40 um, and before the first two changes (44,119 cells,
451,999.8 um2) 3214.48 um by 1071.68 um. The layout of the run that measured the growth
used the growth of 1.35 assumed before it, which gave 3203.90 um by 1068.96 um.

=====================  =====================================================
Region                 Contents
=====================  =====================================================
north row              delay-line macros 0 to 3, west to east, in R0, top
                       edge about 10 um below the die edge, 60 um apart
middle band            complex MACs above the tap banks, windows, NCO,
                       derotator and delay-lock loop above the centre
south row              tap banks direct even, direct odd (both MY), conjugate
                       odd, conjugate even (both R0), bottom edge 44.72 um
                       above the die edge, 60 um apart within a pair
west end               250 um wide, APB registers and crossings
centre of south row    790 um wide, error unit, LMS engines, stream pins
=====================  =====================================================

The channel between the tap banks and the south die edge carries each bank's
port 0 data from the engines at the centre to the far bank. It holds rows only
under each bank's dout0 pins, 12 um wider on each side, where the place stage
puts the registers that capture port 0; a soft blockage keeps the placer's other
cells out, so the rest of the channel is routing only. Every other capture
register is placed just outside the keep-out at its macro's data pins, since a
dout pin drives at most 27.6 fF. The channels between macros keep their rows, but carry soft
placement blockages, so that only repair and legalization put cells there. The
global-routing cell is 6.9 um square. A delay-line macro's top edge stands
0.8 um above a multiple of 6.9 um. A tap bank's read port 1 pins stand on its
top edge, and its routing obstructions end 0.62 um below that edge: the global
router blocks the vertical edges above every cell that an obstruction reaches
into and leaves one track for each pin there, so the obstructions end on a cell
boundary (top edge 0.62 um above a multiple of 6.9 um) and the pins stand in a
free cell.

``core_clk``, ``pclk``, the resets, the APB and the scan ports are on the west
edge, ``ref_*`` at the channel between delay-line macros 1 and 2 on the north
edge, and ``rx_*`` and ``out_*`` at the centre of the south edge. Signals route on
met1 to met4. The power grid has met1 rails, met4 straps of 1.6 um at a 50 um
pitch over the logic and met5 straps of 3.2 um at a 50 um pitch across the whole
block, which join the macros' met4 rings. The block is fed at both ends of each
met5 strap on the west and east edges, and the static drop is at most 3% on each
rail.

Clock trees
-----------

The clock tree stage builds the trees of both clocks by a script of its own
(``flow/cts_designed.tcl`` with ``flow/clock_trunk.tcl``), not by the tool's
tree builder. It finds the register clock pins, the clock gates and the SRAM
clock pins by query from each clock port, so that no instance is named. The
tool's builder stays in the flow as the alternative (``make CLOCK_TREE=stock``,
``flow/cts.tcl``), with which runs 1 to 14 were built.

``core_clk`` is distributed along the 3.2 mm strip by a trunk in the middle
band: a balanced binary tree of wires from the strip's centre that ends in
eight taps at a fixed pitch. Each tap clocks one column of the die (402 um wide,
the full 1071.68 um high) through local trees of its own, and also feeds the
clock gates and the SRAM clock pins that lie in its column. ``pclk`` is built by
the same script as a tree with one tap over the span of its sinks.

Trunk
~~~~~

A sky130_fd_sc_hd__clkbuf_16 is placed beside each clock pin on the west edge.
For ``core_clk`` it drives a repeated wire to the strip's centre
(x = 1607 um), where the trunk's root buffer stands. From there each node
buffer drives two equal wires to the centres of the two halves of its span,
for three levels (804, 402 and 201 um). The ends of the last wires are the
taps, at x = 201 + 402 k um (k = 0 to 7). The trunk runs at y = 541.1 um,
midway between the top of the tap banks (442.2 um) and the bottom of the
delay-line macros (640.0 um), where no macro or keep-out is in the way. Every
path from the root to a tap has the same wires and the same buffers, so the
taps are balanced by construction, and they stay balanced when routing changes
the wire RC.

Every trunk buffer is a clkbuf_16. A clkbuf_16 stage takes about 0.33 ns at
ss even with a short load, while 1000 um of clock wire at the flow's estimate
(0.81 ohm/um, 0.188 fF/um) adds only r c L^2 / 2 = 76 ps. Repeaters therefore
stand no closer than 1000 um, and only the 1,744 um run from the pin to the
centre gets one. The far ends of the 804 um wires see about 0.5 ns of slew at
ss, well inside the 1.5 ns limit, and reach no register.

Taps and the tap pitch
~~~~~~~~~~~~~~~~~~~~~~

A tap serves a column at most 450 um wide, so the number of taps is the
smallest power of two that divides the strip into such columns:
ceil(log2(3214.48 / 450)) = 3 levels, eight taps, 401.8 um apart. The local
trees set the width. The columns hold 153 to 797 registers (column 0 at the
west end, with the APB and the delay-lock loop, is the largest). A local tree
with leaves of at most 16 registers and a fanout of four serves 1,024
registers in four levels, so every column fits in four levels. With four taps,
the columns in the centre would hold about 1,300 ungated registers and need a
fifth level. With 16 taps, the trunk would gain a level (about 0.6 ns at ss)
and the columns would be 201 um wide and five times as high as they are wide,
which gives the local trees nothing.

Local trees
~~~~~~~~~~~

The registers of a column, and the registers behind each clock gate, get a
local tree. The registers are halved at the median, across whichever side
gives the halves the smaller spans, until each group holds at most 16
registers. Choosing the side in this way keeps a group from reaching round a
tap bank, between the capture registers at its top and bottom edges. A group
that still spans more than 100 um (half the perimeter of its box) is halved
again. Each group gets a clkbuf_16 leaf at its centre. Above the leaves, one
clkbuf_16 drives every four groups (two halvings), placed at the centre of the
registers below it, up to one root buffer, which takes its clock from the tap.
A leaf then drives at most about 60 fF, so that the slew at every register
clock pin stays at or below about 0.115 ns at tt, against the sign-off limit
of 0.150 ns.

Clock gates
~~~~~~~~~~~

Each sky130_fd_sc_hd__sdlclkp_2 is moved to the centre of the registers that it
gates, which is the root of their local tree, and is kept out of every macro
keep-out. A clkbuf_8 beside the gate feeds its CLK pin from the tap of the
column that the gate stands in, and keeps the edge sharp over the wire from
the tap, which is up to 450 um long for a gate in the south row. The gated
registers get a local tree below the gate output, and the gate is balanced as
one more root (see Balancing). The gate's CLK pin therefore arrives about
1.3 ns ahead of its registers, by the gate's delay and the depth of its own
tree, and the enable's setup check at the gate is made against that early
clock.

====================================  ==========  =========
Gate                                  Registers   Clock
====================================  ==========  =========
``u_window_direct`` window gate       650         core_clk
``u_window_conj`` window gate         650         core_clk
``u_lms_odd`` hold gate               479         core_clk
``u_lms_even`` hold gate              479         core_clk
``u_dll`` energy gate                 305         core_clk
``u_apb.u_config_copy`` copy gate     105         core_clk
``u_apb.u_core_access`` request gate  41          core_clk
``u_apb.u_core_access`` result gate   33          core_clk
``u_apb`` held gate                   48          pclk
``u_apb`` NCO frequency gate          32          pclk
``u_apb`` DLL threshold gate          31          pclk
====================================  ==========  =========

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin (both ports of the tap banks, and port 0 of the delay-line
macros) is driven by a clkbuf_8 beside the pin, just outside the macro's edge.
A clkbuf_16 at the tap of the pin's column drives the wire to it, and pad
buffers ahead of that clkbuf_16 bring the pin to the registers' insertion
delay. The SRAM clocks are balanced with the registers, neither early nor
late, and are never made later than the registers' target.

Neither direction of offset gains anything. A read has half a cycle
(6.25 ns), from the falling edge at the macro to the capture register at its
data pins, and with the stock tree at the clock tree stage of run 13 the reads
kept 4.4 to 4.8 ns of setup slack at ss, with the typical-only SRAM view
derated by 10%. The SRAM inputs (address, data, write enable and chip select)
kept 6.8 to 11.0 ns of setup slack there. The tightest SRAM check was hold at
those inputs (0.18 to 0.5 ns). An early SRAM clock would lengthen the read and
ease that hold but take from the inputs' setup, which does not need it. A late
SRAM clock would shorten the read and eat into that hold. Either offset also
counts against the skew aim below. Rounding in the balancing is therefore
taken on the early side for SRAM clocks only.

Balancing
~~~~~~~~~

A root is a column's local tree, a gate with its tree, or an SRAM clock
buffer. The stage times the built trees at ss (the slow corner's derated late
arrival, with the placement estimate of the wires) and balances them in three
steps.

#. Within each root, every leaf is trimmed to the root's latest leaf, as
   measured once before the trim. A leaf can take clkbuf_4 pad buffers ahead
   of its input and can be resized from clkbuf_16 to clkbuf_8. A leaf within
   0.03 ns is left as it is. The trim is made twice, with the arrivals
   measured again.
#. Each root is padded with clkbuf_4 buffers ahead of its input, one for each
   0.21 ns by which the middle of its arrival range is earlier than the latest
   root of its clock. The count is rounded to the nearest, and down for an SRAM
   clock.
#. Every leaf and every SRAM clock buffer is trimmed twice more, to that
   latest root's arrival, and is left alone within 0.06 ns.

A pad is placed beside the pin that it feeds. For an SRAM clock that pin is the
input of the clkbuf_16 at the tap, so the pads stand in the middle band. Placed
beside the tap banks' clk0 pins instead, the SRAM pads crowded the south
channel, and global routing overflowed there (35 edges).

Pads at a root are shared by all of its registers, so they lie on the clock
path that any two of its registers share. The timer removes that shared part
from the on-chip variation derates (5% early and late), and such pads cost
setup and hold nothing. Pads at a leaf lie on the unshared part. The steps are
ordered to keep the leaf pads few: with every leaf trimmed straight to the
latest leaf of its clock, 792 of 800 leaves took pads, and the worst setup
slack after the stage's repair was 0.14 ns lower (the trials in the run
record 'Designed clock trees from a clean checkout').

A pad takes 0.21 ns at ss, and going from clkbuf_16 to clkbuf_8 adds 0.02 ns
(medians measured on the trial layouts). The delay cells are on the don't-use
list, so a buffer is the smallest step of delay that the library offers here,
and a leaf's error after the trim is up to about 0.1 ns.

Balancing on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement estimate does not hold for the trunk's tap nets and the upper
nets of the columns: they run several hundred micrometres, and the global
routes made them heavier than estimated and not by the same amount in each
column. Balanced on the estimate to a spread of 0.320 ns at ss, the trees of
run 15 spread by 0.815 ns at the end of its global route stage. A variant of
the clock tree stage (``make CLOCK_TREE=balanced``, ``flow/balance_trees.tcl``
with ``flow/clock_balance.tcl``) therefore balances the designed trees once
more in a session of its own after the stage's repair, with the arrivals timed
on global routes. It is in trial and not yet the flow's default.

#. The block is routed as the global route stage routes it.
#. The roots are found again as the loads of the trunk's tap nets, and the
   leaves by their names, with their pads.
#. The target of each clock is its median root, SRAM clocks left out, so that
   a late root loses pads rather than every other root gaining them.
#. Each root is padded, or loses pads, toward the target in two rounds, then
   each leaf in two rounds (at most four pads on a leaf). SRAM clocks are
   rounded down as before. Each round routes the changed nets again and times
   the trees on the new routes.

The repair that follows in the global route stage must run in a session of
its own: in the session that changed the trees on global routes,
``repair_design`` stopped on the estimate (EST-0104).

In the flow as it stands the last ECO round balances the roots once more, on
the routed parasitics, by the same rule and inside the round's incremental
global route, so that the new pads' nets get routing guides. On run 15 it
took the routed spread of the roots from 0.867 to 0.483 ns as timed in the
round, and the final spread is 0.472 ns at ss. The round keeps the new pads
only if the worst setup slack, timed right after the change, is not lower
than before it; otherwise every root goes back to the pads it had. On run 20
the round began at +0.104 ns and the balancing left -0.074 ns.

Sizes
~~~~~

==========================  =====================  ==============================
Setting                     Value                  Reason
==========================  =====================  ==============================
tap column width, at most   450 um                 eight taps, 401.8 um apart
repeater spacing, at least  1000 um                wire delay against buffer delay
trunk and tree buffer       clkbuf_16              one stage per 1000 um
gate and SRAM feed buffer   clkbuf_8               beside the gate or pin
SRAM tap buffer             clkbuf_16              pads stay in the middle band
leaf buffer                 clkbuf_16              register clock pin slew
leaf size                   16 registers, 100 um   four levels for 797 registers
levels per tree buffer      2 (fanout 4)           four levels per column
pad buffer and delay        clkbuf_4, 0.21 ns      measured at ss
leaf resize step            clkbuf_8, +0.02 ns     measured at ss
balance tolerance           0.06 ns                half of it within a root
trim rounds                 2 in each step
==========================  =====================  ==============================

Late capture clocks
~~~~~~~~~~~~~~~~~~~

A path between two columns pays the 5% derates on both columns' own branches,
and between columns 3 and 4 the branches part at the trunk's root tap. On the
repaired RTL that cost the even LMS engine's shift paths (``stage2_shift`` to
``lms0_data``, about 11 ns of logic) 0.45 ns, and sizing could not win it
back. Their capture registers launch only a mux into the tap banks' write
data, with over 9 ns to spare, so their clock can come later instead
(``flow/useful_skew.tcl``).

After the clock tree stage's setup repair, and after each ECO round's clock
sink moves, every register whose data pin is still below 0.1 ns gets a chain
of pads ahead of its clock pin, one for each 0.21 ns by which it is below,
and at most four in one step: clkbuf_4 pads with a clkbuf_8 last, beside the
registers. Registers of one leaf that need the same delay share a chain. A
register keeps its clock when its own launches would fall below 0.1 ns with
the delay and 10% added, when it is a port register, or when it is the
register that a clock's port budgets refer to. A port register sits next to a
port (its data or output net, or a buffer's far net, reaches a port), or a
timed path joins it to a port: from an input port other than a clock to its
data or scan data pin, or from its clock pin to an output port. Sign-off holds
the registers on port paths within 0.5 ns of their clock's mean arrival, and
the head of a scan chain is one of them. Hold at the late registers' inputs loses the
same delay, and the hold repair that follows in each stage takes it back. The
balancing of the last ECO round leaves the late registers out of the roots'
arrival ranges.

Reset tree
~~~~~~~~~~

The clock tree stage also lays out the tree of ``core_reset_n``, the output
of the ``core_rst_n`` synchronizer's scan bypass mux (``flow/reset_tree.tcl``).
It has about 880 sinks, and more than 800 of them lie in the west part of the
strip, in the clock trunk's first column. The buffers that synthesis and
placement put on it are removed, and the buffer that brings the pin to the mux
is sized to buf_8. Two buf_16 stand beside the mux. One drives a trunk along
the middle band, which a buf_16 repeats at every second column, about 800 um
apart. The sinks of each column get a local tree as a column's registers do:
leaves of at most 16 sinks within 100 um with a buf_8 leaf, and one buf_16
above every four groups at the centre of its sinks. The top buffer of a
column's tree stands on the band below the trunk. In the mux's own column the
other buf_16 beside the mux takes the top buffer's place, which saves a stage
on the largest tree.
Sinks that lie behind a macro, on its side away from the band, get a tree of
their own, fed by a buf_16 on the band, so that no upper wire of the tree runs
round a macro. Every buffer is then moved out of the macro keep-outs.

In shift mode the reset pin is timed through the bypass, with 10 ns from the
pin against a port budget that refers to the mean clock arrival. The ECO
rounds leave the tree's nets whole on setup paths, and treat every buffer
below the mux as part of the tree, repair buffers included. A tree built by
halving all sinks at once put its upper buffers at the centres of mixed
groups, and one of them drove 1.7 mm of wire round tap bank DE, so the reset
pin missed by 0.146 ns after the ECO rounds (run 19).

What limits the skew
~~~~~~~~~~~~~~~~~~~~

The aim is 0.35 ns of ``core_clk`` skew at ss or less, taken as the spread
of insertion delay (latest less earliest) over every register clock pin and
SRAM clock pin, gated and ungated, in the clock report. What is left of the
spread comes from four sources.

- The step of delay. Without delay cells, a pad is a clkbuf_4 of 0.21 ns at
  ss, and the only finer step is the leaf resize (0.02 ns). A leaf can
  therefore end up to about 0.1 ns from its target.
- The leaf nets. A leaf of 16 registers over up to 100 um spreads its own
  arrivals by up to about 0.03 ns, and the leaves in the south channel and
  beside the delay-line macros see longer wires than those in the band.
- The late capture clocks. A register clocked late on purpose adds its
  delay to the spread, up to four pads in one step.
- The corners and the wires. Balancing is done at ss with the placement
  estimate. The spread is smaller at tt and ff, since buffer delay scales with
  the corner and the pads with it, but routing changes the wire RC, so the
  spread is read again on the routed layout.

The insertion delay is about 1 ns longer than the tool's tree (5.05 to
5.37 ns at ss against 3.67 to 4.48 ns on the same input), since the trunk takes
five buffer stages to reach the taps and the pads add to them. Between two
registers of one column the clock paths part at most four levels above the
leaves. Between columns they part at a trunk node, up to about 2.4 ns from the
pin, and the 5% derates on the unshared parts cost up to about 0.24 ns of
setup on such paths. The figures of the flow's runs are in the run records.

Stage margins
-------------

Each stage repairs setup to its own margin, which must cover what the design
loses before the next stage repairs it. Global routing repairs slew, load and
hold but not setup (its repair with global-route parasitics did not end a pass
in 30 minutes), so the clock tree stage's margin must cover global and detailed
routing: global routing's margin is the part of it that is left for detailed
routing. The ECO stage repairs the routed design to 0.1 ns with extracted
parasitics. The losses below are the fall of the worst ``core_clk`` setup slack
at ss_100C_1v60 from each stage to the next, as measured on the layout of the
frozen RTL with its one-bit registers kept apart, on the designed clock trees
(run record 'Designed clock trees from a clean checkout'). The first stage times
with ideal clocks, the next with propagated clocks, then with the mixed
estimate of global routing (nets under 10 fF from their placement, the rest
from their global routes), then with the flow's extraction at maximum RC, and
last with the sign-off command's own extraction, after the ECO rounds.

==============  ============  =====================================
Stage           Setup margin  Measured loss to the next stage
==============  ============  =====================================
placement       0.30 ns       0.176 ns (+0.315 to +0.139)
clock tree      1.00 ns       0.675 ns (+0.139 to -0.536)
global route    0.40 ns       0.313 ns (-0.536 to -0.849)
detailed route  0.00 ns       -0.889 ns, a gain with the ECO (-0.849 to +0.040)
sign-off        0.00 ns       none, the slack is final
==============  ============  =====================================

The margins come from the losses on the previous netlist, built with a clock
tree margin of 0.6 ns (run 11's layout): 0.484 ns from the clock tree stage to
global routing and 0.333 ns more to detailed routing. The estimate is 2.2%
off at the median, which on the 12 ns paths near the worst slack is about 0.3
ns either way, so the worst path at global route need not be the worst routed
one; the 0.40 ns of global routing covers that, and the clock tree stage's
1.0 ns covers its own loss and those 0.40 ns. The repair at the clock tree
stage reaches +0.261 ns whatever its margin (0.6, 1.0 and 1.1 ns tried; the
worst path, into ``u_filter.cross_q_co[28]``, goes no further), and the ECO
rounds repair what routing takes after that; with 1.0 ns it takes more of the
paths below the worst up to the margin, and detailed routing then lost 0.081
ns where it had lost 0.333 ns. On the designed trees the clock tree stage
ends lower (+0.139 ns) and the stages after it lose more, since the trees'
balance, made on the placement estimate, does not hold on routed wires
(specification, Clock trees, Balancing on the global routes); the losses
stay within the margins. ``make margins`` fails unless the margins
cover the losses.
