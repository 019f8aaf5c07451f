so01: first sign-off run of the partition
=========================================

``signoff run signoff/ppm_channel.toml`` on the first routed partition, with the bench as it stood then (one run, the workload). Every check ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first item
   * - lock, design, bench, coverage, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions
     - pass
     -
   * - mutants
     - fail
     - 18 of 30 caught (60%), control 13 of 20 (65%)
   * - gatesim
     - fail
     - final netlist: the bench held ``scan_out`` to 0 in functional use, which a stitched chain does not do
   * - power, ir
     - error
     - the workload did not pass on the final netlist (same cause)
   * - routing
     - fail
     - Metal2 spacing, minimum area on Metal2 to Metal4
   * - drc
     - fail
     - M2.b, M2.d, M3.d, M4.d
   * - electrical
     - fail
     - one pin: ``u_ccdf.u_sram_low.u_macro/A_ADDR[3]`` slew 0.605 ns against 0.595 at slow
   * - record
     - error
     - no row in runs/signoff.csv yet

What followed: the bench no longer checks ``scan_out`` in functional use, and it gained seven more runs and sharper cases (mutants now 21 of 30). The routing and DRC markers and the SRAM address slew are open items for the backend. Not run here: the top's sign-off, flat timing on extracted parasitics, IR drop.
