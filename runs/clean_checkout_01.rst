Clean checkout 1: both levels rebuilt from a fresh clone, as far as the time allowed
=====================================================================================

``make signoff`` has to rebuild every level from a clean checkout. This
record holds how far that got: a fresh clone of the repository, with its own
empty build folder, built with the repository's targets alone, each stage on
its pinned thread count, and every result compared byte for byte with the
run that the README cites for it. The clone was made at commit 1af3f23 and
moved on to commit f32b15e before the top's stages; no file that those
stages read changed between the two.

Partition (``make fbc_dec-views``, commit 1af3f23)
--------------------------------------------------

Every stage ran, from synthesis through the two ECO rounds to the views
(stamps ``fbc_dec.synth`` to ``fbc_dec.views``). Compared with run dec-10's
files (``cmp``):

- first ECO round (``results/asap7/fbc_dec/eco``): ``6_final.v``, ``.def``
  and ``.sdc`` the same; ``6_final.spef`` differs only in its ``*DATE``
  line;
- second ECO round (``results/asap7/fbc_dec/slew``): ``6_final.v``,
  ``.def`` and ``.sdc`` the same; ``6_final.spef`` differs in its date
  line; ``6_final.odb`` and ``.gds`` differ in bytes, and were not compared
  further;
- views (``fbc_dec/views``): ``fbc_dec.lef``, ``fbc_dec_slow.lib``,
  ``fbc_dec_fast.lib`` and ``fbc_dec_typical.lib`` the same.
  ``fbc_dec.gds`` has the same size (53,790,908 bytes) and differs in
  1,512 bytes; KLayout's ``LayoutDiff`` on the two files finds the same 189
  cells with the same geometry, so the bytes that differ are not shapes (the
  structures' time stamps fit them).

The partition's sign-off was not run on this build.

Top (``make tapir_fbc-grt``, commit f32b15e)
--------------------------------------------

Synthesis, floorplan, placement, clock tree, the logic check and global
route ran (stamps ``tapir_fbc.synth`` to ``tapir_fbc.grt``, written from
02:06 to 02:35 on 2026-12-27). Compared with run top-12's files
(``results/asap7/tapir_fbc/base``), all the same: ``1_2_yosys.v``,
``1_synth.odb`` and ``.sdc``, ``2_floorplan.odb`` and ``.sdc``,
``3_place.odb`` and ``.sdc``, ``scan_chains.tsv``, ``4_cts.odb`` and
``.sdc``, ``5_1_grt.odb`` and ``.sdc``, and ``route.guide``.

Not done from the clean checkout: the top's detailed route, GDS and ECO
round, and the sign-off and own checks of ``make signoff``. The top's
detailed route took 88 minutes on twelve threads, with a peak of 20.7 GB, in
run top-12 (``5_2_route.log``), and it could not share the machine's 15
cores and 47 GB with run top-15's routes, which came first. The stamps let
a later build go on from the global route.
