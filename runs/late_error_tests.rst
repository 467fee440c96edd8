Late column interface errors on release 1.0 and 1.1
===================================================

The interface specification was changed first, so that every column interface error flags the header of
its own row and the header leaves once the row has ended. The bench's ``col_error`` run was then extended
from it: after its first eight rows at N = 2 it runs eight rows at N = 3 that inject a missing and an
unexpected ``col_valid`` in the first and a middle sweep, on the last word of the last sweep, at S+258 and
S+259 (S+514 and S+515 with two gain lanes), in the spare periods, in each of the row's last four cycles and
in cycle P of the next row, and once in the last cycle of a row after which the sequencer stops. Each case
checks the header that the specification names and ``ERRCNT``, and every row checks that its header comes
at E+14 and its beats at E+21+i.

The runs were made with ``tests/bench/run.sh`` and ``tests/two_lane/run.sh`` on the RTL as released in 1.0
(``rtl/``) and on release 1.1's (``RTL_DIR=build/eco/rtl``, ``rtl/`` with ``eco/late_error.patch``), from
commit f7b841e.

Release 1.0
-----------

``col_error`` fails with 29 errors at four gain lanes. Every header leaves before its row has ended, and
the late cases give the wrong flags::

   ERROR at 30864.153 ns: header of row 0 in cycle 4321, before the row ended
   ...
   ERROR at 298446.325 ns: header of row 11 has error flags 0100, expected 1100
   ERROR at 316729.845 ns: header of row 12 has error flags 0000, expected 0011
   ERROR at 335013.365 ns: header of row 13 has error flags 0000, expected 1100
   ERROR at 353296.885 ns: header of row 14 has error flags 1100, expected 0011
   ERROR at 371580.405 ns: header of row 15 has error flags 0111, expected 1100
   BENCH FAIL: 29 errors

Row 11 misses the error at S+259, row 12 those in the spare periods, row 13 those at E-3 and E-2, row 14
shows row 13's late errors and misses its own at E-1 and E, and row 15 shows row 14's and misses the one
in the last cycle before the stop. ``ERRCNT`` agrees in every case, since release 1.0 counts these errors.
With two gain lanes ``col_error`` and ``two_lane`` fail the same way, except that row 12 reads ``0001``,
because the error in period 2N+2 is still inside the two-lane last sweep before S+514.

Release 1.1
-----------

All twelve runs pass at four gain lanes (13.6 s), and ``two_lane`` and ``col_error`` pass at two::

   col_error        pass    0.63 s
   total                   13.63 s
   two_lane         pass    0.63 s
   col_error        pass    0.64 s

``short_rows`` and ``reset_core`` now stall the sink at 10% instead of 20% and 25%, since at N = 2 the sink
has 242 cycles a row before the next row is dropped (design review row 28), and ``backpressure`` holds
``tready`` low once for 242 cycles, which keeps the next row, and once for 254, which drops it.
