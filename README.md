# Honshu-SHD

Honshu-SHD is the spherical-harmonic color decoder of a splatting headset SoC: a flat hard macro, `honshu_shd`, in the ASAP7 kit, signed off at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C. It takes one 96-bit record per visible Gaussian, expands the Gaussian's run-length Exp-Golomb residuals in four decoders, adds them to INT8 codebook coefficients from six 256x128 SRAMs, evaluates the 16 real harmonics of the view direction and sends one bit-exact 10-bit RGB color per record. Two 256x64 SRAMs hold the residual bitstream. The block has two clocks (`clk` for the datapath, `hclk` for AHB-Lite) and two modes (`func` and scan `shift`). The chip places two copies, one per eye.

![Routed layout, standard cells coloured by unit, SRAMs labelled](runs/layout_units.png)

## Status

Release 1.3, the tapeout base, is **in progress and not signed off**. Its RTL carries release 1.2's function (the idle flag and revision 0x02), with `ID` bits 7:0 on kept tie cells, and its layout is built again from the RTL with 62 spare modules (specification, sections Spare cells, Revision and Releases). What stands at commit `c78e7f4`:

- The RTL, the released testbench (equal to the locked one) and the bench bad cases, the spare hook, the revision's tie handling, the spare report and the proofs that accept the spare flip-flops by their prefix.
- `make final` on this checkout's build at `c78e7f4` (1,004 spare cells, 1.3% of the placed cells, 1.1% of the standard-cell area at placement) reached GDS with no global-route overflow and 0 router violations, and the flow's own timing after routed repair read +32.6 ps setup at SS and +12.5 ps hold at FF (flow estimates, not sign-off figures). The spare report passed on its placed database: every control flip-flop within 14.5 um of a spare module of its clock domain (limit 20 um), every spare flip-flop on the ungated root and on a chain, the revision's spare ties within 0.9 um.
- One whole sign-off run on an earlier spare set of the same flow (55 modules, one `XOR2x1` and no `OR4x1` each, before the review rows S1 to S11 were taken up) passed 29 checks, among them slack, corners, clocks, crossings, equiv, rtl, lvs, drc, ir, power, gatesim, bench, coverage and mutants, and failed three: `rebuilt` (the committed Liberty views are release 1.2's), `electrical` (five `scan_out` ports had no buffer, because the chains are now stitched after the port buffers; the stitch now adds kept buffers) and `record` (the recorded `runs/signoff.csv` is release 1.2's). That run is superseded, and its figures are not release figures.

Open for release 1.3: a whole `make signoff` from a clean checkout with the locked files beside it, the views and `runs/signoff.csv` rebuilt and recorded, `--release`, the metal-only trial to revision 0x03 (`make revision-trial`, not landed), the proof of mutant 30, the run record "Release 1.3" with its layout picture, and the design review rows S1 to S11, which are listed in the design review without their fixes in place yet.

Release 1.2 stays the **signed-off** release. Its figures below come from `make signoff` on a clean checkout of commit `d8d27af`, which gave SIGNOFF PASS in the functional and scan shift modes for `signoff/honshu_shd_r2.toml`, with frozen, equivalence and rtl judged and every own check passing, and then SIGNOFF PASS with `--release` (31 checks passed). The run record "Release 1.2" gives the details.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off verdict, func and shift | SIGNOFF PASS, with frozen, equivalence and rtl judged | SIGNOFF PASS (30 passed: frozen 7 of 7, equiv 6 of 6, rtl 7 of 7 among them; antenna, levels, faults and record not applicable in the recording run) | whole sign-off run of `signoff/honshu_shd_r2.toml` |
| Start cells moved or removed | none | 0 moved, 0 removed, 0 resized | sign-off `frozen` |
| Cells added | at most 200, aim under 100 | 64 logic cells (9 flip-flops, 2 of them the synchronizer, and 55 gates), no repair cell; with the 113 fill cells that replace 131 around them, 177 | sign-off `frozen`; fill from the two DEFs |
| Nets rerouted | recorded | 113: 64 new, 40 whose pins changed, 9 neighbours moved by the router | sign-off `frozen` |
| Setup, func, SS, 5% OCV, extracted | no violation at 941 ps | +34.5 ps, TNS 0 (release 1.1: +38.1 ps) | sign-off `slack` |
| Hold, both modes, FF | no violation | +12.0 ps | sign-off `slack` |
| Setup, shift, SS | no violation at 5 ns | +2,352 ps | sign-off `slack` |
| Port register skew from the mean | 47 ps on `clk` | 14.9 ps (worst corner, FF) | sign-off `clocks` |
| Clock skew and insertion, `clk` | none stated | 19.2 ps, 394 to 413 ps at SS; 28.6 ps, 200 to 229 ps at FF | own clock report |
| Static IR drop per rail, at full load | 3% | VDD 0.83% (estimate: typical-only SRAM views) | sign-off `ir` |
| Full-load power, sustained workload window at TT | none stated | 64.0 mW: 27.2 mW standard cells, 36.7 mW SRAMs (SRAMs an estimate from typical-only views) | sign-off `power` |
| Standard-cell workload power against release 1.1 | within 1% | 27.794 mW against 27.778 mW (+0.06%) | own power ratio |
| Idle to full-load standard-cell power | at most 15% | 6.8% (idle 1.896 mW against 27.794 mW, TT, routed, extracted) | own power ratio |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 8.6%, RVT 60.8% of 76,278 cells | own Vt count |
| Throughput | at most 48 lane cycles per color | 48.00 (3,956 cycles for 989 colors at L = 12) | sign-off `goals` |
| Outline, pins, supply pins, LEF | as in release 1.1 | 38,288 um2 (246.312 x 155.445 um); the LEF written from the changed block equals release 1.1's byte for byte | sign-off `frozen`, `rebuilt` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 (the same draw and the same three survivors as release 1.1) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches (patched RTL, patched testbench) | sign-off `coverage` |
| Scan | full scan, every chain shifts | 16 chains shift on the routed netlist; the new flip-flops on chains 14 (`clk`) and 15 (`hclk`), neither chain ending on a synchronizer's first stage | own scan check |
| Reset in four states | no unknown output after reset | none, on the synthesized and routed netlists | own reset check |
| Utilization | 54% at the floorplan | 54.7% placed (release 1.1's placement), 58.1% routed | own utilization report, sign-off `placement` |
| Routing | no violation, M1 to M7 | 0 violations, signals on M2 to M7 | sign-off `routing` |
| DRC | no class beyond a stock block's | 0 judged markers | sign-off `drc` |
| Hand-off views | equal to a fresh build | LEF and three Liberty views equal | sign-off `rebuilt` |

The sign-off's power is taken over the workload run's sustained window, from the first color to the last, which a chip budgets as full load (run record "Release 1.1", section Full-load figures of release 1.0).

## Releases

| Release | Commit | Verdict | Standard-cell power, own ratio script, sustained window, TT | Synthesized cells | Placed cells | Setup at SS, hold at FF | Run record |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | `aa148a0` (the build of `be076c7`, whose later commits change documents only) | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 38.0 mW | 70,528 | 83,463 | +37.2 ps, +12.6 ps | Closure |
| 1.1 | `c50f1cc` | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.8 mW | 56,957 | 76,214 | +38.1 ps, +12.0 ps | Release 1.1 |
| 1.2 | `d8d27af` | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.8 mW | 56,597 (the patched RTL, for the proof only) | 76,278 (release 1.1's and 64 more) | +34.5 ps, +12.0 ps | Release 1.2 |

Release 1.0 stays buildable from its commit; its `--release` run on that build passed with 29 checks, and lock was not applicable there because its clone had no locked limits beside it. Release 1.1 is the same macro with the same outline, pins, SRAM places and supply pins, so its abstract is release 1.0's and it drops into the chip unchanged. Release 1.2 keeps that abstract too. Its timing views differ from release 1.1's in the AHB inputs' pin capacitance and arcs, which the new logic loads.

Each release stays buildable from its commit: clone the commit and run `make signoff` there. Build releases 1.0 to 1.2 without the current locked files beside the clone, since their lock checks need their own testbench (release 1.1's), and the lock check is then not applicable, as it was for release 1.0. Release 1.2's ECO builds release 1.1's stages first, in the same clone.

## Hand-off views

`make signoff` builds them from the final routed database and checks them. The LEF and the Liberty views are committed in `views/`, and the whole sign-off holds them equal to a fresh build. The committed ones are still release 1.2's. The rest stays in `build/honshu_shd/views/`. The integration notes (doc/integration.rst) describe them for the chip team.

| View | File |
| --- | --- |
| GDS | `honshu_shd.gds` |
| LEF abstract | `views/honshu_shd.lef` |
| Liberty at SS, TT and FF, each written with only its corner loaded | `views/honshu_shd_SS.lib`, `_TT.lib`, `_FF.lib` |
| Routed netlist | `honshu_shd.v` |
| SPEF at SS, TT and FF | `honshu_shd.SS.spef`, `.TT.spef`, `.FF.spef` |
| SDC of each mode | `honshu_shd.func.sdc`, `honshu_shd.shift.sdc` |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table, the reference model and its cases, the full RTL, the testbench (twelve runs on RTL and both netlists, with the reset rules of the specification and nineteen bad cases), synthesis, floorplan, grid, scan, placement, clock tree, routing, routed repair, fill, GDS, the hand-off views, the own checks, and CI, all as of release 1.2, and for release 1.3 what the Status section lists.

Open: `signoff/pending` lists one item, `tb:mutant_30`. Mutant 30 of the mutants check survives in the draw. The testbench in `tb/` is locked, and the verification plan argues that no allowed input shows the change; it needs a proof of equivalence, which has not finished. The release 1.3 items in the Status section are open too.

Not run or not judged:

- The SRAMs are black boxes with typical timing and power only, so paths through them, the SRAM power and the drop are estimates.
- Only the functional and scan shift modes are signed off. Capture through the logic in test mode is not simulated.
- The DRC deck runs on 80 of the die's 400 windows, as the sign-off draws them.
- Only L = 12 is built and run. The residual groups follow L in the RTL, but L = 16 and 24 were not simulated.
- Mutants of the decoders that survive are argued in the verification plan (section Equivalent mutants), not proved.
- The bench has no run slot of its own for the idle test: the sign-off takes twelve runs, so the idle run takes the wake run's place and starts with the wake sequence (verification plan, section Release 1.2). The bench runs without delays, so it does not show how close the layout comes to the idle flag's bounds, and no run writes `CLEAR` while records are in flight or follows the firmware's stop sequence.
- The standard-cell power at full load reads 27.2 mW in sign-off's power check and 27.8 mW in the ratio script, over the same window, for the reasons given in run record "Release 1.1" (section The two standard-cell figures of release 1.1). Budget sign-off's figure; the release target and the idle ratio are stated on the ratio script's.
- CI does not run the whole sign-off: it runs the sign-off of the sources and the flow through placement, with the spares, and its checks. On release 1.2 a clean-clone run with an empty HOME took 15 minutes (909 s) on commit `d8d27af`.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: sign-off of the sources (lock, design, bench, coverage, mutants), synthesis, floorplan and placement with the spares, the placement and floorplan checks, the early sign-off on the placed DEF, and equivalence of the placed netlist with the RTL. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | One stage each. A stage is redone only when the content of its inputs changes. |
| `make signoff` | Every stage to GDS, the views, the whole sign-off (`signoff/honshu_shd.toml`) and the own checks (`make own-checks`). |
| `make spare-report` | The spare modules of the built layout, with the reach, tie, clock-root and chain checks and a bad case. |
| `make equivalence`, `make early`, `make check-floorplan`, `make place-checks` | Checks of the placed design. |
| `make views` | The hand-off views and their check. |
| `make pictures` | The unit and congestion pictures in runs/. |
| `make bench-cases` | The bad cases of the testbench, each of which must fail. |
| `make unit-power` | Standard-cell power of the routed build by unit and group, over the sustained workload window, after `make power-ratio`. |
| `python3 model/shd_model.py` | Self-test of the reference model. |
| `python3 model/make_cases.py` | Regenerates `tests/cases/`. |

The build folder is `build/` (a link to a folder under `/var/cache` works well). The tools that run each step, with their versions, are listed in [tools/README.rst](tools/README.rst). The sign-off command `signoff` must be installed, and judges the design: only its SIGNOFF PASS counts as signed off.

## Documents

| Document | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | The plan: units, sizing, decoder loop, back end, clocks and modes, floorplan, power grid, power and Vt |
| [doc/interface.rst](doc/interface.rst) | Ports, formats, codes, arithmetic, registers, resets: everything that a testbench needs |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | Reference model, cases, testbench runs and the reset rules |
| [doc/own_checks.rst](doc/own_checks.rst) | The project's own checks and their pass rules |
| [doc/integration.rst](doc/integration.rst) | Views, pins, supplies, clocks, resets, registers and scan for chip integration |
| [runs/](runs/) | Run table and records |
