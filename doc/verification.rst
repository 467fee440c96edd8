Munnar-CDEC verification plan
=============================

Munnar-CDEC is verified at the top level against a reference model, through its ports only. The partitions
are tested where they stand, by the top's testbench. The interface specification is the contract for both
the model and the testbench, and the testbench is written from it independently of the RTL.

Reference model
---------------

The model (``model/cdec_model.py``) computes a row from its bitstreams the way the specification
describes it, with none of the design's timing. It builds the row schedule for N, forms each column's
weighted sum, applies gain, offset, rounding and saturation, and packs the result into data beats and the
header. Given a list of N per row, the coefficients and the rows in which a partition withholds a
``col_valid``, it returns the beats of consecutive rows from a core reset. The case files leave the
dropped-rows field at 0, since only the testbench knows which rows its sink caused to be dropped. It also
gives the row that an error at a given cycle of the south pins flags, and the sink's stall allowance per
row, which the model tests hold to the interface specification's figures.

``model/gen_cases.py`` writes the case files from the model.

Bitstreams
~~~~~~~~~~

The model and the testbench compute the same bit for global column c (0 to 4,095), row r (the header's row
number) and period p of the row (0 to 2N+3). All arithmetic is modulo 2^32.

::

   x = seed ^ (r * 0x9E3779B1) ^ (p * 0x85EBCA77) ^ (c * 0xC2B2AE3D)
   x ^= x >> 15;  x = x * 0x2C1B3C6D
   x ^= x >> 12;  x = x * 0x297A2D39
   x ^= x >> 15
   threshold = 64 if p <= N else (c * 7 + r * 13) mod 256
   bit = 1 if (x >> 24) < threshold else 0

For each word request the column array serves the bits of the sample taken at the latest ``col_start``, and
p is the period of that ``col_start`` within the row. A row starts at the ``col_start`` whose period has
``col_reset`` = 1 and ``col_phase`` = 0.

Case files
~~~~~~~~~~

Each case is a folder under ``tests/cases/`` with three files, generated and marked so in their first
line or a README.

============  ===============================================================================
File          Content
============  ===============================================================================
coef.hex      4,096 lines, ``{offset[15:0], gain[15:0]}`` of column c on line c
expect.hex    1,024 lines a row, data beat i of row r on line 1024r+i
header.hex    one line a row, the expected header with bits 31:16 (rows dropped) at 0
============  ===============================================================================

==========  ==========  ================  ====  =============================================  ===============
Case        Seed        N per row         Rows  Coefficients (seed)                            Withheld
                                                                                               ``col_valid``
==========  ==========  ================  ====  =============================================  ===============
workload    0x00000001  128               4     gains 0x3000 to 0x5000, offsets -512 to 511    none
                                                (0xA)
short       0x00000002  2                 8     full range, extremes at columns 0, 1, 1023,    row 3,
                                                1024, 2047, 3072, 4095 (0xB)                   partition 2
nchange     0x00000003  4, 4, 6, 6, 2, 2  6     as short (0xC)                                 none
==========  ==========  ================  ====  =============================================  ===============

The files stay under about 0.5 MB in all.

Testbench
---------

The testbench instantiates ``cdec_top`` as it is, with no parameter override. Around it sit a model of the
column array for each partition, a ring driver, an AXI4-Stream sink and a scoreboard.

- The column array answers every ``col_req`` two cycles later with the generator's bits, and can withhold
  a ``col_valid`` or raise an unexpected one.
- The ring driver sends frames with at least one idle cycle between them and checks every response byte 13
  ``ring_clk`` cycles after its command byte.
- The sink runs with ``m_axis_tready`` always high, at random, or with a long stall, and checks that a
  stalled beat holds its value.
- The scoreboard compares every beat and header with the case files, and tracks the rows that it expects
  to be dropped to check bits 31:16 of each header.

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. All runs together take under 40 s.
Coefficients are checked through the results and by reading them back on the ring, never by looking inside
the design.

Runs
~~~~

A run is selected with ``+test=NAME``. The review rows are those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Review rows
   * - workload
     - Loads the workload coefficients at full burst rate with the sequencer stopped, converts four rows at
       N = 128 with the sink always ready and checks all columns of all four rows. Prints the figures below.
     - 1, 3, 4
   * - bist
     - A clean run on all 20 macros with coefficient accesses refused while BIST is active, a run cut short
       by ``mbist_en`` falling, each macro failing alone under ``MBIST_INJECT``, and rows converting
       correctly after the coefficients are loaded again.
     - 3, 5, 11
   * - bist_busy
     - ``mbist_en`` raised while rows convert, before a last sweep (the row is dropped) and during one (the
       row finishes and BIST waits for its packet), then rows starting again with ``CTRL.run`` still set.
       An error in the last cycle of the dropped row is counted in ``ERRCNT`` and flags no header.
     - 11
   * - backpressure
     - At N = 2 one hold of 242 cycles in a packet keeps the next row and one of 254 drops it. Then random
       stalls with no beat lost, and a stall long enough to drop a row, with ``DROPPED`` and the next header
       counting it. Every row has an error in its last cycle, each in a different partition from
       its neighbours, so the error of a dropped row must be counted in ``ERRCNT`` and flag no header.
     - 9
   * - col_error
     - A withheld and an unexpected ``col_valid`` in one partition at N = 2, then one error per partition and
       row at N = 3 in every part of a row: the first and a middle sweep, the last word and last cycle of the
       last sweep, S+258 and S+259 (S+514 and S+515 with two gain lanes), both spare periods, each of the
       row's last four cycles, and cycle P of the next row's period 0. The last row ends with an error in its
       last cycle and the sequencer stopped, and a ``col_valid`` in the cycle after it must be ignored. Checks
       ``ERRCNT`` after each row, the flag in the header of the error's own row and a clear flag in the next,
       and the late rows' header in cycle E+14 and data beat i in E+21+i. Also run in the two-lane build.
     - 2
   * - coef_refuse
     - Coefficient writes and reads while rows convert and during a core reset. Checks the refused bit,
       ``REFUSED`` and that no coefficient changed.
     - 1, 11
   * - reset_core
     - ``rst_n`` alone for 200 ns during a row and during a burst. The packet ends without ``tlast``, ring
       registers and coefficients are kept, core registers are refused until the handshake is out of reset,
       and an access in the first cycle after that works.
     - 6, 12
   * - reset_ring
     - ``ring_rst_n`` alone for 200 ns during frames. Conversion goes on, ``REFUSED`` is cleared, a frame
       that begins less than three ``ring_clk`` edges after the release is ignored, and the next frame works.
     - 6
   * - reset_both
     - Both resets together for 200 ns from a random state, then a full row and a register access.
     - 6
   * - reset_handshake
     - Each reset for 200 ns starting in each cycle of a ring-to-core transfer. No coefficient or register
       changes unasked, and the first access afterwards works.
     - 6, 12
   * - ring_regs
     - The reset value and access of each register, errors for unknown addresses, read-only writes and short
       frames, N outside 2 to 255 refused, and frames served by no node. Rows of the nchange case with N
       written during a row and taken at the next, ``CTRL.run`` cleared in a last sweep with
       ``STATUS.stopped`` rising only after its last result, coefficient writes refused until then, and
       core registers refused through a long core reset while ring-domain registers still answer.
     - 1, 12, 13
   * - short_rows
     - The short case (N = 2, extreme coefficients, a withheld ``col_valid`` in row 3 of partition 2) with
       the sink stalling at random, every beat against the case files.
     - 2

Two-lane build
~~~~~~~~~~~~~~

The testbench cannot override parameters, so the two-lane build has a project test of its own in
``tests/two_lane/``. It compiles the same RTL and testbench with ``+define+CDEC_GAIN_LANES=2`` and runs
``+test=two_lane``, the short case at N = 2 with the sink always ready, checking that no row is dropped and
that all beats match. That run fails on a four-lane build. It covers review row 9. The same script then runs
``col_error``, which takes its cycles from the build's number of gain lanes.

Clock gates
~~~~~~~~~~~

Clock gating is part of the power plan, so a gated clock must pulse only in a cycle that asks for it. The
bench script ``tests/bench/run.sh`` binds a check (``tests/bench/clock_gates.sv``) into every
``cdec_clock_gate`` of the RTL. That is 40 gates: eight in each partition (both ports of both accumulator
memories, both coefficient memories, the gain lanes and the BIST collar) and two for each line buffer at the
top (the macro and its collar). The 160 MHz grade adds a 41st at the top, on the readout's output register
(``u_readout.u_out_fifo.u_gate_out``). The kit's cell latches ``GATE`` and ``SCE`` while ``clk`` is low, so a
cycle asks for a pulse when the wrapper's ``enable`` or ``test_enable`` is high, or its ``rst_n`` low, as
``clk`` rises. From the first falling edge of ``clk`` on, the check requires a ``gclk`` pulse in exactly those
cycles. The first mismatch ends the run with ``BENCH FAIL`` and names the gate, for example::

   ERROR at 264.254 ns: clock gate cdec_tb.dut.u_part0.u_gate_coef0.u_gate_check: gclk pulsed with enable, test_enable and reset all off

The check is not part of the sign-off testbench, because sign-off does not let its testbench look inside the
design and its design check rejects the ``bind``. Sign-off's gate-level and mutant runs would not reach the
gates either, since a netlist has no ``cdec_clock_gate`` and the mutant runs flatten the design. The check
therefore runs wherever the bench script builds the bench on RTL: ``make check-clock-gates`` runs all twelve
runs on the current RTL in CI and among ``make signoff``'s own checks, and CI's two-lane build has it too.
The grade's RTL is checked with ``make check-clock-gates CHECK_RTL_TARGET=g160-rtl CHECK_RTL=build/g160/rtl``,
and its two-lane build by ``tests/two_lane/run.sh`` with ``RTL_DIR=build/g160/rtl``.
Sign-off's faults check applies the clock-gate mutant as a patch (fault ``clock_gate_reset_inverted`` of the
partition) and requires ``check-clock-gates`` to fail on it. We also saw the check fail on the same gate stuck
open (the message above) and on the patch of ``check-random-start``'s fault target, which shuts every gate in
reset.

Figures
~~~~~~~

The workload run prints three figures.

===========================  ========================================================================
Figure                       Meaning
===========================  ========================================================================
``FIGURE row_cycles``        cycles between row headers in steady state, goal at most 66,560
``FIGURE peak_from_ns``      time at which word 0 of a last sweep is on ``col_bits``
``FIGURE peak_to_ns``        time of the edge that samples that row's last line-buffer write
===========================  ========================================================================

The last two bound the peak window that the power, IR and EM runs use.

Sign-off checks
---------------

Sign-off runs the testbench on the RTL and adds the following.

- Coverage. All runs together must reach 90% of the RTL's lines and branches. It is judged from RTL freeze
  on, and uncovered code gets a better test or a written exclusion.
- Mutants. The runs must catch 26 of 30 mutants over all modules and 14 of 20 in control logic, from the
  first landing whose testbench passes. A survivor is answered with a better test.
- Gate-level simulation. Every run must pass on the synthesized and on the final netlist, from three random
  start states and from all ones.
- Equivalence. The final netlist is proved equal to the synthesized one and matched against the RTL.

It also checks the clock-domain crossings against their listed schemes, and timing, layout and power at
each level. The lockup latches of the scan chains are listed as inserted cells.

Mutant survivors
~~~~~~~~~~~~~~~~

Nine mutants of the draw survived the testbench in the trial netlist's draw, three at the partition level and six at the
top. One is now caught by the reset_handshake run, and the clock-gate mutant by the clock gate check on RTL
(section Clock gates), though sign-off still counts it as a survivor. The other seven change nothing that the
ports can show under the specification, and are listed here with the reason. Three of these would only show on
a macro with a real defect, which the testbench cannot create from the ports (``MBIST_INJECT`` inverts the
expected value at the compare, so an injected run fails with or without the mutant).

The mutant runs on release 1.3's RTL (``build/eco/rtl``) gave these figures. Every survivor is a row of the
table.

=========  ===============  ================  ============================================================
Level      All modules      Control logic     Survivors
=========  ===============  ================  ============================================================
partition  27 of 30 caught  19 of 20 caught   ``read_step`` and ``res_data`` never reset, ``bist_write``
                                              stuck at 1, the clock gate of coefficient memory 0
top        27 of 30 caught  18 of 20 caught   ``bist_ren`` of line buffer 0, ``A_BIST_CLK`` inverted,
                                              ``meta`` of partition 0's reset synchronizer stuck at 1, the
                                              clock gate of coefficient memory 0 in partition 2, bit 4 of
                                              the BIST timer
=========  ===============  ================  ============================================================

The 160 MHz grade's RTL, with its gated output register, gave the same figures and the same survivors in the
mutant runs of its own sign-off configurations. Two mutants of the draw fell in the output stage, ``!filled``
stuck at 0 in the FIFO's ``empty`` (caught by bist_busy) and ``skid_full || filled`` stuck at 0 in
``advance``, the gate's enable (caught by reset_ring). None survived.

.. list-table::
   :header-rows: 1
   :widths: 8 24 30 38

   * - Level
     - Mutant
     - What it changes
     - Test or reason
   * - top
     - ``held_response`` of the top node's handshake loaded in every cycle, not only on ``core_done``
       (``cdec_toggle_handshake.sv:80``)
     - The response bytes carry the core's answer as it stands when they pass. A core reset after the answer
       but before R0 and R1 pass turns R into 0, the reset value of ``core_rdata``, while the status stays done.
     - Caught by reset_handshake, which now requires that an ``N`` write answered done returns the written
       value in R. It fails with the reset in ring cycles 9 to 12 of the frame.
   * - part
     - ``read_step`` never reset (``cdec_part_regs.sv:142``)
     - ``read_step`` keeps shifting through a core reset instead of clearing.
     - Not visible. ``read_step`` only shifts ``access_read``, which follows the handshake's ``core_req`` by a
       cycle and is 0 from the first ``clk`` edge of a core reset, because the same reset holds ``core_req``.
       After three ``clk`` edges of any reset it is 0 as in the design, and ``core_done``, its only reader, is
       held at 0 during those edges. Only a reset shorter
       than two ``clk`` cycles with ``test_mode`` at 1 would show it, and every reset must last 200 ns.
       reset_handshake now steps a core reset through a coefficient read in 3 ns steps over the cycles where
       the read waits for its capture. A ``read_step`` that held its value through the reset fails there.
   * - part
     - ``res_data`` never reset (``cdec_result_reg.sv:23``)
     - ``res_data`` keeps its last value through a core reset instead of going to 0.
     - Not visible. The top samples ``res_data`` only at its line-buffer write edges, and word a is written
       at the end of cycle S+8+a from the value loaded in S+7+a of the same last sweep. A core reset also
       resets the top, so no result window spans it. The specification gives ``res_data`` no reset value.
   * - part
     - ``bist_write`` of the partition collar stuck at 1 (``cdec_bist_collar.sv:132``)
     - While ``BIST_EN`` is high, port B of both accumulator memories writes in every cycle, and both
       coefficient memories write on every command, reads included.
     - Needs a macro defect. The data written on a read is that read's background, which a fault-free macro
       already holds, and the write-through of the single-port macro returns that same word. The other
       cycles write word 0 with 0 after the last element, which left 0 there, or come before the first
       element, which writes every word, or after a run cut short, whose contents are left open.
   * - part, top
     - ``!rst_n`` inverted in the clock gate of coefficient memory 0 (``cdec_clock_gate.sv:15``), found in
       the release 1.0 and 1.1 sign-off runs, and at the top in partition 2
     - The gate is shut while the core reset is asserted and open in every cycle out of reset, whatever its
       enable.
     - Caught on RTL by the clock gate check (``make check-clock-gates``, and as sign-off's fault
       ``clock_gate_reset_inverted``), which requires a ``gclk`` pulse in exactly the cycles whose
       enable, test enable or reset asks for one. With the mutant every run of the bench script fails at
       14.284 ns, in the power-on reset, with "no gclk pulse in a cycle that asked for one" at
       ``u_part0.u_gate_coef0`` (at ``u_part2.u_gate_coef0`` with the mutant in partition 2 alone).
       Sign-off's mutant runs still count it as a survivor, because their testbench sees only the ports, where
       it changes nothing. Out of reset the macro sees an edge in every cycle, but its ``MEN`` is low outside
       the accesses, so it does nothing with them, and the registers behind the gate clear asynchronously in
       reset.
   * - top
     - ``!cmd_write`` inverted in ``bist_ren`` of line buffer 0 (``cdec_linebuf_collar.sv:75``)
     - The collar asserts ``BIST_REN`` on the march's writes instead of its reads, so it compares the
       write-through word of every write and never reads.
     - Needs a macro defect. The kit's model returns the written word on a write with ``REN``, which is the
       background the collar expects, and a fault-free macro would have returned the same on the reads.
   * - top
     - ``A_BIST_CLK`` of coefficient memory 0 in partition 0 inverted (``cdec_sram_1p_256x64.sv:22``)
     - During BIST the macro works on the falling edge, so each read is captured one cycle early, and it sees
       one extra rising edge as ``BIST_EN`` falls.
     - Needs a macro defect. The captured word still holds when the collar compares it, because the next
       operation is a write, or in the last element a read of the same background. The extra edge meets the
       functional pins idle, since coefficient accesses are refused and the sequencer is stopped.
   * - top
     - ``meta`` of partition 0's core reset synchronizer stuck at 1 (``cdec_reset_sync.sv:13``)
     - Partition 0's core domain leaves reset one ``clk`` edge after ``rst_n`` rises instead of two, one cycle
       ahead of the top and the other partitions.
     - Not visible. In that cycle every input of partition 0 from the top is still at its reset value,
       ``col_valid`` is ignored while the sequencer is stopped, and ring accesses wait for the ring-side
       synchronizer, which is unchanged. No flop of the partition leaves its reset value. The specification
       fixes no release cycle, only the bound of three ``ring_clk`` edges for the handshake.
   * - top
     - Bit 4 of ``timer`` stuck at 1 in the ``WAIT_STOP`` state of the BIST controller
       (``cdec_mbist_ctrl.sv:96``)
     - The controller enters ``ENTER`` with 24 instead of 8 in its timer, so the march and ``mbist_done``
       come 16 ``clk`` cycles later (2,607 instead of 2,591 cycles after ``mbist_en`` rises in the bist run).
     - Not visible. The specification gives no time for the march or for ``mbist_done``. The timer is read
       only in ``ENTER``, ``DRAIN`` and ``EXIT``, and is loaded on entry to each.
   * - top
     - ``tail`` of line buffer 1's collar never reset (``cdec_linebuf_collar.sv:47``)
     - ``tail`` keeps clocking through a core reset instead of clearing.
     - Not visible. ``tail`` follows ``bist_en``, which the reset holds at 0, and the collar's own gate stays
       open while ``tail`` is 1, so it is 0 one edge into the reset. Its only other reader is the line
       buffer's ``clock_enable`` flop, which the same reset holds at 0, so no macro pin changes.

The reset_handshake row of the run table then reads: each reset for 200 ns starting in each cycle of a register
write, a coefficient write and a coefficient read, the last also in 3 ns steps around its core access. No
coefficient or register changes unasked, an access answered done returns its value, and the first access
afterwards works.

Random start states
~~~~~~~~~~~~~~~~~~~

Gate-level simulation starts every flip-flop and memory at random, and Verilator applies an asynchronous
clear only on its falling edge. Where a reset synchronizer happens to start at 0, the reset it drives never
falls, so a flip-flop clears only at a clock edge while the reset is held. Silicon clears it through its reset
pin with no clock. A flip-flop behind a clock gate that stays shut through the reset therefore kept its start
value in simulation. We met this four times:

- The line-buffer collar of buffer 2 kept a random fail bit and compare pipe (``bist_busy`` from start 3 on
  the partition's netlists). The collars now flush their compare pipes as they take the macros.
- A partition collar kept a stale read in its compare pipe, and another kept ``BIST_EN`` at a random 1
  (starts 30, 34 and 40 of a 40-start probe on RTL), so the first row of that partition was wrong.
- Sign-off's ``gatesim`` of the top failed from its start 2 on both netlists. The trace (run record Top
  gate-level simulation from random start 2) found all 15 flip-flops of partition 3's BIST collar unreset,
  ``BIST_EN`` among them at 1. Over 200 starts of ``bist_busy``, 32 left flip-flops at random, in every
  partition's collar, in the result registers behind the gain lanes' gate, and at the top in the line-buffer
  collars.

Every clock gate now takes its block's synchronized reset and is held open while the reset is asserted, so
every flip-flop behind it sees clock edges during the reset. The reset state no longer depends on how a
simulator treats a clear held from time zero, which also serves an integrator's own gate-level runs.
``check-random-start`` runs the bench as it is, with no forced edge, from start 2, the all-ones start and
starts 1 to 200 on the RTL and 1 to 40 on the synthesized netlists of both levels (``bist_busy`` and
``workload``, 484 runs). Its fault target applies a patch that takes the reset out of the gates in a copy,
synthesizes it and expects runs to fail (41 of 484 did), and a run cut by its time limit must fail too.

Project scripts
---------------

The project's own scripts cover what sign-off does not measure. Each has a fault target that damages a copy
of its input and must fail, so we know the check can fail. The make targets take their inputs as variables:
the simulation checks default to today's synthesized and placed netlists, the physical checks to the final
layout (``CHECK_STAGE=place`` points them at the placed databases). The status below is that of the commit
named in the README, and "placed" means the check ran on a placed database, not on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 20 18 46 16

   * - Script
     - Target
     - What it checks
     - Status
   * - scan shift
     - ``check-scan``
     - Shifts a pattern through every chain of both levels (Verilator, cells from Liberty) and checks that it
       arrives after exactly the chain's traced length, and that every scan cell is on a chain.
     - passes on the final databases of releases 1.3 and 2.1 (8 chains of 179 to 180 in the partition, 40
       at the top)
   * - X check
     - ``check-xprop``
     - Four-state RTL simulation in Icarus: no control output unknown after reset, through a ring access and
       one N = 2 row. ``m_axis_tdata`` is judged on header beats and ``ring_out_data`` only with its frame
       marker. Unknown internal state that never reaches an output is not seen.
     - passes, RTL
   * - latency
     - ``check-latency``
     - Partition bench: 10 cycles (14 with two gain lanes) from the last word of a sweep to its last result,
       first result at S+7, every word in its cycle, on RTL and on a netlist.
     - passes, RTL and the partition's final netlist
   * - BIST on netlists
     - ``check-bist-netlist``
     - BIST through the top's ports on the top's netlist with the partitions' netlists, all 20 macros pass,
       then one forced fail through ``MBIST_INJECT``.
     - passes, final netlists of both levels (all 20 macros, macro 19 fails alone when injected)
   * - random start
     - ``check-random-start``
     - The bench from start 2, all ones and random starts (1 to 200 on RTL, 1 to 40 on the synthesized
       netlists of both levels), ``bist_busy`` and ``workload``, with no forced reset edge; each run must
       pass (see Random start states).
     - passes, release 1.3's RTL and synthesized netlists (484 of 484 runs), and the grade's
   * - floorplan and scan
     - ``ci-floorplan``
     - Macro rows and orientation, spines, pin sides, utilization, keep-out, supply layers, eight chains
       within 10%, lockup latches, no chain ending on a synchronizer's first stage.
     - passes, placed partition
   * - utilization
     - ``ci-floorplan``
     - Standard-cell area over the core left by the macros, 44% to 53% at placement (52% is the final
       figure).
     - passes, placed partition
   * - channels
     - ``check-channels``
     - At most 30 um between partitions.
     - passes, final top (29.84 um)
   * - clock balance
     - ``check-clock-balance``
     - The clock arrival at the four partitions' ``clk`` and ``ring_clk`` pins within 0.1 ns of each other at
       the slow corner, from the final parasitics.
     - passes: clk 1.143 to 1.157 ns, ring_clk 2.177 to 2.197 ns (release 1.3); clk 1.142 to 1.190 ns,
       ring_clk 2.198 to 2.226 ns (release 2.1)
   * - trunks
     - ``check-trunk``
     - Clock trunks at twice default width and spacing from the pin to each partition's first buffer; only a
       trunk buffer's pin access may be narrower, on Metal2 and within 2.1 um of the pin.
     - passes, final layouts of both levels: every trunk segment at twice the default width or more, 59
       pin-access tapers on Metal2 reaching at most 2.03 um beyond their pins (2.1 um allowed, release 1.3)
   * - TM2.bR
     - ``check-tm2``
     - TopMetal2 lines over 5 um wide keep 5 um from a neighbour that runs beside them for over 50 um.
     - passes, final GDS of the top
   * - reset clears
     - ``check-reset``
     - Two checks of both levels' synthesized netlists, the partition a black box at the top. No functional
       input of a coefficient memory (``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN``, ``A_BM``) may
       come from a flip-flop with an asynchronous clear, and ``A_BIST_EN`` must come from one flip-flop that
       clears it to 0. No register may be cleared by the other domain's reset, directly or through a
       register of that domain, or take data or a clock enable from a register that is, and each
       partition's clock and reset pins must come from their own ports. The fault target synthesizes
       release 1.2's RTL in a copy, on which both checks must fail on the registers of design review rows
       34 and 35, and then plants four faults in those netlists.
     - passes on both grades: 1,439 registers in the partition (1,266 on ``clk``, 173 on ``ring_clk``) and
       2,324 at the top (2,192 and 132), none cleared from the other domain. The fault target fails release
       1.2's netlists on 8 coefficient-memory inputs, and on 12 registers cleared from the other domain and
       181 fed by them in the partition (12 and 117 at the top), and sees every planted fault (release 1.3
       run)
   * - reset order
     - ``check-reset-order``
     - OpenSTA on each level's final netlist and parasitics at the slow and fast corners, with propagated
       clocks, 5% OCV and the partition's views at the top. For each reset, the latest fall of its pin at
       the first flip-flop of the level synchronizer that clears the far end of a ring node's handshake must
       come before the earliest change that the same reset makes at the far end's toggle synchronizer. Each
       arrival counts from its own capture clock, and the margin must be at least the two flip-flops' setup
       and hold window plus 0.1 ns (the 0.05 ns hold uncertainty at each clock pin). With ``test_mode`` at 1
       the margins are reported and not judged. The fault target puts six delay cells in front of each level
       synchronizer of a copy of the final partition and routes it again, and both orders must fail at both
       corners while the unchanged partition passes.
     - passes on release 1.3's final layouts of both levels: margins of 1.115 to 2.147 ns at the slow
       corner and 0.383 to 0.748 ns at the fast one, the smallest the top's core reset (0.383 ns against
       0.135 ns required). The fault target fails on a copy of the partition (run record Releases 1.3 and
       2.1: reset mends, both grades built again). On release 2.1's final layouts, run by its make target
       with the grade's inputs, it passes with 0.509 ns at least (the partition's core reset, fast).
   * - EM
     - ``check-em``
     - Every strap, via and rail under 60% of the technology LEF's DC density at 1.25 times peak power,
       from the currents that sign-off's ir check writes. A Metal1 segment on a row rail, or from a rail
       into a supply-pin shape that touches it, is rail current: the currents of the rail's segments that
       span its middle are added and judged at the rail's width (run record EM check: rail current through
       pin fingers). Each cell's own current, from sign-off's per-instance power, is also judged all in its
       narrowest Metal1 supply-pin shape. Each worst figure is given as a share of the LEF's DC limit. The
       fault target must fail on sample currents over the bar on TopMetal1, TopVia2 and a rail join, on a
       stray segment, on a LEF limit that differs from the specification, on the partition's power four
       times over and on one cell's power set to 110% of the bar in its narrowest shape.
     - passes on every layer and via of both levels of both grades. Release 1.3 reads top Metal1 59.7% of
       the LEF's DC limit (VSS) and 43% (VDD), TopVia2 24% and partition Metal1 18%, and a cell's own
       current in its narrowest pin shape reads 31% at the top and 16% in the partition. Release 2.1 reads
       53%, 39%, 28% and 17%, and 35% and 17% for a cell.
   * - IR sum
     - ``check-ir-sum``
     - Partition and top drops added per rail at 1.25 times peak power, within 2%.
     - passes: 0.48% on VDD and 0.39% on VSS over both levels (release 1.3), 0.52% and 0.46%
       (release 2.1)
   * - flat timing
     - ``check-flat-timing``
     - Both levels' final netlists linked flat in OpenSTA with the top's parasitics and the partition's read
       into every copy, each mode at the slow, typical and fast corners in a session of its own. The top's
       constraints are read as sign-off reads them: clocks propagated, on-chip variation, recovery, removal
       and clock-gating checks, port budgets from the mean arrival at the top's own registers, and the pins
       that the partition's constraints hold in a mode held in every copy. Setup and hold must be met
       everywhere, every loaded net must carry parasitics and no constraint may match nothing. The fault
       target gives one accumulator memory of partition 2 an 8 ns read and expects that path to fail.
     - passes in every mode and corner, capture included: worst setup +0.436 ns (slow) and hold +0.020 ns
       (fast) on release 1.3, +0.188 ns and +0.020 ns on release 2.1

The bench runs without delays, so it cannot place a clear inside a macro's sampling window or between two
clock edges. Design review rows 34 and 35 are therefore covered by the two reset checks, and row 36 by the
mbist-mode timing in both levels' sign-off runs.

Clock-tree slew is judged by sign-off's clocks check at every clock pin. The constraints set no clock-path
slew limit of their own, so the project keeps no check of its own for it. Release 1.0 had one, which found no
limit to measure against and passed all the same, and it was removed.
