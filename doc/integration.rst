Munnar-CDEC integration notes
=============================

Munnar-CDEC is a hard block of 6,870 by 805.14 um that sits along the sensor's column array. It takes the
bitstreams of 4,096 column modulators on its south edge and sends one corrected 16-bit value per column and
row on a 64-bit AXI4-Stream at its north edge. It is configured and loaded over a byte-wide register ring on
its west edge. The block contains four hardened partitions (``cdec_part``, 1,690 by 521.64 um each) inside the
top (``cdec_top``), and both levels are handed over. Ports, registers and their behaviour are given in the
interface specification.

The figures below are release 1.3's. Both levels were built again from the RTL with the reset mends of
design review rows 34 to 36, and spare cells and decap were then added to each final database (run record
Releases 1.3 and 2.1: reset mends, both grades built again). Each figure names the run that gave it. They
come from the release 1.3 runs: the sign-off runs of the partition and the top and the project's own checks
on the same layouts.

Outline and pins
----------------

The partitions stand in one row, 20 um above the south edge and 29.84 um apart, with partition p's lower left
corner at x = 10.08 + 1,719.84p um. The line buffers and the top's logic sit in a band along the north edge.
The abstract blocks every layer from Metal1 to TopMetal2 from the west edge to x = 6,863.6 um over the full
height, so no wire of the chip may pass over the block. Only a 6.4 um strip along the east edge, which holds
no shape of the block, is left open.

=======  ============================================================  ==========================
Edge     Ports                                                         Neighbour
=======  ============================================================  ==========================
south    ``col_*``, partition p's 21 pins on Metal2 within 60 um of    column array
         x = 855.08 + 1,719.84p um, below its column range
north    ``clk``, ``rst_n``, ``m_axis_*``, 70 pins on Metal2 within    readout and serializer
         60 um of the middle (x = 3,435 um), and the 12 supply taps
west     ``ring_*``, ``test_mode``, ``scan_en``, ``scan_in``,          chip controller and tester
         ``scan_out``, ``mbist_*``, 105 pins on Metal3 between
         y = 545 and 785 um
=======  ============================================================  ==========================

The south pins of partition p lie directly below its columns (1024p to 1024p+1023), so the column latches can
sit close to the pins they drive. The pin-order files of the hand-off give every pin's position.

Clocks
------

Every flip-flop and memory works on the rising edge of its clock. The constraints give both clocks a 50% duty
cycle. The low phase matters to the clock gates, whose latches take their enable while the clock is low, and
in scan shift to the lockup latches.

============  ===========================  =====================  ================  ==================
Clock         Pin                          Period                 Uncertainty       Relation
                                                                  (setup / hold)
============  ===========================  =====================  ================  ==================
``clk``       north edge, x = 3,429.6 um,  7.1428 ns (140 MHz),   0.2 / 0.05 ns     from the chip's
              Metal2                       50 ns in scan                            clock pad
``ring_clk``  west edge, y = 702.66 um,    50 ns (20 MHz)         1.5 / 0.05 ns     asynchronous to
              Metal3                                                                ``clk``, in phase
                                                                                    in scan
============  ===========================  =====================  ================  ==================

The chip's jitter and the skew between the block and its neighbours must fit in these uncertainties. The
insertion delays below come from the top's timing views, which carry them as clock tree arcs from the pin to
the registers. The port budgets count from the mean arrival at the port registers, so the neighbours' clocks
should be balanced to it.

====================  ====================  ====================  ====================
Insertion delay       slow (1.08 V 125 C)   typical (1.2 V 25 C)  fast (1.32 V -40 C)
====================  ====================  ====================  ====================
``clk``, views        1.871 to 2.657 ns     1.216 to 1.760 ns     0.854 to 1.258 ns
``clk``, mean         2.460 ns              1.547 ns              1.045 ns
``ring_clk``, views   1.954 to 2.529 ns     1.290 to 1.664 ns     0.922 to 0.938 ns
``ring_clk``, mean    2.715 ns              1.727 ns              1.185 ns
====================  ====================  ====================  ====================

The views rows give the smallest and largest insertion delay of a rising clock in release 1.3's timing views,
and the mean rows the mean arrival at the port registers that the release 1.3 top run measured with its 5%
derates. Each clock reaches the four partitions through a balanced H-tree. At the slow corner their ``clk``
pins lie within 0.014 ns of each other (1.143 to 1.157 ns) and their ``ring_clk`` pins within 0.020 ns
(2.177 to 2.197 ns), by the project's clock balance check on release 1.3's top.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low. Each level has two
reset synchronizers of its own, ``rst_n`` on ``clk`` and ``ring_rst_n`` on ``ring_clk``, and releases the
resets through them. A synchronizer clears both its flip-flops as soon as its reset input falls, so the reset
reaches every flip-flop of its domain with a reset pin at once, with no clock. The other domain sees each
reset only through a two-flop synchronizer of the pin's level in every ring node, which clears its end of
the handshake at a clock edge. It releases on its second clock edge after the input rises, or the
third when the rise is close to an edge. ``test_mode`` bypasses the synchronizers, and the reset pins then
drive the flip-flops directly.

Each reset must be held low for at least 200 ns with both clocks running, alone or together and in any
order. That is four ``ring_clk`` cycles and 28 ``clk`` cycles, the length that the specification gives and
the testbench applies. Since the reset needs no clock to take effect, the length is set by what must be
clocked while it is held.

============  ==============  ==================================================================
Clock         Edges in reset  Reason
============  ==============  ==================================================================
``clk``       3               The synchronized core reset holds every clock gate open. A gate's
                              latch takes the enable while ``clk`` is low, so the flip-flops and
                              macros behind it see their first edge at the second ``clk`` edge
                              at the latest. The macros then see clocked idle cycles after a
                              ``BIST_EN`` that the reset cleared, as their datasheet asks. A
                              ring reset reaches the core end of each handshake through a
                              level synchronizer, in up to three edges.
``ring_clk``  3               A core reset reaches the ring end of each handshake and the
                              node's refusal through a level synchronizer, in up to three
                              ``ring_clk`` edges. The ring domain's own flip-flops clear by
                              level.
============  ==============  ==================================================================

Three ``clk`` edges come within 21.5 ns of the assertion and three ``ring_clk`` edges within 150 ns, so the
200 ns cover both. A shorter reset has not been tested.

Which ring accesses to core registers and coefficients are served just after ``rst_n`` rises is given in the
interface specification, section Ring. After ``ring_rst_n`` rises, the first frame should begin at the fourth
``ring_clk`` edge or later, because earlier ones are ignored. What each reset does alone is given in the
interface specification, section Resets. After power-up both must be applied.

Port budgets
------------

The budgets are the specification's limits as sign-off holds them. An input budget is the time after the clock
edge by which the neighbour must have the input at the pin, and the block's hold is checked with the input
changing right at the edge (a minimum of 0 ns). An output budget is the time before the next edge that the
neighbour keeps for its own wire and setup, and the block keeps the output stable until the edge. "Mean"
counts from the mean clock arrival at the block's port registers and "pin" from the clock at its port.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 12 28

   * - Ports
     - Modes
     - Budget
     - From
     - Assumed driver and load
   * - ``col_bits``, ``col_valid`` in, ``col_req``, ``col_start``, ``col_phase``, ``col_reset`` out
     - all
     - 2.9 ns
     - mean
     - sg13g2_buf_4, 10 fF
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` out
     - all
     - 3.6 ns
     - mean
     - sg13g2_buf_4, 20 fF
   * - ``ring_in_data``, ``ring_in_frame`` in, ``ring_out_data``, ``ring_out_frame`` out
     - func, mbist (shift, capture)
     - 22 ns
     - pin (mean)
     - sg13g2_buf_4, 10 fF
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out``, ``mbist_done``, ``mbist_fail`` out
     - all
     - 15% of the ``clk`` period (1.07 ns, 7.5 ns in shift and capture)
     - mean
     - sg13g2_buf_4, 10 fF
   * - ``rst_n``, ``ring_rst_n``, ``mbist_en``
     - func, mbist, shift
     - asynchronous, one ``clk`` period on the wire, no hold check
     - .
     - sg13g2_buf_4
   * - ``rst_n``, ``ring_rst_n`` in
     - capture
     - 7.5 ns, against both clocks
     - mean
     - sg13g2_buf_4
   * - ``clk``, ``ring_clk``
     - all
     - clocks
     - .
     - sg13g2_buf_4

In shift and capture the ring budgets count from the mean arrival, as the other ports' do. In capture
``mbist_en`` is held at 0.

Power
-----

Supply enters on TopMetal2 at six taps per rail along the north edge. Each tap is 20 um wide and reaches 30 um
down from the edge (y = 775.14 to 805.14 um), and its position is set by the top's supply script.

=====  ======================================================================================
Rail   Tap centres, x in um
=====  ======================================================================================
VDD    295.04, 1,436.80, 2,578.56, 3,720.32, 4,862.08, 6,003.84
VSS    865.92, 2,007.68, 3,149.44, 4,291.20, 5,432.96, 6,574.72
=====  ======================================================================================

The chip's straps must reach each tap on TopMetal2, and keep 5 um from any other TopMetal2 line where either
is wider than 5 um and they run side by side for over 50 um (the kit's TM2.bR).

Peak load is a conversion's last sweep and the line-buffer writes that follow it. Over that window of the
workload run (1,885 ns), the release 1.3 top run gives 274.2 mW for the block, each partition counted at the
53.3 mW of its own release 1.3 run (213.3 mW in the four) and 34.9 mW in the line buffers. At 1.25 times
peak power, the load for which the block's IR drop and EM are signed off, that is 343 mW. The tap currents
come from the top's IR run, which feeds each rail from its six taps, and are scaled by 1.25. The EM figures
are the worst current density on each layer and via as a share of the technology LEF's DC limit, by the
project's EM check on the IR runs' currents at 1.25 times peak power. The bar is 60% of that limit on every
layer and via.

==============================  ==============================================  ============================
At 1.25 x peak power            Value                                           Run
==============================  ==============================================  ============================
power                           343 mW (274.2 mW at peak)                       release 1.3 top run
current per rail at 1.2 V       286 mA (228.5 mA at peak)                       same
VDD taps, west to east          37.8, 41.4, 52.3, 52.5, 44.9 and 56.6 mA        same
VSS taps, west to east          57.4, 45.8, 50.7, 54.2, 41.5 and 36.0 mA        same
static IR drop, partition       0.104% (VDD) and 0.058% (VSS)                   release 1.3 partition run
static IR drop, top             0.37% (VDD) and 0.33% (VSS)                     release 1.3 top run
static IR drop, both added      0.48% (VDD) and 0.39% (VSS), limit 2%           release 1.3 IR sum
EM in the partition, worst      Metal1 18% (VDD) and 14% (VSS), cell fingers    release 1.3 partition run,
                                16%, Metal4 3%, every other layer and via 2%    EM check
                                or less
EM at the top, worst            Metal1 59.7% (VSS) and 43% (VDD), cell          release 1.3 top run, EM check
                                fingers 31%, TopVia2 24%, Metal5 21%, Metal4
                                18%, TopMetal2 and TopVia1 9%, TopMetal1 7%,
                                every other layer and via 5% or less
==============================  ==============================================  ============================

On Metal1 the EM check takes the current of a row rail where the IR solver splits it between the rail and
the supply-pin fingers of the cells along it. The parallel paths are added and judged at the rail's width
(run record EM check: rail current through pin fingers).

The hand-off's ``ir_em.txt`` of each level gives every layer and via with its limit, and the taps' positions.
The block holds its static IR drop within 2% per rail at 1.25 times peak power, counted from the taps, so the
chip's own drop up to the taps must be budgeted on top of it.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Every free gap of four sites or more in both levels' rows holds a decap cell (``sg13g2_decap_8`` where seven
sites fit, else ``sg13g2_decap_4``), and only the gaps of one to three sites hold plain filler. The peak-current
regions (the gain lanes, the macros' pin edges and the clock buffers) are therefore covered as fully as any
other part of the rows. The Liberty files give no capacitance for these cells, so ``make decap-cap``
(``flow/lib/decap_cap.py``) simulates each cell's kit netlist with the kit's ngspice models, by a 1 MHz AC
analysis at the corner's supply: 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4`` at the
typical corner. The same method reads an inverter's input capacitance within 10% of its Liberty figure.
The figures are the cells' transistors only, without layout parasitics.

=========================  ===================  ==========  =====================  =========================  =======================
Level                      Cells                Share of    Capacitance,           Leakage at 125 C,          Leakage in the kit's
                           (``decap_8``,        the free    slow / typical /       simulated, slow /          Liberty, slow (125 C) /
                           ``decap_4``)         row area    fast                   typical / fast             typical (25 C) / fast
                                                                                                              (-40 C)
=========================  ===================  ==========  =====================  =========================  =======================
``cdec_part``, each        12,654, 2,634        88.8%       472 / 496 / 516 pF     2.8 / 20.2 / 130.8 uW      2.8 / 11.1 / 41.0 uW
``cdec_top``, own rows     81,164, 2,636        98.3%       2.79 / 2.93 / 3.04 nF  16.5 / 119.5 / 773.6 uW    16.3 / 65.3 / 242.3 uW
whole block                131,780, 13,172      .           4.67 / 4.91 / 5.10 nF  27.6 / 200.4 / 1,296.9 uW  27.3 / 109.5 / 406.4 uW
=========================  ===================  ==========  =====================  =========================  =======================

The last column is the kit's Liberty value. Read across the corners it falls as the die heats, from 41.0 uW
a partition at -40 C to 2.8 uW at 125 C, which is the reverse of silicon. Each Liberty corner ties its
temperature to a process and a supply, and the slow corner's 1.08 V and its 4% thicker gate oxide (the
kit's ``mos_ss`` section) cut the leakage far more than its heat adds. In these cells the leakage is gate
current, since each transistor's source, drain and bulk are tied together.

``make decap-cap`` also simulates the supply current at DC of each cell's kit netlist with the kit's
models at 125 C, the block's junction temperature, for the typical, slow and fast sections at their
corner supplies (1.20, 1.08 and 1.32 V). At each Liberty corner's own temperature the same simulation
lies within 2% of the Liberty. With process and supply held, leakage rises with temperature: a
partition's decap draws 11.2 uW at 25 C and 20.2 uW at 125 C at the typical corner, and 41.7 uW at -40 C
and 130.8 uW at 125 C at the fast one. The chip's power model should take the simulated 125 C figures of
the table, 200.4 uW for the block at the typical corner and 1.30 mW at the fast corner (1.32 V), not the
Liberty's. The kit's netlists hold no well diode, so the leakage of the n-well junction under the PMOS
devices, which grows fastest with temperature, is in neither source.

The counts and shares come from the stage's logs of ``make part-spares`` and ``make top-spares`` in the
release 1.3 build, and ``make decap-cap`` reads the same counts from release 1.3's final DEFs. The chip's
power-integrity model can take the block's decap as one capacitance per level between VDD and VSS, spread
over the level's rows.

Spare cells
-----------

Both levels carry clusters of spare cells for a later metal-only change: 21 clusters in each partition and
21 at the top, each with two scan flip-flops (clocked and reset), a MUX2, two delay cells, an XOR2, an AND2,
an OR2, a buffer, two NAND2, two NOR2 and two inverters, with every input tied low. With their tie cells and
clock and reset clones that is 421 cells in each partition and 416 at the top (the stage's logs of
``make part-spares`` and ``make top-spares``). The specification, section ECO readiness, gives the plan.
``spares.txt`` in each level's hand-off folder lists every spare cell with its master, place and
orientation, and says whether it is free or used. A free spare flip-flop is on no scan chain and a change
that takes one splices it into a chain, so the chain lengths below stay as listed until such a change.

Operation
---------

After power-up the memories hold random data. In functional use ``test_mode``, ``scan_en`` and ``mbist_en``
are held at 0. ``scan_in`` may be tied to 0 and ``scan_out`` left open. The controller then:

- applies both resets for at least 200 ns and releases them
- writes ``N`` (2 to 255) and loads the coefficients of all 4,096 columns, with the sequencer stopped
- writes ``CTRL.run = 1`` to start converting

A coefficient access is refused while a row is in progress or BIST is active, so coefficients are loaded with
``CTRL.run = 0`` and ``STATUS.stopped`` read as 1. A full load takes about 0.82 ms at 20 MHz. The ``REFUSED``
register of each node and the refused bit of each response show whether any column was not written. Ring
frames must be kept apart by at least one idle byte (``ring_in_frame`` at 0), because frames that touch run
together and the second one's bytes are taken as part of the first.

The readout sink may stall, but if a row's data are still in the buffers when the next row's results arrive,
the new row is dropped whole and the next header counts it. The header of a row leaves once the row has
ended, so that it flags every column interface error of the row. At N = 128 the sink can stall 64,754 cycles
in each row without a drop, but at N = 2 only 242 (interface specification, section Line buffers and rows
dropped). Release 1.0 sent the header in the row's first spare period, and a late error was only counted.

Modes
-----

=========  ==============================================  ==================================================
Mode       Pins                                            Clocks
=========  ==============================================  ==================================================
func       ``mbist_en = 0``, ``test_mode = 0``,            ``clk`` 140 MHz, ``ring_clk`` 20 MHz, asynchronous
           ``scan_en = 0``
mbist      ``mbist_en = 1``, ``test_mode = 0``,            as in func
           ``scan_en = 0``
shift      ``test_mode = 1``, ``scan_en = 1``,             both 20 MHz from the tester, in phase
           ``rst_n = 1``, ``ring_rst_n = 1``
capture    ``test_mode = 1``, ``scan_en = 0``,             one of the two pulsed in each 50 ns tester cycle,
           ``mbist_en = 0``                                in phase with the shift clocks
=========  ==============================================  ==================================================

The constraints hold each mode by case analysis on ``mbist_en``, ``test_mode`` and ``scan_en``, so these are
static within a mode. BIST is entered from func by raising ``mbist_en`` (see Memory BIST). Scan is entered by
setting ``test_mode`` and ``scan_en`` with both clocks at 20 MHz and in phase. Both resets must stay high
while the chains shift, because ``test_mode`` bypasses the reset synchronizers and a low reset would clear the
flip-flops directly. With ``scan_en`` at 0 and ``test_mode`` at 1 the flip-flops capture their functional
inputs, as described in section Scan.

The clock gates are open in test mode, and the macros' enables come from flip-flops on the chains, so the
macros are written with chain data during scan. After scan, as after BIST, both resets must be applied and
the coefficients loaded again.

Memory BIST
-----------

BIST runs a March C- on all 20 macros in parallel at 140 MHz. It is controlled by one input and reports on two
outputs and three registers of the top's ring node.

=====================  ==========================================================================
Port or register       Use
=====================  ==========================================================================
``mbist_en``           level, 1 runs BIST. Asynchronous, three ``clk`` cycles to synchronize
``mbist_done``         1 when the march has finished, held while ``mbist_en`` is 1
``mbist_fail``         valid with ``mbist_done``, 1 if any macro failed
``MBIST_INJECT``       0x06, bit 7 enables, bits 4:0 choose the macro whose expected data are
                       inverted in the next run
``MBIST_FAIL0``        0x07, fail bits of macros 0 to 15 from the last run
``MBIST_FAIL1``        0x08, bits 3:0, fail bits of macros 16 to 19
``STATUS``             0x03, bit 1 BIST active, bit 2 done, bit 3 fail
=====================  ==========================================================================

A run goes as follows.

1. Write ``CTRL.run = 0`` if rows should not start again by themselves after the run.
2. Raise ``mbist_en`` and hold it. No new row starts. A row before its last sweep is ended with its current
   period and dropped, and a row in its last sweep finishes and sends its packet.
3. Once the sequencer is stopped and the sink has taken the last beat, the collars take the macros and the
   march runs. The interface specification, section Memory BIST, gives the cycle in which ``mbist_done``
   rises.
4. Read ``mbist_fail``, and over the ring ``MBIST_FAIL0`` and ``MBIST_FAIL1`` for the failing macros.
5. Lower ``mbist_en``. The outputs return to 0 within five cycles, and BIST is no longer active after about
   14 cycles.
6. Load the coefficients again, since the march writes every macro, then set ``CTRL.run = 1``.

If ``CTRL.run`` is still 1 when ``mbist_en`` falls, rows start again by themselves with the coefficients that
the march left. Lowering ``mbist_en`` during a run ends it without ``mbist_done``.

To see each collar's fail path work, write ``MBIST_INJECT = 0x80 + index`` before step 2. The chosen macro
must then fail alone, with ``mbist_fail`` at 1 and only its bit set in ``MBIST_FAIL0`` or ``MBIST_FAIL1``. Write
``MBIST_INJECT = 0`` afterwards.

=============  ======================================================
Index          Macro
=============  ======================================================
0 to 3         line buffer of partition 0 to 3 (``u_linebuf0`` to ``u_linebuf3``)
4+4p           accumulator memory 0 of partition p
5+4p           accumulator memory 1 of partition p
6+4p           coefficient memory 0 of partition p
7+4p           coefficient memory 1 of partition p
=============  ======================================================

The partitions' ``mbist_en`` pins are driven by the top's BIST controller from a register in the band, and
each partition takes its pin into the BIST collar's enable register (``u_bist_collar.enable_q``). That path
is timed at speed in mbist mode at both levels, in the partition from its pin with the 1.2 ns north budget.
The release 1.3 sign-off runs give these worst slacks, at the top over the four partitions' pins.

=========  ======  ================  ===============
Level      Corner  Setup slack (ns)  Hold slack (ns)
=========  ======  ================  ===============
partition  slow    4.479             0.708
partition  fast    5.241             0.253
top        slow    4.009             1.891
top        fast    5.785             0.673
=========  ======  ================  ===============

Scan
----

Scan is full. The macros are not on the chains, since BIST tests them. Each level has eight chains, stitched
by location after placement, and the top's ports carry all 40. ``scan_in[k]`` to ``scan_out[k]`` is chain k of
the top for k = 0 to 7, and chain k-8-8p of partition p for k = 8+8p to 15+8p. The chains shift at 20 MHz,
and the longest has 291 flip-flops, so 291 shift cycles (14.55 us) load every chain.

Each level's ``ring_clk`` flip-flops lead its chain 0, which then passes to ``clk`` flip-flops through one
lockup latch (sg13g2_dllrq_1, transparent while ``ring_clk`` is low). So chains 0, 8, 16, 24 and 32 each hold
one lockup latch, which adds no shift cycle, and every chain ends on a ``clk`` flip-flop.

==========================  =========================================  ===================
Chains                      Flip-flops on chains 0 to 7                 Scan flip-flops
==========================  =========================================  ===================
top (chains 0 to 7)         290, 291, 290, 291, 290, 291, 290, 291      2,324
each partition (8+8p on)    179, 180, 180, 180, 180, 180, 180, 180      1,439
==========================  =========================================  ===================

The lengths are those that the project's scan shift check measured through every chain of release 1.3's
layouts of both levels. The free spare flip-flops (42 in each partition and 42 at the top) are not counted.

Capture
~~~~~~~

Once the chains are loaded, ``scan_en`` falls to 0 and the flip-flops take their functional inputs in one or
more capture cycles, with ``test_mode`` still at 1 and ``mbist_en`` at 0. The tester runs these cycles at the
shift rate, 50 ns each and in phase with the shift clocks, and pulses exactly one clock in each cycle, ``clk``
or ``ring_clk``. A pattern that needs both domains takes two capture cycles. Since ``test_mode`` bypasses the
reset synchronizers and opens every clock gate, capture uses paths that func never times, so the constraints
have a capture mode of their own.

==============================  ==================================================================
Capture mode                    Treatment
==============================  ==================================================================
``clk``, ``ring_clk``           50 ns each, setup and hold timed within each clock at every corner
paths between the clocks        bounded by one tester cycle (50 ns), no hold check
``rst_n``, ``ring_rst_n``       test inputs, 7.5 ns against both clocks, so recovery and removal
                                are timed at every flip-flop through the bypass
``scan_in``, ``scan_out``       7.5 ns, as in shift
``scan_en``, ``test_mode``,     held at 0, 1 and 0
``mbist_en``
other ports                     functional budgets, the ring's from the mean arrival
==============================  ==================================================================

With one clock per cycle, a path from a ``clk`` flip-flop to a ``ring_clk`` flip-flop (or back) is launched
in one capture cycle and taken, if at all, in a later one, at least 50 ns afterwards. So we bound those paths
by 50 ns instead of timing them against a common edge, and check no hold between the clocks, since only a
cycle that pulsed both could break it. Exclusive clock groups would describe the procedure too, but they leave
the paths with no bound at all, which sign-off does not accept.

In shift the resets are held high and treated as asynchronous, as in func. A capture pattern may assert or
release them, and with the synchronizers bypassed the port drives the reset pins of both domains directly. We
therefore time them like ``scan_in``, against whichever clock is pulsed. Inside the partitions the same
holds, with 11 ns at their pins (7.5 ns at the top's port and 3.5 ns of wire to the far partition).

The tester must:

- pulse at most one of ``clk`` and ``ring_clk`` in a capture cycle
- change ``rst_n``, ``ring_rst_n`` and ``scan_in`` within 7.5 ns of the cycle's clock edge
- change ``scan_en`` and ``test_mode`` only in a cycle in which neither clock is pulsed, because every mode
  holds them by case analysis and their own edges are not timed
- keep ``mbist_en`` at 0

A capture cycle that pulses both clocks is not timed, and may capture wrong data wherever a path crosses
between them. At the top, the partitions are timed through their timing views, which are written in mbist
mode (func with ``mbist_en`` free). What ``test_mode`` changes inside a partition is covered by the
partition's own capture timing.

The capture mode has been timed by sign-off's timing and crossings checks since the release 1.0 layouts.
The release 1.3 sign-off runs time it at both levels (the table below), and every path meets. Its worst
hold is the same path as in func at both levels, and its worst removal is on a reset synchronizer's own
flip-flop.

==========  ======  ================  ===============  ===================  ==================
Level       Corner  Setup slack (ns)  Hold slack (ns)  Recovery slack (ns)  Removal slack (ns)
==========  ======  ================  ===============  ===================  ==================
partition   slow    17.241            0.162            34.36                0.181
partition   fast    19.837            0.028            36.72                0.026
top         slow    21.067            0.254            35.90                0.701
top         fast    23.118            0.020            39.80                0.167
==========  ======  ================  ===============  ===================  ==================

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases and their last full sign-off
runs into ``build/handoff``, and checks each against its source: the GDS, the database and the constraints
against the checksums that sign-off read, the LEF and Liberty pins against the netlist's ports, the netlists
against sign-off's, and each mode's constraints read into the timer with the netlist without a warning and
equal to sign-off's effective constraints. ``make handoff-faults`` shows each of these checks fail on a
planted fault. ``make signoff`` rebuilds everything from a clean checkout and ends with ``make handoff``.

========================================  ==========================================================
File (in ``cdec_top/``, and the same      Content
in ``cdec_part/`` where it applies)
========================================  ==========================================================
``cdec_top.gds``                          full layout, partitions and macros merged
``cdec_top.lef``                          the block that the chip places: signal pins, the 12 supply
                                          taps on TopMetal2, obstructions over all of it but a 6.4 um
                                          strip along the east edge
``cdec_top_slow.lib``, ``_typ.lib``,      timing model per corner, each written in a session of its
``_fast.lib``                             own (func mode at the top and mbist mode in the partition,
                                          no derate, clock insertion as tree arcs)
``cdec_top.v``                            final netlist without physical cells, instantiating
                                          ``cdec_part`` four times
``cdec_top_physical.v``                   the same with fill, decap, tap and antenna cells
``cdec_top_slow.spef``, ``_typ``,         parasitics per corner
``_fast``
``cdec_top_func.sdc``, ``_mbist``,        constraints of each mode, resolved from the project's SDC
``_shift``, ``_capture``
``ir_em.txt``                             IR drop per rail and EM on every layer and via at 1.25 times
                                          peak power, with the taps' currents
``column_array.pins``, ``readout.pins``   pin orders of the south and north edges
``spares.txt``                            every spare cell with its master, place, orientation and
                                          state
``checks.txt``, ``MANIFEST``              the checks' results, and each file with its source and
                                          checksum
``../bist.log``                           memory BIST on every macro in the final netlists of both
                                          levels together, with an injected fail
========================================  ==========================================================

The timing models are for the chip's own analysis, which applies its own derates. A flat analysis reads both
netlists and each level's SPEF, the partition's four times.

Pin-order files
---------------

The pin-order files are written by ``flow/handoff/pin_order.py`` from the top's final database:
``column_array.pins`` for the south edge and ``readout.pins`` for the north edge. Each lists the pins of its
edge from west to east, one line per pin, below a header of lines starting with ``#`` that names the
database and the die size and, in the south file, the span of each partition.

==========  ==========================================================================
Column      Content
==========  ==========================================================================
pin         port name, with its bit in brackets (``col_bits[17]``)
direction   ``input`` or ``output``, as seen from the block
layer       layer of the pin shape (``Metal2``)
position    centre of the pin in um from the die's west edge
width       size of the pin along the edge, in um
depth       size of the pin into the die from the edge, in um
group       partition whose columns the pin serves (0 to 3), ``-`` on the north edge
==========  ==========================================================================

Group p holds ``col_bits[16p+15:16p]`` and bit p of ``col_valid``, ``col_req``, ``col_start``,
``col_phase`` and ``col_reset``. It lies within the span of partition ``u_partp`` given in the header and
serves columns 1024p to 1024p+1023. For example, the line::

   col_valid[0]           input     Metal2       870.240   0.200   0.720  0

is the column-valid input of partition 0, a 0.2 um wide Metal2 pin centred 870.24 um from the west edge and
reaching 0.72 um into the die. The north file lists ``clk``, ``rst_n`` and the ``m_axis_*`` pins. Every
position, width and layer equals the pin rectangle of ``cdec_top.lef``, which the hand-off checks.

Open items
----------

Release 1.3 is signed off at both levels, and the project's own checks pass on both final layouts (run
record Releases 1.3 and 2.1: reset mends, both grades built again). What remains open:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Item
     - Figure
     - From
   * - Hold margin at the fast corner
     - The worst hold slack at the fast corner is +0.026 ns in the partition (the removal check at the
       core reset synchronizer in capture mode) and +0.020 ns at the top. The spares stage repairs no
       timing.
     - release 1.3 sign-off runs
   * - EM margin at the top
     - The worst Metal1 segment of VSS at the top (x = 1,790 um, y = 790 um) carries 59.7% of the LEF's DC
       limit at 1.25 times peak power, against the bar of 60%.
     - release 1.3 top run, EM check
   * - Scan capture
     - A capture cycle that pulses both clocks is not timed. Scan also writes the macros, so the
       coefficients must be loaded again after a scan test.
     - this document, section Scan
   * - Stall allowance at small N
     - The header leaves after its row has ended, so at N = 2 the sink may stall only 242 cycles a row
       before the next row is dropped (64,754 at N = 128).
     - interface specification, section Line buffers and rows dropped

The 160 MHz grade
-----------------

The 160 MHz grade (release 2.1) has the same ports, pin orders, outline, taps and supply as release 1.3,
and its interface differs only in the figures that follow the period (interface specification, section The
160 MHz grade). ``make g160-handoff`` writes its hand-off into ``build/g160/handoff``, with the same files as
above: timing views at 6.25 ns written one corner a session from constraints without driving cells,
netlists, SPEF, SDC per mode, pin orders, spares, the BIST log, and IR and EM at 1.25 times the grade's own
peak power with the taps' currents. The hand-off's own checks passed on release 2.1's layouts.

The figures below are release 2.1's. The grade was built again at both levels from the same mended RTL,
with its own output stage, and signed off (run record Releases 1.3 and 2.1: reset mends, both grades built
again).

==============================  ==============================================  ============================
At 1.25 x peak power            Value                                           Run
==============================  ==============================================  ============================
power                           390.7 mW (312.6 mW at peak; 61.0 mW a           grade top and partition
                                partition)                                      sign-off runs
current per rail at 1.2 V       325.6 mA (260.5 mA at peak)                     same
VDD taps, west to east          43.3, 47.4, 59.7, 59.3, 51.1 and 64.6 mA        grade top run
VSS taps, west to east          65.7, 52.3, 57.6, 61.3, 47.4 and 41.2 mA        same
static IR drop, partition       0.098% (VDD) and 0.078% (VSS)                   grade partition run
static IR drop, top             0.42% (VDD) and 0.38% (VSS)                     grade top run
static IR drop, both added      0.52% (VDD) and 0.46% (VSS), limit 2%           grade IR sum
EM at the top, worst            VSS Metal1 53%, VDD Metal1 39%, TopVia2 28%,    grade EM check
                                Metal5 24%, Metal4 20%, cell fingers 35%,
                                every other layer and via 10% or less
EM in the partition, worst      Metal1 17% (VSS) and 16% (VDD), cell fingers    grade EM check
                                17%, every other layer and via 4% or less
==============================  ==============================================  ============================

The grade's decap is within 1% of release 1.3's. ``make decap-cap`` counts 12,625 ``sg13g2_decap_8`` and
2,551 ``sg13g2_decap_4`` in each partition of the grade's final DEFs and 80,871 and 2,697 at the top, which
give the block 4.89 nF and 199.7 uW of leakage at 125 C at the typical corner (1.29 mW at the fast corner).
