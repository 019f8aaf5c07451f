lg01: descriptor stamp of a pulse longer than 2^25 cycles
==========================================================

``scripts/long_pulse.sh`` builds ``tb/cygnus_ppm_long_pulse_tb.sv`` (a file of the repair's patch) with the top's RTL in Verilator (``--binary --timing``, one simulation thread, the kit's SRAM models and the project's clock-gate model) and runs it at 7.5 ns ``clk``. The bench writes ``GATE_DELAY`` = 0, ``GATE_WIDTH`` = 0xFFFFFF and ``TRIG_HOLDOFF`` = 0, starts an acquisition, and from slot T on drives ``trigger`` = 1 and a valid sample of dB code 600 (above ``THRESH_HIGH``) on every lane in every slot, so that chained windows keep the gate open and one pulse open in every channel. It reads ``TRIG_TIME`` after the triggers at T, T + 0xFFFFFF and T + 2 x 0xFFFFFF, writes ``STOP`` 2^25 + 6,000 cycles after T, drains the four descriptors with the receiver stalling one cycle in four, and checks every field. A short pulse follows with the counter past 2^25. A run takes about 30 s to build and 190 to 270 s to run.

Result
------

=====================  ====================  ====================
                       release 1.3           release 1.4
=====================  ====================  ====================
``TRIG_TIME`` at T     728                   728
at T + 0xFFFFFF        16,777,943            16,777,943
at T + 2 x 0xFFFFFF    33,555,158            33,555,158
long pulse stamps      33,555,160 (x4)       728 (x4)
short pulse stamps     33,561,592 (x4)       33,561,592 (x4)
verdict                FAIL, 4 errors        PASS
=====================  ====================  ====================

On release 1.3 every long-pulse descriptor is exactly 33,554,432 (2^25) cycles late and every other field is right: width 65535, top 600, droop 0. On release 1.4 the four stamps equal the first trigger's stamp, which is the pulse's first sample.

With ``LONG_PULSE_EXPECT=fault`` the script passes only when all four stamps are exactly 2^25 cycles late and no other error is printed; CI runs it so on release 1.3. It fails on a missing source folder, a missing Verilator (both seen here), a build error, a crash, a time-out (900 s) and a run without a verdict.

The first version of the bench took a beat only when ``desc_ready``, as set at the previous falling edge, was high. It missed a first beat that moved in the cycle in which ``desc_ready`` rose, which the repaired top's timing showed; the bench now decides each beat with the ``desc_ready`` that the edge samples. The fault on release 1.3 was seen with both versions.
