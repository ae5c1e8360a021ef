# Tapir-FBC

Tapir-FBC is the lossless framebuffer compression codec of a mobile application processor's display path, in ASAP7 at 1066.7 MHz. It decodes eight compressed display layers for the compositor and encodes one writeback surface, through one 256-bit AXI4 master. It is built as eight copies of one hardened layer decoder partition (`fbc_dec`) and a top level (`tapir_fbc`) with the AXI master, the read arbiter and return distribution, the writeback encoder, the link slices and a register port.

![Top level after placement: eight partitions in two columns, north, east and south strips, keep-out at the southwest corner](runs/img/tapir_fbc_06_place.png)

Top level after placement (run top-6, build/t6): the eight `fbc_dec` partitions in two columns of four, the north strip for the AXI master, the east strip for the link slices and the writeback encoder, and the south strip with the register port and the keep-out at the southwest corner. The strips are placement regions. The register block and the `cfg_` register stages beside each partition's pins are left free.

The design is **not signed off**. The partition is routed to GDS and through two ECO rounds, and its whole sign-off passes: `SIGNOFF PASS fbc_dec` (run dec-10, build/signoff/fbc_dec). The top has been taken through global routing, and its first detailed route had not finished at this landing. signoff/pending lists every open item with its figure.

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
| Top placed setup WNS at SS | within 47 ps of met | −7.98 ps after the flow's repair, on the register chain RTL | run top-6 (build/t6) |
| Partition routed setup, SS | 0 ps | +13.56 ps after the second ECO round (−27.35 ps before the first) | sign-off, run dec-10 (build/signoff/fbc_dec) |
| Partition routed hold, worst corner | 0 ps | +8.89 ps | sign-off, run dec-10 |
| Partition static IR drop | 1.0% | 0.30% VDD, 0.47% VSS (1.12% VDD before the first ECO round) | sign-off, run dec-10 |
| Partition DRC, LVS, equivalence | clean | pass (the deck on 36 of 161 windows, sign-off's sampling) | sign-off, run dec-10 |
| Partition data slew | 320 ps | 0 pins over, worst 317.3 ps at SS (22 pins, worst 601.5 ps, after the first ECO round) | sign-off, runs dec-8 and dec-10 |
| Top setup and hold after the clock tree | 0 ps | −31.0 ps, +2.8 ps (estimates); the misses are port paths to the AXI and link slices (−202.7 ps before the register chain, run top-5) | run top-6 (build/t6) |
| Top global route | no overflow | 1,548 overflows handed to the detailed router, most in the channel at the east column's west end | run top-6 (build/t6g) |
| Top routed timing, IR, DRC, LVS | as above, top IR 2.0% | not run: the first detailed route (three rounds) had not finished at this landing | |
| Scan shift through every chain | every chain shifts | partition 4 of 4 (routed), top 36 of 36 (clock tree database of run top-6, 903 s in Verilator) | `make scan-shift-*`, integration notes |
| Flat timing across the hierarchy | 0 ps | not run on a routed top | |

## Status

Closed: the specification and interface, the reference model, the full RTL of both levels, both benches, placement of both levels within the placed setup goal, the partition's clock tree, route and GDS, and the project's own checks (floorplan and scan targets at both levels, IR share, scan shift simulation, SLVT share, four-state reset check), each seen to fail on a damaged input. The flat timing and clock report scripts are in place, and an earlier version of the flat check rejected a copy without parasitics; the version of this commit has not been run.

Closed in runs dec-10 and top-6: the partition's data slew (a second ECO round buffers the nets that were routed round an SRAM, and the partition's whole sign-off passes), and the register block's buses to the partitions, which now run as a chain of register stages up each column (RTL; the top's setup after the clock tree went from −202.7 to −31.0 ps).

Open: the top's detailed route, GDS and whole sign-off (run top-6's global route hands 1,548 overflows to the detailed router, most in the channel at the east column's west end, and its first pass had not finished at this landing); the top's remaining port-path misses and its hold after global routing (−57.4 ps on estimates); RTL freeze, which waits for the top to close on this RTL; flat timing on the routed hierarchy; revision B and the hand-off views.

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
