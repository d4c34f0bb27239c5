Placement with prefix adders and an ABC script without rewriting
================================================================

Run with `make place`, four threads, slow corner ss_100C_1v60 with the flow
constraints, 5% OCV and the clock uncertainties, on the RTL and flow of the
commit that adds this record.

What the tools said
-------------------

Run 02 blamed the multipliers' width. Reading the cell chains showed otherwise:
the final adder after each Booth tree was a ripple of maj3, a31o and o311a
cells, about 8 ns of the 16. Yosys hands ABC a Kogge-Stone adder there, but the
fa_2 cells in front of it are boxes to ABC, so their outputs arrive at time 0
in its view. ABC then saw short paths and its default script (dc2 rewriting and
area recovery) collapsed the prefix trees into ripple chains. The `-D` target
changed nothing (-D 4000, 6000 and 12500 gave the same netlist within 80 cells).

A registered 13x17 multiplier alone, synthesized and timed unplaced at
ss_100C_1v60:

=========================================  ============  ==========
Mapping                                    Arrival (ns)  Area (um2)
=========================================  ============  ==========
fa_2 cells, default ABC script             14.68         9,213
no adder cells, default ABC script         12.95         9,024
no adder cells, strash, &dch, &nf only     10.54         9,210
=========================================  ============  ==========

The whole design with each mapping, RTL of run 02:

=========================================  ======  ==========  ==============
Mapping                                    Cells   Area (um2)  Placed WNS (ns)
=========================================  ======  ==========  ==============
fa_2 cells, default ABC script (run 02)    41,850  460,253     -4.691
no adder cells, default ABC script         46,078  452,406     -3.522
no adder cells, strash, &dch, &nf only     43,692  463,622     -0.831
=========================================  ======  ==========  ==============

With the third mapping the worst paths were the derotator's products (-0.83 ns),
the delay-lock loop's squares (-0.78 ns, two 16-bit squares summed in one
cycle) and the filter's cross products (-0.41 ns).

Fix
---

- Synthesis maps adders to Kogge-Stone trees and leaves them to ABC, whose script
  is strash, &dch and &nf, with no rewriting. The adder map file is gone.
- The derotator multiplies by the upper and lower seven bits of sine and cosine
  in one stage and adds the two partial products in the next, so its latency
  grows from 3 to 4 cycles, inside the read-ahead slot.
- The delay-lock loop registers the square of each half of a tap word and sums
  the four squares in the stage that signs them, with the same result.
- Placement repair takes every failing endpoint (-repair_tns 100, 500 passes) to
  a margin of 0.1 ns. The cap of 20 passes dated from the 116,717-cell netlist.

The bench gives the same results on the new RTL (14 of 15 items, the remaining
run listed in signoff/pending; latency_cycles stays 9).

Result
------

Synthesis (136 s), floorplan (26 s), scan (19 s), global placement (327 s),
detailed placement with repair (213 s)::

    45115 4.71E+05 cells
    floorplan: core 3229.20 x 1077.12 um (3.478 mm2)
    4_1_global: core_clk wns -4.006 ns  tns -193.133 ns  failing endpoints 261 of 13848
    4_place:    core_clk wns  0.008 ns  tns    0.000 ns  failing endpoints 0 of 13848
    4_place:    pclk     wns  0.139 ns  tns    0.000 ns  failing endpoints 0 of 454
    4_place: utilization 43.32% (cells 73260, 613402 um2 over 1415878 um2 free of 3478236 um2 core)

With the old repair cap the same netlist placed at -0.981 ns (19 failing
endpoints, filter cross products and the loop's odd squares); a repair to a
0.1 ns margin on that database took 100 s and 35 buffers, 149 resized cells and
6 clones.

Placed timing meets the trial goal (-0.63 ns or better) with ideal clocks. The
cell count rose from 41,850 to 45,115, because a full adder is now several
cells; the area rose 2.4%.

Not checked here: hold, clock trees and routing (the next stages), and
equivalence of the new netlist with the RTL beyond the bench.
