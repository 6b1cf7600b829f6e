# Honshu-SHD

Honshu-SHD is the spherical-harmonic color decoder of a splatting headset SoC: a flat hard macro, `honshu_shd`, in the ASAP7 kit, signed off at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C. It takes one 96-bit record per visible Gaussian, expands the Gaussian's run-length Exp-Golomb residuals in four decoders, adds them to INT8 codebook coefficients from six 256x128 SRAMs, evaluates the 16 real harmonics of the view direction and sends one bit-exact 10-bit RGB color per record. Two 256x64 SRAMs hold the residual bitstream. The block has two clocks (`clk` for the datapath, `hclk` for AHB-Lite) and two modes (`func` and scan `shift`). The chip places two copies, one per eye.

![Routed layout, standard cells coloured by unit, SRAMs labelled](runs/layout_units.png)

## Status

Release 1.2 is **signed off**: `make signoff` from a clean checkout of commit `d8d27af` (empty build folder, the locked files beside it) built release 1.1's stages to GDS, applied the functional ECO, built the changed block's hand-off views, and gave SIGNOFF PASS in the functional and scan shift modes for `signoff/honshu_shd_r2.toml`, with frozen, equivalence and rtl judged, and every own check passing on the same routed database. `signoff run signoff/honshu_shd_r2.toml --release` on that build then gave SIGNOFF PASS with the release bars, 31 checks passed, the record check among them against the `runs/signoff.csv` of that run (antenna, levels and faults not applicable: the kit has no antenna rules, the block has no hardened sub-blocks and no [[fault]] is listed). The commits after `d8d27af` change documents, run records and the recorded `runs/signoff.csv` only. The run record "Release 1.2" in runs/ gives the details, and `runs/signoff.csv` holds its figures under the name `honshu_shd_r2`, beside release 1.1's under `honshu_shd`. Every figure below comes from that run unless the row says otherwise.

Release 1.2 is release 1.1 with `STATUS.IDLE` and the revision in `ID` bits 7:0, made as a functional ECO on release 1.1's routed database (specification, section Release 1.2). Release 1.1's RTL, testbench, constraints and layout scripts are unchanged: `git diff c50f1cc -- rtl tb tests constraints flow` shows only new files.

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

Release 1.1 stays buildable from this checkout: `make signoff-1.1` builds its stages and signs it off with `signoff/honshu_shd.toml`. Its timing views stay in `views/release_1_1/`, against which that configuration's `rebuilt` check holds release 1.1's build (run on the build of this checkout: passed), and its figures stay in `runs/signoff.csv` under the name `honshu_shd`. `views/` holds release 1.2's views.

## Hand-off views

`make signoff` builds them from the changed block's final routed database and checks them. The LEF and the Liberty views are committed in `views/` (release 1.1's Liberty views in `views/release_1_1/`), and the whole sign-off holds them equal to a fresh build. The rest stays in `build/honshu_shd_r2/views/`. The integration notes (doc/integration.rst) describe them for the chip team.

| View | File |
| --- | --- |
| GDS | `honshu_shd.gds` |
| LEF abstract | `views/honshu_shd.lef` |
| Liberty at SS, TT and FF, each written with only its corner loaded | `views/honshu_shd_SS.lib`, `_TT.lib`, `_FF.lib` |
| Routed netlist | `honshu_shd.v` |
| SPEF at SS, TT and FF | `honshu_shd.SS.spef`, `.TT.spef`, `.FF.spef` |
| SDC of each mode | `honshu_shd.func.sdc`, `honshu_shd.shift.sdc` |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table, the reference model and its cases, the full RTL, the testbench (twelve runs on RTL and both netlists, with the reset rules of the specification and thirteen bad cases), synthesis, floorplan, grid, scan, placement, clock tree, routing, routed repair, fill, GDS, the hand-off views, the own checks, and CI. Release 1.2's change: the patches in `eco/`, the review (design review rows I1 to I8), the patched testbench with its idle run and six bad cases, the ECO script, the changed block's sign-off configuration and views.

Open: `signoff/pending` lists one item, `tb:mutant_30`, from release 1.1. Mutant 30 of the mutants check survives in release 1.1's draw. The testbench in `tb/` is locked, and the verification plan argues that no allowed input shows the change; it needs a proof of equivalence, which was not run. The row names no sign-off check, since the mutants check passes with it. The patched RTL draws the same mutants, and the same three survive (22, 26 and 30), so release 1.2 adds no survivor and no row.

Not run or not judged:

- The SRAMs are black boxes with typical timing and power only, so paths through them, the SRAM power and the drop are estimates.
- Only the functional and scan shift modes are signed off. Capture through the logic in test mode is not simulated.
- The DRC deck runs on 80 of the die's 400 windows, as the sign-off draws them.
- Only L = 12 is built and run. The residual groups follow L in the RTL, but L = 16 and 24 were not simulated.
- Mutants of the decoders that survive are argued in the verification plan (section Equivalent mutants), not proved.
- The release 1.2 bench has no run slot of its own for the idle test: the sign-off takes twelve runs and release 1.1 uses all twelve, so the idle run takes the wake run's place and starts with the wake sequence (verification plan, section Release 1.2). The bench runs without delays, so it does not show how close the layout comes to the idle flag's bounds, and no run writes `CLEAR` while records are in flight or follows the firmware's stop sequence.
- The cells-added aim of under 100 is met by logic cells (64) but not when the 113 fill cells around them are counted (177, within the limit of 200).
- The standard-cell power at full load reads 27.2 mW in sign-off's power check and 27.8 mW in the ratio script, over the same window, for the reasons given in run record "Release 1.1" (section The two standard-cell figures of release 1.1). Budget sign-off's figure; the release target and the idle ratio are stated on the ratio script's.
- CI does not run the whole sign-off: it runs the sign-off of the sources of both releases and the flow through placement with its checks. A clean-clone run with an empty HOME took 15 minutes (909 s) on commit `d8d27af` (seven steps passed), within the 20 minutes aimed at.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: sign-off of the sources (lock, design, bench, coverage, mutants), the changed block's sign-off of its patched sources (lock, design, bench), synthesis, floorplan and placement, the placement and floorplan checks, the early sign-off on the placed DEF, and equivalence of the placed netlist with the RTL. About 15 minutes. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | One stage each of release 1.1. A stage is redone only when the content of its inputs changes. |
| `make r2-sources`, `make r2-synth`, `make functional-eco` | Release 1.2: the patched copy of the sources, its synthesis (the reference of the proof), and the functional ECO on release 1.1's routed database, with its GDS and timing reports. |
| `make signoff` | Release 1.2: every stage of release 1.1 to GDS, the ECO, the changed block's views, its whole sign-off (`signoff/honshu_shd_r2.toml`), then its own checks (`make r2-own-checks`). About 90 minutes. |
| `make signoff-1.1` | Release 1.1: every stage, its views, its whole sign-off (`signoff/honshu_shd.toml`) and its own checks (`make own-checks`). |
| `make equivalence`, `make early`, `make check-floorplan`, `make place-checks` | Checks of the placed design. |
| `make views` | Release 1.1's hand-off views and their check. |
| `make pictures` | The unit and congestion pictures in runs/. |
| `make bench-cases`, `make r2-bench-cases` | The bad cases of the testbench and of its release 1.2 copy, each of which must fail. |
| `make unit-power` | Standard-cell power of the routed build by unit and group, over the sustained workload window, after `make power-ratio`. |
| `python3 model/shd_model.py` | Self-test of the reference model. |
| `python3 model/make_cases.py` | Regenerates `tests/cases/`. |
| `python3 scripts/eco_picture.py START.def FINAL.def PICTURE.png --zoom ZOOM.png` | The layout picture of the ECO's added cells. |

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
