Munnar-CDEC integration notes
=============================

Munnar-CDEC is a hard block of 6,870 by 797.58 um that sits along the sensor's column array. It takes
the bitstreams of 4,096 column modulators on its south edge and sends one corrected 16-bit value per column
and row on a 64-bit AXI4-Stream at its north edge. It is configured and loaded over a byte-wide register
ring on its west edge. The block contains four hardened partitions (``cdec_part``) inside the top
(``cdec_top``), and both levels are handed over. Ports, registers and their behaviour are given in the
interface specification.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

===========  ============================================  ====================================
View         ``cdec_top``                                  ``cdec_part``
===========  ============================================  ====================================
GDS          full layout, partitions and macros included   full layout, macros included
LEF          abstract with pins and supply taps            abstract, used by the top
Liberty      timing model, slow and fast corners           timing model, slow and fast corners
netlist      final Verilog netlist                         final Verilog netlist
SPEF         parasitics per corner                         parasitics per corner
SDC          func, mbist and shift modes                   func, mbist and shift modes
===========  ============================================  ====================================

The top's netlist instantiates the partition by its module name, so a flat analysis reads both netlists
and each level's SPEF, the partition's four times.

Pins and neighbours
-------------------

=======  ============================================================  ==========================
Edge     Ports                                                         Neighbour
=======  ============================================================  ==========================
south    ``col_*``, partition p's 21 bits below its own pins           column array
north    ``clk``, ``rst_n``, ``m_axis_*``, in the middle of the edge   readout and serializer
west     ``ring_*``, ``test_mode``, ``scan_en``, ``scan_in``,          chip controller and tester
         ``scan_out``, ``mbist_*``
=======  ============================================================  ==========================

The pin-order files of the hand-off give the order and position of every pin on the south edge, for the
column array, and on the north edge, for the readout. The south pins of partition p lie directly below its
column range (columns 1024p to 1024p+1023), so the column latches can sit close to the pins they drive.
The port budgets that the neighbours must meet are given in the specification, section Port budgets, and
are carried in the SDC of the hand-off.

Clocks and resets
-----------------

==============  ==================================================================================
Input           What to supply
==============  ==================================================================================
``clk``         140 MHz from the chip's clock pad, 20 MHz in scan shift
``ring_clk``    20 MHz, asynchronous to ``clk``, and 20 MHz in phase with ``clk`` in scan shift
``rst_n``       core reset, active low, asynchronous, at least 200 ns
``ring_rst_n``  ring reset, active low, asynchronous, at least 200 ns
==============  ==================================================================================

Both resets are synchronized inside the block and may be asserted alone or together in any state. What
each does alone is in the interface specification, section Resets. After power-up both must be applied.

Static test pins
----------------

In functional use ``test_mode`` and ``scan_en`` must be held at 0, and ``mbist_en`` is held at 0 except for
a BIST run. ``scan_in`` may be tied to 0 and ``scan_out`` left open. ``mbist_en`` is a level that the block
synchronizes, and ``mbist_done`` and ``mbist_fail`` are timed on ``clk``.

For scan, ``test_mode`` and ``scan_en`` are 1, both clocks run at 20 MHz in phase, and the 40 chains run
from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 are the top's and chains 8+8p to 15+8p those of
partition p.

Power
-----

Supply enters on TopMetal2 at six taps per rail along the north edge, at the positions given by the
supply pins of the top's LEF. The chip's straps must reach each tap on TopMetal2, and keep 5 um from any
other TopMetal2 line where either is wider than 5 um and they run side by side for over 50 um.

=================================  ==============================
Figure                             Value (estimate)
=================================  ==============================
peak power                         about 300 mW
current per rail at peak           about 250 mA at 1.2 V
current per rail at 1.25 x peak    about 310 mA
current per tap at 1.25 x peak     about 52 mA, if shared evenly
=================================  ==============================

These are estimates from the macros' typical Liberty and an allowance for the logic, until the power run on
the final netlist replaces them. The block holds its static IR drop within 2% per rail at 1.25 times peak
power, counted from the taps, so the chip's own drop up to the taps must be budgeted on top of it.

Using the block
---------------

After power-up the memories hold random data. The controller must:

- load all 4,096 columns' coefficients after power-up and again after every BIST run, since the march
  overwrites every macro
- stop the sequencer before loading, by writing ``CTRL.run = 0`` and waiting for ``STATUS.stopped``,
  because a coefficient access during a row is refused
- keep ring frames apart by at least one idle byte (``ring_in_frame`` at 0)
- set ``N`` (2 to 255) and then ``CTRL.run = 1`` to start converting

A full load of 4,096 columns takes about 0.82 ms at 20 MHz. The ``REFUSED`` register of each node and the
refused bit of each response show whether any column was not written.

For BIST, raise ``mbist_en`` and wait for ``mbist_done``. ``mbist_fail`` is valid beside it, and
``MBIST_FAIL0`` and ``MBIST_FAIL1`` say which macros failed. Lower ``mbist_en`` and load the coefficients
again before starting rows.

The readout sink may stall, but if a row's data are still in the buffers when the next row's results
arrive, the new row is dropped whole and the next header counts it. At N = 128 the sink can stall about
65,000 cycles in each row without a drop.
