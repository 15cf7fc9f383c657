#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Testbench case files from the reference model
# ============================================================================

import argparse
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import tdec_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# Timing of the line and the case format
# ----------------------------------------------------------------------------

SEGMENT_CYCLES = 10591
POSITIONS = 832
SYNC_POSITION = 3
DATA_WORDS = 414
START_CYCLE = 400
MARGIN = 300
FORMAT = 0x7DEC0002
DEFAULT_ENABLE = 0xF
DEFAULT_PASSES = 0xFF
DEFAULT_SCALE = 0xB6D

# Event kinds, as tdec_tb_pkg.sv numbers them
CONFIG = 1
RESET = 2
MUTE = 3
BIST_START = 4
INJECT = 5
TAP_IDCODE = 6
TAP_TRST = 7
BIST_WAIT = 8
TAP_ERRORS = 9
BIST_IDLE = 10
TAP_HELD = 11
TEST_RESET = 12
SLOW = 13
LATE_JOB = 14
REOPEN = 15
LATE_PASS = 16
SYNC_WAIT = 17
FAULT = 18

# A reset that expects a word at its release and old resends after it
RESET_TRAFFIC = 1 << 16

# A slow equalizer event holds the resend of one pass (bits 21:20) until the
# cycles in bits 15:0 after the pass-0 sync, on the channels of the mask in
# bits 19:16, for segments whose sync is due before its cycle
SLOW_MASK_SHIFT = 16
SLOW_PASS_SHIFT = 20

# A late job event names channel (bits 1:0), segment (7:4), pass (9:8) and
# window (14:12), whose job must start after the next segment's sync

# A reopen event names channel (bits 1:0) and segment (7:4), whose buffer gets
# a new pass-0 sync after it retired, the cycles in bits 15:8 before a window
# time's first level on the channel's lane
REOPEN_LEAD_SHIFT = 8

# A sync wait event names channel (bits 1:0) and segment (7:4), whose pass-0
# sync word must wait at least the cycles in bits 15:8 in the input registers
SYNC_WAIT_SHIFT = 8

# A fault event forces one read bit of one macro from its cycle on: macro
# (bits 3:0), bit (9:4), value read (bit 10) and release cycle (31:16)
FAULT_BIT_SHIFT = 4
FAULT_VALUE_SHIFT = 10
FAULT_RELEASE_SHIFT = 16


def fault_argument(macro, bit, value, release):
    return macro | bit << FAULT_BIT_SHIFT | value << FAULT_VALUE_SHIFT | release << FAULT_RELEASE_SHIFT


# Segment outcomes, as tdec_tb_pkg.sv numbers them
COMPLETE = 0
ABANDONED = 1
DROPPED = 2
UNFINISHED = 3
OVERRUN = 4
RETIRED = 5

OUTCOME_NAMES = {COMPLETE: "complete", ABANDONED: "abandoned", DROPPED: "dropped", UNFINISHED: "unfinished",
                 OVERRUN: "overrun", RETIRED: "retired"}


def position_cycle(position):
    return position * SEGMENT_CYCLES // POSITIONS


def word_due(base, word):
    """Due cycle of a pass-0 word: -1 is the sync word, 0 to 413 the data words."""
    if word < 0:
        return base + position_cycle(SYNC_POSITION)
    return base + position_cycle(5 + 2 * word)


def output_offset():
    text = (ROOT / "rtl" / "tdec_pkg.sv").read_text()
    found = re.search(r"OUTPUT_OFFSET\s*=\s*(\d+)", text)
    if not found:
        sys.exit("make_cases: OUTPUT_OFFSET not found in rtl/tdec_pkg.sv")
    return int(found[1])


def symbol_word(channel, parity, pass_number, sync, low=0, high=0):
    return ((high & 0xFFF) << 12 | (low & 0xFFF) | channel << 24 | pass_number << 26
            | sync << 28 | parity << 29)


def config_word(address, value):
    return 1 << 31 | address << 24 | value


# ----------------------------------------------------------------------------
# Scenario description
# ----------------------------------------------------------------------------

class Channel:
    def __init__(self, phase, first_field, segments, sigma, seed, withheld=None, zero_rows=(), retiring=()):
        self.phase = phase
        self.first_field = first_field
        self.segments = segments
        self.sigma = sigma
        self.seed = seed
        self.withheld = withheld or {}
        self.zero_rows = set(zero_rows)
        self.retiring = set(retiring)


class Scenario:
    def __init__(self, name, channels, events, end_cycle):
        self.name = name
        self.channels = channels
        self.events = sorted(events, key=lambda event: event[1])
        self.end_cycle = end_cycle


class Segment:
    def __init__(self, channel, index, base, field_number, parity, y0, sent_dibits):
        self.channel = channel
        self.index = index
        self.base = base
        self.sync = word_due(base, -1)
        self.field_number = field_number
        self.parity = parity
        self.y0 = y0
        self.sent_dibits = sent_dibits
        self.outcome = COMPLETE
        self.stop_cycle = 0
        self.passes = 0
        self.sent = 0
        self.withheld = None
        self.scale = 0
        self.levels = []
        self.bytes = []
        self.equal = []
        self.carried = False
        self.stale_zero = False
        self.reopened = False


def transmitted(channel_number, channel):
    """Received symbols of every segment of one channel, coded across fields."""
    rng = np.random.default_rng(1000 + channel.seed)
    fields = {}
    states = np.zeros(12, dtype=np.int64)
    segments = []
    for k in range(channel.segments):
        count = channel.first_field + k
        field_number = count % model.FIELD_SEGMENTS
        field_cycle = count // model.FIELD_SEGMENTS
        if field_cycle not in fields:
            fields[field_cycle] = model.random_field_bytes(rng)
        dibits = model.segment_dibits(fields[field_cycle], field_number)
        levels, states = model.encode_segment(dibits, field_number, states)
        y0 = model.received_symbols(levels, channel.sigma, channel.seed * 100 + k)
        base = START_CYCLE + channel.phase + k * SEGMENT_CYCLES
        segment = Segment(channel_number, k, base, field_number, k % 2, y0, dibits)
        segment.sigma = channel.sigma
        segment.withheld = channel.withheld.get(k)
        segment.zero_rows = k in channel.zero_rows
        segment.retiring = k in channel.retiring
        segments.append(segment)
    return segments


# ----------------------------------------------------------------------------
# Expected behaviour
# ----------------------------------------------------------------------------

def registers(cycle, configs, stops):
    """Enable, pass and scale registers in a cycle, back to their reset
    values after each stop."""
    enable, passes, scale = DEFAULT_ENABLE, DEFAULT_PASSES, DEFAULT_SCALE
    last_stop = max([stop for stop in stops if stop < cycle], default=None)
    for event in configs:
        if event[1] >= cycle or (last_stop is not None and event[1] < last_stop):
            continue
        address, value = event[2] >> 24 & 0xF, event[2] & 0xFFFF
        if address == 0:
            enable = value
        elif address == 1:
            passes = value
        elif address == 2:
            scale = value
    return enable, passes, scale


def reopened(scenario, segments, offset, configs, stops):
    """Segments that a reopen event starts in the buffer of a retired one.
    Only their sync word is sent, in a cycle that the testbench picks after
    the retirement, so their rows hold what the old segment left and only
    the places of their bytes are known."""
    added = []
    for kind, _, argument in scenario.events:
        if kind != REOPEN:
            continue
        c, k = argument & 3, argument >> 4 & 15
        older = [segment for segment in segments if segment.channel == c]
        if not older or older[-1].index != k or older[-1].outcome != RETIRED:
            sys.exit("make_cases: %s reopens channel %d segment %d, which is not the channel's last, retired segment"
                     % (scenario.name, c, k))
        older = older[-1]
        field_number = (older.field_number + 2) % model.FIELD_SEGMENTS
        segment = Segment(c, k + 1, older.base, field_number, older.parity,
                          np.zeros(model.DATA_SYMBOLS, dtype=np.int64), None)
        segment.sync = older.sync + offset + model.DATA_SYMBOLS
        segment.sigma = 0.0
        segment.zero_rows = False
        segment.retiring = False
        segment.reopened = True
        enable, passes, scale = registers(segment.sync, configs, stops)
        segment.passes = (passes >> 2 * c & 3) + 1
        segment.scale = scale >> 3 * c & 7
        segment.equal = [True] * segment.passes
        segment.bytes, _ = model.pack_segment(np.zeros(model.DATA_SYMBOLS, dtype=np.int64), field_number, None)
        segment.outcome = OVERRUN
        added.append(segment)
    return added


def expect(scenario, offset):
    """Outcome, descriptor and expected feedback and bytes of every segment."""
    segments = [segment for number, channel in enumerate(scenario.channels)
                for segment in transmitted(number, channel)]

    # Pass-0 words of a muted interval are never sent
    mutes = [(event[1], event[2]) for event in scenario.events if event[0] == MUTE]
    segments = [segment for segment in segments
                if segment.sync < scenario.end_cycle
                and not any(start <= segment.sync < stop for start, stop in mutes)]

    stops = [event[1] for event in scenario.events if event[0] in (RESET, TEST_RESET, BIST_START)]
    configs = [event for event in scenario.events if event[0] == CONFIG]
    # A sync must not meet a configuration change or a stop in the same cycles
    for segment in segments:
        for kind, cycle, argument in scenario.events:
            if kind in (RESET, TEST_RESET):
                near = cycle - 30 <= segment.sync <= cycle + (argument & 0xFFFF) + 10
            else:
                near = kind in (CONFIG, BIST_START) and abs(cycle - segment.sync) < MARGIN
            if near:
                sys.exit("make_cases: %s event at %d too close to the sync of channel %d segment %d"
                         % (scenario.name, cycle, segment.channel, segment.index))
        for stop in stops:
            if abs(stop - (segment.sync + offset + model.DATA_SYMBOLS)) < MARGIN:
                sys.exit("make_cases: %s reset at %d too close to the end of a byte window"
                         % (scenario.name, stop))

    previous = {}
    carries = {}
    for segment in sorted(segments, key=lambda one: one.sync):
        c = segment.channel

        enable, passes, scale = registers(segment.sync, configs, stops)
        if not enable >> c & 1:
            segment.outcome = DROPPED
            continue
        segment.passes = (passes >> 2 * c & 3) + 1
        segment.sent = segment.passes if segment.withheld is None else segment.withheld
        segment.scale = scale >> 3 * c & 7

        # Saved states of the segment before, valid when no stop came between
        older = previous.get(c)
        linked = (older is not None
                  and older.field_number == (segment.field_number - 1) % model.FIELD_SEGMENTS
                  and older.parity != segment.parity
                  and not any(older.sync < stop < segment.sync for stop in stops))
        start_states = [older.result.end_states[p] if linked and older.passes > p else None
                        for p in range(segment.passes)]
        segment.equal = [state is None for state in start_states]
        result = model.decode_segment(segment.y0, segment.scale, segment.field_number % 3,
                                      segment.passes, start_states)
        segment.result = result
        segment.levels = result.levels

        # Packer carry from the segment scanned before, cleared by a stop. A
        # segment whose last pass is never sent leaves its decision rows as
        # they were, which is all zeros where the case says so.
        scan = segment.sync + offset
        carry = carries.get(c)
        if carry is not None and any(carry[1] < stop < scan for stop in stops):
            carry = None
        decisions = result.decisions
        if segment.zero_rows:
            if segment.sent >= segment.passes:
                sys.exit("make_cases: %s channel %d segment %d has zero decision rows but sends its last pass"
                         % (scenario.name, c, segment.index))
            decisions = np.zeros_like(result.decisions)
            segment.stale_zero = True
        segment.bytes, new_carry = model.pack_segment(decisions, segment.field_number,
                                                      carry[0] if carry else None)
        segment.carried = carry is not None and carry[0].field_number == (segment.field_number - 1) % model.FIELD_SEGMENTS
        carries[c] = (new_carry, scan)
        previous[c] = segment

        # A stop before the last byte abandons the segment and its carry
        ended = [stop for stop in stops if segment.sync < stop < scan + model.DATA_SYMBOLS]
        if ended:
            segment.outcome = ABANDONED
            segment.stop_cycle = ended[0]
            carries[c] = None
        elif scan + model.DATA_SYMBOLS + 8 >= scenario.end_cycle:
            segment.outcome = UNFINISHED
        elif segment.sent < segment.passes:
            segment.outcome = OVERRUN
        elif segment.retiring:
            segment.outcome = RETIRED
    return segments + reopened(scenario, segments, offset, configs, stops)


# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------

def pair_words(symbols):
    symbols = np.asarray(symbols, dtype=np.int64) & 0xFFF
    return [int(symbols[2 * j] | symbols[2 * j + 1] << 12) for j in range(DATA_WORDS)]


def level_words(levels):
    levels = np.asarray(levels, dtype=np.int64) & 0xFF
    return [int(levels[4 * r] | levels[4 * r + 1] << 8 | levels[4 * r + 2] << 16 | levels[4 * r + 3] << 24)
            for r in range(model.DATA_SYMBOLS // 4)]


def case_words(scenario, segments, offset):
    words = [FORMAT, len(segments), len(scenario.events), scenario.end_cycle, offset]
    for kind, cycle, argument in scenario.events:
        words += [kind, cycle, argument]
    for segment in segments:
        equal = sum(1 << p for p, flag in enumerate(segment.equal) if flag)
        words.append(segment.channel | segment.parity << 2 | segment.passes << 4
                     | segment.field_number << 8 | segment.outcome << 20 | equal << 24
                     | int(segment.carried) << 28 | segment.sent << 29 | int(segment.stale_zero) << 3
                     | int(segment.reopened) << 7)
        words += [segment.base, segment.stop_cycle, len(segment.bytes)]
        words += pair_words(segment.y0)
        for p in range(segment.sent):
            words += level_words(segment.levels[p])
        words += [i << 8 | byte for i, byte in segment.bytes]
    words.append(FORMAT ^ 0xFFFFFFFF)
    return words


def write_case(path, scenario, segments, offset):
    words = case_words(scenario, segments, offset)
    lines = ["// Generated by tb/make_cases.py from model/tdec_model.py, scenario %s; do not edit"
             % scenario.name]
    lines += ["%08x" % (word & 0xFFFFFFFF) for word in words]
    path.write_text("\n".join(lines) + "\n")
    return len(words)


def check_noiseless(scenario, segments):
    """A noiseless segment that continues from saved states decodes every
    dibit, so its bytes are the transmitted ones."""
    for segment in segments:
        if segment.sigma or not segment.passes or segment.equal[0]:
            continue
        errors = int(np.count_nonzero(segment.result.decisions != segment.sent_dibits))
        if errors:
            sys.exit("make_cases: %s channel %d segment %d (field %d) is noiseless but decodes %d dibits wrong"
                     % (scenario.name, segment.channel, segment.index, segment.field_number, errors))


def summary(scenario, segments):
    rows = []
    for segment in segments:
        errors = (int(np.count_nonzero(segment.result.decisions != segment.sent_dibits))
                  if segment.passes and not segment.reopened else 0)
        rows.append("  ch%d seg%d field %3d parity %d sync %6d passes %d/%d scale %d %-10s bytes %3d%s%s%s errors %d"
                    % (segment.channel, segment.index, segment.field_number, segment.parity, segment.sync,
                       segment.sent, segment.passes, segment.scale, OUTCOME_NAMES[segment.outcome], len(segment.bytes),
                       " equal" if segment.equal and segment.equal[0] else "",
                       " carried" if segment.carried else "", " zero rows" if segment.stale_zero else "", errors))
    return "\n".join(rows)


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def spread_channels(segments, fields=(309, 0, 100, 207), sigmas=(90.0, 0.0, 110.0, 90.0)):
    phases = (0, 2647, 5297, 7942)
    return [Channel(phases[c], fields[c], segments, sigmas[c], seed=c + 1) for c in range(4)]


def end_after(channels, segment, offset):
    last = max(START_CYCLE + channel.phase + segment * SEGMENT_CYCLES for channel in channels)
    return word_due(last, -1) + offset + model.DATA_SYMBOLS + 40


def scenarios(offset):
    found = {}

    # Sustained traffic, four passes, four complete segments per channel
    channels = spread_channels(6)
    end = end_after(channels, 3, offset)
    found["workload"] = Scenario("workload", channels, [(TAP_ERRORS, end - 500, 0x00)], end)

    # All channels nearly in phase, for the longest resend turnaround
    channels = [Channel(13 * c, 40 + 7 * c, 4, 100.0, seed=10 + c) for c in range(4)]
    end = end_after(channels, 2, offset)
    found["turnaround"] = Scenario("turnaround", channels, [(TAP_ERRORS, end - 500, 0x00)], end)

    # Core reset just before channel 0 sends the sync of its segment 1
    channels = spread_channels(4, fields=(21, 57, 130, 250), sigmas=(100.0, 90.0, 80.0, 100.0))
    reset_cycle = word_due(START_CYCLE + SEGMENT_CYCLES, -1) - 40
    end = end_after(channels[:1], 2, offset)
    events = [(TAP_HELD, reset_cycle - 600, reset_cycle + 100), (RESET, reset_cycle, RESET_TRAFFIC | 20),
              (TAP_ERRORS, end - 500, 0x0F)]
    found["reset"] = Scenario("reset", channels, events, end)

    # Pass count, scale and enable changed while segments are in flight
    # Writes to addresses 4 and 15 change nothing. The sync of channel 3
    # while disabled is its only sync error. Channel 0
    # goes from one pass to four at its segment 2, whose sync comes before
    # the window-4 job of segment 1 starts, and the testbench checks that.
    channels = spread_channels(4, fields=(10, 75, 146, 281), sigmas=(100.0, 100.0, 60.0, 100.0))
    end = end_after(channels[3:], 2, offset)
    events = [
        (CONFIG, 1200, config_word(1, 0b11_10_01_00)),
        (CONFIG, 1300, config_word(4, 0x0000)),
        (CONFIG, 1400, config_word(15, 0x0000)),
        (CONFIG, 9700, config_word(0, 0x7)),
        (CONFIG, 12000, config_word(2, 5 | 4 << 3 | 6 << 6 | 5 << 9)),
        (CONFIG, 12100, config_word(1, 0b11_10_11_11)),
        (CONFIG, 20300, config_word(0, 0xF)),
        (LATE_JOB, 0, 0 | 1 << 4 | 0 << 8 | 4 << 12),
        (TAP_ERRORS, end - 500, 0x08),
    ]
    found["config"] = Scenario("config", channels, events, end)

    # Every kind of sync error on channels 0, 2 and 3, and an overrun on
    # channel 1, whose last segment never gets its pass-2 resend
    channels = spread_channels(3, fields=(60, 61, 62, 63), sigmas=(100.0, 100.0, 100.0, 100.0))
    channels[1].segments = 2
    channels[1].withheld = {1: 2}
    end = end_after(channels, 1, offset)
    ch2 = word_due(START_CYCLE + channels[2].phase, -1)
    events = [
        (CONFIG, 100, config_word(1, 0b01_11_11_11)),
        (INJECT, 1500, symbol_word(0, 0, 2, 0, 0x123, 0x456)),
        (INJECT, 1800, symbol_word(0, 1, 0, 0, 0x7FF, 0x800)),
        (INJECT, 2100, symbol_word(0, 1, 1, 1, 60)),
        (INJECT, ch2 + 2300, symbol_word(2, 0, 0, 1, 62)),
        (INJECT, ch2 + 12000, symbol_word(2, 0, 1, 1, 62)),
        (INJECT, ch2 + 12500, symbol_word(2, 0, 0, 0, 0x3A5, 0xC5A)),
        (INJECT, 13900, symbol_word(3, 0, 2, 1, 63)),
        (INJECT, 14100, symbol_word(3, 0, 2, 0, 0x100, 0x200)),
        (TAP_ERRORS, end - 500, 0x2D),
    ]
    found["sync_errors"] = Scenario("sync_errors", channels, events, end)

    # BIST started in traffic, a TAP reset in the run, channels resumed after the hold
    channels = spread_channels(3, fields=(200, 201, 202, 203))
    bist_cycle = 4000
    events = [(BIST_START, bist_cycle, 0), (TAP_TRST, bist_cycle + 1500, 0),
              (BIST_WAIT, bist_cycle + 1600, 0), (MUTE, bist_cycle, bist_cycle + 9000)]
    found["bist_traffic"] = Scenario("bist_traffic", channels, events, end_after(channels[:1], 2, offset))

    # Core reset in the north group of a BIST run, then traffic, then a
    # second run to the end. The south group had finished, so its macros keep
    # the zeros of the last March element. Channel 0 withholds the last pass
    # of its first segment after the reset, which therefore sends the zeros
    # of its decision rows, and runs one pass afterwards so that rule 5 does
    # not hold up the next segment.
    channels = spread_channels(5, fields=(100, 110, 120, 130))
    channels[0].withheld = {1: 3}
    channels[0].zero_rows = {1}
    bist_cycle = 4000
    reset_cycle = 7700
    second = 36500
    end = second + 6500
    events = [(BIST_START, bist_cycle, 0), (RESET, reset_cycle, 20), (BIST_IDLE, reset_cycle + 200, 0),
              (MUTE, bist_cycle, reset_cycle + 500), (CONFIG, 16000, config_word(1, 0b11_11_11_00)),
              (BIST_START, second, 0), (BIST_WAIT, second + 200, 0), (MUTE, second, end)]
    found["bist_reset"] = Scenario("bist_reset", channels, events, end)

    # TAP identification and bypass, and a TAP reset in traffic
    channels = spread_channels(2, fields=(300, 301, 302, 303))
    end = end_after(channels, 0, offset)
    events = [(TEST_RESET, 60, 10), (TAP_IDCODE, 100, 0), (TAP_TRST, 6000, 0), (TAP_ERRORS, end - 500, 0x00)]
    found["tap_reset"] = Scenario("tap_reset", channels, events, end)

    # An equalizer that breaks the turnaround rule on every channel for the
    # segments due before cycle 22,000. Channels 0 and 2 hold pass 2 and
    # channels 1 and 3 hold their last pass, so that the older segment's last
    # pass holds up the next segment's pass-0 jobs while the other channel of
    # the decoder has an older segment's jobs ready to run.
    channels = spread_channels(4, fields=(150, 151, 152, 153), sigmas=(100.0, 100.0, 100.0, 100.0))
    for number, phase in enumerate((0, 1000, 5297, 6297)):
        channels[number].phase = phase
    end = end_after(channels, 3, offset)
    slow_until = 22000
    events = [(SLOW, slow_until, 0b0101 << SLOW_MASK_SHIFT | 2 << SLOW_PASS_SHIFT | 15000),
              (SLOW, slow_until, 0b1010 << SLOW_MASK_SHIFT | 3 << SLOW_PASS_SHIFT | 15750),
              (TAP_ERRORS, end - 500, 0x00)]
    found["slow_equalizer"] = Scenario("slow_equalizer", channels, events, end)

    # Channels 2 and 3 run two passes and resend the last one so late that
    # decoder 1 still runs its jobs when the segment retires. Each buffer then
    # gets a new pass-0 sync in the save-and-load part of the next window
    # time, 13 and 12 cycles before its first level, so that the two openings
    # fall on an odd and an even cycle. While channel 2's last pass decodes
    # during its own scan, the packer's reads, the decision writes and the
    # resend keep the buffer's row queue full. Channel 2's phase puts the
    # packer's reads next to the decision writes, where a data word waits 10
    # cycles for the queue, and channel 0's phase puts its sync word right
    # behind such a word. The testbench requires that wait to reach 8 cycles.
    channels = [Channel(19278, 200, 1, 100.0, seed=20), Channel(0, 0, 0, 0.0, seed=21),
                Channel(7, 40, 1, 100.0, seed=22, retiring={0}),
                Channel(3007, 90, 1, 100.0, seed=23, retiring={0})]
    end = end_after(channels[:1], 0, offset)
    hold = offset + 40
    events = [(CONFIG, 100, config_word(1, 0b01_01_11_11)),
              (LATE_PASS, 20000, 0b1100 << SLOW_MASK_SHIFT | 1 << SLOW_PASS_SHIFT | hold),
              (REOPEN, 0, 2 | 0 << 4 | 13 << REOPEN_LEAD_SHIFT),
              (REOPEN, 0, 3 | 0 << 4 | 12 << REOPEN_LEAD_SHIFT),
              (SYNC_WAIT, 0, 0 | 0 << 4 | 8 << SYNC_WAIT_SHIFT),
              (TAP_ERRORS, end - 400, 0xC0)]
    found["retire"] = Scenario("retire", channels, events, end)

    # A BIST run with bit 42 of buffer (3, 1) (macro 11) read as 0 and bit 17
    # of window bank 0 (macro 6) read as 1, one macro in each group, then a
    # run after the release that must pass. No traffic is sent.
    channels = [Channel(0, 0, 0, 0.0, seed=30 + c) for c in range(4)]
    release = 6200
    second = 6400
    end = 12200
    events = [(FAULT, 100, fault_argument(11, 42, 0, release)),
              (FAULT, 100, fault_argument(6, 17, 1, release)),
              (BIST_START, 300, 0), (BIST_WAIT, 400, 1 << 11 | 1 << 6),
              (BIST_START, second, 0), (BIST_WAIT, second + 100, 0),
              (TAP_ERRORS, end - 300, 0x00)]
    found["bist_fault"] = Scenario("bist_fault", channels, events, end)
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files into tests/cases.")
    parser.add_argument("names", nargs="*", help="scenarios to write, all by default")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("-v", "--verbose", action="store_true", help="print every segment")
    arguments = parser.parse_args()

    offset = output_offset()
    table = scenarios(offset)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or table:
        scenario = table[name]
        segments = expect(scenario, offset)
        check_noiseless(scenario, segments)
        count = write_case(out / ("%s.hex" % name), scenario, segments, offset)
        print("%-12s %3d segments, %2d events, end %6d, %7d words"
              % (name, len(segments), len(scenario.events), scenario.end_cycle, count))
        if arguments.verbose:
            print(summary(scenario, segments))


if __name__ == "__main__":
    main()
