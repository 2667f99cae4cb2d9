# ============================================================================
# test_engine_model.py -- hand-worked job and command cases
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import pytest                                                   # noqa: E402

from gemm_model.engine import (                                 # noqa: E402
    OP_NOP, OP_READ_HIST, OP_READ_REG, OP_RUN, OP_WRITE_HIST, OP_WRITE_REG,
    REG_FORMAT, REG_HIST_STATE, REG_INFO, REG_STEPS, REG_TENSOR, Engine,
    JobConfig, ModelError, beats_per_pair, configure, header, hist_state_value,
    nop, pack_job, pack_pair, read_hist, read_reg, run, run_job, sync,
    unpack_job, unpack_pair, write_hist, write_reg)
from gemm_model.fp8 import E4M3, E5M2                            # noqa: E402

E4M3_ONE = 0x38


def zero_slice(k):
    return [[0] * k for _ in range(8)]


def beat_from_slices(slices, k):
    """Hand packing: slice s at bits [s*64K +: 64K], row i element k of a
    slice at [(i*K + k)*8 +: 8]."""
    beat = 0
    for position, slice_codes in enumerate(slices):
        for i in range(8):
            for index in range(k):
                beat |= slice_codes[i][index] << (position * 64 * k + (i * k + index) * 8)
    return beat


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("k, steps, beats", [(2, 3, 2), (2, 4, 2), (4, 3, 3), (8, 3, 6), (2, 1, 1)])
def test_beats_per_pair(k, steps, beats):
    # 2n slices at 8/K a beat, rounded up
    assert beats_per_pair(k, steps) == beats


def test_k2_partly_used_last_beat():
    # K = 2: four slices of 128 bits a beat. n = 3 gives six slices, so the
    # second beat carries slices 4 and 5 in positions 0 and 1, and positions
    # 2 and 3 are unused.
    k = 2
    slices = [[[(q << 4) | (i << 1) | e for e in range(k)] for i in range(8)] for q in range(6)]
    beats = pack_pair(slices, k)
    assert len(beats) == 2
    for q in range(6):
        for i in range(8):
            for e in range(k):
                bit = (q % 4) * 128 + (i * 2 + e) * 8
                assert (beats[q // 4] >> bit) & 0xFF == (q << 4) | (i << 1) | e
    assert beats[1] >> 256 == 0

    # Garbage in the unused positions reads back as the same slices
    dirty = [beats[0], beats[1] | (random.Random(3).getrandbits(256) << 256)]
    assert unpack_pair(dirty, k, 3) == slices


def test_k8_one_slice_a_beat():
    k = 8
    slices = [[[(q * 64 + i * 8 + e) & 0xFF for e in range(k)] for i in range(8)] for q in range(4)]
    beats = pack_pair(slices, k)
    assert len(beats) == 4
    # row 5 element 3 of slice 2 sits at bit (5*8 + 3)*8 of beat 2
    assert (beats[2] >> ((5 * 8 + 3) * 8)) & 0xFF == (2 * 64 + 5 * 8 + 3) & 0xFF


def test_k4_two_slices_a_beat():
    k = 4
    slices = [[[(q * 40 + i * 4 + e) & 0xFF for e in range(k)] for i in range(8)] for q in range(6)]
    beats = pack_pair(slices, k)
    assert beats == [beat_from_slices(slices[0:2], k), beat_from_slices(slices[2:4], k),
                     beat_from_slices(slices[4:6], k)]


def test_pair_starts_on_a_new_beat():
    # K = 2, n = 3, two pairs: pair 1 begins in beat 2, although beat 1 of
    # pair 0 has two free positions. Blocks g = 2p + blk, slice order
    # block 0 step 0, block 1 step 0, block 0 step 1, ...
    k = 2
    blocks = [[[[(g << 5) | (s << 3) | i] * k for i in range(8)] for s in range(3)] for g in range(4)]
    beats = pack_job(blocks, k)
    assert len(beats) == 4
    assert beats[2] & 0xFF == (2 << 5) | (0 << 3) | 0        # pair 1, block 2, step 0, row 0
    assert (beats[2] >> 128) & 0xFF == (3 << 5) | (0 << 3)   # block 3, step 0
    assert (beats[1] >> 128) & 0xFF == (1 << 5) | (2 << 3)   # pair 0, block 1, step 2
    assert unpack_job(beats, k, 3, 2) == blocks


def test_unused_positions_do_not_change_results():
    k, steps = 2, 3
    rng = random.Random(11)
    config = JobConfig(steps=steps, pairs=2)
    blocks_a = [[[[rng.choice((0x30, 0x38, 0xB4, 0x01)) for _ in range(k)] for _ in range(8)]
                 for _ in range(steps)] for _ in range(4)]
    blocks_b = [[[[rng.choice((0x38, 0x40, 0x2C)) for _ in range(k)] for _ in range(8)]
                 for _ in range(steps)] for _ in range(4)]
    clean = run_job(config, pack_job(blocks_a, k), pack_job(blocks_b, k), 0, k)
    noisy = run_job(config, pack_job(blocks_a, k, lambda _: rng.getrandbits(128)),
                    pack_job(blocks_b, k, lambda _: rng.getrandbits(128)), 0, k)
    assert clean.words == noisy.words


def test_wrong_beat_count_is_refused():
    with pytest.raises(ModelError):
        unpack_job([0] * 3, 4, 2, 1)


# ----------------------------------------------------------------------------
# Slice order inside a pair
# ----------------------------------------------------------------------------

def test_block_and_step_order():
    # K = 4, n = 2, one pair: beat 0 holds block 0 step 0 and block 1 step 0,
    # beat 1 holds block 0 step 1 and block 1 step 1. Every A row is
    # [1.0, 0, 0, 0]; B columns carry 1.0 and 0.25 for block 0 and 0.5 and
    # 0.125 for block 1. Block 0 is 1.25 (E4M3 0 0111 010 = 0x3A), block 1 is
    # 0.625 (0 0110 010 = 0x32). Reading the slices step by step would give
    # block 0 1.0 + 0.5 = 1.5 (0x3C).
    k = 4
    a_slice = [[E4M3_ONE, 0, 0, 0] for _ in range(8)]

    def b_slice(code):
        return [[code, 0, 0, 0] for _ in range(8)]

    # 1.0 = 0x38, 0.5 = 0x30, 0.25 = 0x28, 0.125 = 0x20
    a_beats = [beat_from_slices([a_slice, a_slice], k)] * 2
    b_beats = [beat_from_slices([b_slice(0x38), b_slice(0x30)], k),
               beat_from_slices([b_slice(0x28), b_slice(0x20)], k)]
    result = run_job(JobConfig(steps=2, pairs=1), a_beats, b_beats, 0, k)
    assert all(code == 0x3A for row in result.codes[0] for code in row)
    assert all(code == 0x32 for row in result.codes[1] for code in row)


# ----------------------------------------------------------------------------
# Bank words
# ----------------------------------------------------------------------------

def layout_job():
    # K = 4, n = 1, two pairs. Block g, A row i: (-1)**(g%2) * 2**(i-4),
    # E4M3 code (g%2)<<7 | (i+3)<<3. B column j: (1 + j/8) * 2**(g//2),
    # code (7 + g//2)<<3 | j. Output (i, j) is exact in E4M3 with so = 0:
    # (g%2)<<7 | (i + 3 + g//2)<<3 | j, so all 64 bytes of a block differ.
    k = 4
    a_blocks, b_blocks = [], []
    for g in range(4):
        a_blocks.append([[[((g % 2) << 7) | ((i + 3) << 3), 0, 0, 0] for i in range(8)]])
        b_blocks.append([[[((7 + g // 2) << 3) | j, 0, 0, 0] for j in range(8)]])
    config = JobConfig(steps=1, pairs=2, tensor=2, row_base=0xFF0, row_stride=0x009,
                       col_base=0x123, col_stride=0xFFF)
    return config, pack_job(a_blocks, k), pack_job(b_blocks, k)


def expected_code(g, i, j):
    return ((g % 2) << 7) | ((i + 3 + g // 2) << 3) | j


def test_row_and_column_words():
    config, a_beats, b_beats = layout_job()
    result = run_job(config, a_beats, b_beats, 0, 4)

    # Row words: bank i, address (0xFF0 + 9g) mod 4096, byte j = out(i, j).
    # Column words: bank (j+4) mod 8, address (0x123 - g) mod 4096, byte i.
    row_addr = [0xFF0, 0xFF9, 0x002, 0x00B]
    col_addr = [0x123, 0x122, 0x121, 0x120]
    expected = set()
    for g in range(4):
        for i in range(8):
            data = sum(expected_code(g, i, j) << (8 * j) for j in range(8))
            expected.add((i, row_addr[g], data))
        for j in range(8):
            data = sum(expected_code(g, i, j) << (8 * i) for i in range(8))
            expected.add(((j + 4) % 8, col_addr[g], data))
    observed = [(word.bank, word.addr, word.data) for word in result.words]
    assert len(observed) == 64 and set(observed) == expected

    # Four words a pair on every bank
    for bank in range(8):
        assert sum(1 for word in result.words if word.bank == bank) == 8

    # Largest |y|: block 2 or 3, i = 7, j = 7: 2**4 * 1.875 = 30.0
    assert result.amax == 0x41F00000


def test_one_word_by_hand():
    # Block 1, row 2: bytes 0x80 | 5<<3 | j = 0xA8 + j, so the word reads
    # 0xAFAEADACABAAA9A8 on bank 2 at 0xFF9.
    config, a_beats, b_beats = layout_job()
    result = run_job(config, a_beats, b_beats, 0, 4)
    assert (2, 0xFF9, 0xAFAEADACABAAA9A8) in [(w.bank, w.addr, w.data) for w in result.words]


# ----------------------------------------------------------------------------
# Command stream
# ----------------------------------------------------------------------------

def test_header_layout():
    # opcode [63:56], index [55:48], length [47:40], tag [39:32]
    assert header(0x01, 0x10, 3, 0xEF) == 0x01_10_03_EF_00000000


def test_registers_store_only_their_fields():
    engine = Engine(k=4)
    words = write_reg(REG_FORMAT, [0xFFFFFFFF] * 10) + [
        header(OP_WRITE_REG, REG_TENSOR, 1), 0xDEADBEEF_00000005]
    words += [w for index in range(10) for w in read_reg(index, tag=index)]
    outcome = engine.execute(words)
    values = [word & 0xFFFFFFFF for word in (r.word for r in outcome.responses)]
    assert values == [0x7, 0xFF, 0xFF, 0xFFF, 0xFFFF, 0x5, 0xFFF, 0xFFF, 0xFFF, 0xFFF]


def test_read_info_and_response_layout():
    # INFO: K = 4, four contexts, 0x4745: 0x47450404. REG_DATA: kind 0x01,
    # index 0x20 in [55:48], the tag 0x34 in [39:32].
    outcome = Engine(k=4).execute(read_reg(REG_INFO, tag=0x34))
    assert [r.word for r in outcome.responses] == [0x01_20_00_34_47450404]
    assert Engine(k=2).execute(read_reg(REG_INFO)).responses[0].word & 0xFFFFFFFF == 0x47450402


def test_bad_register_writes_nothing():
    engine = Engine()
    outcome = engine.execute(
        write_reg(0x08, [0x111, 0x222, 0x333], tag=7)    # 0x0A is unknown
        + write_reg(REG_INFO, [1], tag=8)                 # read-only
        + read_reg(0x08) + read_reg(0x0A, tag=9))
    words = [r.word for r in outcome.responses]
    assert words == [0x0E_02_01_07_00000000, 0x0E_02_01_08_00000000,
                     0x01_08_00_00_00000000, 0x0E_02_02_09_00000000]


def test_bad_opcode_and_length_consume_their_words():
    engine = Engine()
    words = ([header(0x7A, 0, 2, 0x21), 0x05_00_00_0000_000000, 0x06_00_00_0000_000000]
             + [header(OP_READ_REG, REG_STEPS, 1, 0x22), 0x1]
             + [header(OP_WRITE_REG, REG_STEPS, 0, 0x23)]
             + [header(OP_WRITE_HIST, 5, 2, 0x24), 1, 2]
             + [header(OP_RUN, 0, 1, 0x25), 0]
             + sync(tag=0x26))
    outcome = engine.execute(words)
    assert [r.word for r in outcome.responses] == [
        0x0E_01_7A_21_00000000,
        0x0E_03_02_22_00000000,
        0x0E_03_01_23_00000000,
        0x0E_03_03_24_00000000,
        0x0E_03_05_25_00000000,
        0x04_00_00_26_00000000,
    ]
    assert outcome.packets == 6 and not outcome.jobs


# ----------------------------------------------------------------------------
# No-operation
# ----------------------------------------------------------------------------

def padded_to_bursts(words, burst=8):
    """A command buffer as the command processor writes it: whole bursts of
    eight words, the last one filled with zero words."""
    return words + [0] * (-len(words) % burst)


def test_zero_words_between_packets_send_nothing():
    engine = Engine()
    words = (read_reg(REG_STEPS, tag=1) + [0, 0] + write_reg(REG_STEPS, [5], tag=2) + [0]
             + read_reg(REG_STEPS, tag=3) + [0] * 3)
    outcome = engine.execute(words)
    assert [r.word for r in outcome.responses] == [0x01_03_00_01_00000000, 0x01_03_00_03_00000005]
    assert outcome.packets == 9 and outcome.partial_words == 0
    assert engine.staged[REG_STEPS] == 5


def test_nop_fields_other_than_opcode_and_length_are_ignored():
    # Index 0x20, tag 0x5A and bits [31:0] set: still no action and no response
    engine = Engine(k=4)
    outcome = engine.execute(nop(index=0x20, tag=0x5A) + [header(OP_NOP, 0x13, 0, 0xFF) | 0xDEADBEEF]
                             + read_reg(REG_INFO, tag=0x5B))
    assert [r.word for r in outcome.responses] == [0x01_20_00_5B_47450404]
    assert engine.staged == Engine(k=4).staged and engine.history == [None] * 256


def test_burst_tails_change_no_outcome():
    # Three buffers of 3, 12 and 3 words, each padded to whole bursts: the
    # responses, the job and the history are those of the same packets
    # without padding. The zero words among the configuration's data stay
    # data, because the length frames them.
    a, b = single_value_job(E4M3, E4M3, {(0, 0): ([E4M3_ONE, 0, 0, 0], [E4M3_ONE, 0, 0, 0])})
    buffers = [write_hist(0x31, 0x40000000) + read_reg(REG_INFO, tag=1),
               configure(JobConfig(tensor=3)) + run(tag=2),
               sync(tag=3) + read_hist(0x31, tag=4) + read_reg(REG_HIST_STATE + 3, tag=5)]
    plain_engine, padded_engine = Engine(k=4), Engine(k=4)
    plain = plain_engine.execute([w for words in buffers for w in words], a, b)
    padded_words = [w for words in buffers for w in padded_to_bursts(words)]
    assert len(padded_words) == 32
    padded = padded_engine.execute(padded_words, a, b)
    assert [r.word for r in padded.responses] == [r.word for r in plain.responses]
    assert [r.word for r in padded.job_dones] == [r.word for r in plain.job_dones]
    assert padded.check_writes([(w.bank, w.addr, w.data) for w in plain.writes]) == []
    assert padded_engine.history == plain_engine.history and padded_engine.count == plain_engine.count
    assert padded.packets == plain.packets + 14


def test_nop_with_data_is_bad_length():
    # Opcode 0x00 with data: BAD_LENGTH (3) with opcode 0x00 in [47:40], and
    # the data words, here a READ_REG and a RUN header, are dropped
    engine = Engine()
    words = ([header(OP_NOP, 0x03, 2, 0x41)] + read_reg(REG_INFO, tag=0x77) + run(tag=0x78)
             + [header(OP_NOP, 0x00, 1, 0x42), 0]
             + [header(0x07, 0x00, 0, 0x43)]
             + sync(tag=0x44))
    outcome = engine.execute(words, [0], [0])
    assert [r.word for r in outcome.responses] == [
        0x0E_03_00_41_00000000,
        0x0E_03_00_42_00000000,
        0x0E_01_07_43_00000000,
        0x04_00_00_44_00000000,
    ]
    assert outcome.packets == 4 and not outcome.jobs and outcome.a_used == 0


def test_nop_of_255_data_words():
    words = [header(OP_NOP, 0, 255, 0x51)] + [0] * 255 + read_reg(REG_STEPS, tag=0x52)
    outcome = Engine().execute(words)
    assert [r.word for r in outcome.responses] == [0x0E_03_00_51_00000000, 0x01_03_00_52_00000000]
    assert outcome.packets == 2


def test_partial_nop_packet_is_not_acted_on():
    outcome = Engine().execute([header(OP_NOP, 0, 2, 0x61), 0])
    assert outcome.partial_words == 2 and outcome.packets == 0 and not outcome.responses


def test_partial_packet_is_not_acted_on():
    outcome = Engine().execute([header(OP_WRITE_REG, REG_STEPS, 2), 5])
    assert outcome.partial_words == 2 and outcome.packets == 0


def test_refused_run():
    # STEPS = 0 after reset: REFUSED_RUN (4) for opcode 0x05, no beat taken
    engine = Engine()
    outcome = engine.execute(write_reg(0x04, [1]) + run(tag=0x31), [0], [0])
    assert [r.word for r in outcome.responses] == [0x0E_04_05_31_00000000]
    assert outcome.a_used == 0 and engine.count == [0] * 16


def test_hist_state_fields():
    # pointer 3, count 31 (stored as 16), window field 3 (window 4)
    engine = Engine()
    engine.execute(write_reg(REG_HIST_STATE + 4, [0x0003_01F3]))
    assert (engine.pointer[4], engine.count[4], engine.window[4]) == (3, 16, 4)
    outcome = engine.execute(read_reg(REG_HIST_STATE + 4) + read_reg(REG_HIST_STATE + 5))
    assert [r.word & 0xFFFFFFFF for r in outcome.responses] == [0x0003_0103, 0x000F_0000]


def test_reset_keeps_history():
    engine = Engine()
    engine.execute(write_hist(0x25, 0x40400000) + write_reg(REG_HIST_STATE + 2, [0x0000_0016]))
    engine.reset()
    assert engine.count[2] == 0 and engine.history[0x25] == 0x40400000
    outcome = engine.execute(read_hist(0x25, tag=3) + read_hist(0x26, tag=4))
    assert outcome.responses[0].word == 0x02_25_00_03_40400000
    # Never written: only the fields outside [31:0] are fixed
    assert outcome.responses[1].matches(0x02_26_00_04_12345678)
    assert not outcome.responses[1].matches(0x02_27_00_04_12345678)


# ----------------------------------------------------------------------------
# Jobs through the command stream
# ----------------------------------------------------------------------------

def single_value_job(a_fmt, b_fmt, lanes, steps=1):
    """Beats of a one-pair, K = 4 job whose block 0 lanes (i, j) hold
    [a codes], [b codes] in row i and column j on step 0; all else zero."""
    k = 4
    a_blocks = [[zero_slice(k) for _ in range(steps)] for _ in range(2)]
    b_blocks = [[zero_slice(k) for _ in range(steps)] for _ in range(2)]
    for (i, j), (a_codes, b_codes) in lanes.items():
        a_blocks[0][0][i] = list(a_codes)
        b_blocks[0][0][j] = list(b_codes)
    return pack_job(a_blocks, k), pack_job(b_blocks, k)


def test_infinite_result_is_left_out_of_amax():
    # Job 1 on tensor 3 (A E5M2, B E4M3): lane (0, 0) is +inf * 1.0 = +inf;
    # lane (1, 1) is 24 * 16 = 384 (E5M2 0 10011 10 = 0x4E, E4M3 0 1011 000
    # = 0x58). Row 0 and column 1 are zero elsewhere, so lanes (0, 1) and
    # (1, 0) are 0. The amax is 384 = 0x43C00000, not inf.
    # Job 2 on tensor 3 then sees a window maximum of 384 = 1.5 * 2**8,
    # ceil log2 = 9, so so = 8 - 9 = -1 (an infinite entry would count as
    # zero and give so = 0).
    a1, b1 = single_value_job(E5M2, E4M3, {(0, 0): ([0x7C, 0, 0, 0], [0x38, 0, 0, 0]),
                                           (1, 1): ([0x4E, 0, 0, 0], [0x58, 0, 0, 0])})
    a2, b2 = single_value_job(E4M3, E4M3, {})
    job1 = JobConfig(a_fmt=E5M2, b_fmt=E4M3, steps=1, pairs=1, tensor=3)
    job2 = JobConfig(steps=1, pairs=1, tensor=3)
    words = configure(job1) + run(tag=1) + configure(job2) + run(tag=2) + sync(tag=3)
    outcome = Engine().execute(words, a1 + a2, b1 + b2)

    # JOB_DONE: so [55:48], tensor [47:40], tag [39:32], amax [31:0]
    assert [r.word for r in outcome.job_dones] == [0x03_00_03_01_43C00000, 0x03_FF_03_02_00000000]
    first = outcome.jobs[0].result
    assert first.outputs[0][0][0] == 0x7F800000 and first.codes[0][0][0] == 0x7E
    # 384 with so = 0 is exact in E4M3: 0 1111 100
    assert first.codes[0][1][1] == 0x7C
    assert outcome.responses[-1].word == 0x04_00_00_03_00000000


def test_restored_window_sets_the_scale():
    # 16 entries of 3,000 (0x453B8000) for tensor 5, count 16: so = -4.
    # One lane: 256 + 112 + 7 = 375 from 16*16 (0x58, 0x58), 14*8 (0x56,
    # 0x50), 7*1 (0x4E, 0x38); SCALE_A = -3 makes y = 3,000, and 3,000 / 16
    # = 187.5 rounds to 192 = 0x74.
    words = [w for slot in range(16) for w in write_hist(5 * 16 + slot, 0x453B8000)]
    words += write_reg(REG_HIST_STATE + 5, [0x000F_0100])
    a, b = single_value_job(E4M3, E4M3, {(0, 0): ([0x58, 0x56, 0x4E, 0], [0x58, 0x50, 0x38, 0])})
    config = JobConfig(scale_a=-3, steps=1, pairs=1, tensor=5)
    words += configure(config) + run(tag=0x55)
    engine = Engine()
    outcome = engine.execute(words, a, b)
    result = outcome.jobs[0].result
    assert result.lanes[0][0][0] == 0x43BB8000     # 375
    assert result.outputs[0][0][0] == 0x453B8000   # 3,000
    assert result.codes[0][0][0] == 0x74
    assert outcome.job_dones[0].word == 0x03_FC_05_55_453B8000
    # The commit went to slot 0 (pointer 0) and the pointer moved on
    assert engine.history[5 * 16] == 0x453B8000 and engine.pointer[5] == 1 and engine.count[5] == 16


def test_window_with_unwritten_entry_is_an_error():
    engine = Engine()
    engine.execute(write_reg(REG_HIST_STATE + 1, [0x0000_0011]))
    a, b = single_value_job(E4M3, E4M3, {})
    with pytest.raises(ModelError):
        engine.execute(configure(JobConfig(tensor=1)) + run(), a, b)


def test_missing_beats_are_an_error():
    with pytest.raises(ModelError):
        Engine().execute(configure(JobConfig(steps=2, pairs=3)) + run(), [0] * 2, [0] * 2)


def test_colliding_words_leave_either_value():
    # ROW_STRIDE 0 puts both blocks' row words on one address per bank
    a, b = single_value_job(E4M3, E4M3, {(0, 0): ([E4M3_ONE, 0, 0, 0], [E4M3_ONE, 0, 0, 0])})
    config = JobConfig(steps=1, pairs=1, row_base=0x40, col_base=0x80, col_stride=1)
    outcome = Engine().execute(configure(config) + run(), a, b)
    memory = outcome.memory()
    assert memory[(0, 0x40)] == {0x38, 0x00}
    assert memory[(4, 0x80)] == {0x38} and memory[(4, 0x81)] == {0x00}


# ----------------------------------------------------------------------------
# Response order rules
# ----------------------------------------------------------------------------

def ordered_outcome():
    # READ_REG, RUN 1, READ_REG, RUN 2, SYNC, READ_REG
    a, b = single_value_job(E4M3, E4M3, {})
    words = (configure(JobConfig(tensor=1)) + read_reg(REG_TENSOR, tag=1) + run(tag=2)
             + read_reg(REG_TENSOR, tag=3) + run(tag=4) + sync(tag=5) + read_reg(REG_STEPS, tag=6))
    return Engine().execute(words, a + a, b + b)


def test_free_orders_are_accepted():
    outcome = ordered_outcome()
    reg1, reg3, sync5, reg6 = (r.word for r in outcome.responses)
    done2, done4 = (r.word for r in outcome.job_dones)
    assert outcome.check_responses([reg1, done2, reg3, done4, sync5, reg6]) == []
    # A later command's response may pass a JOB_DONE
    assert outcome.check_responses([reg1, reg3, done2, done4, sync5, reg6]) == []


@pytest.mark.parametrize("order", [
    (1, 0, 2, 4, 3, 5),     # JOB_DONE of RUN 2 ahead of the response to its earlier READ_REG
    (0, 1, 2, 3, 4),        # one response missing
    (0, 4, 2, 1, 3, 5),     # JOB_DONEs out of RUN order
    (0, 1, 2, 4, 3, 5),     # SYNC_DONE ahead of JOB_DONE 4
    (0, 1, 4, 3, 2, 5),     # command responses out of order
])
def test_wrong_orders_are_caught(order):
    outcome = ordered_outcome()
    reg1, reg3, sync5, reg6 = (r.word for r in outcome.responses)
    done2, done4 = (r.word for r in outcome.job_dones)
    words = [reg1, done2, reg3, done4, sync5, reg6]
    assert outcome.check_responses([words[index] for index in order]) != []


def test_job_done_waits_for_the_last_response_before_its_run():
    # Five READ_REGs, then RUN: its JOB_DONE may not pass the fifth
    # response, even though that one can still sit in the holding register
    # behind a full queue when the job completes.
    a, b = single_value_job(E4M3, E4M3, {})
    words = configure(JobConfig(tensor=4))
    words += [w for tag in range(1, 6) for w in read_reg(REG_TENSOR, tag=tag)] + run(tag=6)
    outcome = Engine().execute(words, a, b)
    reads = [r.word for r in outcome.responses]
    done = outcome.job_dones[0].word
    assert outcome.check_responses(reads + [done]) == []
    assert outcome.check_responses(reads[:4] + [done] + reads[4:]) != []


def test_error_may_pass_the_job_done_of_an_earlier_run():
    # A refused RUN and a READ_HIST of the wrong length wait for nothing, so
    # their ERRORs may leave before the JOB_DONE of the RUN ahead of them
    a, b = single_value_job(E4M3, E4M3, {})
    words = (configure(JobConfig(tensor=1)) + run(tag=1) + write_reg(REG_STEPS, [0])
             + run(tag=2) + [header(OP_READ_HIST, 0x31, 1, 3), 0])
    outcome = Engine().execute(words, a, b)
    refused, bad_length = (r.word for r in outcome.responses)
    assert refused == 0x0E_04_05_02_00000000 and bad_length == 0x0E_03_04_03_00000000
    done = outcome.job_dones[0].word
    assert outcome.check_responses([refused, bad_length, done]) == []
    assert outcome.check_responses([done, refused, bad_length]) == []


def test_history_commands_behind_a_refused_run():
    # A refused RUN starts no job, so the history commands behind it act on
    # the state as it was
    engine = Engine()
    outcome = engine.execute(write_hist(0x31, 0x40000000) + run(tag=1) + read_hist(0x31, tag=2)
                             + read_reg(REG_HIST_STATE + 3, tag=3))
    assert [r.word for r in outcome.responses] == [
        0x0E_04_05_01_00000000, 0x02_31_00_02_40000000, 0x01_13_00_03_000F0000]
    assert engine.count[3] == 0 and engine.pointer[3] == 0


def test_write_hist_refreshes_the_window():
    # Tensor 6: slots 0 to 3 hold 2.0 and the window is those four, so so =
    # 8 - 1 = 7. 2^20 written into slot 8, outside the window, changes
    # nothing. After the first job commits +0 into slot 4, 2^20 written into
    # slot 3, inside the window, gives the next RUN so = 8 - 20 = -12.
    a, b = single_value_job(E4M3, E4M3, {})
    words = [w for slot in range(4) for w in write_hist(6 * 16 + slot, 0x40000000)]
    words += write_reg(REG_HIST_STATE + 6, [hist_state_value(4, 4, 4)])
    words += configure(JobConfig(tensor=6)) + write_hist(6 * 16 + 8, 0x49800000) + run(tag=1)
    words += write_hist(6 * 16 + 3, 0x49800000) + run(tag=2)
    outcome = Engine().execute(words, a + a, b + b)
    assert [r.word for r in outcome.job_dones] == [0x03_07_06_01_00000000, 0x03_F4_06_02_00000000]


def test_first_run_after_reset_has_an_empty_window():
    # 16 entries of 3,000 give so = -4. A reset clears the count, so the
    # next RUN on the tensor gets so = 0, while the entries stay.
    a, b = single_value_job(E4M3, E4M3, {})
    words = [w for slot in range(16) for w in write_hist(7 * 16 + slot, 0x453B8000)]
    words += write_reg(REG_HIST_STATE + 7, [hist_state_value(0, 16, 16)])
    engine = Engine()
    before = engine.execute(words + configure(JobConfig(tensor=7)) + run(tag=1), a, b)
    assert before.job_dones[0].word >> 48 & 0xFF == 0xFC
    engine.reset()
    after = engine.execute(configure(JobConfig(tensor=7)) + run(tag=2) + read_hist(7 * 16 + 5, tag=3), a, b)
    assert after.job_dones[0].word == 0x03_00_07_02_00000000
    assert after.responses[0].word == 0x02_75_00_03_453B8000


def test_write_check_is_a_multiset():
    config, a_beats, b_beats = layout_job()
    outcome = Engine().execute(configure(config) + run(), a_beats, b_beats)
    writes = [(w.bank, w.addr, w.data) for w in outcome.writes]
    assert outcome.check_writes(list(reversed(writes))) == []
    assert outcome.check_writes(writes[:-1]) != []
    assert outcome.check_writes(writes + writes[:1]) != []
    changed = writes[:5] + [(writes[5][0], writes[5][1], writes[5][2] ^ 1)] + writes[6:]
    assert outcome.check_writes(changed) != []
