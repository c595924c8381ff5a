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

The design is **not signed off**. Both levels are built by `make` from
their RTL to GDS at full size and have had whole `signoff` runs. The tile
(T24) gave **SIGNOFF PASS** (26 checks, recorded in `runs/signoff.csv`,
excerpt `runs/signoff/bfe_tile_T24.txt`). The top (P14, built by
`make top-gds` on the tile's final views) gave **SIGNOFF FAIL**. It passed
25 checks, DRC, LVS, static drop, routing and levels among them, and failed
slack (hold -6.0 ps at FF) and clocks (port-register skew 111.5 ps at SS
against 50 ps, clock-pin slew 98.0 ps at TT against 60 ps). Equivalence
and the RTL comparison stay open on a fault of the command (`tool:` rows)
and four undecided registers (`runs/signoff/bfe_top_P14.txt`,
`runs/top_route_make.rst`). Every miss stands in `signoff/pending`. RTL
freeze is declared below.

## Targets and results

Figures come from the RTL of commit `c0501ef`, the flow of commit
`2f84ab7` (the top's decap fill) and the report scripts of this README's
own commit, at the runs named, which are
recorded in `runs/README.rst`, `runs/tile_route_first.rst` and
`runs/top_route_make.rst`. Sign-off excerpts are in `runs/signoff/`.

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
| Flat timing | met at SS and FF, both modes | setup met (func +6.7 ps at SS); register-to-register hold +1.0 ps at SS and **-6.0 ps** at FF (the top's own misses); input ports -30.0 ps (func) and -54.4 ps (shift) at SS against another reference than sign-off's | `scripts/flat_timing.tcl` on P14 and T24 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (slack, clocks; equiv and rtl open) | `signoff run signoff/bfe_top.toml`, run P14 |
| Top setup at 1.0 GHz | met at SS, 5% OCV, 30 ps | met (+12.6 ps) | `signoff` slack, run P14 |
| Top hold | met at SS, TT and FF | **-6.0 ps** at FF, -5.7 ps at TT (6 to 8 endpoints) | `signoff` slack, run P14 |
| Top port-register skew | 50 ps | **111.5 ps** at SS, 73.2 ps at TT, 52.5 ps at FF | `signoff` clocks, run P14 |
| Top clock-pin slew | 60 ps at TT | **98.0 ps** (13 of 3,090 pins) | `signoff` clocks, run P14 |
| Top DRC, LVS, routing, drop | clean, 2% drop | pass | `signoff` drc, lvs, routing, ir, run P14 |
| Top power | reported | 163.1 mW (TT, workload) | `signoff` power, run P14 |
| Tile count | 12 to 16 | 12 | `doc/specification.rst` 8.1 |
| Placed cells | about 396,000 | 74,522 a tile and 24,005 at the top once routed, 918,269 in total | runs T24, P14 |
| Outline | 1.1:1, 52% top, 50% tile | 654.912 x 596.160 um, tile 146.880 x 108.540 um | `doc/specification.rst` 8.2 |
| Channels between tiles | at most 12 um | 9.94 to 10.37 um | `scripts/layout_report.tcl` |
| Register file | share and slack reported | 29.8% of tile cell area; read +75.4 ps, write +7.5 ps at SS (T24) | `scripts/regfile_report.tcl` |
| Tile utilization, SLVT | 50% at start, at most 25% SLVT | 54.4% routed, 1.9% SLVT (T21) | `scripts/layout_report.tcl` |
| Bench on RTL | every run passes | 12 of 12 | `signoff` bench |
| Coverage | 90% lines and branches | 100% and 99.5% | `signoff` coverage |
| Mutants | 85% and 70% | pass at both levels | `signoff` mutants |
| Four-state reset | no unknown control output | pass | `scripts/xcheck.sh` |
| Scan shift | every chain flushes | tile 4 chains, top 5 chains through all 12 tiles, pass on the final databases (T24, P14) | `scripts/scan_shift_top.sh`, `runs/signoff/scan_final.txt` |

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
- Top built by `make top-gds` on the tile's final views (P14): its own clock
  tree, global and detailed route with no overflow or router violation,
  ECO, touch-up, final files, decap fill and GDS with the tiles merged. Its
  whole `signoff` run passed DRC, LVS, drop, routing, levels and 20 other
  checks.
- Scan at both levels with lockup latches, synchronizer pairs kept
  together and reset synchronizers off the chains, flushed through every
  chain at both levels.
- The project's own scripts: layout report (utilization, Vt share, channels,
  clock latency, skew and clock-pin slew), register file report and flat
  timing (`make report-layout report-regfile flat-timing`), each seen to fail
  on a bad input (`runs/own_reports.rst`).

Open (each stands in `signoff/pending` until it is closed):
- Top hold: -6.0 ps at FF and -5.7 ps at TT, worst on the SI pin of
  `u_drain.capture_valid`, the rest within 1.7 ps. The touch-up judged hold
  on a SPEF in which it could not read the nets of the ECO's split clock
  leaves (STA-1652), which are named like their buffers.
- Top clocks: the port registers spread up to 111.5 ps from their mean
  arrival at SS (limit 50 ps), a spread that the tree stage already leaves
  (123.9 ps at SS after the tree), and 13 clock pins of `u_drain` and one
  SRAM reach 98.0 ps of slew at TT (limit 60 ps) behind a leaf that the ECO
  split into too few groups.
- Top equivalence: the first tile's four `scan_in` pins differ from the
  synthesized netlist and the RTL because the stitch rewires them, which
  `[[inserted]]` cannot name (it takes top-level ports only, retried with
  signoff 1.6d). These rows start with `tool:`, and the scan flush through
  every chain stands in. The RTL comparison leaves four registers of
  `u_report.busy_count` undecided.
- Flat timing (P14 with T24, `runs/signoff/flat_*.txt`) fails on hold in
  both modes. Between registers it finds the top's own misses (-6.0 ps at
  FF) and nothing worse; tile-boundary paths have 12.2 ps or more. Its
  input-port paths miss by up to 54.4 ps at SS because the flat run refers
  the port delays to the mean clock arrival over every register, the tiles'
  included (590.5 to 614.9 ps at SS), where sign-off, which passes them,
  refers them to the port registers' mean (691.9 ps in func). Setup is met
  in both modes.
- The top's clock tree balances every register to the tiles (about 840 ps of
  insertion at SS) instead of the plan's early branch (R6 in
  `doc/design_review.rst`, `runs/top_cts_first.rst`).
- CI passed in 1,479 s at the last landing, against an aim of 20 minutes.
  Mutant runs now use every core.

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
