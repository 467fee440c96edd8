Estimate of the 160 MHz grade on release 1.2's layouts
======================================================

Before building the grade we timed release 1.2's final databases of both levels with the grade's
constraints: ``make g160-estimate`` runs sign-off's timing group alone (``signoff run
signoff/cdec_*_g160.toml --only timing`` with the release's databases in the place of the grade's), sorts
every setup path within 0.5 ns of failing by class (``flow/lib/path_classes.tcl`` and ``.py``: start and end
with their bit indices folded, logic depth after the launching register, cell against wire delay, and the
places of both ends), and runs the flat timing check at 6.25 ns. No flow stage ran. The layouts were built
and repaired for 7.1428 ns, so this shows where the grade has to change the design, not how the rebuild
will end.

Timing
------

Sign-off's timing group passed every item at both levels but one path class each, in func and mbist mode
alike. Shift and capture keep their 50 ns and pass as in release 1.2. Hold does not depend on the period,
and reads as in release 1.2 (partition +0.045 ns, top +0.116 ns at the fast corner)::

   cdec_part_g160  fail output_setup/func/slow_1p08V_125C: -0.001627 ns, u_part_regs.coef_word0[3]$_DFF_P_/Q to scan_out[0]; 1 of 90 endpoints miss
   cdec_top_g160   fail setup/func/slow_1p08V_125C: -0.59099 ns, m_axis_tready to u_readout.u_out_fifo.m_axis_tdata[44]$_DFFE_PN0P_/D; 63 of 5532 endpoints miss, by 15.87 ns in all

The flat check read the same: ``FAIL flat-timing func slow setup: worst -0.591 ns, TNS -15.866 ns, 63 failing
endpoints`` on the same path, and flat hold at the fast corner +0.053 ns. No path inside a partition fails
when it is timed flat under the top's clock tree.

.. list-table::
   :header-rows: 1
   :widths: 8 36 9 10 8 10 8 21

   * - Level
     - Class (start to end)
     - Worst (ns)
     - Failing / paths
     - Depth
     - Cells (ns)
     - Wire (ns)
     - Where (um)
   * - top
     - ``m_axis_tready`` to the output register (``u_out_fifo.m_axis_tdata``, ``tuser``, ``tvalid``, ``tlast``)
     - -0.591
     - 63 / 64
     - 12
     - 2.41
     - 0.02
     - north pins, middle, x 3,398 to 3,685
   * - top
     - line buffers 3 and 0 to their read registers
     - +0.147
     - 0 / 128
     - 0
     - 5.44
     - 0.00
     - band, at the macro pins
   * - top
     - readout pipe to the line-buffer collars' compare
     - +0.221
     - 0 / 7
     - 9 to 10
     - 4.3 to 4.5
     - 0.40
     - band, x 1,599 to 2,611
   * - part
     - last chain flop to ``scan_out[0]`` (func)
     - -0.002
     - 1 / 2
     - 1
     - 1.56
     - 0.06
     - (55, 384) to the north pin (874, 521)
   * - part
     - accumulator memories to their capture flops
     - +0.117
     - 0 / 64
     - 0
     - 5.56
     - 0.00
     - channel, at the macro pins
   * - part
     - lane sum to the first multiply stage
     - +0.181
     - 0 / 35
     - 17 to 19
     - 5.0 to 5.2
     - 0.05
     - channel
   * - part
     - coefficient memories to their capture flops
     - +0.194
     - 0 / 128
     - 0
     - 5.45
     - 0.00
     - channel, at the macro pins

The failing top path is all cells. ``m_axis_tready`` enters at 3.6 ns after the mean clock arrival, passes a
hold delay cell (0.62 ns), a NAND and an OAI that form ``advance``, a chain of six fan-out buffers (1.09 ns)
and the enable mux of each of the 66 output-register bits. The output register is also clocked 0.25 ns
before the mean arrival that the port budget counts from. The partition's miss is a scan output that the
chain's last flop drives from 820 um away, timed in func mode against 15% of the period plus 3.5 ns.

The memory reads are the grade's narrowest paths that do not fail. The macro delay (5.56 ns derated) and
the capture flop's setup (0.32 ns, a scan flop) leave 0.17 ns for skew out of the 6.05 ns, and the capture
flops are clocked 0.16 ns before their macro in this layout.

Supply
------

Dynamic power scales with the clock and leakage does not. On release 1.2's power runs (the workload's
activity over the peak window, typical corner) that gives the grade 313.0 mW at peak against 273.9 mW,
60.8 mW a partition and 69.7 mW in the top's own cells and line buffers, or 326 mA per rail at 1.25 times
peak power. Static IR drop and EM scale with the current (x 1.143).

============================  ==================  ==================
Figure at 1.25 x peak          Release 1.2         Grade (estimate)
============================  ==================  ==================
IR drop, both levels summed   0.46% VDD, 0.40%    0.53% VDD, 0.46%
                              VSS                 VSS
top Metal1 EM (check-em)      52.3% VSS, 41.0%    59.7% VSS, 46.8%
                              VDD                 VDD
top, worst true rail segment  47.6% VSS           54.4% VSS
top TopVia2                   24.2%               27.7%
partition Metal1              16.3% VSS           18.7% VSS
============================  ==================  ==================

The top's two worst Metal1 segments are not rail segments. Each runs between the supply-pin fingers of two
idle cells in neighbouring rows, across the rail they share (a ``sg13g2_decap_8`` and a ``sg13g2_buf_8`` at
(730.27, 608.97) on VSS, west end of the band), and carries rail current that the IR solver passes through
the cells' terminal nodes. The check's rail rule takes a segment with an end on the rail, not one that
crosses it, so it judged this one at the 0.26 um finger width. The worst true rail segments lie in the
band's lowest rows under the VSS edge bus above ``u_part3`` (x 5,543), at the west end of the band, under
the east end of line buffer 3 and beside line buffer 2 (VDD). They carry several times the current of the
cells on their span, which is grid current between neighbouring band straps 50.4 um apart.

What follows
------------

The specification, section The 160 MHz grade, gives the fix for each class and the grid plan. None of these
figures is the grade's: its own layouts are timed and measured at its sign-off.
