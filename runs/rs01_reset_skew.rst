rs01: reset of one domain alone with the compared handshake registers cleared apart
=====================================================================================

``scripts/reset_skew.sh`` runs ``tb/cygnus_ppm_reset_skew_tb.v`` (a file of the repair's patch) on the top's RTL in Icarus, with the kit's SRAM and clock-gate models, at 7.5 ns ``clk`` and 20 ns ``pclk``. It runs four cases. In the two ``clk`` cases, one finished transfer leaves the request toggle at 1, an acquisition runs, and ``presetn`` alone falls 50 ps before a ``clk`` edge with no transfer pending. In the two ``pclk`` cases, one finished transfer leaves the answer toggle at 1, a read of a channel word waits for its answer, and ``rst_n`` alone falls 50 ps before a ``pclk`` edge. In each pair, one of the two registers that the other side compares (the synchronizer's output stage, then the last-seen register) keeps its value for 100 ps after the reset edge and then takes its reset value if its own reset is still asserted, which both registers of a pair share in both releases. The bench fails on an access started while no transfer runs, on ``accept`` or ``answered`` changing between edges of their own clock while the other domain's reset falls, on a pending read that ends without ``apb_pslverr``, and on an acquisition stopped or a register changed afterwards.

Result
------

Release 1.3 (``SKEW_DESIGN=designs/cygnus_ppm_133lp.json``, bench from the repair's sources):

::

  SKEW accept changed to 1 at 5793.700 ns, between clk edges
  SKEW access to 0000 (write 0, data 00000000) started at 5801.250 ns with no transfer running
  SKEW accept changed to 1 at 12356.200 ns, between clk edges
  SKEW access to 0000 (write 0, data 00000000) started at 12363.750 ns with no transfer running
  SKEW answered changed to 1 at 18591.250 ns, between pclk edges
  SKEW pclk side, late 0: read pending at rst_n ended without pslverr (data 00000000)
  SKEW answered changed to 1 at 24191.250 ns, between pclk edges
  SKEW pclk side, late 1: read pending at rst_n ended without pslverr (data 00000000)
  SKEW FAIL: 8 errors

In both ``clk`` cases the access word was loaded while ``presetn`` cleared the held request, so the access ran as a read of address 0 with no answer due. Release 1.4 (``designs/cygnus_ppm_133fix.json``): ``SKEW PASS: no access and no answer from a reset of the other domain in 4 cases``.

With ``SKEW_EXPECT=fault`` the script passes only when it sees release 1.3's faults (two accesses with no transfer and two reads without ``apb_pslverr``); CI runs it so on release 1.3, and it fails so on release 1.4 (``the simulation did not end with its error count``). The script also fails on a missing model, bench or source file, a compilation error and a simulation that gives no verdict.

Not covered: the bench models the skew of one register at a time, with zero-delay RTL otherwise. A qualified answer word that ``rst_n`` clears in the last ``pclk`` cycle before the answer is taken is the case that remains open (specification, *Known weaknesses*).
