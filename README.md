# Tapir-FBC

Tapir-FBC is the lossless framebuffer compression codec of a mobile application processor's display path, in ASAP7 at 1066.7 MHz. It decodes eight compressed display layers for the compositor and encodes one writeback surface, through one 256-bit AXI4 master. It is built as eight copies of one hardened layer decoder partition (`fbc_dec`) and a top level (`tapir_fbc`) with the AXI master, the read arbiter and return distribution, the writeback encoder, the link slices and a register port.

LAYOUT_PICTURE

The design is **not signed off**. The status of each target is in the table below, and signoff/pending lists every open sign-off item with its figure.

## Targets and results

RESULTS_TABLE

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
