# Atsugi-FMC

Atsugi-FMC is a lossy feature-map compression codec for an NPU, in ASAP7 at 1.0667 GHz. It takes
INT8 activation tiles of 8x8 pixels on a 256-bit stream, mixes channels with per-layer 4x4
matrices, quantizes under a per-row rate loop, packs each tile into bit planes under a budget
and writes the packed tiles to LPDDR5X over a 128-bit AXI4 write master. It is built as four
hardened slices (`fmc_slice`, eight channels each) and top logic (`atsugi_fmc`), with 17 SRAM
macros.

![Routed top, slices along the south edge](doc/images/atsugi_fmc_routed.png)

All five levels pass a whole sign-off run (SIGNOFF PASS) in run r10: the slice `fmc_slice`,
the top `atsugi_fmc` (revision A), revision B of the top (`atsugi_fmc_revb`), which is laid out
from revision A as an ECO, and metal revision 1 of each revision (`atsugi_fmc_m1`,
`atsugi_fmc_revb_m1`). Every check of the project's own passes as well, both metal revision 1
levels pass `signoff run --release` after r10, and `signoff/pending` is empty. Run r11 fixed the
testbench, which failed on other seeds and clock periods, swept it over seeds, clock ratios and
phases (4,032 of 4,032 runs pass) and passed the sign-off command's function checks on all five
levels with it; the layouts did not change.

## Releases

| Version | Commit | Record |
|---|---|---|
| 1.0 | `bb6c246` | `runs/r6_release.rst` |
| 1.1 | `d81823d` | `runs/r8_release.rst` |
| 1.2 | `a988208` | `runs/r10_release.rst` |

The repository holds no release tag, so a release is named by its commit.

Release 1.1's figures are from run r8, one `make signoff` run on a clean checkout of `d81823d`
with an empty build folder, which rebuilds all three layouts to GDS, runs the sign-off command
whole on each and then the project's own checks. Run r9 repeated r8 on a new host, and every
recorded figure came out equal. After r9, `signoff run --release` passed on that checkout on
every level: `fmc_slice` (29 passed, 17 of 17 recorded figures compared), `atsugi_fmc` (30
passed, 18 of 18) and `atsugi_fmc_revb` (31 passed, 18 of 18). Run names refer to `runs/`.

Against release 1.0, 1.1 adds spare cells to the slice and the top for fixes in metal alone,
delivers SDC files that read without the sign-off port helper and are read back by
`make handoff`, and keeps port buffers and the scan and test enable trees through repair. RTL,
constraints and limits are unchanged.

Release 1.2 is metal revision 1 of both revisions of the top. It adds an AXI error flag
(`STATUS[5]`, R/W1C) and a revision register (`REVISION` at 0x029, reads 1) to the register
block in metal alone, on 13 of 1.1's spares, so only V1 to M7 change and 1.1's base layers are
reused. Its sources are patches in `eco/m1/`, applied to copies in the build folder, so that
`rtl/`, `model/` and `tb/` stay 1.1's and the base levels rebuild 1.1's GDS bit for bit.

Release 1.2's figures are from run r10, one `make signoff` run on a clean checkout of `a988208`
with an empty build folder: all five levels SIGNOFF PASS and every own check passes. After
r10, `signoff run --release` passed on that checkout on both ECO levels: `atsugi_fmc_m1` (31
passed, 16 of 16 recorded figures compared and equal, 58 minutes) and `atsugi_fmc_revb_m1` (31
passed, 16 of 16, 53 minutes).

| Figure (r10, `a988208`) | Revision A, 1.1 | `atsugi_fmc_m1` | Revision B, 1.1 | `atsugi_fmc_revb_m1` |
|---|---|---|---|---|
| Setup at SS | +2.6 ps | +2.9 ps | +13.0 ps | +12.9 ps |
| Hold, worst corner | +6.2 ps (TT) | +4.4 ps (TT) | +8.9 ps (FF) | +8.9 ps (FF) |
| `core_rdata[0]` / `core_rdata[5]` setup at SS | +136.5 / +123.1 ps | +31.1 / +63.9 ps | +110.6 / +138.9 ps | +31.7 / +83.1 ps |
| Port registers from the mean arrival | 25.7 ps | 25.8 ps | 24.3 ps | 24.4 ps |
| Power on the workload, TT | 173.23 mW | 173.23 mW | 173.23 mW | 173.23 mW |
| Static IR drop VDD / VSS | 1.53% / 1.37% | 1.53% / 1.37% | 1.52% / 1.40% | 1.52% / 1.40% |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| Nets routed again | | 32 (27 patch, 5 tie) | | 32 (27 patch, 5 tie) |
| Masks changed | | 12: V1 to M7 | | 12: V1 to M7 |
| Spares used, left | | 13, 499 | | 13, 499 |
| Flat timing, setup SS / hold FF | +2.8 / +4.6 ps | +2.4 / +4.6 ps | +12.8 / +4.6 ps | +12.8 / +4.6 ps |

Hold at TT in revision A fell because the port budgets count from the register nearest the
mean clock arrival, and the flag's flop moved that mean by 0.04 ps, so another register with a
1.9 ps earlier clock became the reference (`runs/r10_release.rst`).

The RTL was frozen at commit `af2198c`. Two changes followed, each with the failing run named in
its commit: `30c0876` clears the slice reset at once from `rst_n`, and `f55dd87` arms the
slice's simulation-only assertions on a reset of 8 cycles or more.

## Testbench over clock ratios and phases

The released testbench failed on other seeds and other clock periods. Run r11
(`runs/r11_bench_sweep.rst`) traced every failure to the testbench, not the design: a commit
judged after the acknowledge had fallen, a reset inside a burst waiting for bursts that a small
budget never makes, clock edges counted at the instant a reset fell, and two cases of the close
race and of metal revision 1's error sweeps that counted `clk` edges from a recorded edge and
needed the phase to move fast. Each fix is its own commit. There is no erratum, no design fix
and no pending row. The layouts are unchanged.

The testbench now takes `+reg_period_ns` and `+reg_phase_ns` besides `+period_ns`, and four runs
of each design file run `reg_clk` at 10.008, 10.004, 9.992 and 9.996 ns. `make bench-sweep`
runs all twelve runs of both 1.1's and metal revision 1's testbench with eight seeds (each run's
own seed `s`, then `s + 100` to `s + 700`) at `clk` 0.834, 0.86, 0.90, 0.938, 0.95, 1.00 and
1.25 ns against `reg_clk` 9.992, 10.000 and 10.008 ns, with the points that would keep a fixed
phase moved by 2 ps a period. In r11 on `5486759` all 4,032 runs pass and every point's `COMMIT`
requests cover the whole `clk` period. The range is functional: *Atsugi-FMC interface* states
it as `reg_clk` 10 ns ±0.1% at any phase and `clk` 0.8333 to 1.25 ns, while releases 1.0 to 1.2
are timed at 0.9375 ns only.

With that testbench, `lock`, `design`, `bench`, `coverage`, `mutants` and `gatesim` pass on all
five levels in r11 (`--record`): coverage 100% of lines and 99.1% of branches at the top (100%
and 100% at the slice), mutants 26 of 30 and 20 of 20 at the top (28 of 30 and 16 of 20 at the
slice), the same survivors as r10. `bench_cycles` moved from 9,822 to 9,968, since `reg_clk` now
starts at phase 0.

## Targets and results

Every figure below is from run r8 on commit `d81823d` (release 1.1), at all three levels, and
equals r9's and r10's (release 1.2 rebuilds the three base levels unchanged; its ECO levels'
figures are in the table above). The
figures of 1.0 are in `runs/r6_release.rst`, and the cost of the spares against 1.0 in
`runs/r8_release.rst`.

| Target | Specification | Slice | Top, revision A | Top, revision B |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 0.9375 ns, setup uncertainty 28 ps | +29.5 ps | +2.6 ps | +13.0 ps |
| Hold, both modes, every corner | 8 ps uncertainty | +4.5 ps | +6.2 ps | +8.9 ps |
| Port budgets (west 610 ps, east 420, north 375, south 4.0 ns) | from the mean clock arrival | met | met in both modes at every corner | met in both modes at every corner |
| Port registers from the mean arrival | at most 30 ps (ASAP7) | 8.2 ps | 25.7 ps | 24.3 ps |
| Clock slew at TT | at most 60 ps (ASAP7) | 38.4 ps | 38.8 ps | 39.3 ps |
| Static IR drop | slice 0.75%, top 1.75% | 0.41% | 1.53% (VDD), 1.37% (VSS) | 1.52% (VDD), 1.40% (VSS) |
| Outline | slice about square at 47%; top about 2.5:1, channels at most 12 um | 99.09 x 99.09 um, 50.4% routed | 439.992 x 185.760 um, 2.37:1 | 439.992 x 167.184 um, 2.63:1 |
| Routing layers | slices M1-M6, top M1-M7, M8-M9 power | held, 0 router violations, DRC and LVS clean | same | same |
| SLVT share | at most 28% per level | 0% | 0% | 0% |
| Spare cells | at least 1% of the cells, every cell within 40 um of a group | 256 in 16 groups, 1.08%, farthest cell 24.2 um | 512 in 64 groups, 1.99%, farthest cell 28.9 um | revision A's 512, 1.94%, 28.5 um |
| Hold cells | about one per memory input (160, 670) | 286, 163 at memory inputs | 1,573, 743 at memory inputs | 1,694, 765 at memory inputs |
| Power on the workload, TT | | 24.6 mW | 173.2 mW with the slices | 173.2 mW |
| Size | about 27,000 cells per slice, 16,000 top | 21,180 | 16,368 (101,039 with the slices) | same logic |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | 26 of 30, 20 of 20 | same RTL, 26 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 99.1% | same RTL |
| Rate loop | next row's step within 7 cycles, update in 1 | 5 cycles, `make check-rate-loop` | | |
| Input and AXI throughput | at least 31.9 and 15.9 bytes per cycle | 32.000 and 16.000 (bench `workload`) | | |
| Flat timing across the hierarchy | both modes | | setup +2.8 ps, hold +4.6 ps at FF | setup +12.8 ps, hold +4.6 ps at FF |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM models |
| `model/` | Bit-exact reference model in Python and the generator of `tests/cases/` |
| `tb/` | Self-checking testbench (`atsugi_fmc_tb`, twelve runs) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Layout stages: floorplan, grid, scan, placement, views, revision B, the metal-only ECO |
| `eco/` | Metal revision 1: source patches, the gate-level patch, its spare-use tables and the base GDS hashes |
| `mk/` | Make targets of revision B and the hand-off views |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, locked limits and the list of open items (`pending`) |
| `scripts/` | Own checks (floorplan rules, SLVT share, scan shift, flat timing, resets, pin comparison) and the bump map |
| `doc/` | Plan, interface, design review, integration notes, verification, constraints, flow |
| `runs/` | Run table and records |

## Building and testing

The project needs the tools named in `tools/README.rst`, the `signoff` command, Verilator,
OpenROAD (for pictures), Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. The build folder is `build/`.

The test command, which CI runs, is:

    make ci

It synthesizes and places the slice and the top, proves the placed slice equal to the RTL,
runs the model's self-tests (1.1's and metal revision 1's) and the floorplan and SLVT checks,
and runs the sign-off command's `lock`, `design`, `bench` and `mutants` checks and its early
constraint checks on the slice and the top. Last, `make bench-sweep-ci` runs the bench sweep's
subset: `clk` 0.938 ns against `reg_clk` 10.008 ns and 0.834 against 9.992 ns (both core
periods, both directions of drift), three seeds of every run, on both sources (144 runs). On metal revision 1 it runs `lock`, `design`,
`bench` and `mutants` of `atsugi_fmc_m1`, so the patched bench runs on the patched RTL, and
`lock` and `design` of `atsugi_fmc_revb_m1`, which has the same RTL and bench. `.ci/run` with an
empty HOME took 26 minutes (1,540 s) on this host's 15 cores, with nothing else running, on a
clean clone of `7918203`, and exited 0. The sweep subset took 182 s of that (two testbench builds
of 108 and 143 s side by side, then 144 runs). The sign-off checks before it took about 200 s
longer than in the run of 19 minutes (1,146 s) on `76564e3`, with the same checks.

Other targets: `make bench-sweep` (the whole sweep, 37 minutes with 8 jobs in r11),
`make synth-slice`, `make place-slice`, `make abstract-slice`, `make synth-top`,
`make place-top`, `make equivalence-slice`, `make images`, `make revb`, `make image-revb`,
`make compare-pins`, and `make cost`, which reports cells, spares, hold cells, areas and leakage
of each final layout.
A stage reruns only when the content of its inputs or settings changes.

The sign-off run is

    make signoff

It rebuilds the slice, revision A and revision B to GDS, runs the `signoff` command whole on
each level (the slice first, then revision A, then revision B), and then the project's own
checks: scan shift on every chain of both levels, four-state outputs after reset, the resets
from a random start, flat timing of revision A in both modes, the floorplan and SLVT rules on the final
layouts of both revisions, the rate-loop bound and the pin comparison of the two revisions,
and after revision B's sign-off, flat timing across revision B's hierarchy. It prints one line
per level and per check and ends non-zero on any failure. It took 67 minutes on 15 cores
in r8 (68 in r6) and 133 in r9 on a slower host, the own checks running beside revision B's
sign-off. Since metal revision 1 it also lays out both ECO levels (`make eco-m1`), signs them
off after revision B, with their own checks beside them (the patch's terms, the nets routed
again, the mask comparison, the spares used, SLVT, four-state, reset start and the pin
comparison) and scan shift and flat timing last. In r10 the whole run took 264 minutes, of
which 8 rebuilt all five GDS files.
Only SIGNOFF PASS from the `signoff` command counts as signed off. After it, `make handoff`
writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both revisions, of metal
revision 1 of each and of the slice into `build/handoff/`, with the spare-use table and mask
list of each ECO level. The SDC files stand alone, with each port delay counted from a named
register clock pin, and `make handoff` reads each of them back at every corner in a fresh timing
session with the delivered views (doc/integration.rst, section Hand-off views). Each folder also
lists its level's spare cells.

## Open items

- **Metal revision 1 tests.** The flag set while `AXI_ERRORS` is saturated is not simulated
  (65,535 errors); equivalence covers the netlist there. In revision B the patch reads
  `~response_error` through a hold cell, with +342.9 ps of setup left at the flag.

`signoff/pending` is empty: no sign-off item and no own check is open.

- **Drifting clocks needed.** `commit_traffic` and metal revision 1's `backpressure` place
  requests in each third of the `clk` period and fail when the two clocks keep fewer phases
  than that needs, as at `clk` 1.00 ns against `reg_clk` 10.000 ns. The sweep moves such points
  by 2 ps a period. The sweep runs without delays, so the one-cycle margins of *Commit* and
  *Register write timing* are exercised only where a `reg_clk` edge meets a `clk` edge exactly.

- **Top mutant 13** is caught only since the interface states when a commit closes admission
  (*Atsugi-FMC interface*, section Commit). The window allows one cycle either way for the
  register-port synchronizer, and the zero-delay simulation never exercises that margin, so a
  design that closed one cycle earlier or later would also pass (doc/verification.rst).
- **Estimates.** Power, static drop and the timing of memory paths rest on the memories'
  typical views and on the specification's memory power figures (doc/integration.rst).
- **Thin margins at the top.** Revision A meets setup at SS by 2.6 ps in r8 (+43.4 in 1.0), and
  by 2.8 ps in flat timing, on the AXI input path from `m_axi_wready` to
  `u_merge.beat_count[2]`. Its port registers sit up to 25.7 ps from the mean clock arrival
  (19.9 in 1.0), against 30. Both are met, but a later change to revision A's layout will need
  to look at them first.
- **Spare flops are not held.** They carry no `dont_touch`, since the tree builder stops on one,
  so repair may size them or change their threshold voltage like any register. One of the
  top's 128 became `SDFHx2` in r8. The floorplan check accepts any SDFH there and lists each one.
- **Hold cells move with any change of the layout.** With the same logic, the top needed 1,643 in
  1.0, 1,573 in 1.1 and between 1,573 and 2,167 in the trial builds (runs/r8_release.rst).
