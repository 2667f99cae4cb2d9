# ============================================================================
# random_job.py -- seeded random job with its expected outcome
# ============================================================================

import random
from dataclasses import dataclass

from .engine import (REG_HIST_STATE, Engine, JobConfig, configure,
                     hist_state_value, pack_job, run, sync, write_hist,
                     write_reg)
from .fp8 import E4M3, E5M2, FORMATS

STEP_CHOICES = (1, 2, 3, 5, 7, 8, 9, 12, 16)


@dataclass
class RandomJob:
    seed: int
    k: int
    config: JobConfig
    history: list       # (address, entry) written before the job
    hist_state: int     # HIST_STATE of the job's tensor
    commands: list
    a_beats: list
    b_beats: list
    outcome: object

    @property
    def job(self):
        return self.outcome.jobs[0].result


def fp8_code(rng, fmt, center, specials):
    spec = FORMATS[fmt]
    pick = rng.random()
    if pick < specials:
        return rng.choice((0x7F, 0xFF)) if fmt == E4M3 else rng.choice((0x7C, 0xFC, 0x7E))
    if pick < 0.06:
        return rng.choice((0x00, 0x80))
    if pick < 0.10:
        return (rng.getrandbits(1) << 7) | rng.randint(1, (1 << spec.man_bits) - 1)
    top_field = 15 if fmt == E4M3 else 30
    field = min(max(center + spec.bias + rng.randint(-3, 3), 1), top_field)
    mant = rng.getrandbits(spec.man_bits)
    if fmt == E4M3 and field == 15:
        mant = min(mant, 6)
    return (rng.getrandbits(1) << 7) | (field << spec.man_bits) | mant


def history_entry(rng, typical):
    """An entry near the typical |y| of the job, now and then far off, zero
    or special."""
    pick = rng.random()
    if pick < 0.1:
        return 0
    if pick < 0.15:
        return rng.choice((0x7F800000, 0x00000123, 0x7FC00000))
    if pick < 0.85:
        exp = typical + rng.randint(-3, 3)
    else:
        exp = rng.randint(-126, 127)
    exp = min(max(exp, -126), 127)
    return (rng.getrandbits(1) << 31) | ((exp + 127) << 23) | rng.getrandbits(23)


def random_config(rng):
    if rng.random() < 0.8:
        scale_a, scale_b = rng.randint(-8, 8), rng.randint(-8, 8)
    else:
        scale_a, scale_b = rng.randint(-128, 127), rng.randint(-128, 127)
    return JobConfig(
        a_fmt=rng.choice((E4M3, E5M2)),
        b_fmt=rng.choice((E4M3, E5M2)),
        out_fmt=rng.choice((E4M3, E5M2)),
        scale_a=scale_a,
        scale_b=scale_b,
        steps=rng.choice(STEP_CHOICES),
        pairs=rng.randint(1, 3),
        tensor=rng.randrange(16),
        row_base=rng.getrandbits(12),
        row_stride=rng.getrandbits(12),
        col_base=rng.getrandbits(12),
        col_stride=rng.getrandbits(12))


def random_job(seed, k=4, specials=0.002):
    """One job from a seed: history set-up, configuration, beats and the
    model's outcome. Unused slice positions are filled with random bytes."""
    rng = random.Random(seed)
    config = random_config(rng)

    # History of the job's tensor
    a_center = rng.randint(-4, 4)
    b_center = rng.randint(-4, 4)
    typical = a_center + b_center + (config.steps * k).bit_length() - config.scale_sum
    history = []
    hist_state = hist_state_value(0, 0, 16)
    if rng.random() < 0.7:
        base = config.tensor * 16
        history = [(base + slot, history_entry(rng, typical)) for slot in range(16)]
        hist_state = hist_state_value(rng.randrange(16), rng.randint(0, 16), rng.randint(1, 16))

    # Operand blocks
    a_blocks, b_blocks = [], []
    for _ in range(2 * config.pairs):
        a_blocks.append([[[fp8_code(rng, config.a_fmt, a_center, specials) for _ in range(k)]
                          for _ in range(8)] for _ in range(config.steps)])
        b_blocks.append([[[fp8_code(rng, config.b_fmt, b_center, specials) for _ in range(k)]
                          for _ in range(8)] for _ in range(config.steps)])
    filler_width = 64 * k
    a_beats = pack_job(a_blocks, k, lambda _: rng.getrandbits(filler_width))
    b_beats = pack_job(b_blocks, k, lambda _: rng.getrandbits(filler_width))

    # Commands
    tag = rng.getrandbits(8)
    commands = []
    for address, entry in history:
        commands += write_hist(address, entry, tag)
    commands += write_reg(REG_HIST_STATE + config.tensor, [hist_state], tag)
    commands += configure(config, tag)
    commands += run(tag)
    commands += sync((tag + 1) & 0xFF)

    outcome = Engine(k=k).execute(commands, a_beats, b_beats)
    return RandomJob(seed, k, config, history, hist_state, commands, a_beats, b_beats, outcome)


def render(job, command_line):
    """Text form, one item a line, hex fields."""
    config = job.config
    result = job.job
    lines = [f"// {command_line}"]
    lines.append(f"k {job.k:x}")
    fields = (
        ("a_fmt", config.a_fmt), ("b_fmt", config.b_fmt), ("out_fmt", config.out_fmt),
        ("scale_a", config.scale_a & 0xFF), ("scale_b", config.scale_b & 0xFF),
        ("steps", config.steps), ("pairs", config.pairs), ("tensor", config.tensor),
        ("row_base", config.row_base), ("row_stride", config.row_stride),
        ("col_base", config.col_base), ("col_stride", config.col_stride),
    )
    lines += [f"config {name} {value:x}" for name, value in fields]
    lines += [f"hist {address:02x} {entry:08x}" for address, entry in job.history]
    lines.append(f"state {config.tensor:x} {job.hist_state:08x}")
    lines.append(f"so {result.so & 0xFF:02x}")
    lines += [f"cmd {word:016x}" for word in job.commands]
    lines += [f"a {beat:0128x}" for beat in job.a_beats]
    lines += [f"b {beat:0128x}" for beat in job.b_beats]
    for block, (lane_block, output_block, code_block) in enumerate(
            zip(result.lanes, result.outputs, result.codes)):
        for i in range(8):
            for j in range(8):
                lines.append(f"lane {block:x} {i:x} {j:x} {lane_block[i][j]:08x} "
                             f"{output_block[i][j]:08x} {code_block[i][j]:02x}")
    lines += [f"word {word.bank:x} {word.addr:03x} {word.data:016x}" for word in result.words]
    lines.append(f"amax {result.amax:08x}")
    lines += [f"rsp {item.word:016x}" for item in job.outcome.job_dones + job.outcome.responses]
    return "\n".join(lines) + "\n"
