Runs
====

Each row is one run of the flow. WNS and TNS are setup at SS in the functional mode, hold is the worst hold slack, and overflow and DRC count come from global and detailed routing. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - First synthesis, L = 12, 16, 24 (first_synthesis.rst)
     - 109c7fc
     - synthesis
     - (estimate only)
     - (estimate only)
     - -
     - -
     - -
     - 19,567 at L = 12
   * - First placement (first_placement.rst)
     - 93a34e0
     - detailed placement
     - -30.1
     - -110.3
     - +16.6 (ideal clocks)
     - -
     - -
     - 21,316
   * - First clock tree and route (first_route.rst)
     - f74d6bc, later stages added
     - routing, repair, fill and GDS
     - +16.8 (flow, SS)
     - 0
     - +8.1 (flow, FF)
     - 1, then 0
     - 1 router (SRAM abutment)
     - 21,893 (cells and SRAMs)
   * - Grid through M7 and the SRAM gap (grid_and_stack_gap.rst)
     - f74d6bc, later stages added
     - routing, repair, fill and GDS
     - +18.6 (flow, SS)
     - 0
     - +7.7 (flow, FF)
     - 0
     - 0 router
     - 22,021 (flow, with taps)
   * - First full pass (first_full_pass.rst)
     - faee902
     - GDS and whole sign-off
     - +27.2 (sign-off, SS)
     - 0
     - +7.9 (sign-off, FF)
     - 0
     - 0 router, 1 DRC deck marker
     - 21,891 (cells and SRAMs)
   * - Second full pass (second_full_pass.rst)
     - 7f5b6f4 and flow/reset_bypass.tcl
     - GDS and whole sign-off, SIGNOFF PASS
     - +24.4 (sign-off, SS)
     - 0
     - +7.2 (sign-off, FF)
     - 0
     - 0 router, 0 DRC deck markers
     - 21,847 (cells and SRAMs)
   * - Closure (closure.rst)
     - be076c7, clean checkout
     - GDS, views and whole sign-off, SIGNOFF PASS, own checks pass
     - +37.2 (sign-off, SS)
     - 0
     - +12.6 (sign-off, FF)
     - 0
     - 0 router, 0 DRC deck markers
     - 21,837 (cells and SRAMs)
   * - Color queue fenced at the east edge (release_1_1.rst)
     - c68335a, fence set on the command line
     - clock tree
     - +16.0 (flow, SS)
     - 0
     - +7.4 (flow, FF)
     - 4 gcells over capacity in the congestion map
     - -
     - 20,262 (flow, with taps)
   * - Release 1.1 (release_1_1.rst)
     - c50f1cc, clean checkout
     - GDS, views and whole sign-off, SIGNOFF PASS, own checks pass
     - +38.1 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0 router, 0 DRC deck markers
     - 21,133 (cells and SRAMs)
   * - Functional ECO, idle flag on the count's chain link (release_1_2.rst)
     - 650aea7 before its last change, on the build of a7035d7
     - ECO on the routed database, stage timing
     - +34.5 (flow, SS)
     - 0
     - +3.7 (flow, FF), on the new shift link into the flag
     - -
     - 0 router
     - -
   * - Release 1.2 (release_1_2.rst)
     - d8d27af, clean checkout
     - ECO on release 1.1's routed database, views and whole sign-off of the changed block, SIGNOFF PASS, own checks pass
     - +34.5 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0 router, 0 DRC deck markers
     - 21,142 (cells and SRAMs)
   * - Release 1.3 (release_1_3.rst)
     - b8a0327, clean checkout
     - every stage from synthesis with the spares, views, whole sign-off, SIGNOFF PASS, own checks pass
     - +38.2 (sign-off, SS)
     - 0
     - +12.3 (sign-off, FF)
     - 0
     - 0 router, 0 DRC deck markers
     - 21,056 (cells and SRAMs)
   * - Release 1.3, second build (release_1_3_second_build.rst)
     - 77d9a4f, clean checkout
     - every stage from synthesis with the spares and the slack reserve, views, whole sign-off, SIGNOFF PASS, own checks pass
     - +37.7 (sign-off, SS)
     - 0
     - +11.2 (sign-off, FF)
     - 0
     - 0 router, 0 DRC deck markers
     - 21,155 (cells and SRAMs)
   * - Release 1.3, fingerprint build (release_1_4.rst)
     - 77d9a4f, clean checkout
     - every stage of release 1.3 again, whole sign-off: 29 passed, record failed on that commit's older recorded wire length; figures equal c6e0116's rows; own checks pass
     - +37.7 (sign-off, SS)
     - 0
     - +11.2 (sign-off, FF)
     - 0
     - 0 router, 0 DRC deck markers
     - 21,155 (cells and SRAMs)
   * - Release 1.4 (release_1_4.rst)
     - f6b88ee, clean checkout
     - release 1.3 rebuilt and held to its fingerprint, metal-only change from 11 spares, views, whole sign-off of the changed block, SIGNOFF PASS, own checks pass
     - +37.7 (sign-off, SS)
     - 0
     - +11.2 (sign-off, FF)
     - 0
     - 0 router, 0 DRC deck markers
     - 21,155 (cells and SRAMs, unchanged)
   * - Trial at 833 ps (release_2_0.rst)
     - e47d143 with ``design.json`` and both SDC files at 833 ps, in a scratch copy
     - detailed placement
     - -74.7 (color port)
     - -2,111
     - -7.3 (ideal clocks)
     - -
     - -
     - 63,638 cells
   * - Release 2.0, second placement and first build (release_2_0.rst)
     - the files of 9d03668, in a copy of the working tree
     - placement -92.9 (one lane); routing, routed repair, fill, GDS, views and sign-off up to a stopped run; own checks
     - +32.1 (flow, SS, after the routed repair)
     - 0
     - +12.6 (flow, FF)
     - 0
     - 0 router
     - 78,176 cells

   * - Release 2.0, first clean build (release_2_0.rst)
     - db096cc, clean checkout
     - every stage, views, whole sign-off: SIGNOFF PASS (29 passed); own checks pass but the bench case ``bench_stale_read``, which the locked testbench no longer catches at 833 ps
     - +35.2 (sign-off, SS)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 0 router, 0 DRC deck markers
     - 78,176 cells
   * - Release 2.0 (release_2_0.rst)
     - 2eea3e5, clean checkout
     - every stage, views, whole sign-off, SIGNOFF PASS (29 passed), own checks pass with one listed miss of the bench cases
     - +35.2 (sign-off, SS)
     - 0
     - +11.7 (sign-off, FF)
     - 0
     - 0 router, 0 DRC deck markers
     - 78,176 cells
