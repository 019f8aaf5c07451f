sc01: top scan chain balance
=============================

The top's scan stage of releases 1.2 and 1.3 sets ``scan_partition_length`` to 1,679, release 1.0's partition figure, and shares the registers out as if each partition held that many. Release 1.3's partition has 1,647 scan registers (chains of 824 and 823), so the stage aimed at (2,154 + 4 x 1,679) / 5 = 1,774 registers a chain and gave chains 0 to 3 only 95 top registers each.

Release 1.4's scan stage (``flow/scripts_133fix/scan.tcl``) reads the partition's chain lengths from ``ppm_channel_scan.tcl``, which ``scripts/scan_partition_report.tcl`` writes beside the abstract by tracing the partition's chains in the database the abstract comes from, and gives each ``clk`` chain an equal share of all ``clk`` registers, the first chains one more for the remainder. The floorplan and scan check (``scripts/check_floorplan.tcl``) now counts each chain's registers, a partition chain by its traced length (``FLOORPLAN_PARTITION_CHAINS`` names the partition database or the chain file), and fails when the chains of one clock differ by more than one register.

Result
------

==============================  ===========================================  ==========
top                             ``clk`` chains 0 to 4                        check
==============================  ===========================================  ==========
release 1.3 (placed, rebuilt)   1,742, 1,742, 1,742, 1,742, 1,774            FAIL
release 1.4 (so14)              1,838, 1,838, 1,838, 1,838, 1,838            PASS
==============================  ===========================================  ==========

Release 1.3's line, from the check on a rebuild of its top to placement with the partition placed::

  FAIL  scan_balance  registers by chain, at most 1 apart on one clock: clk 0: 1742 (95 + 824 + 823), 1: 1742 (95 + 824 + 823),
        2: 1742 (95 + 824 + 823), 3: 1742 (95 + 824 + 823), 4: 1774, spread 32; pclk 5: 92, spread 0; clk chains differ by 32 registers

Release 1.4's scan stage, with the partition's chains of 848 and 847::

  Scan: partition ppm_channel chains of 848, 847 registers, from build/ppm_channel_133fix/abstract/ppm_channel_scan.tcl
  Scan chain 0 (clk): 143 flops after 1695 in the partition, 1838 in all
  Scan chain 4 (clk): 1838 flops
  Scan clk: 9190 registers, chains of 1838 to 1838

A full load of release 1.4 takes 1,838 shift cycles. In scratch builds to placement, release 1.0's top passed the check (1,764 x 4 and 1,765) and release 1.2's failed as release 1.3's did. ``make signoff`` runs the check on every top, so the floorplan and scan check of releases 1.2 and 1.3 now fails there, which is their defect.

The chain-file writer stops on a missing database, an unset variable and a partition copy with one chain cut; the scan stage stops on an unset or missing chain file, a file that sets no lengths, an unclosed brace and a non-numeric length; the check fails without the partition figure, on a missing or unparsed file, a short list and the cut partition (all run). ``scripts/scan_shift.sh`` passed release 1.3's chains, since it allows 2% between chains.
