"""Writes the testbench cases tests/cases/NAME.dac and NAME.apb from the reference model."""

import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from denc_model import (CHANNELS, COMMIT_ADDR, HALO, LANES, LOCK_ADDR, MIX, DOUBLED, MUTE_ADDR, NRZ,
                        STATUS_ADDR, DencModel, chan_addr, coef_addr, pack_lanes, weight_addr)

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

CHECK_CODE, SUSTAINED, MARKER, WATCH = 1, 2, 4, 8

NRZ_SET = (290, -24, 7, -2, 1)
MIX_SET = (300, -34, 10, -3)
DOUBLED_SET = (276, -14, 4, -1)

# Every byte differs from every other, so a weight taken from the wrong channel or the wrong
# field shows.
OWN_WEIGHTS = ((6, 5), (17, 44), (72, 9), (160, 230))


# SAMPLE SOURCES

def silence(line):
    return 1, [0] * LANES


def constant(value):
    return lambda line: (1, [value] * LANES)


def noise(generator, valid_rate=1.0):
    def source(line):
        valid = int(generator.random() < valid_rate)
        return valid, [generator.randint(-32768, 32767) for _ in range(LANES)]
    return source


def extremes(generator):
    """Full-scale blocks, alternating samples and random words."""
    patterns = ([32767] * 8, [-32768] * 8, [32767, -32768] * 4, [-32768, 32767] * 4)

    def source(line):
        block = line // 8 % 6
        if block < 4:
            return 1, list(patterns[block])
        return 1, [generator.choice((32767, -32768, generator.randint(-32768, 32767)))
                   for _ in range(LANES)]
    return source


def chan_value(mode, delay):
    return mode | delay << 8


def weight_value(rise, fall):
    return rise | fall << 8


def weight_writes(pairs):
    return [(weight_addr(c), weight_value(*pair)) for c, pair in enumerate(pairs)]


def same_weights(rise, fall):
    """One pair in every WEIGHT register, as the single register of release 1.2 gave."""
    return weight_writes([(rise, fall)] * CHANNELS)


def every_address():
    """Each mapped register once, staged ones last."""
    return ([MUTE_ADDR, COMMIT_ADDR, STATUS_ADDR, LOCK_ADDR]
            + [chan_addr(c) for c in range(CHANNELS)]
            + [coef_addr(mode, tap) for mode in (NRZ, MIX, DOUBLED) for tap in range(HALO + 1)]
            + [weight_addr(c) for c in range(CHANNELS)])


# BENCH

class Transfer:
    def __init__(self, write, address, data, error, start):
        self.write = write
        self.address = address
        self.data = data
        self.error = error
        self.start = start
        self.edge = None
        self.rdata = None


class Bench:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = DencModel()
        self.line = 0
        self.dac_rst_n = 0
        self.apb_rst_n = 0
        self.events = {}
        self.sources = [silence] * CHANNELS
        self.flags = {}
        self.queue = deque()
        self.transfer = None
        self.access = False
        self.last_edge = -1
        self.inputs = (0, 0, 0, 0, 0)
        self.dac_lines = []
        self.apb_lines = []

    # stimulus

    def at(self, line, dac=None, apb=None):
        """Drive the reset pins from a dac line on."""
        assert line >= self.line
        if apb is not None:
            assert line % 10 != 5, "apb_rst_n must not change on an APB edge"
        self.events.setdefault(line, []).append((dac, apb))

    def write(self, address, data, error=False, start=0):
        transfer = Transfer(1, address, data & 0xFFFFFFFF, error, start)
        self.queue.append(transfer)
        return transfer

    def read(self, address, error=False, start=0):
        transfer = Transfer(0, address, 0, error, start)
        self.queue.append(transfer)
        return transfer

    def mark(self, line, bits):
        self.flags[line] = self.flags.get(line, 0) | bits

    # time

    def step(self, count=1):
        for _ in range(count):
            self._line()

    def until(self, line):
        while self.line < line:
            self._line()

    def wait_for(self, condition):
        while not condition(self.model):
            self._line()

    def settle(self):
        """Step until every queued transfer has completed and its APB edge has passed."""
        while self.queue or self.transfer:
            self._line()
        while self.line <= 10 * self.last_edge + 5:
            self._line()

    def wait_commit(self):
        self.settle()
        while self.model.apb.pending() != 0:
            self._line()

    def _apb_line(self, j):
        model = self.model
        if self.transfer is None:
            if self.queue and self.queue[0].start <= self.line and model.apb.pready() is not None:
                self.transfer = self.queue.popleft()
                self.access = False
        else:
            self.access = True

        if self.transfer is None:
            self.inputs = (0, 0, 0, 0, 0)
        else:
            t = self.transfer
            self.inputs = (1, int(self.access), t.write, t.address, t.data)
        pready, pslverr, prdata = model.apb_outputs(*self.inputs)

        check = 0
        if pready is not None:
            check |= 1
        if self.transfer is not None and self.access:
            assert pslverr is not None, f"{self.name}: unknown PSLVERR at APB line {j}"
            check |= 2
            if not self.transfer.write and pslverr == 0:
                assert prdata is not None, f"{self.name}: unknown PRDATA at APB line {j}"
                check |= 4
            if pready == 1:
                t = self.transfer
                assert pslverr == int(t.error), (f"{self.name}: transfer to {t.address:03x} at APB "
                                                 f"edge {j} gives PSLVERR {pslverr}")
                t.edge = j
                t.rdata = prdata
                self.last_edge = j
                self.transfer = None
        s, e, w, address, wdata = self.inputs
        self.apb_lines.append(f"{s:x} {e:x} {w:x} {address:03x} {wdata:08x} {check:x} "
                              f"{pready or 0:x} {pslverr or 0:x} {prdata or 0:08x}\n")

    def _line(self):
        k = self.line
        for dac, apb in self.events.pop(k, []):
            if dac is not None:
                self.dac_rst_n = dac
            if apb is not None:
                self.apb_rst_n = apb
        if k % 10 == 0:
            self._apb_line(k // 10)
        if k % 10 == 5:
            self.model.apb_clock(*self.inputs)

        valid = 0
        data = 0
        for c, source in enumerate(self.sources):
            v, lanes = source(k)
            valid |= v << c
            data |= pack_lanes(lanes) << (128 * c)
        resets = self.dac_rst_n | self.apb_rst_n << 1
        code = self.model.dac_clock(self.dac_rst_n, self.apb_rst_n, valid, data)

        flags = self.flags.get(k, 0)
        if code is not None and self.model.seen_reset and self.model.apb.seen_reset:
            flags |= CHECK_CODE
        else:
            assert not flags & (SUSTAINED | MARKER)
            code = 0
        self.dac_lines.append(f"{resets:x} {valid:x} {data:0128x} {flags:x} {code:0616x}\n")
        self.line += 1

    # common sequences

    def start(self, writes, mute=0x0, apb_release=20, dac_release=24):
        """Both resets from line 0, then the configuration, COMMIT and the MUTE bits."""
        self.at(apb_release, apb=1)
        self.at(dac_release, dac=1)
        self.write(MUTE_ADDR, 0xF)
        for address, value in writes:
            self.write(address, value)
        self.write(COMMIT_ADDR, 1)
        self.write(MUTE_ADDR, mute)
        self.settle()

    def commit(self, writes=()):
        for address, value in writes:
            self.write(address, value)
        transfer = self.write(COMMIT_ADDR, 1)
        self.settle()
        return transfer

    def live(self, channel):
        state = self.model.channels[channel]
        return state.mute_q == 0 and isinstance(state.last_restart, int)

    def save(self, directory):
        while self.line % 10:
            self._line()
        assert len(self.apb_lines) * 10 == len(self.dac_lines)
        with open(os.path.join(directory, self.name + ".dac"), "w") as handle:
            handle.writelines(self.dac_lines)
        with open(os.path.join(directory, self.name + ".apb"), "w") as handle:
            handle.writelines(self.apb_lines)


# RUNS

def nrz_writes(coefs=NRZ_SET):
    return [(coef_addr(NRZ, k), v) for k, v in enumerate(coefs)]


def full_load(name, seed, weights):
    bench = Bench(name, seed)
    bench.start(nrz_writes() + weights)

    # latency marker after at least 20 live zero words on every channel
    while not all(bench.live(c) for c in range(CHANNELS)):
        bench.step()
    first_live = max(bench.model.channels[c].last_restart for c in range(CHANNELS)) + 1
    bench.until(first_live + 24)
    marker = bench.line
    marker_word = [0, 0, 0, 0, -9000, 12000, 300, -20000]
    bench.sources = [lambda line: (1, marker_word)] * CHANNELS
    bench.mark(marker, MARKER)
    bench.step()

    # sustained random traffic, all phases of every channel live
    bench.sources = [noise(bench.random) for _ in range(CHANNELS)]
    words = 615
    for line in range(marker + 1 + 15, marker + 1 + words):
        bench.mark(line, SUSTAINED)
    bench.step(words)
    bench.sources = [silence] * CHANNELS
    bench.step(20)
    return bench


def workload():
    return full_load("workload", 101, same_weights(6, 5))


def workload_weights():
    return full_load("workload_weights", 111, weight_writes(OWN_WEIGHTS))


def partial():
    bench = Bench("partial", 102)
    bench.sources = [noise(bench.random) for _ in range(CHANNELS)]
    bench.start(nrz_writes() + same_weights(6, 5), mute=0xC)
    bench.step(380)
    return bench


def idle():
    bench = Bench("idle", 103)
    bench.sources = [noise(bench.random) for _ in range(CHANNELS)]
    bench.start(nrz_writes() + same_weights(6, 5), mute=0xF)
    bench.step(100)
    bench.read(STATUS_ADDR)
    bench.read(MUTE_ADDR)
    bench.settle()
    bench.step(160)
    return bench


def modes():
    bench = Bench("modes", 104)
    bench.sources = [noise(bench.random) for _ in range(CHANNELS)]
    bench.start(nrz_writes()
                + [(coef_addr(MIX, 1), -30), (coef_addr(MIX, 3), 5), (coef_addr(MIX, 4), -3),
                   (coef_addr(DOUBLED, 0), 200), (coef_addr(DOUBLED, 2), 12), (coef_addr(DOUBLED, 4), 4),
                   (chan_addr(1), chan_value(MIX, 0)), (chan_addr(2), chan_value(DOUBLED, 1)),
                   (chan_addr(3), chan_value(NRZ, 2))] + same_weights(24, 16))
    bench.step(60)

    # mode changes on three channels, channel 3 unchanged keeps running
    bench.wait_commit()
    bench.commit([(chan_addr(0), chan_value(MIX, 0)), (chan_addr(1), chan_value(DOUBLED, 0)),
                  (chan_addr(2), chan_value(NRZ, 1))])
    bench.step(60)

    # every channel changes, channel 1 muted just after the commit
    bench.wait_commit()
    bench.write(chan_addr(0), chan_value(DOUBLED, 0))
    bench.write(chan_addr(1), chan_value(NRZ, 0))
    bench.write(chan_addr(2), chan_value(MIX, 0))
    bench.write(chan_addr(3), chan_value(MIX, 2))
    bench.write(COMMIT_ADDR, 1)
    bench.write(MUTE_ADDR, 0x2)
    bench.settle()
    bench.step(40)
    bench.write(MUTE_ADDR, 0x0)
    bench.settle()
    bench.step(40)

    # a coefficient change restarts every running channel
    bench.wait_commit()
    bench.commit([(coef_addr(MIX, 2), -11)])
    bench.step(80)
    return bench


def delays():
    bench = Bench("delays", 105)
    bench.sources = [noise(bench.random) for _ in range(CHANNELS)]
    phases = (
        ((NRZ, 127), (MIX, 127), (DOUBLED, 1), (NRZ, 5)),
        ((DOUBLED, 127), (NRZ, 1), (MIX, 5), (MIX, 126)),
        ((MIX, 1), (DOUBLED, 5), (NRZ, 0), (DOUBLED, 2)),
    )
    lengths = (300, 300, 170)
    first = [(chan_addr(c), chan_value(*phases[0][c])) for c in range(CHANNELS)]
    bench.start(first + [(coef_addr(NRZ, 1), -20), (coef_addr(MIX, 3), 6),
                         (coef_addr(DOUBLED, 2), -10)] + same_weights(18, 14))

    # each phase runs past the 128-entry wrap after its restart
    for index, length in enumerate(lengths):
        while not all(bench.live(c) for c in range(CHANNELS)):
            bench.step()
        restart = max(bench.model.channels[c].last_restart for c in range(CHANNELS))
        if index + 1 < len(lengths):
            bench.wait_commit()
            for c in range(CHANNELS):
                bench.write(chan_addr(c), chan_value(*phases[index + 1][c]))
            bench.settle()
            bench.until(restart + length - 30)
            bench.commit()
            bench.step(10)
        else:
            bench.until(restart + length)
    return bench


def mute():
    bench = Bench("mute", 106)
    bench.sources = [constant(30000), constant(30000), noise(bench.random), noise(bench.random)]
    bench.start([(chan_addr(1), chan_value(NRZ, 1)), (chan_addr(2), chan_value(MIX, 2)),
                 (chan_addr(3), chan_value(DOUBLED, 127)),
                 (coef_addr(MIX, 1), -28), (coef_addr(MIX, 3), 4),
                 (coef_addr(DOUBLED, 0), 230), (coef_addr(DOUBLED, 2), -9)]
                 + same_weights(255, 0))
    begin = bench.line

    # restarts at D = 0 and 127, then at D = 1 and 2
    bench.until(begin + 150)
    bench.write(MUTE_ADDR, 0x9)
    bench.settle()
    bench.step(40)
    bench.write(MUTE_ADDR, 0x0)
    bench.settle()
    bench.until(begin + 260)
    bench.write(MUTE_ADDR, 0x6)
    bench.settle()
    bench.step(40)
    bench.write(MUTE_ADDR, 0x0)
    bench.settle()

    # nonzero taps in NRZ, restarts of every running channel
    bench.until(begin + 330)
    bench.sources[0] = noise(bench.random)
    bench.sources[1] = noise(bench.random)
    bench.commit(nrz_writes((250, -26, 9, -3)) + same_weights(22, 30))

    # restarts at D = 0 and 1 with the halo in use
    bench.until(begin + 480)
    bench.write(MUTE_ADDR, 0x3)
    bench.settle()
    bench.step(40)
    bench.write(MUTE_ADDR, 0x0)
    bench.settle()
    bench.until(begin + 600)
    return bench


# A dac reset that meets a commit in progress, or one that ended within keep_count, leaves the
# committed set loaded. Each of these segments stages a change, so that a reset which dropped the
# set shows in STATUS.LOADED and in the codes.

def stage_and_commit(bench, writes):
    bench.wait_commit()
    for address, value in writes:
        bench.write(address, value)
    bench.settle()
    loads = len(bench.model.loads)
    transfer = bench.write(COMMIT_ADDR, 1)
    while transfer.edge is None:
        bench.step()
    return transfer.edge, loads


def check_kept(bench, status, loads):
    bench.settle()
    assert status.rdata == 0x4, f"{bench.name}: STATUS {status.rdata:x} after a kept commit"
    bench.step(100)
    model = bench.model
    assert len(model.loads) == loads + 1 and model.shadow == model.apb.staged()
    assert all(bench.live(c) for c in range(CHANNELS))


def kept_at_acknowledge(bench):
    # dac reset while the APB side sees the acknowledge
    j, loads = stage_and_commit(bench, [(chan_addr(0), chan_value(MIX, 2)), (coef_addr(MIX, 1), -14)])
    bench.wait_for(lambda model: model.apb.ack_sync == 1)
    assert bench.line == 10 * (j + 2) + 6 and bench.model.apb.pending() == 1
    low = bench.line + 2
    bench.at(low, dac=0)
    bench.at(low + 20, dac=1)
    status = bench.read(STATUS_ADDR, start=10 * (j + 10))
    check_kept(bench, status, loads)
    assert status.edge == j + 11


def kept_after_load(bench):
    # dac reset one cycle after commit_ack rises
    _, loads = stage_and_commit(bench, [(chan_addr(3), chan_value(DOUBLED, 4)),
                                        (weight_addr(3), weight_value(90, 12))])
    bench.wait_for(lambda model: model.commit_ack == 1)
    low = bench.line
    bench.at(low, dac=0)
    bench.at(low + 5, dac=1)
    bench.wait_commit()
    check_kept(bench, bench.read(STATUS_ADDR), loads)


def kept_at_pending_end(bench):
    # dac reset after commit_ack has fallen, PENDING still 1
    _, loads = stage_and_commit(bench, [(chan_addr(1), chan_value(NRZ, 6)), (coef_addr(NRZ, 2), 9)])
    bench.wait_for(lambda model: model.commit_ack == 1)
    bench.wait_for(lambda model: model.commit_ack == 0)
    bench.wait_for(lambda model: model.apb.ack_first == 0)
    low = bench.line + 3
    bench.until(low)
    assert bench.model.apb.pending() == 1 and bench.model.keep_count > 0
    bench.at(low, dac=0)
    bench.at(low + 8, dac=1)
    bench.wait_commit()
    check_kept(bench, bench.read(STATUS_ADDR), loads)


def dac_reset():
    bench = Bench("dac_reset", 107)
    bench.sources = [noise(bench.random, 0.9) for _ in range(CHANNELS)]
    bench.start([(chan_addr(1), chan_value(MIX, 3)), (chan_addr(2), chan_value(DOUBLED, 0)),
                 (chan_addr(3), chan_value(NRZ, 1)),
                 (coef_addr(NRZ, 1), -24), (coef_addr(NRZ, 3), -3), (coef_addr(MIX, 2), 8)]
                 + same_weights(30, 22))
    bench.step(80)

    # dac reset alone in traffic, a valid word and an APB access in the first cycle after it
    begin = bench.line - bench.line % 10 + 13
    bench.at(begin, dac=0)
    bench.at(begin + 17, dac=1)
    bench.until(begin + 17)
    bench.read(MUTE_ADDR, start=begin + 17)
    sources = bench.sources
    bench.sources = [lambda line: (1, [12345, -23456, 31000, -31000, 5000, -5000, 17, -17])] * CHANNELS
    bench.step()
    bench.sources = sources
    bench.step(10)
    bench.read(STATUS_ADDR)
    bench.read(chan_addr(1))
    bench.settle()
    bench.step(20)

    # the staged set loads again at the next commit
    bench.commit()
    bench.step(80)

    # a commit accepted just before a dac reset loads after it
    bench.wait_commit()
    bench.write(chan_addr(1), chan_value(DOUBLED, 2))
    bench.settle()
    transfer = bench.write(COMMIT_ADDR, 1)
    while transfer.edge is None:
        bench.step()
    accepted = 10 * transfer.edge + 5
    bench.at(accepted + 1, dac=0)
    bench.at(accepted + 21, dac=1)
    bench.read(STATUS_ADDR)
    bench.read(COMMIT_ADDR)
    bench.settle()
    bench.wait_commit()
    bench.read(STATUS_ADDR)
    bench.settle()
    bench.step(100)

    kept_at_acknowledge(bench)
    kept_after_load(bench)
    kept_at_pending_end(bench)

    # locked, a dac reset in traffic, and COMMIT loads the locked set again
    bench.commit(weight_writes(OWN_WEIGHTS) + [(coef_addr(DOUBLED, 1), -12), (coef_addr(NRZ, 4), 5)])
    bench.wait_commit()
    bench.write(LOCK_ADDR, 0x1)
    bench.settle()
    bench.step(60)
    begin = bench.line - bench.line % 10 + 13
    bench.at(begin, dac=0)
    bench.at(begin + 17, dac=1)
    bench.until(begin + 17)
    bench.write(chan_addr(2), chan_value(MIX, 4), error=True, start=begin + 17)
    bench.read(STATUS_ADDR)
    bench.read(LOCK_ADDR)
    bench.settle()
    bench.step(30)
    bench.commit()
    bench.wait_commit()
    bench.read(STATUS_ADDR)
    bench.read(chan_addr(2))
    bench.settle()
    bench.step(120)
    return bench


def apb_reset():
    bench = Bench("apb_reset", 108)
    bench.sources = [noise(bench.random) for _ in range(CHANNELS)]
    bench.start([(chan_addr(1), chan_value(NRZ, 2)), (chan_addr(2), chan_value(MIX, 0)),
                 (chan_addr(3), chan_value(DOUBLED, 1)),
                 (coef_addr(NRZ, 1), -20), (coef_addr(MIX, 1), -16)]
                 + same_weights(16, 16))
    bench.step(40)

    # APB reset alone in traffic, a MUTE write in the first cycle after it
    begin = bench.line - bench.line % 10 + 17
    bench.at(begin, apb=0)
    bench.at(begin + 30, apb=1)
    bench.until(begin + 30)
    bench.write(MUTE_ADDR, 0x0)
    bench.settle()
    bench.step(20)
    bench.read(STATUS_ADDR)
    bench.read(chan_addr(2))
    bench.read(MUTE_ADDR)
    bench.settle()
    bench.step(30)

    # APB reset just after a COMMIT, the commit still loads
    bench.write(chan_addr(1), chan_value(MIX, 2))
    bench.settle()
    transfer = bench.write(COMMIT_ADDR, 1)
    while transfer.edge is None:
        bench.step()
    accepted = 10 * transfer.edge + 5
    bench.at(accepted + 1, apb=0)
    bench.at(accepted + 31, apb=1)
    bench.until(accepted + 31)
    bench.write(MUTE_ADDR, 0x0)
    bench.settle()
    bench.step(20)
    bench.read(STATUS_ADDR)
    bench.settle()
    bench.step(20)

    # committing the defaults clears STALE
    bench.commit()
    bench.wait_commit()
    bench.read(STATUS_ADDR)
    bench.settle()
    bench.step(60)

    # LOCK is not staged, so a write of it while a commit is pending is taken
    bench.commit([(chan_addr(1), chan_value(MIX, 1)), (chan_addr(3), chan_value(DOUBLED, 2)),
                  (coef_addr(MIX, 1), -22)] + weight_writes(OWN_WEIGHTS))
    bench.write(LOCK_ADDR, 0x1)
    bench.write(chan_addr(0), chan_value(NRZ, 3), error=True)
    bench.settle()
    bench.wait_commit()
    bench.read(LOCK_ADDR)
    bench.settle()
    bench.step(40)

    # locked, an APB reset in traffic, a CHAN write in the first cycle after it
    begin = bench.line - bench.line % 10 + 17
    bench.at(begin, apb=0)
    bench.at(begin + 30, apb=1)
    bench.until(begin + 30)
    bench.write(chan_addr(2), chan_value(DOUBLED, 1), start=begin + 30)
    bench.read(LOCK_ADDR)
    bench.read(chan_addr(2))
    bench.write(MUTE_ADDR, 0x0)
    bench.settle()
    bench.step(30)
    bench.commit()
    bench.step(60)

    # locked again, an APB reset, a LOCK read in the first cycle after it
    bench.write(LOCK_ADDR, 0x1)
    bench.settle()
    bench.step(20)
    begin = bench.line - bench.line % 10 + 12
    bench.at(begin, apb=0)
    bench.at(begin + 40, apb=1)
    bench.until(begin + 40)
    bench.read(LOCK_ADDR, start=begin + 40)
    bench.write(chan_addr(1), chan_value(NRZ, 2))
    bench.write(LOCK_ADDR, 0x1)
    bench.write(chan_addr(3), chan_value(MIX, 0), error=True)
    bench.read(chan_addr(1))
    bench.read(chan_addr(3))
    bench.write(MUTE_ADDR, 0x0)
    bench.settle()
    bench.step(30)
    bench.commit()
    bench.step(60)

    # a COMMIT waiting for the end of a dac reset, abandoned by an APB reset
    bench.wait_for(lambda model: model.cfg_keep == 0)
    low = bench.line - bench.line % 10 + 13
    bench.at(low, dac=0)
    transfer = bench.write(COMMIT_ADDR, 1, start=low)
    while transfer.edge is None:
        bench.step()
    begin = 10 * transfer.edge + 7
    bench.at(begin, apb=0)
    bench.at(begin + 30, apb=1)
    bench.wait_for(lambda model: model.apb_reset_sync == 1)

    # The dac reset ends while req_sync is still high, so only apb_reset_sync keeps the request
    # from loading.
    bench.at(bench.line, dac=1)
    bench.wait_for(lambda model: model.sync.reset == 0)
    assert bench.model.req_sync == 1
    bench.until(begin + 30)
    bench.write(MUTE_ADDR, 0x0, start=begin + 30)
    status = bench.read(STATUS_ADDR)
    bench.settle()
    bench.step(60)
    assert status.rdata == 0x2 and bench.model.loads[-1] < low
    assert all(bench.model.channels[c].mute_q == 1 for c in range(CHANNELS))
    return bench


def apb_errors():
    bench = Bench("apb_errors", 109)
    bench.sources = [noise(bench.random) for _ in range(CHANNELS)]
    bench.start([(chan_addr(1), chan_value(MIX, 1)), (chan_addr(2), chan_value(DOUBLED, 0)),
                 (coef_addr(NRZ, 1), -18)] + same_weights(12, 10), mute=0x8)
    bench.step(20)

    # LOCK after reset, unmapped and misaligned addresses
    bench.read(LOCK_ADDR)
    bench.write(0x05C, 0x1, error=True)
    bench.read(0xFFC, error=True)
    bench.write(0x800, 0x0, error=True)
    bench.read(0x001, error=True)
    bench.write(0x012, chan_value(DOUBLED, 9), error=True)
    bench.read(0x062, error=True)

    # STATUS write, mode 3, COMMIT with bit 0 clear
    bench.write(STATUS_ADDR, 0x7, error=True)
    bench.write(chan_addr(1), chan_value(3, 4), error=True)
    bench.read(chan_addr(1))
    bench.read(coef_addr(NRZ, 1))
    bench.write(COMMIT_ADDR, 0x0)
    bench.read(COMMIT_ADDR)
    bench.settle()

    # a COMMIT with nothing changed restarts no channel
    bench.commit()
    bench.read(STATUS_ADDR)
    bench.write(chan_addr(2), chan_value(NRZ, 0), error=True)
    bench.settle()
    bench.wait_commit()

    # writes while a commit is pending
    bench.write(chan_addr(0), chan_value(MIX, 0))
    bench.commit()
    bench.write(coef_addr(MIX, 0), 100, error=True)
    bench.write(COMMIT_ADDR, 1, error=True)
    bench.settle()
    bench.wait_commit()
    bench.commit()
    bench.write(weight_addr(0), weight_value(1, 2), error=True)
    bench.write(MUTE_ADDR, 0x0)
    bench.settle()
    bench.wait_commit()
    bench.commit()
    bench.write(chan_addr(3), chan_value(3, 0), error=True)
    bench.read(COMMIT_ADDR)
    bench.settle()
    bench.wait_commit()

    # nothing changed by the refused writes
    bench.read(chan_addr(2))
    bench.read(chan_addr(3))
    bench.read(coef_addr(MIX, 0))
    bench.read(weight_addr(0))
    bench.read(STATUS_ADDR)
    bench.settle()
    bench.step(20)

    # LOCK set by bit 0 alone and cleared by no write; a change staged before it
    bench.write(LOCK_ADDR, 0xFFFFFFFE)
    bench.read(LOCK_ADDR)
    bench.write(chan_addr(3), chan_value(DOUBLED, 3))
    bench.write(weight_addr(1), weight_value(40, 3))
    bench.write(LOCK_ADDR, 0x1)
    bench.read(LOCK_ADDR)
    bench.write(LOCK_ADDR, 0x0)
    bench.read(LOCK_ADDR)
    bench.write(LOCK_ADDR, 0xFFFFFFFE)
    bench.read(LOCK_ADDR)
    bench.settle()

    # every staged register refused while locked, MUTE still acts
    for c in range(CHANNELS):
        bench.write(chan_addr(c), chan_value(NRZ, 20 + c), error=True)
    for mode in (NRZ, MIX, DOUBLED):
        for tap in range(HALO + 1):
            bench.write(coef_addr(mode, tap), 100 + 10 * mode + tap, error=True)
    for c in range(CHANNELS):
        bench.write(weight_addr(c), weight_value(200 + c, 100 + c), error=True)
    bench.write(MUTE_ADDR, 0x5)
    bench.write(STATUS_ADDR, 0x0, error=True)
    bench.read(0x090, error=True)
    bench.write(0x090, 0x1, error=True)
    bench.settle()
    bench.step(30)
    bench.write(MUTE_ADDR, 0x0)
    for address in every_address():
        bench.read(address)
    bench.settle()

    # COMMIT loads the change staged before the lock; refusals while pending and locked
    bench.commit()
    bench.write(coef_addr(MIX, 2), 55, error=True)
    bench.write(COMMIT_ADDR, 1, error=True)
    bench.write(LOCK_ADDR, 0x1)
    bench.write(MUTE_ADDR, 0x2)
    bench.settle()
    bench.wait_commit()
    bench.read(STATUS_ADDR)
    bench.write(weight_addr(1), weight_value(1, 1), error=True)
    bench.step(40)
    bench.write(MUTE_ADDR, 0x0)
    for address in (LOCK_ADDR, STATUS_ADDR, chan_addr(3), coef_addr(MIX, 2), weight_addr(1)):
        bench.read(address)
    bench.settle()
    bench.step(60)
    return bench


def saturation():
    bench = Bench("saturation", 110)
    bench.sources = [extremes(bench.random), extremes(bench.random), noise(bench.random),
                     extremes(bench.random)]
    bench.start([(chan_addr(1), chan_value(MIX, 0)), (chan_addr(2), chan_value(DOUBLED, 0)),
                 (coef_addr(NRZ, 0), 511), (coef_addr(NRZ, 3), -512),
                 (coef_addr(MIX, 0), 511),
                 (coef_addr(DOUBLED, 0), -512), (coef_addr(DOUBLED, 1), 511),
                 (coef_addr(DOUBLED, 2), -512), (coef_addr(DOUBLED, 3), 511)]
                 + same_weights(255, 255))
    bench.step(200)

    # exact -8192 in mix, the other extreme set in NRZ
    bench.sources[1] = constant(-32768)
    bench.commit([(coef_addr(MIX, 0), 256), (coef_addr(NRZ, 0), -512), (coef_addr(NRZ, 1), 511),
                  (coef_addr(NRZ, 2), -512), (coef_addr(NRZ, 3), 511)]
                  + same_weights(200, 255))
    bench.step(60)
    bench.sources[1] = extremes(bench.random)
    bench.step(80)

    # every lane just past both limits, where only the top bits of the 19-bit sum tell it from a
    # value in range
    bench.sources = [constant(32767)] * CHANNELS
    bench.commit([(chan_addr(c), chan_value(NRZ, 0)) for c in range(CHANNELS)] + nrz_writes((460,) * 5))
    bench.step(60)
    bench.sources = [constant(-32768)] * CHANNELS
    bench.step(60)
    return bench


def watched_commit(bench, writes, restarted, length=100):
    """A commit of weight writes, inside a window in which the testbench expects exactly the
    channels in restarted to pass through mid-scale."""
    bench.wait_commit()
    for address, value in writes:
        bench.write(address, value)
    bench.settle()
    begin = bench.line
    for line in range(begin, begin + length):
        bench.mark(line, WATCH)
    bench.commit()
    bench.until(begin + length)
    load = bench.model.loads[-1]
    assert begin < load < begin + length - 40
    seen = {c for c in range(CHANNELS) if any(begin <= r < begin + length for r in bench.model.restarts[c])}
    assert seen == set(restarted), f"weights: restarts of {sorted(seen)} at the load of {load}"


def weights():
    bench = Bench("weights", 112)
    bench.sources = [noise(bench.random) for _ in range(CHANNELS)]

    # every staged register nonzero, so that a read which disturbs one shows
    bench.start([(chan_addr(0), chan_value(NRZ, 4)), (chan_addr(1), chan_value(MIX, 3)),
                 (chan_addr(2), chan_value(DOUBLED, 1)), (chan_addr(3), chan_value(NRZ, 2))]
                + nrz_writes()
                + [(coef_addr(MIX, k), v) for k, v in enumerate(MIX_SET + (2,))]
                + [(coef_addr(DOUBLED, k), v) for k, v in enumerate(DOUBLED_SET + (1,))]
                + weight_writes(OWN_WEIGHTS))
    bench.step(30)

    # one channel's pair per commit: both fields, rise only, fall only, unchanged, both again
    watched_commit(bench, [(weight_addr(2), weight_value(120, 33))], [2])
    watched_commit(bench, [(weight_addr(0), weight_value(99, 5))], [0])
    watched_commit(bench, [(weight_addr(3), weight_value(160, 17))], [3])
    watched_commit(bench, [(weight_addr(1), weight_value(17, 44))], [])
    watched_commit(bench, [(weight_addr(1), weight_value(250, 1))], [1])

    # read back, new pairs staged and read back
    for c in range(CHANNELS):
        bench.read(weight_addr(c))
    for address, value in weight_writes(((1, 254), (128, 64), (15, 240), (85, 170))):
        bench.write(address, value)
    for c in range(CHANNELS):
        bench.read(weight_addr(c))
    for c in range(CHANNELS):
        bench.read(chan_addr(c))
    for mode in (NRZ, MIX, DOUBLED):
        for tap in range(5):
            bench.read(coef_addr(mode, tap))
    bench.settle()

    # WEIGHT writes refused while a commit is pending
    bench.commit()
    bench.write(weight_addr(1), weight_value(2, 3), error=True)
    bench.write(weight_addr(3), weight_value(4, 5), error=True)
    bench.settle()
    bench.wait_commit()
    bench.commit()
    bench.write(weight_addr(0), weight_value(6, 7), error=True)
    bench.write(weight_addr(2), weight_value(8, 9), error=True)
    bench.settle()
    bench.wait_commit()

    # the address after the last WEIGHT register, and a misaligned one inside them
    bench.read(0x090, error=True)
    bench.write(0x090, weight_value(10, 11), error=True)
    bench.write(0x086, weight_value(12, 13), error=True)
    for c in range(CHANNELS):
        bench.read(weight_addr(c))
    bench.settle()
    bench.commit()
    bench.step(40)

    # dac reset alone in traffic, a WEIGHT write in the first cycle after it
    begin = bench.line - bench.line % 10 + 13
    bench.at(begin, dac=0)
    bench.at(begin + 17, dac=1)
    bench.until(begin + 17)
    bench.write(weight_addr(2), weight_value(44, 0), start=begin + 17)
    bench.read(weight_addr(2))
    bench.read(STATUS_ADDR)
    bench.settle()
    bench.step(20)
    bench.commit()
    bench.step(60)

    # APB reset alone in traffic, a WEIGHT write in the first cycle after it; the channels run
    # on the loaded weights until the next commit
    begin = bench.line - bench.line % 10 + 17
    bench.at(begin, apb=0)
    bench.at(begin + 30, apb=1)
    bench.until(begin + 30)
    bench.write(weight_addr(1), weight_value(7, 222), start=begin + 30)
    bench.write(MUTE_ADDR, 0x0)
    for c in range(CHANNELS):
        bench.read(weight_addr(c))
    bench.settle()
    bench.step(40)
    bench.commit(weight_writes(((3, 3), (7, 222), (64, 128), (255, 0))))
    bench.step(60)
    return bench


RUNS = (workload, partial, idle, modes, delays, mute, dac_reset, apb_reset, apb_errors, saturation,
        workload_weights, weights)


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else CASE_DIR
    os.makedirs(directory, exist_ok=True)
    for run in RUNS:
        bench = run()
        bench.save(directory)
        print(f"{bench.name}: {len(bench.dac_lines)} dac lines")


if __name__ == "__main__":
    main()
