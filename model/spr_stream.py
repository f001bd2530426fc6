# ==============================================================================
# spr_stream.py: cycle-level stream and register model of spr
# ==============================================================================

from collections import namedtuple

import spr_registers as registers
from spr_model import decode_frame, pack_input, pack_output, render_row, unpack_input, unpack_output

InputCycle = namedtuple("InputCycle", "valid sol sof data")
OutputCycle = namedtuple("OutputCycle", "valid sol eol sof data")
Access = namedtuple("Access", "cycle write address data")

IDLE_INPUT = InputCycle(0, 0, 0, 0)

PIPELINE_CYCLES = 12
MIN_BLANKING = 8
MAX_PAIRS = 720
PERIOD_LIMIT = 0xFFFF
# Cycles since the last in_sol are counted up to this value and held there
SINCE_SOL_LIMIT = 2**18 - 1

CLOSED = "closed"
LINES = "lines"
FLUSH = "flush"


# ------------------------------------------------------------------------------
# Frame record
# ------------------------------------------------------------------------------
class Frame:
    """Pairs of one frame as sampled, with its reference line and settings."""

    def __init__(self, start):
        self.start = start
        self.settings = None
        self.rows = []
        self.row_edges = []
        self.pairs = None
        self.cadence = None
        self.period = None
        self.flush_start = None
        self.end = None

    def add_pair(self, edge, data):
        self.rows[-1].extend(unpack_input(data))
        self.row_edges[-1].append(edge)

    def new_row(self):
        self.rows.append([])
        self.row_edges.append([])

    def flush_edges(self):
        if self.flush_start is None:
            return []
        edges = [self.flush_start + self.cadence * pair for pair in range(self.pairs)]
        return [edge for edge in edges if self.end is None or edge < self.end]


# ------------------------------------------------------------------------------
# Stream front end
# ------------------------------------------------------------------------------
class FrontEnd:
    """Frame and line tracking, contract checks and measurements."""

    def __init__(self, register_file):
        self.registers = register_file
        self.frames = []
        self.close(None)

    def close(self, edge):
        if self.frames and self.frames[-1].end is None:
            self.frames[-1].end = edge
        self.state = CLOSED
        self.line_active = False

    @property
    def frame(self):
        return self.frames[-1]

    def step(self, edge, cycle):
        """Sample one cycle and return the set of STATUS bits it raises."""
        errors = set()
        if cycle.valid and cycle.sof:
            self.frame_start(edge, cycle, errors)
            return errors
        if self.state == LINES:
            self.inside_frame(edge, cycle, errors)
        elif self.state == FLUSH and cycle.valid:
            errors.add(registers.PERIOD_ERROR)
        if errors:
            self.close(edge)
        return errors

    # Frame start
    def frame_start(self, edge, cycle, errors):
        if not cycle.sol:
            errors.add(registers.SOL_MISSING)
            self.close(edge)
            return
        if self.state == LINES:
            errors.add(registers.FRAME_SHORT if self.lines == 1 else registers.SOF_EARLY)
        elif self.state == FLUSH:
            if min(edge - self.line_start, SINCE_SOL_LIMIT) < 2 * self.frame.period + PIPELINE_CYCLES:
                errors.add(registers.SOF_EARLY)
        self.close(edge)
        self.frames.append(Frame(edge))
        self.state = LINES
        self.lines = 0
        self.start_line(edge, cycle)

    # Lines inside a frame
    def inside_frame(self, edge, cycle, errors):
        frame = self.frame
        new_line = cycle.valid and cycle.sol
        if self.lines >= 2 and edge == self.line_start + frame.period and not new_line:
            self.state = FLUSH
            frame.flush_start = edge
            self.registers.height = self.lines
            if cycle.valid:
                errors.add(registers.PERIOD_ERROR)
            return

        if new_line:
            if self.line_active:
                self.end_line(errors)
            self.next_line(edge, cycle, errors)
            return

        if not self.line_active:
            if cycle.valid:
                errors.add(registers.SOL_MISSING)
            return

        gap = edge - self.last_pair
        if cycle.valid:
            if self.line_cadence is None:
                self.set_cadence(gap, errors)
                self.add_pair(edge, cycle, errors)
            elif gap == self.line_cadence:
                self.add_pair(edge, cycle, errors)
            else:
                errors.add(registers.SOL_MISSING)
        elif gap == (self.line_cadence or 2):
            self.end_line(errors)

    def start_line(self, edge, cycle):
        self.lines += 1
        self.line_start = edge
        self.line_active = True
        self.line_pairs = 1
        self.line_cadence = None
        self.last_pair = edge
        self.frame.new_row()
        self.frame.add_pair(edge, cycle.data)

    def set_cadence(self, gap, errors):
        self.line_cadence = gap
        if self.lines == 1:
            self.frame.cadence = gap
        elif gap != self.frame.cadence:
            errors.add(registers.CADENCE)

    def add_pair(self, edge, cycle, errors):
        self.line_pairs += 1
        self.last_pair = edge
        self.frame.add_pair(edge, cycle.data)
        too_many = self.lines > 1 and self.line_pairs > self.frame.pairs
        if self.line_pairs > MAX_PAIRS or too_many:
            errors.add(registers.WIDTH_ERROR)

    def end_line(self, errors):
        self.line_active = False
        self.registers.width = 2 * self.line_pairs
        if self.lines == 1:
            self.frame.pairs = self.line_pairs
            if self.line_pairs < 2:
                errors.add(registers.WIDTH_ERROR)
        elif self.line_pairs != self.frame.pairs:
            errors.add(registers.WIDTH_ERROR)

    def next_line(self, edge, cycle, errors):
        frame = self.frame
        period = edge - self.line_start
        self.registers.period = min(period, PERIOD_LIMIT)
        if self.lines == 1:
            frame.period = period
            if frame.cadence is not None and period - frame.cadence * frame.pairs < MIN_BLANKING:
                errors.add(registers.PERIOD_ERROR)
        elif period != frame.period:
            errors.add(registers.PERIOD_ERROR)
        self.start_line(edge, cycle)


# ------------------------------------------------------------------------------
# Whole-block model
# ------------------------------------------------------------------------------
class StreamResult:
    def __init__(self, outputs, reads, errors, frames):
        self.outputs = outputs
        self.reads = reads
        self.errors = errors
        self.frames = frames

    def error_names(self):
        return [(edge, registers.STATUS_NAMES[bit]) for edge, bit in self.errors]


def simulate(cycles, accesses=(), resets=(), segments=16, preload=()):
    """Expected outputs of spr for a list of pclk input cycles.

    cycles    InputCycle per rising edge of pclk, edge 0 first
    accesses  Access records, each performed at the edge it names, so a
              read returns the value held before that edge
    resets    (first, last) edges at which pclk_rst_n is sampled low
    preload   (address, data) writes performed before edge 0

    outputs holds one OutputCycle per edge (the values launched by that
    edge), None where the output is unspecified, with data None where the
    held data is unknown. reads holds the read data of each access, or None
    for an access that a reset prevented.
    """
    register_file = registers.RegisterFile(segments)
    for address, data in preload:
        register_file.write(address, data)
    front_end = FrontEnd(register_file)
    access_at = {}
    for index, access in enumerate(accesses):
        access_at.setdefault(access.cycle, []).append(index)
    if any(len(indices) > 1 for indices in access_at.values()):
        raise ValueError("one register access per pclk cycle")
    in_reset = set()
    for first, last in resets:
        in_reset.update(range(first, last + 3))
    reset_starts = sorted(first for first, _ in resets)

    reads = [None] * len(accesses)
    errors = []
    copy_pending = False
    for edge, cycle in enumerate(cycles):
        access = accesses[access_at[edge][0]] if edge in access_at else None

        # Reset and its two synchroniser edges
        if edge in in_reset:
            register_file.reset()
            front_end.close(edge)
            copy_pending = False
            continue

        # Access reads the value held before this edge
        if access:
            reads[access_at[edge][0]] = register_file.read(access.address)

        # Settings copy one edge after in_sof
        if copy_pending:
            if not register_file.hold:
                register_file.copy_to_active()
            if front_end.frames and front_end.frames[-1].start == edge - 1:
                front_end.frames[-1].settings = register_file.active.copy()
            copy_pending = False

        raised = front_end.step(edge, cycle)
        if cycle.valid and cycle.sof:
            copy_pending = True

        # Writes and STATUS
        clear = 0
        if access and access.write:
            if access.address == registers.STATUS:
                clear = access.data & registers.STATUS_MASK
            else:
                register_file.write(access.address, access.data)
        status_set = sum(1 << bit for bit in raised)
        register_file.status = (register_file.status & ~clear) | status_set
        errors.extend((edge, bit) for bit in sorted(raised))

    outputs = assemble_outputs(len(cycles), front_end.frames, errors, in_reset, reset_starts)
    return StreamResult(outputs, reads, errors, front_end.frames)


# ------------------------------------------------------------------------------
# Output assembly
# ------------------------------------------------------------------------------
def frame_launches(frame):
    """(launch edge, OutputCycle) of every output pair of a frame."""
    if frame.settings is None or not frame.pairs or len(frame.rows) < 2:
        return []
    width = 2 * frame.pairs
    rows = [row[:width] + [(0, 0, 0)] * (width - len(row)) for row in frame.rows]
    planes = decode_frame(rows, frame.settings)

    # Row y leaves with the pairs of row y + 1, the last row with the flush
    schedule = [(row - 1, frame.row_edges[row]) for row in range(1, len(rows))]
    if frame.flush_start is not None:
        schedule.append((len(rows) - 1, frame.flush_edges()))

    launches = []
    for row, edges in schedule:
        edges = [edge for edge in edges[:frame.pairs] if frame.end is None or edge < frame.end]
        if not edges:
            continue
        sites = render_row(planes, row, frame.settings)
        for pair, edge in enumerate(edges):
            data = pack_output(sites[2 * pair], sites[2 * pair + 1])
            launches.append((edge + PIPELINE_CYCLES, OutputCycle(
                1,
                int(pair == 0),
                int(pair == frame.pairs - 1),
                int(pair == 0 and row == 0),
                data,
            ), frame.start))
    return launches


def assemble_outputs(length, frames, errors, in_reset, reset_starts):
    frame_starts = sorted(frame.start for frame in frames)

    # Unspecified from an error to 12 cycles after the next in_sof, or to a
    # reset, which forces the outputs low
    unspecified = set()
    for error_edge, _ in errors:
        ends = [start + PIPELINE_CYCLES for start in frame_starts if start >= error_edge]
        ends += [reset - 1 for reset in reset_starts if reset > error_edge]
        unspecified.update(range(error_edge, min(ends, default=length - 1) + 1))

    launched = {}
    for frame in frames:
        for edge, output, start in frame_launches(frame):
            killed = any(start < reset <= edge for reset in reset_starts)
            if edge >= length or killed or edge in unspecified:
                continue
            if edge in launched:
                raise AssertionError(f"two output pairs launched at edge {edge}")
            launched[edge] = output

    outputs = []
    held = 0
    for edge in range(length):
        if edge in in_reset:
            held = 0
            outputs.append(OutputCycle(0, 0, 0, 0, 0))
        elif edge in unspecified:
            held = None
            outputs.append(None)
        elif edge in launched:
            held = launched[edge].data
            outputs.append(launched[edge])
        else:
            outputs.append(OutputCycle(0, 0, 0, 0, held))
    return outputs


# ------------------------------------------------------------------------------
# Stream construction
# ------------------------------------------------------------------------------
def line_period(pairs, cadence=1, blanking=MIN_BLANKING):
    return cadence * pairs + blanking


def frame_cycles(image, cadence=1, blanking=MIN_BLANKING):
    """Input cycles of one frame, from its in_sof to the end of its last line."""
    pairs = len(image[0]) // 2
    period = line_period(pairs, cadence, blanking)
    cycles = []
    for row, line in enumerate(image):
        line_cycles = [IDLE_INPUT] * period
        for pair in range(pairs):
            data = pack_input(line[2 * pair], line[2 * pair + 1])
            line_cycles[cadence * pair] = InputCycle(1, int(pair == 0), int(pair == 0 and row == 0), data)
        cycles.extend(line_cycles)
    return cycles


def stream(images, cadence=1, blanking=MIN_BLANKING, frame_gap=0, lead=4):
    """Input cycles of several frames at the shortest vertical blanking.

    Each next in_sof comes 2 x LP + 12 + frame_gap cycles after the last
    in_sol, and the stream ends once the last flushed row has left.
    """
    cycles = [IDLE_INPUT] * lead
    for image in images:
        period = line_period(len(image[0]) // 2, cadence, blanking)
        cycles.extend(frame_cycles(image, cadence, blanking))
        cycles.extend([IDLE_INPUT] * (period + PIPELINE_CYCLES + frame_gap))
    return cycles


def output_rows(result):
    """Output rows of every frame as lists of (green, red-or-blue) sites."""
    frames = []
    for output in result.outputs:
        if output is None or not output.valid:
            continue
        if output.sof:
            frames.append([])
        if output.sol:
            frames[-1].append([])
        frames[-1][-1].extend(unpack_output(output.data))
    return frames
