160 MHz grade: build and sign-off from a fresh clone
====================================================

Commit bb241a9 was cloned afresh into an empty folder under ``/var/cache`` with an empty build folder and
an empty home, and built and signed off there by ``make g160-signoff SIGNOFF_FLAGS=--record`` on 8 threads
a flow step and 4 jobs a sign-off run, with ``signoff`` 1.6d. ``make g160-signoff`` builds the grade's
partition, signs it off beside the top's build, signs off the top, and runs the grade's own checks, its
physical checks and its hand-off. The run started at 22:29:52; the steps' times are below.

The commits after bb241a9 up to ca333ff change no file that the build reads: the pending list (ff62062)
and the records (3b82cb2, ca333ff). The release runs ran on commit ca333ff, in a second clone under the
project's working area whose build folder is a link to the first clone's. Commit 8dedb2a then changes the
top's supply grid (below, Supply EM at the top).

The last hold stage
-------------------

This build is the first with the scripted stage after each level's ECO that mends the last hold endpoints
(specification, section The 160 MHz grade, Build of the grade). In the partition it read 12 endpoints under
0.015 ns at the fast corner and two at the slow one, all of them coefficient-memory inputs, the worst
``u_coef_mem0.u_macro/A_DIN[8]`` at -0.034 ns, and put one cell at each (two ``sg13g2_dlygate4sd2_1`` and
ten ``sg13g2_dlygate4sd1_1``, 21 nets routed again, no violation). Its second round read +0.016 ns at the
fast corner and left nothing. At the top it read one endpoint under the margin, the output port
``m_axis_tvalid`` at +0.014 ns (sign-off: +0.19 ns), which it leaves to sign-off's port budgets, and made no
edit.

The stage's own timing of ports disagrees with sign-off's, which builds the ports' budgets from the tree:
on the grade's top it read ``m_axis_tready`` into the output register's clock gate at -0.111 ns at the slow
corner, where sign-off reads +0.250 ns. A variant that takes the flow's hold cell (``hold3709``,
``sg13g2_dlygate4sd2_1``) out of that path where its hold keeps room was tried on a copy of this top (the
stage then read +0.228 ns); it was not adopted, since sign-off passes the path as built and the release must
be what its commit builds.

Partition
---------

The partition built in 66 minutes: placement with the spare clusters (22 clusters, 440 cells, one at the
column interface's 47 registers), clock tree (one spare flip-flop moved to a leaf 96 um away), global and
detailed routing with the decap (15,326 cells, 89.0% of the free rows), the short repair (the same short
between ``net591`` and a VDD strap as in the first build, mended the same way), the ECO (184 nets buffered
at their drivers) and the last hold stage above.

Its first sign-off run (``make g160-signoff-part``, inside ``make g160-signoff``) passed every check and
failed only on the three rows of the pending list that asked to be removed (slack, faults, record)::

   FAIL  slack        81 of 82 items passed, 863 s
           fail pending/*: nothing fails under the pending row cdec_part_g160:slack: remove the row
   FAIL  faults       8 of 9 items passed, 1194 s
           fail pending/*: nothing fails under the pending row cdec_part_g160:faults: remove the row
   SIGNOFF FAIL cdec_part_g160 (not signed off): 28 passed; failed: slack, faults, record; not applicable: lock, frozen, levels

Commit ff62062 removed every row of the grade from the pending list. The clone pulled it, and the
partition's sign-off ran again while the top was being built (``make g160-signoff-part
SIGNOFF_FLAGS=--record``, 00:27 to 00:54)::

   SIGNOFF PASS cdec_part_g160: 30 passed; not applicable: lock, frozen, levels, record

``lock`` was not applicable in the clone, which stands where the project's lock is not; the release runs
below compare it.

Top
---

The top built on the partition's views from 23:36 to 01:13: placement (25 spare clusters, 500 cells),
clock tree (no spare clock moved), routing with the decap (84,601 cells, 98.2% of the free rows), the ECO
and the last hold stage. Its sign-off run (01:14 to 01:43)::

   SIGNOFF PASS cdec_top_g160: 30 passed; not applicable: lock, frozen, rebuilt, record

Figures
-------

=========================================  ====================  ====================
Grade sign-off run                         ``cdec_part_g160``    ``cdec_top_g160``
=========================================  ====================  ====================
setup, slow corner (func, mbist)           +0.149 ns             +0.248 ns
hold, fast corner (every mode)             +0.016 ns             +0.056 ns
synthesized cells                          14,893                6,736
cells placed (no fill, decap or tap)       17,996                12,716
utilization (cells and macros, sign-off)   73.9%                 76.6%
clock latency, skew (slow corner)          1.51 ns, 0.38 ns      2.69 ns, 0.78 ns
power over the peak window                 61.0 mW               313.2 mW in all
static IR drop at peak                     0.080%                0.343%
lines, branches covered                    98.4%, 97.0%          98.2%, 97.3%
=========================================  ====================  ====================

The worst setup path of the partition is the scan output ``scan_out[7]`` in func and mbist, and of the
top a read of line buffer 3 into its read register (``u_linebuf3`` ``A_DOUT[50]``). The worst hold of the
partition is a coefficient-memory input (``u_coef_mem1`` ``A_BM[26]``), one of those the last hold stage
left above its margin, and of the top a register input at the fast corner. The power is the grade
estimate's 313 mW.

Own checks and hand-off
-----------------------

``make g160-checks`` passed on the grade's RTL and final netlists: scan shift (8 chains in the partition,
40 at the top, intact at their netlist lengths), the X check (3,929 core and 491 ring cycles), latency (10
cycles with four gain lanes and 14 with two on the RTL, 10 on the partition's final netlist), BIST on the
final netlists of both levels (all 20 macros pass, macro 19 fails alone when injected, an open ``DOUT`` bit
is caught), random start (484 runs on RTL and netlists) and the clock-gate check.

``make g160-physical`` passed every check but one:

- TM2.bR: 46 TopMetal2 polygons at the top, no two closer than 5 um over more than 50 um.
- Trunks: ``clk`` and ``ring_clk`` at twice the default width and spacing at the top, into 4 partitions.
- Channels: 3 channels, the widest 29.84 um (limit 30 um).
- Clock balance: ``clk`` reaches the four partitions at 1.179, 1.187, 1.181 and 1.170 ns (spread 0.017 ns),
  ``ring_clk`` at 2.193 to 2.221 ns (0.029 ns); the limit is 0.1 ns.
- Flat timing over both levels in func, mbist, shift and capture at the slow, typical and fast corners:
  0 failing endpoints; setup +0.171 ns (inside ``u_part2``, a sweep address into an accumulator), hold
  +0.018 ns (inside ``u_part3``, ``coef_mask_low`` to coefficient memory 1's ``A_BM[26]``).
- IR sum over both levels at 1.25 times peak power: 0.529% (VDD) and 0.458% (VSS), limit 2%.
- **EM: failed at the top.** 14 VSS Metal1 rail segments read over 60% of the LEF's DC limit at 1.25 times
  peak power, the worst 0.749 mA/um (75%) at (1896.91, 714.80) um. Every other layer and via of both
  levels passed: at the top VDD Metal1 39%, TopVia2 28%, Metal5 19%, Metal4 16%, TopMetal2 11%, TopVia1 8%,
  every other layer and via 6% or less, and each cell's own current in its narrowest supply-pin shape 34%
  at most; in the partition Metal1 19%, cell fingers 20%, every other layer and via 4% or less.

``make g160-handoff`` wrote the grade's hand-off into ``build/g160/handoff`` and its own checks passed; its
``ir_em.txt`` of the top carries the EM failure as its verdict.

Supply EM at the top
--------------------

The failing segments lie on one row rail in the decap rows between line buffers 0 and 1, above the four
band buses. The rail carries 264 uA from about x = 1,875 um eastwards and hands it to the VSS straps at
1,935, 1,985, 2,035 and 2,085 um, 50 um apart, in steps; VSS in that row falls from 1.37 mV to 1.07 mV
over those 300 um. It is the cause named in the record 160 MHz grade: band supply grid: the IR solver joins
the pin shapes of each decap cell through its terminal node, so a row of decap conducts along the rail and
takes up the grid's sideways gradient. The four buses of the grade hold the straps together across the
logic strip, but not at the line buffers' height, where the grade's own power map put the gradient.

The grid of this very top was drawn again and solved with sign-off's power and sources, by the method of
that record (its tools, on the fresh-clone database of bb241a9):

==========================================  ===========  ===========  ==============  ==============
Variant                                     VSS Metal1   VDD Metal1   IR drop, VDD    IR drop, VSS
==========================================  ===========  ===========  ==============  ==============
as built (four buses)                       75%          39%          4.12 mV         3.68 mV
a third pair, VSS 165 um and VDD 180 um     54%          35%          4.08 mV         3.65 mV
above the partitions
a third and a fourth pair (also VDD 240,    52%          30%          3.55 mV         3.57 mV
VSS 255)
==========================================  ===========  ===========  ==============  ==============

The variant as built equals sign-off's own solution (75% at the same place, the same drops). With the third
pair every layer and via stays under 60%, TopVia2 at 28% and TopMetal2 at 10%, and no TopMetal2 line of
one rail overlaps or comes within 5 um of the other's over 50 um. TopMetal2 and TopMetal1 carry no signal
at the top, so placement and routing stay as they are. Commit 8dedb2a adds the third pair to the grade's
top (``TOP_BAND_BUSES``); the top was then built again on the same partition (below).

Top rebuilt with the third pair of buses
----------------------------------------

Commit 8dedb2a was cloned afresh (empty home) and given a copy of the first clone's RTL copy, partition
build and partition sign-off folder, since that commit changes none of the partition's inputs. It then ran
``make g160-top-build``, ``g160-signoff-top``, ``g160-checks``, ``g160-physical`` and ``g160-handoff``
from 02:01 to 04:21. Its ECO read the same figures as the first top's but one (-0.598 ns for -0.597 ns
before repair), and its last hold stage made no edit. Its sign-off run (03:31 to 03:56)::

   SIGNOFF PASS cdec_top_g160: 30 passed; not applicable: lock, frozen, rebuilt, record

``signoff run signoff/cdec_top_g160.toml --release`` ran on commit dba910d in a third clone under the
project's working area, whose ``build`` is a link to this one's, beside that sign-off run (03:31 to 04:05)::

   SIGNOFF PASS cdec_top_g160: 32 passed; not applicable: frozen, rebuilt

Its ``record`` check compared the first top's rows in ``runs/signoff.csv`` and passed; the rows are now this
top's own (setup +0.248 ns, hold +0.056 ns, 313.2 mW). ``make g160-checks``, ``g160-physical`` and
``g160-handoff`` then passed, every check of the first build with the same figures, and now EM too:

- EM at 1.25 times peak power: VSS Metal1 54% at (1842.67, 722.37) um, VDD Metal1 35%, TopVia2 28%, Metal5
  24%, Metal4 20%, TopMetal2 10%, every other layer and via of both levels under 20%; 0 segments or vias
  over 60%.
- TM2.bR: 48 TopMetal2 polygons (two more), no two closer than 5 um over more than 50 um.
- IR sum over both levels: 0.526% (VDD) and 0.456% (VSS); the top alone 0.425% and 0.380% at 1.25 times
  peak.
- Flat timing: 0 failing endpoints, setup +0.171 ns, hold +0.018 ns; clock balance 0.017 ns (``clk``) and
  0.029 ns (``ring_clk``); channels 29.84 um; trunks, scan, X check, latency, BIST and random start as in
  the first build.
- The hand-off's ``ir_em.txt`` of the top: verdict PASS.

Release 2.0 is this top with the first clone's partition: the partition from the fresh clone of bb241a9
and its ``--release`` run above, the top from the clone of 8dedb2a. The partition's inputs are the same at
both commits, but the whole grade was not built again from one clone of 8dedb2a.

signoff run --release
---------------------

``signoff run signoff/cdec_part_g160.toml --release`` (01:31 to 01:56) and ``signoff run
signoff/cdec_top_g160.toml --release`` (01:44 to 02:08) ran on commit ca333ff in the second clone, whose
``build`` is a link to the first clone's, each into a folder of its own (``build/g160/release``), 4 jobs
each, beside the first clone's own checks::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 25 s
   PASS  drc          3 of 3 items passed, 499 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       8 of 8 items passed, 835 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdec_part_g160: 32 passed; not applicable: frozen, levels

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  drc          3 of 3 items passed, 1129 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 171 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdec_top_g160: 32 passed; not applicable: frozen, rebuilt

The project's EM check, which these runs do not include, fails the same top (above), so the grade is not
released on them.

make signoff of releases 1.0 to 1.2
-----------------------------------

Commit d5a2608, whose flow and sign-off files for releases 1.0 to 1.2 are those of every later commit of
this record, was cloned afresh beside the grade's clone (``/var/cache``, empty build folder and home) and
ran ``make signoff`` from 22:22:15 to 00:59:35 (157 minutes, sharing the machine with the grade's build)::

   SIGNOFF PASS cdec_part: 32 passed; not applicable: lock, levels
   SIGNOFF PASS cdec_top: 32 passed; not applicable: lock, rebuilt
   PASS signoff

Both levels' final DEF files (``6_final.def`` of the spares stage) are equal line for line to those of the
release 1.2 build kept on this machine (run record Release 1.2), so the rebuild gives release 1.2's layouts.
``lock`` was not applicable there for the same reason as above, and this run was not a ``--release`` run.

What was not run
----------------

- The whole grade build from one fresh clone of a commit with the third bus pair: the top was rebuilt on
  the first clone's partition (above), whose inputs 8dedb2a does not change.
- The kit's extra DRC rules at the top (``extra_rules = false``, as at release 1.2's release); the partition's
  first sign-off run ran them, its release run did not (a release of over 10,000 cells).
- The stricter antenna deck of the sign-off notes was not run on the grade's GDS.
- ``lock`` in the first clone's runs and in the run of ``make signoff``, which stood where the lock is not;
  the release runs compared it.
