tapir_fbc run 14: the ECO round again, with the loop fix and the edge blockage
===============================================================================

Run top-13's ECO round closed a loop in the clock tree with one clock
move, and its fix stage's route did not finish. This run takes run
top-12's route through the whole round again with the fixes of commits
06a9e0f (no clock move below itself) and 805fade (the scan pins' nets near
the touched cells routed afresh), and with a V6 blockage inside the
partitions' east and west edges in the fix stage's route (commit 89ac454).
It is built in ``build/flow`` on run top-12's route (``6_final``, the
partition views of run dec-10, the frozen RTL of commit ac8d381).

.. image:: img/tapir_fbc_14_eco.png
   :width: 800

The top after the ECO round (``7_eco.odb``, the fix stage's result,
``scripts/flow/picture_run.tcl``). The white marks are the gcells that the
global route left over capacity (its marker category in the database).
The detailed router's violations are too small to show; they lie at the
partitions' east and west edges (below).

The round's repair
------------------

``make TOP_PARTITION= tapir_fbc-eco-repair`` (ten threads, 4 minutes,
``build/flow/tapir_fbc/7_eco.log``), on run top-12's route with its
extracted parasitics (setup −33.91 ps, hold −40.48 ps as the flow reads
them):

- 27 clock gates moved and one not (``g_link[4].u_slice.u_skid_gate``,
  −29.6 ps from the register mean); 6 port register leaves moved and 4 not
  (``clknet_leaf_34``, ``32``, ``31`` and ``33_clk_core_regs``, +77.2 to
  +49.2 ps). The leaf ``net7639``, whose move closed run top-13's loop, now
  goes onto ``clknet_leaf_6_clk_core`` (7.6 ps from its target), and the
  round's own check finds no loop (``FLW-0989``);
- three tree buffers left without a load taken out;
- 732 slew buffers on 610 nets and 127 cells resized; setup −12.86 ps
  (17 endpoints at the start); 3,624 hold buffers, hold −3.04 ps on the
  repair's estimate; 7,922 nets routed again by the incremental global
  route.

The whole route
---------------

``make TOP_PARTITION= tapir_fbc-eco-route`` (twelve threads,
``7_eco_route.log``): the wires of all 50,277 signal nets came off, and
every net with two pins or more had a guide (``FLW-0994``). Violations
after each of the sixteen rounds::

   run top-14:  16,836   2,225   1,596   128   74   64   64   50
                    49      49      49    45   42   41   41   41
   run top-13:  17,235   2,342   1,390   156   73   61   61   50
                    49      49      48    48   42   42   31   31

The route took 87 minutes (22.3 GB at its peak), and the target with the
flow's report and GDS 100 minutes; 976,178 um of wire. The 41 violations
left are 39 shorts and 2 spacings, 31 of them on M6, all at the
partitions' east and west edges, as in run top-13.

Sign-off of the whole route, without the function group and the deck
(``signoff run signoff/tapir_fbc.toml -D
results=build/flow/tapir_fbc/results_t14eco -D stage=6_final --only
logic,layout,timing,lvs,gatesim -j 3 --out build/signoff/tapir_fbc_t14eco``,
33 minutes, ``build/signoff_t14eco.log``; the folder links
``1_synth.v`` and the variant ``eco``'s ``6_final.odb`` and ``.gds``):
``SIGNOFF PARTIAL tapir_fbc``, 15 passed. With the loop gone, structure,
equivalence, the RTL match, crossings, constraints, power (242.35 mW) and
the gate simulation pass again. Open:

- slack: setup −132.6 ps at SS (80 endpoints,
  ``u_return.g_column[0].err`` to ``u_dec6/rt_err``), output setup
  −6.5 ps (``axi_awaddr[30]``); hold −73.4, −72.4 and −71.9 ps at SS, TT
  and FF (80, 248 and 1,010 endpoints,
  ``u_arbiter.g_request[4].held[6]`` to ``u_reg_block.cfg_wdata[11]/SI``);
  removal −10.9 to −11.9 ps on ``rst_reg_n`` in shift mode;
- electrical: slew 53 pins over at SS (worst ``wire2878/A`` 793.5 ps), 32
  at TT and FF;
- clocks: port register skew 62.4 ps at SS (6 of 1,933), 49.6 ps at TT
  (4), 55.4 ps at FF (2); clock slew 95.8 ps at TT on 2 pins
  (``u_arbiter.u_ar_slice.out_valid/CLK``);
- routing: 39 shorts and 2 spacings (29 shorts on M6) at the partitions'
  edges; lvs: 14 shorts;
- ir: VDD 3.0687% at ``u_dec2``'s centre and VSS 2.769% at ``u_dec3``'s
  (the ``tool:`` row: sign-off draws each partition's power at its centre
  node).

So a whole route again moves timing as far as a new route: the repair's
estimate was −12.9 ps setup and −3.0 ps hold.

The fix stage
-------------

``make TOP_PARTITION= tapir_fbc-eco-fix-repair`` (``7_fix.log``, ten
threads, 4 minutes): on the whole route's extracted parasitics, with the
release constraints, the flow reads setup −132.64 ps and hold −73.39 ps.
``repair_design`` put 173 buffers on 231 nets (237 slew violations) and
resized 21 cells; setup repair left −3.59 ps; hold repair put in 2,554
buffers (1,451 endpoints), +5.01 ps on its reading; 4,841 nets lost their
wires.

``make TOP_PARTITION= tapir_fbc-eco-fix-route`` (commit 89ac454, twelve
threads, ``7_fix_route.log``): 4,893 touched nets to route
(``FLW-0994``), 8,290 more on scan pins within 3 um of the touched cells
(``FLW-0917``), and the V6 blockage of 1.0 um inside the 16 partition
edges, under which 22 nets had a V6 via and lost their wires
(``FLW-0918``).

The route did not stop on ``DRT-1231``: it ran all sixteen rounds, the
third among them, in which run top-13's first attempt had stopped.
Violations after each round::

   21,828   1,868   1,236   189   155   142   129   128
      119     118     115   113   104   104    95    46

The route took 87 minutes (25.6 GB at its peak), and the target with the
flow's report and GDS 100 minutes; 987,951 um of wire. The 46 violations
left are 30 shorts, 13 cut shorts on V6, 2 metal spacings and one cut
spacing. All but two lie at the centre channel's partition edges (x 225.6
to 226.4 and 238.2 to 238.4 um); a short and the cut spacing of
``net8368`` lie 5.1 um inside ``u_dec0`` (x 243.3 um), and one spacing
lies at the east column's east edge (x 463.2 um). The 13 cut shorts are V6 vias on
the new blockage (below). ``make tapir_fbc-clock-loops`` on the result
(``build/clock_loops_t14.log``): ``FLW-0989`` no loop.

The flow's report on the result (``make tapir_fbc-reports STAGE=6_final
VARIANT=fix REPORT_STEM=7_eco``, ``build/flow/tapir_fbc/7_eco_timing.rpt``
and ``7_eco_clock.rpt``): setup −19.33 ps (TNS −50.0 ps), hold −20.66 ps
(TNS −127.6 ps), against −3.59 and +5.01 ps on the repair's reading; the
new hold buffers' own nets had no wire when the repair read them.
Registers at SS 562.9/721.0/882.2 ps (min/mean/max); the partitions'
clock pins 396.9 to 458.3 ps.

The fix stage's result is published as ``7_eco.*``
(``build/flow/results/asap7/tapir_fbc/fix/6_final.*``, copied as the
target ``tapir_fbc-eco`` copies them).

The V6 blockage
---------------

In run top-13's whole route, 29 of the 31 router violations were M6
landings of V6 vias inside a partition's east or west edge: trunk and link
repeater nets on M7 tracks just inside the edge (up to 0.56 um) dropped to
M6 there, onto the partition's M6 obstruction and beside its ``pix_``
pins, and some ``in_data`` nets reached their own M6 pin through a V6 via
whose landing overhung the pin's inner end. Every such via stood within
1 um of an edge: 21 in run top-12's route (``scripts/flow/edge_vias.py``
on its DEF) and 21 in run top-13's whole route (the same reading, before
this run replaced that DEF), and ``eco_edge_cut`` on run top-13's database
found the same 21 nets. ``flow/tapir_fbc/edge_cut.tcl``
puts a V6 obstruction of 1.0 um inside each block's west and east edges,
over its full height, and takes the wires off every net with a V6 via
there. Pin access on run top-13's database with the blockage (``pin_access``
on three threads, 15 minutes, a session not committed) left no partition
pin without an access point (``macroNoAp`` 0; 6,576 planar access points,
726 with a via, as in run top-13's fix route without it).

In this run the blockage moved all six vias off the east column's east
edge (x 463 um, nets of ``u_dec0`` and ``u_dec4``) and four of the 17 at
the centre channel's edges. ``scripts/flow/edge_vias.py`` on the fix stage's
DEF finds 13 V6 vias still within 1 um inside an edge, all at x 225.6 to 226.1 and 238.3 to 238.4 um, against
23 in the whole route's: the router kept them on the blockage (the 13 cut
shorts) rather than leave their guides. Each of these
nets runs on M7 over a partition, which has no other free layer there, and
must leave it sideways into the 12 um centre channel, whose own M7 tracks
carry the return trunks. So a net on an M7 track just inside the edge can
only reach the channel on M6, inside the partition. A V6 blockage does not
change that; an M7 blockage over the same strips before global routing
would, by keeping those nets on M7 tracks over the channel in the edge
gcells. That needs a new global and detailed route of the top.

Sign-off
--------

``signoff run signoff/tapir_fbc.toml -j 12 --record --out
build/signoff/tapir_fbc_t14`` on ``7_eco`` (the whole run with the deck and
the function checks, 47 minutes, ``build/signoff_t14.log``). Verdict:
``SIGNOFF OPEN tapir_fbc``, 23 passed, and every open check
(routing, ir, lvs, slack, clocks, electrical) is on signoff/pending. The loop is gone, and equivalence, the RTL match, structure,
crossings, constraints, power and the gate simulation pass again, as do
the bench, coverage and mutants (survivors 95 and 98, as before).

.. list-table::
   :header-rows: 1

   * - Check
     - run top-12, 6_final (before the round)
     - run top-14, whole route (``eco``)
     - run top-14, 7_eco (``fix``)
   * - setup, func, SS
     - −33.9 ps, 28 endpoints
     - −132.6 ps, 80 endpoints
     - −19.3 ps, 6 endpoints (``u_dec1/cfg_rvalid`` to
       ``g_cfg[1].u_cfg_slice.south_rdata[19]``)
   * - output setup, SS
     - met
     - −6.5 ps
     - met
   * - hold, func, SS / TT / FF
     - −37.2 / −39.1 / −40.5 ps (1,204 at FF)
     - −73.4 / −72.4 / −71.9 ps (1,010 at FF)
     - met / −4.2 / −21.2 ps (3 at TT, 15 at FF;
       ``u_wb_encoder.u_writer.w_valid`` to ``beat_count[0]``)
   * - hold, shift, FF
     - −40.5 ps (1,312)
     - −71.9 ps (1,031)
     - −21.2 ps (35)
   * - removal, shift, SS / TT / FF
     - −10.9 / −11.6 / −11.9 ps
     - −10.9 / −11.6 / −11.9 ps
     - met
   * - slew, SS / TT / FF
     - 246 / 45 / 41 pins, worst 668.4 ps
     - 53 / 32 / 32 pins, worst 793.5 ps
     - 26 / 21 / 20 pins, worst ``wire17410/A`` 452.4 ps
   * - port register skew, SS / TT / FF
     - 77.3 / 63.3 / 60.3 ps
     - 62.4 / 49.6 / 55.4 ps
     - 62.7 / 49.8 / 54.5 ps (6, 4 and 2 registers)
   * - clock slew, TT
     - 110.7 ps, 2 pins
     - 95.8 ps, 2 pins
     - 97.0 ps, 2 pins (``u_arbiter.u_ar_slice.out_valid/CLK``)
   * - router violations / sign-off's traced shorts
     - 36 / not compared
     - 41 / 15
     - 46 (13 on the V6 blockage) / 6
   * - LVS shorts
     - 13
     - 14
     - 8
   * - IR, VDD / VSS (``tool:`` row)
     - 3.07% / 2.77%
     - 3.0687% / 2.769%
     - 3.0689% / 2.769%

The deck passes on the 368 of the die's 1,836 windows that it draws
(2,832 s), as on run top-13's route. Power 242.44 mW; cell area
8,281.0 um2 (8,081.3 on the whole route, 7,810.8 in the last recorded
row, run top-11). ``--record`` wrote these figures to runs/signoff.csv.

The removal on ``rst_reg_n``, open since run top-9, is met: the fix
stage's hold repair saw it through the release constraints. The slew
misses left include the inputs of the leaf buffers ``clkbuf_leaf_16`` and
``17_clk_core_regs`` (431.7 to 472.5 ps), which the flow's repairs leave
alone, since they are clock nets. Why those two inputs are over was not
traced.

Own checks on the result:

- scan shift on ``7_eco.v`` (``make scan-shift-tapir_fbc
  SCAN_WORK=build/scan/t14``, ``build/scan_t14.log``): ``SCAN SHIFT PASS:
  36 chains``;
- flat timing on the sign-off run's netlist and parasitics with run
  dec-10's partition (``make flat-timing`` with ``FLAT_TOP_NETLIST`` and
  both ``FLAT_TOP_SPEF_*`` set to ``build/signoff/tapir_fbc_t14``,
  ``build/flat/summary.txt``, ``build/flat_t14.log``): ``FLAT FAIL``. Func
  at SS: setup −57.2 ps (into ``u_dec6``; −34.1 ps into ``u_dec7``, −10.1 ps
  into ``u_dec4``), hold −4.7 ps. Func at FF: setup +135.9 ps, hold
  −37.8 ps. Shift hold −6.8 ps (SS) and −47.9 ps (FF). The worst hold
  ending inside a copy is +8.9 ps, and on paths out of a copy −9.2 to
  −19.4 ps at FF (``u_dec1`` the worst);
- the IR stand-in (``scripts/ir/spread``, ``build/ir_spread/t14``):
  ``IR SPREAD PASS``, VDD 1.30% and VSS 1.17% against the top's 2.0% share
  (run top-12: 1.31% and 1.17%).

The flat session's worst hold at FF is an input port path
(``pix_ready[5]`` to ``g_link[5].u_slice.skid_valid``, −37.8 ps), better
at sign-off than its worst hold of −21.2 ps, which lies elsewhere. The port budgets come from ``at_mean_arrival`` in
the constraints, which in the flat session picks the register nearest the
mean over every register of the flat netlist, the partitions' included:
the input's clock reference there is 409.3 ps at FF, against a mean of
484.2 ps over the top's own registers. So flat timing reads port paths
worse than sign-off does, and its port figures are not the top's. Its
figures for paths into, out of and inside the copies do not depend on
those budgets.

Still open
----------

- The last timing misses: setup −19.3 ps at SS into the register slices
  from ``u_dec1/cfg_rvalid``, hold −21.2 ps at FF in the writeback writer
  (15 endpoints, 35 in shift), 26 slew pins, port register skew 62.7 ps at
  SS and clock slew on two pins. Each is a few endpoints, for a second fix
  stage on this route; a Vt swap on the setup paths needs no new wires.
- The shorts at the partitions' edges (46 router violations, 8 LVS
  shorts). The V6 blockage in the fix stage's route did not clear the
  centre channel's edges; an M7 blockage over the same strips before the
  top's global route is the next thing to try, and it needs a new route of
  the top.
- Flat timing reads setup −57.2 ps into ``u_dec6``, which sign-off, through
  the partition's view, reads no worse than its worst setup of −19.3 ps, and −19.4 ps of hold at FF on paths
  out of ``u_dec1``. Its port budgets count from the mean over every
  register of the flat netlist (above).
- ``make signoff`` end to end from a clean checkout: the partition's part
  reproduces run dec-10 up to its routed GDS; its ECO rounds and views and
  the whole top have not run from a clean checkout.
