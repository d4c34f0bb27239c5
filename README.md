Komarom-PCC
===========

Komarom-PCC is the paired-carrier interference canceller of a satellite terminal
modem. It removes the terminal's own uplink echo from the shared-frequency
downlink with a widely linear filter (a direct and a conjugate branch of 24
complex taps each) that adapts by partial-update complex LMS, after a residual
delay line, a Doppler derotator and a delay-lock loop. It is one flat sky130hd
block, `pcc`, with eight SRAM macros, an 80 MHz core clock and a 50 MHz APB
clock.

![Layout by unit](runs/images/units-run20.png)

The picture shows run 20's layout of the RTL at this commit, with the standard
cells coloured by the unit that they serve (by name, or else by the registers
that they feed) and the clock-tree and repair cells in grey: the delay-line
macros along the north edge, the tap banks along the south edge, and the logic
in the band between the rows and in the centre of the south row.
`runs/images/routed-run20.png` shows the routed layout, and `units.png` and
`routed.png` show release 1.0's.

Status
------

The RTL at this commit is not signed off. It carries five repairs over the
frozen RTL of release 1.0, each with a bench test that fails on the frozen RTL
and passes now:

| Repair | Test |
|---|---|
| The delay line loads a slot's reads in cycle 7, so an earlier delay-lock move reads both samples whatever the phase between the streams | `dllphase` |
| A delay-lock move that meets a halt of adaptation is dropped, or completes before DRAINED is set (specification, Delay-lock loop), so taps written while drained keep their index and delay | `drainmove` |
| A delay-lock move whose slot j+1 has not begun when the core drains is dropped, and DRAINED stays clear while it is pending, so a halt in a pause of both streams leaves D and the taps written while drained as they were when adaptation resumes | `drainjudge` |
| The crossings' source registers keep their values through the sending side's reset, so presetn no longer changes the core's configuration and a refused access stays an error when core_rst_n falls | `presetcut` |
| A tap read takes its reads-as-zero flag with its tap base, so a read that meets a move returns the value before or after it | `tapwrap` |

`make signoff` now runs the project's own sign-off scripts after the command,
on the databases it has just built (check-gates, correlation, margins, the
routed utilization and the cell count), and fails unless the command gives
SIGNOFF PASS and every script passes; a miss on the pending list is reported
as open and fails it too. CI checks that wiring (`check-signoff-target`).

Run 20 (run record 'A reset trunk on the middle band') laid this RTL out from
an empty build folder in one clone, with the flow of commit 798d575, which
this commit's flow equals. The clock tree stage lays the reset tree out as a
trunk along the middle band with a local tree for each column, and clocks
late the capture registers that still miss, and the ECO rounds do the same
for the routed misses. The reset pin now closes in shift mode (+0.774 ns of
recovery at ss, against -0.146 ns in run 19), and shift mode passes whole.
The command gave SIGNOFF FAIL with 26 checks passed (DRC, LVS, hold, IR drop,
equivalence, gate simulation, bench, coverage, mutants and the rest) and two
failed. Functional setup misses by 0.054 ns at one endpoint in the filter,
left by the last ECO round's root balancing. The port skew of core_clk at ss
is 0.663 ns against 0.5 ns, because the ECO clocked `core_rdata[23]`, which
the command counts as a port register, three pads late. Of the project's
scripts check-gates and correlation passed, and margins failed (global route
to detailed route lost 0.432 ns against its 0.40 ns margin). The routed
utilization (46.08%) and the cell count (44,593) stay open on the pending
list. Run 20's bench ran without the `drainjudge` and `drainedge` tests,
which later commits add; CI runs the bench with both. `drainedge` places
strobe j+2 on the cycle in which the core drains, and catches control mutant
111 (the sequencer's drain point without the strobe's term), which had
survived run 20's sign-off.

Release 1.0 (commit 376703d, tag release-1.0) remains the last signed-off
layout, of the frozen RTL with the faults above: `make signoff views` on a
clean checkout of that commit rebuilds it byte for byte and gives SIGNOFF PASS
(run 16, run record 'Release 1.0 from an empty build folder'). No ECO script or
metal patch stands outside the flow: the ECO rounds are the flow's `eco` and
`eco_last` stages and run in every build. The clock-tree variants
`CLOCK_TREE=stock` and `CLOCK_TREE=balanced` are options of the flow, built
neither by default nor in CI; the balanced variant ran at commit 376703d
(run 17). Timing is at ss_100C_1v60 with 5% OCV and the clock uncertainties;
the latest complete sign-off figures, run 20's, are in `runs/signoff.csv`.

| Target | Specification | Run 20, this RTL | Release 1.0, run 16 | State |
|---|---|---|---|---|
| core_clk, placed, ideal clocks | WNS -0.63 ns or better | +0.145 ns | +0.315 ns | met |
| core_clk after the clock tree | 12.5 ns, 1.0 ns margin | +0.129 ns | +0.139 ns | met |
| core_clk, routed, sign-off extraction | 12.5 ns | -0.054 ns (func, 1 endpoint), +0.376 ns (shift; reset recovery +0.774 ns) | +0.040 ns (func), +0.244 ns (shift) | open |
| pclk, sign-off | 20 ns | met | met | met |
| Hold, every corner, sign-off | no violation | +0.319 / +0.102 / +0.039 ns at ss / tt / ff | +0.361 / +0.119 / +0.046 ns | met |
| Cells after synthesis | about 36,000 | 44,593 | 44,235 | open: planned size corrected to about 44,500 |
| Utilization (cells over core outside macros and keep-outs) | 45% routed | 46.08% | 45.99% | open |
| Outline | fixed, 3214.48 x 1071.68 um, at most 3,445,000 um2 | 3214.48 x 1071.68 um | same | met |
| core_clk skew | 0.35 ns at ss (aim) | insertion 5.630 to 6.295 ns at ss on routed parasitics before the last round (flow's view); port skew 0.663 ns against the command's 0.5 ns | 0.472 ns; 0.45 ns | open |
| Global-route overflow | none | 0 | 0 | met |
| Detailed-route violations | none | 0 markers; routing and LVS pass | same | met |
| DRC (the kit's deck) | clean | clean; density not checked | same | met |
| Antenna violations | none | none | none | met |
| Slew and load | within the limits | within at every corner | within | met |
| Clock-pin slew at typical | at most 150 ps | 126.3 ps | 113.71 ps | met |
| Correlation, global route against extraction | median within 5%, 95% within 10% | median 1.02%, 100% within 10% | 2.21%, 100% | met |
| Stage margins | each stage's margin covers its loss | placement 0.016 ns within 0.30; clock tree 0.676 within 1.00; global route 0.432 over 0.40 | met | open |
| Sample interval | 16 cycles | 16.00 (`workload`) | 16.00 | met |
| Taps per branch | 24 to 40 | 24 | 24 | met |
| Latency, received to cancelled | at most 20 cycles | 9 | 9 | met |
| Bench | every run passes | 16 of 16 items (run 20, without `drainjudge`) | 16 of 16 | met |
| Coverage | 90% of lines and branches | 99.3% lines, 99.3% branches | 99.3%, 99.3% | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (this commit's bench); 19 of 20 in run 20's sign-off, before `drainedge` | 28 of 30, 19 of 20 | met |
| Power, IR drop | - | 121.9 mW, 12.3 mV | 120.3 mW, 12.2 mV | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed, slack (func setup) and clocks (port skew) failed | SIGNOFF PASS, 28 checks | open |
| Hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC, manifest | 26 files from run 20's layout, which is not signed off; check-views and check-timing-model pass | 26 files, checks pass | open for this RTL |

What is closed: the specification, interface and review table, now with the
decided rule for delay-lock moves that meet a halt of adaptation or a drain;
T = 24 by the size rule, with the planned size corrected; the bit-exact model
and the bench, which passes with coverage and mutants in CI; the RTL with its
five repairs; the constraints for both modes; the outline; global routing
without overflow; routing without shorts, LVS and DRC clean; antennas; slew
and load; the rtl comparison, equivalence and gate simulation; hold at every
corner; IR drop and power; shift mode of this RTL's layout, the reset pin
included (run 20); the flow from synthesis to GDS; `make signoff` with the
project's own scripts; the correlation of the setup estimate after global
routing; the project's own checks, each seen to fail on a damaged input.

What is open: full sign-off of this RTL's layout, and so hand-off views of a
signed-off layout (run 20's views are written and checked). Run
20 misses functional setup by 0.054 ns at one endpoint
(`u_filter.cross_q_de[15]`), which the last ECO round's root balancing left
after routing; the port skew of core_clk at ss (0.663 ns against 0.5 ns),
since the late capture clocks test a register for a port only by its own nets
and buffers and so put three pads on `core_rdata[23]`, which the command
counts as a port register; and the global route stage's margin (0.432 ns lost
to detailed routing against 0.40 ns). The next changes are in the ECO stages:
keep every register that the command counts as a port register on its clock,
and keep the last round from giving back the setup margin that its root
balancing costs (run record 'A reset trunk on the middle band'). Neither was
tried. Also open: the cell count, 24% above the requirements' 36,000 at the
lowest T the architecture accepts; the routed utilization (both in
`signoff/pending`); and the skew aim (0.35 ns), which the designed trees meet
at the clock tree stage but not after routing, because a leaf is trimmed by
pads of 0.21 ns (run record 'Release 1.0 from an empty build folder') and the
late capture clocks add up to four pads.

Weaknesses that are known and not yet removed: one mutant survives the bench.
Mutant 19, a missing reset of the core's CONJ_TX copy, only reaches samples
that leave the window before any output uses them, because EN and CONJ_TX are copied together
(run 14's record, Mutants that no legal stimulus shows). The `presetcut` test
covers presetn over configuration writes and core_rst_n around a refused
access, but not a tap write cut off by presetn at the moment the core captures
it, which the simulator cannot place deterministically; the repair for that
case rests on the argument in the waiver's reason in `signoff/pcc.toml`. The
damaged runs of the `drainjudge` guards build a copy of the testbench cut
down to that test, with Verilator's C++ unoptimized, and match exact lines of
the testbench, so a change to those lines makes the target fail until its
edits are brought along. The
ECO rounds do not converge as a short repair: run 19's first round fell
from -0.586 to -2.447 ns on the tap-bank read select before the second
recovered, and in run 20 the last round fell from +0.104 to -0.054 ns. The
designed trees cost 1 ns more insertion delay and about 7 mW
more power than the stock trees. The GDS reaches 0.24 um below the die (the
bottom row's rail and the met4 straps) and the n-well 0.19 um past the west
and east edges, since the die equals the core (integration guide, Outline and
keep-outs).

Documents
---------

- `doc/specification.rst`: function, arithmetic, sequencing, memories, clocks,
  resets, modes, size, floorplan, clock trees and stage margins.
- `doc/interface.rst`: ports, streams, registers and access outcomes.
- `doc/design_review.rst`: faults found in the plan and the test that covers each.
- `doc/integration.rst`: the integration guide (outline, pins, supplies,
  power, clocks, port budgets, resets, scan and the hand-off views).
- `doc/flow.rst`: the production flow's baseline (stages, technology set-up,
  cell lists, stage margins and settings by stage).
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
of its inputs changes. Each stage runs at the thread count that
`flow/settings.tcl` gives it (3 up to the clock tree, 4 at global route, 12 from
detailed routing on), since placement, repair and routing results depend on
it, and the stage's stamp hashes that count, so `make signoff` rebuilds the
same layout on any machine with the same tools. `THREADS` sets only the
sign-off command's jobs and the analysis scripts' threads (default 4).
`ANTENNA_ROUNDS` sets the rounds of antenna repair after detailed routing and in each
ECO round (default 2; each round routes again). Antennas are repaired first at
global route, with jumpers and then diodes, so that the routing stage's rounds
see few nets: 146 and 23 on run 10, 11 and 5 minutes at 12 threads (run 09,
with no repair at global route, had 658 nets and did not end its first round
in two hours). These run-time settings (`ANTENNA_ROUNDS`, `ECO_ROUNDS`,
`DRT_END_ITER`, `FINAL_FROM`) change the layout, so the stamps hash them too
when they are set; the signed-off layout is built with none of them set.
`ECO_ROUNDS` bounds the ECO stage's rounds (default 4; a round moves far
clock-leaf sinks of the tool's trees to nearer leaves, repairs setup by sizing
without pin swaps, splits long routed wires at any slow load or where they
slow a path below the setup margin, routes the changes, repairs antennas and
extracts again, 10 to 40 minutes at 12 threads on run 15, and the stage stops
once a round leaves no setup, hold, slew or load miss). The `eco_last` stage
then runs one more round on that result in `build/eco_last`: it first pads or
unpads the designed trees' roots toward the median root on the routed
parasitics, splits wires from 250 um instead of 300 um and splits nets over
their capacitance limit at the middle of their pins, and the final views are
written from it. `CLOCK_TREE=stock` builds the tool's trees and
`CLOCK_TREE=balanced` the designed trees balanced again on global routes (in
trial); either changes the layout. `FINAL_FROM=9_fill` writes the final views without the ECO
stage.

| Target | Result |
|---|---|
| `make synth` | `build/pcc/1_synth.v`, synthesized netlist |
| `make floorplan` | `build/pcc/2_floorplan.odb`, outline, macros, pins, taps, power grid |
| `make scan` | `build/pcc/3_scan.odb`, scan flip-flops in place |
| `make place` | `build/pcc/4_place.odb`, placed and repaired |
| `make chains` | `build/pcc/5_chains.odb`, scan chains stitched |
| `make cts` | `build/pcc/6_cts.odb`, the designed clock trees, setup and hold repair |
| `make global_route` | `build/pcc/7_global_route.odb` |
| `make detail_route` | `build/pcc/8_route.odb` and its extracted timing |
| `make fill` | `build/pcc/9_fill.odb` |
| `make eco` | `build/pcc/10_eco.odb`, timing repair on the routed database |
| `make eco_last` | `build/pcc/11_eco_last.odb`, one more ECO round with a 250 um split length |
| `make final` | `build/pcc/final.odb`, `final.v`, `final.gds` |
| `make signoff` | the clock-tree pin slew check at every corner and mode, the full sign-off run in `build/signoff/full` (`SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv`), then the project's scripts (`make signoff-scripts`: check-gates, correlation and margins with their damaged runs, `utilization-routed` and `size-cells`), with a summary in `build/signoff/scripts`; it fails unless all pass |
| `make views` | the hand-off views in `build/pcc/views`: GDS, LEF, Liberty models and SDC per corner, netlists, SPEF, cell lists and a manifest |
| `make check-views`, `make check-timing-model` | the LEF and netlists against the RTL's ports, edges, layers and the die; each timing model against flat timing (`check-views-damaged` and `check-timing-model-damaged` must fail) |
| `make power-split` | power by unit and by clock and the feed-point currents, from the sign-off run's activity and IR analysis |
| `make unit_image` | the layout picture with cells coloured by unit |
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
netlist, which must fail), the check that `make signoff` runs the project's
scripts (and its run on a Makefile without them, which must fail), the two
guard checks of the `drainjudge` test on damaged copies of the testbench (a
pause with no move pending and a halt that keeps ADAPT set, each of which must
fail with its guard's message) and `signoff run --early` on the placed
database.
`.ci/run` calls it on a clean checkout, in about 30 minutes.
