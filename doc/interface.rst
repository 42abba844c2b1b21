Daugava-VTX interface
=====================

This document gives what you see at the ports and registers of ``vtx_top``
and ``vtx_part``, fully enough to verify the block from. Field layouts,
units and the frame rules are those of the specification, which this
document does not repeat.

Top-level ports
---------------

=================== ====== ===== ============ ===============================
Port                Width  Dir   Clock        Function
=================== ====== ===== ============ ===============================
``clk``             1      in                 core clock, 1.12 GHz
``rst_n``           1      in    async        core reset, active low
``cand_valid``      1      in    ``clk``      candidate beat present
``cand_last``       1      in    ``clk``      last beat of the frame
``cand_data``       64     in    ``clk``      candidate word
``res_valid``       1      out   ``clk``      result present, one cycle per
                                              dealt frame
``res_data``        64     out   ``clk``      result word
``ring_clk``        1      in                 ring clock, 50 MHz
``ring_rst_n``      1      in    async        ring reset, active low
``ring_in``         1      in    ``ring_clk`` ring serial input (west edge)
``ring_shift``      1      in    ``ring_clk`` shift the ring by one place
``ring_capture``    1      in    ``ring_clk`` load shadow and status
``ring_update``     1      in    ``ring_clk`` copy the ring to the shadow and
                                              request a transfer
``ring_out``        1      out   ``ring_clk`` ring serial output (east edge)
``scan_clk``        1      in                 scan shift clock, 100 MHz
``scan_mode``       1      in    static       selects ``scan_clk`` on every
                                              tree
``scan_en``         1      in    ``scan_clk`` scan shift enable
``scan_in``         5      in    ``scan_clk`` chains 0 to 3 core, 4 ring
``scan_out``        5      out   ``scan_clk`` chains 0 to 3 core, 4 ring
=================== ====== ===== ============ ===============================

All ``clk`` inputs are sampled at the rising edge and all outputs change
after it. ``cand_*`` has 400 ps of input delay and ``res_*`` 360 ps of
output delay against the clock's mean arrival. Ring pins have 10 ns against
``ring_clk``.

Partition ports
---------------

=================== ====== ===== ===========================================
Port                Width  Dir   Function
=================== ====== ===== ===========================================
``clk``             1      in    core clock, or ``scan_clk`` in shift mode
``rst_n``           1      in    synchronous reset, active low
``hit_valid``       1      in    a beat of this partition's frame
``hit_keep``        1      in    the beat is a kept candidate
``hit_last``        1      in    last beat of the frame
``hit_data``        93     in    hit terms, bx and frame flags
``cfg_rsq``         26     in    face radius squared
``cfg_pmin``        24     in    smallest accepted P
``cfg_dphi``        11     in    smallest accepted azimuth separation
``vtx_valid``       1      out   result present
``vtx_data``        64     out   result word
``vtx_ready``       1      out   the banks are clear and frames are accepted
``scan_en``         1      in    scan shift enable
``scan_in``         4      in    scan chain inputs
``scan_out``        4      out   scan chain outputs
=================== ====== ===== ===========================================

Every partition input is registered next to its pin and every output comes
from a register, so a path between the partition and the spine is one
register, a wire and one register.

Candidate interface
-------------------

A frame's first beat at the ``cand_`` pins in cycle n gives its result at
the ``res_`` pins in cycle n + 252, for every frame that is dealt. Frames
that are discarded give no result of their own. Their flag appears in the
next dealt frame's result.

When ``rst_n`` falls in cycle k, every result due in cycle k + 1 or earlier
leaves whole, and no result due in cycle k + 2 or later leaves. From edge
k + 2, ``res_valid`` stays low and ``res_data`` zero until the result of a
frame that starts after the reset. A fall within the
setup time of edge k + 1 can count as a fall in cycle k + 1. After
power-up, ``res_valid`` and ``res_data`` are defined from edge k + 2 when
``rst_n`` first falls in cycle k, or from the third rising edge of ``clk``
at which ``rst_n`` is low when it is low from power-up.

Where two events meet in one cycle the outcome is:

=============================================== ============================
Case                                            Outcome
=============================================== ============================
beat with ``cand_last`` that is also the 28th    ends the frame, ``long`` not
                                                set
beat with ``cand_last`` that is also the first   one-beat frame
beat while ``rst_n`` is low, or in the cycle    not seen, and sets no flag
in which it rises
beat in the first cycle after ``rst_n`` rises   the block is not ready, so
                                                the frame is discarded
                                                (``unready``)
frame start in the cycle a transfer is applied  the frame is dealt with the
                                                configuration in force at its
                                                first beat; the transfer is
                                                applied only between frames
=============================================== ============================

Configuration ring
------------------

The ring register, its fields and its defaults are in the specification
(Configuration ring). Commands are sampled at the rising edge of
``ring_clk`` and act on the register contents before the edge.

================================= ==========================================
Commands in one cycle             Outcome
================================= ==========================================
``ring_shift``                    shift by one place
``ring_capture``                  load bits [77:7] from the shadow and [6:0]
                                  from the status
``ring_capture``, ``ring_shift``  capture, no shift
``ring_update``                   shadow takes bits [77:7] and ``pending``
                                  is set; the transfer starts from the
                                  shadow at the next edge, or once the
                                  transfer in flight has ended
``ring_update`` with either       the shadow takes the contents before the
                                  edge; capture or shift acts as alone
``ring_update`` while pending     the shadow takes the new contents; one
                                  further transfer carries the newest
================================= ==========================================

``ring_out`` is bit 0 of the ring register, from a register. When
``ring_rst_n`` falls, a command sampled at the next rising edge of
``ring_clk`` still acts, the ring register and the shadow return to their
defaults at the edge after it, and every command is ignored from then until
the release (specification, Clocks, resets and modes). A fall within the
setup time of that next edge can take effect one edge later.

Memories
--------

Each partition holds four banks. A bank access is one read and one write a
cycle. A read and a write of the same word in one cycle return the old data.
A vote and a sweep never meet on one slot, because a slot carries either a
vote or a sweep. A vote that follows another vote to the same bin within
three slots sees its result by forwarding, so the order of votes is the
order of pairs. A sweep that follows a vote to the same word within three
slots leaves that bin out of its mask.
