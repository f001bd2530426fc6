# ==============================================================================
# spr_model.py: bit-exact processing model of spr
# ==============================================================================

from dataclasses import dataclass, field

LINEAR_MAX = 4095
CODE_MAX = 1023


def clamp(value, low, high):
    return min(max(value, low), high)


def round_shift(value, bits):
    """floor((value + 2^(bits-1)) / 2^bits), rounding half up."""
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ------------------------------------------------------------------------------
# Encoder segment table
# ------------------------------------------------------------------------------
# Segment starts B[0..SEGMENTS] and fraction widths w, by SEGMENTS.
ENCODE_BOUNDS = {
    16: (0, 2, 4, 8, 16, 32, 64, 128, 256, 384, 512, 768, 1024, 1536, 2048, 3072, 4096),
    8:  (0, 32, 64, 128, 256, 512, 1024, 2048, 4096),
}
ENCODE_WIDTHS = {
    16: (1, 1, 2, 3, 4, 5, 6, 7, 7, 7, 8, 8, 9, 9, 10, 10),
    8:  (5, 5, 6, 7, 8, 9, 10, 11),
}


def decode_fraction_bits(segments):
    return {16: 4, 8: 5}[segments]


def encode_segment(linear, segments):
    bounds = ENCODE_BOUNDS[segments]
    for index in range(segments):
        if linear < bounds[index + 1]:
            return index
    raise ValueError(f"linear value {linear} outside 0 to 4095")


# ------------------------------------------------------------------------------
# Gamma curves
# ------------------------------------------------------------------------------
def decode(code, knots, segments):
    fraction_bits = decode_fraction_bits(segments)
    segment = code >> fraction_bits
    fraction = code & ((1 << fraction_bits) - 1)
    step = knots[segment + 1] - knots[segment]
    return clamp(knots[segment] + round_shift(step * fraction, fraction_bits), 0, LINEAR_MAX)


def encode(linear, knots, segments):
    segment = encode_segment(linear, segments)
    width = ENCODE_WIDTHS[segments][segment]
    fraction = linear - ENCODE_BOUNDS[segments][segment]
    step = knots[segment + 1] - knots[segment]
    return clamp(knots[segment] + round_shift(step * fraction, width), 0, CODE_MAX)


# ------------------------------------------------------------------------------
# Reset settings
# ------------------------------------------------------------------------------
RESET_DECODE_KNOTS = {
    16: (0, 9, 43, 104, 196, 320, 477, 670, 899, 1165, 1469, 1811, 2193, 2616, 3079, 3584, 4130),
    8:  (0, 43, 196, 477, 899, 1469, 2193, 3079, 4130),
}
RESET_ENCODE_KNOTS = {
    16: (0, 32, 44, 60, 82, 113, 155, 212, 290, 349, 398, 478, 545, 655, 747, 898, 1023),
    8:  (0, 113, 155, 212, 290, 398, 545, 747, 1023),
}
RESET_AREA = (
    (1, 4, 1, 4, 12, 4, 1, 4, 1),
    (0, 4, 0, 6, 12, 6, 0, 4, 0),
)
RESET_SHARP = (
    (0, -4, 0, -4, 48, -4, 0, -4, 0),
    (0, -4, 0, -4, 48, -4, 0, -4, 0),
)
RESET_DETECT_THRESHOLD = 64
RESET_DETECT_GAIN = 16
RESET_EDGE_THRESHOLD = 1024


@dataclass
class Settings:
    segments: int = 16
    decode_knots: list = field(default_factory=list)
    encode_knots: list = field(default_factory=list)
    area: list = field(default_factory=list)
    sharp: list = field(default_factory=list)
    detect_threshold: int = RESET_DETECT_THRESHOLD
    detect_gain: int = RESET_DETECT_GAIN
    edge_threshold: int = RESET_EDGE_THRESHOLD
    phase: int = 0

    def copy(self):
        return Settings(
            segments=self.segments,
            decode_knots=list(self.decode_knots),
            encode_knots=list(self.encode_knots),
            area=[list(weights) for weights in self.area],
            sharp=[list(weights) for weights in self.sharp],
            detect_threshold=self.detect_threshold,
            detect_gain=self.detect_gain,
            edge_threshold=self.edge_threshold,
            phase=self.phase,
        )


def reset_settings(segments=16):
    return Settings(
        segments=segments,
        decode_knots=list(RESET_DECODE_KNOTS[segments]),
        encode_knots=list(RESET_ENCODE_KNOTS[segments]),
        area=[list(weights) for weights in RESET_AREA],
        sharp=[list(weights) for weights in RESET_SHARP],
    )


def ideal_decode_knots(segments):
    """D[k] = round(4095 (k 2^F / 255)^2.2), half up."""
    step = 1 << decode_fraction_bits(segments)
    return [int(4095 * (k * step / 255) ** 2.2 + 0.5) for k in range(segments + 1)]


def ideal_encode_knots(segments):
    """E[k] = round(1023 (B[k] / 4095)^(1/2.2)), half up."""
    return [int(1023 * (bound / 4095) ** (1 / 2.2) + 0.5) for bound in ENCODE_BOUNDS[segments]]


# ------------------------------------------------------------------------------
# Area filter and sharpening kernel
# ------------------------------------------------------------------------------
def weighted_sum(weights, values):
    total = sum(weight * value for weight, value in zip(weights, values))
    return clamp(round_shift(total, 5), 0, LINEAR_MAX)


def area_filter(weights, values):
    return weighted_sum(weights, values)


def sharpen_kernel(weights, values):
    return weighted_sum(weights, values)


# ------------------------------------------------------------------------------
# Gradient, blend and fringe clamp
# ------------------------------------------------------------------------------
def gradient(greens):
    return max(abs(greens[5] - greens[3]), abs(greens[7] - greens[1]))


def alpha(grad, detect_threshold, detect_gain):
    return min(255, (max(grad - detect_threshold, 0) * detect_gain) >> 4)


def blend(area, sharp, blend_alpha):
    return area + round_shift((sharp - area) * blend_alpha, 8)


def fringe_clamp(value, greens, grad, edge_threshold):
    if grad > edge_threshold:
        return clamp(value, min(greens), max(greens))
    return value


def red_or_blue(values, greens, row, settings):
    """Linear red-or-blue result of one site from its 3x3 window."""
    weight_set = row % 2
    area = area_filter(settings.area[weight_set], values)
    sharp = sharpen_kernel(settings.sharp[weight_set], values)
    grad = gradient(greens)
    blend_alpha = alpha(grad, settings.detect_threshold, settings.detect_gain)
    return fringe_clamp(blend(area, sharp, blend_alpha), greens, grad, settings.edge_threshold)


# ------------------------------------------------------------------------------
# Frame processing
# ------------------------------------------------------------------------------
def site_is_red(column, row, phase):
    return (column + row + phase) % 2 == 0


def window(plane, row, column):
    """3x3 neighbourhood in window order with edge replication."""
    last_row = len(plane) - 1
    last_column = len(plane[0]) - 1
    values = []
    for row_offset in (-1, 0, 1):
        source_row = clamp(row + row_offset, 0, last_row)
        for column_offset in (-1, 0, 1):
            source_column = clamp(column + column_offset, 0, last_column)
            values.append(plane[source_row][source_column])
    return values


def decode_frame(frame, settings):
    """Linear red, green and blue planes of a frame of (R, G, B) codes."""
    planes = []
    for channel in range(3):
        planes.append([
            [decode(pixel[channel], settings.decode_knots, settings.segments) for pixel in line]
            for line in frame
        ])
    return planes


def render_row(planes, row, settings):
    """Sites (green code, red-or-blue code) of one row from decoded planes.

    Rows below the last plane row repeat it, so a partial frame renders its
    last row as the flushed bottom row.
    """
    red, green, blue = planes
    sites = []
    for column in range(len(green[row])):
        plane = red if site_is_red(column, row, settings.phase) else blue
        greens = window(green, row, column)
        result = red_or_blue(window(plane, row, column), greens, row, settings)
        sites.append((
            encode(greens[4], settings.encode_knots, settings.segments),
            encode(result, settings.encode_knots, settings.segments),
        ))
    return sites


def process_frame(frame, settings):
    """Output sites (green code, red-or-blue code) of every row of a frame."""
    planes = decode_frame(frame, settings)
    return [render_row(planes, row, settings) for row in range(len(frame))]


# ------------------------------------------------------------------------------
# Bus packing
# ------------------------------------------------------------------------------
def pack_input(pixel_even, pixel_odd):
    """in_data of one pair from two (R, G, B) pixels."""
    word = 0
    for index, (red_code, green_code, blue_code) in enumerate((pixel_even, pixel_odd)):
        word |= (blue_code | green_code << 8 | red_code << 16) << (24 * index)
    return word


def unpack_input(word):
    pixels = []
    for index in range(2):
        field_value = word >> (24 * index)
        pixels.append(((field_value >> 16) & 0xFF, (field_value >> 8) & 0xFF, field_value & 0xFF))
    return pixels


def pack_output(site_even, site_odd):
    """out_data of one pair from two (green, red-or-blue) sites."""
    word = 0
    for index, (green_code, colour_code) in enumerate((site_even, site_odd)):
        word |= (green_code | colour_code << 10) << (20 * index)
    return word


def unpack_output(word):
    sites = []
    for index in range(2):
        field_value = word >> (20 * index)
        sites.append((field_value & 0x3FF, (field_value >> 10) & 0x3FF))
    return sites
