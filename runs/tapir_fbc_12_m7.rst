tapir_fbc run 12: M7 over the partitions at its real capacity in the global route, and the first routed ECO round
=================================================================================================================

Run top-11 left 1,187 of its 1,191 detailed-routing violations in the
centre channel beside the west partitions' ``pix_`` pins, and its timing
after routing came from return trunk nets that detoured through that
channel. This run finds the cause in the global router and removes it,
routes sixteen rounds, and takes the route through an ECO round that now
routes in a session of its own. It is built in ``build/flow`` on the
partition views of run dec-10 and the frozen RTL (commit ac8d381), from
commit 1a13b33: ``make NUM_CORES=8 TOP_PARTITION= tapir_fbc-cts``,
``make NUM_CORES=4 TOP_PARTITION= tapir_fbc-grt``, ``make NUM_CORES=12
TOP_PARTITION= tapir_fbc-route``, ``make NUM_CORES=12 TOP_PARTITION= -o
tapir_fbc-grt tapir_fbc-final``.

.. image:: img/tapir_fbc_12_route.png
   :width: 800

The routed top (``6_final.odb``, ``scripts/flow/picture_run.tcl``). The
white marks are the gcells that the global route left over capacity (its
marker category in the database), most of them on the north edges of rows
0 to 2 where the trunks drop to the ``rt_`` pins. The detailed router's 36
violations are too small to show at this scale; they lie at the
partitions' ``pix_`` pins (below).

Why the trunk left its lanes
----------------------------

In run top-11's global route the east column's return trunk bits ran from a
repeater in the north strip above ``u_dec0`` (``wire2494`` at x 262.9 um)
to their pin on ``u_dec0``'s north edge and on to the next repeater below
row 0 at the same x (``wire2493``, x 262.7 um), yet their guides went west
into the centre channel and came back across the partitions' edges on M6,
where M6 has no capacity: 706 of the 947 overflows were such M6 steps at
x 217 to 246 um, at the heights of rows 0 to 2. At y = 290 um at most 17
M7 guides crossed any 4 um over the east column's lanes, and up to 58 did
in 4 um of the centre channel.

The global router takes a routing layer for a transition layer when its
default via is longer along the layer than 0.8 of the layer's track pitch,
and halves that layer's capacity wherever a macro obstructs the layer
below, to leave room for fat vias. VIA67's and VIA78's M7 shapes are
0.054 um long and M7's pitch is 0.064 um (0.84), so over all eight
partitions, whose obstructions cover M6, M7 had half its tracks. No signal
via lands on M7 there. ``grt_layers.tcl`` now gives M7 1.8 times its
capacity everywhere and reduces it by one half outside the partitions
(the strips, the margins, the centre channel and the channels between the
rows), so that both keep nine tenths of what the router would give without
the rule.

Both global routes below start from this run's clock-tree database:

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflows
     - Wire (um)
     - Setup / hold on the route's estimate (ps)
   * - without the change (``build/v12g``, commit 89c7c4a's ``grt_layers.tcl``)
     - 851 (M6 689, M7 48)
     - 1,106,988
     - −888.5 / −86.1
   * - this run
     - 248 (M4 97, M7 99, M5 28, M6 22), 26 of them in the centre channel
     - 1,052,906
     - −44.6 / −38.6

The region reduction has a fault of the router's: on a region's first and
last tiles it subtracts a share of the tile's tracks from the edge, and
where an edge under a power strap has no capacity the result wraps to
65,533 (``GRT-0114``, 1,000 edges). Such an edge lies between edges of no
capacity in the same strap's column, so it gives no path. Of this run's
3,482 M7 guides, 7 lie mostly over a strap (27 of 3,970 in run top-11's),
and the detailed router left no violation on a strap.

The clock tree
--------------

``4_1_cts.log``: the scan inputs ``scan_in[32]`` to ``[35]`` are buffered
(``FLW-0978``), after the stage estimates parasitics again (its first
attempt stopped on ``EST-0104`` in ``insert_buffer``, commit f83298a). The
stage's own repair ended at setup −1.5 ps (the W slice's clock gate enable
from ``axi_wready``) and hold +5.0 ps with 4,235 hold buffers; registers at
SS 553.0/702.0/811.8 ps (min/mean/max). The logic comparison against
placement passes (62,445 pins).

Detailed routing
----------------

``5_2_route.log`` (twelve threads, 20.7 GB at its peak), violations after
each of the sixteen rounds::

   run top-12:  14,125   1,738   1,082   120   78   68   68   56
                    51      50      44    44   36   36   36   36
   run top-11:  19,272   4,590   3,614  1,522  1,360  1,288  1,211  1,191

The first two rounds took 26 and 29 minutes, the rest 1 to 6 minutes each.
The 36 left are 31 shorts, 3 end-of-line keep-outs and 2 spacings, all on
M6 and M7 at the partitions' edges: 29 beside the west partitions' ``pix_``
pins (x 225.6 to 226.4 um), where repeater nets of the trunk and the pixel
links' ``in_data`` nets meet the pins, 4 beside ``u_dec0``'s ``pix_`` pins
on the east column's east edge (x 462.9 um) and 3 on the east partitions'
west edge (x 238.2 um). The wire is 963,001 um.

The routed top before its ECO round
-----------------------------------

The flow's report on the extracted parasitics (``6_final_timing.rpt``):
setup −33.91 ps (TNS −351 ps), the worst path inside the writeback writer
(``u_wb_encoder.u_writer.beat_read[0]`` to ``w_data[178]``) and the worst
into a partition −30.0 ps (``u_return.g_column[0].data[214]`` into
``u_dec6``); hold −40.48 ps. Registers at SS 566.4/713.8/815.2 ps. Run
top-11 gave −436.69 and −92.75 ps here.

``signoff run signoff/tapir_fbc.toml -D stage=6_final --only
logic,layout,timing,lvs -j 4 --out build/signoff/tapir_fbc_t12``
(``build/signoff_t12.log``; the function checks, which judge the RTL and
the benches, and the deck were left out)::

   PASS     size, placement, structure, grid, equiv, parasitics, corners, crossings,
            macros, power (242.2 mW), exceptions, constrained, sdc, rtl
   OPEN     slack        setup/func/SS -0.033909 ns (w_data[178], 28 of 21406 endpoints);
                         setup at TT and FF, output setup and output hold pass;
                         hold/func: SS -0.0372 (20), TT -0.039105 (137), FF -0.040484 ns (1,204),
                         u_return.g_column[0].data[223] to u_arbiter.g_request[0].held[36]/SI;
                         hold/shift: SS -0.0372 (35), TT -0.039105 (341), FF -0.040484 ns (1,312);
                         removal/shift: SS -0.010881, TT -0.011584, FF -0.011903 ns
                         (rst_reg_n to u_reset.u_reg_sync.first_stage/RESETN, 2 of 18)
   OPEN     electrical   slew: 246 pins over at SS (worst wire2524/A 668.4 ps), 45 at TT, 41 at FF
   OPEN     clocks       port_skew/SS 77.3 ps (g_link[1].u_slice.skid_valid at 636.5 against
                         a mean of 713.8 ps; 84 of 1,933), TT 63.3 ps (7), FF 60.3 ps (9);
                         clock slew 110.7 ps at TT on 2 pins (u_arbiter.u_ar_slice.out_valid/CLK)
   OPEN     ir           VDD 3.0686 %, VSS 2.7691 % at the partitions' centre nodes (tool: row)
   OPEN     routing      38 router markers (M6 shorts 28, M7 shorts 5, end-of-line 3, spacing 2)
                         and 14 traced shorts
   OPEN     lvs          13 shorts, g_link in_data nets to trunk repeater nets, one clock net
                         (clknet_1_0_1_clk_core_regs to g_link[3].u_slice.in_data[128]); none
                         between VDD and VSS (run top-11: 18, one VDD to VSS)
   SIGNOFF PARTIAL tapir_fbc (not signed off): 14 passed; open: routing, ir, lvs, slack, clocks, electrical

Flat timing on this route with the partition of the sign-off run above
(``make flat-timing`` with ``FLAT_TOP_NETLIST`` and both SPEFs set to
``6_final``, ``build/flat/summary.txt``, ``build/flat_t12.log``): func at SS
setup −82.4 ps (into ``u_dec6``) and hold −37.2 ps; func at FF setup
+136.6 ps and hold −48.4 ps; shift hold −37.2 ps (SS) and −60.7 ps (FF).
The worst hold ending inside a copy is +7.6 ps (FF, shift); the misses
are on paths out of the copies (−48.1 ps out of ``u_dec2`` at FF) and at
the top.

Scan shift on this route's netlist (``make scan-shift-tapir_fbc
SCAN_TOP_NETLIST=build/flow/tapir_fbc/results/6_final.v
SCAN_WORK=build/scan/t12``, ``build/scan_t12.log``): ``SCAN SHIFT PASS: 36
chains``, 3,323 cycles from two seeds in 802 s.

The partition's sign-off was run again with the sign-off command's
version 1.6d on the same layout (``make signoff-check-signoff-fbc_dec``,
``build/signoff/fbc_dec``): ``SIGNOFF PASS fbc_dec`` (29 passed), setup
+13.56 ps and hold +8.89 ps, as in run dec-10. Its IR check was also run
again on run top-11 (``build/signoff/ir_retry_t11``): VDD 3.0681% and VSS
2.7693% at the same centre nodes, so the ``tool:`` row stands. The stand-in,
``scripts/ir/spread`` on this route with the sign-off's power
(``build/ir_spread/t12``), gives VDD 1.31% and VSS 1.17% against the top's
2.0% share (run top-11: 1.24% and 1.33%).

The ECO round
-------------

``make NUM_CORES=10 TOP_PARTITION= tapir_fbc-eco-stage`` from commit
1a13b33 on this route's ``6_final`` (``build/flow/tapir_fbc/7_eco.log``),
on the extracted parasitics (setup −33.91 ps, hold −40.48 ps as read):

- ``gate_clock_balance`` moved 27 clock gates to tree nets of the right
  arrival (1 not: ``g_link[4].u_slice.u_skid_gate``, −29.6 ps), and
  ``port_clock_balance`` 6 leaves (4 not, the worst +77.2 ps);
- the moves left three tree buffers without a load (``clkbuf_leaf_12``,
  ``delaybuf_15`` and ``delaybuf_10``), which were taken out;
- ``repair_design`` found 657 slew and 7 capacitance violations, put in
  732 buffers on 610 nets and resized 127 cells;
- setup repair ended at −13.0 ps on its estimate (the W slice's clock gate
  enable from ``axi_wready``), hold repair at −3.0 ps with 3,565 buffers
  (2,107 endpoints had missed);
- 7,829 nets lost their wires.

Its detailed route was killed by the kernel for memory in its first round,
while the sign-off above and flat timing ran beside it. The round is now
two make targets (commit 69571f4), and ``make NUM_CORES=14 TOP_PARTITION=
tapir_fbc-eco-route`` started the route again from the repaired database
(``build/flow/tapir_fbc/7_eco_route_1.log``).

The restarted route's first two rounds took about 25 minutes each (15,962
and 1,086 violations). Its third stopped at once on ``DRT-1231``, on
``u_wb_encoder.u_packer.fine_field[56]/SI``, a pin without an access
point. ``eco_route_retry`` listed the pin and started the route again with
that pin's net unrouted too (``7_eco_route_2.log``), which is a whole
detailed route again. That attempt's first two rounds left 15,965 and
1,091 violations, and its third stopped after 60% of its tiles on
``DRT-1231`` at another pin, ``u_write.u_w_slice.out_data[165]/SE``. A
third attempt, with both pins listed, was started and then stopped
unfinished, since it could not end before this record was due.

Each stop came in the third round, as in run top-10's ECO round, each on a
scan enable or scan input pin of a flop. Why those pins had no access
point was not traced, and a listed pin did not keep another from stopping
the next attempt: retrying by pin did not converge in two attempts. Taking every wire off and routing the whole top
from its guides, the other workaround in the sign-off command's notes on
closing, costs about as long as this run's route (80 minutes) and cannot
stop on a pin of an old wire; it is the next step. No sign-off has run on an
ECO result of this route.

Still open
----------

- A routed ECO result, and its sign-off with the deck (above). The deck was
  not run on this route.
- The 36 router violations and 13 traced shorts at the ``pix_`` pins: repeater
  nets of the trunk meet the links' ``in_data`` nets on M6 there.
- Hold at every corner (−40.5 ps at FF) and the removal check on
  ``rst_reg_n`` in shift mode (−11.9 ps), which no hold repair has mended
  since run top-9: the round above repairs hold, not removal.
- Port register skew (77.3 ps at SS) and clock slew at TT (110.7 ps on 2
  pins).
- The W slice's clock gates, whose enables come from ``axi_wready``: −13.0 ps
  on the ECO round's estimate.
