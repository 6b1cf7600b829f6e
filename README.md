# Honshu-SHD

Honshu-SHD is the spherical-harmonic color decoder of a splatting headset SoC: a flat hard macro, `honshu_shd`, in the ASAP7 kit, signed off at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C. It takes one 96-bit record per visible Gaussian, expands the Gaussian's run-length Exp-Golomb residuals in four decoders, adds them to INT8 codebook coefficients from six 256x128 SRAMs, evaluates the 16 real harmonics of the view direction and sends one bit-exact 10-bit RGB color per record. Two 256x64 SRAMs hold the residual bitstream. The block has two clocks (`clk` for the datapath, `hclk` for AHB-Lite) and two modes (`func` and scan `shift`). The chip places two copies, one per eye.

![Release 1.4 routed layout, standard cells coloured by unit, SRAMs labelled, free spare cells in magenta, the eleven spares used by release 1.4 in yellow with their nets' routes in black](runs/layout_release_1_4.png)

## Status

Release 1.4 is **signed off**. It adds `STATUS.ERROR`, a sticky summary of the two error counters beside `IDLE`, and sets the revision to 0x03, as a change of metal and vias only on release 1.3's routed layout, from eleven of its spare cells: no cell is added, removed, moved, resized or swapped, fill included (specification, section Release 1.4; interface, section Error flag). Release 1.3's RTL, constraints, flow scripts and synthesis settings are unchanged since `77d9a4f`, so make rebuilds release 1.3's layout, checks it against the committed fingerprint of release 1.3's final layout, runs the change script on it, signs off the changed block with its own configuration (`signoff/honshu_shd_r3.toml`) and runs the own checks on it. A clean clone of commit `f6b88ee`, with an empty build folder and the locked files beside it, gave with `make signoff THREADS=8 SIGNOFF_ARGS="-j 4 --record"` exit 0 in 69 minutes: SIGNOFF PASS of the changed block in the functional and scan shift modes (30 checks passed, frozen, equiv, rtl and goals among them; record not applicable in the recording run) and every own check passing, each of 37 bad cases failing with its message. It recorded the same `runs/signoff.csv` rows that `45787f1` had committed from an earlier release run, and `signoff run signoff/honshu_shd_r3.toml --release -j 4` on the same build and commit then gave SIGNOFF PASS (31 passed, record among them, 19 of 19 figures). Every figure below comes from that build (run record "Release 1.4"), unless its source names another run.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off verdict of the changed block, func and shift | SIGNOFF PASS with frozen, equiv and rtl judged, from one clean `make signoff`, then `--release` | SIGNOFF PASS (30 passed), then SIGNOFF PASS with `--release` (31 passed) | whole sign-off of `signoff/honshu_shd_r3.toml` |
| Metal and vias only | no cell added, removed, moved, resized or swapped; only the touched nets change | frozen: base_layers, ports, pins, pin order, outline and clock tree unchanged; every layer unchanged but the 26 touched nets; 179,153 instances with the same place; the LEF is release 1.3's byte for byte | sign-off `frozen`, `make r3-views` |
| Base | release 1.3 as signed off | the rebuilt final DEF matches `eco/release_1_3.fingerprint` in every cell, place, net and wire | `make fingerprint-check` |
| Function | `STATUS.ERROR` as the interface gives it, revision 0x03 | the patched testbench's error test passes on the patched RTL, its synthesized netlist and the changed routed netlist; equivalence and rtl prove the new registers against the patched RTL; 14 new bench bad cases fail | sign-off `bench`, `gatesim`, `equiv`, `rtl`; `make r3-bench-cases` |
| Workload standard-cell power against release 1.3 | within 1% of 27.233 mW | 27.233 mW (-0.00%) | own power ratio, `make r3-power-against` |
| Idle standard-cell power against release 1.3 | within 1% of 2.139 mW | 2.139 mW (-0.01%), ratio 7.9% (at most 15%) | own power ratio, `make r3-power-against` |
| Setup, func, SS, 5% OCV, extracted | no violation at 941 ps | +37.7 ps, the same path as release 1.3's; the new logic's worst is 579.8 ps | sign-off `slack`; `make r3-timing` (the flow's timing) |
| Hold, both modes, FF | no violation | +11.2 ps; the new logic's worst is 15.1 ps, between the synchronizer's stages | sign-off `slack`; `make r3-timing` |
| Setup, shift, SS | no violation at 5 ns | +2,354 ps | sign-off `slack` |
| Spares | the used ones listed, the rest ready | 11 used (3 flip-flops, 6 gates, 2 ties) as `eco/spares_used.tsv` lists them, 945 free and passing every rule | own spare report |
| Full-load power, sustained workload window at TT | within 1% of release 1.3's 63.402 mW (the configuration's goal) | 63.402 mW (SRAMs an estimate from typical-only views) | sign-off `power`, `goals` |
| Static IR drop per rail | 3% | VDD 0.84% | sign-off `ir` |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 8.4%, RVT 56.1% of 76,148 cells | own Vt count |
| Port register skew from the mean | 47 ps on `clk` | 8.8 ps | sign-off `clocks` |
| Clock skew and insertion | none stated | `clk` 22.4 ps, 353 to 375 ps at SS; `hclk` 3.3 ps, 122 to 126 ps at SS | own clock report |
| Scan | every chain shifts | 16 chains shift on the changed routed netlist, the used spare flip-flops included | own scan check |
| Reset in four states | no unknown output after reset | none on the patched synthesized and the changed routed netlist, with `STATUS` and `ID` read after each reset | own reset check (patched bench) |
| Routing, DRC | no violation | 0 router violations, 0 judged DRC markers | sign-off `routing`, `drc` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20, on the patched copy; no new survivor | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | sign-off `coverage` |

Release 1.3, the tapeout base, stays signed off and buildable (`make signoff-1.3` on the head, or `make signoff` in a clone of `77d9a4f`). A clean clone of `77d9a4f`, built again in this release's work to write the fingerprint, passed 29 checks and every own check with release 1.3's figures, and failed only `record`, on the wire length, because that commit's `runs/signoff.csv` still held the first build's figures; its figures equal the rows recorded by `c6e0116` (run record "Release 1.4", section The base and its fingerprint). Release 1.3's figures, from its release build (run record "Release 1.3, second build"):

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off verdict, func and shift | SIGNOFF PASS with rtl judged, from one clean `make signoff`, then `--release` | SIGNOFF PASS (29 passed), then SIGNOFF PASS with `--release` (30 passed) | whole sign-off of `signoff/honshu_shd.toml` |
| Setup, func, SS, 5% OCV, extracted | no violation at 941 ps | +37.7 ps, TNS 0 (release 1.2: +34.5 ps), worst in the lanes | sign-off `slack` |
| Hold, both modes, FF | no violation | +11.2 ps (release 1.2: +12.0 ps) | sign-off `slack` |
| Spare cells | as planned, about 1% of cells, at most 2% of area | 59 modules (55 `clk`, 4 `hclk`), 956 cells (1.26%), 0.92% of the standard-cell area, 63 spare flip-flops on chains of their domain, none at either end, all LVT and kept; every control flip-flop within 14.9 um of a module of its clock (held to 20 um); no tie drives more than 14 pins | own spare report |
| Slack for fixes from the spares, setup at SS | 60 ps into decoder control registers, 200 ps from registers into the queues' handshake registers (specification) | 124.3 ps and 263.3 ps; the paths from `rec_valid` and `col_ready` are not held and keep 40.7 ps | `make reserve-report` (the flow's timing) |
| Spares' power | given | 0.105 mW at TT in both windows (0.39% of the workload's standard-cell power, 4.9% of idle's), almost all clock power of the spare flip-flops | `make spare-power` |
| Revision | 0x02 from kept tie nets; the trial to 0x03 passes frozen with `base_layers` and equivalence | `ID` reads 0x53484402; the trial (`make revision-trial`, a target of release 1.3) moved one net (bit 0) on M1 to M3 and vias, and the frozen check with `base_layers` held and equivalence against the RTL with 0x03 both passed | `make revision-trial` on the release build |
| Standard-cell workload power against release 1.2 | within 2% | 27.233 mW against 27.794 mW (-2.02%): **outside the band, on the low side**, by 0.005 mW (run record "Release 1.3, second build", section Power) | own power ratio, `make unit-power` |
| Outline, pins, SRAM places, supply pins, LEF | unchanged | 38,288 um2 (246.312 x 155.445 um); the LEF is byte for byte release 1.2's | `views/`, sign-off `rebuilt` |
| Utilization | 54% at the floorplan | 55.0% placed, 58.1% routed | own clock report, sign-off `placement` |
| Throughput | at most 48 lane cycles per color | 48.00 | sign-off `goals` |


## Releases

| Release | Commit | Verdict | Standard-cell power, own ratio script, sustained window, TT | Synthesized cells | Placed cells | Setup at SS, hold at FF | Run record |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | `aa148a0` (the build of `be076c7`, whose later commits change documents only) | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 38.0 mW | 70,528 | 83,463 | +37.2 ps, +12.6 ps | Closure |
| 1.1 | `c50f1cc` | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.8 mW | 56,957 | 76,214 | +38.1 ps, +12.0 ps | Release 1.1 |
| 1.2 | `d8d27af` | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.8 mW | 56,597 (the patched RTL, for the proof only) | 76,278 (release 1.1's and 64 more) | +34.5 ps, +12.0 ps | Release 1.2 |
| 1.3 | `77d9a4f` (its figures recorded in `runs/signoff.csv` by `c6e0116`); the first build, `b8a0327`, kept no slack for fixes | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.2 mW | 57,156 | 76,148 (956 of them spares) | +37.7 ps, +11.2 ps | Release 1.3, second build |
| 1.4 | `f6b88ee` (its figures recorded in `runs/signoff.csv` by `45787f1`) | SIGNOFF PASS, func and shift, frozen, equiv and rtl judged, own checks pass, `--release` passed | 27.2 mW | 56,913 (the patched RTL, for the proofs only) | 76,148 (release 1.3's, 11 spares used) | +37.7 ps, +11.2 ps | Release 1.4 |

Release 1.0 stays buildable from its commit; its `--release` run on that build passed with 29 checks, and lock was not applicable there because its clone had no locked limits beside it. Release 1.1 is the same macro with the same outline, pins, SRAM places and supply pins, so its abstract is release 1.0's and it drops into the chip unchanged. Release 1.2 keeps that abstract too. Its timing views differ from release 1.1's in the AHB inputs' pin capacitance and arcs, which the new logic loads. Release 1.3 keeps it too, byte for byte, and its timing views are written from its own layout. Release 1.4 keeps release 1.3's abstract byte for byte, and its timing views are written from its changed layout.

Each release stays buildable from its commit: clone the commit and run `make signoff` there. Build releases 1.0 to 1.2 without the current locked files beside the clone, since their lock checks need their own testbench (release 1.1's), and the lock check is then not applicable, as it was for release 1.0. Release 1.2's ECO builds release 1.1's stages first, in the same clone. Release 1.3 is built with the current locked files beside the clone, and release 1.4's `make signoff` builds release 1.3 first in the same clone. On the head, `make signoff-1.3` signs off release 1.3 again.

## Hand-off views

`make signoff` builds them from the final routed database and checks them. The LEF and the Liberty views are committed in `views/`, and the whole sign-off holds them equal to a fresh build. The committed ones are release 1.4's, written from the changed layout in `build/honshu_shd_r3/views/`; its LEF is release 1.3's byte for byte. Release 1.3's own views stay in `views/release_1_3/`, and its own sign-off (`make signoff-1.3`) holds them to its build in `build/honshu_shd/views/`. The integration notes (doc/integration.rst) describe them for the chip team.

| View | File |
| --- | --- |
| GDS | `honshu_shd.gds` |
| LEF abstract | `views/honshu_shd.lef` |
| Liberty at SS, TT and FF, each written with only its corner loaded | `views/honshu_shd_SS.lib`, `_TT.lib`, `_FF.lib` |
| Routed netlist | `honshu_shd.v` |
| SPEF at SS, TT and FF | `honshu_shd.SS.spef`, `.TT.spef`, `.FF.spef` |
| SDC of each mode | `honshu_shd.func.sdc`, `honshu_shd.shift.sdc` |

## What is closed and what is open

Closed: release 1.4's change in metal and vias (`STATUS.ERROR` and revision 0x03): its review, the corrected recipe in the specification, the RTL and testbench patches with fourteen bench bad cases, the fingerprint of the base, the change script, the changed block's configuration, sign-off, views and own checks, and CI. Release 1.3 as the base: the specification, interface, integration notes and design review table, the reference model and its cases, the full RTL, the testbench (twelve runs on RTL and both netlists, with the reset rules of the specification and nineteen bad cases), synthesis, floorplan, grid, scan, placement, clock tree, routing, routed repair, fill, GDS, the hand-off views and the own checks, with the spare cells, the slack kept for fixes, and the spare, power and reserve reports.

Open:

- `signoff/pending` lists one item, `tb:mutant_30`. Mutant 30 survives in release 1.3's draw of the mutants check (the changed block's draw of the patched copy does not hold it), the testbench in `tb/` is locked, and the verification plan argues that no allowed input shows the change. `make mutant-30-proof` tries the equivalence proof of the decoder with and without the change and ends undecided after 852 s (both budgets), with no difference found, so the target fails and the row stays (run record "Release 1.3", section Mutant 30).
- Release 1.3's standard-cell workload power is 2.02% below release 1.2's, outside the target's band of 2% on the low side by 0.005 mW. The first build was 3.6% below, with a shorter clock tree and less combinational power. The second build's reserve raised both, and no setting was changed to move the figure (run record "Release 1.3, second build", section Power).
- The paths from `rec_valid` and `col_ready` into the queues' handshake registers keep only 40.7 and 49.3 ps, not the 200 ps of a compare. Their budgets and hold delay leave no more, so the specification leaves them out and a compare acts on the registered field (design review, row E3). The slack for fixes is the flow's timing, not sign-off's. Release 1.4's change is the only fix from the spares made so far.
- Design review rows E1 to E11 list what else stays open in the spare plan: modules are not reserved before global placement (E8), the spare `clk` flip-flops stay on the ungated root and draw about 0.1 mW in idle (E9), the revision ties are placed by the placer (E10), and the project's own equivalence proofs of release 1.3 take the spare flip-flops out of the netlists (E11; release 1.4's keep the used ones). Row E12, the reserve's restated clock uncertainty, waits for the next base, since release 1.4 keeps release 1.3's files.

No locked limit was found to misstate the requirements, and no pending row starts with `tool:`.

Not run or not judged:

- The SRAMs are black boxes with typical timing and power only, so paths through them, the SRAM power and the drop are estimates.
- Only the functional and scan shift modes are signed off. Capture through the logic in test mode is not simulated.
- The DRC deck runs on 80 of the die's 400 windows, as the sign-off draws them.
- Only L = 12 is built and run. The residual groups follow L in the RTL, but L = 16 and 24 were not simulated.
- Mutants of the decoders that survive are argued in the verification plan (section Equivalent mutants), not proved.
- The bench has no run slot of its own for the idle test: the sign-off takes twelve runs, so the idle run takes the wake run's place and starts with the wake sequence (verification plan, section Release 1.2). The bench runs without delays, so it does not show how close the layout comes to the idle flag's bounds, and no run writes `CLEAR` while records are in flight or follows the firmware's stop sequence.
- The standard-cell power at full load reads 26.7 mW in sign-off's power check and 27.2 mW in the ratio script over the same window, for the reasons given in run record "Release 1.1" (section The two standard-cell figures of release 1.1). Budget sign-off's figure; the release target and the idle ratio are stated on the ratio script's.
- The error test of the patched bench runs inside the idle entry, since the sign-off takes twelve runs (verification plan, section Release 1.4). The bench runs without delays, so it does not show how close the layout comes to the error flag's bounds. No power run makes an error, so the used gates do not switch in the power windows.
- CI does not run the whole sign-off: it runs release 1.4's sign-off of the sources (lock, design, bench, coverage and mutants on the patched copy) and release 1.3's flow through placement with its checks. Release 1.3's own sign-off of the sources, unchanged since its release, left CI to keep it within 20 minutes. A clean-clone run of commit `f6b88ee` with an empty HOME passed all six steps in 15 minutes (914 s), beside the release run on the same machine, and one of `f7e4baa`, whose later commits change this README only, in 907 s.
- `make signoff-1.3` on the head was not run for this release. Release 1.3 was built and signed off again in a clean clone of `77d9a4f`, whose sign-off failed only `record` against that commit's older recorded figures (see Status).

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: release 1.4's sign-off of the sources (lock, design, bench, coverage, mutants, on the patched copy), then release 1.3's synthesis, floorplan and placement with the spares, the placement and floorplan checks, the early sign-off on the placed DEF, and equivalence of the placed netlist with the RTL. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | One stage each. A stage is redone only when the content of its inputs changes. |
| `make signoff` | Release 1.4: release 1.3's stages to GDS, the fingerprint check, the change (`make r3-eco`), the changed block's views, its whole sign-off (`signoff/honshu_shd_r3.toml`) and its own checks (`make r3-own-checks`). |
| `make signoff-1.3` | Release 1.3: every stage to GDS, the views, the whole sign-off (`signoff/honshu_shd.toml`) and the own checks (`make own-checks`). |
| `make r3-sources`, `make r3-synth`, `make fingerprint-check`, `make r3-eco`, `make r3-views`, `make r3-timing`, `make r3-equivalence`, `make r3-pictures` | The steps of release 1.4 one by one: the patched copy of the sources, its synthesis, the base's fingerprint, the change, the views, the flow's timing with the new logic's paths, the own proofs and the layout pictures. |
| `make spare-report` | The spare modules of the built layout, with the reach, tie, Vt, clock-root and chain checks and seven bad cases. |
| `make reserve-report` | The setup slack that the routed layout keeps for fixes from the spares, with a bad case. Not part of `make signoff` or CI. |
| `make spare-power` | The spares' clock power, leakage and share in the workload and idle windows, after `make power-ratio`. |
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
