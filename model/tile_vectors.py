import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from denc_model import (HALO, MIDSCALE, MIX, DOUBLED, MUX, NOT, NRZ, OR, UNARY_MASK,
                        code_word, equalize, negate, unary_code)

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

POSITIONS = 4 + 2 * HALO
TILE_PHASES = 4
STAGES = 13                                   # hold6 .. hold18
WORD_STAGES = 7                               # stages 6 .. 12
COUNT_STAGES = 5                              # stages 14 .. 18
MID_UNARY = MIDSCALE >> 8
FULL_UNARY = UNARY_MASK
MARKER = 0xA

NRZ_SET = (290, -24, 7, -2, 1)
MIX_SET = (300, -34, 10, -3, 0)
DOUBLED_SET = (276, -14, 4, -1, 0)
DEFAULT_SET = (256, 0, 0, 0, 0)

# LINE LAYOUT
# Fields from the most significant end, each a whole number of hex digits. The testbench
# declares the same layout.
FIELDS = (
    ("marker", 4), ("checks", 4), ("control", 4), ("mode", 4),
    ("weight_rise", 8), ("weight_fall", 8),
    ("window", 16 * POSITIONS), ("coef", 152),
    ("xe_in", 64), ("xw_in", 64),
    ("code", 308), ("xe_out", 64), ("xw_out", 64),
)
LINE_BITS = sum(width for _, width in FIELDS)
CHECK_CODE, CHECK_EXCHANGE = 1, 2


def pack_line(values):
    line = 0
    for name, width in FIELDS:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), f"{name} out of range"
        line = (line << width) | value
    return f"{line:0{LINE_BITS // 4}x}\n"


def pack_window(window):
    value = 0
    for i, sample in enumerate(window):
        value |= (sample & 0xFFFF) << (16 * i)
    return value


def pack_coefs(sets):
    value = 0
    for m, coefs in enumerate(sets):
        for k, coef in enumerate(coefs):
            value |= (coef & 0x3FF) << (10 * (HALO + 1) * m + 10 * k)
    return value


def thermometer(level):
    return (1 << level) - 1


# TILE MODEL
# A word carries its window and the configuration seen at the input register. A word that is
# driven must have seen the same configuration at every edge up to its code register, which
# the stimulus guarantees by changing it only where ctl_hold or ctl_mute is high.

class Word:
    def __init__(self, edge, window, mode, coefs, rise, fall):
        self.edge = edge
        self.window = tuple(window)
        self.config = (mode, tuple(coefs), rise, fall)
        self.mode, self.coefs, self.rise, self.fall = self.config

    def phases(self):
        lanes = 4 if self.mode == NRZ else 2
        y = [equalize(self.window, HALO + j, self.coefs) for j in range(lanes)]
        if self.mode == NRZ:
            return y
        if self.mode == MIX:
            return [y[0], negate(y[0]), y[1], negate(y[1])]
        if self.mode == DOUBLED:
            return [y[0], y[0], y[1], y[1]]
        raise ValueError(f"mode {self.mode} is never loaded")


class Encoded:
    """Encoder register content: four samples y, y = 0 for mid-scale."""

    def __init__(self, word, values):
        self.word = word
        self.values = values

    def unary(self, phase):
        return unary_code(self.values[phase])


MID_ENCODED = Encoded(None, [0] * TILE_PHASES)


class TileModel:
    def __init__(self):
        self.edge = 0
        self.flags = [None] * STAGES
        self.stages = [None] * WORD_STAGES
        self.encoder = None
        self.partner = None
        self.counts = [None] * COUNT_STAGES    # (Encoded, phase 0 predecessor)
        self.code = None
        self.configs = []                      # configuration before each edge

    def stable(self, word, edge):
        # The tile reads the mode from a register of its own, one edge ahead of the word.
        first = max(word.edge - 1, 0)
        return all(self.configs[k] == word.config for k in range(first, edge + 1))

    def codes(self, content):
        if content is None or content[0] is None or content[1] is None:
            return None
        encoded, previous = content
        word = encoded.word
        assert word is not None, "driven code of a held word"
        assert self.stable(word, self.edge), f"configuration changed under live word of edge {word.edge}"
        value = 0
        for p in range(TILE_PHASES):
            value |= code_word(encoded.values[p], previous, word.rise, word.fall) << (77 * p)
            previous = encoded.unary(p)
        return value

    def clock(self, inputs):
        k = self.edge
        reset = NOT(inputs["rst_n"])
        mute = inputs["mute"]
        hold = inputs["hold"]
        flags = self.flags
        self.configs.append((inputs["mode"], tuple(inputs["coefs"][inputs["mode"]]),
                             inputs["rise"], inputs["fall"]))

        # code register
        held = OR(reset, mute, hold, flags[STAGES - 1])
        if held == 1:
            self.code = sum(MIDSCALE << (77 * p) for p in range(TILE_PHASES))
        elif held == 0:
            self.code = self.codes(self.counts[-1])
        else:
            self.code = None

        # datapath, clock stopped while muted
        if OR(NOT(mute), reset) == 1:
            previous = inputs["xw_in"] if inputs["odd"] else self.partner
            self.counts = [(self.encoder, previous)] + self.counts[:-1]
            self.partner = inputs["xe_in"]
            encoder_hold = OR(flags[WORD_STAGES - 1], hold)
            word = self.stages[-1]
            if word is not None:
                assert encoder_hold != 0 or self.stable(word, k), \
                    f"configuration changed under live word of edge {word.edge}"
                computed = Encoded(word, word.phases())
            else:
                computed = None
            self.encoder = MUX(encoder_hold, MID_ENCODED, computed)
            mode = inputs["mode"]
            self.stages = [Word(k, inputs["window"], mode, inputs["coefs"][mode],
                                inputs["rise"], inputs["fall"])] + self.stages[:-1]

        # hold flags
        forced = OR(mute, reset)
        self.flags = [OR(forced, hold)] + [OR(forced, f, hold) for f in flags[:-1]]
        self.edge += 1

    def exchange(self):
        return None if self.encoder is None else self.encoder.unary(3)


# STIMULUS

class Run:
    def __init__(self, name, seed, odd):
        self.name = name
        self.random = random.Random(seed)
        self.state = {
            "rst_n": 0, "mute": 0, "hold": 0, "odd": odd, "mode": NRZ,
            "coefs": [list(DEFAULT_SET) for _ in range(3)], "rise": 0, "fall": 0,
        }
        self.source = self.noise
        self.partner_source = self.levels
        self.cycles = []

    # sample and partner sources

    def noise(self):
        return [self.random.randint(-32768, 32767) for _ in range(POSITIONS)]

    def quiet(self):
        return [self.random.randint(-3000, 3000) for _ in range(POSITIONS)]

    def extremes(self):
        choice = self.random.randrange(5)
        if choice == 0:
            return [32767] * POSITIONS
        if choice == 1:
            return [-32768] * POSITIONS
        if choice == 2:
            return [32767, -32768] * (POSITIONS // 2)
        if choice == 3:
            return [-32768, 32767] * (POSITIONS // 2)
        return [self.random.choice((32767, -32768)) for _ in range(POSITIONS)]

    def levels(self):
        return thermometer(self.random.randint(0, 63)), thermometer(self.random.randint(0, 63))

    def edge_levels(self):
        return tuple(self.random.choice((0, FULL_UNARY, MID_UNARY)) for _ in range(2))

    def patterns(self):
        return self.random.getrandbits(63), self.random.getrandbits(63)

    # time

    def set(self, **changes):
        for name, value in changes.items():
            assert name in self.state, name
            self.state[name] = value

    def configure(self, mode, coefs, rise, fall):
        sets = [list(DEFAULT_SET) for _ in range(3)]
        sets[mode] = list(coefs)
        self.set(mode=mode, coefs=sets, rise=rise, fall=fall)

    def step(self, count=1, **changes):
        self.set(**changes)
        for _ in range(count):
            xe_in, xw_in = self.partner_source()
            cycle = dict(self.state)
            cycle["coefs"] = [list(s) for s in self.state["coefs"]]
            cycle["window"] = self.source()
            cycle["xe_in"] = xe_in
            cycle["xw_in"] = xw_in
            self.cycles.append(cycle)

    def restart(self, hold_cycles=12, **config):
        """A held stretch as the top drives it after a restart, with a new configuration."""
        self.step(1, hold=1)
        if config:
            self.configure(**config)
        self.step(hold_cycles - 1)
        self.set(hold=0)

    def begin(self, **config):
        self.step(4, rst_n=0, hold=0, mute=0)
        self.set(rst_n=1)
        self.restart(**config)

    # output

    def lines(self):
        model = TileModel()
        lines = []
        for cycle in self.cycles:
            model.clock(cycle)
            code = model.code
            exchange = model.exchange()
            checks = (CHECK_CODE if code is not None else 0) | (CHECK_EXCHANGE if exchange is not None else 0)
            control = cycle["rst_n"] | cycle["mute"] << 1 | cycle["hold"] << 2 | cycle["odd"] << 3
            lines.append(pack_line({
                "marker": MARKER, "checks": checks, "control": control, "mode": cycle["mode"],
                "weight_rise": cycle["rise"], "weight_fall": cycle["fall"],
                "window": pack_window(cycle["window"]), "coef": pack_coefs(cycle["coefs"]),
                "xe_in": cycle["xe_in"], "xw_in": cycle["xw_in"],
                "code": code or 0, "xe_out": exchange or 0, "xw_out": exchange or 0,
            }))
        return lines

    def save(self, directory):
        lines = self.lines()
        path = os.path.join(directory, f"tile_unit_{self.name}.hex")
        with open(path, "w") as handle:
            handle.write("// Generated by model/tile_vectors.py, do not edit.\n")
            handle.writelines(lines)
        return len(lines)


# RUNS

def traffic_modes(run):
    run.begin(mode=NRZ, coefs=NRZ_SET, rise=6, fall=5)
    run.step(60)
    run.restart(mode=MIX, coefs=MIX_SET, rise=9, fall=3)
    run.step(60)
    run.restart(mode=DOUBLED, coefs=DOUBLED_SET, rise=2, fall=11)
    run.step(60)
    coefs = [run.random.randint(-512, 511) // (k + 1) for k in range(HALO + 1)]
    run.restart(hold_cycles=3, mode=NRZ, coefs=coefs, rise=run.random.randrange(256),
                fall=run.random.randrange(256))
    run.step(40)
    return run


def modes_even():
    return traffic_modes(Run("modes_even", 201, odd=0))


def modes_odd():
    return traffic_modes(Run("modes_odd", 202, odd=1))


def mute():
    run = Run("mute", 203, odd=1)
    run.begin(mode=NRZ, coefs=NRZ_SET, rise=6, fall=5)
    run.step(30)

    # as the top drives it, ctl_hold following ctl_mute and a restart after the unmute
    run.step(1, mute=1)
    run.step(8, hold=1)
    run.step(6, mute=0)
    run.step(30, hold=0)

    # bare ctl_mute, ctl_hold low throughout
    for length in (1, 2, 5, 13):
        run.step(length, mute=1)
        run.step(20, mute=0)

    # configuration changed while muted, then an unmute straight into live words
    run.step(3, mute=1)
    run.configure(mode=MIX, coefs=MIX_SET, rise=12, fall=7)
    run.step(5)
    run.step(30, mute=0)

    # mute during a held stretch and during reset
    run.step(4, hold=1)
    run.step(3, mute=1)
    run.step(2, hold=0)
    run.step(3, rst_n=0)
    run.step(2, rst_n=1)
    run.step(25, mute=0)
    return run


def reset():
    run = Run("reset", 204, odd=0)
    run.begin(mode=NRZ, coefs=NRZ_SET, rise=6, fall=5)
    run.step(25)

    # reset in traffic with ctl_mute and ctl_hold low
    for length in (1, 2, 4, 13):
        run.step(length, rst_n=0)
        run.step(22, rst_n=1)

    # reset with ctl_hold high around it, as the top drives it
    run.step(2, hold=1)
    run.step(3, rst_n=0, mute=1)
    run.step(2, rst_n=1)
    run.step(8, mute=0)
    run.step(20, hold=0)

    # reset in the half-rate modes, released into live words
    run.restart(hold_cycles=2, mode=DOUBLED, coefs=DOUBLED_SET, rise=8, fall=8)
    run.step(20)
    run.step(1, rst_n=0)
    run.step(20, rst_n=1)
    run.restart(hold_cycles=2, mode=MIX, coefs=MIX_SET, rise=3, fall=9)
    run.step(20)
    run.step(2, rst_n=0, hold=1)
    run.step(25, rst_n=1, hold=0)
    return run


def hold_patterns(run, mode, coefs):
    run.begin(mode=mode, coefs=coefs, rise=7, fall=6)
    run.step(25)

    # single pulses at every spacing up to past the pipeline
    for gap in (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 17):
        run.step(1, hold=1)
        run.step(gap, hold=0)
    run.step(10)

    # short pulses and a stretch as at a restart
    for length in (2, 3, 5, 9):
        run.step(length, hold=1)
        run.step(14, hold=0)
    run.step(16, hold=1)
    run.step(20, hold=0)

    # random pattern
    for _ in range(60):
        run.step(1, hold=int(run.random.random() < 0.2))
    run.step(20, hold=0)
    return run


def hold_even():
    return hold_patterns(Run("hold_even", 205, odd=0), NRZ, NRZ_SET)


def hold_odd():
    return hold_patterns(Run("hold_odd", 206, odd=1), MIX, MIX_SET)


def saturation():
    run = Run("saturation", 207, odd=0)
    run.source = run.extremes
    run.partner_source = run.edge_levels
    run.begin(mode=NRZ, coefs=(511, -512, 511, -512, 511), rise=255, fall=255)
    run.step(30)
    run.restart(hold_cycles=2, mode=NRZ, coefs=(-512, 511, -512, 511, -512), rise=255, fall=0)
    run.step(30)
    run.restart(hold_cycles=2, mode=MIX, coefs=(511, 511, 511, 511, 511), rise=0, fall=255)
    run.step(30)
    run.restart(hold_cycles=2, mode=DOUBLED, coefs=(-512, -512, -512, -512, -512), rise=255, fall=255)
    run.step(30)
    run.restart(hold_cycles=2, mode=MIX, coefs=(-512, 0, 0, 0, 0), rise=128, fall=64)
    run.step(30)
    return run


def exchange():
    """Partner codes of any bit pattern, with the odd strap."""
    run = Run("exchange", 208, odd=1)
    run.partner_source = run.patterns
    run.begin(mode=NRZ, coefs=NRZ_SET, rise=13, fall=17)
    run.source = run.quiet
    run.step(40)
    run.restart(hold_cycles=2, mode=DOUBLED, coefs=DOUBLED_SET, rise=31, fall=1)
    run.step(40)
    run.step(1, hold=1)
    run.step(30, hold=0)
    return run


RUNS = (modes_even, modes_odd, mute, reset, hold_even, hold_odd, saturation, exchange)


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else CASE_DIR
    os.makedirs(directory, exist_ok=True)
    for make in RUNS:
        run = make()
        print(f"tile_unit_{run.name}: {run.save(directory)} lines")


if __name__ == "__main__":
    main()
