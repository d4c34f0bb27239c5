Komarom-PCC
===========

Komarom-PCC is the paired-carrier interference canceller of a satellite terminal
modem. It removes the terminal's own uplink echo from the shared-frequency
downlink with a widely linear filter (a direct and a conjugate branch of 32
complex taps each) that adapts by partial-update complex LMS, after a residual
delay line, a Doppler derotator and a delay-lock loop. It is one flat sky130hd
block, `pcc`, with eight SRAM macros, an 80 MHz core clock and a 50 MHz APB
clock.

![Placed layout](runs/images/placed.png)

The picture shows the placed design of the run in the table below: the
delay-line macros along the north edge, the tap banks along the south edge and
the logic in the band between them.

Status
------

The design is not signed off. It is at the trial netlist stage: specification,
reference model, RTL, testbench, constraints and the flow through placement.
Clock trees, routing, GDS and the full sign-off run are the next work.

The figures below come from the run recorded in `runs/02-booth-mapping.rst`
(RTL of commit b56a9f7 with one sequencer register changed and reverted before
that commit; the committed tree reached global placement with WNS -6.97 ns in a
clean-checkout CI run) and from the CI bench run of commit b56a9f7's
successor, which holds the same RTL and bench. Timing is at
ss_100C_1v60 with ideal clocks, 5% OCV and the clock uncertainties.

| Target | Specification | Measured | State |
|---|---|---|---|
| core_clk | 80 MHz (12.5 ns) | placed WNS -4.69 ns, TNS -1089 ns | open: single-cycle multipliers |
| pclk | 50 MHz (20 ns) | placed WNS +0.43 ns | met at placement |
| Placed WNS goal for the trial netlist | -0.63 ns or better | -4.69 ns | open |
| Cells | about 36,000 | 41,850 after synthesis | open, 16% over |
| Utilization (own figure, cells over core outside macros and keep-outs) | 45% routed | 44.2% placed | on track |
| Outline | 3:1 | core 3215.4 x 1074.4 um | fixed at RTL freeze |
| Sample interval | 16 cycles | 16.00 (`workload`) | met |
| Taps per branch | 24 to 40 | 32 | met |
| Latency, received to cancelled | at most 20 cycles | 9 | met |
| Bench | every run passes | 8 of 11 runs pass | open: 3 listed in `tb/pending` |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | not run | open until the bench passes |
| Clock tree, routing, GDS, full sign-off | SIGNOFF PASS | not run | open |
| Early sign-off check on the placed database | PARTIAL with no failure | PARTIAL, lock, constrained, exceptions, sdc and taps pass | met |

What is closed: the specification, interface and review table; the bit-exact
reference model and the eleven-run bench; the RTL at full size with all eight
macros; the constraints for both modes; the technology set-up; the flow through
detailed placement with its floorplan and scan checks.

What is open: pipelining the multipliers so that placed timing meets the goal;
the cell count against the planned size (T stays at 32 for now); the NCO rule
for reference samples before the first received strobe after a core reset,
behind the three failing bench runs; mutants and coverage; scan chain
stitching, clock trees, routing and the full sign-off. The rows in
`signoff/pending` and `tb/pending` list each miss.

Documents
---------

- `doc/specification.rst`: function, arithmetic, sequencing, memories, clocks,
  resets, modes, size.
- `doc/interface.rst`: ports, streams, registers and access outcomes.
- `doc/design_review.rst`: faults found in the plan and the test that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

Tools
-----

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
Python 3 and the sky130A kit with its SRAM macros under `$PDK_ROOT`. The
sign-off command `signoff` must be installed; it is the project's sign-off, and
only its SIGNOFF PASS counts as signed off.

Building
--------

`build/` holds every result. Make it a link to a folder outside the checkout if
you want results to survive a new checkout. A stage is redone when the content
of its inputs changes.

| Target | Result |
|---|---|
| `make synth` | `build/pcc/1_synth.v`, synthesized netlist |
| `make floorplan` | `build/pcc/2_floorplan.odb`, outline, macros, pins, taps, power grid |
| `make scan` | `build/pcc/3_scan.odb`, scan flip-flops in place |
| `make place` | `build/pcc/4_place.odb`, placed and repaired |
| `make ci` | the continuous-integration checks |

Testing
-------

The test command is:

    make ci

It runs `signoff run signoff/pcc.toml --only lock,design,bench,mutants`, the
flow through global placement with its checks on constraints, macros and
supplies, the floorplan and scan check (and its run on a damaged floorplan, which
must fail), and `signoff run --early` on the placed database. `.ci/run` calls
it on a clean checkout.
