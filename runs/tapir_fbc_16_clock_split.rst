tapir_fbc run 16: the write-back encoder's clock net split, and a third fix stage
=================================================================================

Run top-15's sign-off (``SIGNOFF OPEN``, build/signoff/tapir_fbc_t15v)
left setup −3.9 ps at SS on ``axi_wready`` into the W slice's clock gate
enable, hold −11.0 ps (func) and −15.8 ps (shift) at FF at
``u_arbiter.u_ar_slice.out_valid``, slew on 20 pins, 18 of them the leaf
inputs of the write-back encoder's 204 um clock net, and port register
skew at FF (54.6 ps) on two registers of those leaves. This run adds two
stages to the ECO round (commit 82746a8, ``flow/tapir_fbc/rules.mk``). It
is built in ``build/flow`` on run top-15's swap stage (``swap/6_final``,
the partition views of run dec-10, the frozen RTL of commit ac8d381):

- a clock stage (flow variant ``clk3``): ``eco_clock_split`` in
  ``flow/tapir_fbc/clock_fix.tcl`` puts a BUFx24 at the centroid of the
  net's 18 leaf buffers and delay buffers in front of it, as many as keep
  the slow corner's arrival at the leaves on placement estimates; nothing
  is repaired, the new nets are routed and the route is extracted;
- a third fix stage on that extraction (flow variant ``fix3``): the second
  fix stage's settings, input buffers far from their ports on failing
  input paths moved to the ports (``flow/tapir_fbc/port_buffers.tcl``), and
  the threshold swaps in the same session, which then need no route of
  their own; only the touched nets are routed.

The clock stage
---------------

``make TOP_PARTITION= tapir_fbc-eco-clk3-repair`` (6 minutes,
``build/flow/tapir_fbc/7_clk3.log``) read the swap stage's extraction and
placed the split by the placement estimates of every net (``FLW-0945``),
rising arrival at the net's 18 loads, mean over them:

.. list-table::
   :header-rows: 1

   * - ``clknet_2_3_1_clk_core_regs``
     - slow
     - fast
     - worst slew at the loads
   * - before, on the extraction
     - 677.8 ps
     - 495.8 ps
     - 473.1 ps
   * - before, on placement estimates
     - 641.8 ps
     - 459.2 ps
     - 391.4 ps
   * - BUFx24 at the centroid, no delay buffer (estimates)
     - 622.1 ps
     - 409.5 ps
     - 57.1 ps (78.1 ps at the BUFx24's input)
   * - with one BUFx4 in front (estimates), kept
     - 645.9 ps
     - 420.9 ps
     - 55.3 ps (64.6 ps at the BUFx4's input)

One BUFx4 keeps the slow corner's arrival (+4.1 ps on the estimates) and
takes the fast corner's 38.3 ps earlier. The old driver now drives the
long wire to the BUFx4 alone, and its input slew is 64.6 ps on the
estimates: that wire's slew came from the 18 leaf inputs at its end.
Three nets were routed again.

``make TOP_PARTITION= tapir_fbc-eco-clk3-route`` (twelve threads, beside
the end of run top-15's sign-off for its first hour; 150 minutes with the
extraction, ``build/flow/tapir_fbc/7_clk3_route.log``): 49 nets without a
wire and 2,062 scan-pin nets within 3 um of them (``FLW-0917``), no edge
blockage. Violations by round: 6,315, 481, 217, 32, then 24 to the end of
the sixteenth round, against 39 at the end of the second fix stage's
route.

The third fix stage
-------------------

``make TOP_PARTITION= tapir_fbc-eco-fix3-repair`` (``build/flow/tapir_fbc/7_fix3.log``)
read the clock stage's extraction: setup −4.24 ps and hold −32.22 ps
before the repair, the hold miss from the write-back encoder's registers,
now 38 ps earlier at the fast corner. Its first attempt stopped in
``port_buffers.tcl`` on a method name (``dx`` for ``getDX``, commit
e364da6); the second ran through:

- register clock buffers (``ECO_CLOCK_LOCAL``): none needed;
- port register delay buffers: none; ``u_arbiter.u_ar_slice.out_valid`` is
  47.0 ps late at one corner (``FLW-0936``; the limit is 46.9 ps): the
  clock buffer of its own that the second fix stage gave it, against its
  slow clock edge, made it late, and a delay buffer cannot help a late
  register;
- input buffers (``ECO_INPUT_BUFFERS="10 20"``): ``input316``, the buffer of
  ``axi_wready``, moved 113.2 um to (456.17, 353.97) um, beside its port
  (``FLW-0953``); no other input port had a setup path under 10 ps with its
  buffer more than 20 um away;
- the repair: 25 buffers on 102 slew violations, 5 threshold resizes for
  setup (``RSZ-0062``: 4 endpoints left, and ``RSZ-0075`` on ``input316/Y``,
  whose moved net still carried its old parasitics), 181 hold buffers;
- threshold swaps (``ECO_VT_SWAP="15 100"``): 11 cells on the worst paths of
  the 3 endpoints below 15 ps (``FLW-0926``); no flop, no hold buffer;
- after it: setup −2.19 ps, hold +10.00 ps on the extraction with the
  touched nets' old parasitics; 643 nets lose their wires (``FLW-0970``).

``make TOP_PARTITION= tapir_fbc-eco-fix3-route`` (twelve threads,
``build/flow/tapir_fbc/7_fix3_route.log``): 735 nets without a wire, 5,018
scan-pin nets within 3 um of them and 15 nets with a V6 via just inside a
partition edge under the V6 blockage (``FLW-0918``). Sixteen rounds, 104
minutes (beside the flat timing of run top-15 for part of its first
round), 22.0 GB at its peak. Violations by round: 12,726, 983, 476, 86,
36, 36, then 31 to the end. Wire: 993,687 um (the clock stage's route:
991,600 um). The flow's final report and GDS followed
(``build/flow/tapir_fbc/7_fix3_final.log``); the result is published as
``7_eco``.

.. image:: img/tapir_fbc_16_clock_split.png
   :width: 800

The top after the third fix stage (``7_eco.odb``,
``scripts/flow/picture_run.tcl``). The white marks are the gcells that the
global route left over capacity; the router's 31 violations are too small
to show.

Sign-off, in part
-----------------

The landing came before a whole sign-off run could end (run top-15's took
119 minutes alone), so this layout was judged with the checks that its
changes touch: ``signoff run signoff/tapir_fbc.toml -j 14 --only
slack,electrical,clocks,lvs,routing,equiv,structure --out
build/signoff/tapir_fbc_t16`` (``build/signoff_t16.log``). A run with
``--only`` is no sign-off and gives no verdict; run top-15's whole run
(``SIGNOFF OPEN``) is the last verdict on the top.

.. list-table::
   :header-rows: 1

   * - Check
     - run top-15, 7_eco (``tapir_fbc_t15v``)
     - run top-16, 7_eco (``tapir_fbc_t16``)
   * - setup, func, SS
     - −3.9 ps, 1 endpoint
     - −4.3 ps, 1 endpoint, the same (``axi_wready`` into
       ``u_w_slice``'s clock gate enable)
   * - hold, func / shift, FF
     - −11.0 / −15.8 ps (2 and 3 endpoints, ``out_valid``)
     - met / met
   * - slack items passed
     - 39 of 42
     - 41 of 42
   * - slew, each corner
     - 20 pins (worst 432.0 / 445.6 / 473.1 ps)
     - 2 pins (``u_arbiter.g_request[2].held[25]`` and ``[26]``'s D: 387.5 /
       366.7 / 355.7 ps)
   * - port register skew, FF; clock slew
     - 54.6 ps (2 registers); met
     - met; met (the clocks check passes, and its signoff/pending row was
       removed)
   * - LVS shorts
     - 8
     - 7, at the partitions' east and west edges
   * - equivalence, structure
     - pass
     - pass

What the figures say:

- The clock split closed the 18 leaf slew misses, and the hold misses
  with them: the hold repair of the third fix stage saw the encoder's new
  latency on the extraction.
- ``axi_wready``'s path did not gain from its buffer's move. The port's
  wire fell from 56.3 to 18.3 ps and the buffer's delay from 32.6 to
  23.7 ps, but the 113 um of wire now hangs on the buffer's output, and
  the OR4's stage went from 39.1 to 86.6 ps (``timing/func/SS/setup.rpt``).
  The wire moved from one side of the buffer to the other. The logic that
  the enable needs (``_30904_``, ``_30905_``) sits at x 351.5 um with the
  slice's other inputs, 44 um west of the gate and 105 um west of the
  port; a shorter path needs that logic moved toward the gate, or the
  wire on a layer of lower resistance. Not done.
- The two slew pins left are the D inputs of two request registers, fed
  over ``u_dec0`` by ``wire8367`` and ``wire8369`` (BUFx6f) across about
  75 um. The flow's repair, which aims at its SDC's 280 ps with a 20%
  margin, left them in both fix stages, so it read them under that; its
  reading of those pins was not printed, and the difference from
  sign-off's 387.5 ps was not traced.

Routing: 18 markers (16 M6 shorts, one M6 spacing, net8368's V6 cut
spacing inside ``u_dec0``) and 7 traced shorts, all at the partitions'
edges but net8368's; run top-15: 25 markers and 7 traced shorts. The run
printed ``SIGNOFF FAIL tapir_fbc`` for its clocks check, which failed only
on the pending row that no longer had a miss under it (``nothing fails
under the pending row tapir_fbc:clocks: remove the row``); the row is
removed. The worst hold is +0.8 ps.

Not run on this layout: the deck, ir, power, the function checks (bench,
coverage, mutants, the gate simulation, the RTL match), crossings,
constraints, sdc, exceptions and the rest of the whole run.

Own checks
----------

On ``7_eco``:

- floorplan and scan targets on the routed top (``scripts/flow/check_targets
  tapir_fbc --stage routed``, ``build/targets_t16.log``): 19 passed, 0
  failed;
- SLVT share (``scripts/vt/run``, ``build/vt_t16.log``): 2,862 of 52,735
  cells, 5.4%;
- clock loops (``make tapir_fbc-clock-loops``): none (``FLW-0989``);
- scan shift (``make scan-shift-tapir_fbc SCAN_WORK=build/scan/t16``,
  ``build/scan_t16.log``): ``SCAN SHIFT PASS: 36 chains``;
- flat timing on the partial run's netlist and parasitics with run dec-10's
  partition (``build/flat_t16/summary.txt``, port budgets from the top's own
  registers): ``FLAT FAIL``. Func at SS: setup −27.4 ps (into ``u_dec7``,
  −25.4 ps into ``u_dec6``), hold +18.2 ps. Func at FF: setup +164.0 ps,
  hold −8.4 ps, on a path out of ``u_dec4`` (the worst hold ending inside a copy +8.9 ps). Shift hold +2.1 ps (SS) and
  −8.4 ps (FF);
- IR stand-in: not run on this layout, since its power comes from the
  sign-off run's power check, which this partial run left out.

Still open
----------

- Setup −4.3 ps on the ``axi_wready`` enable path (above): the enable's
  logic has to move toward the gate, or the wire onto a layer of lower
  resistance.
- Slew on the two request registers' D inputs across ``u_dec0``.
- The routing and LVS shorts at the partitions' edges; ``make
  tapir_fbc-edge-trial``'s detailed route has still not run to its end.
- A whole sign-off run of this layout.
