# Luverne-BFE

Luverne-BFE is the non-compressed V-matrix beamforming feedback engine of an
802.11n beamformee. It takes the 4x4 complex channel estimates of the 114 tones
of a 40 MHz sounding on a 128-bit valid/ready stream, computes the SVD of each
tone on an array of Jacobi CORDIC tiles, and streams the quantized V matrices
(Nb = 4, 5, 6 or 8) on a 64-bit report stream. Firmware reads the singular
values over APB. A 289-bit soft-bit bus passes through in two register stages.
The block is built in ASAP7 at 1.0 GHz, with OpenROAD-flow-scripts for
synthesis and the project's own Tcl stages after it.

![Placed top level (first floorplan, 16 tiles)](runs/bfe_top_place.png)

The design is **not signed off**. It is at the trial-netlist stage: both levels
are placed at full size, the tile meets timing at placement, and the top does
not yet (see below). Clock trees, routing, GDS and a whole `signoff` run are
still to come.

## Targets and results

Figures come from commit `befa063` unless the row says otherwise. Runs are
recorded in `runs/README.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Report time, sweep limit 4 | at most 14,000 cycles | 8,031 cycles (12 tiles) | bench `test=workload`, FIGURE report_cycles |
| Cycles per tone per tile | about 1,300 | 835 (busy), 804 (load to drain request) | bench FIGURE tone_cycles, `doc/tile.rst` |
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps | tile +1.2 ps WNS placed; top -682 ps placed | runs T6, P8 (ideal clocks, no routing) |
| Tile count | 12 to 16 | 12 | `doc/specification.rst` 8.1 |
| Placed cells | about 396,000 | about 71,500 a tile, about 870,000 in total (estimate) | run T6, top runs |
| Tile utilization | 50% at start | 52.4% placed | run T6 |
| Top utilization | 52% at start | 52.6% placed (16-tile floorplan) | run P8 |
| SLVT share | at most 25% | tile 0.9%, top 7% | runs T3, P5 |
| Bench on RTL | every run passes | 12 of 12 | `signoff run signoff/bfe_top.toml --only bench` |
| Mutants | 85% and 70% | top 96.7% and 80%, tile 90% and 95% | `signoff run ... --only mutants` |
| Model accuracy | | singular values within 22.5 LSB, V columns within 5.4e-4 | `python3 model/bfe_model.py --check` |
| Static IR drop | 1% tile, 2% top | not measured | |
| DRC, LVS, antennas | clean | not run | |

## Closed and open

Closed:
- Specification, interface datasheet and review table (`doc/`).
- Bit-accurate reference model and its generated cases (`model/`, `tests/cases/`).
- RTL of every unit at both levels (`rtl/`), 12 bench runs passing on RTL,
  mutants above both bars at both levels.
- Constraints by mode and level (`constraints/`), synthesis and placement at
  full size with scan chains stitched (`flow/`).

Open:
- Top-level timing at placement: -682 ps on paths that the RTL's structure
  sets (drain collection, H input, quantizer). The RTL is being restructured.
- The top floorplan still holds 16 tiles; it is redrawn for 12.
- Clock trees, routing, GDS, hand-off views and the whole `signoff` run at both
  levels. Coverage is not yet in CI.
- The tile is about three times the planned 24,000 cells (see
  `doc/specification.rst` 8.1); the locked size limit of the tile (1.5 x 48,000
  synthesized cells) is near.

## Tools

The project needs the installed `signoff` command (its verdict SIGNOFF PASS is
the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys, Verilator 5, Icarus Verilog and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | model self-check, then `signoff run --only lock,design,bench` at both levels |
| `make mutants` | mutant testing at both levels |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of one level |
| `make check-floorplan` | floorplan and scan rules on the placed tile |
| `make early` | `signoff run --early` on the placed tile and the synthesized top |
| `make ci` | everything above; this is what `.ci/run` calls |
| `make signoff` | the whole sign-off run at both levels |

`build/` holds every result and is rebuilt from the committed files. A stage is
redone only when the content of its inputs changes.
