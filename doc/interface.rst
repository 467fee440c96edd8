Munnar-CDEC interface
=====================

Munnar-CDEC turns the bitstreams of 4,096 column modulators into one corrected 16-bit value per column and row,
and streams each row out on a 64-bit AXI4-Stream. This document gives what is seen at the ports of both levels
and in the registers, so that the design can be verified from it. Cycle numbers count rising edges of ``clk``
(core) or ``ring_clk`` (ring). "In cycle t" means the signal is driven after edge t and sampled at edge t+1.
Every flip-flop and memory of the design works on the rising edge.

Ports of ``cdec_top``
---------------------

The timing column gives the largest input or output delay that the neighbour may use, with a smallest of 0 ns
on every port. "Mean" counts from the mean clock arrival at the port registers inside the block and "pin" from
the clock at its port. The reasons for each budget are in the specification, section Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 14 42

   * - Port
     - Dir
     - Width
     - Clock
     - Timing
     - Function
   * - ``clk``
     - in
     - 1
     - .
     - 7.1428 ns period
     - core clock, 140 MHz (20 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - see below
     - core reset, active low
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - 3.6 ns, mean
     - row header or four results
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - 3.6 ns, mean
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - 3.6 ns, mean
     - sink ready
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - 3.6 ns, mean
     - last data beat of a row
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - 3.6 ns, mean
     - header beat
   * - ``col_bits``
     - in
     - 64
     - clk
     - 2.9 ns, mean
     - bitstream word of partition p on bits 16p+15:16p
   * - ``col_valid``
     - in
     - 4
     - clk
     - 2.9 ns, mean
     - word valid, bit p for partition p
   * - ``col_req``
     - out
     - 4
     - clk
     - 2.9 ns, mean
     - word request
   * - ``col_start``
     - out
     - 4
     - clk
     - 2.9 ns, mean
     - modulator sample strobe
   * - ``col_phase``
     - out
     - 4
     - clk
     - 2.9 ns, mean
     - 0 for the reset level, 1 for the signal level
   * - ``col_reset``
     - out
     - 4
     - clk
     - 2.9 ns, mean
     - modulator reset
   * - ``ring_clk``
     - in
     - 1
     - .
     - 50 ns period
     - ring clock, 20 MHz, asynchronous to ``clk`` except in scan shift
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - see below
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - 22 ns, pin
     - command byte
   * - ``ring_in_frame``
     - in
     - 1
     - ring_clk
     - 22 ns, pin
     - frame marker of the command byte
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - 22 ns, pin
     - response byte
   * - ``ring_out_frame``
     - out
     - 1
     - ring_clk
     - 22 ns, pin
     - frame marker of the response byte
   * - ``mbist_en``
     - in
     - 1
     - async
     - see below
     - run memory BIST, a level synchronized inside
   * - ``mbist_done``
     - out
     - 1
     - clk
     - 15% of the period, mean
     - BIST finished
   * - ``mbist_fail``
     - out
     - 1
     - clk
     - 15% of the period, mean
     - BIST found a fault
   * - ``test_mode``
     - in
     - 1
     - static
     - 15% of the period, mean
     - reset synchronizers bypassed, clock gates open
   * - ``scan_en``
     - in
     - 1
     - static
     - 15% of the period, mean
     - scan shift enable
   * - ``scan_in``
     - in
     - 40
     - clk
     - 15% of the period, mean
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - clk
     - 15% of the period, mean
     - scan chain outputs

``rst_n``, ``ring_rst_n`` and ``mbist_en`` are asynchronous. Their wires are bounded by one ``clk`` period and
have no hold check. ``test_mode`` and ``scan_en`` are held static in each mode. Fifteen percent of the period is
1.07 ns at 140 MHz and 7.5 ns in scan shift.

Bits 7:0 of ``scan_in`` and ``scan_out`` carry the chains of the top, and bits 8+8p to 15+8p those of
partition p. ``scan_in`` bits 0, 8, 16, 24 and 32 enter ``ring_clk`` flip-flops and every chain ends on a
``clk`` flip-flop. In the RTL ``scan_out`` is 0, and in the netlists each bit is driven by the last flip-flop of
its chain. The ``col_*`` bits of partition p connect straight to its ``col_*`` pins through buffers, so the
column interface timing below holds at the top's ports as well. Every other output of both levels comes
straight from a flip-flop.

Ports of ``cdec_part``
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 14 42

   * - Port
     - Dir
     - Width
     - Clock
     - Timing
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - .
     - as at the top
     - core clock and reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - .
     - as at the top
     - ring clock and reset
   * - ``seq_sweep``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - a modulator period starts three cycles later at the south pins
   * - ``seq_weight``
     - in
     - 8
     - clk
     - 1.2 ns, mean
     - weight of the period, taken with ``seq_sweep``
   * - ``seq_accumulate``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - the period accumulates, taken with ``seq_sweep``
   * - ``seq_clear``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - first accumulating period of a row, the sums start from zero
   * - ``seq_subtract``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - reset level, the weight is subtracted
   * - ``seq_last``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - last sweep, gain and offset are applied
   * - ``seq_modreset``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - modulator reset period
   * - ``seq_phase``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - level of the period (0 reset, 1 signal)
   * - ``seq_busy``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - level sampled in every cycle, 1 while a row is in progress or BIST is active
   * - ``res_data``
     - out
     - 64
     - clk
     - 1.2 ns, mean
     - results of columns 4a to 4a+3, column 4a+l on bits 16l+15:16l
   * - ``res_error``
     - out
     - 1
     - clk
     - 1.2 ns, mean
     - the row of the result beside it had a column interface error
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - 27 ns, mean
     - ring from the previous node
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - 27 ns, mean
     - ring to the next node
   * - ``mbist_en``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - collars take the macros (a registered level from the BIST controller)
   * - ``mbist_cmd_valid``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - BIST command
   * - ``mbist_cmd_write``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - 1 writes the background, 0 reads and compares it
   * - ``mbist_cmd_addr``
     - in
     - 8
     - clk
     - 1.2 ns, mean
     - word address, the same in all four macros
   * - ``mbist_cmd_data``
     - in
     - 1
     - clk
     - 1.2 ns, mean
     - background bit, every data bit of the word takes it
   * - ``mbist_cmd_inject``
     - in
     - 4
     - clk
     - 1.2 ns, mean
     - invert the expected data of macro k, static during a run
   * - ``mbist_fail``
     - out
     - 4
     - clk
     - 1.2 ns, mean
     - sticky fail bit of macro k
   * - ``col_bits``
     - in
     - 16
     - clk
     - 3.3 ns, mean
     - bitstream word
   * - ``col_valid``
     - in
     - 1
     - clk
     - 3.3 ns, mean
     - word valid
   * - ``col_req``, ``col_start``, ``col_phase``, ``col_reset``
     - out
     - 1
     - clk
     - 3.3 ns, mean
     - as at the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - 4.571 ns (shift 11 ns), mean
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk
     - 4.571 ns (shift 11 ns), mean
     - scan chains, ``scan_in[0]`` enters ``ring_clk`` flip-flops

Macro k of a partition is accumulator memory 0 (k = 0), accumulator memory 1 (1), coefficient memory 0 (2)
and coefficient memory 1 (3).

Row schedule
------------

A row is ``2N+4`` modulator periods of 256 cycles, where N is the register ``N`` (2 to 255, reset value 128).
Periods are numbered from 0 within the row. The weight of the k-th accumulating period of a level is
``w = N + 1 - k``, so it runs from N down to 1.

==============  =================  ======  =========  ============  ==========================================
Period          ``col_reset``      phase   weight     operation     note
==============  =================  ======  =========  ============  ==========================================
0               1                  0       .          none          modulators reset for the reset level
1 to N          0                  0       N+1-p      ``acc -= w``  period 1 starts from zero
N+1             1                  1       .          none          modulators reset for the signal level
N+2 to 2N+1     0                  1       2N+2-p     ``acc += w``  period 2N+1 is the last sweep
2N+2, 2N+3      0                  1       .          none          spare (two gain lanes: 2N+2 continues
                                                                    the last sweep)
==============  =================  ======  =========  ============  ==========================================

At N = 128 a row is 260 periods, 66,560 cycles, or 2,103 rows per second at 140 MHz. Rows follow each other
without a gap while ``CTRL.run`` is 1.

Column interface
----------------

Let P be the cycle in which a period starts at the partition's south pins. All four partitions start their
periods in the same cycle. At the partition, ``seq_sweep`` and the period flags on the north pins in cycle
P-3 start the period in cycle P, and ``seq_busy`` rises and falls with the same lead of three cycles. A
``seq_sweep`` that arrives while a period runs starts the next period at once, except in the first 256 cycles
of a two-lane last sweep, where it is ignored.

- ``col_start`` is 1 in cycle P of every period of a row, except period 2N+2 with two gain lanes.
- ``col_reset`` and ``col_phase`` take the values of the table above from cycle P to the last cycle of the
  period. While the sequencer is stopped both are 0.
- ``col_req`` is 1 in cycles P+4j for j = 0 to 63 of an accumulating period (P+8j in the last sweep with two
  gain lanes, which then lasts 512 cycles), and 0 in every other cycle. Word j must arrive on ``col_bits``
  with ``col_valid`` = 1 in cycle P+4j+2 (P+8j+2). Bit b of word j belongs to column 16j+b of the partition.
- The column array takes a new sample of every modulator at each ``col_start``, and the words of a sweep are
  the sample taken at that sweep's ``col_start``.

``col_valid`` is checked in every cycle of a period, from its ``col_start`` to its last cycle, and ignored
outside periods, that is while the sequencer is stopped and during a core reset. A word slot whose
``col_valid`` is 0 (missing), and any other checked cycle whose ``col_valid`` is 1 (unexpected), are column
interface errors. In the periods that do not accumulate every cycle is outside the word slots. A missing word
is used as it stands on ``col_bits``. Each error adds one to the partition's ``ERRCNT`` register.

Every error also flags the header of its own row, which is the row whose periods contain the cycle at the
south pins. A row runs from cycle P of its period 0 to the last cycle of period 2N+3, so an error in the
spare periods or in the row's last cycle flags that row, and one in cycle P of the next row's period 0 flags
the next row. The partition reports the flag of each finished row on ``res_error`` (section Partition
results), and the top sends the row's header once the row has ended (section Output stream). A row that is
dropped or ended by BIST has no header, and its errors are only counted.

Arithmetic
----------

The sum of a column is a 16-bit two's complement number D. It starts from zero in period 1, each 1 bit of
the reset level subtracts the weight and each 1 bit of the signal level adds it, so ``D = D_sig - D_rst``.
With N = 255 each term is at most 32,640, so D never overflows.

The gain G is unsigned with 14 fraction bits (``16'h4000`` is 1.0, the largest is 3.99994). The offset O is
signed, in result LSBs. The result is

``y = sat16(((D * G + 8192) >>> 14) + O)``

where the product is exact (32 bits), ``>>>`` is an arithmetic shift (so the rounding is half up, toward plus
infinity), and ``sat16`` clamps to -32,768 and 32,767. Examples: D = 100, G = ``16'h6000`` (1.5), O = -3 gives
147. D = -3, G = ``16'h2000`` (0.5), O = 0 gives -1 (-1.5 rounds up to -1). D = 30,000, G = ``16'h8000`` (2.0)
gives 32,767.

Partition results
-----------------

On the last sweep each result leaves on ``res_data``. Let S be the cycle in which word 0 of the last sweep is
on ``col_bits`` (S = P+2).

============  ========================================================  ===========================
Gain lanes    ``res_data`` holds columns 4a to 4a+3                     latency from the last word
============  ========================================================  ===========================
4             in cycle S+7+a                                            10 cycles
2             lanes 0 and 2 from cycle S+7+2a, all four in S+8+2a        14 cycles
============  ========================================================  ===========================

The latency counts from the cycle in which the last word of the sweep is on ``col_bits`` to the cycle in
which its last result is on ``res_data``. Outside these cycles ``res_data`` holds its last value. There is no
valid signal, because the top writes its line buffers by address from these fixed numbers.

``res_error`` carries the error flag of the partition's last finished row. Let E be the last cycle of a
row at the south pins (for a row that BIST ends early, the last cycle of its last period). From cycle E+4
until cycle E'+3 of the next row that ends in E', ``res_error`` is 1 exactly if the partition saw a column
interface error in a cycle of that row. Its value in cycles E+1 to E+3 is not specified. It is 0 after a core
reset until the first row ends.

Line buffers and rows dropped
-----------------------------

The top registers ``res_data`` once and writes word a of line buffer p, which holds columns 1024p+4a to
1024p+4a+3, at the clock edge that ends cycle S+8+a (S+9+2a with two gain lanes). The last write of a row is
therefore sampled 11 cycles (15 with two gain lanes) after the last word of the last sweep was on
``col_bits``. The result window is the 256 (512) cycles of these writes.

The readout drains the four buffers in column order once the row has ended and its header is sent. If, in
cycle S+4 of row r (four cycles before the first write, S+5 with two gain lanes), the readout has not yet
issued its last read of row r-1, row r is dropped as a whole. No buffer is written in that window, and the next header counts the row.
Line-buffer writes and readout reads therefore never meet on one buffer. Seen from the ports, row r is kept
when the sink has accepted every beat of row r-1 before cycle S+4, and dropped when more than 11 beats of
row r-1 are still to be accepted then (nine reads in flight and the two output registers). In between, the
outcome depends on where the beats wait, and a model must accept either.

Because the header waits for the end of its row, the sink has (2N+1)*256 - 1,038 cycles of stall per row
before the next row is dropped: 64,754 cycles at N = 128, but only 242 at N = 2, where a sink that is ready in
80% of the cycles already loses rows.

Output stream
-------------

Each row that is not dropped leaves as one header beat followed by 1,024 data beats. Beats obey AXI4-Stream:
a beat moves in a cycle with ``m_axis_tvalid`` and ``m_axis_tready`` both 1, and ``tvalid``, ``tdata``,
``tuser`` and ``tlast`` hold while ``tready`` is 0. The sink may hold ``tready`` low for any time. Rows leave in
the order in which they were started, the beats of two rows never interleave, and no beat is lost to
backpressure.

=========  ==========  ==========  ==============================================================
Beat       tuser       tlast       tdata
=========  ==========  ==========  ==============================================================
header     1           0           see below
data i     0           i = 1023    columns 4i to 4i+3, column 4i+l on bits 16l+15:16l
=========  ==========  ==========  ==============================================================

Data beats 0 to 255 come from partition 0, 256 to 511 from partition 1, and so on.

============  ===========================================================================================
Header bits   Content
============  ===========================================================================================
15:0          row number: the count of rows started since the core reset, modulo 65,536 (first row 0)
31:16         rows dropped since the previous header (or since the core reset), saturating at 65,535
35:32         bit p is 1 if partition p had a column interface error in a cycle of this row
39:36         0
47:40         N of this row
63:48         0
============  ===========================================================================================

Dropped rows and rows ended by BIST keep their row numbers, so the numbers in the headers then skip. The
header is sent once the row has ended, so that it carries the error flags of every cycle of the row. With the
readout idle and the sink ready, the header of a row whose last cycle at the south pins is E is transferred in
cycle E+14 and data beat i in cycle E+21+i, one beat per cycle, with either number of gain lanes.
The workload run measures 66,560 cycles between headers at N = 128.

A core reset ends the packet in progress without ``tlast``, and the stream starts again with the header of the
next row that is kept.

Sequencer control
-----------------

The sequencer starts a row when ``CTRL.run`` is 1, BIST is not active and no row is in progress. It takes N at
the start of each row. With the sequencer stopped and BIST inactive, period 0 reaches the south pins eight
cycles after the write of ``CTRL.run = 1`` reaches the core. A write of ``CTRL.run = 0`` during a row lets the
row finish. ``STATUS.stopped`` becomes 1 six cycles before period 2N+3 ends at the south pins, which is after
the row's last result has been written to the line buffers, and the row's packet may still be leaving then
(``STATUS`` bit 4). A row that is dropped still counts as a row in progress. ``seq_busy`` is 1 at the
partitions from the start of a row to the end of its last period, and throughout BIST.

Ring
----

The ring is a byte-wide chain on ``ring_clk``: the master at the top, then the top's register node, then
partitions 0 to 3, and back to the master, which drives ``ring_out_*``. A frame is a run of consecutive
cycles with the frame marker at 1. Frames must be separated by at least one cycle with ``ring_in_frame`` at 0.
Response byte k of a frame is on ``ring_out_*`` exactly 13 ``ring_clk`` cycles after command byte k was on
``ring_in_*``. There is no flow control. A frame may be sent before the response of the one before it has
returned, and frames keep their order and their gaps.

Byte 0 of a frame is the header, with the opcode in bits 7:4 and the position in bits 3:0. Each node subtracts
one from the position as the header passes, modulo 16, and serves the frame whose position is 0 on arrival.
Position 0 is the top's register node and positions 1 to 4 are partitions 0 to 3. A frame served by no node
comes back with its status byte unchanged. All other bytes pass unchanged except the response fields and the
status byte of the served frame.

=======  ==================  ============================================================================
Opcode   Name                Bytes after the header
=======  ==================  ============================================================================
1        register write      A, W0, W1, six pad bytes, R0, R1, S (13 bytes in all)
2        register read       as register write, W0 and W1 are ignored
3        coefficient write   C0, C1, then for each column G0, G1, O0, O1, then six pad bytes and S
4        coefficient read    C0, C1, six pad bytes, G0, G1, O0, O1, S (14 bytes in all)
=======  ==================  ============================================================================

A is the register address. W and R are 16-bit values, low byte first. R returns the register's value after the
access (0 when refused or in error, and a refused coefficient read returns G and O as 0), and keeps it for an
access answered done even if a core reset follows before R passes. A read returns the register's value within
a cycle of the request reaching the core. C is the column within the partition (bits 9:0, low byte first, the
upper bits of C1 are ignored). A coefficient write carries any number of columns from C upwards, wrapping from
1023 to 0, each as gain G and offset O, low byte first. The pad bytes and the response fields may hold any
value on the way in. S is the last byte of the frame. The serving node writes it over whatever was sent, so it
should be sent as 0.

======  ================================================================================================
S bit   Meaning
======  ================================================================================================
0       1 in every status that a node has written
1       refused, at least one access was refused (and counted in the node's ``REFUSED``)
2       error, unknown opcode or address, write to a read-only register, a frame of the wrong length for
        its opcode, or a coefficient opcode at the top's node
3       timeout, the core had not answered when the response field or the last byte passed (free in
        a frame with the error bit)
7:4     0
======  ================================================================================================

Accesses and their outcome:

- A register in the ring domain (``ID``, ``REFUSED``) is served at any time while the ring is out of reset.
- An access to a register in the core domain or a coefficient is refused while the core is in reset. After
  ``rst_n`` rises, a request that reaches its node before the second ``ring_clk`` edge is refused, one at the
  second edge may be, and one from the third edge on is served, so a frame that begins after ``rst_n`` rises is
  served. The request is the node's sampling of W1 (C1 of a coefficient read, the third byte after a column's
  O1).
- A coefficient access is carried out only while ``seq_busy`` is 0, BIST is not active and the core is out of
  reset. Otherwise each column is refused and counted, and its coefficients are unchanged.
- A coefficient write burst keeps up with one column every four ring cycles. A column is written when, and
  only when, the frame runs on for at least four bytes after its O1.
- Every address other than 0x00 and 0x0F goes to the core, so an unknown address answers refused rather than
  error while the core is in reset.
- A register access shorter than 13 bytes, a coefficient read shorter than 14 and a coefficient write whose
  length is not 10+4k are errors. A register write cut short after W1 may already have taken effect. A longer
  register access or coefficient read is served, its extra bytes pass unchanged, and S is written over its last
  byte. A frame of one byte passes with its position decremented and gets no status.
- A request that finds the handshake still busy with an earlier one is not sent and is answered with timeout.
  This needs a core that answers later than the response field, which happens only when ``clk`` runs far
  slower than specified.
- ``REFUSED`` counts each refused column, each refused register access (a write of ``N`` outside 2 to 255
  among them) and each access lost to a core reset.
- After ``ring_rst_n`` rises, a frame whose first byte is on ``ring_in_*`` before the third ``ring_clk``
  edge is ignored as a whole and gives no response. A frame that begins at the fourth edge or later is served.
  One that begins at the third edge may go either way, depending on the reset synchronizer. With ``test_mode``
  at 1, a frame whose first byte is on ``ring_in_*`` before the first edge is ignored and one that begins at
  the first edge or later is served.

Registers
---------

All registers are 16 bits wide. Unused bits read as 0 and must be written as 0.

Top register node (position 0):

======  ================  =======  ======  ======  ===========================================================
Addr    Name              Domain   Access  Reset   Content
======  ================  =======  ======  ======  ===========================================================
0x00    ``ID``            ring     RO      0xCD00  identification
0x01    ``CTRL``          core     RW      0       bit 0 ``run``
0x02    ``N``             core     RW      128     accumulating periods per level. A write whose value is
                                                   outside 2 to 255 (bits 15:8 included) is refused and leaves
                                                   ``N`` unchanged
0x03    ``STATUS``        core     RO      0x0001  bit 0 ``stopped``, 1 BIST active, 2 BIST done, 3 BIST fail,
                                                   4 readout busy
0x04    ``ROW``           core     RO      0       rows started, modulo 65,536
0x05    ``DROPPED``       core     RO      0       rows dropped since the core reset, saturating
0x06    ``MBIST_INJECT``  core     RW      0       bits 4:0 macro index, bit 7 enable, taken at the start of a
                                                   BIST run. An index of 20 to 31 inverts nothing
0x07    ``MBIST_FAIL0``   core     RO      0       fail bits of macros 0 to 15 from the last BIST run
0x08    ``MBIST_FAIL1``   core     RO      0       bits 3:0 fail bits of macros 16 to 19
0x0F    ``REFUSED``       ring     RW      0       accesses refused at this node, saturating, a write clears
======  ================  =======  ======  ======  ===========================================================

Partition node (positions 1 to 4):

======  ================  =======  ======  ======  ===========================================================
Addr    Name              Domain   Access  Reset   Content
======  ================  =======  ======  ======  ===========================================================
0x00    ``ID``            ring     RO      0xCD01  identification
0x01    ``ERRCNT``        core     RW      0       column interface errors, saturating, a write clears
0x0F    ``REFUSED``       ring     RW      0       accesses refused at this node, saturating, a write clears
======  ================  =======  ======  ======  ===========================================================

Macro indices for BIST are 0 to 3 for the line buffers of partitions 0 to 3, and 4+4p+k for macro k of
partition p. ``STATUS`` bits 1 to 3 are the BIST controller's active state, ``mbist_done`` and ``mbist_fail``.
Bit 4 is 1 from seven cycles after the last line-buffer write of a kept row (cycle S+270, S+526 with two gain
lanes) until its last beat has been accepted.

Memory BIST
-----------

``mbist_en`` is synchronized into the core domain, which takes three ``clk`` cycles. A level of ``mbist_en``
held for fewer than two ``clk`` cycles may go unseen. When it is seen, no new row starts, and the sequencer
stops at the end of the period in progress. A row whose last sweep has not begun is then dropped (the next
header counts it), and a row whose last sweep has begun finishes with its spare periods and its packet. Once
the sequencer is stopped and the sink has accepted the last beat, every collar takes its macros, holding each
idle for a cycle before and after ``BIST_EN`` changes, and a March C- (10 operations per word: w0 up, r0 w1
up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up) runs on all 20 macros in parallel with solid backgrounds. With
the sequencer stopped and the stream idle, ``mbist_en`` rising in cycle c raises ``mbist_done`` in cycle
c+2,591 (c+2,592 when the synchronizer takes a third edge). It stays 1 while ``mbist_en`` is 1, with
``mbist_fail`` valid beside it, and ``MBIST_FAIL0`` and ``MBIST_FAIL1`` hold the fail bits of the run. When
``mbist_en`` falls, the collars release their macros, both outputs return to 0 within five cycles, and rows
may start again 14 cycles after ``mbist_en`` fell (period 0 reaches the south pins six cycles later).

BIST is active (``STATUS`` bit 1) from the synchronized ``mbist_en`` until the collars have released the
macros, and coefficient accesses are refused throughout. ``MBIST_FAIL0`` and ``MBIST_FAIL1`` are cleared when
the controller begins to take the macros, so a run ended early by ``mbist_en`` leaves them at 0, while a
request withdrawn as BIST still waits for the sequencer or the sink leaves them as they were. The march writes
every macro, so the coefficients must be loaded again after a BIST run. ``MBIST_INJECT`` inverts the expected
data of one macro, which must then fail while the others pass.

At the partition, the collar takes the macros when it sees ``mbist_en`` at its pins. With ``mbist_en`` first
1 in cycle c, ``mbist_fail`` is cleared from cycle c+3, ``BIST_EN`` is 1 from cycle c+4, and the first command
may come on ``mbist_cmd_*`` in cycle c+3. A command in cycle x reaches all four macros at the edge that ends
cycle x+2, and the fail bits show a read's compare from cycle x+5. The accumulator memories are written
through port B and read through port A. Commands must end at least one cycle before ``mbist_en`` falls in
cycle e. ``BIST_EN`` is 0 from cycle e+3, and the collar has released the macros in cycle e+4. The fail bits
hold after release.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer at each level, which
``test_mode`` bypasses. Each must be held low for at least 200 ns (four ``ring_clk`` cycles) with both clocks
running, alone or together, from any state. The core domain leaves reset on the second or third ``clk`` edge
after ``rst_n`` rises, and the ring domain on the second or third ``ring_clk`` edge after ``ring_rst_n`` rises.
No port accepts a transfer while the logic behind it is in reset: ``col_valid``, ``m_axis_tready``,
``mbist_en`` and core accesses from the ring are ignored or refused during a core reset, and ``ring_in_*``
during a ring reset.

- ``rst_n`` alone resets the core domain: registers of the core domain take their reset values, a row in
  progress and a BIST run end, ``col_*`` outputs, ``m_axis_tvalid``, ``mbist_done`` and ``mbist_fail`` go to 0,
  and the ring end of every handshake is cleared. The ring keeps running, ring-domain registers keep their
  values, and coefficients are kept (the memories are not reset), except that a column whose write was in
  flight holds either its old or its new value. A BIST run cut by the reset leaves the macros' contents
  undefined, and if ``mbist_en`` is still 1 after the reset, a new run starts.
- ``ring_rst_n`` alone resets the ring domain: frames in flight are lost, ``ring_out_frame`` is 0, ``REFUSED``
  is cleared and the core end of every handshake is cleared. Conversion goes on, and core registers and
  coefficients are kept.
- An access whose handshake is in flight when either reset is asserted may or may not take effect in the core.
  It is reported refused if the ring survives and the core had not answered.
  A frame that ends within three bytes after a request (one of the wrong length) may report an access of it
  lost to a core reset as timeout instead of refused, and ``REFUSED`` then does not count it.

Where requests meet
-------------------

Tests are runs of the top-level testbench, named as in the verification plan, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Test
   * - ring write and ring read of one register in the same cycle
     - cannot meet, because each node has one handshake and serves one frame at a time. Accesses are carried
       out in the order of their frames
     - ring_regs (write, then read back)
   * - two frames with no idle cycle between them, for example from two controllers on ``ring_in_*``
     - they run together as one frame. The second is not carried out, its bytes are taken as more bytes of the
       first (after a coefficient write, as further columns, which are written), and S lands on its last byte
     - none
   * - ``N`` written during a row
     - takes effect at the next row
     - ring_regs
   * - ``CTRL.run`` cleared during a row
     - the row finishes, then the sequencer stops
     - ring_regs
   * - ``CTRL.run`` set while BIST is active
     - rows start when BIST is no longer active
     - bist_busy
   * - ``MBIST_INJECT`` written during a BIST run
     - takes effect at the next run
     - bist
   * - ``ERRCNT`` written as an error occurs
     - ``ERRCNT`` is 1
     - col_error (checks 0 or 1 and the count after)
   * - ``REFUSED`` written as an access is refused
     - cannot meet, because a frame that writes ``REFUSED`` makes no other access at its node
     - none
   * - ``ROW``, ``DROPPED``, ``STATUS``, ``ERRCNT`` read as they change
     - the value before or after the change, the order is free
     - none
   * - coefficient access while the sweep reads the coefficient memories
     - cannot meet, because the access is refused and counted for the whole row. Coefficients are unchanged
     - coef_refuse
   * - coefficient burst across the end of the last row, or across the start of a row
     - columns that reach the node while ``seq_busy`` is 1 at the partition are refused, the others are
       written. At the end of a row the first column written comes after the row's last result was written
     - coef_refuse and ring_regs (end of a row), none for the start of a row
   * - coefficient access during BIST
     - refused and counted
     - bist, bist_busy
   * - coefficient or core register access during a core reset
     - refused and counted
     - coef_refuse, ring_regs
   * - access in flight when a reset is asserted
     - see Resets
     - reset_handshake
   * - frame beginning right after ``ring_rst_n`` rises
     - see Ring
     - reset_ring
   * - ``mbist_en`` rising during a row, before its last sweep
     - the row ends with its current period and is dropped, BIST follows
     - bist_busy
   * - ``mbist_en`` rising during a last sweep or a spare period
     - the row finishes, and BIST waits until the sink has accepted its packet, however long it stalls
     - bist_busy
   * - ``mbist_en`` falling during a run
     - the run ends without ``mbist_done``, the collars release the macros, the macros' contents are undefined
     - bist
   * - ``mbist_en`` falling while BIST still waits for the sequencer or the sink
     - no run, a row already dropped stays dropped, ``MBIST_FAIL0`` and ``MBIST_FAIL1`` keep their values.
       A row whose period had not ended when the fall was seen runs on
     - none
   * - ``mbist_en`` rising again while the collars release the macros
     - a new run starts once they are released
     - none
   * - core reset during a BIST run
     - see Resets
     - none
   * - readout backpressure while the next row's results arrive
     - the new row is dropped whole and counted, see Line buffers and rows dropped
     - backpressure (holds the outcome beyond 128 beats still owed)
   * - line-buffer write and readout read
     - cannot meet on one buffer, the row is dropped instead
     - backpressure, workload
   * - accumulator read and write-back
     - one address 256 cycles apart, never in one cycle
     - none (it follows from the fixed schedule)
   * - sequencer stopped, seen at a partition
     - no ``seq_sweep`` for 256 cycles (512 in a two-lane last sweep), ``col_reset`` and ``col_phase`` then go
       to 0
     - ring_regs, workload

The 160 MHz grade
-----------------

The 160 MHz grade has the ports, registers, stream, ring frames, resets and cycle behaviour given above, cycle
for cycle. Only figures in ns that follow the core period differ.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 140 MHz
     - 160 MHz grade
   * - ``clk`` period in func and mbist
     - 7.1428 ns
     - 6.25 ns
   * - rows per second at N = 128
     - 2,103
     - 2,404
   * - test ports of the top (15% of the period) in func and mbist
     - 1.07 ns
     - 0.9375 ns
   * - partition ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in func and mbist
     - 4.571 ns
     - 4.4375 ns
   * - ``clk`` edges in the minimum reset of 200 ns
     - 28
     - 32
   * - bound on the asynchronous inputs' wires (one ``clk`` period)
     - 7.1428 ns
     - 6.25 ns

The port budgets in ns (2.9 ns at the south edge, 3.6 ns at the north edge, 22 ns on the ring), the shift
and capture budgets and the minimum reset length of 200 ns are the same in both grades.
