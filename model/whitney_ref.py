# ===========================================================================
# whitney_ref.py : reference model of the filter and race tracker
# ===========================================================================
"""Untimed reference model of one stash slice.

Every call is served to completion in call order, as if each request reached
its bank after the previous one had written back.  Hints and updates have
separate intakes, so a hint is never held behind a waiting fill.
"""

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes and states
# ---------------------------------------------------------------------------

BANKS = 8
SETS = 256
TRACKER_ENTRIES = 32
CODE_BITS = 55
DATA_BITS = 48

INVALID = 0
SOLE = 1
OWNED = 2
SHARED = 3

STATE_NAMES = {INVALID: "INVALID", SOLE: "SOLE", OWNED: "OWNED", SHARED: "SHARED"}

# Release 1.0, and the slice with functional ECO 1 (ID bits 7:0)
VERSION_1_0 = 0x01
VERSION_ECO_1 = 0x02

CLEAR_ECC = 0x1
CLEAR_RACE_WAIT = 0x2
CLEAR_ACK_STRAY = 0x4


class ModelError(Exception):
    """A request or state that the specification leaves undefined."""


# ---------------------------------------------------------------------------
# Address map
# ---------------------------------------------------------------------------

def bits(value: int, high: int, low: int) -> int:
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def set_of(addr: int) -> int:
    return bits(addr, 7, 0)


def tag_of(addr: int) -> int:
    return bits(addr, 39, 17)


def bank_of(addr: int) -> int:
    return bits(addr, 16, 14) ^ bits(addr, 19, 17) ^ bits(addr, 2, 0)


def slice_of(addr: int) -> int:
    return bits(addr, 13, 8) ^ bits(addr, 25, 20)


def addr_of(slice_id: int, bank: int, set_index: int, tag: int) -> int:
    addr = (tag << 17) | set_index
    addr |= (bank ^ bits(addr, 19, 17) ^ bits(addr, 2, 0)) << 14
    addr |= (slice_id ^ bits(addr, 25, 20)) << 8
    return addr


def group(core: int) -> int:
    return core >> 2


# ---------------------------------------------------------------------------
# Entry code
# ---------------------------------------------------------------------------
# Data bit i takes the i-th Hamming position from 3 up that is not a power of
# two, check bit j (codeword bit 48 + j) takes 2**j and the overall parity bit
# (codeword bit 54) takes 0.  Positions 0 to 54 name one bit each.

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

DATA_POSITIONS = [p for p in range(3, 64) if p & (p - 1)][:DATA_BITS]
CODE_POSITIONS = DATA_POSITIONS + [1 << j for j in range(CODE_BITS - DATA_BITS - 1)] + [0]


def syndrome(flips) -> int:
    value = 0
    for bit in flips:
        value ^= CODE_POSITIONS[bit]
    return value


def decode(flips) -> tuple[str, int]:
    """Outcome of reading a codeword with the given bits flipped, and the
    data bits in which the decoder's output is wrong.

    Odd parity with a syndrome below 55 flips the bit at that position, which
    corrects one flipped bit and miscorrects three whose positions add up to a
    fourth.  Odd parity with a syndrome of 55 to 63, or even parity with a
    syndrome other than 0, is uncorrectable."""
    residual = set(flips)
    value = syndrome(flips)
    odd = len(residual) % 2 == 1
    if odd and value < CODE_BITS:
        residual ^= {CODE_POSITIONS.index(value)}
    data_error = sum(1 << bit for bit in residual if bit < DATA_BITS)
    if odd:
        return (CORRECTED if value < CODE_BITS else UNCORRECTABLE), data_error
    return (CLEAN if value == 0 else UNCORRECTABLE), data_error


# ---------------------------------------------------------------------------
# Outcomes
# ---------------------------------------------------------------------------

@dataclass(frozen=True)
class Stash:
    addr: int
    txn: int
    target: int | None          # None: to the LLC

    @property
    def llc(self) -> bool:
        return self.target is None


@dataclass(frozen=True)
class Binv:
    addr: int
    sharers: int
    owner: int
    id: int


@dataclass
class Way:
    state: int = INVALID
    tag: int = 0
    owner: int = 0
    sharers: int = 0
    nru: bool = False
    flips: frozenset = frozenset()      # codeword bits flipped by injection
    spare: int = 0                      # tag bit 23, written as 0

    def damage(self) -> int:
        """0 clean, 1 corrected (or miscorrected), 2 uncorrectable."""
        if not self.flips:
            return 0
        outcome, _ = decode(self.flips)
        return {CLEAN: 0, CORRECTED: 1, UNCORRECTABLE: 2}[outcome]

    def take_decoded(self) -> None:
        """Keep the decoder's data, as the write-back encodes it afresh."""
        _, error = decode(self.flips)
        self.tag ^= bits(error, 22, 0)
        self.spare ^= bits(error, 23, 23)
        self.state ^= bits(error, 25, 24)
        self.owner ^= bits(error, 31, 26)
        self.sharers ^= bits(error, 47, 32)
        self.flips = frozenset()


@dataclass
class Entry:
    state: str = "FREE"                 # FREE, LIVE, ACKED
    addr: int = 0


@dataclass
class Waiter:
    addr: int
    txn: int
    entries: set = field(default_factory=set)


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class WhitneyRef:
    def __init__(self, slice_id: int = 0, ways: int = 8, version: int = VERSION_1_0):
        if not 4 <= ways <= 10:
            raise ModelError("WAYS outside 4 to 10")
        if version not in (VERSION_1_0, VERSION_ECO_1):
            raise ModelError("unknown version")
        self.slice_id = slice_id
        self.ways = ways
        self.version = version
        self.rows = [[[Way() for _ in range(ways)] for _ in range(SETS)]
                     for _ in range(BANKS)]
        self.tracker = [Entry() for _ in range(TRACKER_ENTRIES)]
        self.waiters: list[Waiter] = []
        self.update_intake: deque = deque()

        # Settings
        self.target_en = True
        self.way_disable = 0
        self.inject = None

        # Counters and status
        self.ecc_corr = 0
        self.ecc_uncorr = 0
        self.race_wait = 0
        self.ack_stray = 0
        self.ecc_error = False

    # -----------------------------------------------------------------------
    # Settings
    # -----------------------------------------------------------------------

    def set_way_disable(self, mask: int) -> bool:
        """Returns False for the ERROR response, which changes nothing."""
        mask &= (1 << self.ways) - 1
        if mask == (1 << self.ways) - 1:
            return False
        self.way_disable = mask
        return True

    def set_target_enable(self, enable: bool) -> None:
        self.target_en = enable

    def set_inject(self, bank: int, set_index: int, way: int, bit_a: int,
                   bit_b: int, enable: bool = True) -> None:
        self.inject = (bank, set_index, way, bit_a, bit_b) if enable else None

    # -----------------------------------------------------------------------
    # Registers
    # -----------------------------------------------------------------------

    @property
    def id_value(self) -> int:
        return (0x57 << 24) | (0x53 << 16) | (self.ways << 8) | self.version

    def clear(self, mask: int) -> None:
        """A CLEAR write of ECO 1, as the mesh side applies it.

        Events of the cycle that applies the clear are lost, so a caller
        serves them before this call.  Bits 31:3 are ignored."""
        if self.version != VERSION_ECO_1:
            raise ModelError("CLEAR is unmapped in release 1.0")
        if mask & CLEAR_ECC:
            self.ecc_corr = 0
            self.ecc_uncorr = 0
            self.ecc_error = False
        if mask & CLEAR_RACE_WAIT:
            self.race_wait = 0
        if mask & CLEAR_ACK_STRAY:
            self.ack_stray = 0

    # -----------------------------------------------------------------------
    # Row access
    # -----------------------------------------------------------------------

    def _enabled(self, w: int) -> bool:
        return not (self.way_disable >> w) & 1

    def _read(self, bank: int, set_index: int) -> list[Way]:
        row = self.rows[bank][set_index]
        for way in row:
            damage = way.damage()
            if damage == 1:
                self.ecc_corr += 1
            elif damage == 2:
                self.ecc_uncorr += 1
                self.ecc_error = True
            if way.flips and damage < 2:
                way.take_decoded()
        return row

    def _write_back(self, bank: int, set_index: int) -> None:
        row = self.rows[bank][set_index]

        # Corrected ways are re-encoded, uncorrectable ones keep their bits
        for way in row:
            if way.damage() == 1:
                way.flips = frozenset()

        if self.inject is None:
            return
        inj_bank, inj_set, inj_way, bit_a, bit_b = self.inject
        if (inj_bank, inj_set) != (bank, set_index) or inj_way >= self.ways:
            return
        flips = set(row[inj_way].flips)
        for bit in {bit_a, bit_b}:
            if bit < CODE_BITS:
                flips ^= {bit}
        row[inj_way].flips = frozenset(flips)

    @staticmethod
    def _usable(way: Way) -> bool:
        return way.damage() < 2

    def _hit(self, row: list[Way], tag: int) -> int | None:
        for w, way in enumerate(row):
            if way.state != INVALID and self._usable(way) and way.tag == tag:
                return w
        return None

    def _touch(self, row: list[Way], w: int) -> None:
        row[w].nru = True
        others = [v for v, way in enumerate(row)
                  if v != w and self._enabled(v) and self._usable(way)
                  and way.state != INVALID]
        if all(row[v].nru for v in others):
            for v in others:
                row[v].nru = False

    def _victim(self, row: list[Way]) -> int:
        candidates = [w for w, way in enumerate(row)
                      if self._enabled(w) and self._usable(way)]
        for w in candidates:
            if not row[w].nru:
                return w
        return candidates[0]

    # -----------------------------------------------------------------------
    # Hints
    # -----------------------------------------------------------------------

    def hint(self, addr: int, txn: int = 0) -> list[Stash]:
        """Returns the stash issued now, or nothing when the hint waits."""
        bank, set_index, tag = bank_of(addr), set_of(addr), tag_of(addr)
        row = self._read(bank, set_index)
        target = None
        w = self._hit(row, tag)
        if w is not None:
            if row[w].state in (SOLE, OWNED) and self.target_en:
                target = row[w].owner
            self._touch(row, w)
        self._write_back(bank, set_index)

        matched = {i for i, entry in enumerate(self.tracker)
                   if entry.state != "FREE" and entry.addr == addr}
        if matched:
            self.race_wait += 1
            self.waiters.append(Waiter(addr, txn, matched))
            return []
        return [Stash(addr, txn, target)]

    # -----------------------------------------------------------------------
    # Updates
    # -----------------------------------------------------------------------

    def fill(self, core: int, addr: int) -> list[Binv]:
        """Returns the back-invalidation sent now, if any."""
        self.update_intake.append(("fill", core, addr))
        return self._drain_updates()

    def evict(self, core: int, addr: int) -> list[Binv]:
        self.update_intake.append(("evict", core, addr))
        return self._drain_updates()

    def pending_updates(self) -> int:
        return len(self.update_intake)

    def _drain_updates(self) -> list[Binv]:
        sent = []
        while self.update_intake:
            op, core, addr = self.update_intake[0]
            if op == "fill":
                free = [i for i, entry in enumerate(self.tracker)
                        if entry.state == "FREE"]
                if not free:
                    break
                self.update_intake.popleft()
                binv = self._fill(core, addr, free[0])
                if binv is not None:
                    sent.append(binv)
            else:
                self.update_intake.popleft()
                self._evict(core, addr)
        return sent

    def _fill(self, core: int, addr: int, entry_id: int) -> Binv | None:
        bank, set_index, tag = bank_of(addr), set_of(addr), tag_of(addr)
        row = self._read(bank, set_index)
        binv = None
        w = self._hit(row, tag)

        if w is not None:
            way = row[w]
            if not (way.state == SOLE and way.owner == core):
                way.state = OWNED
                way.owner = core
                way.sharers |= 1 << group(core)
            self._touch(row, w)
        else:
            enabled = [v for v, way in enumerate(row)
                       if self._enabled(v) and self._usable(way)]
            free = [v for v in enabled if row[v].state == INVALID]
            if not enabled:
                binv = Binv(addr, 1 << group(core), core, entry_id)
            else:
                if free:
                    w = free[0]
                else:
                    w = self._victim(row)
                    victim = row[w]
                    binv = Binv(addr_of(self.slice_id, bank, set_index, victim.tag),
                                victim.sharers, victim.owner, entry_id)
                row[w] = Way(SOLE, tag, core, 1 << group(core), False, row[w].flips)
                self._touch(row, w)
        self._write_back(bank, set_index)

        if binv is not None:
            self.tracker[entry_id] = Entry("LIVE", binv.addr)
        return binv

    def _evict(self, core: int, addr: int) -> None:
        bank, set_index, tag = bank_of(addr), set_of(addr), tag_of(addr)
        row = self._read(bank, set_index)
        w = self._hit(row, tag)
        if w is not None and row[w].owner == core:
            if row[w].state == SOLE:
                row[w].state = INVALID
            elif row[w].state == OWNED:
                row[w].state = SHARED
        self._write_back(bank, set_index)

    # -----------------------------------------------------------------------
    # Acknowledges
    # -----------------------------------------------------------------------

    def ack(self, entry_id: int) -> tuple[list[Stash], list[Binv]]:
        """Returns the waiting hints released and the queued fills sent."""
        if not 0 <= entry_id < TRACKER_ENTRIES or self.tracker[entry_id].state != "LIVE":
            self.ack_stray += 1
            return [], []
        self.tracker[entry_id].state = "ACKED"

        released = []
        blocked_lines = set()
        remaining = []
        for waiter in self.waiters:
            ready = all(self.tracker[i].state == "ACKED" for i in waiter.entries)
            if ready and waiter.addr not in blocked_lines:
                released.append(Stash(waiter.addr, waiter.txn, None))
            else:
                blocked_lines.add(waiter.addr)
                remaining.append(waiter)
        self.waiters = remaining

        for i, entry in enumerate(self.tracker):
            if entry.state == "ACKED" and not any(i in w.entries for w in self.waiters):
                self.tracker[i] = Entry()
        return released, self._drain_updates()

    # -----------------------------------------------------------------------
    # Inspection
    # -----------------------------------------------------------------------

    def lookup(self, addr: int) -> Way | None:
        row = self.rows[bank_of(addr)][set_of(addr)]
        for way in row:
            if way.state != INVALID and way.tag == tag_of(addr):
                return way
        return None

    def row(self, addr: int) -> list[Way]:
        return self.rows[bank_of(addr)][set_of(addr)]

    def live_entries(self) -> list[int]:
        return [i for i, entry in enumerate(self.tracker) if entry.state != "FREE"]
