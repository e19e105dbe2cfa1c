Regfile pin edges on the M5 tracks
==================================

After route-04 the first two store-set units still carried about 300 router
markers on each pin edge, while the third unit, with the same macros, the
same channel and the same pins, had none. Their wiring in the DEF shows the
difference. In the third unit the router leaves each pin on M4 and climbs to
M5 one or two tracks out in the halo::

    M4 ( 88862 10572 ) ( 90909 * )

In the first unit an M5 track falls inside the pin, 2 nm from the macro edge,
so the router drops its M4-M5 via onto the pin itself and pads the M4 for
minimum area::

    M4 ( 11436 10572 ) RECT ( 11 -12 61 12 )
    M4 ( 11436 10572 ) VIA45

That M4 comes within 23 nm of the regfile's own VDD and VSS stripes, which
start 48 nm inside the edge, and breaks corner, end-of-line and metal spacing
at every such pin. Over all ten regfile edges the clean ones had the M5 track
14 nm inside the east pin edge of an MY macro, or 6 nm outside the west pin
edge of an R0 macro. The floorplan now shifts each regfile unit by whole
sites, under half a micron, until both of its pin edges sit at those offsets.

=====================================  ==========  ==========
Router markers at the pin edges        route-04    route-06
=====================================  ==========  ==========
store-set unit 1, x = 10..30 um        about 600   49
store-set unit 2, x = 60..70 um        about 300   58
after the last router call, die        2,072       2,504
=====================================  ==========  ==========

The pin edges are now nearly clean, but the total did not fall. The markers
left are M6 shorts over the fourth store-set unit and the load-queue RAM and
M2 and M4 spacing at the inner corner of the L, and that crowding came out
worse in this run: the second round of repair on global routes took setup
from -51.9 to -104.1 ps and hold from -4.5 to -24.9 ps on the estimates, and
the buffers it added sit in the crowded column. The crowding over the macros
is left for the next round of floorplan work.
