Komarom-PCC
===========

Komarom-PCC is the paired-carrier interference canceller of a satellite terminal
modem. It removes the terminal's own uplink echo from the shared-frequency
downlink with a widely linear filter (a direct and a conjugate branch of 24
complex taps each) that adapts by partial-update complex LMS, after a residual
delay line, a Doppler derotator and a delay-lock loop. It is one flat sky130hd
block, `pcc`, with eight SRAM macros, an 80 MHz core clock and a 50 MHz APB
clock.

![Routed layout](runs/images/routed.png)

The picture shows the routed design of run 05: the delay-line macros along the
north edge, the tap banks along the south edge with the routing channel below
them, and the logic in the band between the rows and in the centre of the south
row.

Status
------

The design is not signed off. RTL freeze is declared at commit 57c676a: after
it, an RTL change needs a reason from a report, a review or a failing test. The
outline derived from the frozen netlist is 3214.48 um by 1071.68 um (3.445 mm2,
specification, Floorplan); the flow builds it, but no layout of the frozen RTL
has been made yet.

The layout figures below come from run 05 (`runs/05-t24-closure-pass.rst`), on
the RTL of commit 35f8e33, which differs from the frozen RTL only in the
delay-lock loop's decision register, and the flow of commit f90da7d (outline
3203.90 um by 1068.96 um, from the growth assumed before the run). Bench,
coverage and mutant figures are from the sign-off run of run 05 on that RTL; on
the frozen RTL the bench passes, with coverage 99.3% of lines and branches and
mutants 27 of 30 and 18 of 20. Timing is at ss_100C_1v60 with 5% OCV and the
clock uncertainties.

| Target | Specification | Measured | State |
|---|---|---|---|
| core_clk, placed, ideal clocks | WNS -0.63 ns or better | +0.158 ns (run 05) | met |
| core_clk after the clock tree | 12.5 ns, 0.6 ns margin | WNS -0.152 ns, 1 endpoint | open |
| core_clk, routed, sign-off extraction after the ECO stage | 12.5 ns | -0.584 ns, 133 endpoints | open |
| pclk, sign-off | 20 ns | met (run 05) | met |
| Hold, every corner, sign-off | no violation | met at ss, tt and ff, both modes | met |
| Cells after synthesis | about 36,000 | 44,394 at T = 24 (44,119 frozen) | open: planned size corrected to about 44,500 |
| Utilization (cells over core outside macros and keep-outs) | 45% routed | 45.7% routed (run 05) | met |
| Outline | 3:1, from the frozen netlist | 3214.48 x 1071.68 um derived; run 05 at 3203.90 x 1068.96 um | derived |
| Global-route overflow | none | 35 | open |
| Detailed-route violations | none | 0 markers; sign-off finds 1 short | open |
| Antenna violations | none | 686 nets (run without repair rounds); 688 to 60 in one round | open |
| Sample interval | 16 cycles | 16.00 (`workload`) | met |
| Taps per branch | 24 to 40 | 24 | met |
| Latency, received to cancelled | at most 20 cycles | 9 | met |
| Bench | every run passes | 11 of 11 runs | met |
| Coverage | 90% of lines and branches | 99.3% lines, 99.3% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (27, 18 on the frozen RTL) | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passed; clocks fails (clock-pin slew at tt); rtl, routing, antenna, drc, lvs, slack and electrical open | open |

What is closed: the specification, interface and review table; T = 24 by the
size rule, with the planned size corrected; the bit-exact model and the
eleven-run bench, which passes with coverage and mutants in CI; the RTL, frozen;
the constraints for both modes; placement timing; the flow from synthesis to
GDS, with slew, load and hold repair at all three corners, antenna repair after
routing and an ECO stage; the project's own checks, each seen to fail on a
damaged input.

What is open, each with its figure in `signoff/pending`: setup after routing
(-0.584 ns); slew and load at 77 pins, mostly behind a wire buffer that
legalization moved far from its net; clock-pin slew at the typical corner
(164.9 ps against 150 ps at 9 pins); antennas, whose repair works but costs a
full routing per round; one short at an input pin; the same short in LVS, and 19 npc.2 markers at tie cells; the rtl check,
where registers of the LMS hold pipelines do not map one to one; global-route
overflow of 35; the stage margins, which do not yet cover the measured losses;
the correlation check, not run on this layout; and the cell count, 23% above
the requirements' 36,000 at the lowest T the architecture accepts. No layout of
the frozen RTL has been made yet.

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
of its inputs changes. `THREADS` sets the thread count (default 4), and
`ANTENNA_ROUNDS` the rounds of antenna repair after detailed routing and in the
ECO stage (default 1; each round routes again, about half an hour at 10
threads).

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
