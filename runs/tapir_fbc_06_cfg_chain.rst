tapir_fbc run 6: the register bus as a chain of stages
=======================================================

Run top-5 left one class of setup miss after the clock tree: the register
block's ``cfg_`` bus reached all eight partitions in one cycle, 776 ps of
buffered wire from the register block to ``u_dec0``, launched from flops
that the tree clocks about 400 ps after the partitions' clock pins
(−202.7 ps). This run changes the RTL and takes the top from synthesis
again, on the partition views of run dec-8.

.. image:: img/tapir_fbc_06_place.png
   :width: 800

Placement of ``build/t6``. The ``cfg_`` stages sit on the partitions'
north edges above the SRAMs, beside the pins.

Two versions of the stage
-------------------------

The first version put one register stage each way beside every partition
(``fbc_top_cfg_slice``, one for each layer, the register block untouched).
The stages went where they should, next to each partition's pins, but then
the answers had the whole way back in one cycle: from the stage of
``u_dec0`` at (58, 257) um to ``u_reg_block.response_data`` at
(149, 26) um, 322 um. Placement repair started at −754.0 ps and stopped at
−350.6 ps, so that run was stopped during placement.

The second version makes each column a chain. The stage of layer L sits at
row L div 2; commands enter each column at its south row and go north a row
a cycle, each stage handing its own partition the command whose select bit
is its row, and answers come back south the same way. Each hop is one row
pitch (78 um), and the register block talks only to the two south stages.
An access to row r now takes 2 + 2(4 − r) cycles instead of 2. The register
block waits for ``rvalid`` and counts nothing, so nothing else changed.

Before the chain was placed, the strips' labelling pulled the stages into
the south strip through the partition reset net, which they share with the
reset tree's leaf flop. ``strips.tcl`` now keeps the stages and the logic
cells beside them out of the vote (602 cells kept free).

Function checks on the chain (``signoff run signoff/tapir_fbc.toml --only
lock,design,bench,coverage,mutants``, ``build/so_top_fn``) pass with the same
figures and survivors as before: 64.00 and 64.00 cycles a superblock, 103.25
raw, mutant survivors 95 and 98.

Results
-------

From ``build/t6/tapir_fbc/place_timing.rpt`` and ``4_cts_timing.rpt`` (slow
corner for setup, fast for hold)::

   placement:  Standard cells 38100 (9551 sequential), 6865.6 um2, SLVT 5.7%
               worst slack max -7.98, tns max -37.86, worst slack min 7.11
   clock tree: Standard cells 45444 (9551 sequential), 7881.8 um2, SLVT 6.0%
               worst slack max -30.96, tns max -199.87, worst slack min 2.75

=========================  ===========  ===========
Figure                     run top-5    run top-6
=========================  ===========  ===========
Setup WNS after the tree   −202.7 ps    −31.0 ps
Setup TNS after the tree   −4,947.4 ps  −199.9 ps
Hold WNS after the tree    −11.8 ps     +2.8 ps
=========================  ===========  ===========

No register-bus path misses any longer. What is left after the tree is at
the ports: ``axi_wready`` to the W slice's skid gate (−31.0 ps),
``pix_ready[6]`` and ``pix_ready[0]`` to their slices' gates (−24.3 and
−21.8 ps), ``axi_awready`` (−18.7 ps), the W and AW slices' outputs to
``axi_wdata`` and ``axi_awaddr`` (−15.2 ps at most), and
``u_arbiter.pending[3]`` to the AR slice (−5.4 ps).

Global routing
--------------

Run top-5's settings stopped being enough. In ``build/t6`` the overflow
stayed over the west column's pins, one wire over in each M7 strap column
(capacity 3, usage 4 in 2,590 gcells at round 5), and each time the router
dropped the double-spacing rule of one clock net it started its ten rounds
again: five sets had run after 70 minutes, and 191 nets carry the rule. The
platform holds back a quarter of every layer's tracks for pin access and
vias, but over the partitions M7 is the only layer and has no pins.
``grt_layers.tcl`` now holds back a tenth on M6 and M7 and takes the rule
off the clock nets. In ``build/t6g`` global routing then ended after one
set of ten rounds in 15 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1569405        458336           29.20%             2 /  0 / 286
   M4             1550524        391460           25.25%             4 /  1 / 313
   M6             1302045        247594           19.02%             3 /  0 / 852
   M7             2228821        324400           14.55%             1 /  2 / 33
   Total         10236092       2115126           20.66%            12 /  7 / 1548

The west ends are clear (33 overflows on M7). What is left sits in the
channel below ``u_dec1`` at the east column's west end, x 238 to 250 um and
y 250 to 270 um: ``u_dec0``'s link data (``g_link[0]``, 1,809 entries in the
report) leave its east edge just above the channel and cross to the east
strip, where the east column's return trunk drops to ``u_dec3``'s pins.

The stock stage then repaired slew and timing on global-route parasitics,
re-routing every net it touched: after 40 minutes it had 20,000 nets to go,
as in ``build/t5c``. With those repairs skipped it stopped with GRT-0116 in
the incremental route of its power recovery, which allows no overflow.
``flow/tapir_fbc/global_route.tcl`` is the stock stage without either step,
and repair waits for the routed top's extracted parasitics.
On global-route parasitics (``5_1_grt_timing.rpt``, sign-off constraints)
the top reads −16.65 ps of setup on one path (``pix_ready[6]``) and
−57.39 ps of hold at the fast corner (TNS −8,708.3 ps), mostly on scan
shift paths between the link slices.

Detailed routing
----------------

The detailed router's first round in ``build/t6g`` had 4,353 violations at
half way after 23 minutes, so the first pass now stops after three rounds
(``DETAILED_ROUTE_END_ITERATION``). In that run (``5_2_route.tmp.log``) the
first round ended with 16,615 violations after about an hour on eight
threads, and the second had begun (16,035 at 10%) at this landing, so there
is no routed top yet. Violations on that scale say that the overflow left by
global routing has to be cleared first.

What comes next
---------------

- Clear the channel below ``u_dec1`` before detailed routing: the link of
  ``u_dec0`` could leave through the north strip, or the east trunk's
  repeaters could sit at the x of the pins they feed.
- Route, then an ECO round on the routed top for the hold misses, then the
  top's sign-off.
