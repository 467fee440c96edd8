# Munnar-CDEC

Munnar-CDEC is the column decimator of a 4,096-column industrial X-ray CMOS sensor, in IHP SG13G2 at
140 MHz. Each column's second-order incremental delta-sigma modulator converts a row's reset level and then
its signal level; the decimator turns the two bitstreams into one gain- and offset-corrected 16-bit value per
column and streams the row out on a 64-bit AXI4-Stream with a row header. The top level `cdec_top` holds four
identical hardened partitions `cdec_part` (1,024 columns each, four SRAM macros each), four line buffers, the
sequencer, the readout, memory BIST for all 20 macros and the master of a daisy-chained register ring on its
own 20 MHz clock.

![Routed top](doc/images/cdec_top_final.png)

The routed top (`make top-final-picture`, from the final database of the release 1.0 run, commit 6aa8aa0):
the four partitions in a row, the line buffers and the logic strip in the north band, the TopMetal2 straps
down each partition's south spine. Release 1.1's ECO adds 92 cells to these layouts and moves none.

## Status

RELEASE_STATUS

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | `6aa8aa0` (sources), records up to `df31efe` | both levels built from the RTL frozen at `5dff213` with one fix (`ec984b5`); `make signoff` from a fresh clone and `signoff run --release` gave `SIGNOFF PASS` at both levels (run record Release 1.0) |
| 1.1 | RELEASE11_COMMIT | a functional ECO on release 1.0's final databases: every column interface error flags its own row's header (design review row 27), and scan capture has a timing mode (row 29) |

Release 1.0's layouts stay buildable: `rtl/` and the flow are as released, `make signoff` builds them first,
and release 1.1 is the patch `eco/late_error.patch`, applied by `make eco-rtl` to a copy in `build/eco/rtl`,
with the ECO scripts in `flow/eco/` run on release 1.0's final databases. Earlier notes named a tag `v1.0`,
which the repository does not carry; the commits above name each release.

TARGET_TABLE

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
the top to GDS with its ECO), runs `signoff` on each (the partition's beside the top's build), the project's
own checks (`make check-all`, `make check-physical`) and the hand-off (`make handoff`: GDS, LEF, Liberty,
netlists, SPEF, SDC per mode, pin orders for the column-array and readout neighbours, IR and EM reports, the
BIST log, each view checked against its source; `make handoff-faults` shows each hand-off check fail on a
planted fault). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. It takes about 1.5 hours on 15 cores and runs
outside CI. A first run from a fresh clone, of commit 2d7e356, failed only on a pending row left from an old
hold miss (run record Top rebuild and sign-off); the run of release 1.0 passed (run record Release 1.0).
