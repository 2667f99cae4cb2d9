.. ============================================================================
.. index.rst -- contents of the engine documentation
.. ============================================================================

#########################
FP8 GEMM engine documents
#########################

The engine multiplies FP8 matrices into FP32 and casts the results back to FP8
with a delayed power-of-two scale, at 800 MHz on ASAP7. Its documents are
listed below.

+------------------------+--------------------------------------------------------------+
| Document               | Contents                                                     |
+========================+==============================================================+
| Specification          | the design, data flow, scaling, reset and test, floorplan    |
|                        | and clocking with the measured figures of both levels, the   |
|                        | main sizes and margins, verification and sign-off            |
+------------------------+--------------------------------------------------------------+
| Interface              | every port of both levels, the operand and command formats,  |
| specification          | responses, registers, bank words, reset timing and the       |
|                        | outcome of every collision                                   |
+------------------------+--------------------------------------------------------------+
| Arithmetic             | the exact rules of the lane, dequantization, amax, output    |
| specification          | scale and cast, with worked examples                         |
+------------------------+--------------------------------------------------------------+
| Design review          | the review findings, their fixes and the tests and runs that |
|                        | cover them                                                   |
+------------------------+--------------------------------------------------------------+
| Integration notes      | edges, clock, reset, scan, power and the hand-off views for  |
|                        | the chip                                                     |
+------------------------+--------------------------------------------------------------+

The versions of the tools that run each step are listed in the README of
``tools/``.
