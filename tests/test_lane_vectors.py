# ============================================================================
# test_lane_vectors.py -- committed lane vectors against their generator
# ============================================================================

import subprocess
import sys

import pytest
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from gemm_model.arith import lane_step, lane_step_detail       # noqa: E402
from gemm_model.fp8 import E5M2, FINITE, decode_fp8             # noqa: E402

VECTOR_FILES = ["tests/cases/lane_k4.hex", "tests/cases/lane_k8.hex"]
GENERATOR = "model/gen_lane_vectors.py"


def parse_header(line):
    words = line.split()
    assert words[:3] == ["//", "python3", GENERATOR], line
    options = dict(zip(words[3::2], words[4::2]))
    return int(options["--k"]), int(options["--count"]), int(options["--seed"]), options.get("--output")


def parse_line(line, k):
    fields = line.split(" ")
    assert [len(field) for field in fields] == [1, 8, 2 * k, 2 * k, 8], line
    ctrl, acc, a_word, b_word, result = (int(field, 16) for field in fields)
    a_codes = [(a_word >> (8 * index)) & 0xFF for index in range(k)]
    b_codes = [(b_word >> (8 * index)) & 0xFF for index in range(k)]
    return ctrl, acc, a_codes, b_codes, result


def mismatches(lines, k):
    """Lines whose result differs from the model, as (line number, expected)."""
    faults = []
    for number, line in enumerate(lines, start=2):
        ctrl, acc, a_codes, b_codes, result = parse_line(line, k)
        expected = lane_step(acc, a_codes, b_codes, ctrl & 1, (ctrl >> 1) & 1, bool(ctrl & 4))
        if expected != result:
            faults.append((number, expected))
    return faults


@pytest.fixture(params=VECTOR_FILES)
def vectors(request):
    return request.param


def committed(vectors):
    text = (ROOT / vectors).read_text()
    lines = text.splitlines()
    return text, lines[0], lines[1:]


# ----------------------------------------------------------------------------
# File against generator
# ----------------------------------------------------------------------------

def test_header_names_the_command(vectors):
    _, header, body = committed(vectors)
    k, count, seed, output = parse_header(header)
    assert (count, output) == (len(body), vectors)
    assert output.endswith(f"lane_k{k}.hex")
    assert 4000 <= count <= 6000


def test_regenerated_file_is_identical(vectors):
    text, header, _ = committed(vectors)
    k, count, seed, output = parse_header(header)
    command = [sys.executable, GENERATOR, "--k", str(k), "--count", str(count), "--seed", str(seed)]
    fresh = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True, timeout=60).stdout
    assert fresh.splitlines()[1:] == text.splitlines()[1:]


def test_results_match_the_model(vectors):
    _, header, body = committed(vectors)
    k = parse_header(header)[0]
    assert mismatches(body, k) == []


def test_a_corrupted_result_is_caught(vectors):
    _, header, body = committed(vectors)
    k = parse_header(header)[0]
    line = body[10]
    flipped = line[:-1] + format(int(line[-1], 16) ^ 1, "x")
    assert mismatches([flipped], k) == [(2, int(line[-8:], 16))]


# ----------------------------------------------------------------------------
# Coverage of the vector set
# ----------------------------------------------------------------------------

def classify(ctrl, acc, a_codes, b_codes):
    a_fmt, b_fmt, first = ctrl & 1, (ctrl >> 1) & 1, bool(ctrl & 4)
    detail = lane_step_detail(acc, a_codes, b_codes, a_fmt, b_fmt, first)
    tags = {f"formats {a_fmt}{b_fmt}"}
    a_values = [decode_fp8(code, a_fmt) for code in a_codes]
    b_values = [decode_fp8(code, b_fmt) for code in b_codes]
    operands = a_values + b_values
    if any(v.kind == FINITE and v.sig.bit_length() <= (2 if fmt == E5M2 else 3)
           for values, fmt in ((a_values, a_fmt), (b_values, b_fmt)) for v in values):
        tags.add("subnormal operand")
    acc_exp = (acc >> 23) & 0xFF
    if first:
        tags.add("first step")
        if acc != 0:
            tags.add("first step, acc field ignored")
    elif acc_exp == 0xFF:
        tags.add("nan acc" if acc & 0x7FFFFF else "inf acc")
    if detail.special:
        tags.add(detail.special)
        if detail.special == "inf":
            tags.add("+inf" if detail.result >> 31 == 0 else "-inf")
        return tags
    if detail.zero_sum and any(v.kind == FINITE for v in operands):
        tags.add("exact cancellation")
    if detail.truncated:
        tags.add("truncated")
    if detail.tie:
        tags.add("tie up" if detail.rounded_up else "tie down")
    if detail.carried:
        tags.add("carry")
    if not detail.zero_sum and ((detail.result >> 23) & 0xFF) - 127 < detail.top - 12:
        tags.add("near cancellation")
    if not first and 0 < acc_exp < 0xFF:
        product_exps = [a.exp + b.exp for a, b in zip(a_values, b_values)
                        if a.kind == FINITE and b.kind == FINITE]
        if product_exps:
            gap = acc_exp - 127 - max(product_exps)
            if gap >= 24:
                tags.add("acc far above")
            if gap <= -24:
                tags.add("acc far below")
        if acc_exp - 127 >= 120:
            tags.add("acc near overflow")
        if acc_exp - 127 <= -110:
            tags.add("acc near flush")
    return tags


MINIMUM = {
    "formats 00": 500, "formats 01": 500, "formats 10": 500, "formats 11": 500,
    "subnormal operand": 300, "first step": 300, "first step, acc field ignored": 100,
    "nan acc": 30, "inf acc": 30, "nan": 150, "+inf": 30, "-inf": 30,
    "exact cancellation": 100, "near cancellation": 100, "truncated": 1000,
    "tie up": 150, "tie down": 150, "carry": 50,
    "acc far above": 200, "acc far below": 200, "acc near overflow": 50, "acc near flush": 50,
}


def test_vector_set_coverage(vectors):
    _, header, body = committed(vectors)
    k = parse_header(header)[0]
    counts = Counter()
    for line in body:
        ctrl, acc, a_codes, b_codes, _ = parse_line(line, k)
        counts.update(classify(ctrl, acc, a_codes, b_codes))
    short = {name: counts[name] for name, least in MINIMUM.items() if counts[name] < least}
    assert not short, f"too few vectors: {short}"
