--- a/model/gemm_model/engine.py
+++ b/model/gemm_model/engine.py
@@ -17,6 +17,7 @@
 CONTEXTS = 4
 
 # Opcodes
+OP_NOP = 0x00
 OP_WRITE_REG = 0x01
 OP_READ_REG = 0x02
 OP_WRITE_HIST = 0x03
@@ -333,6 +334,10 @@
     return [header(OP_SYNC, 0, 0, tag)]
 
 
+def nop(index=0, tag=0):
+    return [header(OP_NOP, index, 0, tag)]
+
+
 def configure(config, tag=0):
     values = config.registers()
     return write_reg(REG_FORMAT, [values[index] for index in sorted(values)], tag)
@@ -550,7 +555,7 @@
         def error(code):
             answer(response(RSP_ERROR, code, opcode, tag))
 
-        if opcode not in (OP_WRITE_REG, OP_READ_REG, OP_WRITE_HIST, OP_READ_HIST, OP_RUN, OP_SYNC):
+        if opcode not in (OP_NOP, OP_WRITE_REG, OP_READ_REG, OP_WRITE_HIST, OP_READ_HIST, OP_RUN, OP_SYNC):
             error(ERR_BAD_OPCODE)
             return
         wanted = {OP_WRITE_HIST: 1}.get(opcode, 0)
@@ -558,6 +563,8 @@
             error(ERR_BAD_LENGTH)
             return
 
+        if opcode == OP_NOP:
+            return
         if opcode == OP_WRITE_REG:
             if not all(self.writable(index + offset) for offset in range(length)):
                 error(ERR_BAD_REGISTER)
--- a/tests/test_engine_model.py
+++ b/tests/test_engine_model.py
@@ -11,11 +11,11 @@
 import pytest                                                   # noqa: E402
 
 from gemm_model.engine import (                                 # noqa: E402
-    OP_READ_HIST, OP_READ_REG, OP_RUN, OP_WRITE_HIST, OP_WRITE_REG, REG_FORMAT,
-    REG_HIST_STATE, REG_INFO, REG_STEPS, REG_TENSOR, Engine, JobConfig,
-    ModelError, beats_per_pair, configure, header, hist_state_value, pack_job,
-    pack_pair, read_hist, read_reg, run, run_job, sync, unpack_job,
-    unpack_pair, write_hist, write_reg)
+    OP_NOP, OP_READ_HIST, OP_READ_REG, OP_RUN, OP_WRITE_HIST, OP_WRITE_REG,
+    REG_FORMAT, REG_HIST_STATE, REG_INFO, REG_STEPS, REG_TENSOR, Engine,
+    JobConfig, ModelError, beats_per_pair, configure, header, hist_state_value,
+    nop, pack_job, pack_pair, read_hist, read_reg, run, run_job, sync,
+    unpack_job, unpack_pair, write_hist, write_reg)
 from gemm_model.fp8 import E4M3, E5M2                            # noqa: E402
 
 E4M3_ONE = 0x38
@@ -258,6 +258,86 @@
     assert outcome.packets == 6 and not outcome.jobs
 
 
+# ----------------------------------------------------------------------------
+# No-operation
+# ----------------------------------------------------------------------------
+
+def padded_to_bursts(words, burst=8):
+    """A command buffer as the command processor writes it: whole bursts of
+    eight words, the last one filled with zero words."""
+    return words + [0] * (-len(words) % burst)
+
+
+def test_zero_words_between_packets_send_nothing():
+    engine = Engine()
+    words = (read_reg(REG_STEPS, tag=1) + [0, 0] + write_reg(REG_STEPS, [5], tag=2) + [0]
+             + read_reg(REG_STEPS, tag=3) + [0] * 3)
+    outcome = engine.execute(words)
+    assert [r.word for r in outcome.responses] == [0x01_03_00_01_00000000, 0x01_03_00_03_00000005]
+    assert outcome.packets == 9 and outcome.partial_words == 0
+    assert engine.staged[REG_STEPS] == 5
+
+
+def test_nop_fields_other_than_opcode_and_length_are_ignored():
+    # Index 0x20, tag 0x5A and bits [31:0] set: still no action and no response
+    engine = Engine(k=4)
+    outcome = engine.execute(nop(index=0x20, tag=0x5A) + [header(OP_NOP, 0x13, 0, 0xFF) | 0xDEADBEEF]
+                             + read_reg(REG_INFO, tag=0x5B))
+    assert [r.word for r in outcome.responses] == [0x01_20_00_5B_47450404]
+    assert engine.staged == Engine(k=4).staged and engine.history == [None] * 256
+
+
+def test_burst_tails_change_no_outcome():
+    # Three buffers of 3, 12 and 3 words, each padded to whole bursts: the
+    # responses, the job and the history are those of the same packets
+    # without padding. The zero words among the configuration's data stay
+    # data, because the length frames them.
+    a, b = single_value_job(E4M3, E4M3, {(0, 0): ([E4M3_ONE, 0, 0, 0], [E4M3_ONE, 0, 0, 0])})
+    buffers = [write_hist(0x31, 0x40000000) + read_reg(REG_INFO, tag=1),
+               configure(JobConfig(tensor=3)) + run(tag=2),
+               sync(tag=3) + read_hist(0x31, tag=4) + read_reg(REG_HIST_STATE + 3, tag=5)]
+    plain_engine, padded_engine = Engine(k=4), Engine(k=4)
+    plain = plain_engine.execute([w for words in buffers for w in words], a, b)
+    padded_words = [w for words in buffers for w in padded_to_bursts(words)]
+    assert len(padded_words) == 32
+    padded = padded_engine.execute(padded_words, a, b)
+    assert [r.word for r in padded.responses] == [r.word for r in plain.responses]
+    assert [r.word for r in padded.job_dones] == [r.word for r in plain.job_dones]
+    assert padded.check_writes([(w.bank, w.addr, w.data) for w in plain.writes]) == []
+    assert padded_engine.history == plain_engine.history and padded_engine.count == plain_engine.count
+    assert padded.packets == plain.packets + 14
+
+
+def test_nop_with_data_is_bad_length():
+    # Opcode 0x00 with data: BAD_LENGTH (3) with opcode 0x00 in [47:40], and
+    # the data words, here a READ_REG and a RUN header, are dropped
+    engine = Engine()
+    words = ([header(OP_NOP, 0x03, 2, 0x41)] + read_reg(REG_INFO, tag=0x77) + run(tag=0x78)
+             + [header(OP_NOP, 0x00, 1, 0x42), 0]
+             + [header(0x07, 0x00, 0, 0x43)]
+             + sync(tag=0x44))
+    outcome = engine.execute(words, [0], [0])
+    assert [r.word for r in outcome.responses] == [
+        0x0E_03_00_41_00000000,
+        0x0E_03_00_42_00000000,
+        0x0E_01_07_43_00000000,
+        0x04_00_00_44_00000000,
+    ]
+    assert outcome.packets == 4 and not outcome.jobs and outcome.a_used == 0
+
+
+def test_nop_of_255_data_words():
+    words = [header(OP_NOP, 0, 255, 0x51)] + [0] * 255 + read_reg(REG_STEPS, tag=0x52)
+    outcome = Engine().execute(words)
+    assert [r.word for r in outcome.responses] == [0x0E_03_00_51_00000000, 0x01_03_00_52_00000000]
+    assert outcome.packets == 2
+
+
+def test_partial_nop_packet_is_not_acted_on():
+    outcome = Engine().execute([header(OP_NOP, 0, 2, 0x61), 0])
+    assert outcome.partial_words == 2 and outcome.packets == 0 and not outcome.responses
+
+
 def test_partial_packet_is_not_acted_on():
     outcome = Engine().execute([header(OP_WRITE_REG, REG_STEPS, 2), 5])
     assert outcome.partial_words == 2 and outcome.packets == 0
