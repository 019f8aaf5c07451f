so09: make signoff from a clean checkout of release 1.2
=======================================================

``make signoff THREADS=4 FLAT_EXCERPTS=build/so09_flat`` in a fresh clone of commit 248f683, with ``build/`` empty: release 1.1's chain (release 1.0's partition and top, and the ECO top) and the grade's chain side by side, two jobs of four threads each. Commit 248f683 holds the design files of ac72f6d and the grade's placement stage with its mirroring pass in a session of its own (run pl133); no released file differs from release 1.1's design commit.

Three clean-checkout runs led here:

- so133c, ``make signoff RELEASE=1.2`` from ac72f6d. The grade partition ended in SIGNOFF PASS and was byte-identical to so133's; the grade top placed differently from so133's (pl133) and failed only ``record``, on 408 excepted endpoints against the 376 recorded from so133, with its 31 other checks passing (setup +0.0997 ns, hold +0.0497 ns, 63.60 mW) and every own script but the strict antenna deck passing. ``runs/signoff.csv`` was renewed from that build (8484101). The machine was shut down before the deck and the rest of the run ended.
- so133d, ``make signoff`` (both chains) from 8484101. Every sign-off and every own script passed, ``signoff 1.2: 0 step(s) failed``. On its grade top's global placement the placement stage was then repeated (pl133).
- so09, this run, from 248f683.

Rebuild
-------

The final netlists and DEF of so09 are byte-identical to so133d's at all five levels: ``ppm_channel``, ``cygnus_ppm``, ``cygnus_ppm_eco``, ``ppm_channel_133`` and ``cygnus_ppm_133``. The grade top's mirroring pass, now in its own session, mirrored 3,904 cells, as in so133c and so133d. Databases, GDS and SPEF carry the clone's paths and dates, so they were compared through the netlists and the DEF; the sign-off figures read from each level's report (slack, power, endpoints, mutants) agree to the last digit.

Release 1.0's partition and top and the ECO top have in so09 the same final netlists and DEF as in so133d; so08 showed that these equal the released databases of so05 and so07. Release 1.1's hand-off views, built by ``make handoff-1.1`` on this run's databases, equal the manifest of so07 (``runs/handoff_manifest.rst``) in 16 of its 24 files: both levels' LEF, netlists with and without physical cells, Liberty at three corners and SDC of both modes. The other eight, the GDS and the SPEF at three corners, were compared with the same views built from so133d: the GDS differ only in their BGNLIB and BGNSTR records, which hold dates, and the SPEF only in their ``*DATE`` line.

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
   * - ``ppm_channel_133``
     - SIGNOFF PASS (30 checks, ``record`` against ``runs/signoff.csv``)
     - +0.084 / +0.062
     - 13.33
     - 28 of 30, 17 of 20
     - 100% / 99.0%
   * - ``cygnus_ppm_133``
     - SIGNOFF PASS (32 checks), ``frozen`` against release 1.1's outline and pins, ``equiv`` against release 1.1's synthesis, ``record`` 20 of 20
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
     - SIGNOFF PASS (32 checks), ``frozen`` and the ECO's goals met
     - +0.382 / +0.035
     - 59.62
     - 27 of 30, 18 of 20
     -

Own scripts on the grade top
----------------------------

- four-state reset check on the grade's RTL: ``XPROP PASS``, no control output unknown in 2,000 cycles after reset;
- scan shift through every chain: partition chains of 824 and 823 flops, top chains of 1,742 (four) and 1,774 flops on ``clk`` and 92 on ``pclk``; 0 wrong, 0 unknown;
- flat timing across both levels at 7.5 ns (``runs/so09/flat/``): ``func`` setup +0.084 ns at slow, hold +0.137 ns at slow and +0.050 ns at fast; ``shift`` setup +3.440 ns, hold +0.050 ns at fast; all 792 pins of the four instances meet their budgets in both modes, the latest input at 38.3% (``scan_in[0]`` of ``u_channel1``) and the latest output at 33.9% (``cfg_rdata[22]`` of ``u_channel2``);
- the IR sum across the levels: VDD 0.090% + 0.139% = 0.228%, VSS 0.090% + 0.161% = 0.250%, against 3%;
- the floorplan check of both grade levels with their own settings: no failed item; at the top no supply shape outside Metal1, TopMetal1 and TopMetal2 but the pads of single stacks (6,273, on Metal5), so no Metal4 power; channels 49.92 um with 18 repeaters and 50 clock-tree cells in them;
- the TopMetal2 spacing check: 92 shapes, no wide part;
- the strict antenna deck on the top's GDS: no net at or over 200, no marker.

Release 1.1's chain in the same run passed every own script on release 1.0's top and on the ECO top: the four-state reset check, scan shift through every chain, flat timing (setup +0.261 ns at slow and hold +0.035 ns at fast on both tops, every budget met), the IR sums (VDD 0.260% on both; VSS 0.490% with release 1.0's top and 0.244% with the ECO top), the floorplan checks, the TopMetal2 spacing check and the strict antenna deck (no marker on either top). These are so08's figures.

Against so133
-------------

so133 signed off the grade top of the build in the project's folder, whose placement stage had mirrored one register more (pl133). This run's grade top is the one that the release rebuilds. Its figures against so133's: setup +0.100 ns (so133 +0.112), hold +0.050 ns (+0.043), 63.60 mW (63.58), top IR VDD 0.139% and VSS 0.161% (0.141% and 0.164%), flat setup +0.084 ns in both (the partition's own path), flat hold at fast +0.050 ns (+0.037), latest partition input 38.3% (38.1%), strict antenna deck no net at 200 (one at 200.6). The partition is the same, byte for byte.

Records of this run: the grade's flat timing excerpts in ``runs/so09/flat/``, the worst sign-off paths of both grade levels in ``runs/so09/worst_paths.txt``, and the grade's hand-off views in ``runs/handoff_manifest_1.2.rst`` (``make handoff-1.2`` on this build). Against so133's views, the partition's LEF, netlists, Liberty and SDC are byte-identical, and its GDS and SPEF have the same sizes but other checksums (they carry dates, and so133's files were no longer at hand to compare further); the top's views are those of this build, and its LEF equals release 1.1's but for its 54 antenna lines.

Times: the grade's two levels took 52 minutes to GDS and the whole grade chain 2 hours 9 minutes; release 1.1's chain took 3 hours 27 minutes, all side by side on 15 cores.
