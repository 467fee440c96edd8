Spare cells and decap on the release 1.1 layouts
===============================================

Release 1.2 adds spare-cell clusters and decap to both levels. These runs were made on the working tree
on 2026-12-26, on release 1.1's final databases as ``make`` builds them, with 8 threads for the stage and
``-j 4`` for sign-off. The cluster plan is in the specification, section ECO readiness.

Why the rows had no decap
-------------------------

Both levels' flow configurations filled the free rows with plain filler, with the note that decap cells
break the kit's M1.b against routed Metal1. No run record kept the failure, so we looked for its cause.

- The cells' LEF and layout agree. For ``sg13g2_decap_4``, ``sg13g2_decap_8`` and ``sg13g2_fill_2`` the
  Metal1 of the kit's GDS and the Metal1 of the LEF's pins and obstructions are the same shapes
  (KLayout, the two regions subtracted both ways, 0 um2 left).
- Decap does have Metal1 where plain filler has none. Besides the rails, ``sg13g2_decap_8`` carries
  supply fingers into the cell body (the VSS finger reaches 1.8 um up from the bottom rail, the VDD finger
  down to 1.47 um), so any routed Metal1 left in a free site sits next to them.
- Placed after routing, it broke nothing here. We removed the filler of three routed databases and filled
  their free rows with decap wherever it fits, then streamed each to GDS and ran the kit's BEOL deck (the
  one sign-off runs, ``no_feol``):

  =============================  ===========  ===========================================
  Database                       Decap cells  Kit deck, BEOL
  =============================  ===========  ===========================================
  partition, release 1.0 final   15,733       no M1.b; 2,048 ``metal1_pin_Offgrid``
  partition, release 1.1 final   15,722       no M1.b; 2,048 ``metal1_pin_Offgrid``
  top, release 1.1 final         84,422       no M1.b; 8 ``metal1_pin_Offgrid``
  =============================  ===========  ===========================================

  The router's own checker (``drt::check_drc``) found no Metal1 marker in the partition either. The
  off-grid markers are pin shapes of our quick stream, which wrote the DEF outside the flow's report step,
  and they do not appear in the flow's GDS below.
- Both levels route signals from Metal2 (``MIN_ROUTING_LAYER``). The partition's routed nets hold no
  Metal1 wire or patch at all, only the Metal1 pads of the Via1 cuts on the cells' pins, which lie inside
  the cells.

The failure therefore came from the order of fill and routing: decap placed after detailed routing meets
whatever Metal1 the router drew in the free sites, which it could not avoid since the decap was not there
yet. On the present layouts the router draws none, so the hazard did not show, but it would return with
any Metal1 routing. The stage below places the decap before its detailed route, so the router sees the
fingers and works around them, as the kit's notes recommend, and sign-off's routing and DRC checks judge
the result.

How the cells went in
---------------------

The cells go in as an ECO on release 1.1's final databases (``flow/eco/spares.tcl``, ``make part-spares``
and ``make top-spares``), not by a rebuild, for three reasons. ``make`` already builds those databases, so
release 1.2 rests on the layouts that release 1.1 signed off. Free sites are plenty (about half of a
partition's row area), so no cell has to move. And the same stage run on release 1.0's partition gives the
start of the metal-only ECO drill, whose change is then release 1.1's change exactly.

The stage removes the filler, places each cluster's cells in the free sites nearest its centre, ties their
inputs, connects the spare flip-flops' clock and reset, fills the rows with decap wherever a cell of four
or seven sites fits and with plain filler in the gaps of one to three sites, and routes again only the nets
whose pins changed, together with the clock pins' nets and the trunks, as release 1.1's ECO did. Both
levels' sign-off configurations declare it under ``[frozen]``: start release 1.1's final database, keep
placement, pins, pin order, outline and clock tree, except the cells named ``spare_*``. Sign-off's
placement comparison leaves fill aside, so the filler that made room needs no entry. Its structure check
reports nothing for the spares, whose outputs have no net, so no ``[[allow]]`` entry is needed either.

The first partition sign-off failed ``gatesim`` and ``ir`` before they started, because Yosys refused a
netlist in which a clock clone and its net were both called ``spare_00_clock``::

   ERROR: Cannot add cell `\spare_00_clock' because a signal with the same name was already created

The clones' nets are now named ``spare_NN_clock_net`` and ``spare_NN_reset_net``.

Figures
-------

=========================================  ========================  ========================
Stage log and sign-off run                 ``cdec_part``             ``cdec_top``
=========================================  ========================  ========================
clusters                                   20                        23
spare cells (with ties and clones)         402                       450
spare area                                 6,225 um2, 2.55%          6,989 um2, 2.54%
clock leaf clones, reset branch clones     7, 15                     9, 4
farthest spare from its cluster's centre   66.7 um                   64.4 um
decap cells (``decap_8``, ``decap_4``)     12,721, 2,470             81,259, 2,593
decap share of the free row area           89.0%                     98.3%
plain filler                               8,401 cells, 22,234 um2   6,710 cells, 18,064 um2
nets routed again                          172 (285 by sign-off)     251
=========================================  ========================  ========================

The spare area is given as a share of the level's standard-cell area before the spares.

Sign-off of the partition (all checks, ``-j 4``) passed every check but two: ``structure``, for an
``[[allow]]`` entry for the spares that matched nothing (removed, and ``--only structure`` then passed),
and ``record``, whose figures are release 1.1's until the release run records its own::

   PASS  equiv        6 of 6 items passed, 68 s
   PASS  frozen       6 of 6 items passed, 197 s
           note: clock_tree: frozen.except allows 47 changes
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        81 of 81 items passed
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 2.5006e+05, recorded as 2.4383e+05 (within 4.88e+03)
           fail excepted_endpoints: 2428, recorded as 2268 (within 0.02)

=========================================  ====================  ====================
Partition sign-off                         release 1.1           with spares and decap
=========================================  ====================  ====================
setup, slow corner                         +0.747 ns             +0.757 ns
hold, fast corner                          +0.045 ns             +0.045 ns
cells placed (no fill, decap or tap)       17,537                17,939
cell area                                  243,832 um2           250,057 um2
standard cells over the core outside the   51.5%                 52.8%
macros
power over the last sweep                  52.7 mW               53.2 mW
leakage                                    4.1 uW                15.3 uW
cells added, removed, resized, moved       .                     402, 0, 0, 0
=========================================  ====================  ====================

The leakage rises by 11.1 uW at the power check's typical corner, 11.04 uW of it the decap's own as
the cells' Liberty gives it and the rest the spare cells'. Power rises by 0.48 mW, 0.21 mW of it in the clock network, which now also drives the
spare flip-flops and their clock clones.

The working-tree sign-off of the top found no passing run of the partition where it looks for one (the
partition's run had gone to a folder of its own), so it checked inside the partitions and counted their
power as 0 mW. Its timing, equivalence, routing and frozen figures equal the release run's, and its six
extra DRC decks, which ran for one to two and a half hours each, found nothing. Its power, IR, EM and main
DRC figures are not used; the release run gives them (run record Release 1.2), and there the top's EM check
fails on one segment at 61% of the LEF's DC limit, which is listed as open.
