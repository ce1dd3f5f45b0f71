# Reference model of the dismon disparity and report streams

from dataclasses import dataclass

import numpy as np

CANDIDATES = 128
ZERO_CANDIDATE = 64
OUT_OF_RANGE = 63
BORDER_WORD = 0xFC00
MIN_WIDTH = 128
MAX_WIDTH = 1920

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


def line_result(disparity, valid, config, frame_width):
    count = int(valid.sum())
    column = np.arange(len(disparity))
    zone = (column < config.edge_width) | (column >= frame_width - config.edge_width)
    edge_count = int((valid & (disparity < 0) & zone).sum())
    if count == 0:
        return LineResult(True, edge_count != 0, False, False, 0, 0, 0, edge_count)
    histogram = np.bincount(disparity[valid] + 256, minlength=512)
    histogram_sum = np.cumsum(histogram)
    near = percentile(histogram_sum, count, config.p_near)
    far = percentile(histogram_sum, count, config.p_far)
    return LineResult(
        empty=False,
        edge=edge_count != 0,
        divergence=far > config.divergence_limit,
        budget=far - near > config.parallax_limit,
        near=near,
        far=far,
        count=count,
        edge_count=edge_count,
    )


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

class StreamError(ValueError):
    """The stimulus left the legal stream, where the block's outputs are unspecified."""


class Frame:
    def __init__(self, config):
        self.config = config
        self.width = None
        self.left_rows = []
        self.right_rows = []
        self.lines = 0
        self.left = []
        self.right = []
        self.results = []


class Dismon:
    """The block between two resets, fed one accepted input beat at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = RESET_CONFIG
        self.packet = []
        self.frame = None
        self.frame_number = 0
        self.disp = []
        self.rpt = []

    def push(self, tdata, tuser, tlast):
        if tuser & 2:
            self.close_frame()
            self.packet.append(tdata & 0xFFFF)
            if len(self.packet) == 4:
                word = sum(beat << 16 * i for i, beat in enumerate(self.packet))
                self.pending = Config.unpack(word)
                self.packet = []
            return

        # any pixel beat drops a partial packet
        self.packet = []
        if tuser & 1:
            self.close_frame()
            self.frame = Frame(self.pending)
        if self.frame is None:
            return

        frame = self.frame
        frame.left.append(tdata & 0xFF)
        frame.right.append((tdata >> 8) & 0xFF)
        if tlast:
            self.end_line()

    def end_line(self):
        frame = self.frame
        left = np.array(frame.left, dtype=np.uint8)
        right = np.array(frame.right, dtype=np.uint8)
        frame.left = []
        frame.right = []
        width = len(left)
        if frame.width is None:
            frame.width = width
        if (width != frame.width or not MIN_WIDTH <= width <= MAX_WIDTH):
            raise StreamError(f"line of {width} pixels in a frame of width {frame.width}")

        frame.left_rows = (frame.left_rows + [left])[-7:]
        frame.right_rows = (frame.right_rows + [right])[-7:]
        frame.lines += 1
        if frame.lines < 7:
            return

        number = frame.lines - 7
        words, disparity, valid = map_line(frame.left_rows, frame.right_rows, frame.config.uniqueness)
        for x, word in enumerate(words):
            self.disp.append((int(word), int(number == 0 and x == 0), int(x == width - 1)))
        result = line_result(disparity, valid, frame.config, frame.width)
        frame.results.append(result)
        self.rpt.append((line_report(number, result, self.frame_number), 0))

    def close_frame(self):
        frame = self.frame
        if frame is None:
            return
        if frame.left:
            raise StreamError("frame closed inside a line")
        self.rpt.append((frame_report(frame.results, self.frame_number), 1))
        self.frame_number += 1
        self.frame = None


def run(beats):
    """Disparity words (tdata, tuser, tlast) and reports (tdata, tlast) of a beat list."""
    block = Dismon()
    for tdata, tuser, tlast in beats:
        block.push(tdata, tuser, tlast)
    return block.disp, block.rpt


# Hex words of the case files

def stim_word(tdata, tuser, tlast):
    return (tlast & 1) << 18 | (tuser & 3) << 16 | (tdata & 0xFFFF)


def disp_word(tdata, tuser, tlast):
    return (tlast & 1) << 17 | (tuser & 1) << 16 | (tdata & 0xFFFF)


def rpt_word(tdata, tlast):
    return (tlast & 1) << 64 | (tdata & ((1 << 64) - 1))
