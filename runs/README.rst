Run records
===========

Every run that decided something has a record beside this table. Timing is at the slow corner (1.08 V,
125 C) with 5% derate and the specification's uncertainties, in func mode unless noted. Placement figures
have ideal clocks and placement parasitics. Area is the standard-cell area over the core area left by the
macros.

=====================  ===========  ==========  ============  =========  ===========  ========  ===========  =======================
Run                    Stage        WNS (ns)    TNS (ns)      Hold (ns)  Overflow     DRC       Utilization  Record
=====================  ===========  ==========  ============  =========  ===========  ========  ===========  =======================
part, 1690 x 476.3     placement    -0.435      -1.81         -0.55      not routed   not run   55.2%        part_place_1.rst
part, 1690 x 491.4     placement    -0.488      -4.33         -0.48      not routed   not run   51.8%        part_place_1.rst
part, hold study       placement    -0.435      -1.81         +0.51      not routed   not run   51.8%        hold_macro_inputs.rst
top, first             placement    -1.908      -383.9        -0.71      not routed   not run   17.1%        top_place_1.rst
part, 1690 x 514.08    placement    +0.888      0             -0.57      not routed   not run   49.0%        part_cts_grt.rst
part, 1690 x 514.08    clock tree   +0.756      0             +0.071     not routed   not run   52.1%        part_cts_grt.rst
part, 1690 x 514.08    global rte   +0.052      0             +0.028     0            not run   52.4%        part_cts_grt.rst
top, second            placement    -0.081      -0.081        -0.70      not routed   not run   17%          top_place_2.rst
part, routed           final        +0.432      0             +0.034     0            0         52.4%        part_signoff_1.rst
part, after ECO        sign-off     +0.323      0             +0.011     0            0         53.3%        part_signoff_2.rst
top, third             clock tree   -0.242      -0.242        +0.056     no converge  not run   .            top_cts_1.rst
top, taller band A     clock tree   -1.103      .             +0.049     .            not run   .            top_route_1.rst
top, band, 0.5 mm B    global rte   -0.266      .             -0.366     0            not run   .            top_route_1.rst
top, band, 1 mm C      global rte   -4.147      -216.2        -0.637     0 (detours)  not run   .            top_route_1.rst
top, keep-outs D       global rte   +0.084      0             +0.052     0            not run   .            top_route_1.rst
top, clocks bal. E     global rte   +0.052      0             -0.071     0            not run   .            top_route_1.rst
top E, routed          routed       -1.011      -21.99        -0.221     0            0         .            top_signoff_1.rst
top E, after ECO       final        +0.330      0             -0.014     0            0         .            top_signoff_1.rst
top E, sign-off        sign-off     +0.108      0             -0.0006    0            0         .            top_signoff_1.rst
part, 521.64 um        placement    +0.815      0             .          not routed   not run   47.9%        part_rebuild.rst
part, 521.64 um        clock tree   +0.438      0             +0.050     not routed   not run   51.0%        part_rebuild.rst
part, 521.64 um        global rte   +0.391      0             +0.016     0            not run   51.4%        part_rebuild.rst
part, 521.64 um        final        +0.491      0             +0.039     0            0         51.5%        part_rebuild.rst
part, 521.64 um        sign-off     +0.749      0             +0.031     0            0         51.5%        part_rebuild.rst
top, H-trees           placement    +0.834      0             .          not routed   not run   .            top_rebuild.rst
top, H-trees           clock tree   +0.114      0             +0.049     not routed   not run   .            top_rebuild.rst
top, H-trees           global rte   +0.062      0             +0.049     0            not run   .            top_rebuild.rst
top, H-trees           routed       -0.649      .             -0.056     0            0         .            top_rebuild.rst
top, H-trees           final        +0.362      0             +0.030     0            0         .            top_rebuild.rst
top, H-trees           sign-off     +0.314      0             +0.037     0            0         .            top_rebuild.rst
release 1.0 part       sign-off     +0.752      0             +0.032     0            0         51.4%        release_1_0.rst
release 1.0 top        sign-off     +0.302      0             +0.050     0            0         .            release_1_0.rst
release 1.1 part ECO   sign-off     +0.747      0             +0.045     0            0         51.5%        release_1_1.rst
release 1.1 top ECO    sign-off     +0.306      0             +0.115     0            0         .            release_1_1.rst
part, spares, decap    sign-off     +0.757      0             +0.045     0            0         52.8%        spares_decap.rst
release 1.2 part       sign-off     +0.757      0             +0.045     0            0         52.8%        release_1_2.rst
release 1.2 top        sign-off     +0.302      0             +0.116     0            0         .            release_1_2.rst
drill, metal-only      sign-off     +0.758      0             +0.029     0            0         52.7%        drill_metal_eco.rst
g160 estimate part     rel. 1.2     -0.002      -0.002        +0.045     0            .         52.8%        g160_estimate.rst
g160 estimate top      rel. 1.2     -0.591      -15.87        +0.116     0            .         .            g160_estimate.rst
g160 part trial        placement    +0.182      0             -0.517     not routed   not run   .            g160_build.rst
g160 part trial        clock tree   +0.173      0             +0.085     not routed   not run   .            g160_build.rst
g160 part trial        global rte   +0.051      0             +0.051     0            not run   .            g160_build.rst
g160 top trial         placement    -0.178      -0.178        -0.696     not routed   not run   .            g160_build.rst
g160 top trial         clock tree   -0.325      -0.865        -0.150     not routed   not run   .            g160_build.rst
g160 top trial         global rte   +0.212      0             +0.049     0            not run   .            g160_build.rst
g160 part, first       clock tree   +0.111      0             +0.054     not routed   not run   .            g160_build.rst
g160 part, first       global rte   +0.082      0             +0.028     0            not run   .            g160_build.rst
g160 part, first       sign-off     -0.391      -0.391        +0.032     0            2 shorts  .            g160_build.rst
g160 part, round 4     sign-off     met         .             -0.029     0            0         .            g160_build.rst
g160 part, round 5     sign-off     -0.256      -0.291        -0.065     0            0         .            g160_build.rst
g160 top, first        sign-off     +0.213      0             -0.004     0            0         .            g160_build.rst
g160 part, clone       sign-off     +0.149      0             +0.016     0            0         .            g160_fresh_clone.rst
g160 top, clone        sign-off     +0.248      0             +0.056     0            0         .            g160_fresh_clone.rst
g160 top, rebuilt      sign-off     +0.248      0             +0.056     0            0         .            g160_fresh_clone.rst
1.3 part               sign-off     +0.535      0             +0.026     0            0         .            release_1_3.rst
1.3 top, first         sign-off     +0.443      0             +0.036     0            .         .            release_1_3.rst
1.3 top, band buses    sign-off     +0.436      0             +0.020     0            0         .            release_1_3.rst
2.1 g160 part          sign-off     +0.230      0             +0.019     0            0         .            release_1_3.rst
2.1 g160 top           sign-off     +0.188      0             +0.040     0            0         .            release_1_3.rst
=====================  ===========  ==========  ============  =========  ===========  ========  ===========  =======================

The run record Top gate-level simulation from random start 2 traces one failing start and has no stage row,
nor do the records Functional ECO for the late column interface error (its development runs) and Late column
interface errors on release 1.0 and 1.1 (bench runs). The record EM check: rail current through pin fingers
judges the currents of release 1.2's first run again and has no stage row either, nor does the grid
study in the record 160 MHz grade: band supply grid. The rows g160 part and top, clone are the grade's
fresh-clone build of commit bb241a9, and g160 top, rebuilt the top of commit 8dedb2a on that partition
(record 160 MHz grade: build and sign-off from a fresh clone). The rows 1.3 and 2.1 are the runs of
record Releases 1.3 and 2.1: reset mends, both grades built again, and 1.3 top, first is the top without
the band buses, which failed the EM check. The rows release 1.2 part
and top are the run of commit 7f31628; the first run, of commit 7231365, gave the same figures.
