tapir_fbc run 1: first placement
================================

The top was synthesized with ``fbc_dec`` as a black box and placed with partition views written from the placed partition (run dec-2), one corner a session. The die, 503.226 x 355.32 um (1.42 to 1), follows from the partition's size: two columns of 225.072 um with a 12 um channel and the 40 um east strip across, and four rows of 66.42 um with three 12 um channels and the 26 um and 28 um strips down. From ``build/top/tapir_fbc/place_timing.rpt``::

    Standard cells 32923 (8774 sequential), 5499.7 um2, SLVT 2.9%
    Design area 125331 um^2 71% utilization.
    worst slack max -314.41
    tns max -5903.81
    worst slack min 2.12

Every failing endpoint was a bit of ``u_wb_slice.beats_left``, from ``wb_valid`` (375 ps outside) through a chain of AND gates of 26 bits. Synthesis had folded the take into the decrement's carry chain, so the port's valid rippled through all of it. The RTL now holds the take a cycle and counts it from a flop, and ``wb_ready`` takes a one-beat-left flag that registers give (commit "Writeback slice: count a take a cycle late"). The benches still give 64.00 cycles per superblock for both rates.

The top has not been placed again since that change, so the top's placed WNS is still open. The crossing paths of the register port (bounded at one ``clk_core`` period) meet with more than 500 ps to spare.
