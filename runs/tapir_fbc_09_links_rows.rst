tapir_fbc run 9: links that don't cross, fed rails, the gate-level failure found
================================================================================

Run top-8 left 1,015 of its 1,676 routing violations in the east strip,
where each row's two links crossed, a VSS drop of 31.2% on rails that
crossed no strap, and a gate-level simulation that failed at the first
edge. This run changes the partitions' columns, the rows beside the
partitions and the repair margins, finds the gate-level failure's real
cause, and routes and signs off the top again on the reset pipeline's RTL
of commit ac8d381. It is built in ``build/flow`` on the partition views of
run dec-10: ``make NUM_CORES=8 TOP_PARTITION= tapir_fbc-cts`` and
``tapir_fbc-grt`` from commit 052a064 with the global route stage of
dc0d8d4, then ``make NUM_CORES=12 TOP_PARTITION= -o tapir_fbc-grt
tapir_fbc-final``.

.. image:: img/tapir_fbc_09_route.png
   :width: 800

The routed top (``6_final.odb``) with the detailed router's 2,567
violations marked: the east strip beside row 0, at ``u_dec0``'s east edge,
and the centre channel beside the west partitions' ``pix_`` pins.

Changes
-------

- Even layers now sit in the east column and odd layers in the west one
  (``plan.tcl``). The east pins run in layer order from the north, and each
  row's west link comes in through the channel below the row, south of the
  east partition's ``pix_`` pins. With the west partition on the even layer
  the two links had to cross at the east partitions' east edge; now the
  west link belongs to the odd, southern layer.
- Rows stop 1.2 um from a partition instead of 1.0 (``MACRO_ROWS_HALO_Y``).
  The core grid's straps end at their last via, and a rail within 0.06 um
  of the 1 um halo got none: below ``u_dec6`` the last row's VSS rail at
  y 27.0 um (0.032 um from the halo) and above ``u_dec2`` the first row's
  at 252.18 um (0.056 um) crossed no VSS strap, while the rails 0.068 to
  0.14 um away were fed (``2_floorplan.odb`` of run top-8).
- Slew and capacitance repair keep 20% in hand (``SLEW_MARGIN``,
  ``CAP_MARGIN``), since run top-8's routed top had 771 pins over the slew
  limit at SS on nets that placement's estimates had passed.
- The detailed router runs eight rounds instead of four.

Repair on global-route parasitics, in place of the ECO round, was tried
(commit 052a064) and given up: the first ``repair_design`` after the global
route stopped with ``[ERROR EST-0104] inconsistent parasitics state`` twice,
once with the incremental route opened before repair, and once in the stock
stage's order with the port registers' leaves moved before the global
route. The stage is run top-8's again (dc0d8d4).

The gate-level failure
----------------------

Run top-8's gate-level simulation failed every test from seed 1 and from
all ones at the first clock edge, on the aligner's queue assertion in
``u_dec1``. Commits 2cb8bc6 and ac8d381 cleared the top's reset pipeline
asynchronously, but the sign-off's gate-level check on this run's
synthesised netlist still failed the same way (build/signoff/t9_gatesim).
The cause is one level down: the partition's own reset flop (``reset_n <=
rst_n`` in ``fbc_dec``) loads the top's reset leaf only at the first edge,
so from a random start it reads high there and for one cycle after, and the
partition's assertions judge state that no reset has set. The partition's
gate-level run has no assertions, and the top's bench ran from known states.

A simulation-only flag in the aligner and the rebuild unit (commit
2a05a39) made the check pass, but a CI trial then crashed OpenROAD in the
partition's global placement (``repair_design``, signal 11 in
``odb::dbModITerm::getParent``). The partition RTL synthesises to run
dec-10's netlist byte for byte (``cmp`` of a scratch synthesis against
``build/flow/fbc_dec/results/1_synth.v``), while the changed RTL gave a
different netlist, even with the new code hidden from synthesis. The
partition RTL is therefore as before, and the top bench turns the checks
under ``dut`` off at time 0 and on after eight core edges, and stops if
``rst_core_n`` was released by then (commit 59b5d83). That guard failed as
it should on a bench copy whose resets last 2 ns (``[7000] %Fatal: ...
rst_core_n released before the partitions' checks were enabled``).

``signoff run signoff/tapir_fbc.toml -D stage=6_final --only
design,bench,gatesim`` (build/signoff/t9_gatesim3, on run top-8's final
netlist, since this run's was not yet routed)::

   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed, 307 s

Placement and the clock tree
----------------------------

From ``build/flow/tapir_fbc/*_timing.rpt`` and ``4_cts_clock.rpt`` (slow
corner, sign-off constraints; placement with ideal clocks)::

   placement:     Standard cells 37965 (9551 sequential), 6807.8 um2, SLVT 5.6%
                  worst slack max -3.18, tns max -20.73, worst slack min 8.25
   clock tree:    Standard cells 46748 (9551 sequential), 7958.0 um2, SLVT 5.6%
                  worst slack max -76.91, tns max -202.53, worst slack min 4.65
   global route:  worst slack max -12.62, tns max -12.62, worst slack min -64.67, tns min -7535.25
   slow: 9383 registers, insertion delay min 669.4 mean 756.5 max 890.3, spread 220.9
   slow: port registers: 1930, 13 beyond 46.9 of the register mean, worst +68.0 (u_write.axi_bready)

The clock tree's worst setup paths end on the W slice's clock gates
(``axi_wready`` to ``u_write.u_w_slice.u_skid_gate.u_icg/ENA``, −76.9 ps):
the input's 470 ps count from the port registers' mean arrival (814.2 ps),
while the gate's own clock arrives at 562.8 ps, ahead of the 250 ps of tree
below it. At global route those paths met, and the worst was an AXI output
(−12.6 ps, ``axi_awaddr[9]``).

This time the tree stage's hold repair ran to the end and inserted 6,439
buffers (RSZ-0032; run top-8's stopped at 366 with RSZ-0064, and run top-7
inserted 5,452). 2,016 of them sit in the east strip on the partitions'
``pix_data`` outputs, 346 on ``cfg_rdata`` and 391 on ``rq_``. The
partitions' registers launch early at the fast corner: the register tree's
delay chain balances them at SS (partition pins 444.8 ps plus 303.2 ps
inside, against registers at 754.6 ps; FLW-0974), while at FF the pins are
at 274.8 ps and the view's clock tree paths take 143.8 to 206.1 ps, against
registers at 493.4 ps, so a partition register clocks up to 75 ps ahead of
the top's. Sign-off, at one corner at a time, found far fewer hold misses in
run top-8 than the flow's estimates (144 endpoints after routing, against
2,311 before repair at the tree).

Global routing
--------------

``5_1_grt.log``: 1,182 overflows (run top-8: 609 with the same settings).
By 20 um window, from ``congestion.rpt``::

   x 460, y 260:  508     x 440, y 260:  187     x 220, y 280:  127
   x 220, y 120:   53     x 220, y 200:   52     x 460, y 240:   18

The east strip beside rows 1 to 3 is nearly clear now (16 and 9 at y 80
to 120), but beside row 0 it is worse: 695 overflows at x 440 to 480 um,
y 260 to 280 um, most of them on M7 over ``u_dec0``'s east edge (x 456 to
463 um), with ``pix_data`` and hold-buffer nets. That part of the strip
holds the two links' slices (528 cells), most of the writeback encoder
(``u_wb_encoder.u_stats`` 1,636 cells and ``u_writer`` 1,965 cells, both
centred at y 243 um, and ``u_wb_slice`` at 276 um), and over a thousand of
the tree stage's hold buffers. The centre channel's ``pix_`` windows are as
before (127 beside row 0).

Detailed routing
----------------

``5_2_route.log`` (twelve threads, 124 minutes, 25.0 GB at its peak),
violations after each of the eight rounds::

   run top-9:  25,772   5,529   5,050   3,240   3,040   2,777   2,649   2,567
   run top-8:  19,871   3,801   2,989   1,676   (four rounds)

Of the 2,567 left (1,460 shorts, 678 end-of-line keep-outs, 180 cut
spacings, 127 metal spacings), by place in ``5_route_drc.rpt``::

                                          run top-9   run top-8
   east strip, x 440-500 um, y 250-270 um     1,616         631
   east strip, x 440-500 um, elsewhere          434         384
     of which y 240-300 um (beside row 0)       301
   centre channel, x 220-245 um                 517         598

The column change cleared the east strip beside rows 1 to 3 (133
violations outside y 240 to 300 um), where the links no longer cross, and the rows' ``pix_`` windows in the centre channel are
slightly better. Beside row 0 the strip got much worse: the two links'
slices, most of the writeback encoder and over a thousand hold buffers
share about 40 x 60 um there, and the router spills onto M7 over
``u_dec0``'s east edge, as the global route did. The flow's own report
on the extracted parasitics (``6_final_timing.rpt``, sign-off
constraints): setup −114.11 ps (TNS −6,992.8 ps), hold −42.33 ps (TNS
−11,129.5 ps); 8 of 1,930 port registers beyond 46.9 ps of the mean at SS
(worst +71.3 ps, ``u_write.b_valid``), against 22 in run top-8.

Sign-off
--------

``signoff run signoff/tapir_fbc.toml -D stage=6_final -j 8 --only
project,function,logic,layout,timing,lvs --record --out
build/signoff/tapir_fbc_t9`` (the deck left out, ``build/signoff_t9.log``)::

   PASS  lock, size, placement, structure, design, crossings, equiv, grid, bench,
         coverage, macros, power, rtl, parasitics, corners, gatesim, exceptions,
         constrained, sdc, mutants, levels, goals
   OPEN  slack        setup/func/SS -0.11411 ns, u_return.g_column[0].data[231] to
                      u_dec6/rt_data[231], 215 of 21406 endpoints;
                      output_setup/func/SS -0.062177 ns (axi_wdata[199]);
                      hold/func/FF -0.042329 ns, u_dec5/rq_addr[11] to
                      u_arbiter.g_request[5].held[6], 881 endpoints; hold/func/SS
                      -0.028161 ns (wb_data[18]); hold/func/TT -0.017322 ns;
                      removal/shift/TT -0.004423 ns (rst_reg_n)
   OPEN  electrical   slew/func/SS: 308 pins over, worst _31880_/Y 0.6491 ns; 72 at TT,
                      16 at FF; capacitance: 1 pin over (47.64 fF of 46.08)
   OPEN  clocks       port_skew/func/SS: 0.071259 ns, u_write.b_valid, 8 of 1935;
                      0.059627 ns at TT, 0.053132 ns at FF;
                      slew/func/TT: 166.42 ps on 44 pins (u_wb_encoder.u_writer.header[18])
   OPEN  lvs          58 shorts: VDD to VSS to _01086_ to _01129_, net416 to net518 to
                      net970 to pix_data[117] ...
   OPEN  ir           drop/VDD 3.0666 % (21.5 mV at u_dec2); drop/VSS 2.768 % (19.4 mV at u_dec3)
   OPEN  routing      3 of 36 items passed
   FAIL  record       nothing fails under the pending row tapir_fbc:record (row removed);
                      16 figures were written to runs/signoff.csv
   figures: synth_cells=30020 die_area_um2=1.7881e+05 cell_area_um2=7958
            wire_length_um=1.2117e+06 power_mw=243.26 setup_slack_ns=-0.11411
            hold_slack_ns=-0.042329 timed_endpoints=45834
   SIGNOFF FAIL tapir_fbc (not signed off): 22 passed; failed: record; open: routing,
   ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   faults; not run: drc

Before and after, from the sign-off of run top-8's and this run's
``6_final``::

   check              run top-8                      run top-9
   setup, SS          -183.0 ps (176 endpoints)      -114.1 ps (215)
   hold, FF           -123.8 ps (144)                -42.3 ps (881)
   slew, SS           771 pins, worst 662.5 ps       308 pins, worst 649.1 ps
   port skew, SS      127.0 ps (22 registers)        71.3 ps (8)
   clock slew, TT     89.8 ps (15 pins)              166.4 ps (44 pins)
   IR, VDD / VSS      3.07% / 31.2%                  3.07% / 2.77%
   LVS                89 shorts                      58 shorts (one VDD to VSS)
   gate-level sim     0 of 20                        20 of 20

The gate-level simulation passes on this run's synthesised and final
netlists. The VSS drop is no longer on the rails beside the partitions;
both supplies now peak at a partition's centre node. Sign-off adds each
partition's 28.3 mW at that node, and over ``u_dec2`` 19.0 of its 41.5 mA
of V6 current runs through the strap column nearest its centre (x 349 um,
``ir/VDD.current.csv``), so the current flows along the partition's M6 pins
to it. The top's own cells see at most 11.9 mV (1.69%, VDD) and 9.9 mV
(1.42%, VSS) in ``ir/*.voltage.csv``. Whether the top's grid or that
one-node model sets the 3.07% was not settled here. The removal miss
moved from the register synchroniser's second stage to its first, and the
LVS shorts include a supply short where the router's shorts are densest.
The hold misses are mostly partition outputs into top registers, as the
tree stage's estimates said; the flow's hold repair at the tree fixed them
on estimates, but the routed FF corner still misses by up to 42.3 ps.

Scan shift on this routed netlist (``make SCAN_WORK=build/scan/t9
SCAN_TOP_NETLIST=build/flow/tapir_fbc/results/6_final.v
scan-shift-tapir_fbc``)::

   simulated 3323 cycles with verilator (seed 1, seed 2) in 633 s
   SCAN SHIFT PASS: 36 chains

Flat timing on this run's sign-off netlist and parasitics (``make flat-timing
FLAT_TOP_NETLIST=build/signoff/tapir_fbc_t9/layout/final.v
FLAT_TOP_SPEF_SLOW=.../SS.spef FLAT_TOP_SPEF_FAST=.../FF.spef``, the
partition from run dec-10's sign-off; ``build/flat/summary.txt``)::

   slow_func:  setup_wns_ps -179.7  setup_tns_ps -11454.3  hold_wns_ps -66.7
   slow_shift: setup_wns_ps  459.0                         hold_wns_ps -71.1
   fast_func:  setup_wns_ps   36.5                         hold_wns_ps -59.4
   fast_shift: setup_wns_ps  633.3                         hold_wns_ps -69.9
   slow_func, each copy (worst ending inside / into / out of):
     u_dec4_setup_ps -136.3 -136.3 181.6   u_dec6_setup_ps -179.7 -179.7 179.3
   fast_func: u_dec5_hold_ps 8.9 43.9 -59.4   u_dec2_hold_ps 8.9 111.9 -48.1
   fast_shift: u_dec1_hold_ps 7.4 7.4 -22.6
   FLAT FAIL

The worst hold inside a copy is +7.4 ps (``u_dec1``, fast, shift), against
+8.89 ps in the partition's own sign-off. Paths out of the copies miss hold
by up to 59.4 ps at FF, as the top's sign-off says (−42.3 ps). Paths into
the south copies miss setup by up to 179.7 ps at SS (``u_dec6``), 65.6 ps
more than the top's sign-off reads through the partition's view
(−114.1 ps, the same ``rt_data`` trunk into ``u_dec6``); that gap between
the view and flat timing on the return trunk's inputs is not yet explained.

What comes next
---------------

- The east strip beside row 0. The writeback encoder's units are centred
  at y 243 to 276 um, beside row 0, where both of that row's links end;
  give the encoder the strip beside rows 1 and 2 (a region of its own), and
  judge it at global route.
- Hold at the fast corner on the partitions' outputs. The register tree's
  delay chain balances a partition's latest internal clock (303.2 ps at SS)
  against the top's registers at SS; at FF the partitions' registers clock
  12 to 75 ps ahead. Balancing on the mean of the view's earliest and latest
  clock tree paths, or at FF, would take most of the 2,016 ``pix_data`` and
  737 ``cfg_``/``rq_`` hold buffers out of the strips.
- The W slice's and the other port slices' clock gates: enables from AXI
  and link inputs reach gates that sit 250 ps up the tree. Gates cloned
  near their registers sit lower and get their clock later.
- An ECO round on the routed top with time for its route, then the deck.
- The IR model at the partitions' centre nodes.
