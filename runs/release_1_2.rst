Release 1.2
===========

Commit 7f31628 was cloned afresh into an empty folder with an empty build folder and an empty home, and
built and signed off there by ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads a flow step and 4 jobs a
sign-off run, with ``signoff`` 1.6d. Release 1.2 is that commit. The commits after it add this run's
records, the documents and the README.

A first release run, of commit 7231365, passed sign-off at both levels but failed the project's EM check at
the top (below). Commit 7f31628 changes only that check, its test, the pending list (now empty) and the
documents, so its flow builds the same layouts: both levels' final DEF files of the two runs are equal line
for line, and every sign-off figure is the same.

make signoff
------------

``make signoff`` ran from 11:38:21 to 13:45:40, 2 hours 7 minutes. It rebuilt release 1.0 and carried
release 1.1's ECO into both levels as before, then ran the spares stage on both (run record Spare cells and
decap on the release 1.1 layouts)::

   signoff: signoff-part, beside signoff-top-build
   SIGNOFF PASS cdec_part: 32 passed; not applicable: levels, record
   signoff: signoff-top
   SIGNOFF PASS cdec_top: 32 passed; not applicable: rebuilt, record
   signoff: signoff-checks
   signoff: signoff-physical
   PASS em cdec_top VDD Metal1: worst 0.4097 mA/um (41% of the LEF's DC limit 1) at (4702.74, 672.17), 0 of 485268 over
   PASS em cdec_top VSS Metal1: worst 0.5226 mA/um (52% of the LEF's DC limit 1) at (730.27, 608.97), 0 of 606804 over
   PASS physical checks
   signoff: handoff
   handoff: IR and EM of cdec_part: PASS
   handoff: IR and EM of cdec_top: PASS
   PASS handoff: .../build/handoff
   PASS signoff

=====================  ===========================================================================
Step                   Verdict
=====================  ===========================================================================
cdec_part sign-off     ``SIGNOFF PASS cdec_part: 32 passed``, faults 8 of 8 (the clock-gate mutant and
                       the spare flop taken off the chains among them), DRC with the kit's extra rules
cdec_top sign-off      ``SIGNOFF PASS cdec_top: 32 passed``, faults 5 of 5, DRC without the extra rules
                       (below)
own checks             scan (free spare flops off the chains: 40 a partition, 46 at the top), X check,
                       latency (RTL at four and two gain lanes, final netlist), BIST on the final
                       netlists with its injected fail, random start (484 runs), clock gates: all pass
physical checks        TM2.bR, trunks, EM, IR sum (0.46% and 0.40%), channels, clock balance, flat
                       timing in func, mbist, shift and capture: all pass
hand-off               passes, and both levels' ``ir_em.txt`` pass
=====================  ===========================================================================

The first run and the top's EM
------------------------------

The first release run, of commit 7231365 (08:31:18 to 10:37:16 the same day), ended on
``FAIL signoff: signoff-physical``::

   FAIL em cdec_top VDD Metal1: worst 0.6105 mA/um (61% of the LEF's DC limit 1) at (3800.01, 552.62), 1 of 485268 over
   FAIL physical checks: em

The failing segment runs from a node in the supply-pin finger of ``_7328_`` (a MUX2) down to the rail,
where a ``sg13g2_decap_8`` sits in the row below, and it carries rail current that the IR solver passes
through the cell's pin shapes. The EM check judged it at the finger's 0.2 um width. Two one-off readings of
that run, not checks, pointed at the decap cells' pin shapes: with every decap cell replaced by plain
filler, sign-off's own solver script and the same check read 37%, and on the rails, straps and vias alone
the worst was 48%.

Commit 7f31628 teaches the check the solver's geometry: a Metal1 segment on a row rail, or from a rail into
a supply-pin shape that touches it, counts as rail current, the currents of the rail's segments that span
its middle are added, and the sum is judged at the rail's width. Three new cases of ``check-em-fault`` show
it failing on a join over the limit and on two parallel paths that are each under it (run record EM check:
rail current through pin fingers). On the same currents it reads 41% (VDD) and 52% (VSS) at the top, and
this run gives the same figures.

The top's DRC
-------------

The top's configuration leaves out the kit's extra DRC rules, as sign-off itself does at a release of over
10,000 cells. With the decap in the rows, each of the six extra decks ran for one to two and a half hours
flat on the whole top in a working-tree run of commit c1bc2d1 (release 1.1: 23 minutes). That run's layout
has the same DEF as the release's, and its six extra decks found nothing. Its main deck found 8,192
``metal1_pin_Offgrid`` markers, 2,048 in each partition, all in the kit's ``RM_IHPSG13_1P_BLDRV`` cell of the
coefficient memories (a box 1 nm off the grid), because that run found no passing run of the partition and
checked inside it. The release's top takes the partition as signed off by its own run, which leaves the
kit's macros to the kit, and its DRC passed. The working-tree top run also counted the partitions' power as
0 mW for the same reason, so none of its power, IR or EM figures is used anywhere.

signoff run --release
---------------------

``signoff run signoff/cdec_part.toml --release`` and then ``signoff run signoff/cdec_top.toml --release``
ran in the same clone after ``make signoff``, each into a folder of its own, from 13:45:40 to 14:47:53::

   PASS  frozen       6 of 6 items passed, 52 s
           note: clock_tree: frozen.except allows 47 changes
   PASS  equiv        6 of 6 items passed, 332 s
   PASS  drc          3 of 3 items passed, 736 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       8 of 8 items passed, 1046 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdec_part: 33 passed; not applicable: levels

::

   PASS  equiv        6 of 6 items passed, 124 s
   PASS  frozen       6 of 6 items passed, 136 s
           note: clock_tree: frozen.except allows 55 changes
   PASS  drc          3 of 3 items passed, 1668 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 144 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdec_top: 33 passed; not applicable: rebuilt

``frozen`` compares each final database with release 1.1's, keeping placement, pins, pin order, outline and
clock tree, with the spare cells excepted (their flip-flops and clock clones are new sinks and cells of the
tree). ``equiv`` proves each final netlist against release 1.1's resynthesized netlist, spares in place.
The sign-off runs of ``make signoff`` wrote their figures to ``runs/signoff.csv`` (``--record``). They equal
the first run's to the last digit, so the committed file, with the drill's rows beside them, is unchanged.

Figures
-------

=========================================  ====================  ====================
Release run                                ``cdec_part``         ``cdec_top``
=========================================  ====================  ====================
setup, slow corner (func, mbist)           +0.757 ns             +0.302 ns
hold, fast corner (every mode)             +0.045 ns             +0.116 ns
cells placed (no fill, decap or tap)       17,939                12,281
spare cells, clusters                      402, 20               450, 23
decap cells, share of the free rows        15,191, 89.0%         83,852, 98.3%
cells added, removed, resized, moved       402, 0, 0, 0          450, 0, 0, 0
nets rerouted                              285                   287
power over the last sweep                  53.2 mW               273.9 mW in all
static IR drop at peak (VDD, VSS)          0.060%, 0.048%        0.31%, 0.27%
worst EM, share of the LEF's DC limit      Metal1 16%            Metal1 52%, TopVia2 24%
=========================================  ====================  ====================

Summed over both levels at 1.25 times peak power the static drop is 0.46% (VDD) and 0.40% (VSS). Flat
timing over the whole block gives +0.302 ns of setup in func and mbist at the slow corner and +0.053 ns of
hold at the fast corner, in every mode.

What was not run
----------------

The metal-only ECO drill is outside ``make signoff`` and was not part of this run; its own record gives its
sign-off. The kit's extra DRC rules were not run at the top (above).
