tapir_fbc run 19, ECO rounds C and D: no clock moves, buffered late registers, trunk splits, channel guides
===========================================================================================================

Run top-19's main route (``6_final``, the RTL of commit 5da1df6) is the
start, as for rounds A and B (runs/tapir_fbc_19_leaf_chains.rst). Round B
and the trial without its clock moves (flow variant nomoves) had left, at
sign-off:

- hold misses where the round's clock moves clocked captures late on the
  route, and the trial's four worst (−60.0 to −31.7 ps at FF) on the port
  registers that its late-register move had hung straight on
  ``clknet_2_3_1_clk_core_regs``;
- slew over 320 ps on 303 pins at SS, on 145 nets that the round keeps
  from its slew repair because they have wire on M7: 61 return trunk
  segments of about 150 um and 83 nets driven straight by a register
  (SDFHx1) over one partition row;
- setup −91.6 ps from ``axi_wready`` into the W slice's skid clock gate,
  whose OR4 and inverter lay 75 um west of the gate;
- the main route's 20 shorts at the centre channel's edges, where
  ``net2583``, ``net3792`` and ``net5952`` drop through V6 into ``u_dec0``
  and ``u_dec1``.

Cause of the hold gap
---------------------

A probe on the trial's result (``eco_load.tcl``, the flow's extraction,
fast corner) read ``u_reg_block.u_wb_count.value[16]`` into
``u_wb_slice.beats_left[22]`` at −25.2 ps, where the trial's hold repair
had read at least +10 ps. Its capture leaf ``clkbuf_leaf_21_clk_core_regs``
took 110.3 ps from ``wire7765``, on a net that had gained the moved port
registers' clock pins; sign-off's clock arrival at the capture moved from
493.7 ps before the round to 525.5 ps. The round leaves such nets
unestimated (``FLW-0959``), so its hold repair read them at their old
extraction.

The changes (commits 6561c74 and 82c0034)
-----------------------------------------

Two rounds, the second on the first one's route and extraction, with the
same settings (``ECO_ROUND_SETTINGS`` in rules.mk):

- no gate or leaf moves (``ECO_CLOCK_MOVES=0``);
- the port registers more than 38.9 ps late share one clock buffer
  (BUFx4, ``port_early_N``) a leaf, at their centroid, fed from the net
  that feeds their leaf buffer, which has only buffer loads and is
  estimated with the new pin (``clock_fix.tcl``);
- logic cells of failing setup paths pulled to their endpoints
  (``path_pull.tcl``): a cell whose output has one load, the next cell of
  the path, goes beside it, back from the endpoint, up to a buffer, a
  register or a cell with another input under 100 ps of setup slack. Its
  first trial estimated the moved cells' nets and crashed
  ``est::estimate_parasitic_net`` (SIGSEGV in
  ``computeAverageCutResistance``) on logic nets with neither a register
  clock pin nor an inverter load, so the moved cells keep their old
  extraction; its second trial moved two repeaters (``wire2025``,
  ``wire2026``) 106 um to their load, so buffers are not moved;
- long wires over the partitions split by a buffer on their own M7 track
  (``trunk_split.tcl``): where a row channel lies between the driver and
  the farthest load, a BUFx12f in that channel on the wire's track drives
  the loads beyond it; otherwise, for a driver that is neither a buffer
  nor a partition, a BUFx12f beside the driver drives every load. Both
  nets get the old net's guides back, cut at the channel, with runs
  through the buffer's and the track's gcells, so that the router keeps
  them on the old track: in round A the slew repair's repeaters on such
  wires had been routed down the centre channel on M2 to M4;
- nets with a V6 via inside a partition routed again (``edge_guides.tcl``):
  their M6 and M7 guides over a partition within 6 um of the centre channel
  go to an M5 column in the channel. Above the ``pix_`` pins the global
  route gives the channel's M3 and M5 5% of their tracks
  (``grt_layers.tcl``), but on round B's route only 16 nets crossed
  y = 300 um there on M3 and 18 on M5, against 70 on M7;
- threshold swaps ahead of the hold repair: after it they had taken the
  worst hold slack from +10.01 to −5.15 ps.

The guides are written in the global router's form, one gcell across
(``guides.tcl``). The first form, boxes of 12 um across the channel on M5
and M6 for the three nets, took the detailed router past 49 GB once it had
read the guides, and the machine stopped it twice (a probe route on round
B's result and round C's first route), where a route otherwise peaks near
2 GB at that point.

Round C
-------

``make TOP_PARTITION= tapir_fbc-eco-round-repair``, then
``tapir_fbc-eco-round-route``, at commit 82c0034, on the main route
(flow variant round, build/flow/tapir_fbc/7_round.log):

- one register clock buffer; 15 late port registers on 8 clock buffers
  (``FLW-0938``: ``u_write.axi_bready`` from 87.2 ps late to +32.2 ps at
  SS on the estimate); 92 early port registers with delay buffers;
- ``axi_wready``'s input buffer moved 158.8 um to its port; the OR4 and
  inverter of the W slice's skid gate enable pulled 74.6 and 74.8 um to
  the gate;
- 202 trunk splits: 65 in a row channel, 137 beside a register driver;
  2 nets over 290 ps left (``net2243``, ``net6978``);
- repair: 454 buffers on 296 nets for slew, 1,123 hold buffers on 1,314
  endpoints; 25 threshold swaps on 11 endpoints; the estimate then read
  setup −125.2 ps (the skid gate path, whose nets keep their old
  extraction) and hold +10.01 ps;
- route: 4,264 touched nets, 8,388 scan-pin nets near them and the three
  edge nets on channel guides; violations 20,245, 1,499, 872, 86, 8, 8, 3
  and 3 after the eight rounds (03:30 to 04:17). The three left are one
  64 nm M6 jog of ``trunk_split_163_net`` between two M7 tracks over
  ``u_dec2``, 16 um from the channel, with its V6 via. ``net2583``,
  ``net3792`` and ``net5952`` now run up the channel on M5.

.. image:: img/tapir_fbc_19_round_c_edge.png

Round C's result at the place of round A's picture (x 218 to 246 um,
y 280 to 296 um, M5 and above, without M1 to M4): ``net2583``,
``net3792`` and ``net5952`` highlighted, inside the centre channel.

Sign-off's timing on round C (``signoff run signoff/tapir_fbc.toml -D
stage=6_final -D results=build/flow/results/asap7/tapir_fbc/round --only
parasitics,slack,clocks,electrical -j 3 --out build/signoff/t19_roundC``,
beside round D's repair and route; no verdict):

- setup −61.0 ps at SS (15 endpoints, 267.4 ps in all), ``u_wb_encoder.run``
  into the writer's beat slot 1 gate enable; the W slice's gate enables no
  longer among the misses;
- hold −18.5, −25.6 and −39.4 ps at SS, TT and FF (3, 46 and 136
  endpoints), the worst ``axi_bvalid`` into ``u_write.b_valid`` and, at
  FF, ``u_return.beat_last`` into ``u_write.axi_bready``'s scan input;
  removal met (−8.8 ps at FF before the rounds);
- slew over 320 ps on 11 pins at SS and 7 at TT and FF (worst
  ``wire3028/A`` 387.0 ps), against 303, 68 and 56 in the trial;
- port register skew 80.1 ps at SS (13 registers over 46.9 ps, the worst
  ``u_write.axi_bready`` at 773.6 ps against the registers' mean of
  693.5 ps), 69.4 ps at TT and 63.6 ps at FF (7); clock slew passes.

``u_write.axi_bready`` is clocked by ``port_early_4``, whose input sits at
the end of a 40 um branch of ``clknet_2_3_1_clk_core_regs`` (24 loads,
82.1 fF, 132.3 um of M4 and M5, about as routed before the round): at FF
the buffer's output came 91.8 ps after the net's driver, where the round's
estimate had read the register 32.2 ps late at SS and the route read it
80.1 ps late.

Round D
-------

``make TOP_PARTITION= tapir_fbc-eco-round2-repair``, then
``tapir_fbc-eco-round2-route``, on round C's route and extraction: the
repair at commit 82c0034, the route with the far nets' own guides of
``edge_guides.tcl`` as commit fd6c772 holds it, which was committed 13
minutes after the route had started (flow variant round2, build/flow/tapir_fbc/7_round2.log):

- the late port registers given clock buffers again (the estimate read
  ``u_write.axi_bready`` +21.9 ps late at SS), 2 more delay buffers, no
  input buffer moved;
- ``_30768_`` (the main gate of the writer's beat path, 79.1 um) and
  ``_30757_`` (its slot 1 gate, 51.1 um) pulled to their endpoints;
- 7 trunk splits, 3 nets over 290 ps left
  (``g_cfg[0].u_cfg_slice.answer_load``, ``net2243``, ``net6978``);
- repair: 46 slew buffers, 201 hold buffers; the estimate then read
  setup −16.92 ps and hold +10.03 ps;
- route (940 nets, from 04:29, 7_round2_route.log):
  ``trunk_split_163_net`` routed again on its own guides (``FLW-0928``);
  violations 13,650 in the first round and 3 after the seventh (05:18).

The route's last round, the final report and GDS had not been written
when that session ended, and its build folder did not come back with the
next one: round C's and D's databases are gone, no sign-off read round
D, and run top-20 builds every level again from an empty folder
(runs/tapir_fbc_20_rebuild.rst).

