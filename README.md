# Honshu-SHD

Honshu-SHD is the spherical-harmonic color decoder of a splatting headset SoC: a flat hard macro, `honshu_shd`, in the ASAP7 kit, signed off at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C. It takes one 96-bit record per visible Gaussian, expands the Gaussian's run-length Exp-Golomb residuals in four decoders, adds them to INT8 codebook coefficients from six 256x128 SRAMs, evaluates the 16 real harmonics of the view direction and sends one bit-exact 10-bit RGB color per record. Two 256x64 SRAMs hold the residual bitstream. The block has two clocks (`clk` for the datapath, `hclk` for AHB-Lite) and two modes (`func` and scan `shift`). The chip places two copies, one per eye.

![Release 1.3 routed layout, standard cells coloured by unit, SRAMs labelled, spare cells in magenta](runs/layout_release_1_3.png)

## Status

Release 1.3, the tapeout base, is **signed off**. Its RTL carries release 1.2's function (the idle flag and revision 0x02), with `ID` bits 7:0 on kept tie cells, and its layout is built again from the RTL with 59 spare modules for fixes in metal and with setup slack kept for such fixes (specification, sections Spare cells, Revision and Releases). This is release 1.3's second build. The first, of commit `b8a0327`, was signed off too, but kept no slack for fixes (run record "Release 1.3"). A clean clone of commit `77d9a4f`, with an empty build folder and the locked files beside it, gave with `make signoff THREADS=8 SIGNOFF_ARGS="-j 4 --record"` SIGNOFF PASS in the functional and scan shift modes (29 checks passed, rebuilt and rtl among them; record not applicable in the recording run) and every own check passing, each bad case failing with its message, in 52 minutes. The recorded `runs/signoff.csv` was committed as `c6e0116`, and `signoff run signoff/honshu_shd.toml --release -j 4` on the same build then gave SIGNOFF PASS (30 passed). Every figure below comes from that build (run record "Release 1.3, second build"), unless its source names another run. The reserve, spare power and revision trial figures were taken on the working build of `79cec8d`, whose final DEF is byte for byte the release build's.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off verdict, func and shift | SIGNOFF PASS with rtl judged, from one clean `make signoff`, then `--release` | SIGNOFF PASS (29 passed), then SIGNOFF PASS with `--release` (30 passed) | whole sign-off of `signoff/honshu_shd.toml` |
| Setup, func, SS, 5% OCV, extracted | no violation at 941 ps | +37.7 ps, TNS 0 (release 1.2: +34.5 ps), worst in the lanes | sign-off `slack` |
| Hold, both modes, FF | no violation | +11.2 ps (release 1.2: +12.0 ps) | sign-off `slack` |
| Setup, shift, SS | no violation at 5 ns | +2,360 ps | sign-off `slack` |
| Spare cells | as planned, about 1% of cells, at most 2% of area | 59 modules (55 `clk`, 4 `hclk`), 956 cells (1.26%), 0.92% of the standard-cell area, 63 spare flip-flops on chains of their domain, none at either end, all LVT and kept; every control flip-flop within 14.9 um of a module of its clock (held to 20 um); no tie drives more than 14 pins | own spare report |
| Slack for fixes from the spares, setup at SS | 60 ps into decoder control registers, 200 ps from registers into the queues' handshake registers (specification) | 124.3 ps and 263.3 ps; the paths from `rec_valid` and `col_ready` are not held and keep 40.7 ps | `make reserve-report` (the flow's timing) |
| Spares' power | given | 0.105 mW at TT in both windows (0.39% of the workload's standard-cell power, 4.9% of idle's), almost all clock power of the spare flip-flops | `make spare-power` |
| Revision | 0x02 from kept tie nets; the trial to 0x03 passes frozen with `base_layers` and equivalence | `ID` reads 0x53484402; `make revision-trial` moved one net (bit 0) on M1 to M3 and vias, and the frozen check with `base_layers` held and equivalence against the RTL with 0x03 both passed | `make revision-trial` on the release build |
| Standard-cell workload power against release 1.2 | within 2% | 27.233 mW against 27.794 mW (-2.02%): **outside the band, on the low side**, by 0.005 mW (run record "Release 1.3, second build", section Power) | own power ratio, `make unit-power` |
| Idle to full-load standard-cell power | at most 15% | 7.9% (idle 2.139 mW) | own power ratio |
| Full-load power, sustained workload window at TT | none stated | 63.4 mW: 26.7 mW standard cells, 36.7 mW SRAMs (SRAMs an estimate from typical-only views) | sign-off `power` |
| Static IR drop per rail | 3% | VDD 0.84% | sign-off `ir` |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 8.4%, RVT 56.1% of 76,148 cells | own Vt count |
| Port register skew from the mean | 47 ps on `clk` | 8.8 ps (worst corner) | sign-off `clocks` |
| Clock skew and insertion | none stated | `clk` 22.4 ps, 353 to 375 ps at SS; 19.4 ps, 186 to 206 ps at FF; `hclk` 3.2 ps, 122 to 126 ps at SS | own clock report |
| Scan | full scan, every chain shifts | 16 chains shift on the routed netlist (843 or 844 flip-flops on each `clk` chain, 89 on `hclk`), spare flip-flops included | own scan check |
| Reset in four states | no unknown output after reset | none, on the synthesized and routed netlists | own reset check |
| Outline, pins, SRAM places, supply pins, LEF | unchanged | 38,288 um2 (246.312 x 155.445 um); the LEF is byte for byte release 1.2's | `views/`, sign-off `rebuilt` |
| Utilization | 54% at the floorplan | 55.0% placed, 58.1% routed | own clock report, sign-off `placement` |
| Routing, DRC | no violation | 0 router violations, 0 judged DRC markers | sign-off `routing`, `drc` |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20; mutant 30 still listed | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off `coverage` |
| Throughput | at most 48 lane cycles per color | 48.00 | sign-off `goals` |

The sign-off's power is taken over the workload run's sustained window, from the first color to the last, which a chip budgets as full load (run record "Release 1.1", section Full-load figures of release 1.0).

## Releases

| Release | Commit | Verdict | Standard-cell power, own ratio script, sustained window, TT | Synthesized cells | Placed cells | Setup at SS, hold at FF | Run record |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | `aa148a0` (the build of `be076c7`, whose later commits change documents only) | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 38.0 mW | 70,528 | 83,463 | +37.2 ps, +12.6 ps | Closure |
| 1.1 | `c50f1cc` | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.8 mW | 56,957 | 76,214 | +38.1 ps, +12.0 ps | Release 1.1 |
| 1.2 | `d8d27af` | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.8 mW | 56,597 (the patched RTL, for the proof only) | 76,278 (release 1.1's and 64 more) | +34.5 ps, +12.0 ps | Release 1.2 |
| 1.3 | `77d9a4f` (its figures recorded in `runs/signoff.csv` by `c6e0116`); the first build, `b8a0327`, kept no slack for fixes | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.2 mW | 57,156 | 76,148 (956 of them spares) | +37.7 ps, +11.2 ps | Release 1.3, second build |

Release 1.0 stays buildable from its commit; its `--release` run on that build passed with 29 checks, and lock was not applicable there because its clone had no locked limits beside it. Release 1.1 is the same macro with the same outline, pins, SRAM places and supply pins, so its abstract is release 1.0's and it drops into the chip unchanged. Release 1.2 keeps that abstract too. Its timing views differ from release 1.1's in the AHB inputs' pin capacitance and arcs, which the new logic loads. Release 1.3 keeps it too, byte for byte, and its timing views are written from its own layout.

Each release stays buildable from its commit: clone the commit and run `make signoff` there. Build releases 1.0 to 1.2 without the current locked files beside the clone, since their lock checks need their own testbench (release 1.1's), and the lock check is then not applicable, as it was for release 1.0. Release 1.2's ECO builds release 1.1's stages first, in the same clone. Release 1.3 is built with the current locked files beside the clone.

## Hand-off views

`make signoff` builds them from the final routed database and checks them. The LEF and the Liberty views are committed in `views/`, and the whole sign-off holds them equal to a fresh build. The committed ones are release 1.3's. The rest stays in `build/honshu_shd/views/`. The integration notes (doc/integration.rst) describe them for the chip team.

| View | File |
| --- | --- |
| GDS | `honshu_shd.gds` |
| LEF abstract | `views/honshu_shd.lef` |
| Liberty at SS, TT and FF, each written with only its corner loaded | `views/honshu_shd_SS.lib`, `_TT.lib`, `_FF.lib` |
| Routed netlist | `honshu_shd.v` |
| SPEF at SS, TT and FF | `honshu_shd.SS.spef`, `.TT.spef`, `.FF.spef` |
| SDC of each mode | `honshu_shd.func.sdc`, `honshu_shd.shift.sdc` |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table, the reference model and its cases, the full RTL, the testbench (twelve runs on RTL and both netlists, with the reset rules of the specification and nineteen bad cases), synthesis, floorplan, grid, scan, placement, clock tree, routing, routed repair, fill, GDS, the hand-off views, the own checks and CI, all for release 1.3, with the spare cells, the slack kept for fixes, the spare, power and reserve reports, the tie-cell revision and its metal-only trial.

Open:

- `signoff/pending` lists one item, `tb:mutant_30`. Mutant 30 survives in the mutants check's draw, the testbench in `tb/` is locked, and the verification plan argues that no allowed input shows the change. `make mutant-30-proof` tries the equivalence proof of the decoder with and without the change and ends undecided after 852 s (both budgets), with no difference found, so the target fails and the row stays (run record "Release 1.3", section Mutant 30).
- The standard-cell workload power is 2.02% below release 1.2's, outside the target's band of 2% on the low side by 0.005 mW. The first build was 3.6% below, with a shorter clock tree and less combinational power. The second build's reserve raised both, and no setting was changed to move the figure (run record "Release 1.3, second build", section Power).
- The paths from `rec_valid` and `col_ready` into the queues' handshake registers keep only 40.7 and 49.3 ps, not the 200 ps of a compare. Their budgets and hold delay leave no more, so the specification leaves them out and a compare acts on the registered field (design review, row E3). The slack for fixes is the flow's timing, not sign-off's. No trial fix from the spares was run beyond the revision trial, whose copy was not timed or simulated.
- Design review rows E1 to E11 list what else stays open in the spare plan: modules are not reserved before global placement (E8), the spare `clk` flip-flops stay on the ungated root and draw about 0.1 mW in idle (E9), the revision ties are placed by the placer (E10), and the project's own equivalence proofs take the spare flip-flops out of the netlists (E11).

No locked limit was found to misstate the requirements, and no pending row starts with `tool:`.

Not run or not judged:

- The SRAMs are black boxes with typical timing and power only, so paths through them, the SRAM power and the drop are estimates.
- Only the functional and scan shift modes are signed off. Capture through the logic in test mode is not simulated.
- The DRC deck runs on 80 of the die's 400 windows, as the sign-off draws them.
- Only L = 12 is built and run. The residual groups follow L in the RTL, but L = 16 and 24 were not simulated.
- Mutants of the decoders that survive are argued in the verification plan (section Equivalent mutants), not proved.
- The bench has no run slot of its own for the idle test: the sign-off takes twelve runs, so the idle run takes the wake run's place and starts with the wake sequence (verification plan, section Release 1.2). The bench runs without delays, so it does not show how close the layout comes to the idle flag's bounds, and no run writes `CLEAR` while records are in flight or follows the firmware's stop sequence.
- The standard-cell power at full load reads 26.7 mW in sign-off's power check and 27.2 mW in the ratio script over the same window, for the reasons given in run record "Release 1.1" (section The two standard-cell figures of release 1.1). Budget sign-off's figure; the release target and the idle ratio are stated on the ratio script's.
- CI does not run the whole sign-off: it runs the sign-off of the sources and the flow through placement, with the spares, and its checks. A clean-clone run of commit `c6e0116` with an empty HOME passed all six steps in 17 minutes (1,037 s), beside the release run on the same machine.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: sign-off of the sources (lock, design, bench, coverage, mutants), synthesis, floorplan and placement with the spares, the placement and floorplan checks, the early sign-off on the placed DEF, and equivalence of the placed netlist with the RTL. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | One stage each. A stage is redone only when the content of its inputs changes. |
| `make signoff` | Every stage to GDS, the views, the whole sign-off (`signoff/honshu_shd.toml`) and the own checks (`make own-checks`). |
| `make spare-report` | The spare modules of the built layout, with the reach, tie, Vt, clock-root and chain checks and seven bad cases. |
| `make reserve-report` | The setup slack that the routed layout keeps for fixes from the spares, with a bad case. Not part of `make signoff` or CI. |
| `make spare-power` | The spares' clock power, leakage and share in the workload and idle windows, after `make power-ratio`. |
| `make revision-trial` | The metal-only change to revision 0x03 on a copy of the final layout, judged by the frozen and equivalence checks. Not part of `make signoff` or CI. |
| `make mutant-30-proof` | The equivalence proof of mutant 30 against the decoder, with a bad case that must differ. It ends undecided today, so the target fails. |
| `make equivalence`, `make early`, `make check-floorplan`, `make place-checks` | Checks of the placed design. |
| `make views` | The hand-off views and their check. |
| `make pictures` | The unit pictures (one with the spares marked) and the congestion map in runs/. |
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
