# ==============================================================================
# test_model.py: checks of the spr reference model
# ==============================================================================

import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import accuracy  # noqa: E402
import make_cases  # noqa: E402
import spr_model as model  # noqa: E402
import spr_registers as registers  # noqa: E402
import spr_stream as stream  # noqa: E402
from spr_stream import IDLE_INPUT, Access, InputCycle  # noqa: E402

SEGMENTS = (16, 8)

# Uniform encoder segments could not get a grey ramp under this error
UNIFORM_SEGMENT_FLOOR = 41


def random_image(width, height, seed):
    generator = random.Random(seed)
    return [[tuple(generator.randrange(256) for _ in range(3)) for _ in range(width)]
            for _ in range(height)]


def flat_image(width, height, pixel):
    return [[pixel] * width for _ in range(height)]


def valid_edges(cycles):
    return [edge for edge, cycle in enumerate(cycles) if cycle.valid]


# ------------------------------------------------------------------------------
# Gamma curves
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("segments", SEGMENTS)
def test_reset_knots_follow_formula(segments):
    assert model.ideal_decode_knots(segments) == list(model.RESET_DECODE_KNOTS[segments])
    assert model.ideal_encode_knots(segments) == list(model.RESET_ENCODE_KNOTS[segments])


def test_accuracy_table_is_current():
    document = accuracy.DOCUMENT.read_text()
    assert accuracy.replace_table(document, accuracy.table_text()) == document


@pytest.mark.parametrize("case", make_cases.cases(), ids=lambda case: case[0])
def test_vector_files_are_current(case):
    for file_name, text in make_cases.case_files(*case).items():
        assert (make_cases.CASES_FOLDER / file_name).read_text() == text, file_name


def stated_ramp_error(segments):
    document = accuracy.DOCUMENT.read_text()
    pattern = rf"^grey ramp\s+{segments}\s+codes 0 to 255\s+10-bit LSB\s+([+-]\d+)\s"
    match = re.search(pattern, document, re.MULTILINE)
    assert match, f"no grey ramp row for SEGMENTS = {segments} in section 4.6"
    return abs(int(match.group(1)))


@pytest.mark.parametrize("segments", SEGMENTS)
def test_grey_ramp_within_stated_accuracy(segments):
    bound = stated_ramp_error(segments)
    assert bound < UNIFORM_SEGMENT_FLOOR
    settings = model.reset_settings(segments)
    image = [[(code, code, code) for code in range(256)]] * 3
    for row in model.process_frame(image, settings):
        for code, (green, colour) in enumerate(row):
            target = accuracy.grey_target(code)
            assert abs(green - target) <= bound, (code, green, target)
            assert abs(colour - target) <= bound, (code, colour, target)


@pytest.mark.parametrize("segments", SEGMENTS)
def test_full_white_gives_full_scale(segments):
    settings = model.reset_settings(segments)
    rows = model.process_frame(flat_image(8, 4, (255, 255, 255)), settings)
    assert {value for row in rows for site in row for value in site} == {1023}


@pytest.mark.parametrize("segments", SEGMENTS)
def test_top_codes_give_sixteen_levels(segments):
    settings = model.reset_settings(segments)
    levels = []
    for code in range(240, 256):
        rows = model.process_frame(flat_image(4, 2, (code, code, code)), settings)
        sites = {site for row in rows for site in row}
        assert len(sites) == 1
        green, colour = sites.pop()
        assert green == colour
        levels.append(green)
    assert len(set(levels)) == 16
    assert levels == sorted(levels)


# ------------------------------------------------------------------------------
# Filters
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("value", (0, 1, 77, 2048, 4094, 4095))
def test_flat_field_passes_filters(value):
    settings = model.reset_settings()
    for weight_set in range(2):
        assert model.area_filter(settings.area[weight_set], [value] * 9) == value
        assert model.sharpen_kernel(settings.sharp[weight_set], [value] * 9) == value


@pytest.mark.parametrize("pixel", ((0, 0, 0), (200, 30, 90), (17, 255, 128)))
def test_flat_colour_frame_is_unchanged(pixel):
    settings = model.reset_settings()
    knots = settings.decode_knots, settings.encode_knots
    expected = [model.encode(model.decode(code, knots[0], 16), knots[1], 16) for code in pixel]
    for row_index, row in enumerate(model.process_frame(flat_image(6, 5, pixel), settings)):
        for column, (green, colour) in enumerate(row):
            red_site = (column + row_index + settings.phase) % 2 == 0
            assert green == expected[1]
            assert colour == (expected[0] if red_site else expected[2])


def test_fringe_clamp_limits_to_green_range():
    greens = [0, 0, 0, 0, 0, 4000, 4000, 4000, 4000]
    grad = model.gradient(greens)
    assert grad == 4000
    assert model.fringe_clamp(4095, [100] * 4 + [900] * 5, grad, 1024) == 900
    assert model.fringe_clamp(4095, greens, 1024, 1024) == 4095


# ------------------------------------------------------------------------------
# Stream: latency and flush
# ------------------------------------------------------------------------------
@pytest.mark.parametrize("cadence", (1, 2))
@pytest.mark.parametrize("width, height", ((4, 2), (8, 4), (10, 3)))
def test_stream_matches_frame_model_with_latency(cadence, width, height):
    images = [random_image(width, height, seed) for seed in (1, 2)]
    cycles = stream.stream(images, cadence=cadence, blanking=8)
    result = stream.simulate(cycles)
    assert result.errors == []
    assert stream.output_rows(result) == [model.process_frame(image, model.reset_settings())
                                          for image in images]

    pairs = width // 2
    period = cadence * pairs + 8
    inputs = valid_edges(cycles)
    outputs = [edge for edge, output in enumerate(result.outputs) if output and output.valid]
    frame_pairs = pairs * height
    for frame in range(2):
        frame_inputs = inputs[frame * frame_pairs:(frame + 1) * frame_pairs]
        frame_outputs = outputs[frame * frame_pairs:(frame + 1) * frame_pairs]
        for sampled, launched in zip(frame_inputs, frame_outputs):
            assert launched == sampled + period + 12


def test_flush_launches_last_row_one_period_late():
    image = random_image(8, 3, 5)
    cycles = stream.stream([image], cadence=2, blanking=8)
    result = stream.simulate(cycles)
    period = 2 * 4 + 8
    last_sol = [edge for edge, cycle in enumerate(cycles) if cycle.valid and cycle.sol][-1]
    flushed = [edge for edge, output in enumerate(result.outputs)
               if output and output.valid and edge >= last_sol + period + 12]
    assert flushed == [last_sol + period + 2 * pair + 12 for pair in range(4)]
    assert result.outputs[flushed[0]].sol and result.outputs[flushed[-1]].eol
    assert result.frames[0].flush_start == last_sol + period


def test_output_strobes_and_held_data():
    cycles = stream.stream([random_image(4, 3, 9)])
    outputs = stream.simulate(cycles).outputs
    valid = [edge for edge, output in enumerate(outputs) if output.valid]
    assert outputs[valid[0]].sof and outputs[valid[0]].sol
    assert not outputs[valid[2]].sof and outputs[valid[2]].sol
    assert [outputs[edge].eol for edge in valid] == [0, 1] * 3
    assert outputs[0] == stream.OutputCycle(0, 0, 0, 0, 0)
    assert outputs[valid[1] + 1] == stream.OutputCycle(0, 0, 0, 0, outputs[valid[1]].data)


# ------------------------------------------------------------------------------
# Stream: contract errors
# ------------------------------------------------------------------------------
IMAGE = [[(10 * row, 20 * column, 30) for column in range(8)] for row in range(4)]
PERIOD = 4 + 8
BASE = stream.stream([IMAGE, IMAGE], blanking=8)
BASE_VALID = valid_edges(BASE)
FIRST_SOF = BASE_VALID[0]
SECOND_SOF = BASE_VALID[16]


def stray_in_blanking(cycles):
    cycles[BASE_VALID[3] + 3] = InputCycle(1, 0, 0, 0)
    return cycles


def short_line(cycles):
    cycles[BASE_VALID[2 * 4 + 3]] = IDLE_INPUT
    return cycles


def long_line(cycles):
    cycles[BASE_VALID[2 * 4 + 3] + 1] = InputCycle(1, 0, 0, 0)
    return cycles


def half_rate_line(cycles):
    start = BASE_VALID[4]
    cycles[start:start + 8] = [InputCycle(1, 1, 0, 0), IDLE_INPUT] + \
        [InputCycle(1, 0, 0, 0), IDLE_INPUT] * 3
    return cycles


def late_line(cycles):
    cycles.insert(BASE_VALID[8], IDLE_INPUT)
    return cycles


def early_line(cycles):
    del cycles[BASE_VALID[8] - 1]
    return cycles


def early_sof(cycles):
    return cycles[:SECOND_SOF - 3] + cycles[SECOND_SOF:]


def one_line_frame(cycles):
    return stream.stream([IMAGE[:1], IMAGE], blanking=8)


def sof_without_sol(cycles):
    cycles[SECOND_SOF] = cycles[SECOND_SOF]._replace(sol=0)
    return cycles


def short_blanking(cycles):
    return stream.stream([IMAGE], blanking=7)


def pair_after_flush(cycles):
    cycles[BASE_VALID[12] + PERIOD + 1] = InputCycle(1, 0, 0, 0)
    return cycles


# Change to the clean stream, bit raised, and the edge that raises it
CONTRACT_CASES = {
    "stray-pair": (stray_in_blanking, "SOL_MISSING", BASE_VALID[3] + 3),
    "sof-without-sol": (sof_without_sol, "SOL_MISSING", SECOND_SOF),
    "short-line": (short_line, "WIDTH", BASE_VALID[2 * 4 + 3]),
    "long-line": (long_line, "WIDTH", BASE_VALID[2 * 4 + 3] + 1),
    "cadence-change": (half_rate_line, "CADENCE", BASE_VALID[4] + 2),
    "late-line": (late_line, "PERIOD", BASE_VALID[8] + 1),
    "early-line": (early_line, "PERIOD", BASE_VALID[8] - 1),
    "short-blanking": (short_blanking, "PERIOD", FIRST_SOF + 4 + 7),
    "pair-after-flush": (pair_after_flush, "PERIOD", BASE_VALID[12] + PERIOD + 1),
    "early-sof": (early_sof, "SOF_EARLY", SECOND_SOF - 3),
    "one-line-frame": (one_line_frame, "FRAME_SHORT", FIRST_SOF + 2 * PERIOD + 12),
}


def test_clean_stream_raises_no_error():
    result = stream.simulate(BASE, [Access(len(BASE) - 1, 0, registers.STATUS, 0)])
    assert result.errors == [] and result.reads == [0]


@pytest.mark.parametrize("case", CONTRACT_CASES)
def test_contract_error_sets_its_bit(case):
    change, name, edge = CONTRACT_CASES[case]
    cycles = change(list(BASE))
    last = len(cycles) - 1
    accesses = [
        Access(last - 2, 0, registers.STATUS, 0),
        Access(last - 1, 1, registers.STATUS, 0x3F),
        Access(last, 0, registers.STATUS, 0),
    ]
    result = stream.simulate(cycles, accesses)
    bit = registers.STATUS_NAMES.index(name)
    assert result.error_names() == [(edge, name)]
    assert result.reads == [1 << bit, 1 << bit, 0]


def test_error_leaves_outputs_unspecified_until_next_frame():
    cycles = short_line(list(BASE))
    result = stream.simulate(cycles)
    error_edge = result.errors[0][0]
    assert result.outputs[error_edge] is None
    assert result.outputs[SECOND_SOF + 12] is None
    assert result.outputs[SECOND_SOF + 13] is not None
    assert stream.output_rows(result)[-1] == model.process_frame(IMAGE, model.reset_settings())


# ------------------------------------------------------------------------------
# Registers and settings
# ------------------------------------------------------------------------------
def test_measurements_and_identifier():
    last = len(BASE) - 1
    addresses = (registers.ID, registers.WIDTH, registers.PERIOD, registers.HEIGHT)
    accesses = [Access(last - index, 0, address, 0) for index, address in enumerate(addresses)]
    assert stream.simulate(BASE, accesses).reads == [0x5350, 8, PERIOD, 4]


def test_signed_weights_read_sign_extended():
    accesses = [Access(1, 1, registers.SHARP1 + 2, 0x7C), Access(2, 0, registers.SHARP1 + 2, 0)]
    assert stream.simulate([IDLE_INPUT] * 3, accesses).reads == [0, 0xFFFC]


def phase_frames(accesses):
    result = stream.simulate(BASE, accesses)
    return [frame.settings.phase for frame in result.frames]


def test_settings_copy_at_sof_and_hold():
    before = SECOND_SOF - 5
    assert phase_frames([Access(before, 1, registers.PHASE, 1)]) == [0, 1]
    assert phase_frames([
        Access(before - 1, 1, registers.CONTROL, 1),
        Access(before, 1, registers.PHASE, 1),
    ]) == [0, 0]
    assert phase_frames([Access(SECOND_SOF, 1, registers.PHASE, 1)]) == [0, 1]
    assert phase_frames([Access(SECOND_SOF + 1, 1, registers.PHASE, 1)]) == [0, 0]
    assert phase_frames([
        Access(before, 1, registers.CONTROL, 1),
        Access(SECOND_SOF + 1, 1, registers.CONTROL, 0),
    ]) == [0, 0]


def test_phase_moves_checkerboard():
    accesses = [Access(1, 1, registers.PHASE, 1)]
    result = stream.simulate(stream.stream([IMAGE]), accesses)
    settings = model.reset_settings()
    settings.phase = 1
    assert stream.output_rows(result) == [model.process_frame(IMAGE, settings)]


def test_reset_drops_frame_and_settings():
    cycles = list(BASE)
    accesses = [Access(2, 1, registers.PHASE, 1), Access(SECOND_SOF - 20, 0, registers.PHASE, 0)]
    result = stream.simulate(cycles, accesses, resets=[(SECOND_SOF - 22, SECOND_SOF - 21)])
    assert result.reads == [0, None]
    assert all(output.valid == 0 and output.data == 0
               for output in result.outputs[SECOND_SOF - 22:SECOND_SOF - 18])
    assert [frame.settings.phase for frame in result.frames] == [1, 0]
    assert [len(rows) for rows in stream.output_rows(result)] == [3, 4]


def test_reset_ends_unspecified_outputs():
    cycles = short_line(list(BASE))
    reset_edge = BASE_VALID[12] + 2
    result = stream.simulate(cycles, resets=[(reset_edge, reset_edge)])
    assert result.outputs[reset_edge - 1] is None
    assert all(output == stream.OutputCycle(0, 0, 0, 0, 0)
               for output in result.outputs[reset_edge:SECOND_SOF + 13])
