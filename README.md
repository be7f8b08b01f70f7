# Atsugi-FMC

Atsugi-FMC is a lossy feature-map compression codec for an NPU, in ASAP7. It takes INT8
activation tiles of 8x8 pixels on a 256-bit stream, mixes channels with per-layer 4x4 matrices,
quantizes under a per-row rate loop, packs each tile into bit planes under a budget and writes
the packed tiles to LPDDR5X over a 128-bit AXI4 write master. It is built as four hardened
slices (`fmc_slice`, eight channels each) and top logic (`atsugi_fmc`), with 17 SRAM macros.

The design comes in two speed grades with one function, one register map and one set of pins.
The 1.0667 GHz grade has the levels `fmc_slice`, `atsugi_fmc` (revision A) and
`atsugi_fmc_revb` (revision B). The 1.2 GHz grade, for an x16 LPDDR5X-9600 channel, has the
levels `fmc_slice_1200`, `atsugi_fmc_1200` and `atsugi_fmc_revb_1200` (*Atsugi-FMC plan*,
section Speed grade 1.2 GHz). Both tops have release 1.2's register block, and the RTL has the
fixes of `1b5d28b`: AXI write data no longer waits for the address handshake, `slice_idle`
counts every stage of the slice, and a slice refuses any `GROUPS` but 2. The layouts of this
tree, with release 1.1's pins, are release 1.3 (`6254d57`), which is the release handed over.

![Routed top, slices along the south edge](doc/images/atsugi_fmc_routed.png)

## Targets and results

| Figure | Target | 1.0667 GHz slice | 1.0667 GHz revision A | 1.0667 GHz revision B | 1.2 GHz slice | 1.2 GHz revision A | 1.2 GHz revision B |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| Core clock setup at SS, 0.63 V, 100 C | 0.9375 ns (1.2 GHz: 0.8333 ns), setup uncertainty 28 ps | +55.1 ps | +18.4 ps | +20.6 ps | +37.3 ps | +6.1 ps | +3.4 ps |
| Hold, both modes, every corner | 8 ps uncertainty | +4.7 ps | +7.5 ps | +7.4 ps | +4.3 ps | +5.0 ps | +3.2 ps |
| Port registers from the mean arrival | at most 30 ps (ASAP7) | 9.2 ps | 21.8 ps | 23.2 ps | 10.4 ps | 25.0 ps | 15.7 ps |
| Clock slew at TT | at most 60 ps (ASAP7) | 36.6 ps | 38.0 ps | 37.3 ps | 38.4 ps | 43.0 ps | 40.3 ps |
| Static IR drop | slice 0.75%, top 1.75% (1.2 GHz: slice 0.60%, top 1.90%) | 0.41% | 1.53% (VDD), 1.37% (VSS) | 1.54% (VDD), 1.41% (VSS) | 0.46% | 1.71% (VDD), 1.54% (VSS) | 1.70% (VDD), 1.56% (VSS) |
| Outline and pins | slice about square at 47%; top about 2.5:1, channels at most 12 um (1.2 GHz: revision B at most 73,560 um²) | 99.09 x 99.09 um | 439.992 x 185.760 um, 2.37:1, release 1.1's pins | 439.992 x 167.184 um, 2.63:1, release 1.1's pins | 1.x's, every pin as 1.x's | 1.x's revision A, every pin as 1.x's | 1.x's revision B, every pin as 1.x's |
| Routing, DRC, LVS | slices M1-M6, top M1-M7, M8-M9 power | 0 DRC violations, LVS pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| SLVT share | at most 28% per level | 0% | 0% | 0% | 0% | 6.5% | 6.4% |
| Spare cells | at least 1% of the cells, every cell within 40 um of a group | 256, 1.08%, farthest cell 24.2 um | 512, 1.95%, 28.9 um | revision A's 512, 1.89%, 29.2 um | 240, 1.05%, 25.9 um | 512, 1.93%, 28.9 um | revision A's 512, 1.90%, 28.9 um |
| Power on the workload, TT | | 24.8 mW | 173.9 mW with the slices | 173.9 mW | 27.5 mW | 195.0 mW | 194.9 mW |
| Size after synthesis | about 27,000 cells per slice, 16,000 top | 21,127 | 16,408 | same logic | 20,652 | 16,365 | same logic |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 27 of 30, 19 of 20 | same RTL | 29 of 30, 18 of 20 | 27 of 30, 19 of 20 | same RTL |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 99.1% | same RTL | 100%, 100% | 100%, 99.1% | same RTL |
| Rate loop | next row's step within 7 cycles, update in 1 | met, `make check-rate-loop` | | | met at 0.834 ns, `make check-rate-loop-1200` |  |  |
| Input and AXI throughput | at least 31.9 and 15.9 bytes per cycle | 32.000 and 16.000 (bench `workload`) | | | 32.000 and 16.000 |  |  |
| Flat timing across the hierarchy | both modes | | setup +18.42 ps, hold +4.68 ps at FF | setup +20.64 ps, hold +4.67 ps at FF | | setup +6.07 ps, hold +4.25 ps at FF | setup +3.38 ps, hold +3.23 ps at FF |

Every column is from one `make signoff` on a clean checkout of `6254d57` (runs r13 and g13,
`runs/r13_release.rst`): a whole sign-off run of each level with `--record`, and the project's
own checks on them. Every level gives SIGNOFF PASS. The kernel ended the run of the grade's revision B for want of memory with four tops side by side; that run, repeated alone with the same command on the same checkout, gave SIGNOFF PASS, and the grade's own checks were run again after it. `make signoff` now runs the tops two at a time. The grade's targets follow its locked limits
(`signoff/*_1200.limits.toml`).

## Releases

| Version | Commit | Record |
|---|---|---|
| 1.0 | `bb6c246` | `runs/r6_release.rst` |
| 1.1 | `d81823d` | `runs/r8_release.rst` |
| 1.2 | `a988208` | `runs/r10_release.rst` |
| 1.3 | `6254d57` | `runs/r13_release.rst` |

Release 1.3 is what is handed over: both revisions of both grades and their slices, laid out
from the RTL with the fixes of `1b5d28b` and release 1.2's register block, with `make handoff`'s
GDS, LEF, Liberty, netlist, SPEF and SDC of the 1.0667 GHz slice and both of its revisions.
Release 1.2 was metal revision 1 of release 1.1's two tops (levels `atsugi_fmc_m1` and
`atsugi_fmc_revb_m1`); its AXI master waits for the address handshake before write data, which
hangs against a slave that waits for `m_axi_wvalid`. Its metal-only ECO (`make eco-m1`, its
checks in `mk/eco_checks.mk`, `eco/m1/patch.tcl` and the spare-use tables) and the comparison
with r10's GDS hashes (`make check-released-gds`) are outside the build and CI, and run at commit
`983ef13`. The repository holds no release tag, so a release is named by its commit. The
history of each release is in [runs/releases.rst](runs/releases.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM models in `rtl/models/` |
| `model/` | Bit-exact reference model in Python and the generator of `tests/cases/` |
| `tb/` | Self-checking testbench of the top (`atsugi_fmc_tb`, twelve runs) and the slice's own testbench |
| `designs/` | Design file of each level: sources and testbench runs |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Layout stages (floorplan, grid, scan, placement, hold stage, views, revision B), settings and the top's pin DEF |
| `eco/` | Metal revision 1: the source patches that both tops take, and release 1.2's gate-level patch, spare-use tables and base GDS hashes |
| `mk/` | Make targets of revision B, the hand-off views, the slice tests, CI and release 1.2's ECO |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and the list of open items (`pending`) |
| `scripts/` | Own checks (floorplan rules, SLVT share, scan shift, flat timing, resets, pin comparison, slice tests) and generators (bump map, pin DEF) |
| `doc/` | Plan, interface, design review, integration notes, verification, constraints, flow |
| `runs/` | Run table, run records and release history |

## Building and testing

The project needs the tools named in [tools/README.rst](tools/README.rst), the `signoff`
command, Verilator, OpenROAD (the routed stages' extraction, as sign-off's, and pictures), Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. The build folder is `build/`.

The test command, which CI runs, is:

    make ci

It runs its parts side by side, each with its own log in `build/ci/`, and prints a part's log
in full when that part fails. For both grades it places the slice and the top, proves the placed
slice equal to the RTL and holds both placed layouts to the floorplan and SLVT rules. The
sign-off command runs `lock`, `design`, `bench`, `coverage` and `mutants` on `fmc_slice`,
`atsugi_fmc`, `fmc_slice_1200` and `atsugi_fmc_1200`, and `lock` and `design` on both revision B
levels, which share their revision A's design file. `atsugi_fmc_1200` has the same RTL and
bench as `atsugi_fmc` but runs them at 0.8333 ns, so its checks are not left out. The early
constraint checks run on all six levels, on the placed DEF of each slice and revision A and on
the synthesized netlist of revision B, which CI does not lay out. The slice tests, the model's
self-tests, the own checks' self-tests, the comparison of the grade's constraints with their
generator and the bench sweep's 144 runs complete it. Gate-level simulation and every check of
a routed layout are left to the whole sign-off runs. `.ci/run` with an empty HOME exited 0 in 11 minutes (632 s, 19 of 19 parts) on a clean clone of `6254d57`, beside the layout stages of the release run. Its own time-out is 40 minutes.

The sign-off run is `make signoff`, and `make handoff` writes the delivered views after it
([*Atsugi-FMC flow*](doc/flow.rst), section Sign-off run). Only SIGNOFF PASS from the `signoff`
command counts as signed off. The other targets, `make bench-sweep` and `make cost` among them,
are listed in the same document, section Running. The 1.2 GHz levels build with `GRADE=1200`
beside `LEVEL`, or with the targets that end in `-1200` (`synth-slice-1200` to `gds-top-1200`,
and `revb-1200`). `make signoff` lays out and signs off both grades, and ends with the grade's
own checks (`make grade-checks`); `make signoff-1200` does so for the grade alone.

## Open items

`signoff/pending` lists what is open, and it is empty: every level of both grades is signed off (runs r13 and g13 of release 1.3). `signoff run --release` was not run on these levels. These items stay open:

- **Metal revision 1 tests.** The flag set under a saturated `AXI_ERRORS` is not simulated ([runs/releases.rst](runs/releases.rst), section Open after release 1.2).
- **Drifting clocks needed.** Some runs need the phase of the two clocks to move, and the sweep runs without delays ([*Atsugi-FMC verification*](doc/verification.rst), section Clock sweep).
- **Top mutant 13.** A design that closed admission one cycle earlier or later would also pass ([*Atsugi-FMC verification*](doc/verification.rst), sections Mutants and Not covered).
- **Estimates.** Power, static drop and memory path timing rest on the memories' typical views and the specification's memory power figures ([*Atsugi-FMC integration notes*](doc/integration.rst), section Power).
- **Spare flops are not held, and hold cells move with any change of the layout** ([runs/releases.rst](runs/releases.rst), section Open after release 1.2).
