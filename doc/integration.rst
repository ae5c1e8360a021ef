Tapir-FBC integration notes
===========================

Tapir-FBC is delivered as a hard block with its GDS, LEF abstract, Liberty views for the slow and fast corners, netlist, SPEF and SDC. These notes list what the chip around it must provide.

Connections
-----------

- The AXI4 master does not drive ``AxSIZE``, ``AxBURST``, ``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS`` or ``AxREGION``. Tie them at the interconnect to 3'b101 (32 bytes), INCR and zero.
- ``axi_rready`` and ``axi_bready`` are high whenever the core is out of reset. The interconnect must never be asked to hold read data for this master.
- Read data for one ID must return in order. Data for different IDs may interleave at any beat.
- The compositor's eight ``pix_`` links and the writeback ``wb_`` link are abutted at the east edge. Each has 375 ps of outside delay.
- The register master drives the four-phase ``reg_`` port on ``clk_reg`` and must be reset with ``rst_reg_n``.

Resets
------

- The AXI interconnect and the compositor's ends of the ``pix_`` and ``wb_`` links must be reset with ``rst_core_n``. A core reset in mid-superblock otherwise leaves the compositor waiting for beats that never come, or the encoder counting rows from the wrong place.
- Each reset must stay low for at least 32 ns with both clocks running.
- Either reset may be applied alone. A register access that a reset cuts short is executed exactly as issued or not at all.

Test
----

- ``scan_en`` and ``test_mode`` are low in functional operation. In scan shift both clocks run at 100 MHz.
- There are 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``. The chains invert, because ASAP7's scan flip-flop has only an inverted output.
- The reset synchronizers and the 14 stages of the core reset pipeline are not scanned. ``test_mode`` bypasses the synchronizers, so the reset pins clear the pipeline directly.

Partition i carries top chains 4i to 4i+3, and the top's own flip-flops form chains 32 to 35. In shift, a chain's output is its input delayed by the chain's length. Each flip-flop inverts, so a chain of odd length also inverts the stream.

================  ============  ==========  ==============
Chains            Clock         Flip-flops  Output
================  ============  ==========  ==============
4i, 4i+1, 4i+2    ``clk_core``  1342        As shifted in
4i+3              ``clk_core``  1343        Inverted
32, 33            ``clk_core``  3125        Inverted
34                ``clk_core``  3126        As shifted in
35                ``clk_reg``   82          As shifted in
================  ============  ==========  ==============

The figures come from ``make scan-shift-fbc_dec`` on the routed partition and ``make scan-shift-tapir_fbc`` on the top's database after its clock tree (``4_cts.odb`` of run top-18, on the RTL of commit 5da1df6, with the partition's netlist after its second ECO round). No chain has an inverter between its flip-flops.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan/scan_shift`` traces each chain in the gate-level netlist from its ``scan_in`` port to the ``scan_out`` port of the same number. It follows SI and QN pins, buffers and inverters, and at the top it goes through the partition copies into the partition's netlist. A chain that cannot be traced, that ends on another port or that mixes clocks fails. The traced order is compared with the chain report that the flow writes when it stitches the chains.

The netlist then runs in Verilator, with cell models built from the kit's typical Liberty files. The clock gate's model is our own, since its Liberty function is a state table. ``scan_en``, ``test_mode`` and the resets are held high, all other inputs are low, and each clock runs at 100 MHz. A pseudo-random stream goes into every chain for the longest chain's length plus 200 cycles. After a chain is full, its output is compared in every cycle with the input from its length of cycles before, inverted where the chain inverts.

Verilator has no unknown values, so every flip-flop starts from a random state, and the run is repeated from a second one. An output that still depended on the start state would differ from the expected stream in at least one of the two runs. ``--simulator icarus`` runs the same testbench four-state and counts unknown outputs. On the routed partition it took 153 s, about as long as Verilator, and every output was unknown until its chain was full and known after. The top has not been run in Icarus, since a trial of 100 cycles took a minute there and its longest chain needs 3,126 cycles.

The simulation has no delays and covers only shift. Capture, the timing of the shift paths (sign-off's shift mode) and fault coverage are not checked, and no ATPG patterns exist. ``make scan-shift-bad`` runs the check on a partition netlist damaged by ``tests/cases/scan_bad/damage.py``, which must fail at chain 1 (a scan enable tied low), chain 2 (a scan input tied low) and chain 3 (two flip-flops swapped), and only there.

Power
-----

- The partitions' M6 straps are joined by the top's M7 straps, and the M8 and M9 mesh carries only power. Bumps of 16 um on a 50 um pitch per rail feed M9.
- The block's share of the static IR drop is 3% per rail, 1% inside the partitions and 2% at the top.

Flat timing
-----------

Sign-off times the top with the partition's Liberty views, so a path that runs from a top register into a partition, or out of one, is seen there only through the view's arcs. Flat timing reads both levels in OpenSTA instead. The partition's netlist is linked as each of the eight copies ``u_dec0`` to ``u_dec7`` under the top's netlist. The top's SPEF is read for the top, and the partition's SPEF once for each copy under its instance path. The top's constraints of each mode are read with the clock tree built and propagated clocks, so the port budgets count from the registers' mean clock arrival as in sign-off. Note that this mean is taken over the partitions' registers as well here, while sign-off takes it over the top's own.

======  ====================================================  ==================
Corner  Liberty                                               Parasitics
======  ====================================================  ==================
slow    SS, LVT, RVT and SLVT, and fakeram7_64x256 (typical)  slow extraction
fast    FF, LVT, RVT and SLVT, and fakeram7_64x256 (typical)  fast extraction
======  ====================================================  ==================

Both corners are timed in both modes, ``func`` and ``shift``, in four sessions. ``make flat-timing`` runs them in parallel and writes ``build/flat/CORNER_MODE.rpt`` and ``build/flat/summary.txt``. It reads the sign-off outputs of both levels by default, and the flow's final netlists and SPEFs with ``FLAT_SOURCE=flow``. Each report gives the setup and hold WNS and TNS, the worst paths into and out of the partitions, and for each copy the worst slack of its own endpoints and of the paths through its ports. The check fails on any of the following:

- negative setup or hold slack
- a missing input file
- an instance without a Liberty cell or module
- a driver with a load whose net is not annotated, at either level
- a missing clock, a register that no rising clock edge reaches, or an error in sta

Before the top is routed, a development run takes the placed top's netlist (``make flat-development-netlist``) with no top SPEF and ``FLAT_DEVELOPMENT=1``, which lets the top's nets go unannotated. Every report and the summary say so. The same target writes a SPEF of the placement estimate, with which the top is annotated as well.

``make clock-skew`` gives the clock insertion delay at both corners in functional mode. For the top it lists the top's own registers, each copy's registers as reached from the top's clock port, and each copy's mean against the top's mean. For the partition alone it lists its registers from its own clock pin. It fails on a missing clock or a register that no clock reaches. ``make flat-timing-bad`` and ``make clock-skew-bad`` run the checks on the damaged inputs in ``tests/cases/flat_bad`` (a shift clock at a tenth of its period, a copy's SPEF missing or empty, the partition's netlist left out, and the partition's clock on the wrong pin), and pass only when each fails for its own reason.

OpenSTA passes no rising edge through a clock gate whose test enable is held at 1. With ``scan_en`` held at the port in ``shift``, 40,707 of the flat design's register clock pins had no rising edge in a development run on the placed top, and their paths went untimed. In ``shift`` the flat run therefore holds ``scan_en`` at 1 on the scan flip-flops' enables instead of the port, which leaves the gates' enables free and times the paths that reach them as well.

Flat timing does not cover the following. The SRAMs are timed from their typical view at both corners, with the derates of the constraints. Slew, capacitance, fanout and pulse width are left to sign-off.

Revision B
----------

Revision B narrows the block by 5% of its width from the east. The partitions keep their places and GDS. The north, south and west pins keep their coordinates, and the east pins keep their order and layer and move with the edge.
