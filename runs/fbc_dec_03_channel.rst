fbc_dec run 3: congestion in the SRAM channel
=============================================

.. image:: img/fbc_dec_03_channel.png
   :width: 800

The partition flow as it stood (two SRAMs at the west end with a 9 um channel
between their pin edges) was placed and then globally routed on the placed
database with ``make fbc_dec-route-trial``. The white crosses in the picture
are the congested gcells.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              293757        111227           37.86%             1 /  1 /  2
   M3              397841        127058           31.94%             0 /  2 / 51
   M4              310390         83613           26.94%             1 /  0 /  3
   M5              325195         31035            9.54%             0 /  3 / 94
   M6              235609         39601           16.81%             1 /  1 / 19
   Total          1562792        392534           25.12%             3 /  7 / 169
   [INFO GRT-0018] Total wirelength: 288363 um

Every one of the 135 congested gcells lies between x = 20 and 50 um, most of
them vertical and at y = 27 to 36 um, which is the top of the band of write
data pins (``wd_in``, y = 20.6 to 32.9 um) and the channel above it. The
congestion report names ``u_buffer.bank_wdata`` in 1,245 of about 1,700 net
entries. The placer had put most of the 512 write multiplexers above the write
band, in the channel and in the strip north of the SRAMs, so that their
outputs ran down the channel beside the return and header data that feed them.
Only M3 and M5 run north and south in the channel, and over an SRAM only M5.

We also found that the region in ``floorplan.tcl`` that was meant to keep the
SRAM neighbours in the channel and the north strip did nothing. ``addInst`` on a
``dbRegion`` is read by neither the global nor the detailed placer, and the
placement with the region and without it were the same, cell for cell. A
``dbGroup`` on the same region is honoured, but the detailed placer treats it as
a fence. With the north strip in a group it failed (DPL-0036, DPL-0017), and with
groups on the pin bands alone the global placer's wirelength rose by 28 to 62%
(HPWL 223 and 282 mm against 174 mm) and the overflow by as much.

Run 2 records the fix.
