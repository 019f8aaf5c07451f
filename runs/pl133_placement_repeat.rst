pl133: repeatability of the grade's placement stage
===================================================

The clean-checkout build of ac72f6d (so133c) and the build in the project's folder (so133) gave the same grade partition byte for byte, and the same grade top up to global placement, but their tops differed from the placement stage on: the stage's mirroring pass (``optimize_mirroring``) mirrored 3,904 cells in the clean build and 3,905 in the other.

What was run
------------

All runs start from the grade top's ``5_gpl.odb`` of the clean-checkout build of 8484101 (so133d, whose grade files equal ac72f6d's), with the grade top's settings and SDC and the partition's views of that build.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Mirrored
     - Orientations
   * - placement stage as released (``flow/scripts/place.tcl``), clean build of 8484101
     - 4
     - 3,904
     - A
   * - the same stage, again, twice side by side
     - 4
     - 3,904 and 3,905
     - A and B
   * - the same stage saved just before its mirroring pass; the pass alone on that database, read back, eight times
     - 1
     - 3,904 each
     - A each
   * - the stage split: ``flow/scripts_133/place.tcl`` then ``flow/scripts_133/mirror.tcl``
     - 4
     - 3,904
     - A
   * - ``mirror.tcl`` alone on the split's saved database, four times
     - 4
     - 3,904 each
     - A each

A and B are digests of every instance's orientation; all runs hold the same digest of every instance's location, so the pass moves nothing and the two outcomes differ in one cell: ``g_capture[1].u_capture.fields_q[14]`` (``sg13g2_sdfrbpq_1``) stands MX in A and R180 in B. Everything that the stage logs before the pass is the same in both outcomes. The cause inside the pass was not found; it looks like a tie that the order of cells in the live session decides, and that order is the same once the database is read back.

Change
------

Both grade levels now run the pass in a session of its own (Makefile, ``*_SCRIPT_mirror``): ``flow/scripts_133/place.tcl`` is the released placement stage without the pass and saves ``6_place_unmirrored.odb``, and ``flow/scripts_133/mirror.tcl`` reads it, runs the pass, checks placement and saves ``6_place.odb``. Released levels keep the released stage. From the same global placement, the split gave a ``6_place.odb`` byte-identical to the clean build's, at both grade levels (partition: 8,639 mirrored, as before). The grade's databases of so133d are therefore those that commit 248f683 builds; so09 built them again from a clean checkout of it, with the same final netlists and DEF at both grade levels (databases carry the clone's paths, so they were compared through these).

Release 1.0's top runs the released stage with the pass in the placement session. Its rebuilds so06 and so08 were byte-identical, so the tie has not shown there, but it is not proven absent.
