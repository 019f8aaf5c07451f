g133: the grade top's grid, fixed at its source
===============================================

Release 1.0's top left the Metal1 VSS rail 1.34 um below the upper descriptor SRAM's halo without a via stack along the SRAM (run ir01), and release 1.1 joined it to the next rail with 15 Metal4 links in its ECO. The grade builds the grid so that the rail gets its stacks and top power stays on TopMetal1 and TopMetal2.

Cause and fix
-------------

pdngen keeps the core TopMetal1 straps one TopMetal1 spacing (1.64 um) away from the halo that the descriptor grid is given. With the placement halo of 10 um, the VSS straps stopped at y 1429.47 um, and a stack on the rail at y 1436.40 um needs TopMetal1 up to y 1437.03 um. The grade's grid stage (``flow/scripts_133/pdn.tcl``) gives the descriptor grid the macro halo less that spacing (8.36 um, ``sram_grid_halo``), and changes nothing else. The placement halo and the floorplan check's halo stay at 10 um.

On a copy of release 1.0's placed macros (``3_macros.odb``), the grade's grid stage gives:

- 16 full stacks from Metal1 to TopMetal1 on the rail at y 1436.40 um (x 1537.20 to 2293.20 um), where release 1.0's grid has none;
- VSS straps ending at y 1437.03 um, 0.71 um below the halo, and VDD straps at the top edge of their TopMetal2 strap, which adds 15 TopVia2 connections and removes the 15 PDN-0110 warnings of release 1.0's grid stage;
- no other change: 31 straps longer, 15 TopVia2, and 16 VSS stacks with their Metal5 pads, shape by shape against release 1.0's grid.

A scratch sweep of the pdngen halo showed the rail fed for any value below about 9.92 um; values from 8.0 to 9.5 um give the same grid as 8.36 um with no warning.

Measurements on the final databases
-----------------------------------

``scripts/count_rail_stacks.tcl`` counts the stacks on every Metal1 rail within 15 um of each descriptor SRAM and exits 1 if a rail has none.

.. list-table::
   :header-rows: 1

   * - Database
     - Rail below the lower SRAM (y 1285.20 um)
     - Rail below the upper SRAM (y 1436.40 um)
     - Exit
   * - Release 1.0 top, ``build/cygnus_ppm/final.odb``
     - 16 stacks
     - 0 stacks
     - 1
   * - Grade top, ``build/cygnus_ppm_133/final.odb``
     - 16 stacks
     - 16 stacks
     - 0

The floorplan check reads ``power_links 0`` from the grade top's settings and then admits a Metal2 to Metal5 supply shape only as the pad of one via stack. On the grade's final database it passes with 6,273 such pads, all on Metal5, and no Metal4 supply shape (so133). Given the grade's settings, it fails release 1.1's final database on its 15 Metal4 links (for example ``VSS Metal4 (1537.27 1428.69) (1539.11 1436.55)``); with the released settings its output on the released databases is unchanged. The top's VSS drop at sign-off is 0.164% in the grade (so133), against 0.402% in release 1.0 and 0.155% in release 1.1.

Not run: sign-off's DRC and LVS on the grid alone (the grade top's sign-off ran both on the whole top and passed).
