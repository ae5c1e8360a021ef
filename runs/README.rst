Runs
====

One row a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with the sign-off's 28 ps setup uncertainty and 5% derates; placement rows use ideal clocks. Cell counts and area are standard cells without fill, taps and SRAMs unless a row says otherwise. A record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - dec-1
     - fbc_dec
     - synthesis, ``HDR_SLOTS`` 8 and 6
     - —
     - —
     - —
     - —
     - —
     - 31,060 and 30,647 cells with SRAMs
     - fbc_dec_01_trial_synthesis.rst
   * - dec-2
     - fbc_dec
     - placement, ``HDR_SLOTS`` 6, 225.072 x 66.42 um
     - −13.1
     - −13.1
     - −1.4
     - not routed
     - —
     - 29,627 cells, 4,300.9 um2, 52%
     - fbc_dec_02_first_placement.rst
   * - top-1
     - tapir_fbc
     - placement, die 503.226 x 355.32 um (1.42:1), partition views from dec-2
     - −314.4
     - −5,903.8
     - 2.1
     - not routed
     - —
     - 32,923 cells, 5,499.7 um2
     - tapir_fbc_01_first_placement.rst
   * - top-2
     - tapir_fbc
     - placement after the writeback-slice fix
     - −190.1
     - −12,928.6
     - 9.6
     - not routed
     - —
     - 43,775 cells, 6,554.3 um2
     - tapir_fbc_02_placement_after_slice_fix.rst
   * - dec-3
     - fbc_dec
     - global route trial of the placed partition, 9 um channel
     - —
     - —
     - —
     - 169
     - —
     - —
     - fbc_dec_03_channel.rst
   * - dec-4
     - fbc_dec
     - global route trial after placing the SRAM interface at its pins, 10 um channel
     - —
     - —
     - —
     - 1
     - —
     - —
     - fbc_dec_04_channel_fix.rst
   * - top-3
     - tapir_fbc
     - placement with placement-time repair, after the encoder counter fix
     - −3.4 (−52.5 before repair)
     - −3.4 (−136.5 before repair)
     - 1.2
     - not routed
     - —
     - 33,303 cells, 5,581.3 um2
     - tapir_fbc_03_encoder_counters.rst
   * - top-4
     - tapir_fbc
     - clock tree on the routed partition views; partitions on a branch of their own, register tree delayed to match
     - −110.9
     - −894.0
     - −3.5
     - not routed
     - —
     - 45,539 cells, 6,860.2 um2
     - tapir_fbc_04_route.rst
   * - dec-5
     - fbc_dec
     - clock tree, three settings (SRAM clocks on the register tree, chains stitched again by leaf)
     - −7.6 (5c)
     - —
     - +7.7 (5c)
     - about 20 gcells (5c), not converged
     - —
     - 31,966 cells, 54%
     - fbc_dec_05_clock.rst
   * - dec-6
     - fbc_dec
     - placement density 0.62, 0.56 and 0.50, each to global route
     - —
     - —
     - —
     - 0 at 0.50
     - —
     - 966 hold buffers at 0.50
     - fbc_dec_06_density.rst
   * - dec-7
     - fbc_dec
     - routed to GDS, first whole sign-off (fbc_dec_base)
     - −27.35
     - −271.8
     - +7.18
     - 0
     - 0 at the router; sign-off DRC passed
     - 32,960 cells, 4,747.2 um2, 55%
     - fbc_dec_07_route.rst
   * - dec-8
     - fbc_dec
     - ECO round on the routed database (``make fbc_dec-eco``)
     - +14.13
     - 0
     - +8.84
     - —
     - 0 at the router; sign-off DRC passed
     - 33,004 cells, 4,750.9 um2
     - fbc_dec_08_eco.rst
   * - dec-9
     - fbc_dec
     - second ECO trial, slew repaired on global-route estimates; not kept
     - −20.9 (sign-off)
     - −41.7
     - +7.19 (flow report)
     - —
     - 0 at the router; sign-off DRC passed
     - 38 slew pins over 320 ps, worst 377.4 ps
     - fbc_dec_09_eco_slew.rst
   * - top-5
     - tapir_fbc
     - global route diagnosed (M7 closed over the partitions); strips as placement regions; clock tree (build/t5c)
     - −202.7 (tree)
     - −4,947.4
     - −11.8
     - 2,117 after 5 rounds (t5c)
     - —
     - 42,763 cells, 7,114.9 um2 after the tree
     - tapir_fbc_05_global_route.rst
   * - top-6
     - tapir_fbc
     - ``cfg_`` bus as a chain of stages up each column (RTL); placement, clock tree and global route (build/t6, build/t6g)
     - −31.0 (tree)
     - −199.9
     - +2.8
     - 1,548 after 10 rounds (t6g)
     - see record
     - 45,444 cells, 7,881.8 um2 after the tree
     - tapir_fbc_06_cfg_chain.rst
   * - dec-10
     - fbc_dec
     - second ECO round, buffers where nets leave an SRAM (``make fbc_dec-eco``)
     - +13.56
     - 0
     - +8.89
     - —
     - 0 at the router
     - 33,021 cells, 4,752.6 um2
     - fbc_dec_10_eco_slew_round.rst
   * - top-7
     - tapir_fbc
     - trunk lanes (``trunks.tcl``), centre channel's M3 and M5 held back in global routing; first detailed route (four rounds), GDS and sign-off (build/flow)
     - −253.1 (routed)
     - −24,965.3
     - −74.2
     - 1,339 after 10 rounds
     - 1,770 after the router
     - 44,735 cells, 7,833.7 um2 after the tree
     - tapir_fbc_07_trunk_lanes.rst
   * - top-8
     - tapir_fbc
     - scan-out walk fixed and the tree stage's logic checked, trunk lanes for repeaters only, no rows beside the partitions in the centre channel, its M3 and M5 held back above the ``pix_`` pins; route, GDS and sign-off without the deck (build/flow, build/signoff/tapir_fbc_t8); ECO round started
     - −183.0 (routed, before the ECO round)
     - −13,230 (sign-off, 176 endpoints)
     - −123.8
     - 609 after 10 rounds
     - 1,676 after the router
     - 44,209 cells, 7,752.2 um2 after the tree
     - tapir_fbc_08_channel_rows.rst
   * - top-9
     - tapir_fbc
     - even layers in the east column, rows 1.2 um from the partitions, 20% slew margin, eight detailed-routing rounds, the frozen RTL; route, GDS and sign-off without the deck (build/flow, build/signoff/tapir_fbc_t9); no ECO round
     - −114.1 (routed, sign-off)
     - −6,878 (sign-off, 215 endpoints)
     - −42.3
     - 1,182 after 10 rounds
     - 2,567 after the router
     - 46,748 cells, 7,958.0 um2 after the tree
     - tapir_fbc_09_links_rows.rst
   * - top-10
     - tapir_fbc
     - register tree delay chain aimed at the partitions' mid latency at both corners (5 stages for 8); four places for the writeback encoder tried and dropped; route, GDS and the whole sign-off with the deck (build/flow, build/signoff/tapir_fbc_t10); no ECO round
     - −133.3 (routed, sign-off)
     - −2,318 (sign-off, 94 endpoints)
     - −51.0
     - 1,103 after 10 rounds
     - 2,108 after the router
     - 43,896 cells, 7,749.7 um2 after the tree
     - tapir_fbc_10_chain_midpoint.rst
   * - top-11
     - tapir_fbc
     - writeback encoder, AXI write slices and register block in a north-strip region east of x = 260 um; clock gates moved after the tree (taken back after the run); route, GDS and the whole sign-off with the deck (build/flow, build/signoff/tapir_fbc_t11); run top-10's ECO round stopped in detailed routing on DRT-1231
     - −436.7 (routed, sign-off)
     - −11,870 (sign-off, 162 endpoints)
     - −92.8
     - 947 after 10 rounds
     - 1,191 after the router
     - 7,810.8 um2 (sign-off, routed)
     - tapir_fbc_11_northeast.rst
   * - top-12
     - tapir_fbc
     - M7 over the partitions at its real capacity in the global route; sixteen detailed-routing rounds; scan inputs buffered; route, GDS and sign-off without the deck (build/flow, build/signoff/tapir_fbc_t12); its ECO round's route stopped in its third round on DRT-1231, twice, on two pins (eco_route_retry), with no routed result
     - −33.9 (routed, sign-off)
     - −360.9 (sign-off, 28 endpoints)
     - −40.5
     - 248 after 10 rounds
     - 36 after the router
     - 7,762.0 um2 (sign-off, routed)
     - tapir_fbc_12_m7.rst
   * - top-13
     - tapir_fbc
     - ECO round on run top-12's route: the repaired top routed whole again from its guides (no DRT-1231), then a fix stage whose touched-net route stopped on DRT-1231; 7_eco is the whole route; whole sign-off with the deck (build/signoff/tapir_fbc_t13): the round's clock moves had closed a clock-tree loop (fixed in commit 06a9e0f, not run again)
     - −111.2 (routed, sign-off)
     - −1,451 (sign-off, 57 endpoints)
     - −71.1
     - —
     - 31 after the router
     - 8,077.0 um2 (sign-off, routed)
     - tapir_fbc_13_eco.rst
   * - top-14
     - tapir_fbc
     - ECO round again on run top-12's route with the loop fix: repair and clock moves, the whole route (41 violations, sign-off of it without the deck: setup −132.6 ps, hold −73.4 ps), then the fix stage's repair and touched-net route with the scan pins' nets and a V6 blockage at the partitions' edges (no DRT-1231); whole sign-off with the deck: SIGNOFF OPEN (build/signoff/tapir_fbc_t14)
     - −19.3 (routed, sign-off)
     - −50.7 (sign-off, 6 endpoints)
     - −21.2
     - —
     - 46 after the router
     - 8,281.0 um2 (sign-off, routed)
     - tapir_fbc_14_eco.rst
   * - top-15
     - tapir_fbc
     - ECO round continued on run top-14's route: a second fix stage (register clock buffers, delay buffers on early port registers, repair with 10 ps margins, touched-net route, 39 violations), then threshold swaps on the worst setup paths (no cell moves); whole sign-off with the deck (build/signoff/tapir_fbc_t15final), stopped in its deck; run again to its end the next session: SIGNOFF OPEN, 23 passed, the deck passes, the open checks on the pending list (build/signoff/tapir_fbc_t15v)
     - −3.9 (routed, sign-off)
     - −3.9 (sign-off, 1 endpoint)
     - −15.8 (FF, shift)
     - —
     - 39 after the router
     - 8,348.7 um2 (sign-off, routed)
     - tapir_fbc_15_fix2.rst
   * - top-16
     - tapir_fbc
     - ECO round continued on run top-15's route: a clock stage that splits the write-back encoder's long clock net at its leaves (routed and extracted alone, 24 violations), then a third fix stage on its extraction (repair with 10 ps margins, input buffer of ``axi_wready`` moved to its port, threshold swaps in the same session, touched-net route); sign-off of the checks that those stages touch only (``--only``, no verdict, build/signoff/tapir_fbc_t16): hold met everywhere, slew on 2 pins
     - −4.3 (routed, sign-off ``--only``)
     - −4.3 (1 endpoint)
     - met (every corner and mode)
     - —
     - 31 after the router
     - not recorded (no whole run)
     - tapir_fbc_16_clock_split.rst
   * - clean-1
     - both
     - a fresh clone with an empty build folder: the partition through both ECO rounds to its views (commit 1af3f23), the top through global route (commit f32b15e); every file compared with runs dec-10 and top-12 is the same, but for dates (clean_checkout_01.rst)
     - as dec-10
     - as dec-10
     - as dec-10
     - as top-12
     - not routed (top)
     - as dec-10 and top-12
     - clean_checkout_01.rst
   * - top-17
     - both
     - the register reset mend (commit 5da1df6): the partition rebuilt from an empty build folder through both ECO rounds to its views, whose whole sign-off passes with run dec-10's figures (build/signoff/fbc_dec); the top on the new RTL through its global route (1,270 overflows against run top-12's 248, 1,335,955 um of wire); the IR stand-in's new draw on its placement, partitions alone: VDD 1.36%, VSS 1.86%
     - −124.3 (clock tree, placement estimates, ``scan_out[0]``)
     - −124.3
     - +5.0 (3,815 hold buffers)
     - 1,270
     - not routed (top)
     - 44,428 cells, 72% utilization
     - tapir_fbc_17_reset_stages.rst
   * - top-18
     - tapir_fbc
     - the port buffers held in their ports' strips in global placement (commit 3138abf), on the RTL of commit 5da1df6: routed to GDS (38 router violations) and through a one-stage ECO round (39); sign-off's checks (``--only``) on the route, build/signoff/t18_route: setup −101.4 ps, hold −63.0 ps (1,046 endpoints), slew on 349 pins; after the round, build/signoff/t18_eco: setup −191.0 ps (a weak slew buffer in a return trunk), hold −59.3 ps (336), slew on 140 pins, port register skew 129.5 ps, 241.7 mW; the IR stand-in with the top's sign-off power: VDD 1.37%, VSS 1.87% on both; the whole sign-off on the round's layout, build/signoff/t18_whole: ``SIGNOFF FAIL``, 23 checks pass (the deck on 368 windows among them), record fails, 8 LVS shorts at the partitions' edges, one to VSS; a second ECO round, with the nets that it changes estimated from their placement, read −54.4 ps and +6.7 ps after its repair and routed to 50 router violations; its results went with the machine's build folder before sign-off read them
     - −191.0 (sign-off, after the ECO round; −101.4 before it)
     - −3,763 (79 endpoints)
     - −59.3 (FF, 336 endpoints)
     - 273
     - 39 router violations
     - 47,856 cells after the ECO round, 72% utilization
     - tapir_fbc_18_port_groups.rst
   * - top-19
     - tapir_fbc
     - the whole build again from an empty folder (partition: ``SIGNOFF PASS fbc_dec``, run dec-10's figures), with late register leaves on repeater chains of their own in the tree stage, M7 and V6 closed 2.0 um inside the partitions' east and west edges in the route, and one ECO round (commit 1b06ee1): routed to GDS (20 router violations); sign-off's checks (``--only``) on the route, build/signoff/t19_route: setup −36.7 ps, hold −65.4 ps (358), slew on 375 pins, port register skew 87.2 ps (``u_write.axi_bready``; the link slices no longer among the worst), 1 LVS short joining VDD and VSS through two edge nets; the ECO round crashed in ``est::estimate_parasitic_net`` on nets with a register clock pin, which it now leaves unestimated; round A (commit c0637b9): setup −360.7 ps, its slew repeaters on two return trunks routed on low metal; round B (commit d62332a), with the trunks kept from the slew repair and late port registers moved up their tree: whole sign-off, build/signoff/t19_whole: ``SIGNOFF OPEN``, 23 checks pass (the deck on 368 windows among them), setup −53.7 ps, hold −70.6 ps (294), slew on 288 pins, port register skew 68.0 ps, clock slew 257.9 ps on one moved clock pin, 2 LVS shorts at the centre channel's edges, 242.05 mW, figures recorded in runs/signoff.csv
     - −53.7 (sign-off, after ECO round B; −36.7 before it)
     - −162 (6 endpoints)
     - −70.6 (FF, 294 endpoints)
     - 302
     - 20 router violations
     - 45,385 cells after ECO round B (43,499 routed before it), 72% utilization
     - tapir_fbc_19_leaf_chains.rst
   * - top-19, rounds C and D
     - tapir_fbc
     - two ECO rounds on run top-19's main route without the gate and leaf moves (commits 6561c74 and 82c0034): late port registers on clock buffers of their own, path pulls, 202 trunk splits, the three edge nets on centre-channel guides; round C routed to 3 router violations (one M6 jog), sign-off's ``--only`` timing on it, build/signoff/t19_roundC: setup −61.0 ps (15 endpoints), hold −39.4 ps at FF (136), slew on 11 pins, port register skew 80.1 ps (``u_write.axi_bready``); round D's repair read −16.92 ps and +10.03 ps on its estimate and its route reached 3 violations; the build folder was lost before round D's final report and before any sign-off of it
     - −61.0 (sign-off ``--only``, round C)
     - −267.4 (15 endpoints)
     - −39.4 (FF, 136 endpoints)
     - —
     - 3 router violations (round C)
     - not recorded
     - tapir_fbc_19_rounds_cd.rst
   * - top-20
     - both
     - every level again from an empty folder (partition: ``SIGNOFF PASS fbc_dec``, run dec-10's figures); the top's synthesis stamp now names the partition's abstract (commit 2095b3a), after a first build on the early abstract was stopped; the top repeats run top-19 through ECO round C; whole sign-off on round C, build/signoff/t20_roundC: ``SIGNOFF OPEN``, 23 checks pass (the deck among them), setup −61.0 ps, hold −39.4 ps (136), slew on 11 pins, port register skew 80.1 ps, one LVS short and three router violations on ``trunk_split_163_net``, 242.08 mW, figures recorded in runs/signoff.csv; IR stand-in and scan shift pass, flat timing fails (−61.0 ps, −39.4 ps, −7.2 ps into ``u_dec6``); round D stopped at its repair
     - −61.0 (sign-off, after ECO round C)
     - −267.4 (15 endpoints)
     - −39.4 (FF, 136 endpoints)
     - 302
     - 3 router violations
     - 939,748 um of wire
     - tapir_fbc_20_rebuild.rst
   * - top-21
     - both
     - every level again from an empty folder on a slower machine (partition: ``SIGNOFF PASS fbc_dec``, run dec-10's figures, build/signoff/fbc_dec); round D set to place late port registers' clock buffers beside the feeding net's nearest load (commit d294635); the top repeats run top-20's tree (692.2 ps, 3,696 hold buffers) and global route; its detailed route was running when the session landed, and no ECO round or top sign-off ran
     - —
     - —
     - —
     - 302
     - detailed route not finished
     - 1,026,676 um of global route
     - tapir_fbc_21_rebuild.rst
