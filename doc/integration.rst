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
- The reset synchronizers are not scanned. ``test_mode`` bypasses them.

Power
-----

- The partitions' M6 straps are joined by the top's M7 straps, and the M8 and M9 mesh carries only power. Bumps of 16 um on a 50 um pitch per rail feed M9.
- The block's share of the static IR drop is 3% per rail, 1% inside the partitions and 2% at the top.

Revision B
----------

Revision B narrows the block by 5% of its width from the east. The partitions keep their places and GDS. The north, south and west pins keep their coordinates, and the east pins keep their order and layer and move with the edge.
