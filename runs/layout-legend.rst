Layout picture legend
=====================

``runs/layout.png`` shows the final layout of the 1.067 GHz flow at the current commit.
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
``u_issue``                230,159,0       1,022    1.5%   issue port flops and load-queue occupancy
``u_predict``              86,180,233      4,382    4.7%   prediction pipeline from P0 to P4
``u_ssit``                 153,153,51        694    0.7%   store-set table logic around its eight regfiles
``u_lfst``                 0,158,115      18,166   19.8%   last-store table in flops
``u_lq``                   213,94,0       48,049   58.5%   load queue and its address compare
``u_lq_ram``               136,34,85         907    0.7%   logic around the two load-queue regfiles
``u_violation``            204,121,167     6,071    6.8%   violation select from V0 to V4
``u_train``                240,228,66        921    1.0%   store-set training and violation count
``u_region``               0,114,178       1,052    1.1%   region table, hints and configuration registers
``u_uncore``               120,60,160      1,640    3.4%   uncore link and its two asynchronous FIFOs
``u_core_reset_sync``      68,170,153         10    0.0%   reset synchronizer of ``clk_core``
``u_uncore_reset_sync``    51,34,136          11    0.0%   reset synchronizer of ``clk_uncore``
clock tree                 0,0,0           1,179    1.9%   clock buffers, also behind the clock gates and at the SRAMs
top level                  221,204,119        15    0.0%  tie cell and port buffers of the 14 bits of ``unc_hint_data`` that ``u_uncore`` ties low
SRAM macros                60,60,60           14          the eight store-set, two load-queue and four region RAMs
grey                       150,150,150         0    0.0%  cells that no rule places
=========================  ============  =======  ======  ========================================================================================

The area column is the share of the placed standard-cell area (9,806 um2),
and the SRAMs take a further 5,618 um2. Grey stays at 0.0%, against the
script's default limit of 5% (``--max-grey``).
