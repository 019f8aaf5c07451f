Cygnus-PPM specification
========================

Cygnus-PPM is the gated peak-power and droop tracker of a four-channel pulsed-radar peak power meter. It takes four 14-bit envelope streams at 120 MS/s each, corrects them with a short FIR, converts them to dB, and keeps for every channel a 1,024-bin amplitude histogram (from which software forms the CCDF), a pulse detector with a least-squares fit of top level, droop and overshoot, and four 64-bin histograms of the pulse parameters. The top level time-stamps the pulses, merges their descriptors into one FIFO drained over a 64-bit valid/ready link, forwards the corrected trace, and carries the APB registers.

The design is built in IHP SG13G2 at 120 MHz. Four copies of one hardened channel partition (``ppm_channel``) sit under the top level (``cygnus_ppm``). What is seen at the ports and registers, and the exact arithmetic, is given in the interface note (*Cygnus-PPM interface*). This note gives the structure behind it, the floorplan and the clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - SRAMs
     - Cells
   * - Channel partition
     - ``ppm_channel``
     - ``u_channel0`` to ``u_channel3``
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist (CCDF), 1 x RM_IHPSG13_1P_256x32_c2_bm_bist (pulse histograms)
     - 17,000 estimated; measured figure under *Size and FIR_TAPS*
   * - Top
     - ``cygnus_ppm``
     - top
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist (descriptor FIFO)
     - 11,000 estimated for its own logic

The partition has one sizing parameter, ``FIR_TAPS`` (4 to 8). It is set once in the RTL and never overridden at an instance, so all four copies are the same hardened block.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Logic
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns
     - All datapath logic of both levels, the ``clk`` half of the APB bridge
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - The ``pclk`` half of the APB bridge

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clock ports carry the 25 MHz shift clock. Chains never mix ``clk`` and ``pclk`` registers, so no lockup latch is needed between the domains.

Setup is signed off at slow_1p08V_125C with 5% OCV, and hold at the slow and fast corners. Uncertainty is 250 ps for setup and 50 ps for hold in every mode.

**Resets.** ``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asserted asynchronously and released through a two-flop synchronizer of its own clock. The synchronized ``clk`` reset reaches the four partitions through one register stage each, the same for every channel, so all channels leave reset on the same cycle. The partition's ``rst_n`` port is therefore synchronous to ``clk``. Inside, the partition registers it once more, so that its own reset tree to about 1,900 registers gets a whole cycle rather than what is left after the top's wire; in test mode the pin drives that tree directly.

Each reset is also synchronized into the other domain, where it clears only state that no register of the other reset reads between two of its edges. On the ``clk`` side, ``presetn`` clears the answer toggle and the flag that an answer is due, which only the ``pclk`` synchronizer and each other read. The request synchronizer, the register behind it and ``request_pending``, which a change of the toggle sets and the access clears, are reset by ``rst_n`` alone, and see ``presetn`` only as data: ``pclk_live``, a two-flop synchronizer of the synchronized ``presetn``, falls at the latest with the third ``clk`` edge after ``presetn`` falls. The request toggle, which ``presetn`` also clears, passes three registers, so its change is seen no earlier than that edge. While ``pclk_live`` is low, a change of the toggle is dropped and no request is accepted. On the ``pclk`` side, ``rst_n`` clears the request toggle and the held request word, which only ``clk`` registers read, and those are in reset then. The answer synchronizer and the last-seen register are reset by ``presetn`` alone. ``presetn`` does not clear the held request word, which the ``clk`` side may be loading for a transfer that was pending when ``presetn`` fell. The word loads only as a transfer starts, and a transfer starts only while ``idle``, a register that ``presetn`` clears, is 1: no transfer starts from the moment ``presetn`` falls to the cycle after the bridge leaves reset, so no clear of the transfer state, in whatever order the clears land, reloads the word from a bus that the master may be changing as ``presetn`` falls. The answer word and its error flag have no reset: they load only as an access ends, at the edge that toggles the answer, and hold until the next access, which starts only after the ``pclk`` side has taken them. Their load enable is 0 while no access runs, and ``rst_n``'s clears cannot raise it: an access needs ``request_pending``, which is 0 while an answer waits, and ``rst_n`` clears it, ``busy`` and ``pclk_live`` to values that hold the access off, in whatever order the clears land. A change of the toggle that the others' clears make at a ``clk`` edge before ``request_pending``'s own clear lands can set it only until that clear lands, before the next edge if the clears land within a ``clk`` period of each other. So no reset changes the word or the flag while the ``pclk`` side may take them. A ``clk`` reset clears the answer toggle, and that change reaches the ``pclk`` side through the synchronizer like an answer; a reset that falls as the ``clk`` side gives an answer can also spoil the word. The ``pclk`` half therefore watches two synchronized copies of the ``clk`` reset. ``clk_up``, one register behind the ``clk`` reset's synchronizer in the ``pclk`` domain, falls at least one ``pclk`` edge before the bridge can take an answer that the reset has spoiled or made up: such an answer changes the toggle no earlier than the reset falls, and must then pass the two registers of the answer synchronizer, while the synchronizer's output falls within one ``clk`` period of ``rst_n`` (the reset's bound in the constraints), well inside the ``pclk`` period less a register's setup and hold window. An answer taken while ``clk_up`` is low ends with ``apb_pslverr`` and no data. One register serves here because its output has a whole ``pclk`` cycle, less the few gates before the bridge's registers that read it, to settle, more than the second stage of a two-flop synchronizer gets on ``clk``. ``clk_running``, two registers behind the same synchronizer (synthesis merges its first register with ``clk_up``, which samples the same input), ends a transfer that is waiting when it falls with ``apb_pslverr``, and a transfer that starts while it is low ends with ``apb_pslverr`` at once. A transfer is forwarded to the ``clk`` side only while ``clk_up`` is 1 as well. ``presetn`` resets both to 1, so after both resets ``clk_running`` holds that value for two ``pclk`` edges; if the ``clk`` reset's synchronizer on ``pclk`` releases a cycle after the bridge leaves reset, ``clk_running`` then falls for one cycle after the request toggle has left reset, and a transfer forwarded just before would be abandoned while the ``clk`` side answers it, its answer reaching the next transfer. While ``clk_up`` is 0 and ``clk_running`` 1, a transfer waits at its start. A waiting transfer therefore ends with ``apb_pslverr`` on one path or the other, unless its answer has already passed the answer synchronizer when ``rst_n`` falls, in the ``pclk`` cycle before the one in which ``apb_pready`` is 1: it then ends with that whole answer, which no reset changes. Nothing that the ``pclk`` side samples can show the reset in that cycle except through an asynchronous path, which is what the handshake avoids. On release both toggles and everything that compares them agree in both domains. What each reset does at the ports is listed in the interface note (*Resets*).

Releases 1.0 to 1.3 clear the other side's synchronizer and last-seen register asynchronously, together with its toggle. The two registers can leave that clear at different instants, and an edge of their clock between the two can start an access with no transfer running or end a waiting transfer with stale data and no error (design review S1). Release 1.4 is built as above.

**Minimum reset length.** Each reset must be held low for at least 4 ``pclk`` cycles (80 ns, nearly 10 ``clk`` cycles). The other domain's synchronizer must see the reset in at least one of its own edges, so that a pending APB transfer is answered with ``apb_pslverr``, and ``pclk_live`` must still be low when the request toggle that ``presetn`` cleared has passed its three registers, at most four ``clk`` edges after ``presetn`` falls. Two ``pclk`` edges would be enough; we ask for four to leave margin for the synchronizers' settling and for a tester's edge placement.

**Reset of one domain alone.** A ``clk`` reset alone stops the acquisition, empties the descriptor FIFO, clears the time stamp and all ``clk`` registers, and starts a clear sweep in every channel (512 cycles) so the histograms start at zero. The ``pclk`` side answers a pending transfer, and every transfer during the reset, with ``apb_pslverr``; in release 1.4 a pending transfer whose answer has already passed the answer synchronizer ends with that answer. A ``pclk`` reset alone abandons a pending transfer and holds ``apb_pready`` low; the acquisition and the descriptor drain go on.

Pipeline
--------

The sample path never stalls. Every register stage carries one slot (``valid``, the four lanes, gate, acquisition flag) per cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Stage
   * - 0
     - top
     - Sample port (slot time stamp taken here)
   * - 1
     - top
     - Input register at the west pins: samples, ``sample_valid``, ``trigger``; gate generator and time stamp alongside
   * - 2
     - top
     - Channel station: ``{valid, gate, acq_active, lane}`` of each channel, one stage, equal for all four
   * - 3
     - partition
     - Input register at the pins
   * - 4 to 7
     - partition
     - FIR: products, two adder-tree stages, rounding and clamp
   * - 8
     - partition
     - Trace register; dB conversion starts
   * - 9
     - top
     - Trace output register at the east pins; ``trace_data`` valid
   * - 8 to 10
     - partition
     - dB conversion: leading-one detect and normalize, table and interpolation, scale and round
   * - 11 to 13
     - partition
     - CCDF read, SRAM data register, increment and write
   * - 11 on
     - partition
     - Pulse detector, queue, fit engine (16 cycles a pulse), histogram sequencer (8 cycles a pulse)

Trace latency is therefore fixed at 9 cycles, within the limit of 14, and equal in every channel by construction: every channel has the same station and the same partition, and the gate and acquisition flag leave the same top register stage as the samples. No stage depends on the channel's position on the die. The only thing that differs between the four channels is wire length, which is absorbed in the budgets below.

CCDF update
-----------

Bins 0 to 511 live in the first 2P SRAM and bins 512 to 1023 in the second; bit 9 of the bin selects the SRAM. The bin of slot n is read on port A in cycle t. The SRAM samples the address at the end of cycle t, and its data (6.62 ns clock-to-output at the slow corner) is registered with no logic in front at the end of t+1. In t+2 the count is incremented and written on port B, so it is stored at the end of t+2.

When slot n reads, slots n-1 and n-2 are still in flight, and the write of n-2 lands on the same edge as the read of n. The SRAM returns the old word then, so the read of n compares its bin with both in-flight bins and takes the forwarded count instead of the SRAM's, n-1 first. The 10-bit bin compares are made one stage early and registered, so the one-cycle loop is only the forwarding mux and the 32-bit saturating increment, from the registered count back to the write data at port B. Counts saturate at 2^32-1. A bin in the other SRAM never matches, since the compare covers all 10 bits.

Pulses
------

**Detection.** The detector runs on the dB code of gated slots, with the two thresholds of ``THRESH``. The exact rule is in the interface note (*Pulses*). In short, a pulse starts at the first gated sample at or above the high threshold, grows while samples stay at or above the low threshold, and ends at the first sample below it or when the gate closes. A signal that is already high when the gate opens starts a pulse on the first gated sample. A gate closing or the end of the acquisition closes an open pulse in the slot where the gate falls, even with no valid sample there, so a pulse never holds ``chan_idle`` low after the acquisition. The width counts gated samples only.

**Density rule.** The statement of work asks that every pulse of at least 8 samples that starts at least 16 samples after the previous one be counted. We read "the previous one" as the previous pulse that was itself counted under the rule. Under this reading the set of guaranteed pulses is as large as under any other, because a pulse that must be counted under a stricter reading is also qualified here. The detector marks such pulses *qualified*: at least 8 samples, and a start at least 16 valid slots after the start of the previous qualified pulse of the same acquisition.

**Densest case.** Qualified pulses start at least 16 slots apart and last at least 8, so their ends can be 9 slots apart (lengths 15 then 8), and n ends take no fewer than 16(n-2)+9 slots for n of 2 or more. The fit engine holds a pulse for exactly 16 slots. Suppose a non-qualified pulse has just entered the engine when a run of qualified pulses starts. Pulse k of the run then enters the engine no later than 16k slots after the first end, while pulse k+1 ends no earlier than 16(k-1)+9 slots after it. So at any end at most two qualified pulses wait, and the two-entry queue never overflows. This is why a non-qualified pulse may enter the engine only when the engine is free and the queue is empty.

That bound counts the pulse in the engine as waiting. A closer look shows that at most one pulse ever sits in the queue as long as ``acq_active`` rises only on an idle channel, which the top ensures by accepting ``START`` only while every ``chan_idle`` is 1. A pulse that follows an admitted non-qualified pulse starts after its end slot, so it ends no earlier than 9 slots later, and the next qualified pulse ends at least 16 slots after that, when the engine is free again. A k-induction proof over the partition's RTL shows this bound of one waiting pulse for every input at the partition's ports under that rule, with the thresholds and every register setting left free (``formal/run.sh``, which also shows the bound failing without the rule and without the spacing, and runs at every landing). The partition itself accepts ``acq_active`` rising at any time, and a restart while a pulse waits starts the spacing afresh. Eight-sample pulses in acquisitions 9 slots apart then fill the second entry and, from the sixth pulse on, drop qualified pulses, as the partition's bench shows (``+test=queue``). The second entry therefore serves the partition's port contract, although no input through the top reaches it, which is why the top's bench cannot exercise its logic. Without the qualification, noise pulses 9 slots apart would fill the queue and push out a qualified pulse (design review R1).

**Fit engine.** The detector accumulates, per pulse, the sample count, S0 = sum of codes over the first 4,095 samples, the droop numerator (Nf-1) S0 - 2 S1 (one 12 x 10 product a sample, added a slot later so that the threshold compare is not in front of the accumulator), the divisor Nf (Nf+1) built up as samples arrive, the peak over all samples, and the pulse's age in cycles. At the pulse's end these are captured into the queue. The engine computes ``top`` (a rounded mean), ``droop`` (the fall of the least-squares line across the pulse), ``overshoot`` and ``width`` as the interface note defines them, with two non-restoring dividers side by side: two preparation steps, twelve divider steps and an output step, so the engine is free in its sixteenth cycle. The limit of 4,095 samples keeps the droop numerator at 38 bits and the divider to 12 quotient bits. A pulse that goes straight into the engine gives ``pulse_valid`` 25 cycles after its end slot was at the partition's pins.

**Pulse histograms.** After the fit, a sequencer adds one count to each of the four histograms (top, droop, overshoot, width, 64 bins each) in the 1P 256x32 SRAM, word ``{h, bin}``. Each read-modify-write reads in one cycle, registers the data at the SRAM pins in the next and writes in the one after, and the four are interleaved as R0 R1 W0 W1 R2 R3 W2 W3, eight cycles a pulse. The engine issues at most one pulse every 16 cycles and the four words of one pulse are in different histograms, so no forwarding is needed.

**Time stamps.** The partition does not know the top's time. It reports each pulse's age: the cycles from the slot in which the first sample was at the partition's pins to the cycle in which ``pulse_valid`` is high. The age is 48 bits, as wide as the time stamp, so the stamp is exact for a pulse of any length. Its lower 25 bits travel with the pulse on ``pulse_data`` as before, and its upper 23 bits on bits 22:0 of ``pulse_data`` in the cycle before ``pulse_valid``, where the top takes them every cycle. The partition therefore keeps its 74 pins of ``pulse_data``, and the top's wires to them. The detector counts its upper 23 bits on a flag that the lower 25 set a cycle ahead, so that no carry runs through 48 bits in one cycle. A pulse that has to wait in the queue ended within 48 cycles of the end of the pulse before it, which left the engine by then, so its age is below 2^7 and the queue keeps 25 bits as before. A longer pulse always finds the engine free and the queue empty and goes straight in with all 48 bits. The engine holds the upper 23 bits as loaded and a flag that the lower 25 have wrapped, which they can do once in its 16 steps. A pulse has no length limit, since windows chained with ``GATE_DELAY`` = 0 keep the gate open and a signal that stays above ``THRESH_LOW`` keeps one pulse open until ``STOP``. Releases 1.0 to 1.3 carry 25 bits of age and stamp a pulse longer than 2^25 cycles 2^25 cycles late. The top captures ``pulse_valid`` into the channel's two-entry input buffer and computes the stamp as it does so, as the current count minus the fixed latency from the sample port to the partition pins minus the age. One pulse seen on four lanes therefore gets one stamp, whatever the round-robin order and drain traffic do afterwards (design review R4).

Acquisition, drain, clear and readout
-------------------------------------

``START`` opens an acquisition once every channel is idle. Triggers then open the gate as the interface note defines it. ``STOP`` closes the gate at once. Samples and pulses already inside the channels still finish: the CCDF tail is 11 cycles, and the last pulses need up to two fits and the sequencer, about 60 cycles. Each partition drives ``chan_idle`` once no gated slot is in its stages, no pulse is open, and its queue, engine, sequencer and clear sweep are empty.

Readout of the histograms and ``CLEAR`` are accepted only while all four channels are idle and no acquisition runs; otherwise they end with ``apb_pslverr`` at once rather than waiting (design review R2, R3). A clear sweeps every SRAM word through the write ports in 512 cycles, and ``START`` is refused while it runs. Readout uses port A of the CCDF SRAMs and the port of the pulse-histogram SRAM, which are free while the channel is idle.

A channel answers a register request in exactly 4 cycles, built in three registered steps. The cycle after ``cfg_sel`` decodes the held address into one select per source, the next merges the register and counter sources, and the answer cycle adds the SRAM word, which arrives in the cycle before the answer. No path then runs from the address through the whole read multiplexer, whose inputs lie all over the partition (run p04 records the setup miss that this removed). Counters and status are sampled one cycle before ``cfg_ack``.

Pulse descriptors are merged round-robin from the four input buffers into the FIFO. Each descriptor is written as one entry of 128 bits, one half in each 512x64 SRAM. Writes have priority on the single ports, and the drain reads an entry in a free cycle and registers it at the SRAM pins, then sends it as two beats. ``desc_ready`` arrives late in the cycle, so it only steers the enables of the small output stage, never an SRAM pin. At the densest pulse rate the port load is about 0.5. The first beat carries a start marker, so a receiver can discard an orphan beat left by a ``clk`` reset between the beats (design review R6).

APB bridge
----------

The ``pclk`` half holds each transfer, toggles a request and waits. The ``clk`` half sees the request through a two-flop synchronizer and one more register, performs the access on the top registers or over a channel's ``cfg_*`` port, stores read data and status, and toggles an acknowledge. The ``pclk`` half sees that the same way and raises ``apb_pready`` for one cycle. The held address, data and result cross as data qualified by the toggles, stable while they cross. In release 1.4 the register behind the synchronizer is the one that lets ``pclk_live`` fall first (see *Resets*); the request words load at that register's edge, and the access runs in the cycle in which it is accepted, so a request takes as many ``clk`` cycles as before.

A top register's answer toggles 3 to 4 ``clk`` cycles after the start edge, 22.5 to 33.3 ns at the rated periods, so the ``pclk`` half sees it after the third ``pclk`` edge from the start edge and the transfer takes 6 ``pclk`` cycles. A channel word or ``CLEAR`` runs 5 ``clk`` cycles longer: its answer toggles 66.7 to 75 ns after the start edge at 8.333 ns, and is seen after the fifth edge (8 cycles), but 60 to 67.5 ns after it at 7.5 ns, where the third ``pclk`` edge falls near 60 ns and a ``pclk`` that is not locked to ``clk`` can let it be seen after the fourth. In release 1.4 the ``pclk`` half therefore holds an answer without error to a channel word or ``CLEAR`` until the fifth edge has passed (``long_transfer`` and a count of edges), so that such a transfer takes 8 cycles at both rated periods. A refused access ends as soon as its answer arrives.

A transfer starts on ``apb_psel`` while the bridge is idle, whether ``apb_penable`` is already high or not. An access whose setup phase falls while the ``pclk`` half is still in reset is therefore started in its access phase, and ``apb_pready`` stays low until it completes (design review R5).

Trigger holdoff (release 1.1)
-----------------------------

A radar's trigger line can ring and re-trigger the gate generator just after a gate closes. Release 1.1 adds ``TRIG_HOLDOFF`` (H, 0x0028), which sets the shortest span from an accepted trigger to the next accepted one. The gate itself is untouched. The window's own count (``slots_left``) still runs max(D + W, 1) slots from the trigger and still compares the live width with the slots left, and a second count beside it holds triggers off:

- ``holdoff_left`` is loaded with H at an accepted trigger and counts down by one a slot while the holdoff runs.
- ``holding`` is a register that is set while more than one slot of the holdoff is left, so slots t + 1 to t + H - 1 are held. Registering it keeps the 24-bit compare off the accept path.
- A trigger is accepted only while neither the window nor the holdoff runs, and ignored and counted in ``TRIG_IGNORED`` while either runs. The span in which triggers are ignored is therefore max(D + W, H, 1) slots, with D, W and H taken at the trigger.
- ``STOP`` clears both counts, and the ``clk`` reset clears them and H.

With H of 0 or 1, or at most D + W, the flag never outlasts the window, so the generator behaves exactly as in release 1.0. The top bench's ``+test=holdoff`` checks the rule against the reference model and against figures worked out by hand from it: H below and above D + W, triggers in slots t + H - 1 and t + H, a width written during a window, H written during an acquisition, and ``STOP`` and a ``clk`` reset inside a holdoff (design review E1 to E8). The released RTL fails it. The register block decodes word 10 of the top space as ``TRIG_HOLDOFF``, which release 1.0 refused as unmapped, and reads it back with bits 31:24 at 0.

Release 1.1 is built as a functional ECO on release 1.0's routed top, with the partitions as released. The RTL, model and bench changes are a patch (``eco/holdoff.patch``) that the build applies to a copy of the released sources. The ECO stage takes the new logic from that RTL, mapped on its own, and places it into free sites beside the gate generator and the register block without moving a released cell. Its 49 registers are scan flops on the top's ``clk`` chains, which stay balanced at 1,774 each. The run record (e01) gives how it was built and what it changed.

133 MHz grade (release 1.2)
---------------------------

Release 1.2 is release 1.1's function, holdoff included, laid out again for ``clk`` at 7.5 ns (133.3 MHz) in ``func``. ``pclk`` stays at 20 ns and the shift clock at 40 ns. The SRAMs, the partition and top outlines, the top's pins and their order are release 1.1's, and the partition's pin plan is release 1.0's. Corners, derates and uncertainties are those of *Clocks, modes and resets*. The modules keep their names, and the two levels are signed off as ``ppm_channel_133`` and ``cygnus_ppm_133``.

No register stage is added or removed on a port path, so every latency that the interface note fixes stays as in release 1.1:

.. list-table::
   :header-rows: 1

   * - Path
     - Latency
   * - Sample port to ``trace_data`` at the top
     - exactly 9 cycles
   * - Partition pins to ``trace_data`` of the partition
     - 6 cycles
   * - Pulse into the fit engine to ``pulse_valid``
     - 25 cycles
   * - ``cfg_sel`` to ``cfg_ack``
     - 4 cycles

The grade changes two units of the partition, the CCDF update and the pulse-histogram write, each inside its unit (see *Known misses at 7.5 ns*). The changes are a patch (``grade133/rtl.patch``) that the build applies after the holdoff patch to a copy of the released sources. Both add or remove registers, so the partition's netlist is proved only against the grade's own synthesis, and the released benches of both levels, run unedited on the grade's RTL and netlists, carry the proof that the function at the ports is unchanged: every bench run passes on the RTL and on both netlists of both levels in so133 and in so09. The top's RTL is release 1.1's, and its netlist is proved against the synthesis of release 1.1's patched RTL.

SRAM clock offsets
~~~~~~~~~~~~~~~~~~

At 7.5 ns the 2P read does not fit in a cycle when the SRAM and its read-data register are clocked together. The SRAM inputs also sample late: data, bit mask and address have a negative setup time and a hold time of up to 1 ns at slow, and this hold time is what the hold padding of release 1.0 served. Each SRAM clock pin is therefore tapped from the register tree at a point that is earlier, at slow, than the mean arrival at the registers around it by an offset E, one figure per macro type. E adds to the time of every read and to the hold margin of every input, and is taken from the setup margin of every input.

E is made of tree buffers, so it shrinks at fast with the tree. The clock buffers alone (sg13g2_buf_4 to sg13g2_buf_16) run at 0.53 of their slow delay at fast_1p32V_m40C. The built trees shrink further, to 0.444 in the partition (1.234 to 0.548 ns) and 0.430 at the top (2.521 to 1.085 ns, so05). We take the tree figure, the smaller one, because hold at fast relies on it.

The checks are counted as follows, with the launching register's clock-to-output t_reg and the SRAM's t_sram:

- Read: 1.05 t_sram + setup of the read-data register + 0.25 ns + 0.05 ns of clock OCV between the two branches must not exceed 7.5 ns + E.
- Input setup: a path of 1 ns from a register, clock-to-output included, derated by 1.05, plus the SRAM's setup time, 0.25 ns and 0.05 ns must not exceed 7.5 ns - E.
- Input hold: the padding needed at each corner is the SRAM's hold time + 0.05 ns - 0.95 t_reg - E, with E at that corner and no wire. This is the shortest path, a register driving the pin directly.

The SRAM views are read at slow_1p08V_125C and fast_1p32V_m55C, and the cell views at slow_1p08V_125C and fast_1p32V_m40C, as the flow pairs them. Every figure is taken at one operating point: 0.1 ns slew at the clock pins of the SRAM and its registers and at the SRAM inputs, and a read-data load of 10 fF or of 64 fF (the ``DOUT`` pins' ``max_capacitance``). A long read route is counted as 64 fF with 0.4 ns slew at the register's ``D``. The launching register is the fastest of sg13g2_dfrbp_1, dfrbpq_1, sdfrbp_1 and sdfrbpq_1 into 10 fF (0.322 ns at slow, 0.151 ns at fast), and the read-data register is sg13g2_dfrbp_1, whose setup is 0.20 to 0.33 ns at the slews above. Each input figure is the worst over the pins of its group, both ports, rising and falling data and every condition of the arc.

.. list-table::
   :header-rows: 1

   * - SRAM figure (ns)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - Read clock-to-output at slow, 10 / 64 fF
     - 6.617 / 6.727
     - 5.190 / 5.298
     - 6.478 / 6.589
   * - Write data and bit mask: setup at slow
     - -0.805
     - -0.689
     - -0.771
   * - Write data and bit mask: hold at slow / fast
     - 0.980 / 0.337
     - 0.854 / 0.296
     - 0.994 / 0.351
   * - Address: setup at slow
     - -0.595
     - -0.595
     - -0.595
   * - Address: hold at slow / fast
     - 0.848 / 0.337
     - 0.848 / 0.337
     - 0.848 / 0.337
   * - Enables (``WEN``, ``REN``, ``MEN``): setup at slow
     - 0.447
     - 0.447
     - 0.447
   * - Enables: hold at slow / fast
     - 0.408 / 0.185
     - 0.408 / 0.185
     - 0.408 / 0.185

The derivation below is printed by ``scripts/sram_timing.py``, which reads the Liberty files from the kit and stops with an error when a file, pin or table that it needs is missing, or when a chosen E lies outside its window.

.. list-table::
   :header-rows: 1

   * - Derivation (ns)
     - 2P 512x32 (CCDF)
     - 1P 256x32 (pulse histograms)
     - 1P 512x64 (descriptor FIFO)
   * - Read need, long route (64 fF, 0.4 ns at ``D``)
     - 7.692
     - 6.191
     - 7.547
   * - Smallest E, from the read
     - 0.192
     - 0 (1.309 to spare)
     - 0.047
   * - Largest E, from a 1 ns input path (enables)
     - 5.70
     - 5.70
     - 5.70
   * - Padding at E = 0, data and bit mask, slow / fast
     - 0.724 / 0.244
     - 0.598 / 0.203
     - 0.738 / 0.257
   * - Padding at E = 0, address, slow / fast
     - 0.592 / 0.244
     - 0.592 / 0.244
     - 0.592 / 0.244
   * - E that removes all input padding
     - 0.724
     - 0.598
     - 0.738
   * - E chosen, slow / fast
     - 0.50 / 0.222
     - 0.80 / 0.355
     - 0.30 / 0.129
   * - Padding left, data and bit mask, slow / fast
     - 0.224 / 0.022
     - 0 / 0
     - 0.438 / 0.128
   * - Padding left, address, slow / fast
     - 0.092 / 0.022
     - 0 / 0
     - 0.292 / 0.115

The enables need no padding at any E. The choice for each type:

- **2P 512x32.** The read needs 0.19 ns in the worst case. 0.50 ns leaves about 0.3 ns for the read-data routes, which leave the CCDF channel around the SRAMs and run longer than their placement estimate. More E would remove more padding, but each input of these SRAMs lies behind logic (the update cone into ``B_DIN``, the readout multiplexer into the read address and enables), and each loses all of E. At trial placement (run p133) the worst ``B_DIN`` path had 2.774 ns with ideal clocks, so 0.50 ns costs it nothing that matters.
- **1P 256x32.** The read (5.3 ns) needs no E. With the write word registered (see below), ``A_DIN`` is driven from a register with a whole cycle, so E serves hold. 0.60 ns at slow removes every delay cell on the inputs, and 0.80 ns keeps 0.2 ns at slow and 0.09 ns at fast beyond that for the skew between the taps and the launching registers.
- **1P 512x64.** The read needs 0.05 ns. 0.30 ns leaves 0.25 ns for the route into the read register, which sits behind its clock gate. Address, write and enable come from the FIFO's write decision (``write_ok`` from ``fifo_full`` and the pointer compare), which loses all of E, so more is not taken. The top's worst hold path in release 1.1 ends at the lower SRAM's address (+0.035 ns at fast, so08), and E adds 0.129 ns there.

The clock-tree stage reports the offset it reached at each SRAM clock pin at slow. Flat timing shows the SRAM clock pins early at both levels (so09): at slow the top's two descriptor SRAMs are reached at 2.411 ns on average against 2.612 ns for the top's flops, and each partition's five SRAM clock pins at 2.127 to 2.583 ns against a mean of 2.815 ns for its flops (``u_channel0``). At fast the offsets shrink to about 0.08 and 0.1 ns.

Budgets at 7.5 ns
~~~~~~~~~~~~~~~~~

The partition budgets keep their fractions of the period, so the budget file is unchanged: the top brings an input to the pin by 45% (3.375 ns), and the partition brings an output to the pin by 35% (2.625 ns), which leaves 4.875 ns to the top's wire. Every hold figure stays 0.

The top's port budgets stay in nanoseconds, because the neighbours' delays do not scale with our clock. Only the scan ports of ``clk`` follow the period, since the tester's budget for them is a quarter of the ``func`` period (``constraints/cygnus_ppm_133_func.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, max / min (ns)
   * - ``sample_valid``, ``sample_data``, ``trigger`` (in)
     - ``clk``
     - 3.3 / 0
   * - ``trace_valid``, ``trace_data``, ``desc_valid``, ``desc_data``, ``desc_last`` (out), ``desc_ready`` (in)
     - ``clk``
     - 4.2 / 0
   * - APB inputs and outputs
     - ``pclk``
     - 9.0 / 0
   * - ``scan_in[4:0]``, ``scan_en``, ``test_mode`` (in), ``scan_out[4:0]`` (out)
     - ``clk``
     - 1.875 / 0
   * - ``scan_in[5]`` (in), ``scan_out[5]`` (out)
     - ``pclk``
     - 5.0 / 0
   * - ``rst_n``, ``presetn`` and the ``clk``/``pclk`` crossings
     - both
     - maximum delay 7.5, no hold check

Release 1.1's latest partition input was ``scan_in[0]`` of ``u_channel1``, at its pin 3.458 ns after the clock (41.5% of 8.333 ns, so05). With the scan ports still held to 2.08 ns outside, that pin would read 46.1% of 7.5 ns against 45%. With a quarter of 7.5 ns outside it reads 43.4%. In the grade it reads 38.3% (``scan_in[0]`` of ``u_channel1``), and every one of the 792 partition pins of the four instances meets its budget in both modes (so09; 38.1% in so133, whose top the release no longer rebuilds, run pl133).

Known misses at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's paths lose 0.833 ns at the shorter period, and a path that ends at an SRAM input loses E on top. Four paths then fail.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1 slack at slow
     - At 7.5 ns
     - Fix
     - Grade (p133)
   * - CCDF forwarding loop, ``u_ccdf.last_written[28]``, in all four channels
     - +0.384 ns (h01)
     - about -0.45 ns
     - in the grade: the loop is removed
     - no loop; the write data into ``B_DIN`` at +2.774 ns placed (+0.651 ns before the change)
   * - Pulse-histogram increment into ``A_DIN`` of the 1P 256x32
     - +1.149 ns without its three delay cells, ``A_DIN[8]`` +0.334 ns (h01)
     - -0.18 ns with E = 0.5 ns, ``A_DIN[8]`` about -1.0 ns
     - in the grade: a registered write word
     - ``A_DIN`` +6.934 ns placed (+1.119 ns before), the increment into the write word +2.891 ns
   * - ``trigger_q`` through the holdoff gate to ``u_gate_gen.slots_left[24]``
     - +0.382 ns (so07)
     - about -0.45 ns
     - candidate: decide acceptance from registered terms
     - +1.800 ns at the top's trial placement (t133), so not made
   * - ``desc_ready`` to the output stage's clock gate
     - +0.394 ns (so05)
     - about -0.44 ns
     - candidate: a register at the east pins with a skid stage
     - +0.080 ns at the top's trial placement (t133), so not made

The two candidate fixes at the top are made only if a placed report of the grade shows the miss. The register for ``desc_ready`` would have about 2.7 ns from the pin, and its skid stage keeps the valid/ready rule and the beat order at the port as they are.

**CCDF update.** The read, the data register and the write keep their cycles t, t+1 and t+2, but the forwarding registers are gone. The word read for slot n holds every count up to slot n-3, because the write of n-2 lands on the read edge, where the SRAM returns the old word, and the write of n-1 comes a cycle later. The count written for n is therefore the registered SRAM word plus one for the slot and one for each of n-1 and n-2 that hit the same bin, 1 to 3 in all. The two bin compares are made one stage early and registered, as before. The sum saturates once at 2^32-1, which gives the same count as three saturating increments. Both SRAM words are updated side by side and bit 9 of the bin picks one afterwards, so that its fanout stays off the adders. The path now runs from the data register to ``B_DIN`` with no loop: a 2-bit add of the low bits, a five-level AND tree over bits 31 to 2, the saturation select, the bin select and the clear select. It has the whole cycle less E.

**Pulse histograms.** Each read-modify-write reads in one step, registers the data at the SRAM pins in the next, registers the incremented word in the one after, and writes that word from its register. The four are interleaved as R0 R1 R2 W0 R3 W1 W2 W3, still eight cycles a pulse. W0 and W3 come three steps after their reads and W1 and W2 four steps after, since the data register holds R2's word and the write register W1's word through step 4, in which the width is read. The write register is 0 outside a sequence, so the clear sweep writes it directly. ``A_DIN`` is then driven by a register alone, and its hold rests on E, which by the derivation above leaves no padding there. The partition has 47 delay cells in all at the clock-tree stage (r133), against 149 with E = 0 (p133) and 217 in release 1.0. The four words of one pulse are still in different histograms, so no forwarding is needed.

Power recovery (release 1.3)
----------------------------

Release 1.3 is release 1.2 laid out again at lower power. Function, SRAMs, clocks, modes, port and partition budgets, outlines, ports, pins, pin order and every port latency are release 1.2's, so the chip changes only its timing and power views. The two levels are signed off as ``ppm_channel_133lp`` and ``cygnus_ppm_133lp``. The power goals are the workload's power at the typical corner, as sign-off computes it: at most 11.99 mW for the partition and 57.2 mW for the top with its four partitions, each counted at its own run's power (10% below release 1.2's 13.33 and 63.60 mW).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.2's sign-off power runs (so09) split as follows (run record pw01).

.. list-table::
   :header-rows: 1

   * - mW (so09)
     - Partition
     - Top, own cells
   * - Clock network
     - 6.57
     - 6.54
   * - Registers
     - 4.47
     - 3.30
   * - Logic
     - 1.78
     - 0.13
   * - SRAMs
     - 0.52
     - 0.30
   * - Total
     - 13.33
     - 10.27

Every clock buffer of both levels is a ``sg13g2_buf_16``, but for the top's partition delay chain. The partition's 307 leaves draw 3.56 mW and its trunk 2.45 mW. A leaf drives 5.4 clock pins on average, about 35 fF with its wire, which a ``buf_4`` drives at 0.09 ns of slew at slow. The recovery therefore rests on the clock trees, and the other two fixes add to it.

Fixes
~~~~~

We take the fixes in this order, each judged from the clock-tree stage before the next.

- **Clock trees sized to their load.** After the tree is built and balanced, each buffer below the roots is swapped for the smallest of ``buf_2``, ``buf_4``, ``buf_8`` and ``buf_16`` that keeps its load pins under 0.14 ns (leaves) or 0.10 ns (trunk) at slow on placement wires. Leaves are sized first, so that a parent is sized against its sized children, and a buffer whose pin goes over its target once its parent is sized goes up one size. Roots, the top's partition trunks and the delay chain at the channel mouth keep their size. A net that a strong driver still leaves over 0.14 ns, such as a clock port's or the trunk into the channel mouth, gets a ``buf_8`` halfway to its loads. Each SRAM clock's twin is fed from its tap through two ``buf_8`` stages placed along the way that the route takes around the SRAMs (see below). The tree builder adds no dummy loads, and no pair of ``buf_16`` serves as a delay.
- **Clock gating by activity.** Registers whose enable is low in most cycles of the workload go behind a clock gate at the root of their subtree (``scripts/gating_candidates.py`` on release 1.2's activity). The groups of eight or more registers with an enable below 50% are gated, in eight gates over 282 registers. The FIR and dB converter registers load on 63% of the partition bench's cycles and stay ungated.
- **SRAM read enables.** Both single-port wrappers held ``A_REN`` at ``~write``, so the read enable was high in every idle cycle (93% of the pulse-histogram SRAM's cycles, 99% of the descriptor SRAMs'). It is now ``enable & ~write``.
- **Datapath sizing.** Cells on paths with more than 0.3 ns of setup slack on sign-off's extraction can be sized down at the ECO stage (``eco_recover_power``). It sized 238 and 209 cells down in two trial builds of the partition (runs lp1 and lp3), and in lp1 one of them left two CCDF ``B_DIN`` pins 8 ps over the SRAM's 0.595 ns slew limit, so drivers of SRAM and partition inputs now keep their size. In the build that followed (lp4) the repair after the resize stopped on a net whose global route no longer reached its resized cell (RSZ-0074), as it had at the top's first build, so the step is off at both levels. lp3, with 209 cells sized down, read 8.133 mW at sign-off and lp4, without, 8.134 mW, with the clock feeds changed between them. Measured apart on the released partition (run dp01, without rerouting), the same step sizes 207 cells down and saves 0.025 mW (0.3%), and takes the worst setup slack from +0.189 to +0.094 ns; it stays off.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gate enable
     - Enable high (workload)
   * - ``ppm_ccdf``
     - ``read_bin_q``, ``wait_bin``, ``update_bin``, ``done_bin`` (40)
     - a counted slot in any of its four stages
     - 17%
   * - ``ppm_channel_regs``
     - ``gated_samples`` (32)
     - ``sample_counted`` or ``clear_start``
     - 17%
   * - ``ppm_channel_regs``
     - ``pulses`` (32), ``dropped`` (32)
     - ``pulse_fitted`` or ``pulse_dropped``, or ``clear_start``
     - under 1%
   * - ``ppm_gate_gen``
     - ``trig_accepted``, ``trig_ignored`` (64)
     - a trigger while acquiring, or ``start_cmd``
     - under 1%
   * - ``ppm_gate_gen``
     - ``slots_left`` (25)
     - ``busy`` or ``accept``
     - 2%
   * - ``ppm_gate_gen``
     - ``holdoff_left``, ``holding`` (25)
     - ``stop_cmd``, ``accept`` or ``holding``
     - under 1%
   * - ``ppm_desc_fifo``
     - ``desc_dropped`` (32)
     - a dropped write or ``start_cmd``
     - under 1%

Every gate also opens while ``rst_n`` is low, as the existing ones do, and takes ``scan_en`` as its test enable. Each register keeps its name and its own load condition, so a gate that opens more often than its registers load changes nothing but power. The write pointer, read pointer and occupancy of the descriptor FIFO also load in under 1% of the cycles but stay ungated, because their enables come from the FIFO's write decision, which is the top's critical path into the descriptor SRAMs. ``time_now[47:24]`` stays ungated because it shares its register with the free-running lower half.

The changes are a patch on release 1.2's sources (``grade133lp/rtl.patch``, shown by ``make lowpower-diff``). The read-enable change alters an SRAM input, which ``equiv`` compares as a macro input, so ``equiv`` proves each level's layout against release 1.3's own synthesis, and the released benches, run unedited on release 1.3's RTL and netlists, carry the function from release 1.2.

Power budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mW, typical, workload
     - Partition
     - Top, own cells
   * - Clock network
     - 3.0
     - 3.5
   * - Registers
     - 4.4
     - 3.3
   * - Logic
     - 1.8
     - 0.2
   * - SRAMs
     - 0.5
     - 0.3
   * - Total
     - 9.7 (goal 11.99)
     - 7.3 (goal 57.2 - 4 x 9.7 = 18.4)

Clock-path slew bound
~~~~~~~~~~~~~~~~~~~~~

A slower clock edge at a register lengthens its clock-to-output, and an output budget gets nothing back at the capture end. Release 1.2's smallest output margin is 0.082 ns (``cfg_rdata[22]`` of ``u_channel2`` at 33.9% of 7.5 ns against 35%, so09 flat timing), and that register had 0.036 ns of clock slew at slow from a ``buf_16`` leaf. We keep 20% of the margin for routed extraction, as on data nets, so clock-to-output may grow by 0.066 ns. In the slow Liberty of ``sg13g2_sdfrbpq_1`` and ``_2`` at 5 to 50 fF it grows by that much at 0.168 ns of clock slew. The bound is therefore 0.165 ns at slow, printed by ``scripts/clock_slew_bound.py`` from the kit's Liberty. The release 1.3 SDCs set it as ``set_max_transition -clock_path``, and ``scripts/check_clock_slew.sh`` reads every pin of the clock trees (buffer, repeater and gate pins, register, SRAM and partition clock pins) at each corner and mode on the final layout with sign-off's extraction, and fails ``make signoff`` where one is over. At typical it holds the pins to sign-off's 150 ps.

The timer of this flow does not report ``-clock_path`` transitions in its slew checks, so the script is what enforces the bound.

Sizing target at typical
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off allows 150 ps at the clock pins at typical, and routed nets read about 10% more capacitance than the flow's estimate. The tree is sized to 120 ps at typical, which the slow bound already implies: a buffer's output slew at slow is 1.41 to 1.54 times its slew at typical, so 0.165 ns at slow is at most 0.117 ns at typical. The flow sizes leaves to 0.14 ns at slow on placement wires. Sign-off's slow extraction reads 12% above the flow's nominal one, and routed leaf nets about 5% above their estimate, so 0.14 ns becomes about 0.165 ns at worst. A first build sized to 0.15 ns read 0.158 ns at a leaf on the flow's own routed extraction (run lp1).

Timing with the smaller tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tree of smaller buffers is slower. The partition's registers are reached 1.66 ns after its clock pin at slow (its own sign-off), and the top's 3.03 ns after the clock port (flat timing), against 1.25 and 2.61 ns in release 1.2 (so11, so09). The 5% OCV derates act on the part of each clock path that the launch and capture branches do not share, so the slower leaves and the SRAM feeds cost a few tens of picoseconds on the worst paths, which the flow repairs like any other setup loss.

**SRAM clock offsets.** Each SRAM clock pin is tapped from the sized tree, as in release 1.2, but its reference is now the earliest of the registers that the SRAM's read data reaches (finding K2). A gated capture register can be clocked well before the balanced registers, and each read path is timed against its own capture register, so an offset measured against the balanced registers overstates the read's time. The top's worst setup path is still the descriptor SRAM read into ``u_desc_fifo.read_first``, now at +0.347 ns against +0.100 ns in release 1.2 (so11, so09). The tap is fed through two ``buf_8`` stages along the way that the route takes, from the tap's driver to a column clear of every macro, along it to the twin's row and along the row to the twin, so that a twin between the two CCDF SRAMs is reached through the mouth of their channel. Builds that fed the twins straight across the SRAMs read 0.26 and 0.35 ns of slew there once routed (runs lp1 and lp3). After the taps are chosen, any tap driver that their feeds load beyond its slew target goes up one size, which moves each SRAM clock a little earlier again. The offsets reached are below, at slow from the clock-tree stage against the capture registers (read before that last sizing step) and at both corners from flat timing against the mean of the level's registers.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Clock-tree stage, slow, against the capture registers
     - Flat, slow, against the level's flops (means)
     - Flat, fast, the same
   * - Partition: 2P 512x32, four ports (E 0.50)
     - 0.64, 0.89, 0.71, 0.93 ns
     - 0.52 ns for the five pins of ``u_channel0``
     - 0.21 ns
   * - Partition: 1P 256x32 (E 0.80)
     - 1.26 ns
     -
     -
   * - Top: 1P 512x64, two (E 0.30)
     - 0.35, 0.45 ns
     - 0.63 ns
     - 0.25 ns

Every offset is at or above its E at slow. The larger ones come from the last sizing step and cost only the inputs' setup, which has more than 5 ns to spare (*SRAM clock offsets*).

**Hold at the SRAM inputs at fast.** The offsets shrink at fast with the tree, as in release 1.2. The worst hold slack at an SRAM input at fast_1p32V_m40C is +0.066 ns in the partition (pulse-histogram ``A_ADDR[4]``) and +0.042 ns at the top (descriptor ``A_DIN[10]``), against +0.062 and +0.050 ns in release 1.2 (sign-off, so11 and so09).

**Partition views and the top.** The partition's insertion delay goes into its timing views, and the top balances its partitions against its own registers with it, as in release 1.2. The top's flow still times the partitions against their budget views (finding K4): those views hold each partition pin to its budget, which is what flat timing's budget lines then check at every instance, and their hold side launches at the pin with no clock-to-output at all. At the four scan joints where a partition's ``scan_out[0]`` reaches its own ``scan_in[1]`` through a short top wire, that reads about 0.11 ns of hold short in the flow, while sign-off and flat timing, on the partition's own views, read the real launch and pass. The flow keeps the budget views, and the difference is recorded here.

Repair of release 1.3 (release 1.4)
-----------------------------------

Release 1.4 is release 1.3 with its defects repaired, laid out again as ``ppm_channel_133fix`` and ``cygnus_ppm_133fix`` with release 1.3's clocks, SRAMs, outline, top ports, pins and pin order, and the partition's pins and pin plan. The RTL, model and bench changes are a patch (``grade133fix/rtl.patch``) that the build applies to a copy of release 1.3's sources; ``make repair-diff`` shows it. Each repair has a test that fails on release 1.3, or for the two faults of the APB handshake that its first sources still had, on those sources (commit 8665f57), and passes on release 1.4 (design review, rows D1 to D5).

**APB handshake and the resets.** Built as described under *Clocks, modes and resets* and *APB bridge*. The ``clk`` half gains three registers, the register behind the request synchronizer and the two of ``pclk_live``, holds ``request_pending`` in place of the register of the last request seen, and loses the register that started the access a cycle after it was accepted. The answer word and its error flag have no reset. The ``pclk`` half gains ``clk_up``, which also holds a transfer at its start, ``long_transfer``, a 3-bit count of edges and ``idle``. A top register or a refused access takes 6 ``pclk`` cycles and a channel word or ``CLEAR`` 8 at both rated ``clk`` periods. The top bench's ``lengths`` run holds every transfer to these lengths in 24 rounds of back-to-back transfers (top registers, channel settings, status and counters, histogram words, unmapped words, writes to read-only words, readout and ``CLEAR`` during an acquisition, ``CLEAR``, ``START`` and ``STOP``), six at each of ``clk`` 8.333 and 7.5 ns with ``pclk`` at 19.9 and 20.1 ns: 1,134 transfers of 6 cycles and 240 of 8 (run ln01). The reset-skew bench (``scripts/reset_skew.sh``, Icarus) lets one of the two compared registers of each side keep its value 100 ps after a reset of the other domain that falls 50 ps before an edge, in both orders, and lets ``rst_n`` fall 50 ps before the ``pclk`` edge that takes the answer to a read of ``GATE_WIDTH`` while what the reset changes of the answer word, or of its error flag, reaches the bridge 100 ps late, or neither does. It lets ``presetn`` fall 50 ps before the first ``pclk`` edge after a write to ``GATE_DELAY`` starts while the master drives another write on the bus and lets ``apb_psel`` fall 100 ps later or at once, at three clock phases; ``GATE_WIDTH`` must keep its value. It also lets ``rst_n`` fall 50 ps before a ``clk`` edge in the ``pclk`` cycle before the edge that takes the answer to a read of ``GATE_WIDTH`` or of channel 0's ``THRESH``, while the clears of ``request_settled`` and ``pclk_live``, or of these and the synchronizer's output, land 100 ps after the others, or none does. A read must end with ``apb_pslverr`` or with the whole word. On release 1.3 the bench sees an access to address 0 with no transfer running and a pending read that ends without ``apb_pslverr``; on release 1.4 it sees none of these in its 19 cases (runs rs01, rs02, rs03).

**Pulse age.** Built as described under *Pulses* (*Time stamps*). The top's capture register takes the upper 23 bits of the age every cycle and, with the pulse, sums the upper 23 bits of the stamp both with and without the carry of the lower 25, so that the capture cycle adds 25 bits and selects, as in release 1.3. The partition gains 48 registers (1,695) and the top 256 (2,502) at synthesis, and the partition's placed utilization is 52.8% against 52.3% in release 1.3. A first build that kept 48 bits in both queue entries placed at 53.3%, over the outline's 52% +- 1 (f01). The long-pulse bench (``scripts/long_pulse.sh``, Verilator) holds one pulse open in all four channels for 2^25 + 6,000 cycles through chained windows and checks ``TRIG_TIME`` at the first three triggers and every descriptor's stamp: on release 1.3 all four stamps are 2^25 cycles late, on release 1.4 all four equal the first trigger's stamp (run lg01).

**Scan.** The top's scan stage takes the partition's chain lengths from ``ppm_channel_scan.tcl``, written beside the partition's abstract by ``scripts/scan_partition_report.tcl``, which traces the partition's chains in the database that the abstract comes from. Each ``clk`` chain of the top gets an equal share of all ``clk`` registers, partition registers counted in, and the floorplan and scan check fails when the chains of one clock differ by more than one register.

**Top mutants.** The top's bench catches 22 of the 30 drawn mutants, under the bar of 26; the eight survivors change no output that a 40-second bench can reach. A new run, ``reset_test_mode``, resets the ``clk`` domain eight times in test mode with ``clk`` stopped throughout, with the request toggle at 1 before three resets in four and, in turn, a channel write or a top register read waiting while the clock is stopped. It catches a request synchronizer stage that keeps its value through reset: the waiting transfer is performed twice, and the repeated answer of the write reaches the next read at some phases of the clocks, while the top read's two answers come one ``clk`` cycle apart and can pass the synchronizer unseen, so that the read never ends. Three survivors cannot change an output: bit 65 of the queue head (width bit 9 of a waiting pulse, which has fewer than 48 samples), the lost reset of ``end_qualified`` (read only with ``end_strobe``, which follows the ``finish`` that writes it) and ``load_age_upper`` with the queue taken as idle (a pulse that ends while another waits started after that one ended, so its age bits 47:25 are 0). A fourth, drawn since ``request_pending`` replaced the register of the last request seen, inverts ``request_change`` in the receiver's ``request_waiting``: the request words then load in every ``clk`` cycle but the two in which a request is taken. The ``pclk`` side changes them only at the edge that toggles the request, at least two ``clk`` edges before the synchronizer shows the toggle, and the ``clk`` side reads them only in the access cycle, so every access reads the same words; the difference lies only in when the registers load, which a simulation of the RTL does not show at the ports. Sign-off's proof of each runs under a limit of 20 CPU seconds, which its ``patience`` setting does not raise, and leaves all four undecided. A k-induction proof of the first and third on a copy of the partition's formal model passed, but that proof is not part of the project's checks. The workload run sets a top-histogram shift of 6, 5, 7 and 4 in channels 0 to 3, so that the pulses' tops, near code 500 and up, fall in distinct bins and every bit of the field matters: with release 1.3's shift of 3 in every channel they fell in the saturating bin at shifts 1 to 3 alike, and a stuck bit 1 of channel 0's shift survived once the bridge's timing after ``presetn`` moved the ``reset_pclk`` run's random stream, which had caught it by chance. Four need more cycles than the bench has: the stamp's upper sum and its operand bit 15 need the time counter past 2^25 and an age of 2^40 cycles, the engine's carry into the upper age bits a pulse of about 2^25 cycles, and bit 18 of a histogram write word 262,144 pulses in one bin, about 4 million cycles.

**Flow.** ``repair_timing`` strung chains of rebuffer cells along the stamp path of the top (140 of them after the clock tree in a trial, f02) and left the partition's dB converter about 0.3 ns short after the tree. The release's own placement and clock-tree stages (``flow/scripts_133fix``) therefore remove every rebuffer cell that drives or is driven by another after the setup repair and repair again by sizing alone (``repair.tcl``). The global-route stage repairs inside an incremental route, where removing buffers crashed the session, so it only sizes again. The route stage is release 1.3's. The top's ECO stage repairs by sizing and pin swaps alone, since rebuffering and buffer removal each stopped it on RSZ-0074. It also sizes up by one step every buffer of a clock branch whose registers arrive more than 0.45 ns after their clock's mean at slow: the ``pclk`` registers of the crossings stand beside their ``clk`` partners near the die's centre, 1.1 mm from the APB block, and the request toggle, a port register, arrived 0.61 ns after the port registers' mean against sign-off's bound of 0.6 ns (x02). A clock port whose load reads over 0.163 ns of slew at slow on sign-off's extraction drives a ``buf_16`` beside it, since the rebuilt top's first ``clk`` repeater stood 380 um from the port (x02), and a clock driver whose load reads over 0.163 ns goes one size up. The threshold is the bound of 0.165 ns less 1%: a net that the stage leaves alone keeps sign-off's figure, while sizing a driver routes its input net again, and in a channel that route can come out longer (so18). A long-wire repeater of the tree stage (``clkbuf_slew_N``) that is its driver's only load and drives only the next clock buffer, within 150 um of that driver, is taken out. The tree stage gives the loads of a long clock wire a repeater halfway between the driver and their centre, and where the loads lie on all sides of the driver that point is beside it: three such repeaters in a row gave the descriptor FIFO's port registers a ``clk`` port skew of 0.570 ns against sign-off's 0.5 on the top rebuilt with the mended handshake; with two taken out it reads 0.441 ns (so18). The tree's delay chains look the same and are meant, so the rule goes by the repeaters' name. The partition's ECO stage (``eco_partition.tcl``) does not call the resizer's setup repair, which stopped on RSZ-0074 there too and whose estimates read 0.3 ns better than sign-off's extraction of its result. On sign-off's parasitics it removes buffers that drive only the next cell of a failing path, clocks a failing register later through one to three ``buf_2`` cells where every path that the register launches has 0.5 ns to spare beyond its miss, and gives the far loads of a slow clock driver a repeater halfway along the routed wire, at the nearest point clear of the SRAMs: Metal1 to Metal4 cannot cross an SRAM, so a clock wire from above the SRAMs to the channel between the CCDF SRAMs runs round them, about 1 mm long (``wires.tcl`` walks the wire). The partition's dB converter, an 8 x 10 bit multiplier and a 22-bit sum in one cycle, needs all of that: its capture registers ``u_db.table_mantissa`` are clocked two or three stages later (x01). The run record f01 gives the builds that led to the release's layout, x01 and x02 those of the partition's ECO stage.

Size and FIR_TAPS
-----------------

``FIR_TAPS`` is set from the first full synthesis to the value that brings the partition nearest 17,000 cells. The partition was synthesized by the project's flow (ORFS synthesis, IHP SG13G2, slow corner) at three settings (run s01 in the run table). Cells are counted without the buffers that ABC inserts, which the flow removes; the count with them is given too.

.. list-table::
   :header-rows: 1

   * - ``FIR_TAPS``
     - Cells
     - With ABC buffers
     - Flip-flops
     - Cell area (um2)
   * - 4
     - 17,150
     - 18,431
     - 1,636
     - 222,852
   * - 6
     - 20,984
     - 22,496
     - 1,833
     - 268,571
   * - 8
     - 24,822
     - 30,944
     - 1,840
     - 312,472

``FIR_TAPS`` is therefore 4. Each tap costs about 1,900 cells, most of them in the two half-width products. The top's own logic is 6,488 cells (6,938 with ABC buffers), well under its estimate of 11,000. Nothing was added to reach the estimate: the top holds only the units of the plan, and its registers, merge and FIFO control are simply smaller than estimated. The whole design is then about 4 x 17,150 + 6,488 = 75,100 cells before scan, clock tree and repair, against the 79,000 of the statement of work. The three-step register readout of the frozen RTL adds 46 registers to the partition and 25 cells in all, since the read multiplexer shrinks (17,175 cells, run p04).

Floorplan
---------

**Utilization** is counted as sign-off counts it (its ``utilisation_pct`` figure): the area of every standard cell except fill, decap and tap cells, plus the macro area, over the core area. Clock-tree cells and antenna diodes therefore count. The partition outline is set for 52% after placement and scan insertion, before the clock tree is built. Its first estimate is 17,000 cells of about 20 um2 (a scan flop is about 69 um2), 340,000 um2, plus the three SRAMs' 351,000 um2, which gives a core of about 1.33 mm2, about 1,190 x 1,120 um. The outline is fixed at RTL freeze from the synthesized area, and the project's floorplan check reports the figure at placement and on the final database.

**Outline at RTL freeze.** The RTL is frozen at the channel readout change (run p04). The outline then follows from the frozen synthesis as below, and stands in the partition's settings as a fixed core size, so later netlists no longer move it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Cells of the scan netlist
     - 253,780 um2
     - frozen synthesis, ABC buffers removed, scan flops swapped in
   * - Placement growth
     - 1.03
     - repair buffers and resizing at placement (runs p02, p03)
   * - Macros
     - 350,789 um2
     - two 2P 512x32 and one 1P 256x32
   * - Core area
     - 1,177,270 um2
     - (253,780 x 1.03 + 350,789) / 0.52
   * - Core
     - 1,119.36 x 1,054.62 um
     - width from the aspect 0.94 on the 0.48 um site grid, height in whole 3.78 um rows (279)
   * - Partition die
     - 1,134.72 x 1,069.74 um
     - core plus two rows (7.56 um) north and south and 7.68 um east and west
   * - Top die
     - 2,319.36 x 2,782.08 um
     - 2 x 1,134.72 + 49.92 um channel wide, 1.2 times that tall in whole rows (736)

The synthesized netlist gives 51.2% on this core. Placement adds its repair, and the floorplan check holds the placed figure to 52% within one point (52.3% in run p07). The clock tree, hold repair and antenna diodes add about 2.5 points more, so the final database of run p07 reads 54.8%, as sign-off reported in run so03. Earlier records give 53.1% for the same database, because they left out the buffers that drive clock nets (19,278 um2). The check reports the final figure without judging it, since the target is set before the clock tree.

**Partition.** All signal pins sit in one window at the west end of the pin edge, which is the north edge when the partition is placed R0. The two 2P SRAMs face each other on the south edge, the lower one MX and the upper one R0, with the CCDF update in a channel of about 100 um between their pin edges. The pair is centred, so the channel is open at both ends. With the pair in the south-east corner the channel was open only to the west, and global routing overflowed where read-data and clock nets from the channel to the logic north of the SRAMs were routed straight across the upper SRAM (run p04). The 1P 256x32 sits above the west end of the pair, MX, with its pins facing the logic, and leaves the ground east of it free down to the channel's east end. The FIR, the input and output registers and the channel registers sit at the pin window, and the pulse detector between it and the pulse-histogram SRAM.

**Top.** The die is 1.2 tall per 1 wide. The partitions stand in two rows and two columns. The south partitions are placed R0 with the pin edge north and the north partitions MX with the pin edge south, so every partition faces the band between the rows through the same pin plan. The pin window is at the west end, so the west partitions receive samples within a few tens of microns of the west pins, and the east ones about 1.1 mm away.

- The band holds all top logic and both descriptor SRAMs. The SRAMs sit in its east part with their pins facing the merge logic, and block no pin window and no path between the channel mouth, the west pins and the east pins. Input registers sit at the west pins, output registers at the east pins, and the APB bridge, registers and clock root under the channel mouth.
- The only channels between partitions are the two vertical ones between the columns, each at most 50 um wide and plain (routing, repeaters and the clock trunks only). A soft placement blockage over each keeps the placer's cells out while repair may still put buffers there, and the floorplan check fails on any other cell found in them, physical cells aside.
- A north strip of 60.48 um (16 rows) runs along the north edge above the north partitions. The APB, scan, clock and reset pins (about 100) spread along it at two-track spacing and gather on Metal3 and Metal5 into the channel, which carries them to the band on Metal2 and Metal4. The 50 um channel mouth alone has only about 104 Metal2 tracks, which is why the pins are not placed in the mouth itself (design review R9), and why the top has at most six scan chains. The strip also holds the port buffers and the APB bridge registers at the pins. The plan gave it about 40 um (11 rows), which served while logic could stand in the channel mouth. Once the channels were kept plain, those cells packed the 11 rows under the pin window and global route overflowed there (54 overflows over the north-east partition's corner, run t06), and 16 rows route with none.
- The die is 2 x partition width + 50 um wide and 1.2 times that tall. With the estimate above that is about 2,430 x 2,916 um, which leaves a band of about 640 um under the north strip (582 um on the frozen outline).

**Layers.** Partition signals use Metal1 to Metal5, the partition grid Metal5 and TopMetal1, and its supply pins are on TopMetal1. The SRAM supply pins (Metal4 columns) are crossed by Metal5 stripes in a macro grid inside the partition. Top signals use Metal1 to Metal5 and the top grid TopMetal1 and TopMetal2, which joins the partitions' TopMetal1 pins from TopMetal2. Over the descriptor SRAMs, TopMetal1 straps join their Metal4 supply columns by via stacks with Metal5 landing pads only, so top power stays off Metal5 and Metal5 stays free for signals across the SRAMs (design review R10).

**IR drop** is shared between the levels: at most 1.5% inside the partition and 1.5% at the top, each per rail, 3% in all.

Clock tree
----------

One tree runs from ``clk`` at the channel mouth, balanced to the partitions' ``clk`` pins with each partition's own insertion delay from its timing view. The balance is made on placement estimates when the tree is built and again on global-route parasitics, since the long trunks to the four pins read differently once routed (0.28 ns of spread between the partitions' registers after routing in run so02, 0.16 ns in so03). SRAM clock pins hang on the register tree rather than on a separate macro tree. The partition's tree respects the kit's fanout limit of 8.

Partition budgets
-----------------

The partition is timed on its own against a budget at every pin, and the top is implemented against the same budget, so that either level can change without the other. Budgets are fractions of the period counted from the mean clock arrival at the partition's registers. The top gets 45% of the period to bring an input to the pin, and the partition 35% to bring an output from its register to the pin. The rest of each path belongs to the partition inside (inputs) or to the top's wire (outputs). The worst case is a west partition's trace output, which crosses about 2 mm to the east pins. Every hold figure is 0: an input may change as soon as the partition's registers are clocked, and an output may change at that moment too. The budget file (``constraints/ppm_channel_budget.tcl``) gives each port's figure with its reason, and both partition SDCs source it.

The top's flow does not read the partition's own timing view. It reads a budgeted view written from it, in which each input's setup and hold and each output's clock-to-pin delay are the budget's figures. The slow view carries the setup side of each budget and the fast view the hold side. Placement, clock-tree and route repair at the top then hold every pin of all four instances to its budget. The top's required time at an input is the budget point itself, and the flow's own setup and hold margins come on top of it. Sign-off of the top reads the partition's own views, and flat timing across both levels checks every budget at all four instances.

Most inputs are launched by top registers (the station registers, the register block and the channel reset stage). The chain input ``scan_in[0]`` comes from the tester's ``scan_in`` port through top repeaters, and ``scan_in[1]`` from the same partition's ``scan_out[0]`` across the top. In func mode the chain ports carry nothing the design uses, since ``scan_en`` is low and each scan flop takes its functional input. They keep the data budgets in both modes all the same, so no exception is needed and the top's routes to them are held to the same split. ``scan_en`` and ``test_mode`` come straight from the top's ports and are constants in every mode (case analysis), so no path starts at them. ``test_mode`` selects the partition's reset: low, ``rst_n`` passes the partition's reset stage; high, it reaches every register directly, and in that mode ``rst_n`` comes from the top's ``rst_n`` port.

The table gives, for each port group, the worst figure over its pins at each placed instance in ``func`` mode, from flat timing on sign-off's extracted parasitics at slow (latest arrival) and at both corners (earliest arrival). Every pin of the four instances meets both sides of its budget in both modes. In ``shift`` the same split holds at the 40 ns shift period. The latest pins there are ``rst_n`` at 35.0% and the chain inputs at 28.4%, both of which enter the top at its ports with the tester's quarter of the period (flat timing excerpts of run so05 in ``runs/``).

.. Generated by scripts/budget_table.py from flat timing's budget excerpt of run so05; each cell gives the latest arrival in % of the period and the earliest arrival in ns.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget
     - Driven from or to
     - ``u_channel0`` (so05)
     - ``u_channel1`` (so05)
     - ``u_channel2`` (so05)
     - ``u_channel3`` (so05)
   * - Sample stream
     - input by 45%, hold from 0
     - station registers in the band; the route to the pin window
     - 18.6% / +0.131 ns
     - 21.0% / +0.123 ns
     - 19.2% / +0.180 ns
     - 21.2% / +0.118 ns
   * - Reset
     - input by 45%, hold from 0
     - channel reset stage at the channel mouth (func), rst_n port (test)
     - 21.2% / +0.426 ns
     - 11.5% / +0.208 ns
     - 18.6% / +0.347 ns
     - 9.7% / +0.160 ns
   * - Register requests
     - input by 45%, hold from 0
     - register block under the channel mouth
     - 24.8% / +0.349 ns
     - 26.2% / +0.146 ns
     - 20.2% / +0.133 ns
     - 25.7% / +0.131 ns
   * - Chain inputs
     - input by 45%, hold from 0
     - tester's scan_in port, or the partition's own scan_out[0] across the top
     - 37.6% / +0.262 ns
     - 41.5% / +0.296 ns
     - 33.9% / +0.150 ns
     - 40.8% / +0.248 ns
   * - Trace
     - output at the pin by 35%, hold from 0
     - the top's longest wire, to the east pins
     - 17.0% / +0.140 ns
     - 14.1% / +0.170 ns
     - 17.3% / +0.158 ns
     - 15.1% / +0.165 ns
   * - Pulses
     - output at the pin by 35%, hold from 0
     - across the band to the capture buffers
     - 29.8% / +0.306 ns
     - 19.1% / +0.208 ns
     - 29.4% / +0.269 ns
     - 19.6% / +0.214 ns
   * - Register answers and idle
     - output at the pin by 35%, hold from 0
     - register block under the channel mouth
     - 21.5% / +0.189 ns
     - 22.2% / +0.240 ns
     - 23.9% / +0.217 ns
     - 19.2% / +0.217 ns
   * - Chain outputs
     - output at the pin by 35%, hold from 0
     - the next chain input or the top's chain
     - constant in this mode
     - constant in this mode
     - constant in this mode
     - constant in this mode

Scan
----

Full scan at both levels, chains stitched by location. The partition has two chains on ``scan_in[1:0]`` and ``scan_out[1:0]``. The top has six: chains 0 to 3 pass through both chains of partition 0 to 3 and go on through the top ``clk`` registers nearest that partition's ``scan_out`` pin, chain 4 holds the top's other ``clk`` registers, and chain 5 the ``pclk`` registers, which are few. The five ``clk`` chains are balanced (1,764 or 1,765 registers each with 1,679 in each partition, 1,774 each in release 1.1, and 1,838 (chains 0 to 3) and 1,837 (chain 4) with 1,695 in each partition in release 1.4, so a full load takes 1,838 shift cycles there; releases 1.2 and 1.3 were stitched with release 1.0's partition length and hold 1,742 and 1,774); the ``pclk`` chain holds all ``pclk`` registers, 92, and 97 in release 1.4, since no chain mixes clocks. No chain ends on a synchronizer's first stage. Clock gates are sg13g2_slgcp_1 behind the project's wrapper, with the test enable on ``scan_en``. ``test_mode`` makes every reset come from its pin.

Verification
------------

Partition bench
~~~~~~~~~~~~~~~

The partition is verified alone by ``tb/ppm_channel_tb.sv``, which drives ``ppm_channel`` at its own ports and is the bench of the partition's sign-off. The top's bench (``tb/cygnus_ppm_tb.sv``) remains the bench of the top level, where it tests the four copies in place. The partition bench judges the ports against the interface note (*Channel partition ports*, *Partition behaviour at its ports*).

The bench runs the channel model of the reference model slot by slot at the partition's pins. Two things that only the partition shows are added to it: a rising ``acq_active`` starts a new acquisition for qualification, and the queue holds two pulses. In every cycle the bench checks:

- ``trace_valid`` and ``trace_data`` 6 cycles after each slot, and the held trace in between;
- each ``pulse_valid`` exactly 25 cycles after its pulse entered the model's engine, with every field and the age, and ``pulse_data`` held in between;
- ``cfg_ack`` exactly 4 cycles after each request and at no other time, and ``cfg_rdata`` held between answers;
- ``chan_idle`` against the idle rule of the interface note;
- every output at its reset value a quarter cycle after ``rst_n`` falls and in every cycle while it is low.

Register answers are compared with the model, and counters with the model's count in the cycle in which the partition samples them. Most runs end with a readout of all 1,280 histogram words. The request inputs carry random values while ``cfg_sel`` is 0, and ``sample_data`` carries random values in slots without a sample and in its two unused bits.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``+test=workload``
     - Random traffic: quiet runs, pulses of 1 to 40 samples, runs with ``sample_valid`` low, gate and acquisition edges. Other thresholds, offset and shifts; random coefficients and both FIR clamps
   * - ``+test=registers``
     - Reset values; every writable bit read back; coefficient words at and above ``FIR_TAPS``; all 4,096 words read with full histograms; every read-only, unmapped and ``cfg_addr[11]`` word written while the partition counts; the configuration and ``CLEAR`` words with bit 11 set; counters and status read while counting
   * - ``+test=gate``
     - A signal already high when the gate opens; the gate closing on a slot without a sample; gaps inside a pulse; the acquisition ending inside a pulse; a gate outside an acquisition; one-slot gates; ``THRESH_LOW`` above ``THRESH_HIGH``; sparse samples with frequent gate and acquisition edges
   * - ``+test=queue``
     - The sequence of design review R1, with no qualified pulse lost; 8-sample pulses in acquisitions 9 slots apart, which fill the queue's second entry and drop a qualified pulse; short acquisitions at random
   * - ``+test=fit``
     - Pulses of 5,000 and 66,000 samples (the 4,095-sample fit and the width limit); rising, falling and spiked tops; every shift setting, with bins clamped at both ends
   * - ``+test=clear``
     - ``CLEAR`` after traffic; status and counters during the sweep; a second ``CLEAR`` that restarts it; traffic from the first idle cycle after it
   * - ``+test=reset``
     - ``rst_n`` asserted in ten phases (idle, acquiring, pulse open, fit running, pulses queued, histogram writes, readout outstanding, clear sweep, the cycle of ``pulse_valid``, the cycle of ``cfg_ack``), with requests and random slots while it is low and in the cycle it rises, and a request in the next cycle; reset values, sweep and readout after each; one reset in test mode
   * - ``+test=counts``
     - 610,000 slots of one-sample pulses, seven in eight dropped at a busy engine, so that ``DROPPED`` passes 2^18; every code counts in CCDF bin 0, which passes 2^19

**Long counts.** ``DROPPED`` bit 18 needs 262,144 dropped pulses. A pulse takes two slots at least and the engine admits one every 16 slots, so the fastest sequence drops seven pulses in 16 slots and needs about 600,000 slots. The counts run reaches it by running that long, not by a preload, because the sign-off bench may not reach inside the design and the netlists it also runs have no hierarchy to reach. A CCDF count grows by one per gated slot, so bit 23 of a bin needs 8,388,608 gated slots. At the counts run's rate under sign-off's simulator (617,000 cycles in 1.1 s) that is about 16 s, eight times the rest of the bench together and 40% of its 40 s limit, which the gate-level and mutant runs repeat. We do not run it, and its mutant survives.

**Results.** Measured with ``signoff run signoff/ppm_channel.toml --only design,bench,coverage,mutants`` on this bench; the earlier figures are those of sign-off run so03 with the top's bench around ``u_channel0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition bench
     - Top's bench (so03)
   * - Bench, all runs, RTL simulation
     - 1.9 s
     -
   * - Lines covered
     - 100%
     - about 99%
   * - Branches covered
     - 99.7%
     - about 98%
   * - Mutants caught (bar 26)
     - 29 of 30
     - 23 of 30
   * - Control mutants caught (bar 14)
     - 16 of 20
     - 15 of 20

The branch not taken is the saturation of a pulse-histogram count, which needs 2^32 pulses.

The surviving mutants and why no test at the ports catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``ppm_ccdf``: carry into count bit 23 (``&current[22:0]`` stuck at 0)
     - Needs 2^23 counts in one bin; not run (see *Long counts*).
   * - ``ppm_pulse_hist``: ``clear_addr[8]`` inverted in ``clear_hist``
     - Moves the pulse-histogram part of a sweep from its first 256 cycles to its last 256. During a sweep that port would be used only by a fitted pulse or a readout, and neither occurs: no slot is gated during a sweep, the pipeline is empty when one starts (``CLEAR`` needs ``chan_idle``, and reset empties it), and readout needs ``chan_idle``. Every word is still cleared once.
   * - ``ppm_fir``: ``product_gated`` never reset
     - It loads ``in_gated``, which is reset, at every clock edge, and ``rst_n`` is low at one rising edge at least, so it is 0 from that edge on as with its reset. Before that edge it reaches only ``chan_idle``, which is held in reset.
   * - ``ppm_pulse_hist``: ``busy`` never reset
     - A sequence cut by reset runs its eight steps again afterwards, but only in the first eight cycles of the sweep that follows every reset, where the sweep's writes take the port and ``chan_idle`` is 0 anyway. It then stops in the state that reset gives.
   * - ``ppm_ccdf``: ``read_request`` stuck at 1 in the upper SRAM's read enable
     - Adds reads of the upper CCDF SRAM at the last counted bin while the held register address has bit 9 set. Each such word reaches the SRAM data register one cycle after the only cycles in which an update or a readout uses it, so no output changes.

The queue's second entry, which no input at the top can fill (*Pulses*), is filled at the partition's ports by ``+test=queue``, because a one-slot drop of ``acq_active`` restarts qualification there.

Known weaknesses
~~~~~~~~~~~~~~~~

**Hold padding on the pulse-histogram increment.** The partition's worst setup path at sign-off (run so05, +0.261 ns at slow) runs from the pulse-histogram count register ``count[0]`` through the 32-bit saturating increment to ``A_DIN[30]`` of the pulse-histogram SRAM. Three hold-delay cells (sg13g2_dlygate4sd3_1) on it add 2.07 ns at slow. The flow's hold repair inserted them at the clock-tree stage to meet the SRAM's input hold time, which is 0.64 to 0.84 ns at slow on these paths. The table gives the hold slack of the check each one serves with the cell and with its delay set to zero (hold study h01, on sign-off's extraction of so05).

.. list-table::
   :header-rows: 1

   * - Cell
     - Place and delay on the path (slow)
     - Hold check
     - Slow, with / without
     - Fast, with / without
   * - ``hold5406``
     - output of ``count[0]``, 0.74 ns
     - ``A_DIN[0]`` (also bits 1, 2 and 4)
     - +0.542 / -0.125 ns
     - +0.183 / -0.098 ns
   * - ``hold5389``
     - carry into bits 30 and 31, 0.65 ns
     - none left (``A_DIN[30]`` shown)
     - +0.891 / +0.891 ns
     - +0.259 / +0.259 ns
   * - ``hold5387``
     - at the ``A_DIN[30]`` pin, 0.68 ns
     - ``A_DIN[30]``, short path from ``count[31]``
     - +0.891 / +0.308 ns
     - +0.259 / +0.017 ns

Only ``hold5406`` fixes a sign-off miss, and it fixes it at both corners. ``hold5387`` keeps the flow's 0.05 ns margin at fast, and ``hold5389`` has become redundant behind the cells at the register outputs. ``hold5406`` sits after the branches of ``count[0]`` to the scan chain and to the register readout. It delays all four of its loads by about 0.74 ns at slow, and these are all in the increment: the carry chain into all 32 bits and the logic of bits 0 to 2. The three cells are not alone. Of the partition's 217 delay cells, 70 lie in the write-data cone of this SRAM, and 31 of the 32 count bits carry one at the register output. Without the three, ``A_DIN[30]`` would have +1.149 ns, but the partition only +0.334 ns, set by ``A_DIN[8]`` through three other delay cells.

A later speed grade would meet this path first. Hold does not depend on the period, so the padding stays the same at a faster clock, and at slow the partition reaches zero slack at a period of 8.07 ns (about 124 MHz). The fix is to pad only the short paths after they branch from the carry chain, such as a count bit into its own bit's logic and ``count[31]`` into the saturation term. The other fix is to register the write data, so that the padding sits on a register-to-pin path with most of a cycle to spare. That changes the histogram schedule in the RTL. With every delay cell of the cone at zero delay, which bounds the gain since hold then fails, the increment keeps at least +1.86 ns at slow. The partition's limit then moves to the CCDF forwarding loop at +0.384 ns (about 126 MHz), which a faster grade would also have to improve.
