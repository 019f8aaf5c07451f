ln01: APB transfer lengths at both rated clk periods
=====================================================

The top bench's ``lengths`` run (``+test=lengths``, in release 1.4's patch) holds every transfer to the interface note's length, counted from the cycle before its start edge to the cycle in which ``apb_pready`` is 1: 8 ``pclk`` cycles for a channel word or ``CLEAR`` that ends without error, 6 for every other transfer. It runs 24 rounds of back-to-back transfers, six at each of ``clk`` 8.333 and 7.5 ns with ``pclk`` at 19.9 and 20.1 ns, so that the start edges fall at every phase of ``clk``. A round reads ``STATUS``, writes and reads ``GATE_WIDTH`` and ``TRIG_HOLDOFF``, writes and reads a coefficient and ``THRESH`` of a random channel, reads its ``CHAN_STATUS``, counters and a pulse-histogram word, reads two unmapped words, writes ``STATUS``, issues ``CLEAR``, ``START``, a histogram read and a ``CLEAR`` during the acquisition (both refused), and ``STOP``, and polls ``STATUS`` until the channels are idle. The run fails if fewer than 200 transfers of either length were checked.

Commands
--------

Release 1.4: ``signoff run signoff/cygnus_ppm_133fix.toml --only bench``. The other sources ran with the same bench and model through a copy of the configuration whose design file points at them: the sources of commit 8665f57 (that commit's ``grade133fix/rtl.patch`` on release 1.3's sources), and those of releases 1.3 and 1.2 (``build/grade133lp/src``, ``build/grade133/src``, the ``lengths`` run alone).

Result
------

Release 1.4: ``lengths: 1134 transfers held to 6 pclk cycles and 240 to 8``, ``BENCH PASS``; the ten other runs pass.

Sources of 8665f57, whose access starts one ``clk`` cycle after it is accepted: the run stops at its fortieth error in its first setting, ``clk`` 8.333 ns with ``pclk`` 19.9 ns. The first errors:

::

  transfer to 0004 (write 0, pslverr 0) took 7 pclk cycles, expected 6 at clk 8.333 ns, pclk 19.90 ns
  transfer to 000c (write 0, pslverr 0) took 7 pclk cycles, expected 6 at clk 8.333 ns, pclk 19.90 ns
  transfer to 0028 (write 0, pslverr 0) took 7 pclk cycles, expected 6 at clk 8.333 ns, pclk 19.90 ns
  transfer to e020 (write 1, pslverr 0) took 9 pclk cycles, expected 8 at clk 8.333 ns, pclk 19.90 ns
  transfer to e41c (write 0, pslverr 0) took 9 pclk cycles, expected 8 at clk 8.333 ns, pclk 19.90 ns

Releases 1.3 and 1.2 (the same bridge, receiver and register block): every transfer at 8.333 ns takes 6 or 8 cycles, but at 7.5 ns with ``pclk`` at 20.1 ns three of the 240 channel and ``CLEAR`` transfers take 7:

::

  transfer to e400 (write 0, pslverr 0) took 7 pclk cycles, expected 8 at clk 7.500 ns, pclk 20.10 ns
  transfer to 0000 (write 1, pslverr 0) took 7 pclk cycles, expected 8 at clk 7.500 ns, pclk 20.10 ns
  transfer to a020 (write 1, pslverr 0) took 7 pclk cycles, expected 8 at clk 7.500 ns, pclk 20.10 ns

Release 1.4's access timing alone, before its ``pclk`` side held a channel answer to the fifth edge, gave the same three. A channel word's answer toggles 60 to 67.5 ns after the start edge at 7.5 ns, and the third ``pclk`` edge falls at 59.7 to 60.3 ns there (specification, *APB bridge*); the interface note lists the 7-cycle transfers of releases 1.2 and 1.3.

Not covered: zero-delay RTL. In the layout an answer that toggles within a register's setup and hold window of a ``pclk`` edge is taken at either edge; the margins at the rated periods are those of the specification's *APB bridge* (with ``pclk`` between 19.9 and 20.1 ns, an answer toggles at least 4.6 ns before the edge that must take it at 8.333 ns, and 9.8 ns at 7.5 ns, less the toggle's wire and the synchronizer's setup; and at least 4.9 and 2.4 ns after the edge before it).
