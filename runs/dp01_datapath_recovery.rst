dp01: datapath power recovery on the routed release 1.3 partition, measured apart
==================================================================================

``scripts/power_recovery_trial.tcl`` on so12's routed ``ppm_channel_133lp`` (``build/ppm_channel_133lp/final.odb`` of the clean checkout of f69fc7d), on four threads. One session loads slow, typical and fast with sign-off's extraction of each corner, the release 1.3 ``func`` SDC with propagated clocks, and the activity of sign-off's workload run, which names every pin of the simulated netlist. It reports power at typical and slack at slow (setup) and fast (hold), runs ``repair_timing -recover_power 100 -setup_margin 0.3`` with the drivers of SRAM inputs held at their size, as the ECO stage of release 1.3 would with ``eco_recover_power`` on, and reports them again. Wires are not rerouted: nets keep their extracted parasitics but for those that the resizer estimates again. The database is not written. The session runs ``global_route -start_incremental`` first: without it, the first cell swap crashed the session in the global router's callback (first attempt of this run).

Result
------

=====================  ===============  ===============  ===============
                       power at typ     setup at slow    hold at fast
=====================  ===============  ===============  ===============
before                 8.140 mW         +0.1889 ns       +0.0584 ns
after                  8.115 mW         +0.0944 ns       +0.0584 ns
=====================  ===============  ===============  ===============

The resizer reported 243 instances resized; 207 end on a smaller master than before (49 ``buf_2`` to ``buf_1``, 45 ``sdfrbpq_2`` to ``sdfrbpq_1``, 23 ``buf_4`` to ``buf_1``, 21 ``nand2_2`` to ``nand2_1`` and 69 others), and 726 drivers of SRAM inputs were held. The "before" figure differs from sign-off's 8.134 mW because this session reads the project's SDC, not sign-off's port constraints.

Reading
-------

Datapath sizing would save 0.025 mW in the partition (0.3%), about 0.1 mW over the four instances, and it would halve the partition's setup slack, since the resizer took the worst path from +0.189 to +0.094 ns despite the 0.3 ns margin it was given. The partition's power is in its clock (2.25 mW) and registers (3.81 mW), which the tree sizing and the clock gates address; its combinational cells draw 1.81 mW. So the step stays off at both levels. The top's own datapath was not tried; its combinational cells draw 0.12 mW at sign-off (so11), which bounds any saving there.

Checks of the script: it stops with ``TRIAL FAIL`` and exit 1 on a missing activity file and on an activity file that names no pin of the design (both run here), and on a resizer that changes no cell.
