First layout
============

The first pass from the placed design to GDS, run with `make` on the RTL of
commit 35bec55 and the flow of this record's commit, at 8 to 10 threads. The
detailed router was capped at four passes (`DRT_END_ITER=3`) so that the
sign-off run could follow in the same session, and the final views were written
from the filled database without the ECO stage (`FINAL_FROM=9_fill`). Timing is
at ss_100C_1v60 unless a corner is named.

What the tools said
-------------------

=================  ========  =========================  =========  ============
Stage              Time (s)  core_clk WNS / TNS (ns)    pclk WNS   Other
=================  ========  =========================  =========  ============
place              271       +0.108 / 0                 +0.245     ideal clocks
chains             41                                              8 chains
cts                203       -0.523 / -2.66             +0.246     hold met at ss, ff
global_route       249       -1.518 / -224.2            -0.490     overflow 68
detail_route       2029      -1.176 / -8.75             +0.242     2,607 markers
fill, final        97                                              GDS streamed
=================  ========  =========================  =========  ============

The chains are 926 or 927 flops long on core_clk and 210 on pclk. After the tree
the core_clk insertion delay runs from 1.25 to 4.33 ns::

    1.253         network latency u_dll.energy_odd_q[7]$_SDFF_PP0_/CLK
          4.334 network latency u_apb.u_core_access.u_request_sync.stage1[1]$_DFF_PN0_/CLK

Routed and extracted with the kit's nominal rules, hold misses by 0.115 ns at ss
(1 endpoint) and by 0.160 ns at ff (82 endpoints). Detailed routing left 1,717
shorts, 873 spacing and 17 cut markers, most of them where the south channel
opens into the centre of the south row (x 1,200 to 1,400 um and 2,000 to
2,200 um, y below 100 um). check_antennas found 779 nets over their ratio.

The sign-off run (`signoff run signoff/pcc.toml --record`, 39 minutes at -j 10)
gave::

    SIGNOFF FAIL pcc (not signed off): 19 passed; failed: rtl, crossings, routing, antenna, drc, lvs, slack, clocks, electrical, sdc
    slack    setup/func/ss_100C_1v60: -1.9361 ns, u_tap_access.access_bank[0] to core_rdata[23]; 89 of 14387 endpoints miss
    slack    hold/func/tt_025C_1v80: -0.12576 ns; 47 of 14232 endpoints miss
    slack    hold/func/ff_n40C_1v95: -0.10207 ns; 53 of 14232 endpoints miss
    clocks   port_skew/func/ss_100C_1v60/core_clk: 0.52048 ns (at most 0.5)
    antenna  nets: 779 nets break an antenna rule
    routing  2,607 router markers; lvs: 207 shorts; drc: 785 markers in ten rules
    rtl      registers: 786 of 6306 registers' next states differ from the RTL
    figures  power_mw=124 ir_drop_pct=0.68 clock_latency_ns=4.16 clock_skew_ns=1.22 clock_slew_ps=127

Passed: lock, design, size, structure, grid, placement, parasitics, corners,
equiv, macros, bench, coverage, constrained, exceptions, gatesim, power,
mutants, ir and goals. Three failures came from the configuration and are fixed
in this commit: crossings (the handshake and result registers were named as in
the hierarchy, not as in the flat netlist; `--only crossings` then passed 7 of
7), sdc (no functional-mode budget for the scan ports; `--only sdc` then passed
23 of 23) and electrical, which could not run because the SRAM pin patterns
matched no pin. With the patterns fixed it fails: 1,067 pins over the 1.5 ns
slew limit at ss (worst 6.41 ns on a scan input, since the chains are stitched
after placement and nothing repairs their wires) and 346 over their
capacitance limit, among them the SRAM dout0 pins (328.7 fF against 27.56 fF),
whose capture registers are not placed at the macro.

The rtl check fails because synthesis merged flip-flops into memory read ports
(the LMS engines' hold pipelines and the sine table): 398 RTL registers have no
partner in the netlist. The final netlist equals the synthesized one (equiv), and
the bench passes on both netlists (gatesim), so the function is kept; the next
synthesis keeps those registers apart (`synth -nordff`).

The own checks on this layout: the scan shift simulation passes through all
eight chains of the final netlist (6,695 flops, 256 bits, the chain report
agrees); the clock report finds no clock-tree pin over 1.5 ns at any corner or
mode (worst 0.893 ns at ss) and a core_clk insertion delay of 3.78 to 5.06 ns at
ss; the correlation and stage-margin checks fail, as below.

Diagnosis
---------

The first attempts at global routing, on the floorplan of run 03, overflowed by
12,159: the rows under the tap banks filled the south channel with cells, which
carries every bank's port 0 data from the engines, and the nets then crossed the
macros. Clearing those rows, soft blockages over the channels between macros and
a west end of 250 um brought the overflow to 68, with the last hot spot where the
APB block's configuration wires leave the west end.

Diode repair after global routing did not end in any of four tries (up to 3,731
diodes, whose legalization moved most cells and forced a reroute of about 15,000
nets), so this run leaves antennas unrepaired.

The port net of core_clk ran 1.2 ns with 1.6 ns of slew to the tree roots in
the middle of the block; a clkbuf_16 beside each clock pin cut that. A wire
repair of the whole clock net (repair_clock_nets) split the tree's trunks as
well and doubled the skew, so it is not used. The clock-gate subtrees still come
out 1 to 3 ns earlier than the ungated registers.

The detailed router halved its markers in each of the first three passes and
cut them from 19,347 to 2,607 in the fourth, so the full 15 passes should end
near zero.

Correlation of the global-route estimate with the extraction of the 500 worst
setup paths fails (median 9.1%, 67% within 10%, estimate high by 8.9% on
average). The per-layer RC fitted from this route (`flow/layer_rc.tcl`,
generated by `make layer-rc`) has twice the kit-derived wire resistance on every
layer and predicts each net's resistance within 2.3% (median) instead of 51.9%;
the flow does not read it yet.

What follows
------------

- Run the detailed router to its full 15 passes and the ECO stage, which reads
  the sign-off parasitics, for setup and hold at all three corners (sign-off
  times hold at the typical corner too, which the flow does not repair).
- Repair antennas after detailed routing, or protect the long SRAM input nets
  with a buffer beside each pin.
- Let the flow read `flow/layer_rc.tcl` and check the correlation again.
- Carry the measured stage losses as margins (specification, Stage margins).
- Balance the clock-gate subtrees against the ungated registers.
- Repair slew and capacitance after the chains are stitched, and place the SRAM
  read-data capture registers at the macros.
- Synthesize with `synth -nordff`, so that every RTL register keeps a partner for
  the rtl check.

Not checked in this run: a routing with all passes. The ECO stage, tried after
the sign-off run on its parasitics, resized or added 814 cells and stopped in its
incremental detailed routing with DRT-1231 (a pin without an access point), so
the final views come from the filled database.
