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

The picture is the routed design of run R17 (the RTL of 1a8154d), as the
flow's final report draws it (`final_routing.webp.png` in the reports folder,
scaled to 1000 pixels wide with ImageMagick's `convert`). The
Q banks lie along the north edge, the capture and working memories on the
west edge, `u_mem_r` on the south edge, and the lane field in the middle. A
close-up of R12's clock trunk is in `runs/clock_trunk.png`
(`scripts/trunk_picture.py`), and the placed design by unit in
`runs/placed.png` (R04).

![compact derivative, routed](runs/compact_routed.png)

The compact derivative of release 1.2 (run C3, drawn and scaled the same way)
in its 256.77 x 171.18 um die: the Q banks along the north edge as before, the
capture memories in a west column, the working memory on the east edge under
the last bank, `u_mem_r` at the west end of the south edge, and the lanes in
the middle. Its placement by unit is in `runs/compact_placed.png` (C2).

## Releases

| release | commit | content | sign-off |
|---|---|---|---|
| 1.0 | 3972643 | the block as first signed off | R13: `make signoff` and `--release`, SIGNOFF PASS |
| 1.1 | 200f711 | STATUS.BRANCH by an ECO on 1.0's routed database, and corrected hand-off views | R14: `make signoff` and `--release` for both configurations, SIGNOFF PASS |
| 1.2 | b6ea939 | the compact derivative (43,954 um2) and the corrections of the 1.1 review | R15: `--release` SIGNOFF PASS for all three configurations; `make signoff` fails only on the derivative's stage table (E0 at 68%, in tb/pending); 6.2 hours in all |
| 1.2.1 | 4e31b05 | release 1.2's databases and views; the release run is one command, `make signoff RELEASE=1` | R16: SIGNOFF PASS for all three configurations with `--release` inside `make signoff`, which fails only on the same stage table; 5.1 hours |

Commit 1a8154d mends the RTL of every configuration: the port handshakes
are held low at every edge at which their domain's reset is high, and BUSY
stays set until the result is copied after an APB reset too (Interface
specification, Resets). No release has the mended layout yet (Status below).
The low-power derivative `dpd_adapter_lp` is not signed off, and its work is
on hold.

Releases are named by their commit. doc/release.rst gives each release's views
with their checksums and its known limitations. The commit after 4e31b05,
ca0ba6a, changes only this README, the release note, the hand-off manifests
and the run records in `runs/`. The commits after it add the low-power
derivative and leave the stage keys and sign-off files of the three released
configurations as they were in R16, up to 1a8154d. That commit mends the RTL,
so from it on every configuration's keys differ from R16's and `make
release-keys-check` fails until a release run records new ones.

Release 1.0 is commit 3972643. R13, its release run (`runs/r13_release.rst`),
checked out 3972643 afresh, linked `build/` to an empty folder and ran `make
signoff` as its only command on 12 threads, then `signoff run
signoff/dpd_adapter.toml --release` on the same build. Both gave **SIGNOFF
PASS**, every own script passed, and `.ci/run` with an empty HOME passed in
12.9 minutes.

Release 1.1 is commit 200f711. It changes the block by a functional ECO, made
by the rules for ECOs after a freeze. The frozen design is untouched:
`rtl/`, `tb/`, `constraints/` and the flow's stages through its own hold ECO
are release 1.0's, and `make signoff` still rebuilds 1.0's routed database
with the SHA-256 in doc/release.rst. What changed:

- STATUS bit 5, BRANCH, gives the transmit branch of the last solve and
  behaves as COUNT does (doc/interface.rst). The RTL and bench changes are
  patches in `eco/`, applied to a copy in `build/eco1`. The sequencer's
  `branch` register also gains its reset, since a short core reset otherwise
  left the cancelled solve's branch for STATUS to copy (doc/design_review.rst,
  DR-16).
- `eco/eco1.tcl` adds eight cells to 1.0's routed database with every start
  cell locked, and `signoff/dpd_adapter_eco1.toml` signs the result off with
  the same locked limits, a `[frozen]` table and its own goals (no cell moved,
  at most 30 added). doc/physical.rst, Functional ECO of release 1.1, gives
  the method.
- The hand-off views of both releases are corrected: each corner has an early
  twin with the earliest clock-to-output, setup and hold of the inputs carry
  the block's derates, and the output tables are anchored to flat timing
  where the chip's timer reads them. 1.0's views were rebuilt from its
  routed database with the corrected scripts, and 1.1's views are in
  `views/eco1/`. The LEF of 1.1 equals 1.0's.
- The clock script also measures the arrivals at FF.

R14, the release run of 1.1 (`runs/r14_release.rst`), checked out 200f711
afresh into an empty build folder and ran `make signoff` as its only command,
then `--release` for both configurations on the same build:

- `make signoff`: **SIGNOFF PASS** for `dpd_adapter` (30 checks pass) and for
  `dpd_adapter_eco1` (30 pass), and every own script passes on both routed
  databases, in 2 hours 50 minutes
- `--release`: **SIGNOFF PASS** with the release bars for `dpd_adapter` (31
  checks pass) and for `dpd_adapter_eco1` (31 pass), `record` among them with
  all 18 figures of each within bounds, side by side in 42 minutes
- `.ci/run` with an empty HOME on 200f711: passed, in 15.1 minutes (903 s)

Release 1.0's database came out bit for bit as in R12 and R13, every
committed view of both releases equals the rebuilt one, and `--record` left
`runs/signoff.csv` unchanged. The ECO trial (`runs/eco1_trial.rst`) decided
the method before the release run.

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

Both releases are signed off, with SIGNOFF PASS on their commits (R13 for
1.0, R14 for 1.1): setup at SS in both modes, hold at SS, TT and FF, slew and
capacitance at every corner, no deck marker, LVS, equivalence, the RTL
comparison, the bench on the RTL and on both netlists, coverage, mutants,
power, static drop, the clock checks, the planted faults, the committed
hand-off views, and for 1.1 the frozen layout of 1.0 and the ECO's goals. Our
own scripts pass on both databases. What stays open is written under Open
below, and the open items that a check measures are the rows of `tb/pending`.

Release 1.2 (b6ea939) adds the compact derivative (`dpd_adapter_compact`,
`signoff/dpd_adapter_compact.toml`): release 1.1's function in a
256.77 x 171.18 um die, 43,954 um2 against the goal of at most 44,000, with
its own floorplan, reviewed before its first placement (doc/design_review.rst,
DR-18 to DR-33), and a second ECO round for clock pins over the slew limit at
TT ahead of the hold ECO (doc/physical.rst, Compact derivative). Its first
whole run (C2) gave SIGNOFF FAIL on one register clock pin (62.0 ps at TT
against 60) and on a `tb/pending` key. C3 buffered the clock pins after the
hold ECO and missed hold at FF by 1.4 ps on one scan path
(`runs/c3_compact.rst`). C4 runs the clock round first and the hold ECO after
it, and its whole run on the development build gave **SIGNOFF PASS**
(`runs/c4_compact.rst`). Release 1.2's release run R15, from a fresh checkout
into an empty build folder, gave SIGNOFF PASS with `--release` for all three
configurations (`runs/r15_release.rst`), but `make signoff` and the release
runs after it took 6.2 hours, over the six in which a release run has to
land. The corrections of the 1.1 review have landed: the BRANCH faults are
`[[fault]]` entries, manifests name a clean commit, and the minimum `rst_n`
width is given and tested.

Release 1.2.1 (4e31b05) has release 1.2's databases and views and changes
only the procedure: `make signoff RELEASE=1` runs the whole runs as release
runs, so each configuration's checks run once. Its release run R16
(`runs/r16_release.rst`) gave **SIGNOFF PASS** with `--release` for all
three configurations inside that one command, in 5.1 hours, and rebuilt
release 1.0's and the derivative's databases bit for bit. In both R15 and
R16, `make signoff` exits with failure only because our stage table finds the
derivative's E0 at 68% against its 70% floor, the row of `tb/pending`. In
R16 the signoff command's lock check ran in a run of its own (`--only lock`,
passed), since the release clone stood where it finds no locked files.

Release 1.3 adds a low-power derivative (`dpd_adapter_lp`,
`signoff/dpd_adapter_lp.toml`, `make lp-TARGET`): the compact derivative with
each SRAM clocked through a gate on its chip enable and the conversion's
datapath clocked only while a beat is in flight, with the goal of at most
64.0 mW on the workload (doc/physical.rst, Power recovery). The RTL change is
`lp/rtl.patch`, applied to a copy in `build/lp` after `eco/`, and the tree
step's change is `flow/lp/clock_tree.patch`. The plan was reviewed before its
first placement (doc/design_review.rst, DR-34 to DR-51). **It is not signed
off.** Its first run L1 (`runs/l1_lp.rst`) stopped in the clock ECO round on
a router pin-access error (DRT-1231). L2 (`runs/l2_lp.rst`, development build
of 240f648 to c32bb4a) took it to GDS. The ECO rounds now start a new session
for each try after DRT-1231. L2's whole run gave **SIGNOFF FAIL** on the
slew at SS only (nine lane 3 pins, worst 348.4 ps against 320) and on the
uncommitted views (`rebuilt`). Its power on the workload was **50.46 mW**
(estimate, R16's compact derivative: 72.39 mW). The saving comes in two parts:
17.40 mW from the macros' clock pins, which the kit's SRAM Liberty charges
whatever `ce_in` is and which a real memory that gates its own clock by chip
enable would mostly not show, and 4.53 mW from the logic (2.89 mW in the
conversion, 1.85 mW in the clock buffers). Our own stage table read E0 at
69.7% against its floor of 70%, and the fanout table found three lane 0
registers with 27 to 32 sinks against 24. L3 gives the repairs more slew
margin and splits nets at 24 loads. It was started, and its build folder was
lost before its result was read. `lp/fanout.patch` for the fanout misses
changes the synthesis, and its flow has not run. The derivative's work is on
hold while the mend below goes through the released configurations.

Commit 1a8154d mends the RTL that every configuration is built from. R17
(`runs/r17_mend.rst`) took it through layout with `make signoff` from a
fresh checkout of that commit, as a development run:

- `dpd_adapter` gave **SIGNOFF OPEN**: 29 checks pass, and the size check
  is open on the locked row of `tb/pending` (82,974 logic cells against
  75,000).
- `dpd_adapter_eco1`, the ECO of release 1.1 on that database (7 cells
  added), failed `rebuilt` in its whole run, since its new views were copied
  in after the run had started. A second whole run after the copy gave
  **SIGNOFF OPEN**: 31 checks pass, and its size is open in the same way
  (82,876).
- Every own script passed on both databases.
- The compact derivative's clock ECO round was ended by the kernel for
  memory, when a whole run started beside its router, and its chain was run
  again by hand from its routed database. Its whole run gave **SIGNOFF
  FAIL**: the slew at SS on two lane 3 pins of one net (0.337 ns against
  0.32), now a row of `tb/pending`, and `rebuilt`, since its views were
  copied in after the run started (`--only rebuilt` then passed). Its other
  27 checks pass and its size is open. Its stage table now passes (E0 at
  70%), and so does every other own script.

Its hold ECO splits a net by moving the far half of its loads to a new
buffer, so it had left the one net of a single load alone. Commit 91aec94
gives the compact derivative a slew round after the hold ECO
(`flow/slew_eco.tcl`, a stage of its own), which puts a repeater half-way
along each net of one load over 95% of the limit (doc/physical.rst, Closure
of the derivative). C5 (`runs/c5_compact.rst`) ran it on R17's build: four
lane 3 nets got a BUFx4, the router left no marker, and the worst slew at SS
is 0.296 ns with no pin over the limit. Its whole run failed only on the row
of `tb/pending` for the miss, which is removed. C6 (`runs/c6_compact.rst`),
`make signoff CONFIGS=dpd_adapter_compact` from a fresh clone of 7c099b8,
built the derivative's chain again from its routing on, with the slew round.
Its routed database is C5's bit for bit, and its whole run gave **SIGNOFF
OPEN** on the size alone: 29 checks passed, `electrical` among them with no
pin over the slew limit, and so did every own script. Its views are in
`views/compact/`, which C6 and C7 rebuilt byte for byte.

Commit 6aa7917 makes `make signoff` build every configuration's views
before any whole run starts, and each whole run shares the router lock with
the other whole runs only, so no whole run starts beside a detailed router.

No release has the mended layout. R18 (`runs/r18_release.rst`), the release
run of release 1.0 and of the ECO of release 1.1, ran `make signoff
RELEASE=1` from a fresh checkout of e208124 into an empty build folder. It
gave **SIGNOFF FAIL** for both, on the size check alone: a release run
allows nothing open, and the size is the locked row of `tb/pending`. Every
other check passed (30 for release 1.0, 31 for the ECO, with `lock`,
`faults` and `record` among them), and so did every own script. Release
1.0's routed database came out bit for bit as in R17, and every view of both
equals the committed one. The compact derivative was left out of R18. On this
machine release 1.0's detailed route alone took 71 minutes, and with the
derivative's chain the command would have ended after the session's time.
C7 (`runs/c7_compact_release.rst`) is the derivative's release run: `make
signoff RELEASE=1 CONFIGS=dpd_adapter_compact` from a fresh clone of
34c1b95, on C6's build, whose stage keys it shares. It gave **SIGNOFF FAIL**
on the size check alone, for the same reason; 30 checks passed, among them
`lock`, `rebuilt`, `faults` and `record` (18 of 18, against C6's figures),
and so did every own script. Its views equal the committed ones byte for
byte.

The first two columns come from R17, `make signoff` from a fresh checkout
of 1a8154d (`runs/r17_mend.rst`), with the own scripts on the same databases.
The compact derivative's comes from C6's whole run and own scripts
(`runs/c6_compact.rst`), `make signoff` from a fresh clone of 7c099b8, and
equals C5's.
The released figures of 1.0 and 1.1 (R13, R14) are in the Release notes. Setup, hold, power and drop rest on the SRAMs' typical-only
Liberty (the kit's fakeram models, used at every corner with a 10% derate), so
they are estimates; the Integration notes, SRAM views, give the model.

Before the mend, the compact derivative's C4 (`runs/c4_compact.rst`) gave
SIGNOFF PASS, and R15 and R16 rebuilt its database bit for bit.

The low-power derivative's column comes from L2's whole run and own scripts on
the development build (its stages run at commits 240f648 to d8c3c4f, the
sign-off at c32bb4a, `runs/l2_lp.rst`), which gave SIGNOFF FAIL. Its misses
are in bold. Its power figures depend on the SRAMs' models, and the macros'
clock-pin part most of all, so they are estimates.

| target | limit | dpd_adapter, mended (R17) | dpd_adapter_eco1, mended (R17) | dpd_adapter_compact, mended, slew round (C6) | low-power derivative (L2) |
|---|---|---|---|---|---|
| four-term solve, scaled to 8 lanes | at most 40,000 cycles | 27,292 (54,584 at 4 lanes) | 27,292 | 27,292 | 27,292 |
| coefficients against the model | bit-exact | bit-exact in every bench run | bit-exact in every bench run | bit-exact in every bench run | bit-exact in every bench run |
| bench mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| RTL lines and branches covered | 90% | 99.6%, 98.8% | 99.6%, 98.8% | 99.6%, 98.8% | 99.2%, 97.8% |
| size | about 50,000 cells plus eight SRAMs | **82,974 logic cells** (87,955 synthesized) at 4 lanes | **82,876 logic cells** (88,040 synthesized, patched copy); 7 cells added by the ECO | **82,876 logic cells** (88,040 synthesized, patched copy) | **88,493 synthesized (patched copy)** |
| die area | at most 44,000 um2 (derivative) | 54,196 um2 | 54,196 um2 | 43,954 um2 | 43,954 um2 |
| lane count | 4 to 8 | 4 (chosen in R01) | 4 | 4 | 4 |
| 943 ps at SS, routed | met | +15.9 ps (func), +92.4 ps (shift), estimates | +15.9 ps (func), +65.0 ps (shift), estimates | +5.4 ps (func), +72.6 ps (shift), estimates | +30.9 ps (func), +78.8 ps (shift), estimates |
| hold at every corner, routed | met | +2.9 ps at FF, +8.4 ps at TT, +12.9 ps at SS, estimates | +3.3 ps at FF, +8.8 ps at TT, +13.3 ps at SS, estimates | +3.7 ps at FF, +5.4 ps at TT, +8.6 ps at SS, estimates | +6.7 ps at FF, +13.7 ps at TT, +23.0 ps at SS, estimates |
| slew limit at every corner | 0.32 ns | worst 0.289 ns at SS, 0.253 at TT, 0.267 at FF | the same | worst 0.296 ns at SS, none over | **9 pins over at SS, worst 0.348 ns** (0.256 at TT and FF) |
| deck markers | none | none | none | none | none |
| SLVT share | at most 25% | 1.1% routed | 1.1% | 1.0% | 1.1% |
| insertion delay, skew | 350 ps, 80 ps | 318.7 ps, 50.1 ps routed | 318.2 ps, 49.7 ps | 337.8 ps, 65.3 ps routed | 316.9 ps, 72.9 ps routed |
| lane stage table | every stage positive and 70% of the period | every stage positive, 74% (E0) to 91% (E4) | the same | every stage positive, 70% (E0) to 92% (E8) | **E0 at 69.7%, under its floor**; the rest 77% to 94% |
| fanout of lane and sequencer flops | at most 24 sinks | at most 22 routed | at most 22 routed | at most 22 routed | **32 at most (3 lane 0 flops over 24)** |
| static IR drop | 2% per rail | 0.71% worst rail, estimate | 0.71% worst rail, estimate | 0.81% worst rail, estimate | 0.74% worst rail, estimate |
| clock-pin slew | 60 ps | 43.7 ps | 43.7 ps | 40.0 ps | 39.7 ps |
| bench on the synthesized and final netlists | every run passes | 18 of 18 | 20 of 20 | 20 of 20 | 20 of 20 |
| scan shift through every chain | clean | 8 chains clean | 8 chains clean (chain 7 one flop longer) | 8 chains clean | 8 chains clean |
| no unknown control output after reset | none | none | none | none | none |
| power on the workload at TT | at most 64.0 mW (low-power derivative) | 71.65 mW, estimate | 71.66 mW, estimate | 72.94 mW, estimate | **50.46 mW**, estimate: SRAM macros 24.33 (fixed 17.50, Liberty 6.83, mostly clock pins), registers 10.74, combinational 7.92, clock buffers 5.80, clock gates 1.68; saved against the compact derivative 17.40 at the macros' clock pins and 4.53 in the logic |

## Open

- Every configuration misses the requirements' size of about 50,000 cells
  plus eight SRAMs. The size check counts 82,974 logic cells, buffers and
  ties aside, in R17's `dpd_adapter` and 82,876 in its ECO copy (87,955 and
  88,040 synthesized cells in all). Before the mend the synthesized counts
  were 88,355 (R13), 88,426 in the ECO's patched copy and the compact
  derivative, and 88,493 in the low-power derivative (L2). The first synthesis at eight lanes had 152,726
  logic cells (R01), so LANES is 4, the smallest legal value. The
  conversion, the lanes and the selector, with their exact products, hold
  most of the excess over the plan's estimates (Specification, Size). The
  size check allows 1.5 times the requirements' 50,000 (75,000 cells,
  buffers and ties aside), and the item is a row of `tb/pending`.
- The mended RTL (1a8154d) has no release. R18, the release run of release
  1.0 and of the ECO of release 1.1, failed on the size check alone, which no
  release run can leave open, and so did C7, the compact derivative's
  release run; C6's development run of the derivative gave SIGNOFF OPEN on
  the size alone.
  The views in `views/` and `views/eco1/` are R17's (R18 rebuilt them byte
  for byte), those in `views/compact/` C5's (C6 and C7 rebuilt them byte
  for byte).
- The flow's SDC frees `test_mode`, so the flow times a path from it through
  the APB reset's hold gate to `apb_ready` against the 943 ps bound between
  the clocks and the APB's 5 ns output budget, and reads it at -4.47 ns.
  Sign-off holds `test_mode` constant in both modes, where the path does not
  exist. The flow's repair made the path's seven cells SLVT. A false path in
  `flow/flow.sdc` would end it, and changes every stage key after synthesis.
- The low-power derivative (`dpd_adapter_lp`) is not signed off, and its
  work is on hold. L2's whole run failed the slew at SS on nine lane 3 pins
  (348.4 ps against 320), which the repairs had read under 288 ps on
  estimated wires and the hold ECO cannot split. L3 gives the repairs three
  tenths of the limit and splits nets at 24 loads; its result was lost with
  its build folder. The fanout patch below has not been through the flow.
  The views (`views/lp/`) are not committed.
- The derivative's fanout table finds three lane 0 registers with 27 to 32
  sinks (bound 24), already in its synthesized netlist, where the compact
  derivative's synthesis of the same lane RTL had 22 at most. The mapping of
  the lane's E2 subtract varies between lanes of one synthesis (7 to 31 sinks
  for the same register). `lp/fanout.patch` keeps the subtract's inverted
  operands as wires, and the synthesized netlist then has at most 19 sinks;
  it has not yet been through the flow.
- The derivative's stage table has E0 at 69.7% of the period in L2 (floor
  70%), for the same reason as the compact derivative's (below). No path is
  padded. The item is a row of `tb/pending`, as is the fanout miss above.
- The derivative's ECO rounds stop on DRT-1231 on scan enable nets of lane 2
  that they do not touch, and each stop costs a try in a new session (three
  tries, 56 minutes, in L2's hold ECO). Its cause in the router was not found.
- The formal comparison of the conversion before and after its gate (`make
  convert-gate-proof`) is proven by induction over its 18 stages, for
  functional mode only. It has no bounded check of the data path to the
  pipeline's depth, which timed out with the two copies unmerged
  (doc/checks.rst).
- The SRAM model guard is not exact for a period change right after a read or
  for a clock of uneven duty (doc/checks.rst).
- Releases 1.2 and 1.2.1 are signed off by the signoff command but not by
  every own script: their compact derivative's stage table had E0 at 68% of
  the period against the floor of 70%, because the sequencer's wires to the Q
  banks are shorter in the smaller die. In R17 the same stage reads 70%
  (282.5 ps of slack) and passes, so its row has left `tb/pending`. No path
  is padded.
- Release 1.0's hold ECO, which its ECO copy and the low-power derivative
  share, also leaves a net of a single load alone when it is near the slew
  limit; only the compact derivative runs the slew round. R17's worst slew
  of release 1.0 is 0.289 ns at SS, under the limit. The low-power
  derivative's nine pins over the limit in L2 were on nets that its hold
  ECO could not split, as in R17's miss, and the round has not been run
  there.
- `flow/slew_eco.tcl` repeats about 40 lines of `flow/eco.tcl` and
  `flow/compact/clock_eco.tcl`: the reroute of the touched nets, the marker
  count and the count of rewired nets (`duplicates` lists the pairs). One
  shared procedure would change the stage keys of release 1.0's hold ECO,
  which is frozen, and of the released derivative's clock round, so the copy
  stays.
- The ECO stages take 17 to 25 minutes each, and the derivative runs two, since
  the detailed router sweeps the whole block in each pass (doc/physical.rst).
- Hold at FF is +3.6 ps (1.0), +3.9 ps (1.1) and +4.3 ps (derivative, C4) in
  the block's own sign-off; the chip should time each copy flat with its SPEF
  at FF (doc/integration.rst, Known limitations).
- The ten bench runs of the patched copy take 50 to 58 s of Verilator time,
  over the 40 s that the signoff command asks for; release 1.0's nine took
  about 50 s.
- No mutant of the draw falls in the logic that the ECO adds; the six planted
  BRANCH faults stand in (doc/verification.rst).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the SRAM simulation models in `rtl/models/` |
| `tb/` | the self-checking top-level testbench and the open items (`tb/pending`), both locked |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | the generated test cases and the planted faults |
| `tests/` | own testbenches (reset width, port handshakes at a reset, four-state reset, macro clock pulses, SRAM model guard) and the conversion gate proof in `tests/formal/` |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings and our hooks, and the derivatives' in `flow/compact/` and `flow/lp/` |
| `lp/` | the low-power derivative's RTL patches (the power changes, and the lane's fanout), applied after `eco/` |
| `scripts/` | our own measurement scripts and the layout picture |
| `signoff/` | sign-off configurations of release 1.0, of the ECO of release 1.1, of the compact and the low-power derivatives, and the locked limits |
| `eco/` | the ECO of release 1.1: RTL, bench and design.json patches, the cone script and the ECO stage |
| `doc/` | specification, interface, physical and integration notes, model, test plan, checks, design review |
| `runs/` | the run table, run records and the layout picture |
| `views/` | hand-off views of release 1.0, of release 1.1 in `views/eco1/` and of the derivative in `views/compact/` (C5, rebuilt by C6) |

## Tools

The project needs these, as installed on the machine: the `signoff` command,
which is the project's sign-off; OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`); Verilator 5; Icarus Verilog; KLayout with its Python
module; SymbiYosys for the conversion proof; and Python 3 with pytest, which
`.ci/run` installs.

## Use

    make ci          # the test command, run by .ci/run
    make place       # synthesis, floorplan and placement into build/flow
    make cts route final
    make eco1        # the ECO of release 1.1 on the routed database, into build/eco1
    make compact-final   # the compact derivative to GDS, into build/compact (any flow target: compact-TARGET)
    make lp-final        # the low-power derivative to GDS, into build/lp (any flow target: lp-TARGET)
    make macro-clock-pulses sram-guard convert-gate-proof   # the derivative's own tests
    make signoff     # the configurations in CONFIGS (default dpd_adapter_lp) to GDS, sign-off, views, own scripts
    make signoff CONFIGS="dpd_adapter dpd_adapter_eco1 dpd_adapter_compact dpd_adapter_lp"   # any set
    make signoff RELEASE=1   # the same from a fresh clean checkout, with the release runs as its whole runs

`make ci` also runs, for the low-power derivative, `signoff run --only
lock,design,bench` on its patched copy, its flow through global placement with
the floorplan check held to the compact outline and `signoff run --early`,
the count of each macro's clock pulses against its chip enable (`make
macro-clock-pulses`) and the SRAM models' guard in Icarus and Verilator (`make
sram-guard`). It leaves out the derivative's mutants and coverage and the
conversion proof, which run by hand or in the whole run. With these branches
and the port reset test, `.ci/run` passed in 30.7 minutes (1,842 s) in a
fresh checkout of 34c1b95 with an empty HOME, beside the views and the
release run of C7, and in 29.2 minutes (1,749 s) on e208124 beside the
synthesis and placement of R18's `make signoff`; with nothing else running it
took 15.2 minutes (909 s) on 7af1e2f. The commits after 34c1b95 change only
documents and run records.

`make ci` runs the model's tests, the idle core reset of minimum width (`make
reset-width`), the port handshakes at the third edge of each reset and STATUS
after an APB reset on release 1.0's RTL and the patched copy (`make
port-reset`), `signoff run signoff/dpd_adapter.toml --only
lock,design,bench,mutants,coverage`, the same for
`signoff/dpd_adapter_eco1.toml` on the patched copy in `build/eco1`, the flow
through global placement with its constraint and floorplan checks, and
`signoff run --early` on the placed database, for release 1.0 and for the
derivative. With the derivative's branch it took 13.8 minutes in a fresh
checkout of d8302fa with an empty HOME, beside the derivative's detailed
routing. Release 1.0's version took 12.9
minutes in a fresh checkout of 3972643 with NUM_CORES=8 and an empty HOME
(R13), beside another sign-off run. With the ECO branch beside the others it
took 15.1 minutes in a fresh checkout of 200f711 (R14), beside the first
stages of `make signoff`.

From release 1.3 on, `make signoff` signs off the configurations in
`CONFIGS`, by default the one that the release changes (`dpd_adapter_lp`),
and for every other configuration compares its stage keys and sign-off files
with those of its last release run (`runs/release_keys.txt`, R16 for the three
of release 1.2.1; `make release-keys-check`), failing with the name of any
configuration to rebuild. Two of its steps run side by side. In R16 release
1.0's flow and views took 139 minutes and its whole run 46, the ECO of release
1.1 50 and 34 more, and the compact derivative 215 (waiting on the shared
router) and 32. For the low-power derivative, L2 gives about 175 minutes
from synthesis to its views on eight threads (synthesis 4, floorplan and
placement 9, tree 6, global route 19, detailed route 56, the two ECO rounds
66 with three hold tries, final stage and views 15), then 35 for the whole
run beside the own scripts, summed from stages run at different times beside
other work, not in one command. The
paragraphs below describe the command as R16 ran it, for all three
configurations.

`make signoff` is the one command from a fresh checkout and an empty build
folder to the sign-off verdict of all three configurations. It builds the
compact derivative (on 8 threads) beside release 1.0 and its ECO (on 12),
and lets the detailed routers take turns, since two need more memory than
the machine has (about 36 GB each, in detailed routing and in every ECO
stage). For each configuration it runs sign-off's extraction alone (`signoff
run --only parasitics`) and `make handoff` from those parasitics, which
writes the views and checks them; release 1.1 is the patched copy, its
synthesis and the ECO stage (`make eco1`) in `build/eco1`, the derivative
is in `build/compact`. It stops when an extraction, the views or an ECO
fail. Then the whole `signoff run`s of release 1.0 and of the derivative run
side by side (`-j 7` each), and the ECO's beside the project's own scripts
on all three routed databases (`make own-checks-all`, `doc/checks.rst`). It
fails when a whole run or an own script does. The whole runs write
`runs/signoff.csv` (`--record`); with `RELEASE=1`, for a release run from a
clean checkout, they are the release runs (`--release`), which compare
their figures with the committed record. Each stage is redone only when the
content of its inputs changes. In R15 (release 1.2, whole runs with
`--record`, then the release runs by hand) `make signoff` took 303.7
minutes: the build and views to minute 209, the whole runs and own scripts
after (runs/r15_release.rst).

To rebuild a release, check out its commit into an empty build folder and run
`make signoff`: release 1.0 is 3972643 and release 1.1 is 200f711. Release
1.1's checkout rebuilds release 1.0's database bit for bit on its way, and its
views of 1.0 are the corrected ones.

The whole runs compare the committed views in `views/` and `views/eco1/` with
`build/handoff` and `build/eco1/handoff`. Only when a change is meant to
change the views, copy them with `make handoff-views` (and `make handoff-views
HANDOFF_OUT=build/eco1/handoff VIEWS_OUT=views/eco1`) after `make signoff`,
commit them, and run `make signoff` again (doc/integration.rst, Hand-off
views). `make hold-error` compares the flow's last hold with sign-off's per
path class. `build/` holds every generated file.
