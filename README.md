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

The picture is the routed design of run R12, as the flow's final report draws
it (`final_routing.webp.png` in the reports folder, scaled to 1000 pixels wide
with ImageMagick's `convert`): the Q banks along the north edge, the capture and working memories on the
west edge, `u_mem_r` on the south edge, and the lane field in the middle. A
close-up of R12's clock trunk is in `runs/clock_trunk.png`
(`scripts/trunk_picture.py`), and the placed design by unit in
`runs/placed.png` (R04).

## Status

The RTL was frozen at commit 4f14b80 with a die of 285.12 x 190.08 um (core
280.80 x 185.76 um, 54% of it taken by the synthesized cells and the SRAMs at
the start). Since the freeze an RTL change needs a reason from a report, a
review or a failing test. Two have been made, both in the lane and both from
our own tables: R10's stage table had E1 at 63% of the period, so commit
8e227c3 moves the order of the tap and the threshold from E2 into E1; R11's
fanout table then found the new order registers driving 42 to 51 sinks, so
commit 1a59ac2 holds the order in a copy for each nibble. The function and the
ten-cycle latency are unchanged.

Run R12 rebuilt 1a59ac2 from an empty build folder, ECO stage included, and
ran the whole `signoff run` in both modes at SS, TT and FF on the extracted
database, with `--record`, at commit 080970e, whose flow inputs are those of
1a59ac2 (`runs/r12_closure.rst`). Every check passes, and the
verdict is **SIGNOFF PASS** (30 checks pass; `frozen`, `antenna`, `levels` and
`record` do not apply): setup +32.3 ps at SS, hold +3.6 ps at FF, no slew or
capacitance over its limit at any corner, no deck marker, LVS, equivalence,
the RTL comparison, the bench on the RTL and on both netlists, coverage,
mutants, power, static drop, the clock checks, the planted faults, and the
committed hand-off views, which equal the ones built from that database.
`signoff/pending` is empty. Our own scripts pass on the same database. What
stays open is written under Open below.

The figures below come from R12 (sign-off at 080970e, recorded in
`runs/signoff.csv`) unless the table names another run.

| target | limit | measured | run, commit |
|---|---|---|---|
| four-term solve, scaled to 8 lanes | at most 40,000 cycles | 27,292 (54,584 at 4 lanes) | R12 sign-off bench, 080970e |
| coefficients against the model | bit-exact | bit-exact in every bench run | R12 sign-off bench, 080970e |
| bench mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | R12 sign-off, 080970e |
| RTL lines and branches covered | 90% | 99.6%, 98.8% | R12 sign-off, 080970e |
| size | planned size, corrected in the specification (Size) | 88,355 synthesized cells at 4 lanes | R12 sign-off, 080970e |
| lane count | 4 to 8 | 4 | R01 |
| 943 ps at SS, routed | met | +32.3 ps (func), +92.3 ps (shift) | R12, 080970e |
| hold at every corner, routed | met | +3.6 ps at FF, +11.2 ps at TT, +22.1 ps at SS | R12, 080970e |
| slew limit at every corner | 0.32 ns | worst 0.294 ns at SS, 0.271 at TT, 0.272 at FF | R12, 080970e |
| deck markers | none | none | R12, 080970e |
| SLVT share | at most 25% | 1.0% routed | R12, 1a59ac2 |
| insertion delay, skew | 350 ps, 80 ps | 319.4 ps, 44.5 ps routed | R12, 1a59ac2 |
| lane stage table | every stage positive and 70% of the period | every stage positive, 72% (E0) to 96% (E4) | R12, 1a59ac2 |
| fanout of lane and sequencer flops | at most 24 sinks | at most 23 routed | R12, 1a59ac2 |
| static IR drop | 2% per rail | 0.76% worst rail | R12, 080970e |
| clock-pin slew | 60 ps | 50.1 ps | R12, 080970e |
| bench on the synthesized and final netlists | every run passes | 18 of 18 | R12, 080970e |
| scan shift through every chain | clean | 8 chains clean | R12, 1a59ac2 |
| no unknown control output after reset | none | none, RTL and R12 netlist | R12, 1a59ac2 |

## Open

- The ECO stage takes 17 to 25 minutes at full size for a one- or two-cell
  edit (doc/physical.rst, ECO), since the detailed router sweeps the whole
  block in each pass; the few minutes asked of it are met only on a small
  block.
- CI (`.ci/run`, which calls `make ci`) passed at 080970e, whose content
  differs from the landed commit only in docs and run records, in 11.7
  minutes with an empty HOME; it has not been run on the landed commit itself.
- Release 1.0 is not made yet.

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
    make signoff     # every stage to GDS, then sign-off with the hand-off views and the own scripts

`make ci` runs the model's tests, `signoff run signoff/dpd_adapter.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its constraint and floorplan checks, and `signoff run --early` on the placed
database. It took 11.7 minutes in a fresh checkout at 080970e with NUM_CORES=8.

`make signoff` is the one command from a fresh checkout and an empty build
folder to the sign-off verdict. It runs every stage, ECO included, on 12
threads (`NUM_CORES`, pinned so that runs repeat), then, on the routed
database: sign-off's extraction alone (`signoff run --only parasitics`, into
`build/signoff_spef`), `make handoff` from those parasitics, which writes the
hand-off views into `build/handoff` and checks them, the whole `signoff run`
with `-j 8 --record` (into `build/signoff/dpd_adapter`), and the project's
own scripts (`make own-checks`, `doc/checks.rst`). It stops when the
extraction or the views fail, and fails when the whole run or the own scripts
do. Each stage is redone only when the content of its inputs changes. A flat
run needs about 35 GB in detailed routing; nothing else large should share
the machine then. On 12 threads R11 took about 55 minutes from synthesis to
the routed database (30 of them in detailed routing) and 17 minutes for its
one-cell ECO; R12's whole sign-off run with -j 8 took about 40 minutes.

The whole run compares the committed views in `views/` with `build/handoff`.
Only when a change is meant to change the views, copy them with `make
handoff-views` after `make signoff`, commit them, and run `make signoff`
again (doc/integration.rst, Hand-off views). `make hold-error` compares the
flow's last hold with sign-off's per path class. `build/` holds every
generated file.
