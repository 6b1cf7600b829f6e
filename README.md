# Honshu-SHD

Honshu-SHD is the spherical-harmonic color decoder of a splatting headset SoC: a flat hard macro, `honshu_shd`, in the ASAP7 kit, aimed at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C. It takes one 96-bit record per visible Gaussian, expands the Gaussian's run-length Exp-Golomb residuals in four decoders, adds them to INT8 codebook coefficients from six 256x128 SRAMs, evaluates the 16 real harmonics of the view direction and sends one bit-exact 10-bit RGB color per record. Two 256x64 SRAMs hold the residual bitstream. The block has two clocks (`clk` for the datapath, `hclk` for AHB-Lite) and two modes (`func` and scan `shift`). The chip places two copies, one per eye.

![Routed layout: SRAM row along the north edge, clock wires shown](runs/layout_routed.png)

## Status

The design is **not signed off**. The whole flow runs from RTL to GDS at full size, and the first whole sign-off run in both modes failed on four items, which stand in `signoff/pending` with one open item of the own checks. Figures come from the first full pass (run record "First full pass" in runs/), built from the flow of commit `faee902`, unless a row says otherwise. The outline is frozen at RTL freeze (below).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sign-off verdict, func and shift | SIGNOFF PASS | SIGNOFF FAIL: crossings (reset of `rst_n`), electrical (one unbuffered input), drc (one marker), record | whole sign-off run |
| Setup, func, SS, 5% OCV, extracted | no violation at 941 ps | +27.2 ps | sign-off `slack` |
| Hold, both modes, FF | no violation | +7.9 ps | sign-off `slack` |
| Setup, shift, SS | no violation at 5 ns | +2,374 ps | sign-off `slack` |
| Port register skew from the mean | 30 ps on ASAP7 (5% of the period) | 10.6 ps (clk, SS) | sign-off `clocks` |
| Clock skew and insertion, clk, SS | none stated | 21.1 ps, 344 to 365 ps | own clock report |
| Static IR drop per rail | 3% | VDD 0.83%, VSS 0.67% (estimate: typical-only SRAM views) | sign-off `ir` |
| Idle to full-load standard-cell power | at most 15% | 5.1% (1.944 mW against 37.991 mW, TT, routed, extracted) | own power ratio |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 6.1%, RVT 63.9% | own Vt count |
| Throughput | at most 48 lane cycles per color | 48.00 (3,956 cycles for 989 colors at L = 12) | testbench `+test=workload` |
| Lane count | 12, 16 or 24, nearest 50,000 cells | L = 12 (71,042 cells; 72,152 at 16, 78,910 at 24) | run record "First synthesis and the lane count" |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | sign-off `coverage` |
| Scan | every chain shifts | 16 chains shift on the routed netlist | own scan check |
| Reset in four states | no unknown output after reset | none, on the synthesized and routed netlists | own reset check |
| Utilization | 54% at the floorplan | 54%, then 60.1% routed | sign-off `placement` |
| Routing | no violation, M1 to M7 | 0 router violations, no overflow, nothing above M7 | sign-off `routing` |
| Equivalence of the routed netlist | proved equal to the RTL, scan held off | proved, through the synthesized netlist | `make equivalence-final`, CI's `equivalence` |
| Power on the workload, TT | none stated | 66.4 mW, 36.3 mW of it SRAMs (estimate) | sign-off `power` |

## RTL freeze

The RTL is frozen at L = 12. Synthesis gives 71,042 cells and 19,567 um2 with the SRAMs (9,736 um2 of standard cells and 9,831 um2 of SRAMs, run record "First synthesis and the lane count"). At 54% starting utilization and a 1.6:1 ratio the outline is a core of 242.244 x 151.2 um (36,627 um2) in a die of 246.312 x 155.445 um (38,288 um2), and it is fixed in `flow/config.mk`. From now on an RTL change needs a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table, the reference model and its cases, the full RTL, the testbench (twelve runs, all passing, on RTL and on both netlists), synthesis, floorplan, grid, scan, placement, clock tree, routing, fill and GDS, the own checks (scan shift, four-state reset, idle power ratio, Vt mix, clock report), and CI.

Open, each with its figure in `signoff/pending`:

- The `rst_n` reset crossing: synthesis merged the `test_mode` bypass of the reset synchronizer into the reset logic, so case analysis does not cut the raw reset from the synchronous resets. The bypass needs to stay a cell of its own.
- One input (`cb_tdata[16]`) without its port buffer in the routed database.
- One DRC marker of rule V0.M1.AUX.3.
- `runs/signoff.csv` is not recorded yet.
- The own clock report's bad case fails on the routed database for another reason than the one it names.
- Hand-off views (LEF, Liberty for each corner, SPEF, SDC) are not written yet, and no ECO stage has been needed so far.

CI does not run the whole sign-off: it runs the sign-off of the sources and the flow through placement with its checks. The whole run (`make signoff`) takes about 40 minutes and was run once, as described in the run record "First full pass".

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: sign-off of the sources (lock, design, bench, coverage, mutants), synthesis, floorplan and placement, the placement and floorplan checks, equivalence of the placed netlist with the RTL, and the early sign-off on the placed DEF. `.ci/run` calls it. It takes about 40 minutes, most of it the proof of the synthesized netlist. |
| `make synth`, `make floorplan`, `make place` | One stage each. A stage is redone only when the content of its inputs changes. |
| `make equivalence`, `make early`, `make check-floorplan`, `make place-checks` | Checks of the placed design. |
| `make final`, `make signoff`, `make own-checks` | The rest of the flow to GDS, the whole sign-off, and the project's own checks on the routed database. |
| `python3 model/shd_model.py` | Self-test of the reference model. |
| `python3 model/make_cases.py` | Regenerates `tests/cases/`. |

The build folder is `build/` (a link to a folder under `/var/cache` works well). The tools that run each step, with their versions, are listed in [tools/README.rst](tools/README.rst). The sign-off command `signoff` must be installed, and judges the design: only its SIGNOFF PASS counts as signed off.

## Documents

| Document | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | The plan: units, sizing, decoder loop, back end, clocks and modes, floorplan, power grid, power and Vt |
| [doc/interface.rst](doc/interface.rst) | Ports, formats, codes, arithmetic, registers, resets: everything that a testbench needs |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the runs that cover them |
| [doc/verification.rst](doc/verification.rst) | Reference model, cases and testbench runs |
| [doc/own_checks.rst](doc/own_checks.rst) | The project's own checks and their pass rules |
| [doc/integration.rst](doc/integration.rst) | What chip integration must provide around the macro |
| [runs/](runs/) | Run table and records |
