so06: make signoff from a clean checkout (release 1.0)
======================================================

``make signoff THREADS=4 FLAT_EXCERPTS=build/flat_excerpts`` in a fresh clone of commit 2e7bfaf, with an empty ``build/``, an empty home folder and only the tool paths and kit variables set. It rebuilt both levels from the RTL (synthesis, every stage to GDS, the ECO stage with its own sign-off extraction, the partition's views) and then ran sign-off on each level and the project's own scripts. It took 105 minutes on 4 threads, while other runs shared the machine.

The rebuilt databases are the same as those of so05. The partition's and the top's final netlists and DEF are byte-identical to so05's, and the partition's timing views are too. The synthesized netlists differ only in the source paths that Yosys writes into their attributes.

.. list-table::
   :header-rows: 1

   * - Figure
     - so05 (built databases)
     - so06 (clean checkout)
   * - Verdict, ppm_channel / cygnus_ppm
     - PASS / PASS
     - PASS / PASS
   * - Setup / hold, ppm_channel (ns)
     - +0.261 / +0.044
     - +0.261 / +0.044
   * - Setup / hold, cygnus_ppm (ns)
     - +0.394 / +0.035
     - +0.394 / +0.035
   * - Mutants, control (partition; top)
     - 29 and 16; 27 and 18
     - 29 and 16; 27 and 18
   * - IR drop, partition / top, worst rail
     - 0.144% / 0.402%
     - 0.144% / 0.402%
   * - Other figures of sign-off's reports
     - 76 and 99 figures
     - equal, but the RTL simulation time (2.0 against 2.4 s, 11.6 against 10.8 s)
   * - Own scripts
     - all pass
     - all pass; the strict antenna deck finds no marker

Sign-off's ``record`` check compared each level's main figures with ``runs/signoff.csv`` (written by so05) and passed at both (14 and 20 items). The lock check had nothing to compare there, since a clone outside the project's folder has no locked copy beside it; so05 compared it and passed.
