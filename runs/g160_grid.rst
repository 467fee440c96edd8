160 MHz grade: band supply grid
===============================

The band's grid carries the partitions' current from the TopMetal2 main buses on the north edge down the
band's TopMetal1 straps (6 um every 50.4 um for each net) to the TopMetal2 edge buses just above the
partitions, and the stubs take it down to the pin buses. The band's Metal1 rails join every strap that
crosses them through a Metal1 to TopMetal1 via stack. At 160 MHz the grade draws 8/7 of release 1.2's
dynamic current. ``check-em`` with the rule of the run record EM check: rail current through pin fingers
(section Across and along the rail) reads release 1.2's top at 54.9% (VSS) and 41.0% (VDD) of the LEF's
DC limit on Metal1, so the grade would read 62.7% and 46.8% on the same grid, over the 60% bar.

What was run
------------

Every variant starts from a copy of release 1.2's routed top (``spares/6_final.odb``). Its supply wires,
vias and pins were removed and drawn again by ``pdngen`` from the variant's ``pdn.tcl`` and by the
variant's ``supply.tcl``, as the floorplan stage draws them. The routing stage's Metal3 and Metal5
blockages over the channels and the south strip stood aside for ``pdngen``, since they stop its channel
repair. Signal wiring stayed as routed, and DRC against it was not judged. Each variant was then solved
per rail with the steps, layer resistances, per-instance power (273.9 mW, the partitions at 53.2 mW each)
and six TopMetal2 sources of sign-off's own IR run of release 1.2's top, and judged by ``check-em``'s
``em.py`` at 1.25 times peak power. The method reproduces the release. Sign-off's currents solved again
on the release's database, and the grid drawn again with release 1.2's scripts, give currents and
voltages identical to sign-off's, byte for byte.

Cause
-----

The solver joins every pin shape of a cell to the cell's terminal node through 0.001 ohm. In the band
nearly every free site holds ``sg13g2_decap_8`` or ``sg13g2_decap_4``, whose pin shapes overlap along the
rails of both neighbouring rows, so a row of them conducts almost without resistance. Such a row takes up
the band's sideways voltage gradient and carries far more current than a rail could. At (6377, 601) the
cells' terminal voltages fall by 1.1 uV/um along the row. A 0.44 um Metal1 rail at 0.135 ohm/sq carries
3.6 uA at that gradient, but the solver passes 193 uA through the decap cells' pin blocks there. Each
row exchanges current with the straps through their via stacks, a few ohm each, and its current grows
with the gradient and with the square of its length, and falls with the stacks' resistance times their
pitch.

Two things follow. Halving the straps' pitch and width changes nothing, since each stack then has half
the cuts and twice the resistance. Metal2 over the rails makes it worse, since the rows' breaks conduct
better. Only a smaller sideways gradient in the band helps, and the band's TopMetal2 sets that gradient.
The worst places are where sideways current must flow: the west end, whose piece of the VSS main bus has
no tap of its own (the first VDD tap cuts it off at x = 280 um), the ends of the line buffers, and the
rows under the main and edge buses near their taps and stubs.

Results
-------

At 1.25 times release 1.2's peak power, each variant's worst Metal1 segment on each rail as ``check-em``
judges it, and its figure at 8/7 of that current. The worst via is TopVia2 and the worst strap is a line
buffer's Metal5 in every variant. IR drop is the solver's at peak power (the top's budget is 9.6 mV).

.. list-table::
   :header-rows: 1
   :widths: 8 34 20 7 7 14 10

   * - Variant
     - Band grid
     - Signal routing cost
     - Metal1 VDD, grade
     - Metal1 VSS, grade
     - TopVia2 VDD / VSS
     - IR drop VDD / VSS
   * - a
     - as built
     - none
     - 41.0%, 46.8%
     - 54.9%, 62.7%
     - 24.2% / 23.6%
     - 3.74 / 3.29 mV
   * - b
     - TopMetal1 3 um every 25.2 um for each net
     - same via stack area; 2,878 nets of the release cross the moved stacks
     - 42.3%, 48.3%
     - 54.1%, 61.8%
     - 19.7% / 14.0%
     - 3.41 / 3.48 mV
   * - c
     - a, with 0.44 um Metal2 follow-pins over every rail and Via1 along them
     - 24,890 signal Metal2 shapes of 9,839 nets overlap them; no vertical Metal2 may cross a row edge (46,653 crossings in the release's band)
     - 45.4%, 51.9%
     - 55.6%, 63.5%
     - 24.1% / 23.6%
     - 3.71 / 3.27 mV
   * - d1
     - a, with a stub on every second partition strap (68 VDD, 64 VSS)
     - none (TopMetal2)
     - 39.1%, 44.7%
     - 48.9%, 55.9%
     - 27.8% / 23.5%
     - 4.09 / 2.97 mV
   * - d2
     - a, with one pair of 10 um TopMetal2 buses along the strip (VSS at y = 617.5 um, VDD at 632.5 um)
     - none (TopMetal2)
     - 34.7%, 39.6%
     - 50.0%, 57.1%
     - 23.9% / 23.8%
     - 3.63 / 3.26 mV
   * - d3
     - d1 and d2
     - none (TopMetal2)
     - 32.8%, 37.5%
     - 44.1%, 50.4%
     - 25.5% / 23.6%
     - 3.83 / 2.95 mV
   * - d4
     - a, with two pairs of such buses (VSS 617.5, VDD 632.5, VDD 650.0, VSS 665.0 um)
     - none (TopMetal2)
     - 28.1%, 32.1%
     - 42.0%, 48.1%
     - 24.1% / 24.2%
     - 3.58 / 3.22 mV
   * - d5
     - a, with a VSS TopMetal1 bridge across each VDD tap's gap in the VSS main bus, the VDD strap under the tap cut short
     - none (TopMetal1 over the band)
     - 43.7%, 49.9%
     - 55.6%, 63.6%
     - 26.1% / 23.5%
     - 3.92 / 3.24 mV
   * - d6
     - d4 and d5
     - none
     - 44.4%, 50.8%
     - 42.4%, 48.4%
     - 25.9% / 24.2%
     - 3.76 / 3.19 mV

Where the worst segments lie: a at (4697.2, 664.24) VDD and (6377.2, 600.63) VSS, b at (495.3, 653.55)
VSS, d2 at (498.7, 653.55) VSS, d3, d4 and d6 at (1840.8, 790.40) VSS under the VSS main bus between the
VDD tap at 1,437 um and the VSS tap at 2,007 um, d4 at (3613.3, 756.00) VDD under the VDD main bus. The
band's TopMetal1 stays at 4 to 7% and TopMetal2 at 6 to 11% of the DC limit (14% on VDD in d5 and d6). In c,
``pdngen`` drew one Via1 array along each rail, and ``em.py`` spreads an array's current over all of its
cuts, so c's Via1 figures say nothing.

Choice
------

We take d4: two pairs of 10 um TopMetal2 buses along the logic strip, crossing every band strap with
TopVia2. It gives the most margin of any variant, 48.1% at the grade against 60%, lowers both rails' IR drop,
and costs no signal routing, since the top routes signals on Metal2 to Metal5 only. It adds
8,160 TopVia2 cuts and four TopMetal2 lines. b and c cost routing and do not help, d1 raises VDD's IR drop
because the VDD buses get more gaps, and the bridges of d5 and d6 raise VDD's figure.

The grade sets ``TOP_BAND_BUSES = VSS 76 VDD 91 VDD 108 VSS 123`` in the grade's block of the top's
``config.mk``, each a net and the height of the bus's lower edge above the partitions in um, which
``supply.tcl`` draws along the partition row. Without the variable ``supply.tcl`` draws release 1.2's
grid. Drawn by the flow's own scripts on the release's database, this reads as d4 (the buses 0.14 um
higher): VSS 42.0% at (1840.76, 790.40) and VDD 28.1% at (3613.34, 756.00), 48.1% and 32.1% at 8/7, with
IR drops of 3.58 and 3.22 mV, or 4.09 and 3.68 mV (0.34% and 0.31%) at the grade.

Floorplan
---------

The ORFS floorplan stage of the top ran into a scratch work folder on release 1.2's partition views and
release 1.1's netlist, once with ``GRADE=g160 CLK_PERIOD=6.25`` and once without. Both pdn steps end
without error and with the same 16 ``PDN-0110`` warnings as release 1.0's floorplan (no via from Metal1
to TopMetal1 at x = 3,899.4 um beside ``u_linebuf2``, rows 683.96 to 797.80 um).

::

  supply vias: VDD 14154 TopVia2
  supply vias: VSS 13551 TopVia2
  VDD: 36 stubs, 6 taps
  VSS: 32 stubs, 6 taps

Without the grade every supply shape, via and pin of the floorplan equals release 1.0's floorplan, which
release 1.2 inherits. With it the only differences are the four buses and 4,080 TopVia2 cuts on each
net. Every crossing of a TopMetal2 shape with a TopMetal1 shape or partition pin of its net has TopVia2
cuts (701 for VDD and 712 for VSS, 272 more each than the release), and ``supply.tcl`` found no TopMetal2
box without one. TopMetal2 changes only by the four added lines. ``make check-tm2 CHECK_STAGE=place``
on the grade's floorplan passes (46 TopMetal2 polygons, no pair closer than 5 um over more than 50 um).

Not checked
-----------

- The figures rest on release 1.2's netlist, placement and power scaled by 8/7. The grade's own power, IR
  and EM runs decide.
- DRC of the added TopMetal2 and TopVia2, TopMetal2 density included, was not run. It runs at the grade's
  sign-off.
- The solver's terminal connections overstate the rails' current wherever decap fills a row. We judge
  the solver's currents as they are and did not change the check for it.
