Releases 1.3 and 2.1: reset mends, both grades built again
===========================================================

Three faults were found in the released layouts of both grades (design review rows 34 to 36). A core reset
during a coefficient write could move the column into word 0, because the coefficient port's registers were
cleared asynchronously inside the macro's sampling window. Each reset cleared the far end of every ring
handshake through a synchronizer that asserts asynchronously, so registers of the other domain could see it
between their clock edges. The partition's ``mbist_en`` pin was held by case analysis in mbist mode and timed
only in shift. The mends change the RTL and the constraints, so both grades were built again from the RTL
rather than carried by an ECO.

Changes
-------

``eco/reset_mend.patch`` follows release 1.1's patch in ``build/eco/rtl`` and in the grade's RTL:

- The coefficient port's registers (enables, address, data and mask) have no asynchronous clear. A ring
  access is decided a cycle ahead in one flip-flop, and the port takes the rest from the held request. A
  coefficient read is answered one cycle later for it (five cycles after the request).
- Each end of a ring handshake is cleared asynchronously by its own domain's reset only. The other reset
  arrives through a two-flop synchronizer of its pin's level, as a synchronous clear and as ``core_down``.
  The two cross-domain reset synchronizers of each level are gone.

``flow/sdc/cdec_part.sdc`` leaves ``mbist_en`` free in the partition's mbist mode with its 1.2 ns north
budget, the partition's views are written in mbist mode, and the flat timing check, which copies the
partition's case analysis into every copy, holds it in func and capture only.

``make signoff`` now builds the 140 MHz levels from RTL to GDS (with the ECO and hold ECO stages), then runs
the spares stage on the final databases. Release 1.1's functional ECO is no longer in the chain.

Tests
-----

The locked bench passes on the mended RTL at both levels and both gain-lane builds, with coverage and mutant
figures unchanged (27 of 30 mutants caught at each level). A zero-delay simulation cannot place a clear inside
a sampling window, so two own checks of the synthesized netlists stand for faults 1 and 2 (``make
check-reset``), and a third times the order that the handshake's clears rely on in the final layouts (``make
check-reset-order``). On release 1.2's RTL (``make check-reset-fault``) both netlist checks fail::

   FAIL reset-memories cdec_part: 8 failing inputs of 2 memories
     A_ADDR[7:0]        functional: u_part_regs.coef_addr[0..7] (cleared by rst_n directly and through u_core_reset.stable)
   FAIL reset-domains cdec_part: 12 registers cleared from the other domain, 181 fed by them (1437 registers, 1264 in clk, 173 in ring_clk)
   FAIL reset-domains cdec_top: 12 registers cleared from the other domain, 117 fed by them (2324 registers, 2192 in clk, 132 in ring_clk)

and on the mended RTL of both grades they pass::

   PASS reset-memories cdec_part: 2 memories, no functional input from a register with an asynchronous clear, A_BIST_EN cleared to 0
   PASS reset-domains cdec_part: 1439 registers, 1266 in clk, 173 in ring_clk, none cleared from the other domain or fed by such
   PASS reset-domains cdec_top: 2324 registers, 2192 in clk, 132 in ring_clk, none cleared from the other domain or fed by such

The order check fails on a copy of the partition with six delay cells in front of each level synchronizer
(margin -2.588 ns against at least 0.168 ns at the slow corner) and passes on the unchanged database.

Builds
------

Both grades were built in clones of commit f8c7815 under the project's working area, each with an empty
build folder under ``/var/cache``, on 8 threads a flow step and 4 jobs a sign-off run, with ``signoff``
1.6d: ``make signoff SIGNOFF_FLAGS=--record`` and ``make g160-signoff SIGNOFF_FLAGS=--record``, started at
11:21. Each stopped once in a flow script, and was carried on in its clone from the stage that stopped,
after the clone was brought to the commit that mends the script. No stage before the stop reads a file that
those commits change, so the layouts are those that commit 278663b builds, though not from one fresh clone.

- The 140 MHz partition built to its final views in 20 minutes. Its spares stage then found no reset branch
  with room near cluster 19 (``no net or parent with room for spare_19_reset``). Commit b33b24a lets the
  stage clone a buffer up to three levels up the same tree, here ``fanout253`` on ``core_reset_n`` for
  clusters 19 and 20. The partition's sign-off then failed antenna alone: three nets over the ratio of
  200, ``core_reset_n`` at the new clone (490.6), a reset branch at ``read_step[2]`` (219.0) and
  ``coef_word0[8]`` (203.6), all of them routed again by the stage, which had no antenna round. Commit
  278663b gives the stage one, with diodes in the free sites and the decap and fill taken out and put back
  around them: it inserted 15 diodes and left none, and moved no start cell. The partition's spares stage,
  its final files and views, and the top's final files and views were made again on it.
- The grade's partition routed without a short to a supply strap, and the short-repair stage stopped on a
  ``return`` outside a procedure. Commit b33b24a writes the routed database as it is in that case.
- A first sign-off run of the 140 MHz top ran beside the partition's sign-off instead of after it, while
  the partition's report was not yet written, so drc and lvs could not take the partition as signed off
  and checked inside it (``metal1_pin_Offgrid`` inside the partition's coefficient memories, and ``nothing
  shows that this macro is clean``). The top's sign-off was run again after the partition's passed.
- The first 140 MHz top passed its sign-off (drc and lvs again after the partition's, above) but failed the
  project's EM check: 65% of Metal1's DC limit on 45 VSS rail segments in the decap rows between line
  buffers 0 and 1 (worst at (1790.36, 789.63) um) and 57% on VDD, over the 60% bar. Release 1.2's top
  had read 52% with the same grid, and the grade's first top 75% there before its third pair of band
  buses. Commit 3bbd64e gives the 140 MHz top the grade's three pairs of TopMetal2 band buses, and the top
  was built again from its floorplan on the signed-off partition.

Results
-------

Every figure is from the runs above. Timing is at the slow corner for setup and the fast corner for hold.
``signoff run --release`` ran on the same layouts in clones of the record commits, each into a folder of
its own: both partitions at 9b974b6, the grade's top at 3bbd64e and the 140 MHz top at b2951a1. None of
these commits changes a file that the runs read but the records that the record check compares with.

=====================  ==========  ==========  ==========  ==========
Figure                 1.3 part    1.3 top     2.1 part    2.1 top
=====================  ==========  ==========  ==========  ==========
sign-off               PASS (32)   PASS (32)   PASS (31)   PASS (31)
``--release``          PASS (33)   PASS (33)   PASS (32)   PASS (32)
setup (ns)             +0.535      +0.436      +0.230      +0.188
hold (ns)              +0.026      +0.020      +0.019      +0.040
power at peak (mW)     53.3        274.2       61.0        312.6
=====================  ==========  ==========  ==========  ==========

The own checks passed on the final layouts of both grades: scan, X check, latency (10 and 14 cycles, 10 on
the final netlist), BIST on the final netlists, random start, clock gates, ``check-reset`` and its fault
run, TM2.bR, trunks, channels (29.84 um), clock balance, flat timing in every mode and corner (140 MHz
+0.436 ns and +0.020 ns, grade +0.188 ns and +0.020 ns), IR sum (0.48% and 0.39% at 140 MHz, 0.52% and
0.46% for the grade) and EM::

   PASS em cdec_top VSS Metal1: worst 0.5974 mA/um (60% of the LEF's DC limit 1) at (1790.36, 789.63), 0 of 603064 over
   PASS em cdec_top VDD Metal1: worst 0.431 mA/um (43% of the LEF's DC limit 1) at (463.17, 673.51), 0 of 484701 over

The 140 MHz top's worst VSS rail segment stays where the first build read 65%, under the north VSS bus
between line buffers 0 and 1, and is 0.3 points under the bar. The grade's top reads 53% (VSS) and 39%
(VDD). The reset order check (``check-reset-order``) passed on both grades with at least 0.383 ns to spare
(the 140 MHz top's core order at the fast corner; the grade's smallest is 0.509 ns in the partition).

The ``mbist_en`` path is timed in mbist mode at both levels:

=========================================  =====================  =====================
Path                                       slow (setup / hold)    fast (setup / hold)
=========================================  =====================  =====================
140 MHz, pin to the collar's enable        +4.479 / +0.708 ns     +5.241 / +0.253 ns
140 MHz, top's band register to the pins   +4.009 / +1.891 ns     +5.785 / +0.673 ns
grade, pin to the collar's enable          +4.006 / +0.376 ns     +4.528 / +0.106 ns
grade, top's band register to the pins     +3.183 / +1.629 ns     +4.932 / +0.534 ns
=========================================  =====================  =====================

Not run
-------

- The layouts were not signed off from one fresh clone of 3bbd64e. A fresh clone of 3bbd64e with an empty
  build folder and home rebuilt both 140 MHz levels (``make signoff-part-build signoff-top-build``, in
  one hour), and the final DEF files of both levels, before and after the spares stage, are equal line for
  line to the released ones. The grade was not rebuilt that way.
- The kit's extra DRC rules at the top, and the stricter antenna deck, as at releases 1.2 and 2.0.

Weaknesses
----------

- The coefficient port's decision flip-flops (``access_write``, ``access_read``) sample ``core_req``, which
  a core reset clears asynchronously. A clear inside their setup and hold window can leave one metastable
  for part of the 7.1 ns cycle before the port's registers take it. No check measures this.
- ``check-reset`` judges structure on the synthesized netlists only: it sees no timing, metastability,
  reset length or release, and at the top the partition is a black box. ``check-reset-order`` uses its own
  constraints (a ``sg13g2_buf_4`` drive on the reset pins, no credit for the clocks' common path), covers
  the assertion of each reset only, and its 0.1 ns bound is a judgement. Its fault run covers the partition
  alone.
- The accumulator memories and the line buffers still take their inputs from registers that the core reset
  clears. Their contents are discarded after a core reset, as the interface specification says.
- The 140 MHz top's EM reads 59.7% of Metal1's limit on one VSS rail segment, 0.3 points under the bar.
