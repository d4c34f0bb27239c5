Komarom-PCC
===========

Komarom-PCC is the paired-carrier interference canceller of a satellite terminal
modem. It removes the terminal's own uplink echo from the shared-frequency
downlink with a widely linear filter (a direct and a conjugate branch of 24
complex taps each) that adapts by partial-update complex LMS, after a residual
delay line, a Doppler derotator and a delay-lock loop. It is one flat sky130hd
block, `pcc`, with eight SRAM macros, an 80 MHz core clock and a 50 MHz APB
clock.

![Layout by unit](runs/images/units.png)

The picture shows the layout of release 1.0 (run 16, byte for byte run 15's
layout) with the standard cells coloured by the unit that they serve (by
name, or else by the registers that they feed) and the clock-tree and repair
cells in grey: the delay-line macros along the north edge, the tap banks along
the south edge, and the logic in the band between the rows and in the centre
of the south row. `runs/images/routed.png` shows the routed layout.

Status
------

Release 1.0 is commit 376703d. On a clean checkout of it, with an empty build
folder, this one command rebuilds the release's layout, signs it off and
writes the hand-off views:

    make signoff views

Every stage runs at the thread count fixed in `flow/settings.tcl`, so nothing
else is needed on the command line. The release run (run 16, run record
'Release 1.0 from an empty build folder') did exactly that in one clone, from
synthesis to sign-off and the views, and came out byte for byte equal to run
15's layout at every stage. The sign-off command gives SIGNOFF PASS, 28 checks
passed, so the design is signed off. `signoff run signoff/pcc.toml --release`
gives SIGNOFF PASS too, 29 checks passed. Two targets of the requirements are
not met and stay listed in `signoff/pending`, because the sign-off command
does not judge them: the cell count (44,235 against about 36,000) and the
routed utilization (45.99% against 45%). The project's own checks pass
(clocks, scan shift and reset simulation, correlation, stage margins, power
split), and `make check-views check-timing-model` passes on the views. RTL
freeze is declared at commit 57c676a: after it, an RTL change needs a reason
from a report, a review or a failing test. The flow synthesizes the frozen RTL
to 44,235 cells and places it on the fixed outline of 3214.48 um by
1071.68 um (3.445 mm2, specification, Floorplan). Timing is at ss_100C_1v60
with 5% OCV and the clock uncertainties; the sign-off figures are in
`runs/signoff.csv`.

| Target | Specification | Measured (release 1.0, run 16, unless named) | State |
|---|---|---|---|
| core_clk, placed, ideal clocks | WNS -0.63 ns or better | +0.315 ns | met |
| core_clk after the clock tree | 12.5 ns, 1.0 ns margin | +0.139 ns, no endpoint fails | met, margin not reached |
| core_clk, routed, sign-off extraction | 12.5 ns | +0.040 ns at ss (func), +0.244 ns (shift), after four ECO rounds and the last round | met |
| pclk, sign-off | 20 ns | met | met |
| Hold, every corner, sign-off | no violation | +0.361 ns at ss, +0.119 ns at tt, +0.046 ns at ff | met |
| Cells after synthesis | about 36,000 | 44,235 (frozen RTL) | open: planned size corrected to about 44,500 |
| Utilization (cells over core outside macros and keep-outs) | 45% routed | 45.99% after the ECO rounds (run 14, stock trees: 44.97%) | open |
| Outline | fixed, 3214.48 x 1071.68 um, at most 3,445,000 um2 | 3214.48 x 1071.68 um (3,444,894 um2) | met |
| core_clk skew | 0.35 ns at ss (aim) | spread 0.320 ns at the clock tree stage, 0.472 ns routed (run 14's stock trees: 1.016 ns); sign-off skew 0.45 ns | open: met before routing, not after |
| Global-route overflow | none | 0 before and after repair | met |
| Detailed-route violations | none | 0 markers; sign-off routing and LVS pass | met |
| DRC (the kit's deck) | clean | clean; density not checked | met |
| Antenna violations | none | none | met |
| Slew and load | within the limits | within at every corner, after the last round split `bank_rdata0[52]` and `[53]` | met |
| Clock-pin slew at typical | at most 150 ps | 113.71 ps at worst | met |
| Correlation, global route against extraction | median within 5%, 95% within 10% | median 2.21%, 100% within 10%, with nets under 10 fF estimated from placement | met |
| Stage margins | each stage's margin covers its loss | clock tree 0.675 ns within 1.00, global route 0.313 ns within 0.40, detailed route gains 0.889 ns through the ECO | met |
| Sample interval | 16 cycles | 16.00 (`workload`) | met |
| Taps per branch | 24 to 40 | 24 | met |
| Latency, received to cancelled | at most 20 cycles | 9 | met |
| Bench | every run passes | 16 of 16 items | met |
| Coverage | 90% of lines and branches | 99.3% lines, 99.3% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | met |
| Power, IR drop | - | 120.3 mW (21.5 mW in the clock trees), 12.2 mV (0.68%) from the straps' ends | met |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | met |
| Release run (`--release`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlists, SPEF, SDC, manifest | 26 files, each in the manifest with stage, commit 376703d and checksum; LEF, netlist and timing-model checks pass | met |

What is closed: the specification, interface and review table; T = 24 by the
size rule, with the planned size corrected; the bit-exact model and the bench,
which passes with coverage and mutants in CI; the RTL, frozen; the constraints
for both modes; the outline from the frozen netlist; placement and clock-tree
timing; global routing without overflow; routing without shorts, LVS and DRC
clean; antennas; setup after routing; slew and load, and the clock-pin slew
at tt; the rtl comparison, equivalence and gate simulation; hold at every
corner; IR drop and power; full sign-off; the flow from synthesis to GDS,
with scan chains, designed clock trees found by query, slew, load and hold
repair at all three corners, antenna repair at global route and after
routing, and an ECO stage that repairs with the extracted parasitics, splits
long routed wires at any of their slow loads and routes its changes in
rounds, with a last round that also balances the clock roots on routed
parasitics; the correlation of the setup estimate after global routing; the
stage margins; the project's own checks, each seen to fail on a damaged
input.

What is open: the cell count, 23% above the requirements' 36,000 at the
lowest T the architecture accepts; the routed utilization, 45.99% against
45% (both in `signoff/pending`); and the skew aim. The designed trees spread
`core_clk` by 0.320 ns at the clock tree stage and by 0.472 ns routed. Most
of that spread lies between the leaves of one root, and it is there before
routing, because a leaf is trimmed by pads of 0.21 ns and a buffer size that
changes its delay by a few picoseconds only; the finer trim step is the next
change (run record 'Release 1.0 from an empty build folder'). The routed
utilization is 1.50 points over the clock tree stage's, three quarters of a
point of it antenna diodes. Leaf buffers of clkbuf_8 in place of clkbuf_16
took 0.6 points off at the clock tree stage and at global route with the same
timing and spread, in a trial that was not routed in detail; that alone would
leave about 45.4%. A variant that balances the trees again on global routes
(`make CLOCK_TREE=balanced`, in trial) reached 0.405 ns there and -0.730 ns
routed, and its ECO rounds came within 0.023 ns, but its routed spread is
0.468 ns and its sign-off fails setup by 0.055 ns (run record 'The balanced
variant through sign-off'), so it is not signed off.

Weaknesses that are known and not yet removed: three mutants survive the
bench, and a probe of random legal stimulus found no way to show any of them
at the ports (run 14's record, Mutants that no legal stimulus shows). A
missing reset of the core's CONJ_TX copy only reaches samples that leave the
window before any output uses them, because EN and CONJ_TX are copied
together. A write-pending flag that a dropped request leaves set differs only
after a core reset pulse under about 35 ns, against the interface's 200 ns.
An LMS hold-state write that lands in another entry shows only from a
power-up state of zeros, and the mutants check starts from ones. The routed
design reaches the ECO at -0.849 ns, outside what the stage margins aim at,
and on the designed trees the four ECO rounds end at -0.193 ns on a path
whose launch clock is 0.72 ns late; only the last round's root balancing
closes it (+0.040 ns). The designed trees cost 1 ns more insertion delay and
6.9 mW more power than the stock trees. The GDS reaches 0.24 um below the die
(the bottom row's rail and the met4 straps) and the n-well 0.19 um past the
west and east edges, since the die equals the core (integration guide,
Outline and keep-outs).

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
| `make signoff` | the clock-tree pin slew check at every corner and mode, then the full sign-off run in `build/signoff/full` (`SIGNOFF_FLAGS=--record` writes its figures to `runs/signoff.csv`) |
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
netlist, which must fail) and `signoff run --early` on the placed database.
`.ci/run` calls it on a clean checkout, in about 30 minutes.
