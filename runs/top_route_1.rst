Top, taller band and global route
=================================

The first floorplan's global route did not converge (run record Top, clock tree and first global route).
Its overflow sat at line buffers 1 and 2, and most of it was reported in tiles of zero capacity, over the
buffers themselves and over the partitions. Two probes on the placed database found why. With the four
line buffers taken out, the router's Metal5 resources grew by about 83,000 tracks, the buffers' area; with
only the Metal5 straps over them taken out they grew by 192. The router therefore opens no track over a line
buffer, on Metal5 either, and every horizontal wire past one runs in the 84 um strip below it. Cut lines on
the placed pins gave about 390 nets across the middle of line buffers 1 and 2, against about 270 tracks
there after the derates.

The band was made 52.92 um taller (die 6,870 x 797.58 um, strip 140.94 um, about 510 tracks) and Metal3 at
the top keeps 70% of its tracks instead of 50%. The placement step also got the test ports' port buffers and
fanout trees (scan_en reaches 2,327 pins) and its own long-wire repair at 1 mm. Global routing then
converged in every run below.

Five runs followed, each from placement unless noted. Timing is at the slow corner in func mode, as the flow
reads it, with placement parasitics after the tree and global-route parasitics after global routing.

=====  ==========================================  ============  ============  ==========  ===================
Run    Change                                      Tree WNS      GRT WNS       GRT hold    Note
=====  ==========================================  ============  ============  ==========  ===================
A      taller band                                 -1.103 ns     not finished  not fin.    hold repair slow
B      long wires buffered at 0.5 mm               -0.588 ns     -0.266 ns     -0.366 ns
C      long wires buffered at 1 mm                 -0.440 ns     -4.147 ns     -0.637 ns   35 nets detoured
D      channels and south strip kept clear         -0.630 ns     +0.084 ns     +0.052 ns   67 s global route
E      partition clock pins balanced (from D's     -0.630 ns     +0.052 ns     -0.071 ns   routed
       placement)
=====  ==========================================  ============  ============  ==========  ===================

Run A's tree missed by 1.1 ns on ``scan_in[32]`` to ``u_part3/scan_in[0]``. The port is on the west edge
and the partition's chain starts 6 mm away, and the path is bounded by one core period from the port's
input delay, which counts from the registers' mean clock arrival of about 4 ns. repair_design had buffered
the wire in 2 mm segments of ``buf_16`` with 2.4 ns of slew at the end. Buffered at 1 mm it closed at global
route.

Run C ended its global route with -4.1 ns. Its worst net, 1 mm long in the band, had been routed down the
channel beside partition 0, along the south strip on Metal3 and up the next channel, 2.9 mm in all:

::

    1728000 14400 3420000 21600 Metal3
    3412800 14400 3420000 540000 Metal4

Its guides showed 35 nets running more than 100 um along the south strip, most of them after the hold
repair's incremental routes and the antenna jumpers, and a clock branch to the west end 300 um there. That
branch put the west end's registers 0.8 ns later at global route than at placement (mean 4.20 against
3.79 ns, spread 3.5 to 5.3 ns). The channels and the south strip, apart from 200 um under each south spine,
now carry placement blockages, and at global route Metal3 and Metal5 are blocked over the same areas. In
run D the registers' latency agreed at placement and global route (mean 3.84 and 3.90 ns), and the hold
repair at global route took 6 s instead of 339 s.

The same runs carry the power-grid fixes that the review of the band change asked for (review rows 15 to
18): caps of 60 um, rows 4 um off the partitions and line buffers, and TopMetal2 straps down each south
spine. At the floorplan no two TopMetal2 boxes of different nets are closer than 5 um, and no row lies
within 4 um of a partition or line buffer.

With the trunk rule the far partitions' clock pins arrived 0.23 ns before the near ones (1.88 against
2.11 ns). Run E balances them after the rule by buffers in series before the early pins, one at a time
until all are within 0.08 ns:

::

    partition clock buffers: u_part0/clk 2 u_part3/clk 1 u_part1/ring_clk 1 u_part2/ring_clk 1
    partition clock u_part0/clk: 2.118 ns
    partition clock u_part1/clk: 2.113 ns
    partition clock u_part2/clk: 2.109 ns
    partition clock u_part3/clk: 2.039 ns

Run E has 9,083 cells placed, 11,503 after the tree (514 delay cells on the macro inputs, 611 hold cells)
and 11,584 after global routing. Its hold repair left -0.071 ns on ``u_linebuf0.u_macro/A_DIN[63]`` and a
few neighbours (``RSZ-0064``), which the post-route ECO is for. Run E was taken to detailed routing.
