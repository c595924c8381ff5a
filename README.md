# Luverne-BFE

Luverne-BFE is the non-compressed V-matrix beamforming feedback engine of an
802.11n beamformee. It takes the 4x4 complex channel estimates of the 114 tones
of a 40 MHz sounding on a 128-bit valid/ready stream, computes the SVD of each
tone on an array of Jacobi CORDIC tiles, and streams the quantized V matrices
(Nb = 4, 5, 6 or 8) on a 64-bit report stream. Firmware reads the singular
values over APB. A 289-bit soft-bit bus passes through in two register stages.
The block is built in ASAP7 at 1.0 GHz, with OpenROAD-flow-scripts for
synthesis and the project's own Tcl stages after it.

![Routed top level of build N, equal in every file to the tops of runs C6 and C7, with its units, SRAMs and clock trunk](runs/bfe_top_units.png)

## Status

The signed-off design is **release 1.0.1** (tag `v1.0.1`, commit
`c6c8ff5`, RTL of commit `c0501ef`). One `make signoff
SIGNOFF_FLAGS=--release` at that commit, from an empty `build/` (run C3,
`runs/clean_signoff_C3.rst`), gave **SIGNOFF PASS** at both levels with
the release bars, and the project's own reports passed on the same
databases. Release 1.0.1 has none of the three reset mends below.

The branch `main` is **not signed off at the top**. Its RTL is that of
commit `ad3cbec`, with three changes at the top since `c0501ef`, all
stated in `doc/top.rst` 5.1: a command written while STATUS.CORE_RESET
reads 1 is dropped on the pclk side (`31ddfaa`), IRQ events are not
collected while `presetn` is seen on `clk` (`d48c087`), and the H_ERROR
of a beat accepted while `presetn` is seen on `clk` is not passed to the
event crossing, also when the beat waits out an abort (`ad3cbec`). The
tile's RTL did not change.

Its layout is run C7 (`runs/clean_signoff_C7.rst`), built at commit
`215980d`, whose flow inputs equal `398f2d6`'s, on a new machine from
two empty folders; every file of both levels equals run C6's
(`runs/repeatability_s24/`). The figures below and in
`doc/integration.rst` are C7's unless marked. C7 is not one `make
signoff` from an empty `build/`: the tile and its sign-off came from
`make signoff-tile SIGNOFF_FLAGS=--release`, and the top from `make -o
tile-views top-final` in a second empty folder on the committed tile
views, which equal the ones C7 built byte for byte; the top was then
moved into the tile's folder for `make top-gds top-views`, its sign-off
and the reports.

- Tile: **SIGNOFF PASS** with the release bars (29 checks, lock, rebuilt
  and record passing; `runs/signoff/bfe_tile_C7.txt`).
- Top: the whole `signoff run signoff/bfe_top.toml --release -j 8` on C7
  started at 10:13:32 UTC on 2027-01-01 and **had not ended** when the
  session landed, so it gave no verdict. By the landing it had passed
  26 checks, LVS among them, and failed none; DRC had run its deck on 467 of
  its 792 windows, and drc, routing, levels and record had not
  reported (`runs/signoff/bfe_top_C7_release_unfinished.txt`).
- The project's reports on C7's databases passed: scan flush through
  both levels, four-state reset, layout, register file, and flat timing
  at SS and FF in the functional and the shift mode
  (`runs/signoff/flat_*_C7.txt`).

## Targets and results

The table gives the targets, release 1.0.1 (run C3, signed off at both
levels) and `main` on run C7 (`runs/clean_signoff_C7.rst`). C7's tile
figures come from its sign-off with the release bars
(`runs/signoff/bfe_tile_C7.txt`). C7's top, equal in every file to C6's,
takes its figures from C6's two sign-off runs with `--only`
(`runs/signoff/bfe_top_C6_record.txt`,
`runs/signoff/bfe_top_C6_checks.txt`) and from the checks that passed in
C7's unfinished whole run. Sign-off's lines of C3 are in
`runs/signoff/bfe_tile_C3.txt` and `runs/signoff/bfe_top_C3.txt`, the flat
timing sessions in `runs/signoff/flat_*_C3.txt` and
`runs/signoff/flat_*_C7.txt`, and every run is recorded in
`runs/README.rst`.

| Target | Specification | Release 1.0.1 (C3) | `main` (C7) | Source |
|---|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, release bars) | **SIGNOFF PASS** (29 checks, release bars) | `signoff run signoff/bfe_tile.toml --release` |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (31 checks, release bars) | not ended: 26 checks pass in the whole run with the release bars (LVS among them), DRC, routing, levels and record had not reported at the landing | `signoff run signoff/bfe_top.toml --release` |
| Report time, sweep limit 4 | at most 14,000 cycles, on the final netlist | 8,094 cycles on the RTL and on both final netlists | 8,094 cycles on the RTL; gatesim on both final netlists passes 24 of 24 at each level | bench and gatesim `test=workload`, FIGURE report_cycles |
| Cycles per tone per tile | about 1,300 | 839 | 839 | bench FIGURE tone_cycles |
| Setup at 1.0 GHz | met at SS, 5% OCV, 30 ps | tile +3.6 ps, top +60.1 ps | tile +13.3 ps, top +22.4 ps | `signoff` slack |
| Hold | met at SS, TT and FF | tile +10.2/+7.8/+3.5 ps, top +8.8/+7.5/+6.7 ps | tile +25.2/+15.3/+9.5 ps, top +19.5/+16.5/+9.0 ps | `signoff` slack |
| Top port-register skew | 5% of the period | 44.8/32.0/24.0 ps at SS/TT/FF (limit 50 ps) | 41.3/29.3/26.2 ps | `signoff` clocks |
| Clock-pin slew | 60 ps at TT | tile 48.7 ps, top 47.1 ps | tile 49.1 ps, top 41.9 ps | `signoff` clocks |
| Slew | 320 ps (Liberty) | tile 312.1 ps, top 314.8 ps at SS | tile 303.2 ps, top 304.6 ps at SS | `signoff` electrical |
| Static drop | 1% tile, 2% top, of 3% a rail | tile 0.186%, top 1.456% | tile 0.226%, top 1.459% | `signoff` ir |
| DRC, LVS, routing | clean | pass (ASAP7: layout traced to cell pins) | tile pass; top LVS pass, top routing pass on C6 with `--only`, top DRC not ended | `signoff` drc, lvs, routing |
| Power | reported | top 165.1 mW with the tiles, tile 10.38 mW (TT, workload; SRAMs estimated) | top 163.9 mW with the tiles, tile 10.40 mW | `signoff` power |
| Hold cells | 1.1: at most 1,096 a tile, 3,908 top | 2,193 a tile, 7,817 top | 432 a tile, top not counted on C7 | `make hold-account` |
| Flat timing | met at SS and FF, both modes | pass: setup +5.2 ps and hold +8.8 ps at SS, hold +6.7 ps at FF (func); shift setup +320.2/+544.6 ps, hold as func | pass: setup +15.1 ps and hold +19.5 ps at SS, setup +214.4 ps and hold +9.0 ps at FF (func); shift setup +190.6/+435.9 ps, hold +19.5/+9.0 ps at SS/FF | `make flat-timing` |
| Register file | share and slack reported | 29.8% of tile cell area; read +75.4 ps, write +7.5 ps at SS alone; +77.0 and +9.1 ps at worst in the 12 instances (flat run on P16 with T25) | 30.0%; read +48.6 ps, write +14.4 ps at SS alone | `make report-regfile`, `runs/regfile_tiles_s9.rst` |
| Tile count | 12 to 16 | 12 | 12 | `doc/specification.rst` 8.1 |
| Placed cells | about 396,000 | 74,522 a tile and 25,410 at the top, 919,674 in total (2.3 times the estimate) | 72,687 a tile and 18,834 at the top, 891,078 in total (2.25 times the estimate) | `signoff` figures |
| Cell area | 1.1 goals: tile 8,237 um2, top 3,567 um2 | tile 8,317.2 um2, top 3,851.8 um2 | tile 8,189.0 um2, top 3,407.7 um2 | `signoff` goals |
| Outline | 1.1:1, 52% top, 50% tile | 654.912 x 596.160 um, tile 146.880 x 108.540 um | same | `doc/specification.rst` 8.2 |
| Channels between tiles | at most 12 um | 9.94 to 10.37 um | 9.94 to 10.37 um | `make report-layout` |
| Tile utilization, SLVT | 50% at start, at most 25% SLVT | 54.4% routed, 1.9% SLVT | 53.5% routed, 1.6% SLVT | `make report-layout` |
| Coverage | 90% lines and branches | 100% and 99.7% at both levels | 100% and 99.7% at both levels (top: C7's unfinished whole run) | `signoff` coverage |
| Mutants | 85% and 70% | top 96.7% and 85%, tile 93.3% and 95% (survivors in `doc/verification.rst` 5) | top 96.7% and 85%, tile 93.3% and 95%, the same survivors (top: C7's unfinished whole run) | `signoff` mutants |
| Four-state reset | no unknown control output | pass | pass (C7) | `make xcheck` |
| Scan shift | every chain flushes | 5 chains through all 12 tiles, pass on the final databases | pass on C7's final databases | `make scan-shift-top` |
| CI | within 20 minutes | **1,781 s** at session 16's landing (over the aim), in a fresh clone with an empty HOME | **2,010 s** at session 23's landing, over the aim | `.ci/run`, run by the landing |

## Release 1.1 in work

Release 1.1 recovers hold buffers in the flow and carries the three reset
mends of `doc/top.rst` 5.1. No limit, constraint or port budget changed for the
recovery. The flow now mends hold with the kit's delay cells at the tree
and global-route stages, takes back hold cells that later estimates no
longer need, orders both levels' chains along the built tree, and holds
the top's port registers within the port window on extracted parasitics.
Hold cells fell from 2,193 to 432 a tile and from 7,817 to 1,804 at the
top, 6,988 over the chip against 34,133 (`runs/recovery_1_1.rst`, with
the causes, fixes, trials and a table against C3).

| Run | Commit | What it gave | Record |
|---|---|---|---|
| J | `6593c30` | tile SIGNOFF PASS (29 checks); top failed one port register of clocks | `runs/candidate_J_s15.rst` |
| J2 | `f369a1a` | J's top through the port-window session: SIGNOFF PASS with the release bars (31 checks) | `runs/signoff/bfe_top_J2_release_s16.txt` |
| C4 | `80aedd7` | release run: tile SIGNOFF PASS with the release bars, top equal to J2's in all 27 files, reports passed; top sign-off stopped at the session's end | `runs/clean_signoff_C4.rst` |
| R5 | `31ddfaa` | release run stopped after the tile's placement, since the machine ran 2.1 to 2.8 times as long as in J | `runs/mend_K1.rst` |
| T26 | `31ddfaa` | tile flow from R5's placed database, equal to J in all 13 files through the detailed route; stopped in the ECO | `runs/repeatability_s17/` |
| K1 | `31ddfaa` | top of the mend on the committed tile views: routed, no DRC violation at the router, flow setup +35.1 ps and hold +10.0/+8.9/+6.0 ps at SS/TT/FF; LEF equal to J2's, Liberty views differ and are committed | `runs/mend_K1.rst` |
| M1 | `31ddfaa` | R5's tile and K1's top in one folder: tile SIGNOFF PASS with the release bars; the top's sign-off had passed 27 checks when session 18 ended, and its verdict was lost with the machine | `runs/signoff_M1.rst` |
| M2 | `d48c087` | both mends: tile from an empty folder, equal to C4 in all 26 files, SIGNOFF PASS with the release bars; top through the ECO (setup +55.5 ps), touch-up not ended at the landing | `runs/mend_M2.rst` |
| N | `10e1a9a` | M2's tile and the top of all three mends at `FLOW_THREADS=12`: routed with no violation; tile SIGNOFF PASS again with the release bars; N0 (first touch-up) failed sign-off's `electrical` on an unbuffered `rpt_ready`; N, with an input port buffer, passed placement, slack (setup +22.4 ps, hold +9.0 ps), electrical, levels and equiv, record renewed; no full top sign-off | `runs/mend_N.rst` |
| C6 | `398f2d6` | tile from `make signoff SIGNOFF_FLAGS=--release` in an empty folder: SIGNOFF PASS with the release bars, equal to M2 in all 26 files; top from an empty folder on the committed tile views, equal to N and C5 in all 27 files; record renewed (`76997ec`); 13 top checks pass with `--only`; scan flush, four-state reset, layout and register-file reports pass; no whole top sign-off | `runs/clean_signoff_C6.rst` |
| C7 | `215980d` | C6's flow inputs on a new machine: tile from `make signoff-tile SIGNOFF_FLAGS=--release` in an empty folder, SIGNOFF PASS with the release bars; top from an empty folder on the committed tile views; both levels equal to C6 in every file; scan flush, four-state reset, layout, register-file and all four flat timing reports pass; the whole top sign-off with the release bars passed 26 checks (LVS among them) and had not ended at the landing | `runs/clean_signoff_C7.rst` |

The RTL changes of `31ddfaa`, `d48c087` and `ad3cbec` touch the top only.
The locked testbench's `apb_reset` test raises twelve pairs of H_ERROR
events during `presetn`, and 24 pairs during a `presetn` of 4 pclk
cycles whose second beat waits out an abort and is checked after the
release. The first set failed on the RTL of `ded8497` and the second on
`d48c087`, and both pass on `ad3cbec`. A probe with real beats found no
H_ERROR of a beat accepted during `presetn` delivered on `ad3cbec`, and
every H_ERROR of beats accepted from 19.1 ns after the release delivered
(`runs/probes_s20/issue35/`).
The locked testbench's `core_reset` test writes twelve RESYNC commands
during `rst_n`, four of them behind a command still crossing. It failed
on the RTL of `c0501ef` (STATUS read 01, expected 02) and passes on
`31ddfaa`, with every other bench run, 100% line and 99.7% branch
coverage and the four-state reset check.

What remains for the release is a whole top sign-off with the release
bars on a top of this RTL, and one `make signoff SIGNOFF_FLAGS=--release`
from an empty `build/` at the commit to be tagged. On C7's machine, with
the tile's and the top's flows sharing the 15 cores, the tile took 2 h
57 min from an empty folder to its views and 42 min for its sign-off,
and the top 3 h 16 min to its final files. The top's whole sign-off at
`-j 8` had run 1 h 56 min by the landing, with DRC at 467 of 792
windows (`runs/clean_signoff_C7.rst` 2 and 5).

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
same top, because its placement mirrored cells differently in each run;
since commit `5e38dd1` the mirroring runs in a session of its own and the
top repeats (`runs/top_repeatability_s10.rst`).

`make handoff` writes the hand-off views into `build/handoff`: for each
level the GDS, final netlist, DEF, SPEF, LEF, Liberty at SS, TT and FF, the
SDC of the functional and the scan shift mode written resolved, and the
pin list, named with their checksums in `build/handoff/MANIFEST`. The LEF
and Liberty views of `main` are committed in `views/` (the tile's from J and C4, the top's from N; C6 and C7 built all eight byte for byte the same), and
the pin lists in `doc/pins/`. The notes for chip integration are in
`doc/integration.rst`, with C7's figures. GDS, netlists and SPEF stay out
of the repository.

## RTL freeze

Release 1.0.1 and the runs J, J2 and C4 were built from the RTL of commit
`c0501ef`. `main` differs from it in `rtl/top/bfe_apb_regs.v` since
commit `31ddfaa` (the CORE_RESET command mend) and in `bfe_cdc.v`,
`bfe_reset_ctrl.v` and `bfe_top.v` of `rtl/top` since commit `d48c087`
(the IRQ event mend), and in `bfe_h_in.v` and `bfe_top.v` since commit
`ad3cbec` (the H_ERROR mark of a beat). The tile count is 12, the
pass-through latency is two `clk` cycles (`doc/interface.rst` 2.5, given
to both neighbours in `doc/integration.rst`), and the outline is the one
derived in `doc/specification.rst` 8.2 from the measured cell areas at 52%
top and 50% tile utilization.

## Closed and open

Closed:
- Specification, interface datasheet, integration notes and review table
  (`doc/`), bit-accurate reference model and its cases (`model/`,
  `tests/cases/`).
- RTL at both levels, every bench run passing, full line and 99.7% branch
  coverage, four-state reset check, and the report budget asserted by the
  workload run on the RTL and on both final netlists of C3
  (`doc/verification.rst` 9), seen failing on a lowered budget
  (`scripts/budget_probe.sh`).
- Release 1.0.1 from one clean `make signoff SIGNOFF_FLAGS=--release` at
  its tagged commit (C3): SIGNOFF PASS at both levels, the project's
  reports passing, and both levels byte-identical to the earlier build C2
  (`runs/clean_signoff_C3.rst`, `runs/repeatability_s11/`). The top's
  placement repeats since commit `5e38dd1` (`runs/top_repeatability_s10.rst`).
- Hand-off views of both levels, one corner a session, committed under
  `views/` and compared by sign-off's rebuilt check; resolved SDC files,
  pin lists and a manifest (`make handoff`, `runs/handoff_views.rst`).
- The hold targets of release 1.1, at most 1,096 cells a tile and 3,908
  at the top: 432 and 1,804 in J, J2 and C4, with the tile's and top's
  cell-area goals met (`runs/recovery_1_1.rst`).
- The tile of 1.1's flow with the release bars: SIGNOFF PASS in C4, every
  saved file equal to J's. The tile came out the same from empty folders
  on three machines (J, C4, and T26 through the detailed route).
- The top of 1.1's flow on the RTL of `c0501ef`: SIGNOFF PASS with the
  release bars on J2, whose files C4 repeats byte for byte.
- The CORE_RESET command mend (`31ddfaa`): the locked `core_reset` test
  passes on it and fails without it, and `doc/top.rst` 5.1 states the rule
  once. The reset comments of the SDC and of flat timing say what
  `bfe_reset_sync` does.
- The IRQ event mend (`d48c087`): the locked `apb_reset` test passes on
  it and fails without it, and `doc/top.rst` 5.1 and `doc/interface.rst`
  6.2 give the window after the release of `presetn` (10 ns).
- The H_ERROR mark of a beat (`ad3cbec`): the locked `apb_reset` test's
  pairs in a `presetn` of 4 pclk cycles pass on it and fail without it,
  and `doc/top.rst` 5.1 states the mechanism. The top's mutants on it
  pass with the same four survivors as C3
  (`runs/signoff/bfe_top_mutants_s20.txt`).
- The tile of `main`: SIGNOFF PASS with the release bars on M2, C6 and
  C7 (C6 and C7 built from empty folders), equal to C4 and M2 in every
  file.
- The project's reports on C7's databases: scan flush through both
  levels, four-state reset, layout, register file and flat timing at SS
  and FF in both modes (`runs/clean_signoff_C7.rst` 6).
- Crossing latencies, wait states and reset windows of the interface,
  measured by a probe over 50 pclk phases (`runs/probes_s17/issue28/`).
- Ignored commands at the ports of `bfe_top` (`make cmd-check`, part of
  `make test` and CI): CMD.SV_RELEASE in the drop state, CMD.RESYNC while
  firmware owns the store and a CMD write with no bit set change nothing on
  the RTL, and a copy with a one-line fault at line 157 of
  `rtl/top/bfe_apb_regs.v` fails (`doc/verification.rst` 8.1).

Open:
- Release 1.1 is not made. One `make signoff SIGNOFF_FLAGS=--release`
  from an empty `build/` at the commit to be tagged remains.
- The top of `main` is not signed off (layout item of the three reset
  mends). The last signed-off layout is release 1.0.1 (`c6c8ff5`, RTL of
  `c0501ef`, none of the mends). The whole `signoff run
  signoff/bfe_top.toml --release -j 8` on C7's top (equal to C6's in
  every file) started at 10:13:32 UTC and had not ended at the landing:
  26 checks had passed (lock, rebuilt, size, structure, design, equiv,
  bench, coverage, gatesim, rtl, mutants, grid, placement, lvs,
  crossings, parasitics, electrical, corners, slack, macros, power, ir,
  clocks, constrained, exceptions, sdc), none had failed, and drc,
  routing, levels and record had not reported; DRC had run its deck on
  467 of its 792 windows (`runs/clean_signoff_C7.rst` 5). The record
  check has therefore not yet run against the record of `76997ec`, and
  the second item that failed in the N rebuild's run is still not
  known. On C7's machine the flows, the tile's sign-off and the top's
  sign-off up to the landing took 5 h 35 min together, and the top's
  sign-off had not ended (`runs/clean_signoff_C7.rst` 2).
- C7 is not one `make signoff` from an empty `build/`: its top was built
  in a second folder beside the tile's run, on the committed tile views,
  and moved into the tile's folder for its GDS, views, checks and
  reports (`runs/clean_signoff_C7.rst` 1). The databases are kept
  outside the repository, in a build folder under `/var/cache` on the
  machine of that run; `make signoff SIGNOFF_FLAGS=--release` from an
  empty `build/` at `215980d` or later rebuilds them.
- The top's hold cells were not counted on C6 or C7 (`make
  hold-account`).
- M2's top stopped in its second slew round of the touch-up for 2 h
  40 min. Each slew pass now runs in a session of its own; the command
  that held M2's session was not found, since the same steps in new
  sessions took about a minute. N needed no slew pass, so a pass after
  routing has run only on M2's database with nothing to strengthen.
- The probe's second case (a beat after one that ended the drop state
  during an abort) kept IRQ_STATUS clear on `d48c087` as well, so it does
  not show that fault at IRQ_STATUS (`runs/probes_s20/issue35/`).
- M1's top (`31ddfaa`) passed 27 sign-off checks before session 18
  ended, and its verdict was not saved (`runs/signoff_M1.rst`).
- Against C3, the top reads hold at SS and FF lower, clock-pin slew
  higher and the worst slew higher, all within their limits. Their causes
  in J2 are in `runs/probes_s16/slew_trace.rst`; C3's databases were not
  on the machine, so the same pins in C3 were not read.
- The tile's power reads 10.40 mW against C3's 10.38 mW with 1,761 fewer
  hold cells; the cause was not traced.
- Two hold cells a bit remain on the tile's `ld_data` inputs (259 of the
  tile's 432). A lead buffer at the tree stage halved them there, but the
  global route's repair put them back (`runs/probes_s16/input_lead.rst`).
  A lead made at global route was not tried.
- The tile's port-register skew is 42.5 ps at SS against 50 ps, on
  `ld_valid_q`, whose lead the enable-lead step sets.
- The global-route stage of session 12 gave a tile database that differed
  in 511 bytes in one run of four (`runs/tile_repeatability_s12.rst`); its
  cause was not found, and it has not recurred since.
- The port branch is balanced at the array's latency, with no step,
  instead of the plan's short early branch (R6 in `doc/design_review.rst`).
- Seven mutant survivors remain in sign-off's count. Survivor 25 is proved
  equivalent by arithmetic, five have written arguments checked by
  simulation (`make survivors`), and 27 changes only the tile's own outputs
  in a way the top never drives (`doc/verification.rst` 5). The tile has no
  bench of its own.
- A write to CMD in the pclk cycle in which an earlier command is taken is
  not forced by any test, so the `cmd_taken` term of that write is not
  checked on its own (`doc/verification.rst` 8.1).
- The testbench's window for a core event (8 pclk) is shorter than the
  46 ns that the interface allows for back-to-back events, and no run
  raises two events that close (`doc/verification.rst` 7).
- The SRAM views are typical only, so SRAM path slack, the top's power and
  its static drop are estimates. ASAP7 has no LVS deck, so LVS traced the
  layout to the cells' pins, and the top's DRC ran on 792 of its 3,960
  windows, as sign-off draws them.
- The design has 2.3 times the placed cells of the specification's
  estimate of 396,000.
- CI took 2,010 s at session 23's landing, over its aim of 20 minutes.

## Tools

The project needs the installed `signoff` command (its verdict SIGNOFF PASS is
the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout with its Python module (`$PYTHON_EXE`), Yosys, Verilator 5,
Icarus Verilog and Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | model self-check, four-state reset check, command check, then `signoff run --only lock,design,bench` at both levels (with coverage at the top) |
| `make cmd-check` | ignored commands at the ports of `bfe_top`, on the RTL and on a copy with a one-line fault of the command register (`tests/cmd/run.sh`, about 30 s) |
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
fixed thread count: the tile's stages run at `FLOW_THREADS` (8) and the top's
at `TOP_THREADS` (12, since commit `64b5025`; the tops before N ran at 8).
`scripts/stage_checksums.sh` compares two build folders file by file.
