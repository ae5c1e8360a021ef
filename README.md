# Tapir-FBC

Tapir-FBC is the lossless framebuffer compression codec of a mobile application processor's display path, in ASAP7 at 1066.7 MHz. It decodes eight compressed display layers for the compositor and encodes one writeback surface, through one 256-bit AXI4 master. It is built as eight copies of one hardened layer decoder partition (`fbc_dec`) and a top level (`tapir_fbc`) with the AXI master, the read arbiter and return distribution, the writeback encoder, the link slices and a register port.

![The routed top level after ECO round C: eight partitions in two columns, the north strip with the writeback encoder in its east part, the east strip with the links, the south strip and the keep-out at the southwest corner, the global route's over-capacity gcells marked on the rows' north edges](runs/img/tapir_fbc_20_round_c.png)

The routed top level on the RTL of commit 5da1df6, after ECO round C (run top-20, build/flow, flow variant round, `6_final.odb`): the eight `fbc_dec` partitions in two columns of four (even layers in the east column), the north strip with the AXI read side, the arbiter and the return head in its west part and the writeback encoder, the AXI write slices and the register block east of x = 260 um, the east strip with the link slices alone, and the south strip with the register port and the keep-out at the southwest corner. The white marks are the gcells that the global route left over capacity, most of them on the north edges of rows 0 to 2 where the return trunks drop to the `rt_` pins. The detailed router's 3 violations after round C are too small to show; they are one 64 nm M6 jog of `trunk_split_163_net`, with its V6 via, over `u_dec2` at (254.1, 191.5) um. The top's clock nets are routed at the default width and spacing, without the clock tree's double-spacing rule, in the main route and in every ECO route (`grt_layers.tcl`). With overflow left, the global router drops the rule from one congested clock net at a time and starts its rounds again, and with 191 nets carrying it, build/t6 had run four sets of ten rounds after an hour. No check computes crosstalk on these nets.

The design is **not signed off**. RTL freeze is declared at the RTL of commit 5da1df6, where the register port, the register block and the `cfg_` chain's stages take their resets through a flop of their own clock, so that an asynchronously asserted reset never reaches a crossing between edges (Tapir-FBC specification, Resets; `scripts/resets/run`). The partition's RTL is unchanged by it. Run top-18's layouts, and later run top-19's with its ECO rounds, were lost with their build folders, and every level was built again from an empty one as run top-19 (runs/tapir_fbc_19_leaf_chains.rst) and run top-20 (runs/tapir_fbc_20_rebuild.rst), which repeats run top-19's figures through ECO round C. The partition, routed to GDS and through two ECO rounds, passes its whole sign-off again: `SIGNOFF PASS fbc_dec`, with run dec-10's figures in runs/signoff.csv (build/signoff/fbc_dec), an estimate, since the SRAMs in it have a typical-only view. The top is routed to GDS with three changes to its flow: the tree stage feeds each late register leaf through a repeater chain of its own (`leaf_chain.tcl`), the route closes M7 and V6 2.0 um inside the partitions' east and west edges, and the ECO is two rounds (C and D) without clock gate or leaf moves, with late port registers on clock buffers of their own, path pulls, trunk splits on the wires over the partitions and the centre-channel guides for the nets that the main route took through V6 into a partition (runs/tapir_fbc_19_rounds_cd.rst). The last finished layout is round C's (run top-20, flow variant round, at commit 2095b3a); round D, whose result the flow publishes as `7_eco`, has not run to its end on any build, and since commit d294635 it places the late port registers' clock buffers beside the feeding net's nearest load, not at the registers' centroid. Run top-21 (runs/tapir_fbc_21_rebuild.rst) built the partition again to `SIGNOFF PASS fbc_dec` with run dec-10's figures and the top to its global route with run top-20's figures (302 overflows, 1,026,676 um), and did not reach the ECO rounds. The whole sign-off on round C (build/signoff/t20_roundC) gives `SIGNOFF OPEN tapir_fbc`: 23 checks pass, the deck, the RTL match, equivalence, crossings and the gate simulation among them, and six are open on the pending list: setup misses by 61.0 ps at SS on 15 endpoints, hold by 39.4 ps at FF on 136 (42.1 ps in shift), slew on 11 pins, port register skew reads 80.1 ps on `u_write.axi_bready`, LVS traces one short and the routing check three violations, all on the jog of `trunk_split_163_net`, and sign-off's IR reads its `tool:` figures. Its figures are recorded in runs/signoff.csv, in place of round B's. On the old RTL (commit ac8d381) the top was routed to GDS and through a longer ECO round (runs top-14 to top-16), and its last whole sign-off with the deck gave `SIGNOFF OPEN tapir_fbc` (run top-15, build/signoff/tapir_fbc_t15v); run top-18's whole sign-off on the new RTL gave `SIGNOFF FAIL tapir_fbc` with 23 checks passing, the deck among them, and `record` failing (build/signoff/t18_whole).

## Targets and results

The figures come from the runs named in the last column (records in runs/). Runs top-17 to top-20 are built on the RTL of commit 5da1df6, runs top-9 to top-16 on the RTL of commit ac8d381, before the register reset mend (the old RTL below), earlier top runs on older RTL, and the partition's RTL has not changed since a3c4ea3. Routed figures are extracted, at the slow corner for setup and the fast corner for hold, with 5% derates and the specification's uncertainty. Figures marked (estimate) rest on the typical-only view of the SRAM model `fakeram7_64x256` or, at the top, on the partition's Liberty abstract.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode rate, worst layer | 64.0 cycles per superblock | 64.00 | signoff bench, `test=workload` |
| Writeback rate | 64.0 cycles per superblock | 64.00 | signoff bench, `test=workload` |
| Decode latency | 12 cycles | 10 | signoff bench, `fbc_dec:test=latency` |
| Raw layer rate | bound 107.7 cycles, bench limit 112 | 103.25 (top), 102.0 (partition) | signoff bench, `test=raw` |
| Superblocks ending on a beat edge | 64 cycles | 64.00 | signoff bench, `fbc_dec:test=boundary` |
| Coverage, lines and branches | 90% | top 100% and 99.8%; partition passes | signoff coverage (build/signoff/h1_top, fbc_dec_base) |
| Mutants caught | 26 of 30, 14 of 20 | partition 30 and 19, top 30 and 18 | signoff mutants |
| Partition cells | about 24,000 | 30,645 synthesized, 32,960 routed | signoff size; run dec-7 |
| Top cells, partitions excluded | about 17,000 | 30,020 synthesized, 52,735 routed (without fill, tap and decap) | signoff size (runs/signoff.csv); run top-16 (`scripts/vt/run` on `7_eco.odb`) |
| `HDR_SLOTS` | even, 6 to 16, nearest 24,000 cells | 6 | run dec-1 |
| Partition utilization | 52% | 52.1% placed, 55.2% routed | runs dec-2, dec-7, `check_targets` |
| SLVT share | at most 35% | 7.0% (partition, routed), 5.4% (top, routed: 2,862 of 52,735 cells) | runs dec-7, top-16 (`scripts/vt/run` on `7_eco.odb`) |
| Partition placed setup WNS at SS | within 47 ps of met | −13.1 ps | run dec-2 |
| Top placed setup WNS at SS | within 47 ps of met | −3.18 ps after the flow's repair (−5.09 ps in run top-8) | runs top-9 and top-10 (the same placement) |
| Partition routed setup, SS | 0 ps | (estimate) +13.56 ps after the second ECO round (−27.35 ps before the first) | sign-off, run dec-10 (build/signoff/fbc_dec) |
| Partition routed hold, worst corner | 0 ps | (estimate) +8.89 ps | sign-off, run dec-10 |
| Partition static IR drop | 1.0% | (estimate) 0.30% VDD, 0.47% VSS (1.12% VDD before the first ECO round) | sign-off, run dec-10 |
| Partition DRC, LVS, equivalence | clean | (estimate for DRC) pass (the deck on 36 of 161 windows, sign-off's sampling) | sign-off, run dec-10 |
| Partition data slew | 320 ps | (estimate) 0 pins over, worst 317.3 ps at SS (22 pins, worst 601.5 ps, after the first ECO round) | sign-off, runs dec-8 and dec-10 |
| Top setup and hold after the clock tree | 0 ps | run top-19, with the late register leaves on repeater chains of their own (`leaf_chain.tcl`): setup −63.8 ps (5 endpoints, the W slice's skid gate enable behind `axi_wready`) and hold +5.0 ps with 3,696 hold buffers in the stage's own repair; no port register beyond 46.9 ps of the registers' mean on the estimate (worst +38.4 ps at SS, +27.8 ps at FF), insertion spread 203.6 ps at SS (build/flow, `4_cts_clock.rpt`). Run top-18, on the RTL of commit 5da1df6: setup −82.3 ps (12 endpoints, the worst `u_wb_encoder.u_writer.lead[3]`) and hold −0.6 ps with 3,941 hold buffers, in the stage's own repair on placement estimates; run top-17, before the port buffers were held in their strips: −124.3 ps on `scan_out[0]`, whose port buffer lay in the centre channel, and +5.0 ps with 3,815. On the old RTL (run top-12): −1.5 ps and +5.0 ps, 4,235 hold buffers | runs top-19, top-18, top-17 and top-12 (build/flow) |
| Top global route | no overflow | run top-19, with M7 and V6 closed 2.0 um inside the partitions' east and west edges (`grt_edge.tcl`) and the leaf chains: 302 overflows (M7 151, M4 96, M6 27, M5 23, M3 5) and 1,026,676 um; setup +45.1 ps and hold −54.3 ps on the global route's estimates. Run top-18, on the RTL of commit 5da1df6, with the port buffers held in their ports' strips in global placement (`port_groups.tcl`): 273 overflows (M7 127, M4 105, M5 21, M6 16), all on the rows' north edges and in the centre channel, and 1,022,216 um of wire; run top-17 before that: 1,270 overflows (M6 785, a cluster down `u_dec0`'s east edge) and 1,335,955 um; on the old RTL, run top-12: 248 and 1,052,906 um. M7 over the partitions is given its real capacity (`grt_layers.tcl`); the same tree without that gave 851 overflows on the old RTL (build/v12g) | runs top-19, top-18, top-17 and top-12 |
| Top detailed route | clean | run top-20 after ECO round C (flow variant round, `eco_route_drc.rpt`): 3 violations, one M6 short with `u_dec2`'s obstruction, one with VSS and one V6 cut spacing, all on a 64 nm jog of `trunk_split_163_net`; sign-off's routing check (build/signoff/t20_roundC) reads the same three; the edge nets `net2583`, `net3792` and `net5952` run up the centre channel on M5; 939,748 um. run top-19 after its ECO round (round B, `7_eco`): the route's 20 violations, which the round's route of the touched nets leaves as they were (round A, with a 3.5 um V6 blockage at the edges, ended with 42: the same three nets back on the straps and four new nets beside them); sign-off's routing check on round B (build/signoff/t19_whole) reads 3 shorts each on M2 to M5 and 10 on M6 with the partitions' obstruction, and 3 V6 vias on the supplies; 935,272 um. Before the round (`6_final`): 20 violations after sixteen rounds, all shorts at three places on the centre channel's edges (`u_dec1`'s east, `u_dec0`'s west), stacks from M2 to M6 inside the partitions' obstruction and M6 over their supply straps, reached through V6 vias 2.1 to 3.0 um inside the edges, beyond the strips (sign-off's routing check, build/signoff/t19_route); 934,068 um (build/flow, `5_route_drc.rpt`). Earlier: run top-18 after its ECO round (`7_eco`): 39 violations after the round's route of the touched nets (26 shorts, 12 V6 cut shorts on the stage's edge blockage and one M6 spacing, all at the partitions' east and west edges), 939,443 um of wire; before the round: 38 after sixteen rounds, 933,383 um; sign-off's routing check has not run on either. On the old RTL, after its ECO round (run top-16): 31 violations, and sign-off's check read 18 markers and 7 traced shorts | sign-off, run top-20 (build/signoff/t20_roundC), sign-off, runs top-19 (build/signoff/t19_whole), top-18 (build/flow, `eco_route_drc.rpt`, `5_route_drc.rpt`) and top-16 |
| Top routed setup and hold | 0 ps | (estimate) run top-20 after ECO round C (whole sign-off, build/signoff/t20_roundC): setup −61.0 ps at SS (15 endpoints, `u_wb_encoder.run` into the writer's beat slot 1 gate enable); hold −18.5, −25.6 and −39.4 ps at SS, TT and FF (3, 46 and 136 endpoints; `axi_bvalid` into `u_write.b_valid`, and at FF `u_return.beat_last` into `u_write.axi_bready`'s scan input), −42.1 ps in shift at FF; removal met. Earlier: (estimate) run top-19 after its ECO round (round B, `7_eco`, whole sign-off, build/signoff/t19_whole): setup −53.7 ps at SS (6 endpoints, `u_wb_encoder.run` into the writer's beat slot 1 gate enable); hold −42.8, −49.9 and −70.6 ps at SS, TT and FF (294 endpoints at FF, the worst `u_reg_block.command_addr[7]` into `layer_select[7]`), where the round's clock moves, read on placement estimates of the moved clock nets, clock the captures 100 to 160 ps after their launches on the route; round A (commit c0637b9, `--only`, build/signoff/t19_roundA): setup −360.7 ps, where its slew repair's repeaters on two return trunks were routed on low metal. Before the round (`6_final`, sign-off with `--only`, build/signoff/t19_route): setup −36.7 ps at SS (11 endpoints); hold −43.5, −55.6 and −65.4 ps at SS, TT and FF (358 endpoints at FF); removal −8.8 ps at FF and −10.7 ps in shift. Earlier: run top-18 after its ECO round (`7_eco`, sign-off with `--only`, build/signoff/t18_eco): setup −191.0 ps at SS (79 endpoints; the five worst on the return trunks into `u_dec6` and `u_dec4`, where the round's slew repair put a BUFx2 in a trunk's long wire); hold −14.6, −40.2 and −59.3 ps at SS, TT and FF (336 endpoints at FF; the five worst from `u_dec2`'s `cfg_rdata` into its `cfg_` stage), about the same in shift; removal met. Before the round (`6_final`, build/signoff/t18_route): setup −101.4 ps (74 endpoints), hold −63.0 ps at FF (1,046 endpoints), removal −13.8 ps in shift. On the old RTL after its ECO round (run top-16): setup −4.3 ps at SS on one clock gate enable behind `axi_wready`, hold met at every corner | sign-off, run top-20 (build/signoff/t20_roundC), sign-off, runs top-19, top-18 (`--only`) and top-16 (`--only`) |
| Top slew, clock skew | 320 ps; port registers within 46.9 ps; clock slew 60 ps at TT | (estimate) run top-20 after ECO round C (build/signoff/t20_roundC): slew over on 11 pins at SS and 7 at TT and FF (worst `wire3028/A` 387.0 ps); port register skew 80.1 ps at SS (13 registers), 69.4 ps at TT and 63.6 ps at FF (7), the worst `u_write.axi_bready`, whose clock buffer `port_early_4` hangs at the end of a 40 um branch of `clknet_2_3_1_clk_core_regs`; clock slew passes. Earlier: (estimate) run top-19 after its ECO round (round B, build/signoff/t19_whole): slew over on 288 pins at SS, 58 at TT and 48 at FF (worst `wire2555/A` 574.2 ps, a trunk wire that the round keeps from its slew repair); port register skew 68.0 ps at SS (74 registers, worst `u_write.b_valid` on a leaf that the round moved), 55.6 ps at TT and 60.1 ps at FF (`u_write.axi_bready`); clock slew 257.9 ps at TT on `u_write.axi_bready`'s clock pin, which the round hung straight on a tree net 40 um away. Before the round (build/signoff/t19_route): slew over on 375 pins at SS, 64 at TT and 51 at FF (worst `wire2555/A` 605.4 ps); port register skew 87.2 ps at SS (11 registers), 75.2 ps at TT and 68.7 ps at FF, the worst `u_write.axi_bready`, with the link slices no longer among them; clock slew 74.6 ps at TT on one pin. Earlier: run top-18 after its ECO round (build/signoff/t18_eco): slew over on 140 pins at SS, 82 at TT and 70 at FF (worst `wire3706/A` 748.2 ps); port register skew 129.5 ps at SS (64 of 1,933 port registers), 109.6 ps at TT and 98.7 ps at FF (12), the worst on the link slices of rows 2 and 3, which no clock move could reach; clock slew 63.5 ps at TT on one pin; so the clocks check fails. Before the round (build/signoff/t18_route): 349, 64 and 54 slew pins, port register skew 128.1 ps. On the old RTL after its ECO round (run top-16): 2 slew pins, and the clocks check passed | sign-off, run top-20 (build/signoff/t20_roundC), sign-off, runs top-19, top-18 and top-16 |
| Top LVS, equivalence, RTL match | clean | run top-20 after ECO round C (build/signoff/t20_roundC): 1 LVS short, VSS with `trunk_split_163_net` through its V6 via over `u_dec2`; equivalence and the RTL match pass. Earlier: run top-19 after its ECO round (round B, build/signoff/t19_whole): 2 LVS shorts, VDD with `net2583` and VSS with `net3792` and two `g_link[1]` data nets, through the main route's V6 vias and M6 wires on the partitions' supply straps at their edges; equivalence and the RTL match pass. Before the round (build/signoff/t19_route): 1 short. Earlier: run top-18 after its first ECO round (whole sign-off, build/signoff/t18_whole): 8 LVS shorts traced in the GDS at the partitions' east and west edges, one joining VSS with two `g_link[1]` data nets through a V6 via inside `u_dec1`'s edge; equivalence and the RTL match pass. On the old RTL: 7 LVS shorts, none between supplies (run top-16, `--only`) | sign-off, run top-20, sign-off, runs top-19, top-18 and top-16 |
| Top gate-level simulation | the bench passes from random starts and all ones | 20 of 20 on run top-19's synthesised and final netlists after its ECO round (build/signoff/t19_whole); the same on run top-18's (build/signoff/t18_whole) | sign-off, runs top-19 and top-18 |
| Top power, IR drop, DRC | 2.0%; clean | 242.08 mW at sign-off on run top-20 after ECO round C (build/signoff/t20_roundC), the deck passes; the IR stand-in VDD 1.37%, VSS 1.87% (build/ir_spread/t20_c), sign-off's ir its `tool:` figures, VDD 3.069% and VSS 2.769%. Earlier: 242.05 mW at sign-off on run top-19 after its ECO round (build/signoff/t19_whole; 241.85 mW before it, build/signoff/t19_route); sign-off's IR there VDD 3.0687%, VSS 2.7693% (the `tool:` row, tried again); the deck passes on its 368 of 1,836 windows; the IR stand-in `scripts/ir/spread` on its `7_eco` with that sign-off's power: VDD 1.37% (9.62 mV) and VSS 1.87% (13.10 mV), 242.0 mW in all (build/ir_spread/t19_eco). Earlier: 241.7 mW at sign-off after the ECO round (run top-18, build/signoff/t18_eco; 241.5 mW before it, build/signoff/t18_route; 226.5 mW of it the eight partitions); sign-off's IR: VDD 3.07%, VSS 2.77% at a partition's centre node, where it draws each partition's power (`tool:` row, the same on every layout since run top-11); the stand-in `scripts/ir/spread`, with each partition's power drawn through the top's landings as its own sign-off's solution draws it and the top's cells at their sign-off power (242.0 mW in all as it reads the files), on run top-18's `7_eco`: VDD 1.37% (9.61 mV) and VSS 1.87% (13.10 mV, over `u_dec3`'s SRAMs at the west edge), both within the top's 2.0% (build/ir_spread/t18_eco; the same on the route before the round, build/ir_spread/t18_route, where each partition at one landing fails with 10.81% and 9.79%); the deck passes on the 368 of 1,836 windows that it draws after run top-18's first ECO round (build/signoff/t18_whole) | run top-20, sign-off and `scripts/ir/spread`, runs top-19 and top-18 |
| Scan shift through every chain | every chain shifts | top 36 of 36 on run top-20's round C netlist (build/scan_t20c); partition 4 of 4 (routed); top 36 of 36 on run top-19's netlist after its ECO round (round B, `7_eco.v`, `make scan-shift-tapir_fbc SCAN_WORK=build/scan_t19`, 3,326 cycles in Verilator), and on run top-18's netlist after its ECO round (`7_eco.v`, build/scan/t18_eco) and on its clock-tree netlist (build/scan/t18), on the RTL of commit 5da1df6, and on run top-16's netlist after the ECO round, on the old RTL (build/scan/t16) | `make scan-shift-*`, integration notes |
| Flat timing across the hierarchy | 0 ps | run top-20 after ECO round C (`make flat-timing`, build/flat_t20c/summary.txt): func at SS setup −61.0 ps and hold −18.5 ps, at FF setup +98.8 ps and hold −39.4 ps, shift hold −2.5 ps (SS) and −39.4 ps (FF), the worst setup path into a copy −7.2 ps (into `u_dec6`, where sign-off through the partition's view reads no miss). Earlier: not run on run top-18. On the old RTL after the ECO round, with the port budgets counted from the top's own registers as sign-off's top view counts them (run top-16): func setup −27.4 ps (into `u_dec7`) and hold +18.2 ps at SS, setup +164.0 ps and hold −8.4 ps at FF (out of `u_dec4`, where sign-off through the partition's view reads no miss); shift hold +2.1 ps (SS) and −8.4 ps (FF); the worst hold ending inside a copy +8.9 ps. Run top-15: −25.3, +16.5, +175.0 and −13.5 ps; run top-14: −57.2, −4.7, +135.9 and −37.8 ps (budgets then from every flat register) | run top-20 (build/flat_t20c), `make flat-timing`, runs top-16 (build/flat_t16) and top-15 (build/flat_t15v) with dec-10 |

## Status

Closed in run top-18: the top's layout on the mended RTL, through its route. Run top-17 had placed the port buffers, which the stock placement stage inserts after the floorplan has grouped the units' cells into the strips, as free cells, and 1,396 of its 2,015 ports ended more than 50 um from their nets' cells after global placement; the port nets then held most of the placement's extra wire (1,125,565 um of legalized HPWL against 893,502 on the old RTL) and the global route overflowed 1,270 times. The top's own place script now inserts the port buffers ahead of global placement and puts each into its port's strip (`port_groups.tcl`): 134 ports over 50 um, 852,523 um of HPWL, 273 overflows and 1,022,216 um of global route, and a detailed route of 38 violations. A trial with the routability loop off as well met setup better at the tree but was worse at global route: 312 overflows, and setup −68.0 and hold −111.1 ps on the global route's estimate against −22.5 and −54.4 ps. The IR stand-in on the routed top with the top's sign-off power gives VDD 1.37% and VSS 1.87%, within the top's 2.0%. The ECO round is now one stage (`tapir_fbc-eco`, flow variant round); the longer round of runs top-14 to top-16 stays in rules.mk and ran at commit 8942b51. On run top-18 the round took hold from 1,046 failing endpoints at FF to 336, slew from 349 pins to 140 and the removal misses to none, and setup from −101.4 to −191.0 ps; the IR stand-in on its result is the same, VDD 1.37% and VSS 1.87%. runs/tapir_fbc_18_port_groups.rst has the figures.

Closed in run top-16: the write-back encoder's clock net and the hold misses. A clock stage splits that 204 um net at its 18 leaves, with a BUFx24 at their centroid and one BUFx4 in front of it, which keeps the slow corner's latency and takes the fast corner's 38 ps earlier (`eco_clock_split`, placement estimates), and is routed and extracted before the next repair; the leaves' slew misses and the fast corner's port register skew are gone, and a third fix stage on that extraction repairs hold at every corner in both modes (sign-off's slack check, `--only`). The input buffer of `axi_wready` moved to its port gained nothing: the wire moved to the buffer's other side (runs/tapir_fbc_16_clock_split.rst). Flat timing now counts the port budgets from the top's own registers, as sign-off does, and its input-port hold misses were that count's (FF hold −13.5 ps instead of −50.4 ps on run top-15). `make handoff` gathers revision A's hand-off: the top's own timing views (one corner a session) and LEF abstract, its pin list, the partition's views, netlists, extractions and the sign-off reports.

Closed in run top-15: most of run top-14's last misses, by two more stages of the ECO round. A second fix stage gives the register on a 136 um repeater net a clock buffer of its own (clock slew at TT now passes), puts delay buffers on eleven early port registers (port register skew now passes at SS and TT), and repairs with 10 ps of margin; a swap stage then moves 39 cells of the worst setup paths to SLVT, which moves no cell and changes no wire. At sign-off, setup went from −19.3 ps (6 endpoints) to −3.9 ps (1 endpoint), hold at TT is met, and hold at FF went from −21.2 ps (15 endpoints) to −11.0 ps (2), all remaining hold misses at `u_arbiter.u_ar_slice.out_valid`, whose new clock buffer made its capture later. Found: 18 of the 20 slew misses and both late port registers at FF hang on one clock net, `clknet_2_3_1_clk_core_regs` (204 um, from the centre channel's junction to the write-back encoder's leaves), with whose delay the tree was balanced; moving its driver shifts the encoder's latency, so the fix, a repeater with one delay buffer that `make tapir_fbc-clock-repeater-trial` measures, needs a clock stage routed before the next repair. The scan target check now leaves out the core reset pipeline's 14 stages as the specification does, and the routed top passes it. runs/tapir_fbc_15_fix2.rst has the figures.

Closed in run top-14: the ECO round ends with a routed, loop-free result. The round's repair and clock moves (27 gates, 6 port register leaves, with the check that a leaf never moves below itself) are routed whole from their guides, and a fix stage on that route repairs hold and removal with the resets' release timed (`constraints/tapir_fbc.release.sdc`) and routes only the touched nets and the nets on scan pins within 3 um of them, which now passes the round where earlier routes stopped on `DRT-1231`. At sign-off, setup went from −132.6 ps on the whole route to −19.3 ps, hold from −73.4 ps to −21.2 ps (FF), the removal on `rst_reg_n` is met, and the 1,010 hold endpoints at FF are down to 15. The fix stage's V6 blockage inside the partitions' east and west edges moved the vias off the east column's east edge, but at the centre channel, whose M7 carries the return trunks, 13 of 17 stayed on the blockage; an M7 blockage there before global routing is the next step. Found in run top-13: a whole detailed route after an ECO repair moves timing as far as a new route does, and one clock move closed a loop in the clock tree (fixed in commit 06a9e0f). runs/tapir_fbc_14_eco.rst and runs/tapir_fbc_13_eco.rst have the figures.

Closed in run top-12: the centre channel's congestion and the trunk's detours. The global router halves a transition layer's capacity over a macro's obstruction on the layer below; M7 is one (its vias' M7 shapes are 0.84 of its pitch), so over the partitions M7 had half its tracks and the east column's trunk spilled into the centre channel and came back across the partitions' edges on M6. `grt_layers.tcl` gives M7 its capacity back there: 248 overflows against 851 on the same tree, and the detailed router, now sixteen rounds, left 36 violations against 1,191; setup before the ECO round went from −436.7 to −33.9 ps, and slew from 1,478 to 668 ps at worst. The ECO round routes in a session of its own from the repaired database and starts again on `DRT-1231` (`eco_route.tcl`, `scripts/flow/eco_route_retry`); its clock moves come after the incremental route has started and buffers left without a load are taken out (an attempt on run top-11 stopped on `DRT-0222` without that). The scan inputs have port buffers. runs/tapir_fbc_12_m7.rst has the figures.

Closed in run top-11: the east strip beside the north row, where run top-10 left 1,493 of its 2,108 routing violations: the writeback encoder, the AXI write slices, the writeback input slice and the register block now share a region in the north strip east of x = 260 um (`strips.tcl`), the east strip holds the links alone, and the router leaves nothing there; LVS shorts fell from 48 to 18 and the deck's failing rules from 10 to 2; a chain that the tree's stitching would end on a synchronizer's first stage gets that flop at its head (`scan_ends.tcl`, after `FLW-0976` stopped the trial build/v11a); the top's IR row is a `tool:` row with `scripts/ir/spread` standing in (VDD 1.24%, VSS 1.33%). Taken back after the run, each with its trial: the clock gate moves after the tree, which cost hold buffers and setup on the placement estimate (build/v11b and build/v12b without it). Not closed by it: the timing after routing got worse (setup −436.7 ps, hold −92.8 ps, port skew 104.5 ps), on the return trunk's detours through the centre channel and on the gated branches' move after routing; runs/tapir_fbc_11_northeast.rst has the figures.

Closed in run top-10: the register tree's delay chain aims at the middle of each partition view's clock tree paths at both corners (5 stages for 8), and the clock-tree stage's hold buffers fell from 6,439 to 3,590 and the routed setup TNS from −6,878 to −2,318 ps; the top's whole sign-off, deck included, has run (`SIGNOFF OPEN`: every failing check is on the pending list); the gap between flat timing and the partition's view is explained: the view gives scalar setup constraints, and the top drives `u_dec6/rt_data[206]` at 222.9 ps of slew. Four other places for the writeback encoder were tried and were worse (north strip, south strip, a region below the north row's band, the writer alone in the north strip); `strips.tcl` says why.

Closed: the specification and interface, the reference model, the full RTL of both levels, both benches, placement of both levels within the placed setup goal, the partition's clock tree, route and GDS, and the project's own checks (floorplan and scan targets at both levels, IR share, scan shift simulation, SLVT share, four-state reset check), each seen to fail on a damaged input. The flat timing script ran on run top-10's routed hierarchy (it fails on that run's misses); an earlier version of it rejected a copy without parasitics, and its bad-input target was not run this time.

Closed in run top-9: the gate-level simulation from random starts (a partition's reset flop loads the top's reset leaf only at the first edge, so its assertions judged unreset state; the top bench now enables the checks under `dut` after eight edges in reset, and stops if `rst_core_n` was released by then); the rails beside the partitions that crossed no strap (rows now stop 1.2 um from a partition; VSS drop 31.2% to 2.77%); the crossing links in the east strip beside rows 1 to 3 (even layers now sit in the east column, 1,015 to 133 violations there); the sign-off record row of the top (runs/signoff.csv); RTL freeze at ac8d381. A guard on the assertions in the partition RTL (2a05a39) made the check pass too, but the re-synthesised partition crashed OpenROAD's placement repair (signal 11), so it was taken back. Repair on global-route parasitics stopped with EST-0104 in two attempts and was taken back as well.

Closed in run top-8: the equivalence fault of run top-7 (the scan re-stitching moved a repair buffer that also fed the W slice; `scan_out_tie` now stops at a shared buffer) with a logic comparison of the clock-tree stage against placement (`make tapir_fbc-logic`, seen failing on run top-7's pair); the trunk lanes move only repeaters (placed setup −5.09 ps); the centre channel beside the partition rows has no rows, and its M3 and M5 hold back 95% above the `pix_` pins in global routing (609 overflows). Equivalence, the RTL match and power now pass. The clock report lists the registers on port paths against the mean, as the sign-off's clocks check does (22 over at SS in both), and the ECO round moves the leaves of the worst ones (`port_clock.tcl`). Flat timing has run on the routed hierarchy.

Closed in run top-7: the channels below `u_dec1` and `u_dec3` no longer overflow at global route (892 and 243 overflows in run top-6, 1 and 45 now): the return trunks and request buses run in lanes over the partitions' pins (`trunks.tcl`), and the centre channel's M3 and M5 hold back 70% of their tracks in global routing, which moved the east trunk onto M7 (the global router gives M7 over a partition only about 45% of its tracks). The top's sign-off configuration now lists the register port's crossings by kind and the M9 feed points under the bumps; structure, crossings and grid pass with them (build/signoff/tapir_fbc_fix).

Closed in runs dec-10 and top-6: the partition's data slew (a second ECO round buffers the nets that were routed round an SRAM, and the partition's whole sign-off passes), and the register block's buses to the partitions, which now run as a chain of register stages up each column (RTL; the top's setup after the clock tree went from −202.7 to −31.0 ps).

Open: closure of the top on the RTL of commit 5da1df6, and its sign-off. Run top-20 after ECO round C (build/signoff/t20_roundC) misses: setup −61.0 ps on the writer's beat slot 1 gate enable behind `u_wb_encoder.run`; hold at every corner (−39.4 ps at FF on 136 endpoints, the worst around `u_write.axi_bready` and `u_write.b_valid`); port register skew 80.1 ps at SS on `u_write.axi_bready`, whose own clock buffer takes its clock at the end of a 40 um branch of `clknet_2_3_1_clk_core_regs` (91.8 ps after the net's driver at FF, where the round's estimate read the register 32.2 ps late); slew on 11 pins; and one jog of `trunk_split_163_net` over `u_dec2`, which sign-off reads as an M6 short, a V6 spacing miss and an LVS short to VSS. Round D, which routes that net again on its own guides and pulls the beat slot gates to their endpoints, read setup −16.92 ps and hold +10.03 ps on its repair's estimate in run top-19 and routed to 3 violations, but no build has finished it or signed it off; `make tapir_fbc-eco` runs both rounds. Round D's clock buffers beside the feeding net's nearest load (`ECO_PORT_EARLY_AT=tap`) have not run; the third-round trial (`make tapir_fbc-eco-round3-trial`) has round D's settings and has not run either. Flat timing on round C also reads −7.2 ps of setup into `u_dec6`, which sign-off through the partition's view does not see. `est::estimate_parasitic_net` crashes (SIGSEGV in `computeAverageCutResistance`) on every net tried that carries a register clock pin, and on none without one; the round leaves such nets, and nets with an inverter load, unestimated and names them (`FLW-0959`), so the timer sees them without their wire: a listed weakness, cause not known. On round C the IR stand-in passes (VDD 1.37%, VSS 1.87%, build/ir_spread/t20_c), every scan chain shifts (36 of 36, build/scan_t20c) and the reset path check passes. The trunk split's buffer placement (`trunk_split.tcl`, lines 143 to 149) has the shape of seven lines of `clock.tcl` (`duplicates`), left apart since `clock.tcl` is an input of the tree stage. The leaf chains' code repeats 17 lines of `port_clock_balance` (`duplicates`), left so that the tree stage's inputs, and the route built on them, stay as they ran. Flat timing's hold at FF on paths out of a copy, −8.4 ps on the old RTL's layout (run top-16) where the view reads no miss, has not been read out path by path on the new RTL's layouts. `make signoff` has not run end to end on the new RTL: the builds, the whole sign-off and the own checks ran as their own commands. Revision B, and the hand-off of a signed-off layout (`make handoff` gathers revision A's views from the best routed database).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | The self-checking benches of the top level and the partition, and the SRAM model |
| model/ | Bit-exact reference model of the format and the test-case generator |
| tests/cases/ | Bench inputs written by model/gen_cases.py, and the damaged-layout case of the flow check |
| constraints/ | SDC for each level and mode |
| flow/ | The flow: shared procedures in flow/lib, setup, floorplan, clock and ECO files per block |
| scripts/ | The project's own checks and the CI driver |
| signoff/ | Sign-off configurations, the specification's limits and the pending list |
| doc/ | Specification, interface, design review and integration notes |
| runs/ | The table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3. Nothing else is fetched.

Only `SIGNOFF PASS` from the `signoff` command signs a level off. One of its checks cannot serve this design: at the top, its `ir` check draws each hardened partition's whole power from the top's grid at the partition's centre, so the drop it reports (3.07% VDD in run top-10) is that of one node, which no partition draws from. That row of signoff/pending stays open with a reason that starts with `tool:`, and `scripts/ir/spread` stands in for it: it solves each supply net in OpenROAD with the top's cells at their sign-off power and each partition's power drawn through the top's M6-M7 landings on its supply straps in the shares that the partition's own sign-off solution passes through its M5-M6 vias (each via's current to the nearest landing on the nearest strap, so that the SRAMs at the partition's west end draw through the landings above them: 61.7% of each partition's current on its west third), and holds the worst drop to the top's 2.0% share (`make signoff` runs it as `ir-spread`; `make check-spread-bad` puts each partition's power at one landing and must fail). Sign-off version 1.6d gives the same figures on runs top-11 (build/signoff/ir_retry_t11), top-12, top-14 (build/signoff/tapir_fbc_t14) and top-15 (build/signoff/tapir_fbc_t15final, and again to its end in build/signoff/tapir_fbc_t15v).

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks, the test command of this repository: sign-off function checks (lock, design, bench, coverage, mutants) at both levels, the partition flow through global placement with its constraint and layout checks, the floorplan and scan target check and its bad-input test, and the early sign-off of each level |
| `make fbc_dec-place` | The partition through placement; later stages are `fbc_dec-cts`, `fbc_dec-route`, `fbc_dec-final` |
| `make fbc_dec-eco fbc_dec-views` | The two ECO rounds on the routed partition, then its views (one corner a session) and GDS for the top |
| `make tapir_fbc-place` | The top level through placement, with the partition's views; later stages are `tapir_fbc-cts`, `tapir_fbc-grt`, `tapir_fbc-route`, `tapir_fbc-final` |
| `make tapir_fbc-eco` | The two ECO rounds on the routed top (`tapir_fbc-eco-first`, flow variants round and round2, the second on the first one's route and extraction), each with the same settings: clock buffers for slow clock edges, delay buffers for early port registers and a clock buffer of their own for late ones (`flow/tapir_fbc/clock_fix.tcl`), input buffers moved to their ports, logic cells of failing setup paths pulled to their endpoints (`path_pull.tcl`), long wires over the partitions split by a buffer on their own M7 track (`trunk_split.tcl`), the repair of slew and hold with the nets that it changes estimated from their placement and no setup repair, threshold swaps ahead of the hold repair; then a route of only the touched nets, the scan pins' nets near them, the nets with a V6 via within 2.0 um of a partition's east or west edge under a V6 blockage there, and the nets with a V6 via inside a partition on guides moved into the centre channel (`edge_guides.tcl`). The second round's result is published as 7_eco.*, which sign-off reads. Each part (`tapir_fbc-eco-round-repair`, `-round-route`, `-round2-repair`, `-round2-route`) can be run alone. A third round with the late registers' clock buffers beside the feeding net's nearest load (`tapir_fbc-eco-round3-trial`) is a trial in its own folder; the trial without clock moves (`tapir_fbc-eco-trial-nomoves`) ran at commit 5547bbe; the longer round of runs top-14 to top-16 (`tapir_fbc-eco-stage`) ran at commit 8942b51; both stay in rules.mk outside the flow. The edge trial (`tapir_fbc-edge-trial`, M7 and V6 closed 1 um inside the partitions' east and west edges) ran at commit f480a68; the main route now closes them 2.0 um inside (`flow/tapir_fbc/config_route.mk`) |
| `make tapir_fbc-clock-loops` | Fails on a loop in the clock tree of `CLOCK_LOOPS_ODB` (the top's 7_eco.odb by default) |
| `make handoff` | Revision A's hand-off in build/handoff/A: the top's GDS, netlist, DEF and extraction from 7_eco, its timing views at three corners and LEF abstract (`tapir_fbc-views`, one corner a session), the constraints by mode, the partition's GDS, abstract, views, netlist and extraction, the top's pin list (`scripts/flow/pin_list.py`), `make signoff`'s timing and IR reports, and a SHA-256 manifest; `make handoff-files` gathers from what is built |
| `make check-pin-list-bad` | The pin list on a DEF with a pin off every edge, which must fail |
| `make signoff` | Every level to GDS, the sign-off of both levels and the project's own checks, with a summary in build/signoff/summary.txt (hours) |
| `make scan-shift-fbc_dec scan-shift-tapir_fbc flat-timing clock-skew` | The scan shift simulation, flat timing and clock report, each also run by `make signoff` |
| `scripts/resets/run`, `scripts/resets/run_bad` | The reset path check on the top's RTL netlist (Yosys, functional mode): it fails where an asynchronously asserted reset reaches, through logic, the inputs of a flop whose value crosses to the other clock, the enable of a gate that clocks one, or a flop that reaches such an enable; a flop that samples the reset net itself is a reset stage and may. `run_bad` must see it fail on the RTL without the reset stages (10 paths). Both run in CI, and `make signoff` runs the check |
| `python3 model/fbc_model.py --selftest` | The reference model's own test |
| `python3 model/gen_cases.py` | Rewrites tests/cases |

build/ holds every build product and is not committed.
