# Munnar-CDEC

Munnar-CDEC is the column decimator of a 4,096-column industrial X-ray CMOS sensor, in IHP SG13G2 at
140 MHz. Each column's second-order incremental delta-sigma modulator converts a row's reset level and then
its signal level; the decimator turns the two bitstreams into one gain- and offset-corrected 16-bit value per
column and streams the row out on a 64-bit AXI4-Stream with a row header. The top level `cdec_top` holds four
identical hardened partitions `cdec_part` (1,024 columns each, four SRAM macros each), four line buffers, the
sequencer, the readout, memory BIST for all 20 macros and the master of a daisy-chained register ring on its
own 20 MHz clock.

![Routed top](doc/images/cdec_top_final.png)

The routed top after release 1.1's ECO (`make top-eco-picture`, from the release 1.1 run of commit 43e63ea):
the four partitions in a row, the line buffers and the logic strip in the north band, the TopMetal2 straps
down each partition's south spine. The ECO added 90 cells to the top and 10 to each partition, and moved
none.

## Status

**Release 1.1 is commit 43e63ea**: its sources, flow and sign-off configuration were built and signed off,
and the commits after it change only the hand-off's sources check, the records and the documents. In a
fresh clone of 43e63ea with an empty build folder, `make signoff` rebuilt release 1.0 at both levels (its
final DEF and netlists equal release 1.0's byte for byte), carried the ECO into both final databases, and
passed every sign-off run and own check in 1 hour 50 minutes. It failed only in the hand-off, whose sources
check did not expand the configuration's `$part_views`; after that fix (commit 75e3dcc) `make handoff` in
the same clone passed. `signoff run --release` then gave `SIGNOFF PASS` at both levels, with the ECO
declared under `[frozen]` and `equiv` proving each final netlist against the patched RTL resynthesized (run
record Release 1.1). The figures below come from that run.

- **`cdec_part` is signed off**: `SIGNOFF PASS cdec_part` (33 checks in the release run). The ECO added
  10 cells, removed 4, resized none, moved none and rerouted 103 nets. Hold at the fast corner rose from
  +0.032 to +0.045 ns, since the ECO repaired hold from the parasitics of its own routing.
- **`cdec_top` is signed off**: `SIGNOFF PASS cdec_top` (33 checks in the release run). The ECO added 90
  cells, removed 21, resized none, moved none and rerouted 294 nets, and hold at the fast corner rose from
  +0.050 to +0.115 ns. The top takes its own change and the partition's new views. The partition's pins
  are unchanged, so the top's floorplan and H-trees stand, and its trunks were routed again on their rule.
- **Function**: every column interface error flags the header of its own row, which now leaves once the
  row has ended (interface specification, section Column interface). The bench's `col_error` run injects
  errors in every part of a row at four and two gain lanes; it fails on release 1.0's RTL and passes on
  release 1.1's (run record Late column interface errors on release 1.0 and 1.1).
- **Scan capture is timed** at both levels in a mode of its own, one clock pulsed per capture cycle
  (integration notes, section Scan).
- **The project's own checks pass on the final layouts of both levels**: scan shift, X check, latency, BIST
  on the final netlists, random start, EM on every layer and via, IR sum, trunks, clock balance, TM2.bR,
  channels and flat timing in every mode, capture included. The hand-off views are built and checked
  against their sources.
- **Open**: a capture cycle that pulses both clocks is not timed. At N = 2 the sink may stall only 242
  cycles a row, since the header waits for the row's end. The tree builder does not take the partitions'
  insertion delay with the H-trees in place, so stages after the band buffers match the band's registers
  to it instead. Mutant survivors are listed in the verification plan.

RTL freeze is declared at commit 5dff213. Two RTL changes came after it, each named by the failing tests
that called for it: the clock gates are held open while their block's reset is asserted (commit ec984b5,
release 1.0), and the late-error fix of release 1.1, kept as `eco/late_error.patch`.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | `7816f47` (sources of `6aa8aa0`), README completed in `df31efe` | both levels built from the RTL frozen at `5dff213` with one fix (`ec984b5`); `make signoff` from a fresh clone and `signoff run --release` gave `SIGNOFF PASS` at both levels (run record Release 1.0) |
| 1.1 | `43e63ea` (sources), records after it | a functional ECO on release 1.0's final databases: every column interface error flags its own row's header (design review row 27), and scan capture has a timing mode (row 29) |

Release 1.0's layouts stay buildable: `rtl/` and the flow are as released, `make signoff` builds them first,
and release 1.1 is the patch `eco/late_error.patch`, applied by `make eco-rtl` to a copy in `build/eco/rtl`,
with the ECO scripts in `flow/eco/` run on release 1.0's final databases. Earlier notes named a tag `v1.0`,
which the repository does not carry; the commits above name each release.

| Target | Specification | Measured (release 1.1) | Run |
|---|---|---|---|
| Clock, setup | 140 MHz (7.1428 ns) at 1.08 V 125 C with 5% OCV | partition +0.747 ns; top +0.306 ns in func and mbist; flat +0.306 ns | release 1.1 sign-off runs, `check-flat-timing` |
| Hold, fast corner too | no negative slack | partition +0.045 ns; top +0.115 ns; flat +0.048 ns, every mode, capture included | same |
| Scan capture | timed (test mode opens the clock gates and bypasses the reset synchronizers) | capture mode at both levels: setup +16.49 ns (partition), hold +0.045 ns (partition) and +0.115 ns (top) at the fast corner | same |
| Port budgets | 2.9 ns south, 3.6 ns north, 22 ns ring | both levels pass sign-off's sdc, clocks and slack checks | release 1.1 sign-off runs |
| Partition latency | 10 cycles (14 with two gain lanes) | 10, first result at S+7, on RTL and on the final partition netlist | `check-latency` |
| Throughput | at most 66,560 cycles a row at N = 128 | 66,560 cycles between headers, 2,103 rows/s | workload run, `FIGURE row_cycles` |
| Column interface errors | each flags its row's header | every case of `col_error` at four and two gain lanes | bench |
| Cells | about 15,000 a partition and 10,000 at the top | partition 14,893 synthesized, 17,537 placed; top 6,572 synthesized, 11,831 placed; 81,979 placed in all | release 1.1 sign-off runs |
| Utilization | 52% in partitions, die at most 881,572 um² | 51.5%, die 881,571.6 um² | `cdec_part` release 1.1 sign-off run |
| Channels between partitions | at most 30 um | 29.84 um each | `check-channels` |
| Static IR drop | 2% per rail at 1.25 x peak, both levels | 0.46% (VDD) and 0.41% (VSS) summed over both levels | `check-ir-sum` |
| Supply EM | under 60% of the LEF's DC limit at 1.25 x peak | worst top Metal1 37% of the LEF's DC limit, TopVia2 24%, partition Metal1 23%; the 60% allowance is met on every layer and via of both levels | `check-em` on the sign-off currents |
| Peak power | estimate about 300 mW in all | 271.5 mW over the last-sweep window (245.8 mW in the macros, each partition at 52.7 mW) | `cdec_top` sign-off run |
| Clock trunks | twice default width and spacing, near and far balanced | every trunk segment at twice the default width on Metal3 to Metal5 but 56 pin-access tapers on Metal2 (at most 2.02 um beyond the pin); clk at the four partitions' pins 1.129 to 1.151 ns, ring_clk 2.174 to 2.220 ns (slow) | `check-trunk`, `check-clock-balance` |
| TM2.bR | 5 um between wide TopMetal2 lines | no violation (42 TopMetal2 polygons) | `check-tm2` |
| Scan | 8 chains a level, balanced within 10% | partition 8 chains of 178 to 182 cells, top 8 of 289 to 296 and the 32 partition chains through its ports; shift simulation passes on both final databases | `check-scan` |
| Memory BIST | passes on every macro in the final netlists | all 20 macros pass on the final netlists of both levels, and an injected fail is seen | `check-bist-netlist` |
| Function | bench, 90% coverage, mutant bars | 12 runs pass at each level; lines 98.4% and branches 97.0% (partition), 98.2% and 97.3% (top); mutants pass; gate-level runs pass from every start | release 1.1 sign-off runs |
| DRC, LVS | clean | both levels clean (KLayout deck, no waiver) | release 1.1 sign-off runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface specification, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog RTL as released in 1.0, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `eco/` | release 1.1's change to the RTL, as a patch that `make eco-rtl` applies to a copy |
| `model/` | Python reference model and the generator of the test cases |
| `tb/`, `tests/` | self-checking top-level testbench, two-lane test, model tests, case files (`tests/cases/`, generated) |
| `flow/` | synthesis, scan, floorplan, power grid, placement scripts per block, constraints by mode (`flow/sdc/`), the functional ECO (`flow/eco/`) |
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
both levels on release 1.1's RTL (made by `make eco-rtl`), the flow of `cdec_part` through global placement
with its checks, the floorplan and scan check of the placed partition (and its fault self-test), and
`signoff run --early` on the placed partition and on the top synthesized from release 1.1's RTL. `.ci/run` installs what it needs and calls it. Other targets: `make place` (both levels
through placement), `make part-timing`, `make top-timing`, `make part-picture`.

`make signoff` rebuilds both levels from a clean checkout: release 1.0 to GDS (the partition with its ECO
and views, the top with its ECO on those views), then release 1.1's functional ECO on both final databases
(`make eco-rtl eco-synth part-eco-functional part-eco-final part-eco-views top-eco-functional
top-eco-final top-eco-views`). It runs `signoff` on each level (the partition's beside the top's build),
the project's own checks (`make check-all`, `make check-physical`) and the hand-off (`make handoff`: GDS,
LEF, Liberty, netlists, SPEF, SDC per mode, pin orders for the column-array and readout neighbours, IR and
EM reports, the BIST log, each view checked against its source; `make handoff-faults` shows each hand-off
check fail on a planted fault). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It takes
about 2 hours on 15 cores and runs outside CI (run records Release 1.0 and Release 1.1).
