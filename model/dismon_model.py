# Reference model of the dismon disparity and report streams

from dataclasses import dataclass

import numpy as np

CANDIDATES = 128
ZERO_CANDIDATE = 64
OUT_OF_RANGE = 63
BORDER_WORD = 0xFC00

# census neighbours in bit order (raster order without the centre)
NEIGHBOURS = [(dy, dx) for dy in range(-3, 4) for dx in range(-3, 4) if (dy, dx) != (0, 0)]

# tie rank of each candidate index: nearest zero first, negative before positive
_disparity = np.arange(CANDIDATES) - ZERO_CANDIDATE
RANK = np.where(_disparity >= 0, 2 * _disparity, -2 * _disparity - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Config:
    p_near: int = 51
    p_far: int = 973
    edge_width: int = 64
    parallax_limit: int = 200
    divergence_limit: int = 40
    uniqueness: int = 2

    @classmethod
    def unpack(cls, word):
        return cls(
            p_near=word & 0x3FF,
            p_far=(word >> 10) & 0x3FF,
            edge_width=(word >> 20) & 0x7FF,
            parallax_limit=(word >> 31) & 0x3FF,
            divergence_limit=signed(word >> 41, 10),
            uniqueness=(word >> 51) & 0xF,
        )

    def pack(self):
        return (
            (self.p_near & 0x3FF)
            | (self.p_far & 0x3FF) << 10
            | (self.edge_width & 0x7FF) << 20
            | (self.parallax_limit & 0x3FF) << 31
            | (self.divergence_limit & 0x3FF) << 41
            | (self.uniqueness & 0xF) << 51
        )


RESET_CONFIG = Config()


# Algorithm

def census(rows):
    """Census words of the centre row of a 7-row block, 0 on the border columns."""
    rows = np.asarray(rows, dtype=np.int16)
    width = rows.shape[1]
    centre = rows[3, 3:width - 3]
    word = np.zeros(width - 6, dtype=np.uint64)
    for bit, (dy, dx) in enumerate(NEIGHBOURS):
        neighbour = rows[3 + dy, 3 + dx:width - 3 + dx]
        word |= (neighbour > centre).astype(np.uint64) << np.uint64(bit)
    words = np.zeros(width, dtype=np.uint64)
    words[3:width - 3] = word
    return words


def centre_valid(width):
    column = np.arange(width)
    return (column >= 3) & (column <= width - 4)


def costs(left_words, right_words):
    """Cost of every candidate for every left centre, shape (W, 128)."""
    width = len(left_words)
    valid = centre_valid(width)
    padded_words = np.zeros(width + CANDIDATES - 1, dtype=np.uint64)
    padded_valid = np.zeros(width + CANDIDATES - 1, dtype=bool)
    padded_words[ZERO_CANDIDATE:ZERO_CANDIDATE + width] = right_words
    padded_valid[ZERO_CANDIDATE:ZERO_CANDIDATE + width] = valid

    # window[x, i] is the right centre x + i - 64
    window = np.lib.stride_tricks.sliding_window_view(padded_words, CANDIDATES)
    window_valid = np.lib.stride_tricks.sliding_window_view(padded_valid, CANDIDATES)
    distance = np.bitwise_count(left_words[:, None] ^ window).astype(np.int32)
    in_range = window_valid & valid[:, None]
    return np.where(in_range, distance, OUT_OF_RANGE)


def decide(cost, uniqueness):
    """Winner index, best, second, q and valid for cost vectors (..., 128).

    valid is 0 for an all-63 vector (a border pixel) and for a rejected pixel.
    """
    cost = np.asarray(cost, dtype=np.int32)
    index = np.arange(CANDIDATES)

    key = cost * CANDIDATES + RANK
    winner = np.argmin(key, axis=-1)
    best = np.take_along_axis(cost, winner[..., None], axis=-1)[..., 0]

    near_winner = np.abs(index - winner[..., None]) <= 1
    second = np.where(near_winner, 1 << 16, cost).min(axis=-1)

    below = np.take_along_axis(cost, np.maximum(winner - 1, 0)[..., None], axis=-1)[..., 0]
    above = np.take_along_axis(cost, np.minimum(winner + 1, CANDIDATES - 1)[..., None], axis=-1)[..., 0]
    cost_minus = np.where(winner > 0, below, OUT_OF_RANGE)
    cost_plus = np.where(winner < CANDIDATES - 1, above, OUT_OF_RANGE)
    q = refine(cost_minus, cost_plus, best)

    rejected = 16 * best > (16 - uniqueness) * second
    valid = (best < OUT_OF_RANGE) & ~rejected
    return winner, best, second, q, valid


def refine(cost_minus, cost_plus, best):
    numerator = cost_minus - cost_plus
    denominator = 2 * (cost_minus + cost_plus - 2 * best)
    scaled = 8 * np.abs(numerator)
    step = np.where(scaled <= denominator, 0, np.where(scaled <= 3 * denominator, 1, 2))
    end = (cost_minus == OUT_OF_RANGE) | (cost_plus == OUT_OF_RANGE) | (denominator == 0)
    return np.where(end, 0, np.sign(numerator) * step)


def map_line(left_rows, right_rows, uniqueness):
    """Map words, disparities and valid bits of one map line from 7 input rows."""
    cost = costs(census(left_rows), census(right_rows))
    winner, best, _, q, valid = decide(cost, uniqueness)
    disparity = 4 * (winner - ZERO_CANDIDATE) + q
    words = (disparity & 0x1FF) | valid.astype(np.int64) << 9 | best.astype(np.int64) << 10
    return words.astype(np.int64), disparity.astype(np.int64), valid


@dataclass
class LineResult:
    empty: bool
    edge: bool
    divergence: bool
    budget: bool
    near: int
    far: int
    count: int
    edge_count: int

    @property
    def flagged(self):
        return self.edge or self.divergence or self.budget


def percentile(histogram_sum, count, point):
    rank = count * point // 1024
    return int(np.searchsorted(histogram_sum, rank, side="right")) - 256


def edge_count(disparity, valid, config, frame_width):
    column = np.arange(len(disparity))
    zone = (column < config.edge_width) | (column >= (frame_width & 0x7FF) - config.edge_width)
    return int((valid & (disparity < 0) & zone).sum())


def percentiles(counts, total, config):
    """Near and far percentiles of a 512-bin histogram, ranked over total words."""
    if total == 0:
        return 0, 0
    histogram_sum = np.cumsum(counts)
    return percentile(histogram_sum, total, config.p_near), percentile(histogram_sum, total, config.p_far)


def tested(empty, near, far, count, edges, config):
    """A line as the monitor tests it: no flag for an empty line."""
    return LineResult(
        empty=empty,
        edge=not empty and edges != 0,
        divergence=not empty and far > config.divergence_limit,
        budget=not empty and far - near > config.parallax_limit,
        near=near,
        far=far,
        count=count,
        edge_count=edges,
    )


def line_result(disparity, valid, config, frame_width):
    count = int(valid.sum())
    counts = np.bincount(disparity[valid] + 256, minlength=512)
    near, far = percentiles(counts, count, config)
    return tested(count == 0, near, far, count, edge_count(disparity, valid, config, frame_width), config)


def pack_report(number, empty, edge, divergence, budget, near, far, count, edge_count, frame_number):
    return (
        (number & 0x7FF)
        | int(empty) << 11
        | int(edge) << 12
        | int(divergence) << 13
        | int(budget) << 14
        | (near & 0x1FF) << 16
        | (far & 0x1FF) << 25
        | (count & 0x7FF) << 34
        | (edge_count & 0x7FF) << 45
        | (frame_number & 0xFF) << 56
    )


def line_report(number, result, frame_number):
    return pack_report(number, result.empty, result.edge, result.divergence, result.budget,
                       result.near, result.far, result.count, result.edge_count, frame_number)


def frame_report(results, frame_number):
    filled = [line for line in results if not line.empty]
    return pack_report(
        len(results),
        any(line.empty for line in results),
        any(line.edge for line in results),
        any(line.divergence for line in results),
        any(line.budget for line in results),
        min((line.near for line in filled), default=0),
        max((line.far for line in filled), default=0),
        sum(line.flagged for line in results),
        sum(line.empty for line in results),
        frame_number,
    )


# Stream

LINE_COLUMNS = 2048
GROUP = 8
UNKNOWN = -1

# A map line's candidates reach about 60 slots past the lines on either side, where the
# line parity no longer tells them apart. The monitor takes the frame width from the
# next frame's first line, so that line must also outlast the last map line's words.
NEIGHBOUR_WIDTH = 64
FIRST_LINE_WIDTH = 72

# The histogram scan: ten cycles of rank products after a map line's last word, then one
# read of each of the 256 bin pairs, one more cycle for each pair that holds a count.
RANK_CYCLES = 10
BIN_PAIRS = 256


class StreamError(ValueError):
    """The stimulus reached a stream whose outputs the interface leaves open."""


def scan_timing(filled):
    """Cycle of each bin pair's clearing write and of the scan's end, counted from the cycle
    in which the map line's last word reaches the histogram."""
    cleared = {}
    address = 0
    issue = data = word = pair = total = False
    issue_address = data_address = 0
    cycle = RANK_CYCLES + 1
    while True:
        write = data and filled[data_address]
        read = not write and address < BIN_PAIRS
        if write:
            cleared[data_address] = cycle
        if address >= BIN_PAIRS and not (issue or data or word or pair or total):
            return cleared, cycle
        total, pair, word = pair, word, data
        data, data_address = issue, (issue_address if issue else data_address)
        issue = read
        if read:
            issue_address = address
            address += 1
        cycle += 1


class LineBuffer:
    """The six rows above each column of one eye, kept by groups of eight columns.

    A group is written when its last column arrives, or at tlast with the later positions
    taken from the pixels last seen there. A line cut by a frame close leaves its partial
    group unwritten. The rows survive reset and start unknown.
    """

    def __init__(self):
        self.rows = np.full((6, LINE_COLUMNS), UNKNOWN, dtype=np.int16)
        self.held = np.full(GROUP, UNKNOWN, dtype=np.int16)

    def block(self, line):
        width = len(line)
        return np.vstack([self.rows[::-1, :width], np.asarray(line, dtype=np.int16)[None, :]])

    def store(self, line, ended):
        for start in range(0, len(line), GROUP):
            part = line[start:start + GROUP]
            self.held[:len(part)] = part
            if len(part) == GROUP or ended:
                columns = slice(start, start + GROUP)
                self.rows[1:, columns] = self.rows[:-1, columns]
                self.rows[0, columns] = self.held


class Frame:
    def __init__(self, config, number):
        self.config = config
        self.number = number
        self.lines = 0
        self.results = []


class Scan:
    def __init__(self, frame, bank, counts, edges, time, leftover):
        self.frame = frame
        self.bank = bank
        self.counts = counts
        self.total = int(counts.sum())
        self.edges = edges
        self.time = time
        self.leftover = leftover


class Dismon:
    """The block fed one accepted input beat at a time.

    cycles_per_beat is the slot length G. With paced set, beats are taken to be accepted
    back to back, one every G cycles, which fixes when a histogram scan is cut short.
    """

    def __init__(self, cycles_per_beat=4, paced=False):
        self.cycles_per_beat = cycles_per_beat
        self.paced = paced
        self.eyes = (LineBuffer(), LineBuffer())
        self.frame_width = None
        self.last_scan = None
        self.reset()

    def reset(self):
        self.pending = RESET_CONFIG
        self.packet = []
        self.frame = None
        self.frame_number = 0
        self.disp = []
        self.rpt = []
        self.left = []
        self.right = []
        self.beat = 0
        self.previous_width = None
        self.previous_map = False
        self.open_bank = 0
        self.banks = [np.zeros(512, dtype=np.int64), np.zeros(512, dtype=np.int64)]
        self.scan = None

        # Lines whose scan was cut short, and lines whose histogram held counts that such
        # a scan left behind, as their report index and the near and far percentiles of
        # their own words.
        self.cut_short = []
        self.leftover = []

    def push(self, tdata, tuser, tlast):
        beat = self.beat
        self.beat += 1
        if tuser & 2:
            self.close_frame(beat, config_beat=True)
            self.packet.append(tdata & 0xFFFF)
            if len(self.packet) == 4:
                word = sum(part << 16 * i for i, part in enumerate(self.packet))
                self.pending = Config.unpack(word)
                self.packet = []
            return

        # any pixel beat drops a partial packet
        self.packet = []
        if tuser & 1:
            self.close_frame(beat)
            self.frame = Frame(self.pending, self.frame_number)
        if self.frame is None:
            return

        self.left.append(tdata & 0xFF)
        self.right.append((tdata >> 8) & 0xFF)
        if tlast:
            self.end_line(self.line_time(beat), ended=True)
        elif len(self.left) == LINE_COLUMNS:
            # The column count wraps and the next pixel starts a line. A map line then
            # gives no tlast word and the block loses its count of map lines.
            if self.frame.lines >= 6:
                raise StreamError("a map line of more than 2048 pixels")
            self.end_line(self.line_time(beat), ended=False)

    def line_time(self, beat, config_beat=False):
        """Earliest and latest cycle at which a line whose last pixel is this beat ends at the
        histogram, counted from the first beat. The slot that ends a line cut by a
        configuration beat is a pad, which starts a cycle or two later."""
        low = self.cycles_per_beat * beat
        late = 2 if config_beat else 0
        return low, low + late

    def end_line(self, time, ended):
        frame = self.frame
        left = np.array(self.left, dtype=np.uint8)
        right = np.array(self.right, dtype=np.uint8)
        self.left = []
        self.right = []
        width = len(left)
        index = frame.lines
        frame.lines += 1
        is_map = index >= 6

        if self.previous_map and (width < NEIGHBOUR_WIDTH or (index == 0 and width < FIRST_LINE_WIDTH)):
            raise StreamError(f"a line of {width} pixels right after a map line")
        if index == 0 and ended:
            self.frame_width = width

        if is_map:
            if self.previous_width < NEIGHBOUR_WIDTH:
                raise StreamError(f"a map line right after a line of {self.previous_width} pixels")
            blocks = [eye.block(line) for eye, line in zip(self.eyes, (left, right))]
            if any(np.any(block == UNKNOWN) for block in blocks):
                raise StreamError("a map line over line buffer columns that no line has written")
            words, disparity, valid = map_line(blocks[0], blocks[1], frame.config.uniqueness)
            number = index - 6
            for x, word in enumerate(words):
                self.disp.append((int(word), int(number == 0 and x == 0), int(x == width - 1)))
            self.settle(time)
            self.start_scan(frame, disparity, valid, time)

        for eye, line in zip(self.eyes, (left, right)):
            eye.store(line, ended)
        self.previous_width = width
        self.previous_map = is_map

    def start_scan(self, frame, disparity, valid, time):
        bank = self.open_bank
        leftover = bool(self.banks[bank].any())
        counts = np.bincount(disparity[valid] + 256, minlength=512)
        self.banks[bank] += counts
        edges = edge_count(disparity, valid, frame.config, self.frame_width)
        self.scan = Scan(frame, bank, counts, edges, time, leftover)
        self.open_bank ^= 1

    def settle(self, time):
        """Report the map line whose scan is running, once the next map line ends at time
        (None when no map line can end before the scan finishes)."""
        scan = self.scan
        if scan is None:
            return
        self.scan = None
        counts = self.banks[scan.bank]
        filled = counts.reshape(BIN_PAIRS, 2).sum(axis=1) != 0
        cleared, finish = scan_timing(filled)

        finished = True
        if time is not None:
            low = time[0] - scan.time[1]
            high = time[1] - scan.time[0] if self.paced else None
            if low < finish:
                if high is None or high >= finish:
                    raise StreamError("a map line ends too close to the end of the scan before it")
                early = {a for a, cycle in cleared.items() if cycle <= low}
                late = {a for a, cycle in cleared.items() if cycle <= high}
                if early != late:
                    raise StreamError("a map line ends while the scan before it clears a bin pair")
                finished = False

        config = scan.frame.config
        own = percentiles(scan.counts, scan.total, config)
        if scan.leftover:
            self.leftover.append((len(self.rpt), own))
        if finished:
            near, far = percentiles(counts, scan.total, config)
            self.last_scan = (scan.total == 0, near, far, scan.total)
            counts[:] = 0
        else:
            if self.last_scan is None:
                raise StreamError("a cut-short scan repeats a scan from before the first reset")
            for address in early:
                counts[2 * address:2 * address + 2] = 0
            self.cut_short.append((len(self.rpt), own))
        empty, near, far, total = self.last_scan
        result = tested(empty, near, far, total, scan.edges, config)
        number = len(scan.frame.results)
        scan.frame.results.append(result)
        self.rpt.append((line_report(number, result, scan.frame.number), 0))

    def close_frame(self, beat, config_beat=False):
        frame = self.frame
        if frame is None:
            return
        if self.left:
            self.end_line(self.line_time(beat - 1, config_beat), ended=False)
        self.settle(None)
        self.rpt.append((frame_report(frame.results, frame.number), 1))
        self.frame_number += 1
        self.frame = None


def run(beats, cycles_per_beat=4, paced=False):
    """Disparity words (tdata, tuser, tlast) and reports (tdata, tlast) of a beat list."""
    block = Dismon(cycles_per_beat, paced)
    for tdata, tuser, tlast in beats:
        block.push(tdata, tuser, tlast)
    block.settle(None)
    return block.disp, block.rpt


# Hex words of the case files

def stim_word(tdata, tuser, tlast):
    return (tlast & 1) << 18 | (tuser & 3) << 16 | (tdata & 0xFFFF)


def disp_word(tdata, tuser, tlast):
    return (tlast & 1) << 17 | (tuser & 1) << 16 | (tdata & 0xFFFF)


def rpt_word(tdata, tlast):
    return (tlast & 1) << 64 | (tdata & ((1 << 64) - 1))
