Release 1.1
===========

Commit 43e63ea was cloned afresh into an empty folder with an empty build folder and an empty home, and
built and signed off there by ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads a flow step and 4 jobs a
sign-off run. Release 1.1 is that commit. The commits after it change the hand-off's sources check (below),
add ``make top-eco-picture``, and add this run's records, the documents and the README.

make signoff
------------

``make signoff`` ran from 01:28:41 to 03:18:59, 1 hour 50 minutes. It first rebuilt release 1.0 at both
levels. Its final DEF and netlists of both levels have the same SHA-256 as those of the release 1.0 run, so
the ECO started from release 1.0's layouts exactly. It then ran the ECO on both levels (run record
Functional ECO for the late column interface error), signed both off and ran the own checks::

   signoff: signoff-part, beside signoff-top-build
   signoff: signoff-top-build
   signoff: signoff-top
   signoff: signoff-checks
   signoff: signoff-physical
   signoff: handoff
   FAIL sources cdec_part lef cdec_part.lef: .../build/signoff/cdec_top/report.json lists no input $part_views/cdec_part.lef
   FAIL signoff: handoff

=====================  ===========================================================================
Step                   Verdict
=====================  ===========================================================================
cdec_part sign-off     ``SIGNOFF PASS cdec_part: 32 passed; not applicable: levels, record``
cdec_top sign-off      ``SIGNOFF PASS cdec_top: 32 passed; not applicable: rebuilt, record``
own checks             scan, X check, latency (RTL at four and two gain lanes, final netlist), BIST on
                       the final netlists with its injected fail, random start (484 runs): all pass
physical checks        TM2.bR, trunks, EM, IR sum, channels, clock balance, flat timing in func, mbist,
                       shift and capture: ``PASS physical checks``
hand-off               failed in its sources check only, then passed (below)
=====================  ===========================================================================

The top's configuration names the partition's views through a variable, ``$part_views``, so that CI's early
run can give the placed partition's views instead. Sign-off expands it, but the hand-off's sources check
looked the unexpanded path up among sign-off's inputs. Commit 75e3dcc makes the check expand ``[vars]``
as sign-off does. ``make handoff`` was then run again in the same clone on that commit, whose build inputs
are those of 43e63ea, and passed (75 checks)::

   PASS manifest .../build/handoff/cdec_part: 16 files
   PASS manifest .../build/handoff/cdec_top: 18 files
   handoff: IR and EM of cdec_part: PASS
   handoff: IR and EM of cdec_top: PASS
   PASS handoff: .../build/handoff

The sign-off runs wrote their figures to ``runs/signoff.csv`` (``--record``), and the file is committed as
written there.

signoff run --release
---------------------

``signoff run signoff/cdec_part.toml --release`` and ``signoff run signoff/cdec_top.toml --release`` ran in
the same clone on the databases that ``make signoff`` built, each into a folder of its own::

   PASS  equiv        6 of 6 items passed, 42 s
   PASS  frozen       6 of 6 items passed, 56 s
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  faults       6 of 6 items passed, 808 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdec_part: 33 passed; not applicable: levels

::

   PASS  equiv        6 of 6 items passed, 52 s
   PASS  frozen       6 of 6 items passed, 78 s
           note: placement: frozen.except allows 21 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 125 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdec_top: 33 passed; not applicable: rebuilt

``equiv`` compares each final netlist with the netlist synthesized from the patched RTL, and ``frozen``
compares each final database with release 1.0's, keeping placement, pins, pin order, outline and clock
tree. The exceptions are the removed cells and, in the clock tree, the new registers and the top's two
cloned leaf buffers, each listed by name in the configuration.

Figures
-------

=====================================  ========================  ========================
Figure                                 cdec_part                 cdec_top
=====================================  ========================  ========================
cells added, removed by the ECO        10, 4                     90, 21
cells resized, moved                   0, 0                      0, 0
nets rerouted                          103                       294
setup slack, slow corner               +0.747 ns (1.0: +0.752)   +0.306 ns (1.0: +0.302)
hold slack, fast corner                +0.045 ns (1.0: +0.032)   +0.115 ns (1.0: +0.050)
capture mode, hold at the fast corner  +0.045 ns                 +0.115 ns
placed cells (no fill)                 17,537                    11,831
power over the peak window             52.7 mW                   271.5 mW
static IR drop                         0.057%                    0.31%
EM, of the LEF's DC limit              Metal1 23%                Metal1 37%, TopVia2 24%
clock pins of the partitions (slow)    .                         clk 1.129 to 1.151 ns,
                                                                 ring_clk 2.174 to 2.220 ns
=====================================  ========================  ========================

Over both levels: flat timing passes in every mode and corner, capture included (setup +0.306 ns, hold
+0.048 ns), the IR sum is 0.46% (VDD) and 0.41% (VSS) at 1.25 times peak power, the clock trunks have 56
pin-access tapers on Metal2 reaching at most 2.02 um beyond their pins, and every EM figure is under the
60% allowance.

The hold margins are those that the ECO set: each level's repair round worked from the parasitics
extracted after the ECO's own cells, clock pins and trunks had been routed (margins 0.05 ns in the
partition and 0.1 ns at the top), and the final extraction left the partition at +0.045 ns and the top at
+0.115 ns.

Open at this release, as the README and the integration notes list them: a capture cycle that pulses both
clocks is not timed, and at N = 2 the sink may stall only 242 cycles a row.
