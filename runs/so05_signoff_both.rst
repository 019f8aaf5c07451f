so05: sign-off of both levels after closure
===========================================

``make signoff SIGNOFF_FLAGS=--record FLAT_EXCERPTS=build/so05_flat`` on commit 2e9e840 (2e7bfaf adds this run's ``runs/signoff.csv`` and records, and changes no design file), with the partition of run p08 and the top of run t07 (records ``p08_t06_closure_builds.rst``). Every stage was up to date but the partition's ECO stage, whose script had changed; it ran again and gave the same database. Both levels end in SIGNOFF PASS, and every one of the project's own scripts passed. The record of this run is ``runs/signoff.csv``; the flat timing excerpts are in ``runs/so05/flat/`` and the worst sign-off paths in ``runs/so05/worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ppm_channel so03
     - ppm_channel so05
     - cygnus_ppm so03
     - cygnus_ppm so05
   * - Verdict
     - OPEN (mutants)
     - PASS
     - OPEN (levels)
     - PASS
   * - Setup / hold at sign-off (ns)
     - +0.264 / +0.043
     - +0.261 / +0.044
     - +0.147 / +0.032
     - +0.394 / +0.035
   * - Mutants, control
     - 23 of 30, 15 of 20
     - 29 of 30, 16 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Lines / branches
     - about 99% / 98% (top's bench)
     - 100% / 99.7%
     - 99% / 98%
     - 99.1% / 98.3%
   * - IR drop, VDD / VSS
     - 0.142% / 0.087%
     - 0.144% / 0.088%
     - 0.118% / 0.112%
     - 0.115% / 0.402%
   * - Utilization (sign-off's count)
     - 54.8%
     - 54.8%
     - 83.5%
     - 83.7%
   * - DRC, LVS, routing, antenna, electrical
     - pass
     - pass
     - pass
     - pass

The partition is now judged by its own bench at its ports, which drives every register address (``cfg_addr[11]`` set among them), writes to CCDF and pulse-histogram words, acquisition restarts that fill the fit queue's second entry, and a run of 610,000 slots that takes ``DROPPED`` past 2^18. The five survivors and the argument for each are in the specification (Verification).

The project's own scripts:

.. list-table::
   :header-rows: 1

   * - Script
     - so03
     - so05
   * - Flat timing, setup / hold
     - +0.147 / +0.032 ns
     - +0.261 / +0.035 ns, both modes at both corners
   * - Partition budgets, 792 pins at four instances
     - 1 missed (``scan_in[0]`` of ``u_channel3``, 47.6% against 45%)
     - all met; latest input 41.5% (``scan_in[0]`` of ``u_channel1``), latest output 29.8%, earliest arrival +0.118 ns at fast
   * - Clock arrival, ``clk`` registers of both levels at slow
     - partitions -0.040 to +0.117 ns from the top's
     - spread 0.504 ns over 8,821 registers; partitions -0.003 to +0.163 ns from the top's (means)
   * - Strict antenna deck on the top's GDS
     - 2 gates at 356.6 and 363.8 (by hand)
     - no marker: nothing at or over 200 (deck 802 s)
   * - Floorplan check
     - pass (no channel check then)
     - pass at both levels; no cell in the channels but 16 repeaters, 46 clock-tree cells and physical cells
   * - Cross-level IR sum
     - VDD 0.260%, VSS 0.198%
     - VDD 0.260%, VSS 0.490%
   * - Scan shift, four-state reset, TopMetal2 spacing
     - pass
     - pass

Each so03 miss was closed at its cause: the budget by timing the top's flow against budgeted views of the partition, the antenna gates by a diode beside every partition input pin, and the mutants by the partition's own bench. The worst partition pin (``scan_in[0]`` of ``u_channel1``) is a chain input that comes from the tester's port at the north edge to the south-east partition; the ECO stage upsized one repeater on it after sign-off's extraction read -0.407 ns against the budget point (run t07).

The top's VSS drop rose from 0.112% to 0.402% while VDD stayed near 0.12%. The worst VSS points are the supply pins of the upper descriptor SRAM (``u_desc_fifo.u_beat1_sram``), at 4.8 mV, which moved 19 um south when the north strip grew from 11 to 16 rows. The cause was not analysed further; the figure is within the top's 1.5%.

The run took 75 minutes on 4 threads: the partition's ECO stage about 5, the two sign-off runs about 15 and 31, and the own scripts 23, of which the strict antenna deck 13.
