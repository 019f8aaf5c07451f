so02: first complete sign-off run of both levels
================================================

``signoff run`` on the partition of p04 and on the top built from its routed abstract (t04), every check, then ``scripts/flat_timing.sh`` on the netlists and SPEF that sign-off extracted. The bench was the one before the idle and qualification tests (mutants then 22 and 25 of 30). The partition's run took 15 min and the top's 21 min on 4 threads.

.. list-table::
   :header-rows: 1

   * - Check
     - ppm_channel
     - cygnus_ppm
   * - lock, design, bench, coverage, size, structure, equiv, crossings, placement, macros, grid, routing, antenna, lvs, drc, parasitics, corners, slack, clocks, constrained, sdc, exceptions, power, ir, gatesim, rtl
     - pass
     - pass
   * - setup / hold at sign-off
     - +0.270 / +0.037 ns
     - +0.255 / +0.041 ns
   * - static IR drop
     - 0.140% (1.68 mV)
     - 0.135% (1.62 mV)
   * - power (workload)
     - 9.96 mW
     - 48.7 mW
   * - electrical
     - fail: slew at slow on 40 pins, worst 3.395 ns against 2.507 (``_20053_/A2``); CCDF SRAM address pins up to 0.847 ns against 0.595; one pin at 326.8 fF against 300
     - fail: one repeater (``wire4282``) at 309.8 fF against 300
   * - mutants
     - open, 22 of 30
     - open, 25 of 30
   * - levels
     - n/a
     - fail, since the partition's run failed
   * - record
     - error: no row in runs/signoff.csv yet
     - same

The partition's slew misses are read-data and address nets that leave the CCDF channel around the SRAMs; the flow's single post-route repair pass left 21 slew violations in its own extraction, because repair sees no wire on a net that it creates (EST-0027). The top's capacitance miss is the same blind spot: a repeater that repair added after routing drove 1.5 mm of new wire. The flow now repairs in up to three passes, each judged on a new extraction (run p05 and t05).

Flat timing across both levels (``scripts/flat_timing.sh``), on sign-off's extracted SPEF, one session per mode and corner::

    FLAT PASS setup func slow: WNS 0.237 ns, TNS 0.000 ns, 0 failing endpoints
    FLAT PASS hold func slow: WNS 0.163 ns, TNS 0.000 ns, 0 failing endpoints
    FLAT PASS setup func fast: WNS 2.449 ns, TNS 0.000 ns, 0 failing endpoints
    FLAT PASS hold func fast: WNS 0.037 ns, TNS 0.000 ns, 0 failing endpoints

Setup and hold are met in both modes at both corners, and every partition input and output meets its setup budget (45% and 35%) at all four instances. The hold side of the budget, which assumes that no path reaches a partition pin before the partition's mean register clock, misses by up to 54 ps at three inputs of ``u_channel3`` and by up to 18 ps at outputs of ``u_channel0`` and ``u_channel1`` at fast. The cause is the top's clock tree: the four partitions' registers are clocked 0.113 ns before to 0.169 ns after the top's registers at slow, although the tree builder balanced the four ``clk`` pins to within 0.05 ns on placement estimates. The spread appears once the trunks (seven delay buffers at the channel mouth on the trunk to ``u_channel3``, none on the longest, to ``u_channel0``) are routed and extracted. The flow does not yet balance the four pins again on the routed database.
