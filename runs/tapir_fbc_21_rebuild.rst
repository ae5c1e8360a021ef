tapir_fbc run 21: every level built again on a slower machine, round D set to place its clock buffers at the feeding net's load
===============================================================================================================================

Run top-20's build folder, with its round C, did not come back with this
session, so every level is built again from an empty one, on the RTL of
commit 5da1df6, at the pinned thread counts. This machine's cores (Intel
Xeon at 2.0 GHz) took the partition's stages about 1.7 times as long as run
top-20's, so the build did not reach the top's ECO rounds before the
session landed.

The change (commit d294635)
---------------------------

Round D (flow variant round2, the flow's ``7_eco``) places each clock buffer
of late port registers beside the feeding net's load nearest the
registers (``ECO_PORT_EARLY_AT=tap``, ``clock_fix.tcl``), in place of their
centroid; round C keeps the centroid. After round C on runs top-19 and
top-20, ``u_write.axi_bready``'s buffer ``port_early_4`` at its centroid
took its clock at the end of a 40 um branch of
``clknet_2_3_1_clk_core_regs``, and sign-off read the register 80.1 ps
late at SS (build/signoff/t20_roundC) where the round's estimate had read
32.2 ps. Round D reads round C's extraction, finds the register late again
(on run top-19 it did), and at the centroid would hang its new buffer on
the same branch; at the tap the branch is driven by the new buffer alone.
The third-round trial (``tapir_fbc-eco-round3-trial``) now has round D's
settings. Neither has run with this change.

The partition
-------------

``make fbc_dec-views`` (00:46 to 04:40): the tree at 00:58, global route at
01:16, the detailed route 67 minutes (``DRT-0267``: 7 h 28 min of CPU) to
02:31, the first ECO round to 03:41, the slew round on four threads to
04:35, the views one corner a session. The GDS (``views/fbc_dec.gds``) has
run top-20's size, 53,790,908 bytes.

Its whole sign-off, ``signoff run signoff/fbc_dec.toml -j 6 --out
build/signoff/fbc_dec`` (04:40 to 04:56): ``SIGNOFF PASS fbc_dec: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``;
``record`` passes 18 of 18 items, so its figures equal run dec-10's in
runs/signoff.csv (setup +13.56 ps, hold +8.89 ps, 28.31 mW, 275,740 um).

The top
-------

``make TOP_PARTITION= tapir_fbc-eco`` from 04:41. The figures read so far
equal runs top-19's and top-20's:

- the tree stage (``4_1_cts.log``, 05:00): ``FLW-0975`` registers at
  692.2 ps at SS and the partitions' at 705.1 ps; 3,696 hold buffers
  (``RSZ-0032``);
- the global route (``5_1_grt.log``, 05:25): 302 overflows and
  1,026,676 um.

The detailed route started at 05:25 and was still running when the
session landed, so it, the final report and GDS, rounds C and D and the
whole sign-off of ``7_eco`` did not run in this session.

Not run
-------

The top's detailed route to its end, rounds C and D, the whole sign-off of
the top, the IR stand-in, the scan shift and flat timing on a new layout,
and ``make signoff`` end to end. The last finished top layout is still run
top-20's round C (runs/tapir_fbc_20_rebuild.rst).
