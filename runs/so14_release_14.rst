so14: sign-off of release 1.4's development build
===================================================

``signoff run`` on ``ppm_channel_133fix`` and ``cygnus_ppm_133fix`` (``--record`` for the top) of the layout built by ``make repair THREADS=4`` in the project's folder, then the project's own scripts on the top with the commands of ``make signoff-1.4``, started by hand side by side. The partition is build f06 of the run record f01, the top the build on its abstract.

Verdicts
--------

======================  =====================================================================
level                   result
======================  =====================================================================
``ppm_channel_133fix``  SIGNOFF FAIL: ``slack`` (setup -0.403 ns at slow), ``record`` (no row yet); 28 checks pass
``cygnus_ppm_133fix``   SIGNOFF FAIL: ``mutants`` (22 of 30), ``levels`` (the partition); 29 checks pass, ``frozen`` included
======================  =====================================================================

::

  setup/func/slow_1p08V_125C  -0.40282 ns (at least 0), u_db.norm_fraction[10]$_DFFE_PN0P_/Q to
                              u_db.table_mantissa[10]$_DFFE_PN0P_/D; 6 of 3556 endpoints miss, by 1.813 ns in all
  mutants all                 73.333 % (at least 85), 22 of 30 caught

The top's first run failed ``crossings`` on the answer's error flag, which resets to 1 and which synthesis keeps inverted in a reset-to-0 register, so the qualified entry's name no longer matched it; the configuration now names the register, and the rerun passes the check with the structure verified.

Figures
-------

=========================================  ==================  ==================
figure                                     partition           top
=========================================  ==================  ==================
setup at slow                              -0.403 ns           +0.383 ns
hold                                       +0.180 ns           +0.043 ns
power in the workload                      8.49 mW             40.14 mW with the partitions
IR drop, VDD / VSS                         0.053% / 0.079%     0.125% / 0.152%
coverage, lines / branches                 99.7% / 97.8%       99.0% / 96.6%
mutants, all / control                     27 of 30 / 17       22 of 30 / 18
synthesis cells                            19,807              8,899
=========================================  ==================  ==================

Own scripts
-----------

- Four-state reset (``run_xprop.sh``), reset-skew bench, long-pulse bench: pass.
- Scan shift: every chain of both levels, chains of 848 and 847 in the partition, five of 1,838 and one of 92 at the top: pass.
- Floorplan and scan check: partition (0 failed) and top (0 failed, chains 1,838 x 5): pass.
- IR sum: VDD 0.178%, VSS 0.230%: pass. TopMetal2 spacing: pass. Strict antenna deck on the top's GDS: no net at or over 200, 566 s: pass.
- Clock slew: top, worst 0.151 ns at slow: pass; partition: 0.199 ns at slow and 0.161 ns at typical on the net from a ``buf_16`` to ``clkbuf_leaf_103_clk_regs`` and a diode: fail.
- Flat timing: setup -0.403 ns inside each partition instance at slow, hold +0.044 ns at fast; outside the partitions and at every budget line (latest input 39.4%, latest output 34.0%) both modes pass.

Not run: the clean-checkout release run, ``signoff run --release`` and the hand-off views of release 1.4.
