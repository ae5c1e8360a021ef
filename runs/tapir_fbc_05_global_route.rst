tapir_fbc run 5: global route opened, strips as placement regions
===================================================================

The top of run 4 (new RTL in ``build/h1top``) had been in global routing for
about three hours and was still removing overflow after 30 rounds and a
second round with its non-default rules dropped. This run found why, and
took the top through placement, clock tree and global routing again on the
views of the partition after its ECO (run dec-8, written one corner a
session). All figures rest on placement or global-route estimates.

.. image:: img/tapir_fbc_05_place.png
   :width: 800

Placement of ``build/t5c``: the partitions, the north strip (AXI, arbiter,
return head), the east strip (link and writeback slices, encoder) and the
south strip (register port, reset); the register block is left free.

Why global routing did not converge
-----------------------------------

``congestion-25.rpt`` of ``build/h1top`` lists 20,000 congested gcells
(the report's limit), 22,861 of their overflows on gcells of capacity 0
over the partitions, and ``column_data`` (the return trunks, 512 nets)
appears 7,642 times in the 11,652 entries of round 5. Each trunk net joins the four partitions of a column at one x,
so it should run straight down M7, the only layer that the partitions leave
free. A trial with only those 512 nets (``global_route``, two rounds, four
threads, on ``build/h1top``'s ``4_cts.odb``) showed the router does not use
M7 over the partitions:

=====================================  =======  =======  ===============
Top layer named to the router          M3 over  M5 over  Overflow, total
=====================================  =======  =======  ===============
M7                                     63,695   57,986   121,804
M8, with no capacity on M8             0        240      426
=====================================  =======  =======  ===============

The gcell grid of the database confirms it: over ``u_dec2`` at (30, 220) um
M7 reads 9 of 9 tracks used with M7 as the top layer, and 6 of 9 at
(100, 220) um with M8 named. The router closes the top routing layer over a
block whose obstructions reach the layer below, taking it for a layer that
no via can leave. ``flow/tapir_fbc/grt_layers.tcl`` now names M8 as the top
layer at zero capacity around global routing (no route may use it: M8 and
M9 carry only power), and ``grt_layers_after.tcl`` sets M7 back for the
detailed router.

Strips
------

The slices of the west partitions' links had been spread by the placer from
the partitions' east edge to the east pins, 240 um, so each ``pix_ready``
port reached its slice's clock gate through two long wires (−124.6 ps after
the tree in ``build/h1top``). ``flow/tapir_fbc/strips.tcl`` puts each unit
into the strip that the plan gives it, as a placement region, and labels
each logic cell with the unit of most of its neighbours (8,947 named cells,
19,765 logic cells joined, 68 free). Four attempts were needed:

==========  ==================================================  ==========================
Folder      Change                                              Result
==========  ==================================================  ==========================
t5b         regions holding the cells directly                  the placer read no region
                                                                (GPL: "Region: Top-level"
                                                                only); after the tree
                                                                ``pix_ready[2]`` to its
                                                                gate −191.1 ps
t5c, 1st    cells in a group of each region                     timing-driven placement
                                                                stopped, RSZ-2008 on a port
                                                                buffer's net
t5c, 2nd    ``GPL_TIMING_DRIVEN = 0``                           legalization with regions
                                                                gave no result in 25 min
                                                                (3,166 repair buffers in
                                                                strips)
t5c, 3rd    regions released before detailed placement          −117.5 ps: register block
            (``strips_release.tcl``)                            in the south strip, its
                                                                bus to ``u_dec0``
t5c, 4th    register block left free                            see below
==========  ==================================================  ==========================

From ``build/t5c/tapir_fbc/place_timing.rpt`` and ``4_cts_timing.rpt`` (slow
corner for setup)::

   placement:  Standard cells 34578 (8949 sequential), 6084.9 um2, SLVT 8.2%
               worst slack max -145.63, tns max -2805.70, worst slack min 4.74
   clock tree: Standard cells 42763 (8950 sequential), 7114.9 um2, SLVT 7.7%
               worst slack max -202.72, tns max -4947.39
               worst slack min -11.83, tns min -15.85

No port-to-clock-gate path misses any longer (the last is ``axi_wready`` to
``u_write.u_w_slice.skid_valid``, −11.8 ps). Every other miss is between
the register block and the partitions: ``u_reg_block.command_addr[4]`` to
``u_dec0/cfg_addr[2]`` (−202.7 ps), ``cfg_wdata`` to ``u_dec0`` and
``u_dec2``, and the partitions' read data back to
``u_reg_block.response_data``. These buses reach all eight partitions in
one cycle; the path above launches 88 ps after the registers' mean and
spends 776 ps in eleven buffers across the die. Whichever strip or spot
the block takes, one row of partitions is far from it. The cure is a
register stage per column on these buses (an RTL change with a cycle of
latency on the register path) or a multicycle constraint with its proof;
neither was made in this run.

Global routing with M7 open
---------------------------

With straps of 0.544 um on M7 (``build/t5b``) the overflow fell to 1,659,
1,239 and 2,528 after 5, 10 and 15 rounds, in five gcell columns over the
west column's west ends, each one track short (capacity 3, usage 4). The
straps were narrowed to 0.288 um (``flow/tapir_fbc/plan.tcl``), which left
2,117 after five rounds in ``build/t5c``, 1,161 of them at x 25 to 50 um:
the pins of ``rt_``, ``cfg_`` and ``rq_`` lie in the west 73 um of each
partition, and the trunks and the buses of the rows below share M7 there.

The routed top of ``build/t5c`` (``make BUILD=build/t5c TOP_PARTITION=
NUM_CORES=8 tapir_fbc-final``) stopped global routing after ten rounds, as
``config_route.mk`` now asks, and handed this to the detailed router
(``5_1_grt.tmp.log``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1573001        433428           27.55%             2 /  0 / 79
   M3             2059983        420973           20.44%             1 /  2 / 16
   M4             1550524        341281           22.01%             1 /  0 / 85
   M5             1525314        236209           15.49%             1 /  0 /  5
   M6             1001238        147236           14.71%             2 /  0 / 373
   M7             1932331        312902           16.19%             1 /  0 / 21
   M8                   0             0            0.00%             0 /  0 /  0
   Total          9642391       1892029           19.62%             8 /  2 / 579

The run was still in the global-route stage's repair (the incremental
re-route after ``repair_design``) when this record was written; its
detailed route, GDS and sign-off are not part of this record.
