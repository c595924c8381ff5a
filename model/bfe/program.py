# ----------------------------------------------------------------------------
#  program.py   Micro-operation program of one Jacobi round
# ----------------------------------------------------------------------------
"""One round rotates two disjoint pairs, (p, q) and (r, s).

Every operation names a 2x2 block of A or V through row and column roles.
Single-slot operations use e1 = (row1, col1) and e2 = (row2, col2); the
tandem operations use both CORDIC units on a = (row1, col1), b = (row1, col2),
c = (row2, col1), d = (row2, col2).
"""

from dataclasses import dataclass

# pair roles of the three rounds of a sweep, 0-based (p, q, r, s)
ROUNDS = [(0, 1, 2, 3), (0, 2, 1, 3), (0, 3, 1, 2)]
IDENTITY = (0, 1, 2, 3)

VEC1, VEC2, ROTC, ROTR, TVEC, TROT = "vec1", "vec2", "rotc", "rotr", "tvec", "trot"
TANDEM = (TVEC, TROT)


@dataclass(frozen=True)
class Op:
    kind: str
    matrix: str            # "A" or "V"
    rows: tuple            # roles for A, literal rows for V
    cols: tuple            # roles
    half: int = 0          # 0 real, 1 imaginary (rotr, trot)
    z0: tuple = ()         # (X, W, Y): z = X + W - Y, absent terms are None
    z1: tuple = ()         # second unit of a tandem rotation
    angle_out: tuple = ()  # angle registers written
    phase: str = ""        # step name, for listings only

    @property
    def slots(self):
        return 2 if self.kind in TANDEM else 1


def z(x=None, w=None, y=None):
    return (x, w, y)


def pair_ops(j):
    """Operations of pair j (1 or 2) in step order."""
    u, v, u2, v2 = ("p", "q", "r", "s") if j == 1 else ("r", "s", "p", "q")
    o = 3 - j
    ops = {}
    ops["P1"] = [
        Op(VEC1, "A", (u, u), (u, u), angle_out=(f"a{j}",), phase="P1"),
        Op(VEC1, "A", (v, v), (u, u), angle_out=(f"c{j}",), phase="P1"),
    ]
    ops["P2v"] = [
        Op(VEC2, "A", (u, v), (u, u), angle_out=(f"f{j}",), phase="P2"),
    ]
    ops["P2p"] = []
    for k in (v, u2, v2):
        ops["P2p"].append(Op(ROTC, "A", (u, u), (k, k), z0=z(f"a{j}"), phase="P2"))
        ops["P2p"].append(Op(ROTC, "A", (v, v), (k, k), z0=z(f"c{j}"), phase="P2"))
    ops["P3"] = []
    for k in (v, u2, v2):
        for half in (0, 1):
            ops["P3"].append(Op(ROTR, "A", (u, v), (k, k), half, z0=z(f"f{j}"), phase="P3"))
    ops["P4"] = [
        Op(VEC1, "A", (u, u), (v, v), angle_out=(f"b{j}",), phase="P4"),
        Op(VEC1, "A", (v, v), (v, v), angle_out=(f"d{j}",), phase="P4"),
    ]
    ops["P5"] = [
        Op(ROTC, "A", (v, v), (u2, u2), z0=z(f"d{j}", None, f"b{j}"), phase="P5"),
        Op(ROTC, "A", (v, v), (v2, v2), z0=z(f"d{j}", f"b{o}", f"b{j}"), phase="P5"),
        Op(ROTC, "A", (u, u), (v2, v2), z0=z(f"b{o}"), phase="P5"),
    ]
    ops["P5V"] = [
        Op(ROTC, "V", (k, k), (v, v), z0=z(f"b{j}"), phase="P5") for k in range(4)
    ]
    ops["P6"] = [
        Op(TVEC, "A", (u, v), (u, v), angle_out=(f"l{j}", f"r{j}"), phase="P6"),
    ]
    ops["P7"] = [
        Op(TROT, "A", (u, v), (u2, v2), half,
           z0=z(f"r{o}", None, f"l{j}"), z1=z(f"l{j}", f"r{o}"), phase="P7")
        for half in (0, 1)
    ]
    ops["P7V"] = [
        Op(ROTR, "V", (k, k), (u, v), half, z0=z(f"r{j}"), phase="P7")
        for k in range(4) for half in (0, 1)
    ]
    return ops


def round_ops():
    """All operations of one round, grouped by step, pair 1 then pair 2."""
    first, second = pair_ops(1), pair_ops(2)
    ops = []
    for step in first:
        ops += first[step] + second[step]
    return ops


# ----------------------------------------------------------------------------
#  Issue order
# ----------------------------------------------------------------------------
# The order comes from list scheduling the steps above with the pipeline
# latencies (timing.derive_order); bfe_pair_seq holds the same table.
# Angle terms read "X+W-Y".

ROUND_TABLE = [
    # step  kind  matrix rows cols half z0 z1 angles written
    ("P1", VEC1, "A", "pp", "pp", 0, "", "", "a1"),
    ("P1", VEC1, "A", "qq", "pp", 0, "", "", "c1"),
    ("P1", VEC1, "A", "rr", "rr", 0, "", "", "a2"),
    ("P1", VEC1, "A", "ss", "rr", 0, "", "", "c2"),
    ("P2", ROTC, "A", "pp", "qq", 0, "a1", "", ""),
    ("P2", ROTC, "A", "qq", "qq", 0, "c1", "", ""),
    ("P2", ROTC, "A", "rr", "ss", 0, "a2", "", ""),
    ("P2", ROTC, "A", "ss", "ss", 0, "c2", "", ""),
    ("P2", ROTC, "A", "rr", "pp", 0, "a2", "", ""),
    ("P2", ROTC, "A", "ss", "pp", 0, "c2", "", ""),
    ("P2", VEC2, "A", "pq", "pp", 0, "", "", "f1"),
    ("P2", ROTC, "A", "rr", "qq", 0, "a2", "", ""),
    ("P2", VEC2, "A", "rs", "rr", 0, "", "", "f2"),
    ("P2", ROTC, "A", "ss", "qq", 0, "c2", "", ""),
    ("P2", ROTC, "A", "pp", "rr", 0, "a1", "", ""),
    ("P2", ROTC, "A", "qq", "rr", 0, "c1", "", ""),
    ("P2", ROTC, "A", "pp", "ss", 0, "a1", "", ""),
    ("P2", ROTC, "A", "qq", "ss", 0, "c1", "", ""),
    ("P3", ROTR, "A", "pq", "qq", 0, "f1", "", ""),
    ("P3", ROTR, "A", "pq", "qq", 1, "f1", "", ""),
    ("P3", ROTR, "A", "rs", "ss", 0, "f2", "", ""),
    ("P3", ROTR, "A", "rs", "ss", 1, "f2", "", ""),
    ("P3", ROTR, "A", "rs", "pp", 0, "f2", "", ""),
    ("P3", ROTR, "A", "rs", "pp", 1, "f2", "", ""),
    ("P3", ROTR, "A", "rs", "qq", 0, "f2", "", ""),
    ("P3", ROTR, "A", "rs", "qq", 1, "f2", "", ""),
    ("P3", ROTR, "A", "pq", "rr", 0, "f1", "", ""),
    ("P3", ROTR, "A", "pq", "rr", 1, "f1", "", ""),
    ("P3", ROTR, "A", "pq", "ss", 0, "f1", "", ""),
    ("P3", ROTR, "A", "pq", "ss", 1, "f1", "", ""),
    ("P4", VEC1, "A", "pp", "qq", 0, "", "", "b1"),
    ("P4", VEC1, "A", "qq", "qq", 0, "", "", "d1"),
    ("P4", VEC1, "A", "rr", "ss", 0, "", "", "b2"),
    ("P4", VEC1, "A", "ss", "ss", 0, "", "", "d2"),
    ("P5", ROTC, "A", "rr", "qq", 0, "b1", "", ""),
    ("P5", ROTC, "A", "qq", "rr", 0, "d1-b1", "", ""),
    ("P5", ROTC, "A", "ss", "pp", 0, "d2-b2", "", ""),
    ("P5", ROTC, "A", "ss", "qq", 0, "d2+b1-b2", "", ""),
    ("P5", ROTC, "A", "qq", "ss", 0, "d1+b2-b1", "", ""),
    ("P5", ROTC, "A", "pp", "ss", 0, "b2", "", ""),
    ("P6", TVEC, "A", "pq", "pq", 0, "", "", "l1,r1"),
    ("P6", TVEC, "A", "rs", "rs", 0, "", "", "l2,r2"),
    ("P5", ROTC, "V", "00", "ss", 0, "b2", "", ""),
    ("P5", ROTC, "V", "11", "ss", 0, "b2", "", ""),
    ("P5", ROTC, "V", "22", "ss", 0, "b2", "", ""),
    ("P5", ROTC, "V", "33", "ss", 0, "b2", "", ""),
    ("P5", ROTC, "V", "00", "qq", 0, "b1", "", ""),
    ("P5", ROTC, "V", "11", "qq", 0, "b1", "", ""),
    ("P5", ROTC, "V", "22", "qq", 0, "b1", "", ""),
    ("P5", ROTC, "V", "33", "qq", 0, "b1", "", ""),
    ("P7", TROT, "A", "rs", "pq", 0, "r1-l2", "l2+r1", ""),
    ("P7", TROT, "A", "rs", "pq", 1, "r1-l2", "l2+r1", ""),
    ("P7", TROT, "A", "pq", "rs", 0, "r2-l1", "l1+r2", ""),
    ("P7", TROT, "A", "pq", "rs", 1, "r2-l1", "l1+r2", ""),
    ("P7", ROTR, "V", "00", "rs", 0, "r2", "", ""),
    ("P7", ROTR, "V", "00", "rs", 1, "r2", "", ""),
    ("P7", ROTR, "V", "11", "rs", 0, "r2", "", ""),
    ("P7", ROTR, "V", "11", "rs", 1, "r2", "", ""),
    ("P7", ROTR, "V", "22", "rs", 0, "r2", "", ""),
    ("P7", ROTR, "V", "22", "rs", 1, "r2", "", ""),
    ("P7", ROTR, "V", "33", "rs", 0, "r2", "", ""),
    ("P7", ROTR, "V", "33", "rs", 1, "r2", "", ""),
    ("P7", ROTR, "V", "00", "pq", 0, "r1", "", ""),
    ("P7", ROTR, "V", "00", "pq", 1, "r1", "", ""),
    ("P7", ROTR, "V", "11", "pq", 0, "r1", "", ""),
    ("P7", ROTR, "V", "11", "pq", 1, "r1", "", ""),
    ("P7", ROTR, "V", "22", "pq", 0, "r1", "", ""),
    ("P7", ROTR, "V", "22", "pq", 1, "r1", "", ""),
    ("P7", ROTR, "V", "33", "pq", 0, "r1", "", ""),
    ("P7", ROTR, "V", "33", "pq", 1, "r1", "", ""),
]


def parse_angle(text):
    if not text:
        return ()
    x, w, y = text, None, None
    if "-" in x:
        x, y = x.split("-")
    if "+" in x:
        x, w = x.split("+")
    return (x or None, w, y)


def parse_role(text, matrix):
    return tuple(int(c) for c in text) if matrix == "V" else tuple(text)


ROUND_PROGRAM = [
    Op(kind, matrix, parse_role(rows, matrix), tuple(cols), half,
       parse_angle(z0), parse_angle(z1), tuple(a for a in out.split(",") if a), step)
    for step, kind, matrix, rows, cols, half, z0, z1, out in ROUND_TABLE
]


def pairs_with_previous(previous, op):
    """Both single-slot and op touches nothing that previous writes."""
    if previous.slots != 1 or op.slots != 1:
        return False
    _, written, _, angles_written = resources(previous, ROUNDS[0])
    reads, writes, angles_read, angles_out = resources(op, ROUNDS[0])
    if set(reads + writes) & set(written):
        return False
    return not set(angles_read + angles_out) & set(angles_written)


SV_OPS = [Op(VEC1, "A", (k, k), (k, k), phase="SV") for k in "pqrs"]


# ----------------------------------------------------------------------------
#  Physical resources
# ----------------------------------------------------------------------------

def entry(matrix, row, col, roles):
    role = dict(zip("pqrs", roles))
    col_index = role[col]
    if matrix == "A":
        return 4 * role[row] + col_index
    return 16 + 4 * row + col_index


def elements(op, roles):
    """Regfile entries (a, b, c, d) or (e1, e2) of an operation."""
    r1, r2 = op.rows
    c1, c2 = op.cols
    if op.kind in TANDEM:
        return [entry(op.matrix, r, c, roles) for r, c in ((r1, c1), (r1, c2), (r2, c1), (r2, c2))]
    return [entry(op.matrix, r1, c1, roles), entry(op.matrix, r2, c2, roles)]


def resources(op, roles):
    """(read halves, written halves, angles read, angles written)."""
    cells = elements(op, roles)
    both = lambda e: [(e, 0), (e, 1)]
    if op.kind in (VEC1, ROTC):
        reads, writes = both(cells[0]), both(cells[0])
    elif op.kind == VEC2:
        reads = [(cells[0], 0), (cells[1], 0)]
        writes = both(cells[0]) + both(cells[1])
    elif op.kind == ROTR:
        reads = writes = [(cells[0], op.half), (cells[1], op.half)]
    elif op.kind == TVEC:
        reads = [(e, 0) for e in cells]
        writes = [h for e in cells for h in both(e)]
    else:
        reads = writes = [(e, op.half) for e in cells]
    angles = [a for term in (op.z0, op.z1) for a in term if a]
    return reads, writes, angles, list(op.angle_out)
