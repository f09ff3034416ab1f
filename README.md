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

![placed layout by unit](runs/placed.png)

The picture is the placed design of run R04 (`scripts/layout_picture.py`): the
Q banks along the north edge, the capture and working memories on the west
edge, the lanes (blue) in the middle, conversion (orange) beside the capture
memories, selector (green), back-substitution (red) and APB (pink) along the
south edge.

## Status

The design is **not signed off**, and the RTL is not frozen. The RTL, the
reference model and the testbench are complete and agree bit for bit. The flow
runs through placement, where setup at SS is within 2 ps of met (R04). Clock
tree, routing, GDS and a whole `signoff` run have not been made. Every open
item is listed in `signoff/pending`.

| target | limit | measured | run, commit |
|---|---|---|---|
| four-term solve, scaled to 8 lanes | at most 40,000 cycles | 27,292 (54,584 at 4 lanes) | bench `workload`, 3f328e9 |
| coefficients against the model | bit-exact | bit-exact in 8 runs, 14 cases | bench, 3f328e9 |
| bench mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make ci` in a fresh clone, bce2559 |
| RTL lines and branches covered | 90% | passed | `make ci` in a fresh clone, bce2559 |
| constraints before routing | `signoff --early` | PARTIAL, every judged check passes | `make ci` in a fresh clone, bce2559 |
| size | about 50,000 cells | 87,314 logic cells at 4 lanes (open) | R04, 3f328e9 |
| lane count | 4 to 8 | 4 | R01 |
| setup at SS, placed | met | -1.6 ps WNS, -1.6 ps TNS | R04, 3f328e9 |
| SLVT share | at most 25% | 0.0% placed | R04 |
| 943 ps at SS, hold at FF, routed | met | not routed yet | |
| insertion delay, skew | 350 ps, 80 ps | 564 ps, 140 ps with the stock tree (open) | R05, 3f328e9 |
| lane stage table | every stage positive and 70% of the period | not measured on a routed database | |
| fanout of lane and sequencer flops | at most 24 sinks | not measured on a routed database | |
| static IR drop | 2% per rail | not run | |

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

`make ci` runs the model's tests, `signoff run signoff/dpd_adapter.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its constraint and floorplan checks, and `signoff run --early` on the placed
database. It took 32 minutes in a fresh clone on this machine. `make signoff` is meant to run every
stage to GDS and then the `signoff` command; it has not been run yet, and the
project's own scripts (`doc/checks.rst`) are not wired into it. `build/` holds
every generated file.
