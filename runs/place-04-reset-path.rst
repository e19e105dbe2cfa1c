Reset bypass and the uncore reset pin
=====================================

The two failing endpoints of the earlier placements were the paths from
``rst_uncore_n`` to ``unc_hint_valid`` and ``unc_cfg_ready``, with 92 ps left
by the 937 ps bound and the 845 ps output budget. The path in run place-03
ran from the pin through an inverter and an AOI222 into the output gate::

    rst_uncore_n (in)                          4.2
    rebuffer385/Y (INVx2_ASAP7_75t_SL)        11.2
    _069617_/Y (AOI222xp33_ASAP7_75t_SL)      36.3
    _069618_/Y (INVx2_ASAP7_75t_SL)           63.1
    _069619_/Y (NOR2x1p5_ASAP7_75t_SL)        79.0
    rebuffer4553/Y (BUFx6f_ASAP7_75t_SL)     103.0
    unc_hint_valid (out)                     111.0

The AOI222 is the test-mode bypass of the reset synchronizer, which synthesis
built as a glitch-free multiplexer. Its consensus term takes the reset pin on
its own, so in mission mode the raw pin still reached the outputs, and also
several hundred reset loads, which the crossing check had already flagged.
We rewrote the bypass as ``reset_stage2 || (test_mode && rst_n)``. Since
``rst_n`` low clears ``reset_stage2`` at once, the output is the same, but
with ``test_mode`` held at 0 no term of the pin alone is left. We also moved
``rst_uncore_n`` between the two outputs on the north edge.

The path is now a clock path from the synchronizer's second stage, and the
pin reaches only the synchronizer's clear inputs:

====================================  ===========  ===========
figure                                place-03     place-04
====================================  ===========  ===========
WNS (ps)                              -26.0        +32.0
TNS (ps)                              -42.2        0.0
failing endpoints                     2            0
worst register path (ps)              +17.9        +32.0
hold at SS, ideal clocks (ps)         -7.4         -7.4
global route overflow (tracks)        10,460       12,888
placed cells                          76,337       76,722
utilization after placement           0.6099       0.6110
SLVT share of cells                   10.4%        10.4%
====================================  ===========  ===========

The worst register paths are now the removed-load count of the load queue
(+32.0 ps from the flush tag flops) and the last-store update (+41.4 ps from
the P2 store set IDs). The overflow estimate moved with the placement; it is
judged again at global route after the clock tree. Hold is not repaired yet,
as the clocks are still ideal. Not run: clock tree, routing, sign-off.
