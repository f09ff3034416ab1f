Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01 first synthesis, 8 lanes
     - d615084
     - synthesis
     -
     -
     -
     -
     -
     - 19,713 (161,595 cells)
     - r01_first_synthesis.rst
   * - R01 first synthesis, 4 lanes
     - 7685b4e
     - synthesis
     -
     -
     -
     -
     -
     - 12,268 (99,578 cells)
     - r01_first_synthesis.rst
   * - R02 first placement, 4 lanes
     - 7685b4e
     - placement with repair
     - -193
     - -80.7
     - +0.2 (placement repair)
     - not routed
     - not routed
     - 30,972 with macros, 58%
     - r02_first_placement.rst
   * - R03 placement after the carry-save rewrite
     - f18f4fd
     - placement with repair
     - -3.8
     - -0.033
     - +0.01 (placement repair)
     - not routed
     - not routed
     - 29,442 with macros, 55%
     - r03_placement_carry_save.rst
   * - R04 placement with every product in carry-save form
     - 3f328e9
     - placement with repair
     - -1.6
     - -0.002
     - +0.22 (placement repair)
     - not routed
     - not routed
     - 28,100 synthesized with macros, 55%
     - r04_placement_met.rst
   * - R05 stock clock tree on R04
     - 3f328e9
     - clock tree, no repair after it
     - -42.5 (E7, propagated clocks)
     - not summed
     - not run
     - not routed
     - not routed
     - as R04
     - r05_stock_clock_tree.rst
   * - R06 designed clock tree on the R04 netlist
     - 8fda30e
     - clock tree with repair after it
     - +0.2 (flow), +0.1 (E4, stage table)
     - 0.0
     - +10.0 (flow, 3,876 hold buffers)
     - not routed
     - not routed
     - as R04 plus the tree and hold buffers
     - r06_designed_clock_tree.rst
   * - R07 first full pass, R04 netlist
     - 8fda30e
     - GDS and a whole signoff run
     - +10.3 (signoff, SS)
     - 0.0 (func)
     - -7.9 (``scan_in[7]``, func SS)
     - 0
     - 6 router markers
     - 55% placed, 576,020 um of wire
     - r07_first_full_pass.rst
   * - R08 frozen RTL
     - cdd1e4d
     - global route
     - +0.04 (flow, global route)
     - 0.0
     - +10.0 (flow)
     - 0
     - not routed
     - 29,039 placed with macros, 56%
     - r08_frozen_rtl.rst
   * - R09 frozen RTL to GDS, whole signoff run
     - 7646517
     - GDS and a whole signoff run (SIGNOFF OPEN)
     - +14.0 (signoff, SS)
     - 0.0
     - -1.4 (``u_mem_r`` write data, FF)
     - 0
     - 0 router markers; 2 deck markers (M5.W.3)
     - 29,087 with macros, 55.8%; 581,612 um of wire
     - r09_frozen_rtl_routed.rst
   * - R10 closure rebuild with the ECO stage, whole signoff run
     - 96ca76e (signoff at b8118d5)
     - GDS and a whole signoff run (SIGNOFF OPEN)
     - +27.2 (signoff, SS)
     - 0.0
     - +5.5 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 29,142 with macros, 56.2%; 582,380 um of wire before the ECO
     - r10_closure.rst
   * - R11 tap-threshold compare in E1, sign-off timing only
     - 8e227c3
     - GDS, sign-off's timing and electrical checks
     - +29.0 (signoff, SS)
     - 0.0
     - +5.4 (FF)
     - 0
     - 0 router markers; deck not run
     - 29,403 with macros, 56%; 583,140 um of wire before the ECO
     - r11_e1_compare.rst
   * - R12 closing run, order copies per nibble, whole signoff run
     - 1a59ac2 (signoff at 080970e)
     - GDS and a whole signoff run (SIGNOFF PASS)
     - +32.3 (signoff, SS)
     - 0.0
     - +3.6 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 29,353 with macros, 56%; 581,735 um of wire before the ECO
     - r12_closure.rst
   * - R13 release run of release 1.0: make signoff from a fresh checkout,
       then --release (the views build at 47f7f88 before it gave the same
       database)
     - 3972643 (release 1.0)
     - GDS, make signoff (SIGNOFF PASS) and signoff run --release
     - +32.3 (signoff, SS)
     - 0.0
     - +3.6 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 29,353 with macros, 56%; the database of R12, bit for bit
     - r13_release.rst
   * - ECO trial of release 1.1: the ECO on R13's database, whole runs of both
       configurations
     - 241e9ca (development build)
     - ECO database with GDS, whole signoff runs (SIGNOFF PASS for both)
     - +32.3 (signoff, SS)
     - 0.0
     - +3.9 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 8 cells added to R13's database, none moved
     - eco1_trial.rst
   * - R14 release run of release 1.1: make signoff from a fresh checkout
       (both configurations), then --release for both
     - 200f711 (release 1.1)
     - GDS of both releases, make signoff (SIGNOFF PASS for both) and signoff
       run --release for both
     - +32.3 (signoff, SS)
     - 0.0
     - +3.9 (FF, ECO database; 1.0's +3.6)
     - 0
     - 0 router markers, 0 deck markers
     - 8 cells added to R13's database, none moved; 1.0's database bit for bit
     - r14_release.rst
   * - C1 compact derivative, first placement: global placement at 0.66 and
       0.72, detailed placement at 0.66
     - d8302fa (development build, first arrangement)
     - global placement; detailed placement stopped (DPL-0033, tap cells
       under the hard blockages)
     -
     -
     -
     - placer's estimate: 1.18% of tiles at 0.66, 0.88% at 0.72
     - not routed
     - 13,363 (placer's count), 58% of its free area
     - c1_compact_placement.rst
   * - C2 compact derivative: final arrangement to GDS, views, whole signoff
       run
     - baa6cfb (development build)
     - GDS, whole run SIGNOFF FAIL (clocks: one register clock pin at 62.0 ps
       at TT; faults: a tb/pending key)
     - +12.3 (signoff, SS, shift; func +16.1)
     - 0.0
     - +5.6 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 12,704, die 43,954 um2
     - c2_compact.rst
   * - C3 compact derivative: hold ECO and clock ECO round, final report,
       GDS and views
     - 38d29c3 (development build)
     - GDS, views, whole run SIGNOFF FAIL (slack: one scan hold path at FF,
       -1.4 ps)
     - +8.6 (signoff, SS, func)
     - 0.0
     - -1.4 (FF)
     - 0
     - 0 router markers after both ECO rounds, 0 deck markers
     - 3 clock buffers added to C2's database
     - c3_compact.rst
   * - C4 compact derivative: clock ECO round ahead of the hold ECO, final
       report, GDS and views
     - 30c555f (development build; views f5039ad)
     - GDS, views, whole run SIGNOFF PASS; own scripts pass but the stage
       table (E0 at 68%, in tb/pending)
     - +8.6 (signoff, SS, func; shift +8.9)
     - 0.0
     - +4.3 (FF)
     - 0
     - 0 router markers after both ECO rounds, 0 deck markers
     - 3 clock buffers and 6 hold-ECO cells on C2's routed database
     - c4_compact.rst
   * - R15 release run of release 1.2: make signoff from a fresh checkout
       (three configurations), then --release for the three
     - b6ea939 (release 1.2)
     - GDS of the three configurations, make signoff (three SIGNOFF PASS;
       exit 2 on the derivative's stage table) and signoff run --release
       for the three (SIGNOFF PASS)
     - +32.3 (1.0), +8.6 (derivative) (signoff, SS)
     - 0.0
     - +3.6 (FF, 1.0), +3.9 (ECO), +4.3 (derivative)
     - 0
     - 0 router markers, 0 deck markers
     - 1.0's database bit for bit; the derivative's C4's bit for bit
     - r15_release.rst
   * - R16 release run of release 1.2.1: make signoff RELEASE=1 from a fresh
       checkout (three configurations, release runs as the whole runs)
     - 4e31b05 (release 1.2.1)
     - GDS of the three configurations, three release runs (SIGNOFF PASS;
       lock in a run of its own); exit 2 on the derivative's stage table
     - +32.3 (1.0), +8.6 (derivative) (signoff, SS)
     - 0.0
     - +3.6 (FF, 1.0), +3.9 (ECO), +4.3 (derivative)
     - 0
     - 0 router markers, 0 deck markers
     - 1.0's database and the derivative's bit for bit as in R15
     - r16_release.rst
   * - L1 first implementation of the low-power derivative
     - development build before the release 1.3 work landed
     - detailed routing; clock ECO stopped (DRT-1231)
     - +2.9 (global route, SS, estimated)
     - 0.0
     - n/a
     - 0
     - 0 router markers after detailed routing
     - n/a
     - l1_lp.rst
   * - L2 low-power derivative to GDS, whole signoff run
     - development build, 240f648 to c32bb4a
     - GDS; SIGNOFF FAIL on slew at SS (9 lane 3 pins, 348.4 ps) and on the
       uncommitted views; 50.46 mW; own stage and fanout tables fail
     - +30.9 (signoff, SS)
     - 0.0
     - +6.7 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 12,716
     - l2_lp.rst
   * - R17 the port handshake mend: make signoff from a fresh checkout
       (release 1.0, its ECO and the compact derivative; development run)
     - 1a8154d
     - GDS and whole runs: release 1.0 and the ECO SIGNOFF OPEN (size); the
       compact derivative SIGNOFF FAIL on slew at SS (2 lane 3 pins, 0.337 ns)
       after its chain was run again, the kernel having ended its router
     - +15.9 (1.0 and ECO), +5.4 (derivative) (signoff, SS)
     - 0.0
     - +2.9 (FF, 1.0), +3.3 (ECO), +3.6 (derivative)
     - 0
     - 0 router markers, 0 deck markers
     - 12,655 (1.0), 12,656 (ECO), 12,722 (derivative)
     - r17_mend.rst
   * - C5 the compact derivative's slew round on R17's build, whole signoff
       runs (development run)
     - 91aec94 (stages before the round from 1a8154d, same keys)
     - GDS and whole runs: no pin over the slew limit; first whole run SIGNOFF FAIL only on
       the ``tb/pending`` row of the miss, since removed; the second was cut
       off before its verdict
     - +5.4 (signoff, SS)
     - 0.0
     - +3.7 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 12,722
     - c5_compact.rst
   * - R18 release run of the mended RTL, release 1.0 and the ECO of release
       1.1: make signoff RELEASE=1 from a fresh checkout
     - e208124
     - GDS and release runs: SIGNOFF FAIL on the size check alone (nothing
       may be open in a release run); every other check passed, databases
       and views as in R17
     - +15.9 (signoff, SS)
     - 0.0
     - +2.9 (FF, 1.0), +3.3 (FF, ECO)
     - 0
     - 0 router markers, 0 deck markers
     - 12,655 (1.0), 12,656 (ECO)
     - r18_release.rst
   * - C6 the compact derivative's chain from its routing on, with the slew
       round, and its whole run: make signoff CONFIGS=dpd_adapter_compact from
       a fresh clone (development run)
     - 7c099b8 (stages up to the tree from 8c41718, same keys)
     - GDS and whole run: SIGNOFF OPEN on the size alone, 29 checks passed;
       database bit for bit C5's, views byte for byte the committed ones
     - +5.4 (signoff, SS)
     - 0.0
     - +3.7 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 12,722
     - c6_compact.rst
   * - C7 release run of the compact derivative on the mended RTL: make
       signoff RELEASE=1 CONFIGS=dpd_adapter_compact from a fresh clone, on
       C6's build
     - 34c1b95 (every stage key C6's)
     - GDS and release run: SIGNOFF FAIL on the size check alone (nothing
       may be open in a release run), 30 checks passed; database and views
       as in C6
     - +5.4 (signoff, SS)
     - 0.0
     - +3.7 (FF)
     - 0
     - 0 router markers, 0 deck markers
     - 12,722
     - c7_compact_release.rst
