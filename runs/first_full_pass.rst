First full pass
===============

The full design at L = 12 was taken through clock tree, global and detailed routing on M1 to M7, routed repair, fill and GDS, and the whole sign-off was run on it in both modes at SS, TT and FF. The layout was built in ``build/honshu_shd`` from the flow that commit faee902 holds, and judged with the sign-off configuration as it stood before the port and crossing entries of that commit were added. The own checks ran on the same routed database.

Sign-off verdict: SIGNOFF FAIL, with these items failing.

.. list-table::
   :header-rows: 1

   * - Group
     - Item
     - Report line
     - Status now
   * - logic
     - structure: constant_output, unread_input
     - ``col_data[54]`` to ``[63]`` constant, ``ahb_trans[0]`` unread
     - Listed under [[allow]] with the interface's reason; passes in a later ``--only structure`` run
   * - logic
     - crossings: unlisted
     - 2,951 crossings with no entry
     - Entries added for the bridge; the reset item stays open (below)
   * - logic
     - crossings: reset/rst_n
     - ``rst_n reaches u_back_end.u_basis.u_gate.u_cell.ENA, which is no flip-flop ... and 1834 more``
     - Open. Synthesis merged the ``test_mode`` bypass of the reset synchronizer into the reset logic, so case analysis does not cut the raw reset from the synchronous resets.
   * - timing
     - sdc: input_delay and output_delay
     - ``hresetn``, the scan ports and every port in shift had no [[timing.port]] entry
     - Entries added
   * - timing
     - electrical: port_buffers
     - ``1 ports meet logic with no buffer or pad between: cb_tdata[16]``
     - Open
   * - decks
     - drc: rule/V0.M1.AUX.3
     - ``1 of 'V0 must exactly be the same width as M1 ...' at (76.11, 82.48)``
     - Open
   * - project
     - record
     - ``runs/signoff.csv has no row for honshu_shd``
     - Open

Every other check passed: lock, design, bench, coverage (100% of lines, 99.4% of branches), mutants (28 of 30 and 19 of 20), gatesim on the synthesized and the final netlist, size, equiv, rtl (11,660 of 13,064 registers proved, the rest on 64 random runs of 20,000 cycles), placement, macros, grid, routing (no violation), power, ir, lvs, corners, parasitics, slack, clocks, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +27.2 ps (``g_lane[8].u_lane.high[0]`` to ``product[27]``)
   * - Hold slack, func, FF
     - +7.9 ps (``scan_in[13]`` into a decoder store's scan input)
   * - Setup slack, shift, SS
     - +2,374 ps
   * - Clock latency and skew, clk at SS
     - 349 ps mean, 19.9 ps skew (own report: 344 to 365 ps, 21.1 ps)
   * - Port register skew, clk, func, SS
     - 10.6 ps against a window of 47 ps
   * - Static IR drop
     - VDD 0.83% (5.8 mV), VSS 0.67% (4.7 mV), limit 3%
   * - Power on the workload, TT
     - 66.4 mW, of which 36.3 mW SRAMs (estimate)
   * - Idle to full-load standard-cell power, TT, routed, extracted
     - 1.944 mW against 37.991 mW, 5.1% (limit 15%)
   * - Vt mix
     - SLVT 6.1%, RVT 63.9%, LVT the rest, of 84,022 cells
   * - Scan
     - 16 chains shift end to end on the routed netlist: 15 of 865 or 866 clk flip-flops, one of 79 hclk flip-flops
   * - Four-state reset
     - Every control and data output known after both resets, on the synthesized and the routed netlist
   * - Cells, utilization
     - 84,022 placed cells, 12,059 um2 of cells, 60.1% of the core with the SRAMs
   * - Wire length, vias
     - 570,456 um, 833,907

Global routing ended with no overflow. The horizontal layers that carry the wide buses across the logic band were used to 17% (M2), 32% (M4) and 28% (M6) over the whole core, which the track budget of the specification (section Floorplan, wide buses) allows for. The congestion map itself was not inspected in this pass.

The grid was the one fix this pass needed before it routed clean: an earlier pass of the same netlist dropped 7.1% on VDD, because the stacks from M5 to M8 were built under only half of the M8 straps, and the south half of the core was fed sideways. Straps on M7 that join M6 to the mesh took the drop to 0.83%. One router spacing violation on M4 beside the lower residual SRAM went away once stacked SRAMs kept one row apart with their pins on the M4 tracks.

Equivalence: the routed netlist was proved equal to the synthesized netlist with ``scan_en`` held at 0 (``make equivalence-final``: 13,077 registers paired, 27,255 compare points, 4 s), and that synthesized netlist, byte for byte the one that CI builds, is proved equal to the RTL in CI. Glitches and clock-domain crossings are not part of either proof.

The own clock report passed on the routed database, but its bad case (a flip-flop moved onto the clock port net) failed for another reason than the one it names, because the timing run of the damaged routed copy stops. Figures on the SRAMs rest on their typical-only views and are estimates.

.. image:: layout_routed.png
