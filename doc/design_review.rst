Design review
=============

The plan was read before design work, one kind of fault at a time (ordinary operation; limits, errors and mode changes; budgets), by working concrete cases through it. Each fault found is a row below, with the fix now in the specification and the test or run that covers it. Rows S1 to S3 came from a second reading of the plan and the statement of work. Rows A1 to A3 record changes to the architecture made during implementation, and rows C1 to C5 faults found in the implementation after the first full pass (run so03). A row is closed when its fix is in the design and the test or run that covers it passes on the signed-off databases (run so05). Rows E1 to E8 are the reading of the release 1.1 change, the trigger holdoff, before it was made; they close on the ECO's sign-off run (so07).

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Noise pulses 9 samples apart (8-sample pulses at 0, 9, 18, 27, 36, then a 15-sample one at 45) fill the two-entry fit queue while the engine runs, so a qualifying 8-sample pulse at 61 is dropped.
     - high
     - Pulses are qualified (8 samples, start 16 after the previous qualified start). A qualified pulse always enters the queue; any other is fitted only when the engine is free and the queue empty, else dropped and counted.
     - ``+test=review`` (this sequence); ``+test=workload`` (noise between the densest qualified pulses), ``dropped_pulses`` 0
     - closed
   * - R2
     - Histogram readout right after a stop collides with the last pulse-histogram writes on the single port, or misses the last pulses.
     - high
     - ``chan_idle`` per channel; readout and clear only while all channels are idle and no acquisition runs, else ``apb_pslverr``.
     - ``+test=review``: stop with one pulse fitting, one queued and one open, then back-to-back reads. Two queued pulses cannot occur through the top, where ``START`` needs every channel idle (proof by k-induction, ``formal/run.sh``); at the partition's own ports a restart of ``acq_active`` fills the second entry (partition bench ``+test=queue``)
     - closed
   * - R3
     - A clear followed at once by a start zeroes a bin that the first gated sample already counted, and both want port B.
     - medium
     - Start and clear are refused while a sweep runs or a channel is not idle.
     - ``+test=review``: clear then start back-to-back, clear during an acquisition
     - closed
   * - R4
     - One pulse on four lanes gets stamps that differ by the merge order when stamped at the FIFO write.
     - medium
     - The stamp is computed as ``pulse_valid`` is captured, from the age field.
     - ``+test=review``: identical lanes give identical stamps equal to the model's
     - closed
   * - R5
     - An APB access whose setup phase falls in the first ``pclk`` cycle after ``presetn`` rises hangs or completes without acting.
     - medium
     - ``apb_pready`` low while the ``pclk`` half is in reset; a transfer starts on ``apb_psel`` whether or not ``apb_penable`` is high.
     - ``+test=reset_pclk``, ``+test=reset_clk``: an access at each offset after each reset
     - closed
   * - R6
     - A ``clk`` reset between the two beats of a descriptor leaves an orphan first beat that a receiver merges with the next descriptor.
     - low
     - ``desc_valid`` falls at reset; the first beat carries a start marker.
     - ``+test=reset_clk``: reset in each beat phase, ``desc_ready`` high and low
     - closed
   * - R7
     - The bound on pulse ends was stated as 16(n-1)+9 cycles; pulses at 0, 16, 32 of lengths 15, 8, 8 end three times in 25 cycles.
     - low
     - Bound corrected to 16(n-2)+9 for n of 2 or more; the queue sizing still holds (specification, *Pulses*).
     - ``+test=workload`` (alternating 15- and 8-sample pulses 16 apart)
     - closed
   * - R8
     - Utilization counted as cells over the core outside macros; OpenROAD counts cells plus macros over the core, which would rebuild die and band at freeze.
     - high
     - Utilization is cells plus macros over the core; outline about 1.33 mm2 per partition.
     - Floorplan check in CI; utilization in the README table from a named run
     - closed
   * - R9
     - About 100 north pins must enter a 50 um channel mouth with about 104 Metal2 tracks; with ten scan chains they do not fit.
     - medium
     - A north strip carries the pins (about 40 um in the plan, 60.48 um as built, see the specification, *Floorplan*); at most six scan chains.
     - Pin plan (*Cygnus-PPM pin plan*); pin-side check of the floorplan script in CI; top global route with no overflow (runs t04, t05)
     - closed
   * - R10
     - Metal5 stripes over the descriptor SRAMs put top power on Metal5 and take the only layer on which top signals cross them.
     - low
     - TopMetal1 straps over the SRAM supply columns with via stacks; Metal5 only as landing pads.
     - Routing-layer check in the floorplan script; grid and IR checks of sign-off pass at the top (run so03)
     - closed
   * - S1
     - A reset of one domain alone clears its toggle; the change crosses a two-flop synchronizer while the synchronized reset crosses another, and if the reset arrives a cycle late the other side takes the toggle change for an acknowledge (a lost write reported as done) or a new request (a held write repeated).
     - high
     - In releases 1.0 to 1.3 the cross-domain reset asserts asynchronously and clears the other side's toggle, toggle synchronizer and last-seen register together. That does not hold when the two compared registers leave reset at different instants (D1). In release 1.4 the other domain's reset reaches the compared registers only as synchronized data, ahead of the toggle that it clears (specification, *Clocks, modes and resets*).
     - ``+test=reset_clk``, ``+test=reset_pclk``, ``+test=reset_both``: reset in each cycle of a transfer, random one-cycle offsets, which clear both compared registers in the same time step; the reset-skew bench (``scripts/reset_skew.sh``), which clears them 100 ps apart and fails on release 1.3 (rs01)
     - closed in release 1.4, open in releases 1.0 to 1.3
   * - S2
     - A pulse already above threshold when the gate opens and still above it when the gate closes has no defined start, end or count; a detector that waits for a falling crossing leaves it open and ``chan_idle`` low.
     - medium
     - The first gated sample at or above the high threshold starts a pulse, also at gate opening; the gate falling ends it in that slot; the width counts gated samples.
     - ``+test=gate``
     - closed
   * - S3
     - A trigger during the gate delay or an open gate has no defined effect; three readings give different histograms.
     - medium
     - A trigger while the generator is busy (delay or open gate, including its last slot) is ignored and counted in ``TRIG_IGNORED``; one in the next slot is accepted.
     - ``+test=gate``
     - closed
   * - A1
     - The placed partition's worst path was the recovery of ``rst_n``: 3.75 ns of budget to the pin, then eight levels of fanout buffers to about 1,900 registers, +0.04 ns at slow with ideal clocks and no room for the tree.
     - medium
     - A reset stage inside the partition registers ``rst_n`` once more and resets every register, so that tree has a whole cycle; ``test_mode`` bypasses it so that the tester drives reset directly (specification, *Clocks, modes and resets*).
     - ``+test=reset_clk``; reset crossing scheme in sign-off (``crossings``); partition recovery and removal slack at sign-off (run so03)
     - closed
   * - A2
     - The channel register readout in one step missed setup by 0.589 ns at sign-off (``u_regs.addr[10]`` to ``cfg_rdata[24]``, run so01).
     - high
     - Readout in three registered steps (decode, register merge, SRAM word join); ``cfg_ack`` four cycles after ``cfg_sel``.
     - ``+test=registers``; partition setup +0.264 ns at sign-off (run so03)
     - closed
   * - A3
     - The five ``clk`` chains held 1,679 registers each for chains 0 to 3 (the partitions' chains) and 2,105 for chain 4 (every top ``clk`` register), so shift time followed the longest.
     - medium
     - Top chains 0 to 3 run through both chains of partition 0 to 3 and on through the nearest top ``clk`` registers; five ``clk`` chains of 1,764 or 1,765 and one ``pclk`` chain of 92.
     - Scan shift simulation through every chain at both levels (``scripts/scan_shift.sh``), which fails on unbalanced chains
     - closed
   * - C1
     - The partition's only bench was the top's, through ``u_channel0``, so nothing checked the partition's port contract where the top does not use it (mutants 23 of 30 against 26, run so03).
     - high
     - A bench of the partition alone at its ports (``tb/ppm_channel_tb.sv``), with the partition's behaviour at every register address, at CCDF and pulse-histogram addresses and against ``chan_idle`` settled in the interface note.
     - Partition sign-off ``bench``, ``coverage`` and ``mutants``: 29 of 30 and 16 of 20 (run so05)
     - closed
   * - C2
     - The specification and R2 said that two queued pulses cannot occur, yet the queue has two entries and two surviving mutants sat in the second.
     - medium
     - Settled without an RTL change: through the top, where ``START`` needs every channel idle, at most one pulse waits; at the partition's own ports a restart of ``acq_active`` fills the second entry (specification, *Pulses*).
     - k-induction proof in CI (``formal/run.sh``, seen to fail without the rule); partition bench ``+test=queue``
     - closed
   * - C3
     - The partition budget was no constraint of the top's flow: ``scan_in[0]`` of ``u_channel3`` arrived at 47.6% of the period against 45%, through two ``sg13g2_buf_1`` (run so03).
     - medium
     - The top's flow reads a budgeted view of the partition, whose arcs are the budget file's figures, in every repair stage (specification, *Partition budgets*).
     - Flat timing budget table at all four instances (run so05)
     - closed
   * - C4
     - The kit's antenna deck, read strictly, found two gates inside ``u_channel0`` and ``u_channel2`` at their pin windows with cumulative ratios of 356.6 and 363.8 (run so03).
     - medium
     - An antenna diode beside every partition input pin but ``clk``, inside the partition; the stricter deck is a step of ``make signoff``.
     - ``scripts/antenna_strict.sh`` on the top's GDS in ``make signoff``: no marker (run so05)
     - closed
   * - C5
     - About 30 um of rows in each channel between the partition columns were open to any top cell; the floorplan check found 207 logic cells there in run t05.
     - low
     - Soft blockages over the channels, held hard while the placement stage legalizes; only repeaters, clock-tree cells and physical cells may be placed there later.
     - Floorplan check on the final top database, seen to fail on run t05 (run so05)
     - closed
   * - E1
     - The released bench's ``registers`` run probes 0x0028 as unmapped and expects ``apb_pslverr``. With ``TRIG_HOLDOFF`` there, the run fails on the patched RTL, so "H = 0 gives release 1.0's behaviour" is false at that address.
     - high
     - Behaviour equal to release 1.0 apart from accesses to 0x0028. The patch moves the unmapped probe to 0x002C and reads back the new register there.
     - Patched ``+test=registers``: reset value, all ones read back as 0x00FF_FFFF, unmapped 0x002C (ECO sign-off ``bench``); the released RTL fails it
     - closed
   * - E2
     - D = 0, W = 10, a trigger at t, W = 2 written at t + 3: in release 1.0 the gate closes and opens again at t + 8, since the live width is compared with the slots left. Widening the window to H would move that opening to the end of a longer window.
     - high
     - The holdoff widens only the span in which triggers are ignored, taken with D, W and H at slot t. The gate and the live-width rule stay as in release 1.0, since the holdoff has its own count beside the window's.
     - ``+test=holdoff``: this case on the model with the literal figures; on the design scaled to D 0, W 80 cut to 16 (and D 8, W 72 with H 100), gate open again at exactly t + 64, triggers at t + 79, t + 80, t + 99 and t + 100
     - closed
   * - E3
     - A goal that the partitions stay byte-identical contradicts the antenna-annotated partition LEF, and no sign-off figure compares files.
     - high
     - No such goal. The ECO reads the released partition build, and the annotated LEF differs from the abstract by its antenna lines only.
     - ECO run record e01 (diff of the two LEFs)
     - closed
   * - E4
     - ``cells_added`` bounded by "the changed logic synthesized alone" has no defined base, and whole modules would make the bound far too kind.
     - medium
     - N is the count of the new logic alone (register, decode and read-back, holdoff count and compare), mapped as the top is mapped, without the mapper's buffers: N = 330. The goal is 2 x N = 660.
     - ECO configuration's goals (run so07)
     - closed
   * - E5
     - ``STOP`` inside a holdoff: if the holdoff count survived the stop, the first trigger of the next acquisition would be ignored.
     - medium
     - ``STOP`` clears the holdoff count and flag together with the window.
     - ``+test=holdoff``: ``STOP`` inside a 5,000-slot holdoff, then ``START`` and a trigger accepted at once
     - closed
   * - E6
     - A ``clk`` reset inside a holdoff must clear both H and the running holdoff, or a trigger after the reset is ignored.
     - medium
     - ``TRIG_HOLDOFF``, the count and the flag reset with the ``clk`` domain.
     - ``+test=holdoff``: ``rst_n`` inside a holdoff with H = 0xFF_FFFF, H reads 0 after and triggers in two consecutive slots are both accepted
     - closed
   * - E7
     - The boundary of the span: a count that ends one slot early or late accepts a trigger in slot t + H - 1 or ignores one in slot t + H.
     - medium
     - The count is loaded with H at the accepted trigger and the flag stays set while more than one slot is left, so slots t + 1 to t + H - 1 are held.
     - ``+test=holdoff``: triggers at t + H - 1 (ignored) and t + H (accepted) for H = 40, 50, 60, 100 and 170; copies of the RTL one slot short and one slot long fail it
     - closed
   * - E8
     - An H written during an acquisition could apply to the holdoff already running.
     - low
     - H is read only in the slot of an accepted trigger.
     - ``+test=holdoff``: H 50, then 120 written while the holdoff runs; t + 49 ignored, t + 50 accepted, then t + 169 and t + 170
     - closed

Release 1.2
-----------

Rows F1 to F4 are the reading of release 1.2, the 133 MHz grade, before it was built. They were worked at 7.5 ns from release 1.1's reports and the kit's SRAM Liberty. A row closes when the run or test in its last column has run on the grade and shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - F1
     - The CCDF forwarding loop (``u_ccdf.last_written[28]``) is the partition's next limit behind the pulse-histogram cone: +0.384 ns at 8.333 ns (run h01), so about -0.45 ns at 7.5 ns in all four channels. It runs from register to register, so an early SRAM clock cannot help it, and its ``updated`` net also feeds ``B_DIN`` of both 2P SRAMs, which lose E. The increment is already one AND tree per bit, so a faster increment alone does not close it.
     - high
     - The loop is removed. The count written is the registered SRAM word plus one for the slot and one for each of the two slots before it that hit the same bin, saturating once (specification, *133 MHz grade*).
     - Trial placement of the partition at 7.5 ns (p133): the loop at +0.052 ns before, no loop after, the CCDF write data from +0.651 to +2.774 ns; partition sign-off at +0.084 ns (so133, so09)
     - closed
   * - F2
     - The early SRAM clock does not come free on the write cones. The partition's worst released path is a write-data path: the pulse-histogram increment reads 1.149 - 0.833 - 0.5 = -0.18 ns with E = 0.5 ns, and ``A_DIN[8]`` about -1.0 ns. E built from tree buffers is only about 0.21 ns at fast for 0.5 ns at slow, against ``A_DIN[29]`` at -0.189 ns of hold without padding (h01), so hold repair could put delay cells back on the carry chain.
     - medium
     - E is one figure per macro type, derived at both corners from the SRAM Liberty (0.50, 0.80 and 0.30 ns at slow). Every SRAM input endpoint counts as its release 1.1 slack less 0.833 ns less E. The pulse-histogram write word is registered, so E serves only hold there.
     - Derivation of E in the specification (``scripts/sram_timing.py``); 149 delay cells at E = 0 and 44 with E at the clock-tree stage (p133), 47 in the signed-off partition (r133); the histogram's ``A_DIN`` from +1.119 to +6.934 ns placed
     - closed
   * - F3
     - A trace latency that changes within the limit of 14 cycles breaks the benches that must run unedited. The top bench fails any trace latency but 9, the partition bench fixes trace at 6, pulse at 25 and register answer at 4 cycles, the descriptor stamp subtracts a fixed latency, and the chip lines its trace markers up on the 9 cycles.
     - medium
     - Every port latency stays as in release 1.1, and no stage is added on the sample, trace, pulse or register paths. No budget needs one: the latest sample input reached its pin at 21.2% of 8.333 ns (so05), 23.6% of 7.5 ns.
     - The locked benches, unedited, on the grade's RTL and netlists: sign-off ``bench`` and ``gatesim`` of ``ppm_channel_133`` and ``cygnus_ppm_133``, trace latency 9 cycles (so133, so09)
     - closed
   * - F4
     - With the scan ports held to 2.08 ns outside in ``func`` (a quarter of 8.333 ns), ``scan_in[0]`` of ``u_channel1`` reaches its pin at 3.458 ns, 46.1% of 7.5 ns against the budget of 45%. This is the miss of C3 again.
     - low
     - The grade's scan ports in ``func`` get a quarter of 7.5 ns (1.875 ns), which gives 43.4%.
     - Flat timing of the grade, budget lines of both modes: ``scan_in[0]`` at 38.3% at worst, all 792 pins met (so09; 38.1% in so133)
     - closed

Release 1.3
-----------

Rows P1 to P4 are the reading of release 1.3, the power recovery of the 133 MHz grade, before it was built; rows K1, K2 and K4 are findings from reading release 1.2's records. K3 (the top's mutants at the bar, with the bench locked) and K5 (the placement mirroring pass, repeated 13 times but not proven) stay open as release 1.2's open items. A row closes when the run or test in its last column has run on release 1.3 and shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - The leaf-sizing rule cited a clock-path slew limit at slow that no SDC set, so the smallest leaf that meets 150 ps at typical is a ``buf_1`` (147 ps at 34 fF). At slow that gives about 0.23 ns of slew against 0.036 ns in release 1.2, which adds about 0.088 ns of clock-to-output. ``cfg_rdata[22]`` of ``u_channel2`` reaches its pin at 33.9% of 7.5 ns (0.082 ns to spare, so09 flat), so it would read 35.1% at that instance only, which the partition's own run cannot show.
     - high
     - A clock-path slew bound at slow of 0.165 ns, from the smallest output margin less 20% and the registers' clock-to-output in the slow Liberty (``scripts/clock_slew_bound.py``), set in the release 1.3 SDCs and held by ``scripts/check_clock_slew.sh`` at every clock-tree pin, corner and mode on the final layout. The smallest clock buffer is ``buf_2``.
     - ``scripts/check_clock_slew.sh`` on both levels: worst 0.156 ns at slow in the partition and 0.153 ns at the top, no pin over at any corner or mode (so11); seen to fail on release 1.2 (0.253 ns at an SRAM clock feed), on builds lp1 and lp3 (0.258 and 0.351 ns) and at a bound of 0.02 ns. Flat timing's budget lines at all four instances: latest output 30.7% (``chan_idle`` of ``u_channel2``) against 35% (so11)
     - closed
   * - P2
     - Sizing to sign-off's 150 ps leaves nothing for routed extraction: 36 fF instead of 34 fF gives 155 ps on a ``buf_1`` leaf, and r133 already saw 160 ps at a clock pin after routing.
     - medium
     - Leaves are sized to 0.15 ns at slow on placement wires, at most 0.106 ns at typical, inside the 120 ps target with the 20% margin that the route stage keeps on data nets.
     - Sign-off ``clocks`` of both levels, clock-pin slew at typical 94.5 ps in the partition (so11); the clock-slew script's worst at typical 0.121 ns in the partition and 0.096 ns at the top
     - closed
   * - P3
     - The plan listed the FIR and the dB converter as ungated units, but they load on every valid sample, and the gating rule (enable low in most cycles) excludes them.
     - low
     - Taken off the list. The workload's activity puts valid at 63% of the partition bench's cycles (not 80%) and 2.2% of the top's, and gating is taken only where the enable is below 50% (``scripts/gating_candidates.py``).
     - Power by group and unit before and after (pw01, so11): the partition's registers and clock draw 6.06 mW against 11.04 mW
     - closed
   * - P4
     - A partition goal of 12.0 mW is 9.997% below 13.3326 mW, not the stated 10%.
     - low
     - Partition goal 11.99 mW.
     - Sign-off's ``goals`` of ``ppm_channel_133lp``: 8.134 mW against at most 11.99 mW, and the top with its four partitions 38.09 mW against at most 57.2 mW (so11)
     - closed
   * - K1
     - Every clock tree of release 1.2 is built of ``buf_16``, which draws 6.37 of the partition's 6.57 mW of clock power (pw01).
     - high
     - Trees sized to their load after they are built (specification, *Power recovery*).
     - pw02 at the clock-tree stage; sign-off power of ``ppm_channel_133lp``: clock network 2.25 mW against 6.57 mW, the top's own 3.00 mW against 6.54 mW (so11)
     - closed
   * - K2
     - The top's worst setup path (+0.100 ns, so09) is the descriptor SRAM read into ``u_desc_fifo.read_first[15]``, a register behind the FIFO's read clock gate whose clock arrives 0.15 ns before the SRAM's. The SRAM offsets were measured against the balanced registers, not against the registers that capture the read.
     - medium
     - The offset of each SRAM clock pin is measured against the earliest of the registers that its read data reaches.
     - The clock-tree stage's offsets against the capture registers (specification, *Power recovery*); the top's worst setup path, the same read into ``u_desc_fifo.read_first``, at +0.347 ns against +0.100 ns (so11, so09)
     - closed
   * - K4
     - The top's flow times against the partition's budget views, which read -0.105 ns of hold at four scan joints where sign-off on the partition's own views passes.
     - low
     - Recorded why they differ (specification, *Power recovery*): the budget views hold each partition pin to its budget, which the flow must meet, and their hold side puts a launch with no clock-to-output at the pin. The flow keeps them; sign-off and flat timing judge the real paths.
     - The top's flow again reads the four scan joints about 0.12 ns short at fast, and sign-off and flat timing pass them (hold +0.042 ns flat at fast, so11)
     - closed, the difference recorded

Release 1.4
-----------

Rows D1 to D3 are defects of release 1.3 that release 1.4 repairs. A row closes when a test that fails on release 1.3 passes on release 1.4. Rows D4 and D5 are defects of the first sources of release 1.4 (commit 8665f57), and rows D6 and D7 defects of its second sources (commit 4fe0524), each mended before the top was laid out and signed off again; each closes when a test that fails on those sources passes on release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 5 36 7 27 17 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - D1
     - A reset of one domain alone clears the other side's toggle synchronizer and last-seen register asynchronously, and registers of the other reset keep sampling their XOR. If the two leave reset at different instants, a ``clk`` edge between them starts an access with the held word or a partly cleared one and no transfer running, and a ``pclk`` edge between them ends a waiting read with cleared data and no ``apb_pslverr``.
     - high
     - The compared registers of each side are reset by that side's reset alone. On the ``clk`` side ``presetn`` arrives through ``pclk_live``, which falls no later than the toggle that ``presetn`` clears can pass its three registers, and while it is low nothing is accepted. On the ``pclk`` side a toggle cleared by ``rst_n`` arrives like an answer with the error flag reset to 1. ``presetn`` no longer clears the held request word.
     - ``scripts/reset_skew.sh``: presetn or rst_n alone 50 ps before an edge, one compared register cleared 100 ps after the other, both orders; 8 errors on release 1.3 (an access to address 0 with no transfer, and a pending read ending without ``apb_pslverr``), none on release 1.4 (rs01)
     - closed
   * - D2
     - The pulse age is 25 bits and wraps, so a pulse longer than 2^25 cycles, which chained windows or a signal held above ``THRESH_LOW`` allow, gets a descriptor stamp exactly 2^25 cycles late.
     - high
     - The age is 48 bits in the detector and the engine; a pulse that waits in the queue is younger than 2^7 cycles, so the queue keeps 25 bits. The upper 23 bits reach the top on ``pulse_data[22:0]`` in the cycle before ``pulse_valid``, so the partition keeps its pins, and the top subtracts the age over all 48 bits of the stamp.
     - ``scripts/long_pulse.sh``: one pulse of 2^25 + 4,000 to 8,000 cycles in all four channels at the top's ports (lg01); the partition bench checks all 48 bits of the age
     - closed
   * - D3
     - The top's scan stitching takes the partition's chain length from a constant of release 1.0 (1,679) instead of the partition being assembled, so release 1.3's five ``clk`` chains hold 1,742 and 1,774 registers instead of 1,748 or 1,749.
     - medium
     - The top's scan stage reads the chain lengths of the partition being assembled, written from its database beside its abstract, and the floorplan and scan check fails when the five ``clk`` chains differ by more than one register.
     - ``scripts/check_floorplan.tcl`` on release 1.3's top (fails) and release 1.4's top (sc01)
     - closed
   * - D4
     - ``rst_n`` clears the answer word to 0 and sets its error flag asynchronously, and ``pclk`` registers of the other reset take them two edges after the answer toggle. If ``rst_n`` falls just before the ``pclk`` edge that takes a genuine answer, a read can end with ``apb_pready`` 1, ``apb_pslverr`` 0 and any mix of the word and 0.
     - high
     - The answer word and its error flag have no reset. The ``pclk`` side refuses an answer that ``rst_n`` may have spoiled or made up on ``clk_up``, one register behind the ``clk`` reset's synchronizer, which falls at least one ``pclk`` edge before such an answer can be taken. A transfer whose answer has passed the synchronizer when ``rst_n`` falls ends with that whole answer.
     - ``scripts/reset_skew.sh``: ``rst_n`` 50 ps before the edge that takes the answer to a read of ``GATE_WIDTH``, with the word's or the error flag's change 100 ps late, or neither; on the first sources the error-late case ends with 0 and no error, on release 1.4 every case ends with the whole word (rs02)
     - closed
   * - D5
     - The register behind the request synchronizer adds a ``clk`` cycle to every transfer. At ``clk`` 8.333 ns a top register then takes 7 ``pclk`` cycles and a channel word 9 for part of the clock phases, against the interface note's 6 and 8.
     - medium
     - The request words load at that register's edge and the access runs in the cycle in which it is accepted. The ``pclk`` side holds an answer without error to a channel word or ``CLEAR`` until the fifth ``pclk`` edge after the start edge, since at 7.5 ns it can arrive a cycle early.
     - Top bench, ``+test=lengths``: every transfer of 24 rounds of back-to-back transfers at ``clk`` 8.333 and 7.5 ns with ``pclk`` at 19.9 and 20.1 ns; fails on the first sources with 7 and 9 cycles at 8.333 ns, passes on release 1.4 (ln01)
     - closed
   * - D6
     - The answer word has no reset but loads through a clock gate whose enable, ``access_done``, follows ``accept``, the XOR of ``request_settled`` and the last request seen, both cleared by ``rst_n``. While an answer waits for the ``pclk`` side both are 1, so if their clears land apart across a ``clk`` edge in the last ``pclk`` cycle before the bridge takes the answer, an access to address 0 runs and the word loads ``STATUS``, which the bridge takes with no error because ``clk_up`` has not yet seen the reset.
     - high
     - ``request_pending`` replaces the last request seen: a change of the toggle sets it, the access clears it, and it is 0 whenever no request waits, so no order of ``rst_n``'s clears raises ``accept`` while an answer waits.
     - ``scripts/reset_skew.sh``: ``rst_n`` 50 ps before a ``clk`` edge in the last ``pclk`` cycle before a read's answer is taken, the clears of ``request_settled`` and ``pclk_live`` (and of the synchronizer's output) 100 ps late, or none, for ``GATE_WIDTH`` and a channel word; on the second sources four of the six cases end with ``STATUS`` and no error, on release 1.4 all end with the whole word (rs03)
     - closed
   * - D7
     - The held request word has no ``presetn`` reset but loads through a clock gate whose enable, ``start``, is ``apb_psel`` while the bridge is idle, and idle was ``~waiting & ~apb_pready``, both cleared by ``presetn``. ``presetn`` falling during a write therefore makes the bridge idle at once: if ``apb_psel`` is still 1 at the next ``pclk`` edge, even for 100 ps as a master that ``presetn`` also resets lets it fall, the word reloads from the bus while the ``clk`` side may be taking it, and the ``clk`` side writes the new address and data.
     - high
     - ``idle`` is a register that ``presetn`` clears and that is 0 while a transfer waits, so no transfer starts while ``presetn`` is low or in the cycle after the bridge leaves reset, and no order of the clears starts one. A transfer is forwarded only while ``clk_up`` is 1 too, since the first transfer after both resets now starts an edge later, where ``clk_running`` can still hold its reset value (specification, *Clocks, modes and resets*).
     - ``scripts/reset_skew.sh``: ``presetn`` 50 ps before the first ``pclk`` edge after a write to ``GATE_DELAY`` starts, the bus changed to a write of 0x77 to ``GATE_WIDTH`` and ``apb_psel`` falling 100 ps later or at once, at three clock phases; on the second sources one phase writes 0x77 to ``GATE_WIDTH``, on release 1.4 none does (rs03)
     - closed
