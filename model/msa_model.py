from collections import deque
from typing import NamedTuple


# SIZES

NUM_STATIONS = 4
NUM_CHAMBERS = 16
NUM_BANKS = 4
NUM_BINS = 32
BANK_WORDS = 256
BX_MODULUS = 4096
WARM_UP_CROSSINGS = 256
SILENT_STROBES = 256
ISSUED_DEPTH = 256
JOIN_REACH = 127
SUM_LIMIT = 255
COUNTER_LIMIT = 0xFFFF
TRACK_RANGE_LOW = -64
TRACK_RANGE_HIGH = 383
WINDOW_SIZES = range(2, 6)

# ID: block code, then the base revision in [7:4] and the metal revision in [3:0]
BLOCK_CODE = 0x4D5341
BASE_REVISION = 3
METAL_REVISIONS = range(0, 16)


def block_id(metal_revision=0):
    if metal_revision not in METAL_REVISIONS:
        raise ValueError(f"metal revision {metal_revision} outside 0 to 15")
    return BLOCK_CODE << 8 | BASE_REVISION << 4 | metal_revision


BLOCK_ID = block_id()

# top register indices
REG_ID = 0x00
REG_STATION_ENABLE = 0x01
REG_ALIGN_DEPTH = 0x02
REG_LIVE_LAG = 0x03
REG_TRIG_CONFIG = 0x04
REG_PACING_STATUS = 0x05
REG_MISSING_WORDS = 0x06
REG_STALE_TRACKS = 0x07
REG_PACING_DROPS = 0x08
REG_TRIGGER_WORDS = 0x09
REG_TRIG_OPTIONS = 0x0A

# station register indices
REG_OFFSET0 = 0x00
REG_THRESH0 = 0x04
REG_GEOM_MASK = 0x14
REG_FRAME_ERRORS = 0x15
REG_SEQUENCE_ERRORS = 0x16
REG_LINK_STATUS = 0x17

TRIG_CONFIG_RESET = 0x00FF8001
LIVE_LAG_RESET = 16


def register_address(index, station=None):
    block = 0 if station is None else station + 1
    return (block << 8) | (index << 2)


def signed_difference(a, b):
    difference = (a - b) % BX_MODULUS
    return difference - BX_MODULUS if difference >= BX_MODULUS // 2 else difference


def count_up(count):
    return min(count + 1, COUNTER_LIMIT)


# RECORDS, ENTRIES AND CANDIDATES

class Record(NamedTuple):
    multiplicity: int
    half: int
    overlap: int
    quality: int

    def pack(self):
        return ((self.multiplicity & 0xFF) | (self.half & 1) << 8 | (self.overlap & 1) << 9
                | (self.quality & 0x3F) << 10)

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFF, (word >> 8) & 1, (word >> 9) & 1, (word >> 10) & 0x3F)


def pack_record(multiplicity, half=0, overlap=0, quality=0):
    return Record(multiplicity, half, overlap, quality).pack()


class Entry(NamedTuple):
    valid: int
    phi_bin: int
    window_sum: int
    count: int
    newest: int
    quality: int

    def pack(self):
        return (self.valid << 23 | self.phi_bin << 18 | self.window_sum << 10
                | self.count << 7 | self.newest << 6 | self.quality)

    @classmethod
    def unpack(cls, word):
        return cls((word >> 23) & 1, (word >> 18) & 0x1F, (word >> 10) & 0xFF,
                   (word >> 7) & 0x7, (word >> 6) & 1, word & 0x3F)


EMPTY_ENTRY = Entry(0, 0, 0, 0, 0, 0)


def split_summary(summary):
    return Entry.unpack(summary & 0xFFFFFF), Entry.unpack(summary >> 24)


class Candidate(NamedTuple):
    valid: int
    station: int
    phi_bin: int
    window_sum: int

    def pack(self):
        return self.valid << 15 | self.station << 13 | self.phi_bin << 8 | self.window_sum

    @classmethod
    def unpack(cls, word):
        return cls((word >> 15) & 1, (word >> 13) & 0x3, (word >> 8) & 0x1F, word & 0xFF)


def pack_candidate(station, phi_bin, window_sum):
    return Candidate(1, station, phi_bin, window_sum).pack()


def pack_candidates(candidates):
    word = 0
    for place, candidate in enumerate(candidates):
        word |= candidate << (16 * place)
    return word


class TriggerWord(NamedTuple):
    bits: int
    cand: int
    flags: int

    def candidates(self):
        return [Candidate.unpack(self.cand >> (16 * place)) for place in range(4)]


class BankWord(NamedTuple):
    records: tuple
    crossing: int | None
    run: int | None


class TopWord(NamedTuple):
    used: int
    crossing: int
    summary: int
    clean: bool

    def pack(self):
        return self.used << 63 | self.crossing << 48 | self.summary


# STATION

class Station:

    def __init__(self, window=3, bank_fill=0xFFFF):
        if window not in WINDOW_SIZES:
            raise ValueError(f"window {window} outside {WINDOW_SIZES.start} to {WINDOW_SIZES.stop - 1}")
        self.window_size = window

        # Power-up contents of a bank are unknown. Every word reads as bank_fill until written, so
        # that any read of an unwritten word shows up as showers in the tests.
        unwritten = BankWord((bank_fill,) * 4, None, None)
        self.banks = [[unwritten] * BANK_WORDS for _ in range(NUM_BANKS)]
        self.run_serial = 0
        self.reset()

    def reset(self):
        self.enabled = False
        self.offsets = [0] * NUM_BANKS
        self.thresholds = [1] * NUM_CHAMBERS
        self.geom_mask = 0xFFFF
        self.frame_errors = 0
        self.sequence_errors = 0
        self.framed = False
        self.run_open = False
        self.run_length = 0
        self.silent_strobes = 0
        self.newest = None
        self.clear_window()

    # link progress

    @property
    def lnk_bx(self):
        if self.newest is None:
            return 0
        return (self.newest - max(self.offsets)) % BX_MODULUS

    @property
    def lnk_live(self):
        return self.enabled and self.framed and self.run_length >= WARM_UP_CROSSINGS

    def set_enable(self, level):
        level = bool(level)
        if level == self.enabled:
            return
        if level:
            self.run_open = False
            self.run_length = 0
        self.enabled = level
        self.clear_window()

    # link input

    def crossing(self, bx, records):
        bx %= BX_MODULUS
        records = tuple(records)
        if len(records) != NUM_CHAMBERS:
            raise ValueError("a crossing carries sixteen records")
        self.framed = True

        # sequence check
        if self.run_open and bx == (self.newest + 1) % BX_MODULUS:
            self.run_length += 1
        else:
            if self.run_open:
                self.sequence_errors = count_up(self.sequence_errors)
            self.run_serial += 1
            self.run_open = True
            self.run_length = 1
            self.clear_window()

        self.silent_strobes = 0

        # bank writes
        for bank in range(NUM_BANKS):
            group = records[4 * bank:4 * bank + 4]
            self.banks[bank][bx % BANK_WORDS] = BankWord(group, bx, self.run_serial)
        self.newest = bx

    def framing_error(self, partial_bx=None, partial_records=None, unframed=True):
        self.frame_errors = count_up(self.frame_errors)

        # Beat 1 of an abandoned crossing has already written banks 0 and 1. Those words belong
        # to no complete crossing, so they carry no run.
        if partial_records is not None:
            partial_bx %= BX_MODULUS
            for bank in range(2):
                group = tuple(partial_records[4 * bank:4 * bank + 4])
                self.banks[bank][partial_bx % BANK_WORDS] = BankWord(group, partial_bx, None)

        self.framed = not unframed
        self.run_open = False
        self.run_length = 0
        self.clear_window()

    # aligned read

    def clear_window(self):
        self.window = deque(maxlen=self.window_size)
        self.clean_history = deque(maxlen=self.window_size)

    def strobe(self, crossing):
        # The full crossing number is taken only to check which crossing each word was written for.
        # The bank address uses bits 7:0, as xs_ptr does.
        records = []
        clean = True
        for bank in range(NUM_BANKS):
            label = (crossing + self.offsets[bank]) % BX_MODULUS
            word = self.banks[bank][label % BANK_WORDS]
            records.extend(word.records)
            if word.crossing != label or word.run != self.run_serial:
                clean = False

        # A stopped link closes its run, so that it cannot return one lap later with old words.
        if self.run_open:
            self.silent_strobes += 1
            if self.silent_strobes >= SILENT_STROBES:
                self.run_open = False
                self.run_length = 0
                self.clear_window()

        values = self.bin_values(records)
        if self.lnk_live:
            self.window.append(values)
            self.clean_history.append(clean)
        return self.summary(), all(self.clean_history)

    def bin_values(self, words):
        records = [Record.unpack(word) for word in words]

        # threshold and mask
        survives = [bool((self.geom_mask >> c) & 1) and record.multiplicity > 0
                    and record.multiplicity >= self.thresholds[c]
                    for c, record in enumerate(records)]

        # duplicate removal
        keep = list(survives)
        for c in range(NUM_CHAMBERS - 1):
            lower, upper = records[c], records[c + 1]
            if not (survives[c] and survives[c + 1]):
                continue
            if lower.overlap and upper.overlap and lower.half == 1 and upper.half == 0:
                if upper.multiplicity > lower.multiplicity:
                    keep[c] = False
                else:
                    keep[c + 1] = False

        # binning
        values = {}
        for c, record in enumerate(records):
            if keep[c]:
                values[2 * c + record.half] = (record.multiplicity, record.quality)
        return values

    def entries(self):
        if not self.window:
            return [EMPTY_ENTRY, EMPTY_ENTRY]

        occupied = set()
        for values in self.window:
            occupied.update(values)

        entries = []
        for phi_bin in occupied:
            present = [values[phi_bin] for values in self.window if phi_bin in values]
            window_sum = min(sum(multiplicity for multiplicity, _ in present), SUM_LIMIT)
            newest = int(phi_bin in self.window[-1])
            quality = present[-1][1]
            entries.append(Entry(1, phi_bin, window_sum, len(present), newest, quality))

        # best two
        entries.sort(key=lambda entry: (-entry.newest, -entry.window_sum, entry.phi_bin))
        entries += [EMPTY_ENTRY, EMPTY_ENTRY]
        return entries[:2]

    def summary(self):
        best, second = self.entries()
        return best.pack() | second.pack() << 24

    # configuration

    def write(self, index, value):
        if REG_OFFSET0 <= index < REG_OFFSET0 + NUM_BANKS:
            if self.enabled:
                return False
            self.offsets[index - REG_OFFSET0] = value & 0x7F
        elif REG_THRESH0 <= index < REG_THRESH0 + NUM_CHAMBERS:
            self.thresholds[index - REG_THRESH0] = value & 0xFF
        elif index == REG_GEOM_MASK:
            self.geom_mask = value & 0xFFFF
        elif index == REG_FRAME_ERRORS:
            self.frame_errors = 0
        elif index == REG_SEQUENCE_ERRORS:
            self.sequence_errors = 0
        else:
            return False
        return True

    def read(self, index):
        if REG_OFFSET0 <= index < REG_OFFSET0 + NUM_BANKS:
            return self.offsets[index - REG_OFFSET0]
        if REG_THRESH0 <= index < REG_THRESH0 + NUM_CHAMBERS:
            return self.thresholds[index - REG_THRESH0]
        if index == REG_GEOM_MASK:
            return self.geom_mask
        if index == REG_FRAME_ERRORS:
            return self.frame_errors
        if index == REG_SEQUENCE_ERRORS:
            return self.sequence_errors
        if index == REG_LINK_STATUS:
            return int(self.lnk_live) | int(self.framed) << 1 | self.lnk_bx << 16
        return None


# SECTOR

class Sector:

    def __init__(self, window=3, bank_fill=0xFFFF, metal_revision=0):
        self.window_size = window
        self.block_id = block_id(metal_revision)
        self.stations = [Station(window, bank_fill) for _ in range(NUM_STATIONS)]
        self.reset()

    def reset(self):
        for station in self.stations:
            station.reset()

        # configuration
        self.station_enable = 0
        self.align_depth = 0
        self.live_lag = LIVE_LAG_RESET
        self.trig_config = TRIG_CONFIG_RESET
        self.own_mask_only = False

        # counters
        self.missing_words = 0
        self.stale_tracks = 0
        self.pacing_drops = 0
        self.trigger_words = 0

        # Not a register. Counts station words used in a trigger word whose window read a bank word
        # that was not written for that crossing in the current run, which the pacing rules forbid.
        self.stale_uses = 0

        # The bank sweep after reset is taken as done at once. It ends long before any station
        # can finish its 256-crossing warm-up, so no strobe or issued crossing is lost to it.
        self.top_banks = [[TopWord(0, 0, 0, True)] * BANK_WORDS for _ in range(NUM_STATIONS)]

        # pacing
        self.x = 0
        self.write_x = 0
        self.written = 0
        self.run_open = False
        self.previous_track = None
        self.pacing = set()
        self.tenure = [0] * NUM_STATIONS
        self.newest_track = None
        self.strobe_log = []

        # track history
        self.masks = deque(maxlen=self.window_size - 1)

    @property
    def trig_min_sum(self):
        return self.trig_config & 0xFF

    @property
    def trig_high_sum(self):
        return (self.trig_config >> 8) & 0xFF

    @property
    def trig_mask(self):
        return (self.trig_config >> 16) & 0xFF

    @property
    def pacing_set(self):
        return sum(1 << n for n in self.pacing)

    # link events

    def crossing(self, station, bx, records):
        self.stations[station].crossing(bx, records)

    def framing_error(self, station, partial_bx=None, partial_records=None, unframed=True):
        self.stations[station].framing_error(partial_bx, partial_records, unframed)

    # pacing

    def in_track_range(self, n):
        if self.newest_track is None:
            return True
        difference = signed_difference(self.stations[n].lnk_bx, self.newest_track)
        return TRACK_RANGE_LOW <= difference <= TRACK_RANGE_HIGH

    def eligible(self):
        return [n for n, station in enumerate(self.stations)
                if station.enabled and station.lnk_live and self.in_track_range(n)]

    def ready(self, n):
        distance = (self.stations[n].lnk_bx - self.x) % BX_MODULUS
        return self.align_depth <= distance < BX_MODULUS // 2

    def within_reach(self, n):
        return signed_difference(self.stations[n].lnk_bx, self.x) <= JOIN_REACH

    def update_pacing(self):
        eligible = self.eligible()
        positions = {n: self.stations[n].lnk_bx for n in eligible}

        # admission
        admitted = set()
        for n in eligible:
            if all(signed_difference(positions[m], positions[n]) <= self.live_lag for m in eligible):
                admitted.add(n)

        # A station joins a set that is not empty only within reach of X. One held back while
        # every other station leaves joins the empty set next, and X loads from it.
        if self.pacing:
            waiting = {n for n in admitted - self.pacing if not self.within_reach(n)}
            admitted -= waiting
            if waiting and not admitted:
                self.drop_pacing(self.pacing)
                self.pacing = set()
                admitted = waiting

        self.drop_pacing(self.pacing - admitted)
        for n in admitted - self.pacing:
            self.tenure[n] = 0

        # load X, which starts a new run of the top banks
        if admitted and not self.pacing:
            reference = positions[min(admitted)]
            slowest = min(admitted, key=lambda n: signed_difference(positions[n], reference))
            self.x = (positions[slowest] - self.align_depth) % BX_MODULUS
            self.written = 0
            self.run_open = False

        self.pacing = admitted

    def drop_pacing(self, leaving):
        for n in leaving:
            self.pacing_drops = count_up(self.pacing_drops)
            self.tenure[n] = 0

    def step_pacing(self):
        self.update_pacing()
        issued = []
        while self.pacing and all(self.ready(n) for n in self.pacing):
            issued.append(self.strobe())
        return issued

    def strobe(self):
        crossing = self.x
        for n, station in enumerate(self.stations):
            summary, clean = station.strobe(crossing)
            if n in self.pacing:
                self.tenure[n] = min(self.tenure[n] + 1, self.window_size)
            used = int(n in self.pacing and self.tenure[n] >= self.window_size)
            self.top_banks[n][crossing % BANK_WORDS] = TopWord(used, crossing, summary, clean)

        # The model writes the top banks at the strobe, so the run's frontier is X
        self.written = min(self.written + 1, ISSUED_DEPTH) if self.run_open else 1
        self.run_open = True
        self.write_x = (crossing + 1) % BX_MODULUS
        self.x = (crossing + 1) % BX_MODULUS
        self.strobe_log.append(crossing)
        return crossing

    def issued(self, bx):
        backward = self.previous_track is not None and (bx - self.previous_track) % BX_MODULUS >= BX_MODULUS // 2
        issued = not backward and (self.write_x - 1 - bx) % BX_MODULUS < self.written

        # Masks come in crossing order, so one at or ahead of the frontier, or one behind the
        # mask before it, ends every answer from the words written so far
        if backward or (bx - self.write_x) % BX_MODULUS < BX_MODULUS // 2:
            self.written = 0
        self.previous_track = bx
        return issued

    # track input and trigger word

    def track(self, bx, mask):
        bx %= BX_MODULUS
        mask &= 0xFFFFFFFF
        self.newest_track = bx
        issued = self.issued(bx)
        earlier = [known for crossing, known in self.masks
                   if 1 <= (bx - crossing) % BX_MODULUS < self.window_size]

        # station words
        flags = 0
        firing = []
        for n in range(NUM_STATIONS):
            word = self.top_banks[n][bx % BANK_WORDS]
            if not (issued and word.used and word.crossing == bx):
                flags |= 1 << n
                continue
            if not word.clean:
                self.stale_uses += 1
            for entry in split_summary(word.summary):
                if self.fires(entry, mask, earlier):
                    firing.append((n, entry))

        # trigger bits
        stations = {n for n, _ in firing}
        bits = sum(1 << n for n in stations)
        if len(stations) >= 2:
            bits |= 1 << 4
        if any(entry.window_sum >= self.trig_high_sum for _, entry in firing):
            bits |= 1 << 5
        if any(entry.count >= 2 for _, entry in firing):
            bits |= 1 << 6
        if firing:
            bits |= 1 << 7
        bits &= self.trig_mask

        # selector
        firing.sort(key=lambda item: (-item[1].window_sum, -item[1].quality, item[0], item[1].phi_bin))
        cand = pack_candidates(pack_candidate(n, entry.phi_bin, entry.window_sum) for n, entry in firing[:4])

        # counters
        if not issued:
            self.stale_tracks = count_up(self.stale_tracks)
        if flags & self.station_enable:
            self.missing_words = count_up(self.missing_words)
        if bits:
            self.trigger_words = count_up(self.trigger_words)

        self.masks.append((bx, mask))
        return TriggerWord(bits, cand, flags)

    def fires(self, entry, mask, earlier):
        if not (entry.valid and entry.newest and entry.window_sum >= self.trig_min_sum):
            return False
        neighbourhood = ((0b111 << entry.phi_bin) >> 1) & ((1 << NUM_BINS) - 1)
        searched = [mask] + (earlier if entry.count > 1 and not self.own_mask_only else [])
        return not any(known & neighbourhood for known in searched)

    # configuration

    def write(self, address, value):
        decoded = self.decode(address)
        if decoded is None:
            return False
        block, index = decoded
        value &= 0xFFFFFFFF
        if block > 0:
            return self.stations[block - 1].write(index, value)

        if index == REG_STATION_ENABLE:
            self.station_enable = value & 0xF
            for n, station in enumerate(self.stations):
                station.set_enable((self.station_enable >> n) & 1)
        elif index == REG_ALIGN_DEPTH:
            if self.station_enable:
                return False
            self.align_depth = value & 0x3F
        elif index == REG_LIVE_LAG:
            self.live_lag = value & 0x3F
        elif index == REG_TRIG_CONFIG:
            self.trig_config = value & 0xFFFFFF
        elif index == REG_MISSING_WORDS:
            self.missing_words = 0
        elif index == REG_STALE_TRACKS:
            self.stale_tracks = 0
        elif index == REG_PACING_DROPS:
            self.pacing_drops = 0
        elif index == REG_TRIGGER_WORDS:
            self.trigger_words = 0
        elif index == REG_TRIG_OPTIONS:
            self.own_mask_only = bool(value & 1)
        else:
            return False
        return True

    def read(self, address):
        decoded = self.decode(address)
        if decoded is None:
            return False, 0
        block, index = decoded
        if block > 0:
            value = self.stations[block - 1].read(index)
            return (False, 0) if value is None else (True, value)

        live = sum(int(station.lnk_live) << n for n, station in enumerate(self.stations))
        values = {
            REG_ID: self.block_id,
            REG_STATION_ENABLE: self.station_enable,
            REG_ALIGN_DEPTH: self.align_depth,
            REG_LIVE_LAG: self.live_lag,
            REG_TRIG_CONFIG: self.trig_config,
            REG_PACING_STATUS: self.pacing_set | live << 4 | self.x << 8 | 1 << 31,
            REG_MISSING_WORDS: self.missing_words,
            REG_STALE_TRACKS: self.stale_tracks,
            REG_PACING_DROPS: self.pacing_drops,
            REG_TRIGGER_WORDS: self.trigger_words,
            REG_TRIG_OPTIONS: int(self.own_mask_only),
        }
        if index not in values:
            return False, 0
        return True, values[index]

    @staticmethod
    def decode(address):
        address &= 0xFFF
        if address & 0x3:
            return None
        block = address >> 8
        if block > NUM_STATIONS:
            return None
        return block, (address >> 2) & 0x3F
