tapir_fbc run 11: the writeback encoder in the north strip's east part, and the ECO round on run top-10
=========================================================================================================

Run top-10 left 1,493 of its 2,108 detailed-routing violations in the east
strip beside ``u_dec0``'s ``pix_`` pins, where the writeback encoder's input
and writer crossed row 0's links. This run gives the encoder, the AXI write
slices, the writeback input slice and the register block a region of their
own in the north strip east of x = 260 um, balances the clock gates' pins
after the tree, and keeps chains off synchronizer first stages when the
tree's stitching would end one there. It is built in ``build/flow`` on the
partition views of run dec-10 and the frozen RTL (commit ac8d381), from
commit 95cff55: ``make NUM_CORES=8 TOP_PARTITION= tapir_fbc-grt``, then
``make NUM_CORES=12 TOP_PARTITION= -o tapir_fbc-grt tapir_fbc-final``. The
ECO round on run top-10's route, the first on the top, ran before it and
stopped in detailed routing (below). No ECO round ran on this route.

.. image:: img/tapir_fbc_11_route.png
   :width: 800

The routed top (``6_final.odb``) with the detailed router's 1,191
violations marked: all but four lie in the centre channel beside the west
partitions' ``pix_`` pins in rows 0 to 2. The east strip has none.

The ECO round on run top-10
---------------------------

``make NUM_CORES=8 TOP_PARTITION= tapir_fbc-eco-stage`` from commit 1a5f7c6
on run top-10's ``6_final`` (``build/flow/tapir_fbc/7_eco.log``; the stage was run by its
own target, since run top-10's floorplan stamp had gone stale on a comment
in ``strips.tcl``):

- ``port_clock_balance`` moved 2 leaves and could not move 26;
- ``repair_design`` found 891 slew and 12 capacitance violations and put
  in 915 buffers on 869 nets;
- setup repair went from −59.2 to −43.8 ps (on the resizer's mix of
  extracted and wire-load parasitics), the worst endpoint being the W
  slice's clock gate enable from ``axi_wready``;
- hold repair fixed all 1,501 endpoints (−51.0 to +5.0 ps) with 2,201
  buffers;
- 6,012 nets lost their wires. The detailed router's first two rounds took
  33 minutes each (19,741 and 3,857 violations), and the third stopped
  with ``DRT-1231`` (no access point) on
  ``g_link[4].u_slice.skid_data[46]/SE`` and
  ``u_wb_encoder.u_writer.g_beat_slot[0].slot_data[122]/SI``, pins that
  the round had not touched.

So no routed ECO result exists. The ECO script does not yet recover from
``DRT-1231``; the workaround known for it is to take the wires of the
named pins' nets off as well and route again.

The north-east region
---------------------

``strips.tcl`` says why each unit sits where it does. Three trials from the
same synthesis, each to global route at four threads, led to this run:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``build/v11a``: encoder, write slices and writeback input slice in
       the region, the register block free
     - stopped first in the clock-tree stage on ``FLW-0976``: the
       stitching after the tree ended chain 35 on
       ``u_reg_front.u_irq_sync.first_stage``; with ``scan_ends.tcl``, which
       moves such a flop to its chain's head, the stage ran on. Setup
       −533.8 ps after the tree (``u_reg_block.command_addr[2]`` to
       ``u_reg_block.wb_done``: the register block's flops spread between the
       die's middle and the encoder), 4,308 hold buffers; global route 1,720
       overflows, none in the east strip, 1,086,832 um of wire
   * - ``build/v11b``: the register block in the region too
     - setup +0.30 ps and hold +4.26 ps in the tree stage's own repair,
       3,951 hold buffers; global route 891 overflows (run top-10: 1,103),
       none in the east strip (639), 1,105,222 um of wire (1,314,035),
       setup +38.05 ps in the stage report (−26.79)
   * - this run: v11b with the clock gates balanced after the tree
       (``gate_clock_balance``, 36 gates moved, 6 not)
     - setup −10.4 ps and hold +5.0 ps in the tree stage's own repair,
       5,127 hold buffers; global route 947 overflows, 1,102,882 um of wire

The gate balance was meant for the W slice's gate, whose enable from
``axi_wready`` missed setup after routing in run top-10, and for the
arbiter's request gates, which clocked late. At the tree stage the W
slice's registers lay within 25 ps of the mean, so its gate did not move;
the gate sits early because its branch is deep, not because its registers
are off. The balance cost 1,176 hold buffers against v11b and moved the
tree-stage setup from +0.30 to −10.4 ps.

Detailed routing
----------------

``5_2_route.log`` (twelve threads, 64 minutes, 20.0 GB at its peak),
violations after each of the eight rounds::

   run top-11:  19,272   4,590   3,614   1,522   1,360   1,288   1,211   1,191
   run top-10:  25,519   4,818   4,325   2,594   2,385   2,298   2,260   2,108

The last four rounds took under two minutes each. Of the 1,191 (986
shorts, 133 end-of-line keep-outs, 62 cut spacings), 1,187 lie in the
centre channel (x 215 to 250 um), most of them on the west partitions'
``pix_`` pin column (x 225 um) and along the east partitions' west edge
(x 238 to 239 um) at the heights of the ``pix_`` pins of rows 0 to 2. The
nets there are mostly the east column's return trunk (``u_dec0``,
``u_dec2``, ``u_dec4`` and ``u_dec6`` ``rt_data`` and their repeaters), the
requests into the arbiter and the cfg bus. The east column's trunk heads
sit in the north strip at x 164 to 227 um, west of the column's ``rt_``
pins (x 246 to 289 um), and their first repeaters stayed there
(``trunks.tcl`` moved only cells within the column or the centre channel):
``u_dec0/rt_data[3]`` is fed from ``wire2200`` at x 218.2 um, whose net
then runs to a repeater in the channel below row 0 at x 245.8 um.

Timing after routing is worse than run top-10's. The flow's own report on
the extracted parasitics (``6_final_timing.rpt``): setup −436.69 ps (TNS
−12,019 ps), hold −92.75 ps. The worst setup paths are return trunk bits
into ``u_dec6`` and ``u_dec4``: on ``u_return.g_column[0].data[171]`` the
net from ``wire2691`` (north strip, x 273.8 um) to ``u_dec2`` and
``wire2690`` (channel below row 1) carries 97.4 fF, and ``wire2690`` sees
1,346.8 ps of slew. Registers at SS: 539.3/704.2/861.6 ps (min/mean/max,
spread 322.3 ps against 252.8 ps in run top-10), and 483 of 1,930 port
registers lie beyond 46.9 ps of the mean (37 in run top-10), the worst
``u_write.u_aw_slice`` at +104.5 ps: the gated branches moved by up to
73 ps from their tree-stage estimate (``4_cts_clock.rpt`` against
``6_final_clock.rpt``), the AW slice's from +31.3 to +104.0 ps.

Sign-off
--------

``signoff run signoff/tapir_fbc.toml -D stage=6_final -j 8 --record --out
build/signoff/tapir_fbc_t11``, the whole sign-off with the deck
(``build/signoff_t11.log``)::

   PASS  lock, size, placement, structure, design, crossings, equiv, grid, parasitics,
         bench, macros, corners, coverage, power (242.8 mW), rtl, gatesim (20 of 20),
         exceptions, constrained, sdc, mutants, levels, goals
   OPEN  slack        setup/func/SS -0.43669 ns, u_return.g_column[0].data[171] to
                      u_dec6/rt_data[171], 162 of 21406 endpoints; setup TT -0.24286, FF -0.11367;
                      output_setup/func/SS -0.077363 ns (axi_awaddr[29]);
                      hold/func/FF -0.092755 ns, g_cfg[1].u_cfg_slice.south_rdata[10] to
                      north_addr[2]/SI, 1064 endpoints; TT -0.087316 (781), SS -0.077311 (598);
                      output_hold/func/FF -0.007892 ns (pix_data[678], 61);
                      hold/shift: SS -0.077311, TT -0.087316, FF -0.092755 ns (the same paths);
                      output_hold/shift/FF -0.002096 ns;
                      removal/shift/SS -0.009603 ns, TT -0.01028 ns, FF -0.009809 ns (rst_reg_n)
   OPEN  electrical   slew/func/SS: 320 pins over, worst wire2633/A 1.478 ns; 110 at TT, 70 at FF;
                      port_buffers: scan_in[35]
   OPEN  clocks       port_skew/func/SS: 0.10451 ns, u_write.u_aw_slice.out_data[34], 484 of 1933;
                      TT 0.088378 ns (479), FF 0.095291 ns (486); slew/func/TT: 143.45 ps on 3 pins
   OPEN  ir           drop/VDD 3.0681 % (21.5 mV at u_dec2's centre node), drop/VSS 2.7693 % (u_dec3)
   OPEN  lvs          18 shorts: VDD to VSS to _01267_ to cfg_addr[2], g_link[0].u_slice.in_data[29]
                      to pix_data[27], ...
   OPEN  routing      3 of 23 items passed (1,306 router markers, 210 traced shorts)
   OPEN  drc          3 of 5 items passed, 4069 s: M6.AUX.3 8, V6.S.1-2-3 2, all at x 239 to 244 um,
                      y 247 to 249 um
                      note: the deck ran on 368 of the die's 1836 windows
   figures: cell_area_um2=7810.8 wire_length_um=1.0024e+06 power_mw=242.83
            setup_slack_ns=-0.43669 hold_slack_ns=-0.092755 timed_endpoints=45834
   SIGNOFF OPEN tapir_fbc (not signed off): 22 passed; open: routing, ir, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every failing check is on the pending list with this run's figures, so the
verdict is OPEN. Before and after, from the sign-off of run top-10's and
this run's ``6_final``::

   check              run top-10                      run top-11
   setup, SS          -133.3 ps (94, TNS -2,318)      -436.7 ps (162, TNS -11,870)
   output setup, SS   -25.9 ps (6)                    -77.4 ps (3)
   hold, FF           -51.0 ps (983)                  -92.8 ps (1,064)
   slew, SS           308 pins, worst 594.4 ps        320 pins, worst 1,478 ps
   port skew, SS      61.9 ps (37)                    104.5 ps (484)
   clock slew, TT     155.3 ps (45 pins)              143.5 ps (3 pins)
   IR (sign-off)      3.07% / 2.77%                   3.07% / 2.77%
   LVS                48 shorts                       18 shorts
   routing markers    2,108 (router)                  1,306 (sign-off's check)
   DRC                10 rules, 192 markers           2 rules, 10 markers
   wire length        1,206,300 um                    1,002,400 um

The layout is cleaner and shorter, with nothing left in the east strip; the
timing is worse, on the return trunk's detours through the centre channel
and on the clock branches, which moved after routing from the estimate that
the gate balance used.

The IR drop with each partition's power spread
----------------------------------------------

Sign-off's ir check draws each partition's 28.3 mW from the top's grid at
the partition's centre (run top-10's ``ir/VDD.current.csv``: of the
41.4 mA through the M6-M7 vias over ``u_dec2``, 19.0 mA passed the column
at x = 349 um, beside its centre at 350.7 um, and the rest fell off with
distance from it; the worst VDD node, 21.5 mV, is ``u_dec2``'s own node
there). ``scripts/ir/spread`` stands in (README, Tools), with the top's
cells at the sign-off run's power and each partition's power split over
the top's 390 M6-M7 landings on its straps::

   run top-10 (sign-off layout):  VDD 1.26% (8.80 mV), VSS 1.46% (10.20 mV)   IR SPREAD PASS
   run top-11 (6_final.odb):      VDD 1.24% (8.68 mV), VSS 1.33% (9.30 mV)    IR SPREAD PASS
   run top-10, --bad (each partition at one landing):  VDD 10.81%, VSS 9.79%  IR SPREAD FAIL

(``build/ir_spread/t10``, ``t11`` and ``t10_bad``; ``make check-spread-bad``
runs the bad case on the current sign-off.) The worst landing sits at
4.22 mV (VDD) and 7.37 mV (VSS); the worst nodes are the top's own clock
buffers. The partition's own drop below its pins is its sign-off's 0.30%
VDD and 0.47% VSS (run dec-10).

Scan shift and flat timing
--------------------------

``make SCAN_WORK=build/scan/t11 SCAN_TOP_NETLIST=build/flow/tapir_fbc/results/6_final.v
scan-shift-tapir_fbc``::

   SCAN SHIFT PASS: 36 chains

``make flat-timing FLAT_TOP_NETLIST=build/flow/tapir_fbc/results/6_final.v
FLAT_TOP_SPEF_SLOW=build/flow/tapir_fbc/results/6_final.spef
FLAT_TOP_SPEF_FAST=build/flow/tapir_fbc/results/6_final.spef`` with run
dec-10's partition (``build/flat/summary.txt``)::

   slow_func:  setup_wns_ps -502.2  setup_tns_ps -15432.4  hold_wns_ps -77.3
   slow_shift: setup_wns_ps  145.3                         hold_wns_ps -77.3
   fast_func:  setup_wns_ps -158.8  setup_tns_ps   -648.0  hold_wns_ps -92.8
   fast_shift: setup_wns_ps  427.8                         hold_wns_ps -92.8
   slow_func, into u_dec6 -502.2, u_dec4 -412.8, u_dec2 -345.3
   fast_func, worst ending inside a copy: u_dec4 -13.6 (a path into it)
   FLAT FAIL

Both follow the return trunk's detours (above): flat setup into
``u_dec6`` is 65.5 ps worse than the sign-off through the view.

Trials for the next run
-----------------------

Two trials from this run's synthesis, each to global route at four threads
(``build/v12a`` and ``build/v12b``, clones of commit 16e159f with the
change named):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``build/v12a``: ``trunks.tcl`` moves trunk and request repeaters
       in the north strip to their lanes too
     - tree stage setup −10.2 ps, 5,569 hold buffers; global route 882
       overflows (this run 947), 53 on M7 (111); the centre channel
       windows beside the ``pix_`` pins kept about as many overflows
       (x 220 um, y 280 um: 138 against 147), and the east column's trunk
       nets still cross them
   * - ``build/v12b``: v12a without ``gate_clock_balance`` after the tree
     - tree stage setup −1.5 ps, 4,235 hold buffers, 5 port registers
       beyond 46.9 ps of the mean at the tree stage (v12a 9); global route
       881 overflows, 74 on M7, 1,107,145 um of wire

Commit fd814ef takes both changes, and adds a port buffer to each scan
input that reaches a flop directly (this run's sign-off failed
``port_buffers`` on ``scan_in[35]``). v12b was routed after this run's
sign-off had begun; its detailed route had not ended when this record was written.

What comes next
---------------

- The centre channel beside the west partitions' ``pix_`` pins in rows 0
  to 2, where the east column's return trunk, the requests into the
  arbiter and the cfg bus cross the west links' turn. In this run's global
  route (``route.guide``), 197 guides cross y = 290 um in the centre
  channel (140 on M7, 24 each on M3 and M5); of the 170 buffered nets among
  them, 61 end on the arbiter's request registers, 55 are ``u_dec0``'s
  trunk bits between their first repeater in the north strip and the one
  in the channel below row 0, and 12 carry ``cfg_wdata``. Over the
  columns' own lanes the load is even: 206 M7 guides cross y = 290 um over
  each column's west end.
- The return trunk's detours after routing (1,346.8 ps of slew on
  ``wire2690``) and the gated branches' move from their tree-stage
  estimate (port skew 104.5 ps): an ECO round on the extracted parasitics,
  which first needs to survive ``DRT-1231``.
- The W slice's clock gates, whose enables come from ``axi_wready``: the
  gates sit early because their branches are deep.
- More detailed-routing rounds: this run's last four took under two
  minutes each and still removed 20 to 80 violations each.
