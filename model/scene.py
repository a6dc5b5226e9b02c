"""Synthetic hyperspectral scenes for the PQR test cases."""

from pqr_model import S_MAX, STRIPES

MASK64 = (1 << 64) - 1


class SplitMix:
    """Small 64-bit generator. We avoid numpy and the random module so that
    every platform and library version gives the same scene."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def between(self, low, high):
        return low + self.next() % (high - low + 1)

    def noise(self, amplitude):
        """Roughly Gaussian, from the sum of four uniform values."""
        if amplitude == 0:
            return 0
        return sum(self.between(-amplitude, amplitude) for _ in range(4)) // 2


def interpolate(points, spacing, length):
    """Piecewise-linear curve through points placed every spacing steps."""
    curve = []
    for i in range(length):
        cell, offset = divmod(i, spacing)
        left, right = points[cell], points[cell + 1]
        curve.append(left + (right - left) * offset // spacing)
    return curve


def make_scene(columns, lines, bands, seed, endmembers=4, noise=60, activity=None,
               saturate=False, steps=False):
    """scene[y][x][z], 16-bit unsigned. activity[y] scales the noise of line y
    in percent. saturate adds patches at 0 and 65535, steps adds edges."""
    generator = SplitMix(seed)

    # endmember spectra
    band_spacing = 8
    spectra = []
    for _ in range(endmembers):
        level = generator.between(4000, 40000)
        points = []
        for _ in range(bands // band_spacing + 2):
            level = min(max(level + generator.between(-6000, 6000), 1000), 56000)
            points.append(level)
        spectra.append(interpolate(points, band_spacing, bands))

    # abundances on a coarse grid
    column_spacing, line_spacing = 16, 8
    grid_columns = columns // column_spacing + 2
    grid_lines = lines // line_spacing + 2
    grid = [[[generator.between(1, 255) for _ in range(endmembers)]
             for _ in range(grid_columns)] for _ in range(grid_lines)]

    scene = []
    for y in range(lines):
        gy, fy = divmod(y, line_spacing)
        amplitude = noise * (100 if activity is None else activity[y]) // 100
        line = []
        for x in range(columns):
            gx, fx = divmod(x, column_spacing)
            weights = []
            for e in range(endmembers):
                top = grid[gy][gx][e] * (column_spacing - fx) + grid[gy][gx + 1][e] * fx
                bottom = grid[gy + 1][gx][e] * (column_spacing - fx) + grid[gy + 1][gx + 1][e] * fx
                weights.append(top * (line_spacing - fy) + bottom * fy)
            total = sum(weights)
            pixel = []
            for z in range(bands):
                value = sum(w * spectrum[z] for w, spectrum in zip(weights, spectra)) // total
                pixel.append(value + generator.noise(amplitude))
            line.append(pixel)
        scene.append(line)

    if steps:
        add_steps(scene, columns, lines)
    if saturate:
        add_saturation(scene, columns, lines, bands, generator)
    for line in scene:
        for pixel in line:
            pixel[:] = [min(max(value, 0), S_MAX) for value in pixel]
    return scene


def gradient_scene(columns, lines, bands, seed, ns, noise=40):
    """scene[y][x][z], 16-bit unsigned: an offset and a slow gradient along
    x and y for each stripe and band, plus uniform noise within +-noise."""
    generator = SplitMix(seed)
    stripes = columns // ns
    planes = [[(generator.between(8000, 50000), generator.between(-24, 24), generator.between(-24, 24))
               for _ in range(bands)] for _ in range(stripes)]
    scene = []
    for y in range(lines):
        line = []
        for x in range(columns):
            s, column = divmod(x, ns)
            line.append([min(max(offset + column * slope_x + y * slope_y
                                 + generator.between(-noise, noise), 0), S_MAX)
                         for offset, slope_x, slope_y in planes[s]])
        scene.append(line)
    return scene


def add_steps(scene, columns, lines):
    # a bright bar, a dark bar and a brighter lower half
    for y in range(lines):
        for x in range(columns):
            pixel = scene[y][x]
            if columns // 3 <= x < columns // 3 + 3:
                pixel[:] = [value + 20000 for value in pixel]
            if 2 * columns // 3 <= x < 2 * columns // 3 + 2:
                pixel[:] = [value // 4 for value in pixel]
            if y >= lines // 2 and x % 7 < 3:
                pixel[:] = [value * 3 // 2 for value in pixel]


def add_saturation(scene, columns, lines, bands, generator):
    # Patches cross stripe borders and alternate with unsaturated pixels so
    # that predictions overshoot both ends of the range.
    for y in range(lines):
        for x in range(columns):
            pixel = scene[y][x]
            zone = (x // 3 + y) % 5
            if zone == 0:
                pixel[:] = [S_MAX] * bands
            elif zone == 2:
                pixel[:] = [0] * bands
            elif zone == 3 and generator.between(0, 3) == 0:
                pixel[:] = [S_MAX - generator.between(0, 40) if z % 2 else generator.between(0, 40)
                            for z in range(bands)]


def stream_order(scene, ns):
    """Frame samples in stream order: line, stripe column, band, stripe."""
    samples = []
    for line in scene:
        for x in range(ns):
            for z in range(len(line[0])):
                for s in range(STRIPES):
                    samples.append(line[s * ns + x][z])
    return samples
