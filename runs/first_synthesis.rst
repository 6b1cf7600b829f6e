First synthesis and the lane count
==================================

The full RTL was synthesized flat at the slow corner (SS, LVT, RVT and SLVT libraries, SRAM views last) with registers kept, once for each lane count the architects accept. The same script and constraints served all three runs, with ``LANES`` given as a parameter. These runs are from commit 109c7fc.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Worst slack, synthesis estimate (ps)
   * - 12
     - 71,042
     - 13,062
     - 19,567
     - -294
   * - 16
     - 72,152
     - 13,455
     - 19,770
     - -252
   * - 24
     - 78,910
     - 14,273
     - 20,729
     - -292

L = 12 lies nearest 50,000 cells, so ``LANES`` is 12. The RTL's default is now 12, and no script overrides it. The slack column is the synthesis tool's estimate with ideal clocks and fan-out wire loads, before any repair, and it is not a timing result.

The counts are about 40% above the plan's estimate of 53,500 cells. The front end alone takes about 47,000 cells (four decoders of about 10,200 each, against 19,500 planned for all four), for three reasons that the decoder's synthesis showed: every flip-flop of the library has an inverted output, so each register bit brings an inverter; every bit of the two 48-entry residual stores needs a hold multiplexer, since the library has no enable flip-flop; and each decoder keeps four 128-bit line slots rather than two lines and a window. The back end (about 24,000 cells at L = 12) and the registers (about 1,300) are close to the plan.

Outline. The standard cells take 9,736 um2 and the eight SRAMs 9,831 um2. At 54% starting utilization and a 1.6:1 ratio the floorplan gives a core of 36,627 um2 (about 242 x 151 um) and a die of 246.3 x 155.4 um with 2 um margins. This outline is not frozen yet.
