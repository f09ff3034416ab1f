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

The picture is the routed design of run R09, as the flow's final report draws
it (`final_routing.webp.png` in the reports folder, scaled to 1000 pixels wide
with ImageMagick's `convert`): the Q banks along the north edge, the capture and working memories on the
west edge, `u_mem_r` on the south edge, and the lane field in the middle. The
placed design by unit is in `runs/placed.png` (R04).

## Status

The design is **not signed off**. The RTL is frozen at commit 4f14b80 with
a die of 285.12 x 190.08 um (core 280.80 x 185.76 um, 54% of it taken by the
synthesized cells and the SRAMs at the start). From the freeze on, an RTL
change needs a reason from a report, a review or a failing test.

Run R09 took the frozen RTL to GDS with the flow of commit 7646517 and through
a whole `signoff run` in both modes at SS, TT and FF on the extracted
database (`runs/r09_frozen_rtl_routed.rst`); its verdict is **SIGNOFF OPEN**:
25 checks pass and drc, slack and electrical are open. Closed in it: setup at 943 ps
(+14.0 ps at SS), routing (no router marker, no open, no short), LVS,
equivalence, the RTL comparison, the bench on the synthesized and final
netlists, coverage, mutants, structure, crossings, constraints, power, the
static drop (0.72% VDD, 0.64% VSS), clock-pin slew at TT (42.7 ps at worst)
and port buffers; our own scripts on the same database pass (insertion
324.4 ps, skew 49.9 ps, every lane stage, fanout, SLVT share, scan shift,
four-state reset). Open, each in `signoff/pending` with its figure:

- hold at FF: -1.4 ps on three endpoints (two `u_mem_r` write-data pins and
  `cap_tdata[55]`);
- slew at FF: 16 pins up to 0.3256 ns against 0.32 ns, the loads of one
  buffer of 90 loads;
- two deck markers (M5.W.3) on a 0.29 um jog of a clock-trunk net that keeps
  the trunk's double-width rule.

An ECO for the first three (`flow/eco.tcl`, `make eco-trial`) chooses its
edits from its own extraction, which reads the same hold as the sign-off,
but its detailed-router pass failed on R09 and was stopped; it is not part of
`make final` yet. The figures below come from R09 (commit 7646517, sign-off
recorded in `runs/signoff.csv`) unless the table names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| four-term solve, scaled to 8 lanes | at most 40,000 cycles | 27,292 (54,584 at 4 lanes) | R09 sign-off bench, 7646517 |
| coefficients against the model | bit-exact | bit-exact in 9 runs, 14 cases | R09 sign-off bench, 7646517 |
| bench mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | R09 sign-off, 7646517 |
| RTL lines and branches covered | 90% | 99.6%, 98.8% | `--only coverage`, 4f14b80 |
| size | planned size, corrected in the specification (Size) | 82,804 logic cells at 4 lanes | R09, 7646517 |
| lane count | 4 to 8 | 4 | R01 |
| 943 ps at SS, routed | met | +14.0 ps | R09, 7646517 |
| hold at every corner, routed | met | -1.4 ps at FF, 3 endpoints (open) | R09, 7646517 |
| slew limit at every corner | 0.32 ns | 0.3256 ns at FF, 16 pins (open) | R09, 7646517 |
| deck markers | none | 2 (M5.W.3, open) | R09, 7646517 |
| SLVT share | at most 25% | 1.0% routed | R09, 7646517 |
| insertion delay, skew | 350 ps, 80 ps | 324.4 ps, 49.9 ps routed | R09, 7646517 |
| lane stage table | every stage positive and 70% of the period | all pass routed (76% to 92%) | R09, 7646517 |
| fanout of lane and sequencer flops | at most 24 sinks | at most 20 routed | R09, 7646517 |
| static IR drop | 2% per rail | VDD 0.72%, VSS 0.64% | R09, 7646517 |
| clock-pin slew at TT | 60 ps | 42.7 ps | R09, 7646517 |
| bench on the synthesized and final netlists | every run passes | 18 of 18 | R09, 7646517 |
| scan shift through every chain | clean | 8 chains clean | R09, 7646517 |
| no unknown control output after reset | none | none, RTL and R09 netlist | R09, 7646517 |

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

`make ci` runs the model's tests, `signoff run signoff/dpd_adapter.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its constraint and floorplan checks, and `signoff run --early` on the placed
database. It took 32 minutes in a fresh clone on this machine at bce2559.
`make signoff` runs every stage, the `signoff` command with `--record`, and the
project's own scripts (`make own-checks`, `doc/checks.rst`) on the routed
database; each stage is redone only when its inputs change. A flat run needs
about 35 GB in detailed routing; on 12 threads R09 took two hours and ten
minutes from the floorplan to GDS (81 minutes of it in detailed routing) and the sign-off 55
minutes, so nothing else large should share the machine with it.
`build/` holds every generated file.
