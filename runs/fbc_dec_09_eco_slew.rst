fbc_dec run 9: second ECO trial against the data slew, not kept
==========================================================  ==========
Parasitics                                                  Slew (ps)
==========================================================  ==========
SPEF of the routed database                                 650.7
Steiner-tree estimate (``estimate_parasitics -placement``)  120.2
Global routes held in the database (``-global_routing``)    812.1
==========================================================  ==========

Upsizing the driver alone does not cure it: with the sign-off SPEF,
``BUFx6f`` gives 496.1 ps and ``BUFx12f`` 471.8 ps, so the wire itself is
the delay. The ECO's ``repair_design`` runs on wire-load models (EST-0027),
which see none of this.

Trials
------

1. Steiner estimates after the other repairs: ``repair_design -slew_margin
   10`` found no violation, as the table predicts.
2. Global-route estimates after the other repairs stopped with RSZ-0074
   (``net5610``: route to 1 of 34 pins), since the earlier edits had made
   that net's route stale.
3. Global-route estimates before any edit, so that every repair of the
   round worked on them: 21 slew violations found, 37 buffers in 21 nets,
   then 2 setup and 17 hold endpoints repaired; detailed routing ended clean
   (0 violations after its iterations).

Sign-off of trial 3 (``signoff run signoff/fbc_dec.toml -j 4``, kept in
``build/signoff/fbc_dec_eco2``)::

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 38 pins over; worst _45602_/B 0.3774 ns (at most 0.32), place5100/A 0.3515 ns
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.020949 ns, u_buffer.inflight_addr[0]$_DFFE_PP_/QN to u_aligner.queue_data[2][4]$_DFF_P_/D; 2 of 11288 endpoints miss

Every other check that applies passed, DRC and LVS among them::

   SIGNOFF FAIL fbc_dec (not signed off): 26 passed; failed: slack; open: electrical

The worst slew fell from 601.5 to
377.4 ps, but more pins missed and a setup miss of 20.9 ps appeared, so run
8 stays the partition's database.

What comes next
---------------

The loads should be driven from inside the channel: a buffer at the channel
mouth on the driver's side, placed by script before routing, or the
placement-stage repair told the SRAM channel's cost (its buffers were
placed east of the SRAM because the channel was full). Either is a
partition re-run from placement, which this session did not start.
