so17: release 1.4 from a clean checkout
========================================

``make signoff RELEASE=1.4 THREADS=4`` in a fresh clone of de35e7b, with an empty build folder, on the same machine as so16 and beside other runs. It synthesized both levels, laid them out through both ECO stages, streamed them, signed both off (without ``--record``) and ran every own script of ``make signoff-1.4``. The run took 119 minutes and ended with ``signoff 1.4: 0 step(s) failed``.

Comparison with so16
--------------------

- ``final.v`` and ``final.def`` of ``ppm_channel_133fix`` and ``cygnus_ppm_133fix`` are byte-identical to so16's.
- ``1_synth.v`` differs only in the ``src`` attributes, which hold the folder's absolute path.
- Every figure of both ``report.json`` files equals so16's, except ``rtl_simulation_s``.

Verdicts
--------

- ``ppm_channel_133fix``: SIGNOFF PASS, 29 checks.
- ``cygnus_ppm_133fix``: SIGNOFF OPEN on ``mutants`` (23 of 30). The other 30 checks pass.
- ``lock`` is not applicable in a clone that has no lock beside it.

Own scripts
-----------

All of them pass:

- four-state reset
- reset-skew bench
- long-pulse bench
- scan shift: five ``clk`` chains of 1,838 and one of 92
- flat timing in every mode and corner
- IR sum: VDD 0.202%, VSS 0.251%
- floorplan and scan check of both levels
- TopMetal2 spacing
- strict antenna deck: none over 220
- clock slew of both levels

Not run: ``signoff run --release``, which fails on any open item and so on the top's mutants row.
