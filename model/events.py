"""Generated events: displaced vertices with tracks through them, packed as track words."""

import math
import random

from dvf_model import Track

FIELD_T = 3.8


def track_through(rng, vx, vy, vz, pt_min=2.0, pt_max=50.0):
    pt = rng.uniform(pt_min, pt_max)
    radius = pt / (0.3 * FIELD_T) * 1000.0
    rho = rng.choice((-1.0, 1.0)) * radius
    phi = rng.uniform(0.0, 2.0 * math.pi)
    tan_lambda = rng.uniform(-2.0, 2.0)
    cx = vx - rho * math.sin(phi)
    cy = vy + rho * math.cos(phi)
    d0 = (math.hypot(cx, cy) - radius) * (1.0 if rho > 0 else -1.0)
    nx, ny = cx / (d0 + rho), cy / (d0 + rho)
    phi0 = math.atan2(-nx, ny) % (2.0 * math.pi)
    arc = vx * math.cos(phi0) + vy * math.sin(phi0)
    z0 = vz - arc * tan_lambda
    return Track(kappa=max(-32768, min(32767, round(2 ** 22 / rho))),
                 phi=round(phi0 / (2.0 * math.pi) * 4096) % 4096,
                 d0=max(-2048, min(2047, round(d0))),
                 z0=max(-2048, min(2047, round(2.0 * z0))),
                 tan_lambda=max(-32768, min(32767, round(tan_lambda * 4096))),
                 quality=rng.randint(1, 15))


def make_event(rng, vertices, tracks_per_vertex, noise=0, r_max=80.0):
    """Track words and the true vertex positions (x, y in mm, z in mm)."""
    truth = []
    tracks = []
    for _ in range(vertices):
        r = rng.uniform(2.0, r_max)
        a = rng.uniform(0.0, 2.0 * math.pi)
        position = (r * math.cos(a), r * math.sin(a), rng.uniform(-150.0, 150.0))
        truth.append(position)
        tracks += [track_through(rng, *position) for _ in range(tracks_per_vertex)]
    for _ in range(noise):
        tracks.append(track_through(rng, rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(-150.0, 150.0)))
    rng.shuffle(tracks)
    return [t.pack() for t in tracks], truth
