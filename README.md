# Munnar-CDEC

Munnar-CDEC is the column decimator of a 4,096-column industrial X-ray CMOS sensor, in IHP SG13G2 at
140 MHz. Each column's second-order incremental delta-sigma modulator converts a row's reset level and then
its signal level; the decimator turns the two bitstreams into one gain- and offset-corrected 16-bit value per
column and streams the row out on a 64-bit AXI4-Stream with a row header. The top level `cdec_top` holds four
identical hardened partitions `cdec_part` (1,024 columns each, four SRAM macros each), four line buffers, the
sequencer, the readout, memory BIST for all 20 macros and the master of a daisy-chained register ring on its
own 20 MHz clock.

![Placed partition](doc/images/cdec_part_place.png)

The placed partition (commit 48b5f1e, `make part-picture`; the routed one keeps the same placement): accumulator
memories in the south row (mirrored, pins north), coefficient memories in the north row, the lanes in the
channel between them and the spine in the middle.

![Routed top](doc/images/cdec_top_final.png)

The routed top (`make top-final-picture`, generated from the final database of the run in the record Top,
routing, ECO and first sign-off): the four partitions in a row, the line buffers and the logic strip in the
north band, the TopMetal2 straps down each partition's south spine.

## Status

RTL freeze is declared at commit 5dff213, and both levels are built from that RTL. The partition's figures
come from its flow as of commit 5f8a3c4 and the top's from the flow as of commit decc970; the run records
in `runs/` give the reports behind them.

- **`cdec_part` is signed off at its own level**: `signoff run signoff/cdec_part.toml` gave `SIGNOFF PASS
  cdec_part` on the routed, filled and ECO'd partition (record Partition sign-off after the ECO).
- **`cdec_top` is routed, has its GDS and a complete sign-off run in every mode and corner, and is not
  signed off.** `signoff run signoff/cdec_top.toml` passed 28 checks, DRC and LVS among them, and failed
  two (run record Top, routing, ECO and first sign-off). Each miss is a row of `signoff/pending`:
  `gatesim` fails from its random start 2 with the first row of partition 3 wrong, a known artifact of
  the simulator's edge-only asynchronous clear, which stands as a `tool:` row with `make
  check-random-start` in its place; and hold misses by 0.6 ps on one scan input of partition 0 at the
  fast corner.
  A second full run with those rows in place gave `SIGNOFF OPEN cdec_top` (29 passed, `gatesim` and
  `slack` open), its figures within 2% of `runs/signoff.csv`.
- The project's own checks on the final layouts: scan shift, BIST on the final netlists, latency, X check,
  IR sum, TM2.bR, channels and clock slew pass; supply EM fails on 26 Metal1 rail segments of the band's first
  rows (up to 152% of the limit), the clock trunks have 159 of 772 routed segments at the default width on
  Metal2 where the router reaches a buffer's pin, and flat timing misses setup by 0.736 ns on two scan
  inputs into the partitions' ring-domain chains in func and mbist.
- **The design as a whole is therefore not signed off.** `make signoff` has not been run end to end.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 140 MHz (7.1428 ns) at 1.08 V 125 C with 5% OCV | partition +0.323 ns; top +0.108 ns in func and mbist | `cdec_part` and `cdec_top` sign-off runs |
| Hold, fast corner too | no negative slack | partition +0.011 ns; top -0.0006 ns on one scan input of partition 0 (fast), every other endpoint met | same |
| Port budgets | 2.9 ns south, 3.6 ns north, 22 ns ring | both levels pass sign-off's sdc, clocks and slack checks | sign-off runs |
| Partition latency | 10 cycles (14 with two gain lanes) | 10, first result at S+7, on RTL and on the final partition netlist | `check-latency` |
| Throughput | at most 66,560 cycles a row at N = 128 | 66,560 cycles between headers, 2,103 rows/s | workload run, `FIGURE row_cycles` |
| Cells | about 15,000 a partition and 10,000 at the top | partition 14,899 synthesized, 17,392 routed; top 6,535 synthesized, 11,921 routed (and 766 antenna diodes); 81,489 in all | flow and sign-off runs |
| Utilization | 52% in partitions | 53.3% after the partition's post-route ECO (52.4% before it): **open** | `cdec_part` sign-off run, `signoff/pending` |
| Channels between partitions | at most 30 um | 29.84 um each | `check-channels`, final top |
| Static IR drop | 2% per rail at 1.25 x peak, both levels | 0.64% (VDD) and 0.71% (VSS) summed over both levels | `check-ir-sum` on both sign-off runs |
| Supply EM | under 60% of the LEF's DC limit at 1.25 x peak | partition passes (Metal1 35% of the derated limit at worst); top Metal1 rails 113% (VDD) and 152% (VSS) at worst on 26 segments of the band's first rows, every other layer passes: **open** | `check-em` on the sign-off currents |
| Peak power | estimate about 300 mW in all | 275 mW in all over the last-sweep window (246 mW in the macros, the partitions counted at their own 52.7 mW each) | `cdec_top` sign-off run |
| Clock trunks | twice default width and spacing, near and far balanced | every trunk net carries the rule; 159 of 772 routed segments at the default width on Metal2 at buffer pins: **open**; clk at the partitions' pins 2.61 to 2.87 ns at the slow corner, partition 0 latest by 0.23 ns: **open** | `check-trunk`, run record |
| TM2.bR | 5 um between wide TopMetal2 lines | no violation on the final GDS (46 TopMetal2 polygons) | `check-tm2` |
| Scan | 8 chains a level, balanced within 10% | partition 8 of 179 to 180 cells, top 8 of 289 to 290 and the 32 partition chains through its ports; shift simulation passes on both final databases | `ci-floorplan`, `check-scan` |
| Memory BIST | passes on every macro in the final netlists | all 20 macros pass on the final netlists of both levels, and an injected fail is seen | `check-bist-netlist` |
| Function | bench, 90% coverage, mutant bars | 12 runs pass in about 10 s; lines 98.4%, branches 97.0%; mutants pass at both levels | sign-off runs |
| DRC, LVS | clean | partition clean; top LVS clean, DRC clean (KLayout deck, no waiver) | sign-off runs |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface specification, design review, verification plan, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `model/` | Python reference model and the generator of the test cases |
| `tb/`, `tests/` | self-checking top-level testbench, two-lane test, model tests, case files (`tests/cases/`, generated) |
| `flow/` | synthesis, scan, floorplan, power grid, placement scripts per block, constraints by mode (`flow/sdc/`) |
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
both levels, the flow of `cdec_part` through global placement with its checks, the floorplan and scan check
of the placed partition (and its fault self-test), and `signoff run --early` on the placed partition and the
synthesized top. `.ci/run` installs what it needs and calls it. Other targets: `make place` (both levels
through placement), `make part-timing`, `make top-timing`, `make part-picture`.

`make signoff` rebuilds both levels from a clean checkout (the partition to GDS with its ECO and views,
the top to GDS with its ECO), runs `signoff` on each, the project's own checks (`make check-all`,
`make check-physical`) and the hand-off (`make handoff`: GDS, LEF, Liberty, netlist, SPEF, SDC, pin orders
for the column-array and readout neighbours, IR and EM reports). It takes hours, runs outside CI, and has not
been run end to end; its steps have each been run on their own.
