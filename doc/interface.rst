Cygnus-PPM interface
====================

This note gives what is seen at the ports and registers of the top level (``cygnus_ppm``) and of the channel partition (``ppm_channel``). It is written to verify from. Times are counted in cycles of ``clk`` (8.333 ns) unless a ``pclk`` cycle (20 ns) is named. A *slot* is one ``clk`` cycle at the sample port, whether or not ``sample_valid`` is high in it.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Sample clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low
   * - ``sample_valid``
     - in
     - 1
     - ``clk``
     - The four lanes of ``sample_data`` hold samples in this slot
   * - ``sample_data``
     - in
     - 64
     - ``clk``
     - Lane k (channel k) in bits 16k+15:16k. Each lane is a 14-bit unsigned envelope sample in bits 13:0; bits 15:14 are ignored
   * - ``trigger``
     - in
     - 1
     - ``clk``
     - Trigger strobe, sampled in every slot
   * - ``trace_valid``
     - out
     - 1
     - ``clk``
     - The four lanes of ``trace_data`` hold corrected samples
   * - ``trace_data``
     - out
     - 64
     - ``clk``
     - Lane k is channel k's FIR output, 16-bit unsigned
   * - ``desc_valid``
     - out
     - 1
     - ``clk``
     - A descriptor beat is offered
   * - ``desc_data``
     - out
     - 64
     - ``clk``
     - Descriptor beat
   * - ``desc_last``
     - out
     - 1
     - ``clk``
     - The beat is the second (last) of its descriptor
   * - ``desc_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the beat in this cycle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     -
     - Scan chains. ``scan_out`` is 0 while ``scan_en`` is 0

Channel partition ports
-----------------------

All signal ports are synchronous to ``clk``. Inputs are registered at the partition's pins and outputs leave registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, released synchronously by the top
   * - ``sample_valid``, ``sample_data``, ``sample_gate``, ``acq_active``
     - in
     - 1, 16, 1, 1
     - One slot of the sample stream: valid flag, sample (bits 13:0 used), gate and acquisition flag of that slot
   * - ``trace_valid``, ``trace_data``
     - out
     - 1, 16
     - Corrected sample, a fixed 6 cycles after the slot enters the partition pins
   * - ``pulse_valid``, ``pulse_data``
     - out
     - 1, 74
     - One beat for each fitted pulse, never stalled (fields below)
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - Register request; ``cfg_addr`` is a word address
   * - ``cfg_rdata``, ``cfg_ack``
     - out
     - 32, 1
     - Register response
   * - ``chan_idle``
     - out
     - 1
     - No work in progress (see *Idle*)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - Scan; the partition's two chains

``pulse_data`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 73
     - ``qualified``
     - The pulse met the qualification rule
   * - 72:57
     - ``width``
     - Gated samples in the pulse, saturating at 65535
   * - 56:47
     - ``top``
     - Top level, dB code
   * - 46:35
     - ``droop``
     - Droop, dB code, two's complement
   * - 34:25
     - ``overshoot``
     - Peak minus top, dB code
   * - 24:0
     - ``age``
     - Bits 24:0 of the cycles from the slot in which the pulse's first sample was at the partition's sample pins to the cycle in which ``pulse_valid`` is high

The age is 48 bits in release 1.4. In the cycle before ``pulse_valid``, ``pulse_data[22:0]`` carries its bits 47:25 and bits 73:23 hold; in every other cycle without ``pulse_valid``, ``pulse_data`` holds. In releases 1.0 to 1.3 the age is 25 bits and ``pulse_data`` holds in every cycle without ``pulse_valid``.

Inside the partition a slot counts as gated only when ``sample_gate`` and ``acq_active`` are both 1; the top never opens the gate outside an acquisition.

Register request on ``cfg_*``: the top raises ``cfg_sel`` for one cycle with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid in that cycle. The partition answers with ``cfg_ack`` high for exactly one cycle, 4 cycles later (``cfg_sel`` in cycle c, ``cfg_ack`` in cycle c + 4), with ``cfg_rdata`` valid in that cycle (0 after a write). ``cfg_rdata`` then holds until the next answer. Only one request is outstanding, so the next ``cfg_sel`` comes after ``cfg_ack``. While ``cfg_sel`` is 0 the other request inputs are ignored. The partition acknowledges every address and refuses nothing; the top decides which accesses are refused. The top may request all four partitions in the same cycle.

Partition behaviour at its ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is delivered as a hardened block of its own, so its behaviour is given here for every sequence its ports allow, not only for what the top sends. Cycle t below is the cycle in which a slot is at the partition's pins. The partition's own testbench checks every statement of this section.

**Trace and pulses.** ``trace_valid`` in cycle t + 6 equals ``sample_valid`` of slot t, and ``trace_data`` holds the last corrected sample while ``trace_valid`` is 0. A pulse enters the fit engine in its end slot when the engine is free and the queue empty, else in the slot in which the engine takes it from the queue. ``pulse_valid`` is high exactly 25 cycles after the slot in which the pulse entered the engine. ``pulse_data`` holds the last pulse's fields until the next ``pulse_valid``, but for bits 22:0 in the cycle before it in release 1.4 (see the fields above).

**Acquisitions and the queue.** At the partition an acquisition is a run of slots with ``acq_active`` 1, and qualification starts afresh in each one. A single slot with ``acq_active`` 0 therefore ends an open pulse and lets the next pulse qualify on its 8 samples alone. The queue holds two pulses. A qualified pulse that ends while the engine is busy and both entries are taken is dropped and counted in ``DROPPED``. The density rule keeps the queue from filling as long as ``acq_active`` rises only while the partition is idle, which the top ensures, because it accepts ``START`` only while every ``chan_idle`` is 1 and no acquisition runs. Without that, 8-sample pulses in acquisitions 9 slots apart, each ended by the slot with ``acq_active`` 0, fill the queue: from an idle engine the fourth pulse takes the second entry and the sixth is dropped.

**Registers.** The word map is that of the channel registers under *Registers*, with ``cfg_addr`` as the word address, and one more word:

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Function
   * - 0x014
     - ``CLEAR``
     - W
     -
     - Writing 1 to bit 0 starts a clear sweep and zeroes the counters. Reads 0

- Every word not in the map reads 0 and ignores writes. This includes every word with ``cfg_addr[11]`` = 1 (0x800 to 0xFFF), which are not aliases of the words below 0x800.
- A write to a read-only word (``CHAN_STATUS``, the counters, ``PULSE_HIST``, ``CCDF``) is acknowledged, answers 0 and changes nothing. This holds at any time, also while the partition counts.
- Counters and ``CHAN_STATUS`` are sampled in cycle c + 2 for a request in cycle c. A gated slot t is counted in ``GATED_SAMPLES`` from cycle t + 9, a pulse dropped in its end slot t in ``DROPPED`` from cycle t + 10, and a fitted pulse in ``PULSES`` from the cycle after its ``pulse_valid``.
- A write to ``COEF*``, ``THRESH``, ``CCDF_OFFSET`` or ``HIST_SHIFT`` with ``cfg_sel`` in cycle c is in use from cycle c + 2: the coefficients for slots at the pins from cycle c + 1 on, the thresholds and the offset for slots from cycle c - 6 on, and the shifts for every pulse whose ``pulse_valid`` comes in cycle c + 2 or later.
- ``CHAN_STATUS`` bit 0 is ``chan_idle`` in cycle c + 2 and bit 1 is set while a sweep runs. Bit 2 is set while the detector holds a pulse open, which for a pulse with its first sample in slot s and end slot e is from cycle s + 9 to cycle e + 8.

**Readout and clear.** The partition does not check the conditions below, and the top keeps them:

- ``PULSE_HIST`` and ``CCDF`` are read only when ``chan_idle`` is 1 in cycle c of ``cfg_sel``. At another time the answer can be wrong and a count being updated can be lost. A gated valid slot at the pins in cycle c - 1 or c is not yet in the answer, and is still counted.
- ``CLEAR`` is written only when ``chan_idle`` is 1 or during a sweep. For a write in cycle c the sweep runs from cycle c + 2 to c + 513, and ``chan_idle`` is 0 from cycle c + 3 to c + 514. A second ``CLEAR`` during a sweep starts it again. Other registers may be read and written during a sweep.
- No slot is gated while a sweep runs, after ``CLEAR`` or after reset, because the sweep holds the SRAM write ports and the counts of such slots would be lost. The top keeps the gate closed then, since no acquisition runs during a sweep.

**Idle.** ``chan_idle`` in cycle c shows the partition's state in cycle c - 1. It is 0 in cycle c exactly when any of the following holds:

- a gated valid slot was at the pins in a cycle from c - 12 to c - 2;
- a pulse is open after slot c - 10, or ended in slot c - 10;
- a pulse waits in the queue after slot c - 11;
- a pulse entered the engine in a slot from c - 34 to c - 10 (fit, ``pulse_valid`` and the four histogram writes);
- a clear sweep runs as above, or the partition is in reset or in the sweep that follows it.

**Reset.** ``rst_n`` may fall at any time, also between clock edges. It is low at one rising edge of ``clk`` at least and rises between two rising edges. Let r be the cycle in which it rises.

- All outputs take their reset values as soon as ``rst_n`` falls, before the next clock edge: ``trace_valid``, ``pulse_valid``, ``cfg_ack`` and ``chan_idle`` are 0, and ``trace_data``, ``pulse_data`` and ``cfg_rdata`` are 0.
- Every input is ignored while ``rst_n`` is 0 and in cycle r. Inputs are taken from cycle r + 1 on. A request that is outstanding when ``rst_n`` falls, or made while it is 0 or in cycle r, is never answered.
- Registers return to their reset values and counters to 0. The sweep follows: ``CHAN_STATUS`` reads 0x2 up to cycle r + 512 and ``chan_idle`` is 0 up to cycle r + 513, and ``chan_idle`` is 1 from cycle r + 514 when no slot is gated. Every histogram word then reads 0.
- With ``test_mode`` at 1, ``rst_n`` reaches every register directly. Inputs are then taken from cycle r on, and the sweep ends one cycle earlier.

Signal processing
-----------------

Each lane is processed by its channel. The processing below is exact: the reference model repeats it bit for bit.

**FIR.** Let x(n) be the 14-bit sample of the n-th valid slot and c(k) the signed 16-bit coefficient k. With K = ``FIR_TAPS``,

   y(n) = clamp( floor( (sum over k < K of c(k) x(n-k) + 8192) / 16384 ), 0, 65535 )

Samples before the first valid slot after reset are 0. The delay line moves only on valid slots. ``trace_data`` lane k carries y(n) for every valid slot. While ``trace_valid`` is low the lane holds the last corrected sample.

**dB code.** From the 16-bit value y the converter forms a 10-bit code d, in 1/16 dB of 10 log10(y):

- y = 0 gives d = 0.
- e is the position of the leading one (0 to 15); m = y shifted left by 15 - e, so bit 15 of m is 1; f = m[14:0]; i = f[14:10]; r = f[9:0].
- L(k) = round(4096 log2(1 + k/32)) for k = 0 to 32: 0, 182, 358, 530, 696, 858, 1016, 1169, 1319, 1465, 1607, 1746, 1882, 2015, 2145, 2272, 2396, 2518, 2637, 2754, 2869, 2982, 3092, 3200, 3307, 3412, 3514, 3615, 3715, 3812, 3908, 4003, 4096.
- g = 4096 e + L(i) + floor( (L(i+1) - L(i)) r / 1024 ).
- d = floor( (771 g + 32768) / 65536 ).

**CCDF.** For every gated slot (``sample_valid`` and gate both 1) bin b = clamp(d - ``CCDF_OFFSET``, 0, 1023) is incremented. Counts saturate at 2^32 - 1. Counts are not lost or doubled whatever the sequence of bins.

**Pulses.** Pulses are found in gated slots with two thresholds, ``THRESH_HIGH`` and ``THRESH_LOW`` (codes):

- With no pulse open, a gated valid slot with d >= ``THRESH_HIGH`` starts a pulse. The slot is the pulse's first sample. This also holds for the first gated slot after the gate opens, so a signal that is already high when the gate opens starts a pulse there.
- While a pulse is open, each gated valid slot with d >= ``THRESH_LOW`` is added to it. The pulse ends at the first gated valid slot with d < ``THRESH_LOW`` (which is not part of it), or at the first slot whose gate is 0, whether or not that slot is valid. Slots that are not valid add nothing and end nothing. A pulse therefore never outlives the gate or the acquisition.
- The slot at which a pulse ends is its *end slot*. The end slot cannot start a new pulse.

A pulse is *qualified* when it has at least 8 samples and its first sample comes at least 16 valid slots (gated or not) after the first sample of the previous qualified pulse of the same acquisition (the first pulse of an acquisition needs only the 8 samples). Qualified pulses are never dropped. This is the reading of the pulse-density rule that the design guarantees; any pulse that the rule asks to be counted is qualified under it.

**Fit.** Over the first Nf = min(N, 4095) samples y(0) .. y(Nf-1) (codes) of a pulse of N samples, with S0 = sum y(i) and S1 = sum i y(i):

- ``top`` = floor( (2 S0 + Nf) / (2 Nf) )
- ``droop`` = (6 (Nf - 1) S0 - 12 S1) / (Nf (Nf + 1)), the quotient truncated toward zero, then clamped to -2048 .. 2047. It is the first minus the last value of the least-squares line, so a falling top gives a positive droop.
- ``overshoot`` = P - ``top``, where P is the largest code over all N samples.
- ``width`` = min(N, 65535).

**Fit engine and queue.** The engine takes one pulse at a time and holds it for exactly 16 slots; a pulse that enters in slot t leaves it free in slot t + 16. In each slot, first the head of the two-entry queue enters a free engine. Then, if a pulse ends in that slot:

- it enters the engine at once if the engine is free and the queue is empty;
- else, if qualified, it joins the queue;
- else it is dropped and counted in ``DROPPED``. (A qualified pulse that found the queue full would be dropped and counted too. Through the top the density rule makes that impossible, since ``START`` needs every channel idle; see *Acquisitions and the queue* for the partition on its own.)

Every pulse that enters the engine is fitted, counted in the histograms and gives one descriptor. Pulses leave a channel in the order they entered the engine.

**Pulse histograms.** Each fitted pulse adds one count to a bin of each of four 64-bin histograms (counts saturate at 2^32 - 1). With the shifts of ``HIST_SHIFT``:

.. list-table::
   :header-rows: 1

   * - Histogram
     - Index h
     - Bin
   * - top
     - 0
     - min(top >> top_shift, 63)
   * - droop
     - 1
     - clamp((droop >> droop_shift) + 32, 0, 63), arithmetic shift
   * - overshoot
     - 2
     - min(overshoot >> overshoot_shift, 63)
   * - width
     - 3
     - min(width >> width_shift, 63)

Gate and trigger
----------------

A trigger is a slot in which ``trigger`` is 1. While an acquisition runs and the gate generator is idle, a trigger in slot t is accepted: the gate is open in slots t + D to t + D + W - 1, with D = ``GATE_DELAY`` and W = ``GATE_WIDTH``, and the generator is busy from slot t to slot t + max(D + W, H, 1) - 1, with H = ``TRIG_HOLDOFF``. D, W and H are taken as they stand in slot t, except that a width written while the window runs applies at once, as stated under *Registers*. A trigger in a busy slot, including the last open slot, is ignored and counted in ``TRIG_IGNORED``; the first trigger after the busy span is accepted. Triggers outside an acquisition are ignored and not counted. ``STOP`` closes the gate and returns the generator to idle, holdoff included. The gate and the acquisition flag of a slot reach all four channels with the slot's samples, so every channel sees a gate edge on the same sample.

The holdoff (release 1.1) only lengthens the span in which triggers are ignored. The gate opens and closes as it did in release 1.0, and a width written while a window runs still moves that window's gate as stated under Registers. With H of 0 or 1, or with H at most D + W, the generator behaves as in release 1.0. A radar trigger line that rings after the gate closes is the case it serves: with H above D + W, triggers in slots t + D + W to t + H - 1 are ignored and counted, and a trigger in slot t + H is accepted.

Time stamps
-----------

A 48-bit counter is 0 while the ``clk`` domain is in reset and counts every cycle after. The time stamp of a slot is the counter's value in the next cycle, when the slot sits in the top's input register, so consecutive slots differ by one and no slot after reset has stamp 0. ``TRIG_TIME`` holds the stamp of the last accepted trigger, and each descriptor holds the stamp of its pulse's first sample, for a pulse of any length. One pulse seen on four lanes at once gets one stamp in all four descriptors. Releases 1.0 to 1.3 give a pulse longer than 2^25 cycles a stamp 2^25 cycles late.

Trace
-----

A slot presented at the sample port with its lanes appears on ``trace_valid`` and ``trace_data`` exactly 9 cycles later: a sample at the port in cycle n is on ``trace_data`` in cycle n + 9. The latency is the same in every lane and for every sample, and ``trace_valid`` in cycle n + 9 equals ``sample_valid`` in cycle n. Samples are never dropped, and the sample port never stalls.

Descriptors
-----------

Each fitted pulse gives one 128-bit descriptor, sent as two beats on ``desc_data`` with the usual valid/ready rule: a beat moves in a cycle where ``desc_valid`` and ``desc_ready`` are both 1, and while ``desc_valid`` is 1 and the beat has not moved, ``desc_valid``, ``desc_data`` and ``desc_last`` hold. ``desc_ready`` may be low for any time.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``desc_last``
     - Bits
     - Field
   * - 0
     - 0
     - 63
     - start marker, 1
   * - 0
     - 0
     - 62:50
     - 0
   * - 0
     - 0
     - 49:48
     - channel
   * - 0
     - 0
     - 47:0
     - time stamp of the first sample
   * - 1
     - 1
     - 63
     - start marker, 0
   * - 1
     - 1
     - 62
     - qualified
   * - 1
     - 1
     - 61:48
     - 0
   * - 1
     - 1
     - 47:32
     - width
   * - 1
     - 1
     - 31:22
     - top
   * - 1
     - 1
     - 21:10
     - droop
   * - 1
     - 1
     - 9:0
     - overshoot

A descriptor reaches the FIFO 3 to 6 cycles after its pulse's ``pulse_valid``. With ``desc_ready`` high, the drain sends one descriptor every three cycles on average, more than the densest pulse rate of the four channels together (one in four cycles). Descriptors of one channel leave in the order of that channel's pulses. Descriptors of different channels may be interleaved in any order. The FIFO holds 512 descriptors. An entry is free again from the second cycle after its last beat moves. When a new descriptor finds it full, the new descriptor is dropped and counted in ``DESC_DROPPED``; nothing already in the FIFO is lost. When the FIFO is empty ``desc_valid`` is 0.

A ``clk`` reset drops ``desc_valid`` at once, also between the two beats of a descriptor, and empties the FIFO. A receiver that sees a beat with the start marker while it expects a second beat discards the orphan first beat. ``desc_ready`` is ignored while the ``clk`` domain is in reset.

Registers
---------

The APB port is the usual APB3 slave. A transfer starts on the first ``pclk`` edge at which ``apb_psel`` is 1 while the bridge is idle, whether ``apb_penable`` is already 1 or not, and ends in the cycle where ``apb_pready`` is 1. ``apb_pready`` is low in every other cycle. Counted from the cycle before its start edge to the cycle in which ``apb_pready`` is 1, a transfer that meets no reset takes 6 ``pclk`` cycles for a top register or a refused access, and 8 for a channel word and for ``CLEAR``, at ``clk`` 8.333 ns and at 7.5 ns. In releases 1.2 and 1.3, which run ``clk`` at 7.5 ns, a channel word or ``CLEAR`` can take 7 cycles when ``pclk`` is not locked to ``clk``, since its answer arrives close to a ``pclk`` edge there (3 of 240 such transfers in the run ln01 of release 1.3). ``apb_prdata`` and ``apb_pslverr`` are 0 whenever ``apb_pready`` is 0. Addresses are byte addresses; every register is 32 bits wide.

A transfer ends with ``apb_pslverr`` = 1, and has no effect, when its address is unmapped, when it writes a read-only word, when it is refused as stated below, or when the ``clk`` domain is in reset. A refused read returns 0.

Top registers (``apb_paddr[15]`` = 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``CONTROL``
     - W
     - 0
     - Commands, write 1 to act: bit 0 ``START``, bit 1 ``STOP``, bit 2 ``CLEAR``. Bits 31:3 are ignored. Reads as ``STATUS``
   * - 0x0004
     - ``STATUS``
     - R
     - 0x40
     - Bit 0 acquisition running, bits 4:1 ``chan_idle`` of channels 0 to 3, bit 5 gate open, bit 6 descriptor FIFO empty, bit 7 descriptor FIFO full
   * - 0x0008
     - ``GATE_DELAY``
     - RW
     - 0
     - D, bits 23:0
   * - 0x000C
     - ``GATE_WIDTH``
     - RW
     - 0
     - W, bits 23:0
   * - 0x0010
     - ``TRIG_TIME_LO``
     - R
     - 0
     - Stamp of the last accepted trigger, bits 31:0. Reading it loads bits 47:32 into ``TRIG_TIME_HI``
   * - 0x0014
     - ``TRIG_TIME_HI``
     - R
     - 0
     - Bits 47:32 as loaded by the last read of ``TRIG_TIME_LO``
   * - 0x0018
     - ``TRIG_ACCEPTED``
     - R
     - 0
     - Accepted triggers, saturating
   * - 0x001C
     - ``TRIG_IGNORED``
     - R
     - 0
     - Ignored triggers, saturating
   * - 0x0020
     - ``DESC_COUNT``
     - R
     - 0
     - Descriptors in the FIFO, each counted from the cycle after it is written up to the cycle after its last beat moves, so also one whose beats are being sent
   * - 0x0024
     - ``DESC_DROPPED``
     - R
     - 0
     - Descriptors dropped at a full FIFO, saturating
   * - 0x0028
     - ``TRIG_HOLDOFF``
     - RW
     - 0
     - H, bits 23:0: the shortest span in slots from an accepted trigger to the next accepted one (release 1.1; unmapped in release 1.0)

Commands:

- ``START`` starts an acquisition and clears ``TRIG_ACCEPTED``, ``TRIG_IGNORED`` and ``DESC_DROPPED``. It is refused while an acquisition runs or while any channel is not idle (so also during a clear).
- ``STOP`` ends an acquisition. Pulses and samples already inside the channels are finished. A ``STOP`` with no acquisition running has no effect.
- ``CLEAR`` zeroes the CCDF and pulse histograms and the counters of all four channels. It takes 512 cycles, during which the channels are not idle. It is refused while an acquisition runs or while any channel is not idle.
- Only one command bit may be set in one write; a write with more than one is refused. A write with none has no effect and is not refused.

The slot at which an acquisition starts or stops is not defined relative to the sample stream, but it is the same for all four channels. ``GATE_DELAY`` and ``TRIG_HOLDOFF`` written during an acquisition apply from the next accepted trigger. A new width applies at once to the running window, whose end stays where its trigger put it: the gate is open in each slot of the window from which at most W slots, that one included, remain to the window's end, with W as it stands in that slot. Tests therefore write these registers between acquisitions. ``TRIG_HOLDOFF`` is reset by the ``clk`` domain's reset, like the other top registers.

Channel registers (``apb_paddr[15]`` = 1): ``apb_paddr[14:13]`` selects the channel and ``apb_paddr[12:2]`` is the word address (``cfg_addr``; bit 11 of ``cfg_addr`` is 0).

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Function
   * - 0x000 to 0x007
     - ``COEF0`` to ``COEF7``
     - RW
     - 0x4000 for ``COEF0``, else 0
     - FIR coefficient k in bits 15:0, signed; bits 31:16 read 0. Words at and above ``FIR_TAPS`` read 0 and ignore writes
   * - 0x008
     - ``THRESH``
     - RW
     - 0x01D0_01E0
     - ``THRESH_HIGH`` in bits 9:0, ``THRESH_LOW`` in bits 25:16
   * - 0x009
     - ``CCDF_OFFSET``
     - RW
     - 0
     - Bits 9:0
   * - 0x00A
     - ``HIST_SHIFT``
     - RW
     - 0x4224
     - top_shift 3:0, droop_shift 7:4, overshoot_shift 11:8, width_shift 15:12
   * - 0x010
     - ``CHAN_STATUS``
     - R
     - 0x2 during the sweep after reset, then 0x1
     - Bit 0 idle, bit 1 clear running (the 512 sweep cycles), bit 2 pulse open
   * - 0x011
     - ``GATED_SAMPLES``
     - R
     - 0
     - Gated samples, saturating
   * - 0x012
     - ``PULSES``
     - R
     - 0
     - Pulses fitted, saturating
   * - 0x013
     - ``DROPPED``
     - R
     - 0
     - Pulses dropped by the detector, saturating
   * - 0x100 to 0x1FF
     - ``PULSE_HIST``
     - R
     -
     - Word 0x100 + 64 h + bin: count of histogram h
   * - 0x400 to 0x7FF
     - ``CCDF``
     - R
     -
     - Word 0x400 + b: count of CCDF bin b

Unused bits of every register read 0. Other words are unmapped. Reads of ``PULSE_HIST`` and ``CCDF`` (readout) are refused while an acquisition runs or while any channel is not idle. Other channel registers may be read and written at any time. A write to ``COEF*``, ``THRESH``, ``CCDF_OFFSET`` or ``HIST_SHIFT`` during an acquisition takes effect at a slot that is not defined further, which may already be inside the channel when the transfer starts, so tests write them between acquisitions.

Idle
----

A channel is idle (``chan_idle`` = 1) when no gated slot (a valid sample inside the gate, as under *CCDF*) is in its pipeline, no pulse is open, and its queue, fit engine, histogram sequencer and clear sweep are empty. After a ``STOP`` the channels become idle within about 80 cycles, and after ``CLEAR`` within 520. Readout and commands that need idle are refused, not delayed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Same CCDF bin in consecutive slots, or in slots two apart
     - Every increment counts; the forwarded count is used
   * - Readout or ``CLEAR`` during an acquisition, or before the channels are idle after ``STOP`` or after reset
     - Refused with ``apb_pslverr``; nothing changes
   * - ``START`` during ``CLEAR``
     - Refused with ``apb_pslverr``
   * - Readout during a descriptor drain
     - Allowed; the two do not share a resource
   * - ``CLEAR`` during a descriptor drain
     - Allowed; ``CLEAR`` does not touch the descriptor FIFO
   * - Descriptor FIFO full
     - The new descriptor is dropped and counted in ``DESC_DROPPED``
   * - Descriptor FIFO empty
     - ``desc_valid`` is 0
   * - Pulses of different channels ending in the same cycle
     - All are stored; order between channels is free
   * - Trigger while the generator is busy
     - Ignored and counted in ``TRIG_IGNORED``
   * - Non-qualified pulse while the engine is busy or the queue is not empty
     - Dropped and counted in ``DROPPED``
   * - APB transfer while ``clk`` is in reset
     - Ends with ``apb_pslverr`` within 4 ``pclk`` cycles of its start
   * - APB transfer pending when ``rst_n`` is asserted
     - Ends with ``apb_pslverr``; a write may or may not have taken effect. A transfer whose ``apb_pready`` is already 1 ends with that answer. In release 1.4, a transfer whose answer has already reached the ``pclk`` side, when ``rst_n`` is asserted in the cycle before the one in which ``apb_pready`` is 1, ends with that whole answer
   * - APB transfer while ``pclk`` is in reset
     - ``apb_pready`` stays 0; the transfer starts once reset ends, as ``apb_psel`` is still 1
   * - ``presetn`` asserted during a transfer
     - The transfer is abandoned; a write may or may not take effect; no later transfer repeats it
   * - ``rst_n`` asserted between the two beats of a descriptor
     - ``desc_valid`` falls at once; the orphan first beat carries the start marker

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time, asynchronously. Each must be held low for at least 4 cycles of ``pclk`` (80 ns). Each is released inside the design through a two-flop synchronizer of its own clock.

- ``rst_n`` clears the ``clk`` domain: acquisition, gate generator, counters, time stamp, descriptor FIFO and channel registers. The SRAMs are not reset. Instead each channel runs a clear sweep after reset (512 cycles, not idle), so histograms start at zero. While ``rst_n`` is active, samples are ignored, ``trace_valid`` and ``desc_valid`` are 0, and APB transfers end with ``apb_pslverr``. The ``pclk`` side stays out of reset.
- ``presetn`` clears the ``pclk`` side of the APB bridge. The ``clk`` domain runs on.
- Either reset clears both halves of the APB handshake, so no transfer is left pending and none is repeated.
- The first APB access may come in the first ``pclk`` cycle after ``presetn`` rises, and the first sample, trigger or ``desc_ready`` in the first ``clk`` cycle after ``rst_n`` rises: such an access waits for ``apb_pready`` or has no effect, and is never lost half-done.
- With r the cycle in which ``rst_n`` rises, a sample at the port in cycles r to r + 7 may or may not be taken, and samples from cycle r + 8 on are taken.
- APB transfers still end with ``apb_pslverr`` until the ``pclk`` side has seen ``rst_n`` released, up to 4 ``pclk`` cycles after ``rst_n`` rises.

Scan
----

``scan_en`` = 1 shifts every chain by one bit per clock edge; both clock ports then carry the shift clock. ``test_mode`` = 1 lets ``rst_n`` and ``presetn`` reach every register that has a reset directly (in release 1.4 all but the APB answer word and its error flag), so a reset in test mode clears both halves of the APB handshake even with ``clk`` stopped throughout. Both are 0 in functional use. Top chains 0 to 3 pass through both chains of partition 0 to 3 and then through top ``clk`` registers; chain 4 holds the top's other ``clk`` registers and chain 5 the ``pclk`` registers. Chains 0 to 4 hold 1,764 or 1,765 registers in release 1.0, 1,774 in release 1.1, 1,742 (chains 0 to 3) and 1,774 (chain 4) in releases 1.2 and 1.3, and 1,838 (chains 0 to 3) and 1,837 (chain 4) in release 1.4; chain 5 holds 92 registers, 97 in release 1.4; a full load takes as many shift cycles as the longest chain.
