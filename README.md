# Luverne-BFE

Luverne-BFE is the non-compressed V-matrix beamforming feedback engine of an
802.11n beamformee. It takes the 4x4 complex channel estimates of the 114 tones
of a 40 MHz sounding on a 128-bit valid/ready stream, computes the SVD of each
tone on an array of Jacobi CORDIC tiles, and streams the quantized V matrices
(Nb = 4, 5, 6 or 8) on a 64-bit report stream. Firmware reads the singular
values over APB. A 289-bit soft-bit bus passes through in two register stages.
The block is built in ASAP7 at 1.0 GHz, with OpenROAD-flow-scripts for
synthesis and the project's own Tcl stages after it.

![Routed top level: 12 tiles above the SRAM strip](runs/bfe_top_route.png)

The design is **not signed off**. Both levels are routed to GDS at full size
and have had whole `signoff` runs. The tile's latest layout (T24, after a
sizing touch-up) gave **SIGNOFF PASS** for `bfe_tile` (26 checks passed,
recorded in `runs/signoff.csv`, excerpt `runs/signoff/bfe_tile_T24.txt`). The top's run (P13, a trial build on the
tile's first-ECO views) had passed lock, size, design, bench, coverage,
mutants, placement, grid and power, and failed structure, equiv, gatesim, rtl
and crossings, when the out-of-memory killer stopped it after 76 minutes
(signoff's process at 36 GB beside a tile flow run), so its timing, DRC and
LVS were not judged (`runs/signoff/bfe_top_P13.txt`,
`runs/top_route_trial.rst`). The structure, gatesim and crossings misses
have since been mended and pass in runs of those checks alone. Every miss
stands in `signoff/pending`. RTL freeze is declared below.

## Targets and results

Figures come from commit `c0501ef` and later (the README's own commit for
the newest), at the runs named, which are recorded in `runs/README.rst`,
`runs/tile_route_first.rst` and `runs/top_route_trial.rst`. Sign-off
excerpts are in `runs/signoff/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Report time, sweep limit 4 | at most 14,000 cycles | 8,094 cycles (12 tiles) | bench `test=workload`, FIGURE report_cycles |
| Cycles per tone per tile | about 1,300 | 839 (busy), 804 (load to drain request) | bench FIGURE tone_cycles |
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** | `signoff run signoff/bfe_tile.toml`, run T24 |
| Tile setup at 1.0 GHz | met at SS, 5% OCV, 30 ps | met (+3.6 ps, own extraction) | `signoff` slack, run T24 |
| Tile hold | met at SS and FF | met (+7.6 ps, own extraction) | `signoff` slack, run T24 |
| Tile slew | 320 ps (Liberty) | met | `signoff` electrical, run T24 |
| Tile clock-pin slew | 60 ps at TT | met | `signoff` clocks, run T24 |
| Tile DRC, LVS, routing | clean | pass (ASAP7: layout traced to cell pins) | `signoff` drc, lvs, routing, run T24 |
| Tile static drop | 1% of the supply | pass | `signoff` ir, run T24 |
| Flat timing, func | met at SS and FF | SS setup -110.2 ps (tile-to-tile scan links), hold -13.7 ps at SS and -39.9 ps at FF (top to tile) | `scripts/flat_timing.tcl` on P13 and T23 |
| Top | whole sign-off | see "Closed and open" | `signoff` on P13 |
| Tile count | 12 to 16 | 12 | `doc/specification.rst` 8.1 |
| Placed cells | about 396,000 | 71,523 a tile placed, 874,516 in total | runs T15, P12 |
| Outline | 1.1:1, 52% top, 50% tile | 654.912 x 596.160 um, tile 146.880 x 108.540 um | `doc/specification.rst` 8.2 |
| Channels between tiles | at most 12 um | 9.94 to 10.37 um | `scripts/layout_report.tcl` |
| Register file | share and slack reported | 29.8% of tile cell area; read +75.4 ps, write +7.5 ps at SS (T24) | `scripts/regfile_report.tcl` |
| Tile utilization, SLVT | 50% at start, at most 25% SLVT | 54.4% routed, 1.9% SLVT (T21) | `scripts/layout_report.tcl` |
| Bench on RTL | every run passes | 12 of 12 | `signoff` bench |
| Coverage | 90% lines and branches | 100% and 99.5% | `signoff` coverage |
| Mutants | 85% and 70% | pass at both levels | `signoff` mutants |
| Four-state reset | no unknown control output | pass | `scripts/xcheck.sh` |
| Scan shift | every chain flushes | tile 4 chains, top 5 chains through all 12 tiles, pass on the final databases | `scripts/scan_shift_top.sh`, `runs/signoff/scan_final.txt` |

## RTL freeze

The RTL is frozen at commit `c0501ef`, the RTL of every routed database
above. The tile count is 12, the pass-through latency is two `clk` cycles
(`doc/interface.rst` 2.5, given to both neighbours in `doc/integration.rst`),
and the outline is the one derived in `doc/specification.rst` 8.2 from the
measured cell areas at 52% top and 50% tile utilization. A later RTL change
needs a reason from a report, a review finding or a failing test.

## Closed and open

Closed:
- Specification, interface datasheet, integration notes and review table
  (`doc/`), bit-accurate reference model and its cases (`model/`,
  `tests/cases/`).
- RTL at both levels, 12 bench runs passing, full line and 99.5% branch
  coverage, mutants above both bars, four-state reset check.
- Tile signed off (T24): clock tree, global and detailed route, ECO, touch-up, hand-off
  views (LEF, Liberty at SS, TT and FF, each in a session of its own from an
  SDC without a driving cell), netlist and SPEF (`make tile-gds tile-views`).
- Top stage scripts to GDS with the tile as a macro, including its own clock
  tree (`make top-gds`), run stage by stage on the trial build P13; a build by
  make itself is still open.
- Scan at both levels with lockup latches, synchronizer pairs kept
  together and reset synchronizers off the chains, flushed through every
  chain at both levels.
- The project's own scripts: layout report (utilization, Vt share, channels,
  clock latency, skew and clock-pin slew), register file report and flat
  timing (`make report-layout report-regfile flat-timing`), each seen to fail
  on a bad input (`runs/own_reports.rst`).

Open (each stands in `signoff/pending` until it is closed):
- Top: the whole run on a top built by `make top-gds` on the final tile views.
  The routed top P13 is a trial build on the tile's first-ECO views (same
  LEF), made with the committed stage scripts of the day outside make, and
  its whole run was cut short by the out-of-memory killer. A top run needs
  the machine to itself.
- Top: the first tile's four `scan_in` pins differ from the synthesized
  netlist and the RTL because the stitch rewires them, which `[[inserted]]`
  cannot name (it takes top-level ports only), and the RTL comparison leaves
  four registers of `u_report.busy_count` undecided.
- Flat timing (func) misses setup at SS by 110.2 ps on the tile-to-tile scan
  links, half-cycle paths through the lockup latches that are not functional
  with `scan_en` at 0. Their false path (`constraints/bfe_top.func.sdc`) was
  added after that run and is not yet judged. Hold misses by 13.7 ps at SS
  and 39.9 ps at FF on top-to-tile paths (`u_bcast`, `u_drain` into tile
  input flops), since P13 was repaired against the tile's first-ECO views.
  Inside the tiles, hold is 3 to 5 ps worse flat than alone
  (`runs/signoff/flat_SS_func.txt`, `flat_FF_func.txt`). Shift mode was not
  run.
- The top's clock tree balances every register to the tiles (about 840 ps of
  insertion at SS) instead of the plan's early branch (R6 in
  `doc/design_review.rst`, `runs/top_cts_first.rst`).
- CI took 35 minutes at 4 threads at the last rehearsal (aim 20).

## Tools

The project needs the installed `signoff` command (its verdict SIGNOFF PASS is
the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout, Yosys, Verilator 5, Icarus Verilog and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | model self-check, four-state reset check, then `signoff run --only lock,design,bench` at both levels (with coverage at the top) |
| `make mutants` | mutant testing at both levels |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of one level |
| `make tile-gds tile-views` | the tile through clock tree, routing, ECO, touch-up and final files, and its hand-off views |
| `make top-gds` | the top to GDS on the tile's views |
| `make scan-shift`, `make scan-shift-top` | scan flush through the tile's chains, and through both levels' final databases |
| `make check-floorplan`, `make xcheck` | floorplan and scan rules on the placed tile, four-state reset check |
| `make early` | `signoff run --early` on the placed tile and the synthesized top |
| `make ci` | test, mutants, early, check-floorplan and scan-shift; this is what `.ci/run` calls |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` at both levels and the project's own scripts |
| `make handoff` | copies the integration files into `build/handoff` |

`build/` holds every result and is rebuilt from the committed files. A stage is
redone only when the content of its inputs changes. Runs repeat exactly at a
fixed `FLOW_THREADS` (8 for every recorded run).
