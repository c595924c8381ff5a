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
their RTL to GDS at full size. The tile (T25, the same databases and views
as T24) gave **SIGNOFF PASS** in a whole `signoff` run (27 checks,
`runs/signoff/bfe_tile_T25.txt`). The top's whole run on P15 gave
**SIGNOFF FAIL** on two checks and passed 27, hold, port-register skew and
clock-pin slew among them (`runs/signoff/bfe_top_P15.txt`). One failure
was one output port's slew (`pt_out[38]`, 327.1 ps at SS against 320 ps).
The other was crossings, where the first tile's `scan_in` pins, now driven
straight from the ports as the RTL has them, needed a `[[crossing]]`
entry. P16 is P15 with the touch-up run again, which mends the port. A
sign-off run of P16 limited to slack, clocks, electrical, sdc,
constrained, exceptions, crossings, equiv and rtl passed all nine
(`runs/signoff/bfe_top_P16_partial.txt`), but P16 has not had a whole
run, and `make signoff` has not been run in one go from an empty `build/`.
`signoff/pending` is empty, since no check is known to fail, and what is still open is listed below.
RTL freeze is declared below.

## Targets and results

Figures come from the RTL of commit `c0501ef`, the flow and scripts of this
README's own commit (tile T25, top P15 and P16), at the runs named, which are
recorded in `runs/README.rst`, `runs/top_clock_P15.rst`,
`runs/top_hold_P15.rst` and `runs/top_scan_stitch_P15.rst`. Sign-off
excerpts are in `runs/signoff/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Report time, sweep limit 4 | at most 14,000 cycles | 8,094 cycles (12 tiles) | bench `test=workload`, FIGURE report_cycles |
| Cycles per tone per tile | about 1,300 | 839 (busy), 804 (load to drain request) | bench FIGURE tone_cycles |
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** | `signoff run signoff/bfe_tile.toml`, run T25 (same files as T24) |
| Tile setup at 1.0 GHz | met at SS, 5% OCV, 30 ps | met (+3.6 ps, own extraction) | `signoff` slack, run T24 |
| Tile hold | met at SS and FF | met (+7.6 ps, own extraction) | `signoff` slack, run T24 |
| Tile slew | 320 ps (Liberty) | met | `signoff` electrical, run T24 |
| Tile clock-pin slew | 60 ps at TT | met | `signoff` clocks, run T24 |
| Tile DRC, LVS, routing | clean | pass (ASAP7: layout traced to cell pins) | `signoff` drc, lvs, routing, run T24 |
| Tile static drop | 1% of the supply | pass | `signoff` ir, run T24 |
| Flat timing | met at SS and FF, both modes | pass on P16 + T25: func setup +5.2 ps and hold +9.8 ps at SS, hold +5.9 ps at FF; shift hold +9.8 ps at SS and +5.9 ps at FF | `scripts/flat_timing.tcl`, `runs/flat_timing_s8.rst` |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL** on P15 (electrical, crossings); P16 passes the nine checks run, not yet a whole run | `signoff run signoff/bfe_top.toml`, runs P15, P16 |
| Top setup at 1.0 GHz | met at SS, 5% OCV, 30 ps | met (+58.6 ps) | `signoff` slack, runs P15, P16 |
| Top hold | met at SS, TT and FF | met (+9.8, +7.4, +5.9 ps) | `signoff` slack, runs P15, P16 |
| Top port-register skew | 50 ps | 44.9 ps at SS, 32.1 ps at TT, 24.0 ps at FF | `signoff` clocks, runs P15, P16 |
| Top clock-pin slew | 60 ps at TT | 48.5 ps | `signoff` clocks, runs P15, P16 |
| Top DRC, LVS, routing, drop | clean, 2% drop | pass | `signoff` drc, lvs, routing, ir, run P15 |
| Top slew | 320 ps (Liberty) | 314.5 ps at SS (P16); P15 missed on `pt_out[38]` (327.1 ps) | `signoff` electrical, runs P15, P16 |
| Top power | reported | 165.1 mW (TT, workload) | `signoff` power, run P15 |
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
| Scan shift | every chain flushes | tile 4 chains, top 5 chains through all 12 tiles, pass on the final databases (T25 with P15 and with P16) | `scripts/scan_shift_top.sh`, `runs/top_scan_stitch_P15.rst` |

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
- Tile signed off (T25, the same files as T24): clock tree, global and
  detailed route, ECO, touch-up, hand-off views (LEF, Liberty at SS, TT and
  FF, each in a session of its own from an SDC without a driving cell),
  netlist and SPEF (`make tile-gds tile-views`).
- Top built by `make top-gds` on the tile's final views (P15): its own clock
  tree with port-register and SRAM taps, global and detailed route with no
  overflow or router violation, ECO (no clock leaf split), touch-up, final
  files, decap fill and GDS with the tiles merged. Its whole `signoff` run
  passed 27 checks: hold at every corner, port-register skew (44.9 ps at
  SS against 50 ps), clock-pin slew (48.5 ps at TT), equivalence and the
  RTL comparison with every point proved, DRC, LVS, drop and routing.
- The top's chains now run through the tiles first and end in the top's
  own flops, so every tile pin keeps its RTL connection.
- Scan at both levels with lockup latches, synchronizer pairs kept
  together and reset synchronizers off the chains, flushed through every
  chain at both levels.
- The project's own scripts: layout report (utilization, Vt share, channels,
  clock latency, skew and clock-pin slew), register file report and flat
  timing (`make report-layout report-regfile flat-timing`), each seen to fail
  on a bad input (`runs/own_reports.rst`).

Open (a sign-off or flat-timing miss also stands in `signoff/pending`):
- A whole sign-off run of P16. P16 passed slack, clocks, electrical, sdc,
  constrained, exceptions, crossings, equiv and rtl; DRC, LVS, routing,
  drop, power and the bench checks were last run on P15, where they
  passed.
- `make signoff` from an empty `build/` at the pinned thread count has not
  been run; it takes about two hours for the tile, an hour and a half for
  the top and an hour and a quarter for the top's sign-off, whose DRC is
  its longest check.
- The port branch is balanced at the array's latency, with no step,
  instead of the plan's short early branch (R6 in `doc/design_review.rst`,
  `runs/top_clock_P15.rst` 2).
- The hold-buffer count rose from 6,848 (P14) to 7,813 (P15).
- CI passed in 1,177 s at the last landing.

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
