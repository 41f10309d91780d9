import pathlib

import numpy as np
import pytest

import make_vectors
import marimba_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def complex_of(points):
    return points[..., 0] + 1j * points[..., 1]


# CORRELATION
def test_rotated_taps_follow_float_rotation():
    rng = np.random.default_rng(1)
    taps = rng.integers(-23000, 23000, (256, 2))
    n = np.arange(256)
    for h in range(3):
        ti, tq = model.rotate_taps(taps, h)
        exact = complex_of(taps) * np.exp(2j * np.pi * (h - 1) * n / 512) / 256
        assert np.abs(ti - exact.real).max() <= 1.0
        assert np.abs(tq - exact.imag).max() <= 1.0


def test_metric_matches_complex_correlation():
    rng = np.random.default_rng(2)
    samples = rng.integers(-32768, 32768, (600, 4))
    taps = rng.integers(-23000, 23000, (256, 2))
    for s, h in ((0, 0), (17, 1), (301, 2)):
        ti, tq = model.rotate_taps(taps, h)
        tap = ti + 1j * tq
        expected = 0
        for a in range(2):
            x = (samples[s:s + 256, 2 * a] >> 8) + 1j * (samples[s:s + 256, 2 * a + 1] >> 8)
            acc = np.sum(x * np.conj(tap))
            expected += (int(acc.real) >> 10) ** 2 + (int(acc.imag) >> 10) ** 2
        assert model.metric(samples, taps, s, h) == expected


def test_search_finds_the_burst_and_breaks_ties_low():
    rng = np.random.default_rng(3)
    cell = (12, 2, 0)
    samples = make_vectors.stream(rng, cell, 333, sinr_db=5.0)
    taps = make_vectors.pss_taps(cell[1])
    assert model.search(samples, taps, 300, 360)[:2] == (333, 1)

    flat = np.zeros((1200, 4), dtype=np.int64)
    assert model.search(flat, taps, 5, 20) == (5, 0, 0)


def test_windows_clamp_to_the_ring():
    assert model.windows(400, 16, 64) == ((384, 416), (320, 480))
    assert model.windows(10, 20, 30) == ((0, 30), (0, 60))
    assert model.windows(2000, 500, 0) == ((587, 970), (587, 970))
    assert model.search_cycles(249, 273, lanes=16) == 768 * 4
    assert model.search_cycles(249, 273, lanes=12) == 768 * 5


# PARTIAL FFT
@pytest.mark.parametrize("hyp", [0, 1, 2])
def test_fft_matches_numpy_within_rounding(hyp):
    rng = np.random.default_rng(10 + hyp)
    samples = rng.integers(-12000, 12000, (700, 4))
    points = model.derotate(samples, 123, hyp)
    bins = model.fft_symbol(samples, 123, hyp)
    for a in range(2):
        expected = np.fft.fft(complex_of(points[a])) / 256
        assert np.abs(complex_of(bins[a]) - expected).max() < 2.0


def test_derotation_follows_float_rotation():
    rng = np.random.default_rng(4)
    samples = rng.integers(-20000, 20000, (400, 4))
    m = np.arange(256)
    for hyp in range(3):
        points = model.derotate(samples, 40, hyp)
        for a in range(2):
            x = samples[40:296, 2 * a] + 1j * samples[40:296, 2 * a + 1]
            exact = x * np.exp(-2j * np.pi * (hyp - 1) * m / 512)
            assert np.abs(complex_of(points[a]) - exact).max() <= 2.0


def test_bank_image_is_digit_reversed():
    rng = np.random.default_rng(5)
    samples = rng.integers(-8000, 8000, (300, 4))
    image = model.fft_bank_image(samples, 0, 1)
    bins = model.fft_symbol(samples, 0, 1)
    assert model.digit_reverse(1) == 64 and model.digit_reverse(27) == 228
    for b in (0, 1, 5, 64, 200, 255):
        assert (bins[:, b] == image[:, model.digit_reverse(b)]).all()


# SEQUENCES
def test_pss_is_a_shifted_m_sequence():
    base = model.pss(0)
    assert list(base[:7]) == [1, -1, -1, 1, -1, -1, -1]
    assert (base == -1).sum() == 64
    for shift in range(1, 127):
        assert np.dot(base, np.roll(base, shift)) == -1
    for n_id2 in (1, 2):
        assert (model.pss(n_id2) == np.roll(base, -43 * n_id2)).all()


def test_sss_sequences_are_distinct():
    seen = {tuple(model.sss(n_id1, n_id2)) for n_id1 in range(336) for n_id2 in range(3)}
    assert len(seen) == 1008
    assert set(model.sss(335, 2)) == {-1, 1}


def _gold_by_registers(c_init, length):
    x1 = 1
    x2 = c_init
    out = []
    for n in range(1600 + length):
        if n >= 1600:
            out.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return out


def test_gold_sequence_matches_register_form():
    for c_init in (0, 1, 2112, 0x7FFFFFFF, model.dmrs_init(1007, 7)):
        assert list(model.gold(c_init, 300)) == _gold_by_registers(c_init, 300)


def test_dmrs_initial_value():
    assert model.dmrs_init(0, 0) == 2112
    assert model.dmrs_init(1007, 3) == 2048 * 4 * 252 + 64 * 4 + 3
    d0, d1 = model.dmrs(309, 3)
    assert len(d0) == len(d1) == 144


def test_reference_sets_give_198_pairs():
    for cell in ((0, 0, 0), (103, 1, 3), (335, 2, 7)):
        sets = model.reference_sets(*cell)
        assert sum(len(entries) // 2 for symbol in sets for entries in symbol) == 198
        carriers = [entry[0] for entry in sets[2][1]]
        assert all(c < 48 or c >= 192 for c in carriers) and len(carriers) == 24


# LINK QUALITY
def test_sinr_steps_follow_decibels():
    rng = np.random.default_rng(6)
    assert model.sinr_hdb(5, 0) == 127
    assert model.sinr_hdb(7, 7) == -128
    for _ in range(500):
        noise = int(rng.integers(1, 1 << 40))
        signal = noise + int(noise * 2 * 10 ** rng.uniform(-2.5, 3.0))
        exact = 20 * np.log10((signal - noise) / (2 * noise))
        if -120 < exact < 120:
            assert abs(model.sinr_hdb(signal, noise) - exact) <= 1.5


@pytest.mark.parametrize("sinr_db", [-3.0, 3.0, 9.0, 15.0])
def test_estimate_follows_true_sinr(sinr_db):
    rng = np.random.default_rng(int(sinr_db) + 50)
    cell = (181, 1, 5)
    config = model.Config()
    config.drift = 8
    config.threshold = 1000
    config.n_id1, config.n_id2, config.i_ssb = cell
    config.taps = make_vectors.pss_taps(cell[1])
    samples = make_vectors.stream(rng, cell, 500, sinr_db=sinr_db)
    report = model.wakeup(samples, config, model.Start(500, 1))
    assert report.lag == 500
    assert abs(report.sinr / 2 - sinr_db) < 2.0


def test_partial_sums_add_up():
    rng = np.random.default_rng(7)
    cell = (40, 0, 2)
    samples = make_vectors.stream(rng, cell, 300, sinr_db=6.0)
    symbols = [model.fft_symbol(samples, 300 + 274 * k, 1) for k in range(4)]
    partials = model.link_quality_partials(symbols, *cell)
    parts = [model.symbol_sums(k, symbols[k], *cell) for k in range(4)]
    assert partials[-1] == model.link_quality(symbols, *cell)
    assert partials[-1] == (sum(p[0] for p in parts), sum(p[1] for p in parts))


# FILTER AND PACKETS
def test_filter_recurrence():
    state = model.Filter()
    state.update(100, 2)
    assert state.value == 1600
    state.update(0, 2, miss=True)
    assert state.value == 1600 + (65536 - 1600) // 4
    state.update(0, 0)
    assert (state.value, state.count) == (0, 3)
    assert state.decision(1, 0, 4) == (0, 0, 0)
    assert state.decision(1, 0, 0) == (1, 1, 0)


def test_packets_round_trip():
    block = model.Block()
    table = list(range(0, 1024, 16))
    taps = np.arange(512).reshape(256, 2) - 256
    words = (model.search_config_packet(123456, 300, 77)
             + model.link_config_packet(1000, 5000, 3, 9, 335, 2, 6)
             + model.table_packet(table) + model.taps_packet(taps)
             + [model.header(0x01, 2), 0, 0])
    for packet in model.split_packets(words):
        assert block.packet(*packet) is None
    config = block.config
    assert (config.threshold, config.drift, config.widening) == (123456, 300, 77)
    assert (config.qin, config.qout, config.shift, config.period) == (1000, 5000, 3, 9)
    assert (config.n_id1, config.n_id2, config.i_ssb) == (335, 2, 6)
    assert config.table == table and (config.taps == taps).all()
    assert block.rejected == 1


def test_short_core_pulse_keeps_state():
    block = model.Block()
    words = model.search_config_packet(7, 16, 48) + [model.header(0x20, 0)]
    for packet in model.split_packets(words):
        block.packet(*packet)
    block.filter.update(100, 1)
    block.core_pulse(model.PULSE_IGNORED_BELOW - 1)
    assert (block.config.drift, block.rejected, block.filter.count) == (16, 1, 1)
    with pytest.raises(ValueError):
        block.core_pulse(model.PULSE_IGNORED_BELOW)
    block.core_pulse(model.RESET_LEAST_CYCLES)
    assert (block.config.drift, block.rejected, block.filter.count) == (0, 0, 0)


# REJECTED-PACKET COUNT
def _take(block, words):
    for packet in model.split_packets(words):
        assert block.packet(*packet) is None


def test_each_report_takes_and_clears_the_count():
    block = model.Block()
    start = model.Start(400, 1)
    _take(block, make_vectors.bad_packets(3))
    assert block.abort(start).rejected == 3
    assert block.abort(start).rejected == 0
    _take(block, make_vectors.bad_packets(2))
    assert block.abort(start).rejected == 2


def test_count_saturates_then_starts_from_zero():
    block = model.Block()
    start = model.Start(400, 1)
    _take(block, make_vectors.bad_packets(300))
    assert block.abort(start).rejected == 255
    _take(block, make_vectors.bad_packets(1))
    assert block.abort(start).rejected == 1


def test_core_reset_clears_the_count_and_a_short_pulse_keeps_it():
    block = model.Block()
    start = model.Start(400, 1)
    _take(block, make_vectors.bad_packets(2))
    block.core_pulse(model.PULSE_IGNORED_BELOW - 1)
    _take(block, make_vectors.bad_packets(1))
    assert block.abort(start).rejected == 3
    _take(block, make_vectors.bad_packets(4))
    block.core_pulse(model.RESET_LEAST_CYCLES)
    _take(block, make_vectors.bad_packets(1))
    assert block.abort(start).rejected == 1


def test_full_report_takes_the_count():
    rng = np.random.default_rng(8)
    cell = (60, 1, 2)
    block = model.Block()
    _take(block, model.search_config_packet(1000, 8, 16)
          + model.link_config_packet(0, 0xFFFF, 1, 1, *cell)
          + model.taps_packet(make_vectors.pss_taps(cell[1])) + make_vectors.bad_packets(5))
    samples = make_vectors.stream(rng, cell, 300, sinr_db=8.0)
    assert block.wakeup(samples, model.Start(300, 1)).rejected == 5
    assert block.rejected == 0


@pytest.mark.parametrize("build, expected", [
    (make_vectors.rejects_saturate, [255, 6, 255, 2]),
    (make_vectors.rejects_report_write, [2, 4, 6, 7]),
])
def test_counts_follow_the_start_packets(build, expected):
    run = build()
    counts = []
    bad = 0
    for kind, count, word, payload in model.split_packets(run.packets):
        if (kind, count) == (model.START, 0):
            counts.append(min(bad, 255))
            bad = 0
        elif model.PAYLOAD_COUNT.get(kind) != count:
            bad += 1

    # Cut and lost reports have no expected words. Their counts go with them, so each report
    # counts from the start ahead of its own.
    reporting = [record[3] in (make_vectors.FULL, make_vectors.ABORTED, make_vectors.OPTIONAL)
                 for record in run.wakeups]
    counts = [count for count, reports in zip(counts, reporting) if reports]
    assert counts == [report.rejected for report in run.reports] == expected


# ABORTS
def test_restart_clears_the_filter_of_an_aborted_wakeup():
    block = model.Block()
    block.filter.update(0, 0, miss=True)
    block.flags = (1, 0, 1)
    report = block.abort(model.Start(400, 1, restart=1))
    assert (report.aborted, report.filtered, block.filter.count) == (1, 0, 0)
    assert (report.valid, report.in_sync, report.out_of_sync) == (1, 0, 1)


def test_start_before_the_release_has_an_aborted_alternative():
    run = make_vectors.abort_start_in_reset()
    either = [record for record in run.wakeups if record[3] == make_vectors.EITHER]
    assert len(either) == len(run.alternatives) == 5
    for record, alternative in zip(either, run.alternatives):
        assert record[5] == make_vectors.START_AT_RELEASE and record[10] >= 0x80000000
        assert (alternative.aborted, alternative.miss, alternative.captured) == (1, 0, 0)


# PAIRS OF CORE RESET PULSES
def test_pulse_pairs_hand_over_to_the_next_start():
    records = make_vectors.reset_pair().wakeups
    pairs = [n for n, record in enumerate(records) if record[5] == make_vectors.CORE_PULSE_PAIR]
    assert len(pairs) == 24
    for n in pairs:
        first, second = records[n][9], records[n][6]
        between = first >= model.RESET_LEAST_CYCLES
        assert first < model.PULSE_IGNORED_BELOW or between
        assert second >= model.RESET_LEAST_CYCLES and records[n][3] == make_vectors.NO_REPORT
        assert records[n][7] == records[n + 1][2]
        if between:
            assert records[n + 1][3:6:2] == [make_vectors.NO_REPORT, make_vectors.START_BETWEEN_PULSES]
            assert records[n + 1][7] == records[n + 2][2]
        assert records[n + 1 + between][3] in (make_vectors.FULL, make_vectors.ABORTED)


def test_report_word_layout():
    report = model.Report(tag=0xBEEF, rejected=3, retriggered=1, valid=1, out_of_sync=1,
                          lag=970, hyp=2, lanes=16, metric=0x7FFFFFFF, signal=5, noise=6,
                          sinr=-3, index=37, bler=1000, filtered=65536, captured=2048,
                          dropped=5000, cycles=768)
    assert report.words() == [0x8005BEEF0003002C, 0x7FFFFFFF100203CA, 5, 6,
                              0x0001000003E825FD, 0x000003000FFF0800]


# VECTORS
def test_cases_are_current(tmp_path):
    for build in make_vectors.RUNS:
        build().write(tmp_path)
    for fresh in sorted(tmp_path.iterdir()):
        kept = CASES / fresh.name
        assert kept.exists(), f"{kept.name} is missing, run model/make_vectors.py"
        assert kept.read_text() == fresh.read_text(), f"{kept.name} is out of date"
