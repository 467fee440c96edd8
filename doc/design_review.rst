Munnar-CDEC design review
=========================

The plan was reviewed before design work began by working concrete cases through it and recomputing its
budgets. Rows 1 to 10 are the faults found then. Rows 11 to 13 come from a second reading of the corrected
plan, and each of them also held for the plan as it stood. Rows 14 to 21 come from a review of the taller
north band in the same way, by working cases through the changed floorplan and its power grid on the placed
databases. Rows 15 to 18 held for the first floorplan as well. Rows 22 to 27 come from the first complete sign-off
of both levels and from probes of the RTL against the interface specification. Rows 28 and 29 come from
working cases through the release 1.1 change and the scan procedure. Rows 30 to 32 come from a review of the
160 MHz grade's plan by working its cases through at 6.25 ns on release 1.2's layouts and the grade's
first databases. Rows 34 to 36 are faults of the released layouts of both grades, found by working resets
that land between clock edges, and BIST entry, through the netlists and constraints. The specification
includes every fix. A row stays
planned until its test or run has passed on the current design. The status is that of the commit
named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 21 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A burst brings a column every 200 ns, so 9 to 19 coefficient writes reach a partition during a last
       sweep (1.83 us, or 3.66 us with two gain lanes). The node held one and the rest were lost without a
       flag. The same happened during a core reset.
     - high
     - A coefficient access is carried out only while ``seq_busy`` is 0, BIST is not active and the core is
       out of reset. Otherwise it is refused, counted and flagged in the response.
     - coef_refuse, workload (full-rate load while stopped)
     - passed on RTL (coef_refuse, workload)
   * - 2
     - A missing ``col_valid`` in partition 2 was counted there, but no partition output could carry it to
       the row header.
     - medium
     - ``res_error``, high with the row's results, sets the partition's header flag.
     - col_error, short_rows
     - passed on RTL (col_error)
   * - 3
     - With word 0 of the last sweep in cycle S, results leave in S+7 to S+262 and overlap the sweep. A
       gain-lane gate that closed with the sweep froze the last word's 16 columns, a ring write into a gated
       coefficient memory never landed, and a collar gated with ``mbist_en`` stopped before lowering
       ``BIST_EN``.
     - medium
     - Windows counted from S. The gate is open from the first read-ahead to the last result, the
       coefficient clock is enabled for a ring access, and the collar is clocked through BIST entry and exit
       with ``BIST_EN`` from a collar flop.
     - workload (all columns, first and last of each partition), bist (rows after BIST)
     - passed on RTL (workload, bist)
   * - 4
     - Peak power took 26 pJ for a 256x64 read (49.6 pJ) and left out the line-buffer writes (63.4 pJ), so
       the memories were put at 112 mW instead of 158 mW.
     - medium
     - About 300 mW and 250 mA a rail, over a peak window from S to the last line-buffer write.
     - power run on the final netlist
     - the partition's power run gives 52.7 mW over the measured window, and the top's 275 mW in all (246 mW in the macros)
   * - 5
     - The Liberty times ``DOUT`` from ``A_CLK`` and ``B_CLK`` only, but BIST clocks the macro on
       ``BIST_CLK``. With separate gated branches, mbist timing took each BIST read from a branch that does
       not launch it, with about 1 ns at stake.
     - medium
     - Each port's ``CLK`` and ``BIST_CLK`` on one net behind one gate.
     - mbist-mode timing at the slow corner, bist, BIST on the final netlists
     - mbist timing met in both levels' sign-off runs at every corner; BIST passes on the final netlists of both levels (check-bist-netlist)
   * - 6
     - A four-phase handshake needs about six ring cycles against a burst's four. With a toggle handshake,
       ``ring_rst_n`` alone after an odd number of writes cleared the ring toggle, and the core took the
       mismatch as a request and wrote reset data to column 0.
     - medium
     - Toggle handshake with held data that is not reset. Each reset clears the far end through its own
       synchronizer, and the 200 ns minimum covers both synchronizers.
     - reset_core, reset_ring, reset_both, reset_handshake
     - passed on RTL (reset_core, reset_ring, reset_both, reset_handshake)
   * - 7
     - Hold on ``DIN`` and ``BM`` is 1.03 to 1.13 ns at the slow corner plus 0.05 ns. A flop and one delay
       cell give about 0.86 ns derated, so one cell per path fails on all 1,162 macro inputs of a partition
       and 1,116 of the line buffers.
     - medium
     - Two delay cells per distinct path, counted in the cell estimate, or a falling-edge launch from an
       inverted clock branch.
     - hold decision at the trial netlist, hold after routing
     - decided at the trial netlist (delay cells, run record Hold at the macro inputs); hold met in the partition's sign-off run (+0.011 ns) and at every line-buffer input of the top's
   * - 8
     - From the sequencer at x = 3,435 um to the register above partition 0 at x = 855 um is 2,580 um in
       one cycle.
     - low
     - A register at about 1.3 mm on each branch, which gives all branches a depth of four, and the same
       for the readout.
     - placed timing of the top
     - routed top meets setup in the top's sign-off run; flat timing misses only on two scan inputs into the partitions' ring-domain chains
   * - 9
     - With two gain lanes a 256-cycle window took only addresses 0 to 127. At N = 1 a row is 1,536 cycles,
       a 512-cycle window and 1,025 beats do not fit, and every second row was dropped.
     - low
     - Window of 512 cycles with two gain lanes, N from 2 to 255.
     - two-lane project test (N = 2, no stall, no row dropped), backpressure
     - passed on RTL (two-lane test)
   * - 10
     - TM2.bR was worded as a rule between two wide lines. The kit looks up the wider line, so a 10 um bus
       beside a 2.2 um strap at 2 um for 60 um breaks it.
     - low
     - Reworded to a line wider than 5 um beside any other, in buses, taps, stubs and straps.
     - the project's TM2.bR spacing check on the final GDS
     - own check passes on the top's final GDS
   * - 11
     - ``mbist_en`` rising while rows convert. The march overwrote the sums of the running row, and
       coefficient writes taken during BIST were overwritten by the march.
     - high
     - The sequencer stops at ``mbist_en``, and the row in progress is dropped unless its last sweep has
       begun. BIST starts once the sequencer is stopped and the readout idle, and coefficient accesses are
       refused while it is active.
     - bist, bist_busy, coef_refuse
     - passed on RTL (bist_busy, bist)
   * - 12
     - A register access while the core behind it is in reset was accepted, its write lost and its read
       answered with reset data.
     - medium
     - Refused, counted and reported until both ends of the handshake are out of reset. Ring-domain
       registers stay accessible.
     - reset_core, reset_handshake, ring_regs
     - passed on RTL (reset_core)
   * - 13
     - A write of ``N`` or of ``CTRL.run = 0`` during a row had no defined outcome, and a new N would have
       changed the weights part-way through the row.
     - medium
     - N and a stop are taken only between rows, ``STATUS.stopped`` rises only after the row's last result,
       and N outside 2 to 255 is refused.
     - ring_regs
     - passed on RTL (ring_regs, coef_refuse)
   * - 14
     - Global routing of the top did not converge. About 390 nets cross the middle of line buffers 1 and 2,
       the router opens no track over a line buffer, and the 84 um strip below it had about 270 horizontal
       tracks after the derates.
     - high
     - The band grows to 259.72 um and the strip to 140.94 um (about 510 tracks), and Metal3 keeps more
       of its tracks at the top.
     - the top's global route and detailed route
     - global route without overflow (run record Top, taller band and global route), detailed route clean
   * - 15
     - Each 80 um TopMetal2 cap overlapped the next cap of the other net by 4.4 um, in 32 places, which
       shorts VDD to VSS. The project's TM2.bR check merges TopMetal2 before it measures and cannot see it.
     - high
     - Caps of 60 um, each still across a full strap of its own net, at least 15.6 um from the other net's,
       later replaced by edge buses (row 22).
     - LVS of the top, a spacing scan of the TopMetal2 boxes by net at the floorplan
     - no two boxes of different nets closer than 5 um at the floorplan; LVS of the top passes
   * - 16
     - The rail of the last row under each line buffer lay in the buffer's grid halo and had no via to the
       straps over 784 um, so 528 cells saw up to 74 mV and the rail carried 1.0 mA/um at peak.
     - high
     - Rows keep 4 um off the line buffers.
     - row check at the floorplan, the top's IR run
     - no row within 4 um of a line buffer at the floorplan; the top's IR run passes, IR sum 0.71% at worst
   * - 17
     - The rail of the first band row lay in the TopMetal1 keep-out above the partitions and was fed only
       at the channels, about 780 mV at peak in an estimate.
     - high
     - Rows keep 4 um off the partitions.
     - row check at the floorplan, the top's IR run
     - no row within 4 um of a partition at the floorplan; the top's IR run and EM check pass (row 22)
   * - 18
     - The south strip had no supply path but the channels' rails, and the column port buffers under
       partition 3 lost most of VDD in an estimate.
     - high
     - A pair of TopMetal2 straps down each partition's south spine, with feet across the TopMetal1 in the
       strip.
     - the top's IR run
     - straps and feet drawn with their TopVia2 at the floorplan; the top's IR run passes
   * - 19
     - During the hold repair of a global route the router dropped the trunk rule from two trunk nets with a
       warning only.
     - medium
     - The trunk check reads the final database and fails on a trunk net below twice the default width and
       spacing.
     - check-trunk on the final database
     - every trunk net carries the rule, and only pin-access tapers are narrower (row 25); check-trunk passes
   * - 20
     - The plan's figures for the band (height sum, cell share, the power grid's description) were those of
       the first floorplan.
     - low
     - Figures and the grid's description brought to the built floorplan.
     - this specification
     - fixed in the specification
   * - 21
     - 17 of the 105 west pins sat beside partition 0 rather than beside the band.
     - low
     - West pins between 545 and 785 um.
     - the floorplan check (pin sides)
     - fixed at the floorplan
   * - 22
     - Each 60 um TopMetal2 cap landed on one band strap only, so a stub's 5 to 6 mA came down a single
       strap, and the first rows' Metal1 rails carried the neighbouring straps' share sideways, at up to 152%
       of the EM limit.
     - high
     - Two 10 um TopMetal2 edge buses across every band strap above the partitions take every stub.
     - check-em on the top's sign-off currents
     - passed: top Metal1 at most 66% of the limit (run record Top rebuild and sign-off)
   * - 23
     - A flip-flop behind a clock gate that stays shut through reset kept its start value in gate-level
       simulation, where a clear held from time zero acts only on its edge. Partition 3's BIST collar kept
       ``BIST_EN`` at 1 from the top's random start 2, and row 0 of that partition was wrong.
     - high
     - Every clock gate takes its block's synchronized reset and is open while it is asserted.
     - the top's gatesim, check-random-start (plain bench, RTL and synthesized netlists)
     - passed: the top's gatesim 24 of 24, check-random-start 484 of 484 runs
   * - 24
     - The partition's post-route ECO added the test ports' buffers and fanout trees, which took it to 53.3%
       of its core against 52%, and its hold repair left 11 ps.
     - medium
     - The test ports' buffers and trees are built at placement, hold is repaired in shift too, and the
       outline is the die-area goal's, 1,690 by 521.64 um.
     - the partition's sign-off run and census
     - 51.5%, hold +0.031 ns, SIGNOFF PASS (run record Partition rebuild at the die-area goal)
   * - 25
     - The tree builder balanced the partitions' clock pins against its estimate, and the ECO's chains of
       6 to 9 buffers left partition 0 0.23 ns late once extracted. 159 trunk segments were at the default
       width on Metal2.
     - medium
     - An H-tree of placed buffers from the middle of the partitions' pins to each pin, trunks on Metal3 to
       Metal5 with only the pin access on Metal2, the ECO only trimming.
     - the partitions' clk pins from the final parasitics, check-trunk
     - passed: clk pins within 0.026 ns from the final parasitics, trunk check passes
   * - 26
     - Scan inputs into the partitions' ring_clk chains were bounded in func and mbist by the core period
       from the port's reference arrival, with no latency at capture, and flat timing missed by 0.6 ns,
       although ``scan_en`` holds every scan mux on its functional input there.
     - low
     - Both levels bound these paths by one ring_clk period in func and mbist, with the reason.
     - check-flat-timing
     - passed: flat timing in every mode and corner, worst setup +0.314 ns
   * - 27
     - A column interface error after the partition's last result of a row (in the spare periods that end it)
       is counted in ``ERRCNT`` but marks no header, and one in the last four cycles of the row marks the
       next row. The architecture asks that the row be flagged.
     - medium
     - Release 1.1, a functional ECO on the release 1.0 layouts. The partition keeps each row's mark in step
       with the error pipeline and holds the finished row's mark on ``res_error``; the top sends the header
       once the row has ended.
     - col_error (every part of a row, four and two gain lanes), equiv and frozen at both levels
     - passed: col_error fails on release 1.0's RTL and passes on release 1.1's; equiv and frozen pass in
       both levels' release 1.1 sign-off runs
   * - 28
     - With the header sent after the row's end (row 27), the drain of a row starts about 490 cycles later
       than in release 1.0. At N = 2 the sink may stall only 242 cycles a row before the next row is dropped,
       and short_rows, with the sink ready in 80% of the cycles, dropped rows.
     - low
     - The drop rule stands. The specification gives the allowance, (2N+1)*256 - 1,038 cycles, which is
       64,754 at N = 128.
     - backpressure (a 242-cycle hold keeps the next row, 254 drops it), short_rows and reset_core at 10%
     - passed
   * - 29
     - A scan capture cycle was timed by no mode. ``test_mode`` takes the resets past their synchronizers and
       opens every clock gate, so capture uses paths that func does not time.
     - medium
     - A capture mode at both levels, with one clock pulsed per capture cycle at 20 MHz and the paths between
       the clocks bounded by one tester period, with the reason in the constraints and the integration notes.
     - sign-off's timing, crossings and constrained checks in capture
     - passed: both levels' release 1.1 sign-off runs
   * - 30
     - The grade's plan gave the line buffers the partitions' clock lead. Each line buffer is clocked by its
       own gate, whose net drives no flop, so the lead script found no macro pin at the top (``macro clocks:
       0 macro clock pins``) and the line-buffer read register stayed clocked about 0.2 ns before its macro
       (+0.19 ns after the trial's tree). The script also gave up a lead silently where its walk up the tree
       met a non-buffer.
     - medium
     - The lead is set for the partition only, the flow stops where a lead is asked for and not given, and
       the specification and the estimate say that the line-buffer reads close by placement and repair.
     - the grade's top timing at sign-off
     - planned
   * - 31
     - Figures derived at 7.1428 ns stood unchanged for the grade, the partition's scan budget of 4.571 ns in
       the interface specification among them (4.4375 ns at 6.25 ns). The spare cells' reach was weighed
       against 0.75 ns of partition slack that the grade does not have.
     - low
     - The interface specification and the specification list every figure that follows the period for both
       grades.
     - reading
     - passed
   * - 32
     - The project's own benches (bench script, random start, X check) ran the grade's RTL at 7.1428 ns, so
       they saw 7 core cycles per ring cycle where the grade has 8.
     - low
     - The scripts take the period from ``CLK_PERIOD``, which ``GRADE=g160`` sets, and the grade's checks
       and CI runs pass it.
     - g160-checks, ci-clock-gates-g160, ci-two-lane-g160
     - passed in CI (clock-gate check and two-lane build at 6.25 ns) and in g160-checks on the fresh-clone
       build of bb241a9
   * - 33
     - The grade's band buses were placed on release 1.2's power map. On the grade's own build the sideways
       gradient lay higher, in the decap rows between line buffers 0 and 1, and the EM check read 75% on 14
       VSS Metal1 rail segments there, over the 60% bar.
     - high
     - A third pair of TopMetal2 buses across the line buffers' band (VSS 165 um, VDD 180 um above the
       partitions); the grid of that very top re-solved with it reads 54%.
     - EM check in g160-physical on the rebuilt top
     - failed on bb241a9 (75%); passed on the top rebuilt at 8dedb2a (54%), run record 160 MHz grade: build
       and sign-off from a fresh clone
   * - 34
     - A core reset during a coefficient write cleared ``coef_men``, ``coef_wen`` and ``coef_addr``
       asynchronously. The macro samples the enables from about 0.32 ns before to 0.38 ns after its clock
       edge but the address only from 0.74 to 0.85 ns after it, so a clear 0.4 to 0.7 ns after the edge
       wrote the column in flight into word 0 (column 1021 into column 1), about one reset in 170 that
       lands in a coefficient load.
     - high
     - The coefficient port's registers have no asynchronous clear, and a ring access is decided a cycle
       ahead in one flip-flop of its own, so a reset can cut an access but not move it (specification,
       section Toggle handshake).
     - reset check of the coefficient memories' inputs (``check-reset``), bench
     - failed on release 1.2's RTL (8 inputs of the two memories from registers with a clear); passed on
       the RTL and netlists of releases 1.3 and 2.1, and the bench passes on both
   * - 35
     - Each reset cleared the far end of every ring handshake through a synchronizer that asserts
       asynchronously. A ring reset dropped ``core_req`` between ``clk`` edges into registers it does not
       clear (``N`` could end at 0 or 1, a coefficient write could go out with both mask halves), and a
       core reset could clear ``waiting`` while ``status_refused`` stayed 0, so a lost access read as done.
     - high
     - Each end is cleared asynchronously by its own domain's reset only. The far reset arrives through a
       two-flop synchronizer of its pin's level as a synchronous clear and as ``core_down``.
     - reset check of every register's clear and inputs by domain (``check-reset``), order of the clears
       in the final layouts (``check-reset-order``), bench
     - failed on release 1.2's RTL (12 registers a level cleared from the other domain); passed on
       releases 1.3 and 2.1, the order with at least 0.383 ns to spare at the fast corner
   * - 36
     - The partition's constraints held ``mbist_en`` by case analysis in mbist mode, and its timing views
       were written from func, where it is held too. The path from the top's band register to the collar's
       enable register was timed only in shift, at 50 ns.
     - medium
     - ``mbist_en`` is free in the partition's mbist mode with the 1.2 ns north budget, the views are
       written in mbist mode, and the flat check holds it in func and capture only.
     - mbist-mode timing at both corners in both levels' sign-off, flat timing
     - passed in the sign-off runs of releases 1.3 and 2.1: into the partition's collar +4.48 ns setup and
       +0.71 ns hold (slow), +5.24 ns and +0.25 ns (fast) at 140 MHz
