160 MHz grade: first build of both levels
=========================================

Both levels of the grade were built from the grade's RTL by ``make g160-part-build`` and ``make
g160-top-build`` (8 threads a flow step), each level into ``build/g160/flow``. Before that, trials judged the
grade's settings at placement, clock tree and global route: the partition without its spares, and the top on
release 1.2's partition views, whose outline, pins and clock insertion are the grade's too. Timing below is
the flow's own at the slow corner, func mode, with the derate, unless a sign-off run is named.

Trials
------

=====================================  ==========  ===========  ==========  =======================================
Run                                    Setup (ns)  Hold (ns)    Overflow    Note
=====================================  ==========  ===========  ==========  =======================================
partition, placement (ideal clocks)    +0.182      -0.517       .           macro clock lead set, no spares
partition, clock tree                  +0.173      +0.085       .           the scan outputs bind, reads > +0.25
partition, global route                +0.051      +0.051       0
top, placement (ideal clocks)          -0.178      -0.696       .           one endpoint, the readout's read
                                                                            select to the FIFO's input register
top, clock tree                        -0.325      -0.150       .           ``scan_out[32]`` from ``u_part3`` and
                                                                            the read select, before route repair
top, global route                      +0.212      +0.049       0
=====================================  ==========  ===========  ==========  =======================================

The output register's gate took ``m_axis_tready`` out of the failing paths at once. The top's trial tree
found the new gated net by itself (``u_readout.u_out_fifo.out_clk`` among the tree builder's roots).

Partition
---------

The partition synthesized to 14,893 cells, as release 1.1's RTL does at 7.1428 ns. Global placement
added 22 spare clusters, 21 from the tile plan and one at the column interface's 47 registers::

   spares: cluster 21 at (884.0, 49.6) um, 20 cells, at u_col_if.*, reset from core_reset_n
   spares: 22 clusters (21 from the tile plan of 170 by 130 um at 13%), 440 cells, 6745.9 um2

After the clock tree the flow read +0.111 ns (setup) and +0.054 ns (hold), and +0.082 and +0.028 ns at
global route with no overflow. The decap went in before detailed routing (15,326 cells, 89.0% of the
free row area). Detailed routing ended with two violations that it repeated through its last iterations,
both one short between ``net591`` (the enables of accumulator memory 0's port A) and a VDD strap on Metal5
over the macro's pin edge. One spare flip-flop (``spare_19_flop0``) hung on a tree branch 226 um away;
a later commit moves any such flop to the nearest ungated leaf with room, which this build predates.

The first sign-off run of this partition (``signoff run signoff/cdec_part_g160.toml``) failed on:

- routing and lvs: the short above;
- slack: one endpoint at -0.391 ns, ``u_bist_collar.expected[2]`` to ``mbist_fail[1]``, where the flow read
  +0.099 ns. Sign-off's slow corner takes the extracted capacitance 12% up, and the path is a chain of weak
  gates on long wires (an ``xor2_1`` on 158 fF at 1.47 ns of slew, an ``a22oi_1`` on 103 fF at 1.44 ns);
- faults: the X check and clock-gate faults passed, because ``make g160-rtl`` did not follow changes to
  ``rtl/``, so the faults' patches never reached the grade's copy;
- record: no row for the grade yet.

Every other check passed, gate-level simulation, equivalence, crossings, DRC, IR and power among them
(60.8 mW, against the estimate's 60.8 mW).

Fixes: the partition's ECO now buffers every net over 0.1 pF or 1.0 ns at its driver in the grade (183
nets), a scripted stage after the ECO mends a short to a supply strap by giving the macro pins a buffer of
their own, and ``make g160-rtl`` follows ``rtl/``.

Partition, second and third rounds
----------------------------------

The ECO with the lower drive bounds buffered 183 nets and read +0.203 ns (setup) and +0.051 ns (hold) on
its own extraction, but its route made the same short again, since ``net591`` still ran over the macro's
pin edge. The short repair (``flow/lib/short_repair.tcl``) gave the two macro pins a buffer of their own
in the row above the macro::

   short repair: net591 gives 2 macro pins to short_repair_buffer_0 at (380.23, 144.75) um
   short repair: 0 routing violations left

Run after the ECO, the repair first left ``clk`` and ``ring_clk`` open (sign-off's LVS: ``clk is in 3
pieces``), because the incremental detailed route reworked the trunk around the new cell. It now routes the
clock pins' nets afresh, as the ECO does. Run after the ECO, it also undid the ECO's hold margin on one
coefficient-memory input (-0.04 ns at every corner in sign-off), so it now runs on the routed database
before the ECO, whose hold repair comes last. In that order the ECO's route ended with no violation.

Top
---

Global placement added 25 spare clusters (500 cells) on the top's tiles, the tree's step moved no spare
clock, and 84,588 decap cells took 98.2% of the free row area before detailed routing.

The top's first detailed route ended clean after 685 s, but the routing stage's own antenna round then
re-routed the whole top and stalled for over 30 minutes on one tile, at 40% of its third iteration. It was
stopped. The grade's top now leaves the antennas to the ECO's loop (``SKIP_ANTENNA_REPAIR_POST_DRT``),
which cleared 37 pin and 32 net violations in three rounds. Routed, before the ECO, the top read -0.765 ns
(14 endpoints) at the slow corner and -0.078 ns of hold. The ECO repaired slew and hold, and setup from
-0.937 ns to -0.694 ns (79 endpoints), where it stopped (``RSZ-0062 Unable to repair all setup
violations``).

Every failing endpoint is the readout's read-return select into the FIFO's input register: the one-hot
``read_select`` fans out to the AND-OR of the four branches' 64-bit words, and the result runs to
``u_out_fifo.staged`` beside the north pins. Routed, the worst path had 2.1 ns of gates, 0.75 ns of wire
repeaters and a ``nor2_1`` that drove 242 fF at 3.07 ns of slew, and its capture clock arrived 0.41 ns
before its launch clock (the select sits on a later band branch than the FIFO). The class was within
0.5 ns of failing in no estimate and read -0.178 ns already at the grade's placement, so the grade's
placement put the mux farther from the FIFO than release 1.2's did.

Sign-off's own extraction of the same layout, below, reads the class as met, so the ECO's figure after its
repair was not a measure. Should the class bind again, the fixes at its cause are a later clock for the
input register (its only loads are the FIFO entries, one stage of local logic) and a placement region that
keeps the select, the AND-OR and the input register together beside the north pins.

Sign-off runs of the grade
--------------------------

Each round below rebuilt the partition from its routed database with the fixes above and ran its sign-off
configuration. The top's run read the top as routed and through its ECO, with the partition's views as
they stood while it ran, so it straddles rounds 4 and 5.

=================================  ===========  ==========  ===================================================
Run                                Setup (ns)   Hold (ns)   What failed
=================================  ===========  ==========  ===================================================
partition, round 1                 -0.391       +0.032      short to VDD (routing, lvs), BIST collar setup,
                                                            two faults (``g160-rtl`` did not follow ``rtl/``)
partition, round 2 (repair after   .            .           ``clk`` and ``ring_clk`` open in LVS; stopped
the ECO, trunk left in place)
partition, round 3 (repair after   passed       -0.041      hold on ``coef_din[8]`` to coefficient memory 0
the ECO)                                                    ``A_DIN[8]`` at every corner
partition, round 4 (repair before  passed       -0.029      the same hold endpoint (-0.023 ns slow, -0.028 ns
the ECO, hold margin 0.05)                                  fast); stopped during its faults check
partition, round 5 (hold margin    -0.256       -0.065      the same hold endpoint, worse, and ``scan_in[1]``
0.12)                                                       to ``coef_word0[4]`` in func and mbist
top                                +0.213       -0.004      one hold endpoint at the fast corner (line buffer
                                                            3's read register to its return pipe); lvs cannot
                                                            judge ``cdec_part`` before it is signed off
=================================  ===========  ==========  ===================================================

The top's run also failed drc on 8,192 ``metal1_pin_Offgrid`` markers inside the partitions and levels,
because no passing run of the partition has judged its GDS yet, so the run checked inside it and found the
kit's memory cell markers, as release 1.2's working-tree top run did (run record Release 1.2). For the same
reason it counted the partitions' power as 0 mW, so none of its power, IR or EM figures is used.

In every round the checks that finished passed otherwise: LVS and routing from round 3 on, DRC, equivalence,
crossings, gate-level simulation, bench, coverage, mutants, IR and power. The top's sign-off reads its setup
at +0.213 ns in func and mbist at the slow corner, where the ECO's own report read -0.694 ns. The ECO times
its repair buffers without wires (``EST-0027``, wire load models), so its figure after repair is not a
measure, and the read-return select paths are not among the top's 20 worst at sign-off.

Round 5 ran to its end: 29 checks passed, gate-level simulation, DRC, IR, power and mutants among them,
and it failed slack and faults. Seven of the eight faults now fail their checks as they should. The X
check's fault (``xprop_unreset_tuser``) patches the output register's reset in ``rtl/``, which the grade's
``out_stage.patch`` also changes, so ``make g160-rtl`` stops on it and the fault proves nothing for the
grade; it needs a form of its own on the gated register.

The round-5 margin made the partition worse, so the grade's ECO keeps 0.05 ns. The hold endpoint on
``A_DIN[8]`` is the next fix, a delay cell at that pin by a scripted ECO on the routed database, and the
top's one hold endpoint (-0.004 ns) likewise. Neither level is signed off, and the own checks on the grade's
final layouts did not run.

The hold endpoints above were then mended by a scripted stage after each level's ECO, and the grade was
built and signed off from a fresh clone (run record 160 MHz grade: build and sign-off from a fresh clone).
