fbc_dec run 2: first placement
==============================

The partition with ``HDR_SLOTS`` = 6 was built by ``make fbc_dec-place`` from a clean build: synthesis, floorplan with the outline from the cell area at 52%, scan swap (5,369 flops to SDFH), power grid, global placement and four scan chains of 1,342 to 1,343 flops, stitched by location. Timing is at the slow corner with ideal clocks, the functional SDC, 28 ps of uncertainty and 5% derates. From ``build/flow/fbc_dec/place_timing.rpt``::

    Standard cells 29627 (5391 sequential), 4300.9 um2, SLVT 7.1%
    Design area 7458 um^2 52% utilization.
    worst slack max -13.13
    tns max -13.13
    worst slack min -1.44
    tns min -8.16

The die is 225.072 x 66.42 um. The height was raised from the plan's 60 um so that the top, with two columns of partitions and its strips, keeps the 1.4 aspect ratio at the real partition area.

The one failing path starts at ``u_buffer.inflight_addr[0]``, the bank select of the buffer's read data, and runs through an INVx4 with a fanout of 29, a BUFx10 and a BUFx16f with a fanout of 87 into the read-data multiplexer and on to ``u_aligner.queue_data[0][14]``. The multiplexer's output has to cross the east SRAM, which is where the wire goes. No timing repair ran at this stage, because the flow repairs after the clock tree.

A trial global route of this database (not part of the flow) gave 1,288 overflows, all in the SRAM channel and over the east SRAM, which only M6 crosses. Keeping the cells that drive or read the SRAMs in the channel and the north strip cut it to 552, and moving the ``rt_`` pins west and the ``cfg_``, ``st_`` and ``rq_`` pins east cut it to 185. The next run takes these into the floorplan.

Not checked in this run: clock tree, routing, hold at the fast corner.
