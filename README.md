# Luverne-BFE

Luverne-BFE is the non-compressed V-matrix beamforming feedback engine of an
802.11n beamformee. It takes the 4x4 complex channel estimates of the 114 tones
of a 40 MHz sounding on a 128-bit valid/ready stream, computes the SVD of each
tone on an array of Jacobi CORDIC tiles, and streams the quantized V matrices
(Nb = 4, 5, 6 or 8) on a 64-bit report stream. Firmware reads the singular
values over APB. A 289-bit soft-bit bus passes through in two register stages.
The block is built in ASAP7 at 1.0 GHz, with OpenROAD-flow-scripts for
synthesis and the project's own Tcl stages after it.

![Placed top level: 12 tiles above the SRAM strip](runs/bfe_top_place.png)

The design is **not signed off**. It is at the trial-netlist stage: both levels
are placed at full size and meet timing at placement with ideal clocks, and
the tile has a clock tree and a global route. The top's clock tree, detailed
routing, GDS, hand-off views and a whole `signoff` run are still to come.

## Targets and results

Figures come from commit `a05a202` (RTL, bench) and the runs T8 and P12
recorded in `runs/README.rst` (placement). Placement figures use ideal clocks
and wire estimates, and the top's rest on the tile's estimated views and the
SRAMs' typical-only views, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Report time, sweep limit 4 | at most 14,000 cycles | 8,094 cycles (12 tiles) | bench `test=workload`, FIGURE report_cycles |
| Cycles per tone per tile | about 1,300 | 839 (busy), 804 (load to drain request) | bench FIGURE tone_cycles, `doc/tile.rst` |
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps | tile +1.2 ps, top 0.0 ps worst setup slack placed | runs T8, P12 |
| Tile after clock tree and global route | setup and hold met | setup -2.5 ps at SS, hold +15.1 ps (SS) and +10.0 ps (FF), 0 overflow | run T14 |
| Top hold | at SS and FF | not repaired yet (-203 ps before the tree) | run P12 |
| Tile count | 12 to 16 | 12 | `doc/specification.rst` 8.1 |
| Placed cells | about 396,000 | 71,523 a tile, 874,516 in total | runs T8, P12 with the stitch fix |
| Tile utilization | 50% at start | 52.5% placed | run T8 |
| Top utilization | 52% at start | 52.6% placed | run P12 |
| Channels between tiles | at most 12 um | 10.4 um widest | `make check-floorplan-top` |
| SLVT share | at most 25% | tile 0.7%, top 0% | runs T8, P12 |
| Register file | share and slack reported | 30.4% of tile cell area, read +167 ps, write +7 ps | run T8 |
| Bench on RTL | every run passes | 12 of 12 | `signoff run ... --only bench` |
| Coverage | 90% lines and branches | 100% and 99.5% | `signoff run ... --only coverage` |
| Four-state reset | no unknown control output | pass | `scripts/xcheck.sh` |
| Scan shift | every chain flushes | tile: 4 chains of 874-875 flops pass; top not simulated | `scripts/scan_shift.sh` |
| Mutants | 85% and 70% | top 96.7% and 85%, tile 90% and 95% | `signoff run ... --only mutants` at `a05a202` |
| Early sign-off | sdc, constrained, exceptions | pass at both levels | `make early` |
| Static IR drop | 1% tile, 2% top | not measured | |
| DRC, LVS, antennas | clean | not run | |

## Closed and open

Closed:
- Specification, interface datasheet and review table (`doc/`).
- Bit-accurate reference model and its generated cases (`model/`, `tests/cases/`).
- RTL of every unit at both levels (`rtl/`), 12 bench runs passing on RTL,
  mutants above both bars at both levels, full line and branch coverage, and a
  four-state reset check.
- Constraints by mode and level (`constraints/`), synthesis and placement at
  full size with scan chains stitched (`flow/`), floorplan check and early
  sign-off in CI.

Open:
- The top's clock tree, detailed routing at both levels, GDS, hand-off views
  (LEF, Liberty, netlist, SPEF) and the whole `signoff` run at both levels.
- The tile misses setup by 2.5 ps at global route, on a register-file write
  whose gated clock branch spreads by about 150 ps once routed. The tile's
  views for the top still come from a stock tree.
- The project's own scripts for flat timing and clock slew are not yet
  written, and the top's chains are not simulated. Gate-level simulation has
  not been run.
- The tile is about three times the planned 24,000 cells (see
  `doc/specification.rst` 8.1). Its synthesized netlist (71,298 cells) is just
  under the size bar of 1.5 x 48,000.
- CI took 35 minutes in a fresh clone with 4 threads (over the 20-minute
  aim), 20 of them in mutant testing.

## Tools

The project needs the installed `signoff` command (its verdict SIGNOFF PASS is
the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys, Verilator 5, Icarus Verilog and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | model self-check, four-state reset check, then `signoff run --only lock,design,bench` at both levels (with coverage at the top) |
| `make mutants` | mutant testing at both levels |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of one level |
| `make tile-cts`, `make tile-grt` | the tile's clock tree and global route |
| `make scan-shift`, `make xcheck` | scan flush through the tile's chains, four-state reset check |
| `make check-floorplan` | floorplan and scan rules on the placed tile |
| `make early` | `signoff run --early` on the placed tile and the synthesized top |
| `make ci` | everything above; this is what `.ci/run` calls |
| `make signoff` | the whole sign-off run at both levels |

`build/` holds every result and is rebuilt from the committed files. A stage is
redone only when the content of its inputs changes.
