============================
Router markers at the notch
============================

.. sectnum::

The router's own check on the final database of ``build/gatun_sar``
(commit ed70f49, the flow of grid3) reported 389 markers, which sign-off's
routing check does not count. The same check on the grid-stage database
(``2_5_grid.odb``) already gave the same 389, so every marker came from
the floorplan, the pins and the macro placement, and none from routing.
Run ``markers`` removed them at their causes.


Classes
=======

The table gives the markers of the baseline's ``final_drc.rpt`` by class.

=====================================================  ==================  =====  =====
Class                                                  Rule                Layer  Count
=====================================================  ==================  =====  =====
``pd_`` pin end on the notch obstruction (y = 81.0)    Short               M5     194
``pd_`` pin end on the notch obstruction (y = 81.0)    EOL spacing         M5     194
Send tables 0.04 um apart (x = 71.15)                  Metal Spacing       M4     1
Supply shapes ending on the notch edges                \-                  \-     0
=====================================================  ==================  =====  =====

Each pin gave one short and one end-of-line marker, for example::

   violation type: Short
   	srcs: net:pd_data[0] obstruction:
   	bbox = (204.6720, 80.9990) - (204.6960, 81.0010) on Layer M5
   violation type: Lef58SpacingEndOfLine
   	srcs: net:pd_data[0] obstruction:
   	bbox = (204.6320, 81.0000) - (204.7360, 81.0000) on Layer M5
   violation type: Metal Spacing
   	srcs: inst:u_send_intake.g_table\[0\]... inst:u_send_intake.g_table\[1\]...
   	bbox = (71.1520, 77.7120) - (71.1920, 161.7120) on Layer M4

The supply shapes that earlier records list at the notch gave no marker.
The M7 straps of the south-east leg end at y = 80.928 um, which is the
wide-metal spacing of 0.072 um below the notch, and the M5 straps end at
y = 80.483 um. The M1 and M2 rails stop 0.27 um short of the notch's west
edge.


Cause and fix
=============

Notch pins
----------

The polygon floorplan blocks the notch with one obstruction a layer, from
M1 to M7 and on the base layers, starting at x = 194.4 um and y = 81 um.
The ``pd_`` pins are M5 shapes 0.024 um by 0.096 um whose ends lie on
y = 81 um, so each pin touched the M5 obstruction. The checker reads that
contact as a short and as an end-of-line gap of zero. The pins cannot move
inward, because the abstract's pins must touch their edge.

``flow/pins.tcl`` now replaces the M5 notch obstruction, once the pins are
placed, by one that starts 0.072 um above the edge and a strip 0.072 um
high along the edge. The strip is opened over every ``pd_`` pin, 0.072 um
to each side. The clearance is M5's spacing for wide shapes, read from the
technology. The obstruction is found by query, and the stage stops if it
is not found exactly once.

Clearances were tried on the grid database first:

=========================  =================================================
Clearance above the edge   Markers of the check
=========================  =================================================
0 (as built)               389
1 nm                       194 EOL spacing, 195 Metal Spacing
24 to 71 nm                195 Metal Spacing (194 pins, the send tables)
72 nm                      1 (send tables)
=========================  =================================================

A first version moved the whole M5 obstruction up by 0.072 um. Its final
database was clean, but the router then ended 30 M5 wires 60 nm below the
notch (y = 80.94 um), closer to the neighbouring block than the wide-metal
spacing. The opening is therefore limited to the pins, so that every other
M5 wire keeps 0.072 um from the notch.

Send tables
-----------

``flow/macros.tcl`` snapped the west send table down to the 0.048 um grid
beside the mirrored east table, which left 0.04 um between them. Both
carry M4 up to their facing edges, and M4 needs 0.072 um there. The west
table is now placed M4's wide-metal spacing further west before the snap.
It moves from x = 54.432 um to 54.384 um, and the gap becomes 0.088 um,
which the floorplan check still takes as abutting (up to 0.1 um).


Figures
=======

The table compares the baseline with run ``markers``. Both were built
from commit ed70f49. Run ``markers`` was built from an export of that
commit with the two scripts above, so that no other uncommitted change
entered it. Slack is in ps, hold at FF unless marked.

==============================================  ============  ============
Figure                                          baseline      markers
==============================================  ============  ============
router markers, final database                  389           0
of these: ``pd_`` short and EOL spacing         388           0
of these: send tables, M4                       1             0
router markers, detailed route                  389           0
setup WNS, func at SS                           +50.3         +52.3
setup TNS, func at SS                           0             0
hold WNS, func at FF                            +7.1          +8.6
hold WNS, func at SS                            +24.0         +20.1
overflow after global route (edges)             12            16
edges in the first repair round's report        7             11
wiring faults                                   0             0
design area (um2)                               23,240        23,106
==============================================  ============  ============

No overflowed edge was short of tracks in either run. The final check of
run ``markers`` reads::

   [INFO DRT-9903] check_drc: 0 violations.
   finish: 0 router violations
   route: 0 wiring faults


Checks
======

The project's own checks on run ``markers`` passed for the floorplan,
straps (M7 16.3 %, M6 7.7 %), layers, Vt share, scan shift and the reset
X check. The clock tree check failed, as it does on the baseline. Its
figures differ from run to run, as the table shows.

==========================================  ==========  ==========  ==========
Clock tree check, ``core_clk``              baseline    markers     pins_only
==========================================  ==========  ==========  ==========
skew at SS (ps, limit 30)                   41.1        50.5        35.3
skew at FF (ps)                             29.7        35.8        26.9
mean insertion at SS (ps, limit 360)        371.7       352.0       293.5
setup WNS, func at SS, flow (ps)            +50.3       +52.3       +33.7
router markers, final database              389         0           1
==========================================  ==========  ==========  ==========

Run ``pins_only`` was built from a second export with the change of
``flow/pins.tcl`` alone. The send tables stood where the baseline has
them and kept their one marker.

The sign-off configuration names the files of ``build/gatun_sar`` and has
no variable for a variant. Its placement, grid, routing and slack checks
were therefore run in the export, where ``build/gatun_sar`` pointed at the
results of run ``markers``. All four passed (4, 7, 6 and 39 items), with
a worst setup slack of +62.8 ps and a worst hold slack of +8.3 ps::

   PASS  placement    4 of 4 items passed, 59 s
   PASS  grid         7 of 7 items passed, 786 s
   PASS  routing      6 of 6 items passed, 1142 s
   PASS  slack        39 of 39 items passed, 1203 s

The kit's KLayout deck was run on a strip of each GDS, x = 194 to 324 um
and y = 80.6 to 81.4 um, which holds every ``pd_`` pin. Neither strip had
an M5 item at the pin ends (y = 80.9 to 81.0). The other items of the
strips lie on cells cut at the strip's edges, or at the same places in
both GDS files (48 V4.M5.AUX.2 at y = 80.72 um in each).


Open points
===========

A new session that reads ``final.def`` puts the notch obstruction back
from the die polygon on every layer. The router's check then reports the
388 pin markers again, although the DEF holds the opened blockages, and
nothing else (389 for the baseline's DEF). Only the database that the
flow writes is free of them.

The clock tree figures of the three runs spread by 15 ps of skew and
78 ps of mean insertion, although none of them changed the clock tree.
Run ``pins_only`` did not move a macro either. Whether the skew of run
``markers`` comes from its placement or from the spread between runs was
not traced.

The hand-off views were not rebuilt on run ``markers``, so the abstract
and its check were not run on the opened obstruction.
