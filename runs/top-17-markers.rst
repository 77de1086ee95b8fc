Run top-17: check_drc markers on the routed top
===============================================

The top of run top-17 is routed by ``detailed_route`` in ``flow/top/route.tcl`` and routed again in three ECO
rounds, and each of them ended with 0 violations. A ``check_drc`` of our own on the saved databases, over
x 60 to 130 um and y 90 to 120 um, still found markers (minimum width, spacing and end-of-line rules) that
moved with the gcell grid, while the kit's DRC deck passed the GDS (run top-17, section Sign-off). We traced
them on the final database ``build/bfe_top/6_final.odb`` and on ``build/bfe_top/bfe_top.gds``. Nothing in the
flow was changed or built again.

The markers are not in the layout. They come from the way ``check_drc`` cuts the die into blocks, and no fix
in ``flow/top/route.tcl`` or the ECO scripts is needed.

How check_drc looks at the die
------------------------------

In this OpenROAD build (26Q2) the command is ``drt::check_drc``. ``help check_drc`` finds nothing because the
command lives in the ``drt`` namespace, and its procedure takes three options only:

- ``-box {x1 y1 x2 y2}`` in database units (1000 per um). Markers whose box meets it are reported.
- ``-output_file`` names the text report, and is required.
- ``-marker_name`` names the marker category written into the database.

The thread count comes from ``set_thread_count`` (4 here). The gcell grid is the database's own, the one
global routing stored (0.570 um), and our script replaces it for a second size.

The checker cuts the die into blocks of 7 x 7 gcells from the grid origin. A block is checked when its box
widened by 0.5 um meets ``-box``. It then loads every shape whose bounding box touches the block widened by
4.0 um, and its markers are kept wherever they lie in ``-box``, out to that outer edge. Both margins were
measured, not read from the source, which is not installed:

- Over x 69 to 74 um, the markers at y 103.75 um appear when ``-box`` starts at y 100.2 um and vanish when
  it starts at 100.3 um, so they come from the block below, whose widened box ends at 100.25 um.
- Moving the grid origin one nanometre at a time (below) puts that block's outer edge at 103.750 um, which is
  99.75 um plus 4.0 um.

A via is loaded whole when its box reaches over the outer edge, while the wire segment under it is left out
when its box stops 1 to 3 nm short. Vias are taller or wider than the wire because of their pads on the
other layer, so this happens at line ends and at the router's patches. The block then checks a lone via pad
or a lone patch, and reports gaps, narrow pieces and corners that the layout does not have.

The window
----------

``make top-drc-window`` runs ``scripts/drc_window.tcl`` on 6_final.odb over x 70 to 80 um, y 100 to 108 um at
the router's grid and at 2.428 um (17/7 um, the size that gives the 20 markers of run top-17), and
``scripts/drc_window.py`` on the same window of the GDS::

   DRC_WINDOW router gcell 0.570 um markers 6
   DRC_WINDOW g2.428 gcell 2.428 um markers 2
   time 68.17 s, peak memory 6535656 kB
   DRC_WINDOW_GDS 8 markers, 0 found in the layout

The shapes behind each marker come from the database (wires and vias from the wire, patches from
``6_final.def``, written with it), in ``build/checks/drc_window/markers.rpt``. The GDS side merges each layer
around the marker and measures it (``gds_markers.rpt``). Boxes are in um, and the outer edge is the nearest
edge of a block's loading box, with its distance from the marker.

======  ===============  =====  =============================  ========================  ==================  =========================================  ====
Grid    Rule             Layer  Marker box                     Nets                      Outer edge          In the GDS                                 Deck
======  ===============  =====  =============================  ========================  ==================  =========================================  ====
router  Metal Spacing    M2     71.231 103.752 71.239 103.770  ``_00742_``               y 103.750 (2 nm)    one polygon 71.203 to 71.267, 18 nm wide   none
router  Lef58EolKeepOut  M2     71.231 103.752 71.239 103.770  ``_00742_``               y 103.750 (2 nm)    as above                                   none
router  Lef58EolKeepOut  M2     71.231 103.752 71.239 103.752  ``_00742_``               y 103.750 (2 nm)    lower side of the same polygon             none
router  Lef58EolKeepOut  M2     71.231 103.770 71.239 103.770  ``_00742_``               y 103.750 (20 nm)   upper side of the same polygon             none
router  Corner Spacing   M3     71.802 105.161 71.820 105.163  ``_00795_``, ``_06807_``  x 71.810 (inside)   side by side, 18 nm apart, overlap 185 nm  none
router  Corner Spacing   M3     75.798 100.301 75.816 100.315  ``_05852_``, ``net7921``  x 75.800 (inside)   side by side, 18 nm apart, overlap 1 nm    none
2.428   Min Width        M3     77.616 105.970 77.634 105.979  ``_08241_``               y 105.976 (inside)  18 nm wide, on to y 108.324                none
2.428   Lef58EolKeepOut  M3     77.598 105.971 77.616 105.971  ``_04873_``, ``_08241_``  y 105.976 (5 nm)    side by side, 18 nm apart, overlap 1 nm    none
======  ===============  =====  =============================  ========================  ==================  =========================================  ====

What each block saw:

- ``_00742_`` has a VIA12 at x 71.217 and a VIA23 at x 71.253, joined by the M2 wire 71.208 to 71.262 at
  y 103.752 to 103.770. The via boxes start at y 103.750 and 103.747 (their M1 and M3 pads), the wire at
  103.752. The block whose edge is at 103.750 loads both vias and not the wire, and sees two M2 pads 8 nm
  apart.
- ``_00795_`` runs on M3 at x 71.784 to 71.802 past y 105.163, where a VIA34 sits. Its 40 nm M4 pad reaches
  x 71.813, over the edge at 71.810, and the M3 wire does not. The lone M3 pad has a corner 18 nm across and
  2 nm above the line end of ``_06807_`` on the next track, which breaks the 20 nm corner spacing rule of the
  technology LEF.
- ``net7921`` ends in a VIA23 and a router patch that lifts its line end to y 100.316, 1 nm past the start of
  ``_05852_`` at 100.315 on the next track. The patch makes the two ends a side-by-side pair at the track
  spacing instead of a corner pair. The block with its edge at x 75.800 loads the via (box to 75.803) but not
  the patch or the wire (to 75.798), and sees corners 18 nm and 14 nm apart.
- ``_08241_`` has a patch of 18 x 9 nm (y 105.970 to 105.979) under a VIA34 pad, again 1 nm past the end of
  ``_04873_`` on the next track. The block with its edge at y 105.976 loads the patch but not the via (box
  from 105.979), so the patch alone is 9 nm wide, and its side falls in the keep-out of ``_04873_``'s line
  end.

Moving the grid
---------------

The same script with the grid origin moved in y, over a narrow box at each pair of markers
(``DRC_WINDOW="71 98 71.5 106" DRC_WINDOW_GCELLS="router:0:-3 ... router:0:3"``, then
``"77.5 101 77.8 106.1"`` with 2.428 um and shifts of -8 to +4 nm)::

   DRC_WINDOW router_x0y-1 gcell 0.570 um markers 0
   DRC_WINDOW router gcell 0.570 um markers 4
   DRC_WINDOW router_x0y1 gcell 0.570 um markers 4
   DRC_WINDOW router_x0y2 gcell 0.570 um markers 0

   DRC_WINDOW g2.428_x0y-7 gcell 2.428 um markers 0
   DRC_WINDOW g2.428_x0y-6 gcell 2.428 um markers 2
   DRC_WINDOW g2.428 gcell 2.428 um markers 2
   DRC_WINDOW g2.428_x0y2 gcell 2.428 um markers 2
   DRC_WINDOW g2.428_x0y3 gcell 2.428 um markers 0

The markers are there at every tested shift that puts the outer edge between the via's or patch's box and the
wire's box (y 103.750 to 103.751, and 105.970 to 105.978), and at none that makes the edge touch the wire or
miss the via.

The counts over the whole region change with the gcell size because the edges move with it. Each marker
needs an edge within a few nanometres of a via, patch or line end, and smaller blocks give more edges:

==========  =======
Gcell (um)  Markers
==========  =======
0.570       76
1.000       4
2.000       0
2.428       20
3.000       0
==========  =======

Every one of the 100 markers at 0.570, 1.000 and 2.428 um lies within 32 nm of an outer edge. They are on
M2 to M5, not only M1 to M3. These region runs were sessions of our own on a copy of the database without
the guides and without the instances and power boxes more than 10 um outside the region, because the full database needs 12 GB for
a box this size. At 0.570 um the copy gave the same 76 markers as the full database.

The kit's deck
--------------

The script runs the kit's deck, ``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``, with ``threads(4)`` on a clip
of the GDS 1 um larger than the window. Sign-off's ``build/signoff/bfe_top/drc/deck.drc`` holds the same
rules, with the tiling, deep mode, thread and log lines taken out. Inside the window the deck reports M1.S.2
(10, written under a blank name by the kit), M1.S.6 (5), M4.S.5 (28), M5.S.5 (2) and V1.S.4 (7). None of
them is on M2 or M3 or within 100 nm of a marker. The deck has no end-of-line rule, and its width and
spacing rules see continuous 18 nm wires at the 18 nm track spacing.

``make top-drc-window-fault`` cuts the 8 nm of M2 under the first marker out of the clip. The deck then
reports M2.S.2 and M2.S.6 there (and V1.M2.EN.2), the measurement finds an 8 nm gap, and the script fails::

   DRC_WINDOW_GDS 8 markers, 4 found in the layout

Proposal
--------

- No change to ``flow/top/route.tcl`` or the ECO scripts. The patches that show up in the markers are the
  router's own fix for corner spacing, and the layout is clean at them.
- A ``check_drc`` marker should be confirmed at a second grid origin, for example 0.1 um away in x and y,
  before it is taken as a layout error. A real violation does not move with the grid, while these markers
  are gone once their edge moves by a few nanometres.

Not checked
-----------

- Only the window x 70 to 80, y 100 to 108 um was traced shape by shape and run through the deck. The other
  markers of the region were compared with the block edges by position only.
- The databases of the routing stage and the first two ECO rounds (13, 10 and 20 markers) were not opened
  again.
- The 1 nm overlaps that the router's patches make are accepted by the technology LEF's rules as the router
  reads them and by the kit's deck. Whether a real process would accept them is outside what this kit can
  tell.
- The 4.0 um and 0.5 um margins are measured on this build. Another OpenROAD build may use other values, and
  ``outer_margin`` in ``scripts/drc_window.tcl`` would then give the wrong nearest edge, though the markers
  and the GDS side would still be right.
