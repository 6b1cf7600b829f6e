Second full pass
================

This run closes the three layout items that the first full pass left open (First full pass). The sources were those of commit 7f5b6f4 with a trial hook, ``flow/reset_bypass.tcl``, added before the clock tree. That hook was not kept: the closure run replaced it with a fix in the RTL (Closure). Every stage was built again in ``build/honshu_shd`` with ``make final``, and the whole sign-off was run on it with ``--record``, which wrote ``runs/signoff.csv``. The verdict is SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 789 s
   PASS  crossings    7 of 7 items passed, 832 s
   PASS  drc          3 of 3 items passed, 2006 s
   SIGNOFF PASS honshu_shd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port buffer. Timing repair after the clock tree had folded the inverter behind ``cb_tdata[16]`` into a rebuilt AO22, which left the port on logic. ``flow/post_cts.tcl`` now marks every cell on a signal port as don't-touch before that repair (548 cells), so each port keeps the cell that placement gave it.

V0 rule. The only deck marker (V0.M1.AUX.3) sat where the router had laid its own M1 wire over a cell's V0. Signals are now routed from M2, as on the stock platform, and reach the cells' M1 pins through V1 (``MIN_ROUTING_LAYER = M2``). The router then left no M1 wire and no marker.

Reset crossing. Synthesis writes the ``test_mode`` bypass of the reset synchronizer as OA222, (~t | r)(t | s)(r | s), with ``r`` the inverted ``rst_n`` and ``s`` the synchronizer's last stage. The third term is redundant, but through it ``rst_n`` still reached 1,855 reset and clock-gate enable pins with ``test_mode`` held at 0. The trial hook rewrote that gate as OA22, (~t | r)(t | s), before the clock tree, and the sign-off's equivalence check proved the final netlist equal to the synthesized one. Because this mends the netlist in the layout flow rather than at its cause, it served only to show that the crossing check then passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - Second full pass
   * - Setup, func, SS
     - +27.2 ps
     - +24.4 ps
   * - Setup, func, FF
     - 
     - +251.3 ps
   * - Hold, func, SS
     - 
     - +17.0 ps
   * - Hold, func, FF
     - +7.9 ps
     - +7.2 ps
   * - Setup and hold, shift
     - met
     - +2,380 ps and +7.2 ps
   * - Port registers from the mean arrival
     - 
     - 7.1 ps
   * - Clock latency and skew, SS
     - 
     - 337 ps, 16.4 ps
   * - Global route overflow
     - 0
     - 0
   * - Router markers, deck markers
     - 0, 1
     - 0, 0
   * - Static drop, VDD
     - 0.83%
     - 0.83%
   * - Standard cells (no fill or taps)
     - 84,022
     - 83,525
   * - Cell area, utilization
     - 12,059 um2, 60.1%
     - 12,016 um2, 60.0%
   * - Power, workload at TT
     - 66.4 mW
     - 66.5 mW

The flow's own reports of this layout agree within a few ps: setup +17.7 ps at SS and hold +7.9 ps at FF after routing, TNS 0 at both corners in both modes, and no overflow. The routed repair changed nothing here, because both margins were already met. On the layout that had only the M2 change, the same step raised hold at FF from +1.4 ps to +8.8 ps.

The own checks were run on the same database. Scan shift, reset from X, the Vt mix (SLVT 6.9%, RVT 61.4%) and the idle power ratio (5.1%) pass. The clock report passes on the design, but its bad case stops for another reason than the one it names, which ``signoff/pending`` lists.

Not checked: the DRC deck ran on 80 of the die's 400 windows, as sign-off draws them. The SRAMs are black boxes with typical timing only, so the paths through them are estimates.

The picture shows the routed layout of this run with its clock wires and without the power grid and signal wires (``flow/layout_image.tcl`` with ``IMAGE_ROUTED=1``).

.. image:: layout_routed.png
