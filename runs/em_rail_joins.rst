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
