"""Accuracy of the reference model: fixed point against floating point, and vertices against generated truth."""

import math
import random
import sys

import dvf_model as model
import events

PAIRS = 20000
EVENTS = 400
ARITHMETIC_LIMIT_MM = 2.0
TRANSVERSE_LIMIT_MM = 3.0
Z_LIMIT_MM = 4.0
FOUND_SHARE = 0.90


def float_intersection(c1, c2):
    dx, dy = c2.xc - c1.xc, c2.yc - c1.yc
    d = math.hypot(dx, dy)
    if d == 0 or d > c1.radius + c2.radius or d < abs(c1.radius - c2.radius):
        return None
    a = (c1.radius ** 2 - c2.radius ** 2 + d * d) / (2 * d)
    h = math.sqrt(max(0.0, c1.radius ** 2 - a * a))
    mx, my = c1.xc + a * dx / d, c1.yc + a * dy / d
    return [(mx - h * dy / d, my + h * dx / d), (mx + h * dy / d, my - h * dx / d)]


def arithmetic_error(rng):
    worst = 0.0
    met = 0
    for _ in range(PAIRS):
        r, angle = rng.uniform(0, 150), rng.uniform(0, 2 * math.pi)
        x, y, z = r * math.cos(angle), r * math.sin(angle), rng.uniform(-100, 100)
        c1 = model.condition(events.track_through(rng, x, y, z))
        c2 = model.condition(events.track_through(rng, x, y, z))
        fixed = model.intersect(c1, c2)
        exact = float_intersection(c1, c2)
        if (fixed is None) != (exact is None):
            if exact is not None and abs(math.hypot(c2.xc - c1.xc, c2.yc - c1.yc) - (c1.radius + c2.radius)) > 1e-6:
                return None, met
            continue
        if fixed is None:
            continue
        met += 1
        for fx, fy in fixed:
            worst = max(worst, min(math.hypot(fx - ex, fy - ey) for ex, ey in exact))
    return worst, met


def truth_agreement(rng):
    cfg = model.Config(r_max=120, z_window=20)
    found = 0
    for _ in range(EVENTS):
        words, truth = events.make_event(rng, 1, 6, noise=0)
        (tx, ty, tz), = truth
        records = model.run_event(words, cfg, 2)
        best = records[0]
        if best.empty:
            continue
        if math.hypot(best.x - tx, best.y - ty) <= TRANSVERSE_LIMIT_MM and abs(best.z / 2 - tz) <= Z_LIMIT_MM:
            found += 1
    return found / EVENTS


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    worst, met = arithmetic_error(rng)
    if worst is None:
        print(f"FAIL: the fixed-point lane and the exact intersection disagree on whether circles meet")
        return 1
    share = truth_agreement(rng)
    print(f"pairs that meet: {met} of {PAIRS}")
    print(f"largest fixed-point error against the exact intersection: {worst:.2f} mm (limit {ARITHMETIC_LIMIT_MM})")
    print(f"events whose best vertex is within {TRANSVERSE_LIMIT_MM} mm transverse and {Z_LIMIT_MM} mm in z "
          f"of the generated vertex: {share:.1%} (limit {FOUND_SHARE:.0%})")
    if worst > ARITHMETIC_LIMIT_MM or share < FOUND_SHARE:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
