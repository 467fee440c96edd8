EM check: rail current through pin fingers
==========================================

Release 1.2's first run (commit 7231365) failed ``check-em`` at the top on one Metal1 segment of 485,268,
at 61% of the LEF's DC limit against the 60% bar. The segment runs 0.74 um from a node in the VDD pin
finger of ``_7328_`` (a MUX2, finger 0.20 um wide at x = 3,799.95 um) down to the rail at
(3,800.15, 551.88) and carries 97.7 uA. The MUX2 draws 0.24 nW, so none of that current is its own.

Cause
-----

OpenROAD's supply solver merges the rails and every supply-pin shape of a layer into polygons, slices
them into strips across the layer's direction, puts a node at each strip's centre and at each joint
between strips, and joins all pin shapes of one cell through an ideal terminal node. A finger that
touches the rail therefore becomes a strip of the finger's width whose centre node sits off the rail,
and the terminal node gives rail current a path out through one finger and back through another pin of
the same cell. The solver then reports that current on the join from the rail into the finger. The
check gave every segment the width of the shape that holds both its ends, here the finger's 0.20 um,
although in the metal the current stays in the 0.44 um rail.

The decap cells of release 1.2 add fingers beside the rails and so more such strips. With every decap
cell replaced by plain filler, the same solver script and the old check read 37% (run record Release
1.2).

Change
------

``check-em`` now counts every Metal1 segment that lies on a row rail, or joins a rail to a supply-pin
shape that touches it, as rail current. At each such segment's middle it adds the currents of all of the
rail's segments that span that point, since parallel paths carry one rail current, and it judges the sum
at the rail's width. Other segments keep the old rule, and so do straps and vias.

A finger's own current is now judged at the rail's width too. That cannot hide a miss, and the check
bounds it on every run. It takes each cell's own current from the power that the sign-off power run gives
each instance, at the IR run's supply and 1.25 times peak power, puts all of it in the cell's narrowest
Metal1 supply-pin shape on each rail, and fails above 60% of the LEF's DC limit. On release 1.2's sign-off
currents the worst cell at the top is a clock buffer (``sg13g2_buf_8``, 54.6 uW) with 56.9 uA in a 0.26 um
finger, 22% of the LEF's DC limit, and in the partition another ``sg13g2_buf_8`` with 46.7 uA, 18%. The
largest current of either level in the narrowest shape of any cell used (0.16 um, ``sg13g2_a21o_1``) would
be 36%.

Three new cases of ``make check-em-fault`` build sample currents on a partition rail and a cell finger
that touches it. A join at 110% of the rail's limit fails (66% of the DC limit), a join and a rail
segment side by side at 60% each fail (72%), and the same pair at 45% each passes (54%). Three more judge
each cell's own current: the partition's sign-off power four times over fails (72%), and one
``sg13g2_a21o_1`` given the power that fills its 0.16 um shape to 110% of the bar fails (66%) and to 90%
passes (54%).

Results
-------

Both readings come from release 1.2's first run (commit 7231365), the same sign-off currents and
databases.

=========  ====  =====================  =====================
Level      Net   Old rule, Metal1       New rule, Metal1
=========  ====  =====================  =====================
top        VDD   61% (fails)            41%
top        VSS   55%                    52%
partition  VDD   23%                    15%
partition  VSS   23%                    16%
=========  ====  =====================  =====================

Every other layer and via reads as before. The top's worst VSS segment under the new rule is at
(730.27, 608.97) um.

Across and along the rail
-------------------------

On release 1.2's own sign-off currents the rule above still judged two kinds of rail current at a pin
shape's width. The top's worst VSS segment, (730.27, 608.97)-(730.39, 608.25), runs from the finger of
``FILLER_160_1495`` (``sg13g2_decap_8``) straight across the rail at y = 608.58 into the finger of
``wire781`` (``sg13g2_buf_8``) in the next row. Neither end lies on the rail, so it was judged at the
0.26 um finger and read 52%, although both cells draw 0.8 nW and the 108.7 uA are rail current. The
worst VDD segment (4702.74, 672.17) is the same case. The solver also puts the node of a merged strip at
the strip's centre, so where a wide pin shape hangs off the rail the rail's own current runs beside it.
A run of ``sg13g2_decap_8`` cells below the VSS rail at y = 601.02 carries 193.1 uA at peak through
their 0.61 um pin blocks at y = 600.63, which the check read as 40% at the block's width.

``check-em`` now also counts a Metal1 segment as rail current when both of its ends lie in supply-pin
shapes that touch one rail and it crosses the rail or runs along it, and it adds it to the rail's
parallel paths as before. A segment that runs down a finger keeps the width rule, since that is the
cell's own current, which the finger item bounds.

Four new cases of ``make check-em-fault`` build a segment across a partition rail between the pin
shapes of two cells in neighbouring rows, and one along a rail inside a finger beside it. At 110% of the
rail's limit each fails (66% of the DC limit) and at 90% each passes (54%). Under the old rule the
crossing at 90% failed at 91%, judged at the finger's width.

The same databases and currents as the release 1.2 run give:

=========  ====  ==============================  ==============================
Level      Net   Join rule, Metal1               Across and along, Metal1
=========  ====  ==============================  ==============================
top        VDD   41% at (4702.74, 672.17)        41% at (4697.23, 664.24)
top        VSS   52% at (730.27, 608.97)         55% at (6377.23, 600.63)
partition  VDD   15% at (1484.39, 370.44)        15% at (1483.13, 369.40)
partition  VSS   16% at (1132.11, 381.78)        16% at (1132.11, 381.78)
=========  ====  ==============================  ==============================

The crossing segment at (730.27, 608.97) now reads 31%. With the crossing case alone the top read 48%
(VSS, a rail segment at (5543.48, 571.16)) and 38% (VDD), so the case along the rail sets the new
figure. Every other layer reads as before, and both levels pass. At 160 MHz, with 8/7 of the current,
the top's VSS figure would be 63% on release 1.2's grid, so the grade's band grid is changed (run record
160 MHz grade: band supply grid).
