fbc_dec run 10: second ECO round, buffers where nets leave an SRAM
==================================================================

Run dec-8's sign-off failed only data slew: 22 pins over 320 ps at SS,
worst 601.5 ps at ``_45746_/A``. Run dec-9 showed that repair on
global-route estimates moves the misses about rather than curing them. This
run reads the routed wires of the 11 nets behind the misses and adds a
second ECO round for them, on the first round's extracted parasitics.

.. image:: img/fbc_dec_10_eco_slew.png
   :width: 800

The partition after the second round (``build/flow/fbc_dec/results/7_eco.odb``):
the two SRAMs at the west end with their shared channel, the decode logic
to the east.

Cause
-----

Every one of the 11 routes crossed the east SRAM (``u_buffer.g_bank[1]``).
The return data take the SRAM channel's vertical tracks above the write band
(M5 tracks 150 to 159 used, M3 about 200 at y 27 to 35 um), so a net with a
branch in that stretch was routed round an SRAM:

======================================  =====  ===================================
Nets                                    Count  Route
======================================  =====  ===================================
Header beat to the write multiplexers   7      a ``BUFx2`` east of the SRAM drives
                                               two NAND2 in the channel and a load
                                               in the north strip; routed north,
                                               west, down the channel and back in
                                               on M3, 140 to 270 um against 75
Read side to logic east of the SRAM     2      a ``BUFx2`` in the read band, one
                                               load 90 to 105 um east; 204 and
                                               218 um
Weak drivers round the north            2      NAND2x1 and OR3x1, 95 and 101 um
======================================  =====  ===================================

The resizer's estimates draw straight lines across the SRAM, so neither the
flow's repairs nor the first ECO round saw these nets.

Fix
---

``flow/fbc_dec/eco_slew_round.tcl`` reads the first round's database and
SPEF, and ``eco_slew.tcl`` takes each net with a pin over the limit whose
cells have not moved since extraction. Loads whose straight line from the
driver crosses an SRAM are grouped within 10 um, and each group gets a
``BUFx4`` 2 um outside the point where that line leaves the SRAM. Only the
new buffers are legalized, and only their nets are routed again. The
Makefile publishes this round's result as ``7_eco.*``, and the views are
written from it.

Results
-------

``make NUM_CORES=4 fbc_dec-views`` ran the second round as its own stage
(``FLW-0974``: 17 buffers on 11 nets, 28 nets routed again, no router
violation) and wrote the views from it; the flow's report on the result
reads setup +13.56 ps and hold +8.89 ps, the same as a trial of the script
on run dec-8's database (``build/dec_slew``). The whole sign-off
(``signoff run signoff/fbc_dec.toml -j 5 --record``, ``build/signoff/fbc_dec``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fbc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ====================  ===================
Figure                                 run dec-8             run dec-10
=====================================  ====================  ===================
Slew pins over 320 ps, SS / TT / FF    22 / 11 / 10          0 / 0 / 0
Worst slew, SS / TT / FF               601.5 ps at SS        317.3 / 304.9 /
                                                             318.1 ps
Setup, SS                              +14.13 ps             +13.56 ps
Hold (worst corner)                    +8.84 ps              +8.89 ps
Static IR drop, VDD / VSS              0.30% / 0.47%         0.30% / 0.47%
Cell area                              4,750.9 um2           4,752.6 um2
=====================================  ====================  ===================

The worst slews left (317.3 ps at ``_44972_/A`` at SS, 318.1 ps at
``_36828_/A3`` at FF) are on nets that the round did not touch and that were
already near the limit in run dec-8, so a rebuild that moves them could
break the limit again. Sign-off's DRC ran its deck on 36 of the die's 161
windows (its own sampling), with the SRAMs as LEF black boxes. The scan shift
simulation passes its 4 chains on this netlist (``make scan-shift-fbc_dec``,
``build/scan/dec10``). ``runs/signoff.csv`` holds this run's figures.
