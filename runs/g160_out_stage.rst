160 MHz grade: clock-gated output register
==========================================

The estimate of the grade on release 1.2's layouts (run record Estimate of the 160 MHz grade on release
1.2's layouts) left one failing path class at the top. Release 1.2's final top, timed at 6.25 ns, missed
setup from ``m_axis_tready`` to the readout's 66-bit output register::

   cdec_top_g160   fail setup/func/slow_1p08V_125C: -0.59099 ns, m_axis_tready to u_readout.u_out_fifo.m_axis_tdata[44]$_DFFE_PN0P_/D; 63 of 5532 endpoints miss, by 15.87 ns in all

The port's 3.6 ns budget leaves about 2.4 ns, and the worst path spent 2.41 ns of it in cells and 0.02 ns in
wire: a hold delay cell (0.62 ns), the NAND and OAI that form ``advance``, six fan-out buffers (1.09 ns) and
the enable mux of one bit. The output register loads when ``advance = (skid_full || filled) &&
(!m_axis_tvalid || m_axis_tready)``, so ``m_axis_tready`` had to reach a load mux on each of the 66 bits
(``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``). The failing endpoints were 60 of the 64 data bits,
``m_axis_tuser``, ``m_axis_tlast`` and ``m_axis_tvalid``, whose own input hung on the same buffer tree.

The change
----------

``eco/g160/out_stage.patch``, which ``make g160-rtl`` applies after ``eco/late_error.patch``, clocks the 66
beat bits through a clock gate (``u_readout.u_out_fifo.u_gate_out``, the project's ``cdec_clock_gate``)
whose enable is ``advance``, with ``test_mode`` on its test enable as at the top's other gates. Behind the
gate the bits load on every edge from the skid register or the FIFO's oldest entry, so their data inputs no
longer depend on ``m_axis_tready``. ``m_axis_tvalid`` stays on ``clk``, because it must also fall when a
beat is taken and no other follows, which is a cycle with no load. ``test_mode`` is passed down through
``cdec_readout``. The stream, its latency and the reset values do not change, and the partition's RTL is
untouched, so its netlist was not synthesized again.

We synthesized the grade's top (``make GRADE=g160 top-synth``) and, for the comparison, release 1.1's top at
the same 6,250 ps with the same script, then traced the cone of ``m_axis_tready`` in both netlists up to the
first sequential pins. A quick timing in OpenSTA of each synthesized netlist (slow corner, ideal clock, no
wire, no buffering, the 3.6 ns input delay and 0.2 ns uncertainty) gave the two rows marked (synth).

=====================================  =========================  =========================
Figure                                 Release 1.1's RTL          Grade's RTL with the gate
=====================================  =========================  =========================
Direct loads of ``m_axis_tready``      2 (NAND2B, A21OI)          2 (NAND2B, A21OI)
Sequential pins in its cone            68: 66 bits, ``tvalid``,   3: the gate's ``GATE``,
                                       ``skid_full``              ``tvalid``, ``skid_full``
Cell inputs in its cone                203                        6
Loads of ``advance`` (inverted)        133                        2: the reset OR before
                                                                  ``GATE``, ``tvalid``
Worst setup from the port (synth)      -1.454 ns                  +1.438 ns, at ``GATE``
Endpoints with negative slack (synth)  67 of 68                   0 of 3
Cells, flops, clock gates of the top   6,572, 2,324, 8            6,736, 2,324, 9
Area with macros                       529,631 um²                528,912 um²
=====================================  =========================  =========================

The synthesized netlists have no buffer tree for the 66 loads and none for the reset. The gate's setup
(0.67 ns) is taken at a 2.3 ns slew on ``GATE``, which comes from the unbuffered ``core_rst_n`` (21 ns
slew) in the OR with ``advance``, so the real margin comes from the grade's placed top. The cell count differs all over the top by
ABC's remapping (fewer MUX2, more NAND2 and O21AI), and the area is 719 um² smaller.

Verification on the grade's RTL
-------------------------------

All runs used ``build/g160/rtl`` as ``make g160-rtl`` made it from release 1.1's RTL and this patch.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``make g160-rtl``
     - applies both patches
   * - ``signoff run signoff/cdec_top_g160.toml --only lock,design,bench,coverage,mutants``
     - ``SIGNOFF PARTIAL``, every group run passes: bench 12 of 12, lines 98.2%, branches 97.3%, mutants 27
       of 30 and 18 of 20 in control logic
   * - ``signoff run signoff/cdec_part_g160.toml`` with the same groups
     - ``SIGNOFF PARTIAL``, every group run passes: bench 12 of 12, lines 98.4%, branches 97.0%, mutants 27
       of 30 and 19 of 20 in control logic
   * - ``tests/two_lane/run.sh`` with ``RTL_DIR=build/g160/rtl``
     - two_lane and col_error pass
   * - ``check-xprop``
     - ``XPROP PASS``, 3,835 core cycles, 1,025 beats
   * - ``check-latency``
     - 10 cycles (14 with two gain lanes), first result at S+7, on RTL and on the grade's partition netlist
   * - ``check-clock-gates``
     - all twelve runs pass, with the check bound into the new gate as into the 40 others
   * - ``check-random-start``
     - 484 of 484 runs pass: RTL from all ones and starts 1 to 200, synthesized netlists from all ones and
       starts 1 to 40, bist_busy and workload

The checks ran with ``CHECK_RTL_TARGET=g160-rtl CHECK_RTL=build/g160/rtl`` and the grade's synthesized
netlists (``build/g160/flow/cdec_part/synth/cdec_part.v`` and ``cdec_top/synth/cdec_top.v``). The mutant
survivors are those of release 1.2's runs, listed in the verification plan. Of the mutants drawn in the
output stage, ``skid_full || filled`` stuck at 0 in ``advance`` was caught by reset_ring and ``!filled``
stuck at 0 in ``empty`` by bist_busy.

Not checked here
----------------

The grade's top has not been placed, so the path's placed timing, the gated branch's clock tree and the
hold on ``GATE`` are still to be seen. Sign-off's gate-level runs, equivalence and crossings, scan shift
through the gated flops and BIST on the grade's netlists were not run.
