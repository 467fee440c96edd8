Top, routing, ECO and first sign-off
====================================

Run E of the record Top, taller band and global route was routed with the flow's detailed router (11.5
minutes on 8 threads, no violation left, one antenna net) and then taken through the project's post-route
ECO, the flow's final report and GDS, and ``signoff run`` of ``cdec_top`` in every mode and corner.

Routed timing
-------------

Extracted with the kit's rules (``make top-route-timing``), func missed setup at the slow corner by 1.011 ns
on 47 endpoints, and hold by 0.221 ns (slow) and 0.106 ns (fast). Global route had +0.052 ns. The band's
long nets load their drivers far more once extracted:

::

     3    0.105    0.981    0.825    7.135 v _4165_/Y (sg13g2_nand2_1)
     2    0.158    2.035    2.014    9.148 ^ _4166_/Y (sg13g2_nor2b_1)
                                    -1.011   slack (VIOLATED)

A nor2b_1 drove its two loads 620 um away. The worst hold paths ran from the partitions' ``res_data`` to
the line buffers' write registers and from those into the macros.

ECO
---

``make top-eco`` works on the routed database with the routed parasitics and routes what it touched. Four
rounds were needed to find what the sign-off run measures, and each of them is now a step of the script:

- The partitions' clock pins, on the wide trunk wires, came out 0.3 to 0.6 ns earlier extracted than the
  placement estimate had them, while the top's registers stayed near 3.8 ns. The ECO puts buffers on the
  trunk rule before each pin until the pin plus the view's insertion delay (1.36 ns, the midpoint of its
  minimum and maximum) meets the registers' mean arrival. Here that took 8, 6, 6 and 9 buffers.
- Left in place, the incremental detailed route reworked the trunks around the new cells and left 16 of
  them open (the first sign-off run's routing, LVS and parasitics checks all named them). Every trunk net
  and both clock port nets are now routed afresh.
- A clock net over the fanout limit (the ``ring_clk`` register root with 32 loads) or with slow edges is
  split by place, in the database itself, since ``insert_buffer`` does not take a register's clock pin as a
  load. 13 nets were split.
- Slew and load are repaired with the data nets held to 1 ns of slew (370 buffers, 298 cells resized), then
  setup with 0.3 ns of margin, hold with 0.15 ns (296 delay cells), and setup again.
- The supply vias are placed again (see below).

In all it routed 1,836 nets again, and detailed routing and three antenna rounds (54 diodes) ended with no
violation. The flow's own timing of the final database at both corners in every mode then gave:

=====================  ===========  ===========
Figure                 routed       after ECO
=====================  ===========  ===========
setup, slow, func      -1.011 ns    +0.330 ns
hold, slow             -0.221 ns    -0.014 ns
hold, fast             -0.106 ns    -0.004 ns
cells                  11,584       11,921
=====================  ===========  ===========

The cells leave out 766 antenna diodes and the fill. A second ECO round from the first round's output was
tried for the last hold paths and dropped: its detailed route began from 424 violations and ended on a
connectivity error (``DRT-0206``) in a trunk net.

Supply vias
-----------

The DRC deck of the first sign-off run found 1,147 TV2.a and 1,044 TV2.b errors and 19 on TopVia1. Where two
TopMetal2 boxes overlap (a bus and its tap, a stub and its cap), each had put its own TopVia2 array on the
same crossing, a few nanometres from the other. Where a line buffer's Metal5 strap ends beside a TopMetal1
strap on a row's rail, pdngen put a core-grid stack and a macro-grid array on one another.
``supply_vias.tcl`` now centres one array on each crossing and leaves out any cut within a pitch of one
already placed, and removes the smaller of two overlapping TopVia1 arrays (three of them). A grid common to
the whole die was tried first, but it gave a 6 um strap two columns of cuts instead of three, and the cuts
under the caps then carried up to 127% of their EM limit at 1.25 times peak power.

Sign-off
--------

``signoff run signoff/cdec_top.toml`` on this layout, every check, with ``--record``, which wrote the
top's figures to ``runs/signoff.csv``:

::

    PASS  drc          3 of 3 items passed, 1367 s
    PASS  lvs          11 of 11 items passed, 351 s
    FAIL  slack        57 of 60 items passed, 147 s
            fail hold/func/fast_1p32V_m40C: -0.000639 ns (at least 0), scan_in[15] to u_part0/scan_in[7]
    FAIL  gatesim      4 of 24 items passed, 245 s
            fail synth/test=bist_busy: fails from seed2: ... row 0 column 3072: 2c1e, the bench computes fffc
    SIGNOFF FAIL cdec_top (not signed off): 28 passed; failed: gatesim, slack

Setup is +0.108 ns at the slow corner, hold +0.006 ns there and -0.0006 ns at the fast corner on one scan
input into partition 0. Power over the last-sweep window is 275 mW (246 mW in the macros, each partition
counted at the 52.7 mW of its own run), the top's own static drop is 0.52% (6.2 mV), and the clock slew is
102 ps at worst. The ``gatesim`` failure is the random-start case of the verification plan (section Random
start states). Both misses stand in ``signoff/pending``, the first as a tool row. A second full run with
those rows, and without ``--record``, ended:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN cdec_top (not signed off): 29 passed; open: gatesim, slack; not applicable: frozen, rebuilt, faults

Two earlier runs on intermediate layouts of the ECO, the second stopped during its DRC, found in order: the
16 open trunk nets, a fanout of 32 on the ``ring_clk`` register root and the TopVia1 and TopVia2 errors; then
a setup miss of 0.089 ns through weak gates on long nets and 8 clock pins at 192 ps. Each is now a step of
the ECO, as above.

The project's own checks on the final layouts (``make check-physical``, ``check-all`` with the final inputs):

=================  ==========================================================================================
Check              Result
=================  ==========================================================================================
scan shift         passes, 8 partition chains and 40 top chains, both final databases
BIST on netlists   passes, all 20 macros on the final netlists, an injected fail seen
latency            passes, 10 cycles on the partition's final netlist
X check            passes (RTL)
random start       passes, 80 of 80 runs
IR sum             passes, 0.64% (VDD) and 0.71% (VSS) over both levels
TM2.bR             passes, 46 TopMetal2 polygons
channels           passes, 29.84 um
clock slew         passes (the constraints set no clock slew limit; sign-off's clocks check measures it)
EM                 fails: Metal1 rails of the band's first rows, 0.68 mA/um (VDD) and 0.91 mA/um (VSS) at worst
trunks             fails: 159 of 772 routed trunk segments at the default width, on Metal2 at buffer pins
flat timing        fails: setup -0.736 ns on scan_in[32] into partition 3's ring-domain chain (func, mbist)
=================  ==========================================================================================

The EM miss needs more via stacks on the band's first rows, the trunk miss a router setting or a pin-access
rule that keeps the trunk width into the buffers' pins, and the flat-timing miss a bound for the scan inputs
of the partitions' ring-domain chains that counts the capture clock as the launch does. None of them was
tried yet. ``make signoff`` was not run end to end.
