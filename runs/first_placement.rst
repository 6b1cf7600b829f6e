First placement
===============

The full design at L = 12 was taken through the floorplan and global and detailed placement on the planned floorplan: the SRAM row along the north edge, the residual column at the west end, the three codebook pairs packed at the east end with their pin channels kept free by soft blockages, pins by edge, the grid from M1 to M9 and 13,060 flip-flops swapped for scan flip-flops after the floorplan (the two ``rst_n`` synchronizer stages stay plain). The run is from commit 93a34e0 (RTL of commit 109c7fc). Timing is the functional mode at SS with ideal clocks, placement parasitics, 5% derates and the locked uncertainties.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, clk
     - -30.1 ps
   * - Setup TNS, clk
     - -110.3 ps
   * - Hold WNS (ideal clocks)
     - +16.6 ps
   * - Decoder loop, worst of four decoders
     - +106.6 ps (decoder 3, ``window_count``)
   * - hclk paths
     - +680 ps
   * - Port paths
     - +104 ps (``rst_n`` to ``cb_tready`` in the path-delay group)
   * - Utilization after placement
     - 58.4% (54% at the floorplan)

The worst paths all end in ``u_back_end.u_basis.value``: the third-order product of the basis evaluator (a 16 x 19 multiply) feeds the constant multiply and saturation in the same cycle, through a chain of ten full adders. The first path starts at ``p9_stage3[3]`` and arrives at 919.9 ps against 913 ps required. This is within the 47 ps allowed before RTL freeze. The fix, if the routed run still misses, is to split the constant multiply from the product in the basis evaluator (one more pipeline stage, which its start time can absorb), not a change of target.

The decoder loop (R5), which the plan marked as the block's hardest path, closes with more than 100 ps to spare in all four decoders, because its window register shifts by the code length and the run end is chosen from parallel candidates.

Not run: clock tree, routing, extraction and hold at FF. The picture below shows the placement density and the SRAM row.

.. image:: layout_placed.png
