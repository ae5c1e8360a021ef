# Tapir-FBC

Tapir-FBC is the lossless framebuffer compression codec of a mobile application processor's display path, in ASAP7 at 1066.7 MHz. It decodes eight compressed display layers for the compositor and encodes one writeback surface, through one 256-bit AXI4 master. It is built as eight copies of one hardened layer decoder partition (`fbc_dec`) and a top level (`tapir_fbc`) with the AXI master, the read arbiter and return distribution, the writeback encoder, the link slices and a register port.

![The routed top level: eight partitions in two columns, north, east and south strips, keep-out at the southwest corner, the detailed router's violations marked in the centre channel](runs/img/tapir_fbc_07_route.png)

The routed top level (run top-7, build/flow): the eight `fbc_dec` partitions in two columns of four, the north strip for the AXI master, the east strip for the link slices and the writeback encoder, and the south strip with the register port and the keep-out at the southwest corner. The white marks are the 1,770 violations that the detailed router's first pass left, most in the centre channel where each west partition's link turns down to the channel below it.

The design is **not signed off**. The partition is routed to GDS and through two ECO rounds, and its whole sign-off passes: `SIGNOFF PASS fbc_dec` (run dec-10, build/signoff/fbc_dec). The top is routed to GDS for the first time (run top-7) and was taken through the sign-off's checks in partial runs; it fails setup, hold, slew, clock skew, LVS (shorts), routing, equivalence and power, and signoff/pending lists each miss with its figure. No ECO round has run on the routed top.

## Targets and results

The figures come from the runs named in the last column (records in runs/), on the RTL of commit 8c57597 for the top and of a3c4ea3 onward for the partition, whose RTL has not changed since. Routed figures are extracted, at the slow corner for setup and the fast corner for hold, with 5% derates and the specification's uncertainty.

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
| `HDR_SLOTS` | even, 6 to 16, nearest 24,000 cells | 6 | run dec-1 |
| Partition utilization | 52% | 52.1% placed, 55.2% routed | runs dec-2, dec-7, `check_targets` |
| SLVT share | at most 35% | 7.0% (partition, routed), 3.3% (top, placed) | runs dec-7, top-3 |
| Partition placed setup WNS at SS | within 47 ps of met | −13.1 ps | run dec-2 |
| Top placed setup WNS at SS | within 47 ps of met | −7.98 ps after the flow's repair, on the register chain RTL (−141.2 ps in run top-7, whose trunk lanes moved a buffer away from the arbiter) | runs top-6 (build/t6), top-7 (build/flow) |
| Partition routed setup, SS | 0 ps | +13.56 ps after the second ECO round (−27.35 ps before the first) | sign-off, run dec-10 (build/signoff/fbc_dec) |
| Partition routed hold, worst corner | 0 ps | +8.89 ps | sign-off, run dec-10 |
| Partition static IR drop | 1.0% | 0.30% VDD, 0.47% VSS (1.12% VDD before the first ECO round) | sign-off, run dec-10 |
| Partition DRC, LVS, equivalence | clean | pass (the deck on 36 of 161 windows, sign-off's sampling) | sign-off, run dec-10 |
| Partition data slew | 320 ps | 0 pins over, worst 317.3 ps at SS (22 pins, worst 601.5 ps, after the first ECO round) | sign-off, runs dec-8 and dec-10 |
| Top setup and hold after the clock tree | 0 ps | −31.0 ps, +2.8 ps (estimates); the misses are port paths to the AXI and link slices (−202.7 ps before the register chain, run top-5) | run top-6 (build/t6) |
| Top global route | no overflow | 1,339 overflows (1,548 in run top-6), most in the centre channel's north end | run top-7 (build/flow) |
| Top detailed route | clean | 1,770 violations after four rounds (1,514 shorts), most in the centre channel | run top-7 |
| Top routed setup and hold | 0 ps | −253.1 ps at SS (337 endpoints), hold −74.2 ps at FF (536 endpoints); no ECO round yet | sign-off, run top-7 (build/signoff/tapir_fbc) |
| Top slew, clock skew | 320 ps; port registers within 46.9 ps | 852 pins over at SS (worst 750.5 ps); port register skew 129.0 ps at SS | sign-off, run top-7 |
| Top LVS, equivalence | clean | 47 shorts; two registers of the W slice differ from the synthesised netlist (a connection moved in the clock-tree stage) | sign-off, run top-7 |
| Top IR drop, DRC | 2.0%; clean | not measured: the power check's workload fails on the final netlist; the deck's run had not ended at this landing | sign-off, run top-7 |
| Scan shift through every chain | every chain shifts | partition 4 of 4 (routed), top 36 of 36 on run top-7's routed netlist (1,013 s in Verilator, build/scan/t7) | `make scan-shift-*`, integration notes |
| Flat timing across the hierarchy | 0 ps | not run on a routed top | |

## Status

Closed: the specification and interface, the reference model, the full RTL of both levels, both benches, placement of both levels within the placed setup goal, the partition's clock tree, route and GDS, and the project's own checks (floorplan and scan targets at both levels, IR share, scan shift simulation, SLVT share, four-state reset check), each seen to fail on a damaged input. The flat timing and clock report scripts are in place, and an earlier version of the flat check rejected a copy without parasitics; the version of this commit has not been run.

Closed in run top-7: the channels below `u_dec1` and `u_dec3` no longer overflow at global route (892 and 243 overflows in run top-6, 1 and 45 now): the return trunks and request buses run in lanes over the partitions' pins (`trunks.tcl`), and the centre channel's M3 and M5 hold back 70% of their tracks in global routing, which moved the east trunk onto M7 (the global router gives M7 over a partition only about 45% of its tracks). The top's sign-off configuration now lists the register port's crossings by kind and the M9 feed points under the bumps; structure, crossings and grid pass with them (build/signoff/tapir_fbc_fix).

Closed in runs dec-10 and top-6: the partition's data slew (a second ECO round buffers the nets that were routed round an SRAM, and the partition's whole sign-off passes), and the register block's buses to the partitions, which now run as a chain of register stages up each column (RTL; the top's setup after the clock tree went from −202.7 to −31.0 ps).

Open: a clean route of the top (1,770 violations in the centre channel, where the west links turn down beside the placed `cfg_` stages and link buffers); a connection that the clock-tree stage moved (`rebuffer8112/A` from `u_wb_encoder.u_writer.w_data[150]`'s output to `g_link[3].u_slice.skid_data[69]`'s), which the equivalence check found; the trunk lanes' move of a buffer that also serves the arbiter (−253.1 ps); the ECO round on the routed top for hold, slew and the port paths; the top's whole sign-off, DRC and IR drop; RTL freeze, which waits for the top to close; flat timing on the routed hierarchy; revision B and the hand-off views.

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

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks, the test command of this repository: sign-off function checks (lock, design, bench, coverage, mutants) at both levels, the partition flow through global placement with its constraint and layout checks, the floorplan and scan target check and its bad-input test, and the early sign-off of each level |
| `make fbc_dec-place` | The partition through placement; later stages are `fbc_dec-cts`, `fbc_dec-route`, `fbc_dec-final` |
| `make fbc_dec-eco fbc_dec-views` | The two ECO rounds on the routed partition, then its views (one corner a session) and GDS for the top |
| `make tapir_fbc-place` | The top level through placement, with the partition's views; later stages are `tapir_fbc-cts`, `tapir_fbc-grt`, `tapir_fbc-route`, `tapir_fbc-final` |
| `make signoff` | Every level to GDS, the sign-off of both levels and the project's own checks, with a summary in build/signoff/summary.txt (hours) |
| `make scan-shift-fbc_dec scan-shift-tapir_fbc flat-timing clock-skew` | The scan shift simulation, flat timing and clock report, each also run by `make signoff` |
| `python3 model/fbc_model.py --selftest` | The reference model's own test |
| `python3 model/gen_cases.py` | Rewrites tests/cases |

build/ holds every build product and is not committed.
