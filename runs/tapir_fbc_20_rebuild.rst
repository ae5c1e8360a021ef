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

TOP_RESULTS
