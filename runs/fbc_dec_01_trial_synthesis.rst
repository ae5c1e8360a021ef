fbc_dec run 1: trial synthesis and the header slot count
=========================================================

The first synthesis of the partition in the flow (Yosys with read_slang, SS libraries, LVT, RVT and SLVT, no ABC pre-pass, empty adder map) set ``HDR_SLOTS``. The specification asks for the even value from 6 to 16 that comes nearest 24,000 cells.

Both counts include the two SRAMs. From ``synth_stat.txt``::

    HDR_SLOTS 8:   31060 7.09E+03 cells      Chip area for module '\fbc_dec': 7089.490840
    HDR_SLOTS 6:   30647 6.98E+03 cells      Chip area for module '\fbc_dec': 6979.761760

====================  ==========  ===========
HDR_SLOTS             8           6
====================  ==========  ===========
Cells                 31,060      30,647
Area (um2)            7,089       6,980
Standard cells (um2)  4,054       3,945
``sb_cycles``         64.00       64.00
====================  ==========  ===========

Six is the least the rate allows and the nearest to 24,000, so ``HDR_SLOTS`` is 6. Both benches hold 64.00 cycles per superblock with it (local Verilator runs of ``test=workload`` and ``fbc_dec:test=stream``).

The partition is still about 28% over its estimate. Two slots are only about 400 cells, so the excess lies elsewhere. The field aligner keeps a five-beat queue (the window and three prefetch beats, 1,280 flops), because four beats lost cycles when returning beats met the aligner's reads on one bank. The payload fetch keeps a 128-bit copy of the oldest header, the buffer keeps per-beat valid and error flags, and the pointer and select copies are kept apart on purpose. No function was cut and nothing was added to reach the count. The size check allows 72,000 cells, and the outline follows the real area at 52% utilization.
