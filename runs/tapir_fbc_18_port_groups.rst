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

The ECO round
-------------

The round is one stage on the main route (``make TOP_PARTITION= -o
tapir_fbc-final tapir_fbc-eco``, flow variant ``round``, from 04:24). Its
repair (``build/flow/tapir_fbc/7_round.log``, ten threads, beside the
sign-off run above) read the route's extraction (setup −101.44 ps and hold
−63.03 ps on the flow's constraints with the resets' release) and made:

- clock moves (``port_clock.tcl``): 16 clock gates and 16 port register
  leaves moved to tree nets of the right arrival; 4 gates and 23 leaves
  had none near enough (the links of rows 2 and 3, up to 122.9 ps late);
- clock fixes (``clock_fix.tcl``): 2 register clock buffers and 97 delay
  buffers on early port registers. ``FLW-0936`` lists 56 port registers
  that are late and that a delay buffer cannot help: the link slices'
  valid flops, 39 to 123 ps late, and 40 of the W slice's data flops, 39
  to 43 ps late;
- input buffers moved to their ports: ``axi_wready``'s ``input316`` (158.6
  um) and ``pix_ready[6]``'s ``hold8387`` (21.2 um);
- the repair: 915 buffers on 630 nets for 654 slew and 9 capacitance
  violations, 89 resizes for setup (``RSZ-0062``: not all repaired), 3,147
  hold buffers on 1,758 endpoints;
- threshold swaps: 67 cells on the worst paths of 22 endpoints;
- after it, on the route's extraction with the touched nets' old
  parasitics: setup −66.19 ps, hold +9.16 ps; 7,132 nets lose their wires.

Its route (``7_round_route.log``, twelve threads, eight rounds) has 7,446
touched nets, 8,442 scan-pin nets within 3 um of them and 12 nets with a
V6 via just inside a partition's edge (``FLW-0994``, ``FLW-0917``,
``FLW-0918``). The first round took 40 minutes and left 26,639
violations, twice the main route's first round. Violations by round:
26,639, 1,889, 1,128, 151, 88, 46, 46, 39; 94 minutes, 26.7 GB at its peak;
939,443 um of wire. The 39 (``eco_route_drc.rpt``) are 26 shorts, 12 V6 cut
shorts and one M6 spacing, all at the partitions' east and west edges
(31 at x 224 to 226 um, 8 at x 238 to 239 um). The 12 V6 cuts lie on the
stage's V6 blockage inside the edges, which is taken out after the route
(``FLW-0922``). The flow's final report and GDS followed, and the result is
published as ``7_eco``.

.. image:: img/tapir_fbc_18_eco.png
   :width: 800

Run top-18 after its ECO round (``7_eco.odb``,
``scripts/flow/picture_run.tcl``).

Sign-off on the ECO round's layout
----------------------------------

``signoff run signoff/tapir_fbc.toml --only
parasitics,corners,power,ir,slack,clocks,electrical,equiv,structure -j 8
--out build/signoff/t18_eco`` on ``7_eco`` (no verdict, since ``--only``
was given). At the clock tree's report of the stage
(``7_eco_timing.rpt``): 47,856 standard cells (9,561 sequential), 8,016.3
um2, SLVT 5.5%, 72% utilization.

.. list-table::
   :header-rows: 1

   * - Check
     - route, before the round (``t18_route``)
     - after the round (``t18_eco``)
   * - setup, func, SS
     - −101.4 ps, 74 endpoints
     - −191.0 ps, 79 endpoints (by 3.763 ns in all)
   * - hold, func, FF
     - −63.0 ps, 1,046 endpoints
     - −59.3 ps, 336 endpoints
   * - hold, func, SS / TT
     - −59.8 / −56.3 ps
     - −14.6 / −40.2 ps
   * - removal, shift
     - −13.8 ps (4 endpoints)
     - met
   * - slew over 320 ps, SS / TT / FF
     - 349 / 64 / 54 pins, worst 636.3 ps
     - 140 / 82 / 70 pins, worst 748.2 ps (``wire3706/A``)
   * - port register skew, SS / TT / FF
     - 128.1 / 110.7 / 101.4 ps (17, 16, 16 registers)
     - 129.5 / 109.6 / 98.7 ps (64, 12, 12 registers; the worst
       ``g_link[6].u_slice.skid_valid``)
   * - clock slew, TT
     - 67.2 ps, 2 pins
     - 63.5 ps, 1 pin (``g_cfg[6].u_cfg_slice.south_rvalid``)
   * - structure, equivalence, parasitics, corners, power
     - pass
     - pass
   * - router violations
     - 38
     - 39

The round repaired hold on most endpoints, the removal misses, and 60% of
the slew pins, but setup at SS got worse. The worst path
(``timing/func/SS/setup.rpt``) is again a return trunk from
``u_return.g_column[0]`` into ``u_dec6/rt_data[253]``. The round's slew
repair put ``wire12396``, a BUFx2, in the middle of the trunk's long wire.
It drives 65.4 fF with a 432 ps edge, and the BUFx16f after it then takes
360.2 ps. The hold misses left are on paths out of a partition: the worst
is ``u_dec2/cfg_rdata[15]`` into ``g_cfg[2].u_cfg_slice.south_rdata[15]``,
−59.3 ps at FF. The round's own estimate after its repair read −66.19 ps
of setup and +9.16 ps of hold. Both gaps have one cause, traced below
(Why the round misread its repair).

Power is 241.7 mW (241.5 mW before the round). The IR stand-in on
``7_eco`` with this run's power files (``scripts/ir/spread --odb
build/flow/tapir_fbc/results/7_eco.odb --top build/signoff/t18_eco``,
build/ir_spread/t18_eco) gives the same as on the route: VDD 1.37% (9.61
mV) and VSS 1.87% (13.10 mV), at the same nodes, within the top's 2.0%.
Sign-off's own ir check reads VDD 3.07% and VSS 2.77% at the partitions'
centre nodes, as before (the ``tool:`` row).

Why the round misread its repair
--------------------------------

Trials in ``openroad`` on the round's result (``round/6_final.odb`` with
its extraction, loaded as ``eco_load.tcl`` loads a round's source, with
the flow's two corners and the release constraints):

- loaded as it is, the session reads −191.01 ps of setup and −59.28 ps of
  hold, sign-off's figures, and the path into ``u_dec2``'s stage reads
  −59.28 ps at the fast corner with the fast corner alone loaded too, so
  the partition's views and the two-corner session agree with sign-off;
- ``repair_design`` as the round runs it, with no estimate source set
  (``EST-0027``): the session then reads −66.79 ps. The nets whose pins it
  changed lost their extracted parasitics and got none: 989 drivers
  without parasitics after it, against 778 before, and 170 partly
  without. The timer saw the trunk's new BUFx2 without its wire;
- the same with ``est::set_parasitics_src placement`` first: 778 drivers
  without parasitics before and after (the changed nets are estimated
  from their placement), the trunk's ``wire12396`` sized to a BUFx4 with a
  new BUFx16f after it, that path +40.19 ps, and the session's worst
  −65.01 ps, on ``axi_wready`` into the W slice's gate enables;
- ``repair_timing`` on a routed block switches to the detailed router's
  source, which estimates a changed net from its global route: with that,
  the setup repair stopped on ``GRT-0703`` (a guide that misses a pin),
  and ``repair_design`` with that source on ``RSZ-0074``. With the
  placement source kept, the setup repair took the worst slack from
  −65.0 to −79.0 ps in 14 resizes, and the hold repair found 774
  endpoints and mended them with 771 buffers (+10.01 ps).

So the round repaired hold on estimates that left out the wires of the
nets that its clock moves and slew repair had changed, and the hold
repair's buffers sit where those estimates put the misses. ``eco.tcl``
now sets the estimate source when ``ECO_PARASITICS`` is given, estimates
the clock nets that the moves change before the next step reads their
arrivals, and keeps that source through ``repair_timing``; its setup
repair can be left out (``ECO_SETUP_REPAIR=0``). The first round stays
as it ran, without them.

Sign-off on the first round's layout, whole
-------------------------------------------

``signoff run signoff/tapir_fbc.toml -j 8 --out build/signoff/t18_whole``
on the first round's ``7_eco``, from 07:06, 1 h 48 min (the deck 6,486
s of it), beside the second round below. It printed ``SIGNOFF FAIL
tapir_fbc (not signed off): 23 passed; failed: record; open: routing, ir,
lvs, slack, clocks, electrical``.

- Pass: lock, design, bench, coverage, mutants (survivors 95 and 98 in
  the control set), gatesim (20 of 20), size, equiv, rtl, structure,
  crossings, placement, macros, grid, power, drc (the deck on 368 of the
  die's 1,836 windows), corners, parasitics, sdc, constrained,
  exceptions, levels and goals.
- Fail: record. runs/signoff.csv still held run top-15's figures (setup
  −3.9 ps, hold −15.8 ps, 991,565 um, 8,348.7 um2); the second round's
  whole run below records its own.
- Open, with the figures of the ``--only`` run above: slack, clocks,
  electrical, and the ``tool:`` row of ir.
- lvs: 8 shorts, traced in the GDS. One joins VSS,
  ``g_link[1].u_slice.in_data[118]``, ``in_data[127]`` and ``net3784``,
  through a V6 via of ``net3800`` at (225.040, 287.184) um, 1.14 um inside
  ``u_dec1``'s east edge (226.176 um), just beyond the round's 1.0 um V6
  blockage, onto the partition's VSS on M6. The others are link and trunk
  nets on M6 at x 226.2 to 226.3 um, just outside the west column's east
  edges, and ``net2530`` into ``u_dec4`` at x 238.4 um.
- routing: 0 opens of 49,366 signal nets, nothing above M7, and the same
  places: 18 M6 shorts, 2 each on M2 to M5 (two nets over ``u_dec1`` and
  ``u_dec4`` at their edges) and one M6 spacing.

The second ECO round
--------------------

The second round (flow variant ``round2``, ``make TOP_PARTITION=
tapir_fbc-eco-round2-repair`` and ``tapir_fbc-eco-round2-route``, from
07:37) runs ``eco.tcl`` on the first round's route with its settings,
``ECO_PARASITICS=placement`` and ``ECO_SETUP_REPAIR=0``. Its repair
(``build/flow/tapir_fbc/7_round2.log``, ten threads) read −191.01 ps and
−59.28 ps on loading, sign-off's figures, and made:

- clock moves: 8 gates (among them ``g_cfg[2]``'s answer gate, back
  from the net that the first round gave it, and the arbiter's request
  gates, 56 to 57 ps late) and 8 leaves; 3 gates and 11 leaves had no net
  of the right arrival within reach, among them the link slices' valid
  flops' leaves, 47 to 132 ps late (Port register skew below);
- one register clock buffer (``clock_local_2``, for ``g_cfg[6]``'s
  ``south_rvalid``, 68.4 ps at the slow corner) and 55 delay buffers on
  early port registers;
- the repair: 241 buffers on 206 nets and 78 resizes for 208 slew
  violations, and 923 hold buffers on 801 endpoints; the estimate then
  read −65.15 ps and +10.01 ps;
- threshold swaps: 41 cells on the worst paths of 22 endpoints; after
  them −54.37 ps and +6.69 ps. 2,375 nets lose their wires.

Its route (twelve threads, eight rounds, beside the whole sign-off run
above until 08:54) had 2,501 touched nets and 7,356 scan-pin nets within
3 um of them. Violations by round: 19,946, 1,251, 741, 148, 108, 91, 53,
50; it ended at 09:53 with its final report and GDS. Publishing it
(``make tapir_fbc-eco``) then started the second round's stage again,
since its stamp had never been written, and the stage's repair empties
the variant's folder first: the routed result was gone before sign-off
read it. The repair ran again to the same database (2,375 nets, the same
file size), and the route was started again at 10:51, at the same thread
count.

The second start's route gave the same violation counts, round by
round, up to its eighth round (…, 53, 50) by 12:22. The machine that held
the build folder was then shut down, before the route's results were
published or read by sign-off, and the build folder went with it. No
sign-off run has judged the second round, and its figures above are the
flow's own estimates. Every result of this run has to be built again from
the repository; that starts with the partition, from an empty build
folder (``make fbc_dec-views``).

Not run
-------

The scan shift simulation on the first round's ``7_eco.v`` (``make
scan-shift-tapir_fbc SCAN_WORK=build/scan/t18_eco``) gives ``SCAN SHIFT
PASS: 36 chains``.

Not run on either round's layout: flat timing (``make flat-timing``). Not
run on the second round's route: sign-off, the scan shift simulation and
the IR stand-in.
