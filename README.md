# Munnar-CDEC

Munnar-CDEC is the column decimator of a 4,096-column industrial X-ray CMOS sensor, in IHP SG13G2 at
140 MHz. Each column's second-order incremental delta-sigma modulator converts a row's reset level and then
its signal level; the decimator turns the two bitstreams into one gain- and offset-corrected 16-bit value per
column and streams the row out on a 64-bit AXI4-Stream with a row header. The top level `cdec_top` holds four
identical hardened partitions `cdec_part` (1,024 columns each, four SRAM macros each), four line buffers, the
sequencer, the readout, memory BIST for all 20 macros and the master of a daisy-chained register ring on its
own 20 MHz clock.

![Routed top](doc/images/cdec_top_final.png)

The routed top of release 1.3 (`make top-spares-picture` on the databases of the release 1.3 run): the four
partitions in a row, the line buffers and the logic strip in the north band, the TopMetal2 straps down each
partition's south spine, and the band's free rows filled with decap (pale yellow). [The
partition](doc/images/cdec_part_spares.png) (`make part-spares-picture`) shows its 21 spare clusters in
magenta between the macro rows. [The 160 MHz grade's routed top](doc/images/cdec_top_g160.png) (release
2.1, `make GRADE=g160 top-final-picture`) has two pairs of TopMetal2 buses across the logic strip and a
third across the line buffers' band.

## Status

**Release 1.3 (140 MHz) and release 2.1 (the 160 MHz grade) are commit 3bbd64e.** Both mend three faults of
releases 1.2 and 2.0 (design review rows 34 to 36): a core reset can no longer move a coefficient write to
another column, each domain's reset reaches the far end of a ring handshake only as a synchronous clear,
and the partitions' `mbist_en` pin is timed at speed in mbist mode. The RTL change is
`eco/reset_mend.patch`, applied after release 1.1's patch. Both grades were built again from that RTL at
both levels and signed off (run record Releases 1.3 and 2.1: reset mends, both grades built again). The
figures below come from those runs.

- **`cdec_part` is signed off**: `SIGNOFF PASS cdec_part` (32 checks) and `signoff run --release` (33
  checks, lock, faults and record included). Setup +0.535 ns, hold +0.026 ns,
  53.3 mW. The spares stage added 421 cells in 21 clusters (2.68% of the standard-cell area) and 15 antenna
  diodes, and moved, resized or removed none; 15,288 decap cells fill 88.8% of the free rows.
- **`cdec_top` is signed off**: `SIGNOFF PASS cdec_top` (32 checks, levels, lvs and drc judging the
  signed-off partition) and `signoff run --release` (33 checks). Setup +0.436 ns, hold +0.020 ns, 274.2 mW at peak. Its supply grid now
  has the grade's three pairs of TopMetal2 band buses, since the first build without them read 65% on VSS
  Metal1 in the EM check. The spares stage added 416 cells in 21 clusters (2.36%) and moved none; 83,800
  decap cells fill 98.3% of the free rows. The top's sign-off leaves out the kit's extra DRC rules, as at
  release 1.2.
- **`cdec_part_g160` and `cdec_top_g160` are signed off**: `SIGNOFF PASS` at both levels (section The
  160 MHz grade).
- **The mends**: `make check-reset` finds no coefficient-memory input driven by a flip-flop with an
  asynchronous clear, and no register of one clock domain cleared by the other domain's reset or fed by
  such a register, in both levels of both grades; on release 1.2's RTL it fails on both counts (`make
  check-reset-fault`). `make check-reset-order` times, on the final layouts at the slow and fast corners,
  that each far-end clear arrives before the toggle edge that the same reset makes (smallest margin 0.383 ns,
  the top's core order at the fast corner).
  The `mbist_en` path is timed in both levels' mbist mode at every corner: into the partition's collar
  setup +4.479 ns and hold +0.708 ns (slow), setup +5.241 ns and hold +0.253 ns (fast), and from the top's
  band register to the partition pins setup +4.009 ns and hold +1.891 ns (slow), setup +5.785 ns and
  hold +0.673 ns (fast).
- **Own checks**: scan shift, X check, latency, BIST on the final netlists, random start, clock gates, the
  reset checks, EM, IR sum, trunks, clock balance, TM2.bR, channels and flat timing in every mode pass on
  the final layouts and netlists of both grades, and the hand-off is built from them.
- **Open**: a capture cycle that pulses both clocks is not timed. At N = 2 the sink may stall only 242
  cycles a row (64,754 at N = 128), since the header waits for the row's end. The tree builder does not
  take the partitions' insertion delay with the H-trees in place. Mutant survivors are listed in the
  verification plan. The 140 MHz top's EM reads 59.7% of Metal1's limit on one VSS rail segment under the
  north bus, 0.3 points under the 60% bar, which the band buses did not relieve there. The coefficient
  port's decision flip-flop can go metastable when a reset lands in its window, which no check measures
  (run record Releases 1.3 and 2.1, section Weaknesses). The layouts were not
  built and signed off from one fresh clone of 3bbd64e (run record Releases 1.3 and 2.1, section Builds);
  a fresh clone rebuilt both 140 MHz levels with final DEF files equal line for line to the released ones.

RTL freeze is declared at commit 5dff213. Three RTL changes came after it, each named by the failing tests
or checks that called for it: the clock gates are held open while their block's reset is asserted (commit
ec984b5, release 1.0), the late-error fix of release 1.1, kept as `eco/late_error.patch`, and the reset
mends of release 1.3, kept as `eco/reset_mend.patch`.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | `7816f47` (sources of `6aa8aa0`), README completed in `df31efe` | both levels built from the RTL frozen at `5dff213` with one fix (`ec984b5`); `make signoff` from a fresh clone and `signoff run --release` gave `SIGNOFF PASS` at both levels (run record Release 1.0) |
| 1.1 | `43e63ea` (sources), records after it | a functional ECO on release 1.0's final databases: every column interface error flags its own row's header (design review row 27), and scan capture has a timing mode (row 29) |
| 1.2 | `7f31628` (sources), records after it | spare-cell clusters and decap in both levels, an ECO on release 1.1's final databases; no function change. The first release run, of `7231365`, failed the EM check that `7f31628` corrects |
| 2.0 | `8dedb2a` (sources), records after it | the 160 MHz grade (6.25 ns), rebuilt from release 1.1's RTL with the clock-gated output register at both levels; partition from a fresh clone of `bb241a9` (same partition inputs), top from a fresh clone of `8dedb2a` after the first top missed the EM bar; `signoff run --release` gave `SIGNOFF PASS` at both levels (run record 160 MHz grade: build and sign-off from a fresh clone) |
| 1.3 | `3bbd64e` (sources), records after it | the 140 MHz block built again from release 1.1's RTL with `eco/reset_mend.patch` (design review rows 34 to 36), with `mbist_en` timed in the partitions' mbist mode and the grade's band buses in the top's grid; spares and decap as in 1.2 (run record Releases 1.3 and 2.1: reset mends, both grades built again) |
| 2.1 | `3bbd64e` (sources), records after it | the 160 MHz grade built again with the same mends (same run record) |

`make signoff` builds release 1.3 and `make g160-signoff` release 2.1 from the current sources. The earlier
releases are built at their commits, or at 3b618b3, whose `make signoff` rebuilds releases 1.0 to 1.2 and
whose `make g160-signoff` builds release 2.0. The stages that only those releases need stay in the tree and
run at 3b618b3, outside the build and CI: release 1.1's functional ECO (`make eco-synth
part-eco-functional part-eco-final part-eco-views top-eco-functional top-eco-final`, with `flow/eco/`
but `spares.tcl` and the `apply.tcl` that it sources), the metal-only ECO drill (`mk/drill.mk`) and the grade's estimate on release 1.2's layouts
(`make g160-estimate`). Each release's sign-off configuration is in its commit.

| Target | Specification | Measured (release 1.3) | Run |
|---|---|---|---|
| Clock, setup | 140 MHz (7.1428 ns) at 1.08 V 125 C with 5% OCV | partition +0.535 ns; top +0.436 ns in func and mbist; flat +0.436 ns | release 1.3 sign-off runs, `check-flat-timing` |
| Hold, fast corner too | no negative slack | partition +0.026 ns; top +0.020 ns; flat +0.020 ns, every mode, capture included | same |
| Scan capture | timed (test mode opens the clock gates and bypasses the reset synchronizers) | capture mode at both levels: setup +17.24 ns (partition) and +21.07 ns (top) at the slow corner, hold +0.026 ns (partition) and +0.020 ns (top) at the fast corner | same |
| `mbist_en` at the partitions | timed in every mode at speed | mbist mode at both levels and every corner (figures in Status above) | release 1.3 sign-off runs |
| Reset crossings | a reset cuts an access but never moves it (interface specification, section Resets) | no coefficient-memory input from a flip-flop with an asynchronous clear, no register cleared by the other domain's reset or fed by one; each far-end clear ahead of its toggle edge by 0.383 ns, the top's core order at the fast corner | `check-reset`, `check-reset-order` |
| Port budgets | 2.9 ns south, 3.6 ns north, 22 ns ring | both levels pass sign-off's sdc, clocks and slack checks | release 1.3 sign-off runs |
| Partition latency | 10 cycles (14 with two gain lanes) | 10, first result at S+7, on RTL and on the final partition netlist | `check-latency` |
| Throughput | at most 66,560 cycles a row at N = 128 | 66,560 cycles between headers, 2,103 rows/s | workload run, `FIGURE row_cycles` |
| Column interface errors | each flags its row's header | every case of `col_error` at four and two gain lanes | bench |
| Cells | about 15,000 a partition and 10,000 at the top | partition 14,877 synthesized, 17,780 placed with 421 spares; top 6,524 synthesized, 12,254 placed with 416 spares; 65,982 logic cells in all | release 1.3 sign-off runs |
| Utilization | 52% in partitions, die at most 881,572 um² | die 881,571.6 um²; standard cells 242,703 um² before the spares, 249,202 um² with them | `cdec_part` release 1.3 sign-off run, spares stage |
| Spare cells | 1 to 3% of each level's standard-cell area, spread over it | partition 21 clusters, 6,499 um² (2.68%), every spare within 89.4 um of its cluster's centre; top 21 clusters, 6,508 um² (2.36%), within 56.2 um | spares stage of the release run |
| Decap | the kit's decap in the free rows, DRC clean | partition 15,288 cells, 88.8% of the free row area; top 83,800 cells, 98.3%; DRC clean at both levels | spares stage, sign-off drc |
| Channels between partitions | at most 30 um | 29.84 um each | `check-channels` |
| Static IR drop | 2% per rail at 1.25 x peak, both levels | 0.48% (VDD) and 0.39% (VSS) summed over both levels | `check-ir-sum` |
| Supply EM | under 60% of the LEF's DC limit at 1.25 x peak | top Metal1 59.7% (VSS, one rail segment at (1790.36, 789.63) um, 0.3 points under the bar) and 43% (VDD), TopVia2 24%; partition Metal1 18% | `check-em` on the release run's sign-off currents |
| Peak power | estimate about 300 mW in all | 274.2 mW over the last-sweep window (248.2 mW in the macros, each partition at 53.3 mW) | `cdec_top` sign-off run |
| Clock trunks | twice default width and spacing, near and far balanced | every trunk segment at twice the default width on Metal3 to Metal5 but 59 pin-access tapers on Metal2 (at most 2.03 um beyond the pin); clk at the four partitions' pins 1.143 to 1.157 ns, ring_clk 2.177 to 2.197 ns (slow) | `check-trunk`, `check-clock-balance` |
| TM2.bR | 5 um between wide TopMetal2 lines | no violation (48 TopMetal2 polygons) | `check-tm2` |
| Scan | 8 chains a level, balanced within 10% | partition 8 chains of 179 to 180 cells, top 8 of 290 to 291 and the 32 partition chains through its ports; free spare flops stay off the chains; shift simulation passes on both final databases | `check-scan` |
| Memory BIST | passes on every macro in the final netlists | all 20 macros pass on the final netlists of both levels, and an injected fail is seen | `check-bist-netlist` |
| Function | bench, 90% coverage, mutant bars | lines 98.4% and branches 97.0% (partition), 98.2% and 97.3% (top); mutants 27 of 30 caught at each level; gate-level runs pass from every start | release 1.3 sign-off runs, `check-random-start` |
| DRC, LVS | clean | both levels clean (KLayout deck, no waiver) | release 1.3 sign-off runs |

## The 160 MHz grade (release 2.1)

The 160 MHz grade is the same block at 6.25 ns (2,404 rows/s), rebuilt from its own RTL at both levels on
the same outline, pins, latency and EM bar. Its RTL is release 1.3's with one change,
`eco/g160/out_stage.patch`, which clocks the readout's 66-bit output register through a gate enabled by its
load condition, so that `m_axis_tready` reaches three pins instead of 66 load muxes. `make g160-rtl` applies
it to a copy in `build/g160/rtl`, and every flow target runs for the grade with `GRADE=g160`; `make
g160-signoff` builds and signs off both levels and runs the own checks and the hand-off on them. The plan is
in the specification, section The 160 MHz grade, and the records are the run records Estimate of the 160 MHz
grade on release 1.2's layouts, 160 MHz grade: clock-gated output register, 160 MHz grade: band supply grid,
160 MHz grade: first build of both levels, 160 MHz grade: build and sign-off from a fresh clone (release
2.0) and Releases 1.3 and 2.1: reset mends, both grades built again. Every grade setting is behind
`GRADE=g160`.

**Release 2.1 is commit 3bbd64e**, built by `make g160-signoff SIGNOFF_FLAGS=--record` (run record Releases
1.3 and 2.1, section Builds). The figures below come from that run.

- **`cdec_part_g160` is signed off**: `SIGNOFF PASS cdec_part_g160` (31 checks) and `signoff run --release` (32
  checks, lock, faults and record included). Setup
  +0.230 ns, hold +0.019 ns, 61.0 mW. The hold stage after the ECO mended 7 endpoints with delay cells.
- **`cdec_top_g160` is signed off**: `SIGNOFF PASS cdec_top_g160` (31 checks, levels, lvs and drc judging
  the signed-off partition) and `signoff run --release` (32 checks). Setup +0.188 ns, hold +0.040 ns, 312.6 mW at peak.
- **Own checks**: scan (partition 8 chains of 179 to 180 cells, top 8 of 290 to 291 and the 32 partition chains through its ports), X check, latency (10 and 14 cycles, and 10 on the final netlist), BIST on the final
  netlists, random start, clock gates, the reset checks (the order at least 0.509 ns ahead), TM2.bR,
  trunks, channels, clock balance (spread 0.047 ns), EM, IR sum and flat timing in every mode and corner pass
  on the grade's final layouts, and the hand-off is written (`build/g160/handoff`).
- **Not run**: the kit's extra DRC rules at the top (left out, as at release 1.2).

| Target | Specification (grade) | Measured | Run |
|---|---|---|---|
| Clock, setup | 6.25 ns at 1.08 V 125 C with 5% OCV | partition +0.230 ns, top +0.188 ns; flat over both levels +0.188 ns | grade sign-off runs; `make g160-physical` |
| Hold, fast corner too | no negative slack | partition +0.019 ns, top +0.040 ns; flat +0.020 ns (fast) | same |
| Port budgets | 2.9 ns south, 3.6 ns north, 22 ns ring | met in every mode at every corner (sign-off's slack) | same |
| Partition latency | 10 cycles (14 with two gain lanes) | 10 and 14 on the RTL, 10 on the final netlist | `make g160-checks` |
| Throughput | 66,560 cycles a row, 2,404 rows/s | 66,560 cycles between headers | sign-off bench |
| Function | locked bench, 90% coverage, mutant bars | lines 98.4% and 98.2%, branches 97.0% and 97.3%, mutants 27 of 30 caught at each level | sign-off runs |
| Outline | partition at most 881,572 um2, channels 30 um | 881,572 um2, widest channel 29.84 um | sign-off size; channels check |
| Peak power | (estimate 313 mW) | 312.6 mW for the block, 61.0 mW a partition | top and partition sign-off |
| Static IR drop | 2% per rail at 1.25 x peak | 0.52% (VDD) and 0.46% (VSS) over both levels | `make g160-physical` (IR sum) |
| Supply EM | under 60% at 1.25 x peak on every strap, via and rail | top VSS Metal1 53%, VDD Metal1 39%, TopVia2 28%, Metal5 24%; partition Metal1 17% at most | EM check (`make g160-physical`) |
| Trunks, scan, BIST | twice default width and spacing; 8 chains a level within 10%; BIST on every macro | pass: every trunk segment at twice the default width but pin-access tapers, chains as above, all 20 macros | `make g160-checks`, `make g160-physical` |
| Spares and decap | a cluster by the column interface; spare clock and reset near their cluster | 21 clusters in the partition (one at the column interface's 47 registers, two spare flops moved to a nearer leaf), 420 cells, 3.10% of the standard-cell area | build logs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface specification, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog RTL as released in 1.0, one module per file; SRAMs, clock gates and synchronizers behind wrappers; both grades are built from it with the patches in `eco/` |
| `eco/` | the changes to `rtl/` since release 1.0 as patches that `make eco-rtl` applies to a copy (release 1.1's late error fix, release 1.3's reset mends), and the 160 MHz grade's own patch (`eco/g160/`) |
| `model/` | Python reference model and the generator of the test cases |
| `tb/`, `tests/` | self-checking top-level testbench, two-lane test, model tests, case files (`tests/cases/`, generated) |
| `flow/` | synthesis, scan, floorplan, power grid, placement scripts per block, constraints by mode (`flow/sdc/`), the functional, spare-cell and metal-only ECOs (`flow/eco/`) |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configuration of both levels and the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the build machine: `signoff` (the project's sign-off command; only
`SIGNOFF PASS` counts as signed off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`).

## Test command

```
make ci
```

This runs the model tests, the two-lane test, `signoff run --only lock,design,bench,coverage,mutants` at
both levels on the current RTL (made by `make eco-rtl`) and on the 160 MHz grade's RTL (`make g160-rtl`),
the clock gate check and the two-lane test on both, the reset checks of the synthesized netlists and their
fault run on release 1.2's RTL, the flow of `cdec_part` through global placement with its checks, the
floorplan and scan check of the placed partition (and its fault self-test), and `signoff run --early` on
the placed partition and on the synthesized top. `.ci/run` installs what it needs and calls it. Other
targets: `make place` (both levels through placement), `make part-timing`, `make top-timing`, `make
part-picture`.

`make signoff` builds release 1.3 from a clean checkout: the partition from RTL to GDS with its ECO, hold
ECO and timing views (each corner in a session of its own), the top on those views to GDS with its ECO and
hold ECO, then the spares and decap stage on both final databases (`make part-spares part-spares-final
part-spares-views top-spares top-spares-final top-spares-views`). It runs `signoff` on each level (the
partition's beside the top's build), the project's own checks (`make check-all`, `make check-physical`)
and the hand-off (`make handoff`: GDS, LEF, Liberty, netlists, SPEF, SDC per mode, pin orders for the
column-array and readout neighbours, IR and EM reports, the spare cells with their places, the BIST log,
each view checked against its source; `make handoff-faults` shows each hand-off check fail on a planted
fault). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It runs outside CI (run record Releases 1.3 and 2.1:
reset mends, both grades built again). `make decap-cap`
gives the decap cells' capacitance.
