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

FIGURES_TABLE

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
