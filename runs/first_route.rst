First clock tree and route
==========================

The placed design was taken through the clock tree, global and detailed routing, the routed repair and fill, in a scratch build folder, with the stage targets that the Makefile now has. The tree was held to 25 ps of skew, the constraints were read again after it, and setup and hold were repaired at SS and FF with a hold margin of 10 ps. The sources were those of commit f74d6bc with the later stages added.

Global routing stopped the stage. One M4 gcell edge under the codebook SRAMs, where the horizontal buses reach the lanes, ended one track over capacity after the congestion rounds:

.. code-block:: text

   M4              739878        247116           33.40%             1 /  0 /  1
   Total          4751506       1017399           21.41%             1 /  0 /  1
   [INFO GRT-9011] Tightest area (180.1, 62.7) (182.4, 65.0) um: 90% of what detailed routing can fill

Because M4 as a whole is only a third used, global routing now keeps back a fifth of M4 instead of the platform's quarter (``flow/pre_global_route.tcl``). This is set just before global routing, so that placement still sees the stock figure. The next route ended with no overflow, and detailed routing left one marker.

That marker was not a wire. The lowest pin of a 256x64 SRAM (``rd_out[0]``) lies 48 nm above the cell's edge, and M4 must keep 72 nm from a wide shape. With the two residual SRAMs stacked edge to edge, the upper SRAM's pin stood too close to the lower SRAM's obstruction, and sign-off's routing check failed on it:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 1 ... _013831_ and inst:u_front_end.u_residual_buffer.u_ring_low.u_macro at 18.760 111.384 um

Sign-off's drop check on the same layout gave 7.1% on VDD against the limit of 3%, at a clock buffer near the clock root (137.3, 5.1 um). The grid has M5 to M8 via stacks, and these were present under only four of the eight VDD straps on M8 (the 46, 66, 106 and 126 um rows) and five of the VSS straps. The south half of the core was therefore fed sideways through M5 and M6. Both faults are fixed in the next run (grid_and_stack_gap.rst).

Timing was already met on this layout, at every corner and in both modes, by the routed reports and by sign-off's slack check alike.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - Setup, func, SS
     - +16.8 ps
     - +24.2 ps
   * - Hold, func, SS
     - +22.5 ps
     - +21.0 ps
   * - Hold, func, FF
     - +8.1 ps
     - +7.0 ps
   * - Port registers from the mean arrival
     - 
     - 15 ps
   * - Clock latency, SS
     - 
     - 332 ps
   * - Global route overflow
     - 1, then 0
     - 
   * - Router markers
     - 1
     - 1
   * - Static drop, VDD
     - 
     - 7.1%

The SRAMs were left on the register tree rather than taken off it before the tree was built. In a first routed layout of the same flow, without the skew bound, their clock pins arrived within 5 ps of the mean arrival of the flip-flops at SS and FF, and the port registers within 8 ps. The SRAMs' own 50 ps hold requirement is met by hold buffers.

Note that the router's extraction gives the timer no wires unless the SPEF is read back. The first routed reports of this run were taken without that and showed false hold misses of up to 47 ps, so the stage reports now read the SPEF back. Not checked in this run: the decks, the function group and the own checks.
