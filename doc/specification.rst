Munnar-CDEC design specification
================================

Munnar-CDEC is the decimator of a 4,096-column X-ray sensor. Each column has a second-order incremental
delta-sigma modulator that converts the row's reset level and then its signal level. We turn the two
bitstreams of each column into one corrected 16-bit value per row and send the row out on a 64-bit
AXI4-Stream. The design is built in IHP SG13G2 at 140 MHz as a top level (``cdec_top``) that holds four
identical hardened partitions (``cdec_part``, instances ``u_part0`` to ``u_part3``), each serving 1,024
columns.

What is seen at the ports and in the registers is given in the interface specification. This document
explains how the design produces it and how it is placed, clocked and powered. RTL freeze is declared
at commit 5dff213: the RTL as it stands there is the RTL of both levels' layouts. After it, an RTL change
needs a reason from a report, a review or a failing test, and the reason is recorded with the change. The
power figures below are estimates until the sign-off power runs, whose results the README gives.

Conversion
----------

Row schedule
~~~~~~~~~~~~

Each partition updates four columns per cycle, one in each accumulate lane, so the whole sensor gets 16
updates per cycle. Visiting all 4,096 columns once therefore takes 256 cycles, and that is the modulator
period. A partition sees the same thing from its side of the column interface. It takes a 16-bit word every
four cycles, and 64 words cover its 1,024 columns in 256 cycles.

A row is 2N+4 periods. Period 0 resets the modulators for the reset level, periods 1 to N accumulate it,
period N+1 resets them for the signal level, and periods N+2 to 2N+1 accumulate the signal level. The last
of these is the last sweep, in which gain and offset are applied. The two spare periods end the row. The
two-lane build needs the first of them for the second half of its last sweep, and its last results run
eight cycles into the second. We keep the spare periods in the four-lane build as well, so that the row
length and the modulators' timing do not depend on the build. The table of periods is in the interface
specification, section Row schedule.

At the default N = 128 a row is 260 periods, or 66,560 cycles, which gives 2,103 rows per second at
140 MHz. The workload run measures the row length (``FIGURE row_cycles``), and its goal is at most
66,560 cycles.

Weighted sum
~~~~~~~~~~~~

The usual decimator for a second-order incremental modulator is a cascade of two integrators, read once at
the end of the conversion. After N samples the second integrator holds the sum of the bits, each weighted by
the number of integration steps that follow it, which is N+1-k for the k-th sample. We compute that sum
directly in one accumulator per column. In the k-th accumulating period of a level the sequencer broadcasts
the weight ``w = N + 1 - k``, and each column adds w for each 1 bit of the signal level and subtracts it for
each 1 bit of the reset level. The column ends with ``D = D_sig - D_rst``.

For example, with N = 3 and the bits 1, 0, 1 the cascade gives 1, 1, 2 in the first integrator and 1, 2, 4
in the second. The weights are 3, 2 and 1, and 3 + 0 + 1 is also 4.

Each term is at most ``N(N+1)/2``. At N = 255 that is 32,640, and the running sum stays between -32,640
and +32,640 throughout the row, so a 16-bit signed accumulator never overflows. N = 256 would give 32,896,
which is why N stops at 255. The weight fits the 8 bits of ``seq_weight``. The product of D and the 16-bit
unsigned gain also fits in 32 bits (32,640 times 65,535 is just under 2^31). Number formats and rounding
are in the interface specification, section Arithmetic.

Partition
---------

Memories
~~~~~~~~

A partition holds four macros behind two wrapper modules. Column ``c`` of the partition lives at word
``a = c / 4`` of memory ``m = (c / 2) mod 2``, in the half selected by ``c mod 2``. Lane ``l`` handles
column ``4a+l``, so lanes 0 and 1 use the memories numbered 0 and lanes 2 and 3 those numbered 1.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Instance
     - Macro
     - Word a
   * - ``u_acc_mem0``, ``u_acc_mem1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - bits 15:0 sum of column 4a+2m, bits 31:16 sum of column 4a+2m+1
   * - ``u_coef_mem0``, ``u_coef_mem1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - bits 15:0 gain and 31:16 offset of column 4a+2m, bits 47:32 gain and 63:48 offset of column 4a+2m+1

Port A of an accumulator memory reads word a and port B writes it back three cycles later. The same word is
read again 256 cycles later, in the next period, so the read-modify-write needs no bypass and the two
ports are never on one address in one cycle. A ring write changes one column, which is one half of a
coefficient word, using the macro's bit mask.

The macros bring their data pins out along one edge, and the pins of the low half of the word lie under the
west half of the macro. With the layout above, a lane's accumulator bits and its coefficient bits come out
under the same half of the two macros that serve it, which is what the floorplan relies on.

Result pipeline
~~~~~~~~~~~~~~~

A word holds four column groups of four columns, one column per lane. Bit b of word j belongs to column
16j+b, which is lane ``b mod 4`` at address ``a = 4j + b/4``. Let t be the cycle in which word j of the last
sweep is on ``col_bits``, g its group (0 to 3) and h the second-pair offset of the two-lane build (0 for
lanes 0 and 2, 1 for lanes 1 and 3). The registers on the path are fixed and nothing stalls.

.. list-table::
   :header-rows: 1
   :widths: 28 20 24 28

   * - Stage
     - Four gain lanes
     - Two gain lanes
     - Placed
   * - word on ``col_bits``
     - t
     - t
     - south pins
   * - input register
     - t+1
     - t+1
     - at the south pins
   * - distribution register
     - t+2
     - t+2
     - beside each lane (its four bits)
   * - group wait
     - g cycles
     - 2g cycles
     - in the lane
   * - accumulate register
     - t+3+g
     - t+3+2g
     - between the macro halves of the lane
   * - pair wait
     - none
     - h cycles
     - gain lane input
   * - multiply, first stage
     - t+4+g
     - t+4+2g+h
     - gain lane
   * - multiply, second stage
     - t+5+g
     - t+5+2g+h
     - gain lane
   * - offset and round
     - t+6+g
     - t+6+2g+h
     - gain lane
   * - output register (``res_data``)
     - t+7+g
     - t+7+2g+h
     - at the north pins

The cycle given is the one in which the register holds the value. The last group of the last word has
g = 3 and, with two gain lanes, h = 1. It therefore passes one input register, one distribution register,
three cycles of group wait, the accumulate register, two multiply stages, the offset and round stage and
the output register, which is 10 cycles from ``col_bits`` to ``res_data``. With two gain lanes the group
wait grows to six cycles and the pair wait adds one, which gives 14. With S the cycle of word 0 of the last
sweep (t = S+4j, or S+8j with two gain lanes) results leave in cycle S+7+a (S+7+2a+h). The top writes its
line buffers by address from these numbers, so the latency must not change, and there is no valid signal.

No stage is left to absorb wire. The two long hops are the input register to the distribution registers
(up the south spine and out to the lanes, up to about 900 um) and the offset and round stage to the output
register (from the lane to the north spine, up to about 900 um). Each must fit in its cycle.

Read-ahead
~~~~~~~~~~

The schedule is fixed, so the sweep controller issues the memory reads from its own counter and the data are
waiting in the capture flops when the bits arrive. Data read at the edge that ends cycle c are in the
capture flop at the macro's pin in cycle c+2, one cycle for the macro and one for the capture. With four
gain lanes the accumulator word a is read at the edge ending cycle S+a (the same relation holds in all
accumulating periods), used by the adder in S+a+2 and written back at the edge ending S+a+3. Coefficient
word a is read at the edge ending S+a+1 and used by the first multiply stage in S+a+3. With two gain lanes a
is replaced by 2a, and one coefficient word serves both columns of the pair.

Windows
~~~~~~~

All windows are counted from S, the cycle in which word 0 of the last sweep is on ``col_bits``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Window
     - Four gain lanes
     - Two gain lanes
   * - results on ``res_data``
     - S+7 to S+262
     - S+7 to S+518
   * - line-buffer writes (the result window)
     - edges ending S+8 to S+263
     - edges ending S+9 to S+519
   * - coefficient reads
     - edges ending S+1 to S+256
     - edges ending S+1 to S+512
   * - gain-lane gate open, at least
     - edges ending S+1 to S+261
     - edges ending S+1 to S+517
   * - peak power window
     - S to the edge ending S+263
     - S to the edge ending S+519

The gain lanes have a clock gate of their own, and each macro port has one gate that drives both its ``CLK``
and ``BIST_CLK``. The gain-lane gate opens with the first coefficient read and closes after the edge that
loads the last result into the output register. It must not simply follow the sweep, whose last word is on
``col_bits`` 10 (14) cycles before the last result. A coefficient memory's gate is open whenever the macro
is enabled, for the reads of a last sweep, for a ring access while the sequencer is stopped, and through
BIST.

Column interface errors
~~~~~~~~~~~~~~~~~~~~~~~

A missing or unexpected ``col_valid`` adds one to ``ERRCNT`` and marks the row in which it arrives at the
south pins, up to and including the row's last cycle. The word itself is used as it stands. The mark follows
the error check's pipeline, so the partition clears it in step with the first cycle of the next row's period
0 at the pins, not with the broadcast. At that point the finished row's mark moves to ``res_error``, which
holds it for the whole next row, and while the sequencer is stopped ``res_error`` follows the mark. The top
reads ``res_error`` once the row has ended (section Readout).

Release 1.0 drove the mark beside the row's results instead, so an error after the last result, in the
spare periods, was counted but marked no header, and one in the last four cycles marked the next row. Release
1.1 changed this by a functional ECO (design review row 27).

Top
---

Sequencer and broadcast
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer in the middle of the north band runs the row schedule, takes N and the run or stop request
between rows, and drives the ``seq_*`` broadcast to all four partitions. The broadcast spans up to 2,580 um,
from the middle (x = 3,435 um) to partition 0 or 3, so each branch has four registers: the sequencer's
output register, one about 1.3 mm out (half-way on the near branches), one at the partition's pins and the
partition's own input register behind them. From its pins the partition takes three cycles to the south pins
(its input register, its period counter and the ``col_*`` output register), which is why the interface
specification has the broadcast three cycles ahead of the period. The sequencer's counter therefore runs six
cycles ahead of the south pins. Equal depth on all branches keeps the four partitions on the same cycle.

A row starts when ``CTRL.run`` is 1, BIST is not active and no row is in progress. N and a stop are
taken only between rows, a write of N outside 2 to 255 is refused, and ``STATUS.stopped`` rises only after
the row's last result is in the line buffers. ``seq_busy`` stays 1 at the partitions up to that point and
is what their ring nodes use to refuse coefficient accesses.

Line buffers
~~~~~~~~~~~~

The four line buffers (``u_linebuf0`` to ``u_linebuf3``, RM_IHPSG13_1P_256x64_c2_bm_bist) hold one row.
Word a of buffer p holds columns 1024p+4a to 1024p+4a+3, with column 4a+l on bits 16l+15:16l, the same
layout as ``res_data``. The top registers ``res_data`` once in the logic strip just above the partition and
writes word a at the edge ending S+8+a (S+9+2a). The write address counter is started by the sequencer at a
fixed offset from the last sweep it issued. There is nothing to wait for, because the partition latency is
fixed.

Readout
~~~~~~~

Once a row has ended the readout drains the buffers in column order, buffer 0 first. The sequencer gives the
readout the row's number and N early in the spare periods, and a second strobe 16 cycles after the row's
last broadcast tick, when the partitions' ``res_error`` flags of the row have come back through the line
buffers' registers and the two stages to the middle. The readout then sends the header beat (row number,
dropped rows, the four error flags and N), then 1,024 data beats with ``m_axis_tlast`` on
the last. Reads are issued against credits in the output FIFO beside the ``m_axis_*`` pins, and a read is
counted against the FIFO from the cycle it is issued. The read data are registered at about 1.3 mm on the
way in, and the inner buffers take an extra stage on the way out, so every buffer answers five cycles after
the read is issued. The beat is registered once more before it enters the FIFO, so a read needs nine
cycles of credit, and the FIFO has nine entries. The stream then runs at one beat per cycle while the sink
is ready and no beat is lost when it is not. ``m_axis_tready`` arrives 3.6 ns into the cycle, so it drives
only the output register and a one-beat skid register beside it, whose full flag stops the FIFO. The FIFO's
own pop, its pointers and the credit counters never see ``m_axis_tready`` directly.

The buffers are single-port, so writes and reads must never meet on one buffer. If the readout has not
issued its last read of the previous row when a window opens, the new row is dropped whole, nothing is
written in that window and the next header counts it. The drain starts 14 cycles after the row's last cycle
at the south pins, and the next window is decided in cycle S+4 of the next row, (2N+1)*256+7 cycles after
that last cycle. A drain fits when the sink keeps up.

======  ==========  ==========  ====================  ===========
N       Gain lanes  Row         Row end to next       Spare after
                    (cycles)    window decision       1,038 cycles
======  ==========  ==========  ====================  ===========
128     4           66,560      65,799                64,754
2       4           2,048       1,287                 242
2       2           2,048       1,288                 243
======  ==========  ==========  ====================  ===========

The spare cycles are what the sink can stall in a row without a drop, after the header's 14 cycles and the
1,024 beats. At N = 128 that is about 65,000 cycles. At N = 2 the sink must be ready in all but about 240
cycles of a row, and at N = 1 no row could follow a kept one, so N starts at 2. Release 1.0 sent the header
in the row's first spare period, which gave about 490 cycles more (design review row 28).

Memory BIST
~~~~~~~~~~~

The BIST controller in the middle runs a March C- (10 operations per word, solid backgrounds) on all 20
macros in parallel at 140 MHz while ``mbist_en`` is high. A run takes about 2,600 cycles, or under 20 us.
When ``mbist_en`` rises the sequencer stops at the end of the period in progress. The row in progress is
dropped unless its last sweep has begun, in which case it finishes with its packet. BIST starts only once
the sequencer is stopped and the readout is idle, and coefficient accesses are refused while it is active.

Commands go to the collars on a pipelined ``mbist_cmd_*`` bus that is registered along the band like the
broadcast, and each collar returns a sticky fail bit per macro. The collar of an accumulator memory writes
through port B and reads through port A, as the function does. ``MBIST_INJECT`` inverts the expected data of
one chosen macro, so that the fail path of each collar can be seen to work.

The macro datasheet asks for an idle cycle before and after ``BIST_EN`` changes. The collar therefore
drives ``BIST_EN`` from a flop of its own and keeps its clock on through BIST entry and exit. The macros'
Liberty times ``DOUT`` from ``A_CLK`` and ``B_CLK`` only, so each port's ``CLK`` and ``BIST_CLK`` are one net
behind one clock gate, and BIST reads are timed by the same arcs as functional reads.

The march writes all 20 macros, so the coefficients are lost and must be loaded again after a run.

Ring
~~~~

The register ring runs on ``ring_clk`` (20 MHz). The master at the west end takes command frames on
``ring_in_*`` and passes them byte by byte round the chain, and the response comes back on ``ring_out_*``.
A node is addressed by its position, so the identical partitions need no ID pins.

=================  ==========  =================================
Stage              Position    ``ring_clk`` cycles
=================  ==========  =================================
master input       none        1
top register node  0           2
``u_part0``        1           2
``u_part1``        2           2
``u_part2``        3           2
``u_part3``        4           2
master return      none        2
=================  ==========  =================================

The 13 cycles add up to the response delay given in the interface specification, section Ring. The hop
from partition 3 back to the master crosses the die, about 6.8 mm, which a 50 ns cycle carries easily.

A coefficient write burst brings one column every four ring cycles (two bytes of gain, two of offset), or
every 200 ns. A full load is 16,384 coefficient bytes plus 11 bytes of framing and gap per partition, which
is 16,428 ring cycles or 0.82 ms, so it comes in under 0.9 ms. The ring has no flow control, and the
coefficient memories are read in each cycle of a last sweep. A coefficient access is therefore carried out
only while ``seq_busy`` is 0, BIST is not active and the core is out of reset. Otherwise the node refuses
it, counts it in ``REFUSED`` and sets the refused bit of the response.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

==============  ===========================  ===================================  ==================
Clock           Port                         Period                               Uncertainty
                                                                                  (setup / hold)
==============  ===========================  ===================================  ==================
``clk``         ``clk``, middle of north     7.1428 ns (func, mbist), 50 ns       0.2 / 0.05 ns
                edge                         (shift)
``ring_clk``    ``ring_clk``, west edge      50 ns                                1.5 / 0.05 ns
==============  ===========================  ===================================  ==================

The two clocks are asynchronous in func and mbist mode. Each partition holds a ring node, so both clocks
enter both levels. Each crossing is a toggle handshake with held data, or a two-flop synchronizer for a
single bit or a static level, and both sit behind wrappers.

Toggle handshake
~~~~~~~~~~~~~~~~

The ring side of a node loads the held data and flips its request toggle on one ``ring_clk`` edge. The
core side sees the flip two ``clk`` edges later through its synchronizer, which with the phase unknown is
at most three edges (21.4 ns). It answers a write within four cycles and flips its acknowledge toggle on the
next edge, so the acknowledge has changed at most eight ``clk`` cycles (57 ns) after the request. That is before
the second ``ring_clk`` edge at 100 ns, which samples it. The second synchronizer flop has it at the third
edge, and the node can load the next column at the fourth. This is exactly the rate of a burst, with about
40 ns to spare on the core side. A four-phase handshake needs about six ring cycles a transfer and would
lose columns.

The six pad bytes of a register frame cover the same round trip. They give the node six ring cycles
between the last request byte and the first response byte, against the four it needs.

The held data registers are not reset. Each end of a handshake is cleared asynchronously by its own
domain's reset only. The other domain's reset reaches it through a two-flop synchronizer of that reset pin's
level, and clears it synchronously: the ring end returns its request toggle to 0 while the core is down,
and the core end returns its acknowledge toggle to 0 and passes no request while the ring is down. Both
toggles are then 0 together, and a reset of one domain cannot be taken as a new request by the other. The
ring domain's copy of the core reset is also the node's ``core_down``, which refuses accesses and reports
an access in flight as refused. Because these copies change only on their own clock's edges, no register
of the other domain sees a reset between its edges. The level synchronizers sample the reset pins, while
a toggle is cleared through its own domain's reset synchronizer and tree, so the far end never sees the
toggle return to 0 before the clear.

A ring access to a coefficient is decided a ``clk`` cycle ahead in one flip-flop, and the memory port's
registers (enables, address, data and mask) then take it from the held request. None of them has an
asynchronous clear, so a core reset can cut a coefficient access but never change its address or data
inside the macro's sampling window. A write that has been decided goes out, and the column takes its new
value. A coefficient read takes one more cycle for this, and is answered five cycles after the request.

Resets
~~~~~~

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low, asserted
asynchronously and released through reset synchronizers at each level, which ``test_mode`` bypasses. Each
level has two of them, ``rst_n`` into ``clk`` and ``ring_rst_n`` into ``ring_clk``. Each ring node also
takes the level of the other domain's reset pin through a two-flop synchronizer (Toggle handshake).

Each reset must be held low for at least 200 ns, four ``ring_clk`` cycles. Assertion is asynchronous, so the
length is not needed to clear a flop. It is needed for the synchronizers. A reset reaches the far end of
each handshake through a level synchronizer on the other clock, and the slower of these, on ``ring_clk``,
takes up to three edges (150 ns) to follow its input. Holding the reset for four ``ring_clk`` cycles lets each
synchronizer that it drives, on either clock, see it at its own edges and settle before the release. Both
ends of each handshake are then released from the same state, whichever cycle of a transfer the reset hit.
The fourth cycle is margin for the phase between the reset and ``ring_clk``. In the same time the core
domain sees 28 ``clk`` edges. What each reset alone does is given in the interface specification, section
Resets.

Modes
~~~~~

=========  ==============================================  ====================================
Mode       Held by case analysis                           Clocks
=========  ==============================================  ====================================
func       ``mbist_en = 0``, ``test_mode = 0``,            ``clk`` 140 MHz, ``ring_clk`` 20 MHz
           ``scan_en = 0``
mbist      ``mbist_en = 1`` at the top (free at the          ``clk`` 140 MHz, ``ring_clk`` 20 MHz
           partitions' pins), ``test_mode = 0``,
           ``scan_en = 0``
shift      ``test_mode = 1``, ``scan_en = 1``              both 20 MHz, in phase
capture    ``mbist_en = 0``, ``test_mode = 1``,            20 MHz, one of the two pulsed in each
           ``scan_en = 0``                                 tester cycle (integration notes)
=========  ==============================================  ====================================

Scan
~~~~

Scan is full, with eight chains in each partition and eight at the top, balanced within 10% at each level.
The macros are not in the chains, since BIST tests them. The chains are stitched by location after placement
by the project's scan script, and in RTL ``scan_out`` is tied to 0. The top's ``scan_in[39:0]`` and
``scan_out[39:0]`` carry chains 0 to 7 of the top on bits 7:0 and the chains of partition p on bits 8+8p to
15+8p.

In shift mode both clocks come from the tester in phase but through separate trees. Where a chain passes
from a ``clk`` flop to a ``ring_clk`` flop, or back, it gets a lockup latch that is transparent while the
launching clock is low, which gives the crossing half a period of hold margin. Clock gates have a test
enable tied to ``test_mode``, so the gated branches run during shift.

Floorplan
---------

Each macro has its pins on one edge, spread over its whole width, and blocks Metal1 to Metal4. We pair
each accumulator memory with the coefficient memory of the same lanes across one channel, with their
halves in line, so that a lane's accumulator bits, coefficient bits and multiplier are close together.

Partition outline
~~~~~~~~~~~~~~~~~

The partition is 1,690 by 521.64 um, the outline that 52% utilization gives for the cell area at RTL freeze
(242,542 um² of standard cells over 52%, plus the macros). The rebuilt partition, with the test ports'
buffers and fanout trees built at placement rather than in the post-route ECO, placed at 47.9%, reached 51.0%
after the tree and 51.4% after global routing, and ends at 51.5% (run record Partition rebuild at the
die-area goal).

.. list-table::
   :header-rows: 1
   :widths: 18 14 26 42

   * - Instance
     - Orient.
     - Lower left (um)
     - Row
   * - ``u_acc_mem0``
     - MX
     - 12.08, 3.78
     - south, pins facing north
   * - ``u_acc_mem1``
     - MX
     - 974.96, 3.78
     - south, pins facing north
   * - ``u_coef_mem0``
     - R0
     - 10.98, 395.30
     - north, pins facing south
   * - ``u_coef_mem1``
     - R0
     - 895.62, 395.30
     - north, pins facing south

The core is inset from the die by 9.6 um at the sides, one row (3.78 um) at the south edge, where only the
21 column pins stand, and two rows (7.56 um) at the north edge with the other 141 pins. The macros stand on
the core edges, centred on the spines and snapped to the 0.48 um site. A keep-out of 4 um around each macro
holds cells off its edges.
The width comes from the north row. Two coefficient memories of 784.48 um and a 100 um spine take 1,669 um,
and the insets bring that to 1,690 um. The accumulator memories (702.83 um) are 81.65 um narrower, so with
the outer edges about in line the south spine is 260 um wide. The height is the two macros (136.97 and
118.78 um), a channel of 254.55 um (135 rows of the core in all) and the insets, which gives 521.64 um.

The channel height is set by the cell area. Before any netlist existed we planned about 240,000 um² of
cells at 52%, or 16 um² for each of the 15,000 planned cells. The trial netlist synthesized to 14,899 cells
and was placed as 16,253, and a first outline of 491.4 um placed at 51.8% before the tree, which would have
ended well above 52%. An outline of 514.08 um ended at 52.4% after global routing and at 53.3% once the
post-route ECO had added the test ports' buffers and fanout trees (259 buffers). These now come at
placement, and the outline is the die-area goal's, 521.64 um. The second row off the south edge went to
the core, so that the cells fill 51.5% of it at the end.

The channel holds the lanes, lanes 0 and 1 under the west pair and lanes 2 and 3 under the east pair, each
lane between the halves of its two macros. The capture flops of each macro are placed by script along its
pin edge. The south spine carries the bitstream word from the south pins to the lanes. The north spine
carries the results, the broadcast, the ring, BIST and scan to the north pins.

The partition has 21 pins in the middle 120 um of the south spine and 141 in the middle 90 um of the north
spine. On Metal2 and Metal4 at two tracks (0.96 um) the north pins need about 68 um.

Top outline
~~~~~~~~~~~

The top is 6,870 by 797.58 um.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Object
     - Placement
   * - ``u_part0`` to ``u_part3``
     - R0, lower left at y = 20 um, stepping 1,719.84 um (a whole number of 0.48 um sites), so every
       channel is 29.84 um
   * - south strip
     - y = 0 to 20 um, the ``col_*`` port buffers below each partition's south spine. The rest of the
       strip and the channels hold no cells and, at global route, no horizontal wires, since a net
       that strays there returns to the band only through a channel
   * - logic strip
     - y = 534.08 to 675.02 um, result registers, write control, readout pipeline and broadcast registers
   * - ``u_linebuf0`` to ``u_linebuf3``
     - R0 (pins facing south), centred over partition p's spine, top edge on the core edge at 793.8 um
   * - middle
     - between ``u_linebuf1`` and ``u_linebuf2`` (x = 2,967 to 3,903 um), sequencer, readout output stage,
       BIST controller, beside ``clk`` and ``m_axis_*``
   * - west end
     - ring master, top register node, test ports

The width is four partitions (6,760 um), three channels of 30 um and 10 um at either end. The height is the
south strip (20 um), the partitions (514.08 um), the logic strip (140.94 um), the line buffers
(118.78 um) and the 3.78 um between the core and the die's north edge. The partition centres are at 855,
2,575, 4,295 and 6,015 um, which puts the near partitions 860 um from the middle and the far ones 2,580 um.

The logic strip is sized for wiring rather than cells. The top's cells use about 19% of the band after the
clock tree. The global router gives no track over a line buffer: the macro blocks Metal1 to Metal4, and the
router keeps Metal5 above it closed as well (with the buffers taken out of the database, its Metal5
resources grew by the buffers' area, and with the Metal5 straps over them taken out they did not). Every
horizontal wire past a line buffer therefore runs in the strip below it. Placed, about 390 nets cross the
middle of line buffers 1 and 2: the buffer's own data and address, spread over its 784 um of pins, two
buffers' read data toward the middle, the broadcast, BIST, and the scan of the partitions beyond. The first
floorplan had a strip of 84 um, 200 tracks on each of Metal3 and Metal5 and about 270 after the router's
derates, and its global routing did not converge (run record Top, clock tree and first global route). The
strip of 140.94 um has 335 tracks a layer, about 510 after the derates (Metal3 0.3, Metal5 0.15), and routes
without overflow (run record Top, taller band and global route).

Pins
~~~~

========  =================================================================================
Edge      Top-level ports
========  =================================================================================
north     ``clk``, ``rst_n``, ``m_axis_*``, in the middle (70 pins)
south     ``col_*``, partition p's 21 bits directly below its own south pins (84 pins)
west      ``ring_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
          (105 pins)
========  =================================================================================

The partition has ``col_*`` on its south spine and all other ports on its north spine.

Clock trunks
~~~~~~~~~~~~

Each clock reaches the four partitions through an H-tree of placed ``sg13g2_buf_16`` in the band's lowest
rows. Its root sits at the middle of the four partitions' clock pins, and it branches to the middle of each
pair (1,719.84 um either side) and then to each pin (859.92 um either side), with a repeater every 430 um.
Every branch has the same wire and the same six buffers after the root, and its last buffer drives the
partition's pin alone, so the four pins match by construction. The ``clk`` root is fed from the north
middle pin, the ``ring_clk`` root from the west edge along a row of its own. Beside each tap a band buffer
takes the band's registers nearest that pin, and the tree builder builds the band's trees only under the
band buffers. Stages are added after the band buffers until the band registers' mean arrival meets the
partitions' pins plus the insertion delay that the partition's timing views give. The post-route ECO only
trims, by resizing a tap buffer or adding one band stage from the extracted figures.

The trunk nets, from each clock pin to the partitions' pins, take twice the default width and spacing and
route on Metal3 to Metal5. Only the pin access of a trunk buffer runs on Metal2 at the default width: in the
routed top these tapers reach at most 2.03 um beyond the pin's box (56 of the 397 trunk segments of both
levels), and the trunk check allows 2.1 um on Metal2 and nothing else. In the routed top the partitions'
``clk`` pins arrive at 1.130 to 1.156 ns and their ``ring_clk`` pins at 2.173 to 2.204 ns (slow corner,
final parasitics), within the 0.1 ns that the clock balance check allows.

Power
-----

Partitions route signals on Metal1 to Metal5, and so does the top. The partition grid is Metal1 rails,
horizontal Metal5 straps and vertical TopMetal1 straps. Over the memories the Metal5 straps cross the
macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and connect to them with via arrays. The
partition's supply pins are the north ends of its TopMetal1 straps, so the partition's IR run counts the
drop down the straps.

The top has Metal1 rails and vertical TopMetal1 straps (6 um every 50.4 um) in its rows, Metal5 straps over
the line buffers, and TopMetal2. Supply enters at six taps per rail on the north edge (about 1,140 um
apart) into two 30 um TopMetal2 buses along that edge, which feed the band's TopMetal1 straps. Over the
partitions' north edges two 10 um TopMetal2 pin buses sit on the partitions' supply pins, with TopVia2 on
every crossing. Stubs rise from the pin buses into the band, one on every fourth partition strap of each
net, and end on two 10 um TopMetal2 edge buses (VDD lower, with gaps for the VSS stubs) that run along the
whole partition row just above it and cross every band strap with TopVia2. The current from the taps runs
down the band's TopMetal1, into the edge buses and through the stubs into the pin buses. A VSS stub passes the VDD pin
bus through a gap. The south strip, which holds the column port buffers, is fed by a pair of 10 um
TopMetal2 straps down each partition's south spine, each ending in a 70 um foot across the TopMetal1 in the
strip. The partition leaves TopMetal2 free, and the VSS pin bus has a gap where the VDD strap passes.
Both grades also carry the three pairs of 10 um TopMetal2 band buses that section The 160 MHz grade derives,
which hold the band's straps together across the logic strip and the line buffers' band.

The top's rows keep 4 um off the partitions and the line buffers. Closer, a row's rail lies in the band
grid's keep-out above a partition or in a line buffer's grid halo, and gets no via to the straps.

On TopMetal2, two lines must be 5 um apart where either is wider than 5 um and they run side by side for
more than 50 um (the kit's TM2.bR). The table looks up the wider line, so this applies between a wide bus
and a narrow strap too, and it holds for buses, taps, stubs and straps alike.

Peak load
~~~~~~~~~

Peak load is a last sweep together with the line-buffer writes that follow it by the partition latency.
From the macros' typical Liberty a read of the two-port 256x32 macro costs 26.0 pJ and a write 33.4 pJ, and
a read of the 256x64 macro 49.6 pJ and a write 63.4 pJ.

=====================================  ===================  ===========
Load in a cycle of a last sweep        Energy per cycle     Power
=====================================  ===================  ===========
accumulator read and write, 2 macros   2 x 59.4 = 118.8 pJ
coefficient reads, 2 macros            2 x 49.6 = 99.2 pJ
one partition's memories               218 pJ               30.5 mW
four partitions                                             122 mW
line-buffer writes, 4 macros           4 x 63.4 = 253.6 pJ  35.5 mW
memories in all                                             158 mW
logic and clock tree (allowance)                            about 140 mW
total                                                       about 300 mW
=====================================  ===================  ===========

The logic allowance is about 14 fJ per cell and cycle over 70,000 cells, counting the clock tree. About
300 mW at 1.2 V is 250 mA per rail, and 310 mA at 1.25 times peak power. These figures are estimates until
the power run on the final netlist, which uses the workload's activity over the peak window.

IR drop
~~~~~~~

The limit is 2% per rail at 1.25 times peak power. Static drop scales with current, so that is 1.6% at
peak power. A partition's drop adds to the top's, and we share the 1.6% as 0.8% in the partition and 0.8%
at the top, or 9.6 mV each at 1.2 V, judged over a last sweep.

As a first size for the grid, a partition draws about 51 mA per rail at peak (30.5 mW of memories and about
30 mW of logic). Fed from the north end, TopMetal1 (0.021 ohm per square) over the 522 um height needs at
least about 60 um of strap width per rail to keep the strap part of the drop near half of the partition's
9.6 mV. The grid has 6 um straps every 50.4 um, about 200 um per rail, which leaves most of the budget for
the Metal5 straps, the vias and the rails. At the top, the partitions' current (about 200 mA per rail at peak) runs from the north buses down the
band's TopMetal1 straps to the edge buses. About 70 straps of each net reach the edge buses, the rest end at
the line buffers, and each is about 175 um (VDD) or 210 um (VSS) long, 29 to 35 squares or 0.6 to 0.7 ohm. Shared
evenly that is about 3 mA and 2 mV a strap, and the 30 um buses, the stubs and the pin buses add well under
as much again, within the top's 9.6 mV. These widths assume an even load and are checked by the IR runs.

Electromigration
~~~~~~~~~~~~~~~~

At 1.25 times peak power every strap, via and rail must stay under 60% of the technology LEF's DC
density (a 15-year life beside the X-ray source at 125 °C junction).

===============  ==============  ===============
Layer            LEF DC limit    60% (our limit)
===============  ==============  ===============
Metal1           1 mA/um         0.6 mA/um
Metal2 to 5      2 mA/um         1.2 mA/um
Via1 to Via4     0.4 mA/cut      0.24 mA/cut
TopVia1          1.4 mA/cut      0.84 mA/cut
TopMetal1        15 mA/um        9 mA/um
TopVia2          10 mA/cut       6 mA/cut
TopMetal2        16 mA/um        9.6 mA/um
===============  ==============  ===============

If the six taps share 310 mA evenly, each carries 52 mA, which needs at least 5.4 um of TopMetal2 and nine
TopVia2 cuts. A partition's 64 mA per rail at 1.25 times peak needs at least 7.1 um of TopMetal1 and
eleven TopVia2 cuts. The IR widths above are well beyond these, so IR sets the grid and EM is a check.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the free rows of both levels hold the kit's decap cells instead of plain filler, so the
peak load of a last sweep draws on local charge as well as on the grid. Every free gap of four sites or
more takes one (``sg13g2_decap_8`` where seven sites fit, else ``sg13g2_decap_4``), and only gaps of one to
three sites get plain filler. The gain lanes, the macros' pin edges and the clock buffers therefore get
decap wherever a gap beside them allows it, as does the rest of the rows. The decap's Metal1 supply fingers
reach into the cell, so the cells go in before the detailed route that follows, and the router works
around them. Placed after routing they could meet Metal1 that the router had drawn in the free sites. A
partition gets about 496 pF and the top's own rows about 2.9 nF at the typical corner, from the cells'
transistors simulated with the kit's models. The integration notes give the figures per corner and the
leakage.

Timing budgets
--------------

Memory reads
~~~~~~~~~~~~

A memory read takes 5.25 to 5.45 ns from clock to ``DOUT`` at the slow corner, or 5.5 to 5.7 ns with the
5% derate, out of 6.94 ns (the period less 0.2 ns of uncertainty). About 1.2 ns is left for the ``DOUT``
wire, the capture flop's setup and clock skew. ``DOUT`` may drive 0.064 pF. Its capture flop sits at the pin
with no logic between, and the read data go on to the lane in the next cycle.

Hold on macro inputs
~~~~~~~~~~~~~~~~~~~~

The macro inputs need 1.03 to 1.13 ns of hold at the slow corner on ``DIN`` and ``BM`` (0.85 ns on
``ADDR``), plus 0.05 ns of uncertainty, and about 0.4 ns at the fast corner. A flop and one delay cell
(sg13g2_dlygate4sd3_1, about 0.6 ns at slow) give about 0.86 ns derated, which is not enough. There are two
ways to meet it.

- Two delay cells on each distinct path into a macro. A partition's macros have 1,162 timed inputs and the
  line buffers 1,116, but shared drivers (addresses, BIST backgrounds, masks) cut the distinct paths to a
  few hundred, and the cells are counted in the estimates below.
- Launch the macro inputs from the falling edge, from an inverted clock branch, since the kit has no
  falling-edge flop. Hold then has half a period of margin, and setup is easy because the macro inputs come
  straight from registers.

The choice is decided at the trial netlist, see the run records. Hold at both corners is checked again
after routing.

Long wires at the top
~~~~~~~~~~~~~~~~~~~~~

The broadcast, the BIST command bus and the readout each span up to 2.6 mm from the middle of the band.
Each is registered at about 1.3 mm, so no path crosses more than that in one cycle.

Port budgets
~~~~~~~~~~~~

Input and output delays are given against the mean clock arrival at the port registers, except on the
top's ring ports, which are timed against ``ring_clk`` at its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Input
     - Output
     - Reason
   * - top ``col_*``
     - 2.9 ns
     - 2.9 ns
     - adjacent column latches
   * - top ``m_axis_*``
     - 3.6 ns
     - 3.6 ns
     - serializer across the die
   * - top ``ring_in_*``, ``ring_out_*``
     - 22 ns
     - 22 ns
     - chip controller
   * - partition ``col_*``
     - 3.3 ns
     - 3.3 ns
     - the top's 2.9 ns, its south buffer and 20 um of wire, 0.15 ns between the two clock trees
   * - partition ``seq_*``, ``mbist_*``, ``res_*``
     - 1.2 ns
     - 1.2 ns
     - one register in the top's logic strip, up to 200 um away, 0.3 ns between the trees
   * - partition ``ring_*``
     - 27.0 ns
     - 27.0 ns
     - two neighbouring nodes share one ``ring_clk`` cycle
   * - partition ``scan_*``, ``scan_en``, ``test_mode``
     - 11.0 ns
     - 11.0 ns
     - 15% of the 50 ns shift period at the top's ports and 3.5 ns to the far partition

Each signal port of the partition has its register next to the pin (clock, reset and static pins aside), so
the budgets inside are easy. The ring budget leaves the least to the top. Two neighbouring nodes share the
48.5 ns left of a ``ring_clk`` cycle after uncertainty, each takes 21.5 ns inside, and the top has 5.5 ns
for the 1.7 mm hop between them and the ``ring_clk`` skew from one partition to the next.

Cells
-----

We planned 15,000 cells per partition and 10,000 at the top as placed, about 70,000 in all, hold cells
included. At RTL freeze the partition synthesizes to 14,899 cells and is 17,392 routed, and the top
synthesizes to 6,535 cells (the partitions as black boxes), 9,083 placed and 11,921 routed with its
clock tree, repeaters and hold cells (and 766 antenna diodes), 81,489 in all. The top's growth over the plan is the hold cells at the
line buffers' and partitions' inputs (about 1,150) and the repeaters of the band's long wires.

ECO readiness
-------------

A fix found after the base layers are frozen can only be made in metal if the rows already hold gates and
flip-flops to build it from. Release 1.2 therefore puts clusters of spare cells into both levels. Release
1.1's late-error fix, a base-layer ECO that placed new cells, is the change that we size them against.

Spare cluster
~~~~~~~~~~~~~

Every cluster holds the same cells. They cover the gates that synthesis uses most in both levels, a
register, and what hold repair needs.

=========================  =====  ============================================================
Cell                       Count  Use
=========================  =====  ============================================================
``sg13g2_sdfrbpq_1``       2      register, with reset and scan
``sg13g2_mux2_1``          1      select, enable
``sg13g2_dlygate4sd3_1``   2      hold repair
``sg13g2_xor2_1``          1      compare, parity
``sg13g2_and2_1``          1      with ``or2``, an and-or such as ``a21o``
``sg13g2_or2_1``           1
``sg13g2_buf_2``           1      repeater, hold repair
``sg13g2_nand2_1``         2
``sg13g2_nor2_1``          2
``sg13g2_inv_2``           2
``sg13g2_tielo``           4      ties the inputs, at most seven pins each
=========================  =====  ============================================================

Every input is tied low by the cluster's tie cells, at most seven pins to a tie cell so that no tie net
reaches the library's fanout limit of 8. Outputs are left unconnected. The flip-flops are the scan flip-flop
with reset that the design uses everywhere, so one cell serves as a plain, a reset and a scan register.

The spare flip-flops take a clock and a reset when they are inserted, so that a metal-only change never has
to touch the clock tree or the reset tree. Their ``CLK`` goes to a leaf of the core clock that is reached
from the ``clk`` pin through buffers and inverters only (never behind a clock gate), lies within 200 um
and has room for both flip-flops under the fanout limit. Where no leaf has room, the nearest leaf buffer
is cloned onto its own parent net and drives only the cluster's flip-flops (``spare_NN_clock``). The
``RESET_B`` pins take a branch of the core reset, the synchronizer output that most ungated core
flip-flops use, with room for both, or a clone of that branch's buffer (``spare_NN_reset``). A spare
flip-flop therefore never takes the raw reset input.

Free spare flip-flops stay off the scan chains. A free spare holds a constant, so scanning it tests only
its tie, and the chains keep release 1.1's lengths and balance. A change that takes a spare flip-flop
splices it into the chain next to the register whose cone it joins, which is three metal connections
(``SCD``, ``SCE`` and the next scan input), and the scan check then requires it on a chain.

Cells are named ``spare_NN_`` followed by their role (``flop0``, ``nand1``, ``tie2``), where NN is the
cluster. The sign-off configurations, the scan check and the hand-off match them by ``spare_*``.

Placement
~~~~~~~~~

Each level's core is cut into tiles of one pitch, and a cluster goes to the area-weighted centre of the
logic in every tile whose standard cells cover at least a set share of it. The cells take the free sites
nearest that centre, in rows only, never under a macro or its halo, in a channel or over a hard placement
blockage. No existing cell moves.

=============  ==============  =====  ========  =====  ===============  ==================
Level          Pitch (um)      Share  Clusters  Cells  Area             Farthest from its
                                                                        cluster's centre
=============  ==============  =====  ========  =====  ===============  ==================
partition      170 x 130       15%    20        402    6,225 um2, 2.6%  66.7 um
top            340 x 130       8%     23        450    6,989 um2, 2.5%  64.4 um
=============  ==============  =====  ========  =====  ===============  ==================

The share is of each level's standard-cell area before the spares (243,832 um2 in a partition, 274,631 um2
at the top). The partition's pitch gives two rows of clusters along the band between its macros and one
in its north channel. Measured from each cell to the nearest cluster centre (along x plus along y), half of
a partition's cells lie within 71 um, 90% within 113 um and all within 272 um, the farthest in the south
channel between the lower macros. A spare that far from its cone adds a wire of a few hundred um, which at
the slow corner costs a small gate on the order of 0.1 ns, against the partition's 0.75 ns of setup slack.
In the drill below, the farthest spare lay 194 um from its cone and setup slack stayed at +0.758 ns. The top's logic is thin away from its centre and the line
buffers, so its tiles are twice as wide and need only about half the share. Half of its cells lie within
102 um of a cluster centre and 90% within 206 um. The rest are mostly the long-wire repeaters between the
line buffers and the column port buffers in the south strip, up to 975 um away. A change there would
itself be a repeater or a buffer, which the nearest cluster's buffer serves.

Release 1.1's partition change needed three registers, an inverter, an ``a21o``, two NAND2, a NOR2, a
MUX2 and one hold cell. Any two clusters hold four flip-flops, two AND2 and two OR2 for the ``a21o``, four
NAND2, four NOR2, four inverters, two MUX2 and four delay cells, so the change fits the two nearest the
column interface. The metal-only ECO drill builds it from spares alone on release 1.0's partition with the
same clusters, and takes ten cells of clusters 04 and 13 in the partition's channel (run record Metal-only
ECO drill). The column interface sits at the south end of the channel, where no tile has enough logic
for a cluster, so its cones reach 90 to 194 um up to those clusters.

The 160 MHz grade
-----------------

The 160 MHz grade is the same block for a faster row rate: 6.25 ns instead of 7.1428 ns, which gives
2,404 rows/s at the same 66,560 cycles a row. The sensor, the column pitch, the neighbours and the chip's
supply stay, so the rest of this specification stands for the grade, apart from the figures that follow
the period (listed below): the port budgets in ns, the partition latency of 10 cycles (14 with two gain
lanes), the outline, the pin orders, the taps, the IR and EM limits, the trunk rule, the scan chains, BIST,
the cell estimates and the spare clusters. Release 1.2 stays the 140 MHz grade's hand-off and is built as
before.

The grade is rebuilt from its own RTL, which is release 1.1's with the grade's patches (``eco/g160/``),
into build folders of its own (``build/g160``). Every flow target of this document runs for the grade with
``GRADE=g160``, which sets the period and the grade's settings below. ``make g160-signoff`` builds and signs
off both levels, and its sign-off configurations are ``signoff/cdec_part_g160.toml`` and
``signoff/cdec_top_g160.toml``.

Where 6.25 ns binds
~~~~~~~~~~~~~~~~~~~

Before building, we timed release 1.2's final layouts of both levels with the grade's constraints (run
record Estimate of the 160 MHz grade on release 1.2's layouts). One path class fails at each level, and a
few more come within 0.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Class
     - Release 1.2 at 6.25 ns
     - Fix in the grade
   * - top: ``m_axis_tready`` to the output register's 66 load muxes
     - -0.591 ns, 63 endpoints
     - restructure within the output stage: the output register is clocked through a gate enabled by its
       load condition, so ``m_axis_tready`` reaches one gate enable and two flip-flops
   * - partition: last chain flop to ``scan_out[0]`` in func (15% of the period plus 3.5 ns)
     - -0.002 ns, 1 endpoint
     - sizing and buffering by the flow's repair at 6.25 ns, the chain still stitched by location
   * - partition: accumulator and coefficient memories to their capture flops
     - +0.117 to +0.204 ns
     - useful skew: the macros' clock pins are fed one tree stage above their capture flops' leaves
   * - top: line buffers to their read registers
     - +0.147 ns
     - placement and the flow's repair at 6.25 ns. Each line buffer is clocked by a gate of its own, so
       the partitions' clock lead does not apply, and the read register is clocked about 0.2 to 0.3 ns
       before its macro (+0.19 ns after the trial's clock tree)
   * - partition: lane sum to the first multiply stage (17 to 19 gates, all cell delay)
     - +0.181 ns
     - placement and sizing at 6.25 ns; the gain lane's stages may trade logic if it binds
   * - top: readout pipe to the line-buffer collars' compare (0.4 ns of wire)
     - +0.221 ns
     - placement and repair at 6.25 ns

No path inside a partition fails when the two levels are timed flat, and hold does not depend on the
period.

Output register
~~~~~~~~~~~~~~~

In the grade the output register's 66 beat bits (``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``) are
clocked through a clock gate, ``u_readout.u_out_fifo.u_gate_out``, whose enable is the register's load
condition::

   advance = (skid_full || filled) && (!m_axis_tvalid || m_axis_tready)

The bits load from the skid register if it is full and from the FIFO's oldest entry otherwise, on every edge
that the gate lets through, so their data inputs no longer depend on ``m_axis_tready``. That input arrives
3.6 ns into a 6.25 ns cycle, and with a load mux on each bit it had to reach 66 of them through a hold
delay cell and a six-deep buffer tree. Behind the gate it reaches the gate's enable and two flip-flops,
``skid_full`` and ``m_axis_tvalid``. ``m_axis_tvalid`` stays on ``clk``, because it also falls when a beat
is taken and no other follows, which is a cycle with no load. Like every other gate this one is open while
its reset is asserted and while ``test_mode`` is high. The stream is the same as release 1.2's in every
cycle (run record 160 MHz grade: clock-gated output register).

Memory reads at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~

A read takes 5.56 ns from clock to ``DOUT`` with the derate and the capture flop (a scan flop) needs
0.32 ns of setup, which leaves 0.17 ns of the 6.05 ns for the ``DOUT`` wire and skew. The tree builder
clocks a macro beside its capture flops, and release 1.2's layout had the flops 0.16 ns early. In the grade
each macro port's clock buffer is fed one tree stage above the leaf that drives its capture flops
(``MACRO_CLOCK_LEAD``), so the macro clocks about one buffer delay (0.13 to 0.16 ns) before the flops. The
macros' address and data inputs have several ns of setup to spare, and their hold, which needs about 1 ns
at the slow corner, gains the same amount. The flow stops if a lead is asked for and cannot be given. The
line buffers at the top have no such lead, since each is clocked by its own gate, which drives no flop.

Figures that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures derived above from the 140 MHz period change as follows in the grade. Those in cycles do not.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (section)
     - 140 MHz
     - 160 MHz grade
   * - rows per second at N = 128 (Row schedule)
     - 2,103
     - 2,404
   * - BIST run of about 2,600 cycles (Memory BIST)
     - under 20 us
     - about 16 us
   * - handshake: synchronized request, acknowledge changed (Toggle handshake)
     - 21.4 ns, 57 ns
     - 18.75 ns, 50 ns, with about 50 ns to spare on the core side
   * - ``clk`` edges in the 200 ns minimum reset (Resets)
     - 28
     - 32
   * - test ports of the top, 15% of the period (Port budgets)
     - 1.07 ns
     - 0.9375 ns
   * - partition scan pins in func and mbist, 15% of the period and 3.5 ns
     - 4.571 ns
     - 4.4375 ns
   * - peak power, current per rail at 1.25 times peak (Peak load)
     - about 300 mW, 310 mA
     - about 313 mW, 326 mA from release 1.2's power run times 8/7

The spare cells' reach (section Placement) was weighed against the partition's 0.75 ns of setup slack at
140 MHz. In the grade the partition's narrowest paths keep 0.1 to 0.3 ns, so a spare used on one of them
must come from the nearest cluster, and its wire is timed in the ECO like any other.

Band supply grid
~~~~~~~~~~~~~~~~

At 160 MHz the block draws 8/7 of release 1.2's dynamic current, about 313 mW at peak. On release 1.2's
top the EM check reads 54.9% (VSS) and 41.0% (VDD) of the LEF's DC limit on Metal1 at 1.25 times peak
power, so the same grid would read 62.7% and 46.8% at the grade, over our 60%. Every other layer stays
under 28% at the grade, and the partition's Metal1 under 19%.

The worst segments lie in the band's rails, in rows filled with decap. The IR solver joins all pin shapes
of a cell through its terminal node, so a row of decap cells, whose pin shapes overlap along the rail,
conducts sideways almost without resistance and carries tens of times the current that a rail would
carry at the same voltage gradient. That current grows with the band's sideways gradient between
neighbouring straps, which is largest at the west end (its piece of the VSS main bus has no tap), at the
ends of the line buffers and under the main and edge buses near their taps and stubs. The straps'
pitch does not change it: straps of half the width at half the pitch read the same, and Metal2 over
the rails reads worse (run record 160 MHz grade: band supply grid).

The grade therefore adds four 10 um TopMetal2 buses along the whole partition row in the logic strip,
crossing every band strap with TopVia2: VSS at 617.64 um, VDD at 632.64 um, VDD at 649.64 um and VSS at
664.64 um (lower edges, 76, 91, 108 and 123 um above the partitions). They hold the straps together at
those heights. Release 1.2's straps, rails, buses, stubs and taps stay as they are, so the only cost is
8,160 TopVia2 cuts and the four lines, which keep 5 um from each other (TM2.bR). No signal layer is
touched.

On release 1.2's layout and power the buses bring the top to 42.0% (VSS) and 28.1% (VDD), so we expected
48.1% and 32.1% at the grade, with TopVia2 at 27.7%. The top's static IR drop at peak falls to 3.58 mV
(VDD) and 3.22 mV (VSS), or 4.09 mV and 3.68 mV (0.34% and 0.31%) at the grade, within the top's
9.6 mV.

The grade's own build (run record 160 MHz grade: build and sign-off from a fresh clone) drew 313.2 mW at
peak and read 4.12 mV and 3.68 mV of drop, as expected, but 75% on VSS Metal1 at 1.25 times peak power:
its power map put the sideways gradient higher in the band, in the decap rows between line buffers 0 and
1, above the four buses, where release 1.2's estimate read 48.1% at (1840.8, 790.4) um. The grade
therefore adds a third pair of buses across the line buffers' band, VSS at 706.64 um and VDD at 721.64 um
(165 and 180 um above the partitions), crossing the line buffers' TopMetal1 straps as the others cross
the band's. On the grade's own top and power the grid with that pair reads 54% (VSS) and 35% (VDD) on
Metal1, TopVia2 28% and TopMetal2 10%, with drops of 4.08 mV and 3.65 mV, and the top built again with it
(release 2.0) reads the same in its sign-off run and the EM check.

Spares and decap
~~~~~~~~~~~~~~~~

The 160 MHz grade is built from its RTL, so its spare clusters and decap go into its own placement and
routing instead of into a routed database. Each cluster holds the cells of the table in section Spare cluster, tied and named
in the same way, plus a reset buffer of its own (``spare_NN_reset``, ``sg13g2_buf_4``). The clusters are
added at the end of global placement, after the scan chains have been stitched and the tie cells shared.
Every cell of a cluster is set at the cluster's centre, and detailed placement then legalizes the clusters
together with the logic. In a trial on release 1.0's placed databases, the cells of every cluster ended
within 33 um of their mean, and legalization moved the partition's other cells by 2.5 um on average
(2.4 um without the spares).

The centres come from the tile plan above, now applied to the globally placed cells. At that point the
rows hold only the synthesized cells. The fanout buffers, the clock tree and the hold cells come later, so
a tile's logic share is lower than in the routed layout (207,948 um2 in a partition and 194,204 um2 at the
top on release 1.0's netlists, against 243,832 um2 and 274,631 um2 once routed). We lower the shares to
match, and the tiles that had a cluster in release 1.2 get one again.

=========  ==========  =====  ===================================  =====  ===============
Level      Pitch (um)  Share  Clusters                             Cells  Area
=========  ==========  =====  ===================================  =====  ===============
partition  170 x 130   13%    20 from the tiles, 1 at the column   420    6,439 um2, 2.6%
                              interface
top        340 x 130   5%     22 from the tiles                    440    6,746 um2, 2.5%
=========  ==========  =====  ===================================  =====  ===============

The figures are from the trial on release 1.0's netlists, the area as a share of the routed standard-cell
area. The grade's own netlists give their own counts.

The column interface gets a cluster of its own. Its registers (``u_col_if``) lie at the south end of the
spine, beside the ``col_*`` pins, and no tile there has enough logic for a cluster. A cluster is therefore
placed at the centre of those 44 registers, which the placement script finds by name. In the trial it
stood at (874, 48) um. Measured along x plus along y, the median register lay 68 um from its nearest
cluster, and the control registers that release 1.1's change touched (``col_start``, ``col_reset``,
``col_req``, ``col_phase``) 74 to 106 um, where without that cluster the median register was 211 um away
and the metal-only drill reached 90 to 194 um up the channel for its spares.

The spare flip-flops take their clock and reset from branches near their own cluster, so that a change
that uses them adds no long wire to either tree:

- Clock. The flip-flops are connected to the core clock net before the clock tree is built, so they are
  ordinary sinks and the tree builder gives them leaves among their neighbours. In the partition trial 41
  of the 42 spare clock pins lay within 101 um of their leaf buffer. One, at the east end of the channel,
  was clustered alone and hung on a higher tree net 342 um from its buffer. At the top every spare clock
  pin lay within 122 um of its leaf buffer.
- Reset. The core reset reaches only the flip-flops that have a reset, and in a partition those stand in
  the spine. Left on the core reset, the far clusters shared fanout leaves of up to 770 um. So each
  cluster's reset buffer drives its two flip-flops. A cluster within 150 um of a functional flip-flop on
  the core reset hangs its buffer on the core reset (the synchronizer output, before any fanout buffer),
  and the fanout repair gives it a branch among those flip-flops. Every other cluster hangs its buffer on
  the reset buffer of the nearest cluster already reached, so the far clusters form chains along the
  rows, one tile per hop. In the trial every spare reset pin lay within 27 um of its buffer (32 um at the
  top), and the longest routed spare reset net was 316 um (345 um at the top).

The spare flip-flops stay off the scan chains, since the chains are stitched before the spares exist and
every spare input other than the clock and reset is tied low, ``SCE`` and ``SCD`` included.

The decap goes in at the start of detailed routing, after global routing and antenna repair. Every free
gap of four sites or more takes ``sg13g2_decap_8`` while seven sites remain and then ``sg13g2_decap_4``,
and the router works around their Metal1. What is left, one to three sites at a time, takes the plain
filler that the flow places after routing. Rows under a hard placement blockage (the top's south strip
and channels) get neither, as before. Both levels of release 1.0 were built this way with their spares in
the trial:

=========  ===========  ================  ===================  ==================
Level      Decap cells  Free row area     Violations after     Plain filler after
                        covered           detailed routing     routing (cells)
=========  ===========  ================  ===================  ==================
partition  15,235       89.3%             0, no antenna        8,160
top        84,773       98.3%             0, no antenna        6,646
=========  ===========  ================  ===================  ==================

Build of the grade
~~~~~~~~~~~~~~~~~~

The grade runs the release's flow with a few settings of its own, each from a run of the grade (run record
160 MHz grade: first build of both levels). The partition's ECO buffers every net over 0.1 pF or 1.0 ns at
its driver, since at 6.25 ns a weak gate on a long wire costs a path over 1 ns well before it reaches the
release's bounds of 0.2 pF and 2.2 ns. Where the detailed route
ends on a short between a signal and a supply strap over a macro's pin edge, a scripted stage on the routed
database gives the macro pins a buffer of their own in the row beside the macro, before the ECO. At the top
the routing stage's own antenna round is left to the ECO's loop, which routes those nets anyway.

The last hold endpoints are mended by a scripted stage on each level's routed ECO database (``make
part-hold-eco`` and ``top-hold-eco``). The ECO repairs hold from the routed extraction, but it times the
buffers that it adds without wires, and its incremental route moves the wires of the nets that it touches,
so sign-off found one to four coefficient-memory inputs of the partition 0.02 to 0.07 ns short of hold at a
flow margin of 0.05 or 0.12 ns, and one register input at the top 0.004 ns short. The stage extracts the
ECO's database in a session of its own, scales the capacitance by 1.12 at the slow corner and 0.88 at the
fast one, as sign-off reads the kit's nominal extraction rules, and times every mode at each corner in a
session of its own. An endpoint under 0.015 ns gets the smallest cell at its load pin whose hold gain covers
the gap to 0.035 ns within its setup slack less 0.15 ns. The gains (fast corner) and setup costs (slow
corner) are those measured on the partition's coefficient-memory inputs:

========================  =========  ==========
Cell                      Hold gain  Setup cost
========================  =========  ==========
``sg13g2_buf_1``          0.02 ns    0.08 ns
``sg13g2_dlygate4sd1_1``  0.04 ns    0.22 ns
``sg13g2_dlygate4sd2_1``  0.08 ns    0.32 ns
``sg13g2_dlygate4sd3_1``  0.20 ns    0.63 ns
========================  =========  ==========

The new cells are legalized with every routed cell locked and their nets routed again, and the stage
times the result once more, up to three rounds; an endpoint whose cell did not suffice gets the next cell
up. It mends no output port: its own timing of a port's hold, with the port's reference pin, differs from
sign-off's port budgets (``m_axis_tvalid`` read -0.030 ns in the stage and +0.190 ns in sign-off on the
same top), so ports are left to sign-off and listed by the stage as left.
