tapir_fbc run 18: port buffers in their ports' strips, the route and the ECO round on the mended RTL
====================================================================================================

Run top-17 laid the top out on the RTL of commit 5da1df6 as far as its
global route, which overflowed 1,270 times against run top-12's 248 on
the old RTL (runs/tapir_fbc_17_reset_stages.rst). That record put the
difference down to where global placement's routability loop stopped.
This run found the cause beneath it, and lays the top out from
placement to its ECO round with the fix.

The cause
---------

The half-perimeter wire of each placement's nets, grouped by the driving
cell's unit (an ``openroad`` script over ``3_place.odb``, run top-17
against the placement of the old RTL built beside it in
/var/cache/tapir-fbc/ab):

.. list-table::
   :header-rows: 1

   * - Nets driven by
     - old RTL (um)
     - run top-17 (um)
   * - output port buffers (``output*``)
     - 41,085
     - 106,870
   * - ports, to their input buffers
     - 11,433
     - 45,788
   * - input port buffers (``input*``)
     - 9,923
     - 38,801
   * - the placement's repair buffers (``wire*``)
     - 386,282
     - 444,190
   * - every net
     - 893,155
     - 1,125,227

Two thirds of the difference lie on the nets of the port buffers. After
global placement (``3_3_place_gp.odb``), 1,396 of the 2,015 signal ports
were more than 50 um from the farthest cell on their net in run top-17,
against 249 in the old RTL's placement: the sum of those distances was
167,189 um against 59,916 um.

The stock global placement stage inserts the port buffers (``RSZ-0027``,
``RSZ-0028``: 486 input and 1,490 output buffers), after the floorplan has
put the units' cells into the strips' groups (``strips.tcl``). The buffers
then belong to no group, and global placement spreads them with the top's
own free cells. Where they end up depends on how the placement's routability
loop runs. That loop is the only difference between the two placements,
and its weighted congestion (1.16 to 1.33, with 65% of the tiles over
capacity in its estimate, most of them over the partitions, where no cell
can move) does not settle on one answer.

The fix (commit 3138abf)
------------------------

The top has its own place script (``flow/tapir_fbc/run_place.tcl``).
``port_groups.tcl`` inserts the port buffers there, ahead of global
placement, with the platform's barred cells set first. Each buffer joins
the group of the strip whose region holds its port, within 2 um. The
strips' regions are released before detailed placement, as they were
(``strips_release.tcl``). ``FLW-0986``: strip_north 327, strip_south 136,
strip_east 999, strip_northeast 464; 50 ports beside no strip (the west
edge between the partition rows) keep their buffers free.

The routability loop was left on. A trial with it off as well
(``GPL_ROUTABILITY_DRIVEN=0``, built in /var/cache/tapir-fbc/vB from the
same floorplan) met setup better in the clock tree stage's repair, but
was worse at global route, where the choice is made:

.. list-table::
   :header-rows: 1

   * - From the same floorplan
     - run top-17
     - port groups, loop off (vB)
     - port groups, loop on (this run)
   * - ports over 50 um from their net's farthest cell, after global placement
     - 1,396
     - 85
     - 134
   * - legalized HPWL, end of the placement stage
     - 1,125,565 um
     - 877,941 um
     - 852,523 um
   * - clock tree stage's repair: setup (flow's constraints), hold
     - −124.3 ps, +5.0 ps
     - −62.7 ps, +5.0 ps
     - −82.3 ps, −0.6 ps
   * - hold buffers
     - 3,815
     - 3,896
     - 3,941
   * - global route overflows
     - 1,270 (M6 785)
     - 312 (M4 119, M7 125, M6 27)
     - 273 (M4 105, M7 127, M5 21, M6 16)
   * - global route wire
     - 1,335,955 um
     - 1,039,023 um
     - 1,022,216 um
   * - setup / hold, func, after global route (``5_1_grt_timing.rpt``)
     - not kept
     - −68.0 / −111.1 ps
     - −22.5 / −54.4 ps

Run top-12 on the old RTL gave 248 overflows and 1,052,906 um. In this run
the routability loop again went back to its first round's placement
(``GPL-0089``). With the buffers held in their strips, that no longer
costs the port nets their length.

.. image:: img/tapir_fbc_18_grt.png
   :width: 800

Run top-18 after global route (``5_1_grt.odb``,
``scripts/flow/picture_run.tcl``). White marks are the gcells left over
capacity: on the rows' north edges, as in run top-12. The cluster down
``u_dec0``'s east edge in run top-17 is gone.

Checks on this placement and tree
---------------------------------

- ``scripts/flow/check_targets tapir_fbc --odb .../3_place.odb``: 17
  passed, 0 failed. The chains are 3,125, 3,125, 3,126 and 82 flops long.
- ``signoff run signoff/tapir_fbc.toml --early .../3_place.odb``
  (build/signoff/t18_early): lock, placement, constrained, exceptions and
  sdc pass, with 45,874 timed endpoints.
- The logic comparison of the tree against placement: ``LOGIC COMPARE
  PASS: 62219 pins alike``.
- At the clock tree, on placement estimates: 43,697 standard cells (9,561
  sequential), 7,711.6 um2, SLVT 5.3%, 72% utilization.
- The scan shift simulation on the tree's netlist (``make
  scan-shift-tapir_fbc SCAN_TOP_NETLIST=build/scan/t18/4_cts.v
  SCAN_WORK=build/scan/t18``, the netlist written from ``4_cts.odb`` by
  ``write_verilog``): ``SCAN SHIFT PASS: 36 chains``, 3,326 cycles from
  two seeds in 632 s.

The route
---------

``make TOP_PARTITION= tapir_fbc-final`` (from 02:24, twelve threads):
the detailed route took 107 minutes (``5_2_route.log``, 22.9 GB at its
peak) and the final report and GDS a few more. Violations by round:
13,979, 1,780, 1,153, 90, 56, 56, 48, 42, 42, 38, then 38 to the end of
the sixteenth round; 933,383 um of wire (run top-12: 36 violations).
The 38 (``5_route_drc.rpt``) are 37 shorts and one M6 spacing, all at the
partitions' edges: 32 at the west column's east edges (x 224 to 226 um)
and 6 at the east column's west edges (x 238 to 239 um), 20 of them on
M6. As in runs top-12 to top-16, they lie where nets drop to M6 onto the
partition's obstruction and pins.

.. image:: img/tapir_fbc_18_route.png
   :width: 800

Run top-18 after its route (``6_final.odb``,
``scripts/flow/picture_run.tcl``). The router's 38 violations are too
small to show.

Sign-off on the route, before the ECO round
-------------------------------------------

``signoff run signoff/tapir_fbc.toml -D stage=6_final --only
parasitics,corners,power,ir,slack,clocks,electrical,equiv,structure -j 4
--out build/signoff/t18_route`` (15 minutes, beside the ECO round's
repair). A run with ``--only`` is not a sign-off. It gave no verdict
(``SIGNOFF FAIL`` for the clocks check, which was not on the pending list).

.. list-table::
   :header-rows: 1

   * - Check
     - result on ``6_final``
   * - structure, equivalence, parasitics, corners
     - pass
   * - power
     - pass, 241.5 mW (226.5 mW of it the eight partitions; the top's cells
       15.0 mW, clock 7.1 mW)
   * - slack
     - setup at SS −101.4 ps (74 of 21,426 endpoints; the worst is
       ``u_return.g_column[0].data[55]`` to ``u_dec6/rt_data[55]``, with
       346.7 ps in the last repeater ``wire2360`` behind a 636 ps input
       slew), met at TT (+37.3 ps) and FF (+99.3 ps); hold −59.8 ps at
       SS, −56.3 ps at TT and −63.0 ps at FF in func (1,046 endpoints at
       FF, the worst inside ``u_reg_block``), and the same in shift;
       removal −11.0 to −13.8 ps in shift on the reset synchronizers
   * - electrical
     - slew over 320 ps on 349 pins at SS, 64 at TT and 54 at FF (worst
       ``wire2360/A`` 636.3 ps)
   * - clocks
     - fails: port register skew 128.1 ps at SS (17 of 1,933 port
       registers; the limit is 46.9 ps), 110.7 ps at TT, 101.4 ps at FF,
       all on ``u_arbiter.u_ar_slice`` and the links
   * - ir
     - the ``tool:`` row: VDD 3.07% at ``u_dec2``'s centre node, VSS 2.77%
       at ``u_dec3``'s, as with every earlier layout

The IR stand-in on the routed top
---------------------------------

``scripts/ir/spread --odb build/flow/tapir_fbc/results/6_final.odb --top
build/signoff/t18_route --fbc_dec build/signoff/fbc_dec --out
build/ir_spread/t18_route``. The top's own cells draw their sign-off
power from that run's power files, and each partition draws its 28.31 mW
through the top's landings in the shares of its own sign-off's solution.
The total is 242.0 mW.

.. list-table::
   :header-rows: 1

   * - Net
     - drop
     - worst node
   * - VDD
     - 1.37% (9.61 mV), passes
     - (254.43, 213.59) um, over ``u_dec2``'s west end
   * - VSS
     - 1.87% (13.10 mV), passes
     - (20.36, 217.52) um, over ``u_dec3``'s SRAMs at the west edge

Both lie within the top's 2.0% share. The top's cells add little at the
worst node: on the placement with the partitions alone, VSS was 1.86% at
the same node (run top-17). The bad input, each partition at one landing
(``make check-spread-bad`` with the same files,
build/ir_spread/t18_route_bad), fails on both nets: VDD 10.81% and VSS
9.79%.
