Release 1.2
===========

Commit 7231365 was cloned afresh into an empty folder with an empty build folder and an empty home, and
built and signed off there by ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads a flow step and 4 jobs a
sign-off run. Release 1.2 is that commit. The commits after it add this run's records, the documents, the
README and the pending row below.

make signoff
------------

``make signoff`` ran from 08:31:18 to 10:37:16, 2 hours 6 minutes. It rebuilt release 1.0 and carried
release 1.1's ECO into both levels as before, then ran the spares stage on both (run record Spare cells and
decap on the release 1.1 layouts). The final DEF of each level has the same checksum as that of the
working-tree run of the same stage, so every figure of that record holds for the release::

   signoff: signoff-part, beside signoff-top-build
   SIGNOFF PASS cdec_part: 32 passed; not applicable: levels, record
   signoff: signoff-top
   SIGNOFF PASS cdec_top: 32 passed; not applicable: rebuilt, record
   signoff: signoff-checks
   signoff: signoff-physical
   FAIL em cdec_top VDD Metal1: worst 0.6105 mA/um (61% of the LEF's DC limit 1) at (3800.01, 552.62), 1 of 485268 over
   FAIL physical checks: em
   signoff: handoff
   handoff: IR and EM of cdec_part: PASS
   handoff: IR and EM of cdec_top: FAIL, em VDD Metal1
   PASS handoff: .../build/handoff
   FAIL signoff: signoff-physical

=====================  ===========================================================================
Step                   Verdict
=====================  ===========================================================================
cdec_part sign-off     ``SIGNOFF PASS cdec_part: 32 passed``, faults 8 of 8 (the clock-gate mutant and
                       the spare flop taken off the chains among them), DRC with the kit's extra rules
cdec_top sign-off      ``SIGNOFF PASS cdec_top: 32 passed``, DRC without the extra rules (below)
own checks             scan (free spare flops off the chains: 40 a partition, 46 at the top), X check,
                       latency (RTL at four and two gain lanes, final netlist), BIST on the final
                       netlists with its injected fail, random start (484 runs), clock gates: all pass
physical checks        TM2.bR, trunks, IR sum (0.46% and 0.40%), channels, clock balance, flat timing
                       in func, mbist, shift and capture pass; EM fails at the top (below)
hand-off               passes; the top's ``ir_em.txt`` carries the EM failure in its verdict
=====================  ===========================================================================

The top's EM
------------

``check-em`` judges every segment of the IR solver's grid, and the solver meshes the cells' supply-pin
shapes with the rails. At the top, one Metal1 segment of 485,268 reads 61% of the LEF's DC limit against
the 60% bar, and the worst VSS segment 55%. The failing segment runs from a node on the supply-pin finger of
``_7328_`` (a MUX2 at x = 3,796 um, y = 551.9 um) to the rail, 0.74 um long, where a ``sg13g2_decap_8``
sits in the row below. The solver hangs 97.6 uA of cell current on the finger node, more than any single
cell there draws, and the check gives the segment the finger's 0.2 um width. In release 1.1 the same spot
had plain filler below, the solver's VDD grid held 117,146 Metal1 segments (now 485,268, the decap cells'
fingers adding nodes), and the worst was 37%.

Two one-off readings, not checks, point at the decap cells' pin shapes rather than the grid. The same
script, run by hand with the cells' pin shapes left out so that only the rails, straps and vias count,
reads 38% (VDD) and 48% (VSS) on Metal1. And with every decap cell of the release's top database replaced
by plain filler of the same width, sign-off's own VDD solver script (same powers, sources and resistances)
and the unchanged ``check-em`` read 37% on Metal1 at (5877.07, 672.84), release 1.1's worst segment, with
253,826 segments instead of 626,985 and an IR drop of 0.32% instead of 0.31%. Where a cell's pin finger
overlaps the rail shape of a decap cell in the next row, the solver joins the two shapes' nodes, and the
join then carries rail current at the finger's width, while the metal there is one continuous rail.
The failure stands as the row ``check-em`` in ``signoff/pending``, and release 1.2's layouts are not
changed for it. A fix would have to show whether the solver's lumping is physical, and either move decap
away from such nodes or teach the check the pin geometry; neither was done in this release.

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

``signoff run signoff/cdec_part.toml --release`` ran in the same clone as soon as the partition's sign-off
had passed, beside the top's build, and ``signoff run signoff/cdec_top.toml --release`` after the top's
sign-off, each into a folder of its own::

   PASS  equiv        6 of 6 items passed, 43 s
   PASS  frozen       6 of 6 items passed, 54 s
           note: clock_tree: frozen.except allows 47 changes
   PASS  drc          3 of 3 items passed, 484 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       8 of 8 items passed, 789 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdec_part: 33 passed; not applicable: levels

::

   PASS  frozen       6 of 6 items passed, 84 s
           note: clock_tree: frozen.except allows 55 changes
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  faults       5 of 5 items passed, 135 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdec_top: 33 passed; not applicable: rebuilt

``frozen`` compares each final database with release 1.1's, keeping placement, pins, pin order, outline and
clock tree, with the spare cells excepted (their flip-flops and clock clones are new sinks and cells of the
tree). ``equiv`` proves each final netlist against release 1.1's resynthesized netlist, spares in place.
The sign-off runs wrote their figures to ``runs/signoff.csv`` (``--record``), and the file is committed as
written there, with the drill's rows beside them.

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
worst EM, share of the LEF's DC limit      Metal1 23%            Metal1 61% (open), TopVia2 24%
=========================================  ====================  ====================

Summed over both levels at 1.25 times peak power the static drop is 0.46% (VDD) and 0.40% (VSS). Flat
timing over the whole block gives +0.302 ns of setup in func and mbist at the slow corner and +0.053 ns of
hold at the fast corner, in every mode.

What was not run
----------------

The metal-only ECO drill is outside ``make signoff`` and was not part of this run; its own record gives its
sign-off. The kit's extra DRC rules were not run at the top (above).
