import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.msa_model import (  # noqa: E402
    BLOCK_ID, REG_ALIGN_DEPTH, REG_FRAME_ERRORS, REG_ID, REG_LINK_STATUS, REG_LIVE_LAG, REG_MISSING_WORDS,
    REG_OFFSET0, REG_PACING_DROPS, REG_PACING_STATUS, REG_SEQUENCE_ERRORS, REG_STALE_TRACKS,
    REG_STATION_ENABLE, REG_TRIG_CONFIG, REG_TRIG_OPTIONS, REG_TRIGGER_WORDS, Entry, Record, Sector, TriggerWord,
    pack_candidate, pack_candidates, pack_record, register_address,
)

NO_TRIGGER = TriggerWord(0, 0, 0)


# BENCH

class Bench:

    def __init__(self, window=3, enable=0xF, starts=0, delays=None, align_depth=0, live_lag=16,
                 track_wait=8, track_start=None):
        self.sector = Sector(window)
        self.delays = [list(row) for row in delays] if delays else [[0] * 4 for _ in range(4)]
        self.showers = {}
        self.masks = {}
        self.framing_errors = set()
        self.log = []
        self.words = {}
        self.start(starts, track_wait, track_start)
        self.configure(enable, align_depth, live_lag)

    def start(self, starts, track_wait, track_start=None):
        starts = [starts] * 4 if isinstance(starts, int) else list(starts)
        self.link_next = starts
        self.track_next = starts[0] if track_start is None else track_start
        self.track_wait = track_wait

    def configure(self, enable, align_depth=0, live_lag=16):
        for n in range(4):
            for bank in range(4):
                self.write(register_address(REG_OFFSET0 + bank, n), self.delays[n][bank])
        self.write(register_address(REG_ALIGN_DEPTH), align_depth)
        self.write(register_address(REG_LIVE_LAG), live_lag)
        self.write(register_address(REG_STATION_ENABLE), enable)

    def write(self, address, value):
        assert self.sector.write(address, value)

    def read(self, index, station=None):
        okay, value = self.sector.read(register_address(index, station))
        assert okay
        return value

    # stimulus

    def shower(self, station, bx, phi_bin, multiplicity, overlap=0, quality=0):
        chamber, half = divmod(phi_bin, 2)
        self.chamber(station, bx, chamber, pack_record(multiplicity, half, overlap, quality))

    def chamber(self, station, bx, chamber, record):
        self.showers[(station, bx % 4096, chamber)] = record

    def track_mask(self, bx, *phi_bins):
        self.masks[bx % 4096] = sum(1 << phi_bin for phi_bin in phi_bins)

    def link_records(self, station, label):
        words = []
        for chamber in range(16):
            aligned = (label - self.delays[station][chamber // 4]) % 4096
            words.append(self.showers.pop((station, aligned, chamber), 0))
        return words

    # crossing period

    def step(self):
        for n in range(4):
            label = self.link_next[n]
            if label is None:
                continue
            words = self.link_records(n, label)
            if n in self.framing_errors:
                self.framing_errors.discard(n)
                self.sector.framing_error(n, partial_bx=label, partial_records=words[:8])
            else:
                self.sector.crossing(n, label, words)
            self.link_next[n] = (label + 1) % 4096

        self.sector.step_pacing()

        if self.track_wait > 0:
            self.track_wait -= 1
        else:
            bx = self.track_next
            word = self.sector.track(bx, self.masks.pop(bx, 0))
            self.log.append((bx, word))
            self.words[bx] = word
            self.track_next = (bx + 1) % 4096

    def run(self, periods):
        for _ in range(periods):
            self.step()

    def run_through_track(self, bx):
        while not self.log or self.log[-1][0] != bx % 4096:
            self.step()

    # results

    def flags_between(self, first, last):
        return {self.words[bx % 4096].flags for bx in range(first, last + 1)}

    def triggers(self):
        return [(bx, word.bits) for bx, word in self.log if word.bits]


def consecutive(crossings):
    return all((later - earlier) % 4096 == 1 for earlier, later in zip(crossings, crossings[1:]))


def summary(*entries):
    return entries[0].pack() | entries[1].pack() << 24


# ORDINARY OPERATION

def test_newest_shower_ranks_first_and_fires():
    bench = Bench(starts=3700)
    bench.shower(1, 10, 4, 100, quality=2)
    bench.shower(1, 10, 8, 100, quality=3)
    bench.shower(1, 11, 20, 60, quality=5)
    bench.track_mask(10, 4, 8)
    bench.run_through_track(12)

    stored = bench.sector.top_banks[1][11]
    assert (stored.used, stored.crossing) == (1, 11)
    assert stored.summary == summary(Entry(1, 20, 60, 1, 1, 5), Entry(1, 4, 100, 1, 0, 2))

    assert bench.words[10] == NO_TRIGGER
    assert bench.words[11] == TriggerWord(0x82, pack_candidate(1, 20, 60), 0)
    assert bench.words[12] == NO_TRIGGER


def test_earlier_track_does_not_hide_new_shower():
    bench = Bench(starts=3700)
    bench.track_mask(10, 20)
    bench.shower(2, 11, 20, 60)
    bench.run_through_track(12)

    assert bench.words[10] == NO_TRIGGER
    assert bench.words[11] == TriggerWord(0x84, pack_candidate(2, 20, 60), 0)
    assert bench.words[12] == NO_TRIGGER


def test_o1_matched_prompt_shower_stays_quiet():
    bench = Bench(starts=3900)
    bench.shower(1, 100, 11, 90)
    bench.track_mask(100, 11)
    bench.run_through_track(103)

    for bx in range(100, 104):
        assert bench.words[bx] == NO_TRIGGER
    fading = summary(Entry(1, 11, 90, 1, 0, 0), Entry(0, 0, 0, 0, 0, 0))
    assert bench.sector.top_banks[1][101].summary == fading
    assert bench.sector.top_banks[1][102].summary == fading


@pytest.mark.parametrize("matched", [True, False])
def test_o1_shower_over_two_crossings(matched):
    bench = Bench(starts=3900)
    bench.shower(1, 100, 11, 60)
    bench.shower(1, 101, 11, 50)
    if matched:
        bench.track_mask(100, 12)
    bench.run_through_track(104)

    if matched:
        expected = {}
    else:
        expected = {100: TriggerWord(0x82, pack_candidate(1, 11, 60), 0),
                    101: TriggerWord(0xC2, pack_candidate(1, 11, 110), 0)}
    for bx in range(98, 105):
        assert bench.words[bx] == expected.get(bx, NO_TRIGGER)


@pytest.mark.parametrize("window", [2, 5])
def test_masks_of_the_whole_window_are_searched(window):
    bench = Bench(window=window)
    for i in range(window):
        bench.shower(1, 300 + i, 11, 30)
    bench.track_mask(300, 10)
    bench.shower(2, 320, 20, 30)
    bench.track_mask(319, 20)
    bench.run_through_track(321)

    expected = {320: TriggerWord(0x84, pack_candidate(2, 20, 30), 0)}
    for bx in range(300, 321):
        assert bench.words[bx] == expected.get(bx, NO_TRIGGER)

    newest = bench.sector.top_banks[1][(300 + window - 1) % 256]
    assert newest.summary & 0xFFFFFF == Entry(1, 11, 30 * window, window, 1, 0).pack()


def test_neighbouring_bins_and_edges():
    bench = Bench()
    bench.shower(0, 300, 0, 60)
    bench.shower(0, 300, 31, 60)
    bench.shower(1, 300, 17, 60)
    bench.track_mask(300, 1, 18, 29)
    bench.run_through_track(300)

    assert bench.words[300] == TriggerWord(0x81, pack_candidate(0, 31, 60), 0)


@pytest.mark.parametrize("config, bits, count", [
    (0x00FF8001, 0xFF, 2),
    (0x00DF803C, 0xD7, 1),
])
def test_selector_keeps_best_four(config, bits, count):
    bench = Bench()
    bench.write(register_address(REG_TRIG_CONFIG), config)
    bench.shower(0, 400, 2, 50)
    bench.shower(0, 400, 9, 200)
    bench.shower(1, 400, 5, 200)
    bench.shower(1, 400, 30, 20)
    bench.shower(2, 399, 12, 30)
    bench.shower(2, 400, 12, 50)
    bench.shower(3, 400, 17, 50)
    bench.run_through_track(401)

    best = [pack_candidate(0, 9, 200), pack_candidate(1, 5, 200), pack_candidate(2, 12, 80)]
    if config & 0xFF == 1:
        assert bench.words[399] == TriggerWord(0x84, pack_candidate(2, 12, 30), 0)
        best.append(pack_candidate(0, 2, 50))
    else:
        assert bench.words[399] == NO_TRIGGER
    assert bench.words[400] == TriggerWord(bits, pack_candidates(best), 0)
    assert bench.words[401] == NO_TRIGGER
    assert bench.read(REG_TRIGGER_WORDS) == count


def test_candidates_rank_by_quality():
    bench = Bench()

    # sum first, then quality across stations
    bench.shower(0, 400, 4, 80, quality=5)
    bench.shower(0, 400, 9, 80, quality=20)
    bench.shower(1, 400, 6, 80, quality=20)
    bench.shower(1, 400, 30, 90, quality=0)
    bench.shower(2, 400, 20, 80, quality=40)
    bench.shower(3, 400, 2, 80, quality=20)
    bench.shower(3, 400, 28, 80, quality=20)

    # quality within one station, equal quality by station then bin
    bench.shower(0, 410, 1, 60, quality=10)
    bench.shower(0, 410, 7, 60, quality=10)
    bench.shower(1, 410, 3, 60, quality=10)
    bench.shower(1, 410, 12, 60, quality=50)

    # review case
    bench.shower(0, 420, 6, 40, quality=5)
    bench.shower(2, 420, 20, 40, quality=50)
    bench.run_through_track(421)

    best = [pack_candidate(1, 30, 90), pack_candidate(2, 20, 80), pack_candidate(0, 9, 80),
            pack_candidate(1, 6, 80)]
    assert bench.words[400] == TriggerWord(0x9F, pack_candidates(best), 0)
    best = [pack_candidate(1, 12, 60), pack_candidate(0, 1, 60), pack_candidate(0, 7, 60),
            pack_candidate(1, 3, 60)]
    assert bench.words[410] == TriggerWord(0x93, pack_candidates(best), 0)
    assert bench.words[411] == NO_TRIGGER
    assert bench.words[420] == TriggerWord(0x95, pack_candidates([pack_candidate(2, 20, 40), pack_candidate(0, 6, 40)]), 0)
    assert bench.words[421] == NO_TRIGGER


@pytest.mark.parametrize("own_mask_only", [False, True])
def test_own_mask_only_judges_every_entry_by_its_own_mask(own_mask_only):
    bench = Bench()
    bench.write(register_address(REG_TRIG_OPTIONS), int(own_mask_only))

    # count 2 behind the mask of T-1
    bench.shower(1, 300, 11, 50, quality=3)
    bench.shower(1, 301, 11, 45, quality=4)
    bench.track_mask(300, 11)

    # counts 2 and 3 behind a neighbouring bin in the mask of T-2
    for bx in range(306, 309):
        bench.shower(2, bx, 20, 30, quality=7)
    bench.track_mask(306, 21)

    # count 2 matched by its own mask
    bench.shower(0, 313, 5, 60, quality=1)
    bench.shower(0, 314, 5, 70, quality=2)
    bench.track_mask(314, 4)

    # count 1 behind an older mask
    bench.track_mask(319, 30)
    bench.shower(3, 320, 30, 40, quality=9)

    # three stations on one crossing, two of them behind older masks
    bench.shower(0, 326, 8, 100, quality=6)
    bench.shower(1, 326, 17, 20, quality=3)
    bench.track_mask(326, 8, 16)
    bench.shower(0, 327, 8, 100, quality=8)
    bench.shower(1, 327, 17, 30, quality=5)
    bench.shower(3, 327, 2, 50, quality=10)
    bench.track_mask(327, 26)
    bench.run_through_track(331)

    expected = {313: TriggerWord(0x81, pack_candidate(0, 5, 60), 0),
                320: TriggerWord(0x88, pack_candidate(3, 30, 40), 0)}
    if own_mask_only:
        expected[301] = TriggerWord(0xC2, pack_candidate(1, 11, 95), 0)
        expected[307] = TriggerWord(0xC4, pack_candidate(2, 20, 60), 0)
        expected[308] = TriggerWord(0xC4, pack_candidate(2, 20, 90), 0)
        best = [pack_candidate(0, 8, 200), pack_candidate(3, 2, 50), pack_candidate(1, 17, 50)]
        expected[327] = TriggerWord(0xFB, pack_candidates(best), 0)
    else:
        expected[327] = TriggerWord(0x88, pack_candidate(3, 2, 50), 0)
    for bx in range(298, 332):
        assert bench.words[bx] == expected.get(bx, NO_TRIGGER)
    assert bench.read(REG_TRIGGER_WORDS) == len(expected)
    assert bench.sector.top_banks[1][301 % 256].summary & 0xFFFFFF == Entry(1, 11, 95, 2, 1, 4).pack()


# START-UP AND PACING

@pytest.mark.parametrize("start", [1000, 4090, 3835])
def test_o3_start_anywhere(start):
    bench = Bench(starts=start)
    first = (start + 255) % 4096
    showers = [((first + 3) % 4096, 0, 3), ((first + 6) % 4096, 1, 14), ((first + 9) % 4096, 2, 25)]
    for bx, station, phi_bin in showers:
        bench.shower(station, bx, phi_bin, 45)
    bench.run_through_track(first + 12)

    assert bench.sector.strobe_log[0] == first
    assert consecutive(bench.sector.strobe_log)
    assert bench.flags_between(start, start + 256) == {0xF}
    assert bench.flags_between(first + 2, first + 12) == {0}
    assert bench.triggers() == [(bx, 0x80 | 1 << station) for bx, station, _ in showers]
    assert bench.read(REG_STALE_TRACKS) == 255
    assert bench.read(REG_MISSING_WORDS) == 257
    assert bench.sector.stale_uses == 0


def test_station_leaves_and_rejoins_without_moving_x_back():
    bench = Bench(starts=[3941, 3941, 3941, 3938], track_start=3938, track_wait=12)
    bench.shower(3, 520, 9, 80)

    bench.run(256)
    assert bench.sector.strobe_log == [97]
    assert bench.read(REG_PACING_STATUS) & 0xFF == 0xFF

    bench.run(400 - 256)
    bench.framing_errors.add(3)
    bench.step()
    assert bench.read(REG_PACING_STATUS) & 0xFF == 0x77
    assert bench.sector.x == 246

    bench.run_through_track(530)
    log = bench.sector.strobe_log
    assert log[0] == 97
    assert consecutive(log)
    assert len(log) == len(set(log))
    assert bench.flags_between(97, 98) == {0xF}
    assert bench.flags_between(99, 241) == {0}
    assert bench.flags_between(242, 502) == {0x8}
    assert bench.flags_between(503, 530) == {0}
    assert bench.words[520] == TriggerWord(0x88, pack_candidate(3, 9, 80), 0)
    assert bench.read(REG_PACING_DROPS) == 1
    assert bench.read(REG_FRAME_ERRORS, station=3) == 1


def test_restart_far_ahead_stays_out_of_pacing():
    bench = Bench()
    bench.shower(0, 800, 6, 70)
    bench.shower(1, 900, 7, 90)
    bench.run(500)
    bench.link_next[3] = 1500
    bench.run_through_track(1000)

    status = bench.read(REG_PACING_STATUS)
    assert status & 0xF == 0x7
    assert (status >> 4) & 0xF == 0xF
    assert not bench.sector.in_track_range(3)
    assert bench.read(REG_PACING_DROPS) == 1
    assert bench.read(REG_SEQUENCE_ERRORS, station=3) == 1
    assert consecutive(bench.sector.strobe_log)
    assert bench.flags_between(257, 499) == {0}
    assert bench.flags_between(500, 1000) == {0x8}
    assert bench.words[800] == TriggerWord(0x81, pack_candidate(0, 6, 70), 0x8)
    assert bench.words[900] == TriggerWord(0x82, pack_candidate(1, 7, 90), 0x8)


def stale_showers(bench, stations, first, last):
    for station in stations:
        for bx in range(first, last + 1):
            bench.shower(station, bx, 0, 200)
            bench.shower(station, bx, 30, 200)


LATE_GROUP_DELAYS = [[0, 0, 0, 20]] * 4


def test_reset_leaves_no_stale_word_in_use():
    bench = Bench(delays=LATE_GROUP_DELAYS, track_wait=40)
    stale_showers(bench, range(4), 0, 579)
    bench.run(600)

    stale = [pack_candidate(station, phi_bin, 255) for station in (0, 1) for phi_bin in (0, 30)]
    assert bench.words[300] == TriggerWord(0xFF, pack_candidates(stale), 0)
    bins = {candidate.phi_bin for _, word in bench.log for candidate in word.candidates() if candidate.valid}
    assert bins == {0, 30}

    bench.sector.reset()
    bench.showers.clear()
    bench.start(1000, track_wait=40)
    bench.configure(0xF)
    bench.shower(2, 1240, 20, 70)
    bench.shower(2, 1245, 26, 80)
    restart = len(bench.log)

    # A read of crossing 980 would still find the showers of the run before the reset.
    assert Record.unpack(bench.sector.stations[0].banks[0][(1000 - 20) % 256].records[0]).multiplicity == 200

    bench.run(255)
    assert bench.read(REG_PACING_STATUS) == 1 << 31
    bench.run(1)
    assert bench.read(REG_PACING_STATUS) == 1 << 31 | 1236 << 8 | 0xF << 4 | 0xF

    bench.run_through_track(1260)
    assert [(bx, word.bits) for bx, word in bench.log[restart:] if word.bits] == [(1240, 0x84), (1245, 0x84)]
    assert bench.words[1245] == TriggerWord(0x84, pack_candidate(2, 26, 80), 0)
    assert bench.flags_between(1000, 1236) == {0xF}
    assert bench.flags_between(1237, 1260) == {0}
    assert bench.sector.stale_uses == 0


def test_link_break_leaves_no_stale_word_in_use():
    bench = Bench(delays=LATE_GROUP_DELAYS, track_wait=40)
    stale_showers(bench, [3], 300, 399)
    bench.shower(3, 900, 20, 70)
    bench.run(556)
    bench.link_next[3] = None
    bench.run(100)

    bench.link_next[3] = 656
    bench.framing_errors.add(3)

    # Words of the crossings missed by the stall still hold the showers of one lap earlier.
    assert Record.unpack(bench.sector.stations[3].banks[0][640 % 256].records[0]).multiplicity == 200
    bench.run(256)
    assert not bench.sector.stations[3].lnk_live
    bench.run(1)
    assert bench.sector.stations[3].lnk_live

    bench.run_through_track(910)
    stale = [pack_candidate(3, 0, 200), pack_candidate(3, 30, 200)]
    assert bench.words[300] == TriggerWord(0xA8, pack_candidates(stale), 0)
    assert [(bx, word.bits) for bx, word in bench.log if word.bits and bx >= 400] == [(900, 0x88)]
    assert bench.flags_between(257, 535) == {0}
    assert bench.flags_between(536, 893) == {0x8}
    assert bench.flags_between(894, 910) == {0}
    assert bench.read(REG_FRAME_ERRORS, station=3) == 1
    assert bench.sector.stale_uses == 0


# LINK ERRORS

def skip(bench):
    bench.link_next[3] = 601
    bench.run(1)


def repeat(bench):
    bench.link_next[3] = 599
    bench.run(1)


def swap(bench):
    bench.link_next[3] = 601
    bench.run(1)
    bench.link_next[3] = 600
    bench.run(1)
    bench.link_next[3] = 602


@pytest.mark.parametrize("fault, errors, first_used", [
    (skip, 1, 857),
    (repeat, 1, 857),
    (swap, 3, 859),
])
def test_e2_sequence_break(fault, errors, first_used):
    bench = Bench()
    bench.shower(3, 880, 12, 50)
    bench.run(600)
    fault(bench)
    bench.run_through_track(890)

    assert bench.read(REG_SEQUENCE_ERRORS, station=3) == errors
    assert bench.read(REG_PACING_DROPS) == 1
    assert consecutive(bench.sector.strobe_log)
    assert bench.flags_between(257, 599) == {0}
    assert bench.flags_between(600, first_used - 1) == {0x8}
    assert bench.flags_between(first_used, 890) == {0}
    assert bench.words[880] == TriggerWord(0x88, pack_candidate(3, 12, 50), 0)


def test_e2_stopped_link_is_dropped_and_rejoins():
    bench = Bench(track_wait=20)
    bench.shower(0, 605, 3, 40)
    bench.shower(3, 970, 21, 66)
    bench.run(600)
    bench.link_next[3] = None

    bench.run(16)
    assert bench.sector.strobe_log[-1] == 599
    bench.run(1)
    assert bench.sector.strobe_log[-1] == 616
    assert bench.read(REG_PACING_STATUS) & 0xF == 0x7

    bench.run(700 - 617)
    bench.link_next[3] = 700
    bench.run_through_track(980)

    assert consecutive(bench.sector.strobe_log)
    assert bench.read(REG_SEQUENCE_ERRORS, station=3) == 1
    assert bench.read(REG_PACING_DROPS) == 1
    assert bench.read(REG_STALE_TRACKS) == 255
    assert bench.flags_between(257, 599) == {0}
    assert bench.flags_between(600, 956) == {0x8}
    assert bench.flags_between(957, 980) == {0}
    assert bench.words[605] == TriggerWord(0x81, pack_candidate(0, 3, 40), 0x8)
    assert bench.words[970] == TriggerWord(0x88, pack_candidate(3, 21, 66), 0)


def test_e3_one_stalled_link_old_entries_never_fire():
    bench = Bench(track_start=0, track_wait=20)
    bench.shower(3, 290, 15, 90)
    bench.run(300)
    bench.link_next[3] = None
    bench.run(1000)
    bench.shower(0, 290, 5, 40)
    bench.run_through_track(290)

    assert len(bench.log) == 290 + 4096 + 1
    assert bench.log[290][1] == TriggerWord(0x88, pack_candidate(3, 15, 90), 0)
    assert [bx for bx, word in bench.log if word.bits & 0x8] == [290]
    assert {word.flags for _, word in bench.log[300:]} == {0x8}
    assert bench.log[-1][1] == TriggerWord(0x81, pack_candidate(0, 5, 40), 0x8)
    assert bench.sector.stale_uses == 0


def test_e3_all_links_stalled_old_entries_never_fire():
    bench = Bench(enable=0x1, track_start=0)
    bench.shower(0, 290, 15, 90)
    bench.run(300)
    bench.link_next[0] = None
    bench.run_through_track(290)
    bench.run_through_track(300)

    # The returning track range admits the station again and X is loaded afresh, so the
    # words written before the stall no longer answer a mask. The run has written 299 alone.
    assert bench.sector.write_x == 300
    assert bench.sector.strobe_log[-1] == 299

    assert len(bench.log) == 300 + 4096 + 1
    assert bench.log[290][1] == TriggerWord(0x81, pack_candidate(0, 15, 90), 0xE)
    assert bench.log[290 + 4096][1] == TriggerWord(0, 0, 0xF)
    assert {word for _, word in bench.log[300:]} == {TriggerWord(0, 0, 0xF)}
    assert bench.sector.stale_uses == 0



# OLD RUNS OF THE TOP BANKS

def test_disabled_station_old_words_never_answer_a_lap_later():
    bench = Bench(enable=0x1, track_start=0, track_wait=20)
    for bx in range(0, 600):
        bench.shower(0, bx, 31, 200, quality=7)
    bench.run(560)
    bench.write(register_address(REG_STATION_ENABLE), 0)
    bench.run(4096 + 100)

    lapped = bench.log[-4096 + 300:]
    assert not [bx for bx, word in lapped if word.bits]
    assert {word.flags & 0x1 for _, word in lapped} == {0x1}
    assert bench.sector.stale_uses == 0


def test_restart_of_crossing_numbers_old_words_never_answer():
    bench = Bench(enable=0xF, starts=3700, track_wait=20)
    for bx in range(4010, 4090):
        bench.shower(2, bx, 12, 150, quality=3)
    bench.run(560)
    restart = len(bench.log)
    assert [bx for bx, _ in bench.triggers()] == list(range(4010, 4090))

    bench.link_next = [(label - 400) % 4096 for label in bench.link_next]
    bench.track_next = (bench.track_next - 400) % 4096
    bench.run(700)

    assert not [bx for bx, word in bench.log[restart:] if word.bits]
    assert bench.sector.stale_uses == 0


def test_hand_over_loads_x_for_the_joining_station():
    bench = Bench(enable=0x1, starts=(0x0C6 - 400) % 4096, align_depth=50,
                  track_start=(0x0C6 - 400 - 300) % 4096, track_wait=0)
    bench.link_next[1] = None
    for bx in range(0x0D9, 0x0D9 + 900):
        bench.chamber(1, bx, bx % 15, pack_record(20 + bx % 50, 0, 0, 0))
    bench.run_through_track(0x0C6 - 300)
    bench.link_next[0] = None
    bench.run(18)
    bench.write(register_address(REG_STATION_ENABLE), 0x3)
    bench.link_next[1] = 0x0D9
    bench.run(900)

    used = [bx for bx, word in bench.log[-600:] if not word.flags & 0x2]
    assert used
    assert bench.sector.stale_uses == 0
    assert bench.sector.pacing == {1}


# REPROGRAMMING AND REGISTERS

def test_e5_reprogram_and_enable_clears_window():
    bench = Bench(track_wait=12)
    bench.shower(2, 298, 6, 40)
    bench.run(300)
    station = bench.sector.stations[2]
    assert len(station.window) == 3
    assert station.entries()[0] == Entry(1, 6, 40, 1, 0, 0)

    assert not bench.sector.write(register_address(REG_OFFSET0 + 3, 2), 5)
    assert bench.read(REG_OFFSET0 + 3, station=2) == 0
    assert not bench.sector.write(register_address(REG_ALIGN_DEPTH), 4)
    assert bench.read(REG_ALIGN_DEPTH) == 0

    bench.write(register_address(REG_STATION_ENABLE), 0xB)
    assert len(station.window) == 0
    bench.write(register_address(REG_OFFSET0 + 3, 2), 5)
    bench.delays[2][3] = 5
    bench.write(register_address(REG_STATION_ENABLE), 0xF)

    bench.chamber(2, 570, 11, pack_record(50, half=1, overlap=1))
    bench.chamber(2, 570, 12, pack_record(70, half=0, overlap=1))
    bench.run_through_track(575)

    assert bench.words[298] == TriggerWord(0x84, pack_candidate(2, 6, 40), 0)
    assert bench.flags_between(257, 299) == {0}
    assert bench.flags_between(300, 556) == {0x4}
    assert bench.flags_between(557, 575) == {0}
    assert bench.words[570] == TriggerWord(0x84, pack_candidate(2, 24, 70), 0)
    assert {bench.words[bx] for bx in range(557, 576) if bx != 570} == {NO_TRIGGER}
    assert bench.read(REG_PACING_DROPS) == 1
    assert bench.sector.stale_uses == 0


def test_register_map_and_responses():
    sector = Sector()
    assert sector.read(register_address(REG_ID)) == (True, BLOCK_ID)
    assert BLOCK_ID == 0x4D534130
    assert sector.read(register_address(REG_TRIG_OPTIONS)) == (True, 0)
    assert sector.read(register_address(REG_LIVE_LAG)) == (True, 16)
    assert sector.read(register_address(REG_TRIG_CONFIG)) == (True, 0x00FF8001)
    assert sector.read(register_address(REG_PACING_STATUS)) == (True, 1 << 31)
    assert sector.read(register_address(0x14, station=1)) == (True, 0xFFFF)
    assert sector.read(register_address(0x04 + 7, station=3)) == (True, 1)

    # refused accesses
    assert sector.read(0x002) == (False, 0)
    assert sector.read(0x500) == (False, 0)
    assert sector.read(register_address(0x0B)) == (False, 0)
    assert sector.read(register_address(0x3F)) == (False, 0)
    assert not sector.write(register_address(0x0B), 0)
    assert sector.read(register_address(0x18, station=0)) == (False, 0)
    assert not sector.write(register_address(REG_ID), 0)
    assert not sector.write(register_address(REG_PACING_STATUS), 0)
    assert not sector.write(register_address(REG_LINK_STATUS, station=2), 0)

    # field widths
    assert sector.write(register_address(REG_LIVE_LAG), 0xFFFFFFFF)
    assert sector.read(register_address(REG_LIVE_LAG)) == (True, 0x3F)
    assert sector.write(register_address(REG_OFFSET0 + 1, station=0), 0xFFFFFFFF)
    assert sector.read(register_address(REG_OFFSET0 + 1, station=0)) == (True, 0x7F)
    assert sector.write(register_address(REG_TRIG_OPTIONS), 0xFFFFFFFF)
    assert sector.read(register_address(REG_TRIG_OPTIONS)) == (True, 1)
    assert sector.write(register_address(REG_TRIG_OPTIONS), 0xFFFFFFFE)
    assert sector.read(register_address(REG_TRIG_OPTIONS)) == (True, 0)
    assert sector.write(register_address(REG_TRIG_OPTIONS), 1)

    # track before start-up
    assert sector.track(5, 0xFFFFFFFF) == TriggerWord(0, 0, 0xF)
    assert sector.read(register_address(REG_STALE_TRACKS)) == (True, 1)
    assert sector.read(register_address(REG_MISSING_WORDS)) == (True, 0)
    assert sector.write(register_address(REG_STALE_TRACKS), 0x1234)
    assert sector.read(register_address(REG_STALE_TRACKS)) == (True, 0)

    sector.reset()
    assert sector.read(register_address(REG_LIVE_LAG)) == (True, 16)
    assert sector.read(register_address(REG_TRIG_OPTIONS)) == (True, 0)
    assert sector.read(register_address(REG_OFFSET0 + 1, station=0)) == (True, 0)


@pytest.mark.parametrize("metal_revision, expected", [(0, 0x4D534130), (1, 0x4D534131), (15, 0x4D53413F)])
def test_id_carries_base_and_metal_revision(metal_revision, expected):
    sector = Sector(metal_revision=metal_revision)
    assert sector.read(register_address(REG_ID)) == (True, expected)
    assert not sector.write(register_address(REG_ID), 0)
    sector.reset()
    assert sector.read(register_address(REG_ID)) == (True, expected)


@pytest.mark.parametrize("metal_revision", [-1, 16])
def test_metal_revision_is_four_bits(metal_revision):
    with pytest.raises(ValueError):
        Sector(metal_revision=metal_revision)
