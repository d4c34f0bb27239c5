Komarom-PCC
===========

Komarom-PCC is the paired-carrier interference canceller of a satellite terminal
modem. It removes the terminal's own uplink echo from the shared-frequency
downlink with a widely linear filter (a direct and a conjugate branch of 32
complex taps each) that adapts by partial-update complex LMS, after a residual
delay line, a Doppler derotator and a delay-lock loop. It is one flat sky130hd
block, `pcc`, with eight SRAM macros, an 80 MHz core clock and a 50 MHz APB
clock.

![Routed layout](runs/images/routed.png)

The picture shows the routed design of run 04: the delay-line macros along the
north edge, the tap banks along the south edge with the routing channel below
them, and the logic in the band between the rows and in the centre of the south
row.

Status
------

The design is not signed off. The RTL, bench and placement meet their targets;
the first full pass through clock trees, routing and GDS has run, and its
sign-off run shows what is still open.

The figures below come from the commit that adds `runs/04-first-layout.rst` (RTL of commit 35bec55, which the
later commits leave unchanged). Bench, coverage and mutant figures are from the
sign-off run of lock, design, bench, coverage and mutants on commit 7005442;
placement from run 03; layout from run 04 (`runs/04-first-layout.rst`). Timing
is at ss_100C_1v60 with 5% OCV and the clock uncertainties.

| Target | Specification | Measured | State |
|---|---|---|---|
| core_clk, placed, ideal clocks | WNS -0.63 ns or better | +0.008 ns (run 03), +0.108 ns (run 04) | met |
| core_clk after the clock tree | 12.5 ns | WNS -0.523 ns, 17 endpoints | open |
| core_clk, routed, extracted | 12.5 ns | sign-off -1.936 ns, 89 endpoints (flow's own extraction -1.176 ns) | open |
| pclk | 20 ns | +0.242 ns routed, flow's own extraction | met |
| Hold, both corners, after the clock tree | no violation | slow +0.199 ns, fast +0.036 ns | met before routing |
| Cells after synthesis | about 36,000 | 45,115 | open: T = 24 not yet made |
| Utilization (cells over core outside macros and keep-outs) | 45% routed | 45.3% routed (run 04) | met |
| Outline | 3:1 | core 3229.2 x 1077.1 um | fixed at RTL freeze |
| Global-route overflow | none | 68 | open |
| Detailed-route violations | none | 2,607 markers after 4 of 15 passes | open |
| Antenna violations | none | 833 nets after global routing | open: not repaired |
| Sample interval | 16 cycles | 16.00 (`workload`) | met |
| Taps per branch | 24 to 40 | 32 | met |
| Latency, received to cancelled | at most 20 cycles | 9 | met |
| Bench | every run passes | 11 of 11 runs | met |
| Coverage | 90% of lines and branches | 99.3% lines, 99.3% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 19 checks passed; rtl, routing, antenna, drc, lvs, slack, clocks and electrical fail (crossings and sdc failed on configuration, fixed since) | open |

What is closed: the specification, interface and review table; the bit-exact
model and the eleven-run bench, which passes with coverage and mutants in CI;
the RTL at full size; the constraints for both modes; synthesis and placement
timing; the flow from synthesis to GDS with its own checks.

What is open: the cell count (the specification's size rule calls for T = 24);
setup after the clock tree, where the clock-gate subtrees are not balanced
against the ungated registers (about 3 ns of insertion-delay spread); antenna
repair; the rest of the sign-off run's misses, each listed in
`signoff/pending`; the per-layer RC from this block's parasitics, which is
generated but not yet read by the flow; RTL freeze and the outline derived from
it.

Documents
---------

- `doc/specification.rst`: function, arithmetic, sequencing, memories, clocks,
  resets, modes, size, floorplan, clock trees and stage margins.
- `doc/interface.rst`: ports, streams, registers and access outcomes.
- `doc/design_review.rst`: faults found in the plan and the test that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

Tools
-----

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`), Python 3 and the sky130A kit with its
SRAM macros under `$PDK_ROOT`. The sign-off command `signoff` must be
installed; it is the project's sign-off, and only its SIGNOFF PASS counts as
signed off.

Building
--------

`build/` holds every result. Make it a link to a folder outside the checkout if
you want results to survive a new checkout. A stage is redone when the content
of its inputs changes. `THREADS` sets the thread count (default 4).

| Target | Result |
|---|---|
| `make synth` | `build/pcc/1_synth.v`, synthesized netlist |
| `make floorplan` | `build/pcc/2_floorplan.odb`, outline, macros, pins, taps, power grid |
| `make scan` | `build/pcc/3_scan.odb`, scan flip-flops in place |
| `make place` | `build/pcc/4_place.odb`, placed and repaired |
| `make chains` | `build/pcc/5_chains.odb`, scan chains stitched |
| `make cts` | `build/pcc/6_cts.odb`, clock trees, setup and hold repair |
| `make global_route` | `build/pcc/7_global_route.odb` |
| `make detail_route` | `build/pcc/8_route.odb` and its extracted timing |
| `make fill` | `build/pcc/9_fill.odb` |
| `make eco` | `build/pcc/10_eco.odb`, timing repair on the routed database |
| `make final` | `build/pcc/final.odb`, `final.v`, `final.gds` |
| `make signoff` | the full sign-off run in `build/signoff/full` |
| `make check-gates` | scan shift through every chain and the four-state reset simulation |
| `make analysis` | correlation, per-layer RC, stage margins, clock skew and slew |
| `make ci` | the continuous-integration checks |

Testing
-------

The test command is:

    make ci

It runs `signoff run signoff/pcc.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks on constraints, macros and
supplies, the floorplan and scan check (and its run on a damaged floorplan,
which must fail), the four-state reset simulation (and its run on a damaged
netlist, which must fail) and `signoff run --early` on the placed database.
`.ci/run` calls it on a clean checkout, in about 35 minutes.
