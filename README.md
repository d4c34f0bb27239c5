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

The picture shows the routed design of run 13 after its ECO rounds: the
delay-line macros along the north edge, the tap banks along the south edge with
the routing channel below them, and the logic in the band between the rows and
in the centre of the south row.

Status
------

The sign-off command gives SIGNOFF PASS, 28 checks passed, on run 13's layout,
the one that the flow as committed builds from a clean checkout, and the
project's own checks pass on it, so the layout is signed off. The cell count
is over the requirements' 36,000, and that stays open with the locked planned
size in `signoff/pending`. RTL freeze is declared at commit 57c676a: after it, an RTL
change needs a reason from a report, a review or a failing test. The flow as
committed synthesizes the frozen RTL to 44,235 cells with equal one-bit
registers kept apart, and derives from that netlist an outline of 3214.48 um by
1071.68 um (3.445 mm2, specification, Floorplan).

The figures below come from run 13 (run record 'Port budgets timed as sign-off
times them, and a last ECO round without pin swaps'). Run 12 (run record
'Short nets estimated from placement, and a clock tree margin of 1.0 ns'), a
clean clone with an empty build folder, ran the whole flow with the stage
inputs of commit 4552e2a (3 threads up to the clock tree, 4 at global route,
12 for routing and fill). In the same clone, run 13 rebuilt the ECO stage at
commit eeeebbb (11 threads) and the last round and the final views at commit
3ebf16e (12 threads), and `make signoff THREADS=12 SIGNOFF_FLAGS=--record` ran
at commit 75c260d with every stage up to date; the sign-off figures are in
`runs/signoff.csv`. The bench and mutant figures with the dllhold run come
from `signoff run --only design,bench,coverage,mutants` on a clone with that
run (run 13's record, Surviving mutants). Timing is at ss_100C_1v60 with 5%
OCV and the clock uncertainties.

| Target | Specification | Measured (run 13 unless named) | State |
|---|---|---|---|
| core_clk, placed, ideal clocks | WNS -0.63 ns or better | +0.315 ns (run 12) | met |
| core_clk after the clock tree | 12.5 ns, 1.0 ns margin | +0.269 ns, no endpoint fails (run 12) | met, margin not reached |
| core_clk, routed, sign-off extraction | 12.5 ns | +0.103 ns at ss (func), +0.558 ns (shift), after four ECO rounds and the last round | met |
| pclk, sign-off | 20 ns | met | met |
| Hold, every corner, sign-off | no violation | +0.295 ns at ss, +0.105 ns at tt, +0.040 ns at ff (run 12: -0.009 ns at ff at two input-port endpoints) | met |
| Cells after synthesis | about 36,000 | 44,235 (frozen RTL) | open: planned size corrected to about 44,500 |
| Utilization (cells over core outside macros and keep-outs) | 45% routed | 45.02% after the ECO rounds | met |
| Outline | 3:1, from the frozen netlist | 3214.48 x 1071.68 um | met |
| Global-route overflow | none | 0 before and after repair (run 12) | met |
| Detailed-route violations | none | 0 markers; sign-off routing and LVS pass | met |
| DRC (the kit's deck) | clean | clean; density not checked | met |
| Antenna violations | none | none (run 09: 658 nets) | met |
| Slew and load | within the limits | within at every corner; worst slew 1.302 ns at ss against 1.5 (run 10: din0[15] of a tap bank, 1.66 ns at ss) | met |
| Clock-pin slew at typical | at most 150 ps | 119.94 ps at worst (run 10: 156.14 ps) | met |
| Correlation, global route against extraction | median within 5%, 95% within 10% | median 1.26%, 100% within 10%, with nets under 10 fF estimated from placement (run 12's databases, which run 13 shares; run 11 with global routes alone: 6.53%) | met |
| Stage margins | each stage's margin covers its loss | clock tree 0.491 ns within 1.00, global route 0.081 ns within 0.40, detailed route gains 0.406 ns through the ECO, the others within | met |
| Sample interval | 16 cycles | 16.00 (`workload`) | met |
| Taps per branch | 24 to 40 | 24 | met |
| Latency, received to cancelled | at most 20 cycles | 9 | met |
| Bench | every run passes | 16 of 16 items, with the dllhold run (run 13's sign-off: 15 of 15, before it) | met |
| Coverage | 90% of lines and branches | 99.3% lines, 99.3% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 with the dllhold run (run 13's sign-off: 27 of 30, 18 of 20) | met |
| Power, IR drop | - | 113.5 mW, 11.4 mV (0.63%) from the straps' ends | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (run 12: SIGNOFF FAIL on hold at ff) | met |

What is closed: the specification, interface and review table; T = 24 by the
size rule, with the planned size corrected; the bit-exact model and the bench,
which passes with coverage and mutants in CI; the RTL, frozen; the constraints
for both modes; the outline from the frozen netlist; placement and clock-tree
timing; global routing without overflow; routing without shorts, LVS and DRC
clean; antennas; setup after routing; slew and load, and the clock-pin slew
at tt; the rtl comparison, equivalence and gate simulation; hold at every
corner; IR drop and power; full sign-off; the flow from synthesis to GDS,
with scan chains, clock trees, slew, load and hold repair at all three corners, antenna repair at global route and
after routing, and an ECO stage that repairs with the extracted parasitics,
moves far clock sinks to nearer leaves, splits long routed wires and routes its
changes in rounds, built from a clean checkout; the correlation of the setup
estimate after global routing, which takes nets under 10 fF from placement;
the stage margins; the project's own checks, each seen to fail on a damaged
input.

What is open, each with its figure in `signoff/pending`: the cell count, 23%
above the requirements' 36,000 at the lowest T the architecture accepts, and
the locked planned size of 72,000 cells, which misstates the requirement.

Weaknesses that are known and not yet removed: three mutants survive the
bench. The dllhold run (balanced taps that must hold the delay-lock loop, and
a dwell of 4097 slots) catches two that had survived before it (an energy bit
of the odd bank, and bit 12 of the dwell count). Of the three left, a missing
reset of the core's CONJ_TX copy only reaches samples that leave the window
before any output uses them, because EN and CONJ_TX are copied together. A
write-pending flag that a dropped request leaves set differs only after a
core reset pulse shorter than the interface allows. An LMS hold-state write
that lands in another entry shows only from a power-up state of zeros, and
the mutants check starts from ones; the dll run fails on it from zeros. The
flow's stages before the ECO read the constraints before any parasitics, so
their reports time the ports against a reference register chosen without
wires; the ECO stage repairs the ports' hold against the register that
sign-off chooses, within 10 ps. The ECO stage's rounds still swap pins, which
leaves a round timing the swapped nets without their wires (run 13 lost
rounds 3 and 4 to it); the last round swaps none.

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
`ANTENNA_ROUNDS` the rounds of antenna repair after detailed routing and in each
ECO round (default 2; each round routes again). Antennas are repaired first at
global route, with jumpers and then diodes, so that the routing stage's rounds
see few nets: 146 and 23 on run 10, 11 and 5 minutes at 12 threads (run 09,
with no repair at global route, had 658 nets and did not end its first round
in two hours). The stamps hash the
inputs' content, not these settings: after a run with other values, remove the
stage's stamp in `build/pcc/stamps`.
`ECO_ROUNDS` bounds the ECO stage's rounds (default 4; a round moves far
clock-leaf sinks to nearer leaves, repairs, splits long routed wires that break
the slew limit or slow a path below the setup margin, routes the changes,
repairs antennas and extracts again, 10 to 40 minutes at 8 threads on run 11,
and the stage stops once a round leaves no setup, hold, slew or load miss).
The `eco_last` stage then runs one more round on that result in
`build/eco_last`, splitting wires from 250 um instead of 300 um and sizing
cells without pin swaps, and the final views are written from it. `FINAL_FROM=9_fill` writes the final views without the ECO stage.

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
| `make eco_last` | `build/pcc/11_eco_last.odb`, one more ECO round with a 250 um split length |
| `make final` | `build/pcc/final.odb`, `final.v`, `final.gds` |
| `make signoff` | the clock-tree pin slew check at every corner and mode, then the full sign-off run in `build/signoff/full` (`SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv`) |
| `make check-gates` | scan shift through every chain and the four-state reset simulation |
| `make analysis` | correlation, per-layer RC, stage margins, clock skew and slew (`make correlation-damaged`, `estimate-damaged`, `layer-rc-damaged`, `margins-damaged` and `clocks-damaged` run each on a damaged input, where it must fail) |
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
`.ci/run` calls it on a clean checkout, in about 30 minutes.
