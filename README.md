# Roller-DPD adapter

`dpd_adapter` fits the coefficients of a decomposed vector-rotation
predistorter by orthogonal matching pursuit. It takes a 512-sample capture of
transmit and observed I/Q on an AXI4-Stream port, turns the observed samples
into magnitude and unit phase with a table-plus-Newton inverse square root,
rotates the transmit capture, correlates 96 candidate terms against the
residual in four sample lanes, orthogonalizes each selected term by two-sweep
modified Gram-Schmidt, and sends up to 16 complex coefficients on a second
stream. An APB port on its own clock sets the term count, tap delays and
thresholds. The block is one flat ASAP7 macro with eight SRAMs, clocked at
943 ps (1.06 GHz) at SS.

![routed layout](runs/routed.png)

The picture is the routed design of run R10, as the flow's final report draws
it (`final_routing.webp.png` in the reports folder, scaled to 1000 pixels wide
with ImageMagick's `convert`): the Q banks along the north edge, the capture and working memories on the
west edge, `u_mem_r` on the south edge, and the lane field in the middle. A
close-up of the clock trunk is in `runs/clock_trunk.png`
(`scripts/trunk_picture.py`), and the placed design by unit in
`runs/placed.png` (R04).

## Status

The RTL is frozen at commit 4f14b80 with a die of 285.12 x 190.08 um (core
280.80 x 185.76 um, 54% of it taken by the synthesized cells and the SRAMs at
the start). From the freeze on, an RTL change needs a reason from a report, a
review or a failing test.

Run R10 rebuilt the frozen RTL from the floorplan with the flow of commit
96ca76e, ECO stage included, and ran the whole `signoff run` in both modes at
SS, TT and FF on the extracted database, with `--record`, at commit b8118d5
(`runs/r10_closure.rst`). Every timing, electrical, layout and function check
passes: setup +27.2 ps at SS, hold +5.5 ps at FF, no slew or capacitance over
its limit at any corner, no deck marker, LVS, equivalence, the RTL comparison,
the bench on the RTL and on the synthesized and final netlists, coverage,
mutants, power, static drop and the clock checks. The committed hand-off views
equal the ones built from that database. The verdict is **SIGNOFF OPEN** (29 checks pass, `faults` open),
because of one item in `signoff/pending`: the sign-off fault that plants slow
cells for our lane stage table finds the table failing already. Our own scripts
on the same database pass except that table, whose stage E1 uses 63% of the
period against the floor of 70% (350 ps of slack; a balance target, not a
timing miss). The design is therefore **not signed off**, and release 1.0 is
not made, since a release may leave nothing open.

The figures below come from R10 (sign-off at b8118d5, recorded in
`runs/signoff.csv`) unless the table names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| four-term solve, scaled to 8 lanes | at most 40,000 cycles | 27,292 (54,584 at 4 lanes) | R10 sign-off bench, b8118d5 |
| coefficients against the model | bit-exact | bit-exact in 9 runs, 15 cases | R10 sign-off bench, b8118d5 |
| bench mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | R10 sign-off, b8118d5 |
| RTL lines and branches covered | 90% | 99.6%, 98.8% | R10 sign-off, b8118d5 |
| size | planned size, corrected in the specification (Size) | 82,804 logic cells at 4 lanes | R10, b8118d5 |
| lane count | 4 to 8 | 4 | R01 |
| 943 ps at SS, routed | met | +27.2 ps (func), +87.9 ps (shift) | R10, b8118d5 |
| hold at every corner, routed | met | +5.5 ps at FF, +7.2 ps at TT, +14.1 ps at SS | R10, b8118d5 |
| slew limit at every corner | 0.32 ns | worst 0.285 ns at SS, 0.264 at TT, 0.279 at FF | R10, b8118d5 |
| deck markers | none | none | R10, b8118d5 |
| SLVT share | at most 25% | 1.0% routed | R10, b8118d5 |
| insertion delay, skew | 350 ps, 80 ps | 313.0 ps, 53.0 ps routed | R10, b8118d5 |
| lane stage table | every stage positive and 70% of the period | every stage positive; E1 at 63% (open), the others 72% to 91% | R10, b8118d5 |
| fanout of lane and sequencer flops | at most 24 sinks | at most 20 routed | R10, b8118d5 |
| static IR drop | 2% per rail | VDD 0.78%, VSS 0.62% | R10, b8118d5 |
| clock-pin slew at TT | 60 ps | 41.2 ps | R10, b8118d5 |
| bench on the synthesized and final netlists | every run passes | 18 of 18 | R10, b8118d5 |
| scan shift through every chain | clean | 8 chains clean | R10, b8118d5 |
| no unknown control output after reset | none | none, RTL and R10 netlist | R10, b8118d5 |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the SRAM simulation models in `rtl/models/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | the generated test cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and our hooks |
| `scripts/` | our own measurement scripts and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, physical and integration notes, model, test plan, checks, design review |
| `runs/` | the run table, run records and the layout picture |

## Tools

The project needs these, as installed on the machine: the `signoff` command,
which is the project's sign-off; OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`); Verilator 5; Icarus Verilog; KLayout with its Python
module; and Python 3 with pytest, which `.ci/run` installs.

## Use

    make ci          # the test command, run by .ci/run
    make place       # synthesis, floorplan and placement into build/flow
    make cts route final
    make signoff     # every stage to GDS, the signoff command, then make own-checks
    make handoff     # the hand-off views and their checks, after make signoff

`make ci` runs the model's tests, `signoff run signoff/dpd_adapter.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its constraint and floorplan checks, and `signoff run --early` on the placed
database. It took 32 minutes in a fresh clone on this machine at bce2559.
`make signoff` runs every stage, ECO included, the `signoff` command with
`--record`, and the project's own scripts (`make own-checks`, `doc/checks.rst`)
on the routed database; each stage is redone only when its inputs change. A
flat run needs about 35 GB in detailed routing. On 12 threads R10 took about
two hours and 45 minutes from the floorplan to the routed database (80
minutes of it in detailed routing), 45 minutes for its one-cell ECO, and the
sign-off 69 minutes, so nothing else large should share the machine with it.
`make handoff` then writes the hand-off views from the routed database and
sign-off's parasitics, and checks them; `make handoff-views` copies the text
views to `views/` (doc/integration.rst, Hand-off views). `make hold-error`
compares the flow's last hold with sign-off's per path class.

Sign-off compares the committed views with `build/handoff`, so on a fresh
build folder the views come first. R10 ran, at the same commit:

    make final
    signoff run signoff/dpd_adapter.toml --only parasitics --out build/signoff_spef
    make own-checks
    make handoff HANDOFF_PARASITICS=build/signoff_spef/parasitics HANDOFF_RUN=R10
    signoff run signoff/dpd_adapter.toml -j 8 --record --out build/signoff/dpd_adapter

`make own-checks` and the last line are the two parts of `make signoff`, run apart.
`build/` holds every generated file.
