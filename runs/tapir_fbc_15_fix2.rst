tapir_fbc run 15: a second fix stage with clock fixes, and threshold swaps
==========================================================================

Run top-14's sign-off left setup −19.3 ps at SS, hold −21.2 ps at FF, slew
on 26 pins, port register skew at all three corners and clock slew on two
pins. This run reads its misses back to their causes on run top-14's
database, adds two stages to the ECO round, and signs off the result. It
is built in ``build/flow`` on run top-14's fix stage (``fix/6_final``, the
partition views of run dec-10, the frozen RTL of commit ac8d381):

- a second fix stage (flow variant ``fix2``, commit ceee777): a clock
  buffer of its own for each register whose clock edge is slow, delay
  buffers on the early port registers' clock pins
  (``flow/tapir_fbc/clock_fix.tcl``), the repair with 10 ps of setup and
  hold margin, and a route of the touched nets;
- threshold swaps on the worst setup paths of that route (flow variant
  ``swap``, ``flow/tapir_fbc/eco_swap.tcl`` and ``vt_swap.tcl``), which move
  no cell and change no wire.

.. image:: img/tapir_fbc_15_fix2.png
   :width: 800

The top after the swaps (``7_eco.odb``, ``scripts/flow/picture_run.tcl``).
The white marks are the gcells that the global route left over capacity.
The detailed router's 39 violations are too small to show; they lie at the
partitions' east and west edges (below).

What run top-14's misses were
-----------------------------

Read on run top-14's database and its sign-off reports:

- 18 of the 26 slew misses at SS are the inputs of the 18 leaf buffers on
  ``clknet_2_3_1_clk_core_regs`` (367 to 432 ps at SS, up to 472.5 ps at
  FF; limit 320 ps). Its driver, ``clkbuf_2_3_1_clk_core_regs``, stands at
  (238.6, 261.4) um, at the centre channel's junction below ``u_dec0``;
  its leaves, which clock the write-back encoder's 335 registers, lie 76 to
  91 um north and 24 to 54 um east of it, above ``u_dec0``. The net took
  204 um of M4 and M5. The same wire holds about 170 ps of those registers'
  latency at FF, and made the worst hold miss: ``u_writer.w_valid``, on a
  leaf of another branch, to ``beat_count[0]``, on ``clkbuf_leaf_27``
  (−21.2 ps).
- The two clock slew misses at TT (97.0 ps, limit 60 ps) are on
  ``u_arbiter.u_ar_slice.out_valid``, whose clock pin hangs on ``net7639``,
  a repeater net of the register tree 136 um wide.
- The early port registers (up to 63.3 ps before the registers' mean at
  SS) are the valid flops of ``g_link[0]`` and ``[1]``, of the write-back
  and AXI write slices, and ``u_write.b_resp[1]``; no leaf of the right
  arrival lay near them for the round's leaf moves. The two late ones at
  FF, ``u_write.axi_bready`` and ``b_valid`` (+54.5 ps), hang on
  ``clkbuf_leaf_22_clk_core_regs``, one of the 18 leaves above.
- The worst setup path, ``u_dec1/cfg_rvalid`` into ``g_cfg[1]``'s slice,
  carries four hold buffers and three BUFx2 repeaters on 15 to 28 fF.

Moving the write-back encoder's clock buffer: tried and dropped
---------------------------------------------------------------

The first version of the second fix stage moved
``clkbuf_2_3_1_clk_core_regs`` to its loads' centroid (275.98, 345.54) um.
The tree had been balanced with the long wire in it, so the move takes
that wire's delay out of the write-back encoder's latency, and the repair
has to see it. Three attempts, none of them committed, each stopped:

- the repair on the global route's parasitics (``estimate_parasitics
  -global_routing`` after the incremental route): ``RSZ-0074``, no tree from
  the global routes for ``net7455`` (found 1 of 46 pins);
- the extraction read again over the placement's estimates: the new nets
  were left without parasitics (``report_net``: wire capacitance 0), the
  flow read setup −132.65 ps and hold −129.13 ps, and the repair stopped on
  ``GRT-0703`` (``build/flow/tapir_fbc/7_fix2_trial_move.log``);
- a stage of its own for the move, without repair, whose route was stopped
  in its first round once the latency shift was seen to be the fault.

``make tapir_fbc-clock-repeater-trial`` (commit fb7481e,
``flow/tapir_fbc/clock_repeater_trial.tcl``, on run top-14's database;
the script was later replaced by the clock stage's ``eco_clock_split`` in
``flow/tapir_fbc/clock_fix.tcl``, and is kept in the history)
measures what keeps the latency instead: a BUFx24 at the leaves' centroid
driving them, fed by the old driver, and delay buffers in front of it.
Rising clock arrival in ps at ``clkbuf_leaf_27``'s input and at
``clkbuf_leaf_26``'s, a leaf beside them on another branch, and the slew at
``clkbuf_leaf_27``'s input at the slow corner
(``build/flow/tapir_fbc/clock_repeater_trial.log``):

.. list-table::
   :header-rows: 1

   * - Case
     - leaf_27, slow / fast
     - leaf_26, slow / fast
     - leaf_27 minus leaf_26, slow / fast
     - slew
   * - extracted, as routed
     - 684.1 / 502.9
     - 632.9 / 423.9
     - +51.2 / +79.0
     - 467.2
   * - placement estimates, as routed
     - 645.8 / 463.8
     - 592.0 / 387.8
     - +53.8 / +76.0
     - 391.4
   * - repeater, estimates
     - 622.2 / 409.7
     - 592.0 / 387.8
     - +30.2 / +21.9
     - 53.4
   * - repeater and one BUFx4, estimates
     - 646.2 / 421.4
     - 592.0 / 387.8
     - +54.2 / +33.6
     - 51.6
   * - repeater and one BUFx4, new nets without parasitics
     - 618.2 / 401.1
     - 632.9 / 423.9
     - −14.7 / −22.8
     - 35.4

The estimates give the routed skew between the two leaves within 3 ps.
With the repeater and one BUFx4 the slow corner keeps its skew (+54.2
against +53.8 ps), the fast corner comes 42 ps nearer, which would bring
``axi_bready`` and ``b_valid`` within the limit, and the slew falls from
467 to 52 ps. A repair in the same session would see the new nets without
parasitics, 28 ps early at the slow corner, so the fix needs a clock stage
of its own, routed and extracted before the repair. It is not in this
run.

The second fix stage
--------------------

``make TOP_PARTITION= tapir_fbc-eco-fix2-repair`` (``7_fix2.log``, ten
threads, 5 minutes), on run top-14's extraction with the release
constraints (setup −19.33 ps, hold −20.66 ps as the flow reads them):

- two register clock buffers (``FLW-0932``, BUFx4 beside the register,
  where the clock pin saw more than 60 ps at the slow corner):
  ``g_cfg[2].u_cfg_slice.south_rvalid`` (79.8 ps, on
  ``clknet_2_0_1_clk_core_regs``) and ``u_arbiter.u_ar_slice.out_valid``
  (102.2 ps, on ``net7639``);
- twelve delay buffers (``FLW-0935``, BUFx2 RVT) on eleven port registers
  more than 38.9 ps early, from 44.0 to 63.3 ps; ``g_link[1]``'s
  ``skid_valid`` needed two; ``axi_bready`` and ``b_valid`` were reported
  late (``FLW-0936``, 54.5 and 53.9 ps);
- ``repair_design``: 57 buffers on 134 nets with slew misses;
  ``repair_timing``: 15 setup endpoints, 12 cells resized (10 of them
  threshold swaps) and 3 pin swaps, setup −1.61 ps left (``RSZ-0062``;
  ``RSZ-0075`` ten times, on the drivers ``u_arbiter.pending[3]`` and
  ``input316``); 851 hold buffers on 832 endpoints, hold +10.00 ps; 1,841
  nets lose their wires.

``make TOP_PARTITION= tapir_fbc-eco-fix2-route`` (twelve threads,
``7_fix2_route.log``): 1,893 touched nets, 8,590 nets on scan pins within 3
um of the touched cells, and 13 nets with a V6 via under the edge
blockage. Violations after each of the sixteen rounds::

   18,226   1,439   796   122   77   58   58   45
       44      44    44    43   43   39   39   39

The route took 89.7 minutes (22.8 GB at its peak), with the final report
and GDS 110 minutes; 991,565 um of wire. The 39 violations left are 22
shorts, 15 cut shorts, one metal spacing and one cut spacing: 24 at the
west column's east edges (x 225 to 227 um), 10 at the east column's west
edges (x 237.5 to 239.5 um), 3 at the east column's east edge (x 463 um)
and 2 at x 243.3 um inside ``u_dec0`` (``net8368`` again). The blockage
then comes out (``FLW-0922``, 16 obstructions), so the 15 vias that the
router left on it are counted by sign-off as the shorts of their M6
landings.

The flow's report on the result (``make tapir_fbc-reports STAGE=6_final
VARIANT=fix2 REPORT_STEM=7_eco``): setup −4.27 ps (one endpoint, the
``cfg_rvalid`` path above), hold −10.98 ps (TNS −15.03 ps), both at
``u_arbiter.u_ar_slice.out_valid``, whose clock now comes later through its
own buffer. ``make tapir_fbc-clock-loops``: no loop (``FLW-0989``).

The swaps
---------

``make TOP_PARTITION= tapir_fbc-eco-swap`` (``7_swap.log``, two threads,
commit b5b44a6): on the second fix stage's extraction, 39 cells on the
worst paths of the nine endpoints below 15 ps of setup slack go to their
SLVT variants (``FLW-0939``); hold buffers and flip-flops are left as they
are. In the kit's LEFs those cells differ from their LVT and RVT twins only
in their implant layers, so no cell moves and no wire changes. On the
flow's reading setup goes from −4.27 to +1.02 ps (the worst endpoint is
now ``u_write.u_w_slice.u_skid_gate``'s enable from ``axi_wready``); hold
stays at −10.98 ps. The swapped database goes through the flow's final
report and GDS as the flow variant ``swap`` and is published as
``7_eco.*``.

Two earlier versions of the stage ran, and their results were replaced:

- the first (commit 18334a0) swapped 43 cells, flip-flops among them. Its
  sign-off (``-j 8``, ``build/signoff/tapir_fbc_t15swap``, stopped after 37
  minutes, in its routing and deck checks) read setup −3.9 ps at SS on that enable path
  (the flow had read +1.01 ps there), hold as before at FF, and a new hold
  miss of −2.8 ps at TT in shift mode at ``u_write.u_w_slice.skid_valid``,
  a flop that the stage had made SLVT. Hence flops stay as they are;
- a second, not committed, also swapped cells on the worst hold paths to
  RVT where setup kept 40 ps: it swapped five cells, none on the worst hold path (its cells are
  hold buffers, RVT already, and a flop), gained nothing, and the timer's
  worst setup read −887.49 ps right after it while every path group's
  report read no miss. It was taken out, and the odd reading was not
  traced.

Sign-off
--------

``signoff run signoff/tapir_fbc.toml -j 12 --record --out
build/signoff/tapir_fbc_t15final`` on ``7_eco`` (the whole run with the
deck and the function checks, ``build/signoff_t15final.log``). A first
attempt was killed by the kernel for want of memory after 13 minutes, with
flat timing and the scan simulation beside it; this one ran alone. Verdict:
no verdict. The run was stopped in its deck, after 47 minutes, with 121
of its 368 windows drawn, so that the landing's checks could have the
machine; the checks that sign-off makes after the deck did not run. 20 checks had passed: lock, size, placement,
design, structure, crossings, equivalence, bench, grid, coverage, macros,
parasitics, corners, power, the RTL match, the gate simulation, mutants,
exceptions, constraints and sdc. Open, each on signoff/pending: slack,
electrical, clocks, lvs, routing and ir (the ``tool:`` row). Its
``--record`` did not write.

The same command ran again on the same ``7_eco``, alone to its end, the
next session (``--out build/signoff/tapir_fbc_t15v``,
``build/signoff_t15v.log``, 119 minutes, of which the deck took 73):
``SIGNOFF OPEN tapir_fbc (not signed off): 23 passed; open: routing, ir,
lvs, slack, clocks, electrical``. Every figure of the checks above is the
same as in ``tapir_fbc_t15final``. The three checks that the stopped run
had not reached pass: ``drc`` (the deck on 368 of the die's 1,836
windows; 185,602 markers lie in 18 rules that stock blocks break too and
are not judged), ``levels`` and ``goals``. Its ``--record`` wrote
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - run top-14, 7_eco
     - run top-15, second fix stage (``tapir_fbc_t15``)
     - run top-15, 7_eco after the swaps (``tapir_fbc_t15final``)
   * - setup, func, SS
     - −19.3 ps, 6 endpoints
     - −4.3 ps, 2 endpoints (``u_dec1/cfg_rvalid`` into ``g_cfg[1]``, and
       ``axi_wready`` into ``u_w_slice``'s clock gate enable)
     - −3.9 ps, 1 endpoint (``axi_wready`` into ``u_w_slice``'s clock gate
       enable, behind the input port's budget)
   * - hold, func, TT / FF
     - −4.2 / −21.2 ps (3 and 15 endpoints)
     - met / −11.0 ps (2)
     - met / −11.0 ps (2, ``u_return.beat_id[3]`` to
       ``u_arbiter.u_ar_slice.out_valid``'s SI)
   * - hold, shift, FF
     - −21.2 ps (35)
     - −15.8 ps (3)
     - −15.8 ps (3, ``axi_arready`` to ``out_valid``'s D)
   * - slew, each corner
     - 26 / 21 / 20 pins
     - 20 pins (worst 432.0 / 445.6 / 473.1 ps)
     - 20 pins, the same
   * - port register skew, SS / TT / FF
     - 62.7 / 49.8 / 54.5 ps
     - met / met / 54.6 ps (2)
     - met / met / 54.6 ps (``u_write.axi_bready``, ``b_valid``)
   * - clock slew, TT
     - 97.0 ps, 2 pins
     - met
     - met
   * - router violations / sign-off's markers and traced shorts
     - 46 / 46 and 6
     - 39 / not run
     - 39 / 25 and 7
   * - LVS shorts
     - 8
     - 8
     - 8
   * - IR, VDD / VSS (``tool:`` row)
     - 3.0689% / 2.769%
     - 3.0689% / 2.769%
     - 3.0689% / 2.769%

The deck passes on this layout (``tapir_fbc_t15v``, 368 windows), as it did
on run top-14's. Power: 242.47 mW at sign-off (``tapir_fbc_t15v``); 242.0 mW
as the IR stand-in reads sign-off's power files.

The sign-off of the second fix stage before the swaps (``-j 6``,
``build/signoff/tapir_fbc_t15``, ``build/signoff_t15.log``) was stopped
after 43 minutes, once the swaps had superseded it: the deck, routing,
mutants and the checks after them did not run. It had passed lock, size,
design, placement, structure, grid, macros, equivalence, crossings,
parasitics, corners, bench, coverage, power, the gate simulation,
exceptions, constraints, sdc and the RTL match.

Own checks
----------

On the swapped result (``7_eco``):

- scan shift (``make scan-shift-tapir_fbc SCAN_WORK=build/scan/t15final``,
  ``build/scan_t15final.log``): ``SCAN SHIFT PASS: 36 chains``; the second
  fix stage's netlist before the swaps passed as well (``build/scan/t15``);
- floorplan and scan targets on the routed top (``scripts/flow/check_targets
  tapir_fbc --stage routed`` on ``7_eco.odb``): 19 passed, 0 failed. Until
  commit 18334a0 the check failed ``scan flops chained`` on every routed top
  (run top-14's as well): it left out the reset synchronizers' four flops
  but not the core reset pipeline's 14 stages, which the specification
  (Test) leaves unscanned. It now leaves those out and holds their number
  to 14; ``make check-targets-top-bad``, whose damage now takes one stage
  away, finds ``13 reset pipeline stages left out (specification: 14)``.
  That case had also stopped finding its channel damage since the columns
  swapped sides in run top-9 (it moved the west column, which narrows the
  centre channel); it now moves the east column, and every damage is found;
- SLVT share (``scripts/vt/run``): 2,843 of 52,386 cells, 5.4%;
- clock loops (``make tapir_fbc-clock-loops``): none (``FLW-0989``);
- flat timing on the sign-off run's netlist and parasitics with run
  dec-10's partition (``make flat-timing``, ``build/flat/summary.txt``,
  ``build/flat_t15final.log``): ``FLAT FAIL``. Func at SS: setup −25.3 ps
  (into ``u_dec7``, −22.3 ps into ``u_dec6``; run top-14: −57.2 ps into
  ``u_dec6``), hold −5.3 ps. Func at FF: setup +135.8 ps, hold −50.4 ps,
  on input port paths (``axi_arready`` to ``u_ar_slice.out_valid``,
  ``u_w_slice.skid_valid``, the write-back slice's ``out_data``), whose
  budgets the flat session counts from the mean over every register of the
  flat netlist. Shift hold −21.2 ps (SS) and −63.0 ps (FF). The worst hold
  ending inside a copy is +8.9 ps; on paths out of a copy −13.5 ps
  (``u_dec1``, FF);
- IR stand-in (``scripts/ir/spread``, ``build/ir_spread/t15final``):
  ``IR SPREAD PASS``, VDD 1.30%, VSS 1.17%.

The edge-strip trial
--------------------

``make TOP_PARTITION= tapir_fbc-edge-grt`` (commit 4899c5b, eight threads,
``build/flow/tapir_fbc/edge_grt.log``): run top-12's clock tree database
routed globally again with M7 and V6 closed 1 um inside the 16 partition
edges (``FLW-0925``, 32 obstructions). The global route left 258
overflows against 248 for run top-12 (M6 33 against 22, M7 99 against 99,
M4 96 against 97). Its detailed route (``tapir_fbc-edge-route``) was
stopped 24 minutes in, at 40% of its first round (2,701 violations so far),
to leave the machine to the sign-off runs; it has not run to the end.

Still open
----------

- the write-back encoder's clock net: a clock stage of its own with the
  repeater and one BUFx4 (``make tapir_fbc-clock-repeater-trial``), routed
  and extracted, then the repair; it should clear 18 of the 20 slew misses
  and the two late port registers at FF;
- the hold misses at ``u_arbiter.u_ar_slice.out_valid`` (−11.0 ps func,
  −15.8 ps shift, FF): its clock pin wants a leaf of the right arrival
  rather than a buffer of its own, as the leaf moves of ``port_clock.tcl``
  find them;
- setup −3.9 ps on ``axi_wready`` into ``u_w_slice``'s clock gate enable,
  whose three cells are SLVT already; the input port's budget leaves the
  path 470 ps after the registers' mean;
- the router's last violations at the partitions' edges: the edge-strip
  trial's detailed route, which has not run to the end;
- the flow's reading of that enable path (+1.02 ps) and sign-off's
  (−3.9 ps) differ by 4.9 ps; not traced.
