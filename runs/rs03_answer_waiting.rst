rs03: a clk reset while an answer waits, and presetn as the clk side takes a request
===================================================================================

``scripts/reset_skew.sh`` runs ``tb/cygnus_ppm_reset_skew_tb.v`` (a file of release 1.4's patch) in Icarus, with the kit's SRAM and clock-gate models, at 7.5 ns ``clk`` and 20 ns ``pclk``, ``pclk`` edges 1.3 ns off the ``clk`` grid. Besides the seven cases of rs01 and rs02 it now runs six more. Each writes 3 to ``GATE_DELAY`` and a word to the register that it then reads back: 0x00A55A5A to ``GATE_WIDTH``, or 0x01A5005A to channel 0's ``THRESH``. After the two writes the request toggle, ``request_settled`` and the request synchronizer's output are 1, which the bench checks. When the bridge's ``taken`` has risen, the answer has passed the answer synchronizer and the next ``pclk`` edge takes it. ``rst_n`` alone then falls 50 ps before the second ``clk`` edge after that, inside the last ``pclk`` cycle before the taking edge. The bench holds some of the receiver's request registers at their values for 100 ps and then clears them if their reset is still low, while the others clear at once: ``request_settled`` and the second stage of ``pclk_live`` (late 0), these and the request synchronizer's second stage (late 1), or none (late 2). The read must end with ``apb_pslverr`` or with the whole word and no error.

Six more cases start a write of 5 to ``GATE_DELAY`` (after writes of 2 to ``GATE_WIDTH`` and 3 to ``GATE_DELAY``) and let ``presetn`` alone fall 50 ps before the next ``pclk`` edge, near when the ``clk`` side loads the request words. With ``presetn`` the bench drives a write of 0x77 to ``GATE_WIDTH`` on the bus and lets ``apb_psel`` fall 100 ps later (late 1) or at once (late 0), as a master that ``presetn`` also resets might. The start edge moves by 0, 1 or 2 ``pclk`` cycles, so that the ``clk`` edge that loads the words falls on either side of that ``pclk`` edge. After both resets are high again, ``GATE_WIDTH`` must read 2 and ``GATE_DELAY`` 3 or 5.

The clk-side cases of rs01 hold the register that the synchronizer's output is compared with, which is now ``request_settled``; release 1.3, which has neither ``request_settled`` nor ``pclk_live``, is compiled with ``SKEW_RELEASE_13``, under which those cases hold its ``request_seen`` and the six waiting-answer cases are left out.

Commands
--------

The sources of commit 4fe0524 (release 1.4's RTL as laid out in so18) were rebuilt from that commit's ``grade133fix/rtl.patch`` on release 1.3's sources, and the script ran on them with ``SKEW_DESIGN`` naming a copy of ``designs/cygnus_ppm_133fix.json`` that points at them. The waiting-answer cases were first run on them from the build's sources before the receiver was mended, with the same result. Release 1.4's sources ran with the script's defaults. Release 1.3 ran as CI runs it (``SKEW_EXPECT=fault SKEW_DEFINES=-DSKEW_RELEASE_13 SKEW_DESIGN=designs/cygnus_ppm_133lp.json``).

Result
------

Sources of 4fe0524:

::

  SKEW answer waiting, late 0: read of 000c ended with 00000040 and pslverr 0, not the word 00a55a5a or an error
  SKEW answer waiting, late 1: read of 000c ended with 00000040 and pslverr 0, not the word 00a55a5a or an error
  SKEW answer waiting, late 0: read of 8020 ended with 00000040 and pslverr 0, not the word 01a5005a or an error
  SKEW answer waiting, late 1: read of 8020 ended with 00000040 and pslverr 0, not the word 01a5005a or an error
  SKEW request held, phase 0, late 0: GATE_DELAY 00000005, done at 82081.300 ns, 4 errors so far
  SKEW request held, phase 1, late 0: GATE_DELAY 00000005, done at 88281.300 ns, 4 errors so far
  SKEW request held, phase 2, late 0: GATE_DELAY 00000005, done at 94501.300 ns, 4 errors so far
  SKEW request held, phase 0, late 1: GATE_WIDTH 00000077 (pslverr 0), expected 2
  SKEW request held, phase 0, late 1: GATE_DELAY 00000003, done at 100721.300 ns, 5 errors so far
  SKEW request held, phase 1, late 1: GATE_DELAY 00000005, done at 106941.300 ns, 5 errors so far
  SKEW request held, phase 2, late 1: GATE_DELAY 00000005, done at 113181.300 ns, 5 errors so far
  SKEW FAIL: 5 errors

The waiting-answer cases with no late clear end with the whole word. In the four that fail, while ``request_settled`` and ``pclk_live`` keep their values and the last request seen is already cleared, ``accept`` is 1 across the ``clk`` edge. ``access_addr`` is already cleared to 0, whose read gives the status, so ``access_done`` is 1, and the answer word's gate loads 0x00000040. ``clk_up`` has not yet seen the reset at the edge that takes the word, so the read ends with it and no error.

In the failing held-request case, ``presetn`` clears ``waiting`` at once, so the bridge is idle while ``apb_psel`` is still 1 at the ``pclk`` edge 50 ps later: the held request word loads the write to ``GATE_WIDTH`` from the bus, the ``clk`` side loads it at its next edge, before ``pclk_live`` has fallen, and writes 0x77 to a register that no transfer addressed. At the other two phases the ``clk`` side has loaded the words before that ``pclk`` edge. The seven earlier cases pass on these sources.

Release 1.4, with ``request_pending`` in place of the last request seen and ``idle`` a register:

::

  SKEW answer waiting, late 0: read of 000c ended with 00a55a5a, pslverr 0, at 46931.300 ns, 0 errors so far
  SKEW answer waiting, late 1: read of 000c ended with 00a55a5a, pslverr 0, at 52671.300 ns, 0 errors so far
  SKEW answer waiting, late 2: read of 000c ended with 00a55a5a, pslverr 0, at 58411.300 ns, 0 errors so far
  SKEW answer waiting, late 0: read of 8020 ended with 01a5005a, pslverr 0, at 64231.300 ns, 0 errors so far
  SKEW answer waiting, late 1: read of 8020 ended with 01a5005a, pslverr 0, at 70051.300 ns, 0 errors so far
  SKEW answer waiting, late 2: read of 8020 ended with 01a5005a, pslverr 0, at 75871.300 ns, 0 errors so far
  SKEW request held, phase 0, late 0: GATE_DELAY 00000005, done at 82081.300 ns, 0 errors so far
  SKEW request held, phase 1, late 0: GATE_DELAY 00000005, done at 88281.300 ns, 0 errors so far
  SKEW request held, phase 2, late 0: GATE_DELAY 00000005, done at 94501.300 ns, 0 errors so far
  SKEW request held, phase 0, late 1: GATE_DELAY 00000005, done at 100721.300 ns, 0 errors so far
  SKEW request held, phase 1, late 1: GATE_DELAY 00000005, done at 106941.300 ns, 0 errors so far
  SKEW request held, phase 2, late 1: GATE_DELAY 00000005, done at 113181.300 ns, 0 errors so far
  SKEW PASS: no access and no answer from a reset of the other domain, and no spoiled answer, in 19 cases

A first version of the mend made ``idle`` a register and changed nothing else. The top bench's ``reset_both`` run then ended with ``APB transfer to 8020 never completed`` at every seed tried (eight at 7.5 ns): after both resets, with the ``clk`` reset's synchronizer on ``pclk`` released one edge after the bridge's, the first transfer, now started an edge later, was forwarded while ``clk_running`` still held its reset value of 1 and the request toggle had just left reset; ``clk_running`` then fell for a cycle and abandoned it while the ``clk`` side answered it, and that answer reached the next transfer, a channel read, which held it as early, lost it when the ``clk`` side's next answer toggled back, and waited for ever. With the first start an edge sooner, as on 4fe0524's sources, the toggle was still in reset at that edge; 40 seeds of ``reset_both`` on those sources pass. A transfer is now forwarded only while ``clk_up`` is 1 too, which shows the ``clk`` reset an edge sooner; ``reset_both``, ``reset_clk``, ``reset_pclk`` and ``reset_test_mode`` then passed at seeds 1 to 3 at 7.5 and 8.333 ns, and the bench's 15 runs passed in sign-off's ``bench`` check.

Release 1.3 passes all six held-request cases and still shows its faults of rs01: ``SKEW PASS: fault seen, 2 accesses with no transfer and 2 reads without pslverr``, as before.

Not covered: the bench holds whole registers for 100 ps in zero-delay RTL, and does not hold ``request_pending``, ``busy`` or the bridge's ``idle``, which are 0 while an answer or a transfer waits, so their late clears change nothing. A clear of ``request_pending`` that lands after a ``clk`` edge at which the other request registers' clears already made a change of the toggle lets it rise until that clear lands; the mend holds the answer word only while the clears of the receiver's registers land within a ``clk`` period of each other (specification, *Clocks, modes and resets*), which the bench does not probe beyond 100 ps.
