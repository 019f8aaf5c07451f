h01: hold cells on the partition's worst setup path
===================================================

Hold study of the released partition (final database of p08, sign-off's extraction of so05). The worst setup path at sign-off runs from the pulse-histogram count register through the 32-bit saturating increment to the pulse-histogram SRAM's write data, and three hold-delay cells sit on it::

    Startpoint: u_hist.count[0]$_DFF_PN0_
         4   17.6774    0.1432    0.7376    2.3725 ^ hold5406/X (sg13g2_dlygate4sd3_1)
         1    6.3342    0.0747    0.6519    8.6039 ^ hold5389/X (sg13g2_dlygate4sd3_1)
         1    6.0640    0.0720    0.6834    9.7019 v hold5387/X (sg13g2_dlygate4sd3_1)
                        0.0960    0.0001    9.7021 v u_hist.u_sram.u_macro/A_DIN[30] (RM_IHPSG13_1P_256x32_c2_bm_bist)
                                            0.2610   slack (MET)

Together they add 2.073 ns at slow. We asked which hold check each one serves, what that check would read without it, and what the padding costs in setup.

Method
------

One openroad session per corner and case (2 threads at most), each loading the kit's Liberty and the SRAM views of that corner, ``final.odb``, sign-off's SPEF of that corner and the functional SDC with propagated clocks and OCV, as sign-off's timing step does. The sessions reproduce sign-off's figures exactly (setup +0.2610 ns at slow and +2.0866 ns at fast, hold +0.2225 ns at slow and +0.0439 ns at fast).

A cell is taken out by annotating the delay of its A to X arcs to zero. Its wires and pin loads stay as extracted. A real removal would also put the cell's output net (17.7 fF) on the driver. For ``hold5406`` that makes the clock-to-output of ``count[0]`` about 0.09 ns slower at slow and 0.04 ns slower at fast (estimate from the Liberty table's slope), so the hold figures without it are pessimistic by about that much. Every session took about 15 s.

Which hold checks they serve
----------------------------

The flow's hold repair inserted all three at the clock-tree stage, on placement estimates, with its 0.05 ns margin at both corners (161 cells there, 217 in the final database, all sg13g2_dlygate4sd3_1). On the paths studied the SRAM's hold time at ``A_DIN`` is 0.64 to 0.84 ns at slow and 0.26 to 0.33 ns at fast, and its clock pin is reached 0.09 ns after the count register's at slow and 0.05 ns at fast, after the common-path credit.

.. list-table:: Hold slack with the cell and with its delay at zero
   :header-rows: 1

   * - Cell
     - Endpoint
     - Slow, with
     - Slow, without
     - Fast, with
     - Fast, without
   * - ``hold5406``
     - ``A_DIN[0]``
     - +0.542
     - -0.125
     - +0.183
     - -0.098
   * -
     - ``A_DIN[1]``
     - +0.511
     - -0.102
     - +0.172
     - -0.089
   * -
     - ``A_DIN[2]``
     - +0.558
     - -0.051
     - +0.186
     - -0.065
   * -
     - ``A_DIN[4]``
     - +0.584
     - +0.008
     - +0.201
     - -0.038
   * - ``hold5389``
     - ``A_DIN[30]``, ``A_DIN[31]``
     - +0.891, +0.917
     - unchanged
     - +0.259, +0.267
     - unchanged
   * - ``hold5387``
     - ``A_DIN[30]``
     - +0.891
     - +0.308
     - +0.259
     - +0.017

All figures in ns. ``A_DIN[3]`` also moves without ``hold5406`` (+1.076 to +0.751 at slow) and stays well clear.

- ``hold5406`` fixes a real miss at both corners, worst at slow. A one-gate path runs from ``count[0]`` to each of the low bits. The cell gives 0.667 ns at slow (early) against a shortfall of 0.125 ns, so those bits end with about 0.5 ns more hold slack than they need.
- ``hold5389`` serves no hold check in the final database. Its worst hold path, from ``count[29]`` through ``hold5382`` at that register's output, keeps +1.192 ns at slow and +0.449 ns at fast without it, and no endpoint's slack changes.
- ``hold5387`` guards the short path from ``count[31]`` through the saturation term into bit 30. ``count[31]`` is the only count bit without a delay cell at its output. Without the cell the check still passes at +0.017 ns at fast, inside the flow's 0.05 ns margin but not a sign-off miss.

The three are not alone. The write-data cone of the pulse-histogram SRAM holds 70 of the partition's 217 delay cells. 31 of the 32 count bits have one at the register output (``count[15]`` has two), 37 sit behind the bit logic and one is on ``clear_addr[8]``.

Fanout of ``count[0]``
----------------------

The register's output has three loads, and ``hold5406`` is on one of them. The scan chain (``count[1]``, input ``SCD``) and the register readout (``_20116_`` into ``u_regs.cfg_rdata[0]``) branch off ahead of it and are not delayed. The cell drives four loads, all in the increment.

.. list-table:: Setup slack through each load of ``hold5406`` at slow (ns)
   :header-rows: 1

   * - Load
     - Leads to
     - With
     - Without
   * - ``_17048_`` (nand3)
     - carry chain into all 32 bits
     - +0.261
     - +0.998
   * - ``_17193_`` (a21oi)
     - ``A_DIN[0]``
     - +6.846
     - +7.602
   * - ``_17191_`` (xnor2)
     - ``A_DIN[1]``
     - +6.858
     - +7.614
   * - ``_17188_`` (a21oi)
     - ``A_DIN[2]``
     - +6.893
     - +7.630

Every path through the cell is 0.74 to 0.76 ns later at slow. At fast the worst path through ``_17048_`` goes from +4.945 to +5.256 ns.

Setup cost
----------

.. list-table:: Setup slack at slow_1p08V_125C (ns)
   :header-rows: 1

   * - Case
     - ``A_DIN[30]``
     - Partition WNS
     - Worst endpoint
   * - Released (so05)
     - +0.261
     - +0.261
     - ``A_DIN[30]``
   * - ``hold5406`` at zero
     - +0.268
     - +0.268
     - ``A_DIN[30]``, from ``count[2]`` through ``hold5436``
   * - ``hold5389`` at zero
     - +0.489
     - +0.327
     - ``A_DIN[8]``
   * - ``hold5387`` at zero
     - +0.944
     - +0.327
     - ``A_DIN[8]``
   * - All three at zero
     - +1.149
     - +0.334
     - ``A_DIN[8]``, through ``hold5436``, ``hold5443`` and ``hold5397``
   * - All 70 of the cone at zero
     - +2.308
     - +0.384
     - ``u_ccdf.last_written[28]`` (CCDF forwarding loop)

The last case is not a valid design, since hold then fails by up to 0.348 ns at slow and 0.189 ns at fast (``A_DIN[29]``). It bounds what padding that stays off the carry chain could give. The increment's endpoints would then have +1.86 ns or more at slow, and the partition's limit would move to the CCDF loop, 0.12 ns above today's WNS. Setup at fast stays +2.087 ns (``pulse_data[60]``) in every case.

Outcome
-------

The partition is frozen, so nothing was changed in the design. The weakness and the fix for a later speed grade are written into the specification (Verification, Known weaknesses).

Not done: a real removal with rerouting and fresh extraction, a flow run with different padding, the ``shift`` mode, the typical corner and flat timing of the top.
