# Atsugi-FMC

Atsugi-FMC is a lossy feature-map compression codec for an NPU, in ASAP7. It takes INT8
activation tiles of 8x8 pixels on a 256-bit stream, mixes channels with per-layer 4x4 matrices,
quantizes under a per-row rate loop, packs each tile into bit planes under a budget and writes
the packed tiles to LPDDR5X over a 128-bit AXI4 write master. It is built as four hardened
slices (`fmc_slice`, eight channels each) and top logic (`atsugi_fmc`), with 17 SRAM macros.

The design comes in two speed grades. The 1.0667 GHz grade is releases 1.0 to 1.2, with the
levels `fmc_slice`, `atsugi_fmc` (revision A), `atsugi_fmc_revb` (revision B) and metal
revision 1 of each revision (`atsugi_fmc_m1`, `atsugi_fmc_revb_m1`). The 1.2 GHz grade, for an
x16 LPDDR5X-9600 channel, has the levels `fmc_slice_1200`, `atsugi_fmc_1200` and
`atsugi_fmc_revb_1200`, with release 1.2's function and 1.x's outlines and pins
(*Atsugi-FMC plan*, section Speed grade 1.2 GHz).

![Routed top, slices along the south edge](doc/images/atsugi_fmc_routed.png)

## Targets and results

| Figure | Target | 1.0667 GHz slice | 1.0667 GHz revision A | 1.0667 GHz revision B | 1.2 GHz slice | 1.2 GHz revision A | 1.2 GHz revision B |
|---|---|---|---|---|---|---|---|
| Core clock setup at SS, 0.63 V, 100 C | 0.9375 ns (1.2 GHz: 0.8333 ns), setup uncertainty 28 ps | +29.5 ps | +2.6 ps | +13.0 ps | +37.0 ps | -5.3 ps, open | met, 48 of 48 (SIGNOFF FAIL on scan enable slew) |
| Hold, both modes, every corner | 8 ps uncertainty | +4.5 ps | +6.2 ps | +8.9 ps | +5.3 ps | met | met |
| Port budgets (west 610 ps, east 420, north 375, south 4.0 ns) | from the mean clock arrival | met | met in both modes at every corner | met in both modes at every corner | met | west inputs 5.3 ps short | met |
| Port registers from the mean arrival | at most 30 ps (ASAP7) | 8.2 ps | 25.7 ps | 24.3 ps | 14.6 ps | 14.6 ps | within 30 ps (clocks pass) |
| Clock slew at TT | at most 60 ps (ASAP7) | 38.4 ps | 38.8 ps | 39.3 ps | 37.7 ps | 44.1 ps | within 60 ps |
| Static IR drop | slice 0.75%, top 1.75% (1.2 GHz: slice 0.60%, top 1.90%) | 0.41% | 1.53% (VDD), 1.37% (VSS) | 1.52% (VDD), 1.40% (VSS) | 0.46% | 1.69% | see g11 record |
| Outline | slice about square at 47%; top about 2.5:1, channels at most 12 um (1.2 GHz: revision B at most 73,560 um²) | 99.09 x 99.09 um, 50.4% routed | 439.992 x 185.760 um, 2.37:1 | 439.992 x 167.184 um, 2.63:1 | 1.x's, every pin as 1.x's | 1.x's revision A, every pin as 1.x's | 1.x's revision B, every pin as 1.x's |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | held, 0 router violations, DRC and LVS clean | same | same | held, 0 router violations, DRC and LVS clean | routing and LVS pass | routing and LVS pass |
| SLVT share | at most 28% per level | 0% | 0% | 0% | 0% | 4.9% | 6.9% |
| Spare cells | at least 1% of the cells, every cell within 40 um of a group | 256 in 16 groups, 1.08%, farthest cell 24.2 um | 512 in 64 groups, 1.99%, farthest cell 28.9 um | revision A's 512, 1.94%, 28.5 um | 240, 1.04%, farthest cell 25.6 um | 512, 1.95%, farthest cell 28.8 um | revision A's 512, 1.88%, 29.1 um |
| Hold cells | about one per memory input (160, 670) | 286, 163 at memory inputs | 1,573, 743 at memory inputs | 1,694, 765 at memory inputs | not counted | not counted | not counted |
| Power on the workload, TT | | 24.6 mW | 173.2 mW with the slices | 173.2 mW | 27.5 mW | 84.6 mW, the slices at their views' power only (estimate) | see g11 record |
| Size | about 27,000 cells per slice, 16,000 top | 21,180 | 16,368 (101,039 with the slices) | same logic | 20,606 | 16,465 | same logic |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | 26 of 30, 20 of 20 | same RTL, 26 of 30, 20 of 20 | 28 of 30, 16 of 20 (CI) | 26 of 30, 20 of 20 (CI) | same RTL |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 99.1% | same RTL | 100%, 100% (CI) | 100%, 99.1% (CI) | same RTL |
| Rate loop | next row's step within 7 cycles, update in 1 | 5 cycles, `make check-rate-loop` | | | met at 0.834 ns, `make check-rate-loop-1200` |  |  |
| Input and AXI throughput | at least 31.9 and 15.9 bytes per cycle | 32.000 and 16.000 (bench `workload`) | | | 32.000 and 16.000 at 0.834 ns |  |  |
| Flat timing across the hierarchy | both modes | | setup +2.8 ps, hold +4.6 ps at FF | setup +12.8 ps, hold +4.6 ps at FF |  | setup -4.40 ps (routed, flow's parasitics), open | setup +10.49 ps, hold +4.80 ps (routed, flow's parasitics) |

The 1.0667 GHz columns are from run r8 on `d81823d` (release 1.1, equal in r9 and r10) and the
metal revision 1 table below from run r10 on `a988208` (release 1.2), and the 1.2 GHz columns
from run g11, the whole sign-off runs of the layouts of `3e8512f` (s2 for the slice, SIGNOFF PASS), with their record in `runs/g1_grade_closure.rst`. Revision A of the 1.2 GHz
grade misses setup at SS by 5.3 ps at 20 west data registers, and both of its revisions miss
the slew limit at 15 scan enable pins, so the grade is not signed off (`signoff/pending`). The 1.2 GHz targets follow the grade's
locked limits (`signoff/fmc_slice_1200.limits.toml`, `signoff/atsugi_fmc_1200.limits.toml` and
`signoff/atsugi_fmc_revb_1200.limits.toml`).

| Metal revision 1 (r10) | `atsugi_fmc_m1` | `atsugi_fmc_revb_m1` |
|---|---|---|
| Core clock setup at SS | +2.9 ps | +12.9 ps |
| Hold, worst corner | +4.4 ps (TT) | +8.9 ps (FF) |
| `core_rdata[0]` / `core_rdata[5]` setup at SS | +31.1 / +63.9 ps | +31.7 / +83.1 ps |
| Port registers from the mean arrival | 25.8 ps | 24.4 ps |
| Static IR drop VDD / VSS | 1.53% / 1.37% | 1.52% / 1.40% |
| Power on the workload, TT | 173.23 mW | 173.23 mW |
| Flat timing, setup SS / hold FF | +2.4 / +4.6 ps | +12.8 / +4.6 ps |
| Cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Nets routed again, masks changed | 32 (27 patch, 5 tie), 12 (V1 to M7) | 32 (27 patch, 5 tie), 12 (V1 to M7) |
| Spares used, left | 13, 499 | 13, 499 |

## Releases

| Version | Commit | Record |
|---|---|---|
| 1.0 | `bb6c246` | `runs/r6_release.rst` |
| 1.1 | `d81823d` | `runs/r8_release.rst` |
| 1.2 | `a988208` | `runs/r10_release.rst` |

All five levels of the 1.0667 GHz grade pass a whole sign-off run (SIGNOFF PASS) in run r10,
and run r11 swept the fixed testbench over seeds, clock ratios and phases (4,032 of 4,032 runs
pass) with the layouts unchanged. The repository holds no release tag, so a release is named by
its commit. The history of each release, with its figures, is in
[runs/releases.rst](runs/releases.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM models in `rtl/models/` |
| `model/` | Bit-exact reference model in Python and the generator of `tests/cases/` |
| `tb/` | Self-checking testbench (`atsugi_fmc_tb`, twelve runs) |
| `designs/` | Design file of each level: sources and testbench runs |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Layout stages (floorplan, grid, scan, placement, views, revision B, the metal-only ECO) and settings |
| `eco/` | Metal revision 1: source patches, the gate-level patch, spare-use tables, base GDS hashes |
| `mk/` | Make targets of revision B, the hand-off views and metal revision 1 |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and the list of open items (`pending`) |
| `scripts/` | Own checks (floorplan rules, SLVT share, scan shift, flat timing, resets, pin comparison) and the bump map |
| `doc/` | Plan, interface, design review, integration notes, verification, constraints, flow |
| `runs/` | Run table, run records and release history |

## Building and testing

The project needs the tools named in [tools/README.rst](tools/README.rst), the `signoff`
command, Verilator, OpenROAD (for pictures), Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The build folder is `build/`.

The test command, which CI runs, is:

    make ci

It runs its parts side by side, each with its own log in `build/ci/`, and prints a part's log
in full when that part fails. For both grades it places the slice and the top, proves the placed
slice equal to the RTL and holds both placed layouts to the floorplan and SLVT rules, and it
synthesizes metal revision 1's top. The sign-off command runs `lock`, `design`, `bench`,
`coverage` and `mutants` on `fmc_slice`, `atsugi_fmc`, `atsugi_fmc_m1`, `fmc_slice_1200` and
`atsugi_fmc_1200`, and `lock` and `design` on `atsugi_fmc_revb_m1` and `atsugi_fmc_revb_1200`,
which share their design files, and so their RTL, bench and clocks, with `atsugi_fmc_m1` and
`atsugi_fmc_1200`. `atsugi_fmc_1200` has metal revision 1's RTL and bench but runs them at
0.8333 ns, so its checks are not left out. The early constraint checks run on all eight levels,
on the placed DEF of each slice and revision A and on the synthesized netlist of revision B and
metal revision 1, which CI does not lay out. The model's self-tests, the own checks'
self-tests, the comparison of the grade's constraints with their generator and the bench
sweep's 144 runs complete it. Gate-level simulation and every check of a routed layout are left
to the whole sign-off runs. `.ci/run` with an empty HOME exited 0 in 23 minutes (1,373 s) on a
clean clone of `763b3e1` with the CI changes applied, while other runs took about a third of the
15 cores. Its parts took 13,500 core-seconds, so CI needs at least 15 minutes on 15 cores, and
its own time-out is 40 minutes.

The sign-off run is `make signoff`, and `make handoff` writes the delivered views after it
([*Atsugi-FMC flow*](doc/flow.rst), section Sign-off run). Only SIGNOFF PASS from the `signoff`
command counts as signed off. The other targets, `make bench-sweep` and `make cost` among them,
are listed in the same document, section Running. The 1.2 GHz levels build with `GRADE=1200`
beside `LEVEL`, or with the targets that end in `-1200` (`synth-slice-1200` to `gds-top-1200`,
and `revb-1200`). `make signoff` ends with `make signoff-1200`, which lays out the grade's
three levels, signs them off (the slice first, then both revisions side by side) and runs the
grade's own checks (`make grade-checks`). `make check-released-gds` compares the five released
GDS files with run r10's hashes, and `make signoff` runs it before any sign-off run.

## Open items

`signoff/pending` lists what is open. The 1.2 GHz grade is not signed off: revision A misses
setup at SS by 5.3 ps at 20 west data registers, both revisions miss the slew limit at 15 scan
enable pins, and flat timing of revision A misses by 4.4 ps (run g11). The slice of the grade
passes a whole sign-off run (s2). The grade's hand-off views, release record
and release runs are not made. The other open items are these:

- **Metal revision 1 tests.** The flag set under a saturated `AXI_ERRORS` is not simulated ([runs/releases.rst](runs/releases.rst), section Open after release 1.2).
- **Drifting clocks needed.** Some runs need the phase of the two clocks to move, and the sweep runs without delays ([*Atsugi-FMC verification*](doc/verification.rst), section Clock sweep).
- **Top mutant 13.** A design that closed admission one cycle earlier or later would also pass ([*Atsugi-FMC verification*](doc/verification.rst), sections Mutants and Not covered).
- **Estimates.** Power, static drop and memory path timing rest on the memories' typical views and the specification's memory power figures ([*Atsugi-FMC integration notes*](doc/integration.rst), section Power).
- **Thin margins at the top.** Revision A meets setup at SS by 2.6 ps, and its port registers sit up to 25.7 ps from the mean arrival ([runs/releases.rst](runs/releases.rst), section Open after release 1.2).
- **Spare flops are not held, and hold cells move with any change of the layout** ([runs/releases.rst](runs/releases.rst), section Open after release 1.2).
