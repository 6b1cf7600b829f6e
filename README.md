# Honshu-SHD

Honshu-SHD is the spherical-harmonic color decoder of a splatting headset SoC: a flat hard macro, `honshu_shd`, in the ASAP7 kit, signed off at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C. It takes one 96-bit record per visible Gaussian, expands the Gaussian's run-length Exp-Golomb residuals in four decoders, adds them to INT8 codebook coefficients from six 256x128 SRAMs, evaluates the 16 real harmonics of the view direction and sends one bit-exact 10-bit RGB color per record. Two 256x64 SRAMs hold the residual bitstream. The block has two clocks (`clk` for the datapath, `hclk` for AHB-Lite) and two modes (`func` and scan `shift`). The chip places two copies, one per eye.

![Routed layout, standard cells coloured by unit, SRAMs labelled](runs/layout_units.png)

## Status

Release 1.1 is **signed off**: `make signoff` from a clean checkout of commit `c50f1cc` (empty build folder, the locked files beside it) built every stage to GDS and the hand-off views, and gave SIGNOFF PASS in the functional and scan shift modes, with every own check passing on the same routed database. `signoff run signoff/honshu_shd.toml --release` on that build then gave SIGNOFF PASS with the release bars, 30 checks passed, the record check among them against the `runs/signoff.csv` of that run (frozen, antenna, levels and faults not applicable: nothing is frozen, the kit has no antenna rules, the block has no hardened sub-blocks and no [[fault]] is listed). The run record "Release 1.1" in runs/ gives the details, and `runs/signoff.csv` holds its figures. Every figure below comes from that run unless the row says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off verdict, func and shift | SIGNOFF PASS | SIGNOFF PASS (29 passed, lock among them; frozen, antenna, levels, faults and record not applicable) | whole sign-off run |
| Setup, func, SS, 5% OCV, extracted | no violation at 941 ps | +38.1 ps, TNS 0 | sign-off `slack` |
| Hold, both modes, FF | no violation | +12.0 ps | sign-off `slack` |
| Setup, shift, SS | no violation at 5 ns | +2,369 ps | sign-off `slack` |
| Port register skew from the mean | 47 ps on `clk` | 14.9 ps (worst corner, FF) | sign-off `clocks` |
| Clock skew and insertion, `clk` | none stated | 19.2 ps, 394 to 413 ps at SS; 28.6 ps, 200 to 229 ps at FF | own clock report |
| Static IR drop per rail, at full load | 3% | VDD 0.83%, VSS 0.66% (estimate: typical-only SRAM views) | sign-off `ir` |
| Full-load power, sustained workload window at TT | none stated | 63.9 mW: 27.2 mW standard cells, 36.7 mW SRAMs (SRAMs an estimate from typical-only views) | sign-off `power` |
| Idle to full-load standard-cell power | at most 15% | 6.8% (idle 1.893 mW against 27.778 mW, TT, routed, extracted) | own power ratio |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 8.6%, RVT 60.8% of 76,214 cells | own Vt count |
| Throughput | at most 48 lane cycles per color | 48.00 (3,956 cycles for 989 colors at L = 12) | sign-off `goals` |
| Outline | at most 38,290 um2 | 38,288 um2 (246.312 x 155.445 um), pins and SRAM places as in release 1.0 | sign-off `goals` |
| Lane count | 12, 16 or 24, nearest 50,000 cells | L = 12 (56,957 synthesized cells) | sign-off `size`; first choice in run record "First synthesis and the lane count" |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off `coverage` |
| Scan | every chain shifts | 16 chains shift on the routed netlist | own scan check |
| Reset in four states | no unknown output after reset | none, on the synthesized and routed netlists | own reset check |
| Utilization | 54% at the floorplan | 54.7% placed, then 58.1% routed | own utilization report, sign-off `placement` |
| Routing | no violation, M1 to M7 | 0 violations, no overflow, signals on M2 to M7 | sign-off `routing` |
| DRC | no class beyond a stock block's | 0 judged markers | sign-off `drc` |
| Hand-off views | equal to a fresh build | LEF and three Liberty views equal; the LEF is release 1.0's, byte for byte | sign-off `rebuilt` |

The sign-off's power is taken over the workload run's sustained window, from the first color to the last, which a chip budgets as full load. Release 1.0's table gave the average of the whole run instead, which includes reset, the first codebook load and the drain (run record "Release 1.1", section Full-load figures of release 1.0).

## Releases

| Release | Commit | Verdict | Standard-cell power, own ratio script, sustained window, TT | Synthesized cells | Placed cells | Setup at SS, hold at FF | Run record |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | `aa148a0` (the build of `be076c7`, whose later commits change documents only) | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 38.0 mW | 70,528 | 83,463 | +37.2 ps, +12.6 ps | Closure |
| 1.1 | `c50f1cc` | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.8 mW | 56,957 | 76,214 | +38.1 ps, +12.0 ps | Release 1.1 |

Release 1.0 stays buildable from its commit; its `--release` run on that build passed with 29 checks, and lock was not applicable there because its clone had no locked limits beside it. Release 1.1 is the same macro with the same outline, pins, SRAM places and supply pins, so its abstract is release 1.0's and it drops into the chip unchanged. Its residual store entries, record words, staged line slots and the lanes' codebook words each have a clock gate of their own, and 144 residual bits run to the lanes in place of 576. The commits after `c50f1cc` change documents and run records only.

## Hand-off views

`make views` builds them from the final routed database, checks them, and `make signoff` calls it. The LEF and the Liberty views are committed in `views/`, and the whole sign-off holds them equal to a fresh build. The rest stays in `build/honshu_shd/views/`. The integration notes (doc/integration.rst) describe them for the chip team.

| View | File |
| --- | --- |
| GDS | `honshu_shd.gds` |
| LEF abstract | `views/honshu_shd.lef` |
| Liberty at SS, TT and FF, each written with only its corner loaded | `views/honshu_shd_SS.lib`, `_TT.lib`, `_FF.lib` |
| Routed netlist | `honshu_shd.v` |
| SPEF at SS, TT and FF | `honshu_shd.SS.spef`, `.TT.spef`, `.FF.spef` |
| SDC of each mode | `honshu_shd.func.sdc`, `honshu_shd.shift.sdc` |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table, the reference model and its cases, the full RTL, the testbench (twelve runs on RTL and both netlists, with the reset rules of the specification and thirteen bad cases), synthesis, floorplan, grid, scan, placement, clock tree, routing, routed repair, fill, GDS, the hand-off views, the own checks, and CI. Release 1.1's power target (at most 32.3 mW, aim 30.4 mW) and cell targets are met.

Open: `signoff/pending` lists one item, `tb:mutant_30`. Mutant 30 of the mutants check survives and is new in release 1.1's draw. The testbench is locked, so no test can be added for it, and the verification plan argues that no allowed input shows it; it needs a proof of equivalence, which was not run. The row names no sign-off check, since the mutants check passes with it (27 of 30). `signoff run signoff/honshu_shd.toml --release -j 4` on the release build of `c50f1cc`, with this row in `signoff/pending`, gave SIGNOFF PASS with 30 checks passed.

Not run or not judged:

- The SRAMs are black boxes with typical timing and power only, so paths through them, the SRAM power and the drop are estimates.
- Only the functional and scan shift modes are signed off. Capture through the logic in test mode is not simulated.
- The DRC deck runs on 80 of the die's 400 windows, as the sign-off draws them.
- Only L = 12 is built and run. The residual groups follow L in the RTL, but L = 16 and 24 were not simulated in this release.
- Three mutants in the decoders survive (22, 26 and 30 of the mutants check). The changes of 22 and 26 were among release 1.0's survivors too; 30 is new and listed as open above. No allowed input tells them apart from the RTL, and the verification plan (section Equivalent mutants) gives the reason for each. Each was applied by hand to a copy of the RTL, in all four decoders, and every run passed. That is an argument, not a proof, and the check still counts them as survivors.
- The standard-cell power at full load reads 27.2 mW in sign-off's power check and 27.778 mW in the ratio script, over the same window of the same workload on the same build. The 2.1% comes from the ratio script's inputs: the router's extraction gives each net about 10% more capacitance than sign-off's (0.34 mW), and the functional mode's constraints add 0.23 mW (run record "Release 1.1", section The two standard-cell figures of release 1.1). Budget sign-off's figure; the release target and the idle ratio are stated on the ratio script's.
- CI does not run the whole sign-off: it runs the sign-off of the sources and the flow through placement with its checks. A clean-clone run with an empty HOME took 15 minutes (887 s) on commit `2da671f` (six steps passed), within the 20 minutes aimed at.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: sign-off of the sources (lock, design, bench, coverage, mutants), synthesis, floorplan and placement, the placement and floorplan checks, the early sign-off on the placed DEF, and equivalence of the placed netlist with the RTL. About 15 minutes. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | One stage each. A stage is redone only when the content of its inputs changes. |
| `make equivalence`, `make early`, `make check-floorplan`, `make place-checks` | Checks of the placed design. |
| `make views` | The hand-off views and their check. `make views-update` also copies the LEF and Liberty views into `views/`. |
| `make signoff` | Every stage to GDS, the views, the whole sign-off, then the own checks (`make own-checks`). About 50 minutes. |
| `make pictures` | The unit and congestion pictures in runs/. |
| `make bench-cases` | The testbench's bad cases, each of which must fail. |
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
