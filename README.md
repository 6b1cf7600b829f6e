# Honshu-SHD

Honshu-SHD is the spherical-harmonic color decoder of a splatting headset SoC: a flat hard macro, `honshu_shd`, in the ASAP7 kit, signed off at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C from release 2.0, and at 941 ps (1.0625 GHz) up to release 1.4. It takes one 96-bit record per visible Gaussian, expands the Gaussian's run-length Exp-Golomb residuals in four decoders, adds them to INT8 codebook coefficients from six 256x128 SRAMs, evaluates the 16 real harmonics of the view direction and sends one bit-exact 10-bit RGB color per record. Two 256x64 SRAMs hold the residual bitstream. The block has two clocks (`clk` for the datapath, `hclk` for AHB-Lite) and two modes (`func` and scan `shift`). The chip places two copies, one per eye.

![Release 2.0 routed layout, standard cells coloured by unit, SRAMs labelled, spare cells in magenta](runs/layout_release_2_0.png)

## Status

Release 2.0, the 1.2 GHz grade, is **signed off**. It holds release 1.4's function and registers (`STATUS.ERROR`, revision 0x03) and release 1.4's abstract byte for byte, so it drops into the chip's slot for release 1.4, and it is closed with `clk` at 833 ps in `func` (specification, section Release 2.0). Release 1.4's function is now in the ordinary sources, and four RTL changes close the grade: the three valid ports' registers load on their registered ready, the color queue acts on the registered handshake, and each lane holds its own basis select. A clean clone of commit `2eea3e5`, with an empty build folder and the locked files beside it, gave with `make signoff THREADS=8 SIGNOFF_ARGS="-j 4 --record"` exit 0 in 60 minutes: SIGNOFF PASS of `signoff/honshu_shd_1200.toml` in the functional and scan shift modes (29 checks passed; record not compared in the recording run) and every own check passing, with each of 17 own bad cases and 30 of the testbench's 31 bad cases failing with its message and `bench_stale_read` reported as the pending list's listed miss (see Open). Its recorded rows were committed as `ebb2a2e`, and `signoff run signoff/honshu_shd_1200.toml --release -j 4` on the same build and commit then gave SIGNOFF PASS (30 passed, lock and record among them, record 19 of 19). Later commits change documents and the recorded rows only, and `c16b1d9` the early sign-off target, which `make signoff` does not run. Every figure below comes from that build (run record "Release 2.0"), unless its source names another run.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off verdict, func and shift | SIGNOFF PASS of `signoff/honshu_shd_1200.toml`, every own check passing, from one clean `make signoff`, then `--release` | SIGNOFF PASS (29 passed), every own check passing with one listed miss of the bench cases, then SIGNOFF PASS with `--release` (30 passed) | whole sign-off |
| Setup, func, SS, 5% OCV, extracted | no violation at 833 ps | +35.2 ps, TNS 0; by class in the flow's timing: basis evaluator +31.9, residual stream +32.0, paths into the SRAMs +33.1, lanes +33.5, decoders' pointer loop +66.7, color port +90.3, record port +100.7 ps | sign-off `slack`; `make path-classes-final` |
| Hold, both modes, FF | no violation | +11.7 ps (TT +18.8 ps) | sign-off `slack` |
| Setup, shift, SS | no violation at 5 ns | +2,379 ps | sign-off `slack` |
| Throughput | 48 lane cycles per Gaussian | 48.00 (3,956 cycles for 989 colors, as at 941 ps) | sign-off `goals` |
| Workload standard-cell energy and power | at most 112.8 pJ per Gaussian (33.8 mW) | 109.9 pJ, 32.995 mW (release 1.4: 102.5 pJ, 27.233 mW) | own power ratio, routed, extracted, TT |
| Idle standard-cell power | at most 15% of the workload's | 2.597 mW, 7.9% | own power ratio |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 15.2%, RVT 49.9% of 78,176 cells | own Vt count |
| Static IR drop per rail | 3%, with 3.4 and 1.7 mW SRAMs | VDD 0.95%, VSS 0.75% | sign-off `ir` |
| Full-load power, sustained window at TT | reported | 73.77 mW, of which 41.43 mW in the SRAMs (an estimate from typical-only views) | sign-off `power` |
| Port budgets, port register skew from the mean | met, within 41.7 ps (5%) on `clk` | met; 11.0 ps on `clk`, 1.4 ps on `hclk` | sign-off `slack`, `clocks` |
| Clock skew and insertion | none stated | `clk` 29.6 ps, 347 to 376 ps at SS; `hclk` 3.7 ps, 121 to 125 ps at SS | own clock report |
| Outline, pins, supply pins, LEF | release 1.4's | 38,288 um2; the built LEF equals release 1.4's byte for byte | `make views`, sign-off `rebuilt` |
| Slack kept for spare fixes, routed, SS | decoder control 60 ps (the pointer loop none), handshake registers 200 ps | 127.1 ps, 239.1 ps; the loop keeps 66.7 ps | `make reserve-report` (the flow's timing) |
| Spares | as release 1.3's rules | 1,004 cells in 70 groups (1.28% of cells, 0.95% of the area), all free, every control flip-flop within 14.4 um of a module of its clock | own spare report |
| Scan | every chain shifts | 16 chains, longest 848 flip-flops | own scan check |
| Reset in four states | no unknown output after reset | none on the synthesized and routed netlists, with `STATUS` and `ID` read after each reset | own reset check |
| Routing, DRC | no violation | 0 router violations, 0 judged DRC markers | sign-off `routing`, `drc` |
| Mutants | 85% of 30, 70% of 20 in control, with the locked testbench | 27 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | sign-off `coverage` |
| Function, revision | `STATUS.ERROR`, 0x03 | from ordinary RTL; the locked testbench passes on the RTL and on the synthesized and routed netlists at 833 ps | sign-off `bench`, `gatesim`, `equiv`, `rtl` |

Release 1.4 stays the 1.0625 GHz product, signed off at `f6b88ee` (run record "Release 1.4"): setup +37.7 ps, hold +11.2 ps, 27.233 mW workload standard-cell power, SLVT 8.4%.

## Releases

| Release | Commit | Verdict | Standard-cell power, own ratio script, sustained window, TT | Synthesized cells | Placed cells | Setup at SS, hold at FF | Run record |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | `aa148a0` (the build of `be076c7`, whose later commits change documents only) | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 38.0 mW | 70,528 | 83,463 | +37.2 ps, +12.6 ps | Closure |
| 1.1 | `c50f1cc` | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.8 mW | 56,957 | 76,214 | +38.1 ps, +12.0 ps | Release 1.1 |
| 1.2 | `d8d27af` | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.8 mW | 56,597 (the patched RTL, for the proof only) | 76,278 (release 1.1's and 64 more) | +34.5 ps, +12.0 ps | Release 1.2 |
| 1.3 | `77d9a4f` (its figures recorded in `runs/signoff.csv` by `c6e0116`); the first build, `b8a0327`, kept no slack for fixes | SIGNOFF PASS, func and shift, own checks pass, `--release` passed | 27.2 mW | 57,156 | 76,148 (956 of them spares) | +37.7 ps, +11.2 ps | Release 1.3, second build |
| 1.4 | `f6b88ee` (its figures recorded in `runs/signoff.csv` by `45787f1`) | SIGNOFF PASS, func and shift, frozen, equiv and rtl judged, own checks pass, `--release` passed | 27.2 mW | 56,913 (the patched RTL, for the proofs only) | 76,148 (release 1.3's, 11 spares used) | +37.7 ps, +11.2 ps | Release 1.4 |
| 2.0 (1.2 GHz) | `2eea3e5` (its figures recorded in `runs/signoff.csv` by `ebb2a2e`) | SIGNOFF PASS, func and shift, own checks pass (one listed miss of the bench cases), `--release` passed | 33.0 mW at 833 ps | 59,231 | 78,176 (1,004 of them spares) | +35.2 ps, +11.7 ps | Release 2.0 |

Release 1.0 stays buildable from its commit; its `--release` run on that build passed with 29 checks, and lock was not applicable there because its clone had no locked limits beside it. Release 1.1 is the same macro with the same outline, pins, SRAM places and supply pins, so its abstract is release 1.0's and it drops into the chip unchanged. Release 1.2 keeps that abstract too. Its timing views differ from release 1.1's in the AHB inputs' pin capacitance and arcs, which the new logic loads. Release 1.3 keeps it too, byte for byte, and its timing views are written from its own layout. Release 1.4 keeps release 1.3's abstract byte for byte, and its timing views are written from its changed layout.

Release 2.0 keeps release 1.4's abstract byte for byte, and its timing views are written at 833 ps from its own layout. It is the 1.2 GHz grade of the same macro, and release 1.4 stays the 1.0625 GHz product.

Each release stays buildable from its commit: clone the commit and run `make signoff` there. Build release 2.0 with the current locked files beside the clone. Build releases 1.0 to 1.4 without them: the lock now holds release 1.4's testbench and the grade's limits, which no release up to 1.4 holds, so their lock check is not applicable there. Their run records show the lock check that passed at their release. Release 1.2's ECO builds release 1.1's stages first, and release 1.4's `make signoff` builds release 1.3 first and checks it against release 1.3's fingerprint, each in the same clone.

## Hand-off views

`make signoff` builds them from the final routed database and checks them. The LEF and the Liberty views are committed in `views/`, and the whole sign-off holds them equal to a fresh build. The Liberty views are release 2.0's, written at 833 ps, and the LEF is release 1.4's, which `make views` holds equal to the built one byte for byte. The integration notes (doc/integration.rst) describe them for the chip team.

| View | File |
| --- | --- |
| GDS | `honshu_shd.gds` |
| LEF abstract | `views/honshu_shd.lef` |
| Liberty at SS, TT and FF, each written with only its corner loaded | `views/honshu_shd_SS.lib`, `_TT.lib`, `_FF.lib` |
| Routed netlist | `honshu_shd.v` |
| SPEF at SS, TT and FF | `honshu_shd.SS.spef`, `.TT.spef`, `.FF.spef` |
| SDC of each mode | `honshu_shd.func.sdc`, `honshu_shd.shift.sdc` |

## What is closed and what is open

Closed: the interface states the block at L = 12 only (`LANES` = 16 and 24 are not supported, specification, section Sizing) and settles the rules it left open: code bit order, counter edges, unlisted register bits, unused addresses, idle bus cycles, ERROR transfers, `col_data` in reset, the clock ratio, transfers at reset entry and writes cut short by `hresetn`; the design review (row R8) and the verification plan (row `+test=workload`) give the minimum chunk at L = 12 only. Release 2.0, the 1.2 GHz grade: the lock's files, release 1.4's function in the sources, the trial at 833 ps, the plan and its review (design review, rows G1 to G8, with E12), the RTL changes of the ports and lanes, the grade's configuration, constraints, reserve and views, the run record, and CI. Release 1.4's change in metal and vias, signed off at its commit. Release 1.3 as the tapeout base of releases 1.3 and 1.4, with the spare cells and the slack kept for fixes.

Open:

- `signoff/pending` lists two items, both rows of the project's own. `tb:mutant_30`: mutant 30 survives the grade's draw of the mutants check as it survived release 1.3's (27 of 30 caught against a bar of 26). The testbench is locked, and the verification plan argues that no allowed input shows the change. `make mutant-30-proof` tried the equivalence proof in release 1.3 and ended undecided (run record "Release 1.3", section Mutant 30). `bench_stale_read`: the testbench's bad case of a stale bridge read fails at 941 ps, but no run of the locked testbench catches it at 833 ps, over 21 seeds and `hclk` from 2.5 to 3.0 ns. `make bench-cases` runs it and reports it as a listed miss. A run that catches it needs a new locked testbench.
- The color port takes at most one color every second cycle, so with `col_ready` in a pattern such as 1, 1, 0, 0, 0 it sends half of what release 1.4 sent (design review, row G4). The integration notes give the condition under which L = 12 keeps its rate. No bench run measures the rate under such a pattern.
- The decoders' clock gate enables keep 46.8 ps on the routed layout, which the reserve report does not hold, so a fix there needs the spare nearest the gate.
- Design review rows E1 to E11 list what else stays open in the spare plan: modules are not reserved before global placement (E8), the spare `clk` flip-flops stay on the ungated root (E9), the revision ties are placed by the placer (E10), and the project's own equivalence proofs take the spare flip-flops out of the netlists (E11).
- Release 1.3's standard-cell workload power was 2.02% below release 1.2's, outside that release's band of 2% on the low side by 0.005 mW (run record "Release 1.3, second build", section Power).

No locked limit was found to misstate the requirements, and no pending row starts with `tool:`.

Not run or not judged:

- The SRAMs are black boxes with typical timing and power only, so paths through them, the SRAM power and the drop are estimates.
- Only the functional and scan shift modes are signed off. Capture through the logic in test mode is not simulated.
- The DRC deck runs on 80 of the die's 400 windows, as the sign-off draws them.
- Mutants of the decoders that survive are argued in the verification plan (section Equivalent mutants), not proved.
- The bench has no run slot of its own for the idle and error tests: the sign-off takes twelve runs, so the idle run takes the wake run's place and the error test runs inside it (verification plan, sections Release 1.2 and Release 1.4). The bench runs without delays, so it does not show how close the layout comes to the flags' bounds. Two runs take `hclk` at 2.6 ns to move its phase against `clk`; the idle run keeps 2.5 ns (verification plan, section Release 2.0).
- The standard-cell power at full load reads 32.35 mW in sign-off's power check (73.77 mW less the SRAMs' 41.43 mW) and 32.995 mW in the ratio script over the same window, for the reasons given in run record "Release 1.1" (section The two standard-cell figures of release 1.1). The energy target and the idle ratio are stated on the ratio script's.
- CI does not run the whole sign-off: it runs the sign-off of the sources (lock, design, bench, coverage and mutants) and the flow through placement with its checks. A clean-clone run of commit `ebb2a2e` with an empty HOME passed all six steps in 15 minutes (927 s), beside the `--release` run on the same machine, one of `1397df2`, whose later commits change documents only, in 896 s, one of `20b7888`, which changes documents only, in 886 s, and one of `c8b57ec`, which changes documents only, in 881 s.
- Releases 1.3 and 1.4 were not built again for this release. Their commits build them, without the current locked files beside the clone.

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: the sign-off of the sources (lock, design, bench, coverage, mutants) with `signoff/honshu_shd_1200.toml`, then synthesis, floorplan and placement with the spares, the placement and floorplan checks, the early sign-off on the placed DEF, and equivalence of the placed netlist with the RTL. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | One stage each. A stage is redone only when the content of its inputs changes. |
| `make signoff` | Every stage to GDS, the views and their check, the whole sign-off (`signoff/honshu_shd_1200.toml`, or the configuration that `SIGNOFF_CONFIG` names) and the own checks (`make own-checks`). |
| `make path-classes`, `make path-classes-final` | Setup slack at SS by class of path, on the placed design or the routed one with extracted wires. |
| `make spare-report` | The spare modules of the built layout, with the reach, tie, Vt, clock-root and chain checks and seven bad cases. |
| `make reserve-report` | The setup slack that the routed layout keeps for fixes from the spares, with a bad case. Not part of `make signoff` or CI. |
| `make spare-power` | The spares' clock power, leakage and share in the workload and idle windows, after `make power-ratio`. |
| `make mutant-30-proof` | The equivalence proof of mutant 30 against the decoder, with a bad case that must differ. It ended undecided in release 1.3, so the target fails. |
| `make equivalence`, `make early`, `make check-floorplan`, `make place-checks` | Checks of the placed design. |
| `make views` | The hand-off views and their check, the LEF against the committed one byte for byte. |
| `make pictures` | The unit pictures (one with the spares marked) and the congestion map in runs/. |
| `make bench-cases` | The bad cases of the testbench, each of which must fail unless the pending list names it as a miss. |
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
