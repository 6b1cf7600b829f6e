Grid through M7 and the residual SRAM gap
=========================================

This run fixes the two faults that sign-off found in the first routed layout (first_route.rst). Both changes are in the floorplan, so every stage was built again.

The two residual SRAMs no longer abut. ``flow/macros.tcl`` leaves ``MACRO_STACK_GAP_ROWS`` rows (one row, 0.27 um, lowered to the next M4 track) between them, which clears the 72 nm that M4 keeps from the lower SRAM's obstruction. The gap lies inside both halos, so no cell is placed in it.

The grid now joins M6 to the M8 and M9 mesh through M7 straps (0.544 um, pitch 10.8 um), with V6 and V7 cuts at a pitch of 78 nm for the deck's 45 nm spacing. The stacks from M5 straight to M8 are gone. Every M8 strap, of both nets, now has its vias down to M7 and M6, where before only half had any. The M7 straps take about 12% of the M7 tracks, and M7 is 14% used after routing.

Sign-off's routing and drop checks were run on this layout alone:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 449 s
   PASS  ir           2 of 2 items passed, 801 s
   drop/VDD  0.83029 % (at most 3), 5.81 mV at u_front_end.u_residual_buffer.u_ring_high.u_macro (10.412, 132.528)
   drop/VSS  0.66543 % (at most 3), 4.66 mV at rebuffer5522 (91.152, 152.82)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first_route.rst)
     - After
   * - Router markers (sign-off)
     - 1
     - 0
   * - Static drop, VDD (sign-off)
     - 7.1%
     - 0.83%
   * - Static drop, VSS (sign-off)
     - within 3%
     - 0.67%
   * - Global route overflow
     - 0
     - 0
   * - Setup, func, SS (flow, extracted)
     - +16.8 ps
     - +18.6 ps
   * - Hold, func, FF (flow, extracted)
     - +8.1 ps
     - +7.7 ps
   * - Placed WNS, func, SS (ideal clocks)
     - -30.1 ps
     - -21.1 ps

The placement changed with the grid, which explains the new placed WNS. The flow's own drop report (``6_report.log``) reads 8.0% on VDD. It prices every cell at the slow corner with default activity, which is far above the workload's power that sign-off uses, so it is not the figure to judge.

The floorplan check plans the same gap from ``MACRO_STACK_GAP_ROWS``. At the time of this run the specification's grid section still named straps on M5 and M6 only.
