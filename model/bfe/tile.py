# ----------------------------------------------------------------------------
#  tile.py   Bit-accurate model of one bfe_tile
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from . import fixed
from .fixed import ROTATE, VECTOR, cordic, gain, to_q15
from .program import (ROUNDS, IDENTITY, SV_OPS, VEC1, VEC2, ROTC, ROTR, TVEC,
                      TROT, ROUND_PROGRAM, elements)

ONE = 0x7FFF


def clamp_sweeps(sweeps):
    return min(max(sweeps, 1), 6)


# ----------------------------------------------------------------------------
#  Load and normalization
# ----------------------------------------------------------------------------

def normalize_shift(h):
    """Shift s with max component * 2^s in [2048, 4096), 0 for an all-zero tone."""
    combined = 0
    for row in h:
        for re, im in row:
            combined |= abs(re) | abs(im)
    if combined == 0:
        return 0
    return 12 - combined.bit_length()


def scale(value, shift):
    return value << shift if shift >= 0 else value >> -shift


# ----------------------------------------------------------------------------
#  Operations
# ----------------------------------------------------------------------------

@dataclass
class TileState:
    rf: list                 # 32 entries of [re, im]
    angles: dict
    shift: int = 0


def angle_of(state, term):
    x, w, y = term
    value = 0
    if x:
        value += state.angles[x]
    if w:
        value += state.angles[w]
    if y:
        value -= state.angles[y]
    return fixed.wrap(value)


def execute(state, op, roles):
    rf = state.rf
    cells = elements(op, roles)
    if op.kind == VEC1:
        e = rf[cells[0]]
        x, _, angle = cordic(VECTOR, e[0] << 1, e[1] << 1, 0)
        rf[cells[0]] = [to_q15(gain(x)), 0]
        if op.angle_out:
            state.angles[op.angle_out[0]] = angle
    elif op.kind == VEC2:
        x, _, angle = cordic(VECTOR, rf[cells[0]][0] << 1, rf[cells[1]][0] << 1, 0)
        rf[cells[0]] = [to_q15(gain(x)), 0]
        rf[cells[1]] = [0, 0]
        state.angles[op.angle_out[0]] = angle
    elif op.kind == ROTC:
        e = rf[cells[0]]
        x, y, _ = cordic(ROTATE, e[0] << 1, e[1] << 1, angle_of(state, op.z0))
        rf[cells[0]] = [to_q15(gain(x)), to_q15(gain(y))]
    elif op.kind == ROTR:
        h = op.half
        x, y, _ = cordic(ROTATE, rf[cells[0]][h] << 1, rf[cells[1]][h] << 1,
                         angle_of(state, op.z0))
        rf[cells[0]][h] = to_q15(gain(x))
        rf[cells[1]][h] = to_q15(gain(y))
    elif op.kind == TVEC:
        a, b, c, d = (rf[e][0] for e in cells)
        x0, _, psi_diff = cordic(VECTOR, a + d, b - c, 0)
        x1, _, psi_sum = cordic(VECTOR, a - d, b + c, 0)
        r0, r1 = gain(x0), gain(x1)
        rf[cells[0]] = [to_q15(r0 + r1), 0]
        rf[cells[1]] = [0, 0]
        rf[cells[2]] = [0, 0]
        rf[cells[3]] = [to_q15(r0 - r1), 0]
        theta_l, theta_r = fixed.angle_halves(psi_diff, psi_sum)
        state.angles[op.angle_out[0]] = theta_l
        state.angles[op.angle_out[1]] = theta_r
    elif op.kind == TROT:
        h = op.half
        a, b, c, d = (rf[e][h] for e in cells)
        p1, p2, _ = cordic(ROTATE, a + d, b - c, angle_of(state, op.z0))
        q1, q2, _ = cordic(ROTATE, a - d, b + c, angle_of(state, op.z1))
        p1, p2, q1, q2 = gain(p1), gain(p2), gain(q1), gain(q2)
        rf[cells[0]][h] = to_q15(p1 + q1)
        rf[cells[1]][h] = to_q15(p2 + q2)
        rf[cells[2]][h] = to_q15(q2 - p2)
        rf[cells[3]][h] = to_q15(p1 - q1)
    else:
        raise ValueError(op.kind)


# ----------------------------------------------------------------------------
#  Off-diagonal test, singular values, sort, drain packet
# ----------------------------------------------------------------------------

OFF_DIAGONAL = [4 * i + j for i in range(4) for j in range(4) if i != j]


def off_diagonal_max(rf):
    return max(max(abs(rf[e][0]), abs(rf[e][1])) for e in OFF_DIAGONAL)


def sort_order(sigma):
    """Indices by descending sigma, equal values in index order."""
    rank = []
    for i in range(4):
        rank.append(sum(1 for j in range(4) if sigma[j] > sigma[i] or (sigma[j] == sigma[i] and j < i)))
    order = [0] * 4
    for i in range(4):
        order[rank[i]] = i
    return order


def sigma_h(sigma, shift):
    """Q1.15 magnitude of the normalized matrix to unsigned Q3.13 in H's scale."""
    amount = shift + 2
    if amount > 0:
        value = (sigma + (1 << (amount - 1))) >> amount
    else:
        value = sigma << -amount
    return min(value, 0xFFFF)


def pack(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


@dataclass
class ToneResult:
    packet: list        # 18 words of 32 bits
    sweeps_run: int
    shift: int
    order: list
    sigma_norm: list
    v: list             # 4x4 of (re, im), columns in sorted order
    sigma: list         # sorted, Q3.13
    trace: dict


def run_tone(h, sweeps=4, threshold=0, keep_trace=False):
    """h is 4x4 of (re, im) Q1.15 integers.  Returns a ToneResult."""
    sweeps = clamp_sweeps(sweeps)
    shift = normalize_shift(h)
    rf = [[0, 0] for _ in range(32)]
    for i in range(4):
        for j in range(4):
            rf[4 * i + j] = [scale(h[i][j][0], shift), scale(h[i][j][1], shift)]
        rf[16 + 5 * i] = [ONE, 0]
    state = TileState(rf=rf, angles={}, shift=shift)
    trace = {"offdiag": []}
    sweeps_run = 0
    for sweep in range(sweeps):
        for roles in ROUNDS:
            for op in ROUND_PROGRAM:
                execute(state, op, roles)
        sweeps_run += 1
        if sweep + 1 < sweeps:
            biggest = off_diagonal_max(rf)
            trace["offdiag"].append(biggest)
            if biggest < threshold:
                break
    if keep_trace:
        trace["a_final"] = [list(e) for e in rf[:16]]
    for op in SV_OPS:
        execute(state, op, IDENTITY)
    sigma_norm = [rf[5 * i][0] for i in range(4)]
    order = sort_order(sigma_norm)
    v = [[tuple(rf[16 + 4 * m + order[n]]) for n in range(4)] for m in range(4)]
    sigma = [sigma_h(sigma_norm[order[n]], shift) for n in range(4)]
    packet = [pack(*v[m][n]) for m in range(4) for n in range(4)]
    packet.append((sigma[1] << 16) | sigma[0])
    packet.append((sigma[3] << 16) | sigma[2])
    return ToneResult(packet, sweeps_run, shift, order, sigma_norm, v, sigma, trace)
