so15: sign-off of release 1.4's development build after the partition's ECO stage
====================================================================================

``signoff run`` with ``--record`` on ``ppm_channel_133fix`` and ``cygnus_ppm_133fix`` of the layout built by ``make repair THREADS=4`` in the project's folder, then the project's own scripts with the commands of ``make signoff-1.4``, started by hand side by side. The partition is so14's routed database (build f06 of run record f01) through the new ECO stage (x01); the top was built again on its abstract.

Verdicts
--------

======================  =====================================================================
level                   result
======================  =====================================================================
``ppm_channel_133fix``  SIGNOFF PASS: 29 checks pass; the row is recorded
``cygnus_ppm_133fix``   open on ``mutants`` (23 of 30, bar 26); 29 checks pass, ``frozen`` and ``goals`` included
======================  =====================================================================

The top's run listed ``levels`` as failing only because ``signoff/pending`` still held the row for the partition's miss, which no longer fails. With the row removed, ``signoff run signoff/cygnus_ppm_133fix.toml --only levels`` passes.

::

  mutants all     76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  mutants control 90 % (at least 70), 18 of 20 caught (5 others proved equivalent)

Figures
-------

=========================================  ==================  ==================
figure                                     partition           top
=========================================  ==================  ==================
setup at slow                              +0.023 ns           +0.383 ns
hold                                       +0.034 ns (fast)    +0.003 ns (fast, ``sample_data[50]``)
power in the workload                      8.54 mW             40.28 mW with the partitions
IR drop, VDD / VSS                         0.052% / 0.079%     0.126% / 0.157%
coverage, lines / branches                 99.7% / 97.8%       99.0% / 97.2%
mutants, all / control                     27 of 30 / 17       23 of 30 / 18
synthesis cells                            19,807              8,899
=========================================  ==================  ==================

Own scripts
-----------

- Four-state reset (``run_xprop.sh``), reset-skew bench (4 cases), long-pulse bench (a 33,560,432-cycle pulse and a short one after it): pass.
- Scan shift: every chain of both levels, chains of 848 and 847 in the partition, five of 1,838 and one of 92 at the top: pass.
- Floorplan and scan check: partition and top, 0 failed, top chains 1,838 x 5: pass.
- IR sum: VDD 0.178%, VSS 0.236%: pass. TopMetal2 spacing: pass.
- Flat timing: pass in every mode and corner; setup +0.023 ns inside each partition instance at slow, hold +0.034 ns at fast inside them, and every budget line passes at all four instances.
- Clock slew: top, worst 0.155 ns at slow: pass; partition: 0.175 ns at slow at the input of the ECO's repeater ``eco_clock_1``, every other pin under the bound: fail.
- Strict antenna deck on the top's GDS, 782 s: one net over 220, ``sample_data[1]`` of ``u_channel3``, ratio 382.3 from Metal4 on at the gate of the partition's hold cell ``hold5974``: fail.

Not run: the clean-checkout release run, ``signoff run --release`` and the hand-off views of release 1.4.
