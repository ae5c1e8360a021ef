# Tapir-FBC

Tapir-FBC is the lossless framebuffer compression codec of a mobile application processor's display path, in ASAP7 at 1066.7 MHz. It decodes eight compressed display layers for the compositor and encodes one writeback surface, through one 256-bit AXI4 master. It is built as eight copies of one hardened layer decoder partition (`fbc_dec`) and a top level (`tapir_fbc`) with the AXI master, the read arbiter and return distribution, the writeback encoder, the link slices and a register port.

![Top-level floorplan: eight partitions in two columns, north, east and south strips, keep-out at the southwest corner](runs/img/tapir_fbc_01_floorplan.png)

Top-level floorplan after placement (run top-1): the eight `fbc_dec` partitions in two columns of four, the north strip for the AXI master, the east strip for the link slices and the writeback encoder, and the south strip with the register port and the keep-out at the southwest corner.

The design is **not signed off**. The status of each target is in the table below, and signoff/pending lists every open sign-off item with its figure.

## Targets and results

The figures come from the runs named in the last column and in runs/README.rst, on the RTL of this commit unless a row says otherwise. Nothing has been routed yet, so no figure below is a sign-off figure, and every timing figure is from placement with ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode rate, worst layer | 64.0 cycles per superblock | 64.00 | signoff bench, `test=workload` |
| Writeback rate | 64.0 cycles per superblock | 64.00 | signoff bench, `test=workload` |
| Decode latency | 12 cycles | 10 | signoff bench, `fbc_dec:test=latency` |
| Raw layer rate | bound 107.7 cycles, bench limit 112 | 103.25 (top), 102.0 (partition) | signoff bench, `test=raw` |
| Superblocks ending on a beat edge | 64 cycles | 64.00 | signoff bench, `fbc_dec:test=boundary` |
| Coverage, lines and branches | 90% | pass at both levels | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | partition 30 and 19, top 30 and 18 | signoff mutants |
| Partition cells | about 24,000 | 30,645 synthesized (size limit 72,000) | signoff size, fbc_dec |
| `HDR_SLOTS` | even, 6 to 16, nearest 24,000 cells | 6 | run dec-1 |
| Partition placed setup WNS at SS | within 47 ps of met | −13.1 ps | run dec-2 |
| Partition utilization | 52% | 52.1% | run dec-2, `check_targets` |
| SLVT share | at most 35% | 7.1% (partition, placed) | run dec-2, `scripts/vt/run` |
| Top placed setup WNS at SS | within 47 ps of met | −190.1 ps (encoder counters and row compare; −314.4 ps before the writeback-slice fix) | runs top-2, top-1 |
| Setup and hold at SS and FF, routed | 0 ps | not run | |
| Static IR drop | 1% partition, 2% top | not run | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed: the specification and interface, the reference model, the full RTL of both levels, both benches with the throughput, latency, error, reset and stall runs, and placement of both levels (the top still misses its placed setup goal by 143 ps). Open: the clock trees, routing, GDS, partition views from a routed database and the whole sign-off at both levels, the power grid's IR drop, revision B, and the hand-off views. signoff/pending is empty because no whole sign-off run has been made yet; the CI runs only the function checks and the early sign-off.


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
| `make tapir_fbc-place` | The top level through placement, with the partition's views |
| `python3 model/fbc_model.py --selftest` | The reference model's own test |
| `python3 model/gen_cases.py` | Rewrites tests/cases |

build/ holds every build product and is not committed.
