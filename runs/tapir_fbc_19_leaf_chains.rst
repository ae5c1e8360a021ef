tapir_fbc run 19: late register leaves on chains of their own, edge strips in the main route, one ECO round
===========================================================================================================

Run top-18's layout and build folder were lost with the machine that held
them (runs/tapir_fbc_18_port_groups.rst), so every level is built again
from the repository, in an empty build folder (/var/cache/tapir-fbc/build).
This run does so with three changes to the top's flow (commit 1b06ee1),
each aimed at a miss that run top-18's whole sign-off traced:

- the tree stage hangs each late register leaf on a repeater chain of its
  own (``flow/tapir_fbc/leaf_chain.tcl``, called from ``clock.tcl``), for
  port register skew (129.5 ps against the limit of 46.9 ps on the link
  slices' valid flops);
- the main route closes M7 and V6 2.0 um inside every partition's east
  and west edges, from the global route to the end of the detailed route
  (``config_route.mk``), and the ECO route's V6 blockage is 2.0 um wide
  too, for the LVS shorts at those edges (8, one of them to VSS);
- the ECO round is one round, with the nets that it changes estimated
  from their placement and no setup repair (``ECO_PARASITICS=placement``,
  ``ECO_SETUP_REPAIR=0``), for the repair that read its changed nets
  without their wires (setup −191.0 ps and hold −59.3 ps at sign-off).

The trial on the partition's early views
----------------------------------------

The partition's clock tree database was built first (``make
fbc_dec-views`` from 14:30; its stages up to the tree took 5 minutes),
and the top was laid out against the views written from it (``make
TOP_PARTITION=fbc_dec-early-views TOP_THREADS=6 tapir_fbc-cts``, then
``tapir_fbc-grt``), while the partition went on to its route. These views
carry the partition's ports, size and abstract, but a clock latency of
the tree stage, so the figures below judge the flow's changes, not the
layout: the top is laid out again on the routed partition's views.

Cause. An ``openroad`` session on the trial's first ``4_cts.odb``
(without the chains), placement estimates, slow corner:

- ``g_link[6].u_slice.skid_valid`` clocks 150.8 ps after the registers'
  mean (693.4 ps). Its leaf, ``clkbuf_leaf_45_clk_core_regs`` at
  (477.8, 48.6) um in the east strip, takes its clock from
  ``clkbuf_2_0_1_clk_core_regs`` at (226.3, 180.6) um in the centre
  channel, through the repeaters ``max_length7725``, ``wire7724`` at
  (287.0, 96.9) and ``wire7721`` at (387.2, 26.5), by way of the south
  strip: 18.5, 83.8, 69.7 and 56.1 ps, and the leaf's input arrives at
  854.6 ps against 673 to 747 ps at the register tree's other leaves in
  the north strip.
- The leaves of the east strip (41, 42, 44, 45) read 698.5, 741.0, 754.3
  and 854.6 ps at their inputs, and those of the south strip (46, 49, 50,
  51) 820.3 to 897.9 ps.
- ``clock_report.tcl`` (``4_cts_clock.rpt``): 10 of 1,930 port registers
  beyond 46.9 ps of the mean at SS, the worst +150.8 ps; 4 at FF, +122.1
  ps; insertion spread 355.4 ps at SS.

First fix and what it showed. ``port_clock_chain`` chained only the
leaves that hold a port register beyond 30 ps of the mean: 6 chains, and
no port register beyond the limit (worst +35.1 ps at SS). But the worst
setup path went from −109.2 ps to −148.3 ps: ``u_reset.east_rst_n``, a
reset stage clocked 154 ps after the mean on a south strip leaf, into the
link slices' ``out_valid``, which now clock on time. The stage's total
negative slack fell from −12,486 ps to −2,554 ps.

The fix. ``port_clock_chain`` also chains each leaf whose registers clock
more than 30 ps late on their own mean, port registers or not. For each
such leaf it takes the net of the same branch (below the same clock gate,
or below the register tree's root buffer, ``clkbuf_regs_*``) whose
arrival plus 0.5 ps a micron of Manhattan distance comes nearest the
leaf's target without passing it, puts BUFx12f repeaters at most 60 um
apart along x, then y, and adds BUFx4 delay buffers at the chain's head
while the leaf clocks more than 12 ps early (``FLW-0963``, ``FLW-0965``
in ``4_1_cts.log``). On the trial: 19 leaves of the register tree and
one of the W slice's gated leaves chained, with 1 to 7 repeaters; three
gated leaves, 30.5 to 35.5 ps late, found no earlier net of their
branch (``FLW-0962``); each chained leaf's registers ended within −12.5
and +17.8 ps of the mean on the estimate.

.. list-table::
   :header-rows: 1

   * - Tree stage, trial (``4_cts``, placement estimates)
     - without chains
     - port register leaves only
     - every late leaf
   * - port registers beyond 46.9 ps, SS / FF
     - 10 / 4 (+150.8 ps)
     - 0 / 0 (+35.1 ps)
     - 0 / 0 (+35.1 ps)
   * - register insertion delay spread, SS / FF
     - 355.4 / 276.4 ps
     - 328.2 / 252.0 ps
     - 182.4 / 134.8 ps
   * - setup at SS, worst / total
     - −109.2 / −12,485.8 ps
     - −148.3 / −2,554.1 ps
     - −50.8 / −213.4 ps
   * - hold, worst / total
     - −4.7 / −283.6 ps
     - −3.9 / −189.9 ps
     - −4.6 / −245.4 ps

The worst setup path left is ``axi_wready`` into the W slice's skid gate
enable, which the ECO round's gate moves serve. The clock-tree stage's
logic check passes (``LOGIC COMPARE PASS: 62219 pins alike``).

Global route of the trial with the 2.0 um edge strips (``FLW-0925``: 32
obstructions on V6 and M7): 173 overflows (146 of them on M7) and
986,683 um, setup −14.9 ps and hold −65.4 ps on global-route estimates
(``5_1_grt_timing.rpt``). Run top-18, on the routed partition's views,
without chains and strips: 273 overflows and 1,022,216 um. No global
route without the strips ran on the trial, so the two changes are not
told apart there. The detailed route of the trial did not run.

.. image:: img/tapir_fbc_19_trial_grt.png

The trial's global route (``5_1_grt.odb``).

The layout on the routed partition
----------------------------------

The partition first, from the empty build folder (``make fbc_dec-views``,
14:30 to 16:39, at the pinned thread counts: synthesis to the tree 5
minutes, the detailed route 38 minutes, the two ECO rounds 39 and 31
minutes, the views at 16:39; stamps in build/flow/stamps). Its GDS (``views/fbc_dec.gds``) has the same size as
the clean checkout's (53,790,908 bytes, runs/clean_checkout_01.rst). Its
whole sign-off, ``signoff run signoff/fbc_dec.toml -j 6 --out
build/signoff/fbc_dec`` (16:45 to 16:59): ``SIGNOFF PASS fbc_dec: 29
passed``, and its ``record`` check passes, 18 of 18 items, so its
figures equal run dec-10's in runs/signoff.csv (setup +13.56 ps, hold
+8.89 ps, 28.31 mW, 275,740 um).

Then the top, from synthesis, on those views (``make tapir_fbc-eco`` from
16:44, the top's stamps cleared first so that no stage stands on the
early views; eight threads to global route, twelve for the detailed
route; synthesis to the global route from 16:44 to 17:08).

Tree stage (``4_1_cts.log``, placement estimates): the register tree
delayed by 7 buffers as before (``FLW-0975``: registers at 692.2 ps at
SS, the partitions' registers at 705.1 ps on the mean), and 11 leaves
chained (``FLW-0963``), among them the east strip's four port register
leaves (40, 42, 43 and 44, 68.0 to 136.8 ps late, 5 to 6 repeaters over
254 to 344 um) and the south strip's (47 to 49, 37.8 to 100.0 ps late);
four gated leaves of the writer's beat slot and the W slice, 30.1 to
35.7 ps late, found no earlier net of their branch (``FLW-0962``).

.. list-table::
   :header-rows: 1

   * - Top on the routed partition's views
     - run top-18
     - this run
   * - tree stage's own repair: setup (flow's constraints), hold
     - −82.3 ps, −0.6 ps
     - −63.8 ps (5 endpoints, the W slice's skid gate enable), +5.0 ps
   * - hold buffers in the tree stage
     - 3,941
     - 3,696
   * - port registers beyond 46.9 ps, SS / FF (``4_cts_clock.rpt``)
     - not recorded
     - 0 / 0 (worst +38.4 ps and +27.8 ps, ``u_write.u_w_slice.out_data[26]``)
   * - register insertion spread, SS / FF
     - not recorded
     - 203.6 / 149.4 ps
   * - ``4_cts`` report at SS: setup worst / total, hold worst / total
     - not recorded
     - −46.7 / −141.7 ps, −6.9 / −360.8 ps
   * - global route overflows
     - 273 (M4 105, M7 127, M5 21, M6 16)
     - 302 (M7 151, M4 96, M6 27, M5 23, M3 5)
   * - global route wire
     - 1,022,216 um
     - 1,026,676 um
   * - setup, hold on global-route estimates
     - not recorded
     - +45.1 ps, −54.3 ps (``5_1_grt_timing.rpt``)

The clock-tree stage's logic check passes (``LOGIC COMPARE PASS: 62219
pins alike``). The global route's edge strips took 29 overflows more than
run top-18's route without them, 24 of them on M7.

The detailed route (twelve threads, 17:09 to 17:49, ``5_2_route.log``):
violations by round 14,093, 1,972, 1,260, 57, 23, 23, 20, then 20 to the
sixteenth round; 934,068 um of wire and 492,751 vias; 19.5 GB at its
peak. Run top-18's route left 38 after sixteen rounds in 107 minutes,
with 933,383 um. The 20 left (``5_route_drc.rpt``) are all shorts, in
stacks from M2 to M6 at three places: two at u_dec1's east edge (x 223.2
to 226.2 um, y 287.5 and 291.6 um) and one at u_dec0's west edge (x 238.2
to 240.9 um, y 287.7 to 291.6 um), where a net runs on M6 up to 3.0 um
inside the partition's edge, over its supply straps (sign-off's routing
check below places their V6 vias). The strips came out after the route
(``FLW-0922``: 32 obstructions). The final report and GDS were written
at 17:54.

.. image:: img/tapir_fbc_19_route.png

The routed top (``6_final.odb``) before the ECO round.

The flow's report on the route's extraction (``6_final_timing.rpt``,
``6_final_clock.rpt``, slow corner unless named): setup −36.7 ps (−195.2
ps in all), hold −65.4 ps (−6,180.7 ps in all); port registers beyond
46.9 ps of the mean: 11 at SS (worst +87.2 ps, ``u_write.axi_bready``)
and 7 at FF (+68.7 ps); insertion spread 300.3 ps at SS.

The ECO round
-------------

The first attempt stopped before its repair. ``eco.tcl`` moved 15 leaves
and the clock gates, found no loop (``FLW-0989``), and then crashed with a
segmentation fault in ``est::EstimateParasitics::computeAverageCutResistance``,
called from ``est::estimate_parasitic_net`` (``7_round.log``), the
estimate of the nets that the moves change. A session on ``6_final``
alone (``eco_load``, the incremental global route started,
``est::set_parasitics_src placement``) estimated
``clknet_2_3_1_clk_core_regs`` and ``net7764`` and crashed the same way on
``clknet_leaf_38_clk_core_regs``, with nothing edited, so the crash
belongs to that call on some nets of this database, not to the moves.
Two more sessions, each estimating the nets named in turn:
``clknet_leaf_38_clk_core_regs`` crashed at once, and
``clknet_leaf_1_clk_core`` passed where ``clknet_leaf_0_clk_core_regs``
then crashed. The two leaves that crash both carry an
``INVx4_ASAP7_75t_SL`` among their loads, and register clock pins
(``SDFHx1_ASAP7_75t_L``); the three nets that passed carry neither, only
buffer inputs (``clknet_leaf_1_clk_core`` also a clock gate's clock
pin). A later probe (below) moved ``g_link[0].u_slice.out_valid``'s clock
pin onto ``net7766``, a repeater net with only buffer pins, and the
estimate of that net crashed the same way: so the inverter is not the
cause, and a register's clock pin is the common factor of every crash
seen. The block's routing layers are set (M2 to M7, M8 after the
incremental global route starts), so the layers that the function looks
up exist. The function's source was read in a public copy of OpenROAD,
not in this build's. The cause is not known.

``eco.tcl`` leaves a changed net with an inverter among its loads
unestimated and names it (``FLW-0959``; commit c46337f). On this run the
moves changed no net with register clock pins and no inverter, so the
round runs; a move onto a leaf without an inverter would crash it, and
the test should be a register clock pin. The timer sees a net so left
without its wire.

Round A: commit c0637b9
~~~~~~~~~~~~~~~~~~~~~~~

``make TOP_PARTITION= tapir_fbc-eco`` (ten threads for the repair,
twelve for the route), repair 19:52 to 19:57, route to 20:47, final
report and GDS to 20:53 (the logs, the reports and the databases are
kept in ``build/flow/tapir_fbc/round_c0637b9``). The route's V6 edge
blockage was 3.5 um wide.

- clock moves: 6 gates (among them ``g_cfg[2]``'s answer gate, 64.5 ps
  late on its registers, and the register block's response gate) and 15
  leaves; 3 gates and 20 leaves had no net of the right arrival within
  reach, among them ``g_link[7]``'s main clock leaves, 35.8 to 42.3 ps
  late; one changed net left unestimated,
  ``clknet_4_13_0_g_link[6].u_slice.main_clock``;
- one register clock buffer (``g_cfg[6].u_cfg_slice.reset_n``, 78.7 ps
  at the slow corner), 26 delay buffers on early port registers of
  ``g_link[7]``; five port registers late beyond a delay buffer's reach
  (``FLW-0936``): ``u_write.axi_bready`` 88.7 ps, the valid flops of
  ``g_link[0]`` and ``g_link[1]`` 50.6 to 51.4 ps;
- ``axi_wready``'s input buffer moved 158.8 um to its port;
- the repair: 978 buffers on 633 nets and 58 resizes for 666 slew and 11
  capacitance violations, 1,029 hold buffers on 1,266 endpoints; the
  estimate then read −34.78 ps and +10.01 ps;
- threshold swaps: 31 cells on the worst paths of 13 endpoints; after
  them −34.78 ps and +5.44 ps;
- route: 4,502 touched nets, 8,497 scan-pin nets within 3 um of the
  touched cells, and 3 nets with a V6 via in the 3.5 um edge blockage
  (``net2583``, ``net3792``, ``net5952``); violations 25,407, 1,670, 960,
  104, 90, 66, 66 and 42 after the eight rounds, 47 minutes; 952,764 um
  of wire and 521,592 vias.

The flow's report on the result (``7_eco_timing.rpt``, extracted, slow
corner) read setup −360.7 ps (18 paths in the report's list) and hold
−60.6 ps. The worst path runs from ``u_return.g_column[0].data[253]``
into ``u_dec6``'s ``rt_data[253]``: the slew repair had put a BUFx16f
(``wire12241``) beside ``wire2954``, the driver of the trunk's wire over
the east column, and its new net (``net12240``, to ``wire2953`` at
(287.8, 182.5) um, 158 um south) took 352.6 ps of wire with 1,060.5 ps of
slew at its end. In the database that net has 257 M3 and 156 M4 wire
segments and 10 on M7, where the net it replaced had 15 on M7 (and 138 on
M3): the route took it down the centre channel on low metal. The same
happened on ``u_dec6``'s ``rt_hdr`` (``wire12240``), and the 18 failing
paths all pass through one of eight repair buffers (``wire12239`` to
``wire12251``, ``wire12402``, ``wire12403``). Run top-18's round had done
the same with a BUFx2 (``wire12396``).

The route left 42 violations (``eco_route_drc.rpt``): ``net2583``,
``net3792`` and ``net5952`` are back on the partitions' straps as the
main route left them, each with its V6 via on the blockage, and four new
nets of the repair (``net12247``, ``net12293``, ``net12295``,
``net12297``, on ``g_link[1]`` and ``g_link[3]`` data) short the same way
at ``u_dec1``'s and ``u_dec3``'s east edges. A picture of the place in
the result (``u_dec1``'s east edge to ``u_dec0``'s west edge, y 280 to
296 um, M6 and up) shows the centre channel's M7 tracks full of vertical
wires, and the three nets jogging on M6 over the partitions' edges.

.. image:: img/tapir_fbc_19_round_a_edge.png

Round A's result from ``u_dec1``'s east edge (x 218 um) to beyond
``u_dec0``'s west edge (x 246 um), y 280 to 296 um, M6 and above, with
``net2583``, ``net3792`` and ``net5952`` highlighted: the partitions'
M6 straps (horizontal) on both sides, the centre channel between them
full of vertical M7 wires.

Sign-off's timing on round A's result (``signoff run
signoff/tapir_fbc.toml -D stage=7_eco -D
results=build/flow/tapir_fbc/round_c0637b9 --only
parasitics,slack,clocks,electrical -j 3 --out build/signoff/t19_roundA``,
beside round B's route; no verdict):

- setup −360.7 ps at SS (44 endpoints), −123.6 ps at TT, the worst on
  ``u_dec6``'s ``rt_data[253]`` as above;
- hold −47.3, −52.8 and −60.6 ps at SS, TT and FF (387 endpoints at FF),
  the worst ``u_wb_encoder.u_writer.g_beat_slot[1].slot_data[20]`` into
  ``w_valid``'s scan input: the capture leaf
  (``clkbuf_leaf_32_clk_core_regs``), which the round moved 70 ps
  earlier onto ``net7764``, clocks 132 ps after the launch at FF on the
  route, and the three hold buffers that the repair put in, on its
  estimate of the moved nets, give 38 ps;
- slew over on 123 pins at SS, 91 at TT and 80 at FF (worst
  ``wire2953/A`` 1,074 ps, the trunk above);
- port register skew 84.4 ps at SS (78 of 1,933), 72.9 ps at TT and
  66.6 ps at FF (9), the worst ``u_write.axi_bready``.

Round B: commit d62332a
~~~~~~~~~~~~~~~~~~~~~~~

Three changes against round A's causes (``make TOP_PARTITION=
tapir_fbc-eco``; repair to 21:16, route 37 minutes to 21:56, final
report and GDS to 22:00):

- the slew repair is kept off every signal net with a wire on M7, the
  trunks over the partitions (``ECO_KEEP_LAYER=M7``: 3,138 nets, flagged
  do-not-touch for ``repair_design`` and free again after it,
  ``FLW-0915``); the first attempt named them to the timer, which found
  2,848 of the 3,138, and stopped on that (``FLW-0916``);
- a port register late beyond 38.9 ps (the limit less 8 ps) has its clock
  pin moved up to its leaf buffer's input net (``FLW-0938``, commit
  d7148b5), tried first in a probe on ``6_final`` (``axi_bready`` from
  87.2 ps late to 6.9 ps early on the timer's reading, which puts the
  moved pin at its net's driver);
- the V6 edge blockage of the route is 2.0 um again.

What it did (``7_round.log``, ``7_round_route.log``):

- clock moves as in round A; the late moves: ``u_write.axi_bready`` (88.7
  ps late) onto ``clknet_2_3_1_clk_core_regs``, then +0.1 ps at SS and
  −3.2 ps at FF on the timer, and the valid flops of ``g_link[0]`` and
  ``g_link[1]`` (50.6 to 51.4 ps) onto ``net7766``, then 43.0 ps early,
  with a delay buffer each (30 delay buffers in all);
- the repair: 452 buffers on 294 nets and 45 resizes for 320 slew and 10
  capacitance violations, 1,018 hold buffers on 1,241 endpoints; then
  −34.78 ps and +10.01 ps; threshold swaps on 37 cells (14 endpoints),
  then −34.78 ps and +9.37 ps;
- route: 3,615 touched nets and 8,607 scan-pin nets, none in the edge
  blockage; 17,723, 1,324, 830, 57 and then 20 violations, 935,272 um of
  wire and 509,869 vias.

The flow's report on the result (``7_eco_timing.rpt``,
``7_eco_clock.rpt``): setup −53.7 ps (−162.9 ps in all), hold −70.6 ps at
FF (−6,202.6 ps in all, against −6,180.7 ps on the route before the
round); 74 port registers beyond 46.9 ps of the mean at SS (11 before),
the worst ``u_write.b_valid`` +68.0 ps, and 6 at FF, the worst
``u_write.axi_bready`` +60.1 ps. The trunks kept their wires, and the
route's 20 violations are the main route's: ``net2583``, ``net3792`` and
``net5952`` on the partitions' straps.

Cause of the hold and skew misses, read in the paths: the clock moves
read well on the estimate and not on the route.

- ``u_write.b_resp[1]`` clocks at 813.0 ps at SS against a mean of
  695.5 ps; its leaf, ``clknet_leaf_32_clk_core_regs``, was one of the
  two leaves that the round moved 70 ps earlier onto ``net7764``, 11 ps
  from its target on the estimate. The hold path from ``axi_bresp[1]``
  misses by 40.6 ps at SS.
- ``u_reg_block.command_addr[7]`` into ``layer_select[7]`` misses hold
  by 70.6 ps at FF with the capture clock 160 ps after the launch (593.8
  against 433.7 ps), in the register block whose response gate the round
  moved; the two hold buffers that the repair put in on its estimate
  give 25 ps.
- ``axi_bready``, which the timer read 3.2 ps early at FF with its pin at
  the driver of ``clknet_2_3_1_clk_core_regs``, reads 60.1 ps late on the
  route.

The estimate of a moved clock net (``ECO_PARASITICS=placement``, the
clock wire at M5's resistance, ``rc.tcl``) falls short of its route by
tens of picoseconds on these nets, and the hold repair works from it.

The trial without the clock moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make TOP_PARTITION= TOP_ECO_THREADS=6 TOP_FIX_ROUTE_THREADS=8
tapir_fbc-eco-trial-nomoves`` (commit 5547bbe; six threads for the
repair, eight for the route, beside the whole sign-off below; repair to
22:15, route 57 minutes to 23:15, GDS to 23:20): round B's settings with
``ECO_CLOCK_MOVES=0``, from the same route, into flow variant
``nomoves``. With no gate or leaf moves, the late-register move took 16
port registers up their tree (``FLW-0938``; seven of them, the B, AW and
W slices' flops and ``axi_bready``, onto ``clknet_2_3_1_clk_core_regs``),
and 96 delay buffers went on early port registers. The repair: 452 slew
buffers on 294 nets as in round B, 1,269 hold buffers on 1,444
endpoints, threshold swaps on 24 cells (15 endpoints). Route: 4,626
touched nets and 8,422 scan-pin nets; 19,595, 1,755, 1,166, 88, 26, 25,
25 and 20 violations; 939,160 um of wire.

Sign-off's checks on it (``signoff run signoff/tapir_fbc.toml -D
stage=6_final -D results=build/flow/results/asap7/tapir_fbc/nomoves
--only parasitics,slack,clocks,electrical,lvs,routing -j 12 --out
build/signoff/t19_nomoves``; no verdict), against round B's whole
sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - trial (no clock moves)
     - round B
   * - setup at SS
     - −91.6 ps, 4 endpoints (``axi_wready`` into the W slice's skid
       gate enable, which round B's gate moves had served)
     - −53.7 ps, 6 endpoints
   * - hold at SS, TT, FF
     - −25.5, −46.6, −60.0 ps; 2, 6 and 60 endpoints (the worst
       ``u_return.beat_last`` into ``axi_bready``'s scan input)
     - −42.8, −49.9, −70.6 ps; 27, 114 and 294 endpoints
   * - port register skew at SS, TT, FF
     - 53.0, 53.9, 56.4 ps; 1 register each, ``axi_bready``
     - 68.0, 55.6, 60.1 ps; 74, 9 and 6 registers
   * - clock slew at TT
     - 219.5 ps on ``axi_bready``'s clock pin, 11 pins over
     - 257.9 ps, 1 pin
   * - slew at SS, TT, FF
     - 303, 68 and 56 pins
     - 288, 58 and 48 pins
   * - lvs, routing
     - the same 2 shorts and the main route's 20 violations
     - the same

So the gate and leaf moves caused most of round B's hold and skew
misses, and what the trial leaves of them sits on the registers that the
late move hung straight on a tree net: ``axi_bready``'s pin, 40 um from
``clknet_2_3_1_clk_core_regs``'s driver, reads 219.5 ps of clock slew
and clocks 53 ps late. The trial's result is not the flow's ``7_eco``,
and no whole sign-off has run on it. The round's next step, not run: no
gate or leaf moves, and the late move through a buffer of its own beside
each register (as ``clock_fix.tcl``'s register clock buffers are
placed), so that the tree net's long wire ends on a buffer input.

Sign-off on the route, before the ECO round
-------------------------------------------

``signoff run signoff/tapir_fbc.toml -D stage=6_final --only
parasitics,corners,power,slack,clocks,electrical,equiv,structure,lvs,routing
-j 8 --out build/signoff/t19_route`` (from 18:31, beside the probes of
the crash). A run with ``--only`` is not a sign-off, and it gave no
verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - result on ``6_final``
   * - structure, equiv, parasitics, corners, power
     - pass (equivalence with ``scan_en`` and ``test_mode`` at 0)
   * - slack
     - setup −36.7 ps at SS (11 of 21,426 endpoints, by 193.3 ps in all;
       the worst ``u_wb_encoder.run`` into the writer's beat slot 1 gate
       enable); hold −43.5 ps at SS (``axi_bresp[1]`` into
       ``u_write.b_resp[1]``), −55.6 ps at TT and −65.4 ps at FF (358
       endpoints; the worst ``u_reg_block.u_irq_enable.value[8]`` into
       ``wb_frame_err``'s scan input), about the same in shift; removal
       −8.8 ps at FF on the partitions' reset stages, −10.7 ps in shift
       on ``u_reset.u_reg_sync``
   * - electrical
     - slew over 320 ps on 375 pins at SS, 64 at TT, 51 at FF (worst
       ``wire2555/A`` 605.4 ps)
   * - clocks
     - port register skew 87.2 ps at SS (11 of 1,933 port registers),
       75.2 ps at TT, 68.7 ps at FF (7), the worst
       ``u_write.axi_bready``; clock slew 74.6 ps at TT on
       ``g_cfg[6].u_cfg_slice.reset_n``'s clock
   * - lvs
     - 1 short: VDD, VSS, ``net2583`` and ``net3792``, traced in the GDS
   * - routing
     - 3 of 9 items pass; shorts with the partitions' obstruction, 3
       each on M2 to M5 (``net2583`` at ``u_dec0``'s west edge,
       ``net3792`` and ``net5952`` at ``u_dec1``'s east edge), 10 on M6,
       and 4 to the supplies: V6 vias of ``net5952`` and ``net3792`` onto
       VSS and VDD at x 223.184 and 223.888 um (2.3 and 3.0 um inside
       ``u_dec1``'s east edge, beyond the 2.0 um strip), a V6 via of
       ``net2583`` onto VDD at 240.272 um (2.1 um inside ``u_dec0``'s west
       edge), and its M6 on VSS
   * - power (figure)
     - 241.85 mW

Run top-18 on its route before its ECO round (build/signoff/t18_route,
without lvs and routing): setup −101.4 ps, hold −63.0 ps at FF on 1,046
endpoints, slew on 349 pins, port register skew 128.1 ps on the arbiter's
slice and the links. So the chains took the link slices out of the port
register skew, and the flow's estimate of the tree stage (0 port
registers beyond the limit, worst +38.4 ps) no longer holds on the route:
``u_write.axi_bready`` and the W slice, on the gated W slice leaves that
found no earlier net (``FLW-0962``), read 87.2 ps. The one LVS short
joins the supplies: the router's shorts at the edges (above) lie on the
partitions' M6 straps. The edge strips kept V6 vias off the edges, as
they were meant to, but the router dropped three nets through V6 just
beyond them, 2.1 to 3.0 um inside the edges, onto the straps, and ran
them on M6 and down to M2 inside the partitions' obstruction. None of
the three ends on a partition pin there: ``net3792`` and ``net5952`` run
from repeaters south of the row (y 252 and 258 um) to flops north of it
(y 331 um), and ``net2583`` from a repeater north of the row (y 334.5
um) to ``u_dec0``'s ``rt_data[129]`` and a repeater south of it (y 261.4
um).

Whole sign-off on round B
-------------------------

``signoff run signoff/tapir_fbc.toml -j 8 --record --out
build/signoff/t19_whole`` on round B's ``7_eco`` (22:12 to 23:02, beside
the trial's repair and route): ``SIGNOFF OPEN tapir_fbc (not signed
off): 23 passed; open: routing, ir, lvs, slack, clocks, electrical``.
Every failed item is on the pending list. ``record`` is not applicable
in a run with ``--record``: it wrote 16 figures of this run to
``runs/signoff.csv`` (setup −53.7 ps, hold −70.6 ps, 242.05 mW, 935,272
um, 29,950 synthesized cells), in place of run top-15's.

.. list-table::
   :header-rows: 1

   * - Check
     - result on round B's ``7_eco``
   * - lock, size, placement, structure, design, grid, equiv,
       parasitics, corners, crossings, macros, bench, power, coverage,
       rtl, gatesim, exceptions, constrained, sdc, mutants, drc, levels,
       goals
     - pass; the deck on 368 of the die's 1,836 windows (sign-off's
       sampling), equivalence with ``scan_en`` and ``test_mode`` at 0;
       242.05 mW
   * - slack
     - setup −53.7 ps at SS (6 of 21,426 endpoints, 162 ps in all),
       ``u_wb_encoder.run`` into the writer's beat slot 1 gate enable;
       hold −42.8, −49.9 and −70.6 ps at SS, TT and FF (27, 114 and 294
       endpoints), the worst at FF ``u_reg_block.command_addr[7]`` into
       ``layer_select[7]``, at SS ``axi_bresp[1]`` into ``b_resp[1]``;
       shift about the same
   * - electrical
     - slew over 320 ps on 288 pins at SS, 58 at TT and 48 at FF (worst
       ``wire2555/A`` 574.2 ps, on a trunk that the round kept from the
       slew repair)
   * - clocks
     - port register skew 68.0 ps at SS (74 of 1,933, worst
       ``u_write.b_valid``), 55.6 ps at TT and 60.1 ps at FF (6, worst
       ``u_write.axi_bready``); clock slew 257.9 ps at TT on
       ``u_write.axi_bready``'s clock pin, the one that the late move
       hung on ``clknet_2_3_1_clk_core_regs`` 40 um away
   * - lvs
     - 2 shorts: VDD with ``net2583``; VSS with ``net3792`` and two
       ``g_link[1]`` data nets (``in_data[118]``, ``in_data[127]``)
   * - routing
     - 3 of 9 items pass: shorts with the partitions' obstruction on M2
       to M5 (3 each) and M6 (10), and V6 vias of ``net5952``,
       ``net3792`` and ``net2583`` on the supplies at x 223.184, 223.888
       and 240.272 um, as on the route before the round
   * - ir
     - VDD 3.0687%, VSS 2.7693% at a partition's centre node: the
       ``tool:`` row, tried again with version 1.6d, the same figures as
       on every layout since run top-11

Against the route before the round (build/signoff/t19_route), round B
took setup from −36.7 to −53.7 ps, hold at FF from −65.4 ps on 358
endpoints to −70.6 ps on 294, slew from 375 pins to 288 at SS, port
register skew at SS from 87.2 ps (11 registers) to 68.0 ps (74), and it
added a clock slew miss of its own.

Own checks on round B
---------------------

- The IR stand-in (``scripts/ir/spread --odb
  build/flow/tapir_fbc/results/7_eco.odb --top build/signoff/t19_whole
  --fbc_dec build/signoff/fbc_dec --out build/ir_spread/t19_eco``):
  ``IR SPREAD PASS``, VDD 1.37% (9.62 mV), VSS 1.87% (13.10 mV), 242.0 mW
  in all.
- The scan shift simulation on ``7_eco.v`` (``make scan-shift-tapir_fbc
  SCAN_WORK=build/scan_t19``): ``SCAN SHIFT PASS: 36 chains``, 3,326
  cycles in Verilator in 426 s.

Not run
-------

On round B's result: flat timing, and ``make signoff`` end to end (the
whole sign-off above ran on its own). On the
trial's result: the deck, the RTL match, crossings, the gate simulation
and a whole sign-off. The routing check's antenna items do not apply
(the kit has no antenna rules).
