v02: paths inside the partition, flat against alone
===================================================

The kit notes on closing a stock flow say that, on another design, hold inside a hardened block read 4 to 6 ps worse in flat timing than in the block's own timing, and advise leaving that margin in the block. This record measures it on the project's own builds. Flat timing (``scripts/flat_timing.sh``) now also reports, for each of the four partition instances, the worst path that starts and ends inside it: from its registers' and SRAMs' clock pins to their data, reset and SRAM input pins. The figure is read beside the partition's own sign-off, which times the partition alone against its port budgets. A session that finds no such path fails.

It was run on the build of so09 (``make signoff THREADS=4`` from a clean checkout of 248f683), on sign-off's netlists and SPEF of every level, with ``--out`` in a scratch folder so the build's own check folders were left as they were. Nothing was rebuilt and no design or flow file changed. Flat timing passed in every mode and corner on all three tops, as in so09.

Worst path inside each partition
--------------------------------

Slack in ns. "Alone" is the worst ``clk`` path group figure of the partition's sign-off report (so09's build); "flat" is the new line of flat timing for each of ``u_channel0`` to ``u_channel3``, in ``func``. The paths are the same ones in both.

.. list-table::
   :header-rows: 1

   * - Level and check
     - Path
     - Alone
     - Flat, four instances
   * - Grade (``ppm_channel_133`` under ``cygnus_ppm_133``), hold at fast
     - ``u_hist.write_word[7]`` to the histogram SRAM's ``A_DIN[7]``
     - +0.0617
     - +0.0628 to +0.0629
   * - Grade, hold at slow
     - the same
     - +0.1682
     - +0.1758 to +0.1760
   * - Grade, setup at slow
     - ``u_db.norm_fraction[11]`` to ``u_db.table_mantissa[9]``
     - +0.0835
     - +0.0835
   * - Release 1.0 and 1.1 (``ppm_channel`` under ``cygnus_ppm`` and under the ECO top), hold at fast
     - ``u_regs.clear_active`` to the histogram SRAM's ``A_DIN[19]``
     - +0.0439
     - +0.0439
   * - Release 1.0 and 1.1, hold at slow
     - the same
     - +0.2225
     - +0.2225
   * - Release 1.0 and 1.1, setup at slow
     - ``u_hist.count[0]`` to the histogram SRAM's ``A_DIN[30]``
     - +0.2610
     - +0.2610

In ``shift`` the hold figures are the same to 0.1 ps. The partition's own sign-off has a different worst setup path in ``shift`` (a port path to ``scan_out[1]``), so the ``shift`` setup figures inside (+32.58 ns on the grade, +31.93 ns on release 1.0) are not compared.

Reading
-------

- Inside every instance of every release, flat timing reads each worst path the same as the partition alone or better; nowhere is it worse, so the partition's sign-off figures hold inside the chip's flat timing of this top, and no margin for it had to be left in the block.
- On the grade, hold inside reads 1 ps better flat at fast and 8 ps better at slow. The endpoint is an SRAM data pin whose clock the grade's clock plan schedules early; in the partition's sign-off the clock arrives from the ``clk`` port with the SDC's input transition, and in flat timing with the transition that the top's tree delivers at that pin. That cause is inferred, not traced.
- Release 1.0's partition reads equal to 0.1 ps.

The check fails on bad input
----------------------------

With an empty SDC in place of the grade's ``func`` SDC, the flat session printed ``FLAT FAIL inside u_channelN hold func fast: no timed path from 1662 clock pins to 9761 endpoints inside`` for all four instances and failed. The same input showed a fault of the existing slack check: it printed ``FLAT PASS hold func fast: WNS 1000000043329398871556523614962693701632.000 ns``, the timer's figure for no constrained endpoint. The session still failed, at the clock arrival step, but that line was a pass on nothing. The slack check now fails with ``no timed endpoint`` when the worst slack is above 1,000 ns, and printed ``FLAT FAIL hold func fast: no timed endpoint`` on the empty SDC.
