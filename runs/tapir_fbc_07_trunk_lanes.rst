tapir_fbc run 7: trunk lanes, the centre channel in global routing, first routed top
====================================================================================

Run top-6's global route handed 1,548 overflows to the detailed router,
most in the channel below ``u_dec1`` at the east column's west end, and
the detailed router's first round left 16,615 violations there. This run
finds why, changes the placement and the global route, and takes the top
through detailed routing to GDS and sign-off for the first time. It is
built in ``build/flow`` from commit b418455 (``make NUM_CORES=4
tapir_fbc-cts``, then ``make NUM_CORES=12 tapir_fbc-final``), on the
partition views of run dec-10.

.. image:: img/tapir_fbc_07_route.png
   :width: 800

The routed top (``6_final.odb``), with the detailed router's violations
marked: they sit in the centre channel beside the west partitions'
``pix_`` pins in rows 0 to 2, where each west link turns from the
partition's east edge down to the channel below it.

Why the channels overflowed
---------------------------

The nets that cross x = 245 um in the channel below ``u_dec1`` on M2, M4
or M6 were counted from run top-6's guides (``build/t6g``,
``route.guide``): 547 of them, against room for about 550 (26 tracks a
0.57 um gcell, 21 gcells). Only 132 are the link of ``u_dec0``, which has
to pass there; 330 are the east column's return trunk, to ``u_dec1``'s and
``u_dec3``'s ``rt_`` pins. Their guides run from the north strip down the
centre channel on M3 and then east along the channel to the repeaters
under the pins, although M7 over ``u_dec1`` was far from full (2 to 22 guides
a 10 um column at y = 300 um over x 240 to 300 um, where M7 has about 156
tracks).

The global router gives M7 over a partition far fewer tracks than it has.
Its resource report, with the power grid taken out of a copy of the
database, counts 3.07 million M7 edges with M8 named as the top layer,
1.59 million with M7 as the top layer (none over the partitions, as found
in run top-5), and 4.50 million with the partitions taken out too, where
M7 has its 8.9 tracks a gcell everywhere. Over a partition M7 thus has
about 45% of its tracks, and the overflow report shows 3 in the gcells
beside each M7 strap pair. The cause inside the router was not found; the
partition's abstract has no M7 shape.

Two trials on run top-6's clock tree (``build/x1``) moved the stages first:

- every repeater on a chain from an ``rt_``, ``rq_`` or ``st_`` pin to its
  pin's x: 1,524 overflows, the same places;
- the return trunk over its pins and each row's requests and status in a
  lane of their own, 15 um east per row (``trunks.tcl`` as committed):
  1,641, the same places. The east trunk's heads then sat straight above
  their repeaters (``wire3359`` at 261.4 um, above ``wire3358``), and its
  guides still went down the centre channel.

Holding back 70% of the centre channel's M3 and M5 between the strips
(``grt_layers.tcl``) moved the trunk onto M7: 1,346 overflows in the
trial. Closing the channel's vertical layers altogether above each west
partition's ``pix_`` pins, in this run's first global route, left 6,846,
since the ``cfg_`` stages and the link buffers that the placer puts in
the channel need them; that setting is not kept.

Results
-------

From ``build/flow/tapir_fbc/*_timing.rpt`` (slow corner for setup, sign-off
constraints; placement with ideal clocks)::

   placement:     Standard cells 38100 (9551 sequential), 6865.4 um2, SLVT 5.7%
                  worst slack max -141.18, tns max -7904.45, worst slack min 7.06
   clock tree:    Standard cells 44735, 7833.7 um2, SLVT 6.2%
                  worst slack max -119.11, tns max -9200.40, worst slack min 1.57
   global route:  worst slack max 14.33, worst slack min -63.10, tns min -9916.66
   routed:        worst slack max -253.13, tns max -24965.32, worst slack min -74.20

Global routing (``5_1_grt.log``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1569355        450478           28.70%             4 /  0 /  4
   M3             1969552        381835           19.39%             1 /  2 / 166
   M4             1550524        389547           25.12%             1 /  1 / 31
   M5             1457060        218795           15.02%             1 /  2 / 124
   M6             1302045        262502           20.16%             2 /  1 / 706
   M7             2228821        396704           17.80%             1 /  3 / 308
   Total         10077357       2099861           20.84%            10 /  9 / 1339

The channels below ``u_dec1`` and ``u_dec3`` at x 240 to 260 um went from
892 and 243 overflows (run top-6) to 1 and 45. What is left is in the
centre channel, most at its north end (380 at x 220 to 240 um, y 320 to
340 um).

The detailed router (``5_2_route.log``, twelve threads, 87 minutes) ran
four rounds: 18,427, 3,800, 2,857 and 1,770 violations. Of the last,
1,514 are shorts, 175 end-of-line keep-outs and 39 cut spacings; 1,590
lie at x 200 to 240 um, in the centre channel and on the partitions'
edges beside it.

Setup at placement is worse than in run top-6 (−141.2 against −8.0 ps),
and the cause is this run's own change: the chain from ``u_dec5``'s
``rq_ready`` pin reached ``load_slew7752``, which ``u_arbiter.pending[5]``
(at x 270 um) drives for the AR slice's logic, and moved it to that row's
lane at x 341 um. The same path is the routed top's worst
(``pending[5]`` to ``u_ar_slice.out_data[6]``, −253.1 ps). A buffer that
also serves logic should stay by it.

Sign-off
~~~~~~~~

``signoff run signoff/tapir_fbc.toml -j 5 --only
lock,design,logic,layout,timing,lvs,project`` (``build/signoff/tapir_fbc``),
the deck alone with ``--only drc`` (``build/signoff/tapir_fbc_drc``), and,
after three corrections to the configuration, ``--only
structure,crossings,grid`` (``build/signoff/tapir_fbc_fix``). The function
checks (bench, coverage, mutants) passed in CI on this commit; gatesim was
not run.

What the first run found (``build/signoff_top7.log`` excerpts)::

   PASS  lock, design, size, placement, macros, parasitics, corners,
         exceptions, constrained, sdc
   FAIL  structure    axi_bresp[0] unread and not listed; scan_in[32..35]
                      listed but read (configuration, corrected)
   FAIL  grid         fed/VDD, fed/VSS: no power.sources (configuration, corrected)
   FAIL  crossings    34 unlisted crossings of the register port; the request's
                      data under the synchroniser entry (configuration, corrected)
   FAIL  slack        setup/func/SS -0.25313 ns, 337 of 21421 endpoints;
                      hold/func/FF -0.0742 ns, 536 of 21376 endpoints (u_dec2/rq_addr[18]
                      to u_arbiter.g_request[2].held[13]); hold/func/SS -0.035686 ns;
                      output_setup/func/SS -0.033797 ns (axi_rready)
   FAIL  electrical   slew/func/SS: 852 pins over, worst 0.7505 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS: 0.12904 ns (at most 0.046875), 25 of 1936
                      port registers; slew/func/TT 159.6 ps (at most 60) on 35 pins
   FAIL  equiv        2 of 9466 registers differ: u_write.u_w_slice.out_data[150],
                      skid_data[150]
   FAIL  rtl          the same two registers
   ERROR power, ir    the workload test fails on the final netlist
   FAIL  lvs          47 shorts, VDD to VSS among them

The second run (``build/signoff/tapir_fbc_fix``)::

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         7 of 7 items passed

The first run's last line::

   SIGNOFF FAIL tapir_fbc (not signed off): 11 passed; failed: equiv, rtl,
   structure, crossings, grid, routing, power, ir, lvs, slack, clocks,
   electrical, goals, record; not applicable: frozen, antenna, rebuilt,
   faults; not run: bench, coverage, mutants, gatesim, drc

Routing fails 28 of its 31 items (1,876 entries in its list: shorts,
end-of-line keep-outs and cut spacings, as the router reported); levels
passes; goals had no bench figures in a run without the bench, and record
has no row for the top yet. The deck's run (``--only drc``) had not ended
when this record was written.

The scan shift simulation on the routed netlist (``make
SCAN_WORK=build/scan/t7 scan-shift-tapir_fbc``, with the partition
netlist of run dec-10) flushes every chain::

   simulated 3327 cycles with verilator (seed 1, seed 2) in 1013 s
   SCAN SHIFT PASS: 36 chains

The configuration's corrections, each seen failing in the first run and
passing in the second:

- structure: the four top scan inputs, now stitched, came off the list of
  unread inputs, and ``axi_bresp[0]`` went on it (bit 1 of BRESP alone
  tells an error, as for RRESP);
- crossings: the register port's crossings are listed by kind, the
  request as a synchroniser, its address, data and write bit as data held
  and qualified by that synchroniser, the acknowledge and the interrupt as
  synchronisers into ``clk_reg``, and the read data as qualified by the
  acknowledge's (the one entry before named all of ``u_reg_front.*``);
- grid: the top had no ``[power]`` sources; they are the M9 feed points
  under the bumps, written by ``flow/tapir_fbc/bumps.py``.

The equivalence check found a netlist fault that no earlier check saw:
``u_write.u_w_slice.out_data[150]`` and ``skid_data[150]`` take
``g_link[3].u_slice.skid_data[69]`` in place of
``u_wb_encoder.u_writer.w_data[150]``. In ``3_place.odb`` the output of
``w_data[150]`` drives ``rebuffer8112``, which feeds the W slice; in
``4_1_cts_tree.odb``, written by ``clock.tcl`` after the partition clock
tree, the register clock delay, the scan re-stitching, the scan output
buffers and a slew repair, ``rebuffer8112/A`` is on ``skid_data[69]``'s
output net, and ``skid_data[77]/SI`` has left that net. Which of those
steps moved it has not been found yet. The power check's workload run on
the final netlist fails with it.

What comes next
---------------

- Find the step of the clock-tree stage that moved ``rebuffer8112/A`` (replay
  the stage on ``3_place.odb`` and compare the nets after each step), and
  make the flow compare the clock-tree database's logic with placement's.
- ``trunks.tcl``: move only buffers whose every other pin is a partition's
  or another buffer's (a version is in the build folder's notes), which
  puts ``load_slew7752`` back by its flop.
- The centre channel: keep the placer's cells out of it (the ``cfg_``
  stages and link buffers sit there), so that the west links have room to
  turn down, and then judge again at global route.
- Then the ECO round on the routed top for hold, slew and the port paths,
  and the top's whole sign-off.
