Top gate-level simulation from random start 2
==============================================

Sign-off's ``gatesim`` of ``cdec_top`` failed from its random start 2 on both the synthesized and the final
netlist. In every test the first 16 columns of partition 3 were wrong in row 0, and the later rows were right:

::

   ERROR at 40055.907 ns: row 0 column 3072: 2c1e, the bench computes fffc
   ERROR at 41877.117 ns: row 0: 16 mismatches in all
   ERROR at 61960.421 ns: BIST failed after entry during a row
   BENCH FAIL: 6 errors

Trace
-----

We rebuilt the failing case from sign-off's own commands on the design of commit bb9e69e, with a probe of our
own bound into the bench. The probe lists every flip-flop with an asynchronous reset (the partition's from
its RTL, which the top's gate-level simulation compiles beside the top's netlist, and the top's from the
netlist) whose value at the first release of a raw reset differs from its reset value. It also counts the
clock edges on each flop's clock net and the asserting edges on its reset net from time zero. Both netlists
gave the same list from start 2, all in partition 3 and all behind its collar's clock gate:

::

   TRACE reset cdec_tb.dut.u_u_part3.core_reset_n negedge 0 now 0
   TRACE clock cdec_tb.dut.u_u_part3.collar_clk edges 0
   TRACE kept u_u_part3 u_bist_collar.bist_en value 1 reset 0 start 1 clock collar_clk gate u_gate_collar.u_cell edges 0 reset core_reset_n 0

========================================  ==============  =============
Flip-flop in ``u_part3.u_bist_collar``    value kept      reset value
========================================  ==============  =============
``bist_en``                               1               0
``bist_read``, ``bist_write``             1, 1            0, 0
``bist_addr``, ``command_addr``           0x31, 0x3a      0, 0
``compare_step``, ``expected``            2, 2            0, 0
``inject``                                0x7             0
``mbist_fail``                            0x1             0
========================================  ==============  =============

Six more flops of the same collar (``state`` among them) were never reset either, but happened to start at
their reset value. The partition's core reset synchronizer ``u_core_reset`` started at 0, so the raw reset
falling at 1 ns changed nothing and ``core_reset_n`` never had a falling edge. The simulator applies an
asynchronous clear only on that edge, so each flop cleared at its first clock edge in reset instead. The
collar's gate opens on ``enable_q | (state != IDLE)``. ``state`` started at ``IDLE`` and ``enable_q``
cleared on the first edge of ``clk``, so the gate stayed shut through the whole reset and ``collar_clk`` had
no edge. ``bist_en`` kept its 1, which held all four macros of partition 3 in BIST mode until the collar's
first BIST exit at 63,396 ns, and row 0 of that partition was computed from BIST reads.

The same can happen to the result register behind ``u_gate_gain`` and to the 80 flops of the four line
buffer collars at the top. Over starts 1 to 200 of ``bist_busy`` on the old design, 32 starts left flops at
random (the collars of every partition, the result registers of partitions 0 to 2) and 23 failed. With the
partitions also as gates and a clear that acts only on its edge, 18 of 100 starts left flops at random, the
top's line-buffer collars among them, and 7 failed. Sign-off's flat netlist also evaluates every clear at
time zero, which hides the top's case there but not the partitions', since they are RTL in that run.

Change
------

``cdec_clock_gate`` takes the block's synchronized reset and holds its gate open while it is asserted
(``GATE(enable || !rst_n)``). Every instance passes ``core_reset_n`` in the partition and ``rst_n`` in the
line-buffer controller and collar. Every flop behind a gate then sees clock edges during the reset, so its
reset no longer depends on how a simulator treats a clear that is held from time zero. In silicon the
change only adds clock edges at the gated flops and macros during the reset, which holds their enables low.

Results
-------

Both levels were synthesized again from the changed RTL (partition 15,008 cells, top 6,538) and simulated as
sign-off builds its run, with the top's netlist flattened and the partitions from RTL, and also with the
partitions' netlist flattened in, with and without the evaluation at time zero. The 8 runs are
``bist_busy`` and ``workload`` from starts 1, 2, 3 and all ones, as sign-off runs them.

=====================================================  ===========================  ==========================
Run                                                    bb9e69e                      changed RTL
=====================================================  ===========================  ==========================
``gatesim``, final netlist, bist_busy, start 2         FAIL, 6 errors               not run (no final netlist)
top synthesized, partitions RTL, 8 runs                start 2 fails both tests     8 of 8 pass
all gates, clear on its edge only, 8 runs              8 of 8 pass                  8 of 8 pass
top synthesized, partitions RTL, bist_busy 1-200       23 fail, 32 with flops kept  0 fail, none kept
top synthesized, partitions RTL, workload 1-100        7 fail, 17 with flops kept   0 fail, none kept
all gates, clear on its edge only, bist_busy 1-100     7 fail, 18 with flops kept   0 fail, none kept
all gates, clear on its edge only, workload 1-30       0 fail, 5 with flops kept    0 fail, none kept
``check-random-start`` (the patch stands for bb9e69e)  41 of 484 runs fail          484 of 484 runs pass
=====================================================  ===========================  ==========================

``check-random-start`` now runs the bench as it is, with no forced edge, from start 2, the all-ones start and
starts 1 to 200 on the RTL and 1 to 40 on the synthesized netlists. The netlists run on cell models from the
Liberty functions, whose clear acts only on its edge:

::

   rtl     402 of 402 runs pass, 0 fail, 0 errors, 679 s of runs
   netlist  82 of 82 runs pass, 0 fail, 0 errors, 358 s of runs
   PASS random-start: bist_busy workload pass from every start, 484 runs on rtl netlist

It took 367 s on 4 jobs, 103 s of it building the two benches. Its fault target applies a patch that removes
``|| !rst_n`` to a copy of the RTL, synthesizes both levels from the copy and runs the same starts. Both
benches caught it, and a run cut by its time limit failed as well:

::

   rtl     369 of 402 runs pass, 33 fail, 0 errors, 632 s of runs
   netlist  74 of 82 runs pass, 8 fail, 0 errors, 377 s of runs
   FAIL random-start: 41 of 484 runs fail: rtl:bist_busy:30 rtl:bist_busy:34 rtl:bist_busy:40 ...
   PASS fault random-start-time-out: the damaged input fails (FAIL random-start: runs without a verdict:
   rtl:bist_busy:ones (time-out after 0.05 s) ...

Not checked here: sign-off's own ``gatesim`` on the changed design, the final netlists of the changed design,
and the partition's gate-level runs, which wait for the rebuild. Timing of the new reset path into each
gate's enable was not run.
