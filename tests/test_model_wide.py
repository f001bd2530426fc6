# ==============================================================================
# test_model_wide.py: checks of the spr_wide reference model
# ==============================================================================

import importlib
import random
import shutil
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parents[1]
PATCHES = ("eco/load_count.patch", "eco/frame_long.patch", "eco/wide_rtl.patch")
MODULES = ("spr_model", "spr_registers", "spr_stream")

PAIRS = 1280
PERIOD = PAIRS + 8


def random_image(width, height, seed):
    generator = random.Random(seed)
    return [[tuple(generator.randrange(256) for _ in range(3)) for _ in range(width)]
            for _ in range(height)]


# ------------------------------------------------------------------------------
# Patched model
# ------------------------------------------------------------------------------
# The derivative's model exists only in a patched copy, and its modules carry
# the released names, so they are imported apart from those of model/.
@pytest.fixture(scope="module")
def wide(tmp_path_factory):
    copy = tmp_path_factory.mktemp("wide")
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(ROOT / folder, copy / folder, ignore=shutil.ignore_patterns("__pycache__"))
    for patch in PATCHES:
        with open(ROOT / patch) as handle:
            subprocess.run(["patch", "-p1", "-s", "-d", str(copy)], stdin=handle, check=True)

    saved = {name: sys.modules.pop(name) for name in MODULES if name in sys.modules}
    sys.path.insert(0, str(copy / "model"))
    try:
        return SimpleNamespace(model=importlib.import_module("spr_model"),
                               registers=importlib.import_module("spr_registers"),
                               stream=importlib.import_module("spr_stream"))
    finally:
        sys.path.remove(str(copy / "model"))
        for name in MODULES:
            sys.modules.pop(name, None)
        sys.modules.update(saved)


def first_line(wide, pairs, blanking=8):
    """A two-line frame whose lines have the given pair count."""
    image = random_image(2 * pairs, 2, pairs)
    return wide.stream.stream([image], blanking=blanking)


# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------
def test_widest_line_at_shortest_period(wide):
    image = random_image(2 * PAIRS, 3, 1)
    cycles = wide.stream.stream([image])
    last = len(cycles) - 1
    addresses = (wide.registers.ID, wide.registers.WIDTH, wide.registers.PERIOD, wide.registers.HEIGHT)
    accesses = [wide.stream.Access(last - index, 0, address, 0) for index, address in enumerate(addresses)]
    result = wide.stream.simulate(cycles, accesses, segments=8)
    assert result.errors == []
    assert result.reads == [0x5357, 2 * PAIRS, PERIOD, 3]
    assert wide.stream.output_rows(result) == [wide.model.process_frame(image, wide.model.reset_settings(8))]


def test_widest_line_latency(wide):
    image = random_image(2 * PAIRS, 2, 2)
    cycles = wide.stream.stream([image], cadence=2)
    result = wide.stream.simulate(cycles, segments=8)
    inputs = [edge for edge, cycle in enumerate(cycles) if cycle.valid]
    outputs = [edge for edge, output in enumerate(result.outputs) if output and output.valid]
    assert len(outputs) == len(inputs)
    assert all(launched == sampled + 2 * PAIRS + 8 + 12 for sampled, launched in zip(inputs, outputs))


@pytest.mark.parametrize("pairs, errors", ((PAIRS, []), (PAIRS + 1, ["WIDTH"])))
def test_width_error_above_limit(wide, pairs, errors):
    result = wide.stream.simulate(first_line(wide, pairs, blanking=8))
    assert [name for _, name in result.error_names()] == errors


@pytest.mark.parametrize("blanking, errors", ((8, []), (7, ["PERIOD"])))
def test_shortest_blanking_at_widest_line(wide, blanking, errors):
    result = wide.stream.simulate(first_line(wide, PAIRS, blanking))
    assert [name for _, name in result.error_names()] == errors
