Bench run 1: mutant survivors
=============================

The sign-off's mutant check was run at both levels with ``signoff run … --only bench,mutants -j 4``. Before the edge-case work the partition bench caught 26 of 30 and 18 of 20 control mutants, and the top bench 27 of 30 and 16 of 20. The new case ``tests/cases/edges`` (odd counts, header tables across a 4 KB boundary, error responses on every slot pair and after a 4 KB split, a flood of one-beat records over every buffer address) and the stimuli built on it brought both to 30 of 30, with 19 of 20 (partition) and 18 of 20 (top) control mutants. The CI run on commit 84bce4e gave the same survivors.

Three survivors are left. Each was read against the RTL, and for each no legal input changes a port, so no port-level test can catch it. The design is left as it is.

- Partition 90, ``rtl/fbc_dec_payload.sv:179``: ``second_high`` loaded in every state instead of only in WRITE. It is read only in state SECOND, and its source ``first_addr`` changes only in CHECK, SUM and SPACE, so its value in SECOND is the same either way.
- Top 95, ``rtl/fbc_dec_buffer.sv:197``: an entry's error flag cleared whenever ``record_addr`` points at it. That address holds either the newest header entry, whose flag is already 0, or an unallocated entry. It reaches a held entry only when the buffer is exactly full, and that entry is then either in the aligner's queue already or the reader's next entry, whose beat arrives through the bypass with its flag. A hand-made mutant that clears every entry's flag in that way also passes every run.
- Top 98, ``rtl/fbc_wb_writer.sv:183``: ``aw_take`` reduced to ``aw_ready``. The writer's ready is the AW slice's ``!skid_valid``, not the port's, so the mutant only delays an address by a cycle while the slice is full, which the interface allows ("rates fall, order is kept").

Two guard terms of the register front end cannot be shown at the specified clocks either: "no new request until the acknowledge is seen low" and "no field load in reset". After a register reset the core drops its acknowledge within about 14 ns, inside the 32 ns minimum reset, and back to back the acknowledge falls within about three ``clk_core`` cycles, while ``clk_reg`` needs two edges of 4 ns. Hand-made mutants that remove either term pass every reset run. The specification gives no slower core clock, so no run uses one.
