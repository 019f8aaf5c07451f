so08: make signoff from a clean checkout (release 1.1)
======================================================

``make signoff THREADS=4 FLAT_EXCERPTS=build/so08_flat`` in a fresh clone of commit 13d88a9 beside the project's folder, with an empty ``build/`` and an empty home folder. It rebuilt release 1.0's partition and top from the RTL, then release 1.1's ECO from the released top's final database, and ran sign-off on the partition, the release 1.0 top and the ECO top, and the project's own scripts on both tops. It took 154 minutes on 4 threads, while other runs shared the machine for the first 15 minutes, and ended with ``signoff: 0 step(s) failed``.

Release 1.0's databases were rebuilt exactly, and so was the ECO: the final netlists and DEF of the partition, of the release 1.0 top and of the ECO top are byte-identical to those of the built databases that so05 and so07 signed off, as are the new logic's mapped netlist and the annotated partition LEF. The patched RTL's synthesis differs only in the source paths that Yosys writes into its attributes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ppm_channel
     - cygnus_ppm (1.0)
     - cygnus_ppm_eco (1.1)
   * - Verdict
     - PASS
     - PASS
     - PASS, ``frozen`` and goals met
   * - Setup / hold at sign-off (ns)
     - +0.261 / +0.044
     - +0.394 / +0.035
     - +0.382 / +0.035
   * - Mutants, control
     - 29 of 30, 16 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Lines / branches
     - 100% / 99.7%
     - 99.1% / 98.3%
     - 99.2% / 98.3%
   * - IR drop, worst rail
     - 0.144%
     - 0.402% (VSS)
     - 0.155% (VSS)
   * - Cells added, removed, resized, moved
     -
     -
     - 369, 0, 0, 0
   * - ``record`` against ``runs/signoff.csv``
     - 14 of 14
     - 20 of 20
     - 20 of 20

The lock check compared the project's copies with the locked files at all three levels and passed, since the clone stood beside the project's folder. Every own script passed on both tops: the four-state reset check (on the released and on the patched RTL), the scan shift through every chain of both levels, flat timing across both levels with every partition budget at all four instances (+0.261 ns setup, +0.035 ns hold on both tops), the cross-level IR sum (VSS 0.490% with release 1.0's top and 0.244% with the ECO's), the floorplan check of the partition and of both tops, the TopMetal2 spacing check, and the strict antenna deck, which found no marker on either top.

The ECO top's flat timing excerpts are in ``runs/so08/flat/`` and its worst sign-off paths in ``runs/so08/worst_paths.txt``. The worst setup path is the trigger path through the holdoff's gate into the window's count (+0.382 ns); the worst hold path is release 1.0's, into the lower descriptor SRAM's address (+0.035 ns).
