"""Synthetic structured-light scene and calibration tables for the model and the bench cases."""

from dataclasses import dataclass

import numpy as np

import tce_model as tce

# camera, lengths in micrometres
FOCAL = 6000.0
CENTRE = 2560.0
RAY_SCALE = 1 << 18
NORMAL_SCALE = 1 << 17
WIDE_RAY_LIMIT = (1 << 20) - 1

# projector
BASELINE = 100_000.0
STANDOFF = 300_000.0
PROJECTOR_COLUMNS = 2048
PROJECTOR_ROLL = 0.004
OVERFILL = 1.03
LINE_HALF_WIDTH = 0.7

# lighting
GAIN = 3000.0
AMBIENT = 150.0
NOISE = 2.0


def camera_rays(columns, rows):
    """Ray directions with dz = 1 for every (row, column) pair, shape (rows, columns, 3)."""
    columns = np.asarray(columns, dtype=np.float64)
    rows = np.asarray(rows, dtype=np.float64)
    rx = np.broadcast_to((columns[None, :] - CENTRE) / FOCAL, (len(rows), len(columns)))
    ry = np.broadcast_to((rows[:, None] - CENTRE) / FOCAL, (len(rows), len(columns)))
    return np.stack([rx, ry, np.ones_like(rx)], axis=-1)


def gray(value):
    return value ^ (value >> 1)


class Projector:
    """Pinhole projector on the x axis, turned to centre the camera's field at the standoff."""

    def __init__(self):
        self.centre = np.array([BASELINE, 0.0, 0.0])

        # Aim at the middle of the camera's field at the standoff and overfill it slightly,
        # so that every camera column is lit on a surface near the standoff.
        left = (-0.5 - CENTRE) / FOCAL * STANDOFF
        right = (tce.COLUMNS - 0.5 - CENTRE) / FOCAL * STANDOFF
        angle_left = np.arctan2(left - BASELINE, STANDOFF)
        angle_right = np.arctan2(right - BASELINE, STANDOFF)
        axis = 0.5 * (angle_left + angle_right)
        half = 0.5 * (angle_right - angle_left)
        self.principal = PROJECTOR_COLUMNS / 2
        self.focal = self.principal / (np.tan(half) * OVERFILL)

        ex = np.array([np.cos(axis), 0.0, -np.sin(axis)])
        ey = np.array([0.0, 1.0, 0.0])
        self.ez = np.array([np.sin(axis), 0.0, np.cos(axis)])
        self.ex = np.cos(PROJECTOR_ROLL) * ex + np.sin(PROJECTOR_ROLL) * ey
        self.ey = -np.sin(PROJECTOR_ROLL) * ex + np.cos(PROJECTOR_ROLL) * ey

    def column(self, points):
        offset = points - self.centre
        return self.principal + self.focal * (offset @ self.ex) / (offset @ self.ez)

    def plane(self, u):
        """Unit normal and offset of the light plane through projector column u, normal with nz >= 0."""
        direction = (u - self.principal) * self.ex + self.focal * self.ez
        normal = np.cross(direction, self.ey)
        normal /= np.linalg.norm(normal)
        if normal[2] < 0:
            normal = -normal
        return normal, float(normal @ self.centre)


PROJECTOR = Projector()


def grid_table():
    """Ray grid nodes (784, 3) as dx, dy, dz in units of 2^-18."""
    nodes = np.zeros((tce.GRID_NODES * tce.GRID_NODES, 3), dtype=np.int64)
    for j in range(tce.GRID_NODES):
        for i in range(tce.GRID_NODES):
            x = tce.GRID_STEP * i
            y = tce.GRID_STEP * j
            direction = np.array([(x - CENTRE) / FOCAL, (y - CENTRE) / FOCAL, 1.0])
            nodes[tce.GRID_NODES * j + i] = np.rint(direction * RAY_SCALE).astype(np.int64)
    return nodes


def wide_grid_table():
    """Ray grid (784, 3) of a fisheye lens, with dx and dy reaching both ends of their fields at the edges."""
    half = tce.GRID_STEP * (tce.GRID_NODES - 1) / 2
    steps = (tce.GRID_STEP * np.arange(tce.GRID_NODES) - half) / half
    v, u = np.meshgrid(steps, steps, indexing="ij")
    directions = np.stack([u, v, 1.0 - (u * u + v * v) / 4], axis=-1).reshape(-1, 3)
    return np.rint(directions * WIDE_RAY_LIMIT).astype(np.int64)


def plane_table():
    """Planes (2048, 4) as nx, ny, nz in units of 2^-17 and w in micrometres."""
    planes = np.zeros((tce.PLANES, 4), dtype=np.int64)
    for line in range(tce.PLANES):
        normal, _ = PROJECTOR.plane(line + 0.5)
        quantised = np.rint(normal * NORMAL_SCALE).astype(np.int64)

        # Take the offset from the stored normal, so that the stored plane still holds the projector centre.
        offset = int(np.rint(quantised @ PROJECTOR.centre / NORMAL_SCALE))
        planes[line] = [*quantised, offset]
    return planes


# surfaces

@dataclass
class TiltedPlane:
    depth: float = STANDOFF
    slope_x: float = 0.04
    slope_y: float = 0.04
    albedo_mean: float = 0.75
    albedo_swing: float = 0.15

    def depth_along(self, rays):
        return self.depth / (1.0 - self.slope_x * rays[..., 0] - self.slope_y * rays[..., 1])

    def albedo(self, points):
        wave = np.sin(points[..., 0] / 6_000.0) * np.cos(points[..., 1] / 4_000.0)
        return self.albedo_mean + self.albedo_swing * wave

    def intersect(self, rays):
        """Surface points, albedo and shading along rays with dz = 1."""
        points = rays * self.depth_along(rays)[..., None]
        return points, self.albedo(points), np.ones(points.shape[:-1])


@dataclass
class BallOnPlane:
    """A bright ball in front of a dark tilted backdrop."""

    centre: tuple
    radius: float
    ball_albedo: float = 0.9
    backdrop: TiltedPlane = None

    def intersect(self, rays):
        points, albedo, shade = self.backdrop.intersect(rays)
        centre = np.asarray(self.centre)
        along = rays @ centre
        length2 = (rays * rays).sum(axis=-1)
        discriminant = along * along - length2 * (centre @ centre - self.radius ** 2)
        hit = discriminant > 0
        depth = (along - np.sqrt(np.where(hit, discriminant, 0.0))) / length2
        ball = rays * depth[..., None]

        normal = (ball - centre) / self.radius
        to_projector = PROJECTOR.centre - ball
        to_projector /= np.linalg.norm(to_projector, axis=-1, keepdims=True)
        ball_shade = np.clip((normal * to_projector).sum(axis=-1), 0.0, 1.0)

        points = np.where(hit[..., None], ball, points)
        albedo = np.where(hit, self.ball_albedo, albedo)
        shade = np.where(hit, ball_shade, shade)
        return points, albedo, shade


def ball_scene(rows, radius=7_000.0, shift=10_000.0):
    """Ball centred on the middle of the given image rows, on a backdrop too dark to be valid."""
    depth = STANDOFF - 10_000.0
    middle = (np.mean(rows) - CENTRE) / FOCAL * depth
    backdrop = TiltedPlane(depth=STANDOFF + 20_000.0, slope_x=0.0, slope_y=0.05, albedo_mean=0.08, albedo_swing=0.02)
    return BallOnPlane(centre=(shift, middle, depth), radius=radius, backdrop=backdrop)


# frames

@dataclass
class Lighting:
    gain: float = GAIN
    ambient: float = AMBIENT
    noise: float = NOISE


@dataclass
class Truth:
    rows: np.ndarray
    u: np.ndarray
    lit: np.ndarray
    points: np.ndarray
    white: np.ndarray
    black: np.ndarray


def line_profile(u, k):
    """Line frame k's intensity, 0 to 1, from the projector column u."""
    nearest = np.clip(np.rint((u - k - 0.5) / 4.0), 0, tce.PLANES // 4 - 1)
    distance = u - (4.0 * nearest + k + 0.5)
    return np.clip(1.0 - (distance / LINE_HALF_WIDTH) ** 2, 0.0, 1.0)


def render_stripe(surface, first_row, lighting=Lighting(), rng=None):
    """Fifteen frames (15, ROWS, COLUMNS) of one stripe, and the scene's truth for it."""
    rows = first_row + np.arange(tce.ROWS)
    rays = camera_rays(np.arange(tce.COLUMNS), rows)
    points, albedo, shade = surface.intersect(rays)
    u = PROJECTOR.column(points)
    lit = (u >= 0) & (u < PROJECTOR_COLUMNS)

    black = np.full(u.shape, lighting.ambient)
    white = black + np.where(lit, lighting.gain * albedo * shade, 0.0)

    frames = np.zeros((tce.FRAMES,) + u.shape)
    frames[0] = white
    frames[1] = black

    code = gray(np.clip(np.floor(u / 4.0), 0, tce.PLANES // 4 - 1).astype(np.int64))
    for g in range(tce.GRAY_FRAMES):
        bit = ((code >> (8 - g)) & 1).astype(bool) & lit
        frames[tce.FRAME_GRAY_FIRST + g] = np.where(bit, white, black)

    for k in range(tce.LINE_FRAMES):
        profile = np.where(lit, line_profile(u, k), 0.0)
        frames[tce.FRAME_LINE_FIRST + k] = black + (white - black) * profile

    if rng is not None and lighting.noise > 0:
        frames = frames + rng.normal(0.0, lighting.noise, frames.shape)
    pixels = np.clip(np.rint(frames), 0, 4095).astype(np.int32)
    return pixels, Truth(rows, u, lit, points, white, black)


def surface_point(surface, column, row):
    """Where the camera ray through the (subpixel) image point meets the surface."""
    rays = np.stack([(np.asarray(column, dtype=np.float64) - CENTRE) / FOCAL,
                     (np.asarray(row, dtype=np.float64) - CENTRE) / FOCAL,
                     np.ones(np.shape(column))], axis=-1)
    points, _, _ = surface.intersect(rays)
    return points
