#!/usr/bin/env python3
"""Writes the testbench cases and their expected beats to tests/cases/."""

import argparse
import random
from pathlib import Path

import acq_model as m
from acq_model import AcqModel, ProgramError, channel_address
from case_format import (OP_END, OP_FRAME, OP_READ, OP_WAIT_IDLE, OP_WRITE, EVENT_MARK,
                         SYNC_READOUT, Segment, write_hex)

GENERATOR = "model/gen_cases.py"
FIELD = {
    "ctrl": m.CH_CTRL, "gain": m.GAIN, "thresh": m.THRESH, "win_start": m.WIN_START,
    "win_width": m.WIN_WIDTH, "rec_start": m.REC_START, "ga_start": m.GA_START,
    "ga_width": m.GA_WIDTH, "gb_start": m.GB_START, "gb_width": m.GB_WIDTH,
}
SHOT_RUNNING = 0x1
SEQUENCER_IDLE = 0x7
LAST_OFFSET = m.RECORD_LENGTH - 1 - m.PRETRIG


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.model = AcqModel()
        self.words = []
        self.random = random.Random(seed)
        self.frames = 0

    # Program steps

    def write(self, address, data):
        self.model.write(address, data)
        self.words.append((OP_WRITE << 56) | (address << 32) | (data & 0xFFFFFFFF))

    def read(self, address):
        value, mask = self.model.read(address)
        self.words.append((OP_READ << 56) | (address << 32) | value)
        self.words.append(mask)

    def channel(self, channel, **fields):
        """Write the channel registers whose value changes."""
        for name, value in fields.items():
            offset = FIELD[name]
            if self.model.channel_regs[channel][offset] != value:
                self.write(channel_address(channel, offset), value)

    def wait_idle(self, mask):
        self.model.wait_idle()
        self.words.append((OP_WAIT_IDLE << 56) | mask)

    def frame(self):
        self.model.end_frame()
        self.words.append((OP_FRAME << 56) | self.frames)
        self.frames += 1

    def segment(self, segment, tail=None, mark=False):
        """Play a segment. With a tail, it is cut that many cycles after the
        cycle that completes its shot."""
        readout = segment.sync == SYNC_READOUT
        frozen = readout and segment.sync_beats + segment.length < m.FROZEN_READOUT_BEATS
        end = None
        if tail is not None:
            trial = self.model.copy()
            end = trial.play(segment.cycles(), readout, stop=True, frozen=frozen)
            if end is None:
                raise ProgramError(f"{self.name}: segment {segment.seed:#x} completes no shot")
            segment.length = end + 1 + tail
        if mark:
            segment.add(end, EVENT_MARK)
        completed = self.model.play(segment.cycles(), readout, frozen=frozen)
        assert completed == end or tail is None
        self.words += segment.words()
        return end

    def save(self, folder):
        self.words.append(OP_END << 56)
        write_hex(folder / f"{self.name}.prog.hex", self.words, 16, GENERATOR)
        beats = [beat for frame in self.model.frames for beat in frame]
        write_hex(folder / f"{self.name}.beats.hex", beats, 16, GENERATOR)
        return len(self.words), len(self.model.frames)

    # Stimulus helpers

    def seed(self):
        return self.random.randrange(1, 1 << 32)

    def shot(self, pre=32, gap_rate=0, echoes=None, tail=None, shifts=None, offsets=None, mark=False,
             extra=None, length=12000):
        """One shot: a pre-roll, the fire and enough samples to finish the record."""
        segment = Segment(seed=self.seed(), length=length, gap_rate=gap_rate)
        if shifts is not None:
            segment.shifts = list(shifts)
        if offsets is not None:
            segment.offsets = list(offsets)
        segment.fire(pre)
        for channel, cycle, amplitude in echoes or []:
            echo(segment, channel, pre + cycle, amplitude, segment.offsets[channel])
        if extra:
            extra(segment, pre)
        if tail is None:
            tail = self.random.randrange(3)
        return self.segment(segment, tail=tail, mark=mark)


def echo(segment, channel, cycle, amplitude, offset=0):
    for i, scale in enumerate((0.5, -1.0, 0.75, -0.5, 0.25)):
        segment.force(cycle + i, channel, max(min(offset + int(scale * amplitude), 2047), -2048))


def iface_reads(case, channels):
    for c in channels:
        case.read(channel_address(c, m.IFACE))


# Cases

def workload():
    case = Case("workload", 0x5701)
    rnd = case.random
    tracking = []
    for c in range(m.CHANNELS):
        settings = dict(
            ctrl=0x01 | (rnd.choice((3, 4, 6, 8, 10)) << 4),
            gain=rnd.choice((0x100, 0x180, 0x200, 0x0C0)),
            thresh=rnd.choice((0x300, 0x400, 0x500)),
            win_start=rnd.randrange(0, 40),
            win_width=rnd.randrange(150, 260),
            ga_start=rnd.randrange(0, 60),
            ga_width=rnd.randrange(50, 300),
            gb_start=rnd.randrange(200, 600),
            gb_width=rnd.randrange(100, 400),
        )
        if c == 5:
            settings["gain"] = 0xFFF
        if c == 9:
            settings.update(ctrl=0x40, rec_start=7)
        if c == 13:
            settings["ctrl"] = 0x01
        case.channel(c, **settings)
        if settings["ctrl"] & 1:
            tracking.append((c, settings["win_start"]))
    case.write(m.SHOTS, 15)
    case.write(m.CTRL, 1)

    offsets = [rnd.randrange(-400, 400) for _ in range(m.CHANNELS)]
    shifts = [rnd.choice((3, 4, 5, 6)) for _ in range(m.CHANNELS)]
    for shot in range(16):
        echoes = [(c, start + rnd.randrange(5, 140), rnd.randrange(900, 2000)) for c, start in tracking]
        echoes += [(c, rnd.randrange(300, 900), rnd.randrange(300, 2000)) for c in range(m.CHANNELS)]
        case.shot(pre=rnd.randrange(24, 64), echoes=echoes, shifts=shifts, offsets=offsets, mark=shot == 15)
        if shot < 15:
            case.wait_idle(SHOT_RUNNING)
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)
    case.read(m.SHOT_COUNT)
    case.read(m.FIRE_IGNORED)
    return case


def average():
    case = Case("average", 0xA7E1)
    rnd = case.random

    # N = 1 with mostly reset settings
    for c in range(m.CHANNELS):
        case.channel(c, ga_width=200, gb_start=300, gb_width=300)
    case.write(m.CTRL, 1)
    echoes = [(c, rnd.randrange(10, 300), rnd.randrange(800, 2000)) for c in range(m.CHANNELS)]
    case.shot(pre=40, echoes=echoes, tail=1)
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)
    iface_reads(case, (0, 7, 15))

    # N = 5, new settings between frames
    for c in range(m.CHANNELS):
        case.channel(c, ctrl=0x01 | (rnd.randrange(0, 12) << 4), gain=rnd.randrange(0x40, 0x400),
                     thresh=rnd.randrange(0x100, 0x600), win_start=rnd.randrange(0, 100),
                     win_width=rnd.randrange(1, 400), ga_start=rnd.randrange(0, 100),
                     ga_width=rnd.randrange(1, 500))
    case.write(m.SHOTS, 4)
    for shot in range(5):
        echoes = [(c, rnd.randrange(0, 420), rnd.randrange(500, 2047)) for c in range(m.CHANNELS)]
        case.shot(pre=rnd.randrange(0, 30), echoes=echoes, shifts=[rnd.randrange(2, 9) for _ in range(16)],
                  offsets=[rnd.randrange(-1000, 1000) for _ in range(16)])
        if shot < 4:
            case.wait_idle(SHOT_RUNNING)
            case.read(m.SEQ_STATUS)
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)
    case.read(m.SHOT_COUNT)
    return case


def gaps():
    case = Case("gaps", 0x6A95)
    rnd = case.random
    for c in range(m.CHANNELS):
        case.channel(c, ctrl=0x41, thresh=0x500, win_start=2 * c, win_width=400,
                     ga_start=rnd.randrange(0, 50), ga_width=300, gb_start=400, gb_width=600)
    case.write(m.SHOTS, 5)
    case.write(m.CTRL, 1)
    shifts = [5] * m.CHANNELS

    def poison(segment, cycle):
        # Large samples on an invalid cycle show up if the cycle is counted
        segment.invalid(cycle)
        for c in range(m.CHANNELS):
            segment.force(cycle, c, 0x7FF if c % 2 else 0x801)

    def crossings(segment, pre, pattern):
        for c in range(m.CHANNELS):
            cycle = pre + 2 * c + 20 + 9 * c
            for i in range(3):
                segment.force(cycle + i, c, (1800, -1700, 1500)[i])
            if pattern == "after":
                for gap in range(1, 1 + (c % 3) + 1):
                    poison(segment, cycle + gap + 2)
                segment.valid(cycle)
            elif pattern == "before":
                poison(segment, cycle - 1)
                segment.valid(cycle)
            elif pattern == "at":
                poison(segment, cycle)

    # The fire mark crosses three edges before it joins a sample
    patterns = [
        ([0], "after"),
        ([1], "before"),
        ([2], "after"),
        ([3], "at"),
        ([-1, 0, 1, 2, 3, 4], "after"),
    ]
    for shot, (gap_cycles, pattern) in enumerate(patterns):
        def extra(segment, pre, gap_cycles=gap_cycles, pattern=pattern):
            for gap in gap_cycles:
                poison(segment, pre + gap)
            crossings(segment, pre, pattern)
        case.shot(pre=30, shifts=shifts, extra=extra)
        case.wait_idle(SHOT_RUNNING)
        iface_reads(case, (0, 1, 2, 5, 10, 15))

    # Random gaps over a whole shot
    case.shot(pre=30, gap_rate=72, shifts=shifts, extra=lambda s, pre: crossings(s, pre, "none"))
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)
    iface_reads(case, (0, 3, 12))
    case.read(m.SHOT_COUNT)
    case.read(m.FIRE_IGNORED)
    return case


def fire():
    case = Case("fire", 0xF1E0)
    rnd = case.random
    for c in range(m.CHANNELS):
        case.channel(c, ga_width=100 + 10 * c, gb_start=200, gb_width=500)
    case.write(m.SHOTS, 2)

    # Fires while ARM is clear start nothing and are not counted
    segment = Segment(seed=case.seed(), length=80)
    segment.fire(10)
    segment.fire(40)
    case.segment(segment)
    case.write(m.CTRL, 1)

    def refire(delays):
        def extra(segment, pre):
            for delay in delays:
                segment.fire(pre + delay)
        return extra

    echoes = lambda: [(c, rnd.randrange(10, 200), 1500) for c in range(m.CHANNELS)]
    case.shot(echoes=echoes(), extra=refire([1]))
    case.wait_idle(SHOT_RUNNING)
    # The frame keeps the shot count latched at its first shot
    case.write(m.SHOTS, 0)
    case.shot(echoes=echoes(), extra=refire([2]))
    case.wait_idle(SHOT_RUNNING)
    case.read(m.FIRE_IGNORED)
    case.shot(echoes=echoes(), extra=refire([3, 700]))

    # Fires during the readout
    segment = Segment(seed=case.seed(), length=400, sync=SYNC_READOUT, sync_beats=300)
    segment.fire(5)
    segment.fire(200)
    case.segment(segment)
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.FIRE_IGNORED)
    case.read(m.SHOT_COUNT)
    case.read(m.SEQ_STATUS)

    # Settings written during a frame wait for the next one
    case.write(m.SHOTS, 3)
    case.shot(echoes=echoes())
    case.wait_idle(SHOT_RUNNING)
    case.read(m.SEQ_STATUS)
    for c in range(0, m.CHANNELS, 3):
        case.channel(c, gain=0x180, ga_start=20, gb_width=50)

    # Disarm during a shot: the shot completes and the frame is dropped
    segment = Segment(seed=case.seed(), length=500)
    segment.fire(20)
    case.segment(segment)
    case.write(m.CTRL, 0)
    case.read(m.CTRL)
    # A fire while ARM is clear is not counted, even during a shot
    segment = Segment(seed=case.seed(), length=4000)
    segment.fire(100)
    case.segment(segment, tail=0)
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)

    # New frame of two shots, disarmed between them
    case.write(m.SHOTS, 1)
    case.write(m.CTRL, 1)
    case.shot(echoes=echoes())
    case.wait_idle(SHOT_RUNNING)
    case.write(m.CTRL, 0)
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)
    segment = Segment(seed=case.seed(), length=60)
    segment.fire(30)
    case.segment(segment)

    # Re-armed with new settings, N = 1
    for c in range(1, m.CHANNELS, 2):
        case.channel(c, ctrl=0x31, win_start=100, win_width=50, thresh=0x100, ga_width=30)
    case.write(m.SHOTS, 0)
    case.write(m.CTRL, 1)
    case.shot(echoes=[(c, rnd.randrange(0, 300), 1700) for c in range(m.CHANNELS)])

    # Disarm during the readout: the readout completes, and a fire is not counted
    case.segment(Segment(seed=case.seed(), length=10, sync=SYNC_READOUT, sync_beats=200))
    case.write(m.CTRL, 0)
    segment = Segment(seed=case.seed(), length=200, sync=SYNC_READOUT, sync_beats=1500)
    segment.fire(50)
    case.segment(segment)
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)
    case.read(m.FIRE_IGNORED)
    case.read(m.SHOT_COUNT)
    case.write(m.FIRE_IGNORED, 0)
    case.write(m.SHOT_COUNT, 0)
    case.read(m.FIRE_IGNORED)
    case.read(m.SHOT_COUNT)
    return case


def limits():
    case = Case("limits", 0x1A17)
    rnd = case.random

    # N = 1, every channel at a different limit
    settings = {
        0: dict(win_start=0, win_width=0),
        1: dict(win_start=700, win_width=0),
        2: dict(thresh=0x600, win_start=50, win_width=100),
        3: dict(thresh=0x7FF, win_start=20, win_width=300),
        4: dict(ctrl=0x80, rec_start=0),
        5: dict(ctrl=0x80, rec_start=0xFFF, ga_start=0x3FF, ga_width=0x3FF),
        6: dict(ga_width=0, gb_start=LAST_OFFSET + 1, gb_width=10),
        7: dict(ga_start=LAST_OFFSET, ga_width=0x3FF, gb_start=LAST_OFFSET - 10, gb_width=0x3FF),
        8: dict(ga_start=0, ga_width=0x3FF, gb_start=0x3FF, gb_width=0x3FF),
        9: dict(thresh=0, win_start=5, win_width=10),
        10: dict(ctrl=0x01, gain=0xFFF, ga_width=0x3FF),
        11: dict(ctrl=0xF1, gain=0, ga_start=5, ga_width=20, gb_start=0, gb_width=1),
        12: dict(thresh=0, win_start=0xFFF, win_width=1, ga_width=1),
        13: dict(thresh=0x700, win_start=100, win_width=50, ga_start=1, ga_width=10),
        14: dict(ctrl=0x01, gain=0xFFF, gb_width=0x3FF),
        15: dict(thresh=0x7FF, gain=0xFFF, ctrl=0xA1, ga_width=1000),
    }
    for c, fields in settings.items():
        case.channel(c, **fields)
    case.write(m.CTRL, 1)
    shifts = [9] * m.CHANNELS
    shifts[10] = 0
    shifts[14] = 0

    def extra(segment, pre):
        for i in range(3):
            segment.force(pre + 50 + i, 2, (1900, -1900, 1900)[i])
            segment.force(pre + 149 + i, 13, (-1950, 1900, -1700)[i])
        for i in range(0, 40, 2):
            segment.force(pre + 200 + i, 14, 0x800)
            segment.force(pre + 201 + i, 14, 0x7FF)
        echo(segment, 15, pre + 300, 2000)
        echo(segment, 7, pre + 1010, 1500)
        echo(segment, 5, pre + 4500, 1800)
    case.shot(pre=40, shifts=shifts, extra=extra, tail=0)
    case.wait_idle(SHOT_RUNNING)
    iface_reads(case, range(m.CHANNELS))
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)

    # N = 3, window off at 0: equal peaks keep the first shot's result
    for c in range(m.CHANNELS):
        case.channel(c, ctrl=0x01 | ((c % 16) << 4), gain=0x100 if c < 8 else 0xFFF, thresh=0x200,
                     win_start=0, win_width=0, rec_start=0, ga_start=c * 7, ga_width=600,
                     gb_start=500 + c, gb_width=0x3FF)
    case.write(m.SHOTS, 2)
    peaks = [(100, 1200), (50, 1200), (300, 1300)]
    for shot, (offset, amplitude) in enumerate(peaks):
        def extra(segment, pre, offset=offset, amplitude=amplitude):
            for c in range(m.CHANNELS):
                segment.force(pre + offset + c * 7, c, amplitude if c % 2 else -amplitude)
                segment.force(pre + 900, c, amplitude - 600)
        case.shot(pre=30, shifts=[10] * m.CHANNELS, extra=extra, tail=0)
        case.wait_idle(SHOT_RUNNING)
        iface_reads(case, (0, 15))
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)

    # Every other shot count, 7 to 15, each with its own normalizer divisor.
    # The slowest mean keeps the offsets, so the sums reach both signs and
    # the gain saturates on some channels.
    for c in range(m.CHANNELS):
        case.channel(c, ctrl=0xF0, gain=0x100 if c % 3 else 0x1C0, rec_start=rnd.randrange(0, 64))
    offsets = [rnd.randrange(-1800, 1800) for _ in range(m.CHANNELS)]
    for shots in range(7, 16):
        case.write(m.SHOTS, shots - 1)
        for shot in range(shots):
            case.shot(pre=0, shifts=[rnd.randrange(2, 8) for _ in range(16)], offsets=offsets, length=2000)
            if shot < shots - 1:
                case.wait_idle(SHOT_RUNNING)
        case.frame()
        case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)
    case.read(m.SHOT_COUNT)
    return case


def settings():
    case = Case("settings", 0x5E77)
    rnd = case.random

    def draw(c, dc_shift):
        track = c % 5 != 2
        return dict(ctrl=int(track) | (dc_shift << 4), gain=rnd.randrange(0x0C0, 0x300),
                    thresh=rnd.randrange(0x180, 0x500), win_start=rnd.randrange(0, 120),
                    win_width=rnd.randrange(40, 300), rec_start=rnd.randrange(0, 400),
                    ga_start=rnd.randrange(0, 200), ga_width=rnd.randrange(20, 400),
                    gb_start=rnd.randrange(200, 700), gb_width=rnd.randrange(20, 400))

    def echoes():
        return [(c, rnd.randrange(10, 250), rnd.randrange(900, 2000)) for c in range(m.CHANNELS)]

    # Frame of three shots, on settings written while no frame runs
    for c in range(m.CHANNELS):
        case.channel(c, **draw(c, rnd.randrange(2, 5)))
    case.write(m.SHOTS, 2)
    case.write(m.CTRL, 1)
    case.shot(pre=40, echoes=echoes())
    case.wait_idle(SHOT_RUNNING)

    # Every register of every channel changes between the frame's shots. The
    # registers read back the new values at once, and the frame goes on with
    # the old ones.
    for c in range(m.CHANNELS):
        old = dict(case.model.channel_regs[c])
        fields = draw(c ^ 1, rnd.randrange(5, 9))
        for name, value in fields.items():
            if value == old[FIELD[name]]:
                fields[name] = value ^ 1
        case.channel(c, **fields)
    case.write(m.SHOTS, 0)
    for c in range(m.CHANNELS):
        case.read(channel_address(c, m.GAIN))
        case.read(channel_address(c, m.CH_CTRL))
    case.shot(echoes=echoes())
    case.wait_idle(SHOT_RUNNING)
    iface_reads(case, (0, 5, 10, 15))
    case.shot(echoes=echoes())

    # DC_SHIFT and GAIN written early in the readout, and a step in the input
    # while the readout still runs. The working settings stay frozen until each
    # partition has sent its last word, so the running mean follows the step
    # at the old rate, and the next frame starts from that mean.
    case.segment(Segment(seed=case.seed(), length=10, sync=SYNC_READOUT, sync_beats=100))
    for c in range(m.CHANNELS):
        case.channel(c, ctrl=(case.model.channel_regs[c][m.CH_CTRL] & 1) | (rnd.randrange(10, 13) << 4),
                     gain=rnd.randrange(0x100, 0x200))
    step = Segment(seed=case.seed(), length=2000, sync=SYNC_READOUT, sync_beats=1300)
    step.offsets = [rnd.choice((-1, 1)) * rnd.randrange(400, 700) for _ in range(m.CHANNELS)]
    step.shifts = [5] * m.CHANNELS
    case.segment(step)
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)

    # Next frame of one shot, on the settings written during the last one
    case.shot(pre=40, echoes=echoes())
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)
    case.read(m.SHOT_COUNT)
    return case


def abandon():
    case = Case("abandon", 0xAB4D)
    rnd = case.random
    for c in range(m.CHANNELS):
        case.channel(c, ga_width=150 + 5 * c, gb_start=250, gb_width=400)
    echoes = lambda: [(c, rnd.randrange(10, 200), 1500) for c in range(m.CHANNELS)]

    # A one-shot frame disarmed during its only shot is released without readout
    case.write(m.CTRL, 1)
    segment = Segment(seed=case.seed(), length=600)
    segment.fire(25)
    case.segment(segment)
    case.write(m.CTRL, 0)
    case.segment(Segment(seed=case.seed(), length=4000), tail=0)
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)

    # Writing ARM 1 clears the flag
    case.write(m.CTRL, 1)
    case.read(m.SEQ_STATUS)

    # Four-shot average disarmed from idle after its second shot
    case.write(m.SHOTS, 3)
    for shot in range(2):
        case.shot(echoes=echoes())
        case.wait_idle(SHOT_RUNNING)
        case.read(m.SEQ_STATUS)
    case.write(m.CTRL, 0)
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)

    # The flag holds while ARM stays clear, through a fire that starts nothing
    segment = Segment(seed=case.seed(), length=300)
    segment.fire(40)
    case.segment(segment)
    case.read(m.SEQ_STATUS)

    # Re-armed, a four-shot frame runs to its readout
    case.write(m.CTRL, 1)
    for shot in range(4):
        case.shot(echoes=echoes())
        if shot < 3:
            case.wait_idle(SHOT_RUNNING)
    case.frame()
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)

    # Disarmed with no frame in progress
    case.write(m.CTRL, 0)
    case.wait_idle(SEQUENCER_IDLE)
    case.read(m.SEQ_STATUS)
    segment = Segment(seed=case.seed(), length=200)
    segment.fire(30)
    case.segment(segment)
    case.read(m.SEQ_STATUS)
    case.read(m.SHOT_COUNT)
    case.read(m.FIRE_IGNORED)
    return case


CASES = [workload, average, gaps, fire, limits, settings, abandon]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        case = build()
        words, frames = case.save(folder)
        print(f"{case.name}: {words} program words, {frames} frames")


if __name__ == "__main__":
    main()
