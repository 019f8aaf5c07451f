so10: the release bars on so09's build
======================================

``signoff run signoff/NAME.toml -j 4 --release --out build/signoff_rel/NAME`` on each of the five levels of so09's build (``make signoff THREADS=4`` from a clean checkout of 248f683, release 1.2), with ``signoff`` 1.6d. ``--release`` judges the release bars, under which nothing may be open. The ECO top was run with the variables that ``make signoff`` passes it (``channel_build``, ``channel_views``, ``channel_lef`` and ``released``). No file was built or changed for this run: it read the databases, GDS and views that so09 built, and ``signoff/pending`` holds no row.

The grade's two levels and the ECO top ran side by side, then release 1.0's two levels, each on four threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict with ``--release``
     - Checks
     - Time (s)
   * - ``ppm_channel_133``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 655
   * - ``cygnus_ppm_133``
     - SIGNOFF PASS
     - 32 passed; not applicable: rebuilt, faults
     - 1128
   * - ``cygnus_ppm_eco``
     - SIGNOFF PASS
     - 32 passed; not applicable: rebuilt, faults
     - 1119
   * - ``ppm_channel``
     - SIGNOFF PASS
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 607
   * - ``cygnus_ppm``
     - SIGNOFF PASS
     - 31 passed; not applicable: frozen, rebuilt, faults
     - 994

Every figure in each level's ``report.json`` equals so09's but ``rtl_simulation_s``, the bench's run time: setup and hold slack at every corner and mode, power, coverage and mutants. No configuration has an ``[[extra_bench]]`` or a ``[[fault]]``, so the release bars judge the same items as so09's runs; ``record`` passed at every level against ``runs/signoff.csv``.

``make signoff SIGNOFF_FLAGS=--release`` gives the same runs from ``make``; it was not run that way here, since the build was already complete.
