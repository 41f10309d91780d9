import numpy as np

RING_SAMPLES = 2048
LAST_LAG = 970
MAX_HALF_WIDTH = 383
SYMBOL_LENGTH = 274
FFT_SIZE = 256
TAIL_SAMPLES = 1078
DEFAULT_LANES = 12

# core_rst_n pulses in core_clk cycles
PULSE_IGNORED_BELOW = 10
RESET_LEAST_CYCLES = 14

# Samples are integer arrays of shape (n, 4) in smp_data order (antenna 0 I and Q, then antenna 1).

# PHASE TABLES
_angle = 2.0 * np.pi * np.arange(512) / 512.0
COS_TABLE = np.floor(16384.0 * np.cos(_angle) + 0.5).astype(np.int64)
SIN_TABLE = np.floor(16384.0 * np.sin(_angle) + 0.5).astype(np.int64)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


# SAMPLE PACKING
def to_signed16(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFFF
    return np.where(value >= 0x8000, value - 0x10000, value)


def pack_sample(row):
    word = 0
    for position, value in enumerate(row):
        word |= (int(value) & 0xFFFF) << (16 * position)
    return word


def unpack_sample(word):
    return [int(to_signed16((word >> (16 * position)) & 0xFFFF)) for position in range(4)]


def antenna(samples, index):
    samples = np.asarray(samples, dtype=np.int64)
    return samples[:, 2 * index], samples[:, 2 * index + 1]


# CORRELATION
def rotate_taps(taps, h):
    """8-bit taps (ti, tq) of hypothesis h from the 16-bit taps, shape (256, 2)."""
    taps = np.asarray(taps, dtype=np.int64)
    tap_i = taps[:, 0]
    tap_q = taps[:, 1]
    k = ((h - 1) * np.arange(FFT_SIZE)) % 512
    ri = (tap_i * COS_TABLE[k] - tap_q * SIN_TABLE[k] + 8192) >> 14
    rq = (tap_i * SIN_TABLE[k] + tap_q * COS_TABLE[k] + 8192) >> 14
    ti = sat((ri + 128) >> 8, 8)
    tq = sat((rq + 128) >> 8, 8)
    return ti, tq


def _correlate(samples, rotated, lags):
    """Metrics of the given lags for one hypothesis."""
    samples = np.asarray(samples, dtype=np.int64)
    ti, tq = rotated
    lags = np.asarray(lags, dtype=np.int64)
    index = lags[:, None] + np.arange(FFT_SIZE)[None, :]
    metrics = np.zeros(len(lags), dtype=np.int64)
    for a in range(2):
        xi, xq = antenna(samples, a)
        xi = (xi >> 8)[index]
        xq = (xq >> 8)[index]
        acc_i = xi @ ti + xq @ tq
        acc_q = xq @ ti - xi @ tq
        metrics += (acc_i >> 10) ** 2 + (acc_q >> 10) ** 2
    return metrics


def metric(x, taps, s, h):
    """Peak metric M(s, h) over both antennas."""
    return int(_correlate(x, rotate_taps(taps, h), [s])[0])


def search_table(x, taps, first, last):
    """Every metric of the window, shape (lags, 3)."""
    lags = np.arange(first, last + 1)
    return np.stack([_correlate(x, rotate_taps(taps, h), lags) for h in range(3)], axis=1)


def search(x, taps, first, last):
    """Peak (lag, hyp, metric) of the window first..last, lower lag then lower hyp on ties."""
    table = search_table(x, taps, first, last)
    best = int(table.max())
    lag_index, hyp = np.argwhere(table == best)[0]
    return first + int(lag_index), int(hyp), best


def windows(E, D, W):
    """(first, last) of the first and of the wider window."""
    center = min(E, LAST_LAG)
    result = []
    for half in (min(D, MAX_HALF_WIDTH), min(D + W, MAX_HALF_WIDTH)):
        result.append((max(0, center - half), min(LAST_LAG, center + half)))
    return tuple(result)


def search_cycles(first, last, lanes=DEFAULT_LANES):
    groups = -(-(last - first + 1) // (lanes // 2))
    return 768 * groups


# PARTIAL FFT
def derotate(x_antennas, base, hyp):
    """Load values y[m] of one symbol, shape (2, 256, 2) as antenna, m, (I, Q)."""
    samples = np.asarray(x_antennas, dtype=np.int64)
    q = ((hyp - 1) * np.arange(FFT_SIZE)) % 512
    points = np.zeros((2, FFT_SIZE, 2), dtype=np.int64)
    for a in range(2):
        xi, xq = antenna(samples[base:base + FFT_SIZE], a)
        points[a, :, 0] = sat((xi * COS_TABLE[q] + xq * SIN_TABLE[q] + 8192) >> 14, 16)
        points[a, :, 1] = sat((xq * COS_TABLE[q] - xi * SIN_TABLE[q] + 8192) >> 14, 16)
    return points


def radix4_image(points, stages=4):
    """Bank contents after the given number of in-place stages."""
    image = np.array(points, dtype=np.int64)
    for stage in range(stages):
        size = FFT_SIZE >> (2 * stage)
        span = size // 4
        view = image.reshape(2, FFT_SIZE // size, 4, span, 2)
        a0, a1, a2, a3 = (view[:, :, q] for q in range(4))
        b = np.empty_like(view)
        b[:, :, 0] = a0 + a1 + a2 + a3
        b[:, :, 1, :, 0] = a0[..., 0] + a1[..., 1] - a2[..., 0] - a3[..., 1]
        b[:, :, 1, :, 1] = a0[..., 1] - a1[..., 0] - a2[..., 1] + a3[..., 0]
        b[:, :, 2] = a0 - a1 + a2 - a3
        b[:, :, 3, :, 0] = a0[..., 0] - a1[..., 1] - a2[..., 0] + a3[..., 1]
        b[:, :, 3, :, 1] = a0[..., 1] + a1[..., 0] - a2[..., 1] - a3[..., 0]
        r = sat((b + 2) >> 2, 16)

        t = (np.arange(4)[:, None] * np.arange(span)[None, :] * (512 // size)) % 512
        ri = r[..., 0]
        rq = r[..., 1]
        out = np.empty_like(r)
        out[..., 0] = sat((ri * COS_TABLE[t] + rq * SIN_TABLE[t] + 8192) >> 14, 16)
        out[..., 1] = sat((rq * COS_TABLE[t] - ri * SIN_TABLE[t] + 8192) >> 14, 16)
        image = out.reshape(2, FFT_SIZE, 2)
    return image


def digit_reverse(index):
    result = 0
    for _ in range(4):
        result = (result << 2) | (index & 3)
        index >>= 2
    return result


DIGIT_REVERSED = np.array([digit_reverse(b) for b in range(FFT_SIZE)])


def fft_bank_image(x_antennas, base, hyp):
    """Final bank image, bin b at address digit_reverse(b)."""
    return radix4_image(derotate(x_antennas, base, hyp))


def fft_symbol(x_antennas, base, hyp):
    """Bins of one symbol in natural order, shape (2, 256, 2)."""
    return fft_bank_image(x_antennas, base, hyp)[:, DIGIT_REVERSED, :]


def subcarrier_bin(c):
    return (c + 136) % FFT_SIZE


# SEQUENCES
def _m_sequence(taps, initial, length):
    x = list(initial) + [0] * (length - len(initial))
    for i in range(length - 7):
        x[i + 7] = sum(x[i + tap] for tap in taps) % 2
    return x


def pss(n_id2):
    """d_PSS(n), n = 0 to 126, TS 38.211 section 7.4.2.2."""
    x = _m_sequence((4, 0), (0, 1, 1, 0, 1, 1, 1), 127)
    return np.array([1 - 2 * x[(n + 43 * n_id2) % 127] for n in range(127)])


def sss(n_id1, n_id2):
    """d_SSS(n), n = 0 to 126, TS 38.211 section 7.4.2.3."""
    x0 = _m_sequence((4, 0), (1, 0, 0, 0, 0, 0, 0), 127)
    x1 = _m_sequence((1, 0), (1, 0, 0, 0, 0, 0, 0), 127)
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    return np.array([(1 - 2 * x0[(n + m0) % 127]) * (1 - 2 * x1[(n + m1) % 127])
                     for n in range(127)])


def gold(c_init, length):
    """c(n) of TS 38.211 section 5.2.1."""
    offset = 1600
    total = length + offset + 31
    x1 = [1] + [0] * (total - 1)
    x2 = [(c_init >> i) & 1 for i in range(31)] + [0] * (total - 31)
    for n in range(total - 31):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return np.array([(x1[n + offset] + x2[n + offset]) % 2 for n in range(length)])


def dmrs_init(n_id, i_ssb):
    return (1 << 11) * (i_ssb + 1) * (n_id // 4 + 1) + (1 << 6) * (i_ssb + 1) + (n_id % 4)


def dmrs(n_id, i_ssb):
    """(d0, d1) of r(m), m = 0 to 143, TS 38.211 section 7.4.1.4.1, as +1 and -1."""
    c = gold(dmrs_init(n_id, i_ssb), 288)
    return 1 - 2 * c[0::2], 1 - 2 * c[1::2]


def reference_sets(n_id1, n_id2, i_ssb):
    """Per symbol, the sets of (subcarrier, d0, d1) in RE order; d1 is 0 for PSS and SSS."""
    n_id = 3 * n_id1 + n_id2
    v = n_id % 4
    d0, d1 = dmrs(n_id, i_ssb)
    pss_set = [(56 + n, d, 0) for n, d in enumerate(pss(n_id2))]
    sss_set = [(56 + n, d, 0) for n, d in enumerate(sss(n_id1, n_id2))]
    dmrs_1 = [(4 * i + v, d0[i], d1[i]) for i in range(60)]
    inner = [i for i in range(60) if 4 * i + v < 48 or 4 * i + v >= 192]
    dmrs_2 = [(4 * i + v, d0[60 + n], d1[60 + n]) for n, i in enumerate(inner)]
    dmrs_3 = [(4 * i + v, d0[84 + i], d1[84 + i]) for i in range(60)]
    return [[pss_set], [dmrs_1], [sss_set, dmrs_2], [dmrs_3]]


# LINK QUALITY
def symbol_sums(k, bins, n_id1, n_id2, i_ssb):
    """(S, N) contribution of symbol k from its natural-order bins."""
    bins = np.asarray(bins, dtype=np.int64)
    signal = 0
    noise = 0
    for entries in reference_sets(n_id1, n_id2, i_ssb)[k]:
        carriers = np.array([entry[0] for entry in entries])
        d0 = np.array([entry[1] for entry in entries])
        d1 = np.array([entry[2] for entry in entries])
        pairs = len(entries) // 2
        for a in range(2):
            y = bins[a, subcarrier_bin(carriers)]
            zi = y[:, 0] * d0 + y[:, 1] * d1
            zq = y[:, 1] * d0 - y[:, 0] * d1
            za = np.stack([zi[0:2 * pairs:2], zq[0:2 * pairs:2]])
            zb = np.stack([zi[1:2 * pairs:2], zq[1:2 * pairs:2]])
            u = (za + zb) >> 2
            w = (za - zb) >> 2
            signal += int((u * u).sum())
            noise += int((w * w).sum())
    return signal, noise


def link_quality_partials(symbols, n_id1, n_id2, i_ssb):
    """Running (S, N) after each of the four symbols."""
    signal = 0
    noise = 0
    partials = []
    for k in range(4):
        s_k, n_k = symbol_sums(k, symbols[k], n_id1, n_id2, i_ssb)
        signal += s_k
        noise += n_k
        partials.append((signal, noise))
    return partials


def link_quality(symbols, n_id1, n_id2, i_ssb):
    return link_quality_partials(symbols, n_id1, n_id2, i_ssb)[-1]


LOG_FRACTION = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)


def log_value(x):
    """L(x) = 16 e + F[f], x >= 1."""
    e = x.bit_length() - 1
    f = (x >> (e - 4)) & 15 if e >= 4 else (x << (4 - e)) & 15
    return 16 * e + LOG_FRACTION[f]


def sinr_hdb(S, N):
    if N == 0:
        return 127
    if S <= N:
        return -128
    d = log_value(S - N) - log_value(2 * N)
    return int(sat((d * 385 + 512) >> 10, 8))


def lookup(table, sinr):
    """(index, BLER entry) for an SINR in half-dB steps."""
    index = min(63, max(0, sinr + 40))
    return index, table[index]


# FILTER
class Filter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def restart(self):
        self.value = 0
        self.count = 0

    def update(self, bler, shift, miss=False):
        b = 65536 if miss else bler * 64
        self.value = self.value + ((b - self.value) >> shift)
        self.count = min(15, self.count + 1)

    def decision(self, qin, qout, period):
        if self.count < max(1, period):
            return 0, 0, 0
        return 1, int(self.value < qin), int(self.value > qout)


# CONFIGURATION
class Config:
    def __init__(self):
        self.threshold = 0
        self.drift = 0
        self.widening = 0
        self.qin = 0
        self.qout = 0xFFFF
        self.shift = 0
        self.period = 1
        self.n_id1 = 0
        self.n_id2 = 0
        self.i_ssb = 0
        self.table = [0] * 64
        self.taps = None  # undefined until a taps packet

    def reset(self):
        taps = self.taps
        self.__init__()
        self.taps = taps


class Start:
    def __init__(self, e, tag, restart=0):
        self.e = e
        self.tag = tag
        self.restart = restart


# PACKETS
SEARCH_CONFIG = 0x01
LINK_CONFIG = 0x02
BLER_TABLE = 0x03
PSS_TAPS = 0x04
START = 0x10
REPORT = 0x80
PAYLOAD_COUNT = {SEARCH_CONFIG: 1, LINK_CONFIG: 1, BLER_TABLE: 16, PSS_TAPS: 128, START: 0}


def header(kind, count, fields=0):
    return (kind << 56) | (count << 48) | fields


def search_config_packet(threshold, drift, widening):
    return [header(SEARCH_CONFIG, 1), threshold | (drift << 32) | (widening << 48)]


def link_config_packet(qin, qout, shift, period, n_id1, n_id2, i_ssb):
    payload = (qin | (qout << 16) | (shift << 32) | (period << 36) | (n_id1 << 40)
               | (n_id2 << 49) | (i_ssb << 52))
    return [header(LINK_CONFIG, 1), payload]


def table_packet(table):
    words = [header(BLER_TABLE, 16)]
    for w in range(16):
        words.append(sum(int(table[4 * w + i]) << (16 * i) for i in range(4)))
    return words


def taps_packet(taps):
    words = [header(PSS_TAPS, 128)]
    for w in range(128):
        low = pack_sample([taps[2 * w][0], taps[2 * w][1]])
        high = pack_sample([taps[2 * w + 1][0], taps[2 * w + 1][1]])
        words.append(low | (high << 32))
    return words


def start_packet(start):
    return [header(START, 0, start.e | (start.restart << 12) | (start.tag << 32))]


def apply_packet(config, kind, payload):
    """Apply one accepted configuration packet other than a start."""
    if kind == SEARCH_CONFIG:
        word = payload[0]
        config.threshold = word & 0xFFFFFFFF
        config.drift = (word >> 32) & 0x1FF
        config.widening = (word >> 48) & 0x1FF
    elif kind == LINK_CONFIG:
        word = payload[0]
        config.qin = word & 0xFFFF
        config.qout = (word >> 16) & 0xFFFF
        config.shift = (word >> 32) & 7
        config.period = (word >> 36) & 15
        config.n_id1 = (word >> 40) & 0x1FF
        config.n_id2 = (word >> 49) & 3
        config.i_ssb = (word >> 52) & 7
    elif kind == BLER_TABLE:
        for w, word in enumerate(payload):
            for i in range(4):
                config.table[4 * w + i] = (word >> (16 * i)) & 0x3FF
    elif kind == PSS_TAPS:
        taps = np.zeros((FFT_SIZE, 2), dtype=np.int64)
        for w, word in enumerate(payload):
            for half in range(2):
                taps[2 * w + half] = unpack_sample(word >> (32 * half))[:2]
        config.taps = taps


def split_packets(words):
    """(kind, count, header, payload) for each packet of a word stream."""
    packets = []
    position = 0
    while position < len(words):
        word = words[position]
        kind = (word >> 56) & 0xFF
        count = (word >> 48) & 0xFF
        packets.append((kind, count, word, list(words[position + 1:position + 1 + count])))
        position += 1 + count
    return packets


# WAKE-UP
REPORT_FIELDS = ("tag", "rejected", "miss", "aborted", "retriggered", "valid", "in_sync",
                 "out_of_sync", "lag", "hyp", "lanes", "metric", "signal", "noise", "sinr",
                 "index", "bler", "filtered", "captured", "dropped", "cycles")


class Report:
    def __init__(self, **fields):
        for name in REPORT_FIELDS:
            setattr(self, name, fields.get(name, 0))
        self.captured_min = fields.get("captured_min", 0)

    def words(self):
        flags = (self.miss | (self.aborted << 1) | (self.retriggered << 2) | (self.valid << 3)
                 | (self.in_sync << 4) | (self.out_of_sync << 5))
        return [
            header(REPORT, 5, (self.tag << 32) | (self.rejected << 16) | flags),
            self.lag | (self.hyp << 16) | (self.lanes << 24) | (self.metric << 32),
            self.signal,
            self.noise,
            (self.sinr & 0xFF) | (self.index << 8) | (self.bler << 16) | (self.filtered << 32),
            self.captured | (min(self.dropped, 4095) << 16) | (self.cycles << 32),
        ]


def even_up(value):
    return value + (value & 1)


def wakeup(samples, config, start, filter_state=None, rejected=0, lanes=DEFAULT_LANES):
    """Report of one wake-up that runs to its end. Word 5 holds the least captured count,
    no dropped samples, and the search cycles when the ring already holds the samples."""
    if filter_state is None:
        filter_state = Filter()
    if start.restart:
        filter_state.restart()

    samples = np.asarray(samples, dtype=np.int64)
    (first, last), (wide_first, wide_last) = windows(start.e, config.drift, config.widening)

    lag, hyp, peak = search(samples, config.taps, first, last)
    retriggered = peak < config.threshold or lag in (first, last)
    if retriggered:
        first, last = wide_first, wide_last
        lag, hyp, peak = search(samples, config.taps, first, last)
    miss = peak < config.threshold

    signal = noise = sinr = index = bler = 0
    if miss:
        captured_min = min(RING_SAMPLES, even_up(last + 280))
        filter_state.update(0, config.shift, miss=True)
    else:
        captured_min = min(RING_SAMPLES, even_up(lag + TAIL_SAMPLES))
        symbols = [fft_symbol(samples, lag + SYMBOL_LENGTH * k, hyp) for k in range(4)]
        signal, noise = link_quality(symbols, config.n_id1, config.n_id2, config.i_ssb)
        sinr = sinr_hdb(signal, noise)
        index, bler = lookup(config.table, sinr)
        filter_state.update(bler, config.shift)
    valid, in_sync, out_of_sync = filter_state.decision(config.qin, config.qout, config.period)

    return Report(tag=start.tag, rejected=rejected, miss=int(miss), retriggered=int(retriggered),
                  valid=valid, in_sync=in_sync, out_of_sync=out_of_sync, lag=lag, hyp=hyp,
                  lanes=lanes, metric=peak, signal=signal, noise=noise, sinr=sinr, index=index,
                  bler=bler, filtered=filter_state.value, captured=captured_min,
                  captured_min=captured_min, cycles=search_cycles(first, last, lanes))


def aborted_report(start, filter_state, rejected, flags, lanes=DEFAULT_LANES):
    """Report of a wake-up ended by a sample domain reset before its first search."""
    valid, in_sync, out_of_sync = flags
    return Report(tag=start.tag, rejected=rejected, aborted=1, valid=valid, in_sync=in_sync,
                  out_of_sync=out_of_sync, lanes=lanes, filtered=filter_state.value)


class Block:
    """Packet-level state of the block across wake-ups."""

    def __init__(self, lanes=DEFAULT_LANES):
        self.lanes = lanes
        self.config = Config()
        self.filter = Filter()
        self.rejected = 0
        self.flags = (0, 0, 0)

    def core_reset(self):
        self.config.reset()
        self.filter = Filter()
        self.rejected = 0
        self.flags = (0, 0, 0)

    def core_pulse(self, cycles):
        """A core_rst_n pulse between packets, which every side of the block takes alike."""
        if cycles >= RESET_LEAST_CYCLES:
            self.core_reset()
        elif cycles >= PULSE_IGNORED_BELOW:
            raise ValueError(f"a core_rst_n pulse of {cycles} core_clk cycles has no stated outcome")

    def packet(self, kind, count, word, payload):
        """Take one packet; a start packet returns its Start, others None."""
        if PAYLOAD_COUNT.get(kind) != count:
            self.rejected = min(255, self.rejected + 1)
            return None
        if kind == START:
            return Start(word & 0x7FF, (word >> 32) & 0xFFFF, (word >> 12) & 1)
        apply_packet(self.config, kind, payload)
        return None

    def run(self, words, streams):
        """Reports of a packet stream whose wake-ups all run to their end."""
        reports = []
        streams = iter(streams)
        for packet in split_packets(words):
            start = self.packet(*packet)
            if start is not None:
                reports.append(self.wakeup(next(streams), start))
        return reports

    def take_rejected(self):
        """The count that a report gives, cleared once the report is committed."""
        count = self.rejected
        self.rejected = 0
        return count

    def wakeup(self, samples, start):
        report = wakeup(samples, self.config, start, self.filter, self.take_rejected(), self.lanes)
        self.flags = (report.valid, report.in_sync, report.out_of_sync)
        return report

    def abort(self, start):
        if start.restart:
            self.filter.restart()
        return aborted_report(start, self.filter, self.take_rejected(), self.flags, self.lanes)
