#!/usr/bin/env python3
"""Daugava-VTX top-level test cases"""

import argparse
import dataclasses
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_part_cases import (CASES, CONFIG_FLAG, HIT_Z_MAX, bin_centre, mixed_event, pair_count,  # noqa: E402
                            first_vote, phase_word, photon, probe_frame, result_entries, solve_pair,
                            spread_frame, versions_entry, vertex_event, vm, word_bin, write_lines)

COMMAND = "python3 tests/gen_top_cases.py"


def sweep_hazard_frame(rng, word, bx, kept=12, idle=8):
    """Beats 2 to idle + 1 below threshold, so sweeps follow the vote of pair (0,1).

    The vote of pair (0,1) lands in the given bank word. The next vote comes
    idle slots later, after any sweep within three slots of pair (0,1) has
    written, so a sweep that wrote over that vote would lower the peak. Every
    pair must vote, because a rejected pair frees its slot for a sweep and
    then the sweep count per turn is not fixed.
    """
    zi, ti = word_bin(word)
    z_vertex, t_vertex = bin_centre(zi, ti)
    for _ in range(400):
        photons = vertex_event(rng, kept, z_vertex, t_vertex, bx, gap=800)
        words = photons[:2] + [vm.candidate_word(0, 0, rng.randrange(vm.EMIN_DEFAULT), rng.randrange(4096), bx)
                               for _ in range(idle)] + photons[2:]
        frame = probe_frame(words)
        vote = first_vote(frame)
        if vote is None or vm.bank_address(*vote[0])[1] != word:
            continue
        accumulation = vm.accumulate(frame, solve_pair)
        if accumulation.votes != pair_count(kept) or accumulation.saturated:
            continue

        # the peak must be the bin of that vote, clear of every other bin by more than its weight
        (zb, tb), weight = vote
        others = max(accumulation.counts[z][t] for z in range(vm.ZBINS) for t in range(vm.TBINS)
                     if (z, t) != (zb, tb))
        if (accumulation.zbin, accumulation.tbin) == (zb, tb) and accumulation.peak - weight > others:
            return words
    raise RuntimeError(f"no sweep hazard frame found for word {word}")

# Cycles from the first cycle with rst_n high at the pin to the first cycle in
# which a frame's first beat is dealt. The specification counts 142 from the
# first edge that samples rst_n high, one cycle later.
TOP_READY_CYCLES = 143
READY_MARGIN = 320

PERIOD_NS = 0.892857
RING_PERIOD_NS = 20.0
RING_BITS = vm.RING_W

# Ring handshake bounds in ring cycles, counted from the edge that starts a
# transfer. They only widen or narrow the set of configurations a frame may
# use, so they are generous.
COPY_MAX = 6
HANDSHAKE_MIN = 5
HANDSHAKE_MAX = 14
MARGIN = 3


# rst_n falls at 10%, 50% and 90% of the period and 3.5 ps after the edge,
# in 1/256 of the period
RESET_FALLS = (26, 128, 230, 1)

# The ready status bit reaches the ring within four ring cycles.
READY_SYNC_CYCLES = 4 * 23


def core_cycle_at(time_ns):
    """Core cycle that contains a time, cycle n starting at (n + 0.5) periods."""
    return math.floor(time_ns / PERIOD_NS - 0.5)


def cycle_start(cycle):
    return (cycle + 0.5) * PERIOD_NS


def ring_bits(word):
    return [(word >> bit) & 1 for bit in range(RING_BITS)]


def default_register():
    bits = ring_bits(vm.ring_word(vm.Config()))
    return [(bit, index >= vm.RING_CFG_LSB) for index, bit in enumerate(bits)]


class TopCase:
    """Stimulus at the top's pins, a model of the ring register, and the results."""

    def __init__(self, name, seed, figures=False):
        self.name = name
        self.rng = random.Random(seed)
        self.figures = figures
        self.core = []
        self.ring = []
        self.edges = []
        self.phases = []
        self.core_resets = []
        self.reset_falls = {}
        self.versions = []

        # ring model
        self.register = default_register()
        self.shadow = vm.Config()
        self.ring_reset_active = False
        self.ring_reset_due = False
        self.ring_reset_edges = 0
        self.ring_ignore_until = -1
        self.ring_sees_ready = False
        self.reset_cut_transfer = False
        self.busy_until = -1
        self.current_start = -100
        self.pending_start = None
        self.xfer_count = 0
        self.xfer_known = True

    # core pins

    def grow(self, length):
        while len(self.core) < length:
            self.core.append([0, 0, 0, 0])

    def phase(self, cycle, text):
        self.phases.append((cycle, text))
        print(f"  {self.name}: cycle {cycle}: {text}")

    def place(self, cycle, words, last=True):
        self.grow(cycle + len(words))
        for index, word in enumerate(words):
            entry = self.core[cycle + index]
            if entry[1]:
                raise ValueError(f"{self.name}: beats collide at cycle {cycle + index}")
            entry[1] = 1
            entry[2] = int(last and index == len(words) - 1)
            entry[3] = word
        return cycle

    def core_reset(self, cycle, length, fall=0):
        """rst_n low for length cycles from cycle; returns the first cycle with rst_n high.

        rst_n falls fall/256 of a period after the edge that starts the
        cycle, or with the edge itself for 0.
        """
        # The ring model reads the core's ready state at each edge, so the
        # ring may run at most a couple of edges past a reset placed late,
        # and only while it already sees the core ready.
        passed = [time for time in self.edges if time >= cycle_start(cycle)]
        if len(passed) > 2 or (passed and not self.ring_sees_ready):
            raise ValueError(f"{self.name}: core reset at cycle {cycle} placed after the ring passed it")
        self.grow(cycle + length)
        for index in range(cycle, cycle + length):
            self.core[index][0] = 1
        if not 0 <= fall < 256:
            raise ValueError(f"{self.name}: rst_n fall phase {fall} outside the cycle")
        if fall:
            self.reset_falls[cycle] = fall
        release = cycle + length
        self.core_resets.append((cycle, release))

        # A transfer whose request is still high when the reset ends completes
        # after it. The core cannot acknowledge while in reset, which starts
        # at edge cycle + 2, so an update that reaches the core from then on
        # is certain to follow. One cycle is kept as margin.
        in_flight = [v for v in self.versions if v["edge"] is not None and v["emin"] <= release
                     and self.edges_time(v["copy_edge"] - COPY_MAX + HANDSHAKE_MAX) >= cycle_start(cycle - 2)]
        self.version(vm.Config(), cycle, cycle, True, "core reset")
        for old in in_flight:
            certain = old["emin"] >= cycle + 3
            copy_after = max(release + 12, core_cycle_at(self.edges_time(old["copy_edge"])) + 4)
            self.version(old["cfg"], release, None, certain, "transfer after core reset",
                         copy_after=copy_after)
        return release

    def ready_cycle(self, release):
        return release + TOP_READY_CYCLES

    def settled_cycle(self):
        """First frame start at which every transfer so far has surely been copied."""
        last = 0
        for version in self.versions:
            if version["copy_edge"] is not None:
                last = max(last, core_cycle_at(self.edges_time(version["copy_edge"])) + 4)
            elif version["copy_after"] is not None:
                last = max(last, version["copy_after"])
        return last + MARGIN + 1

    # ring pins

    def edges_time(self, edge):
        if edge < len(self.edges):
            return self.edges[edge]
        last = self.edges[-1] if self.edges else -RING_PERIOD_NS / 2
        return last + (edge - len(self.edges) + 1) * RING_PERIOD_NS

    def ring_word(self, shift=0, ring_in=0, capture=0, update=0, rst=0, align=None, phase=0, status=None,
                  scan=0):
        """Append one ring cycle and apply it to the register model; returns its edge index.

        scan puts the block in shift mode for the cycle, with scan_clk held low.
        """
        edge = len(self.ring)
        earliest = self.edges[-1] + RING_PERIOD_NS if self.edges else RING_PERIOD_NS / 2
        if align is not None:
            time = cycle_start(align) + (phase + 0.5) / 16 * PERIOD_NS
            if time < earliest + PERIOD_NS:
                raise ValueError(f"{self.name}: ring edge {edge} cannot reach core cycle {align}")
        else:
            time = earliest
        self.edges.append(time)

        word = {"in": ring_in, "shift": shift, "capture": capture, "update": update, "rst": rst,
                "check": 0, "expect": 0, "align": align or 0, "phase": phase, "scan": scan}
        # ring_out is checked in every ring cycle in which the model knows it
        value, known = self.register[0]
        if known:
            word["check"] = 1
            word["expect"] = value
        self.ring.append(word)

        # In shift mode both clock trees take the stopped scan_clk, so no
        # register moves whatever the ring pins do.
        if scan:
            if rst:
                raise ValueError(f"{self.name}: ring reset at ring edge {edge} in shift mode")
            return edge

        # A command at the first edge after ring_rst_n falls still acts. The
        # register returns to its defaults at the next edge.
        if self.ring_reset_due or (rst and self.ring_reset_active):
            if not rst:
                raise ValueError(f"{self.name}: ring reset shorter than two edges at ring edge {edge}")
            if self.ring_reset_due:
                self.ring_reset(edge)
                self.ring_reset_due = False
            self.ring_reset_active = True
            self.ring_reset_edges += 1
            self.ring_sees_ready = False
            return edge
        if rst:
            self.ring_reset_due = True
            self.ring_reset_edges = 1

        # A transfer cut by the ring reset keeps the handshake busy until the
        # ring sees the core's acknowledge low.
        if self.ring_reset_active:
            if self.ring_reset_edges < 3:
                raise ValueError(f"{self.name}: ring reset of {self.ring_reset_edges} cycles before ring edge {edge}")
            self.ring_reset_active = False
            self.ring_ignore_until = edge + 2
            if self.reset_cut_transfer:
                self.busy_until = max(self.busy_until, edge + HANDSHAKE_MAX)
        if edge <= self.ring_ignore_until:
            return edge

        # The ring transfers its shadow when it sees the core's ready rise.
        ready = self.core_ready(core_cycle_at(time))
        if ready and not self.ring_sees_ready:
            self.ring_update(edge, None, sync_edges=3)
        self.ring_sees_ready = ready

        before = list(self.register)
        if update:
            self.ring_update(edge, before)
        if capture:
            self.register = self.captured(edge, **(status or {}))
        elif shift:
            self.register = before[1:] + [(ring_in, True)]
        return edge

    def ring_reset(self, edge):
        # A transfer in flight may or may not reach the core. The transfer
        # register keeps its value, so what it brings is still complete.
        for version in self.versions:
            if version["copy_edge"] is not None and version["copy_edge"] >= edge:
                version["certain"] = False
        self.reset_cut_transfer = self.busy_until > edge
        self.register = default_register()
        self.shadow = vm.Config()
        self.pending_start = None
        self.xfer_count = 0

    def captured(self, edge, busy=None, pending=None):
        bits = ring_bits(vm.ring_word(self.shadow))
        register = [(bit, True) for bit in bits]
        status = self.status(edge)
        if busy is not None:
            status[1] = (busy, True)
        if pending is not None:
            status[2] = (pending, True)
        for index in range(vm.RING_CFG_LSB):
            register[index] = status[index]
        return register

    def status(self, edge):
        """Status bits [6:0] at a capture, unknown where timing decides them."""
        quiet = edge >= self.busy_until
        time = self.edges[edge]
        cycle = core_cycle_at(time)
        ready = None
        for start, release in self.core_resets:
            if start <= cycle - READY_SYNC_CYCLES and cycle < release + TOP_READY_CYCLES:
                ready = 0
        if ready is None:
            settled = all(cycle >= release + TOP_READY_CYCLES + READY_SYNC_CYCLES or cycle < start
                          for start, release in self.core_resets)
            ready = 1 if settled else None
        bits = [(ready or 0, ready is not None), (0, quiet), (0, quiet)]
        for index in range(4):
            bits.append(((self.xfer_count >> index) & 1, quiet and self.xfer_known))
        return bits

    def core_ready(self, cycle):
        """The core is out of reset and its banks are clear in this cycle."""
        ready = False
        for start, release in self.core_resets:
            if start <= cycle:
                ready = cycle >= release + TOP_READY_CYCLES
        return ready

    def ring_update(self, edge, register, sync_edges=0):
        """An update of the shadow from register, or with register None a transfer of the shadow."""
        if register is None:
            cfg = self.shadow
        else:
            if not all(known for _, known in register[vm.RING_CFG_LSB:]):
                raise ValueError(f"{self.name}: update at ring edge {edge} of an unknown register")
            value = sum(bit << index for index, (bit, _) in enumerate(register))
            cfg = vm.ring_config(value)
            self.shadow = cfg

        # Bound when the core can copy this update. A transfer that the ring
        # starts on seeing ready starts up to sync_edges later. The transfer
        # count stays known only where the handshake state is certain.
        latest = edge + sync_edges
        if edge >= self.busy_until:
            start = latest
            self.current_start = edge
            self.busy_until = latest + HANDSHAKE_MAX
            self.pending_start = None
            self.xfer_count += 1
        elif self.pending_start is not None and latest < self.pending_start:
            start = self.pending_start
            if edge >= self.current_start + HANDSHAKE_MIN:
                self.xfer_known = False
        else:
            start = self.busy_until
            if self.pending_start is not None or not (self.current_start + 2 <= edge
                                                      < self.current_start + HANDSHAKE_MIN):
                self.xfer_known = False
            self.xfer_count += 1
            self.pending_start = start
            self.busy_until = start + HANDSHAKE_MAX
        time = self.edges[edge]
        why = f"update at ring edge {edge}" if register is not None else f"ready seen at ring edge {edge}"
        self.version(cfg, core_cycle_at(time) + 1, None, True, why, edge=edge, copy_edge=start + COPY_MAX)

    def version(self, cfg, emin, emax, certain, why, edge=None, copy_edge=None, copy_after=None):
        self.versions.append({"cfg": cfg, "emin": emin, "emax": emax, "certain": certain, "why": why,
                              "edge": edge, "copy_edge": copy_edge, "copy_after": copy_after})

    def ring_idle(self, count):
        for _ in range(count):
            self.ring_word()

    def ring_until(self, cycle):
        """Idle ring cycles until the next edge falls after a core cycle."""
        while self.edges_time(len(self.ring)) < cycle_start(cycle):
            self.ring_word()

    def ring_write(self, cfg, status=0):
        """Shift a configuration in, bit 0 first."""
        bits = ring_bits(vm.ring_word(cfg, status))
        for bit in bits:
            self.ring_word(shift=1, ring_in=bit)

    def ring_readback(self, capture=True, shift=0, **status):
        """Capture, then rotate the register once round while checking ring_out."""
        if capture:
            self.ring_word(capture=1, shift=shift, ring_in=1, status=status)
        for _ in range(RING_BITS):
            value, known = self.register[0]
            self.ring_word(shift=1, ring_in=value if known else 0)

    def ring_toggle(self, **fields):
        """Shift once with ring_in the inverse of bit 77, keeping an alternating pattern."""
        value, _ = self.register[RING_BITS - 1]
        return self.ring_word(shift=1, ring_in=1 - value, **fields)

    def ring_reset_cycles(self, count=3, **first):
        """ring_rst_n low for count cycles, the first of them with the commands in first."""
        self.ring_word(rst=1, **first)
        for _ in range(count - 1):
            self.ring_word(rst=1)
        return len(self.ring)

    # results

    def finalize_versions(self):
        for version in self.versions:
            if version["emax"] is None:
                if version["copy_edge"] is not None:
                    version["emax"] = core_cycle_at(self.edges_time(version["copy_edge"])) + 4
                else:
                    version["emax"] = version["copy_after"]
        for index, version in enumerate(self.versions):
            version["index"] = index
        if len(self.versions) > 127:
            raise ValueError(f"{self.name}: {len(self.versions)} configuration versions")

    def choices_for(self, start, base, segment_start):
        """(low, high) version range that a frame starting at start may use."""
        low = base
        high = base
        for version in self.versions[base + 1:]:
            index = version["index"]
            if version["emin"] < segment_start:
                continue
            if version["emin"] < start + MARGIN:
                high = max(high, index)
            if version["certain"] and version["emax"] + MARGIN < start:
                low = max(low, index)
        return low, high

    def expected(self):
        self.finalize_versions()
        entries = []
        resets = self.core_resets
        bases = {}
        for version in self.versions:
            if version["why"] == "core reset":
                bases[version["emin"]] = version["index"]

        for number, (start, release) in enumerate(resets):
            end = resets[number + 1][0] if number + 1 < len(resets) else len(self.core)
            base = bases[start]

            # Beats while rst_n is low are not seen. A beat in the cycle in
            # which rst_n rises is sampled with the first high rst_n, which
            # the specification leaves open, so a one-beat frame there is
            # allowed only where a later discarded frame sets unready anyway.
            stream = []
            unsure = False
            flagged = False
            for cycle in range(start, end):
                rst, valid, last, data = self.core[cycle]
                if rst:
                    stream.append((0, 0, 0))
                    continue
                opens = valid and (cycle == release or not self.core[cycle - 1][1] or self.core[cycle - 1][2])
                if opens and cycle == release and last:
                    unsure = True
                if opens and release < cycle < release + TOP_READY_CYCLES:
                    flagged = True
                stream.append((valid, last, data))
            if unsure and not flagged:
                raise ValueError(f"{self.name}: one-beat frame in the cycle rst_n rises at {release}")
            ready = release + TOP_READY_CYCLES - start
            # The reset synchroniser takes rst_n at the first edge after it
            # falls and its loads at the edge after that. When rst_n falls in
            # cycle k, results due up to cycle k + 1 still leave. The bench
            # has no delays, so no fall lies within the setup time of an edge
            # and each has one outcome.
            drain_limit = resets[number + 1][0] + 1 if number + 1 < len(resets) else None
            sort_key = start + 2 if number else -1
            entries.append((sort_key, 0, [versions_entry(base)]))

            frame_sets = {}
            reference = vm.ingest(stream, ready, vm.Config())
            for frame_index, frame in enumerate(reference):
                frame_start = frame.start + start
                slot = frame_start + vm.LATENCY_TOP
                if drain_limit is not None and slot > drain_limit:
                    continue
                low, high = self.choices_for(frame_start, base, start)
                choices = []
                for index in range(low, high + 1):
                    if index not in frame_sets:
                        frames = vm.ingest(stream, ready, (lambda cfg: (lambda cycle: (cfg, False)))(
                            self.versions[index]["cfg"]))
                        if [f.start for f in frames] != [f.start for f in reference]:
                            raise ValueError("configuration changed frame boundaries")
                        frame_sets[index] = frames
                    frame = frame_sets[index][frame_index]
                    word = vm.crossing_result(frame, solve_pair)
                    choices.append((index, False, word))
                    if index > base:
                        choices.append((index, True, word | CONFIG_FLAG))
                entries.append((slot, 1, result_entries(slot, choices)))
        entries.sort(key=lambda entry: (entry[0], entry[1]))
        words = []
        slots = []
        for slot, kind, entry_words in entries:
            words += entry_words
            if kind:
                slots.append(slot)
        return words, slots

    def write(self, tail=300):
        self.ring_until(len(self.core) + tail)
        expect_words, slots = self.expected()
        ring_end = core_cycle_at(self.edges_time(len(self.ring))) if self.ring else 0
        end = max(len(self.core) + tail, (slots[-1] + 40) if slots else 0, ring_end + 40)

        core_words = [(self.reset_falls.get(cycle, 0) << 72) | (rst << 66) | (valid << 65) | (last << 64) | data
                      for cycle, (rst, valid, last, data) in enumerate(self.core)]
        ring_words = []
        for word in self.ring:
            value = word["in"] | (word["shift"] << 1) | (word["capture"] << 2) | (word["update"] << 3)
            value |= (word["rst"] << 4) | (word["check"] << 5) | (word["expect"] << 6) | (word["scan"] << 7)
            value |= (word["phase"] << 8) | (word["align"] << 16)
            ring_words.append(value)
        meta = [len(core_words), len(ring_words), len(expect_words), len(self.phases), end,
                int(self.figures), TOP_READY_CYCLES, 0, round(PERIOD_NS * 1e6)]

        command = f"{COMMAND} {self.name}"
        prefix = os.path.join(CASES, f"top_{self.name}")
        write_lines(prefix + "_meta.hex", 16, meta, command)
        # Widen the core words only where a reset falls within a cycle
        core_digits = 20 if self.reset_falls else 18
        write_lines(prefix + "_core.hex", core_digits, core_words, command)
        write_lines(prefix + "_ring.hex", 10, ring_words, command)
        write_lines(prefix + "_expect.hex", 20, expect_words, command)
        write_lines(prefix + "_phase.hex", 72, [phase_word(c, t) for c, t in self.phases], command)
        choices = sum(1 for word in expect_words if word >> 72 == 2)
        print(f"  {self.name}: {len(core_words)} core cycles, {len(ring_words)} ring cycles, "
              f"{len(slots)} results, {choices} choices, {len(self.versions)} configuration versions, "
              f"run ends at cycle {end}")


# Stimulus builders

def start_case(case, core_length=16, ring_length=4):
    """Both resets from time zero; returns the cycle after which frames can start."""
    release = case.core_reset(0, core_length)
    for _ in range(ring_length):
        case.ring_word(rst=1)
    case.ring_idle(4)
    case.phase(0, "both resets")
    return release + READY_MARGIN


def full_event(rng, bx):
    return mixed_event(rng, vm.NCAND_MAX, bx)


def below(rng, bx, count=1):
    return [vm.candidate_word(rng.randint(-HIT_Z_MAX, HIT_Z_MAX), rng.randint(-2000, 6000),
                              rng.randrange(vm.EMIN_DEFAULT), rng.randrange(4096), bx)
            for _ in range(count)]


def ring_event(rng, bx, count=20):
    """Candidates spread over the thresholds of every ring test configuration."""
    z_vertex = rng.randint(-400, 400)
    t_vertex = rng.randint(-100, 100)
    radius = rng.choice([4592, 4729, 6688, 3296])
    words = []
    for _ in range(count):
        z_hit = rng.randint(-HIT_Z_MAX, HIT_Z_MAX)
        if rng.random() < 0.8:
            words.append(photon(z_vertex, t_vertex, z_hit, rng.randrange(4096), rng.randrange(1024), bx, radius))
        else:
            words.append(vm.candidate_word(z_hit, rng.randint(-2000, 6000), rng.randrange(1024),
                                           rng.randrange(4096), bx))
    return words


def torn_configurations(old, new):
    """Every configuration that takes some fields from old and the others from new."""
    names = [field.name for field in dataclasses.fields(vm.Config)]
    mixes = []
    for choice in itertools.product((0, 1), repeat=len(names)):
        if 0 < sum(choice) < len(names):
            values = {name: getattr(new if pick else old, name) for name, pick in zip(names, choice)}
            mixes.append(vm.Config(**values))
    return mixes


def torn_coverage(rng, old, new, frames=12):
    """How many torn configurations give a result unlike both old and new on sample frames."""
    samples = []
    for crossing in range(frames):
        words = ring_event(rng, crossing)
        stream = [(1, int(index == len(words) - 1), word) for index, word in enumerate(words)]
        samples.append(stream)

    def results(cfg):
        return [vm.crossing_result(vm.ingest(stream, 0, cfg)[0], solve_pair) for stream in samples]

    pure = {tuple(results(old)), tuple(results(new))}
    mixes = [cfg for cfg in torn_configurations(old, new) if cfg not in (old, new)]
    seen = sum(1 for cfg in mixes if tuple(results(cfg)) not in pure)
    return seen, len(mixes)


def alternating_config():
    """Ring contents 1010... from bit 77 down, which one shift turns into 0101..."""
    word = sum(1 << bit for bit in range(RING_BITS) if bit % 2 == 1)
    return vm.ring_config(word)


# Runs

def case_workload():
    case = TopCase("workload", 11, figures=True)
    rng = case.rng
    start = start_case(case)
    case.phase(start, "full crossings every 28 cycles")
    for crossing in range(300):
        case.place(start, full_event(rng, crossing & 0xFFF))
        start += vm.CROSSING_CYCLES
    case.ring_until(start)
    return case


def case_sparse():
    case = TopCase("sparse", 12)
    rng = case.rng
    start = start_case(case)
    case.phase(start, "empty and sparse crossings")
    for crossing in range(160):
        bx = crossing & 0xFFF
        kind = crossing % 8
        if kind == 0:
            words = below(rng, bx)
        elif kind == 1:
            words = below(rng, bx, rng.randint(1, 5)) + mixed_event(rng, rng.randint(2, 12), bx)
        elif kind == 2:
            words = below(rng, bx, rng.randint(2, 20))
        elif kind == 3:
            words = below(rng, bx, rng.randint(0, 4)) + mixed_event(rng, 1, bx) + below(rng, bx, 2)
        elif kind == 4:
            words = mixed_event(rng, 2, bx)
        elif kind == 5:
            words = below(rng, bx, 5) + mixed_event(rng, 15, bx)
        elif kind == 6:
            words = mixed_event(rng, rng.randint(3, 19), bx) + below(rng, bx)
        else:
            words = mixed_event(rng, rng.randint(1, 20), bx, below=0.5)
        case.place(start, words)
        start += vm.CROSSING_CYCLES
    case.ring_until(start)
    return case


def case_malformed():
    case = TopCase("malformed", 13)
    rng = case.rng
    start = start_case(case)
    step = vm.CROSSING_CYCLES

    def normal(cycle, count=vm.NCAND_MAX):
        case.place(cycle, full_event(rng, cycle & 0xFFF)[:count])

    def run(cycle, count, last):
        case.place(cycle, mixed_event(rng, count, cycle & 0xFFF), last=last)

    case.phase(start, "normal frames")
    for _ in range(9):
        normal(start)
        start += step

    case.phase(start, "gap after the first beat")
    run(start, 1, False)
    run(start + 9, 19, True)
    start += step
    normal(start)
    start += step

    case.phase(start, "late last beats")
    for count in (21, 24, 27):
        run(start, count, True)
        start += step
        normal(start)
        start += step

    case.phase(start, "28 beats without last")
    run(start, 28, False)
    start += step
    normal(start)
    start += step
    run(start, 28, True)
    start += step
    normal(start)
    start += step

    case.phase(start, "40 beats without last")
    run(start, 40, False)
    start += 2 * step
    normal(start)
    start += step

    case.phase(start, "early frames")
    normal(start, 4)
    run(start + 15, 3, True)
    start += step
    normal(start, 4)
    run(start + 27, 1, True)
    start += step
    normal(start)
    start += step
    normal(start, 3)
    run(start + 10, 2, True)
    run(start + 20, 2, True)
    start += step
    normal(start)
    start += step

    case.phase(start, "gaps inside frames")
    run(start, 10, False)
    run(start + 11, 9, True)
    start += step
    normal(start)
    start += step
    run(start, 20, False)
    start += step
    run(start, 1, False)
    start += step
    run(start, 1, True)
    run(start + 1, 6, True)
    start += step
    normal(start)
    start += step

    # Two early frames around stray one-beat frames must not move the
    # round-robin, or a partition gets its next frame 170 cycles later.
    case.phase(start, "stray frames between early ones")
    base = start
    for offset in (0, 28, 56, 84):
        normal(base + offset)
    run(base + 112, 1, True)
    run(base + 113, 1, True)
    run(base + 114, 1, True)
    normal(base + 142)
    normal(base + 170)
    start = base + 198
    for _ in range(24):
        normal(start)
        start += step

    case.phase(start, "one-beat frames at full rate")
    for _ in range(10):
        run(start, 1, True)
        start += step
    for _ in range(10):
        normal(start)
        start += step
    case.ring_until(start)
    return case


def traffic(case, first, last, make):
    """Frames every 28 cycles from first up to last; returns the next free slot."""
    cycle = first
    while cycle < last:
        case.place(cycle, make(cycle))
        cycle += vm.CROSSING_CYCLES
    return cycle


def next_edge_cycle(case):
    return core_cycle_at(case.edges_time(len(case.ring)))


def case_ring():
    case = TopCase("ring", 14)
    rng = case.rng
    frames_start = start_case(case)
    step = vm.CROSSING_CYCLES
    case.phase(frames_start, "traffic with ring updates")
    case.ring_write(alternating_config())
    case.ring_word(update=1)
    case.ring_idle(HANDSHAKE_MAX)
    case.ring_readback()
    case.ring_idle(4)

    # Put an update at every cycle of the frame: align its ring edge to a
    # frame start plus offset, at a different sub-cycle phase each time.
    case.phase(next_edge_cycle(case), "updates at every frame phase")
    for offset in range(step):
        case.ring_toggle()
        edge_cycle = next_edge_cycle(case) + 2
        frame = frames_start + ((edge_cycle - frames_start) // step + 1) * step
        case.ring_word(update=1, align=frame + offset, phase=(offset * 5) % 16)
        case.ring_idle(HANDSHAKE_MAX - 3)

    # a second update while the first is still in its handshake
    case.phase(next_edge_cycle(case), "second update during a transfer")
    for spacing in range(1, 10):
        case.ring_toggle()
        case.ring_word(update=1)
        if spacing == 1:
            case.ring_toggle(update=1)
        else:
            case.ring_toggle()
            case.ring_idle(spacing - 2)
            case.ring_word(update=1)
        case.ring_idle(HANDSHAKE_MAX + 4)

    # status while a transfer is in flight, alone and with an update pending
    case.phase(next_edge_cycle(case), "status during a transfer")
    case.ring_toggle()
    case.ring_word(update=1)
    case.ring_idle(2)
    case.ring_readback(busy=1, pending=0)
    case.ring_idle(HANDSHAKE_MAX)
    case.ring_toggle()
    case.ring_word(update=1)
    case.ring_toggle()
    case.ring_idle(1)
    case.ring_word(update=1)
    case.ring_readback(busy=1, pending=1)
    case.ring_idle(HANDSHAKE_MAX)

    # three updates in a row end on the last one
    case.ring_toggle()
    case.ring_word(update=1)
    case.ring_toggle(update=1)
    case.ring_toggle(update=1)
    case.ring_idle(2 * HANDSHAKE_MAX)
    case.phase(next_edge_cycle(case), "read back after the updates")
    case.ring_readback()

    # update together with capture, then capture together with shift
    case.ring_word(update=1, capture=1)
    case.ring_idle(HANDSHAKE_MAX)
    case.ring_readback(shift=1)
    case.ring_idle(HANDSHAKE_MAX)
    case.ring_write(vm.Config(e_min=10, rsq=(4 * 1150) ** 2, pmin=50000, dphi=40))
    case.ring_word(update=1)
    case.ring_idle(HANDSHAKE_MAX)
    case.ring_readback()

    traffic(case, frames_start, next_edge_cycle(case) + 300,
            lambda cycle: ring_event(rng, cycle & 0xFFF))
    return case


def case_ring_phase():
    case = TopCase("ring_phase", 15)
    rng = case.rng
    frames_start = start_case(case)
    case.ring_write(alternating_config())
    case.ring_word(update=1)
    case.ring_idle(HANDSHAKE_MAX)
    changes = []

    def update(phase, rst=0):
        old = case.shadow
        case.ring_toggle()
        target = next_edge_cycle(case) + 3
        case.ring_word(update=1, align=target, phase=phase, rst=rst)
        changes.append((old, case.shadow))
        return target

    # Sweep the phase of the updating ring edge over the core clock, with a
    # core or ring reset at each step of the transfer that follows. Either
    # reset acts one edge after the edge at which its synchroniser sees the
    # fall, so each falls one cycle before the step it is aimed at.
    core_offsets = [-1, 0, 1, 2, 4, 49, 74, 109]
    for step_index in range(8):
        phase = 2 * step_index + (step_index & 1)
        case.phase(next_edge_cycle(case), f"phase {phase}/16: update alone")
        update(phase)
        case.ring_idle(HANDSHAKE_MAX)

        case.phase(next_edge_cycle(case), f"phase {phase}/16: core reset")
        target = update(phase)
        case.core_reset(target + core_offsets[step_index], 8)
        case.ring_idle(HANDSHAKE_MAX + 10)

        case.phase(next_edge_cycle(case), f"phase {phase}/16: ring reset")
        if step_index == 0:
            update(phase, rst=1)
            case.ring_reset_cycles(2)
        else:
            update(phase)
            case.ring_idle(step_index - 1)
            case.ring_reset_cycles(3)
        case.ring_idle(HANDSHAKE_MAX)

    # the handshake still works after every reset
    case.phase(next_edge_cycle(case), "final configuration")
    case.ring_write(vm.Config(e_min=10, rsq=(4 * 1150) ** 2, pmin=50000, dphi=40))
    case.ring_word(update=1)
    case.ring_idle(HANDSHAKE_MAX)
    case.ring_readback()

    traffic(case, frames_start, next_edge_cycle(case) + 300,
            lambda cycle: ring_event(rng, cycle & 0xFFF))

    # report how well a torn configuration would show in the results
    sample_rng = random.Random(99)
    seen = total = 0
    for old, new in dict.fromkeys(changes):
        found, mixes = torn_coverage(sample_rng, old, new)
        seen += found
        total += mixes
    print(f"  ring_phase: {seen} of {total} torn configurations give results unlike both sides")
    return case


def case_sweep():
    case = TopCase("sweep", 16)
    rng = case.rng
    start = start_case(case)
    step = vm.CROSSING_CYCLES

    # Each partition sees the same frame shape every turn, so its sweep
    # pointer moves by a fixed count per turn. The vote word is walked
    # against it three words a turn, so a sweep right behind pair (0,1)
    # meets the vote's word in every partition within 43 crossings.
    kept = 12
    free_slots = vm.TURN - pair_count(kept)
    words = [(37 + 17 * partition) % vm.WORDS for partition in range(vm.NPART)]
    case.phase(start, "sweep right behind a vote")
    for crossing in range(43 * vm.NPART):
        partition = crossing % vm.NPART
        case.place(start, sweep_hazard_frame(rng, words[partition], crossing & 0xFFF, kept))
        words[partition] = (words[partition] + free_slots - 3) % vm.WORDS
        start += step

    case.phase(start, "random frames")
    for crossing in range(64):
        count = rng.randint(2, vm.NCAND_MAX)
        case.place(start, mixed_event(rng, count, (1000 + crossing) & 0xFFF, below=0.3))
        start += step
    case.ring_until(start)
    return case


def case_saturation():
    case = TopCase("saturation", 17)
    rng = case.rng
    start = start_case(case)
    case.phase(start, "bins saturate at 4095")
    plans = [(20, 0, 0), (11, 0, 0), (12, 0, 0), (20, 5, 3), (20, 8, 4), (13, 0, 0), (20, 0, 0), (16, 2, 6)]
    for crossing in range(48):
        count, z_offset, t_offset = plans[(crossing // 8 + crossing) % len(plans)]
        z_vertex, t_vertex = bin_centre(10 + (crossing * 7) % 44, 4 + (crossing * 5) % 24)
        words = vertex_event(rng, count, z_vertex + z_offset, t_vertex + t_offset, crossing & 0xFFF)
        case.place(start, words)
        start += vm.CROSSING_CYCLES
    case.ring_until(start)
    return case


def case_resets():
    case = TopCase("resets", 18)
    rng = case.rng
    step = vm.CROSSING_CYCLES
    start = start_case(case)
    config_a = vm.Config(e_min=12, rsq=(4 * 1160) ** 2, pmin=90000, dphi=100)
    config_b = vm.Config(e_min=6, rsq=(4 * 1130) ** 2, pmin=40000, dphi=30)
    config_c = vm.Config(e_min=9, rsq=(4 * 1140) ** 2, pmin=70000, dphi=50)

    def full(cycle):
        return full_event(rng, cycle & 0xFFF)

    # Vote over the banks that the first reset cleared, two crossings in
    # every partition, then reset the core alone once their results have left.
    case.phase(start, "power-up contents, spread votes")
    frame = start
    for crossing in range(2 * vm.NPART):
        case.place(frame, spread_frame(rng, 60 + crossing))
        frame += step
    case.ring_until(frame + vm.LATENCY_TOP)
    reset_cycle = next_edge_cycle(case) + 2
    case.phase(reset_cycle, "core reset after power-up votes")
    release = case.core_reset(reset_cycle, 8)
    start = case.ready_cycle(release) + 60

    # configuration A, then heavy votes with tag 0 in every partition
    case.ring_write(config_a)
    case.ring_word(update=1)
    case.ring_idle(HANDSHAKE_MAX)
    frame = max(start, next_edge_cycle(case) + 10)
    case.phase(frame, "heavy crossings with tag 0")
    bins = [(12 + 5 * p, 6 + 3 * p) for p in range(vm.NPART)]
    for crossing in range(10):
        zi, ti = bins[crossing % vm.NPART]
        z_vertex, t_vertex = bin_centre(zi, ti)
        case.place(frame, vertex_event(rng, vm.NCAND_MAX, z_vertex, t_vertex, crossing, energy=(40, 600)))
        frame += step

    # rst_n alone in mid-traffic, with a frame in the first cycle after the
    # reset ends (the cycle after rst_n rises at the pin). Frames keep coming
    # while the banks clear, then pause around the ready cycle so the light
    # crossings below reach partitions 0 to 7 in order.
    reset_cycle = frame + 11
    case.phase(reset_cycle, "core reset in mid-traffic")
    release = case.core_reset(reset_cycle, 12)
    ready = case.ready_cycle(release)
    frame = traffic(case, release + 1, ready - 60, full)
    frame = max(frame, ready + 60)

    # light votes on the same bins with tag 0 again
    case.phase(frame, "light crossings on the old bins")
    for crossing in range(8):
        zi, ti = bins[crossing]
        z_vertex, t_vertex = bin_centre(zi, ti)
        case.place(frame, vertex_event(rng, 4, z_vertex, t_vertex, 100 + crossing, energy=(40, 600)))
        frame += step
    frame = traffic(case, frame, frame + 6 * step, full)

    # status read while the core is held in reset
    case.ring_until(frame)
    reset_cycle = next_edge_cycle(case) + 2
    case.phase(reset_cycle, "long core reset, status read")
    release = case.core_reset(reset_cycle, 260)
    case.ring_idle(5)
    case.ring_readback()
    frame = case.ready_cycle(release) + 60
    case.ring_until(frame)
    case.ring_readback()

    # ring_rst_n alone during a transfer, with a shift at the first edge
    # after the fall that moves a 1 into bit 0, then a command in its first
    # cycle after the release
    case.ring_write(config_b, status=0b10)
    case.phase(next_edge_cycle(case), "ring reset during a transfer")
    case.ring_word(update=1)
    case.ring_idle(1)
    case.ring_reset_cycles(3, shift=1)
    case.ring_word(shift=1, ring_in=1, update=1)
    case.ring_idle(4)
    case.ring_readback(capture=False)
    case.ring_write(config_c)
    case.ring_word(update=1)
    case.ring_idle(HANDSHAKE_MAX)
    case.ring_readback()
    frame = traffic(case, frame, next_edge_cycle(case) + 100, full)

    # both resets together at their minimum lengths, with accesses right after
    case.ring_until(frame + 30)
    edge = len(case.ring)
    reset_cycle = core_cycle_at(case.edges_time(edge) - RING_PERIOD_NS / 2) + 1
    case.phase(reset_cycle, "both resets at minimum length")
    release = case.core_reset(reset_cycle, 8)
    case.ring_reset_cycles(3)
    case.ring_word(shift=1, ring_in=1, update=1)
    case.place(release + 1, full(release)[:1])
    case.ring_idle(4)
    case.ring_readback(capture=False)
    frame = traffic(case, case.ready_cycle(release) + 60, case.ready_cycle(release) + 60 + 12 * step, full)

    # rst_n alone at minimum length, no beat until ready: no unready flag
    frame = traffic(case, frame, next_edge_cycle(case), full)
    case.phase(frame + 5, "core reset alone, quiet")
    release = case.core_reset(frame + 5, 8)
    frame = traffic(case, case.ready_cycle(release) + 60, case.ready_cycle(release) + 60 + 4 * step, full)

    # the ready boundary: a beat one cycle early is discarded, the next is dealt
    case.ring_until(frame)
    case.phase(frame + 3, "frames at the ready boundary")
    release = case.core_reset(frame + 3, 8)
    ready = case.ready_cycle(release)
    case.place(ready - 1, full(ready)[:1])
    frame = traffic(case, ready, ready + 12 * step, full)

    # rst_n falling two cycles before a result's slot loses that result,
    # and falling in the cycle before it or in the slot itself lets it leave
    for offset in (2, 1, 0):
        case.ring_until(frame)
        frame = traffic(case, frame, frame + 4 * step, full)
        slot = frame - step + vm.LATENCY_TOP
        case.phase(slot - offset, ("core reset in a result's cycle", "reset the cycle before a result",
                                   "reset two cycles before a result")[offset])
        release = case.core_reset(slot - offset, 8)
        frame = case.ready_cycle(release) + 60
    frame = traffic(case, frame, frame + 4 * step, full)

    # Shift mode with scan_clk held low while ring_clk runs and the ring is
    # told to shift: ring_out must hold. Both resets follow the exit.
    case.ring_until(frame + vm.LATENCY_TOP)
    case.ring_write(alternating_config(), status=0b1010101)
    case.phase(next_edge_cycle(case), "shift mode with scan_clk stopped")
    for _ in range(6):
        case.ring_word(shift=1, ring_in=1, scan=1)
    exit_edge = len(case.ring) + 2
    reset_cycle = next_edge_cycle(case) - 2
    reset_end = core_cycle_at(case.edges_time(exit_edge + 3)) + 10
    release = case.core_reset(reset_cycle, reset_end - reset_cycle)
    for _ in range(2):
        case.ring_word(shift=1, ring_in=1, scan=1)
    case.ring_reset_cycles(3)
    case.ring_idle(4)
    case.ring_readback(capture=False)
    frame = case.ready_cycle(release) + 60
    frame = traffic(case, frame, frame + 8 * step, full)
    case.ring_until(frame)
    return case


def case_reset_phase():
    case = TopCase("reset_phase", 19)
    rng = case.rng
    step = vm.CROSSING_CYCLES
    frame = start_case(case)
    case.ring_until(frame)
    frame = max(frame, case.settled_cycle())

    def full(cycle):
        return full_event(rng, cycle & 0xFFF)

    # rst_n falls in one of the three cycles before a result's slot or in the
    # slot itself, at four points of the cycle. Frames follow the one under
    # test up to the reset, so every slot after it must stay empty.
    for offset in (3, 2, 1, 0):
        for fall in RESET_FALLS:
            case.ring_until(frame)
            target = traffic(case, frame, frame + 4 * step, full)
            reset_cycle = target + vm.LATENCY_TOP - offset
            traffic(case, target, reset_cycle - vm.NCAND_MAX, full)
            case.phase(reset_cycle, f"reset at slot-{offset} + {fall}/256")
            release = case.core_reset(reset_cycle, 8, fall)

            # see ready, so that the frames after the reset have one configuration
            case.ring_until(case.ready_cycle(release))
            case.ring_word()
            frame = case.settled_cycle()

    case.ring_until(frame)
    frame = traffic(case, frame, frame + 4 * step, full)
    case.ring_until(frame)
    return case


CASE_BUILDERS = {
    "workload": case_workload,
    "sparse": case_sparse,
    "malformed": case_malformed,
    "ring": case_ring,
    "sweep": case_sweep,
    "saturation": case_saturation,
    "resets": case_resets,
    "ring_phase": case_ring_phase,
    "reset_phase": case_reset_phase,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the top-level bench case files.")
    parser.add_argument("names", nargs="*", default=list(CASE_BUILDERS))
    options = parser.parse_args(argv)
    os.makedirs(CASES, exist_ok=True)
    for name in options.names:
        print(f"building top_{name}", flush=True)
        CASE_BUILDERS[name]().write()
    return 0


if __name__ == "__main__":
    sys.exit(main())
