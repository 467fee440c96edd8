Release 1.0
===========

Commit 6aa8aa0 was cloned afresh into an empty folder with an empty build folder, and built and signed off
there by ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads a flow step and 4 jobs a sign-off run, then
signed off again at both levels with ``signoff run --release``. Release 1.0 is commit 7816f47 (its README
wording completed in df31efe), which adds to 6aa8aa0 only this run's records (``runs/signoff.csv`` as the
run wrote it), the documents and README with its figures, and the removal of the pending row that stood for
this run. A tag ``v1.0`` was set in the working copy but is not carried by the repository, so releases are
named by their commits.

make signoff
------------

``make signoff`` ran from 19:08:35 to 20:42:48, 1 hour 34 minutes::

   signoff: signoff-part, beside signoff-top-build
   signoff: signoff-top-build
   signoff: signoff-top
   signoff: signoff-checks
   signoff: signoff-physical
   signoff: handoff
   PASS signoff

The steps' verdicts:

=====================  ===========================================================================
Step                   Verdict
=====================  ===========================================================================
cdec_part build        to GDS and its timing views in about 20 minutes
cdec_part sign-off     ``SIGNOFF PASS cdec_part: 31 passed; not applicable: frozen, levels, record``
cdec_top build         to GDS and its timing views, beside the partition's sign-off
cdec_top sign-off      ``SIGNOFF PASS cdec_top: 31 passed; not applicable: frozen, rebuilt, record``
own checks             scan, X check, latency (RTL and final netlist), BIST on the final netlists and
                       its injected fail, random start (484 runs): all pass
physical checks        TM2.bR, trunks, EM, IR sum, channels, clock slew, clock balance, flat timing:
                       ``PASS physical checks``
hand-off               ``PASS handoff``, every view checked against its source, IR and EM of both
                       levels PASS
=====================  ===========================================================================

The sign-off runs wrote their figures to ``runs/signoff.csv`` (``--record``), and the file is committed as
written there.

signoff run --release
---------------------

``signoff run signoff/cdec_top.toml --release`` and ``signoff run signoff/cdec_part.toml --release`` ran in the
same clone on the databases that ``make signoff`` built, each into a folder of its own::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdec_top: 32 passed; not applicable: frozen, rebuilt

::

   PASS  faults       6 of 6 items passed, 858 s
   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cdec_part: 32 passed; not applicable: frozen, levels

The top's release run took 16 minutes and the partition's 25, side by side, after ``make signoff``.

The hand-off's checks of the top's views, from its ``checks.txt`` (lines shortened)::

   PASS sources cdec_top: 0 failing
   PASS pins cdec_top lef: 259 signal pins, names and directions as in the netlist
   PASS timing cdec_top sdc func: cdec_top_func.sdc reads with no warning, clocks clk ring_clk, and as t...

Memory BIST on the final netlists
---------------------------------

The hand-off's BIST log of this run (``make handoff``, from ``check-bist-netlist`` and its fault target on the
final netlists of both levels simulated together), shortened::

   clean run: mbist_done after 2592 cycles, mbist_fail 0, macros failing 00000
     macro  0  u_linebuf0.u_macro            pass
     macro  1  u_linebuf1.u_macro            pass
     ...
     macro 17  u_part3/u_acc_mem1.u_macro    pass
     macro 18  u_part3/u_coef_mem0.u_macro   pass
     macro 19  u_part3/u_coef_mem1.u_macro   pass
   macro 19 injected: mbist_done after 2592 cycles, mbist_fail 1, macros failing 80000
     macro 19  u_part3/u_coef_mem1.u_macro   fail seen
   BIST PASS: all 20 macros pass, macro 19 fails alone when injected
   
   One A_DOUT bit of coefficient memory 1 left open in the partition netlist:
   clean run: mbist_done after 2592 cycles, mbist_fail 1, macros failing 88880
     macro  7  u_part0/u_coef_mem1.u_macro   fail seen
     macro 11  u_part1/u_coef_mem1.u_macro   fail seen
     macro 15  u_part2/u_coef_mem1.u_macro   fail seen
     macro 19  u_part3/u_coef_mem1.u_macro   fail seen
   BIST FAIL: 3 errors

Figures
-------

=====================================  ========================  ========================
Figure                                 cdec_part                 cdec_top
=====================================  ========================  ========================
setup slack, slow corner               +0.752 ns                 +0.302 ns
hold slack, fast corner                +0.032 ns                 +0.050 ns
die                                    1,690 x 521.64 um         6,870 x 805.14 um
utilization                            51.4%                     .
placed cells (no fill)                 17,530                    11,761
power over the peak window             52.7 mW                   271.4 mW
static IR drop                         0.057%                    0.31%
EM, of the LEF's DC limit              Metal1 23%                Metal1 37%, TopVia2 24%
clock pins of the partitions (slow)    .                         clk 1.126 to 1.156 ns,
                                                                 ring_clk 2.168 to 2.214 ns
=====================================  ========================  ========================

The EM row gives the worst current as a share of the technology LEF's DC limit; the check then reported it
as a share of the 60% allowance (38%, 61% and 40%), and every figure is under that allowance.

Over both levels: flat timing passes in every mode and corner (setup +0.302 ns, hold +0.035 ns), the IR
sum is 0.46% (VDD) and 0.41% (VSS) at 1.25 times peak power, and the clock trunks have 55 pin-access tapers
on Metal2 reaching at most 2.02 um beyond their pins.

Open at this release, as the README and the integration notes list them: a column interface error late in a
row is counted but marks no header (a weakness of the frozen RTL, no bench test injects it), scan capture
has no timing mode of its own, and the fast-corner hold slack of both levels is 32 to 50 ps after the ECOs.
