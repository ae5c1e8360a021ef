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

The ECO round stopped before its repair. ``eco.tcl`` moved 15 leaves and
the clock gates, found no loop (``FLW-0989``), and then crashed with a
segmentation fault in ``est::EstimateParasitics::computeAverageCutResistance``,
called from ``est::estimate_parasitic_net`` (``7_round.log``), the
estimate of the nets that the moves change. A session on ``6_final``
alone (``eco_load``, the incremental global route started,
``est::set_parasitics_src placement``) estimated
``clknet_2_3_1_clk_core_regs`` and ``net7764`` and crashed the same way on
``clknet_leaf_38_clk_core_regs``, with nothing edited, so the crash
belongs to that call on some nets of this database, not to the moves. On
run top-18's second round the same call served on the nets that that
round's moves changed. Two more sessions, each estimating the nets named
in turn: ``clknet_leaf_38_clk_core_regs`` first crashed at once, and
``clknet_leaf_1_clk_core`` passed where ``clknet_leaf_0_clk_core_regs``
then crashed. The two that crash both carry an ``INVx4_ASAP7_75t_SL``
among their loads (97 of the route's 272 leaf nets do), and the three
that passed carry none. That is a lead, not a cause: the call's source
was not read.

``eco.tcl`` now leaves a changed net with an inverter among its loads
unestimated and names it (``FLW-0959``; commit c46337f). The round's
repair then ran to its end (``make TOP_PARTITION=
tapir_fbc-eco-round-repair``, 18:49 to 18:53, ``7_round.log``), reading
−36.67 ps and −65.36 ps on loading, the flow's figures on the route:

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
  them −34.78 ps and +5.44 ps.

Its route (``tapir_fbc-eco-round-route``, twelve threads) started at
18:53 with 4,502 touched nets and 8,497 scan-pin nets within 3 um of the
touched cells (``FLW-0994``, ``FLW-0917``), and no net with a V6 via in
the 2.0 um edge blockage (``FLW-0918``). It had not ended when this record
was written; the round's stamp is not written, so ``make tapir_fbc-eco``
runs the repair and the route again.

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
them on M6 and down to M2 to their pins at the edges.

Not run
-------

On run top-19's route: the deck, the routing check's antenna items, the
RTL match, crossings, the gate simulation, the IR stand-in, the scan
shift simulation, flat timing, and a whole sign-off run. Sign-off on the
ECO round's result.
