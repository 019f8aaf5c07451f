t01, t02: top placement
=======================

``make place-cygnus_ppm`` places the four partitions from the placed partition's abstract (two R0 in the south row, two MX in the north row), the two descriptor SRAMs in the east part of the band, and the top's own logic. Clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition run
     - Die (um)
     - Channel
     - Band
     - Worst setup slack
   * - t01
     - p01
     - 2,403.8 x 2,884.1
     - 49.9 um
     - 627.5 um
     - +0.803 ns
   * - t02
     - p02
     - 2,314.6 x 2,778.3
     - 49.9 um
     - about 625 um
     - +0.583 ns

The worst path of t02 starts at ``desc_ready``, whose 4.2 ns input delay leaves it the least room, and ends at the drain's output stage::

    4.200    4.200 ^ input external delay
    0.006    4.206 ^ desc_ready (in)
    ...
    0.376    7.130 v _5848_/X (sg13g2_mux2_1)
    0.000    7.130 v u_desc_fifo.out_fields[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
             0.583   slack (MET)

Paths inside the partitions are not part of this figure: the top is timed with the partition's Liberty view, which has only its port arcs. Not run: clock tree, hold, routing, flat timing.

The picture in the README is now that of t03, the routed top.
