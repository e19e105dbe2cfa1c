ECO on the parasitics of sign-off
=================================

The ECO stage repairs the routed database on the parasitics that a sign-off
run extracted from it. The two SPEF files of the slow and fast corners are
copied into ``build/flow/eco_parasitics`` together with the checksum of the
routed database they belong to, and the stage uses them only while that
database stands. Without them it only reports, because the estimates on
global routes read setup 60 to 80 ps worse than sign-off on this design
(route-03: -7 ps against +56.6 ps, route-07: -16.9 ps against +65 ps). A first
trial that repaired on those estimates resized 9,770 cells and took up the
wires of 10,087 nets, and was stopped.

On route-07 the stage read the same figures as sign-off::

    before the ECO: setup 65.4 ps, hold -2.1 ps, slew violations 4

It removed the fillers, sized cells and swapped thresholds for setup, added
hold buffers with a 5 ps margin, locked every cell it had not touched while
legalizing, took up the wires of the 52 nets whose cells had changed, and
routed again. The router left 60 violations after its first call and none
after its second, so the stage calls it again while that gains, as the
routing stage does.

=================================  ===============  ===============
Figure (sign-off)                  route-07         route-07 + ECO
=================================  ===============  ===============
setup, func, SS (ps)               +65              passes
hold, func, FF (ps)                -2.2             passes
pins over the slew limit, SS       4                4
worst slew (ps)                    378              665
router violations                  0                0
cells resized / added              0                9 / 189
=================================  ===============  ===============

The hold buffers stand beside their sinks at the end of long nets, and two
of them were then driven with 600 to 665 ps edges. The stage now repairs slew
once more after hold repair. That version of the stage has run only on a
database that needed no repair (route-08), so its repair branch is not yet
seen with the second slew pass.
