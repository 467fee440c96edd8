# Munnar-CDEC

Munnar-CDEC is the column decimator of a 4,096-column industrial X-ray CMOS sensor, in IHP SG13G2 at
140 MHz. Each column's second-order incremental delta-sigma modulator converts a row's reset level and then
its signal level; the decimator turns the two bitstreams into one gain- and offset-corrected 16-bit value per
column and streams the row out on a 64-bit AXI4-Stream with a row header. The top level `cdec_top` holds four
identical hardened partitions `cdec_part` (1,024 columns each, four SRAM macros each), four line buffers, the
sequencer, the readout, memory BIST for all 20 macros and the master of a daisy-chained register ring on its
own 20 MHz clock.

![Routed top](doc/images/cdec_top_final.png)

[The 160 MHz grade's routed top](doc/images/cdec_top_g160.png) (release 2.0's top, built in a fresh clone
of commit 8dedb2a, drawn as `make GRADE=g160 top-final-picture` draws it) has two pairs of TopMetal2 buses
across the logic strip and a third across the line buffers' band.

The routed top of release 1.2 (`make top-spares-picture` on the databases of the release 1.2 run of commit
7f31628): the four partitions in a row, the line buffers and the logic strip in the north band, the
TopMetal2 straps down each partition's south spine, and the band's free rows filled with decap (pale
yellow). [The partition](doc/images/cdec_part_spares.png) (`make part-spares-picture`) shows its 20 spare
clusters in magenta between the macro rows.

## Status

**Release 2.0, the 160 MHz grade, is commit 8dedb2a** (section The 160 MHz grade below). Release 1.2
stays the 140 MHz grade.

**Release 1.2 is commit 7f31628.** It adds spare-cell clusters and decap to both levels as an ECO on
release 1.1's final databases (specification, section ECO readiness; run record Spare cells and decap on
the release 1.1 layouts). In a fresh clone of 7f31628 with an empty build folder and home, `make signoff`
rebuilt releases 1.0 and 1.1 and then 1.2 at both levels and passed, every own check included, and
`signoff run --release` gave `SIGNOFF PASS` at both levels (run record Release 1.2). The figures below come
from that run. A first release run of commit 7231365 built the same layouts and failed only the project's
EM check at the top, which judged rail current in a cell's pin finger at the finger's width; 7f31628
changes that check (run record EM check: rail current through pin fingers).

- **`cdec_part` is signed off**: `SIGNOFF PASS cdec_part` (33 checks in the release run). The stage added
  402 cells in 20 clusters (2.55% of the standard-cell area), removed, resized and moved none and rerouted
  285 nets; 15,191 decap cells fill 89% of the free rows. Setup +0.757 ns, hold +0.045 ns.
- **`cdec_top` is signed off**: `SIGNOFF PASS cdec_top` (33 checks in the release run). 450
  cells in 23 clusters (2.54%), none moved, 287 nets rerouted; 83,852 decap cells fill 98% of the free
  rows. Setup +0.302 ns, hold +0.116 ns. The top's sign-off leaves out the kit's extra DRC rules, as at a
  release, since with the decap they ran for hours; they passed on the same top layout in a working-tree
  run.
- **A metal-only change works**: the drill builds release 1.1's partition change from spares alone on
  release 1.0's partition with the same clusters, and `SIGNOFF PASS cdec_part_drill` keeps the base layers
  (0 cells added, removed or moved; run record Metal-only ECO drill). It is a drill, not a release.
- **Clock gates**: a check on the RTL bench requires every gated clock to pulse exactly in the cycles that
  its enable, test enable or reset asks for. It catches sign-off's surviving clock-gate mutant, which sign-off
  itself still counts, since its bench may see only the ports (verification plan, section Clock gates).
- **Own checks**: scan shift, X check, latency, BIST on the final netlists, random start, clock gates, EM,
  IR sum, trunks, clock balance, TM2.bR, channels and flat timing in every mode pass on the final layouts,
  and the hand-off is built from them.
- **Open**: a capture cycle that pulses both clocks is not timed. At N = 2 the sink may stall only 242
  cycles a row (64,754 at N = 128), since the header waits for the row's end. The tree builder does not
  take the partitions' insertion delay with the H-trees in place. Mutant survivors are listed in the
  verification plan.

RTL freeze is declared at commit 5dff213. Two RTL changes came after it, each named by the failing tests
that called for it: the clock gates are held open while their block's reset is asserted (commit ec984b5,
release 1.0), and the late-error fix of release 1.1, kept as `eco/late_error.patch`.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | `7816f47` (sources of `6aa8aa0`), README completed in `df31efe` | both levels built from the RTL frozen at `5dff213` with one fix (`ec984b5`); `make signoff` from a fresh clone and `signoff run --release` gave `SIGNOFF PASS` at both levels (run record Release 1.0) |
| 1.1 | `43e63ea` (sources), records after it | a functional ECO on release 1.0's final databases: every column interface error flags its own row's header (design review row 27), and scan capture has a timing mode (row 29) |
| 1.2 | `7f31628` (sources), records after it | spare-cell clusters and decap in both levels, an ECO on release 1.1's final databases; no function change. The first release run, of `7231365`, failed the EM check that `7f31628` corrects |
| 2.0 | `8dedb2a` (sources), records after it | the 160 MHz grade (6.25 ns), rebuilt from release 1.1's RTL with the clock-gated output register at both levels; partition from a fresh clone of `bb241a9` (same partition inputs), top from a fresh clone of `8dedb2a` after the first top missed the EM bar; `signoff run --release` gave `SIGNOFF PASS` at both levels (run record 160 MHz grade: build and sign-off from a fresh clone) |

Releases 1.0 and 1.1 stay buildable: `rtl/` and the flow are as released, `make signoff` builds release 1.0
first, release 1.1 is the patch `eco/late_error.patch` (applied by `make eco-rtl` to a copy in
`build/eco/rtl`) with `flow/eco/` run on release 1.0's final databases, and release 1.2 is
`flow/eco/spares.tcl` run on release 1.1's. Each release's sign-off configuration is in its commit.

| Target | Specification | Measured (release 1.2) | Run |
|---|---|---|---|
| Clock, setup | 140 MHz (7.1428 ns) at 1.08 V 125 C with 5% OCV | partition +0.757 ns; top +0.302 ns in func and mbist; flat +0.302 ns | release 1.2 sign-off runs, `check-flat-timing` |
| Hold, fast corner too | no negative slack | partition +0.045 ns; top +0.116 ns; flat +0.053 ns, every mode, capture included | same |
| Scan capture | timed (test mode opens the clock gates and bypasses the reset synchronizers) | capture mode at both levels: setup +16.49 ns (partition), hold +0.045 ns (partition) and +0.116 ns (top) at the fast corner | same |
| Port budgets | 2.9 ns south, 3.6 ns north, 22 ns ring | both levels pass sign-off's sdc, clocks and slack checks | release 1.2 sign-off runs |
| Partition latency | 10 cycles (14 with two gain lanes) | 10, first result at S+7, on RTL and on the final partition netlist | `check-latency` |
| Throughput | at most 66,560 cycles a row at N = 128 | 66,560 cycles between headers, 2,103 rows/s | workload run, `FIGURE row_cycles` |
| Column interface errors | each flags its row's header | every case of `col_error` at four and two gain lanes | bench |
| Cells | about 15,000 a partition and 10,000 at the top | partition 14,893 synthesized, 17,939 placed with 402 spares; top 6,572 synthesized, 12,281 placed with 450 spares; 84,037 placed in all | release 1.2 sign-off runs |
| Utilization | 52% in partitions, die at most 881,572 um² | 51.5% without the spares, 52.8% with them; die 881,571.6 um² | `cdec_part` release 1.2 sign-off run |
| Spare cells | (release 1.2) 1 to 3% of each level's standard-cell area, spread over it | partition 20 clusters, 6,225 um² (2.55%); top 23 clusters, 6,989 um² (2.54%); every spare within 67 um of its cluster's centre | spares stage of the release run |
| Decap | (release 1.2) the kit's decap in the free rows, DRC clean | partition 15,191 cells, 89% of the free row area, 496 pF (typical); top 83,852 cells, 98%, 2.93 nF; DRC clean at both levels | spares stage, `make decap-cap`, sign-off drc |
| Channels between partitions | at most 30 um | 29.84 um each | `check-channels` |
| Static IR drop | 2% per rail at 1.25 x peak, both levels | 0.46% (VDD) and 0.40% (VSS) summed over both levels | `check-ir-sum` |
| Supply EM | under 60% of the LEF's DC limit at 1.25 x peak | top Metal1 52% (VSS) and 41% (VDD), TopVia2 24%; partition Metal1 16%. On the same currents `check-em` of later commits, which also counts Metal1 across and along a rail inside touching pin shapes as rail current, reads 54.9% (VSS) | `check-em` on the release run's sign-off currents |
| Peak power | estimate about 300 mW in all | 273.9 mW over the last-sweep window (247.7 mW in the macros, each partition at 53.2 mW) | `cdec_top` sign-off run |
| Clock trunks | twice default width and spacing, near and far balanced | every trunk segment at twice the default width on Metal3 to Metal5 but 56 pin-access tapers on Metal2 (at most 2.02 um beyond the pin); clk at the four partitions' pins 1.128 to 1.152 ns, ring_clk 2.174 to 2.220 ns (slow) | `check-trunk`, `check-clock-balance` |
| TM2.bR | 5 um between wide TopMetal2 lines | no violation (42 TopMetal2 polygons) | `check-tm2` |
| Scan | 8 chains a level, balanced within 10% | partition 8 chains of 178 to 182 cells, top 8 of 289 to 296 and the 32 partition chains through its ports; free spare flops stay off the chains; shift simulation passes on both final databases | `check-scan` |
| Memory BIST | passes on every macro in the final netlists | all 20 macros pass on the final netlists of both levels, and an injected fail is seen | `check-bist-netlist` |
| Function | bench, 90% coverage, mutant bars | 12 runs pass at each level; lines 98.4% and branches 97.0% (partition), 98.2% and 97.3% (top); mutants pass; gate-level runs pass from every start | release 1.2 sign-off runs |
| DRC, LVS | clean | both levels clean (KLayout deck, no waiver) | release 1.2 sign-off runs |

## The 160 MHz grade (release 2.0)

The 160 MHz grade is the same block at 6.25 ns (2,404 rows/s), rebuilt from its own RTL at both levels on
the same outline, pins, latency and EM bar. Its RTL is release 1.1's with one change,
`eco/g160/out_stage.patch`, which clocks the readout's 66-bit output register through a gate enabled by its
load condition, so that `m_axis_tready` reaches three pins instead of 66 load muxes. `make g160-rtl` applies
it to a copy in `build/g160/rtl`, and every flow target runs for the grade with `GRADE=g160`; `make
g160-signoff` builds and signs off both levels and runs the own checks and the hand-off on them (about 3.5
hours on 15 cores). The plan is in the specification, section The 160 MHz grade, and the records are the run
records Estimate of the 160 MHz grade on release 1.2's layouts, 160 MHz grade: clock-gated output register,
160 MHz grade: band supply grid, 160 MHz grade: first build of both levels and 160 MHz grade: build and
sign-off from a fresh clone. Release 1.2 above stays the 140 MHz hand-off, and its sources are unchanged in
effect: every grade setting is behind `GRADE=g160`, and `make signoff` in a fresh clone of d5a2608 rebuilt
releases 1.0 to 1.2 to final DEF files equal line for line to release 1.2's and passed.

**Release 2.0 is commit 8dedb2a.** Its partition comes from a fresh clone of bb241a9 (`make g160-signoff
SIGNOFF_FLAGS=--record`, empty build folder and home), whose partition inputs are those of 8dedb2a; its top
was built again in a fresh clone of 8dedb2a on that partition, after the first top missed the EM bar, with a
third pair of TopMetal2 buses. The commits after 8dedb2a add records, documents and the README. The figures
below come from those builds and their release runs (run record 160 MHz grade: build and sign-off from a
fresh clone).

- **`cdec_part_g160` is signed off**: `SIGNOFF PASS cdec_part_g160` in the fresh clone (30 checks) and in
  `signoff run --release` (32 checks, lock, faults and record included). Setup +0.149 ns, hold +0.016 ns.
  A scripted stage after the ECO mended the last 12 coefficient-memory hold endpoints with delay cells.
- **`cdec_top_g160` is signed off**: `SIGNOFF PASS cdec_top_g160` (30 checks, levels, lvs and drc judging
  the signed-off partition) and `signoff run --release` (32 checks). Setup +0.248 ns, hold +0.056 ns,
  313.2 mW at peak.
- **Own checks**: scan, X check, latency (10 and 14 cycles, and 10 on the final netlist), BIST on the final
  netlists, random start, clock gates, TM2.bR, trunks, channels, clock balance, EM, IR sum and flat timing
  in every mode and corner pass on the grade's final layouts, and the hand-off is written
  (`build/g160/handoff`).
- **EM took a second grid**: the first top (bb241a9) read 75% of the LEF's DC limit on 14 VSS Metal1 rail
  segments in the decap rows between line buffers 0 and 1, over the 60% bar, though it passed sign-off and
  `--release`. The third bus pair across the line buffers' band brings the rebuilt top to 54% (VSS) and 35%
  (VDD) on Metal1.
- **Not run**: the whole grade built again from one fresh clone of 8dedb2a (the top was rebuilt on the
  first clone's partition), and the kit's extra DRC rules at the top (left out, as at release 1.2's
  release).

| Target | Specification (grade) | Measured | Run |
|---|---|---|---|
| Clock, setup | 6.25 ns at 1.08 V 125 C with 5% OCV | partition +0.149 ns, top +0.248 ns; flat over both levels +0.171 ns | grade sign-off runs (partition bb241a9, top 8dedb2a); `make g160-physical` |
| Hold, fast corner too | no negative slack | partition +0.016 ns, top +0.056 ns; flat +0.018 ns | same |
| Port budgets | 2.9 ns south, 3.6 ns north, 22 ns ring | met in every mode at every corner (sign-off's slack) | same |
| Partition latency | 10 cycles (14 with two gain lanes) | 10 and 14 on the RTL, 10 on the final netlist | `make g160-checks` |
| Throughput | 66,560 cycles a row, 2,404 rows/s | 66,560 cycles between headers | sign-off bench |
| Function | locked bench, 90% coverage, mutant bars | lines 98.4% and 98.2%, branches 97.0% and 97.3%, mutants within the bars at both levels | sign-off runs |
| Outline | partition at most 881,572 um2, channels 30 um | 881,572 um2, widest channel 29.84 um | sign-off size; channels check |
| Peak power | (estimate 313 mW) | 313.2 mW for the block, 61.0 mW a partition | top and partition sign-off |
| Static IR drop | 2% per rail at 1.25 x peak | 0.53% (VDD) and 0.46% (VSS) over both levels | `make g160-physical` (IR sum) |
| Supply EM | under 60% at 1.25 x peak on every strap, via and rail | top VSS Metal1 54%, VDD Metal1 35%, TopVia2 28%; partition 20% at most (the first top, bb241a9, read 75%) | EM check (`make g160-physical`) |
| Trunks, scan, BIST | twice default width and spacing; 8 chains a level within 10%; BIST on every macro | pass | `make g160-checks`, `make g160-physical` |
| Spares and decap | a cluster by the column interface; spare clock and reset near their cluster | 22 clusters in the partition (one at the column interface's 47 registers, one spare clock moved to a leaf 96 um away), 25 at the top; decap 89.0% and 98.2% of the free rows | build logs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface specification, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog RTL as released in 1.0, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | release 1.1's change to the RTL, as a patch that `make eco-rtl` applies to a copy |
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
both levels on release 1.1's RTL (made by `make eco-rtl`) and on the 160 MHz grade's RTL (`make g160-rtl`),
the clock gate check and the two-lane test on both, the flow
of `cdec_part` through global placement with its checks, the floorplan and scan check of the placed
partition (and its fault self-test), and `signoff run --early` on the placed partition and on the top
synthesized from release 1.1's RTL. `.ci/run` installs what it needs and calls it. Other targets: `make
place` (both levels through placement), `make part-timing`, `make top-timing`, `make part-picture`.

`make signoff` rebuilds both levels from a clean checkout: release 1.0 to GDS (the partition with its ECO
and views, the top with its ECO on those views), then release 1.1's functional ECO on both final databases
(`make eco-rtl eco-synth part-eco-functional part-eco-final part-eco-views top-eco-functional
top-eco-final`), then release 1.2's spares and decap (`make part-spares part-spares-final part-spares-views
top-spares top-spares-final top-spares-views`). It runs `signoff` on each level (the partition's beside the
top's build), the project's own checks (`make check-all`, `make check-physical`) and the hand-off (`make
handoff`: GDS, LEF, Liberty, netlists, SPEF, SDC per mode, pin orders for the column-array and readout
neighbours, IR and EM reports, the spare cells with their places, the BIST log, each view checked against
its source; `make handoff-faults` shows each hand-off check fail on a planted fault). `make signoff
SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It takes about 2 hours 20 minutes on 15 cores and runs
outside CI (run records Release 1.0, 1.1 and 1.2). The metal-only ECO drill stays outside it: `make
part-drill-start part-drill part-drill-final signoff-drill`. `make decap-cap` gives the decap cells'
capacitance.
