# ============================================================================
# engine.py -- job and command stream models
# ============================================================================

from collections import Counter
from dataclasses import dataclass, field

from .arith import amax_update, cast, dequantize, lane_step, output_scale, window_entries
from .fp8 import E4M3

ROWS = 8
BANKS = 8
ADDR_MASK = 0xFFF
BEAT_BITS = 512
HISTORY_SLOTS = 16
TENSORS = 16
CONTEXTS = 4

# Opcodes
OP_NOP = 0x00
OP_WRITE_REG = 0x01
OP_READ_REG = 0x02
OP_WRITE_HIST = 0x03
OP_READ_HIST = 0x04
OP_RUN = 0x05
OP_SYNC = 0x06

# Response kinds
RSP_REG_DATA = 0x01
RSP_HIST_DATA = 0x02
RSP_JOB_DONE = 0x03
RSP_SYNC_DONE = 0x04
RSP_ERROR = 0x0E

# Error codes
ERR_BAD_OPCODE = 1
ERR_BAD_REGISTER = 2
ERR_BAD_LENGTH = 3
ERR_REFUSED_RUN = 4

# Registers and their stored fields
REG_FORMAT = 0x00
REG_SCALE_A = 0x01
REG_SCALE_B = 0x02
REG_STEPS = 0x03
REG_PAIRS = 0x04
REG_TENSOR = 0x05
REG_ROW_BASE = 0x06
REG_ROW_STRIDE = 0x07
REG_COL_BASE = 0x08
REG_COL_STRIDE = 0x09
REG_HIST_STATE = 0x10
REG_INFO = 0x20

STAGED_MASKS = {
    REG_FORMAT:     0x7,
    REG_SCALE_A:    0xFF,
    REG_SCALE_B:    0xFF,
    REG_STEPS:      0xFFF,
    REG_PAIRS:      0xFFFF,
    REG_TENSOR:     0xF,
    REG_ROW_BASE:   0xFFF,
    REG_ROW_STRIDE: 0xFFF,
    REG_COL_BASE:   0xFFF,
    REG_COL_STRIDE: 0xFFF,
}
INFO_ID = 0x4745


class ModelError(Exception):
    pass


def signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


# ----------------------------------------------------------------------------
# Job configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class JobConfig:
    a_fmt: int = E4M3
    b_fmt: int = E4M3
    out_fmt: int = E4M3
    scale_a: int = 0
    scale_b: int = 0
    steps: int = 1
    pairs: int = 1
    tensor: int = 0
    row_base: int = 0
    row_stride: int = 0
    col_base: int = 0
    col_stride: int = 0

    @property
    def scale_sum(self):
        return self.scale_a + self.scale_b

    def registers(self):
        """Staged register values, by index, that select this job."""
        return {
            REG_FORMAT:     self.a_fmt | (self.b_fmt << 1) | (self.out_fmt << 2),
            REG_SCALE_A:    self.scale_a & 0xFF,
            REG_SCALE_B:    self.scale_b & 0xFF,
            REG_STEPS:      self.steps,
            REG_PAIRS:      self.pairs,
            REG_TENSOR:     self.tensor,
            REG_ROW_BASE:   self.row_base,
            REG_ROW_STRIDE: self.row_stride,
            REG_COL_BASE:   self.col_base,
            REG_COL_STRIDE: self.col_stride,
        }

    @classmethod
    def from_registers(cls, registers):
        fmt = registers[REG_FORMAT]
        return cls(
            a_fmt=fmt & 1,
            b_fmt=(fmt >> 1) & 1,
            out_fmt=(fmt >> 2) & 1,
            scale_a=signed8(registers[REG_SCALE_A]),
            scale_b=signed8(registers[REG_SCALE_B]),
            steps=registers[REG_STEPS],
            pairs=registers[REG_PAIRS],
            tensor=registers[REG_TENSOR],
            row_base=registers[REG_ROW_BASE],
            row_stride=registers[REG_ROW_STRIDE],
            col_base=registers[REG_COL_BASE],
            col_stride=registers[REG_COL_STRIDE])


# ----------------------------------------------------------------------------
# Slices and beats
# ----------------------------------------------------------------------------

# A slice is 8 rows (A) or 8 columns (B) of K codes: slice[i][k].

def slices_per_beat(k):
    if k not in (2, 4, 8):
        raise ModelError(f"K = {k} is not supported")
    return 8 // k


def beats_per_pair(k, steps):
    per_beat = slices_per_beat(k)
    return -(-2 * steps // per_beat)


def slice_bits(slice_codes, k):
    word = 0
    for i, row in enumerate(slice_codes):
        for index, code in enumerate(row):
            word |= code << ((i * k + index) * 8)
    return word


def slice_codes(word, k):
    return [[(word >> ((i * k + index) * 8)) & 0xFF for index in range(k)] for i in range(ROWS)]


def pair_slices(blocks, pair):
    """The 2n slices of a pair in stream order, from blocks[g][step]."""
    first, second = blocks[2 * pair], blocks[2 * pair + 1]
    order = []
    for step in range(len(first)):
        order.append(first[step])
        order.append(second[step])
    return order


def pack_pair(slices, k, filler=None):
    """Beats of one pair. Unused slice positions of the last beat are taken
    from filler(position) when given, else zero."""
    per_beat = slices_per_beat(k)
    width = 64 * k
    beats = []
    for start in range(0, len(slices), per_beat):
        beat = 0
        for position in range(per_beat):
            index = start + position
            if index < len(slices):
                word = slice_bits(slices[index], k)
            else:
                word = filler(position) & ((1 << width) - 1) if filler else 0
            beat |= word << (position * width)
        beats.append(beat)
    return beats


def unpack_pair(beats, k, steps):
    per_beat = slices_per_beat(k)
    width = 64 * k
    if len(beats) != beats_per_pair(k, steps):
        raise ModelError(f"a pair of {steps} steps takes {beats_per_pair(k, steps)} beats, not {len(beats)}")
    slices = []
    for index in range(2 * steps):
        beat = beats[index // per_beat]
        word = (beat >> ((index % per_beat) * width)) & ((1 << width) - 1)
        slices.append(slice_codes(word, k))
    return slices


def pack_job(blocks, k, filler=None):
    """Beats of a whole job from blocks[g][step] (g = 2p + blk)."""
    beats = []
    for pair in range(len(blocks) // 2):
        beats.extend(pack_pair(pair_slices(blocks, pair), k, filler))
    return beats


def unpack_job(beats, k, steps, pairs):
    """blocks[g][step] of a job from its beats."""
    per_pair = beats_per_pair(k, steps)
    if len(beats) != per_pair * pairs:
        raise ModelError(f"the job takes {per_pair * pairs} beats, not {len(beats)}")
    blocks = []
    for pair in range(pairs):
        slices = unpack_pair(beats[pair * per_pair:(pair + 1) * per_pair], k, steps)
        blocks.append(slices[0::2])
        blocks.append(slices[1::2])
    return blocks


# ----------------------------------------------------------------------------
# Job model
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class BankWord:
    bank: int
    addr: int
    data: int
    block: int
    column: bool
    index: int          # block row i or block column j


@dataclass
class JobResult:
    config: JobConfig
    so: int
    lanes: list         # lanes[g][i][j]: FP32 after the block's last step
    outputs: list       # outputs[g][i][j]: dequantized FP32
    codes: list         # codes[g][i][j]: FP8 result
    words: list
    amax: int

    def job_done(self, tag):
        """The JOB_DONE response of this job."""
        return response(RSP_JOB_DONE, self.so & 0xFF, self.config.tensor, tag, self.amax)


def block_words(config, block, codes):
    """The eight row words and eight column words of one block."""
    words = []
    row_addr = (config.row_base + block * config.row_stride) & ADDR_MASK
    col_addr = (config.col_base + block * config.col_stride) & ADDR_MASK
    for i in range(ROWS):
        data = sum(codes[i][j] << (8 * j) for j in range(ROWS))
        words.append(BankWord(i, row_addr, data, block, False, i))
    for j in range(ROWS):
        data = sum(codes[i][j] << (8 * i) for i in range(ROWS))
        words.append(BankWord((j + 4) % BANKS, col_addr, data, block, True, j))
    return words


def run_job(config, a_beats, b_beats, so, k):
    """Results of one job from its operand beats, with the output scale so
    already chosen from the tensor's window."""
    a_blocks = unpack_job(a_beats, k, config.steps, config.pairs)
    b_blocks = unpack_job(b_beats, k, config.steps, config.pairs)
    return run_blocks(config, a_blocks, b_blocks, so)


def run_blocks(config, a_blocks, b_blocks, so):
    lanes, outputs, codes, words = [], [], [], []
    amax = 0
    for block, (a_steps, b_steps) in enumerate(zip(a_blocks, b_blocks, strict=True)):
        lane_block, output_block, code_block = [], [], []
        for i in range(ROWS):
            lane_row, output_row, code_row = [], [], []
            for j in range(ROWS):
                acc = 0
                for step in range(config.steps):
                    acc = lane_step(acc, a_steps[step][i], b_steps[step][j],
                                    config.a_fmt, config.b_fmt, step == 0)
                y = dequantize(acc, config.scale_sum)
                amax = amax_update(amax, y)
                lane_row.append(acc)
                output_row.append(y)
                code_row.append(cast(y, so, config.out_fmt))
            lane_block.append(lane_row)
            output_block.append(output_row)
            code_block.append(code_row)
        lanes.append(lane_block)
        outputs.append(output_block)
        codes.append(code_block)
        words.extend(block_words(config, block, code_block))
    return JobResult(config, so, lanes, outputs, codes, words, amax)


# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

def header(opcode, index=0, length=0, tag=0):
    return ((opcode & 0xFF) << 56) | ((index & 0xFF) << 48) | ((length & 0xFF) << 40) | ((tag & 0xFF) << 32)


def write_reg(index, values, tag=0):
    return [header(OP_WRITE_REG, index, len(values), tag)] + [value & 0xFFFFFFFF for value in values]


def read_reg(index, tag=0):
    return [header(OP_READ_REG, index, 0, tag)]


def write_hist(address, entry, tag=0):
    return [header(OP_WRITE_HIST, address, 1, tag), entry & 0xFFFFFFFF]


def read_hist(address, tag=0):
    return [header(OP_READ_HIST, address, 0, tag)]


def run(tag=0):
    return [header(OP_RUN, 0, 0, tag)]


def sync(tag=0):
    return [header(OP_SYNC, 0, 0, tag)]


def nop(index=0, tag=0):
    return [header(OP_NOP, index, 0, tag)]


def configure(config, tag=0):
    values = config.registers()
    return write_reg(REG_FORMAT, [values[index] for index in sorted(values)], tag)


def hist_state_value(pointer, count, window):
    return (pointer & 0xF) | (min(count, 16) << 4) | (((window - 1) & 0xF) << 16)


# The tag sits in bits [39:32] of a header and of every response.
RESPONSE_TAG_SHIFT = 32
RESPONSE_TAG_MASK = 0xFF


def response(kind, high=0, middle=0, tag=0, low=0):
    return ((kind << 56) | ((high & 0xFF) << 48) | ((middle & 0xFF) << 40)
            | ((tag & RESPONSE_TAG_MASK) << RESPONSE_TAG_SHIFT) | (low & 0xFFFFFFFF))


# ----------------------------------------------------------------------------
# Command stream model
# ----------------------------------------------------------------------------

FULL_MASK = (1 << 64) - 1
DATA_MASK = 0xFFFFFFFF


@dataclass(frozen=True)
class Response:
    word: int
    mask: int           # bits that must match; [31:0] is free for an unwritten entry
    command: int        # index of the packet that caused it
    run: int = -1       # RUN number, for JOB_DONE

    @property
    def kind(self):
        return self.word >> 56

    def matches(self, word):
        return (word ^ self.word) & self.mask == 0


@dataclass
class JobRecord:
    command: int
    tag: int
    result: JobResult


@dataclass
class Outcome:
    responses: list = field(default_factory=list)   # command order, JOB_DONE excluded
    job_dones: list = field(default_factory=list)   # RUN order
    jobs: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    packets: int = 0
    partial_words: int = 0
    a_used: int = 0
    b_used: int = 0

    def all_responses(self):
        return self.responses + self.job_dones

    def memory(self):
        """Final bank contents: (bank, addr) -> set of values that may be
        there. A set has more than one value where words collide."""
        contents = {}
        for word in self.writes:
            contents.setdefault((word.bank, word.addr), set()).add(word.data)
        return contents

    def check_writes(self, observed):
        """Compare (bank, addr, data) writes as a multiset, since the order of
        writes on a bank is free. Returns a list of faults."""
        expected = Counter((word.bank, word.addr, word.data) for word in self.writes)
        seen = Counter(tuple(word) for word in observed)
        faults = []
        for key, count in sorted((expected - seen).items()):
            faults.append(f"missing write bank {key[0]} addr 0x{key[1]:03x} data 0x{key[2]:016x} (x{count})")
        for key, count in sorted((seen - expected).items()):
            faults.append(f"unexpected write bank {key[0]} addr 0x{key[1]:03x} data 0x{key[2]:016x} (x{count})")
        return faults

    def check_responses(self, observed):
        """Check an observed response sequence against the ordering rules:
        command responses in command order, JOB_DONEs in RUN order, a
        JOB_DONE after the responses of every command ahead of its RUN, and
        a SYNC_DONE after the JOB_DONE of every earlier RUN. Returns a list
        of faults."""
        faults = []
        next_response = 0
        next_done = 0
        for position, word in enumerate(observed):
            label = f"response {position} (0x{word:016x})"
            if word >> 56 == RSP_JOB_DONE:
                if next_done >= len(self.job_dones):
                    faults.append(f"{label}: no JOB_DONE expected")
                    continue
                expected = self.job_dones[next_done]
                next_done += 1
                if not expected.matches(word):
                    faults.append(f"{label}: expected JOB_DONE 0x{expected.word:016x}")
                ahead = sum(1 for item in self.responses if item.command < expected.command)
                if next_response < ahead:
                    faults.append(f"{label}: JOB_DONE ahead of a response to an earlier command")
                continue
            if next_response >= len(self.responses):
                faults.append(f"{label}: no further response expected")
                continue
            expected = self.responses[next_response]
            next_response += 1
            if not expected.matches(word):
                faults.append(f"{label}: expected 0x{expected.word:016x}")
            if expected.kind == RSP_SYNC_DONE:
                earlier = sum(1 for item in self.job_dones if item.command < expected.command)
                if next_done < earlier:
                    faults.append(f"{label}: SYNC_DONE ahead of an earlier JOB_DONE")
        if next_response < len(self.responses):
            faults.append(f"{len(self.responses) - next_response} command responses missing")
        if next_done < len(self.job_dones):
            faults.append(f"{len(self.job_dones) - next_done} JOB_DONE responses missing")
        return faults


class Engine:
    """Architectural state of the engine and the effect of a command stream.
    Every wait of the command rules makes the outcome equal to running each
    packet to completion in order, so packets are taken one at a time."""

    def __init__(self, k=4, history=None):
        slices_per_beat(k)
        self.k = k
        self.history = list(history) if history is not None else [None] * (TENSORS * HISTORY_SLOTS)
        self.reset()

    def reset(self):
        """Reset leaves the history SRAM as it is."""
        self.staged = {index: 0 for index in STAGED_MASKS}
        self.pointer = [0] * TENSORS
        self.count = [0] * TENSORS
        self.window = [HISTORY_SLOTS] * TENSORS

    # Registers

    def readable(self, index):
        return index in STAGED_MASKS or REG_HIST_STATE <= index < REG_HIST_STATE + TENSORS or index == REG_INFO

    def writable(self, index):
        return index in STAGED_MASKS or REG_HIST_STATE <= index < REG_HIST_STATE + TENSORS

    def read_register(self, index):
        if index in STAGED_MASKS:
            return self.staged[index]
        if REG_HIST_STATE <= index < REG_HIST_STATE + TENSORS:
            tensor = index - REG_HIST_STATE
            return hist_state_value(self.pointer[tensor], self.count[tensor], self.window[tensor])
        if index == REG_INFO:
            return self.k | (CONTEXTS << 8) | (INFO_ID << 16)
        raise ModelError(f"register 0x{index:02x} is unknown")

    def write_register(self, index, value):
        if index in STAGED_MASKS:
            self.staged[index] = value & STAGED_MASKS[index]
            return
        tensor = index - REG_HIST_STATE
        self.pointer[tensor] = value & 0xF
        self.count[tensor] = min((value >> 4) & 0x1F, HISTORY_SLOTS)
        self.window[tensor] = ((value >> 16) & 0xF) + 1

    # History

    def tensor_entries(self, tensor):
        return self.history[tensor * HISTORY_SLOTS:(tensor + 1) * HISTORY_SLOTS]

    def scale_for(self, tensor, out_fmt):
        entries = window_entries(self.tensor_entries(tensor), self.pointer[tensor],
                                 self.count[tensor], self.window[tensor])
        if None in entries:
            raise ModelError(f"the window of tensor {tensor} holds an entry never written")
        return output_scale(entries, out_fmt)

    def commit(self, tensor, amax):
        self.history[tensor * HISTORY_SLOTS + self.pointer[tensor]] = amax
        self.pointer[tensor] = (self.pointer[tensor] + 1) % HISTORY_SLOTS
        self.count[tensor] = min(self.count[tensor] + 1, HISTORY_SLOTS)

    # Command stream

    def execute(self, words, a_beats=(), b_beats=()):
        outcome = Outcome()
        position = 0
        command = 0
        while position < len(words):
            head = words[position]
            length = (head >> 40) & 0xFF
            if position + 1 + length > len(words):
                outcome.partial_words = len(words) - position
                break
            data = words[position + 1:position + 1 + length]
            self.packet(outcome, command, head, data, a_beats, b_beats)
            position += 1 + length
            command += 1
        outcome.packets = command
        return outcome

    def packet(self, outcome, command, head, data, a_beats, b_beats):
        opcode = head >> 56
        index = (head >> 48) & 0xFF
        length = (head >> 40) & 0xFF
        tag = (head >> 32) & 0xFF

        def answer(word, mask=FULL_MASK):
            outcome.responses.append(Response(word, mask, command))

        def error(code):
            answer(response(RSP_ERROR, code, opcode, tag))

        if opcode not in (OP_NOP, OP_WRITE_REG, OP_READ_REG, OP_WRITE_HIST, OP_READ_HIST, OP_RUN, OP_SYNC):
            error(ERR_BAD_OPCODE)
            return
        wanted = {OP_WRITE_HIST: 1}.get(opcode, 0)
        if (opcode == OP_WRITE_REG and length == 0) or (opcode != OP_WRITE_REG and length != wanted):
            error(ERR_BAD_LENGTH)
            return

        if opcode == OP_NOP:
            return
        if opcode == OP_WRITE_REG:
            if not all(self.writable(index + offset) for offset in range(length)):
                error(ERR_BAD_REGISTER)
                return
            for offset, value in enumerate(data):
                self.write_register(index + offset, value & DATA_MASK)
        elif opcode == OP_READ_REG:
            if not self.readable(index):
                error(ERR_BAD_REGISTER)
                return
            answer(response(RSP_REG_DATA, index, 0, tag, self.read_register(index)))
        elif opcode == OP_WRITE_HIST:
            self.history[index] = data[0] & DATA_MASK
        elif opcode == OP_READ_HIST:
            entry = self.history[index]
            if entry is None:
                answer(response(RSP_HIST_DATA, index, 0, tag), FULL_MASK & ~DATA_MASK)
            else:
                answer(response(RSP_HIST_DATA, index, 0, tag, entry))
        elif opcode == OP_RUN:
            self.start(outcome, command, tag, a_beats, b_beats)
        else:
            answer(response(RSP_SYNC_DONE, 0, 0, tag))

    def start(self, outcome, command, tag, a_beats, b_beats):
        config = JobConfig.from_registers(self.staged)
        if config.steps == 0 or config.pairs == 0:
            outcome.responses.append(Response(
                response(RSP_ERROR, ERR_REFUSED_RUN, OP_RUN, tag), FULL_MASK, command))
            return

        # Operand beats of this job
        count = beats_per_pair(self.k, config.steps) * config.pairs
        if outcome.a_used + count > len(a_beats) or outcome.b_used + count > len(b_beats):
            raise ModelError(f"the RUN of packet {command} needs {count} beats on each stream")
        a_job = a_beats[outcome.a_used:outcome.a_used + count]
        b_job = b_beats[outcome.b_used:outcome.b_used + count]
        outcome.a_used += count
        outcome.b_used += count

        # Scale, results, commit
        so = self.scale_for(config.tensor, config.out_fmt)
        result = run_job(config, a_job, b_job, so, self.k)
        self.commit(config.tensor, result.amax)
        outcome.jobs.append(JobRecord(command, tag, result))
        outcome.writes.extend(result.words)
        outcome.job_dones.append(Response(result.job_done(tag), FULL_MASK, command, len(outcome.job_dones)))
