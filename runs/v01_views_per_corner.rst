v01: one corner a session in every written timing view
=======================================================

The kit notes on closing a stock flow now say that a partition's timing view must be written in a session with its corner alone loaded: with several corners loaded, the fast view gets the slow corner's clock-to-output, which hides hold misses at the level above. This record checks the project's views against that, on the build of so09 (``make signoff THREADS=4`` from a clean checkout of 248f683). No file of the design or the flow was changed and nothing was rebuilt.

How the views are written
-------------------------

- The flow's partition views (``flow/scripts/abstract.tcl``, which the top's flow reads) are written by one OpenROAD session for each corner; the Makefile loops over the corners and passes ``CORNER`` to each session.
- The hand-off views (``scripts/handoff.sh`` and ``scripts/handoff.tcl``) are written the same way: one ``liberty_CORNER`` session for each of slow, typ and fast, each with that corner's Liberty and SPEF alone. Only the SDC views are written with all three corners loaded, since they hold no delays.
- Both write the model from the ``func`` SDC with every ``set_driving_cell`` left out.

Clock-to-output in each view
----------------------------

The first table entry of every ``rising_edge`` arc's ``cell_rise`` in each Liberty view, read with a short Python script (not committed; it only lists the figures). A fast view with the slow corner's delays would show the slow range.

.. list-table::
   :header-rows: 1

   * - View (so09's build)
     - Arcs
     - fast (ns)
     - typ (ns)
     - slow (ns)
   * - ``ppm_channel_133``, flow view
     - 128
     - 0.722 to 1.062
     - 1.023 to 1.564
     - 1.568 to 2.428
   * - ``ppm_channel`` (release 1.0), flow view
     - 128
     - 0.714 to 1.003
     - 1.011 to 1.480
     - 1.549 to 2.298
   * - ``ppm_channel``, hand-off view of release 1.2
     - 128
     - 0.804 to 1.115
     - 1.166 to 1.709
     - 1.815 to 2.747
   * - ``cygnus_ppm``, hand-off view of release 1.2
     - 159
     - 0.563 to 1.965
     - 0.825 to 3.046
     - 1.301 to 4.963
   * - ``ppm_channel``, hand-off view of release 1.1
     - 128
     - 0.796 to 1.061
     - 1.154 to 1.631
     - 1.794 to 2.626
   * - ``cygnus_ppm``, hand-off view of release 1.1
     - 159
     - 0.563 to 1.877
     - 0.906 to 2.913
     - 1.432 to 4.756

Every fast view is about 2.2 to 2.5 times faster than the slow view of the same level, so none carries the slow corner's delays. The hold figures at the top do not rest on the views alone: flat timing across both levels, with each partition instance linked by its own netlist and SPEF, met hold at fast by +0.050 ns on the grade (so09) and +0.035 ns on release 1.1 (so07).
