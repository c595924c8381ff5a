#!/usr/bin/env python3
# ----------------------------------------------------------------------------
#  bfe_model.py   Bit-accurate Luverne-BFE model and case generator
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bfe import accuracy, cases, fixed, program, tile, timing, top  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CYCLE_LIMIT = 1300

# accuracy limits of --check, at sweep limit 4 on 300 random channels
SIGMA_NORM_LSB_MAX = 40.0
V_DIAGONAL_MAX = 2e-3
V_OFFDIAGONAL_RMS_MAX = 1e-2


# ----------------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------------

def print_schedule():
    print("Round schedule (steady state, issue cycle relative to the round's first issue)")
    print(f"  {'cycle':>5}  {'step':<4} {'operation':<6} {'elements':<22} {'angle':<14}")
    for cycle, op in timing.round_listing():
        where = describe(op)
        terms = [t for t in (op.z0, op.z1) if t]
        angle = " ".join(program_angle(t) for t in terms) or "-> " + ",".join(op.angle_out)
        print(f"  {cycle:>5}  {op.phase:<4} {op.kind:<6} {where:<22} {angle:<14}")
    print()
    print_cycles()


def describe(op):
    """Elements of an operation, e.g. A[p,q] or A[pq,rs].re."""
    r1, r2 = map(str, op.rows)
    c1, c2 = op.cols
    if op.kind in ("tvec", "trot"):
        text = f"{op.matrix}[{r1}{r2},{c1}{c2}]"
    elif op.kind in ("vec2", "rotr"):
        text = f"{op.matrix}[{r1},{c1}] {op.matrix}[{r2},{c2}]"
    else:
        text = f"{op.matrix}[{r1},{c1}]"
    if op.kind in ("rotr", "trot"):
        text += ".im" if op.half else ".re"
    return text


def program_angle(term):
    x, w, y = term
    return (x or "0") + (f"+{w}" if w else "") + (f"-{y}" if y else "")


def print_cycles():
    print("Cycles per tone (back-to-back load beats, grant two cycles after dr_req)")
    print(f"  {'sweeps':>6}  {'to dr_req':>9}  {'to busy low':>11}")
    for sweeps in range(1, 7):
        print(f"  {sweeps:>6}  {timing.tone_cycles(sweeps, sweeps):>9}"
              f"  {timing.tone_period(sweeps, sweeps):>11}")
    seq, _ = timing.tone_schedule(4, 4)
    starts = [seq.issued[k * len(program.ROUND_PROGRAM)][0] for k in range(12)]
    print(f"  round period at sweep limit 4: {(starts[-1] - starts[0]) / 11:.1f} cycles")


def print_accuracy(count=300, seed=1):
    tones = accuracy.random_channels(count, seed)
    print(f"Accuracy against numpy SVD, {count} random channels (seed {seed})")
    print(f"  {'sweeps':>6} {'sigma rms':>10} {'sigma max':>10} {'out max':>8}"
          f" {'1-|d| max':>10} {'off rms':>8} {'off max':>8} {'skipped':>7}")
    for sweeps in (1, 2, 3, 4, 6):
        s = accuracy.statistics(tones, sweeps)
        print(f"  {sweeps:>6} {s['sigma_norm_lsb_rms']:>10.2f} {s['sigma_norm_lsb_max']:>10.2f}"
              f" {s['sigma_out_lsb_max']:>8.0f} {s['v_diagonal_max']:>10.2e}"
              f" {s['v_offdiagonal_rms']:>8.4f} {s['v_offdiagonal_max']:>8.4f}"
              f" {s['columns_skipped']:>7}")
    print("  sigma in LSBs of the normalized Q1.15 matrix, 'out' in LSBs of the Q3.13 output")
    print()
    print("Special tones of the workload sounding, sweep limit 4")
    tones = cases.sounding("workload")
    for index, kind in cases.SPECIAL.items():
        result = tile.run_tone(tones[index], 4, 0, keep_trace=True)
        off = tile.off_diagonal_max([list(e) for e in result.trace["a_final"]] + [[0, 0]] * 16)
        sigma, _, columns = accuracy.compare(tones[index], result)
        print(f"  tone {index:>3} {kind:<20} shift {result.shift:>3}  off-diagonal {off:>3}"
              f"  sigma err {max(sigma):7.2f} LSB  columns checked {len(columns)}")


# ----------------------------------------------------------------------------
#  Self-check
# ----------------------------------------------------------------------------

def rom_entries():
    """The program as bfe_program_rom.v spells it, one tuple per entry."""
    entries = []
    ops = program.ROUND_PROGRAM + program.SV_OPS
    for k, op in enumerate(ops):
        first = k in (0, len(program.ROUND_PROGRAM))
        pair = not first and program.pairs_with_previous(ops[k - 1], op)
        rows = [f"ROW{r}" if op.matrix == "V" else r.upper() for r in op.rows]
        terms = [(t.upper() if t else "NONE") for t in (op.z0 or (None, None, None))]
        entries.append((op.kind.upper(), "MAT_" + op.matrix, *rows, *[c.upper() for c in op.cols],
                        "IM" if op.half else "RE", *terms,
                        op.angle_out[0].upper() if op.angle_out else "NONE",
                        "PAIR" if pair else "SOLO"))
    return entries


def rom_mismatches(path):
    import re
    found = {}
    pattern = re.compile(r"7'd(\d+)\s*:\s*entry\s*=\s*\{([^}]*)\}")
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            found[int(match.group(1))] = tuple(f.strip() for f in match.group(2).split(","))
    expected = rom_entries()
    problems = [f"entry {k}" for k, e in enumerate(expected) if found.get(k) != e]
    if len(found) != len(expected):
        problems.append(f"{len(found)} entries in the file")
    return problems


def check(directory):
    failures = []

    def expect(condition, text):
        print(("  pass  " if condition else "  FAIL  ") + text)
        if not condition:
            failures.append(text)

    print("Arithmetic")
    expect(fixed.GAIN == 39797, f"gain constant {fixed.GAIN} is 39797")
    x, y, z = fixed.cordic(fixed.VECTOR, 40000, 30000, 0)
    expect(abs(fixed.gain(x) - 50000) <= 2 and abs(z + 26844) <= 8,
           f"vectoring (40000, 30000) gives {fixed.gain(x)}, angle {z}")
    x, y, _ = fixed.cordic(fixed.ROTATE, 40000, 0, 1 << 16)
    expect(abs(fixed.gain(x)) <= 6 and abs(fixed.gain(y) - 40000) <= 2,
           f"rotation of (40000, 0) by 90 degrees gives ({fixed.gain(x)}, {fixed.gain(y)})")
    quantized = [top.quantize(v, 4) for v in (32767, -32768, 2048, 2047, -2048, -2047)]
    expect(quantized == [7, -7, 1, 0, -1, 0], f"4-bit quantizer {quantized}")
    quantized = [top.quantize(v, 8) for v in (128, 127, -128, 32767, -32768, 16384)]
    expect(quantized == [1, 0, -1, 127, -127, 64], f"8-bit quantizer {quantized}")
    packet = [0x0000_7FFF] + [0x8000_1000] + [0] * 16
    beats = top.report_beats([packet] + [[0] * 18] * 113, 4)
    expect(beats[0] == 0x0000_0000_0000_9107 and len(beats) == 228,
           f"report packing of one tone, first beat {beats[0]:016x}")
    expect(tile.sigma_h(32767, -4) == 0xFFFF and tile.sigma_h(32767, 0) == 8192
           and tile.sigma_h(3, 0) == 1, "singular-value scaling and saturation")
    expect(tile.sort_order([5, 9, 9, 1]) == [1, 2, 0, 3], "stable descending sort")

    print("Schedule")
    expect(timing.derive_order() == program.ROUND_PROGRAM,
           "issue order table equals the list schedule")
    cycles = timing.tone_cycles(4, 4)
    expect(timing.tone_period(4, 4) <= CYCLE_LIMIT,
           f"tone at sweep limit 4 takes {timing.tone_period(4, 4)} cycles "
           f"({cycles} to dr_req), limit {CYCLE_LIMIT}")

    rom = os.path.join(REPOSITORY, "rtl", "tile", "bfe_program_rom.v")
    mismatches = rom_mismatches(rom) if os.path.exists(rom) else ["file missing"]
    expect(not mismatches, f"bfe_program_rom.v holds the same 74 entries ({'; '.join(mismatches[:3]) or 'no difference'})")

    print("Accuracy")
    stats = accuracy.statistics(accuracy.random_channels(300, 1), 4)
    expect(stats["sigma_norm_lsb_max"] <= SIGMA_NORM_LSB_MAX,
           f"singular values within {stats['sigma_norm_lsb_max']:.1f} LSB (limit {SIGMA_NORM_LSB_MAX})")
    expect(stats["v_diagonal_max"] <= V_DIAGONAL_MAX,
           f"V columns match within 1-|d| = {stats['v_diagonal_max']:.2e} (limit {V_DIAGONAL_MAX})")
    expect(stats["v_offdiagonal_rms"] <= V_OFFDIAGONAL_RMS_MAX,
           f"V cross terms rms {stats['v_offdiagonal_rms']:.4f} (limit {V_OFFDIAGONAL_RMS_MAX})")
    tones = cases.sounding("workload")
    for kind in ("invariant_block", "invariant_mixed"):
        index = [i for i, k in cases.SPECIAL.items() if k == kind][0]
        result = tile.run_tone(tones[index], 4, 0, keep_trace=True)
        off = tile.off_diagonal_max([list(e) for e in result.trace["a_final"]] + [[0, 0]] * 16)
        sigma, _, columns = accuracy.compare(tones[index], result)
        good = off <= 4 and max(sigma) <= SIGMA_NORM_LSB_MAX and len(columns) == 4 \
            and all(d < V_DIAGONAL_MAX for d, _ in columns)
        expect(good, f"{kind} diagonalized: off-diagonal {off} LSB, sigma error {max(sigma):.1f} LSB")

    print(f"Case files in {directory}")
    fixed.overflow_count = 0
    for name in cases.CONFIGS:
        files, _, _ = cases.expected_files(name)
        for file_name, lines in files.items():
            path = os.path.join(directory, name, file_name)
            if not os.path.exists(path):
                expect(False, f"{name}/{file_name} exists")
                continue
            found = cases.read_case_file(path)
            expect(found == lines, f"{name}/{file_name} matches the model ({len(lines)} lines)")
    expect(fixed.overflow_count == 0, f"no datapath overflow ({fixed.overflow_count})")

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failure(s)")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
#  Tile packets for unit-level benches
# ----------------------------------------------------------------------------

def write_packets(directory, name, sweeps, threshold):
    """Drain words (one per line) and dr_req cycles (one per tone) as hex."""
    os.makedirs(directory, exist_ok=True)
    tones = cases.sounding(name)
    stem = os.path.join(directory, f"{name}_sw{sweeps}_th{threshold}")
    with open(stem + ".packets.hex", "w") as words, open(stem + ".cycles.hex", "w") as cycles:
        for h in tones:
            result = tile.run_tone(h, sweeps, threshold)
            for word in result.packet:
                words.write(f"{word:08x}\n")
            cycles.write(f"{timing.tone_cycles(result.sweeps_run, tile.clamp_sweeps(sweeps)):08x}\n")
    print(f"wrote {stem}.packets.hex and .cycles.hex")


def main():
    parser = argparse.ArgumentParser(description="Luverne-BFE reference model")
    parser.add_argument("--cases", metavar="DIR", help="write the case files into DIR")
    parser.add_argument("--check", action="store_true", help="self-check, non-zero exit on failure")
    parser.add_argument("--against", metavar="DIR", default=os.path.join(REPOSITORY, "tests", "cases"),
                        help="case directory that --check compares (default tests/cases)")
    parser.add_argument("--schedule", action="store_true", help="print the round schedule")
    parser.add_argument("--accuracy", action="store_true", help="print accuracy statistics")
    parser.add_argument("--packets", metavar="DIR", help="write tile drain packets into DIR")
    parser.add_argument("--sweeps", type=int, default=4)
    parser.add_argument("--threshold", type=int, default=0)
    parser.add_argument("--sounding", default="workload")
    args = parser.parse_args()

    if args.cases:
        cases.write_cases(args.cases)
        print(f"wrote {args.cases}")
    if args.packets:
        write_packets(args.packets, args.sounding, args.sweeps, args.threshold)
    if args.schedule:
        print_schedule()
    if args.accuracy:
        print_accuracy()
    if args.check:
        return check(args.against)
    if not (args.cases or args.packets or args.schedule or args.accuracy):
        print_cycles()
        print()
        print_accuracy()
    return 0


if __name__ == "__main__":
    sys.exit(main())
