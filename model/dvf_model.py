"""Bit-exact reference model of the Lishui-DVF slice, event by event."""

import math
from dataclasses import dataclass, field

# FORMATS
RHO_MAX = 16383            # radius cap, mm
KAPPA_MIN = 256            # |curvature field| below this saturates the radius
COORD_MAX = 4095           # vertex coordinate range, mm
SCORE_MAX = 4095
MULT_MAX = 63

SINE_TABLE = [round(math.sin(i * math.pi / 256) * 65536) for i in range(129)]


def sat(value, bits, signed=True):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_div(numerator, denominator):
    """Quotient rounded to nearest, ties away from zero."""
    assert denominator > 0
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return quotient if numerator >= 0 else -quotient


def round_sqrt(value):
    """Square root rounded to nearest (an integer radicand has no tie)."""
    root = math.isqrt(value)
    if value - root * root > root:
        root += 1
    return root


def norm_shift(value, bits, even=False):
    shift = max(0, abs(value).bit_length() - bits)
    if even and shift & 1:
        shift += 1
    return shift


# TRACK CONDITIONER

def sine_quarter(angle):
    index, fraction = angle >> 3, angle & 7
    if fraction == 0:
        return SINE_TABLE[index]
    return SINE_TABLE[index] + (((SINE_TABLE[index + 1] - SINE_TABLE[index]) * fraction) >> 3)


def sine_cosine(phi):
    quadrant, angle = phi >> 10, phi & 1023
    s0 = sine_quarter(angle)
    c0 = sine_quarter(1024 - angle)
    return [(s0, c0), (c0, -s0), (-s0, -c0), (-c0, s0)][quadrant]


@dataclass
class Track:
    kappa: int
    phi: int
    d0: int
    z0: int
    tan_lambda: int
    quality: int

    @staticmethod
    def unpack(word):
        return Track(kappa=to_signed(word >> 56, 16),
                     phi=(word >> 44) & 0xFFF,
                     d0=to_signed(word >> 32, 12),
                     z0=to_signed(word >> 20, 12),
                     tan_lambda=to_signed(word >> 4, 16),
                     quality=word & 0xF)

    def pack(self):
        return ((self.kappa & 0xFFFF) << 56 | (self.phi & 0xFFF) << 44 | (self.d0 & 0xFFF) << 32
                | (self.z0 & 0xFFF) << 20 | (self.tan_lambda & 0xFFFF) << 4 | (self.quality & 0xF))


@dataclass
class Circle:
    xc: int
    yc: int
    radius: int
    quality: int
    z0: int
    slope_x: int
    slope_y: int

    def circle_word(self):
        return (self.xc & 0xFFFF) << 48 | (self.yc & 0xFFFF) << 32 | (self.radius & 0x3FFF) << 18 | (self.quality & 0xF) << 14

    def z_word(self):
        return (self.z0 & 0xFFF) << 22 | (self.slope_x & 0x7FF) << 11 | (self.slope_y & 0x7FF)

    @staticmethod
    def unpack(circle_word, z_word):
        return Circle(xc=to_signed(circle_word >> 48, 16), yc=to_signed(circle_word >> 32, 16),
                      radius=(circle_word >> 18) & 0x3FFF, quality=(circle_word >> 14) & 0xF,
                      z0=to_signed(z_word >> 22, 12), slope_x=to_signed(z_word >> 11, 11),
                      slope_y=to_signed(z_word, 11))


def radius_of(kappa):
    if abs(kappa) < KAPPA_MIN:
        rho = RHO_MAX
    else:
        rho = min(round_div(1 << 22, abs(kappa)), RHO_MAX)
    return -rho if kappa < 0 else rho


def condition(track):
    rho = radius_of(track.kappa)
    sine, cosine = sine_cosine(track.phi)
    arm = track.d0 + rho
    return Circle(xc=sat((-arm * sine) >> 16, 16),
                  yc=sat((arm * cosine) >> 16, 16),
                  radius=abs(rho),
                  quality=track.quality,
                  z0=track.z0,
                  slope_x=sat((track.tan_lambda * cosine) >> 20, 11),
                  slope_y=sat((track.tan_lambda * sine) >> 20, 11))


# INTERSECTION LANE

@dataclass
class Config:
    z_window: int = 20         # half-mm
    r_min: int = 2             # mm
    r_max: int = 100           # mm
    weight_quality: int = 16
    weight_z: int = 4
    score_min: int = 0
    merge_xy: int = 3          # mm
    merge_z: int = 6           # half-mm


@dataclass
class Candidate:
    x: int
    y: int
    z: int
    score: int


def intersect(c1, c2):
    """Both solutions of two circles, in mm, or None when they do not meet."""
    dx = c2.xc - c1.xc
    dy = c2.yc - c1.yc
    s = c1.radius - c2.radius
    t = c1.radius + c2.radius
    mx = c1.xc + c2.xc
    my = c1.yc + c2.yc

    d2 = dx * dx + dy * dy
    st = s * t
    k1 = t * t - d2
    k2 = d2 - s * s
    if d2 == 0 or k1 < 0 or k2 < 0:
        return None

    n = norm_shift(max(d2, abs(st)), 23)
    d2n = d2 >> n
    stn = st >> n
    a = norm_shift(k1, 24, even=True)
    b = norm_shift(k2, 24, even=True)
    k1n = k1 >> a
    k2n = k2 >> b

    root = round_sqrt(k1n * k2n)
    ex = round_div(stn * dx * 8, d2n)
    ey = round_div(stn * dy * 8, d2n)
    shift = (a + b) // 2 - n
    up, down = max(0, shift), max(0, -shift)
    hx = round_div((-dy * root * 8) << up, d2n << down)
    hy = round_div((dx * root * 8) << up, d2n << down)

    return [((mx * 8 + ex + hx) >> 4, (my * 8 + ey + hy) >> 4),
            ((mx * 8 + ex - hx) >> 4, (my * 8 + ey - hy) >> 4)]


def z_at(circle, x, y):
    return circle.z0 + ((circle.slope_x * x + circle.slope_y * y) >> 7)


def score_solution(c1, c2, x, y, cfg):
    if abs(x) > COORD_MAX or abs(y) > COORD_MAX:
        return None
    r2 = sat(x * x + y * y, 24, signed=False)
    if r2 < cfg.r_min * cfg.r_min or r2 > cfg.r_max * cfg.r_max:
        return None
    z1 = z_at(c1, x, y)
    z2 = z_at(c2, x, y)
    dz = abs(z1 - z2)
    if dz > cfg.z_window:
        return None
    score = max(0, min(SCORE_MAX, cfg.weight_quality * (c1.quality + c2.quality) - cfg.weight_z * dz))
    if score < cfg.score_min:
        return None
    return Candidate(x=x, y=y, z=sat((z1 + z2) >> 1, 13), score=score)


def lane_pair(c1, c2, cfg):
    """The lane's result for its own track c1 and the partner c2."""
    solutions = intersect(c1, c2)
    if solutions is None:
        return None
    best = None
    for x, y in solutions:
        cand = score_solution(c1, c2, x, y, cfg)
        if cand is not None and (best is None or cand.score > best.score):
            best = cand
    return best


# MERGE AND SORT

@dataclass
class Vertex:
    x: int
    y: int
    z: int
    score: int
    peak: int
    mult: int


def matches(entry, cand, cfg):
    return (abs(cand.x - entry.x) <= cfg.merge_xy and abs(cand.y - entry.y) <= cfg.merge_xy
            and abs(cand.z - entry.z) <= cfg.merge_z)


def fold(table, cand, cfg):
    for entry in table:
        if entry is not None and matches(entry, cand, cfg):
            entry.score = min(SCORE_MAX, entry.score + cand.score)
            entry.mult = min(MULT_MAX, entry.mult + 1)
            if cand.score > entry.peak:
                entry.x, entry.y, entry.z, entry.peak = cand.x, cand.y, cand.z, cand.score
            return
    fresh = Vertex(cand.x, cand.y, cand.z, cand.score, cand.score, 1)
    for index, entry in enumerate(table):
        if entry is None:
            table[index] = fresh
            return
    lowest = min(range(len(table)), key=lambda i: (table[i].score, i))
    if cand.score > table[lowest].score:
        table[lowest] = fresh


def emission_order(table):
    live = [(i, e) for i, e in enumerate(table) if e is not None]
    live.sort(key=lambda item: (-item[1].score, item[0]))
    return [e for _, e in live]


# VERTEX RECORD

@dataclass
class Record:
    x: int = 0
    y: int = 0
    z: int = 0
    score: int = 0
    mult: int = 0
    event: int = 0
    restart: bool = False
    overflow: bool = False
    empty: bool = False
    last: bool = False

    def word(self):
        return ((self.x & 0x1FFF) << 51 | (self.y & 0x1FFF) << 38 | (self.z & 0x1FFF) << 25
                | (self.score & 0xFFF) << 13 | (self.mult & 0x3F) << 7 | (self.event & 0xF) << 3
                | int(self.restart) << 2 | int(self.overflow) << 1 | int(self.empty))


# EVENT

def event_limit(lanes):
    """Largest N whose pair stream fits in 351 cycles."""
    return max(n for n in range(1, 64) if stream_cycles(n, lanes) <= 351)


def stream_cycles(n, lanes):
    if n == 0:
        return 1
    return sum(n - g * lanes for g in range((n + lanes - 1) // lanes))


def pair_order(n, lanes):
    """(own, partner) index pairs in fold order: group, partner index, lane."""
    for g in range((n + lanes - 1) // lanes):
        for j in range(g * lanes, n):
            for k in range(lanes):
                own = g * lanes + k
                if own < n and j > own:
                    yield own, j


def run_event(track_words, cfg, lanes, event_number=0, restart=False):
    """Records of one event, given its accepted track words (trk_last on the final word)."""
    limit = event_limit(lanes)
    circles = []
    overflow = False
    for word in track_words:
        track = Track.unpack(word)
        if track.quality == 0:
            continue
        if len(circles) == limit:
            overflow = True
            continue
        circles.append(condition(track))

    table = [None] * 16
    for own, partner in pair_order(len(circles), lanes):
        cand = lane_pair(circles[own], circles[partner], cfg)
        if cand is not None:
            fold(table, cand, cfg)

    vertices = emission_order(table)
    if not vertices:
        records = [Record(empty=True)]
    else:
        records = [Record(x=v.x, y=v.y, z=v.z, score=v.score, mult=v.mult) for v in vertices]
    for record in records:
        record.event = event_number & 0xF
    records[0].restart = restart
    records[-1].overflow = overflow
    records[-1].last = True
    return records
