Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. Each fault they showed is a row below, with the fix now in the specification and the test or run that covers it. Rows S1 to S3 came from a second reading of the plan and the statement of work.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Noise pulses 9 samples apart (8-sample pulses at 0, 9, 18, 27, 36, then a 15-sample one at 45) fill the two-entry fit queue while the engine runs, so a qualifying 8-sample pulse at 61 is dropped.
     - high
     - Pulses are qualified (8 samples, start 16 after the previous qualified start). A qualified pulse always enters the queue; any other is fitted only when the engine is free and the queue empty, else dropped and counted.
     - ``+test=review`` (this sequence); ``+test=workload`` (noise between the densest qualified pulses), ``dropped_pulses`` 0
   * - R2
     - Histogram readout right after a stop collides with the last pulse-histogram writes on the single port, or misses the last pulses.
     - high
     - ``chan_idle`` per channel; readout and clear only while all channels are idle and no acquisition runs, else ``apb_pslverr``.
     - ``+test=review``: stop with one pulse fitting, one queued and one open, then back-to-back reads (two queued pulses cannot occur under the qualification rule)
   * - R3
     - A clear followed at once by a start zeroes a bin that the first gated sample already counted, and both want port B.
     - medium
     - Start and clear are refused while a sweep runs or a channel is not idle.
     - ``+test=review``: clear then start back-to-back, clear during an acquisition
   * - R4
     - One pulse on four lanes gets stamps that differ by the merge order when stamped at the FIFO write.
     - medium
     - The stamp is computed as ``pulse_valid`` is captured, from the age field.
     - ``+test=review``: identical lanes give identical stamps equal to the model's
   * - R5
     - An APB access whose setup phase falls in the first ``pclk`` cycle after ``presetn`` rises hangs or completes without acting.
     - medium
     - ``apb_pready`` low while the ``pclk`` half is in reset; a transfer starts on ``apb_psel`` whether or not ``apb_penable`` is high.
     - ``+test=reset_pclk``, ``+test=reset_clk``: an access at each offset after each reset
   * - R6
     - A ``clk`` reset between the two beats of a descriptor leaves an orphan first beat that a receiver merges with the next descriptor.
     - low
     - ``desc_valid`` falls at reset; the first beat carries a start marker.
     - ``+test=reset_clk``: reset in each beat phase, ``desc_ready`` high and low
   * - R7
     - The bound on pulse ends was stated as 16(n-1)+9 cycles; pulses at 0, 16, 32 of lengths 15, 8, 8 end three times in 25 cycles.
     - low
     - Bound corrected to 16(n-2)+9 for n of 2 or more; the queue sizing still holds (specification, *Pulses*).
     - ``+test=workload`` (alternating 15- and 8-sample pulses 16 apart)
   * - R8
     - Utilization counted as cells over the core outside macros; OpenROAD counts cells plus macros over the core, which would rebuild die and band at freeze.
     - high
     - Utilization is cells plus macros over the core; outline about 1.33 mm2 per partition.
     - Floorplan check in CI; utilization in the README table from a named run
   * - R9
     - About 100 north pins must enter a 50 um channel mouth with about 104 Metal2 tracks; with ten scan chains they do not fit.
     - medium
     - A 40 um north strip carries the pins; at most six scan chains.
     - Pin plan in the specification; pin-side check in CI; top global route (not run yet)
   * - R10
     - Metal5 stripes over the descriptor SRAMs put top power on Metal5 and take the only layer on which top signals cross them.
     - low
     - TopMetal1 straps over the SRAM supply columns with via stacks; Metal5 only as landing pads.
     - Routing-layer check in the floorplan script; grid check in sign-off (not run yet)
   * - S1
     - A reset of one domain alone clears its toggle; the change crosses a two-flop synchronizer while the synchronized reset crosses another, and if the reset arrives a cycle late the other side takes the toggle change for an acknowledge (a lost write reported as done) or a new request (a held write repeated).
     - high
     - The cross-domain reset asserts asynchronously and clears the other side's toggle, toggle synchronizer and last-seen register together, so no toggle edge can cross ahead of it; on release every compared value is 0 on both sides.
     - ``+test=reset_clk``, ``+test=reset_pclk``, ``+test=reset_both``: reset in each cycle of a transfer, random one-cycle offsets
   * - S2
     - A pulse already above threshold when the gate opens and still above it when the gate closes has no defined start, end or count; a detector that waits for a falling crossing leaves it open and ``chan_idle`` low.
     - medium
     - The first gated sample at or above the high threshold starts a pulse, also at gate opening; the gate falling ends it in that slot; the width counts gated samples.
     - ``+test=gate``
   * - S3
     - A trigger during the gate delay or an open gate has no defined effect; three readings give different histograms.
     - medium
     - A trigger while the generator is busy (delay or open gate, including its last slot) is ignored and counted in ``TRIG_IGNORED``; one in the next slot is accepted.
     - ``+test=gate``
