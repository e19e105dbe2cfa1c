First routes and the crowded lower leg
======================================

The first global route of the clock-tree database (route-01) ended with
17,477 tracks over the adjusted capacity, none of them on an edge without a
free track, and with 11% of the die asking for more than detailed routing
can fill::

    Total          2925414       1375153           47.01%            10 / 10 / 17477
    [INFO GRT-9011] Tightest area (128.8, 59.3) (131.1, 61.6) um: 137% of what detailed routing can fill

Usage over the whole die is only 47%. Every track of overflow lies in one
column of the lower leg, from x = 100 to 200 um, over its full height. M6
takes half of it and M4 and M2 most of the rest. Below y = 36 um that column
holds the fourth store-set unit and the load-queue RAM unit, whose blockages
cover M1 to M4, so only M6 runs east and west over them, beside the supply
straps. Above them sits the load-queue CAM with the store-address broadcast.
Half of the overflow comes from nets shorter than 8 um. The nets of the
longest spans were the gated clocks of the load-queue entries (117 to 150 um),
which led to the clock gate move of place-05.

Two ideas were judged on global routes of the same database and dropped:

================================================  ==========  =====================
Trial                                             overflow    tightest area
================================================  ==========  =====================
as run                                            17,749      138%
adjustment 0.10 on M5 to M7 in place of 0.25      6,057       135%
clock nets free to use M2 to M7                   17,824      136%
================================================  ==========  =====================

The lower adjustment only moves the yardstick, since the share of the die
above what detailed routing can fill stayed at 11 to 12%. The clock layers
cost nothing measurable, so the clock nets keep to M5 and M6.

Setup slack fell from +96 ps on placement estimates to -209 ps on the
global routes. The worst paths are the violation select (``u_lq.head_q`` to
``u_violation.v2_tag_q``), the CAM compare into ``u_lq.lq_match_q`` and the
write data of the load-queue RAM, where small cells now drive routed wires of
11 fF with 240 to 330 ps edges. The route stage therefore repairs twice on
global routes before detailed routing. In route-02 that took setup from
-345.6 to -105.8 and then -56.1 ps, and hold from -20.1 to +3.4 ps.

Route-01 was stopped in detailed routing, at 7,207 violations after four
iterations, because its timing was far from met. Route-02 ran to the end of
the router's own attempt in 4.5 minutes and left 2,961 violations::

    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (4554 to 3373 in 16 passes).
    Cure: fewer wires over blocks (most over u_lq_ram.bank\[0\].u_ram.u_macro)

The markers sit at the pin edges of store-set units 1 and 2 (M4 spacing to
the regfiles' own supply pins), over the load-queue RAM (M6 shorts) and at
the inner corner of the L (M2 and M4). Route-02 then stopped at the filler
step, because rows that hold SLVT cells need SLVT fillers, which the list now
has.
