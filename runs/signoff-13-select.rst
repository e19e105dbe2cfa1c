signoff-13: sign-off of both grades' layouts of the age-group select
=====================================================================

Whole sign-offs of the release 1.5 layouts, one at a time, each with
``--record`` because every layout figure changed. Both ran on the
development build, whose stages are stamped by the content of their inputs,
at the commits named; neither started from an empty build, and no plain or
``--release`` run followed.

1.2 GHz grade (``mdp_1200``)
----------------------------

``make signoff-1200 SIGNOFF_FLAGS=--record`` at ``5162b2c`` passed every
own check of the target (layout, route, floorplan, flow timing, stack,
four-state run, scan shift through 17 chains, IR at both loads, views and
their checks). The command then failed one group::

    FAIL  rebuilt      1 of 7 items passed, 1 s

The committed timing models and stand-alone constraints in ``views/1200/``
were still release 1.3's. The run was stopped, the new views were copied
and committed (``bb124da``), and ``signoff run signoff/mdp_1200.toml
--record`` on the same build ended in::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 279 s
    PASS  slack        69 of 69 items passed, 404 s
    PASS  ir           2 of 2 items passed, 636 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mdp_1200: 30 passed; not applicable: antenna, levels, faults, record

in 1,324 s. Figures: setup +44.18 ps and hold +9.18 ps at the worst
corners (func, SS setup; hold +22.8 ps at SS), drop VDD 2.327% at
``u_ssit.bank[4]`` and VSS 2.121% (goal 2.5%), 105.4 mW on the workload,
79,241 placed cells (64,732 synthesized), max_delays 0.833 ns, final DEF
SHA-256 ``b154fb2b...``, which the CI dry run on a clean clone of
``5162b2c`` rebuilt byte for byte.

1.067 GHz (``mdp``)
-------------------

A first ``make signoff SIGNOFF_FLAGS=--record`` at ``5162b2c`` was stopped
after the command's placement check failed::

    FAIL  placement    3 of 4 items passed, 42 s
            fail legal: check_placement: blocked layers (318): _083584_, _083585_ and 316 more

The 318 cells stood under the via stacks of the supply metal that the metal
stage had drawn after routing, at the eight M5 straps. From ``0ef3132`` on,
the stage moves them (859 cells with their neighbours) and routes their
nets again; three router calls end with 0 markers, and ``signoff run
signoff/mdp.toml --only placement`` then passed 4 of 4.

``make signoff SIGNOFF_FLAGS=--record`` at ``495d062`` passed every own
check of the target (layout, route, flow timing, floorplan, stack, four-state
run, scan shift through 17 chains, IR at both loads, views and their
checks), and the command ended in::

    PASS  placement    4 of 4 items passed, 35 s
    PASS  slack        69 of 69 items passed, 473 s
    PASS  ir           2 of 2 items passed, 650 s
    FAIL  clocks       21 of 24 items passed, 1290 s
            fail slew/func/TT: 67.989 ps (at most 60), u_lq.entry[44].u_entry.tag_q[2]$_DFFE_PP_/CLK; 1 of 9576 pins over
    SIGNOFF FAIL mdp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Figures: setup +56.18 ps and hold +7.52 ps, drop VDD 2.514% at
``clkbuf_leaf_144_clk_core`` (182.63, 2.97) and VSS 2.254%, 95.5 mW on the
workload, 83,490 placed cells (66,457 synthesized), final DEF SHA-256
``4d0959b1...``. The record check wrote the 16 figures to runs/signoff.csv.

The failing pin's leaf buffer (``clkbuf_leaf_2__010525_``, BUFx12f at
170.2, 22.1 um) drives two flops of entry 44, at 130.3 um and 208.3 um, so
the net runs 40 um each way; the flow's own reports judge clock slew only
against the Liberty limits at SS and FF, which this pin meets. A fix was
tried in the supply metal stage: a BUFx4 beside each register clock pin more
than 45 um from its leaf buffer (6 pins, the failing one among them). The
router then left 9 markers after three calls, so the change was not kept and
the layout above stands. The miss is listed in signoff/pending. The next
step is to bound the leaf nets' span in the clock tree stage, where the tree
is built and hold is repaired after it, rather than after routing.

Not run: a clean-checkout run with an empty build, plain runs that compare
the new records, and ``--release`` runs of either configuration.
