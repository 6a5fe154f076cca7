"""Reference model of the acquisition front end, bit-exact at the record stream."""

import copy
from dataclasses import dataclass

# Sizes
PRETRIG_DEPTH = 32
PRETRIG = PRETRIG_DEPTH - 1
RECORD_LENGTH = 1024
SAMPLE_BEATS = RECORD_LENGTH // 4
BEATS_PER_RECORD = SAMPLE_BEATS + 1
CHANNELS = 16
BEATS_PER_FRAME = CHANNELS * BEATS_PER_RECORD

# A partition sends its last word only a few beats before the frame's last
# beat, and at most one beat leaves in a cycle. A segment that starts at
# readout beat B and lasts L cycles with B + L under this bound therefore
# ends while every partition still holds its working settings.
FROZEN_READOUT_BEATS = BEATS_PER_FRAME - 512

# Register clock domain
ID = 0x000
PLL_CTRL = 0x001
STATUS = 0x002
REVISION = 0x003  # from release 2.1
ID_VALUE = 0x41435131
PLL_CTRL_RESET = 0x00000028
REVISION_VALUE = 0x0100  # base 0x01 from release 3.0, metal 0x00

# Top registers
CTRL = 0x010
SHOTS = 0x011
SEQ_STATUS = 0x012
SEQ_ABANDONED = 1 << 3  # from release 2.2
FIRE_IGNORED = 0x013
SHOT_COUNT = 0x014
STALL_COUNT = 0x015  # from release 1.1
MBIST = 0x016  # from release 3.0

# Memory self-test
MBIST_RUNNING = 1 << 0
MBIST_DONE = 1 << 1
MBIST_ANY_FAIL = 1 << 2
MBIST_OPERATIONS = 2 * 10 * 512

# Main-clock cycles counted from the one in which the register bank takes the
# start: fires are ignored up to FIRE_CYCLES - 1, running reads 1 up to
# RUN_END and done from DONE_CYCLES on.
MBIST_FIRE_CYCLES = 10248
MBIST_RUN_END = 10248
MBIST_DONE_CYCLES = 10249

# The model counts only the segment cycles played since the start, which is a
# lower bound. The testbench's register accesses and pauses between the start
# and a later fire or read are taken to add fewer cycles than this, and an
# event that the bound leaves undecided is refused.
MBIST_ACCESS_MARGIN = 2000

# Channel registers, offsets from 0x100 + 16c
CH_CTRL = 0
GAIN = 1
THRESH = 2
WIN_START = 3
WIN_WIDTH = 4
REC_START = 5
GA_START = 6
GA_WIDTH = 7
GB_START = 8
GB_WIDTH = 9
IFACE = 10

CHANNEL_RESET = {
    CH_CTRL: 0x0081,
    GAIN: 0x0100,
    THRESH: 0x0200,
    WIN_START: 0x0000,
    WIN_WIDTH: 0x0400,
    REC_START: 0x0000,
    GA_START: 0x0000,
    GA_WIDTH: 0x0000,
    GB_START: 0x0000,
    GB_WIDTH: 0x0000,
}

CHANNEL_MASK = {
    CH_CTRL: 0x00F1,
    GAIN: 0x0FFF,
    THRESH: 0x07FF,
    WIN_START: 0x0FFF,
    WIN_WIDTH: 0x0FFF,
    REC_START: 0x0FFF,
    GA_START: 0x03FF,
    GA_WIDTH: 0x03FF,
    GB_START: 0x03FF,
    GB_WIDTH: 0x03FF,
}

TOP_MASK = {CTRL: 0x1, SHOTS: 0xF}


def channel_address(channel, offset):
    return 0x100 + 16 * channel + offset


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Settings:
    track: bool
    dc_shift: int
    gain: int
    thresh: int
    win_start: int
    win_width: int
    rec_start: int
    ga_start: int
    ga_width: int
    gb_start: int
    gb_width: int

    @classmethod
    def from_registers(cls, regs):
        return cls(
            track=bool(regs[CH_CTRL] & 1),
            dc_shift=(regs[CH_CTRL] >> 4) & 0xF,
            gain=regs[GAIN],
            thresh=regs[THRESH],
            win_start=regs[WIN_START],
            win_width=regs[WIN_WIDTH],
            rec_start=regs[REC_START],
            ga_start=regs[GA_START],
            ga_width=regs[GA_WIDTH],
            gb_start=regs[GB_START],
            gb_width=regs[GB_WIDTH],
        )


# Channel arithmetic

def dc_removal(mean, x, dc_shift):
    """One valid sample through the running mean; returns (new mean, d)."""
    m = mean >> 15
    d = x - m
    assert -4095 <= d <= 4095
    mean = mean + (d << (15 - dc_shift))
    assert -(1 << 26) <= mean < (1 << 26)
    return mean, d


def apply_gain(d, gain):
    r = (d * gain + 128) >> 8
    return min(max(r, -2047), 2047)


def gate(record, start, width):
    """Peak, time of flight and empty flag of one gate over one record."""
    first = start + PRETRIG
    if width == 0 or first > RECORD_LENGTH - 1:
        return (0, 0, 1)
    last = min(first + width - 1, RECORD_LENGTH - 1)
    peak = -1
    tof = 0
    for r in range(first, last + 1):
        magnitude = abs(record[r])
        if magnitude > peak:
            peak = magnitude
            tof = r - PRETRIG
    return (peak, tof, 0)


def normalize(total, shots):
    return (32 * total + shots) // (2 * shots)


class Channel:
    def __init__(self):
        self.mean = 0
        self.history = []

    def push(self, x, settings):
        self.mean, d = dc_removal(self.mean, signed(x, 12), settings.dc_shift)
        y = apply_gain(d, settings.gain)
        self.history.append(y)
        return y

    def sample(self, index):
        # The pre-trigger line reads zeros before the first sample after reset
        return self.history[index] if index >= 0 else 0


class ShotState:
    def __init__(self, origin):
        self.origin = origin
        self.interface = [None] * CHANNELS
        self.miss = [0] * CHANNELS
        self.end = None


class ProgramError(Exception):
    pass


class AcqModel:
    """The design from a main reset on, advanced by valid samples, register
    writes and frame ends. It has no notion of cycles, so a case must fire
    or change settings only where the sequencer is known to be idle."""

    def __init__(self):
        self.top = {CTRL: 0, SHOTS: 0}
        self.channel_regs = [dict(CHANNEL_RESET) for _ in range(CHANNELS)]
        self.working = [Settings.from_registers(r) for r in self.channel_regs]
        self.iface = [0] * CHANNELS
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.count = 0
        self.state = "idle"
        self.frame_in_progress = False
        self.frame_shots = 0
        self.shots_done = 0
        self.frame_number = 0
        self.fire_ignored = 0
        self.shot_count = 0
        self.stall_count = 0
        self.idle_confirmed = True
        self.shot = None
        self.release_pending = False
        self.abandoned = False
        self.mbist = "idle"
        self.mbist_cycles = 0
        self.sums = [[0] * RECORD_LENGTH for _ in range(CHANNELS)]
        self.gates = [[None, None] for _ in range(CHANNELS)]
        self.frame_miss = [0] * CHANNELS
        self.frames = []

    def copy(self):
        return copy.deepcopy(self)

    # Registers

    def armed(self):
        return bool(self.top[CTRL] & 1)

    def follow_registers(self):
        self.working = [Settings.from_registers(r) for r in self.channel_regs]

    def settings_pending(self):
        return any(Settings.from_registers(r) != w for r, w in zip(self.channel_regs, self.working))

    def write(self, address, data):
        if address == MBIST:
            self.mbist_start(data)
        elif address in TOP_MASK:
            self.top[address] = data & TOP_MASK[address]
            if address == CTRL and self.armed():
                self.abandoned = False
            elif address == CTRL and self.state == "idle" and self.frame_in_progress:
                self.abandon()
        elif address == FIRE_IGNORED:
            self.fire_ignored = 0
        elif address == SHOT_COUNT:
            self.shot_count = 0
        elif address == STALL_COUNT:
            self.stall_count = 0
        elif 0x100 <= address < 0x200:
            channel = (address - 0x100) // 16
            offset = address % 16
            if offset in CHANNEL_MASK:
                self.channel_regs[channel][offset] = data & CHANNEL_MASK[offset]
            if not self.frame_in_progress:
                self.follow_registers()

    def read(self, address):
        """Expected value and compare mask of a register read."""
        if address == ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == PLL_CTRL:
            return PLL_CTRL_RESET, 0xFFFFFFFF
        if address == STATUS:
            raise ProgramError("STATUS depends on the PLL's timing")
        if address == REVISION:
            return REVISION_VALUE, 0xFFFFFFFF
        if address in TOP_MASK:
            return self.top[address], 0xFFFFFFFF
        if address == SEQ_STATUS:
            if self.state != "idle":
                raise ProgramError("SEQ_STATUS is read only while the sequencer is idle")
            value = (self.frame_number << 8) | (self.shots_done << 4) | (int(self.frame_in_progress) << 2)
            if self.abandoned:
                value |= SEQ_ABANDONED
            mask = 0xFFFFFFFF if self.frame_in_progress else 0xFFFFFF0F
            return value, mask
        if address == FIRE_IGNORED:
            return self.fire_ignored, 0xFFFFFFFF
        if address == SHOT_COUNT:
            return self.shot_count, 0xFFFFFFFF
        if address == STALL_COUNT:
            return self.stall_count, 0xFFFFFFFF
        if address == MBIST:
            return self.mbist_read()
        if 0x100 <= address < 0x200:
            channel = (address - 0x100) // 16
            offset = address % 16
            if offset in CHANNEL_MASK:
                return self.channel_regs[channel][offset], 0xFFFFFFFF
            if offset == IFACE:
                return self.iface[channel], 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    def stall(self, cycles):
        """Cycles in which rec_valid_o was high and rec_ready_i low. The model
        has no cycle timing of the record stream, so whoever drives rec_ready_i
        tells it how many; the count saturates at 0xFFFF."""
        self.stall_count = min(self.stall_count + cycles, 0xFFFF)

    # Memory self-test
    # Every SRAM is taken to be good, so no fail flag is ever set. A test
    # leaves the accumulator undefined, which no frame sees, because a
    # frame's first shot writes every word before reading it.

    def mbist_phase(self):
        """running or done when the segment cycles since the start decide it,
        else undecided"""
        if self.mbist != "running":
            return self.mbist
        if self.mbist_cycles + MBIST_ACCESS_MARGIN < MBIST_FIRE_CYCLES:
            return "running"
        if self.mbist_cycles >= MBIST_DONE_CYCLES:
            self.mbist = "done"
            return "done"
        raise ProgramError("an event too near the end of a memory self-test")

    def mbist_start(self, data):
        if not data & 1 or self.armed() or self.frame_in_progress:
            return
        if self.mbist_phase() == "running":
            return
        self.mbist = "running"
        self.mbist_cycles = 0

    def mbist_read(self):
        if self.mbist == "idle":
            return 0, 0xFFFFFFFF
        if self.mbist_phase() == "running":
            return MBIST_RUNNING, 0xFFFFFFFF
        return MBIST_DONE, 0xFFFFFFFF

    def mbist_wait(self):
        """The testbench has polled MBIST until done reads 1."""
        if self.mbist == "running":
            self.mbist = "done"

    # Sequencer

    def release(self):
        self.frame_in_progress = False
        self.shots_done = 0
        self.follow_registers()

    def abandon(self):
        self.abandoned = True
        self.release()

    def fire(self):
        if self.mbist_phase() == "running":
            return "test"
        if not self.armed():
            return "off"
        if self.state != "idle":
            self.fire_ignored = min(self.fire_ignored + 1, 0xFFFF)
            return "ignored"
        if not self.idle_confirmed:
            raise ProgramError("accepted fire without a wait for the idle sequencer")
        if not self.frame_in_progress:
            self.frame_in_progress = True
            self.frame_shots = self.top[SHOTS] + 1
            self.shots_done = 0
            self.frame_miss = [0] * CHANNELS
            self.gates = [[None, None] for _ in range(CHANNELS)]
        self.shot_count = min(self.shot_count + 1, 0xFFFF)
        self.state = "shot"
        self.idle_confirmed = False
        self.shot = ShotState(self.count)
        return "accepted"

    def decide(self, channel, position, y):
        s = self.working[channel]
        shot = self.shot
        if not s.track:
            if position == s.rec_start + PRETRIG:
                return position, 0
        elif s.win_width == 0:
            if position == s.win_start:
                return position, 1
        elif s.win_start <= position <= s.win_start + s.win_width - 1:
            if abs(y) >= s.thresh:
                return position, 0
            if position == s.win_start + s.win_width - 1:
                return position, 1
        return None

    def advance_shot(self, ys):
        shot = self.shot
        position = self.count - 1 - shot.origin
        for c in range(CHANNELS):
            if shot.interface[c] is None:
                decision = self.decide(c, position, ys[c])
                if decision is not None:
                    shot.interface[c], shot.miss[c] = decision
        if None in shot.interface:
            return False
        end = max(i - PRETRIG + RECORD_LENGTH - 1 for i in shot.interface)
        return position == end

    def complete_shot(self):
        shot = self.shot
        first = self.shots_done == 0
        for c in range(CHANNELS):
            s = self.working[c]
            start = shot.origin + shot.interface[c] - PRETRIG
            record = [self.channels[c].sample(start + r) for r in range(RECORD_LENGTH)]
            if first:
                self.sums[c] = record
            else:
                self.sums[c] = [a + b for a, b in zip(self.sums[c], record)]
            for g, (start_field, width_field) in enumerate(((s.ga_start, s.ga_width), (s.gb_start, s.gb_width))):
                result = gate(record, start_field, width_field)
                held = self.gates[c][g]
                if held is None or result[0] > held[0]:
                    self.gates[c][g] = result
            self.frame_miss[c] |= shot.miss[c]
            self.iface[c] = shot.interface[c] | (shot.miss[c] << 15)
        self.shots_done += 1
        self.shot = None
        if not self.armed():
            self.state = "idle"
            self.release_pending = True
        elif self.shots_done == self.frame_shots:
            self.state = "readout"
            self.frames.append(self.frame_beats())
        else:
            self.state = "idle"

    # Readout

    def frame_beats(self):
        beats = []
        for c in range(CHANNELS):
            s = self.working[c]
            for b in range(SAMPLE_BEATS):
                word = 0
                for j in range(4):
                    n = normalize(self.sums[c][4 * b + j], self.frame_shots)
                    assert -32752 <= n <= 32752
                    word |= (n & 0xFFFF) << (16 * j)
                beats.append(word)
            (a_peak, a_tof, a_empty), (b_peak, b_tof, b_empty) = self.gates[c]
            result = a_peak | (a_tof << 11) | (a_empty << 21)
            result |= (b_peak << 22) | (b_tof << 33) | (b_empty << 43)
            result |= (self.frame_miss[c] << 44) | (int(not s.track) << 45)
            result |= ((self.frame_number & 0xFF) << 46) | (SAMPLE_BEATS << 54)
            beats.append(result)
        return beats

    def end_frame(self):
        if self.state != "readout":
            raise ProgramError("frame end without a readout")
        self.state = "idle"
        self.frame_number = (self.frame_number + 1) & 0xFF
        self.release()

    # Samples

    def play(self, cycles, during_readout=False, stop=False, frozen=False):
        """Play a segment of (valid, samples, fire) cycles. Returns the index of
        the cycle whose sample completed a shot, or None. With stop set, the
        segment ends at that cycle. A readout segment marked frozen ends before
        any partition's readout does, so settings may be pending during it."""
        if during_readout != (self.state == "readout"):
            raise ProgramError("a segment synchronized to the readout must play during one")
        if during_readout and self.settings_pending() and not frozen:
            raise ProgramError("settings would change in the middle of a segment")
        completed = None
        tail = 0
        for index, (valid, samples, fire) in enumerate(cycles):
            if fire:
                self.fire()
            if self.mbist == "running":
                self.mbist_cycles += 1
            if not valid:
                continue
            if self.release_pending:
                tail += 1
            ys = [self.channels[c].push(samples[c], self.working[c]) for c in range(CHANNELS)]
            self.count += 1
            if self.shot is not None and self.advance_shot(ys):
                self.complete_shot()
                completed = index
                if stop:
                    return completed
        if self.release_pending:
            # Samples after the last one of an abandoned shot must reach the
            # channel's front before the release, so only a short tail is safe.
            if tail > 2 and self.settings_pending():
                raise ProgramError("settings change after a long tail")
            self.release_pending = False
            self.abandon()
        return completed

    def wait_idle(self):
        if self.state == "idle":
            self.idle_confirmed = True
