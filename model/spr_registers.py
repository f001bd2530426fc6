# ==============================================================================
# spr_registers.py: register map model of spr
# ==============================================================================

from spr_model import reset_settings, sign_extend

# ------------------------------------------------------------------------------
# Addresses
# ------------------------------------------------------------------------------
ID = 0x00
CONTROL = 0x01
PHASE = 0x02
STATUS = 0x03
WIDTH = 0x04
PERIOD = 0x05
HEIGHT = 0x06
DETECT_THRESHOLD = 0x08
DETECT_GAIN = 0x09
EDGE_THRESHOLD = 0x0A
DECODE_KNOT = 0x10
ENCODE_KNOT = 0x30
AREA0 = 0x50
AREA1 = 0x60
SHARP0 = 0x70
SHARP1 = 0x80

ID_VALUE = 0x5350

# ------------------------------------------------------------------------------
# STATUS bits
# ------------------------------------------------------------------------------
SOL_MISSING = 0
WIDTH_ERROR = 1
CADENCE = 2
PERIOD_ERROR = 3
SOF_EARLY = 4
FRAME_SHORT = 5

STATUS_NAMES = ("SOL_MISSING", "WIDTH", "CADENCE", "PERIOD", "SOF_EARLY", "FRAME_SHORT")
STATUS_MASK = 0x3F

WEIGHT_BASES = ((AREA0, "area", 0), (AREA1, "area", 1), (SHARP0, "sharp", 0), (SHARP1, "sharp", 1))


class RegisterFile:
    """pclk-domain registers: staged settings, HOLD, STATUS and measurements."""

    def __init__(self, segments=16):
        self.segments = segments
        self.reset()

    def reset(self):
        self.staged = reset_settings(self.segments)
        self.active = reset_settings(self.segments)
        self.hold = 0
        self.status = 0
        self.width = 0
        self.period = 0
        self.height = 0

    # Field access
    def _knot_field(self, address):
        """(list, index, bits) of a knot address, or None when unmapped."""
        for base, knots, narrow, wide in (
            (DECODE_KNOT, self.staged.decode_knots, 12, 13),
            (ENCODE_KNOT, self.staged.encode_knots, 10, 11),
        ):
            index = address - base
            if 0 <= index <= self.segments:
                return knots, index, wide if index == self.segments else narrow
        return None

    def _weight_field(self, address):
        for base, kind, weight_set in WEIGHT_BASES:
            index = address - base
            if 0 <= index < 9:
                return getattr(self.staged, kind)[weight_set], index
        return None

    # Register port
    def read(self, address):
        staged = self.staged
        plain = {
            ID: ID_VALUE,
            CONTROL: self.hold,
            PHASE: staged.phase,
            STATUS: self.status,
            WIDTH: self.width,
            PERIOD: self.period,
            HEIGHT: self.height,
            DETECT_THRESHOLD: staged.detect_threshold,
            DETECT_GAIN: staged.detect_gain,
            EDGE_THRESHOLD: staged.edge_threshold,
        }
        if address in plain:
            return plain[address]
        knot = self._knot_field(address)
        if knot:
            knots, index, _ = knot
            return knots[index]
        weight = self._weight_field(address)
        if weight:
            weights, index = weight
            return weights[index] & 0xFFFF
        return 0

    def write(self, address, data):
        """Apply a write, except the STATUS clear, which the caller merges."""
        staged = self.staged
        if address == CONTROL:
            self.hold = data & 1
        elif address == PHASE:
            staged.phase = data & 1
        elif address == DETECT_THRESHOLD:
            staged.detect_threshold = data & 0xFFF
        elif address == DETECT_GAIN:
            staged.detect_gain = data & 0xFF
        elif address == EDGE_THRESHOLD:
            staged.edge_threshold = data & 0xFFF
        elif self._knot_field(address):
            knots, index, bits = self._knot_field(address)
            knots[index] = data & ((1 << bits) - 1)
        elif self._weight_field(address):
            weights, index = self._weight_field(address)
            weights[index] = sign_extend(data, 7)

    def copy_to_active(self):
        self.active = self.staged.copy()


def settings_writes(settings):
    """(address, data) writes that load a whole settings object."""
    writes = [
        (PHASE, settings.phase),
        (DETECT_THRESHOLD, settings.detect_threshold),
        (DETECT_GAIN, settings.detect_gain),
        (EDGE_THRESHOLD, settings.edge_threshold),
    ]
    writes += [(DECODE_KNOT + index, value) for index, value in enumerate(settings.decode_knots)]
    writes += [(ENCODE_KNOT + index, value) for index, value in enumerate(settings.encode_knots)]
    for base, kind, weight_set in WEIGHT_BASES:
        weights = getattr(settings, kind)[weight_set]
        writes += [(base + index, value & 0xFFFF) for index, value in enumerate(weights)]
    return writes
