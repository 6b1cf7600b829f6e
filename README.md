# Honshu-SHD

Honshu-SHD is the spherical-harmonic color decoder of a splatting headset SoC: a flat hard macro, `honshu_shd`, in the ASAP7 kit, signed off at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C. It takes one 96-bit record per visible Gaussian, expands the Gaussian's run-length Exp-Golomb residuals in four decoders, adds them to INT8 codebook coefficients from six 256x128 SRAMs, evaluates the 16 real harmonics of the view direction and sends one bit-exact 10-bit RGB color per record. Two 256x64 SRAMs hold the residual bitstream. The block has two clocks (`clk` for the datapath, `hclk` for AHB-Lite) and two modes (`func` and scan `shift`). The chip places two copies, one per eye.

![Routed layout, standard cells coloured by unit, SRAMs labelled](runs/layout_units.png)

## Status

The design is **signed off**: `make signoff` from a clean checkout of commit `be076c7` (empty build folder) built every stage to GDS and the hand-off views, and gave SIGNOFF PASS in the functional and scan shift modes, with every own check passing on the same routed database. The run record "Closure" in runs/ gives the details, and `runs/signoff.csv` holds its figures. Every figure below comes from that run unless the row says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off verdict, func and shift | SIGNOFF PASS | SIGNOFF PASS (28 passed; lock, frozen, antenna, levels, faults and record not applicable) | whole sign-off run |
| Setup, func, SS, 5% OCV, extracted | no violation at 941 ps | +37.2 ps, TNS 0 | sign-off `slack` |
| Hold, both modes, FF | no violation | +12.6 ps | sign-off `slack` |
| Setup, shift, SS | no violation at 5 ns | +2,402 ps | sign-off `slack` |
| Port register skew from the mean | 47 ps on `clk` | 9.9 ps (worst corner, FF) | sign-off `clocks` |
| Clock skew and insertion, `clk` | none stated | 18.2 ps, 330 to 348 ps at SS; 181 to 199 ps at FF | own clock report |
| Static IR drop per rail | 3% | VDD 0.83%, VSS 1.09% (estimate: typical-only SRAM views) | sign-off `ir` |
| Full-load power, workload at TT | none stated | 66.5 mW: 30.2 mW standard cells, 36.3 mW SRAMs (SRAMs an estimate from typical-only views) | sign-off `power` |
| Idle to full-load standard-cell power | at most 15% | 4.9% (idle 1.881 mW against 38.012 mW, TT, routed, extracted) | own power ratio |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 7.4%, RVT 62.9% of 83,463 cells | own Vt count |
| Throughput | at most 48 lane cycles per color | 48.00 (3,956 cycles for 989 colors at L = 12) | sign-off `goals` |
| Outline | at most 38,290 um2 | 38,288 um2 (246.312 x 155.445 um) | sign-off `goals` |
| Lane count | 12, 16 or 24, nearest 50,000 cells | L = 12 (70,528 synthesized cells) | run record "First synthesis and the lane count" |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | sign-off `coverage` |
| Scan | every chain shifts | 16 chains shift on the routed netlist | own scan check |
| Reset in four states | no unknown output after reset | none, on the synthesized and routed netlists | own reset check |
| Utilization | 54% at the floorplan | 54%, then 60.0% routed | sign-off `placement` |
| Routing | no violation, M1 to M7 | 0 violations, no overflow, signals on M2 to M7 | sign-off `routing` |
| DRC | no class beyond a stock block's | 0 judged markers | sign-off `drc` |
| Hand-off views | equal to a fresh build | LEF and three Liberty views equal | sign-off `rebuilt` |

## Release 1.0

Release 1.0 is the build of commit `be076c7` from a clean checkout: `make signoff` built every stage, the views included, and gave SIGNOFF PASS in func and shift with every own check passing (run record "Closure"). `signoff run signoff/honshu_shd.toml --release` on that build then passed as well: SIGNOFF PASS, 29 checks passed, with the release bars and the record check against the `runs/signoff.csv` of that run; lock, frozen, antenna, levels and faults were not applicable (the clone had no copy of the locked limits beside it, nothing is frozen, the kit has no antenna rules, the block has no hardened sub-blocks and no [[fault]] is listed). `signoff lock` in the working repository, which has the locked limits beside it, passes on the same limits file. The release figures are those of the status table.

The commits after `be076c7` change documents, the equivalence proof's time budget in CI and the record file only. None of them changes the RTL, the testbench, the constraints, the layout scripts and settings, or the views.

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

Closed: the specification, interface, integration notes and design review table, the reference model and its cases, the full RTL, the testbench (twelve runs on RTL and both netlists, with the reset rules of the specification and eleven bad cases), synthesis, floorplan, grid, scan, placement, clock tree, routing, routed repair, fill, GDS, the hand-off views, the own checks, and CI. `signoff/pending` is empty.

Not run or not judged:

- The SRAMs are black boxes with typical timing and power only, so paths through them, the SRAM power and the drop are estimates.
- Only the functional and scan shift modes are signed off. Capture through the logic in test mode is not simulated.
- The DRC deck runs on 80 of the die's 400 windows, as the sign-off draws them.
- The RTL check proves 38,845 of 40,274 compare points and covers the 1,429 around the residual ring SRAM's inputs with 20,000 random cycles.
- Three mutants in the decoders survive (22, 25 and 98 of the mutants check). No allowed input tells them apart from the RTL, and the verification plan (section Equivalent mutants) gives the reason for each, backed by simulation of each mutant. That is an argument, not a proof, and the check still counts them as survivors.
- CI does not run the whole sign-off: it runs the sign-off of the sources and the flow through placement with its checks. A clean-clone run with an empty HOME took 15 minutes on commit `2788784` (six steps passed), within the 20 minutes aimed at.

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
