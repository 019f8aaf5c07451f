so11: sign-off of release 1.3, the 133 MHz grade at lower power
================================================================

``make lowpower THREADS=4`` in the project's folder built both release 1.3 levels, and ``signoff run`` with ``--record`` signed them off, the partition first and the top after it, each with ``-j`` 4 to 8. The own scripts ran on the same build by hand, with the arguments that ``make signoff RELEASE=1.3`` gives them. This is a development build, not a clean checkout: the release run that item 11 of the release asks for is still to be made.

Builds
------

Four partition builds led here, each on release 1.3's RTL and placement, and each changed only from the clock-tree stage on. Power is sign-off's ``power_mw`` where the build was signed off.

========  ================================================================================  ======================================================================
Build     Clock tree and ECO                                                                 Result
========  ================================================================================  ======================================================================
lp1       leaves to 0.15 ns; SRAM branches left at ``buf_16`` by mistake; one ``buf_8``      8.30 mW, setup +0.065 ns; two CCDF ``B_DIN`` pins 8 ps over the SRAM's
          halfway to each SRAM clock's twin; 238 cells sized down at the ECO                 slew limit; 0.258 ns of slew at two twins
lp2       SRAM branches sized; leaves to 0.14 ns; one ``buf_16`` feed                        stopped at the clock-tree stage: the feeds' inputs left their taps at
                                                                                             0.25 ns on placement wires
lp3       two ``buf_8`` feeds on a straight line, taps sized again after; 209 cells sized   8.13 mW, setup +0.030 ns, every sign-off check but ``record``; 0.351 ns
          down                                                                               of slew at a feed that legalization had put beyond an SRAM
lp4       feeds along the route through the mouth of the CCDF channel; power recovery off   8.134 mW, setup +0.189 ns, hold +0.058 ns, SIGNOFF PASS; clock slews
          after RSZ-0074; one clock leaf sized up by the ECO (0.171 ns at six registers)     within the bound
========  ================================================================================  ======================================================================

The top was built four times. The first, on lp1's views, stopped in its ECO, where the resizer's power recovery left a net without a global route (RSZ-0074); power recovery is off at the top since. The second, on lp3's views, was signed off as a trial (37.88 mW) and failed ``antenna`` on one net that its ECO had stretched when it moved a cell out of a channel (ratio 681 against 200), and ``levels``, since the partition was not signed off then. The third and fourth, on lp4's views before and after the partition's last ECO, gave the same final database (their stream stamps are equal), and that top is the one signed off here; its ECO moved four cells out of the channels and left no antenna net.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - Power (mW)
     - Mutants, control
     - Lines / branches
   * - ``ppm_channel_133lp``
     - SIGNOFF PASS (29 checks), ``record`` written
     - +0.189 / +0.058
     - 8.134 (goal 11.99)
     - 28 of 30, 17 of 20
     - 100% / 98.1%
   * - ``cygnus_ppm_133lp``
     - SIGNOFF PASS (31 checks), ``frozen`` (ports, pins, pin order, outline) against release 1.1's committed outline, ``equiv`` against release 1.3's synthesis, ``levels`` on the partition's run, ``record`` written
     - +0.347 / +0.042
     - 38.09 (goal 57.2)
     - 26 of 30, 18 of 20
     - 99.2% / 96.7%

Own scripts on the release 1.3 top
----------------------------------

- four-state reset check on release 1.3's RTL: ``XPROP PASS``, no control output unknown in 2,000 cycles after reset;
- scan shift through every chain of both levels: ``SCAN PASS``, 0 wrong, 0 unknown;
- flat timing across both levels: ``func`` setup +0.189 ns at slow (inside the partitions), hold +0.121 ns at slow and +0.042 ns at fast; every pin of the four instances meets its budget in both modes, the latest input at 38.9% (``scan_in[0]`` of ``u_channel0``) and the latest output at 30.7% (``chan_idle`` of ``u_channel2``);
- the IR sum across the levels: VDD 0.045% + 0.130% = 0.175%, VSS 0.065% + 0.138% = 0.203%, against 3%;
- the floorplan check of both levels with their own settings: no failed item; channels 49.92 um with 14 repeaters and 41 clock-tree cells in them;
- the TopMetal2 spacing check: 92 shapes, no wide part;
- the strict antenna deck on the top's GDS: no net at or over 200, no marker (788 s on three threads);
- the clock-slew check at every corner and mode: no pin over 0.165 ns at slow and fast or 0.150 ns at typical; the worst are 0.156 ns at slow in the partition (a long-wire repeater's input) and 0.153 ns at the top (``u_apb_bridge.apb_prdata[19]``).

Power
-----

================  ==============  ==============  ==============  ==============
mW                partition 1.2   partition 1.3   top's own 1.2   top's own 1.3
================  ==============  ==============  ==============  ==============
clock             6.568           2.248           6.538           3.000
sequential        4.471           3.807           3.297           2.426
combinational     1.777           1.806           0.132           0.122
SRAMs             0.517           0.273           0.301           0.007
**total**         **13.333**      **8.134**       **10.268**      **5.555**
================  ==============  ==============  ==============  ==============

The top with its four partitions draws 38.09 mW against 63.60 mW (-40.1%), the partition 8.134 mW against 13.333 mW (-39.0%). The clock network of the partition is 469 cells (455 ``buf_16`` before): 310 ``buf_2``, 92 ``buf_4``, 44 ``buf_8``, 8 ``buf_16`` and 15 clock gates; its leaves draw 0.99 mW against 3.56 mW. Registers lose 0.66 mW in the partition and 0.87 mW at the top, most of it in the gated counters and bins. The SRAM figures fall further than the read-enable change can give, because sign-off's power run takes each SRAM enable as an independent signal (see the integration notes, *Release 1.3*).

Not checked or still open
-------------------------

- The release run from a clean checkout of the design commit has not been made, so neither has the rebuild of releases 1.0 to 1.2 beside release 1.3. (Made since as so12, in ``runs/so12_release_13_clean.rst``: it rebuilt this run's two levels byte-identical, with the same figures.) The Makefile's rules for those levels are unchanged (``git diff`` of e862f37 to this record changes only the sign-off dispatch, which runs three chains, and the hand-off and CI targets, which gain release 1.3's).
- Power recovery by sizing down cells with setup slack is off at both levels (specification, *Power recovery*).
- The sign-off power of the SRAMs rests on independent enables; the saving of the read-enable change is an estimate from the kit's figures.

Records of this run: flat timing excerpts in ``runs/so11/flat/``, the worst sign-off paths of both levels in ``runs/so11/worst_paths.txt``, the routed pictures ``runs/ppm_channel_133lp_route.png`` and ``runs/cygnus_ppm_133lp_route.png``, the rows of ``runs/signoff.csv`` for both levels, and the hand-off views in ``runs/handoff_manifest_1.3.rst`` (``make handoff-1.3`` on this build). Against release 1.2's views of so09, the top's LEF differs only in its antenna lines, and the partition's LEF only in the west edge of its obstructions (5.135 against 5.615 um).
