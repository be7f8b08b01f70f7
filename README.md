# Atsugi-FMC

Atsugi-FMC is a lossy feature-map compression codec for an NPU, in ASAP7 at 1.0667 GHz. It takes
INT8 activation tiles of 8x8 pixels on a 256-bit stream, mixes channels with per-layer 4x4
matrices, quantizes under a per-row rate loop, packs each tile into bit planes under a budget
and writes the packed tiles to LPDDR5X over a 128-bit AXI4 write master. It is built as four
hardened slices (`fmc_slice`, eight channels each) and top logic (`atsugi_fmc`), with 17 SRAM
macros.

![Routed top, slices along the south edge](doc/images/atsugi_fmc_routed.png)

The design is **not signed off**. The slice `fmc_slice` passes a whole sign-off run (SIGNOFF
PASS, run r2). The top `atsugi_fmc` reaches GDS and has had one whole sign-off run (r1) with
open items, which are listed with their figures and causes in `signoff/pending` and below.

The RTL is frozen at commit `af2198c`, its last change. After it, an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and results

Run r1 judged layouts from the flow just before its fixes were committed in `598909b`; run r2
judged the slice layout that `598909b` builds. Bench figures are from commit `7eb3863`. The run names refer to `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.9375 ns, setup uncertainty 28 ps | setup WNS +52.9 ps (slice, r2), +9.9 ps (top, r1), extracted, propagated clocks | r1, r2 |
| Hold at FF | 8 ps uncertainty | slice +9.5 ps in both modes (r2); top func +10.1 ps, shift **-118.9 ps** on 44 register-port crossing ends (r1) | r1, r2 |
| Flat timing across the hierarchy | same | func setup +23.1 ps, hold +2.3 ps; shift hold **-76.8 ps** at FF | r1 netlists, `make check-flat-timing` |
| Register-port clock | 10 ns, asynchronous | met | r1 |
| Port budgets (west 610 ps, east 420, north 375, south 4.0 ns) | against the mean clock arrival | met in both modes at both corners | r1 |
| Clock slew at TT | at most 60 ps (ASAP7) | 39.5 ps (slice, r2); **302 ps** (top, r1), at memory clock taps | r1, r2 |
| Slice utilization | 47%, about square | 51.1% with clock, hold and port cells; 99.09 x 99.09 um | r2 |
| Top outline | about 2.5:1, channels at most 12 um | 439.992 x 185.760 um, 2.37:1 (revision B 2.63:1), channels 9.77 to 10.21 um | r1, `make check-outline` |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | held; 0 overflow, 0 router violations, DRC and LVS clean at both levels | r1 |
| Static IR drop | slice 0.75%, top 1.75% | 0.41% (slice, r2); **15.8%** on VSS (top, east FIFO macros, r1) | r1, r2 |
| SLVT share | at most 28% per level | 0% at both levels | r1 |
| Rate loop | next row's step within 7 cycles, update in 1 | 5 cycles; assertion in every bench run, seen to fire 3 cycles late | bench, `make check-rate-loop` |
| Input throughput | at least 31.9 bytes per cycle | 32.000 | bench `workload` |
| AXI throughput | at least 15.9 bytes per cycle | 16.000 | bench `workload` |
| Mutants | 85% of 30, 70% of 20 in control | top 26 of 30 and 20 of 20, slice 28 of 30 and 16 of 20 | bench |
| Coverage | 90% of lines and branches | top 99.4% and 98.2%, slice 100% and 100% | bench |
| Size | about 27,000 cells per slice, 16,000 top | 21,149 per slice, 16,415 top after synthesis (`GROUPS` = 2) | p1 |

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

Every known miss is listed in `signoff/pending` with its figure and cause. The main ones:

- IR drop at the top's east end, where the eight FIFO macros draw about 59 mW by their Liberty
  views and the grid over the macro columns has too few straps.
- Clock slew at the top's memory clock taps and hold in shift mode on the register-port
  crossings. The flow's fixes passed at the slice (r2) but the top has not been signed off with
  them.
- The top's gate-level runs, where the slice RTL assertions fire from random starts before the
  reset reaches the slices.
- The top's equivalence at the eight slice scan inputs, which the chain stitching moves.
- The hold cells, far over the plan's budget at both levels.
- The locked size limits plan twice the specification's cell counts; our own rows record it.
