Honshu-SHD integration notes
============================

Honshu-SHD is delivered as a hard macro, ``honshu_shd``, placed twice on the chip, once per eye. This page lists what you must provide around it. The behaviour at its ports is specified in the interface document (Honshu-SHD interface), and the plan of the block in the specification (Honshu-SHD specification).

Placement and supplies
----------------------

The macro's outline is a 1.6:1 rectangle, wider than tall. Records and both streams enter on the west edge, colors leave on the east edge, and the AHB-Lite port, the clocks, the resets and the scan pins are on the south edge. Place each copy so that the depth sorter and the DMA reach its west edge and the blender its east edge with short wires, because the port budgets leave 420 to 470 ps of the 941 ps cycle outside the block.

Signals use M1 to M7 inside the block. M8 and M9 carry its power mesh, and its supply pins (``VDD`` and ``VSS``) are M9 straps. Connect them to the chip's grid over their whole length. The block's static IR-drop limit is 3% on each rail, measured from its own pins, so the chip's drop to those pins adds to it and must be budgeted at the chip level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - What you provide
   * - ``clk``
     - 1.0625 GHz, balanced to the block's pin. Port budgets count from the mean arrival of this clock at the block's port registers.
   * - ``hclk``
     - The AHB-Lite fabric clock, 400 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Active low, asynchronous. The block samples it with two ``clk`` flip-flops. Hold it low for at least 32 ``clk`` cycles and 8 ``hclk`` cycles.
   * - ``hresetn``
     - Active low, synchronous to ``hclk``: drive it from a flip-flop on ``hclk``, as the AHB-Lite master's reset. Hold it low for at least 4 ``hclk`` cycles.
   * - ``scan_en``, ``test_mode``
     - Tie to the chip's test controller. Both must be low in functional use.

Host rules
----------

The three input ports must be independent: never make one of them wait for another's ready. A record's load must lie within three loads of the previous record's, so at most two codebook loads in a row may have no records. Every load must be sent, in order. A record's residual codes must start at or after the end of the previous record's codes and less than one ring of 32768 bits after the previous record's start. Software polls ``STATUS.CLK_RESET`` after a core reset before it reads the counters.

Timing views
------------

Use the Liberty views of the macro at the slow, typical and fast corners, written from the routed block. The SRAM views in the kit are typical only, so every figure that rests on them is an estimate.
