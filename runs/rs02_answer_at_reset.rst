rs02: a clk reset as the pclk side takes an answer
===================================================

``scripts/reset_skew.sh`` runs ``tb/cygnus_ppm_reset_skew_tb.v`` (a file of release 1.4's patch) in Icarus, with the kit's SRAM and clock-gate models, at 7.5 ns ``clk`` and 20 ns ``pclk``. Besides rs01's four cases it now runs three more. Each writes 0x00A55A5A to ``GATE_WIDTH`` and reads it back, and lets ``rst_n`` alone fall 50 ps before the ``pclk`` edge that takes the answer, the first edge after the bridge's ``answered`` has risen. What ``rst_n`` changes of the answer word reaches the bridge 100 ps late in case 1, what it changes of the error flag in case 0, and neither in case 2: the bench holds the bridge's input net at its value for 100 ps and then lets it follow the receiver's register again. The read must end with ``apb_pslverr`` or with the whole word and no error. The bench also checks for an access at every falling ``clk`` edge, since an access now starts in the cycle in which it is accepted.

Commands
--------

The sources of commit 8665f57 were rebuilt from that commit's ``grade133fix/rtl.patch`` on release 1.3's sources (``build/grade133lp/src``), and the script ran with ``SKEW_DESIGN`` naming a copy of ``designs/cygnus_ppm_133fix.json`` that points at them and ``SKEW_BENCH`` naming the new bench. Release 1.4's sources ran with the script's defaults. Release 1.3 ran as CI runs it (``SKEW_EXPECT=fault SKEW_DESIGN=designs/cygnus_ppm_133lp.json``).

Result
------

Sources of 8665f57:

::

  SKEW answer, late 0: read of GATE_WIDTH ended with 00000000 and pslverr 0, not the word 00a55a5a or an error
  SKEW answer, late 1: read ended with 00a55a5a, pslverr 1, at 35591.300 ns, 1 errors so far
  SKEW answer, late 2: read ended with 00000000, pslverr 1, at 41191.300 ns, 1 errors so far
  SKEW FAIL: 1 errors

The four cases of rs01 pass on these sources too.

Release 1.4:

::

  SKEW answer, late 0: read ended with 00a55a5a, pslverr 0, at 29991.300 ns, 0 errors so far
  SKEW answer, late 1: read ended with 00a55a5a, pslverr 0, at 35591.300 ns, 0 errors so far
  SKEW answer, late 2: read ended with 00a55a5a, pslverr 0, at 41191.300 ns, 0 errors so far
  SKEW PASS: no access and no answer from a reset of the other domain, and no spoiled answer, in 7 cases

Release 1.3 ends all three new cases with ``apb_pslverr`` and still shows its faults of rs01, so the fault run passes as before: ``SKEW PASS: fault seen, 2 accesses with no transfer and 2 reads without pslverr``.

Not covered: the bench delays one net at a time in zero-delay RTL. That ``clk_up`` falls before a spoiled or made-up answer can be taken rests on the reset's bound of one ``clk`` period to its synchronizers, which the constraints set and sign-off's timing checks, and on the argument under *Resets* in the specification; the ``pclk`` cases of rs01 and the top bench's ``reset_clk`` run, which cuts transfers by ``rst_n`` at every ``clk`` cycle of their life, exercise it in RTL.
