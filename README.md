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
with ImageMagick's `convert`); R13 rebuilt the same database bit for bit. The
Q banks lie along the north edge, the capture and working memories on the
west edge, `u_mem_r` on the south edge, and the lane field in the middle. A
close-up of R12's clock trunk is in `runs/clock_trunk.png`
(`scripts/trunk_picture.py`), and the placed design by unit in
`runs/placed.png` (R04).

## Release 1.0

Release 1.0 is commit 3972643 (tag `v1.0`); doc/release.rst gives its views
with their checksums and its known limitations. The commits after it change
only this README, the release note, the figures of the integration notes and
the run records in `runs/`.

R13, the release run (`runs/r13_release.rst`), checked out 3972643 afresh,
linked `build/` to an empty folder and ran `make signoff` as its only command
on 12 threads, then `signoff run signoff/dpd_adapter.toml --release` on the
same build:

- `make signoff`: **SIGNOFF PASS** (30 checks pass; `frozen`, `antenna`, `levels`
  and `record` do not apply), and every own script passes, in 2 hours 16
  minutes
- `--release`: **SIGNOFF PASS** with the release bars (31 checks pass, `record`
  among them with all 18 figures within bounds; `frozen`, `antenna` and `levels`
  do not apply), in 32 minutes
- `.ci/run` with an empty HOME on 3972643: passed, in 12.9 minutes (774 s)

The routed database of R13 is bit for bit that of R12 and of the views build
at 47f7f88, the seven hand-off views it built equal the committed ones, and
`--record` left `runs/signoff.csv` unchanged.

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

Signed off, with SIGNOFF PASS in R13 on the release commit: setup at SS in
both modes, hold at SS, TT and FF, slew and capacitance at every corner, no
deck marker, LVS, equivalence, the RTL comparison, the bench on the RTL and on
both netlists, coverage, mutants, power, static drop, the clock checks, the
planted faults, and the committed hand-off views. `signoff/pending` is empty.
Our own scripts pass on the same database. What stays open is written under
Open below.

Every figure below comes from R13 on the release commit 3972643.

| target | limit | measured |
|---|---|---|
| four-term solve, scaled to 8 lanes | at most 40,000 cycles | 27,292 (54,584 at 4 lanes) |
| coefficients against the model | bit-exact | bit-exact in every bench run |
| bench mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 |
| RTL lines and branches covered | 90% | 99.6%, 98.8% |
| size | planned size, corrected in the specification (Size) | 88,355 synthesized cells at 4 lanes |
| lane count | 4 to 8 | 4 (chosen in R01) |
| 943 ps at SS, routed | met | +32.3 ps (func), +92.3 ps (shift) |
| hold at every corner, routed | met | +3.6 ps at FF, +11.2 ps at TT, +22.1 ps at SS |
| slew limit at every corner | 0.32 ns | worst 0.294 ns at SS, 0.271 at TT, 0.272 at FF |
| deck markers | none | none |
| SLVT share | at most 25% | 1.0% routed |
| insertion delay, skew | 350 ps, 80 ps | 319.4 ps, 44.5 ps routed |
| lane stage table | every stage positive and 70% of the period | every stage positive, 72% (E0) to 96% (E4) |
| fanout of lane and sequencer flops | at most 24 sinks | at most 23 routed |
| static IR drop | 2% per rail | 0.76% worst rail |
| clock-pin slew | 60 ps | 50.1 ps |
| bench on the synthesized and final netlists | every run passes | 18 of 18 |
| scan shift through every chain | clean | 8 chains clean |
| no unknown control output after reset | none | none, RTL and R13 netlist |

## Open

- The ECO stage takes 17 to 25 minutes at full size for a one- or two-cell
  edit (doc/physical.rst, ECO; R13's took 21 minutes), since the
  detailed router sweeps the whole block in each pass; the few minutes asked
  of it are met only on a small block.
- Hold at FF is +3.6 ps in the block's own sign-off; a chip's flat timing can
  read hold inside a block a few picoseconds worse, so the chip should time
  each copy flat with its SPEF at FF (doc/integration.rst, Known limitations).
- The FF spread of the `clk` arrivals was not measured; our clock script reads
  SS only.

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
database. It took 12.9 minutes in a fresh checkout of 3972643 with
NUM_CORES=8 and an empty HOME (R13), beside another sign-off run.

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
run needs about 36 GB in detailed routing and the ECO; nothing else large
should share the machine then. In R13 it took 2 hours 16 minutes in all: 55
minutes from synthesis to the routed database (29.5 of them in detailed
routing), 21 for the ECO stage, 4 for the final report, 5 for the extraction
and the views, 41 for the whole sign-off run with -j 8 and 10 for the own
scripts (runs/r13_release.rst).

The whole run compares the committed views in `views/` with `build/handoff`.
Only when a change is meant to change the views, copy them with `make
handoff-views` after `make signoff`, commit them, and run `make signoff`
again (doc/integration.rst, Hand-off views). `make hold-error` compares the
flow's last hold with sign-off's per path class. `build/` holds every
generated file.
