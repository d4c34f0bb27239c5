Komarom-PCC
===========

Komarom-PCC is the paired-carrier interference canceller of a satellite terminal
modem. It removes the terminal's own uplink echo from the shared-frequency
downlink with a widely linear filter (a direct and a conjugate branch of 24
complex taps each) that adapts by partial-update complex LMS, after a residual
delay line, a Doppler derotator and a delay-lock loop. It is one flat sky130hd
block, `pcc`, with eight SRAM macros, an 80 MHz core clock and a 50 MHz APB
clock.

![Layout by unit](runs/images/units-run24.png)

The picture shows run 24's layout of the RTL at this commit, with the standard
cells coloured by the unit that they serve (by name, or else by the registers
that they feed) and the clock-tree and repair cells in grey: the delay-line
macros along the north edge, the tap banks along the south edge, and the logic
in the band between the rows and in the centre of the south row.
`runs/images/routed-run24.png` shows the routed layout, `units-run21.png` and
`routed-run21.png` run 21's, and `units.png` and `routed.png` release 1.0's.

Status
------

The RTL at this commit is signed off by the command (SIGNOFF PASS, run 24),
with the routed utilization and the cell count open on the pending list. It
carries five repairs over the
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
GDS antenna check, the routed utilization and the cell count), and fails unless the command gives
SIGNOFF PASS and every script passes; a miss on the pending list is reported
as open and fails it too. CI checks that wiring (`check-signoff-target`).

Antennas: the kit's LEF gives the antenna diode `sky130_fd_sc_hd__diode_2` a
gate area equal to its diffusion area, which check_antennas adds to the gate
area of the net, so that each diode lowers the ratio it is meant to protect
and a layout that passes check_antennas with the kit's LEF can break the
technology LEF's limits on its GDS. The flow reads cell LEFs in which the
diode has no gate area, repairs diodes in up to three rounds at global route,
and splits half way the wires that diodes leave over a limit, at global route
and in the ECO rounds; `make antenna-gds`, which measures the GDS with the
cells' and SRAMs' own metal and gates, is one of `make signoff`'s scripts.

Run 24 (run record 'Diodes without gate area, split antenna wires and a
further last round') laid this RTL out with the flow of commit 5410564, which
this commit's flow equals. The command gave SIGNOFF PASS with 28 checks
passed, check_antennas finding no violation: functional setup +0.104 ns and
shift mode +0.402 ns at ss, hold +0.315, +0.122 and +0.050 ns at ss, tt and
ff, the port skew of core_clk 0.180 ns, 122.4 mW and 12.4 mV of IR drop, the
bench with every test, and mutants 29 of 30 with 20 of 20 in control. The GDS
antenna check (`make antenna-gds`, about 11 minutes) finds no net over a
limit. Of the project's scripts check-gates, correlation (median 1.02%),
margins (global route to detailed route lost 0.130 ns against 0.40 ns) and
antenna-gds passed, each damaged run failing as it must.
The routed utilization (47.24%, with 7,663 antenna diodes) and
the cell count (44,593) are open on the pending list, so `make signoff` ends
OPEN and exits 1. Run 23, the same flow without the last stage's further
round, failed functional setup by 0.046 ns at 6 endpoints. The hand-off views
were last written from run 21's layout, whose antenna repair counted the
diode's gate area, and which the GDS antenna check has not measured; none
have been written from run 24's.

Release 1.0 (commit 376703d, tag release-1.0) is the last release, a
layout of the frozen RTL with the faults above: `make signoff views` on a
clean checkout of that commit rebuilt it byte for byte and gave SIGNOFF PASS
on the machine of run 16 (run record 'Release 1.0 from an empty build
folder'). No ECO script or
metal patch stands outside the flow: the ECO rounds are the flow's `eco` and
`eco_last` stages and run in every build. The clock-tree variants
`CLOCK_TREE=stock` and `CLOCK_TREE=balanced` are options of the flow, built
neither by default nor in CI; the balanced variant ran at commit 376703d
(run 17). Timing is at ss_100C_1v60 with 5% OCV and the clock uncertainties;
the latest complete sign-off figures, run 24's, are in `runs/signoff.csv`.

| Target | Specification | Run 24, this RTL | Release 1.0, run 16 | State |
|---|---|---|---|---|
| core_clk, placed, ideal clocks | WNS -0.63 ns or better | +0.145 ns | +0.315 ns | met |
| core_clk after the clock tree | 12.5 ns, 1.0 ns margin | +0.129 ns | +0.139 ns | met |
| core_clk, routed, sign-off extraction | 12.5 ns | +0.104 ns (func), +0.402 ns (shift; reset recovery +0.836 ns) | +0.040 ns (func), +0.244 ns (shift) | met |
| pclk, sign-off | 20 ns | met | met | met |
| Hold, every corner, sign-off | no violation | +0.315 / +0.122 / +0.050 ns at ss / tt / ff | +0.361 / +0.119 / +0.046 ns | met |
| Cells after synthesis | about 36,000 | 44,593 | 44,235 | open: planned size corrected to about 44,500 |
| Utilization (cells over core outside macros and keep-outs) | 45% routed | 47.24% | 45.99% | open |
| Outline | fixed, 3214.48 x 1071.68 um, at most 3,445,000 um2 | 3214.48 x 1071.68 um | same | met |
| core_clk skew | 0.35 ns at ss (aim) | insertion spread not measured for run 24; port skew 0.180 ns against the command's 0.5 ns | 0.472 ns; 0.45 ns | open |
| Global-route overflow | none | 0 | 0 | met |
| Detailed-route violations | none | 0 markers; routing and LVS pass | same | met |
| DRC (the kit's deck) | clean | clean; density not checked | same | met |
| Antenna violations | none | check_antennas none; GDS check 0 nets over a limit | check_antennas none, with the kit's diode gate area; GDS not measured | met |
| Slew and load | within the limits | within at every corner | within | met |
| Clock-pin slew at typical | at most 150 ps | 124.9 ps | 113.71 ps | met |
| Correlation, global route against extraction | median within 5%, 95% within 10% | median 1.02%, 100% within 10% | 2.21%, 100% | met |
| Stage margins | each stage's margin covers its loss | placement 0.016 ns within 0.30; clock tree 0.625 within 1.00; global route 0.130 within 0.40 | met | met |
| Sample interval | 16 cycles | 16.00 (`workload`) | 16.00 | met |
| Taps per branch | 24 to 40 | 24 | 24 | met |
| Latency, received to cancelled | at most 20 cycles | 9 | 9 | met |
| Bench | every run passes | 16 of 16 items | 16 of 16 | met |
| Coverage | 90% of lines and branches | 99.3% lines, 99.3% branches | 99.3%, 99.3% | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 | met |
| Power, IR drop | - | 122.4 mW, 12.4 mV | 120.3 mW, 12.2 mV | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `make signoff` OPEN on the two pending items | SIGNOFF PASS, 28 checks | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC, manifest | not written from run 24's layout; the last, run 21's 26 files, are of a layout repaired with the kit's diode gate area | 26 files, checks pass | open |

What is closed: the specification, interface and review table, now with the
decided rule for delay-lock moves that meet a halt of adaptation or a drain;
T = 24 by the size rule, with the planned size corrected; the bit-exact model
and the bench, which passes with coverage and mutants in CI; the RTL with its
five repairs; the constraints for both modes; the outline; global routing
without overflow; routing without shorts, LVS and DRC clean; antennas by
check_antennas with the diode's gate area removed, and on the GDS (`make antenna-gds`, run 24); slew
and load; the rtl comparison, equivalence and gate simulation; hold at every
corner; IR drop and power; setup in both modes and the port skew of this
RTL's layout, and the command's SIGNOFF PASS on it (run 24); the stage
margins; the flow from synthesis to
GDS; `make signoff` with the project's own scripts; the correlation of the
setup estimate after global routing; the project's own checks, each seen to
fail on a damaged input.

What is open: the cell count, 24% above the requirements' 36,000 at the
lowest T the architecture accepts, and the routed utilization, 47.24% against
45% (the global route stage's 1000 um wire limit adds 0.57 points, and the
antenna diodes, now counted without a gate area, number 7,663). Both are in
`signoff/pending`, so `make signoff` ends OPEN. The hand-off views have not
been written from run 24's layout. Also open: the skew aim
(0.35 ns), which the designed trees meet at the clock tree stage but not after
routing, because a leaf is trimmed by pads of 0.21 ns (run record 'Release
1.0 from an empty build folder') and the late capture clocks add up to four
pads. No release run (`signoff run --release`) has been made of run 24's
layout, and release 1.0's GDS has not been measured by the GDS antenna check
(its check_antennas pass counted the diode's gate area too).

Weaknesses that are known and not yet removed: a clean checkout rebuilds run
24's layout only on a machine that repeats its stages (Building). One mutant
survives the bench.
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
edits are brought along. The GDS antenna check counts as protection all
diffusion beside the gates that a layer at or below the one judged joins to
the net, drivers' drains and diodes alike; its gate areas were compared with
the cells' LEF on two cells only (`sedfxtp_1`, `dfxtp_1`, which agree); it
judges li1, the metals and the cuts, not poly or licon, for which the
technology LEF gives no rule; and its damaged run uses drawn cases, not a
damaged copy of the layout. The
ECO rounds do not converge as a short repair: run 19's first round fell
from -0.586 to -2.447 ns on the tap-bank read select before the second
recovered, and in runs 21a and 21 the last round's root balancing lost
setup (+0.087 to -0.200 ns in run 21) and was undone. The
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
it, and the stage's stamp hashes that count. A stage repeats its result on
one machine at that count, but with the same scripts, inputs and tools another
machine can give another result, and the stages after it then differ.
Run 24, the signed-off layout, was built on a 15-core, 48 GB x86-64 machine on
2026-12-29 (run record 'Diodes without gate area, split antenna wires and a
further last round'); `make signoff` elsewhere can build another layout,
which is signed off, or not, on its own. `THREADS` sets only the
sign-off command's jobs and the analysis scripts' threads (default 4).
`ANTENNA_ROUNDS` sets the rounds of antenna repair after detailed routing and in each
ECO round (default 2; each round routes again). Antennas are repaired first at
global route, with jumpers, then diodes in up to three rounds, then a split
buffer half way along each wire that the diodes leave over a limit, so that
the routing stage's rounds see few nets (7 on run 23). The ECO rounds split
such wires too. The flow reads run-time copies of the cell LEFs in which the
antenna diode has no gate area (the kit's gives it one equal to its diffusion
area, which check_antennas adds to the net's gate area). These run-time settings (`ANTENNA_ROUNDS`, `ECO_ROUNDS`,
`DRT_END_ITER`, `FINAL_FROM`) change the layout, so the stamps hash them too
when they are set; the signed-off layout is built with none of them set.
`ECO_ROUNDS` bounds the ECO stage's rounds (default 4; a round moves far
clock-leaf sinks of the tool's trees to nearer leaves, repairs setup by sizing
without pin swaps, splits long routed wires at any slow load or where they
slow a path below the setup margin, routes the changes, repairs antennas and
extracts again, 10 to 40 minutes at 12 threads on run 15, and the stage stops
once a round leaves no setup, hold, slew, load or antenna miss). The `eco_last` stage
then runs one more round on that result in `build/eco_last`: it first pads or
unpads the designed trees' roots toward the median root on the routed
parasitics, splits wires from 250 um instead of 300 um and splits nets over
their capacitance limit at the middle of their pins, and runs one further
plain round if setup still fails; the final views are written from it. `CLOCK_TREE=stock` builds the tool's trees and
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
| `make signoff` | the clock-tree pin slew check at every corner and mode, the full sign-off run in `build/signoff/full` (`SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv`), then the project's scripts (`make signoff-scripts`: check-gates, correlation, margins and antenna-gds with their damaged runs, `utilization-routed` and `size-cells`), with a summary in `build/signoff/scripts`; it fails unless all pass |
| `make views` | the hand-off views in `build/pcc/views`: GDS, LEF, Liberty models and SDC per corner, netlists, SPEF, cell lists and a manifest |
| `make check-views`, `make check-timing-model` | the LEF and netlists against the RTL's ports, edges, layers and the die; each timing model against flat timing (`check-views-damaged` and `check-timing-model-damaged` must fail) |
| `make power-split` | power by unit and by clock and the feed-point currents, from the sign-off run's activity and IR analysis |
| `make unit_image` | the layout picture with cells coloured by unit |
| `make antenna-gds` | every net's antenna ratios measured on the final GDS, the cells' and SRAMs' own metal and gates included, against the technology LEF's limits, with each net over a limit named from the DEF (`make antenna-gds-damaged` runs it on four drawn cases, two of which must fail) |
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
fail with its guard's message), the GDS antenna check on four drawn cases (a
long met3 wire to a gate and the same wire whose diode only met4 joins must
fail; a short wire and the long one with a diode joined below it must pass)
and `signoff run --early` on the placed database.
`.ci/run` calls it on a clean checkout, in about 30 minutes.
