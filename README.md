# Atsugi-FMC

Atsugi-FMC is a lossy feature-map compression codec for an NPU, in ASAP7 at 1.0667 GHz. It takes
INT8 activation tiles of 8x8 pixels on a 256-bit stream, mixes channels with per-layer 4x4
matrices, quantizes under a per-row rate loop, packs each tile into bit planes under a budget
and writes the packed tiles to LPDDR5X over a 128-bit AXI4 write master. It is built as four
hardened slices (`fmc_slice`, eight channels each) and top logic (`atsugi_fmc`), with 17 SRAM
macros.

![Placed top, slices along the south edge](doc/images/atsugi_fmc_placed.png)

The design is **not signed off**. Both levels are placed at full size and meet timing at
placement. Clock trees, routing, GDS and the whole sign-off run are the next work.

## Targets and results

Placement figures come from run p1 at commit `2623f0d` and bench figures from commit `e78384b`;
the run names refer to `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.9375 ns, setup uncertainty 28 ps | placed WNS +44.4 ps (slice), +78.0 ps (top), ideal clocks | p1 |
| Hold at FF | 8 ps uncertainty | not judged yet (no clock tree) | |
| Register-port clock | 10 ns, asynchronous | placed, met by over 5 ns | p1 |
| Activation input and ready, west | 610 ps | met at placement (+80.9 ps on `act_ready`) | p1 |
| AXI4 write, east | 420 ps in and out | met at placement (+78.0 ps from `m_axi_wready`) | p1 |
| Sideband, north | 375 ps | met at placement | p1 |
| Register port, south | 4.0 ns | met at placement | p1 |
| Slice utilization | 47%, about square | 48.7% placed, 98.9 x 99.4 um | p1 |
| Top outline | about 2.5:1, channels at most 12 um | 440.0 x 185.8 um (2.37:1; revision B 2.63:1), channels 9.8 to 10.2 um | p1 |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | set in the flow, checked on pins | p1 |
| Static IR drop | at most 2.5% per rail (0.75% slice, 1.75% top) | not analysed yet | |
| SLVT share | at most 28% per level | 0% at both levels | p1 |
| Rate loop | next row's step within 7 cycles, update in 1 | 5 cycles, held by an assertion in every bench run | bench |
| Input throughput | at least 31.9 bytes per cycle | 32.000 | bench `workload` |
| AXI throughput | at least 15.9 bytes per cycle | 16.000 | bench `workload` |
| Size | about 27,000 cells per slice, 16,000 top | 21,149 per slice, 16,415 top (`GROUPS` = 2) | p1 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM models |
| `model/` | Bit-exact reference model in Python and the generator of `tests/cases/` |
| `tb/` | Self-checking testbench (`atsugi_fmc_tb`, twelve runs) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Layout stages: floorplan, grid, scan, placement, views |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and the list of open items (`pending`) |
| `scripts/` | Own checks: floorplan rules, SLVT share |
| `doc/` | Plan, interface, design review, integration notes, verification, constraints, flow |
| `runs/` | Run table and records |

## Building and testing

The project needs the tools named in `tools/README.rst`, the `signoff` command, Verilator,
OpenROAD (for pictures), Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. The build folder is `build/`.

The test command, which CI runs, is:

    make ci

It synthesizes and places the slice and the top, proves the placed slice equal to the RTL,
runs the model's self-tests and the floorplan and SLVT checks, and runs the sign-off command's
`lock`, `design`, `bench` and `mutants` checks and its early constraint checks on both levels.
It takes about 16 minutes.

Other targets: `make synth-slice`, `make place-slice`, `make abstract-slice`, `make synth-top`,
`make place-top`, `make equivalence-slice`, `make images`. A stage reruns only when the content
of its inputs or settings changes.

## Open items

Every known miss is listed in `signoff/pending` with its figure. At the top, the mutant bar is
not met yet (24 of 30 caught against 26). Every check that needs a routed layout is open.
