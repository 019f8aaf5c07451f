so12: make signoff from a clean checkout of release 1.3
=======================================================

``make signoff THREADS=4 FLAT_EXCERPTS=build/so12_flat`` in a fresh clone of commit f69fc7d beside the project's folder, with ``build/`` linked to an empty folder and an empty home folder. Commit f69fc7d holds the design files of 293023e, from which so11 was built: the commits between them change records, documents and the hand-off rule of release 1.3 (its list of sources), not a design file, constraint, flow setting, stage or configuration. The three chains ran side by side, four threads each, on 15 cores: release 1.1's (release 1.0's partition and top, and the ECO top), release 1.2's and release 1.3's, each building its levels from the RTL and then running sign-off and the project's own scripts.

Rebuild
-------

The final netlists and DEF of all seven levels are byte-identical to those of the builds they were compared with: ``ppm_channel_133lp`` and ``cygnus_ppm_133lp`` to so11's, and ``ppm_channel``, ``cygnus_ppm``, ``cygnus_ppm_eco``, ``ppm_channel_133`` and ``cygnus_ppm_133`` to so09's. Databases, GDS and SPEF carry the clone's paths and dates, so they were compared through the netlists and the DEF. Every figure in each level's ``report.json`` equals that of the run compared with (so11 for release 1.3, so09 for the others) but ``rtl_simulation_s``, the bench's run time: slack at every corner and mode, power, coverage, mutants, endpoints and areas. The flat timing excerpts of the release 1.3 top are byte-identical to ``runs/so11/flat/``.

So so11's figures and records are release 1.3's, and releases 1.0, 1.1 and 1.2 still rebuild exactly beside it.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - Power (mW)
     - Mutants, control
     - Lines / branches
   * - ``ppm_channel_133lp``
     - SIGNOFF PASS (30 checks, ``record`` against ``runs/signoff.csv``)
     - +0.189 / +0.058
     - 8.134 (goal 11.99)
     - 28 of 30, 17 of 20
     - 100% / 98.1%
   * - ``cygnus_ppm_133lp``
     - SIGNOFF PASS (32 checks), ``frozen`` against release 1.1's outline and pins, ``equiv`` against release 1.3's synthesis, ``levels`` on this run's partition, ``record`` 20 of 20
     - +0.347 / +0.042
     - 38.09 (goal 57.2)
     - 26 of 30, 18 of 20
     - 99.2% / 96.7%
   * - ``ppm_channel_133`` (release 1.2)
     - SIGNOFF PASS (30 checks)
     - +0.084 / +0.062
     - 13.33
     - 28 of 30, 17 of 20
     - 100% / 99.0%
   * - ``cygnus_ppm_133`` (release 1.2)
     - SIGNOFF PASS (32 checks)
     - +0.100 / +0.050
     - 63.60
     - 26 of 30, 18 of 20
     - 99.2% / 97.9%
   * - ``ppm_channel`` (release 1.0)
     - SIGNOFF PASS
     - +0.261 / +0.044
     - 12.68
     - 29 of 30, 16 of 20
     -
   * - ``cygnus_ppm`` (release 1.0)
     - SIGNOFF PASS
     - +0.394 / +0.035
     - 59.27
     - 27 of 30, 18 of 20
     -
   * - ``cygnus_ppm_eco`` (release 1.1)
     - SIGNOFF PASS, ``frozen`` and the ECO's goals met
     - +0.382 / +0.035
     - 59.62
     - 27 of 30, 18 of 20
     -

Own scripts
-----------

Release 1.3's chain ended with ``signoff 1.3: 0 step(s) failed``:

- four-state reset check on release 1.3's RTL: ``XPROP PASS``, no control output unknown in 2,000 cycles after reset;
- scan shift through every chain of both levels: ``SCAN PASS``, 0 wrong, 0 unknown;
- flat timing across both levels: ``func`` setup +0.189 ns at slow, hold +0.121 ns at slow and +0.042 ns at fast; ``shift`` setup +2.640 ns, hold +0.042 ns at fast; every pin of the four instances meets its budget in both modes;
- the IR sum across the levels: VDD 0.045% + 0.130% = 0.175%, VSS 0.065% + 0.138% = 0.203%, against 3%;
- the floorplan check of both levels with their own settings: no failed item; channels 49.92 um with 14 repeaters and 41 clock-tree cells in them;
- the TopMetal2 spacing check: 92 shapes, no wide part;
- the strict antenna deck on the top's GDS: no net at or over 200, no marker (767 s on four threads);
- the clock-slew check at every corner and mode: no pin over 0.165 ns at slow and fast or 0.150 ns at typical; the worst 0.1559 ns at slow in the partition (``clkbuf_slew_16043/A``) and 0.1531 ns at the top (``u_apb_bridge.apb_prdata[19]``).

Release 1.2's chain ended with ``signoff 1.2: 0 step(s) failed``, with so09's figures for every own script (flat +0.084 / +0.050 ns, IR sums 0.228% and 0.250%, no antenna marker). Release 1.1's chain ended with ``signoff 1.1: 0 step(s) failed``: every own script passed on release 1.0's top and on the ECO top with so08's and so09's figures (flat setup +0.261 ns and hold +0.035 ns on both tops, IR sums VDD 0.260% on both and VSS 0.490% with release 1.0's top and 0.244% with the ECO top, no antenna marker on either).

Release bars (so13)
-------------------

``signoff run signoff/NAME.toml -j 4 --release --out build/signoff_rel/NAME`` on both release 1.3 levels of this run's build, side by side, with ``signoff`` 1.6d. ``--release`` judges the release bars, under which nothing may be open; ``signoff/pending`` holds no row. No file was built or changed for these runs.

- ``ppm_channel_133lp``: SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults (11 minutes).
- ``cygnus_ppm_133lp``: SIGNOFF PASS, 32 passed; not applicable: rebuilt, faults (19 minutes).

Every figure in both reports equals this run's but ``rtl_simulation_s``. No configuration of release 1.3 has an ``[[extra_bench]]`` or a ``[[fault]]``, so the release bars judge the same items as the runs above; ``record`` passed at both levels against ``runs/signoff.csv``.

Hand-off views
--------------

``make handoff-1.3`` on this run's build wrote the 24 views of release 1.3. Against so11's views, listed in ``runs/handoff_manifest_1.3.rst``: both levels' LEF, netlists with and without physical cells, Liberty at three corners and SDC of both modes are byte-identical (16 files); the two GDS have the same records but for the dates in their BGNLIB and BGNSTR records, and the six SPEF differ only in their ``*DATE`` line. The manifest is left as so11's, since its checksums of those eight files hold so11's dates.

``make handoff`` then wrote release 1.1's and release 1.2's views from this run's build too. Against the same views built from so09's build (``runs/handoff_manifest.rst`` and ``runs/handoff_manifest_1.2.rst`` list so07's and so09's), each of the 48 files compares the same way: the 32 LEF, netlists, Liberty and SDC byte-identical, the GDS equal record for record but for their dates, and the SPEF but for their ``*DATE`` line. The GDS were compared by a short reading of their records with the dates left out, which reports a difference on release 1.3's partition GDS against release 1.2's.

Times
-----

Release 1.3's two levels took 50 minutes to GDS and its whole chain 2 hours 6 minutes; release 1.2's chain 2 hours 1 minute; release 1.1's chain 3 hours 7 minutes, which is the whole run's time, all side by side on 15 cores.
