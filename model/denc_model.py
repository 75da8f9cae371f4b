from typing import NamedTuple

# PARAMETERS

HALO = 4
CHANNELS = 4
LANES = 8
PHASES = 8
CODE_BITS = 77
CHANNEL_BITS = PHASES * CODE_BITS
UNARY_MASK = (1 << 63) - 1
MIDSCALE = ((1 << 32) - 1) << 8
LATENCY = 19                           # block input to code_out at D = 0, in dac_clk cycles
KEEP_CYCLES = 31                       # keep_count at the end of a commit
Y_MIN, Y_MAX = -8192, 8191

NRZ, MIX, DOUBLED = 0, 1, 2

# APB addresses
MUTE_ADDR = 0x000
COMMIT_ADDR = 0x004
STATUS_ADDR = 0x008
LOCK_ADDR = 0x00C
CHAN_BASE = 0x010
COEF_BASE = 0x020
WEIGHT_BASE = 0x080


def chan_addr(channel):
    return CHAN_BASE + 4 * channel


def coef_addr(mode, tap):
    return COEF_BASE + 32 * mode + 4 * tap


def weight_addr(channel):
    return WEIGHT_BASE + 4 * channel


class Config(NamedTuple):
    modes: tuple
    delays: tuple
    coefs: tuple
    rise: tuple                               # glitch weights, one per channel
    fall: tuple


DEFAULT_COEFS = tuple((256,) + (0,) * HALO for _ in range(3))
DEFAULT_CONFIG = Config((NRZ,) * CHANNELS, (0,) * CHANNELS, DEFAULT_COEFS, (0,) * CHANNELS,
                        (0,) * CHANNELS)


# THREE-VALUED LOGIC
# Control bits are 0, 1 or None (unknown before the first reset has acted).

def NOT(a):
    return None if a is None else 1 - a


def OR(*values):
    if any(v == 1 for v in values):
        return 1
    if any(v is None for v in values):
        return None
    return 0


def AND(*values):
    if any(v == 0 for v in values):
        return 0
    if any(v is None for v in values):
        return None
    return 1


def MUX(select, if_one, if_zero):
    if select == 1:
        return if_one
    if select == 0:
        return if_zero
    return if_one if if_one == if_zero and if_one is not None else None


# DATAPATH

def saturate(value, low, high):
    return max(low, min(high, value))


def equalize(stream, center, coefs):
    acc = coefs[0] * stream[center]
    for k in range(1, HALO + 1):
        acc += coefs[k] * (stream[center - k] + stream[center + k])
    return saturate((acc + 512) >> 10, Y_MIN, Y_MAX)


def negate(y):
    return min(-y, Y_MAX)


def phase_values(mode, coefs, previous, current, following):
    """Equalized and mode-mapped samples y of the eight phases of one word."""
    if mode == NRZ:
        stream = list(previous[LANES - HALO:]) + list(current) + list(following[:HALO])
        return [equalize(stream, HALO + i, coefs) for i in range(LANES)]
    stream = list(previous[4 - HALO:4]) + list(current[:4]) + list(following[:HALO])
    values = [equalize(stream, HALO + i, coefs) for i in range(4)]
    if mode == MIX:
        return [v for y in values for v in (y, negate(y))]
    if mode == DOUBLED:
        return [v for y in values for v in (y, y)]
    raise ValueError(f"mode {mode} is never loaded")


def unary_code(y):
    level = (y + 8192) >> 8
    return (1 << level) - 1


def code_word(y, previous_unary, rise_weight, fall_weight):
    offset = y + 8192
    unary = unary_code(y)
    rise = bin(unary & ~previous_unary & UNARY_MASK).count("1")
    fall = bin(previous_unary & ~unary & UNARY_MASK).count("1")
    corr = saturate((rise_weight * rise - fall_weight * fall + 8) >> 4, -32, 31)
    return ((corr & 0x3F) << 71) | (unary << 8) | (offset & 0xFF)


def code_fields(code):
    """Split a 77-bit code into (corr, unary level, binary)."""
    corr = (code >> 71) & 0x3F
    if corr >= 32:
        corr -= 64
    unary = (code >> 8) & UNARY_MASK
    return corr, bin(unary).count("1"), code & 0xFF


def lanes_of(data, channel):
    """Signed samples of one channel from the 512-bit smp_data."""
    word = (data >> (128 * channel)) & ((1 << 128) - 1)
    lanes = []
    for k in range(LANES):
        value = (word >> (16 * k)) & 0xFFFF
        lanes.append(value - 0x10000 if value & 0x8000 else value)
    return lanes


def pack_lanes(lanes):
    word = 0
    for k, value in enumerate(lanes):
        word |= (value & 0xFFFF) << (16 * k)
    return word


# APB REGISTER FILE

def decode(address):
    """Register named by a byte address, or None when unmapped."""
    if address & 3:
        return None
    if address == MUTE_ADDR:
        return ("MUTE",)
    if address == COMMIT_ADDR:
        return ("COMMIT",)
    if address == STATUS_ADDR:
        return ("STATUS",)
    if address == LOCK_ADDR:
        return ("LOCK",)
    if CHAN_BASE <= address < CHAN_BASE + 4 * CHANNELS:
        return ("CHAN", (address - CHAN_BASE) // 4)
    if COEF_BASE <= address < COEF_BASE + 32 * 3:
        tap = (address - COEF_BASE) % 32 // 4
        if tap <= HALO:
            return ("COEF", (address - COEF_BASE) // 32, tap)
        return None
    if WEIGHT_BASE <= address < WEIGHT_BASE + 4 * CHANNELS:
        return ("WEIGHT", (address - WEIGHT_BASE) // 4)
    return None


class ResetSync:
    """Two-flop reset synchronizer, cleared asynchronously, and its two registered stages."""

    def __init__(self):
        self.first = None
        self.synced = None
        self.reset_d = None
        self.reset = None

    def clock(self, level, cleared):
        if cleared:
            self.first = 0
            self.synced = 0
        self.reset = self.reset_d
        self.reset_d = NOT(self.synced)
        if level:
            self.synced = self.first
            self.first = 1
        else:
            self.first = 0
            self.synced = 0


class RegisterFile:
    def __init__(self):
        self.sync = ResetSync()
        self.seen_reset = False
        self.mute = None
        self.commit_req = None
        self.stale = None
        self.lock = None
        self.modes = [None] * CHANNELS
        self.delays = [None] * CHANNELS
        self.coefs = [[None] * (HALO + 1) for _ in range(3)]
        self.rise = [None] * CHANNELS
        self.fall = [None] * CHANNELS
        self.ack_first = None
        self.ack_sync = None
        self.loaded_first = None
        self.loaded_sync = None

    def set_defaults(self):
        self.mute = 0xF
        self.commit_req = 0
        self.stale = 1
        self.lock = 0
        self.modes = [DEFAULT_CONFIG.modes[c] for c in range(CHANNELS)]
        self.delays = [DEFAULT_CONFIG.delays[c] for c in range(CHANNELS)]
        self.coefs = [list(s) for s in DEFAULT_CONFIG.coefs]
        self.rise = list(DEFAULT_CONFIG.rise)
        self.fall = list(DEFAULT_CONFIG.fall)

    def set_unknown(self):
        self.mute = None
        self.commit_req = None
        self.stale = None
        self.lock = None
        self.modes = [None] * CHANNELS
        self.delays = [None] * CHANNELS
        self.coefs = [[None] * (HALO + 1) for _ in range(3)]
        self.rise = [None] * CHANNELS
        self.fall = [None] * CHANNELS

    def staged(self):
        fields = self.modes + self.delays + [v for s in self.coefs for v in s] + self.rise + self.fall
        if any(v is None for v in fields):
            return None
        return Config(tuple(self.modes), tuple(self.delays),
                      tuple(tuple(s) for s in self.coefs), tuple(self.rise), tuple(self.fall))

    def pending(self):
        return OR(self.commit_req, self.ack_sync)

    def pready(self):
        return NOT(self.sync.reset)

    def error(self, write, address, wdata):
        register = decode(address)
        if register is None:
            return 1
        if not write:
            return 0
        name = register[0]
        if name == "STATUS":
            return 1
        if name == "CHAN" and wdata & 3 == 3:
            return 1
        if name in ("CHAN", "COEF", "WEIGHT"):
            return OR(self.pending(), self.lock)
        if name == "COMMIT":
            return self.pending()
        return 0

    def read(self, address):
        register = decode(address)
        if register is None:
            return 0
        name = register[0]
        if name == "MUTE":
            return self.mute
        if name == "COMMIT":
            return self.pending()
        if name == "LOCK":
            return self.lock
        if name == "STATUS":
            bits = (self.pending(), self.stale, self.loaded_sync)
            if any(b is None for b in bits):
                return None
            return bits[0] | bits[1] << 1 | bits[2] << 2
        if name == "CHAN":
            mode, delay = self.modes[register[1]], self.delays[register[1]]
            return None if mode is None else mode | delay << 8
        if name == "COEF":
            value = self.coefs[register[1]][register[2]]
            return None if value is None else value & 0xFFFFFFFF
        rise, fall = self.rise[register[1]], self.fall[register[1]]
        if rise is None:
            return None
        return rise | fall << 8

    def outputs(self, psel, penable, pwrite, paddr, pwdata):
        """(pready, pslverr, prdata) as seen before the next APB edge."""
        pready = self.pready()
        if not (psel and penable):
            return pready, 0, 0
        pslverr = self.error(pwrite, paddr, pwdata)
        prdata = 0 if pwrite else self.read(paddr)
        return pready, pslverr, prdata

    def write(self, address, wdata):
        name, *index = decode(address)
        if name == "MUTE":
            self.mute = wdata & 0xF
        elif name == "LOCK":
            if wdata & 1:
                self.lock = 1
        elif name == "CHAN":
            self.modes[index[0]] = wdata & 3
            self.delays[index[0]] = (wdata >> 8) & 0x7F
        elif name == "COEF":
            value = wdata & 0x3FF
            self.coefs[index[0]][index[1]] = value - 0x400 if value & 0x200 else value
        elif name == "WEIGHT":
            self.rise[index[0]] = wdata & 0xFF
            self.fall[index[0]] = (wdata >> 8) & 0xFF

    def clock(self, level, cleared, inputs, commit_ack, cfg_loaded):
        psel, penable, pwrite, paddr, pwdata = inputs
        reset = self.sync.reset
        pready = self.pready()
        ack_sync = self.ack_sync
        commit_req = self.commit_req

        transfer = AND(psel, penable, pready)
        error = self.error(pwrite, paddr, pwdata) if psel and penable else 0
        accepted = AND(transfer, pwrite, NOT(error))
        commit_set = AND(accepted, int(paddr == COMMIT_ADDR), pwdata & 1)

        if reset == 1:
            self.set_defaults()
            self.seen_reset = True
        elif reset is None or accepted is None:
            self.set_unknown()
        else:
            if accepted and paddr != COMMIT_ADDR:
                self.write(paddr, pwdata)
            self.commit_req = MUX(commit_set, 1, AND(commit_req, NOT(ack_sync)))
            self.stale = MUX(AND(commit_req, ack_sync), 0, self.stale)

        # acknowledge and LOADED synchronizers, no reset
        self.ack_sync = self.ack_first
        self.ack_first = commit_ack
        self.loaded_sync = self.loaded_first
        self.loaded_first = cfg_loaded

        self.sync.clock(level, cleared)


# DAC DOMAIN

class Channel:
    def __init__(self):
        self.mute_first = None
        self.mute_sync = None
        self.mute_q = None
        self.restart_q = None
        self.hold = None                      # ctl_hold
        self.last_restart = "X"               # edge r of the last restart, None when none since reset
        self.window = "X"                     # capture edge of the word in the window register
        self.stages = ["X"] * 7               # tile stages 6..12, capture edges
        self.encoder = "X"                    # stage 13: capture edge or "MID"
        self.partner = "X"                    # phase-3 code register beside lane 0
        self.counts = ["X"] * 5               # stages 14..18: (encoder word, predecessor)
        self.flags = [None] * 13              # hold6 .. hold18
        self.code = None                      # code register: list of 8 codes, "MID" or None
        self.words = {}                       # capture edge -> (samples, config)
        self.levels = {}


class DencModel:
    def __init__(self):
        self.edge = 0
        self.sync = ResetSync()
        self.seen_reset = False
        self.tile_reset = None
        self.apb_reset_first = None
        self.apb_reset_sync = None
        self.req_first = None
        self.req_sync = None
        self.commit_load = None
        self.load_copy = None
        self.done = None
        self.commit_ack = None
        self.cfg_loaded = None
        self.keep_count = None
        self.cfg_keep = None
        self.load = None
        self.shadow = None
        self.cfg_valid = None
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.apb = RegisterFile()
        self.apb_level = None
        self.apb_cleared = False
        self.loads = []                       # edges L at which the shadow loaded
        self.restarts = [[] for _ in range(CHANNELS)]

    # ports

    def apb_outputs(self, psel, penable, pwrite, paddr, pwdata):
        return self.apb.outputs(psel, penable, pwrite, paddr, pwdata)

    def apb_clock(self, psel, penable, pwrite, paddr, pwdata):
        """APB edge. It lies after the dac edge most recently clocked."""
        self.apb.clock(self.apb_level, self.apb_cleared, (psel, penable, pwrite, paddr, pwdata),
                       self.commit_ack, self.cfg_loaded)
        self.apb_cleared = not self.apb_level

    def dac_clock(self, dac_rst_n, apb_rst_n, valid, data):
        """dac edge k with the inputs driven before it. Returns code_out or None when unknown."""
        k = self.edge
        self.apb_level = apb_rst_n
        if not apb_rst_n:
            self.apb_cleared = True

        reset = self.sync.reset
        tile_reset = self.tile_reset
        staged = self.apb.staged()
        shadow = self.shadow
        load = self.load
        cfg_valid = self.cfg_valid
        if reset == 1:
            self.seen_reset = True

        # synchronizers, no reset
        apb_reset_sync = self.apb_reset_sync
        req_sync = self.req_sync
        self.apb_reset_sync = self.apb_reset_first
        self.apb_reset_first = self.apb.sync.reset
        self.req_sync = self.req_first
        self.req_first = self.apb.commit_req

        # commit handshake
        commit_load = self.commit_load
        load_copy = self.load_copy
        done = self.done
        commit_ack = self.commit_ack
        cfg_loaded = self.cfg_loaded
        keep_count = self.keep_count
        cfg_keep = self.cfg_keep
        counting = None if keep_count is None else int(keep_count != 0)

        clear = AND(reset, NOT(cfg_keep))
        complete = AND(load_copy, NOT(clear))
        finish = AND(done, NOT(req_sync))
        retain = OR(done, complete, counting)

        self.commit_load = AND(NOT(reset), NOT(apb_reset_sync), req_sync, NOT(done), NOT(commit_load),
                               NOT(load_copy))
        self.load_copy = AND(NOT(reset), commit_load)
        self.done = MUX(apb_reset_sync, 0,
                        MUX(AND(NOT(req_sync), NOT(commit_ack), cfg_loaded), 0, MUX(complete, 1, done)))
        self.commit_ack = MUX(apb_reset_sync, 0,
                              MUX(req_sync, OR(commit_ack, done), AND(commit_ack, NOT(cfg_loaded))))
        self.cfg_loaded = MUX(OR(apb_reset_sync, clear), 0, MUX(finish, 1, cfg_loaded))
        count_down = None if keep_count is None else max(keep_count - 1, 0)
        self.keep_count = MUX(apb_reset_sync, 0, MUX(finish, KEEP_CYCLES, count_down))
        self.cfg_keep = MUX(apb_reset_sync, 0, MUX(reset, cfg_keep, retain))

        # slices
        self.load = MUX(reset, 0, commit_load)
        self.shadow = MUX(clear, DEFAULT_CONFIG, MUX(load, staged, shadow))
        if clear == 0 and load == 1:
            self.loads.append(k)
        self.cfg_valid = MUX(clear, 0, OR(load, cfg_valid))
        self.tile_reset = reset

        for c, channel in enumerate(self.channels):
            if staged is None or shadow is None:
                change = None
            else:
                change = int(staged.modes[c] != shadow.modes[c] or staged.delays[c] != shadow.delays[c]
                             or staged.coefs != shadow.coefs or staged.rise[c] != shadow.rise[c]
                             or staged.fall[c] != shadow.fall[c])
            self._channel_clock(k, c, channel, reset, tile_reset, load, change, cfg_valid, shadow,
                                valid >> c & 1, data)

        self.sync.clock(dac_rst_n, not dac_rst_n)
        self.edge += 1
        return self.code_out()

    def _channel_clock(self, k, c, channel, reset, tile_reset, load, change, cfg_valid, shadow,
                       valid, data):
        mute_q = channel.mute_q
        restart_q = channel.restart_q
        ctl_hold = channel.hold
        flags = channel.flags
        window = channel.window

        # control slice
        mute_next = OR(reset, channel.mute_sync, NOT(cfg_valid))
        channel.mute_q = mute_next
        channel.restart_q = AND(NOT(mute_next), OR(mute_q, AND(load, change)))
        channel.mute_sync = channel.mute_first
        channel.mute_first = None if self.apb.mute is None else self.apb.mute >> c & 1

        # feeder
        feeder_enable = OR(NOT(mute_q), reset)
        if feeder_enable == 1:
            if reset == 1:
                channel.last_restart = None
            elif reset is None or restart_q is None:
                channel.last_restart = "X"
            elif restart_q == 1:
                channel.last_restart = k
                self.restarts[c].append(k)
            restart = channel.last_restart
            if isinstance(restart, int) and k > restart:
                samples = lanes_of(data, c) if valid else [0] * LANES
                channel.words[k] = (samples, shadow)
                channel.words.pop(k - 400, None)
                channel.levels.pop(k - 400, None)
            if isinstance(restart, int) and shadow is not None:
                word = k - 4 - shadow.delays[c]
                live = int(word > restart)
                channel.window = word if live else None
            elif restart is None:
                live = 0
                channel.window = None
            else:
                live = None
                channel.window = "X"
        elif feeder_enable == 0:
            live = 0
        else:
            live = None
            channel.window = "X"
            channel.last_restart = "X"
        channel.hold = OR(reset, mute_q, restart_q, NOT(live))

        # tile: code register
        held = OR(tile_reset, mute_q, ctl_hold, flags[12])
        if held == 1:
            channel.code = "MID"
        elif held == 0:
            assert isinstance(channel.counts[4], tuple), "driven code of an unknown word"
            channel.code = self._codes(c, *channel.counts[4])
        else:
            channel.code = None

        # tile: pipeline, clock stopped while muted
        datapath_enable = OR(NOT(mute_q), tile_reset)
        if datapath_enable == 1:
            encoder_hold = OR(flags[6], ctl_hold)
            word = channel.stages[6]
            channel.counts = [(channel.encoder, channel.partner)] + channel.counts[:4]
            channel.partner = channel.encoder
            channel.encoder = "MID" if encoder_hold == 1 else word if encoder_hold == 0 else "X"
            channel.stages = [window] + channel.stages[:6]
        elif datapath_enable is None:
            channel.stages = ["X"] * 7
            channel.encoder = "X"
            channel.partner = "X"
            channel.counts = ["X"] * 5

        # hold flags, set while muted or in reset
        forced = OR(mute_q, tile_reset)
        channel.flags = [OR(forced, ctl_hold)] + [OR(forced, f, ctl_hold) for f in flags[:12]]

    def _levels(self, c, word):
        channel = self.channels[c]
        if word not in channel.levels:
            samples, config = channel.words[word]
            mode = config.modes[c]
            previous = channel.words.get(word - 1, ([0] * LANES, None))[0]
            following = channel.words[word + 1][0]
            channel.levels[word] = phase_values(mode, config.coefs[mode], previous, samples, following)
        return channel.levels[word]

    def _codes(self, c, word, predecessor):
        channel = self.channels[c]
        assert isinstance(word, int), f"driven code of a held word ({word})"
        assert predecessor == "MID" or predecessor == word - 1, f"predecessor {predecessor} of {word}"
        config = channel.words[word][1]
        values = self._levels(c, word)
        if predecessor == "MID":
            previous = MIDSCALE >> 8
        else:
            previous = unary_code(self._levels(c, word - 1)[PHASES - 1])
        codes = []
        for y in values:
            codes.append(code_word(y, previous, config.rise[c], config.fall[c]))
            previous = unary_code(y)
        return codes

    def channel_code(self, c):
        code = self.channels[c].code
        if code is None:
            return None
        if code == "MID":
            code = [MIDSCALE] * PHASES
        value = 0
        for p, word in enumerate(code):
            value |= word << (CODE_BITS * p)
        return value

    def code_out(self):
        value = 0
        for c in range(CHANNELS):
            code = self.channel_code(c)
            if code is None:
                return None
            value |= code << (CHANNEL_BITS * c)
        return value


# FILE REPLAY

def replay(dac_lines, apb_lines):
    """Run the model on the inputs of a case and yield (kind, index, expected, file) on a mismatch."""
    model = DencModel()
    apb = [line.split() for line in apb_lines]
    for k, line in enumerate(dac_lines):
        fields = line.split()
        if k % 10 == 0:
            j = k // 10
            s, e, w, addr, wdata, check, rdy, err, rdata = apb[j]
            inputs = (int(s, 16), int(e, 16), int(w, 16), int(addr, 16), int(wdata, 16))
            pready, pslverr, prdata = model.apb_outputs(*inputs)
            check = int(check, 16)
            expected = ((check & 1, pready, int(rdy, 16)), (check & 2, pslverr, int(err, 16)),
                        (check & 4, prdata, int(rdata, 16)))
            for bit, (enabled, value, written) in enumerate(expected):
                if enabled and value != written:
                    yield ("apb", j, value, written)
        if k % 10 == 5:
            model.apb_clock(*inputs)
        resets = int(fields[0], 16)
        code = model.dac_clock(resets & 1, resets >> 1 & 1, int(fields[1], 16), int(fields[2], 16))
        if int(fields[3], 16) & 1 and code != int(fields[4], 16):
            yield ("dac", k, code, int(fields[4], 16))
