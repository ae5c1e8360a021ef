tapir_fbc run 13: the first routed ECO round on the top
=========================================================

Run top-12's ECO round repaired its route and then stopped in detailed
routing on ``DRT-1231`` twice. This run routes that repaired database
again with every wire taken off, finds that the whole route moves timing
far more than the repair's estimate said, and so ends the round with a
stage of last fixes on the new route whose touched nets alone are routed.
It is built in ``build/flow`` on run top-12's route (``6_final``, the
partition views of run dec-10, the frozen RTL of commit ac8d381), from
commits 92fb83e and d93b7b3.

.. image:: img/tapir_fbc_13_eco.png
   :width: 800

The top after the ECO round (``7_eco.odb``, ``scripts/flow/picture_run.tcl``).
The white marks are the gcells that the global route left over capacity
(its marker category in the database). The detailed router's violations
are too small to show; they lie at the partitions' ``pix_`` pins (below).

Thread counts
-------------

Each layout stage now runs at a thread count that the Makefile pins
(``FBC_DEC_THREADS`` and the ``TOP_*_THREADS`` of ``rules.mk``), the counts
that the logs of runs dec-10 and top-12 name: the detailed router's result
depends on its thread count, so a stage repeats its run only at the same
count. The count is part of each stage's stamp, so every stage of an
existing build runs once more.

The repaired database
---------------------

The round's repair is run top-12's (``build/flow/tapir_fbc/7_eco.log``,
``eco.tcl`` of commit 1a13b33, on ten threads): 27 clock gates and 6 port
register leaves moved, three unloaded tree buffers taken out, 732 slew
buffers, setup −13.0 ps and hold −3.0 ps on the repair's estimate with
3,565 hold buffers, 7,829 nets without wires. Its database,
``eco/6_0_eco_repair.odb``, is the input of the route below.

The whole route
---------------

``make TOP_PARTITION= tapir_fbc-eco-route`` with commit 92fb83e's
``eco_route.tcl`` (twelve threads, ``build/flow/tapir_fbc/7_eco_route.log``):
the wires of 42,343 signal nets were taken off, and every net with two
pins or more had a guide (``FLW-0994``). Violations after each of the
sixteen rounds, against the first pass of run top-12::

   ECO route:   17,235   2,342   1,390   156   73   61   61   50
                    49      49      48    48   42   42   31   31
   run top-12:  14,125   1,738   1,082   120   78   68   68   56
                    51      50      44    44   36   36   36   36

The route took 80 minutes (the first two rounds 26 minutes each) and
20.9 GB at its peak; the wire is 975,436 um (963,001 before the round). It
did not stop on ``DRT-1231``. The 31 violations left are 29 shorts and 2
spacings, all on M6 at the partitions' east and west edges where the
``pix_`` pins are (x 225.6 to 226.4 um beside the west column, 238.2 um
and 463.0 um beside the east column), of the same kind as run top-12's 36.

The session stopped with an error after it had written
``eco/6_1_fill.odb``: ``eco_route.tcl`` was edited while the route ran, and
openroad reads its script as it goes, so after the last command it read a
part of a line of the new text (``invalid command name
"_fbc/grt_layers_after.tcl"``, line 49). The database had been written in
full by then. The target's remaining commands, the copy of the constraints
to ``6_final.sdc`` and the flow's ``do-6_report do-gds`` on twelve threads
for the variant ``eco`` (``build/flow/tapir_fbc/7_eco_final.log``), were run
by hand with the target's arguments. Scripts are no longer edited while a
stage that reads them runs.

What the whole route did to timing
----------------------------------

Read on the new route's extracted parasitics with the implementation
constraints and the release constraints below, at the start of the fix
stage (``build/flow/tapir_fbc/7_fix.log``): setup −111.20 ps and hold
−71.13 ps, against −13.0 and −3.0 ps on the repair's estimate. The repair
had worked on the old route's extracted wires, and a whole route gives
every net new ones: 54 endpoints missed setup (the worst
``u_write.b_valid``, −90.5 ps as the repair read it) and 1,471 missed hold
(the worst ``u_reg_block.cfg_wdata[11]/SI``, −71.1 ps, then the
arbiter's request registers' data pins, −62.7 ps). A whole route is
therefore no place to end a round; it ends with the fix stage.

The fix stage
-------------

``make TOP_PARTITION= tapir_fbc-eco-fix`` (commit d93b7b3,
``build/flow/tapir_fbc/7_fix.log``), the same ``eco.tcl`` on the new route
as the flow variant ``fix``, without clock moves, with
``constraints/tapir_fbc.release.sdc`` read after the implementation
constraints:

- the release constraints give both resets a minimum input delay of 0 on
  their port clocks and unset their hold exception, as the shift
  constraints time them. Read on run top-12's route they show the removal
  that sign-off reported in shift mode (−11.90 ps at
  ``u_reset.u_reg_sync.first_stage/RESETN``, FF), which the implementation
  constraints leave untimed, so that no hold repair since run top-9 had
  seen it;
- ``repair_design``: 230 slew violations, 168 buffers on 223 nets, 23 cells
  resized;
- setup repair: from −90.5 ps to −2.3 ps (54 endpoints; the worst left is
  the W slice's clock gate enable, ``u_write.u_w_slice.u_skid_gate.u_icg/ENA``),
  36 cells resized and 6 pin swaps;
- hold repair: 2,582 buffers, hold +5.01 ps on its reading, which for the
  new buffers' own nets has no wire (``EST-0027``);
- 2,805 cells legalized with all others locked (the largest move
  38.8 um), and 4,891 nets lost their wires.

The touched nets were then routed (``7_fix_route.log``, eight threads,
``ECO_ROUTE_SCOPE=touched``, with the clean-checkout partition build below
running beside it). Its first two rounds took 32 and 33 minutes and left
10,249 and 1,188 violations; its third stopped at once on ``DRT-1231``,
``u_wb_encoder.u_writer.w_data[162]/SE``, a pin of a net that the stage
had not touched. So the fix stage has no routed result, and ``7_eco`` is
not the fix stage's.

This is the fourth such stop in a detailed route that starts from routed
wires: run top-10's ECO round (a scan enable and a scan input), run
top-12's (``u_wb_encoder.u_packer.fine_field[56]/SI``, then
``u_write.u_w_slice.out_data[165]/SE`` with the first pin's net unrouted)
and this one. Every pin was a scan enable or scan input pin of an
``SDFHx1``, on a net that already had its wire, and every stop came after
the first two rounds, once the router rips up nets that it did not start
with. The first routes of the runs in runs/ and the whole route above,
which start without wires, did not stop so. Why the pins
lose their access points was not traced. The next step is a fix stage
that also takes the wires off every net on a scan enable or scan input pin
near a new or moved cell, tried on this database.

A second attempt at the fix stage's route (commit 805fade,
``make TOP_PARTITION= tapir_fbc-eco-fix-route`` on the same repaired
database, eight threads, ``7_fix_route.log``; the first attempt's log is
``7_fix_route_1.log``) also takes the wires off the nets on the scan
enable and scan input pins of every scan flop within 3 um of a cell with
a touched net: 8,242 nets more (``FLW-0917``), 13,186 in all. At the time
of this record it had passed the round in which the first attempt stopped,
and six rounds had ended without ``DRT-1231`` (21,344, 1,771, 1,106, 191, 142, 128 violations). It was
still running, and its result (which carries this database's clock-tree
loop) is not part of this record; the session's end stops it.

What is published and signed off
--------------------------------

``7_eco.*`` are the whole route's (flow variant ``eco``), copied by hand
from ``build/flow/results/asap7/tapir_fbc/eco/6_final.*``, since the fix
stage did not finish: the round's repair and its whole route, without the
fixes. Its timing on the flow's reading is worse than run top-12's route
before the round (above).

The flow's report on ``7_eco`` (``make tapir_fbc-reports STAGE=6_final
VARIANT=eco REPORT_STEM=7_eco``, ``build/flow/tapir_fbc/7_eco_timing.rpt``
and ``7_eco_clock.rpt``): setup −111.20 ps (TNS −1,472 ps), hold −71.13 ps;
registers at SS 564.4/718.4/850.6 ps (min/mean/max).

Sign-off of the ECO route
-------------------------

``signoff run signoff/tapir_fbc.toml -j 8 --record --out
build/signoff/tapir_fbc_t13`` (the whole run with the deck and the function
checks; ``build/signoff_t13.log``). The round's clock moves had closed a
loop in the clock tree, which this run found:

- structure: a combinational loop through ``clkbuf_leaf_0_clk_core_regs``
  and ``wire7640``; equiv: 69 of 9,466 registers' clocks differ from the
  synthesized netlist, and the loops through ``net7639`` and
  ``clknet_leaf_0_clk_core_regs`` are only in the final netlist; rtl: 31
  outputs, 44 registers' next states and 46 clocks differ from the RTL;
  constrained: 69 register clock pins without a clock, 167 unconstrained
  endpoints; crossings: the same 69 registers take no clock of the SDC,
  and the register port's two synchronizers no longer match their
  crossings; gatesim and power (activity) stop, since the simulator rejects
  the loop (``wire x=x``);
- cause: ``port_clock_balance`` took ``net7639``, a net behind the
  repeater ``wire7640`` that held a port register and also fed the leaf
  buffers ``clkbuf_leaf_0``, ``8``, ``9`` and ``10``, for a leaf, and moved
  ``wire7640``'s input onto ``clknet_leaf_0_clk_core_regs``, below itself
  (``FLW-0990`` in ``7_eco.log``). The proc kept a moved leaf off other
  moving leaves, but not off its own fan-out.

So this database is not a valid result, and the figures below only show
what the round did to the rest:

.. list-table::
   :header-rows: 1

   * - Check
     - run top-12, 6_final (before the round)
     - run top-13, 7_eco
   * - setup, func, SS
     - −33.9 ps, 28 endpoints
     - −111.2 ps, 57 endpoints (``u_return.g_column[0].hdr`` to ``u_dec6/rt_hdr``)
   * - output setup, SS
     - met
     - −20.4 ps, 2 endpoints (``axi_awaddr[30]``)
   * - hold, func, SS / TT / FF
     - −37.2 / −39.1 / −40.5 ps (1,204 at FF)
     - −71.1 / −70.5 / −70.1 ps (78, 289 and 1,004 endpoints),
       ``u_arbiter.g_request[4].held[6]`` to ``u_reg_block.cfg_wdata[11]/SI``
   * - removal, shift, SS / TT / FF
     - −10.9 / −11.6 / −11.9 ps
     - −10.9 / −11.5 / −11.8 ps (the release constraints were in the fix
       stage only)
   * - slew, SS / TT / FF
     - 246 / 45 / 41 pins, worst 668.4 ps
     - 56 / 31 / 31 pins, worst ``wire2878/A`` 645.0 ps
   * - port register skew, SS / TT / FF
     - 77.3 ps (84) / 63.3 ps (7) / 60.3 ps (9)
     - 61.6 ps (6) / 48.9 ps (4) / met
   * - clock slew, TT
     - 110.7 ps on 2 pins
     - 74.2 ps on 2 pins (``g_cfg[2].u_cfg_slice.south_rvalid/CLK``)
   * - LVS shorts
     - 13
     - 11, all ``g_link`` ``in_data`` nets to trunk and link repeater nets
       at the ``pix_`` pins

The deck passes (``drc``, 368 of the die's 1,836 windows, 4,952 s): run
top-11's M6.AUX.3 and V6.S.1-2-3 markers below row 0 are gone, and
signoff/pending's ``tapir_fbc:drc`` row is removed, as the run asks.
Routing: 31 router markers, 29 M6 shorts and one M4 and one M6 spacing,
all at the partitions' ``pix_`` edges, and 11 traced shorts. Power and
gate simulation did not run (the loop). The verdict: ``SIGNOFF FAIL
tapir_fbc``, 15 passed; failed: gatesim, equiv, rtl, structure,
crossings, power, drc (the pending row only), constrained; open: routing,
ir, lvs, slack, clocks, electrical. Cell area 8,077.0 um2 (7,762.0 before
the round). The run wrote its figures to runs/signoff.csv (``--record``);
the file was put back, since this database is not a valid result.

The port skew and slew repairs of the round took: port skew at SS fell
from 84 registers over to 6, and slew from 246 pins to 56. Timing did not,
since the whole route gave every net new wires after the repair (above).

Flat timing on the sign-off run's netlist and parasitics (``make
flat-timing`` with ``FLAT_TOP_NETLIST`` and both ``FLAT_TOP_SPEF_*`` set to
``build/signoff/tapir_fbc_t13``; ``build/flat/summary.txt``,
``build/flat_t13.log``): ``FLAT FAIL``, with 69 register clock pins without
a rising edge; func at SS setup −147.1 ps and hold −71.1 ps; func at FF
setup +152.2 ps and hold −87.2 ps (out of ``u_dec0``); shift hold −71.1 ps
(SS) and −87.2 ps (FF); the worst hold ending inside a copy +6.5 ps.

Scan shift on ``7_eco.v`` (``make scan-shift-tapir_fbc
SCAN_WORK=build/scan/t13``, ``build/scan_t13.log``): ``SCAN SHIFT FAIL: 3
of 36 chains (32, 33, 34)``, whose flops include registers under the loop
(no clock).

The IR stand-in (``scripts/ir/spread --odb .../7_eco.odb --top
build/signoff/tapir_fbc_t13``, ``build/ir_spread_t13.log``) stopped: it
takes the top's cell power from the sign-off run, whose power check did
not run (``IR SPREAD FAIL``, no ``power/instances.tsv``). Sign-off's own
``ir`` check did not run either, for the same reason.

The fix
-------

Commit 06a9e0f: ``port_clock_fanout`` lists the nets below a net through
buffers, inverters and clock gates, and neither a leaf's buffer nor a gate
moves onto one of them; ``port_clock_loops`` fails the ECO round
(``FLW-0999``) on any clock net that lies on or below a loop.
``scripts/flow/clock_loops.tcl`` runs the same check on a saved database:
it fails on this run's ``7_eco.odb`` (9 nets, ``clknet_leaf_0``, ``8``,
``9``, ``10``, ``45``, ``46`` and ``47_clk_core_regs``, ``net7638`` and
``net7639``) and passes on run top-12's ``6_final.odb``. The clock moves
with the change, run on run top-12's route with its extracted parasitics
(a session of eco.tcl's loading steps and the two moves, not committed;
``build/flow/logs/asap7/tapir_fbc/base/tmp_moves.log``):
the same 27 gates and 6 leaves move, ``net7639`` onto
``clknet_leaf_6_clk_core`` (7.6 ps from its target), and no loop is left.
The round has not been run again with it.

The partition from a clean checkout
-----------------------------------

A clone of commit 92fb83e in a build folder of its own
(``/var/cache/tapir-fbc/e2e``, ``make fbc_dec-views``, the partition's
stages at their pinned eight threads) rebuilt the partition up to its
routed GDS: ``1_synth.v``, ``3_place.odb`` and ``4_cts.odb`` are byte for
byte the same as run dec-10's in ``build/flow``, and so are ``6_final.def``,
``6_final.v`` and ``6_final.sdc``; ``6_final.spef`` differs only in its
date line. ``5_1_grt.odb``, ``6_final.odb`` and ``6_final.gds`` differ as
files, and their timing reports are the same (``5_1_grt``: setup +72.77 ps,
hold −12.49 ps in both). The change of ``flow/lib/scan.tcl`` in commit
82faaa7 thus left the partition as it was. The partition's first ECO round
was stopped after 70 minutes, since its 15 GB and the sign-off run above
left too little memory; its stamps up to ``fbc_dec.final`` stand, and
``make fbc_dec-views`` in that folder goes on from the ECO round.

Still open
----------

- An ECO round with the fix of commit 06a9e0f, and a fix stage that
  routes to the end: the touched-net route stopped on ``DRT-1231``; with
  the scan pins' nets near the touched cells unrouted too it passed that
  round (above), but has not finished. Until one routes, the round ends on
  the whole route, whose timing is that of a new route (setup −111.2 ps,
  hold −71.1 ps here).
- The 29 shorts and 2 spacing violations at the ``pix_`` pins. In the
  route above, ``net3754`` (the register write data to
  ``u_reg_block.cfg_wdata[13]``) runs on M7 at x = 226.128 um, 0.048 um
  inside ``u_dec1``'s east edge (226.176 um), and drops to M6 there, onto
  the partition's M6 obstruction and its ``pix_`` pins, which alternate
  between M4 and M6 every 0.112 to 0.144 um along 21 um of the edge. A
  routing blockage on V6 over the partitions' ``pix_`` edges, or M7 kept
  off the first tracks there, is the next thing to try at global route.
- Hold at every corner, the removal on ``rst_reg_n`` (the release
  constraints act in the fix stage only), setup into ``u_dec6``, output
  setup on ``axi_awaddr[30]``, the remaining slew and port skew.
- ``make signoff`` end to end: the partition's part reproduces (above);
  the top's part has not run from a clean checkout.
