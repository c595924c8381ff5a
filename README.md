# Luverne-BFE

Luverne-BFE is the non-compressed V-matrix beamforming feedback engine of an
802.11n beamformee. It takes the 4x4 complex channel estimates of the 114 tones
of a 40 MHz sounding on a 128-bit valid/ready stream, computes the SVD of each
tone on an array of Jacobi CORDIC tiles, and streams the quantized V matrices
(Nb = 4, 5, 6 or 8) on a 64-bit report stream. Firmware reads the singular
values over APB. A 289-bit soft-bit bus passes through in two register stages.
The block is built in ASAP7 at 1.0 GHz, with OpenROAD-flow-scripts for
synthesis and the project's own Tcl stages after it.

![Routed top level of candidate J of release 1.1 with its units, SRAMs and clock trunk](runs/bfe_top_units.png)

The design is **signed off at both levels** in release 1.0.1 (tag
`v1.0.1`, commit `c6c8ff5`): one clean `make signoff
SIGNOFF_FLAGS=--release` at that commit, from an empty `build/` (run C3,
`runs/clean_signoff_C3.rst`), built 919,674 placed cells with the twelve
tiles and four SRAM macros, gave **SIGNOFF PASS** at both levels with the
release bars, lock, rebuilt and record checks comparing, and the
project's own reports (scan flush through both levels, four-state reset,
layout, register file and flat timing) passed on the same databases.
Release 1.0 did not rebuild to its own sign-off, since the top's
placement did not repeat; since commit `5e38dd1` it does, and the
builds C2 and C3 of 1.0.1 gave byte-identical files at both levels
(`runs/top_repeatability_s10.rst`, `runs/repeatability_s11/`). What
stays open is listed under "Closed and open".

The branch `main` has since moved on to release 1.1, the recovery of hold
buffers, which is **not yet released** (section "Release 1.1 in work").
Its release run C4, one `make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--release` from an empty `build/` at commit `80aedd7`,
started in session 16 and could not end within it: the machine ran each
flow stage 1.4 to 2.0 times as long as in session 15. The tile of C4 gave
SIGNOFF PASS with the release bars (29 checks, lock, rebuilt and record
comparing), and every saved tile file equals candidate J's. Its top's
files, from synthesis to the views, equal J2's byte for byte, and `signoff
run signoff/bfe_top.toml --release` on J2's build gave **SIGNOFF PASS**
(31 checks) in the same session. C4's own top sign-off and flat timing
were still running when the session landed, so 1.1 is not tagged. The
views in `views/` are J's tile and J2's top, and the targets table below
still gives release 1.0.1.

## Targets and results

Every figure comes from run C3, the clean `make signoff
SIGNOFF_FLAGS=--release` at commit `c6c8ff5` behind release 1.0.1 (RTL of
commit `c0501ef`), unless the row names another source. Sign-off's lines
are in `runs/signoff/bfe_tile_C3.txt` and `runs/signoff/bfe_top_C3.txt`,
the flat timing sessions in `runs/signoff/flat_*_C3.txt`, and every run is
recorded in `runs/README.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, release bars) | `signoff run signoff/bfe_tile.toml --release` |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (31 checks, release bars) | `signoff run signoff/bfe_top.toml --release` |
| Report time, sweep limit 4 | at most 14,000 cycles, on the final netlist | 8,094 cycles on the RTL and on both final netlists | bench and gatesim `test=workload`, FIGURE report_cycles |
| Cycles per tone per tile | about 1,300 | 839 | bench FIGURE tone_cycles |
| Setup at 1.0 GHz | met at SS, 5% OCV, 30 ps | tile +3.6 ps, top +60.1 ps | `signoff` slack |
| Hold | met at SS, TT and FF | tile +10.2/+7.8/+3.5 ps, top +8.8/+7.5/+6.7 ps | `signoff` slack |
| Top port-register skew | 5% of the period | 44.8/32.0/24.0 ps at SS/TT/FF (limit 50 ps) | `signoff` clocks |
| Clock-pin slew | 60 ps at TT | tile 48.7 ps, top 47.1 ps | `signoff` clocks |
| Slew | 320 ps (Liberty) | tile 312.1 ps, top 314.8 ps at SS | `signoff` electrical |
| Static drop | 1% tile, 2% top, of 3% a rail | tile 0.186%, top 1.456% | `signoff` ir |
| DRC, LVS, routing | clean | pass (ASAP7: layout traced to cell pins) | `signoff` drc, lvs, routing |
| Power | reported | top 165.1 mW with the tiles, tile 10.38 mW (TT, workload; SRAMs estimated) | `signoff` power |
| Flat timing | met at SS and FF, both modes | pass: setup +5.2 ps and hold +8.8 ps at SS, hold +6.7 ps at FF (func); shift setup +320.2/+544.6 ps, hold as func | `make flat-timing` |
| Register file | share and slack reported | 29.8% of tile cell area; read +75.4 ps, write +7.5 ps at SS alone; +77.0 and +9.1 ps at worst in the 12 instances (flat run on P16 with T25) | `make report-regfile`, `runs/regfile_tiles_s9.rst` |
| Tile count | 12 to 16 | 12 | `doc/specification.rst` 8.1 |
| Placed cells | about 396,000 | 74,522 a tile and 25,410 at the top, 919,674 in total (2.3 times the estimate) | `signoff` figures |
| Outline | 1.1:1, 52% top, 50% tile | 654.912 x 596.160 um, tile 146.880 x 108.540 um | `doc/specification.rst` 8.2 |
| Channels between tiles | at most 12 um | 9.94 to 10.37 um | `make report-layout` |
| Tile utilization, SLVT | 50% at start, at most 25% SLVT | 54.4% routed, 1.9% SLVT | `make report-layout` |
| Coverage | 90% lines and branches | 100% and 99.7% at both levels | `signoff` coverage |
| Mutants | 85% and 70% | top 96.7% and 85%, tile 93.3% and 95% (survivors in `doc/verification.rst` 5) | `signoff` mutants |
| Four-state reset | no unknown control output | pass | `make xcheck` |
| Scan shift | every chain flushes | 5 chains through all 12 tiles, pass on the final databases | `make scan-shift-top` |
| CI | within 20 minutes | **1,705 s** at session 15's landing (over the aim), in a fresh clone with an empty HOME | `.ci/run`, run by the landing |

## Release 1.1 in work

### Release run C4 and J2's release sign-off (session 16)

The top's record was renewed from J2's build first (`signoff run
signoff/bfe_top.toml --record --only placement,slack`, commit `80aedd7`,
`runs/signoff/bfe_top_J2_record_s16.txt`): cell area 3,449.3 um2, setup
+84.7 ps and hold +5.2 ps. The other recorded figures of the top lay
within the record check's 2% of C3's, and `signoff/pending` has been
empty since.

C4 is one `make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--release` at that
commit, in a fresh clone with an empty `build/` and the lock beside it,
started at 01:44 UTC on 2026-12-28. Its tile ended at 04:13 with
SIGNOFF PASS and the release bars (`runs/signoff/bfe_tile_C4.txt`), with
the figures of J, and all 26 saved tile files equal J's
(`runs/repeatability_s16/`). Its stages took 1.4 to 2.0 times as long as
J's on the same machine in session 15 (4_place 219 s against 117 s, the
detailed route 2,017 s against 1,387 s, and 21 min of CPU time against
13 min for the same router step), so the run could not reach the end of
the top's sign-off within six hours of the session. Its top's flow
ended at 06:14 with the views, and `scripts/stage_checksums.sh` found all
27 saved top files equal to J2's
(`runs/repeatability_s16/bfe_top_checksums_J2_C4.txt`). Its top sign-off
and the project's reports started at 06:10; scan flush through both levels
(`make scan-shift-top`, 5 chains, 0 mismatches), the four-state reset
check (`XCHECK PASS after 422 cycles`), the layout report (6 sessions
at each level) and the register-file report (30.0% of the tile's cell
area, read setup +48.6 ps and write setup +14.4 ps at SS) passed on C4's
final databases. The top's sign-off had passed 15 checks and flat timing
had just started when both were stopped at 06:46 UTC, so that the
session could land (`runs/signoff/bfe_top_C4_partial.txt`).

J2's build was signed off with the release bars beside C4: `signoff run
signoff/bfe_top.toml --release -j 6` in J's clone at commit `f369a1a`
(the record and pending of `80aedd7`, records only since), from 03:27 to
06:14 UTC, gave **SIGNOFF PASS**, 31 checks passed with lock, rebuilt,
levels and record among them (`runs/signoff/bfe_top_J2_release_s16.txt`):
setup +84.7 ps, hold +7.1 / +9.4 / +5.2 ps at SS / TT / FF,
port-register skew 38.9 / 22.8 / 17.7 ps, clock-pin slew 52.9 ps, worst
slew 317.4 ps, 3,449.3 um2, 164.0 mW with the tiles, static drop 1.458%
and no DRC violation. Its levels check read J's tile run, made without
the release bars, whose files C4's tile equals. Since C4's top equals
J2's in every file, the build of commit `80aedd7` has passed sign-off
with the release bars at both levels, but in two runs on two folders and
not in the one `make signoff` that a release asks for.

Two probes were run beside C4. `runs/probes_s16/slew_trace.rst` traces
J2's clock-pin slew (a leaf of `u_bcast` that spans 54 um), worst slew
(a flop output on 83 um of wire, under the limit and so left by the
touch-up's second slew pass) and hold (the repair stops above its 5 ps
margin), the figures that read worse than C3's. `runs/probes_s16/input_lead.rst`
tried clocking the tile's 128 `ld_data` input registers one buffer early
at the tree stage. With the new buffer at each leaf group's centre the
tree stage needed 128 hold cells on `ld_data` against 256, but the global
route's hold repair put every second cell back (409 hold cells against
389). The two other placements broke the clock slew limit. The lead was
not put into the flow.

The hold-cell recovery as a whole, with C3 against J and J2 class by
class, is in `runs/recovery_1_1.rst`.

### Candidate J (session 15)

Candidate J is one `make signoff FLOW_THREADS=8` at commit `6593c30`, in a
fresh clone with an empty `build/` and the lock beside it, on a machine
new to the project, from 19:28 UTC on 2026-12-27; its sign-off runs
ended at 21:02 (tile) and 23:58 (top) (`runs/candidate_J_s15.rst`). It is no release run: its sign-off ran
without `--release`, and `views/` and `runs/signoff.csv` then held
release 1.0.1's top. The tile's files equal G's and H's of session 14
from synthesis to the detailed route, and its four view files equal the
committed ones of H byte for byte (`runs/repeatability_s15/`), so the
tile repeats across two machines from an empty folder.

| Figure | C3 tile | J tile | C3 top | J top |
|---|---|---|---|---|
| Sign-off | PASS | **PASS** (29 checks) | PASS | **FAIL**: clocks, one port register (a) |
| Placed cells | 74,522 | 72,687 | 25,410 | 19,388 |
| Cell area | 8,317.2 um2 | 8,189.0 um2 | 3,851.8 um2 | 3,449.3 um2 |
| Power (TT, workload) | 10.38 mW | 10.40 mW | 165.1 mW with the tiles | 164.0 mW with the tiles |
| Hold cells (`scripts/hold_account.tcl`) | 2,193 | 432 | 7,817 | 1,804 (b) |
| Setup at SS | +3.6 ps | +13.3 ps | +60.1 ps | +84.7 ps |
| Hold at SS / TT / FF | +10.2 / +7.8 / +3.5 ps | +25.2 / +15.3 / +9.5 ps | +8.8 / +7.5 / +6.7 ps | +7.1 / +9.4 / +5.2 ps |
| Port-register skew at SS / TT / FF | -- | 42.5 / 28.9 / 21.1 ps | 44.8 / 32.0 / 24.0 ps | **52.9** / 30.8 / 17.7 ps |
| Clock-pin slew at TT | 48.7 ps | 49.1 ps | 47.1 ps | 52.9 ps |
| Worst slew at SS | 312.1 ps | 303.2 ps | 314.8 ps | 317.4 ps |
| Static drop | 0.186% | 0.226% | 1.456% | 1.458% |
| Source | `runs/signoff/*_C3.txt` | `runs/signoff/bfe_tile_J_s15.txt` | `runs/signoff/*_C3.txt` | `runs/signoff/bfe_top_J_s15.txt` |

(a) `port_skew/func/SS/clk`: `u_h_in.h_ready` at 52.9 ps from the mean
clock arrival, 1 of 780 port registers. It has a clock tap of its own
behind 16 delay cells; at global route no port register stood more than
22.4 ps from the mean, and on the detailed route's extraction this one
stood +52.7 ps from it. No stage after global route reads the port
window on extracted parasitics. The port-window session of commit
`6495bd4` mends it (J2 below).
(b) 579 of them on `pt_in`, 2.0 a bit against 9.4 in C3; 554 on SRAM
inputs; the classes are in `runs/candidate_J_s15.rst` 4. Over the chip,
6,988 hold cells against 34,133 in release 1.0.1; the targets of 1.1 (at
most 1,096 a tile and 3,908 at the top) are met.

J's top also failed levels, on the pending row `bfe_top:levels`, which it
had outgrown (since taken out), and rebuilt and record were open on their
rows. Scan flush through both levels, the four-state reset check, layout
and register-file reports, and flat timing at SS and FF in both modes
(setup +15.1 ps at SS, hold +5.2 ps at FF) passed on J's databases in the
same run, which took 4 h 39 min
(`runs/candidate_J_s15.rst` 5). Against C3, J gives away margin on the
top's hold at SS and FF (1.7 and 1.5 ps, within the record check's band
of 20 ps), its clock-pin slew (+5.8 ps, within the 60 ps limit) and its
worst slew (+2.6 ps); the cause of each was not traced.

J2 is J's build folder taken through that session and the top's final
files, GDS and views (`make top-views top-gds`; every stage before was up
to date, and the tile's views came out equal again). The session made 4
LVT delay cells on `h_ready`'s own clock chain SLVT, same footprint, no
wire changed, and `signoff run signoff/bfe_top.toml --only
clocks,slack,electrical` then passed but for the pending row of the miss,
since taken out: port-register skew 38.9 / 22.8 / 17.7 ps at SS / TT / FF
(C3 44.8 / 32.0 / 24.0), setup and hold as J
(`runs/signoff/bfe_top_J2_clocks_s15.txt`). LVS, equiv, rtl, rebuilt
(against J2's committed views), structure, placement and lock passed in
a second run (`runs/signoff/bfe_top_J2_more_s15.txt`); DRC, power, IR,
routing, the function checks and record were not run on J2.

### Tile slew (session 14)

G's sign-off failed electrical on two pins over 320 ps at SS
(`runs/slew_s14.rst`): one on a wire beside a net that the touch-up had
routed again, one behind an OAI21x1 that has no stronger twin. Since
commit `5c1b288` the ECO's `repair_design` keeps a 5% slew margin, and
the touch-up reads slew again after its routing and makes the drivers of
pins over the limit stronger, at most twice. H and J, built with both,
read 303.2 ps at worst.

### Tile setup (session 13)

Candidate A's setup miss lies on the enables of the register file's 32
clock gates: each gate is clocked at the root of its branch, about 160 ps
before the registers that launch its enable, and the cells on the
enables from `ld_valid_q` were at their largest sizes, so the ECO's
sizing could not mend them (`runs/enable_lead_s13.rst`). Three changes
address it at the tree stage, where the room is made, and one mends a
flow error in port hold:

- `flow/scripts/enable_lead.tcl`: the 16 registers that launch paths
  into the register file within 40 ps of their limit are clocked 35 to
  55 ps early by new clock buffers on their parent buffer's input net,
  within 45 ps of the mean arrival for port registers (`ld_valid_q`) and
  with 60 ps kept on their own inputs.
- `flow/scripts/tile_cts.tcl`: the gated branch runs one buffer (25 ps)
  after the free branch, which the read paths pay from their 75 ps, and
  the tree and global-route stages repair setup to a 20 ps margin for the
  routing, which took 12 to 24 ps in A, D and F.
- `flow/scripts/port_hold.tcl`: with three corners loaded the SDC's
  reference register for port budgets is not the one that sign-off takes
  at each corner alone; in D it was clocked 14.8 ps later at FF, so the
  flow read +9.6 ps of hold on `cfg_threshold[12]` where sign-off read
  -4.3 ps. The touch-up now holds port inputs to sign-off's reference.

Builds D and E (commit `b05b7f6`, the lead alone) were equal in every
saved file from the tree stage to the views
(`runs/repeatability_s13/bfe_tile_checksums_D_E.txt`), which closes the
repeatability item of session 12. Tile builds of this session, setup at
SS in ps:

| Build | Commit | Change | Tree | Global route | Routed | After ECO | Touch-up | Sign-off |
|---|---|---|---|---|---|---|---|---|
| A | `ab74f7e` | session 12's flow | +0.3 | -14.3 | -26.6 | -15.1 | -15.7 | -15.7 |
| D | `b05b7f6` | enable lead | +1.2 | -5.0 | -28.5 | -14.5 | -6.0 | -6.0, hold -4.3 at FF (a) |
| E | `b05b7f6` | D again | equal to D in every file | | | | | |
| F | `0b7dd7e` | and gated lag, port hold | +0.5 | -1.7 | -18.9 | -8.2 | **+5.9** | see (b) |
| G | `c34a152` | and 20 ps margin | +20.1 | +4.5 | **+3.0** | +3.0 | **+13.0** | not run (c) |

(a) `signoff run signoff/bfe_tile.toml --only timing` on D: setup on
`ld_valid_q` to a gate's enable, and hold on 13 port inputs at FF, the
flow error that `port_hold.tcl` mends; clocks, electrical and sdc passed.
(b) F's touch-up read hold +10.4/+16.1/+8.8 ps at SS/TT/FF, 429 hold
cells (374 HB4xp67, 55 BUFx2) and 16 lead buffers; its sign-off is
described in `runs/enable_lead_s13.rst` 6.
(c) After its ECO, G read +3.0 ps of setup and -21.1 ps of hold, as F
did before its touch-up (-20.3 ps); its touch-up read +13.0 ps of setup
and +25.2/+15.2/+7.8 ps of hold at SS/TT/FF. G is the build of `main`'s
flow; the session ended before its final files, views and sign-off.

Release 1.0.1 carried 2,193 hold buffers in each tile and 7,817 in the top,
all BUFx2 (`runs/hold_account_s12.rst`). Since commit `d90c2fb` the flow
mends hold with the kit's delay cells HB1xp67 to HB4xp67 at the tree and
global-route stages, takes out hold buffers that the later estimates no
longer need before each hold repair at global route and in the ECO, and
orders the scan chains of both levels along the clock tree
(`runs/scan_reorder_s12.rst`). The tile's mirroring runs in a session of
its own. No RTL, limit, constraint or port budget changed, and no repair
step was dropped. The trials and candidate builds are recorded in
`runs/hold_recovery_s12.rst`.

The candidate builds of this work, against C3, are summarized below. A
(commit `ab74f7e`) and C (`1f078ac`, with a setup margin at global route
since taken out) are tiles. T (`1f078ac`) is the top, built on release
1.0.1's tile views because no new tile existed when it started. None of
them is a release build.

| Figure | C3 tile | A | C | C3 top | T |
|---|---|---|---|---|---|
| Hold cells (BUFx2 and HB4xp67) | 2,193 | 381 | 374 | 7,817 | 1,762 |
| Setup at SS | +3.6 ps | **-15.7 ps** | **-36.7 ps** | +60.1 ps | +42.1 ps |
| Hold at SS / TT / FF | +10.2 / +7.8 / +3.5 ps | +14.5 / +15.1 / +3.2 ps | +20.6 / +14.6 / +8.6 ps | +8.8 / +7.5 / +6.7 ps | +10.7 / +13.7 / +8.6 ps |
| Cell area | 8,317.2 um2 | 8,193.0 um2 | -- | 3,851.8 um2 | 3,453.0 um2 |
| Power (TT, workload) | 10.38 mW | 10.34 mW | -- | 165.1 mW | 39.2 mW without the tiles (a) |
| Port-register skew at SS | within 50 ps | 11.6 ps | -- | 44.8 ps | 44.9 ps |
| Clock-pin slew at TT | 48.7 ps | 43.8 ps | -- | 47.1 ps | 45.4 ps |
| Source | `runs/signoff/*_C3.txt` | sign-off run | flow logs | `runs/signoff/*_C3.txt` | sign-off run, ten checks |

A's figures are from `signoff run signoff/bfe_tile.toml` on its databases,
which passed every check but slack (the setup miss) and rebuilt (its views
differ from the committed ones of 1.0.1). The hold targets of release 1.1
(at most 1,096 in the tile and 3,908 in the top) are met in A and T, and
the tile's cell-area goal of 8,237 um2 in A. A's setup miss lies on the
register-file clock-gate enables launched by `ld_valid_q`, the paths that
held C3 to +3.6 ps. These paths move by 10 to 30 ps with each routing of
the tile: A's setup read -14.3 ps at global route, -26.6 ps routed and
-15.1 ps after the ECO's whole re-route. Build C repaired setup to a 15 ps
margin at global route (+12.2 ps there), but ended at -36.7 ps after the
ECO and touch-up, so that margin was taken out again. C's column comes
from the flow's touch-up log at SS, TT and FF, and it was not signed off.

T passed slack, clocks, power, placement, parasitics, corners and sdc in
`signoff run signoff/bfe_top.toml --only ...`. It failed electrical on one
pin, `scan_out[4]` at 328.8 ps against 320 ps at SS. The reordered pclk
chain ends 127 um from its port, and the touch-up's slew search looked the
port's net up by the port's name, which the chain-end nets do not carry.
With that fixed (`d56652c`), T's touch-up made the port buffer a BUFx6f,
and sign-off's electrical check then passed, with the worst slew 304.8 ps
at SS (`runs/signoff/bfe_top_T2_electrical_s12.txt`). It failed record on its cell area and on power (a), which
without the tiles' own runs counts the top's cells alone, and the goals
check could not read the report cycles, since the bench was not among the
checks run. Its routing, DRC, LVS, IR drop, function and logic checks were
not run.

## Release 1.0.1

Release 1.0.1 is commit `c6c8ff5` (tag `v1.0.1`). It changes no RTL,
limit or check against 1.0. It runs the cell mirroring of the top's
placement and tree in sessions of their own, clears the GDS dates,
commits the top's views of the repeatable build, makes the top's
sign-off wait for the tile's, and adds the test and the arguments for
the mutant survivors (`doc/verification.rst` 5).

Its databases are those of run C3: one `make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--release` at that commit, in a fresh clone with an empty
`build/` and the lock beside it, from 17:08 to 21:38 UTC on 2026-12-26
(4 h 29 min, status 0). The tile gave SIGNOFF PASS (29 checks) and the
top SIGNOFF PASS (31 checks), both with the release bars and with lock,
rebuilt and record comparing; scan flush through both levels, four-state
reset, layout, register file and flat timing at SS and FF in both modes
passed on the same databases (`runs/clean_signoff_C3.rst`). Every
database, netlist, DEF, GDS, SPEF (date apart) and view of both levels
is byte-identical to those of the earlier clean build C2
(`runs/repeatability_s11/`), and the tile's to C1's.

Wall time by stage in C3, in seconds (the top's flow ran beside the
tile's sign-off; the top's sign-off beside the reports):

| Stage | Tile | Top |
|---|---|---|
| Synthesis | 58 | 10 |
| Floorplan, grid, scan | 10 | 12 |
| Placement | 124 | 326 |
| Clock tree | 131 | 178 |
| Global route | 505 | 378 |
| Detailed route | 1,448 | 1,564 |
| ECO | 1,604 | 1,789 |
| Touch-up | 620 | 1,647 |
| Final files | 90 | 147 |
| GDS | 16 | 32 |
| Views | 100 | 80 |
| Sign-off (`--release`) | 1,275 | 4,741 |
| Reports (scan flush, reset, layout, register file, flat timing) | | 5,370 |

C2, the first clean build of 1.0.1 (`runs/clean_signoff_C2.rst`), passed
at both levels too, but in three make commands at two commits, since its
top's release run was killed for memory once and stopped by a session's
end once.

## Release 1.0

Release 1.0 is commit `3358cf8` (tag `v1.0`). Its databases are those of C1,
and `signoff run --release` on them gave SIGNOFF PASS (29 checks) for the
tile and SIGNOFF PASS (31 checks) for the top (`runs/signoff/bfe_tile_release_C1.txt`,
`runs/signoff/bfe_top_release_C1.txt`), with the committed views compared
by the rebuilt check. A clean build at its own commit does not give the
same top (see "Closed and open").

`make handoff` writes the hand-off views into `build/handoff`: for each
level the GDS, final netlist, DEF, SPEF, LEF, Liberty at SS, TT and FF, the
SDC of the functional and the scan shift mode written resolved, and the
pin list, named with their checksums in `build/handoff/MANIFEST`. The LEF
and Liberty views are committed in `views/` (the top's from C2B, byte-identical to C2's and C3's), and
the pin lists in `doc/pins/`. The notes for chip integration are in
`doc/integration.rst`, with C3's figures. GDS, netlists and SPEF stay out
of the repository.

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
- RTL at both levels, every bench run passing, full line and 99.7% branch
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
- Release 1.0 did not rebuild to its own sign-off. Built again from an
  empty `build/` at its own commit (`44d9a25`, the 1.0 commit plus the
  README line naming it), the tile passed and the top failed the rebuilt
  check alone: its Liberty views differed from the committed ones of C1 in
  841 to 853 entries (8.4 ps in the setup constraint of `apb_penable` at
  SS, for example), because its placement mirrored
  6,317 cells where C1's had mirrored 6,314 from the same input. The cause
  was `optimize_mirroring` run in the session in which `repair_design` had
  inserted buffers: from byte-equal databases it chose different edge cells
  in each run, while from a freshly read database it repeats. Since commit
  `5e38dd1` the top's placement and tree stages mirror in sessions of their
  own, and two builds of the top (C2 and C2B) were byte-identical from
  synthesis to views, GDS included once its dates are cleared
  (`runs/top_repeatability_s10.rst`). In C2, built from an empty
  `build/`, the top's rebuilt check passed against the committed views.
- Release 1.0.1 from one clean `make signoff SIGNOFF_FLAGS=--release` at
  its tagged commit (C3): SIGNOFF PASS at both levels with rebuilt and
  record passing, the project's reports passing, and both levels
  byte-identical to C2's build (`runs/clean_signoff_C3.rst`).
- Mutant survivors of 1.0: survivor 14 (negative saturation in writeback
  lane 3) is caught by a new special tone of the second sounding; the
  others have a proof or written arguments checked by `make survivors`
  (`doc/verification.rst` 5).
- Account of release 1.0.1's hold buffers by repaired path and inserting
  stage, from a rebuild of `c6c8ff5` equal to C3 file for file
  (`runs/hold_account_s12.rst`, `make hold-account`).
- The tile's repeatability in every saved file: builds D and E of commit
  `b05b7f6`, side by side at 8 threads from the same placed database,
  were equal from the tree stage to the GDS and views
  (`runs/repeatability_s13/bfe_tile_checksums_D_E.txt`).
- Hold-buffer recovery in the flow (release 1.1 in work): delay cells at
  the tree and global-route stages, recovery ahead of the hold repairs of
  global route and ECO, and chains ordered along the tree at both levels.
  The hold targets of 1.1 are met in candidates A (tile, 381 against at
  most 1,096) and T (top, 1,762 against at most 3,908), with every chain
  flushing on the reordered trees (`runs/hold_recovery_s12.rst`,
  `runs/scan_reorder_s12.rst`).

- The tile of release 1.1's flow signed off from an empty build on a new
  machine (candidate J, SIGNOFF PASS, 29 checks), equal to H and G from
  synthesis to the detailed route and to H's views byte for byte
  (`runs/repeatability_s15/`): 432 hold cells against 2,193 in C3,
  8,189.0 um2 against 8,317.2, setup +13.3 ps and hold +9.5 ps at FF.
- The tile's slew misses of G (`runs/slew_s14.rst`): ECO slew margin and
  a second slew pass in the touch-up; worst slew 303.2 ps in H and J.
- The tile of release 1.1's flow with the release bars: SIGNOFF PASS in
  the release run C4 (`80aedd7`), every saved file equal to J's, so the
  tile has come out the same from empty folders in J and C4, and through
  the detailed route in G and H (`runs/repeatability_s16/`).
- The top's record renewed from J2 (`80aedd7`), and `signoff/pending`
  emptied.
- Account of the recovery as a whole, class by class against C3
  (`runs/recovery_1_1.rst`).

Open:
- Release 1.1 is not made. In candidate J (`6593c30`,
  `runs/candidate_J_s15.rst`) the tile gave SIGNOFF PASS and the top
  failed one item of its clocks check, which the port-window session of
  `6495bd4` mends (J2). The release run C4 at `80aedd7` gave SIGNOFF PASS
  for the tile with the release bars, and did not reach the end of the
  top's sign-off within session 16 on a machine 1.4 to 2.0 times slower
  than in session 15. J2's top, whose files C4 repeats
  byte for byte, passed sign-off with the release bars (31 checks). One whole release run at the commit to
  be tagged remains; at session 15's pace it takes about 4 h 40 min.
- Against C3, the top reads hold at SS and FF 1.7 and 1.5 ps lower,
  clock-pin slew 5.8 ps higher (52.9 ps at TT against 60) and the worst
  slew 2.6 ps higher (317.4 ps at SS against 320). Their causes in J2 are
  in `runs/probes_s16/slew_trace.rst`; C3's databases were not on the
  machine, so the same pins in C3 were not read.
- The tile's power reads 10.40 mW against C3's 10.38 mW with 1,761 fewer
  hold cells; the cause was not traced.
- Two hold cells a bit remain on the tile's `ld_data` inputs (259 of the
  tile's 432). Clocking their registers one buffer early halved them at
  the tree stage, but the global route's hold repair put every second
  cell back, and two other placements of the lead buffer broke the clock
  slew limit (`runs/probes_s16/input_lead.rst`). A lead made at global
  route, on that stage's parasitics, was not tried.
- The tile's port-register skew is 42.5 ps at SS against 50 ps in J, on
  `ld_valid_q`, whose lead the enable-lead step sets (A: 11.6 ps); the
  enable lead keeps a port register within 45 ps of the mean at the tree
  stage.
- Candidate T is the top of the new flow on release 1.0.1's tile views, so
  its levels check was not run, and it is no release build.
- The global-route stage of session 12 gave a tile database that differed
  in 511 bytes in one run of four (`runs/tile_repeatability_s12.rst`); its
  cause was not found. It did not recur in builds D and E, which were
  equal in every file.
- Thin margins of release 1.0.1 (C3), all met: port-register skew 44.8 ps against 50 ps at SS,
  the worst slew 314.8 ps against 320 ps at SS, tile setup +3.6 ps and tile
  hold +3.5 ps at FF (an input path; the flat run's worst hold at FF is
  +6.7 ps).
- The port branch is balanced at the array's latency, with no step,
  instead of the plan's short early branch (R6 in `doc/design_review.rst`).
- Seven mutant survivors remain in sign-off's count. Survivor 25 is proved
  equivalent by arithmetic, five have written arguments checked by
  simulation (`make survivors`), and 27 changes only the tile's own outputs
  in a way the top never drives (`doc/verification.rst` 5). The tile has no
  bench of its own.
- The SRAM views are typical only, so SRAM path slack, the top's power and
  its static drop are estimates. ASAP7 has no LVS deck, so LVS traced the
  layout to the cells' pins, and the top's DRC ran on 792 of its 3,960
  windows, as sign-off draws them.
- The design has 2.3 times the placed cells of the specification's
  estimate of 396,000.
- `signoff/pending` is empty. Sign-off's record of the top holds J2's
  cell area, setup and hold (`80aedd7`) and C3's other figures, which J
  met within 2%.
- CI took 1,705 s at session 15's landing, over its aim of 20 minutes.
- The flow read port-input hold at FF up to 14.8 ps better than sign-off
  (D), because with three corners loaded the SDC's reference register
  differs from the one sign-off takes at each corner alone. The touch-up
  now holds port inputs to sign-off's reference (`flow/scripts/port_hold.tcl`);
  it has run on tiles D (trial), F, G, H and J, and on J's top (no cell
  needed on its 511 port register inputs).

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
| `make survivors` | the simulations behind the mutant survivors' arguments (`tests/survivors/run.sh`, about 5 minutes) |
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of one level |
| `make tile-gds tile-views` | the tile through clock tree, routing, ECO, touch-up and final files, and its hand-off views |
| `make top-gds top-views` | the top to GDS on the tile's views, and its hand-off views |
| `make scan-shift`, `make scan-shift-top` | scan flush through the tile's chains, and through both levels' final databases |
| `make check-floorplan`, `make xcheck` | floorplan and scan rules on the placed tile, four-state reset check |
| `make early` | `signoff run --early` on the placed tile and the synthesized top |
| `make ci` | test, mutants, early, check-floorplan and scan-shift; this is what `.ci/run` calls |
| `make signoff` | rebuilds both levels, runs `signoff` at both levels and the project's own reports (`signoff-tile`, `signoff-top`, `signoff-reports`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | the integration files, views, SDC, pin lists and manifest in `build/handoff` |
| `make report-layout report-regfile flat-timing` | the project's own layout, register file and flat timing reports |
| `make hold-account` | hold buffers of both levels by repaired path and inserting stage |
| `make pictures` | the unit pictures of both routed levels |

`build/` holds every result and is rebuilt from the committed files. A stage is
redone only when the content of its inputs changes. Runs repeat exactly at a
fixed `FLOW_THREADS` (8 for every recorded run): `scripts/stage_checksums.sh`
compares two build folders file by file.
