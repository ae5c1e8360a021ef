tapir_fbc run 20: every level built again from an empty folder, with the two-round ECO
========================================================================================

The build folder of run top-19, with its rounds C and D
(runs/tapir_fbc_19_rounds_cd.rst), did not come back with this session,
so every level is built again from an empty one, on the RTL of commit
5da1df6 and the flow of commit fd6c772, at the pinned thread counts.

The partition
-------------

``make fbc_dec-views`` (14:45 to 16:57): synthesis to the tree in 5
minutes, the detailed route to 15:45, the two ECO rounds to 16:55, the
views one corner a session. Its GDS (``views/fbc_dec.gds``) has the same
size as run top-19's and the clean checkout's, 53,790,908 bytes. Its
whole sign-off, ``signoff run signoff/fbc_dec.toml -j 6 --out
build/signoff/fbc_dec`` (16:58 to 17:09): ``SIGNOFF PASS fbc_dec: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and
its ``record`` check passes 18 of 18 items, so its figures equal run
dec-10's in runs/signoff.csv (setup +13.56 ps, hold +8.89 ps, 28.31 mW,
275,740 um).

The reset path check (``scripts/resets/run``, build/checks/resets.log):
``RESET PATHS PASS``. The four-state reset check (``scripts/xcheck/run``,
build/checks/xcheck.log) exits 0.

A top on the wrong abstract
---------------------------

The top's synthesis was started during the partition's route, against
the views that ``make fbc_dec-early-views`` writes from the partition's
clock-tree database, since its stamp named the top's RTL, configuration
and constraints alone. Its netlist is the same, byte for byte, as a
synthesis against the routed partition's views (``1_2_yosys.v``, compared
with ``cmp``), but ``1_synth.odb`` holds the partition's LEF abstract as
synthesis read it, and the floorplan stage builds on that copy: the early
abstract, written from a database without signal wires, has none of the
routed partition's obstructions on its routing layers. Laid out on it, the
top differed from run top-19 from the tree stage on (3,441 hold buffers
against 3,696, 20 chained leaves against 11) and its global route read
131 overflows and 987,884 um against 302 and 1,026,676 um. That build was
stopped in its detailed route. The synthesis stamp now names the
partition's abstract (``flow/tapir_fbc/rules.mk``), and the top is built
again from synthesis on the routed partition's views.

The top
-------

``make tapir_fbc-eco`` from 17:30 (synthesis against the routed
partition's views, eight threads to global route, twelve for the
detailed route). Every figure read below equals run top-19's: the tree
stage (``FLW-0975``: registers at 692.2 ps at SS, the partitions' at
705.1 ps; 11 chained leaves; 3,696 hold buffers), the global route (302
overflows, 1,026,676 um, 17:50), the detailed route (14,093 violations
after its first round, 20 after the sixteenth, 18:42), and round C
(``7_round.log``: the same 15 late port registers on 8 clock buffers,
202 trunk splits, the same two pulled cells; its route 20,245
violations after the first round and 3 after the eighth, the one M6 jog
of ``trunk_split_163_net`` over ``u_dec2``; final at 19:40).

Round D's repair had started when it was stopped at 19:40, so that the
whole sign-off of round C could run on twelve threads before the session
lands; round D would have needed about 70 minutes more. The flow's
``7_eco`` (round D's result) is therefore not built in this run.

.. image:: img/tapir_fbc_20_round_c.png

Round C's routed top (``round/6_final.odb``), drawn by
``scripts/flow/picture_run.tcl``.

Whole sign-off on round C
-------------------------

``signoff run signoff/tapir_fbc.toml -D stage=6_final -D
results=build/flow/results/asap7/tapir_fbc/round -j 12 --record --out
build/signoff/t20_roundC`` (19:41 to 20:13; the top's ``1_synth.v``
copied into the round's folder, where the configuration reads it):
``SIGNOFF OPEN tapir_fbc (not signed off): 23 passed; open: routing, ir,
lvs, slack, clocks, electrical``. ``record`` is not applicable in a run
with ``--record``: it wrote 16 figures to runs/signoff.csv in place of
round B's (setup −61.0 ps, hold −42.1 ps, 242.08 mW, 939,748 um).

.. list-table::
   :header-rows: 1

   * - Check
     - round C (build/signoff/t20_roundC)
     - round B (build/signoff/t19_whole)
   * - slack: setup at SS
     - −61.0 ps (15 endpoints, 267.4 ps in all), ``u_wb_encoder.run``
       into the writer's beat slot 1 gate enable
     - −53.7 ps (6 endpoints), the same path
   * - slack: hold at SS, TT, FF (func)
     - −18.5, −25.6, −39.4 ps (3, 46, 136 endpoints); the worst
       ``axi_bvalid`` into ``u_write.b_valid``, at FF
       ``u_return.beat_last`` into ``u_write.axi_bready``'s scan input;
       shift −35.8, −37.4, −42.1 ps
     - −42.8, −49.9, −70.6 ps (27, 114, 294 endpoints)
   * - electrical: slew over 320 ps
     - 11 pins at SS, 7 at TT and FF (worst ``wire3028/A`` 387.0 ps)
     - 288, 58 and 48 pins (worst 574.2 ps)
   * - clocks
     - port register skew 80.1 ps at SS (13 of 1,933, worst
       ``u_write.axi_bready``), 69.4 ps at TT and 63.6 ps at FF (7);
       clock slew passes
     - 68.0 ps at SS (74), 55.6 and 60.1 ps; clock slew 257.9 ps at TT
   * - lvs
     - 1 short: VSS with ``trunk_split_163_net`` through its V6 via at
       (254.160, 191.504) um over ``u_dec2``
     - 2 shorts (VDD and VSS with three edge nets)
   * - routing
     - 3 of 6 items pass: one M6 short with ``u_dec2``'s obstruction and
       VSS and one V6 cut spacing, all of ``trunk_split_163_net``
     - 3 of 9: 22 shorts and 3 V6 vias at the centre channel's edges
   * - ir
     - VDD 3.069%, VSS 2.769% at a partition's centre node: the
       ``tool:`` row
     - the same
   * - drc (the deck), and the 18 other checks
     - pass
     - pass

Own checks on round C
---------------------

- The IR stand-in (``scripts/ir/spread --odb
  build/flow/results/asap7/tapir_fbc/round/6_final.odb --top
  build/signoff/t20_roundC --fbc_dec build/signoff/fbc_dec --out
  build/ir_spread/t20_c``): ``IR SPREAD PASS``, VDD 1.37%, VSS 1.87%
  (13.10 mV), 242.0 mW in all.
- The scan shift simulation on round C's ``6_final.v`` (``make
  scan-shift-tapir_fbc SCAN_WORK=build/scan_t20c
  SCAN_TOP_NETLIST=build/flow/results/asap7/tapir_fbc/round/6_final.v``):
  ``SCAN SHIFT PASS: 36 chains``.
- Flat timing (``make flat-timing`` with ``FLAT_OUT=build/flat_t20c`` and
  the sign-off run's netlist and extractions, build/flat_t20c/summary.txt):
  ``FLAT FAIL``. Func at SS: setup −61.0 ps and hold −18.5 ps, the same
  paths as sign-off's; func at FF: setup +98.8 ps, hold −39.4 ps; shift
  hold −2.5 ps at SS and −39.4 ps at FF. Into the copies: the worst setup
  path into ``u_dec6`` reads −7.2 ps at SS, where sign-off, through the
  partition's view, reads no miss into a copy; every hold path into or
  out of a copy is met at SS.
- The reset path check: ``RESET PATHS PASS`` (build/checks/resets.log).

Not run
-------

Round D and the flow's ``7_eco``; ``make signoff`` end to end (the
partition, the top, the round and the checks above ran as their own
commands); the handoff.
