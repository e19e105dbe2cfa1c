Layout picture legend
=====================

``runs/layout.png`` shows the final layout of the flow at the current commit.
``make runs/layout.png`` draws it with ``scripts/unit_picture.py`` from the
final DEF, and the script prints the counts below. Each placed cell is filled
in the colour of its group, the SRAMs are dark, and the M6 and M7 supply
straps are thin light blue and light red lines. Fill, tap and decap cells are
neither drawn nor counted.

A cell named under a top-level instance of ``mdp`` belongs to that unit. A
cell outside the units that drives a clock net is part of the clock tree.
Every other cell takes the unit that most of the input pins it drives belong
to, repeated through chains of buffers and logic, and a cell whose fan-out
reaches no unit takes the unit of its drivers. This places the repair, hold,
slew and port buffers, the tie cells, the buffers of the scan-enable and
reset nets and the logic that synthesis named without its unit. Note that
logic between two units therefore shows in the colour of the unit it feeds.

=========================  ============  =======  ======  ========================================================================================
colour                     RGB             cells    area  shows
=========================  ============  =======  ======  ========================================================================================
``u_issue``                230,159,0       1,231    1.7%  issue port flops and load-queue occupancy
``u_predict``              86,180,233      4,449    5.1%  prediction pipeline from P0 to P4
``u_ssit``                 153,153,51        815    0.9%  store-set table logic around its eight regfiles
``u_lfst``                 0,158,115      17,963   21.2%  last-store table in flops
``u_lq``                   213,94,0       41,624   55.8%  load queue and its address compare
``u_lq_ram``               136,34,85         650    0.6%  logic around the two load-queue regfiles
``u_violation``            204,121,167     6,004    7.2%  violation select from V0 to V4
``u_train``                240,228,66        870    1.0%  store-set training and violation count
``u_region``               0,114,178         958    1.1%  region table, hints and configuration registers
``u_uncore``               120,60,160      1,641    3.7%  uncore link and its two asynchronous FIFOs
``u_core_reset_sync``      68,170,153         11    0.0%  reset synchronizer of ``clk_core``
``u_uncore_reset_sync``    51,34,136          10    0.0%  reset synchronizer of ``clk_uncore``
clock tree                 0,0,0           1,063    1.8%  clock buffers, also behind the clock gates and at the SRAMs
top level                  221,204,119        15    0.0%  tie cell and port buffers of the 14 bits of ``unc_hint_data`` that ``u_uncore`` ties low
SRAM macros                60,60,60           14          the eight store-set, two load-queue and four region RAMs
grey                       150,150,150         0    0.0%  cells that no rule places
=========================  ============  =======  ======  ========================================================================================

The area column is the share of the placed standard-cell area (9,098 um2),
and the SRAMs take a further 5,618 um2. Grey stays at 0.0%, against the
script's default limit of 5% (``--max-grey``).
