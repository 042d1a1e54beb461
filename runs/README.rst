=====================
Gatun-SAR run records
=====================

.. sectnum::
   :depth: 2

Gatun-SAR is hardened flat on ASAP7 with the stack cut to M1 to M7 and is
closed at 1.0 GHz at the slow corner. This folder records the synthesis,
layout and sign-off runs of 2026-12-19 to 2026-12-22 that decided how the
block and its four-bank derivative are built, together with the runs that
failed on the way.


Runs
====

The table gives one row per run. Slack is in ps, setup at SS (func mode) and
hold at the worst of SS and FF, as reported at the last stage the run
reached. Overflow is the count of global-route gcell edges over the adjusted
capacity. Markers are the router's DRC markers on the last routed database.
A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 5 14 7 8 7 10 8 12

   * - Run
     - Date
     - Commit or RTL
     - Banks
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Markers
     - Area or utilization
   * - units alone
     - 12-19
     - unit RTL before the top level (71be1bc)
     - 3, 4
     - synthesis, per unit
     - not recorded
     - not recorded
     - not recorded
     - \-
     - \-
     - about 61,100 cells (3), 67,100 (4)
   * - ``gatun_sar_banks3``
     - 12-19
     - stand-in netlist
     - 3
     - floorplan, DR-11 PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - 40,932 cells
   * - ``gatun_sar_banks6``
     - 12-19
     - stand-in netlist
     - 6
     - floorplan, DR-11 PASS at the third attempt
     - \-
     - \-
     - \-
     - \-
     - \-
     - 53,880 cells
   * - synthesis, 4 banks
     - 12-19
     - RTL before c1ddcd9
     - 4
     - synthesis
     - met by 3
     - not recorded
     - \-
     - \-
     - \-
     - 66,941 cells, 16 macros
   * - synthesis, 3 banks
     - 12-19
     - c1ddcd9
     - 3
     - synthesis
     - not recorded
     - not recorded
     - \-
     - \-
     - \-
     - 60,871 cells, 14 macros
   * - ``gatun_sar`` placement
     - 12-19
     - real RTL at three banks
     - 3
     - placement
     - +33.3
     - 0
     - not recorded
     - \-
     - \-
     - 49.1 % of the L
   * - ``gatun_sar`` DR-11
     - 12-20
     - real RTL, commit not recorded
     - 3, 6
     - floorplan check, PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - 81,177 cells at 6 banks
   * - ``ci-place``
     - 12-20
     - not recorded
     - 3
     - placement and early sign-off, PARTIAL
     - not recorded
     - not recorded
     - \-
     - \-
     - \-
     - not recorded
   * - ``gatun_sar`` rerun
     - 12-20
     - RTL of 00:40 (figures in 287ef87)
     - 3
     - placement
     - +59.6
     - 0
     - not recorded
     - \-
     - \-
     - 53.5 % of the L, 70,248 cells
   * - ``synth-units``, 4 banks
     - 12-20
     - RTL of 00:40
     - 4
     - synthesis, per unit
     - not recorded
     - not recorded
     - \-
     - \-
     - \-
     - 77,922 cells
   * - ``run1``
     - 12-19
     - placed database of 23:11 (``gatun_sar_try``)
     - 4
     - detailed route
     - -38.0
     - -697.0
     - +10.0
     - 5
     - 1,781
     - 21,375 um2, 42 %
   * - ``run2``
     - 12-19
     - as run1
     - 4
     - finish and GDS
     - +1.6
     - 0
     - +11.0
     - 11
     - 422
     - 21,463 um2, 42 %
   * - ``run3``
     - 12-19
     - as run1
     - 4
     - finish
     - +1.6
     - 0
     - +11.0
     - as run2
     - 421
     - 21,463 um2, 42 %
   * - ``run4``
     - 12-20
     - placed database of 23:21 (c1ddcd9)
     - 3
     - finish
     - +16.8
     - 0
     - +8.1
     - 419
     - 419
     - 21,386 um2, 42 %
   * - ``run4_eco``
     - 12-20
     - as run4
     - 3
     - ECO on run4
     - +16.7
     - 0
     - +10.2
     - \-
     - 419
     - 21,419 um2, 42 %
   * - ``run5``
     - 12-20
     - as run4
     - 3
     - detailed route, not closed
     - -33.6
     - -206.5
     - +10.0
     - 174
     - 2,442
     - 21,311 um2, 42 %
   * - ``run6``
     - 12-20
     - as run4
     - 3
     - finish, route not closed
     - -8.6
     - -16.4
     - +8.3
     - as run4
     - 2,070
     - 21,386 um2, 42 %
   * - ``run7``
     - 12-20
     - as run4
     - 3
     - finish
     - +26.6
     - 0
     - +9.3
     - 579
     - 416
     - 21,447 um2, 42 %
   * - ``gatun_sar_backend``
     - 12-20
     - 7abe13a
     - 3
     - GDS and picture
     - +24.2
     - 0
     - +10.5
     - 2
     - 416
     - 21,285 um2, 42 %
   * - clock tree check
     - 12-20
     - 7abe13a
     - 3
     - check on the final DEF, FAIL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``run8``
     - 12-20
     - as run4
     - 3
     - clock tree only
     - +22.6
     - 0
     - +10.0
     - \-
     - \-
     - 21,205 um2, 42 %
   * - ``run9``
     - 12-20
     - 7abe13a
     - 3
     - routed tree repair, undone
     - +24.2
     - 0
     - +10.5
     - \-
     - not recorded
     - not recorded
   * - ``run10``
     - 12-20
     - as run4
     - 3
     - finish
     - +43.2
     - 0
     - +8.2
     - not recorded
     - 416
     - 21,605 um2, 42 %
   * - ``run11``
     - 12-20
     - not recorded
     - not recorded
     - detailed route
     - +55.7
     - 0
     - +8.9
     - not recorded
     - 416
     - not recorded
   * - ``sdc/so_full``
     - 12-19
     - before synthesis
     - 3
     - sign-off, every layout check OPEN
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``sdc/probe_crossings``
     - 12-20
     - placed DEF before ea255c5
     - 3
     - sign-off crossings, FAIL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``sdc/so_size``
     - 12-20
     - not recorded
     - 3
     - sign-off size, FAIL on its pending row
     - \-
     - \-
     - \-
     - \-
     - \-
     - 60,618 cells
   * - ``sdc/early_synth``
     - 12-20
     - synthesized netlist of 00:15
     - 3
     - early sign-off, PARTIAL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``sdc/early_placed``
     - 12-20
     - placed DEF of 00:15
     - 3
     - early sign-off, PARTIAL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``backend/so_timing``
     - 12-20
     - build/gatun_sar of 00:34
     - 3
     - sign-off slack and electrical
     - +11.9
     - not recorded
     - +10.1
     - \-
     - \-
     - \-
   * - ``so_layout_early``
     - 12-20
     - first routed database of the early tree
     - 3
     - layout sign-off: routing 3 markers (M4 at the bank columns), the rest pass
     - \-
     - \-
     - \-
     - \-
     - not recorded
     - \-
   * - ``wt_main``
     - 12-20
     - e250b9a
     - 3
     - GDS, W = 320 um
     - +55.0
     - 0
     - +7.4
     - not recorded
     - 413
     - 56.0 % routed
   * - ``so_full1``
     - 12-20
     - e250b9a
     - 3
     - whole sign-off, stopped after 18 checks (memory)
     - pass
     - 0
     - pass
     - \-
     - \-
     - \-
   * - ``so_func``, ``so_mut``, ``so_mut2``
     - 12-20
     - b10b26b, 7fa8902, fe2b607
     - 3
     - function checks with mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 19/30, 24/30, then 26/30; control 11/20, 15/20, then 16/20
   * - freeze flow
     - 12-20
     - 62d98c2
     - 3
     - GDS, W = 324 um
     - +59.5
     - 0
     - +8.3
     - not recorded
     - 389
     - 52.2 % placed, 54.5 % routed
   * - ``so_final``
     - 12-20
     - 62d98c2
     - 3
     - whole sign-off
     - pass
     - 0
     - pass
     - \-
     - see record
     - VSS drop 5.11 %
   * - ECO with sign-off parasitics
     - 12-20
     - 62d98c2
     - 3
     - ECO stage, not taken
     - +59.4
     - 0
     - +10.2
     - \-
     - 389
     - no pin over slew in its own session
   * - ``check-banks``
     - 12-20
     - 62d98c2
     - 3, 6
     - floorplan, DR-11 PASS at W = 324 um
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``q1``
     - 12-20
     - grid1 layout (uncommitted)
     - 3
     - sign-off slack, electrical
     - pass
     - 0
     - pass
     - \-
     - \-
     - slew pending row cleared
   * - ``grid1``
     - 12-20
     - 02cb59b with M6 0.576 um, M7 11.52 um
     - 3
     - finish and GDS
     - +56.5
     - 0
     - +8.5
     - not recorded
     - 389
     - not recorded
   * - ``grid2``
     - 12-20
     - 02cb59b with M6 0.576 um
     - 3
     - finish and GDS
     - +43.7
     - 0
     - +9.6
     - not recorded
     - 389
     - not recorded
   * - ``grid_ndr``
     - 12-20
     - 02cb59b with ``-apply_ndr full``
     - 3
     - finish and GDS
     - +52.9
     - 0
     - +10.1
     - not recorded
     - 389
     - not recorded
   * - ``grid3``
     - 12-20
     - 02cb59b
     - 3
     - finish, GDS and views
     - +50.3
     - 0
     - +7.1
     - 12
     - 389
     - 23,240 um2, 54.8 % of the L
   * - ``so_grid3``
     - 12-20
     - 02cb59b
     - 3
     - whole sign-off
     - +59.6
     - 0
     - +7.2
     - \-
     - DRC clean
     - IR 1.18 %, every check passes
   * - ``ci_function``
     - 12-20
     - e754155, clean clone, empty HOME
     - 3
     - sign-off lock, design, bench, coverage, mutants (-j 4)
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 30/30 and 17/20, 993 s
   * - ``gatun_sar`` rebuild
     - 12-20
     - ed70f49
     - 3
     - finish and GDS
     - +50.3
     - 0
     - +7.1
     - 12
     - 389
     - 23,240 um2
   * - ``markers``
     - 12-20
     - ed70f49 with the pin and macro scripts changed
     - 3
     - finish and GDS
     - +52.3
     - 0
     - +8.6
     - 16
     - 0
     - 23,106 um2
   * - ``pins_only``
     - 12-20
     - ed70f49 with the pin script changed
     - 3
     - finish and GDS
     - +33.7
     - 0
     - +9.3
     - 10
     - 1
     - 23,137 um2
   * - ``ck1``
     - 12-20
     - ed70f49, clock pin at x = 130 um
     - 3
     - finish and GDS
     - +50.7
     - 0
     - +8.6
     - not recorded
     - 389
     - not recorded
   * - ``ck2``
     - 12-20
     - ck1 with clock gate copies
     - 3
     - finish and GDS
     - +33.2
     - 0
     - +8.3
     - not recorded
     - 389
     - not recorded
   * - ``ck3``
     - 12-20
     - ck2 with estimates from the extraction rules
     - 3
     - finish and GDS
     - +59.2
     - 0
     - +9.2
     - not recorded
     - 389
     - not recorded
   * - ``ck3b``
     - 12-20
     - ck3 without gate copies
     - 3
     - finish and GDS
     - +59.2
     - 0
     - +6.7
     - not recorded
     - 389
     - not recorded
   * - ``ck4``
     - 12-20
     - ck3 on the guarded RTL, d720eb1
     - 3
     - finish and GDS
     - +53.7
     - 0
     - +8.2
     - not recorded
     - 389
     - not recorded
   * - ``ck6``
     - 12-20
     - ck4 with gate inputs moved by timing and the marker fixes
     - 3
     - finish and GDS
     - +51.2
     - 0
     - +10.2
     - not recorded
     - 0
     - not recorded
   * - ``ck7``
     - 12-20
     - 3d28bc0
     - 3
     - finish and GDS
     - +49.4
     - 0
     - +10.2
     - not recorded
     - 0
     - not recorded
   * - ``ck8``
     - 12-20
     - 986f313
     - 3
     - finish and GDS
     - +63.6
     - 0
     - +9.1
     - not recorded
     - 0
     - not recorded
   * - ``ck9``
     - 12-20
     - fd81158
     - 3
     - finish and GDS
     - +58.7
     - 0
     - +9.2
     - not recorded
     - 0
     - not recorded
   * - ``so_clean``
     - 12-20
     - fd81158, clean checkout, ``make signoff``
     - 3
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +64.1
     - 0
     - +8.7
     - not recorded
     - 0
     - 12,162 um2 cells, 54.5% routed
   * - ``so_release``
     - 12-20
     - a599f41, clean checkout, ``make signoff`` with ``--release``
     - 3
     - whole sign-off with the release bars, SIGNOFF PASS, own checks pass
     - +64.1
     - 0
     - +8.7
     - not recorded
     - 0
     - 12,162 um2 cells, 54.5% routed
   * - ``d4_unguided``
     - 12-20
     - 6de55aa to 4ee6769, first derivative placement
     - 4
     - placement, 51.6% of the L
     - +27.4 (placed)
     - 0
     - \-
     - \-
     - \-
     - 12,433 um2 cells, W = 349.92 um
   * - ``gds4_a``, ``r80``
     - 12-20
     - 6d09860, derivative to the tree
     - 4
     - clock tree, stopped: no free tree net within 60 um (80 um) of bank 3's context
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``rg1``, ``rg1b``, ``rg2``, ``gds4_c``, ``vA``, ``vD``
     - 12-20
     - d06b3c7 and trials of its guides
     - 4
     - placement to global route, guides by region or fixed registers
     - -214.6 to +66.0 (placed)
     - \-
     - \-
     - 83,446 and 137,343 at the first routes
     - \-
     - \-
   * - ``vC``
     - 12-20
     - e0f3cc7 without guides
     - 4
     - global route
     - +12.6
     - 0
     - +10.0
     - 0 in the final report (44,416 at the first routes)
     - \-
     - \-
   * - ``gds4_d``
     - 12-20
     - c0a2e86
     - 4
     - finish and GDS
     - +37.2
     - 0
     - +8.4
     - 9 in the final report
     - 2 (M4 spacing of bank columns 1 and 2)
     - 26,634 um2 design area
   * - ``gds4_e``
     - 12-21
     - 151df18
     - 4
     - finish and GDS
     - +50.4
     - 0
     - +9.2
     - 9 in the final report
     - 0
     - 26,679 um2 design area
   * - ``s40``, ``ms``, ``mss40``, ``msz12``, ``mss50``, ``mss50z12``, ``s50z10``
     - 12-21
     - 151df18 with the tree settings of the trials
     - 4
     - finish and GDS
     - +34.8 to +56.2
     - 0
     - +7.1 to +10.4
     - \-
     - 0
     - \-
   * - ``msc20``, ``s50z14``
     - 12-21
     - the same, leaf span 20 um or leaves of 14
     - 4
     - clock tree, stopped: no free tree net within 60 um of send table 0
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``s45z12``
     - 12-21
     - 9507c61 (its settings)
     - 4
     - finish and GDS
     - +43.2
     - 0
     - +10.2
     - 6 in the final report
     - 0
     - 26,644 um2 design area
   * - ``so4_b``
     - 12-21
     - 9507c61, clean clone, whole sign-off
     - 4
     - sign-off: FAIL, 27 passed, electrical failed (2 inputs unbuffered)
     - +57.2
     - 0
     - +10.0
     - 6 in the final report
     - 0
     - 61,222 um2 die
   * - ``pb``
     - 12-21
     - fca2b07 (port buffers restored)
     - 4
     - finish and GDS
     - +43.2
     - 0
     - +10.2
     - 6 in the final report
     - 0
     - 26,645 um2 design area
   * - ``so4_c``
     - 12-21
     - fca2b07, layout of ``pb``
     - 4
     - sign-off, electrical check alone: PASS, 13 of 13
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``so5``, ``gatun_sar``
     - 12-21
     - eb18f9f, clean clone, ``make signoff``
     - 3
     - sign-off killed for lack of memory after ``crossings`` (a check ran beside it)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
   * - ``so5``, ``gatun_sar_4bank``
     - 12-21
     - eb18f9f, clean clone, ``make signoff``
     - 4
     - whole sign-off, SIGNOFF PASS, own checks pass; views check fails (2 scan inputs)
     - +57.2
     - 0
     - +10.0
     - 6 in the final report
     - 0
     - 61,222 um2 die
   * - ``so5``, ``gatun_sar`` again
     - 12-21
     - eb18f9f, same clone, ``make level-signoff``
     - 3
     - whole sign-off, SIGNOFF PASS, own checks pass, release DEF equal
     - +64.1
     - 0
     - +8.7
     - \-
     - 0
     - 12,162 um2 cells, 54.5% routed
   * - ``so_rel11``, ``gatun_sar``
     - 12-21
     - c7fd288, clean clone, ``make signoff`` with ``--release``
     - 3
     - whole sign-off with the release bars, SIGNOFF PASS, own checks pass, release DEF equal
     - +64.1
     - 0
     - +8.7
     - \-
     - 0
     - 12,162 um2 cells, 54.5% routed
   * - ``so_rel11``, ``gatun_sar_4bank``
     - 12-21
     - c7fd288, clean clone, ``make signoff`` with ``--release``
     - 4
     - whole sign-off with the release bars, SIGNOFF PASS, own checks pass; views check fails (2 scan inputs)
     - +57.2
     - 0
     - +10.0
     - \-
     - 0
     - 61,222 um2 die
   * - ``bands``
     - 12-21
     - scratch checkout of eb18f9f, scan chains in bands
     - 4
     - finish and GDS; views check PASS, clock tree check FAIL (43.9 ps)
     - +5.1
     - 0
     - +10.2
     - not kept
     - 0
     - not kept
   * - ``dbb60``
     - 12-21
     - ``bands`` with 60 um between tree cells
     - 4
     - global route
     - \-
     - \-
     - \-
     - 8 tracks on 8 edges
     - \-
     - \-
   * - ``dbb90``
     - 12-21
     - ``bands`` with 90 um between tree cells
     - 4
     - finish and GDS; clock tree check PASS (29.6 ps)
     - +45.5
     - 0
     - +10.1
     - 6 tracks on 6 edges
     - 0
     - 26,522 um2 design area
   * - ``s90``
     - 12-21
     - eb18f9f placement (slices) with 90 um between tree cells
     - 4
     - finish and GDS; clock tree check FAIL (34.5 ps)
     - +48.9
     - 0
     - +10.1
     - 5 tracks on 5 edges
     - 0
     - 26,639 um2 design area
   * - ``trim1``, ``trim3``, ``trim32``, ``size3``
     - 12-21
     - routed database of ``s90``, clock trim scripts
     - 4
     - detailed route; flow spread 41.2, 35.3, 39.5 and 34.2 ps (37.0 before)
     - +29.1 to +49.1
     - 0
     - -3.5 (FF)
     - \-
     - 0
     - \-
   * - ``gb1``, ``gb2``
     - 12-21
     - ``bands`` with a clock balance after global route
     - 4
     - global route; skew at global route 174.8 and 76.5 ps (58.4 before)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``rct1``, ``trimA``, ``trimB``
     - 12-21
     - routed database of ``pb`` rebuilt at c7fd288, router's tree repair and sizing trims
     - 4
     - detailed route; clock tree check 29.5, 29.7 and 33.2 ps at SS (29.5 before)
     - +41.8 to +43.2
     - 0
     - +5.6 (FF)
     - \-
     - 0
     - \-
   * - ``s90b``
     - 12-21
     - ``s90`` with gated branches balanced by sizes after global route, scratch checkout of c7fd288
     - 4
     - finish and GDS; clock tree check FAIL (34.7 ps)
     - +36.1
     - 0
     - +10.1
     - \-
     - 0
     - \-
   * - ``lay12``, ``gatun_sar``
     - 12-22
     - cbe64fa to b096bda (repaired RTL), flow before the clock trim
     - 3
     - finish and GDS, own checks 7 of 7, final DEF 0140656f...
     - +46.2
     - 0
     - +8.7
     - 27 in the final report
     - 0
     - 54.7% placed, 56.9% routed
   * - ``lay12``, ``gatun_sar_4bank``
     - 12-22
     - as ``lay12``
     - 4
     - finish and GDS; clock tree check FAIL (31.1 ps)
     - +51.3
     - 0
     - +9.7
     - 7 in the final report
     - 0
     - 53.5% placed
   * - ``lay12t``
     - 12-22
     - 551e60b, clock trim after detailed routing
     - 4
     - finish and GDS, own checks 7 of 7, clock tree check PASS (23.6 ps); three-bank DEF unchanged
     - +51.3
     - 0
     - +8.4
     - 7 in the final report
     - 0
     - 53.5% placed
   * - ``rec12``
     - 12-22
     - layout of ``lay12``, ``gatun_sar``
     - 3
     - sign-off of bench, size, placement, routing, power, slack, constrained, exceptions and sdc with ``--record``, 9 passed
     - +51.7
     - 0
     - +9.1
     - \-
     - \-
     - 13,151 um2 cells
   * - ``func12``
     - 12-22
     - d84ca14 to bcd4c69, sign-off of bench, coverage and mutants
     - 3, 4
     - 3 banks PASS (29 of 30, 18 of 20); 4 banks FAIL (25 of 30), then PASS after the core reset window check (26 of 30, 15 of 20)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``so_rel12``, first attempts of ``gatun_sar``
     - 12-22
     - 77dd301, 29e1eeb and 1cc3e29, clean clones, ``make level-signoff`` with ``--release``
     - 3
     - stopped after crossings FAIL (an entry that matched nothing, 77dd301); killed for lack of memory 25 min in, after crossings PASS (29e1eeb); stopped after electrical FAIL (27 scan-enable pins over the slew limit, 1cc3e29)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``so_rel12``, first attempt of ``gatun_sar_4bank``
     - 12-22
     - 1cc3e29, clean clone, ``make level-signoff`` with ``--release --record``
     - 4
     - SIGNOFF ERROR, the command takes no ``--record`` with ``--release``; own checks 7 of 7; final DEF 8f5823ad...
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``so_rel12``, ``gatun_sar``
     - 12-22
     - 58c7a9f, clean clone, ``make level-signoff`` with ``--release`` and ``check-release``
     - 3
     - whole sign-off with the release bars, SIGNOFF PASS, record 17 of 17, own checks 7 of 7, release DEF equal; views check fails (1 scan input)
     - +51.7
     - 0
     - +9.1
     - \-
     - 0
     - 13,153 um2 cells
   * - ``so_rel12``, ``gatun_sar_4bank``
     - 12-22
     - 58c7a9f, clean clone, ``make level-signoff`` with ``--record``
     - 4
     - whole sign-off, SIGNOFF PASS, own checks 7 of 7; views check fails (1 scan input)
     - +54.7
     - 0
     - +7.7
     - \-
     - 0
     - 14,752 um2 cells
   * - ``lay13a``
     - 12-22
     - c04d594 (age restart and held tick repair, first form of the epoch write)
     - 3
     - finish and GDS; floorplan check FAIL (57.5% of the L routed, bar 57%), 78,214 cells synthesized
     - +35.0
     - 0
     - +8.7
     - \-
     - 0
     - 13,432 um2 cells
   * - ``lay13b``
     - 12-22
     - 3abd286 (one epoch value), flow of 79f5fa1
     - 3, 4
     - finish and GDS; clock tree check FAIL at both levels (34.1 ps at 3 banks, 30.1 ps at 4)
     - +58.9, +42.2
     - 0
     - +7.9, +7.2
     - \-
     - 0
     - 13,078 um2 cells at 3 banks
   * - ``ck12``
     - 12-22
     - 3abd286 at 3 banks with the derivative's clock gate settings on the command line
     - 3
     - finish and GDS; clock tree check PASS (24.5 ps at SS, 23.8 ps at FF)
     - +54.5
     - 0
     - +5.4
     - \-
     - 0
     - \-
   * - ``func13``
     - 12-22
     - 3abd286, sign-off of bench, coverage and mutants
     - 3, 4
     - PASS at both levels (29 of 30 and 18 of 20; 26 of 30 and 15 of 20)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``lay13``, ``gatun_sar``
     - 12-22
     - e7e8414 (both levels with the same clock gate settings, trim in passes)
     - 3
     - finish and GDS, own checks 7 of 7 (clock tree 24.5 ps at SS), views check PASS, final DEF 29c32fbf...
     - +54.5
     - 0
     - +5.4
     - 8
     - 0
     - 54.4% placed, 56.7% routed
   * - ``lay13``, ``gatun_sar_4bank``
     - 12-22
     - as ``lay13``
     - 4
     - finish and GDS, own checks 7 of 7 (clock tree 25.8 ps at SS after two trim passes), views check PASS, final DEF d3017e69...
     - +42.2
     - 0
     - +10.1
     - 25
     - 0
     - 53.1% placed, 55.6% routed
   * - ``rec13``
     - 12-22
     - layouts of ``lay13``
     - 3, 4
     - sign-off of bench, size, placement, routing, power, slack, constrained, exceptions and sdc with ``--record``, 9 passed at each level
     - +65.4, +55.6
     - 0
     - +4.9, +10.1
     - \-
     - \-
     - 13,078 and 14,410 um2 cells
   * - ``so_rel13``, ``gatun_sar``
     - 12-22
     - 2250ffa, clean clone, ``make level-signoff`` with ``--release`` and ``check-release``
     - 3
     - whole sign-off with the release bars, SIGNOFF PASS, record 17 of 17, own checks 7 of 7, release DEF equal, views check PASS
     - +65.4
     - 0
     - +4.9
     - \-
     - 0
     - 13,078 um2 cells
   * - ``so_rel13``, ``gatun_sar_4bank``
     - 12-22
     - 2250ffa, clean clone, ``make level-signoff`` with ``--release``
     - 4
     - whole sign-off with the release bars, SIGNOFF PASS, record 17 of 17, own checks 7 of 7, views check PASS
     - +55.6
     - 0
     - +10.1
     - \-
     - 0
     - 14,410 um2 cells
   * - ``sweep14``
     - 12-22
     - ba17376 (sweep NACK delay bound of eight cycles), the simulator alone
     - 3, 4
     - sweep run seeds 1 to 48 PASS, other runs seeds 1 to 4 PASS but ``workload`` seed 3 at 3 banks (receive-rate limit); mark mutant FAIL at the check on seeds 1 to 4
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``func14``
     - 12-22
     - ba17376, sign-off of bench, coverage and mutants
     - 3, 4
     - PASS at both levels (29 of 30 and 18 of 20; 26 of 30 and 15 of 20; lines 99.8%, branches 99.6%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

The markers of run1, run5 and run6 are the router's own count after the
route. The others are from the DRC check on the final database.


Naming and logs
===============

Back-end runs are numbered in the order they were started and keep their
databases, logs and reports in ``build/backend/<run>/`` (``logs/`` and
``reports/``). A stage rerun on an earlier run's result takes a suffix
(``run4_eco``). Flow runs through the make rules are named by their result
folder, ``build/gatun_sar`` for the default of three banks,
``build/gatun_sar_banks<N>`` for another bank count and
``build/gatun_sar_backend`` for the back-end variant and
``build/gatun_sar_4bank_<trial>`` for a trial of the derivative
(``FLOW_VARIANT``), with logs in ``logs/`` and reports in ``reports/``
below it. Sign-off runs write to the
folder given to ``--out`` and leave a summary log beside it.

Everything under ``build/`` is a build product and is never committed. The
tools behind each step and their versions are given in ``tools/README.rst``.
The sign-off tool writes ``runs/signoff.csv`` itself when it is run with
``--record``.


Records
=======

Each record below covers a run or group of runs that decided something.

==================================  ==========================================
Record                              Runs
==================================  ==========================================
``synthesis_banks.rst``             units alone, synthesis at 4 and 3 banks,
                                    ``synth-units`` of 00:40
``floorplan_banks.rst``             ``gatun_sar_banks3``, ``gatun_sar_banks6``,
                                    DR-11 on the real RTL
``placement_first.rst``             ``gatun_sar`` placement and its rerun
``equivalence.rst``                 equivalence trials on ``synth.v`` and
                                    ``placed.v``
``crossings_reset_bypass.rst``      ``sdc/probe_crossings``
``route_first.rst``                 ``run1`` to ``run3``, ``run7``
``route_repair.rst``                ``run4`` to ``run7``, ``run4_eco``
``clock_tree_skew.rst``             clock tree check, ``run8`` to ``run10``,
                                    ``grid1`` to ``grid3``, ``grid_ndr``,
                                    ``ck1`` to ``ck9``, the derivative's
                                    tree trials ``s40`` to ``s45z12``,
                                    ``bands``, ``dbb60``, ``dbb90``,
                                    ``s90``, ``gb1``, ``gb2``, ``trim1``,
                                    ``trim3``, ``trim32``, ``size3``,
                                    ``rct1``, ``trimA``, ``trimB``, ``s90b``,
                                    ``lay12``, ``lay12t``
``signoff_early.rst``               early sign-off, ``so_timing``,
                                    ``so_layout_early``
``signoff_full.rst``                ``so_full1``, ``so_final``, the ECO with
                                    sign-off parasitics, ``so_grid3``,
                                    ``so_clean``, ``so_release``,
                                    ``so5``, ``so_rel11``, ``rec12``,
                                    ``so_rel12``, ``so_rel13``
``bank_loops.rst``                  freeze flow placement, ``check-banks``
``grid_ir.rst``                     ``grid1``, ``grid2``, ``grid3``
``scan_enable_slew.rst``            ``q1``
``route_markers.rst``               ``gatun_sar`` rebuild, ``markers``,
                                    ``pins_only``
``mutants_survivors.rst``           ``so_grid3``, CI function step of e754155
``function_repairs.rst``            bench cases of the four repairs,
                                    ``func12``, first attempts of
                                    ``so_rel12``
``age_restart_repair.rst``          bench cases of the age restart and
                                    held tick repairs, ``lay13a``,
                                    ``lay13b``, ``ck12``, ``lay13``,
                                    ``func13``, ``rec13``, ``sweep14``,
                                    ``func14``
``derivative_4bank.rst``            ``d4_unguided``, ``gds4_a``, ``r80``,
                                    guide trials, ``vC``, ``gds4_d``,
                                    ``gds4_e``, three-bank rebuilds,
                                    ``so4_b``, ``pb``, ``so4_c``,
                                    ``so5``, ``bands``
==================================  ==========================================
