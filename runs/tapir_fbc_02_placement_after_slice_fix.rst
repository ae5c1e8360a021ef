tapir_fbc run 2: placement after the writeback-slice fix
========================================================

The top was placed again on the RTL with the writeback slice's take counted a cycle late (run 1's fix), with the same floorplan and views. From ``build/top/tapir_fbc/place_timing.rpt``::

    Standard cells 43775 (8775 sequential), 6554.3 um2, SLVT 2.1%
    Design area 126386 um^2 71% utilization.
    worst slack max -190.14
    tns max -12928.61
    worst slack min 9.55

Run 1's paths from ``wb_valid`` are gone. The failing endpoints are now the encoder's wide counters and its row compare:

=======  ==========================================  ==============================================
Slack    Startpoint                                  Endpoint
=======  ==========================================  ==============================================
−190.1   ``u_write.u_w_slice.skid_valid``            ``u_wb_encoder.u_writer.beats[24]``
−187.7   ``u_wb_slice.u_slice.out_data[72]``         ``u_wb_encoder.u_stats.beat_low[13]``
−174.8   ``u_wb_encoder.done_count[2]``              ``u_wb_encoder.done_count[19]``
=======  ==========================================  ==============================================

The first and third have run 1's cause again: the handshake that enables the 25-bit ``beats`` count, and the 20-bit ``done_count``, ends up inside a ripple chain of OR and AND gates (the flow maps adders without ABC's adder structures), so the enable and the carry add up to about 1 ns. The same fix applies, counting a cycle after the event from a flop, and a faster increment for these two status counters. The second is the encoder's row minimum, fed from the writeback slice 130 um away at the east edge, and needs the slice and the encoder's input stage placed together or one more register stage.

These fixes were not made in this run, so the top's placed WNS stands at −190.1 ps against the target of −47 ps.
