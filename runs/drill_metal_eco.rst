Metal-only ECO drill, 2026-12-26
================================

This drill makes release 1.1's late-error change (run record Functional ECO for the late column interface
error) a second time, as a metal-only ECO. It starts from release 1.0's partition with the spare clusters and
decap that release 1.2 adds (``make part-drill-start``, 20 clusters), takes every new cell from the spares,
and must leave every instance, fill and decap cell as the start has it. It is a drill, not a release, and
stays out of ``make signoff``. It ran on the working tree on 2026-12-26 with ``make part-drill``,
``make part-drill-final`` and ``make signoff-drill``, on 8 threads an OpenROAD step and 4 sign-off jobs.

How the change is made
----------------------

``make part-drill`` writes the patch of ``flow/eco/cone.py`` from ``make eco-synth``'s netlist to
``build/drill/patch.tcl`` and runs it through ``flow/eco/metal.tcl``. There ``flow/eco/rewire.tcl`` takes
over the patch commands of ``flow/eco/apply.tcl``, so that no instance can be created:

- A new cell becomes the free spare of its kind nearest to the mean place of the pins that it connects to.
  A spare is free while its inputs are all on its cluster's tie nets and its outputs are open.
- A cell that no cluster holds is built from cluster kinds by a small table: sg13g2_a21o_1 is an and2 into
  an or2, and a21oi, o21ai, and3, or3, nand3, nor3 and xnor2 have entries too. Constants come from spare
  tie nets with room, and a one from a free spare inverter.
- A new register takes a spare flip-flop. It keeps its cluster's clock leaf and reset branch, whose roots
  (the ``clk`` port, the core reset synchronizer) must be those of its peer, and takes a scan enable with
  room under the fanout limit of 8. It goes into the chain after its peer, as in release 1.1.

The old logic that the change leaves dead stays wired as it was: the gates of the old ``row_error`` clear,
and the result register's ``res_error`` flip-flop with its enable mux. Their inputs stay on live nets, so
none of them has a constant output that the structure check would list, and the old flip-flop stays a
scan cell that nothing functional reads. Tying their inputs to spare tie nets would have made exactly
those constant outputs. ``equiv`` compares with ``scan_en`` at 0 and passes with them in place.

The nets whose pins changed and the 39 trunks are routed again (``global_route -start_incremental``, the
edits, ``odb::dbWire_destroy``, ``-end_incremental``, ``detailed_route``). The script then compares every
instance's master, place and orientation with the start's and stops on any difference. It was seen to stop
on a scratch copy with one spare moved by a site and one decap cell flipped.

Hold is then repaired from spares alone, in up to three rounds: extraction, timing of each mode in a
session of its own at both corners (``flow/eco/metal_timing.tcl``), and ``flow/eco/metal_repair.tcl``,
which rewires the nearest free spare delay cell in front of each pin under the 0.02 ns margin (a buffer
where some mode leaves less than 1.0 ns of setup) and routes again. A negative setup slack, or a pin still
under the margin after the last round, stops the run. Both stops were seen on bad inputs: timing lists
with misses given as a fourth round, and a list whose setup slack was edited to -0.01 ns.

Spares taken
------------

Cluster 04 lies in the channel at (781, 200) um and cluster 13 at (774, 330) um.

====================================  ================  ===============  ===============
Cell of the patch                     Master            Spare            Distance (um)
====================================  ================  ===============  ===============
``u_col_if.row_first_q``              sg13g2_dfrbpq_1   spare_04_flop0   178.9
``u_col_if.row_first_checked``        sg13g2_dfrbpq_1   spare_04_flop1   128.2
``u_col_if.res_error``                sg13g2_dfrbpq_1   spare_13_flop0   89.7
eco_cell_1                            sg13g2_inv_1      spare_04_inv1    65.4
eco_cell_0, first stage               sg13g2_a21o_1     spare_04_and0    93.6
eco_cell_0, second stage              sg13g2_a21o_1     spare_04_or0     36.0
eco_cell_3                            sg13g2_nand2_1    spare_04_nand1   194.4
eco_cell_2                            sg13g2_nor2_1     spare_04_nor1    188.8
eco_cell_5                            sg13g2_nand2_1    spare_04_nand0   99.9
eco_cell_4                            sg13g2_mux2_1     spare_13_mux0    99.7
====================================  ================  ===============  ===============

The distance is from the mean place of a cell's pins to its spare. The farthest is 194.4 um, the nand2 of
``col_start`` and ``col_reset``. The column interface sits at the south end of the spine, near the south
pins, and no tile there had enough logic for a cluster of its own, so the cones reach up to the channel.
The change fitted: it needs three flip-flops, so it took two clusters. The repair rounds found no pin under
the margin, so the hold repair took no spare.

To see the repair work, the drill was run once more with a hold margin of 0.06 ns
(``make part-drill DRILL_VARIANT=drill_margin DRILL_HOLD_MARGIN=0.06``)::

   eco: u_coef_mem1.u_macro/A_WEN (hold 0.037 ns in func) behind spare_16_delay0, 110.0 um away
   eco: u_sweep_ctrl.weight_q[2]$_DFF_PN0_/D (hold 0.051 ns in func) behind spare_19_delay0, 87.8 um away
   eco: round 1, 2 pins mended from spares
   eco: round 2 func     fast setup   1.759 hold   0.061

That database was not taken further than its own timing.

What the runs met
-----------------

The drill start already had two antenna violations, on ``net233`` and ``net236`` (ratios 289 and 437 on
Metal3 against 200). The reset clones of clusters 00 and 01 stand at x = 107 and 271 um and hang on these
nets, whose other pins lie in the spine around x = 770 um, so each net runs 450 to 660 um on Metal3 past the
reset pins of a few flip-flops. No diode may be added, and ``repair_antennas -jumper_only`` inserts jumpers
only into nets that have no detailed wires yet, so it changed nothing. ``flow/eco/rewire.tcl`` now lifts each long Metal2 or Metal3 run
of a violating net two layers in its route guides, with vias down where the rest of the net joins, and
routes the net again::

   eco: antenna violation on net233, 1 runs lifted two layers
   eco: antenna violation on net236, 1 runs lifted two layers
   [INFO ANT-0002] Found 0 net violations.

The first drill read a start written before the spares script named the clones' output nets apart from
the clones, and the start was written again while the drill read it. Sign-off's Yosys then stopped every
netlist check (``Cannot add cell `\spare_00_clock' because a signal with the same name was already
created``). The same sign-off run found ``ring_clk`` open at ``clkbuf_0_ring_clk/A``, with two Metal3
minimum-area markers on it. The drill was run again on the new start, with the trunks now routed afresh as
in the release's own ECOs, and the second database has neither fault.

``structure`` finds no constant output or unread input in the spares, so an ``[[allow]]`` entry for
``spare_*`` failed as one that matches nothing, and the configuration lists none.

Timing
------

Slack in ns, worst over the modes (func, mbist, shift, capture). The drill start and the drill are timed by
the drill's own extraction, sign-off by its own at maximum and minimum RC.

=====================  ===========  ===========  ==========
Figure                 Drill start  Drill        Sign-off
=====================  ===========  ===========  ==========
setup, slow corner     +0.858       +0.858       +0.758
setup, fast corner     +1.759       +1.759       +1.800
hold, slow corner      +0.121       +0.123       +0.138
hold, fast corner      +0.035       +0.037       +0.029
=====================  ===========  ===========  ==========

Sign-off
--------

``signoff/cdec_part_drill.toml`` has the release's limits, modes, ports, crossings and scan entry. Its
``files.synth`` is release 1.1's netlist from ``make eco-synth``, and ``[frozen]`` keeps base layers, pins,
pin order and outline against the drill start. Its faults are the two scan faults, planted in the drill's
own database, since the drill changes the chains. The other faults of the release's configuration plant
RTL and netlist faults that the drill does not touch. The first ``make signoff-drill`` passed every check
but ``record``, since ``runs/signoff.csv`` had no row for the drill yet. ``make signoff-drill
SIGNOFF_FLAGS=--record`` then wrote the drill's figures there and signed it off::

   PASS  antenna      1 of 1 items passed, 20 s
   PASS  frozen       4 of 4 items passed, 61 s
   PASS  lvs          11 of 11 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  slack        81 of 81 items passed, 660 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  faults       2 of 2 items passed, 40 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdec_part_drill: 32 passed; not applicable: levels, record

``frozen`` reports 0 cells added, removed, resized or moved, and 63 nets rerouted. Every other check
passed, drc and lvs included. The scan check, run clean before each fault is planted, shifts all eight
chains of the drill's database, with the three new flip-flops and the old ``res_error`` flip-flop on them::

   cdec_part chains: 8, scan cells: 1438, on a chain: 1438, free spare flops off the chains: 37
   check-scan: PASS, cdec_part alone, 8 chains shift intact at their netlist lengths

A last ``make part-drill`` and ``make part-drill-final`` with the scripts as they stand wrote the same
final DEF as the database that was signed off.

Open
----

- The drill's hold margin was never reached, so its repair took no spare. The repair was seen to work
  only in the run at 0.06 ns, which was not signed off.
- The reset clones of the clusters far from the spine draw long reset wires. In the drill start two of
  them broke the antenna rule, which only the drill's lifting mends.
