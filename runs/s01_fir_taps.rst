s01: partition synthesis at three FIR lengths
=============================================

The partition was synthesized by the flow (``make synth-ppm_channel``: ORFS synthesis with ABC_AREA = 1, IHP SG13G2) at ``FIR_TAPS`` of 4, 6 and 8, on the same RTL otherwise, to set the parameter to the value nearest the 17,000-cell estimate.

.. list-table::
   :header-rows: 1

   * - FIR_TAPS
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

Each tap costs about 1,900 cells. Four taps come within 1% of the estimate and were chosen. The top's own logic synthesized to 6,488 cells (6,938 with ABC buffers), against an estimate of 11,000; nothing was added to it.

The report line of the chosen run::

    SYNTHESIS ppm_channel
    standard cells                          18431
      of which buffers                       1281
    standard cells, ABC buffers removed      17150
    cell area, ABC buffers removed         222852 um2
    flip-flops                               1636
    macros                                      3 (350789 um2)

Not measured here: the cells that scan, repair and the clock tree add, which the placement runs report.
