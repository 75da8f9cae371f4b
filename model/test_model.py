import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
from cases import Bench, chan_value, constant, noise, same_weights, weight_value, weight_writes
from denc_model import (LATENCY, CHANNEL_BITS, CHANNELS, CODE_BITS, COMMIT_ADDR, DEFAULT_CONFIG, DOUBLED, HALO, LANES,
                        LOCK_ADDR, MIDSCALE, MIX, MUTE_ADDR, NRZ, STATUS_ADDR, DencModel, RegisterFile, chan_addr,
                        code_fields, code_word, coef_addr, decode, equalize, negate, phase_values, replay,
                        unary_code, weight_addr)

MID_UNARY = MIDSCALE >> 8
ALL_MIDSCALE = sum(MIDSCALE << (CODE_BITS * p) for p in range(32))


def phase_codes(line, channel):
    """The eight 77-bit codes of a channel in one line of a .dac file."""
    code = int(line.split()[4], 16) >> (CHANNEL_BITS * channel)
    return [(code >> (CODE_BITS * p)) & ((1 << CODE_BITS) - 1) for p in range(8)]


def midscale(line, channel):
    return all(code == MIDSCALE for code in phase_codes(line, channel))


class Recorder:
    """Keeps the dac-domain registers after every edge of a bench."""

    def __init__(self, bench):
        self.states = []
        model = bench.model
        clock = model.dac_clock

        def recorded(*args):
            code = clock(*args)
            self.states.append({
                "reset": model.sync.reset,
                "apb_reset": model.apb.sync.reset,
                "req_sync": model.req_sync,
                "commit_load": model.commit_load,
                "load_copy": model.load_copy,
                "done": model.done,
                "commit_ack": model.commit_ack,
                "cfg_loaded": model.cfg_loaded,
                "keep_count": model.keep_count,
                "cfg_keep": model.cfg_keep,
                "load": model.load,
                "cfg_valid": model.cfg_valid,
                "mute_q": [ch.mute_q for ch in model.channels],
                "restart_q": [ch.restart_q for ch in model.channels],
                "code": [ch.code if isinstance(ch.code, str) or ch.code is None else "LIVE"
                         for ch in model.channels],
            })
            return code
        model.dac_clock = recorded

    def rises(self, key, channel=None, start=0):
        values = [s[key] if channel is None else s[key][channel] for s in self.states]
        return [k for k in range(max(start, 1), len(values)) if values[k] == 1 and values[k - 1] == 0]

    def falls(self, key, channel=None, start=0):
        values = [s[key] if channel is None else s[key][channel] for s in self.states]
        return [k for k in range(max(start, 1), len(values)) if values[k] == 0 and values[k - 1] == 1]

    def code(self, edge, channel):
        return self.states[edge]["code"][channel]

    def values(self, key, first, last):
        return [s[key] for s in self.states[first:last + 1]]


def running_bench(delay=0, weights=(0, 0), source=None):
    bench = Bench("check", 7)
    bench.sources = [source or noise(bench.random) for _ in range(4)]
    recorder = Recorder(bench)
    pairs = weights if isinstance(weights[0], tuple) else (weights,) * CHANNELS
    bench.start([(chan_addr(0), chan_value(NRZ, delay))] + weight_writes(pairs))
    bench.step(5)
    return bench, recorder


class Encoder(unittest.TestCase):
    def test_midscale(self):
        self.assertEqual(MIDSCALE, 0xFFFFFFFF << 8)
        self.assertEqual(code_word(0, MID_UNARY, 255, 255), MIDSCALE)
        self.assertEqual(code_fields(MIDSCALE), (0, 32, 0))

    def test_levels_and_binary(self):
        self.assertEqual(code_fields(code_word(8191, unary_code(8191), 0, 0)), (0, 63, 255))
        self.assertEqual(code_fields(code_word(-8192, unary_code(-8192), 0, 0)), (0, 0, 0))
        self.assertEqual(code_fields(code_word(-1, unary_code(-1), 0, 0)), (0, 31, 255))
        self.assertEqual(code_fields(code_word(255, unary_code(255), 0, 0)), (0, 32, 255))
        self.assertEqual(code_fields(code_word(256, unary_code(256), 0, 0)), (0, 33, 0))
        self.assertEqual(unary_code(8191), (1 << 63) - 1)
        self.assertEqual(unary_code(-8192), 0)

    def test_code_layout(self):
        code = code_word(7500, MID_UNARY, 255, 0)
        self.assertEqual(code >> 71, 31)
        self.assertEqual((code >> 8) & ((1 << 63) - 1), (1 << 61) - 1)
        self.assertEqual(code & 0xFF, (7500 + 8192) & 0xFF)


class Equalizer(unittest.TestCase):
    def lane(self, x0, coefs=(1,)):
        coefs = tuple(coefs) + (0,) * (HALO + 1 - len(coefs))
        stream = [0] * HALO + [x0] + [0] * HALO
        return equalize(stream, HALO, coefs)

    def test_round_half_up(self):
        self.assertEqual(self.lane(511), 0)
        self.assertEqual(self.lane(512), 1)
        self.assertEqual(self.lane(1535), 1)
        self.assertEqual(self.lane(1536), 2)
        self.assertEqual(self.lane(-512), 0)
        self.assertEqual(self.lane(-513), -1)
        self.assertEqual(self.lane(-1536), -1)
        self.assertEqual(self.lane(-1537), -2)

    def test_saturation(self):
        self.assertEqual(self.lane(32767, (511, 0, 0, 0)), 8191)
        self.assertEqual(self.lane(-32768, (511, 0, 0, 0)), -8192)
        self.assertEqual(self.lane(-32768, (256, 0, 0, 0)), -8192)
        self.assertEqual(self.lane(-32764, (256, 0, 0, 0)), -8191)

    def test_taps(self):
        stream = [7, 1024, -2048, 4096, 100, 8192, 512, -1024, 9]
        acc = 300 * 100 + (-30) * (4096 + 8192) + 10 * (-2048 + 512) + (-3) * (1024 - 1024) + 2 * (7 + 9)
        self.assertEqual(equalize(stream, 4, (300, -30, 10, -3, 2)), (acc + 512) >> 10)

    def test_negate(self):
        self.assertEqual(negate(-8192), 8191)
        self.assertEqual(negate(8191), -8191)
        self.assertEqual(negate(0), 0)


class Window(unittest.TestCase):
    def tile(self, mode, odd, coefs, previous, current, following):
        """One tile built from the window table and the mode stage table."""
        if mode == NRZ:
            stream = dict(enumerate(current))
            stream.update({i - LANES: v for i, v in enumerate(previous)})
            stream.update({i + LANES: v for i, v in enumerate(following)})
            window = [stream[4 * odd - HALO + i] for i in range(4 + 2 * HALO)]
        else:
            stream = {i: current[i] for i in range(4)}
            stream.update({i - 4: previous[i] for i in range(4)})
            stream.update({i + 4: following[i] for i in range(4)})
            window = [stream[2 * odd - HALO + i] for i in range(4 + 2 * HALO - 2)] + [0, 0]
        y = [equalize(window, j + HALO, coefs) for j in range(4)]
        if mode == NRZ:
            return y
        if mode == MIX:
            return [y[0], negate(y[0]), y[1], negate(y[1])]
        return [y[0], y[0], y[1], y[1]]

    def test_against_tables(self):
        generator = cases.random.Random(5)
        coefs = (300, -34, 10, -3, 2)
        for mode in (NRZ, MIX, DOUBLED):
            for _ in range(50):
                words = [[generator.randint(-32768, 32767) for _ in range(LANES)] for _ in range(3)]
                expected = self.tile(mode, 0, coefs, *words) + self.tile(mode, 1, coefs, *words)
                self.assertEqual(phase_values(mode, coefs, *words), expected)


class Glitch(unittest.TestCase):
    def corr(self, level, previous_level, rise, fall):
        y = level * 256 - 8192
        previous = (1 << previous_level) - 1
        return code_fields(code_word(y, previous, rise, fall))[0]

    def test_rounding(self):
        self.assertEqual(self.corr(33, 32, 8, 0), 1)
        self.assertEqual(self.corr(33, 32, 7, 0), 0)
        self.assertEqual(self.corr(31, 32, 0, 8), 0)
        self.assertEqual(self.corr(31, 32, 0, 9), -1)
        self.assertEqual(self.corr(34, 32, 12, 0), 2)

    def test_saturation(self):
        self.assertEqual(self.corr(63, 0, 255, 255), 31)
        self.assertEqual(self.corr(0, 63, 255, 255), -32)
        self.assertEqual(self.corr(61, 32, 255, 0), 31)
        self.assertEqual(self.corr(32, 61, 255, 0), 0)


class Weights(unittest.TestCase):
    def test_decode(self):
        for c in range(CHANNELS):
            self.assertEqual(weight_addr(c), 0x080 + 4 * c)
            self.assertEqual(decode(weight_addr(c)), ("WEIGHT", c))
        for address in (0x090, 0x094, 0x082, 0x07C):
            self.assertIsNone(decode(address))

    def test_registers(self):
        registers = RegisterFile()
        registers.set_defaults()
        for c in range(CHANNELS):
            registers.write(weight_addr(c), weight_value(c + 1, 16 * c) | 0xFFFF0000)
        for c in range(CHANNELS):
            self.assertEqual(registers.read(weight_addr(c)), weight_value(c + 1, 16 * c))
        self.assertEqual(registers.staged().rise, (1, 2, 3, 4))
        self.assertEqual(registers.staged().fall, (0, 16, 32, 48))
        registers.commit_req = 1
        self.assertEqual(registers.error(1, weight_addr(2), 0), 1)
        self.assertEqual(registers.error(0, weight_addr(2), 0), 0)
        self.assertEqual(registers.error(0, 0x090, 0), 1)

    def test_own_pair_per_channel(self):
        # A step from zero to 30000 rises 29 levels in phase 0 of the first live word.
        pairs = ((16, 0), (8, 0), (0, 0), (32, 0))
        bench, recorder = running_bench(0, pairs, constant(30000))
        bench.step(60)
        for c, (rise, _) in enumerate(pairs):
            first = next(line for line in bench.dac_lines[bench.model.restarts[c][-1]:]
                         if not midscale(line, c))
            self.assertEqual(code_fields(phase_codes(first, c)[0])[0], min((rise * 29 + 8) >> 4, 31))

    def test_weight_commit_restarts_its_channel(self):
        bench, recorder = running_bench(0, ((6, 5), (17, 44), (72, 9), (160, 230)))
        bench.step(40)
        before = [list(r) for r in bench.model.restarts]
        bench.commit([(weight_addr(2), weight_value(72, 10))])
        bench.step(40)
        load = bench.model.loads[-1]
        for c in range(CHANNELS):
            added = bench.model.restarts[c][len(before[c]):]
            self.assertEqual(added, [load + 1] if c == 2 else [])
            self.assertEqual(recorder.code(load + 2, c), "MID" if c == 2 else "LIVE")

    def test_unchanged_pair_restarts_nothing(self):
        bench, recorder = running_bench(0, ((6, 5), (17, 44), (72, 9), (160, 230)))
        bench.step(40)
        before = [list(r) for r in bench.model.restarts]
        bench.commit([(weight_addr(1), weight_value(17, 44))])
        bench.step(40)
        self.assertEqual([list(r) for r in bench.model.restarts], before)

    def test_refused_while_pending(self):
        bench, recorder = running_bench(0, ((6, 5), (17, 44), (72, 9), (160, 230)))
        bench.wait_commit()
        bench.commit()
        bench.write(weight_addr(3), weight_value(1, 1), error=True)
        bench.settle()
        bench.wait_commit()
        read = bench.read(weight_addr(3))
        bench.settle()
        self.assertEqual(read.rdata, weight_value(160, 230))


STAGED_ADDRESSES = ([chan_addr(c) for c in range(CHANNELS)]
                    + [coef_addr(mode, tap) for mode in (NRZ, MIX, DOUBLED) for tap in range(HALO + 1)]
                    + [weight_addr(c) for c in range(CHANNELS)])


class Lock(unittest.TestCase):
    def registers(self, lock=0, pending=0):
        registers = RegisterFile()
        registers.set_defaults()
        registers.lock = lock
        registers.commit_req = pending
        registers.ack_sync = 0
        return registers

    def test_decode(self):
        self.assertEqual(decode(0x00C), ("LOCK",))
        for address in (0x00D, 0x00E, 0x090):
            self.assertIsNone(decode(address))

    def test_set_by_bit_0_alone(self):
        registers = self.registers()
        self.assertEqual(registers.read(LOCK_ADDR), 0)
        for value in (0x0, 0xFFFFFFFE):
            self.assertEqual(registers.error(1, LOCK_ADDR, value), 0)
            registers.write(LOCK_ADDR, value)
            self.assertEqual(registers.read(LOCK_ADDR), 0)
        registers.write(LOCK_ADDR, 0x1)
        self.assertEqual(registers.read(LOCK_ADDR), 1)
        for value in (0x0, 0xFFFFFFFE):
            registers.write(LOCK_ADDR, value)
            self.assertEqual(registers.read(LOCK_ADDR), 1)

    def test_errors(self):
        for lock, pending in ((0, 0), (1, 0), (0, 1), (1, 1)):
            registers = self.registers(lock, pending)
            for address in STAGED_ADDRESSES:
                self.assertEqual(registers.error(1, address, 0), int(lock or pending))
                self.assertEqual(registers.error(0, address, 0), 0)
            for address in (MUTE_ADDR, LOCK_ADDR):
                self.assertEqual(registers.error(1, address, 0x1), 0)
            self.assertEqual(registers.error(1, COMMIT_ADDR, 0x1), pending)
            self.assertEqual(registers.error(1, STATUS_ADDR, 0), 1)
            for address in (0x090, 0x00E):
                self.assertEqual(registers.error(0, address, 0), 1)
                self.assertEqual(registers.error(1, address, 0), 1)

    def test_commit_loads_while_locked(self):
        bench, recorder = running_bench(3)
        bench.step(40)
        bench.write(chan_addr(0), chan_value(NRZ, 2))
        bench.write(LOCK_ADDR, 0x1)
        bench.write(chan_addr(0), chan_value(MIX, 5), error=True)
        bench.write(coef_addr(NRZ, 1), 40, error=True)
        before = len(bench.model.loads)
        bench.commit()
        bench.wait_commit()
        read = bench.read(chan_addr(0))
        bench.step(40)
        self.assertEqual(read.rdata, chan_value(NRZ, 2))
        self.assertEqual(len(bench.model.loads), before + 1)
        self.assertEqual(bench.model.shadow.delays[0], 2)
        self.assertEqual(bench.model.shadow.coefs[NRZ][1], 0)
        self.assertEqual(bench.model.channels[0].last_restart, bench.model.loads[-1] + 1)

    def test_cleared_by_apb_reset_alone(self):
        bench, recorder = running_bench(0)
        bench.write(LOCK_ADDR, 0x1)
        bench.settle()
        bench.at(bench.line + 2, dac=0)
        bench.at(bench.line + 8, dac=1)
        bench.step(30)
        self.assertEqual(bench.model.apb.lock, 1)
        low = bench.line - bench.line % 10 + 17
        release = low + 20
        bench.at(low, apb=0)
        bench.at(release, apb=1)
        bench.until(release)
        transfer = bench.write(chan_addr(1), chan_value(MIX, 1), start=release)
        bench.settle()
        self.assertEqual(transfer.edge, (release + 5) // 10 + 4)
        self.assertEqual(bench.model.apb.lock, 0)
        self.assertEqual(bench.model.apb.modes[1], MIX)


class Restart(unittest.TestCase):
    def stream(self, delay):
        bench, recorder = running_bench(delay, (255, 0), constant(30000))
        bench.step(60)
        restart = bench.model.channels[0].last_restart
        lines = bench.dac_lines
        first = next(k for k in range(restart, len(lines)) if not midscale(lines[k], 0))
        return restart, first, [phase_codes(lines[k], 0) for k in range(first, first + 4)]

    def test_corr_31_after_restart(self):
        for delay in (0, 1):
            restart, first, codes = self.stream(delay)
            self.assertEqual(first, restart + LATENCY + delay)
            self.assertEqual(code_fields(codes[0][0]), (31, 61, (7500 + 8192) & 0xFF))
            for p in range(1, 8):
                self.assertEqual(code_fields(codes[0][p])[0], 0)
            self.assertEqual(code_fields(codes[1][0])[0], 0)

    def test_same_stream_for_every_delay(self):
        self.assertEqual(self.stream(0)[2], self.stream(1)[2])


class Buffer(unittest.TestCase):
    def test_overwritten_entry(self):
        bench = Bench("check", 7)

        def source(line):
            restart = bench.model.channels[0].last_restart
            samples = [0] * LANES
            if isinstance(restart, int) and bench.model.channels[0].mute_q == 0:
                samples[0] = {3: 256, 131: 512}.get(line - restart - 1, 0)
            return 1, samples
        bench.sources = [source] * 4
        bench.start([(chan_addr(0), chan_value(NRZ, 5))])
        bench.step(5)
        restart = bench.model.channels[0].last_restart
        first_word = restart + 1
        bench.until(first_word + 131 + LATENCY - 1 + 5 + 2)
        for word, binary in ((3, 64), (131, 128)):
            edge = first_word + word + LATENCY - 1 + 5
            self.assertEqual(code_fields(phase_codes(bench.dac_lines[edge], 0)[0]), (0, 32, binary))


class Timing(unittest.TestCase):
    def test_mute(self):
        bench, recorder = running_bench(3)
        bench.step(40)
        transfer = bench.write(MUTE_ADDR, 0x1)
        bench.settle()
        k = 10 * transfer.edge + 5
        bench.step(40)
        m = recorder.rises("mute_q", 0, start=k - 5)[0]
        self.assertEqual(m, k + 2)
        self.assertEqual(recorder.code(m, 0), "LIVE")
        self.assertEqual(recorder.code(m + 1, 0), "MID")

        transfer = bench.write(MUTE_ADDR, 0x0)
        bench.settle()
        k = 10 * transfer.edge + 5
        bench.step(40)
        m = recorder.falls("mute_q", 0, start=k - 5)[0]
        self.assertEqual(m, k + 2)
        self.assertEqual(bench.model.channels[0].last_restart, m + 1)
        self.assertEqual(recorder.code(m + LATENCY + 3, 0), "MID")
        self.assertEqual(recorder.code(m + LATENCY + 1 + 3, 0), "LIVE")

    def test_load_with_change(self):
        bench, recorder = running_bench(3)
        bench.step(40)
        transfer = bench.commit([(chan_addr(0), chan_value(NRZ, 2))])
        k = 10 * transfer.edge + 5
        bench.step(40)
        load = bench.model.loads[-1]
        self.assertEqual(load, k + 4)
        self.assertEqual(recorder.code(load + 1, 0), "LIVE")
        self.assertEqual(recorder.code(load + 2, 0), "MID")
        self.assertEqual(recorder.code(load + LATENCY + 2, 0), "MID")
        self.assertEqual(recorder.code(load + LATENCY + 1 + 2, 0), "LIVE")
        self.assertEqual(bench.model.channels[0].last_restart, load + 1)
        self.assertEqual(recorder.code(load + 2, 1), "LIVE")

    def test_first_commit_after_reset(self):
        bench = Bench("check", 7)
        recorder = Recorder(bench)
        bench.start([(MUTE_ADDR, 0x0)])
        bench.step(5)
        load = bench.model.loads[0]
        self.assertEqual(recorder.rises("cfg_valid")[-1], load)
        self.assertEqual(recorder.falls("mute_q", 0)[0], load + 1)
        self.assertEqual(bench.model.channels[0].last_restart, load + 2)

    def test_dac_reset(self):
        bench, recorder = running_bench(0)
        bench.wait_for(lambda model: model.cfg_keep == 0)
        a = bench.line + 2
        b = a + 6
        bench.at(a, dac=0)
        bench.at(b, dac=1)
        bench.step(30)
        self.assertEqual(recorder.rises("reset", start=a - 1)[0], a + 1)
        self.assertEqual(recorder.falls("reset", start=a + 1)[0], b + 3)
        self.assertEqual(recorder.code(a + 2, 0), "LIVE")
        self.assertEqual(recorder.code(a + 3, 0), "MID")
        self.assertEqual(bench.model.channels[0].mute_q, 1)
        self.assertEqual(bench.model.cfg_valid, 0)

    def test_pready_after_apb_reset(self):
        bench, recorder = running_bench(0)
        bench.step(20)
        low = bench.line - bench.line % 10 + 17
        release = low + 20
        bench.at(low, apb=0)
        bench.at(release, apb=1)
        bench.until(release)
        j = (release + 5) // 10
        transfer = bench.write(MUTE_ADDR, 0x0)
        bench.settle()
        self.assertEqual(transfer.edge, j + 4)
        ready = [int(line.split()[6]) for line in bench.apb_lines]
        self.assertEqual(ready[j + 1:j + 5], [0, 0, 0, 1])


def status_bits(value):
    return {"pending": value & 1, "stale": value >> 1 & 1, "loaded": value >> 2 & 1}


def committed_bench(writes=((chan_addr(0), chan_value(NRZ, 1)),)):
    """A running bench well past its first commit, then a COMMIT of writes. Returns the dac edge k
    before which the COMMIT write completed."""
    bench, recorder = running_bench(0)
    bench.wait_for(lambda model: model.cfg_keep == 0)
    transfer = bench.commit(writes)
    return bench, recorder, 10 * transfer.edge + 5


class Handshake(unittest.TestCase):
    def test_commit_timing(self):
        bench, recorder, k = committed_bench()
        loads = len(bench.model.loads)
        bench.wait_commit()
        bench.step(50)
        self.assertEqual(recorder.rises("req_sync", start=k)[0], k + 1)
        self.assertEqual(recorder.rises("commit_load", start=k), [k + 2])
        self.assertEqual(recorder.falls("commit_load", start=k), [k + 3])
        self.assertEqual(recorder.rises("load_copy", start=k), [k + 3])
        self.assertEqual(recorder.rises("load", start=k), [k + 3])
        self.assertEqual(bench.model.loads[loads:], [k + 4])
        self.assertEqual(recorder.rises("done", start=k), [k + 4])
        self.assertEqual(recorder.rises("commit_ack", start=k), [k + 5])

        # The first commit left cfg_loaded high, so commit_ack falls as soon as req_sync has
        # fallen and done one edge later.
        end = recorder.falls("req_sync", start=k)[0]
        self.assertEqual(recorder.values("cfg_loaded", k, end + 40), [1] * (end - k + 41))
        self.assertEqual(recorder.falls("commit_ack", start=k), [end + 1])
        self.assertEqual(recorder.falls("done", start=k), [end + 2])
        self.assertEqual(recorder.values("keep_count", end + 1, end + 34), [31, 31] + list(range(30, -1, -1)) + [0])
        self.assertEqual(recorder.falls("cfg_keep", start=k), [end + 34])

    def test_loaded_at_the_end(self):
        bench, recorder = running_bench(0)
        bench.wait_for(lambda model: model.cfg_keep == 0)
        low = bench.line - bench.line % 10 + 13
        bench.at(low, dac=0)
        bench.at(low + 10, dac=1)
        bench.until(low + 30)
        self.assertEqual(bench.model.cfg_loaded, 0)
        bench.write(COMMIT_ADDR, 1)
        reads = [bench.read(STATUS_ADDR) for _ in range(12)]
        bench.settle()
        bits = [status_bits(read.rdata) for read in reads]
        self.assertEqual(bits[0], {"pending": 1, "stale": 0, "loaded": 0})
        self.assertEqual(bits[-1], {"pending": 0, "stale": 0, "loaded": 1})
        self.assertTrue(all(b["loaded"] for b in bits if not b["pending"]))
        load = bench.model.loads[-1]
        loaded = recorder.rises("cfg_loaded", start=load)[0]
        self.assertEqual(recorder.rises("cfg_valid", start=low), [load])
        self.assertEqual(recorder.falls("commit_ack", start=load), [loaded + 1])

    def test_reset_keeps_loaded_set(self):
        bench, recorder, k = committed_bench()
        loads = len(bench.model.loads)
        bench.wait_for(lambda model: model.commit_ack == 1)
        a = bench.line + 1
        b = a + 5
        bench.at(a, dac=0)
        bench.at(b, dac=1)
        bench.wait_commit()
        status = bench.read(STATUS_ADDR)
        bench.settle()
        bench.step(40)
        self.assertEqual(status.rdata, 0x4)
        self.assertEqual(len(bench.model.loads), loads + 1)
        self.assertEqual(recorder.values("cfg_keep", a + 1, b + 3), [1] * (b - a + 3))
        self.assertEqual(recorder.values("cfg_valid", a, b + 10), [1] * (b - a + 11))
        self.assertEqual(recorder.values("cfg_loaded", a, b + 10), [1] * (b - a + 11))
        self.assertEqual(bench.model.shadow.delays[0], 1)
        self.assertEqual(recorder.values("mute_q", a + 2, b + 3), [[1] * CHANNELS] * (b - a + 2))
        for c in range(CHANNELS):
            self.assertEqual(bench.model.channels[c].last_restart, b + 5)

    def keep_window(self, offset):
        bench, recorder, k = committed_bench()
        bench.wait_for(lambda model: model.commit_ack == 1)
        bench.wait_for(lambda model: model.commit_ack == 0)
        a = bench.line - 1 + offset
        bench.at(a, dac=0)
        bench.at(a + 6, dac=1)
        bench.step(offset + 20)
        return bench, recorder, a

    def test_keep_window(self):
        bench, recorder, a = self.keep_window(31)
        self.assertEqual(recorder.values("keep_count", a - 1, a), [2, 1])
        self.assertEqual(recorder.values("cfg_keep", a + 1, a + 9), [1] * 9)
        self.assertEqual(bench.model.cfg_valid, 1)
        self.assertEqual(bench.model.cfg_loaded, 1)
        self.assertEqual(bench.model.shadow.delays[0], 1)

        bench, recorder, a = self.keep_window(32)
        self.assertEqual(recorder.values("keep_count", a - 1, a), [1, 0])
        self.assertEqual(recorder.values("cfg_keep", a + 1, a + 9), [0] * 9)
        self.assertEqual(bench.model.cfg_valid, 0)
        self.assertEqual(bench.model.cfg_loaded, 0)
        self.assertEqual(bench.model.shadow, DEFAULT_CONFIG)

    def test_reset_before_load(self):
        bench, recorder = running_bench(0)
        bench.wait_for(lambda model: model.cfg_keep == 0)
        loads = len(bench.model.loads)
        bench.write(chan_addr(0), chan_value(NRZ, 2))
        bench.settle()
        transfer = bench.write(COMMIT_ADDR, 1)
        while transfer.edge is None:
            bench.step()
        a = 10 * transfer.edge + 6
        b = a + 12
        bench.at(a, dac=0)
        bench.at(b, dac=1)
        bench.wait_commit()
        bench.step(30)
        self.assertEqual(recorder.values("commit_load", a - 1, a + 2), [0, 0, 1, 0])
        self.assertEqual(recorder.values("cfg_keep", a + 1, b + 3), [0] * (b - a + 3))
        self.assertEqual(bench.model.loads[loads:], [b + 6])
        self.assertEqual(recorder.rises("commit_ack", start=a), [b + 7])
        self.assertEqual(bench.model.shadow.delays[0], 2)
        self.assertEqual(bench.model.cfg_loaded, 1)

    def test_apb_reset_ends_handshake(self):
        bench, recorder, k = committed_bench()
        bench.at(k + 1, apb=0)
        bench.at(k + 31, apb=1)
        bench.until(k + 31)
        status = bench.read(STATUS_ADDR)
        bench.settle()
        self.assertEqual(bench.model.loads[-1], k + 4)
        self.assertEqual(status.rdata, 0x2)
        asserted = recorder.rises("apb_reset", start=k)[0]
        for key in ("done", "commit_ack", "cfg_loaded", "cfg_keep"):
            self.assertEqual(recorder.falls(key, start=k), [asserted + 2], key)
        self.assertEqual(recorder.values("commit_load", k + 3, len(recorder.states) - 1),
                         [0] * (len(recorder.states) - k - 3))
        self.assertEqual(bench.model.cfg_valid, 1)
        self.assertEqual(bench.model.shadow.delays[0], 1)

    def abandoned(self, kept):
        bench, recorder, k = committed_bench()
        loads = len(bench.model.loads)
        if kept:
            bench.wait_for(lambda model: model.commit_ack == 1)
        else:
            bench.wait_commit()
            bench.wait_for(lambda model: model.cfg_keep == 0)
        a = bench.line + 1
        bench.at(a, dac=0)
        if not kept:
            bench.write(COMMIT_ADDR, 1, start=a)
            bench.settle()
        low = bench.line - bench.line % 10 + 17
        bench.at(low, apb=0)
        bench.at(low + 30, apb=1)
        bench.wait_for(lambda model: model.apb_reset_sync == 1)
        bench.at(bench.line, dac=1)
        bench.until(low + 30)
        bench.write(MUTE_ADDR, 0x0, start=low + 30)
        status = bench.read(STATUS_ADDR)
        bench.settle()
        bench.step(40)
        self.assertEqual(recorder.values("cfg_keep", a + 1, a + 1), [int(kept)])
        self.assertEqual(status.rdata, 0x2)
        self.assertEqual(len(bench.model.loads), loads + 1)
        self.assertEqual(bench.model.cfg_valid, 0)
        self.assertEqual(bench.model.shadow, DEFAULT_CONFIG)
        self.assertEqual([recorder.code(len(recorder.states) - 1, c) for c in range(CHANNELS)],
                         ["MID"] * CHANNELS)

    def test_apb_reset_drops_kept_set(self):
        self.abandoned(True)

    def test_apb_reset_abandons_waiting_commit(self):
        self.abandoned(False)

    def test_unknown_without_apb_reset(self):
        model = DencModel()
        for k in range(80):
            if k % 10 == 5:
                model.apb_clock(0, 0, 0, 0, 0)
            model.dac_clock(int(k >= 40), 1, 0, 0)
        self.assertEqual(model.sync.reset, 0)
        self.assertEqual(model.apb_reset_sync, 0)
        self.assertIsNone(model.cfg_keep)
        self.assertIsNone(model.cfg_valid)
        self.assertIsNone(model.shadow)
        self.assertIsNone(model.code_out())


class Cases(unittest.TestCase):
    def test_latency_marker(self):
        bench = cases.workload()
        lines = bench.dac_lines
        marker = next(k for k, line in enumerate(lines) if int(line.split()[3], 16) & 4)
        first = next(k for k, line in enumerate(lines)
                     if int(line.split()[3], 16) & 1 and int(line.split()[4], 16) != ALL_MIDSCALE)
        self.assertEqual(first - marker + 1, LATENCY)
        sustained = [k for k, line in enumerate(lines) if int(line.split()[3], 16) & 2]
        self.assertEqual(len(sustained), 600)

    def test_locked_dac_reset(self):
        bench = cases.dac_reset()
        self.assertEqual(bench.model.apb.lock, 1)
        load = bench.model.loads[-1]
        for c in range(CHANNELS):
            self.assertEqual(bench.model.restarts[c][-1], load + 2)
            self.assertTrue(bench.live(c))
        self.assertGreater(bench.line, load + 100)

    def test_files_replay(self):
        for run in cases.RUNS:
            name = run.__name__
            with open(os.path.join(cases.CASE_DIR, name + ".dac")) as handle:
                dac_lines = handle.readlines()
            with open(os.path.join(cases.CASE_DIR, name + ".apb")) as handle:
                apb_lines = handle.readlines()
            self.assertEqual(len(dac_lines), 10 * len(apb_lines))
            self.assertEqual(list(replay(dac_lines, apb_lines)), [], name)


if __name__ == "__main__":
    unittest.main()
