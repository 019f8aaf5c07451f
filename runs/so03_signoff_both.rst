so03: sign-off of both levels from make signoff
===============================================

``make signoff SIGNOFF_FLAGS=--record`` on the final builds of the partition (p07) and the top (t05, on p07's abstract), which carry every flow change since so02: partition clocks levelled again at global route, up to three post-route repair passes each judged on a new extraction, a buf_16 for every net still over its slew limit, and SRAM inputs held below 0.50 ns. The two sign-off runs took about 15 and 22 minutes on 4 threads, the project's own scripts about 10 minutes. The record of this run is ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ppm_channel so02
     - ppm_channel so03
     - cygnus_ppm so02
     - cygnus_ppm so03
   * - Verdict
     - FAIL
     - OPEN (mutants)
     - FAIL
     - OPEN (levels, since the partition is open)
   * - Setup / hold at sign-off (ns)
     - +0.270 / +0.037
     - +0.264 / +0.043
     - +0.255 / +0.041
     - +0.147 / +0.032
   * - Electrical
     - 40 slew pins over (3.395 ns against 2.507), one pin at 326.8 fF
     - pass
     - one repeater at 309.8 fF
     - pass
   * - Mutants
     - 22 of 30
     - 23 of 30, control 15 of 20
     - 25 of 30
     - 27 of 30, control 18 of 20
   * - IR drop, worst rail
     - 0.140%
     - 0.142%
     - 0.135%
     - 0.119%
   * - DRC, LVS, routing, antenna
     - pass
     - pass
     - pass
     - pass

The partition's slew misses of so02 were read-data and address nets that leave the CCDF channel around the SRAMs. Post-route repair buffers on estimated straight wires and missed them pass after pass; the flow's own extraction after the post-route stage read:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst slew
     - Worst capacitance
     - Slew violations
   * - p05
     - three repair passes
     - 120% of the limit
     - 97%
     - 19
   * - S1, as p06
     - a buf_16 beside the driver of every net over its limit
     - 98%
     - 92%
     - 0
   * - S2, as p07
     - SRAM inputs over 0.50 ns too, the buffer beside the loads when they lie within 150 um
     - 82%
     - 89%
     - 0

A sign-off run of p06, stopped once ``electrical`` had reported, still read 0.644 ns on the CCDF SRAMs' A_ADDR[0] and 309.3 fF on one net; on the final partition ``electrical`` passes.

Every other check passes at both levels: lock, design, bench, coverage, size, structure, equiv, crossings, placement, macros, grid, parasitics, corners, slack, clocks, constrained, sdc, exceptions, power, gatesim, rtl, goals.

The project's own scripts, run by ``make signoff`` after the two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``run_xprop.sh``
     - pass: no control output unknown in 2,000 cycles after reset
   * - ``scan_shift.sh``
     - pass: partition chains of 840 and 839, top chains of 1,764 (four), 1,765 and 92, each pattern out after exactly its length
   * - ``flat_timing.sh``
     - fail: setup and hold met in both modes at both corners (func slow +0.147 / +0.162 ns, func fast hold +0.032 ns); one budget miss, ``scan_in[0]`` of ``u_channel3`` at 47.6% against 45% in func at slow
   * - ``check_ir_levels.py``
     - pass: VDD 0.142% + 0.118% = 0.260%, VSS 0.087% + 0.112% = 0.198% (at most 3%)
   * - ``check_floorplan.tcl``
     - pass at both levels: partition utilization 53.1% on the final database, top 2,319.4 x 2,782.1 um (1.1995), channels 49.92 um
   * - ``check_tm2_spacing.py``
     - the top passes (no TopMetal2 line is over 5 um wide); the run also called it on the partition, which has no TopMetal2 by design, and it failed there as it must on a missing layer. ``make signoff`` now calls it on the top alone.

The global-route clock balance removed the hold-side budget misses of so02: the four partitions' pins arrived at 1.734 to 1.938 ns on global-route parasitics, and eight delay buffers levelled them to within 0.034 ns before the top's registers were delayed to match. In flat timing every pin of every instance now meets the hold side of the budget. The partitions' registers are clocked -0.040 to +0.117 ns from the top's at slow (so02: -0.113 to +0.169), a spread of 0.157 ns against 0.282; the top's own registers spread over 0.358 ns.

The kit's antenna deck, with the stricter reading that sign-off's closing notes give, was run by hand on the final top GDS (10 minutes). It marks two gates inside ``u_channel0`` and ``u_channel2`` at their pin windows, with cumulative ratios of 352.7 and 359.9 against 200; on t04 it had marked four gates in the east partitions (up to 609.6). Both misses stand in ``signoff/pending``.

Not run: the stricter antenna deck is not part of ``make signoff``; the partition's scan ports in func mode are timed but have no functional use there.
