# Luverne-BFE

Luverne-BFE is the non-compressed V-matrix beamforming feedback engine of an
802.11n beamformee. It takes the 4x4 complex channel estimates of the 114 tones
of a 40 MHz sounding on a 128-bit valid/ready stream, computes the SVD of each
tone on an array of Jacobi CORDIC tiles, and streams the quantized V matrices
(Nb = 4, 5, 6 or 8) on a 64-bit report stream. Firmware reads the singular
values over APB. A 289-bit soft-bit bus passes through in two register stages.
The block is built in ASAP7 at 1.0 GHz, with OpenROAD-flow-scripts for
synthesis and the project's own Tcl stages after it.

![Routed top level with its units, SRAMs and clock trunk](runs/bfe_top_units.png)

The design is **signed off at both levels**. One `make signoff` from an
empty `build/` at commit `f928175` (run C1, `runs/clean_signoff_C1.rst`)
rebuilt the tile and the top at full size, 919,690 placed cells with the
twelve tiles and four SRAM macros, and gave **SIGNOFF PASS** at both levels,
with the record check comparing against the committed figures. The
project's own reports (scan flush through both levels, four-state reset,
layout, register file and flat timing) passed on the same databases. What
stays open is listed under "Closed and open". Release 1.0 is described
below.

## Targets and results

Every figure comes from run C1, the clean `make signoff` at commit
`f928175` (RTL of commit `c0501ef`), unless the row names another source.
Sign-off's own lines are in `runs/signoff/bfe_tile_C1.txt` and
`runs/signoff/bfe_top_C1.txt`, and every run is recorded in
`runs/README.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (27 checks) | `signoff run signoff/bfe_tile.toml` |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks) | `signoff run signoff/bfe_top.toml` |
| Report time, sweep limit 4 | at most 14,000 cycles, on the final netlist | 8,094 cycles on the RTL and on both final netlists | bench and gatesim `test=workload`, FIGURE report_cycles |
| Cycles per tone per tile | about 1,300 | 839 | bench FIGURE tone_cycles |
| Setup at 1.0 GHz | met at SS, 5% OCV, 30 ps | tile +3.6 ps, top +59.7 ps | `signoff` slack |
| Hold | met at SS, TT and FF | tile +10.2/+7.8/+3.5 ps, top +4.4/+7.1/+6.3 ps | `signoff` slack |
| Top port-register skew | 5% of the period | 44.6/31.8/23.8 ps at SS/TT/FF (limit 50 ps) | `signoff` clocks |
| Clock-pin slew | 60 ps at TT | tile 48.7 ps, top 47.3 ps | `signoff` clocks |
| Slew | 320 ps (Liberty) | top 314.5 ps at SS | `signoff` electrical |
| Static drop | 1% tile, 2% top, of 3% a rail | tile 0.186%, top 1.456% | `signoff` ir |
| DRC, LVS, routing | clean | pass (ASAP7: layout traced to cell pins) | `signoff` drc, lvs, routing |
| Power | reported | top 165.1 mW with the tiles, tile 10.38 mW (TT, workload; SRAMs estimated) | `signoff` power |
| Flat timing | met at SS and FF, both modes | pass: setup +5.2 ps and hold +4.4 ps at SS, hold +6.3 ps at FF (func and shift alike) | `make flat-timing` |
| Register file | share and slack reported | 29.8% of tile cell area; read +75.4 ps, write +7.5 ps at SS alone; +77.0 and +9.1 ps at worst in the 12 instances (flat run on P16 with T25) | `make report-regfile`, `runs/regfile_tiles_s9.rst` |
| Tile count | 12 to 16 | 12 | `doc/specification.rst` 8.1 |
| Placed cells | about 396,000 | 74,522 a tile and 25,426 at the top, 919,690 in total (2.3 times the estimate) | `signoff` figures |
| Outline | 1.1:1, 52% top, 50% tile | 654.912 x 596.160 um, tile 146.880 x 108.540 um | `doc/specification.rst` 8.2 |
| Channels between tiles | at most 12 um | 9.94 to 10.37 um | `make report-layout` |
| Tile utilization, SLVT | 50% at start, at most 25% SLVT | 54.4% routed, 1.9% SLVT | `make report-layout` |
| Coverage | 90% lines and branches | 100% and 99.5% | `signoff` coverage |
| Mutants | 85% and 70% | top 96.7% and 85%, tile 90% and 95% | `signoff` mutants |
| Four-state reset | no unknown control output | pass | `make xcheck` |
| Scan shift | every chain flushes | 5 chains through all 12 tiles, pass on the final databases | `make scan-shift-top` |
| CI | within 20 minutes | 1,148 s at the previous landing, in a fresh clone with an empty HOME | `.ci/run`, run by the landing |

## Release 1.0

Release 1.0 is commit `3358cf8` (tag `v1.0`). Its databases are those of C1,
and `signoff run --release` on them gave SIGNOFF PASS (29 checks) for the
tile and SIGNOFF PASS (31 checks) for the top (`runs/signoff/bfe_tile_release_C1.txt`,
`runs/signoff/bfe_top_release_C1.txt`), with the committed views compared
by the rebuilt check. Before C1, P16 and T25 had also passed with
`--release` (`runs/signoff/bfe_top_release_P16.txt`,
`runs/signoff/bfe_tile_release_T25.txt`).

`make handoff` writes the hand-off views into `build/handoff`: for each
level the GDS, final netlist, DEF, SPEF, LEF, Liberty at SS, TT and FF, the
SDC of the functional and the scan shift mode written resolved, and the
pin list, named with their checksums in `build/handoff/MANIFEST`. The LEF
and Liberty views are committed in `views/`, and the pin lists in
`doc/pins/`. The notes for chip integration are in `doc/integration.rst`.
GDS, netlists and SPEF stay out of the repository. The manifest's
checksums name the released files of C1, since a new build of the top can
differ slightly (see "Closed and open").

## RTL freeze

The RTL is frozen at commit `c0501ef`, the RTL of every routed database
above. The tile count is 12, the pass-through latency is two `clk` cycles
(`doc/interface.rst` 2.5, given to both neighbours in `doc/integration.rst`),
and the outline is the one derived in `doc/specification.rst` 8.2 from the
measured cell areas at 52% top and 50% tile utilization.

## Closed and open

Closed:
- Specification, interface datasheet, integration notes and review table
  (`doc/`), bit-accurate reference model and its cases (`model/`,
  `tests/cases/`).
- RTL at both levels, every bench run passing, full line and 99.5% branch
  coverage, mutants above both bars, four-state reset check, and the report
  budget asserted by the workload run on the RTL and on both final netlists
  (`doc/verification.rst` 9), seen failing on a lowered budget
  (`scripts/budget_probe.sh`).
- Both levels built by `make` from RTL to GDS at full size and signed off
  in one clean `make signoff` (C1), with the project's reports passing.
- The top's clock tree with port-register and SRAM taps (skew 44.6 ps at SS
  against 50 ps), hold at every corner, clock-pin slew, equivalence and RTL
  comparison with every point proved, and chains that keep every tile pin
  on its RTL net (`runs/top_clock_P15.rst`, `runs/top_hold_P15.rst`,
  `runs/top_scan_stitch_P15.rst`).
- Hand-off views of both levels, one corner a session, committed under
  `views/` and compared by sign-off's rebuilt check; resolved SDC files,
  pin lists and a manifest (`make handoff`, `runs/handoff_views.rst`).
- Register file figures for each of the twelve tile instances from the
  flat run (`runs/regfile_tiles_s9.rst`), and unit pictures of both levels
  (`runs/layout_pictures.rst`).
- Flat timing's acceptance of chain heads inside the first tile, seen
  failing on a head with no driver (`runs/flat_timing_s8.rst` 7).

Open:
- The top's placement is not repeatable from run to run. From the same
  input, P15 and C1 differ at the last placement step (6,318 and 6,314
  cells mirrored), and every later stage differs slightly. The cause was
  not found. A clean build of the current checkout can therefore give top
  views that differ from the committed ones by up to about 5 ps, and then
  the top's rebuilt check fails (`runs/clean_signoff_C1.rst` 4).
- Thin margins, all met: port-register skew 44.6 ps against 50 ps at SS,
  the worst slew 314.5 ps against 320 ps at SS, tile setup +3.6 ps and tile
  hold +3.5 ps at FF (an input path; the flat run's worst hold at FF is
  +6.3 ps).
- The port branch is balanced at the array's latency, with no step,
  instead of the plan's short early branch (R6 in `doc/design_review.rst`).
- Four mutant survivors are listed by sign-off as notes, and no better test
  was written for them.
- The SRAM views are typical only, so SRAM path slack, the top's power and
  its static drop are estimates. ASAP7 has no LVS deck, so LVS traced the
  layout to the cells' pins, and the top's DRC ran on 792 of its 3,960
  windows, as sign-off draws them.
- The design has 2.3 times the placed cells of the specification's
  estimate of 396,000.
- `signoff/pending` is empty, since no check is known to fail.

## Tools

The project needs the installed `signoff` command (its verdict SIGNOFF PASS is
the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout with its Python module (`$PYTHON_EXE`), Yosys, Verilator 5,
Icarus Verilog and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | model self-check, four-state reset check, then `signoff run --only lock,design,bench` at both levels (with coverage at the top) |
| `make mutants` | mutant testing at both levels |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of one level |
| `make tile-gds tile-views` | the tile through clock tree, routing, ECO, touch-up and final files, and its hand-off views |
| `make top-gds top-views` | the top to GDS on the tile's views, and its hand-off views |
| `make scan-shift`, `make scan-shift-top` | scan flush through the tile's chains, and through both levels' final databases |
| `make check-floorplan`, `make xcheck` | floorplan and scan rules on the placed tile, four-state reset check |
| `make early` | `signoff run --early` on the placed tile and the synthesized top |
| `make ci` | test, mutants, early, check-floorplan and scan-shift; this is what `.ci/run` calls |
| `make signoff` | rebuilds both levels, runs `signoff` at both levels and the project's own reports (`signoff-tile`, `signoff-top`, `signoff-reports`) |
| `make handoff` | the integration files, views, SDC, pin lists and manifest in `build/handoff` |
| `make report-layout report-regfile flat-timing` | the project's own layout, register file and flat timing reports |
| `make pictures` | the unit pictures of both routed levels |

`build/` holds every result and is rebuilt from the committed files. A stage is
redone only when the content of its inputs changes. Runs repeat exactly at a
fixed `FLOW_THREADS` (8 for every recorded run).
