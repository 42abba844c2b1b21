Daugava-VTX specification
=========================

Daugava-VTX finds the collision vertex of each bunch crossing from pairs of
photon candidates measured on a cylindrical timing layer. For every crossing
it reports the position z along the beam and the time t of the most likely
vertex, as the peak of a 64 x 32 z-time accumulator filled by every pair of
the crossing's candidates. The block runs at 1.12 GHz, 28 times the crossing
rate, and takes one crossing every 28 cycles.

The block has two levels. The top level, ``vtx_top``, takes the candidate
stream, computes the per-hit terms once and deals whole crossings round-robin
to ``NPART`` identical partitions, ``vtx_part``. Each partition pairs the
candidates of its crossing, solves every pair for (z, t) in fixed point and
votes into its own accumulator, held in four SRAM banks. The top collects one
result per crossing and sends the results in crossing order. Configuration is
held on a daisy-chained register ring on its own clock.

Parameters
----------

=============== ========= ====================================================
Name            Value     Meaning
=============== ========= ====================================================
``NPART``       8         partitions, in two rows of four
``TURN``        224       cycles between two crossings of one partition
                          (28 x ``NPART``)
``NCAND_MAX``   20        kept candidates per crossing, the largest n with
                          n(n-1)/2 + 32 <= ``TURN``
``L``           252       cycles from a crossing's first beat at the
                          ``cand_`` pins to its result at the ``res_`` pins
``L_PART``      240       cycles from a crossing's first beat at a
                          partition's ``hit_`` pins to its result at the
                          partition's ``vtx_`` pins
=============== ========= ====================================================

With six partitions ``TURN`` is 168 and ``NCAND_MAX`` is 17.

``NPART`` is 8. At the first synthesis of the full RTL a partition has 31,988
cells (four SRAMs included, 5,794 um2) and the top 6,961 cells besides its
partitions, so eight partitions give 262,865 cells and 32 SRAMs and six would
give about 199,000 cells and 24 SRAMs. Eight comes nearest to the planned
241,000 cells and 32 SRAMs. The planned size is therefore corrected to about
32,000 cells per partition and 7,000 at the top, 263,000 in all. The solver
takes most of a partition (about 21,700 cells), and the top is smaller than
planned because its spine logic is mostly pipeline registers.

Units
-----

============== ======== ========================= ===========================
Quantity       Width    LSB                       Range
============== ======== ========================= ===========================
z              16, s    0.25 mm                   -8192 mm to +8191.75 mm
azimuth phi    12, u    2 pi / 4096               full circle
time t         14, s    2 ps                      -16.384 ns to +16.382 ns
energy         10, u    0.25 GeV                  0 to 255.75 GeV
c t            16, s    0.25 mm                   c times t, see Hit terms
crossing bx    12, u    1                         wraps at 4096
============== ======== ========================= ===========================

Times are measured from the nominal crossing time, so a candidate's time
includes its flight time from the vertex. The speed of light is c =
0.299792458 mm/ps, which is 2.398339664 z units per time LSB.

Candidate stream
----------------

A candidate is one 64-bit beat on ``cand_data`` with ``cand_valid`` high.

=========== ===== ==========================================================
Bits        Field Meaning
=========== ===== ==========================================================
[63:52]     bx    crossing number
[51:42]     e     energy
[41:28]     t     arrival time, two's complement
[27:12]     z     hit position along the beam, two's complement
[11:0]      phi   hit azimuth
=========== ===== ==========================================================

A crossing is sent as one frame: consecutive beats, the last of which has
``cand_last`` high. ``cand_valid`` stays high from a frame's first beat to its
last. A frame starts at most once every 28 cycles and holds at most
``NCAND_MAX`` beats. A crossing with no candidate is sent as one beat whose
energy is below the threshold, so that every crossing gets a result. The
stream has no backpressure.

Frame rules
-----------

The ingest unit delimits frames itself and never stalls. The rules below
decide every input pattern, legal or not.

1. A beat that arrives when no frame is open starts a frame.
2. A frame ends at its beat with ``cand_last`` high, at its 28th beat, or
   at its first idle cycle, whichever comes first. A frame that ends at an
   idle cycle sets the ``gap`` flag. A frame that ends at its 28th beat
   without ``cand_last`` sets the ``long`` flag.
3. A frame that starts less than 28 cycles after the start of the last
   dealt frame is early. An early frame is discarded whole: none of its
   beats is dealt, the round-robin pointer does not move, and the next dealt
   frame carries the ``early`` flag. Beats that follow a gap therefore form an
   early frame and are discarded.
4. A frame that starts while the block is not ready (in reset, or while any
   partition is still clearing its banks) is discarded whole, even if the
   block becomes ready during the frame. The next dealt frame carries the
   ``unready`` flag.
5. Beat n of a dealt frame (n counted from 0) is kept when its energy is at
   least ``e_min`` and n < ``NCAND_MAX``. Beats are never removed, so the
   frame's first and last beats always reach the partition. A frame with more
   than ``NCAND_MAX`` beats sets the ``overlong`` flag.
6. The first frame dealt after a ring transfer has been applied carries the
   ``config`` flag.

A core reset ends any open frame, clears the pending ``early``, ``unready``
and ``config`` flags and the reference for rule 3, and returns the
round-robin pointer to partition 0. Frames that start before the block is
ready again are discarded under rule 4, and the first dealt frame after the
reset carries ``unready`` if any was.

Because every frame ends by its 28th beat and a partition keeps at most
``NCAND_MAX`` candidates, all of which arrive in the first ``NCAND_MAX``
cycles of the frame, pair issue always finishes by cycle
1 + ``NCAND_MAX`` (``NCAND_MAX`` - 1) / 2 of the turn, which is 191 with
eight partitions (see Pair issue). No input pattern can move a result away from its slot,
and no pair is ever dropped for lack of time.

Hit terms
---------

For every dealt beat the top computes, with the frame's configuration:

* ``ct = (t * 39294 + 8192) >>> 14``, c times t in z units (39294 / 2^14
  approximates 2.398339664), 16-bit two's complement;
* ``a = z * z + rsq``, 31 bits unsigned, where ``rsq`` is the face radius
  squared from the configuration.

Dealing and the hit bus
-----------------------

The dealer sends every beat of a dealt frame on one hit bus that runs along
the spine and raises the ``hit_valid`` of one partition. Frames go to the
partitions in round-robin order 0, 1, ..., ``NPART`` - 1, 0, and so on, so
every partition sees one frame per turn at most and consecutive frames of one
partition start at least ``TURN`` cycles apart. The bus is registered once
per partition column, and the configuration bus ``cfg_*`` travels beside it
through the same registers. The top adds registers on the return path so that
``L`` is the same for every partition.

``hit_data`` holds, for each beat:

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
[15:0]      z            hit position, as in the candidate
[31:16]     ct           c times t
[62:32]     a            z * z + rsq
[74:63]     phi          azimuth
[86:75]     bx           crossing number of the frame's first beat
[92:87]     flags        frame flags in the order of ``vtx_data`` [5:0],
                         final on the beat with ``hit_last``
=========== ============ ===================================================

``hit_keep`` is the keep bit of rule 5, and ``hit_last`` marks the frame's
last beat. The ingest looks one cycle ahead, so the last dealt beat of every
frame carries ``hit_last``, whichever rule ended the frame.

Configuration fields are static for the whole of a frame:

============== ====== ======================================================
Port           Width  Meaning
============== ====== ======================================================
``cfg_rsq``    26     face radius squared, in (0.25 mm)^2
``cfg_pmin``   24     largest rejected pair conditioning term P
``cfg_dphi``   11     smallest accepted azimuth separation, in phi LSB
============== ====== ======================================================

Partition
---------

A partition's turn starts with the first beat of its frame. Its cycles are
counted from 0, the cycle in which that beat is in the partition's input
register.

The partition's pipeline runs on fixed turn cycles, so every result leaves
in its slot whatever the frame holds:

============= ==============================================================
Turn cycle    Event
============= ==============================================================
-1            first beat on the ``hit_`` pins
0             first beat in the input register: frame opens, tag advances,
              configuration copy loaded, a kept beat is stored
2             earliest issue of pair (0, 1)
I + 1         a pair issued in cycle I is on the solver's inputs
I + 38        solver result, weights and bank words
I + 39 to 42  bank stages: read address, read data and matches, forward,
              add and saturate, write
I + 45        running maximum updated
39            the sweep tag takes the crossing's tag, in use from cycle 40
191           latest possible pair issue
223           crossing record (bx, flags, kept count) taken
236           result word loaded, peak and counters restart
239           ``vtx_valid`` and ``vtx_data`` at the pins
============= ==============================================================

If ``rst_n`` is high at the partition's pin from cycle R on, ``vtx_ready`` is
high from cycle R + 133 (one input register, 128 clear writes and four bank
stages).

Candidate store
~~~~~~~~~~~~~~~

Kept beats are written in arrival order into a 20-entry store, one per
cycle. Beats with ``hit_keep`` low are not stored. The partition takes bx
from the first beat and the frame flags from the beat with ``hit_last``.
The frame's configuration is latched at its first beat into one of two
copies, selected by bit 0 of the partition's crossing sequence number,
because the tail of one crossing overlaps the head of the next.

Pair issue
~~~~~~~~~~

Pairs are issued one per cycle in the order (0,1), (0,2), (1,2), (0,3),
(1,3), (2,3), and so on: all pairs (i, j) with i < j, ordered by j, then by
i. Pair (i, j) can issue once candidate j is in the store. In the pair,
candidate i is hit 1 and candidate j is hit 2. Every pair carries its
crossing's tag and copy select down the pipeline.

Kept candidate j is in the input register by cycle ``NCAND_MAX`` - n + j of
the turn, so with n kept candidates and one pair a cycle from the cycle after
candidate 1 arrives, the last pair issues by cycle
``NCAND_MAX`` + 1 - n + n(n-1)/2, which is at most 191 for ``NCAND_MAX`` = 20.
The partition defines its results only for frames that the top can send: at
most ``NCAND_MAX`` kept beats, frames at least ``TURN`` cycles apart, and a
``hit_last`` on every frame's last beat.

Solver
~~~~~~

For the pair the solver computes:

* Delta = z1 - z2, k = ct1 - ct2, and P = (Delta - k)(Delta + k), which is
  Delta^2 - k^2 and four times the quadratic's leading coefficient a;
* the vertex from the quadratic in x = z - (z1 + z2)/2, which for one face
  radius R has no linear term: x = -sign(Delta k) |k| sqrt(P Q) / (2 P),
  with Q = P + 4 R^2. The sign is the root that satisfies the unsquared
  equation d1 + d2 = -2 Delta x / k > 0;
* the flight distance d1 = sqrt(a1 + z (z - 2 z1)), the second square root;
* the vertex time t = (ct1 - d1) / c in time LSB.

The fixed-point form, widths and rounding are given in the solver section
of this document (Solver arithmetic) and in the reference model, which is
bit-exact with the RTL.

A pair is rejected, and counted, when

* its azimuth separation, min(|phi1 - phi2|, 4096 - |phi1 - phi2|), is below
  ``cfg_dphi``,
* P <= ``cfg_pmin`` (this includes every unphysical pair, |k| >= |Delta|), or
* the vertex falls outside the accumulator.

For one face radius the discriminant 16 P k^2 Q is never negative once
P > 0, and exactly one root satisfies the unsquared equation, so the solver
has no other rejection.

Accumulator and votes
~~~~~~~~~~~~~~~~~~~~~

The accumulator covers z from -128 mm to +128 mm in 64 bins of 4 mm and t
from -256 ps to +256 ps in 32 bins of 16 ps. With zpos = z + 512 in z units
and tpos = t + 128 in time LSB, an accepted vertex has 0 <= zpos < 1024 and
0 <= tpos < 256. Bin centres are the interpolation points:

* zq = zpos - 8, zi = zq >>> 4 (from -1 to 63), zf = (zq >> 1) & 7
* tq = tpos - 4, ti = tq >>> 3 (from -1 to 31), tf = tq & 7

The vote adds weight (8 - zf)(8 - tf) to bin (zi, ti), zf (8 - tf) to
(zi + 1, ti), (8 - zf) tf to (zi, ti + 1) and zf tf to (zi + 1, ti + 1). The
four weights add up to 64. A neighbour outside the accumulator (index -1, 64
or 32) loses its quarter.

A bin holds a 12-bit count and a 4-bit tag. A bin whose tag differs from the
crossing's reads as zero. A vote writes the sum of the bin's count and the
weight, saturated at 4095, with the crossing's tag. A vote whose sum exceeds
4095 sets the ``saturated`` flag.

Banks
~~~~~

Bin (zb, tb) lies in bank {tb[0], zb[0]}, so the four neighbours of every
vote fall in four different banks. Within a bank, with zh = zb >> 1 and
th = tb >> 1, the word is {th[3:0], zh[4:2]} and the bin is slot zh[1:0] of
the word, at bits [16 s + 15 : 16 s] with the count in the low 12 bits and
the tag in the high 4. Each bank is one ``fakeregfile_128x64`` with one read
port, one write port and a bit write mask, behind the SRAM wrapper. A read
and a write of the same word in one cycle return the old data.

A vote reads the word, registers the read data, forwards, adds and
saturates in one cycle, and then writes the one bin with its mask. A vote
sees the results of the three votes ahead of it in the same bank through
forwarding, matched on word and slot, with the newest match taking priority.

Sweep and reset clear
~~~~~~~~~~~~~~~~~~~~~

Every slot that carries no vote sweeps one word in all four banks. A sweep
reads the word and rewrites every bin whose tag differs from the sweep's tag
as count 0 with that tag, leaving out of its mask every bin written by one of
the three votes ahead of it. The sweep's tag is the tag of the newest
crossing whose turn has reached the vote stage: it changes at a fixed cycle
of every turn, the cycle at which the turn's first pair would reach the vote
stage, whether or not the crossing has a pair or a vote. Sweeps visit the 128
words in turn. Each turn leaves at least 32 such slots, so every word is
swept at least once every four crossings and a stale tag never comes round
again, even after a long run of crossings without votes.

The crossing sequence number starts at 0 after reset and the first crossing
uses tag 0. The partition ignores hit beats while ``vtx_ready`` is low. After reset the partition writes all 128 words of every bank with
the full mask, as count 0 and tag 0, whatever they held, and only then raises
``vtx_ready``. This takes 128 cycles. Scan shift can write the banks, so a
core reset must follow every scan test.

Peak and result
~~~~~~~~~~~~~~~

A running maximum follows every count that the crossing's votes write. A
count replaces the maximum only when it is larger, so on equal counts the
earlier vote wins, and within one vote the lower bank number wins. The
partition sends its result at ``L_PART`` cycles after the first beat was on
its pins, whatever the frame held.

``vtx_data`` and ``res_data`` hold the same word:

=========== ============== ==============================================
Bits        Field          Meaning
=========== ============== ==============================================
[63:52]     bx             crossing number of the frame's first beat
[51:40]     peak           peak count, 0 when no pair voted
[39:34]     zbin           z bin of the peak (0 when peak is 0)
[33:29]     tbin           t bin of the peak (0 when peak is 0)
[28:21]     votes          pairs that voted
[20:13]     rejects        pairs that the solver rejected
[12:8]      kept           kept candidates
[7]         vertex         peak is not 0
[6]         saturated      a vote was clipped at 4095
[5]         config         first frame on a newly applied configuration
[4]         early          early frames discarded before this frame
[3]         unready        frames discarded while not ready
[2]         gap            the frame ended at an idle cycle
[1]         long           the frame ended at its 28th beat
[0]         overlong       more than ``NCAND_MAX`` beats
=========== ============== ==============================================

votes + rejects = kept (kept - 1) / 2 for every crossing.

Result collection
-----------------

Each partition's ``vtx_valid`` and ``vtx_data`` are carried east along the
spine. The hit bus reaches column c through c + 1 registers, and the result
of column c returns through 4 - c registers, so every result has the same
latency. Because every crossing's result
leaves at the fixed offset ``L`` and dealt frames start at least 28 cycles
apart, results leave in crossing order, at least 28 cycles apart, with no
reorder buffer. ``res_valid`` is high for exactly one cycle per dealt frame,
and ``res_data`` is zero while ``res_valid`` is low.

============== ===================================================
Cycle          Stage (first beat at the ``cand_`` pins in cycle 0)
============== ===================================================
1              input register
2              frame decision, configuration and flags latched
3 to 5         look-ahead, hit terms (three stages), dealer
6 + c          column c register, at the partition's pins
246 + c        partition output register (``L_PART`` = 240)
247 + c        receive register in the spine
248 + c to 251 merge registers, column c joins at stage c
252            output register at the east edge
============== ===================================================

Configuration ring
------------------

The ring is a 78-bit shift register on ``ring_clk`` from ``ring_in`` to
``ring_out``. Bit 77 is loaded from ``ring_in`` and bit 0 drives
``ring_out`` from a register.

======== ============= ==================================== =============================
Bits     Field         Meaning                              Default
======== ============= ==================================== =============================
[77:68]  e_min         energy threshold                     8 (2 GeV)
[67:42]  rsq           face radius squared                  21086464
                                                            (R = 1148 mm)
[41:18]  pmin          largest rejected P                   65536
[17:7]   dphi          smallest azimuth separation          64
[6:3]    xfer_count    transfers completed, modulo 16       status, 0 after a ring reset
[2]      pending       an update is waiting for a transfer  status, 0 after a ring reset
[1]      busy          a transfer is in flight              status, 0 after a ring reset
[0]      ready         the core is ready, synchronised      status, 0 after a ring reset
======== ============= ==================================== =============================

In each ``ring_clk`` cycle, acting on the register contents before the edge:

* ``ring_capture`` loads bits [77:7] from the shadow register and bits [6:0]
  from the status. It takes priority over ``ring_shift``.
* ``ring_shift`` shifts the register by one place towards ``ring_out``.
* ``ring_update`` copies bits [77:7] into the shadow register and requests a
  transfer. It acts in parallel with a capture or shift in the same cycle.

A transfer moves the configuration from the ring to the core by a four-phase
request and acknowledge handshake, each crossing through a two-flop
synchroniser. The ring loads a transfer register from the shadow, raises the
request, waits for the acknowledge, drops the request and waits for the
acknowledge to drop. The transfer register is loaded only while the
handshake is idle and the acknowledge is low, and it is held while the
request is high, so the core always samples a complete configuration. The
ring reset does not change the transfer register, so a copy that the core
makes while the request is falling is still complete. Every update sets
``pending``, and ``pending`` is cleared only when the transfer register is
loaded in a cycle without an update, so another transfer starts from the
shadow once the current one has finished and the core always ends with the
last configuration written. ``xfer_count`` steps when the acknowledge is
seen high, and ``busy`` falls when it is seen low again.

The ring also starts a transfer from the shadow when its synchronised copy
of the core's ready bit rises, including the first time after a ring reset.
The rise sets ``pending`` as an update does, so a rise during a transfer
gives one more transfer after it.
After any reset, of either domain or both, the core therefore ends with the
configuration in the ring's shadow.

The core copies the transfer register when its synchronised request is high
and its acknowledge is low, and then raises the acknowledge. It applies the
copy only between frames, so every frame is dealt with one configuration,
which is latched at the frame's first beat and carried with it.

Clocks, resets and modes
------------------------

============ =========================== ==============================================
Clock        Frequency                   Domain
============ =========================== ==============================================
``clk``      1.12 GHz                    core: ingest, hit terms, dealer, partitions,
                                         collector
``ring_clk`` 50 MHz (10 MHz at least)    configuration ring, asynchronous to ``clk``
``scan_clk`` 100 MHz                     scan shift, asynchronous to both
============ =========================== ==============================================

``ring_clk`` must run from the fall of ``rst_n`` until the block is ready
again.

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1, and clock multiplexers put ``scan_clk`` on the core tree and on the
ring tree, so every chain shifts on ``scan_clk``. Each chain holds registers
of one functional domain only.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each has a
synchroniser. The synchroniser's output falls at the first rising edge of
its clock after the reset falls, and rises at the second rising edge at
which the reset is high. Flip-flops are reset synchronously from that
output, so each of them enters reset at an edge of its own clock. The
partitions take their ``rst_n`` from a registered reset pipeline
in the spine.

============== ============================================== ======================
Reset          Effect                                         Minimum length
============== ============================================== ======================
``rst_n``      Core: frames, partitions and results are       8 ``clk`` cycles
               cleared, the core configuration returns to
               its defaults and the partitions clear their
               banks (128 cycles) before the block is ready.
               Beats while the core is in reset are ignored
               and set no flag. When the block is ready
               again the ring transfers its shadow, so the
               core returns to the last configuration
               written.
``ring_rst_n`` Ring: shift and shadow registers return to     3 ``ring_clk`` cycles
               the defaults, and ``pending``, the request
               and the status counters are cleared. The
               transfer register keeps its value. A new
               transfer starts only once the core's
               acknowledge is seen low, and the first one
               brings the core back to the defaults.
============== ============================================== ======================

No port accepts a beat or a ring command while the logic behind it is in
reset. Count edge 0 as the first rising edge of ``clk`` at which ``rst_n`` is
sampled high, and cycle j as the cycle that starts at edge j. A frame whose
first beat is at the pins in cycle 142 or later is dealt. A first beat in
cycles 0 to 141 starts a frame that is discarded and flagged ``unready``. The
figure is the partition's 133 cycles from its ``rst_n`` pin to ``vtx_ready``
(two cycles of input register and 128 bank writes, with the pipeline
around them) plus 9 cycles of reset synchroniser, reset pipeline and ready
registers in the spine. Beats while ``rst_n`` is low, and a beat in the
cycle in which it rises, are not seen at all, and the first beat seen after
the reset starts a frame. Ring commands sampled at the first two rising
edges of ``ring_clk`` at which ``ring_rst_n`` is high are ignored, and
commands act from the third. After every exit from ``shift`` mode both
resets must be asserted together, overlapping for at least 3 ``ring_clk`` cycles, because scan
shift leaves arbitrary values in the ring's request and shadow registers and
in the banks.

RTL freeze
----------

The RTL was frozen at commit ``fe091e5``, after the first pass of both
levels to GDS, and is frozen now at commit ``5ab7173``, whose only change is
the output stage of the reset synchronisers. A later change to the RTL needs
a reason from a report, a review or a failing test, and its commit states
that reason.
