fbc_dec run 4: multiplexers at their pins and a 10 um channel
=============================================================

.. image:: img/fbc_dec_04_channel.png
   :width: 800

The floorplan now places the SRAM interface itself, after the tap cells
(``flow/fbc_dec/channel.tcl``):

- Each of the 1,024 write and read multiplexers goes to the free sites
  nearest the SRAM pin that it serves, on its bank's side of the channel, and
  is fixed for the global placer only.
- The channel above the write band keeps no rows, so that its M3 and M5
  tracks carry the 256 return data wires down to the write band.
- The 134 registers that hold the header beat written into the buffer are
  placed just east of the east SRAM at the height of the write band. Their
  wires then cross the SRAM on M6 and stay out of the channel.
- The channel is 10 um wide, the most that the floorplan allows.

Each step was judged by a global route of the placed database
(``make fbc_dec-route-trial``, 30 congestion iterations).

=====  ==================================================  ===============  ===============
Run    Floorplan                                           Total overflow   Wirelength (um)
=====  ==================================================  ===============  ===============
1      as committed, 9 um channel                          169              288,363
2a     multiplexers at their pins, no rows above the band  233              304,455
2b     and the header beat registers east of the SRAMs     60               321,083
2c     and a 10 um channel                                 1                311,630
=====  ==================================================  ===============  ===============

::

   M3              397585        140864           35.43%             0 /  0 /  0
   M4              310168         89310           28.79%             1 /  0 /  1
   M5              324616         39627           12.21%             0 /  0 /  0
   M6              235609         44414           18.85%             0 /  0 /  0
   Total          1561473        428782           27.46%             1 /  0 /  1

Step 2a alone made things worse. With the multiplexers at their pins, the
header data (135 bits) and the return data (256 bits) still came down the
channel from the north strip, and for the low 135 bits each bank had its own
pair of input nets. The last overflowed gcell of 2c is in the north strip at
x = 60 to 70 um, and the global route after the clock tree clears it.

The placement is deterministic. The same floorplan placed by ``make
fbc_dec-place-stage`` gave the same database (md5 ``db56ac40``). With ideal
clocks the placed partition reads WNS -26.3 ps and TNS -133.9 ps at the slow
corner, against -13.1 ps before, since the read multiplexers now sit at their
pins and the select tree reaches down to them. That was left to the timing
repair after the clock tree (run 3).
