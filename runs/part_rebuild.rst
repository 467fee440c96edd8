Partition rebuild at the die-area goal
======================================

The partition signed off at 53.3% utilization against the specification's 52%, because its post-route ECO
added the test ports' buffers and the ``scan_en`` and ``test_mode`` fanout trees (259 buffers), and its hold
slack was 11 ps. The locked limits now bound its die at 881,572 um², the outline that 52% gives for the cell
area at RTL freeze. The rebuild (commits a589d27 and a3443cc, RTL of commit ec984b5):

- The outline is that of the goal, 1,690 by 521.64 um. The core keeps one row off the south edge, where only
  the 21 column pins stand, and two off the north edge, so it has 135 rows.
- The scan ports' buffers and the test ports' fanout trees are built at placement (``flow/lib/test_ports.tcl``,
  shared with the top), and the ring_clk root split moves to the clock tree stage.
- Hold is repaired in shift mode as well as func at the clock tree stage (``flow/lib/shift_hold.tcl``). The
  ECO repairs only drive and hold, from the extracted parasitics, in func, mbist and shift with 0.05 ns in hand.
- Scan inputs into ring_clk chains are bounded by one ring_clk period in func and mbist (see the run record of
  the flat timing check in Top rebuild and sign-off).

Two attempts were dropped at placement and the clock tree stage. A 134-row core with the flow's design repair
keeping 15% off the slew and capacitance limits reached 51.9% after the tree, and without that margin still
51.7%, which the routing repairs and the ECO would have taken over 52%. Global routing of the final floorplan
overflowed by one Metal4 track in two cells at the mouth of the north spine, where the test trees now leave;
Metal2 at 0.45 there (0.55 before) cleared it.

================================  ==========  ===========  ==========  =========  ===========
Stage                             WNS (ns)    Hold (ns)    Overflow    DRC        Utilization
================================  ==========  ===========  ==========  =========  ===========
placement                         +0.815      .            .           .          47.9%
clock tree                        +0.438      +0.050       .           .          51.0%
global route                      +0.391      +0.016       0           .          51.4%
detailed route (10 min, 8 thr.)   .           .            .           0          .
ECO, extracted (slow / fast)      +0.489      +0.052       .           0          .
final, extracted (slow / fast)    +0.491      +0.039       .           0          51.5%
================================  ==========  ===========  ==========  =========  ===========

The ECO buffered 25 nets near their slew or capacitance limit and inserted one hold buffer, and routed 54
nets again. Its census gives 243,783 um² of cells, 51.5% of the core left by the macros, and a die of
881,571.6 um².

``signoff run signoff/cdec_part.toml --out build/signoff/cdec_part -j 4`` on this layout passed every check
but ``record``, whose core area and excepted endpoints had moved::

   PASS  slack        60 of 60 items passed
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       16 of 18 items passed, 0 s

with setup +0.434 ns (``scan_in[0]`` into a ring_clk scan cell, before the scan-input bound) and hold
+0.031 ns at the fast corner (``u_part_regs.coef_wen[1]`` to ``u_coef_mem1`` ``A_WEN``). The run with
``--record`` that follows it is in the run record Top rebuild and sign-off.
