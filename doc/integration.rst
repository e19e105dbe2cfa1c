Integration notes
=================

Seven-layer stack
-----------------

``mdp`` is routed on M1 to M7 only, and the supply is fed at points on M7.
The ASAP7 kit describes nine metal layers and a pad layer, so before the
floorplan we derive a reduced copy of the kit's technology files with
``scripts/setup_stack.py``. The placer, the router, the parasitic estimates
and the GDS stream then see no layer above M7. Any block that is closed on a
shorter stack of the same kit can call the script as it is and name its own
top layer.

The script reads five files from the kit's platform folder and writes a
copy of each, less every routing and cut layer above the top layer and
everything that names one. All that is kept is copied byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - kit file
     - output
     - removed with the top at M7
   * - ``lef/asap7_tech_1x_201209.lef``
     - ``asap7_tech_7m.lef``
     - layers V7, M8, V8, M9, V9 and Pad, vias VIA78, VIA89 and VIA9Pad,
       via rules M8_M7, M9_M8 and Pad_M9
   * - ``setRC.tcl``
     - ``setRC.tcl``
     - the ``set_layer_rc`` lines of V7 and V8
   * - ``openRoad/make_tracks.tcl``
     - ``make_tracks.tcl``
     - the ``make_tracks`` lines of M8, M9 and Pad
   * - ``KLayout/asap7.lyt``
     - ``KLayout/asap7.lyt``
     - the nine layer-map entries of M8, M9 and V7 to V9, the three
       connections through V7, V8 and V9, and the symbols of V7, M8, V8, M9
       and V9
   * - ``KLayout/asap7.lyp``
     - ``KLayout/asap7.lyp``
     - the 19 entries on GDS layers 75, 80, 85, 90 and 95

A layer is removed when it is a routing or cut layer that follows the top
layer in the technology LEF, which lists its layers from the bottom up. A
VIA or VIARULE block goes when one of its ``LAYER`` statements names a
removed layer, and a Tcl line goes when its ``set_layer_rc`` or
``make_tracks`` does. In the layer properties an entry goes when its source
is on the GDS layer of a removed layer. The output LEF is named after the
number of routing layers it keeps (``asap7_tech_5m.lef`` for a top at M5).

Calling the script
~~~~~~~~~~~~~~~~~~

::

    python3 scripts/setup_stack.py --kit $FLOW_HOME/platforms/asap7 --out build/platform [--top LAYER]

===============  ============================================================
argument         meaning
===============  ============================================================
``--kit DIR``    the kit's platform folder (required)
``--out DIR``    folder for the five outputs, made if missing (required)
``--top LAYER``  top routing layer to keep, M7 when not given
===============  ============================================================

Our flow calls it from the ``platform`` target with ``--kit
$(KIT_DIR) --out build/platform``. Another block can do the same from its
own make rule, for example::

    $(PLATFORM_DIR)/asap7_tech_6m.lef: scripts/setup_stack.py
    	python3 scripts/setup_stack.py --kit $(FLOW_HOME)/platforms/asap7 \
    	  --out $(PLATFORM_DIR) --top M6

``--help`` lists the inputs, outputs, removals and exit status. On success
the script prints one line per file with what it removed. It derives all
five files before it writes any, so a kit it cannot strip leaves the output
folder as it was. A failure prints one line on standard error that names the
file and the layer or line involved.

======  ====================================================================
status  meaning
======  ====================================================================
0       the five files are written
1       a kit file is missing or unreadable, or an output cannot be written
2       bad arguments, or a top layer that is not a routing layer of the kit
3       something the script cannot classify: a layer without a known type,
        a non-stack layer above the top, a via naming an unknown layer, a
        Tcl line naming a layer of the wrong kind, a malformed layer-map
        entry, or a removed layer still named after stripping
4       nothing to remove from one of the five files
======  ====================================================================

We ran the script and the test below on the installed kit for every top
from M1 to M8, and each passed. A top of M9 stops with status 4, because
``setRC.tcl`` holds no value for V9 or Pad. Note that the ``<lef-files>`` entry of the derived
``.lyt`` still names the kit's nine-layer LEF. ``scripts/stream_gds.py``
hands KLayout the LEF files itself, and a block that reads DEF through the
``.lyt`` must do the same.

Test
~~~~

``scripts/check_stack.py`` compares the derived folder with the kit it came
from. It shares no code with the set-up script and works out on its own
which layers, vias and lines must go. It fails unless exactly those are gone
and everything else is unchanged, text for text after whitespace is
normalised. Every kept layer, via, via rule, property, spacing table and
site is compared, and so are the LEF's header statements, units and property
definitions, the order of its blocks, every other line of the two Tcl files
and every other element of the two KLayout files.

The check reads every block of both LEFs statement by statement. A block or
statement it has no reader for (such as a ``NONDEFAULTRULE``), a statement
without its semicolon, a Tcl line other than a comment, ``set_layer_rc``,
``set_wire_rc`` or ``make_tracks``, a KLayout file that is not well-formed
XML, or a missing file is a miss, never a pass. LEF comments are not
compared. The kit's technology LEF has no ``SITE`` block (the site is in the
cell LEFs, which the script does not touch), so the check prints a note
instead of a site comparison.

==============================  ============================================
target                          what it runs
==============================  ============================================
``make check-stack``            the check on ``build/platform``, top M7
``make check-stack-bad-case``   the check on a copy of ``build/platform``
                                with the M7 ``SPACING`` widened from 0.032
                                to 0.036 um by ``tests/cases/stack_bad_m7.py``.
                                The target passes only if the check fails
                                with that one miss and names M7.
==============================  ============================================

The bad case must print this miss::

    FAIL every kept layer unchanged (24; 1 differ, first LAYER M7: 'SPACING 0.032 ;' is 'SPACING 0.036 ;' in the stack)
