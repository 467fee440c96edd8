Top rebuild and sign-off
========================

The top's first sign-off left it open on the gate-level simulation from random start 2 and on a hold miss of
0.6 ps, and the project's checks failed on supply EM in the band's first rows, on the clock trunks' width at
buffer pins and on flat timing, with the partitions' clock pins 0.23 ns apart. The top was rebuilt once, on
the rebuilt partition (run record Partition rebuild at the die-area goal), from the RTL of commit ec984b5
and the flow as of commit 2d7e356, with these changes:

- Outline 6,870 by 805.14 um, since the partitions are 7.56 um taller.
- Supply: two TopMetal2 edge buses across every band strap just above the partitions in place of the 60 um
  caps (commit 0338db0). Each cap had landed on one strap, so a stub's current came down that strap alone and
  the first rows' Metal1 rails carried its neighbours' share sideways.
- Clocks: an H-tree of placed ``buf_16`` for each clock from the middle of the partitions' pins, every branch
  with the same wire and stages and its last buffer driving the partition's pin alone; band buffers beside
  the taps under which the tree builder builds the band's trees; trunks on Metal3 to Metal5 (commit 69aff75).
- Test ports buffered and their fanout trees built at placement, hold repaired in shift too at the clock tree
  stage and in the ECO, with func's cuts between the clocks taken out first, and delay cells on the scan
  inputs into the partitions up to 0.35 ns of hold in shift (commits 864e930 and 2d7e356).
- Scan inputs into the partitions' ring_clk chains bounded by one ring_clk period in func and mbist, in both
  levels' constraints (commit a3443cc).

=============================  ==========  ==========  ==========  ==========================================
Stage                          WNS (ns)    Hold (ns)   Overflow    Clock pins, clk (slow)
=============================  ==========  ==========  ==========  ==========================================
placement                      +0.834      .           .           .
clock tree                     +0.114      +0.049      .           1.278 to 1.293 ns, spread 0.016 ns
global route                   +0.062      +0.049      0           spread 0.014 ns (clock tree study)
routed, extracted              -0.649      -0.056      .           1.130 to 1.160 ns, spread 0.030 ns
final, extracted (slow/fast)   +0.362      +0.030      .           1.130 to 1.156 ns, spread 0.026 ns
=============================  ==========  ==========  ==========  ==========================================

Detailed routing took 10 minutes on 8 threads and ended with no violation. Once extracted, setup missed by
0.649 ns on ``u_readout.read_select[0]`` into the output FIFO, where an ``inv_1`` and an ``a221oi_1`` drove
0.17 and 0.22 pF (4.2 ns of slew), and hold by 0.056 ns at line buffer 2's data inputs. The ECO split five
clock nets (one over the fanout limit, four for slow edges), resized three tap buffers to ``buf_8`` to bring
their pins to the latest one, repaired slew, load and setup, then hold with 238 cells in func and 2 in shift,
and put 9 delay cells on scan inputs into the partitions. It routed 1,598 nets again with no violation.

Three ECO attempts led to this one. With hold repaired in func alone, ``scan_in[8]`` into partition 0 ended
at +0.002 ns in shift at the fast corner; with a shift repair added it ended at -0.009 ns, because func's cuts
between the clocks stayed in force during the shift repair and hid the path; and a general hold margin of
0.25 ns took over 2,300 hold buffers and stopped at the line buffers' address inputs (RSZ-0060). The ECO
times its repairs on the routed parasitics before it routes the clock trunks and split clock nets again, and
the final extraction moved hold by up to 0.15 ns from its own figures. The worst final hold, +0.030 ns at the
fast corner on ``g_branch[0]`` read-return pipeline, is what that leaves after the ECO's 0.15 ns margin.

The final top has 11,816 cells besides fill (744 of them antenna diodes), 17.5% of the band's core.

Sign-off
--------

``signoff run signoff/cdec_top.toml --out build/signoff/cdec_top -j 4 --record`` on this layout (commit
2d7e356) passed 30 checks and failed one item::

   PASS  gatesim      24 of 24 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1616 s
   PASS  faults       5 of 5 items passed
   FAIL  slack        60 of 61 items passed, 243 s
   SIGNOFF FAIL cdec_top (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, record

The failing item was ``pending/hold/*``: "nothing fails under the pending row ``cdec_top:slack:hold/*``: remove
the row". Every timing item passed. The pending list was cut to what is still open (commit 6aa8aa0), and the
clean run of ``make signoff`` from a fresh clone of that commit is in the run record Release 1.0.

===========================  ==========================  ==========================
Figure                       First sign-off              Rebuilt
===========================  ==========================  ==========================
verdict                      OPEN (gatesim, hold)        every check passes
gatesim                      fails from start 2          24 of 24
setup slack (slow)           +0.108 ns                   +0.314 ns
hold slack (fast)            -0.0006 ns                  +0.037 ns
power                        275 mW                      271 mW
static IR drop (top)         0.52%                       0.31%
clk at partition pins        2.61 to 2.87 ns             1.130 to 1.156 ns
die                          6,870 x 797.58 um           6,870 x 805.14 um
cells (no fill)              11,921                      11,816
DRC, LVS                     clean                       clean
===========================  ==========================  ==========================

The project's checks on these layouts: EM passes on every layer and via of both levels (top Metal1 66% of
the limit on VDD and 48% on VSS, TopVia2 40%; partition Metal1 39%); the IR sum is 0.46% (VDD) and 0.41%
(VSS) over both levels; the trunks pass with 56 pin-access tapers reaching at most 2.03 um beyond their pins,
all on Metal2; clock balance passes (clk 0.026 ns, ring_clk 0.032 ns); the channels are 29.84 um; TM2.bR
passes (42 TopMetal2 polygons); flat timing passes in every mode and corner, worst setup +0.314 ns (slow)
and worst hold +0.033 ns (fast, a partition's coefficient memory write enable).

The worst hold at both levels is 31 to 37 ps at the fast corner, on paths that the ECOs left with 0.05 and
0.15 ns from their own parasitics. The top's ECO times its repairs before it routes the clock trunks and
split clock nets again, and the final extraction moved hold by up to 0.15 ns. A two-pass ECO, with the
clock changes routed and extracted before the data repairs, would aim those repairs at the final
parasitics; it was not tried.
