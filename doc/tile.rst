.. ===========================================================================
.. tile.rst : bfe_tile datasheet
.. ===========================================================================

=========================================
bfe_tile datasheet
=========================================

1 Design
========

bfe_tile computes the singular value decomposition H = U S V^H of one 4x4
complex tone and returns V and the singular values. It holds the working
matrix A and the matrix V in a 32-entry register file and runs a two-sided
complex Jacobi (Kogbetliantz) iteration on two pipelined CORDIC units. A
sequencer issues the micro-operations of each round in a fixed order, up to
two in a cycle, and stalls only where an operation needs a result that is
still in the pipeline. After the last sweep the tile measures the diagonal,
sorts it and sends V and the singular values to the top as an 18-beat packet.

At sweep limit 4 a tone takes 804 cycles from its first load beat to the
drain request, and 828 cycles until busy falls when the grant follows two
cycles after the request. The reference model (``model/bfe_model.py``)
defines every result bit and every cycle given here, and the RTL matches it
bit for bit and cycle for cycle.

2 Ports and timing
==================

All ports except clk, scan_en, test_mode and the scan chain ends are
registered next to the pin, so the tile's timing model has only setup, hold
and clock-to-output arcs. The ports are listed in the table.

=============  =====  =====  ==========================================================
Port           Dir    Width  Function
=============  =====  =====  ==========================================================
clk            in     1      Core clock
rst_n          in     1      Synchronous reset, active low, registered at the pin
ld_valid       in     1      Load beat valid
ld_data        in     128    Row r of H in beat r, ``ld_data[32c+15:32c]`` = Re H[r][c],
                             ``ld_data[32c+31:32c+16]`` = Im H[r][c], Q1.15
dr_req         out    1      Results ready
dr_grant       in     1      One-cycle grant
dr_valid       out    1      Drain beat valid
dr_data        out    32     Drain beat
dr_last        out    1      High on beat 17
cfg_sweeps     in     3      Sweep limit, 0 runs as 1 and 7 as 6
cfg_threshold  in     16     Off-diagonal threshold, unsigned, in Q1.15 LSBs of the
                             normalized matrix
busy           out    1      The tile holds a tone
scan_en        in     1      Scan shift enable, opens every clock gate
test_mode      in     1      Test mode, opens every clock gate
scan_in        in     4      Scan chain inputs, connected when scan is stitched
scan_out       out    4      Scan chain outputs, tied to zero in the RTL
=============  =====  =====  ==========================================================

cfg_sweeps and cfg_threshold must not change while busy is high.

2.1 Load
--------

A tone arrives as exactly four ld_valid beats carrying rows 0 to 3 in order.
Any number of idle cycles may separate the beats. The tile counts the beats
and ignores ld_valid from the fourth beat until busy has fallen, so the top
must send a tone only to a tile whose busy output is low. busy is high from
the second cycle after the first beat is at the pin.

2.2 Drain
---------

The timing of the drain is given in the table. Cycle g is the cycle in which
dr_grant is high at the pin.

==========================  ==================================================
Event                       Cycle at the pin
==========================  ==================================================
dr_req high                 2 cycles after the last register write of the tone
dr_req low                  g + 2, so dr_req is still high in g and g + 1
Beat k, k = 0 to 17         g + 4 + k, dr_valid high, every beat accepted
dr_last                     g + 21, with beat 17
busy low                    g + 22
==========================  ==================================================

The packet is listed in the next table. col(n) is the index of the n-th
largest singular value, and equal values keep their index order.

=========  ==========================================================
Beat       dr_data
=========  ==========================================================
4m + n     V[m][col(n)] as {Im[15:0], Re[15:0]}, Q1.15, m, n = 0 to 3
16         {sigma_1, sigma_0}, unsigned Q3.13 in H's scale
17         {sigma_3, sigma_2}
=========  ==========================================================

2.3 Reset
---------

rst_n passes through a port register, and the tile's control registers take
their reset values at the end of the following cycle. A single low cycle at
the pin is therefore enough, and the outputs show their reset values from the
second cycle after the first low cycle. The input registers of ld_valid and
dr_grant have no reset, so a beat or a grant at the pin in the first cycle
after rst_n rises is taken, and one sent while rst_n is low is dropped. A
reset abandons the tone: busy, dr_req and dr_valid fall, the beat count
restarts and the register file keeps stale data, which the next tone
overwrites. Datapath registers have no reset. No flop has an asynchronous
reset.

3 Number formats
================

The formats used inside the tile are given in the table.

=======================  ==========  ============================================
Quantity                 Bits        Format
=======================  ==========  ============================================
H, A and V components    16          signed Q1.15, value / 32768
Register file entry      32          {Im[15:0], Re[15:0]}
CORDIC x and y           18          signed Q2.16, a Q1.15 value enters shifted
                                     left by one guard bit
CORDIC z, angles         18          binary angle, 2^18 per full circle
                                     (z / 2^17 * pi radians), wraps modulo 2^18
Normalization shift s    5           signed, -4 to 11
Singular values out      16          unsigned Q3.13 in H's scale, value / 8192
=======================  ==========  ============================================

4 Load and normalization
========================

Each beat is written to row r of A as it arrives (entry 4r + c). The tile
also ORs together the magnitudes of all 32 components, in which -32768 counts
as 32768. The OR has the same bit length L as the largest magnitude m, so the
shift s = 12 - L puts m * 2^s into [2048, 4096). An all-zero tone gets
s = 0. Every component is then rewritten scaled by 2^s, as a left shift or,
for s < 0, an arithmetic right shift that rounds towards minus infinity.
After this step no component exceeds 1/8 in magnitude, so no element of A
can exceed the largest singular value, which stays below 4 * sqrt(2) / 8 =
0.71, and no working value leaves Q1.15. V is set to the identity with
``16'h7FFF`` on the diagonal.

The load runs to a fixed timetable. With b the cycle of the last beat at
the pin, the shift is computed in b + 2, the rows are read in b + 3 to
b + 6, shifted into a register in b + 4 to b + 7 and written back in b + 5
to b + 8. V is written in b + 9 to b + 12, and the first micro-operation
issues in b + 8.

5 CORDIC unit
=============

Each of the two units accepts one operation per cycle. An operation is
either a rotation of (x, y) by z or a vectoring of (x, y) onto the positive
x axis. Each stage performs two of the 14 micro-rotations, and the first
stage also performs the quadrant step.

5.1 Quadrant step
-----------------

A rotation with z in [2^16, 2^17) turns (x, y) to (~y, x) and subtracts 2^16
from z. A rotation with z below -2^16 turns it to (y, ~x) and adds 2^16.
Vectoring starts from z = 0. With x < 0 it turns (x, y) to (y, ~x) and sets
z = -2^16 when y >= 0, and turns it to (~y, x) with z = 2^16 when y < 0. The
negation is a bit inversion, one LSB of the 18-bit datapath short of the
two's complement, which saves an incrementer in the first stage.

5.2 Micro-rotations
-------------------

Micro-rotation i (0 to 13) has the direction d = +1 (counterclockwise) when
z >= 0 in rotation and when y < 0 in vectoring, and d = -1 otherwise. It
computes, in 18-bit two's complement arithmetic that wraps,

    x' = x - d * R(y, i),   y' = y + d * R(x, i),

with R(v, 0) = v and R(v, i) = (v >>> i) + bit i-1 of v, the shifted value
rounded half up. The rounding bit enters the adder as its carry. Rotation
updates z' = z - d * alpha_i and vectoring z' = z + d * alpha_i, so a
vectoring operation returns -atan2(y, x), the angle that rotates the vector
onto the x axis. The angle table is given below.

===  =====  ===  =====  ===  =====  ===  =====  ===  =====  ===  =====  ===  =====
i    alpha  i    alpha  i    alpha  i    alpha  i    alpha  i    alpha  i    alpha
===  =====  ===  =====  ===  =====  ===  =====  ===  =====  ===  =====  ===  =====
0    32768  2    10221  4    2604   6    652    8    163    10   41     12   10
1    19344  3    5188   5    1303   7    326    9    81     11   20     13   5
===  =====  ===  =====  ===  =====  ===  =====  ===  =====  ===  =====  ===  =====

alpha_i is atan(2^-i) in units of 2^-18 of a full circle, rounded to the
nearest integer. The table converges for residual angles up to about 99.8
degrees.

5.3 Gain correction and writeback
---------------------------------

The gain 1.6468 of the 14 micro-rotations is removed by shift and add:

    g(v) = (v * 39797 + 2^15) >> 16,

with 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1. The writeback turns a
Q2.16 value (or the sum of two) into Q1.15 by round half up and saturation,

    q(v) = min(max((v + 1) >> 1, -32768), 32767).

6 Jacobi step
=============

6.1 Ordering
------------

A sweep is three rounds with the pairs (0,1)(2,3), (0,2)(1,3) and
(0,3)(1,2), indices 0-based. In each round the first pair is named (p, q)
and the second (r, s), with p < q and r < s. Both pairs are rotated in the
same round, the left transforms act on rows p, q, r, s and the right
transforms on the same columns and on V.

6.2 Two-by-two step
-------------------

Let the block of a pair be [[a, b], [c, d]] = [[A_pp, A_pq], [A_qp, A_qq]].
The step runs in six passes of the pipeline. Angles are named by the
quantity they come from. Every operation below also acts on the rest of the
rows or columns it names.

P1
    Vectoring of a and c gives ``|a|``, theta_a and ``|c|``, theta_c (theta meaning
    the vectoring result -atan2). A_pp and A_qp become ``|a|`` and ``|c|``.
P2
    Vectoring of (``|a|``, ``|c|``) gives r and phi. A_pp = r and A_qp = 0. Row p
    is rotated in phase by theta_a and row q by theta_c, on columns q, r, s.
P3
    The real rotation by phi is applied to rows p and q, real parts and
    imaginary parts as two operations, on columns q, r, s. The block is now
    [[r, b''], [0, d'']].
P4
    Vectoring of b'' and d'' gives theta_b and theta_d. A_pq = ``|b''|`` = x
    and A_qq = ``|d''|`` = z. The block is now real: [[w, x], [0, z]] with w = r.
P5
    Row q gets the phase theta_d - theta_b and column q the phase theta_b,
    outside the block. An element in row q of one pair and column q of the
    other takes both in one operation. V's column q gets theta_b.
P6
    One tandem vectoring runs both units on the block: unit 0 on
    ((w + z) / 2, x / 2) gives psi_0 and r_0, unit 1 on ((w - z) / 2, x / 2)
    gives psi_1 and r_1. The block is written directly as A_pp = q(r_0 + r_1),
    A_qq = q(r_0 - r_1), A_pq = A_qp = 0.
P7
    The rotations theta_l on rows p, q and theta_r on columns p, q are
    applied to the two cross blocks by tandem rotations, and theta_r to
    V's columns p, q.

The angle unit forms theta_r = floor((psi_0 + psi_1) / 2) from a 19-bit sum,
so that the sum cannot wrap before the halving, and theta_l = theta_r -
psi_0. Then theta_r - theta_l = psi_0 and theta_l + theta_r = psi_1 to
within one LSB. Because r_0 >= r_1, the larger singular value of the block
always lands at position p.

The step is complete for any complex block. P1 to P4 make it real upper
triangular with a unitary left transform and a diagonal right phase, and
P6 diagonalizes any real 2x2 matrix. A step built only from the four element
phases cannot do this for blocks such as [[1, 1], [1, 2j]], since
arg a + arg d - arg b - arg c does not change under diagonal phase factors.

6.3 Tandem operations
---------------------

A two-sided rotation of a real 2x2 block [[a, b], [c, d]] by theta_l from the
left and theta_r from the right splits into two plane rotations. Unit 0
rotates ((a + d) / 2, (b - c) / 2) by theta_r - theta_l, unit 1 rotates
((a - d) / 2, (b + c) / 2) by theta_l + theta_r, and the writeback
recombines

    a' = P1 + Q1,   b' = P2 + Q2,   c' = Q2 - P2,   d' = P1 - Q1,

where (P1, P2) and (Q1, Q2) are the gain-corrected outputs of units 0 and 1.
The halving is exact because the sums a + d and b - c are taken as Q2.16.
The cross block of rows p, q and columns r, s uses theta_l of (p, q) and
theta_r of (r, s), and the other cross block the reverse. Real and imaginary
parts are separate operations.

6.4 Angle registers
-------------------

The angle unit holds 14 registers of 18 bits, seven per pair, listed in the
table. A micro-operation reads the sum X + W - Y of up to three of them,
where an absent term is zero.

=========  ================  ===================================================
Register   Name              Source
=========  ================  ===================================================
0, 7       a1, a2            theta_a of (p, q) and of (r, s), P1
1, 8       c1, c2            theta_c, P1
2, 9       f1, f2            phi, P2
3, 10      b1, b2            theta_b, P4
4, 11      d1, d2            theta_d, P4
5, 12      l1, l2            theta_l, P6
6, 13      r1, r2            theta_r, P6
=========  ================  ===================================================

7 Micro-operations
==================

The micro-operations are listed in the table. Single operations use one
unit on e1 = (row 1, column 1) and e2 = (row 2, column 2). Tandem operations
use both units on the block a = (row 1, column 1), b = (row 1, column 2),
c = (row 2, column 1), d = (row 2, column 2).

======  ======================  ====================================  =================
Kind    Inputs                  Writes                                Angle written
======  ======================  ====================================  =================
vec1    (Re e1, Im e1)          e1 = (q(g(x)), 0)                     -atan2, optional
vec2    (Re e1, Re e2)          e1 = (q(g(x)), 0), e2 = (0, 0)        -atan2
rotc    (Re e1, Im e1), z       e1 = (q(g(x)), q(g(y)))               none
rotr    (h e1, h e2), z         h e1 = q(g(x)), h e2 = q(g(y))        none
tvec    real parts of a to d    a = (q(r_0 + r_1), 0), b = c = 0,     theta_l, theta_r
                                d = (q(r_0 - r_1), 0)
trot    half h of a to d, two   half h of a, b, c, d as in 6.3        none
        angles
======  ======================  ====================================  =================

h is the real or the imaginary half. The second angle of trot is
theta_l + theta_r, the first angle's terms swapped.

8 Schedule
==========

8.1 Issue
---------

The sequencer keeps a window of the next two operations of the program. In
each cycle it issues the first one if none of the register halves it reads
or writes and none of the angles it reads or writes is still pending, and
the second as well when the program marks it as pairing with the first and
it is free too. Tandem operations issue alone. Operations therefore issue
in program order, and the results equal a sequential execution of the
program. The latencies that free a pending item are given in the table,
counted from the issue cycle to the first cycle in which a dependent
operation may issue.

=====================================  =======  =================================
Result                                 Cycles   Freed when the producer enters
=====================================  =======  =================================
Register half                          11       writeback
vec1 and vec2 angle                    8        CORDIC stage 5
theta_l and theta_r of tvec            9        CORDIC stage 6
=====================================  =======  =================================

Angles are written two cycles after they are freed, because a reader takes
its angle in its pre-add stage, two cycles after issue.

8.2 Round program
-----------------

The program of one round is given in the table, in issue order. Its order
comes from list scheduling the steps with the latencies above, highest
latency-weighted path first (``timing.derive_order`` in the model). The
cycle column gives the issue cycle of each entry in a steady-state round,
counted from the round's first issue. The next round's first issue follows
in cycle 63, one cycle after the round's last.

=====  =====  ====  ====  ================  ============  =====
Entry  Cycle  Step  Kind  Elements          Angle         Pairs
=====  =====  ====  ====  ================  ============  =====
0      0      P1    vec1  A[p,p]            -> a1
1      0      P1    vec1  A[q,p]            -> c1         yes
2      1      P1    vec1  A[r,r]            -> a2         yes
3      1      P1    vec1  A[s,r]            -> c2         yes
4      8      P2    rotc  A[p,q]            a1            yes
5      8      P2    rotc  A[q,q]            c1            yes
6      9      P2    rotc  A[r,s]            a2            yes
7      9      P2    rotc  A[s,s]            c2            yes
8      10     P2    rotc  A[r,p]            a2            yes
9      10     P2    rotc  A[s,p]            c2            yes
10     11     P2    vec2  A[p,p] A[q,p]     -> f1         yes
11     11     P2    rotc  A[r,q]            a2            yes
12     12     P2    vec2  A[r,r] A[s,r]     -> f2         yes
13     12     P2    rotc  A[s,q]            c2            yes
14     13     P2    rotc  A[p,r]            a1            yes
15     13     P2    rotc  A[q,r]            c1            yes
16     14     P2    rotc  A[p,s]            a1            yes
17     14     P2    rotc  A[q,s]            c1            yes
18     19     P3    rotr  A[p,q] A[q,q].re  f1            yes
19     19     P3    rotr  A[p,q] A[q,q].im  f1            yes
20     20     P3    rotr  A[r,s] A[s,s].re  f2            yes
21     20     P3    rotr  A[r,s] A[s,s].im  f2            yes
22     21     P3    rotr  A[r,p] A[s,p].re  f2            yes
23     21     P3    rotr  A[r,p] A[s,p].im  f2            yes
24     23     P3    rotr  A[r,q] A[s,q].re  f2            yes
25     23     P3    rotr  A[r,q] A[s,q].im  f2            yes
26     24     P3    rotr  A[p,r] A[q,r].re  f1            yes
27     24     P3    rotr  A[p,r] A[q,r].im  f1            yes
28     25     P3    rotr  A[p,s] A[q,s].re  f1            yes
29     25     P3    rotr  A[p,s] A[q,s].im  f1            yes
30     30     P4    vec1  A[p,q]            -> b1         yes
31     30     P4    vec1  A[q,q]            -> d1         yes
32     31     P4    vec1  A[r,s]            -> b2         yes
33     31     P4    vec1  A[s,s]            -> d2         yes
34     38     P5    rotc  A[r,q]            b1            yes
35     38     P5    rotc  A[q,r]            d1-b1         yes
36     39     P5    rotc  A[s,p]            d2-b2         yes
37     39     P5    rotc  A[s,q]            d2+b1-b2      yes
38     40     P5    rotc  A[q,s]            d1+b2-b1      yes
39     40     P5    rotc  A[p,s]            b2            yes
40     41     P6    tvec  A[pq,pq]          -> l1, r1
41     42     P6    tvec  A[rs,rs]          -> l2, r2
42     43     P5    rotc  V[0,s]            b2
43     43     P5    rotc  V[1,s]            b2            yes
44     44     P5    rotc  V[2,s]            b2            yes
45     44     P5    rotc  V[3,s]            b2            yes
46     45     P5    rotc  V[0,q]            b1            yes
47     45     P5    rotc  V[1,q]            b1            yes
48     46     P5    rotc  V[2,q]            b1            yes
49     46     P5    rotc  V[3,q]            b1            yes
50     51     P7    trot  A[rs,pq].re       r1-l2, l2+r1
51     52     P7    trot  A[rs,pq].im       r1-l2, l2+r1
52     53     P7    trot  A[pq,rs].re       r2-l1, l1+r2
53     54     P7    trot  A[pq,rs].im       r2-l1, l1+r2
54     55     P7    rotr  V[0,r] V[0,s].re  r2
55     55     P7    rotr  V[0,r] V[0,s].im  r2            yes
56     56     P7    rotr  V[1,r] V[1,s].re  r2            yes
57     56     P7    rotr  V[1,r] V[1,s].im  r2            yes
58     57     P7    rotr  V[2,r] V[2,s].re  r2            yes
59     57     P7    rotr  V[2,r] V[2,s].im  r2            yes
60     58     P7    rotr  V[3,r] V[3,s].re  r2            yes
61     58     P7    rotr  V[3,r] V[3,s].im  r2            yes
62     59     P7    rotr  V[0,p] V[0,q].re  r1            yes
63     59     P7    rotr  V[0,p] V[0,q].im  r1            yes
64     60     P7    rotr  V[1,p] V[1,q].re  r1            yes
65     60     P7    rotr  V[1,p] V[1,q].im  r1            yes
66     61     P7    rotr  V[2,p] V[2,q].re  r1            yes
67     61     P7    rotr  V[2,p] V[2,q].im  r1            yes
68     62     P7    rotr  V[3,p] V[3,q].re  r1            yes
69     62     P7    rotr  V[3,p] V[3,q].im  r1            yes
=====  =====  ====  ====  ================  ============  =====

The singular values use four more entries (70 to 73): vec1 on A[p,p],
A[q,q], A[r,r] and A[s,s] with the first round's indices, each pairing with
the one before.

8.3 Sweeps
----------

Rounds follow each other without a gap. After the third round of a sweep
below the sweep limit the sequencer waits for the first cycle c in which no
write to A is pending. bfe_offdiag compares every real and imaginary part of
the 12 off-diagonal elements with -T < v < T, T = cfg_threshold, and
registers the result in c + 1 and its AND in c + 2. If every part is inside,
the largest max(``|Re|``, ``|Im|``) is below T and the tone ends: the singular-value
entries issue from c + 4. Otherwise the next sweep issues from c + 4. A
threshold of 0 never ends a tone early. After the sweep that reaches the
limit no test is made and the singular-value entries issue from two cycles
after the last issue.

8.4 Singular values and sort
----------------------------

The four vec1 entries write sigma_i = ``|A_ii|`` into Re A_ii. When no write is
pending the drain unit ranks the four values (descending, equal values in
index order) and converts each to H's scale: shifted right by s + 2 with
round half up, or left by -(s + 2) when s + 2 < 0, and saturated at
``16'hFFFF``. dr_req rises at the pin two cycles after that cycle.

9 Pipeline
==========

The stages of an operation issued in cycle c are given in the table.

======  ======================  ======================================================
Cycle   Stage                   Work
======  ======================  ======================================================
c       issue                   scoreboard check, read addresses registered
c + 1   read                    four 32:1 read multiplexers into the operand registers
c + 2   pre-add                 operand formatting, tandem sums, angle X + W - Y
c + 3   CORDIC 1                quadrant step, micro-rotations 0 and 1
c + 4   CORDIC 2 to 6           micro-rotations 2 to 11, two per stage, up to c + 8
c + 9   CORDIC 7                micro-rotations 12 and 13, vectoring angle written
c + 10  gain                    gain correction, theta_l and theta_r written
c + 11  writeback               tandem recombination and rounding in one addition,
                                saturation, register file write at the end of the cycle
======  ======================  ======================================================

Read to writeback therefore spans 11 cycles, and a written value is read by
an operation issued in c + 11. Each CORDIC stage also registers the
direction of the next stage's first micro-rotation, so that a stage begins
with its first addition. Unit 0 takes the first operation issued in a
cycle and read ports 0 and 1 and write ports 0 and 1, unit 1 the second
operation and ports 2 and 3. A tandem operation uses all four ports as a, b,
c and d.

10 Cycle budget
===============

The cycles of a tone at each sweep limit are given in the table. They assume
back-to-back load beats, and the last column assumes a grant two cycles after
dr_req.

============  ==================  =====================
Sweep limit   First beat to       First beat to busy
              dr_req              low
============  ==================  =====================
1             216                 240
2             412                 436
3             608                 632
4             804                 828
5             1,000               1,024
6             1,196               1,220
============  ==================  =====================

Each further sweep adds 196 cycles: three rounds of 63 cycles and 7 cycles
for the off-diagonal test, which waits for the last write to A. A tone that
ends early after sweep k takes the figure of sweep limit k plus 5 cycles. At
sweep limit 4 the tile meets the 1,300-cycle allowance of the plan with 36%
to spare, and 16 tiles hold at most 8 tones each, about 6,600 cycles of tile
time per sounding.

11 Accuracy
===========

The model's results are compared with a double-precision SVD of the same
16-bit channels on 300 random tones whose largest component lies 0 to 40 dB
below full scale. Singular values are compared in LSBs of the normalized
Q1.15 matrix. For V, each column n of ``|V_model^H V_ref|`` should be the unit
vector e_n. The table gives the largest 1 - d, where d is the diagonal
magnitude ``|d_nn|``, and the off-diagonal magnitudes. Columns whose
singular value lies within 2% of sigma_0 of another one, or below 2% of
sigma_0, have no well-defined direction and are skipped (5 of 1,200). The
results are listed in the table.

======  ============  ============  ==============  ===========  ===========
Sweeps  sigma rms     sigma max     1 - d max       offdiag rms  offdiag max
        (LSB)         (LSB)
======  ============  ============  ==============  ===========  ===========
1       476           2,216         0.83            0.45         0.95
2       16.5          203           0.27            0.064        0.68
3       4.9           19.7          4.5e-4          0.0035       0.029
4       5.0           22.5          5.4e-4          0.0035       0.030
6       5.4           22.5          4.1e-4          0.0037       0.027
======  ============  ============  ==============  ===========  ===========

The figures are those of this sample and not bounds for every tone. Single
tones exceed the rows for one, two and three sweeps. At four sweeps the
remaining error of the sample comes from rounding in the 18-bit datapath,
which has one guard bit below Q1.15, and is below one LSB of the 8-bit
report quantizer. The [[1, 1], [1, 2j]] block, alone and under a random
unitary similarity (tones 88 and 101 of the workload case), ends with
off-diagonal parts of at most one LSB.

The tone in the following table has the singular values 0.0288, 0.0175,
0.0068 and 0.0045. In the bit-accurate model its V keeps an off-diagonal of
0.109 against a double-precision SVD at sweep limit 3, and 0.012 at sweep
limit 4. The elements are given as (Re, Im) in Q1.15 LSBs.

===  ============  ============  ============  ============
Row  Column 0      Column 1      Column 2      Column 3
===  ============  ============  ============  ============
0    (93, 261)     (-83, 29)     (-94, 25)     (-159, -663)
1    (85, 224)     (67, -324)    (273, -79)    (-127, -241)
2    (-94, 140)    (-84, 45)     (-294, -117)  (145, -202)
3    (328, -85)    (40, 176)     (-118, -12)   (-195, 101)
===  ============  ============  ============  ============

An all-zero tone shows the limit of the inverting quadrant step: vectoring
a zero vector returns an arbitrary angle, the inversion then turns zero into
-1 LSB, and the tone reports singular values of 0 or 1 output LSB and an
arbitrary unitary V.

12 Clock gating and test
========================

Each register file entry has its own clock gate, bfe_clock_gate around the
kit cell ICGx1_ASAP7_75t_L, enabled when a write port addresses the entry.
The gate's test enable is scan_en OR test_mode, so that capture in test mode
sees every clock. A write may update the real half, the imaginary half or
both halves of an entry, and the sequencer never issues two writes to the
same half in one cycle. A simulation assertion in bfe_regfile checks this.
scan_in and scan_out have no function in the RTL, and the four chains are
stitched after synthesis.

13 Reference model
==================

``model/bfe_model.py`` is the bit-accurate reference for the tile and for
the top's quantizer and report packing. Its options are listed in the table.

===========================  =====================================================
Command                      Action
===========================  =====================================================
(none)                       Cycles per tone and accuracy statistics
``--schedule``               Round program with its issue cycles, cycles per tone
``--accuracy``               Accuracy statistics and the special tones
``--cases tests/cases``      Regenerates the case files (fixed seeds)
``--check``                  Self-check of arithmetic, schedule, accuracy and case
                             files, exits non-zero on a failure
``--packets DIR``            Drain packets and dr_req cycles per tone, for unit
                             benches
===========================  =====================================================
