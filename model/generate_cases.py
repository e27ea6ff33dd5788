import math
import os
import sys
from collections import deque

import numpy as np

from afton_model import (
    CHAINS, HARMONICS, Chain, ChainConfig, DecisionConfig, GainDecision, ReferenceBank,
    histogram_bin, is_clipping, pack_lanes, pack_reference, pack_samples, sat,
    unpack_outputs, REFERENCE_WIDTH, SAMPLE_WIDTH, STATUS_DELAY,
)

PREFIX = 7                                                # running zero samples ahead of every case
ZERO_SAMPLES = [(0, 0)] * 4


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def quantize(value):
    return sat(SAMPLE_WIDTH, math.floor(value + 0.5))


def lms_fs4(folder):
    """Canceller and sign-data LMS on two fixed harmonics.

    The tables hold one row each and REF_PERIOD and both NCO steps stay at
    their reset value of zero, so the broadcast is the same row every cycle.
    Harmonic 0 is an fs/4 tone, A*(1, -j, -1, j) over the lanes, and harmonic 1
    is fs/2, A*(1, -1, 1, -1), with A = 24. The input is the sum of both
    harmonics with complex gains 0.6 and 0.3 at random phase, a random QPSK
    signal of 3 LSB per part and Gaussian noise of 0.7 LSB per part, rounded
    and clamped to 6 bits.

    lms_fs4_config.hex, one word a line: table row of harmonic 0 (48 bits),
    table row of harmonic 1, CHAIN_CONFIG gain (32), mu (5), window_log2 (6).
    lms_fs4_input.hex: 3000 ADC words of 48 bits.
    lms_fs4_expected.hex: the 64-bit bb_data word of each input word.

    The bench holds the ADC input at zero until it sees bb_valid high and
    drives the first input word from the next capture edge on. The expected
    words assume exactly PREFIX running zero samples ahead of the first input
    word, with the weights at zero and the power window restarted at the first
    of them.
    """
    rng = np.random.default_rng(20250101)
    amplitude = 24
    fs4 = [(1, 0), (0, -1), (-1, 0), (0, 1)]
    fs2 = [(1, 0), (-1, 0), (1, 0), (-1, 0)]
    rows = [[(amplitude * i, amplitude * q) for i, q in pattern] for pattern in (fs4, fs2)]
    row_words = [pack_lanes(row, REFERENCE_WIDTH) for row in rows]

    bank = ReferenceBank()
    for harmonic in range(HARMONICS):
        bank.write_row(harmonic, 0, row_words[harmonic])

    gains = [0.6 * np.exp(2j * np.pi * rng.random()), 0.3 * np.exp(2j * np.pi * rng.random())]
    length = 3000
    wanted = 3 * (rng.choice([-1, 1], (length, 4)) + 1j * rng.choice([-1, 1], (length, 4)))
    noise = 0.7 * (rng.standard_normal((length, 4)) + 1j * rng.standard_normal((length, 4)))
    spur = np.zeros(4, dtype=complex)
    for harmonic in range(2):
        for lane in range(4):
            r_i, r_q = rows[harmonic][lane]
            spur[lane] += gains[harmonic] * complex(r_i, r_q)

    inputs = []
    for cycle in range(length):
        samples = []
        for lane in range(4):
            value = spur[lane] + wanted[cycle, lane] + noise[cycle, lane]
            samples.append((quantize(value.real), quantize(value.imag)))
        inputs.append(samples)

    config = ChainConfig(gain=32, mu=5, window_log2=6)
    chain = Chain()
    stream = [ZERO_SAMPLES] * PREFIX + inputs + [ZERO_SAMPLES] * 6
    expected = []
    for index, samples in enumerate(stream):
        reference = bank.step()
        if reference != rows:
            raise AssertionError(f"rotation at theta 0 changed the reference in cycle {index}")
        running = index < PREFIX + length
        outputs = chain.step(samples, reference, running, index == 0, config)
        if index >= PREFIX + 6:
            expected.append(outputs.bb_data)

    write_hex(os.path.join(folder, "lms_fs4_config.hex"),
              row_words + [config.gain, config.mu, config.window_log2], 12)
    write_hex(os.path.join(folder, "lms_fs4_input.hex"), [pack_samples(s) for s in inputs], 12)
    write_hex(os.path.join(folder, "lms_fs4_expected.hex"), expected, 16)

    # residual spur in sample LSBs squared per lane, unity gain
    residual = []
    for cycle, word in enumerate(expected):
        outputs = unpack_outputs(word)
        for lane, (y_i, y_q) in enumerate(outputs):
            signal = wanted[cycle, lane] + noise[cycle, lane]
            residual.append(abs(complex(y_i, y_q) - signal) ** 2)
    first = np.mean(residual[:800])
    last = np.mean(residual[-800:])
    input_spur = np.mean(np.abs(spur) ** 2)
    print(f"lms_fs4: spur power at input {input_spur:.1f} LSB^2, residual first 200 samples "
          f"{first:.2f} LSB^2, last 200 samples {last:.3f} LSB^2 "
          f"({10 * math.log10(first / last):.1f} dB)")
    return {"first": first, "last": last}


def samples_for_bin(bin_index):
    candidates = []
    for i in range(-32, 32):
        for q in range(-32, 32):
            if histogram_bin((i, q)) == bin_index:
                candidates.append((i, q))
    if not candidates:
        raise ValueError(f"no sample falls in bin {bin_index}")
    return candidates


def hist_patterns(folder):
    """Histogram forwarding patterns and a noise stream.

    Each lane repeats its own bin pattern for 512 samples: lane 0 A A
    (constant), lane 1 A B A, lane 2 A B C A, lane 3 A B A B, so a bin comes
    back after one, two and three cycles. The sample for a bin is drawn at
    random among all samples that fall in it. 200 samples of Gaussian noise
    at 1 LSB rms per part follow, which keeps most lanes in bins 0 to 2.

    hist_patterns_input.hex: 712 ADC words of 48 bits, all taken while running.
    hist_patterns_expected.hex: 256 words of 32 bits, the HIST_BIN readout of
    bins 0 to 255 (saturated flag in bit 31, 18-bit lane sum in bits 17:0).
    Only the input words are counted, so the bench adds its own zero prefix
    and any padding samples to bin 0 itself.
    """
    rng = np.random.default_rng(20250102)
    patterns = [
        [40, 40],
        [41, 40, 41],
        [100, 7, 255, 100],
        [12, 13, 12, 13],
    ]
    candidates = {}
    for pattern in patterns:
        for bin_index in pattern:
            candidates[bin_index] = samples_for_bin(bin_index)

    inputs = []
    for cycle in range(512):
        samples = []
        for lane, pattern in enumerate(patterns):
            choices = candidates[pattern[cycle % len(pattern)]]
            samples.append(choices[rng.integers(len(choices))])
        inputs.append(samples)
    for cycle in range(200):
        parts = rng.standard_normal(8)
        samples = [(quantize(parts[2 * lane]), quantize(parts[2 * lane + 1])) for lane in range(4)]
        inputs.append(samples)

    chain = Chain()
    for samples in inputs + [ZERO_SAMPLES] * 4:
        chain.step(samples, [ZERO_SAMPLES] * HARMONICS, samples is not ZERO_SAMPLES)
    expected = [chain.readout_word(bin_index) for bin_index in range(256)]

    write_hex(os.path.join(folder, "hist_patterns_input.hex"), [pack_samples(s) for s in inputs], 12)
    write_hex(os.path.join(folder, "hist_patterns_expected.hex"), expected, 8)
    used = sum(1 for word in expected if word)
    print(f"hist_patterns: {len(inputs)} samples, {used} bins hit, "
          f"largest sum {max(word & 0x3FFFF for word in expected)}")


def hist_saturation(folder):
    """Saturation of every bank, alone and with all four lanes on one bin.

    The input is a list of periods, each repeated for a segment of samples
    from its first word. In the first period of 64 words lane L sits in bin
    150 + 10L except in word 63, where it moves to the bin of lane L + 1, so
    each of the four bins has one lane near 65535 and the previous lane low.
    The first segment takes every lane to 65534 in its own bin, the next ones
    to 65535 and past it. The second period is one word with all four lanes
    in bin 210, which takes the lane sum to 4 x 65535.

    hist_saturation_input.hex: 65 ADC words of 48 bits, the two periods.
    hist_saturation_config.hex: one segment a line, 64 bits: first word in
    63:48, period length in 47:32, samples in 31:0.
    hist_saturation_expected.hex: one readout a line after each segment, 48
    bits: segment in 47:40, bin in 39:32, HIST_BIN word in 31:0. The last
    segment lists all 256 bins. Only the input words are counted, so the
    bench adds its own zero samples to bin 0 itself.
    """
    own_bins = [150, 160, 170, 180]
    common_bin = 210
    checked = own_bins + [140, common_bin, 255]

    def sample(bin_index):
        return [s for s in samples_for_bin(bin_index) if not is_clipping([s])][0]

    words = []
    for slot in range(64):
        words.append([sample(own_bins[(lane + (slot == 63)) % 4]) for lane in range(4)])
    words.append([sample(common_bin)] * 4)
    segments = [(0, 64, 66574), (0, 64, 1), (0, 64, 3), (0, 64, 64), (64, 1, 65535), (64, 1, 2)]

    chain = Chain()
    expected = []
    for index, (first, period, count) in enumerate(segments):
        for position in range(count):
            chain.step(words[first + position % period], [ZERO_SAMPLES] * HARMONICS, 1)
        for _ in range(4):
            chain.step(ZERO_SAMPLES, [ZERO_SAMPLES] * HARMONICS, 0)
        bins = range(256) if index == len(segments) - 1 else checked
        for bin_index in bins:
            expected.append((index << 40) | (bin_index << 32) | chain.readout_word(bin_index))

    write_hex(os.path.join(folder, "hist_saturation_input.hex"), [pack_samples(s) for s in words], 12)
    write_hex(os.path.join(folder, "hist_saturation_config.hex"),
              [(first << 48) | (period << 32) | count for first, period, count in segments], 16)
    write_hex(os.path.join(folder, "hist_saturation_expected.hex"), expected, 12)
    flagged = sum(1 for word in expected if (word >> 31) & 1)
    print(f"hist_saturation: {sum(count for _, _, count in segments)} samples in {len(segments)} segments, "
          f"{len(expected)} readouts, {flagged} with the flag")


class DecisionScript:
    """Writer of agc_decision_cases.hex, one 96-bit word a line.

    A line models one clk_smp cycle of the decision stage or sets it up. The
    kind sits in bits 95:92.

    Kind 1, configuration. It loads the registers below and puts the
    decision in its reset state: code from the line, hold-off counter at zero,
    no window open, no chain seen running.

    ======  ==========================================================
    Bits    Field
    ======  ==========================================================
    77:64   AGC_THRESHOLDS high threshold
    61:48   AGC_THRESHOLDS low threshold
    47:32   AGC_HOLDOFF as written (below 16 acts as 16)
    21:16   AGC_LIMITS highest code
    13:8    AGC_LIMITS lowest code
    5:0     starting code
    ======  ==========================================================

    Kind 0, one cycle. The masks and powers are the chains' power, power_strobe
    and clip as the top input registers hold them, bit k for chain k, with the
    running mask from each chain's run delayed to match. A stopped chain can
    show any strobe, clip or power, and these must be ignored.

    ======  ==========================================================
    Bits    Field
    ======  ==========================================================
    91:88   running mask
    87:84   strobe mask
    83:80   clip mask
    79:24   power of chains 3 to 0, 14 bits each (chain 0 in 37:24)
    23:8    expected hold-off counter after this cycle
    7       a FREEZE write loads at the edge that ends this cycle
    6       the value of that write
    5:0     expected code after this cycle
    ======  ==========================================================

    Kind 2, an AGC_CODE write while every chain is idle. It sets the code
    from bits 5:0 and leaves FREEZE and the hold-off counter as they are.

    Kind 3, an AGC_LIMITS write, lowest code in bits 5:0 and highest in
    13:8. It leaves the code as it is, since the clamp applies only at a step.

    Kind 15 ends the file.

    A window is the run of cycles from a running bit rising, or from the
    cycle after every running chain strobed, to the next strobe. Its result is used only when
    every running chain strobes, and no step was taken and the hold-off
    counter was never above zero in any of its cycles. The code after a step
    is min(highest, max(lowest, code +- 1)), and a step at a limit still loads
    the hold-off counter. While FREEZE is set no step is taken and the hold-off
    counter is not loaded. A step decided in the cycle that ends with the
    FREEZE load is dropped, but loads the hold-off counter.
    """

    def __init__(self):
        self.words = []
        self.decision = None
        self.powers = [0] * CHAINS
        self.steps = 0

    def configure(self, code=32, lowest=0, highest=63, low=0, high=0x3FFF, holdoff=16):
        config = DecisionConfig(code, lowest, highest, low, high, holdoff)
        self.decision = GainDecision(config)
        self.powers = [0] * CHAINS
        word = (1 << 92) | (high << 64) | (low << 48) | (holdoff << 32)
        word |= (highest << 16) | (lowest << 8) | code
        self.words.append(word)

    def cycle(self, running, strobe=0, clip=0, powers=None, freeze=None):
        if powers is not None:
            self.powers = list(powers)
        before = self.decision.code
        code = self.decision.step(running, strobe, clip, self.powers, freeze)
        if code != before:
            self.steps += 1
        word = (running << 88) | (strobe << 84) | (clip << 80)
        for chain in range(CHAINS):
            word |= self.powers[chain] << (24 + 14 * chain)
        word |= (self.decision.holdoff << 8) | code
        if freeze is not None:
            word |= (2 | freeze) << 6
        self.words.append(word)
        return code

    def write_code(self, code):
        self.decision.write_code(code)
        self.words.append((2 << 92) | code)

    def write_limits(self, lowest, highest):
        self.decision.config.lowest = lowest
        self.decision.config.highest = highest
        self.words.append((3 << 92) | (highest << 8) | lowest)

    def idle(self, count, running, strobe=0, clip=0):
        for _ in range(count):
            self.cycle(running, strobe, clip)

    def windows(self, count, running, window, powers, clips=None, strobe=None):
        """count windows of a common restart, clips maps a cycle to a clip mask."""
        clips = clips or {}
        codes = []
        for cycle in range(count * window):
            last = cycle % window == window - 1
            mask = (running if strobe is None else strobe) if last else 0
            code = self.cycle(running, mask, clips.get(cycle, 0), powers if last else None)
            if last:
                codes.append(code)
        return codes

    def end(self):
        self.words.append(15 << 92)


def agc_decision(folder):
    """Common gain decision on its own, for a bench scoreboard (format in DecisionScript)."""
    script = DecisionScript()
    high = [5000] * CHAINS
    quiet = [2000] * CHAINS
    weak = [10] * CHAINS

    # clip at once, then clips inside the hold-off
    script.configure(code=32, low=100, high=4000, holdoff=16)
    script.idle(5, 0xF)
    script.cycle(0xF, clip=0x2)
    script.idle(6, 0xF)
    script.cycle(0xF, clip=0x8)
    script.idle(8, 0xF)
    script.cycle(0xF, clip=0x1)
    script.cycle(0xF, clip=0x1)
    script.idle(20, 0xF)

    # window 2^6 with hold-off 16, and the same hold-off written as 8
    for holdoff in (16, 8):
        script.configure(code=40, low=100, high=4000, holdoff=holdoff)
        codes = script.windows(8, 0xF, 64, high, clips={140: 0x4})
        if codes != [39, 39, 38, 37, 37, 36, 36, 35]:
            raise AssertionError(f"hold-off {holdoff}: codes at window ends {codes}")

    # result from only some of the running chains
    script.configure(code=32, low=100, high=4000, holdoff=16)
    script.windows(2, 0xF, 64, high, strobe=0x7)
    script.windows(1, 0x3, 64, high, strobe=0x1)

    # largest result against strict thresholds
    script.configure(code=32, low=100, high=4000, holdoff=16)
    script.windows(1, 0xF, 64, [200, 3999, 4000, 150])
    script.windows(1, 0xF, 64, [100, 100, 100, 100])
    script.windows(1, 0xF, 64, [200, 3999, 4001, 150])
    script.windows(2, 0xF, 64, [20, 99, 60, 40])

    # stopped chain holding a high result, strobe and clip
    script.configure(code=32, low=100, high=4000, holdoff=16)
    for cycle in range(4 * 64):
        last = cycle % 64 == 63
        strobe = 0x8 | (0x7 if last else 0)
        powers = [quiet[0], quiet[1], quiet[2], 0x3FFF]
        script.cycle(0x7, strobe, 0x8, powers)

    # clip in the last running cycle, then every chain stopped
    script.configure(code=32, low=100, high=4000, holdoff=16)
    script.idle(40, 0xF)
    script.cycle(0xF, clip=0x1)
    script.cycle(0x0, strobe=0xF, clip=0xF, powers=[0x3FFF] * CHAINS)
    script.idle(300, 0x0, strobe=0xF, clip=0xF)
    script.windows(2, 0xF, 64, quiet)

    # limits clamp the code but still load the hold-off
    script.configure(code=32, lowest=30, highest=33, low=1000, high=4000, holdoff=16)
    script.windows(6, 0xF, 64, weak)
    script.configure(code=31, lowest=30, highest=33, low=100, high=4000, holdoff=16)
    for _ in range(3):
        script.cycle(0xF, clip=0x2)
        script.idle(16, 0xF, clip=0x2)
    script.idle(4, 0xF)

    # clip beats a low result in the same cycle
    script.configure(code=32, low=1000, high=4000, holdoff=16)
    script.windows(1, 0xF, 64, weak, clips={63: 0x8})
    script.windows(2, 0xF, 64, weak)

    # chains started at different times share one window
    script.configure(code=32, low=100, high=4000, holdoff=16)
    script.windows(1, 0x1, 64, [5000, 0, 0, 0])
    script.idle(16, 0x1)
    script.windows(1, 0x3, 64, [3000, 4500, 0, 0])
    script.windows(1, 0x3, 64, [50, 3000, 0, 0])
    script.cycle(0x3)
    script.windows(1, 0x7, 64, [50, 50, 50, 0])
    script.windows(1, 0x7, 64, [50, 50, 50, 0])

    script.end()
    write_hex(os.path.join(folder, "agc_decision_cases.hex"), script.words, 24)
    print(f"agc_decision: {len(script.words)} lines, {script.steps} code changes")


def gain_freeze_decision(folder):
    """Common gain decision with FREEZE (AGC_HOLDOFF bit 31), for the bench's freeze run.

    Same format as agc_decision_cases.hex (DecisionScript). Counted from edge
    0, the edge that accepts the AGC_HOLDOFF write, FREEZE loads at edge 1,
    which ends the cycle marked in bit 7. A clip decided in cycle c is
    registered at the edge that ends c, so it lands when that edge is edge 0 or
    earlier, is dropped when it is edge 1, and is never decided after that.
    """
    script = DecisionScript()
    high = [5000] * CHAINS
    weak = [10] * CHAINS
    clip_cycle = 10

    def run(count, running=0xF, clips=(), freezes=None):
        freezes = freezes or {}
        return [script.cycle(running, clip=0x2 if cycle in clips else 0, freeze=freezes.get(cycle))
                for cycle in range(count)]

    # FREEZE loaded in each cycle around a clip's decision, then released
    # and probed with clips inside and after the hold-off
    for offset in range(-2, 4):
        load = clip_cycle - offset + 1
        script.configure(code=32, low=100, high=4000, holdoff=16)
        codes = run(40, clips=(clip_cycle, 22, 28), freezes={load: 1, 20: 0})
        expected = 31 if offset <= 0 else 32
        if codes[clip_cycle] != expected or codes[load] != expected:
            raise AssertionError(f"FREEZE at offset {offset}: code {codes[clip_cycle]} after the clip")
        final = 30 if offset <= 0 else 31
        if codes[-1] != final or codes[27] != (expected if offset <= 1 else 31):
            raise AssertionError(f"FREEZE at offset {offset}: codes {codes[20:]} after the release")

    # release in each cycle around a clip's decision, then a clip four cycles later
    release_clip = 2 * clip_cycle
    for offset in range(-2, 4):
        load = release_clip - offset + 1
        script.configure(code=32, low=100, high=4000, holdoff=16)
        codes = run(60, clips=(release_clip, release_clip + 4), freezes={2: 1, load: 0})
        landed = offset >= 2
        if codes[release_clip] != (31 if landed else 32) or codes[release_clip + 4] != 31:
            raise AssertionError(f"release at offset {offset}: codes {codes[release_clip:release_clip + 5]}")

    # frozen across window results above and below the thresholds and clips,
    # then released in mid-window: the window that started frozen steps
    script.configure(code=32, low=100, high=4000, holdoff=16)
    script.cycle(0xF, freeze=1)
    codes = script.windows(4, 0xF, 64, high, clips={5: 0x1, 63: 0x8, 100: 0x4})
    codes += script.windows(4, 0xF, 64, weak, clips={30: 0x2})
    if set(codes) != {32}:
        raise AssertionError(f"frozen: codes at window ends {codes}")
    script.idle(20, 0xF, clip=0x0)
    script.cycle(0xF, freeze=0)
    codes = script.windows(1, 0xF, 64, weak)
    if codes != [33]:
        raise AssertionError(f"first window after the release: {codes}")

    # the hold-off counts down while frozen and holds while no chain runs
    script.configure(code=32, low=100, high=4000, holdoff=100)
    codes = run(60, clips=(5,), freezes={10: 1})
    run(200, running=0x0, freezes={70: 0})
    codes = run(60, clips=range(60))
    if codes.index(30) != 46:
        raise AssertionError(f"hold-off after the freeze ends at {codes.index(30)}, not 100 - 54")

    # a window overlapped by a hold-off running while frozen is spoiled,
    # both after a step that landed and after a dropped one
    for load in (12, clip_cycle):
        first = 31 if load > clip_cycle else 32
        script.configure(code=32, low=100, high=4000, holdoff=100)
        codes = []
        for cycle in range(4 * 64):
            last = cycle % 64 == 63
            freeze = {load: 1, 100: 0}.get(cycle)
            code = script.cycle(0xF, 0xF if last else 0, 0x1 if cycle == clip_cycle else 0,
                                high if last else None, freeze)
            if last:
                codes.append(code)
        if codes != [first, first, first - 1, first - 1]:
            raise AssertionError(f"spoiled windows with FREEZE loaded at {load}: {codes}")

    # set while idle, held across a start and a stop
    script.configure(code=32, low=100, high=4000, holdoff=16)
    script.idle(10, 0x0)
    script.cycle(0x0, freeze=1)
    script.idle(10, 0x0)
    codes = script.windows(3, 0xF, 64, high, clips={20: 0x1})
    script.idle(30, 0x0, clip=0xF)
    codes += script.windows(2, 0x5, 64, weak, clips={40: 0x4})
    if set(codes) != {32}:
        raise AssertionError(f"frozen across a start and a stop: {codes}")
    script.cycle(0x5, freeze=0)
    if script.cycle(0x5, clip=0x1) != 31:
        raise AssertionError("no step for a clip after the release")

    # AGC_CODE written while frozen and idle leaves FREEZE set
    script.configure(code=32, low=100, high=4000, holdoff=16)
    script.cycle(0xF, freeze=1)
    script.idle(10, 0x0)
    script.write_code(40)
    codes = run(30, clips=(5, 20))
    codes += run(30, clips=(5,), freezes={2: 0})
    if codes[:30] != [40] * 30 or codes[-1] != 39:
        raise AssertionError(f"AGC_CODE written while frozen: {codes}")

    # a reset clears FREEZE
    script.configure(code=32, low=100, high=4000, holdoff=16)
    script.cycle(0xF, freeze=1)
    script.configure(code=32, low=100, high=4000, holdoff=16)
    if run(3, clips=(1,))[1] != 31:
        raise AssertionError("FREEZE survived the reset")

    script.end()
    write_hex(os.path.join(folder, "gain_freeze_decision_cases.hex"), script.words, 24)
    print(f"gain_freeze_decision: {len(script.words)} lines, {script.steps} code changes")


class ChainGroup:
    """Four chain models whose status outputs drive a DecisionScript.

    The reference is zero, and every input part is +-amplitude plus a small
    noise, so no sample clips. Each decision cycle takes the running mask of
    the samples whose power and strobe it receives, as the link does.
    """

    def __init__(self, script, seed):
        self.script = script
        self.chains = [Chain() for _ in range(CHAINS)]
        self.configs = [ChainConfig(window_log2=6) for _ in range(CHAINS)]
        self.runs = deque([0] * STATUS_DELAY)
        self.previous = 0
        self.rng = np.random.default_rng(seed)
        self.strobes = []

    def cycle(self, run, amplitude, freeze=None):
        restart = 1 if run & ~self.previous else 0
        self.previous = run
        strobe = 0
        clip = 0
        powers = []
        for chain in range(CHAINS):
            signs = self.rng.integers(0, 2, size=8) * 2 - 1
            noise = self.rng.integers(-2, 3, size=8)
            parts = [int(amplitude * sign + extra) for sign, extra in zip(signs, noise)]
            samples = list(zip(parts[0::2], parts[1::2]))
            outputs = self.chains[chain].step(samples, [ZERO_SAMPLES] * HARMONICS, run >> chain & 1,
                                              restart, self.configs[chain])
            strobe |= outputs.power_strobe << chain
            clip |= outputs.clip << chain
            powers.append(outputs.power)
        self.runs.append(run)
        running = self.runs.popleft()
        self.strobes.append(strobe & running)
        return self.script.cycle(running, strobe, clip, powers, freeze)

    def run(self, count, run, amplitude, freezes=None):
        freezes = freezes or {}
        return [self.cycle(run, amplitude, freezes.get(index)) for index in range(count)]


def gain_freeze_config(folder):
    """Chain configuration and limits written while frozen, for the bench's freeze run.

    Same format as agc_decision_cases.hex (DecisionScript), with the masks and
    powers from four chain models (ChainGroup). Windows are 2^6 on every chain
    and the thresholds 100 and 600.

    Running: the chains run at about 3,200 per cycle. While frozen, chain 2's
    gain goes from 32 to 80, chain 0's window exponent from 6 to 8 with eight
    samples of its window taken, and the highest code to 30. FREEZE is released
    in that window, which the other chains end four times, and its result is
    the first that steps, down to the new highest code.

    Idle: while frozen and idle, chain 1's exponent goes to 7, chain 3's gain
    to 64, the code to 20 and the lowest code to 30. The chains start at about
    50 per cycle, the first common result (after 128 samples) is discarded,
    FREEZE is released, and the next result steps up to the lowest code.
    """
    script = DecisionScript()

    # running, changes while frozen
    script.configure(code=40, low=100, high=600, holdoff=16)
    group = ChainGroup(script, 20250115)
    codes = group.run(100, 0xF, 20, freezes={90: 1})
    if codes[STATUS_DELAY + 63] != 39 or codes[-1] != 39:
        raise AssertionError(f"running: codes {codes[60:70]} before the freeze")
    codes += group.run(100, 0xF, 20)
    group.configs[2].gain = 80
    group.configs[0].window_log2 = 8
    script.write_limits(0, 30)
    codes += group.run(130, 0xF, 20, freezes={10: 0})
    codes += group.run(200, 0xF, 20)
    results = [cycle for cycle, strobe in enumerate(group.strobes) if strobe == 0xF]
    window_end = STATUS_DELAY + 192 + 255
    if results != [STATUS_DELAY + 63, STATUS_DELAY + 127, STATUS_DELAY + 191, window_end]:
        raise AssertionError(f"running: common results at {results}")
    if set(codes[90:window_end]) != {39} or set(codes[window_end:]) != {30}:
        raise AssertionError(f"running: codes {codes[window_end - 2:window_end + 2]} at the first result")

    # idle, changes while frozen, then a start
    script.configure(code=40, low=100, high=600, holdoff=16)
    group = ChainGroup(script, 20250116)
    group.run(10, 0x0, 0, freezes={5: 1})
    group.configs[1].window_log2 = 7
    group.configs[3].gain = 64
    script.write_code(20)
    script.write_limits(30, 63)
    codes = group.run(200, 0xF, 2, freezes={STATUS_DELAY + 170: 0})
    codes += group.run(100, 0xF, 2)
    results = [cycle for cycle, strobe in enumerate(group.strobes) if strobe == 0xF]
    window_end = 10 + STATUS_DELAY + 255
    if results != [10 + STATUS_DELAY + 127, window_end]:
        raise AssertionError(f"idle: common results at {results}")
    if set(codes[:window_end - 10]) != {20} or set(codes[window_end - 10:]) != {30}:
        raise AssertionError(f"idle: codes {codes[window_end - 12:window_end - 8]} at the first result")

    script.end()
    write_hex(os.path.join(folder, "gain_freeze_config_cases.hex"), script.words, 24)
    print(f"gain_freeze_config: {len(script.words)} lines, {script.steps} code changes")


def nco_rotation(folder):
    """Rotation of one table row by two NCO steps, 64 cycles from reset.

    Both tables hold the same row in row 0 and REF_PERIOD is 0. Harmonic 0
    has NCO_STEP0 = 0x0101, for which the lanes of 64 cycles pass through all
    256 phases in turn, and harmonic 1 has NCO_STEP1 = 0xC6E5, a negative step.

    nco_rotation_config.hex: the table row (48 bits), NCO_STEP0, NCO_STEP1.
    nco_rotation_expected.hex: 64 broadcast words of 96 bits, harmonic h in
    bits 48h+47 to 48h, for the row counter and phase accumulators after 0 to
    63 cycles from reset.
    """
    row = [(24, 0), (-32, -32), (31, -17), (5, 29)]
    row_word = pack_lanes(row, REFERENCE_WIDTH)
    steps = [0x0101, 0xC6E5]
    bank = ReferenceBank()
    bank.nco_steps = list(steps)
    for harmonic in range(HARMONICS):
        bank.write_row(harmonic, 0, row_word)
    words = [pack_reference(bank.step()) for _ in range(64)]
    write_hex(os.path.join(folder, "nco_rotation_config.hex"), [row_word] + steps, 12)
    write_hex(os.path.join(folder, "nco_rotation_expected.hex"), words, 24)
    print(f"nco_rotation: row {row_word:012x}, steps {steps[0]:04x} {steps[1]:04x}, 64 words")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join("tests", "cases")
    os.makedirs(folder, exist_ok=True)
    lms_fs4(folder)
    hist_patterns(folder)
    hist_saturation(folder)
    agc_decision(folder)
    gain_freeze_decision(folder)
    gain_freeze_config(folder)
    nco_rotation(folder)


if __name__ == "__main__":
    main()
