Solver arithmetic
=================

The pair solver, ``vtx_solver``, takes one pair of hits per cycle and returns
whether the pair votes and, if it does, the bin indices and interpolation
fractions of its vertex. Every step is integer arithmetic with a fixed width
and a fixed rounding, so the reference model (``solve_pair`` in
``model/vtx_solver.py``) and the RTL agree bit for bit. The physics and the
rejection rules are those of the Solver section of the specification. This
section gives the fixed-point form of each step, the pipeline and the error
bound that follows from the widths.

Interface
---------

================ ====== ==========================================================
Port             Width  Meaning
================ ====== ==========================================================
``clk``          1      core clock
``rst_n``        1      synchronous, active low, clears the valid bits only
``in_valid``     1      a pair is on the inputs
``in_z1``        16, s  z of hit 1 (candidate i)
``in_ct1``       16, s  c t of hit 1
``in_a1``        31     hit term a of hit 1
``in_phi1``      12     azimuth of hit 1
``in_z2``        16, s  z of hit 2 (candidate j)
``in_ct2``       16, s  c t of hit 2
``in_phi2``      12     azimuth of hit 2
``in_rsq``       26     ``cfg_rsq`` of the pair's crossing
``in_pmin``      24     ``cfg_pmin`` of the pair's crossing
``in_dphi``      11     ``cfg_dphi`` of the pair's crossing
``in_side``      SIDE_W carried to ``out_side`` unchanged
``out_valid``    1      ``in_valid`` delayed by ``SOLVE_LAT``
``out_accept``   1      1 when the pair votes, 0 when it is rejected
``out_zi``       7, s   z bin, -1 to 63
``out_zf``       3      z fraction, 0 to 7
``out_ti``       6, s   t bin, -1 to 31
``out_tf``       3      t fraction, 0 to 7
``out_side``     SIDE_W ``in_side`` of the same pair
================ ====== ==========================================================

The configuration inputs are sampled with the pair, so every pair can carry
its own crossing's copy. When ``out_accept`` is 0 the bin outputs hold
don't-care values that come from defined logic, never from uninitialised
flip-flops that are read.

A pair that is on the inputs at rising edge n has its result on the outputs
from rising edge n + ``SOLVE_LAT`` = n + 36 until edge n + 37. The solver has
37 ranks of flip-flops: an input register (rank 0), ranks 1 to 35 and an
output register (rank 36). Note that a partition whose pair register is loaded
at edge n - 1 sees the result of that pair 37 cycles after loading it.

Fixed-point steps
-----------------

Widths are in bits, s marks two's complement. Every value marked exact holds
its true value for every input pattern, and every truncation rounds toward
minus infinity (floor) unless stated otherwise.

============ ================================================ ======= =================
Value        Definition                                       Width   Rounding
============ ================================================ ======= =================
sep          backward if forward >= 2048, else forward,       12      exact
             where forward = (phi1 - phi2) mod 4096 and
             backward = (phi2 - phi1) mod 4096
u, v         z1 - z2 - k, z1 - z2 + k                         18, s   exact
k            ct1 - ct2                                        17, s   exact
s            z1 + z2                                          17, s   exact
w            z2 - 3 z1                                        18, s   exact
P            u v                                              33, s   exact
Q            P + 4 rsq                                        33      exact when P > 0
lz_p, mp     leading zeros of P in 32 bits, bits [31:15] of   5, 17   truncated
             P shifted left by lz_p
lz_q, mq     leading zeros of Q in 33 bits (at most 31),      5, 17   truncated
             bits [32:16] of Q shifted left by lz_q
lz_k, mk     leading zeros of abs(k) in 16 bits (15 for       4, 16   exact
             k = 0), abs(k) shifted left by lz_k
parity       (1 + lz_p + lz_q) mod 2                          1       exact
root         floor(sqrt(mp mq 2^parity))                      18      floor
recip        floor((2^33 - 1) / mp)                           17      floor
krec         floor(mk recip / 2^15)                           18      floor
xm           krec root                                        36      exact
shift        18 + lz_k - floor((1 + lz_p - lz_q) / 2)         2 to 33 exact
X            floor(xm / 2^shift), abs(x) in half z units      18      floor
Z            s - X when Delta and k have the same sign,       20, s   exact
             else s + X (twice the vertex z)
Y            w - X or w + X with the sign of Z                19, s   exact in window
             (twice z - 2 z1)
D            floor(sqrt(max(0, 4 a1 + Z Y)))                  17      floor
             (twice the flight distance d1)
dt           2 ct1 - D                                        19, s   exact
tq           floor((dt 854 + 124 2^12) / 2^12)                10, s   floor
============ ================================================ ======= =================

The three cuts of the specification map onto these values as follows. The
pair passes the azimuth cut when sep >= dphi. It passes the P cut when
P > pmin, for a signed P against the unsigned 24-bit ``pmin``. Every P <= 0
is therefore rejected, and the steps after the P cut need only be right for
P >= 1. The vertex is inside the accumulator when all of these hold:

* X < 2^18 (a larger abs(x) puts z beyond 98,000 z units),
* -1024 <= Z < 1024, which is 0 <= zpos < 1024,
* -1024 <= dt < 1024, which is true of every dt whose tq can pass,
* -4 <= tq < 252, which is 0 <= tpos < 256.

The bins follow the accumulator rule of the specification with
zpos = floor(Z / 2) + 512 and tpos = tq + 4:

* zq = zpos - 8, zi = zq >>> 4, zf = (zq >> 1) & 7,
* ti = tq >>> 3, tf = tq & 7.

Scaling of x
~~~~~~~~~~~~

With eP = 15 - lz_p and eQ = 16 - lz_q, the mantissas give P ~ mp 2^eP and
Q ~ mq 2^eQ. Then abs(k) = mk 2^-lz_k, 1/P ~ recip 2^-(33 + eP) and
sqrt(PQ) ~ root 2^((eP + eQ - parity) / 2). Since eQ - eP = 1 + lz_p - lz_q,
the product gives 2 abs(x) = abs(k) sqrt(PQ) / P ~ xm 2^-shift. Because
Q >= P, lz_q <= lz_p + 1, so shift lies between 2 and 33 for every pair that
passes the P cut. The cap of 31 on lz_q only acts on Q = 1, which needs
P = 1 and rsq = 0 and therefore k = 0. The sign is applied after the shift, so
X rounds abs(x) toward zero.

For k = 0, mk is 0 and X is exactly 0, so the vertex is the midpoint
(z1 + z2) / 2.

Flight distance and time
~~~~~~~~~~~~~~~~~~~~~~~~

4 a1 + Z Y equals 4 (a1 + z (z - 2 z1)), which is 4 d1^2 when a1 is
z1 z1 + rsq. Only Z inside the window matters, so Z enters the product as 11
bits and Y as 19. When 4 a1 + Z Y is negative, the distance root takes 0 as
its radicand, so D is 0. Inside the z window this can happen only for an a1
that is not z1 z1 + rsq. The scale 854 / 2^12 stands for 1 / (2 c), with
c = 2.398339664 z units per time LSB. Its relative error is 8.9e-5, which is
at most 0.011 time LSB inside the window.

Digit recurrences
-----------------

Both square roots and the reciprocal are restoring digit recurrences in radix
4, one digit (two result bits) per rank. Each digit forms the three trial
remainders for the digits 1, 2 and 3 in parallel and keeps the largest digit
whose trial is not negative, so a rank holds one adder delay and a 4:1
multiplexer. The recurrences return the exact floor, so the model uses
``math.isqrt`` and integer division.

For a root with q the root so far and r its remainder, the next digit uses
R = 16 r plus the next four radicand bits and the trials R - (8 q + 1),
R - (16 q + 4) and R - (24 q + 9). Digit j holds 2 j root bits, so its
remainder fits in 2 j + 1 bits and its trials in 2 j + 6 bits, and the early
digits are narrow. Both roots are 18 bits wide (nine digits). The distance
root gets a 36-bit radicand whose top two bits are zero, so its top bit is
always 0.

The reciprocal divides the constant 2^33 - 1 by mp. Because the top bit of mp
is set, the first quotient bit is always 1 and leaves the remainder ~mp. The
other 16 bits come from eight digits with R = 4 r + 3 and the trials R - mp,
R - 2 mp and R - 3 mp. The multiple 3 mp is formed once, one rank ahead of
the first digit, so every trial is a two-input subtraction. The digit
recurrence was chosen over a table with a Newton-Raphson step because it needs
no table, returns an exact floor and fits the same one-digit-per-rank pattern
as the roots.

Pipeline
--------

Every multiplication takes two ranks. The first rank forms all partial
products of the two operands and reduces them with levels of 3:2 counters
(carry-save adders) to two rows, which are registered. The second rank adds the
two rows and any further term, such as 4 rsq or 4 a1. A signed product uses the
Baugh-Wooley form, with the correction constant and the sign extension to the
product width in one constant row, so the two rows add up to the product
modulo 2^width. The front end is ``vtx_solver_mult``.

======= ==============================================================
Rank    Operation
======= ==============================================================
0       input register
1       u, v, k, azimuth differences
2       partial products of u v, abs(k), azimuth cut
3       P, Q, lz_k bits 3 and 2
4       lz_p and lz_q bits 4 and 3, mk and lz_k, P cut
5       mp, lz_p, mq, lz_q
6       partial products of mp mq, parity, shift, 3 mp
7       radicand of the first root
7-14    reciprocal, eight digits
8-16    root of PQ, nine digits
15-16   krec
17-18   xm
19      X and its overflow, s and w
20      Z and Y
21      z window, zi and zf, partial products of Z Y
22      distance radicand
23-31   distance root, nine digits
32      dt
33      t window, partial sums of tq
34      tq, ti and tf, final accept
35-36   result delay to ``SOLVE_LAT``, output register
======= ==============================================================

The ranks are cut so that each holds at most one carry-propagate addition of
up to 36 bits with a few gates around it, or one digit of a recurrence. Keep to
this rule when you change a width, because the synthesis maps each cone only as
fast as the slowest cone of the whole netlist and relaxes all the others to
that depth.

Each normalisation is split over two ranks. The first finds the high bits of
the leading zero count and shifts by them (by whole bytes for P and Q), and the
second finds the low bits from the shifted value and shifts again. This gives
the same count and mantissa as one shift. Within a rank every count bit is
found from the unshifted value, for each shift that the higher bits can
select, so that no count bit waits for the shift above it.

The P cut is made at rank 4 as a compare of the registered P, from its sign
and its low 32 bits, because every P that is not negative is below 2^32
(abs(Delta) is at most 65535). Rank 3 then holds no sum of three terms other
than Q.

Rank 6 stores the x shift as shift - 15, the part of the shift that is left
after xm drops its low 15 bits, so that its sign marks a short shift at rank
19. For a negative root rank 19 also inverts X, and rank 20 only adds the
carry.

The t window is checked on dt at rank 33. For -1024 <= dt < 1024,
-4 <= tq < 252 holds for exactly -613 <= dt <= 613, so this one range check
on dt stands for both the dt range and the t window of the cuts. tq itself is
formed over ranks 33 and 34, with the scale 854 split as 832 + 22 and the
offset 124 2^12 added to the low part.

The datapath ends at rank 34, so rank 35 only delays the 20 result bits to
meet ``SOLVE_LAT``. A later change of width or radix can take it without
moving the latency.

Error bound
-----------

Five values are truncated to at least 16 significant bits: mp, mq, root,
recip and krec, each by less than one part in 2^16. Because 2 abs(x) depends
on them as sqrt(mq) / sqrt(mp) times root, recip and krec, it is low by at
most 3.5 2^-16 of its value and high by at most 0.5 2^-16. X then drops less
than one half unit. The vertex z is therefore within 5.4e-5 abs(x) + 0.5 z
units of the exact solution of the same integer inputs.

The distance root drops less than one half unit of D, which is 0.5 z units of
d1, and the slope of d1 in z is below 1 in magnitude. With the error of the
time scale, the vertex time is within (dz + 0.5) / 2.398 + 0.011 time LSB of
the exact solution.

A physical pair is drawn as follows. A vertex is placed uniformly with
abs(z) < 120 mm and abs(t) < 240 ps, and two hits are placed uniformly on the
cylinder of radius R = 1148 mm (rsq = 21086464) with abs(z) <= 2600 mm and any
azimuth. Each hit time is the vertex time plus the flight distance over c. Hit
z and t are rounded to their LSB, and ct and a come from the hit-term
formulas of the specification. Pairs with an azimuth separation below dphi
(64) or with P <= pmin (65536) are drawn again. The fixed-point solver and
the floating-point reference, ``solve_pair_float``, get the same integer
inputs. The varied set draws R from 800 to 1500 mm, pmin below 2^17 and dphi
below 512. The whole-range set draws the hits anywhere in the 16-bit z range,
R up to 2048 mm and random cuts, and puts the vertex close to the window with
ct taken from the exact geometry. The case counts below are the pairs that
pass both cuts.

For physical pairs the hits lie within 10,400 z units and an accepted vertex
within 512, so abs(x) < 10,912 z units and the bound gives dz < 1.09 z units
and dt < 0.68 time LSB. Over the whole input range abs(x) < 33,280 for
every vertex inside the window, which gives dz < 2.3 z units and
dt < 1.2 time LSB. Both are far below one bin (16 z units and 8 time LSB), so
the bin indices of the solver and of the reference differ by at most one. A
pair can pass the window in one and fail it in the other only when its vertex
lies within one bin of the window edge.

============================== ======= ========= ========= ================
Case set                       Pairs   max dz    max dt    max bin error
============================== ======= ========= ========= ================
physical, default               50,000  0.77 z    0.49 LSB  1 (z and t)
physical, varied configuration   5,000  0.71 z    0.45 LSB  1 (z and t)
whole input range               15,161  1.21 z    0.67 LSB  1 (z and t)
============================== ======= ========= ========= ================

The resolution of the vertex is set by the inputs, not by the arithmetic. A
2 ps time LSB is 2.4 z units of ct, and for 120 of 2000 physical pairs the
reference itself lands more than one bin from the true vertex.

Verification
------------

You run the model tests with ``python3 model/test_vtx_solver.py``. They
compare the solver with the reference on the case sets above, check every
rejection rule at its boundary and every bin edge, and check that the vector
file matches the model. The RTL unit bench runs with
``scripts/solver_check.sh``, which builds ``tb/vtx_solver_tb.sv`` with
Verilator and plays ``tests/cases/solver_vectors.hex`` through the solver with
idle cycles and a reset in the middle. It checks the latency, ``out_side`` and
every result, and ends with a line of the form ``N passed, M failed``. Both
exit non-zero on any failure.

The vector file is generated by the command in its first line. You must
regenerate it whenever the fixed-point rules change, because the model test
fails on a stale file.
