Functional ECO for the late column interface error
==================================================

Release 1.1 changes the RTL of both levels (design review row 27) and carries the change into release 1.0's
final databases instead of rebuilding them. These runs were made on the release 1.0 databases of the
release run (sources of 6aa8aa0), on 7 or 8 threads a step, before the ECO went into ``make signoff``.

The change
----------

``eco/late_error.patch`` is applied by ``make eco-rtl`` to a copy of ``rtl/``, and ``make eco-synth``
synthesizes both levels from the copy with the release's own script. The resynthesized netlists differ from
release 1.0's in these registers, which ``flow/eco/*.targets`` list:

=========  ====================================================================  =================
Level      Registers and ports                                                    Cells in cones
=========  ====================================================================  =================
cdec_part  ``u_col_if.row_error`` (new clear), ``row_first_q``,                   6
           ``row_first_checked``, ``res_error`` (new), port ``res_error``
cdec_top   ``u_sequencer.close_count[4:0]``, ``row_closed`` (new),                76
           ``u_readout.state``, ``header[35:32]``, the line buffers' ``row_error``
=========  ====================================================================  =================

The readout's new state takes the unused code 3, so that the other states keep their release 1.0 codes and
no register outside the list changes its function. ``equiv`` then confirms that the list is complete.

First runs and what they showed
-------------------------------

- The partition's old ``res_error`` flip-flop stayed after the sweep. Its enable is a multiplexer that feeds
  its own output back, so the flip-flop was read by its own cone. The sweep now counts a register as read
  only by loads outside its own feedback and the scan chain, and it then goes (4 cells removed).
- The top stopped on ``no instance u_sequencer.tick[6]$_DFFE_PN0P_``. The database keeps bus brackets
  escaped, so names are escaped before the lookup and for new cells too.
- A Tcl ``return`` with an unbracketed ``||`` made the buffer test of the scan-chain walk read only delay
  cells, and the top's chain after ``u_sequencer.active`` goes through a fanout buffer (``no scan path
  after u_sequencer.active``).
- The first repair round read setup as -5.87 ns in func once ``global_route -start_incremental`` had run,
  because the timer then took the missing global routes for the wires, and setup repair stopped on
  RSZ-0074. Slack is now read from the extracted parasitics before that point, setup is not repaired (the
  ECO leaves 0.85 ns in the partition and 0.35 ns at the top), and a setup miss stops the run.
- The partition's repair round ended on ``checkConnectivity break, net clk`` and the top's on two
  ``clock_trunk_ring_clk_right_*`` nets: the incremental detailed route reworked the trunks around the new
  cells. As in the release's own ECOs, the clock pins' nets and the trunks (every net with a non-default
  rule) are now routed afresh whenever a round changes anything.
- Sign-off of the first partition result failed ``electrical``: fanout 11 against Liberty's 8 on
  ``clkbuf_leaf_56_clk_regs/X`` and a reset buffer, since all three new flip-flops took the clock, reset
  and scan enable of one peer. A new register now takes, of the nets that its peers in the new netlist use,
  the nearest one with room under the limit.

Sign-off of that first partition result otherwise passed ``equiv`` (final netlist against the resynthesized
RTL), ``rtl``, ``gatesim`` (24 of 24), ``bench``, ``coverage``, ``mutants``, ``drc``, ``lvs`` and ``slack``,
and ``frozen`` listed exactly the expected changes, which became its ``except`` list::

   fail placement: 4 changes: _26492_ (removed), _26672_ (removed), _26673_ (removed),
        u_result_reg.res_error$_DFFE_PN0P_ (removed)
   fail clock_tree: 4 changes: u_col_if.res_error$_DFFE_PN0P_ (added),
        u_col_if.row_first_checked$_DFF_PN0_ (added), u_col_if.row_first_q$_DFF_PN0_ (added),
        u_result_reg.res_error$_DFFE_PN0P_ (removed)

The ECO as it stands
--------------------

Each level goes through two rounds. The functional round applies the cones, sweeps, stitches the new
registers into the scan chains after a register of the same clock and reset, places only the new cells
(every start cell locked) and routes their nets, the clock pins' nets and the trunks. Its database is
extracted in a session of its own, and the repair round then adds hold cells only, from those parasitics,
so that the margin it sets is what the final extraction sees.

=========  ==========  ===============  ==============  ==========================  ===========
Level      Cells       Hold before      Hold margin     Repair                      Nets routed
           added,      repair (ns)      (ns)                                        again
           removed
=========  ==========  ===============  ==============  ==========================  ===========
cdec_part  9, 4        +0.038           0.05            1 delay cell                41 (repair)
cdec_top   82, 21      +0.011           0.10            5 cells                     111 (repair)
=========  ==========  ===============  ==============  ==========================  ===========

Both partitions' scan chains shift intact on the ECO's database (8 chains of 178 to 182 cycles, 1,437
scan cells), and the latency check passes on its final netlist (10 cycles, first result at S+7). The
figures of the release build are in the run record Release 1.1.
