.. ============================================================================
.. arithmetic.rst -- exact arithmetic rules of the engine
.. ============================================================================

########################
Arithmetic specification
########################

The engine's arithmetic is defined exactly, and the RTL is bit-exact against
the reference model, which implements these rules. Every lane accumulates FP8
products into FP32 with one rounding a step, the output path dequantizes and
casts, and the amax history sets the output scale. The FP8 encodings follow
the paper "FP8 Formats for Deep Learning" (Micikevicius et al., 2022), section
3. FP32 is the IEEE 754 single format.

==========
1. Formats
==========

Each operand is E4M3 or E5M2, chosen per operand by the job's A format and B
format. The two encodings are decoded as listed below, where s is the sign bit,
e the exponent field and m the mantissa field read as an integer.

+----------------------------+------------------------------+------------------------------+
| Property                   | E4M3                         | E5M2                         |
+============================+==============================+==============================+
| exponent bits, mantissa    | 4, 3, 7                      | 5, 2, 15                     |
| bits, bias                 |                              |                              |
+----------------------------+------------------------------+------------------------------+
| normal value (0 < e < all  | (-1)^s · (1 + m/8) · 2^(e -  | (-1)^s · (1 + m/4) · 2^(e -  |
| ones)                      | 7)                           | 15)                          |
+----------------------------+------------------------------+------------------------------+
| e = all ones               | normal, except m = 7, which  | m = 0 infinity, m > 0 NaN    |
|                            | is NaN                       |                              |
+----------------------------+------------------------------+------------------------------+
| subnormal value (e = 0)    | (-1)^s · (m/8) · 2^-6        | (-1)^s · (m/4) · 2^-14       |
+----------------------------+------------------------------+------------------------------+
| zero                       | 0x00 and 0x80                | 0x00 and 0x80                |
+----------------------------+------------------------------+------------------------------+
| infinity                   | none                         | 0x7C and 0xFC                |
+----------------------------+------------------------------+------------------------------+
| NaN                        | 0x7F and 0xFF                | 0x7D to 0x7F and 0xFD to     |
|                            |                              | 0xFF                         |
+----------------------------+------------------------------+------------------------------+
| largest finite             | 448 (0x7E)                   | 57,344 (0x7B)                |
+----------------------------+------------------------------+------------------------------+
| smallest normal            | 2^-6 (0x08)                  | 2^-14 (0x04)                 |
+----------------------------+------------------------------+------------------------------+
| smallest subnormal         | 2^-9 (0x01)                  | 2^-16 (0x01)                 |
+----------------------------+------------------------------+------------------------------+

For alignment, the datapath gives every finite non-zero FP8 value an exponent:
e - bias for a normal value and 1 - bias for a subnormal one (-6 for E4M3, -14
for E5M2). A subnormal's leading one therefore lies below its exponent. An FP32
value's exponent is its unbiased exponent. The engine never produces an FP32
subnormal, so none reaches a lane or the output path.

============
2. Lane step
============

Each lane step computes acc' from the accumulator acc and the K operand pairs
(a_k, b_k). On a block's first step the accumulator is absent. The value loaded
into the shadow register is acc' after the block's last step.

2.1 Special values
------------------

Special values are decided before any alignment. A NaN operand, a NaN
accumulator, a product of infinity and zero, or infinities of both signs among
the products and the accumulator give the FP32 quiet NaN 0x7FC00000. Otherwise an infinite product
or an infinite accumulator gives that infinity. Only E5M2 operands can be
infinite, but an accumulator can be infinite after an overflow.

2.2 Addends
-----------

The addends are the non-zero products and the accumulator when it is present
and non-zero. A product a_k·b_k is exact. Its sign is the exclusive OR of the
operands' signs, and its exponent is ea + eb, the sum of the operands'
exponents (section 1). Its magnitude lies below 4·2^(ea + eb), and below
2·2^(ea + eb) when an operand is subnormal.

2.3 Alignment and sum
---------------------

E is the largest exponent among the addends. Each addend's magnitude is
truncated toward zero to a multiple of 2^(E - 24), and the truncated addends,
with their signs, are summed exactly into S. The truncation is applied to each
addend on its own. Truncating a sum of products formed first gives different
results (examples 1 and 2).

2.4 Rounding
------------

The result acc' is formed from S in three steps.

1. When S is exactly 0, or when there are no addends, acc' is +0.
2. Otherwise S is rounded once to 24 significant bits, to nearest with ties to
   even, with an unbounded exponent range.
3. A rounded magnitude below 2^-126 is flushed to zero with the sign of S, and
   a rounded magnitude of 2^128 or more becomes infinity with the sign of S.

Step 3 cannot act in a lane. A non-zero sum is a multiple of 2^(E - 24) with
E of at least -28, so it is at least 2^-52, and no sequence of finite products
brings an accumulator near 2^128. Flush and overflow are therefore reached only
in dequantization (section 3).

=================
3. Dequantization
=================

Each FP32 result v of a block is dequantized to y = v · 2^-(sa + sb), where sa
and sb are the job's signed scale exponents (sa + sb from -256 to 254). The
product is exact. A magnitude below 2^-126 is flushed to zero with the sign of
v, and a magnitude of 2^128 or more becomes infinity with the sign of v. Zeros
and infinities keep their signs, and any NaN gives 0x7FC00000.

=======
4. Amax
=======

The amax of a job is the largest magnitude of y among its dequantized results
that are finite. NaN and infinities are left out. A job without a finite
non-zero result has an amax of +0. The amax is an FP32 value with bit 31 clear.

==========================
5. Window and output scale
==========================

Each tensor has a slot pointer ptr, a count of valid entries and a window
length from 1 to 16. At RUN, the job's output scale so is set by the following
rule.

1. The window holds the W = min(count, window) most recent entries of the
   tensor, at slots ptr - 1, ptr - 2, ..., ptr - W, modulo 16.
2. Each entry is read as an FP32 magnitude, with bit 31 ignored. An entry whose
   exponent field is 0 or 255 counts as 0.
3. wmax is the largest of these magnitudes.
4. so is 0 when W is 0 or wmax is 0. Otherwise so = emax - ceil(log2(wmax)),
   with emax 8 for an E4M3 output and 15 for an E5M2 output, clamped to the
   range -128 to 127. For wmax = 1.f · 2^e, ceil(log2(wmax)) is e when f is 0
   and e + 1 otherwise.

When the job completes, its amax is committed. It is written into slot ptr,
ptr becomes ptr + 1 modulo 16, and count becomes min(count + 1, 16).

=======
6. Cast
=======

Each dequantized result y is cast with the job's so into the job's output
format, E4M3 for forward outputs or E5M2 for gradients.

1. A NaN gives 0x7F for E4M3 and 0x7E for E5M2.
2. An infinity gives the largest finite value with its sign (0x7E or 0xFE for
   E4M3, 0x7B or 0xFB for E5M2).
3. A zero gives the zero of its sign (0x00 or 0x80).
4. Otherwise z = y · 2^so is formed exactly, with no intermediate overflow or
   flush, and rounded to nearest with ties to even into the output format,
   subnormals included (a grid of 2^-9 below 2^-6 for E4M3, of 2^-16 below
   2^-14 for E5M2).
5. A rounded magnitude above the largest finite value saturates to that value
   with its sign (448 for E4M3, 57,344 for E5M2). A value that rounds to zero
   keeps its sign.

==================
7. Worked examples
==================

The examples below use K = 4 and E4M3 operands unless stated. At the engine's
K = 8 the four further operand pairs are zero and every result is the same.
Each result was checked with the reference model.

7.1 Example 1, large accumulator and four small products
--------------------------------------------------------

The accumulator is 65,536.0 (0x47800000, exponent 16). Every a_k is 0x14
(1.5 · 2^-5) and every b_k is 0x18 (2^-4), so each product is 1.5 · 2^-9 =
0.75 · 2^-8, with exponent -9.

1. E = 16, so the grid is 2^(16 - 24) = 2^-8.
2. Each product, 0.75 · 2^-8, truncates to 0.
3. S = 65,536 exactly, and acc' = 0x47800000.

A sum of the products formed first is 3 · 2^-8, which lies on the grid and is
kept. The FP32 step at 65,536 is 2^-7, so 65,536 + 3 · 2^-8 lies 1.5 steps
above 65,536. The tie rounds to the even neighbour 2 steps above, 0x47800002,
which is wrong.

7.2 Example 2, subnormal operands
---------------------------------

The accumulator is 512.0 (0x44000000, exponent 9). a_0 and a_1 are 0x0C
(1.5 · 2^-6), b_0 and b_1 are 0x01 (the subnormal 2^-9, exponent -6), and the
other operands are 0x00. Each of the two products is 1.5 · 2^-15, with exponent
-6 + -6 = -12.

1. E = 9, so the grid is 2^-15.
2. Each product truncates to 2^-15.
3. S = 512 + 2 · 2^-15 = 512 + 2^-14, exactly one FP32 step (2^-14 at 512)
   above 512, and acc' = 0x44000001.

A sum of the products formed first is 3 · 2^-15, 1.5 steps above 512. The tie
rounds to 0x44000002, which is wrong. A single such product gives 0x44000000
by the rule, because its truncated value 2^-15 is half a step and ties to the
even value 512.

7.3 Example 3, special values
-----------------------------

The A operands below are E5M2 and the B operands E4M3, on a block's first
step, with the other products zero.

==========================================================  ==========
Operands                                                    acc'
==========================================================  ==========
a_0 = 0x7C (+infinity), b_0 = 0x00                          0x7FC00000
a_0 = 0x7C, b_0 = 0x38 (1.0)                                0x7F800000
a_0 = 0x7C, b_0 = 0x38, a_1 = 0xFC (-infinity), b_1 = 0x38  0x7FC00000
a_0 = 0x7F (E5M2 NaN), any b_0                              0x7FC00000
==========================================================  ==========

7.4 Example 4, dequantization
-----------------------------

A result of 1.0 (0x3F800000) with sa + sb = 127 gives 2^-127, which is flushed
to +0. A result of 2^100 (0x71800000) with sa + sb = -30 gives 2^130, which
becomes +infinity (0x7F800000).

7.5 Example 5, output scale and cast
------------------------------------

A tensor's window holds 16 entries of 3,000.0 (0x453B8000), and the output
format is E4M3. 3,000 is 1.46 · 2^11, so ceil(log2(3,000)) = 12 and
so = 8 - 12 = -4. A result y = 3,000 then gives z = 187.5. The E4M3 step
between 128 and 256 is 16, so z rounds to 192, which is 0x74. With an empty
window so is 0, and 3,000 saturates to 448 (0x7E).

A window maximum of 2^20 (0x49800000) gives so = 8 - 20 = -12, and one of 3.0
(0x40400000) gives so = 8 - 2 = 6.

7.6 Example 6, subnormal and zero casts
---------------------------------------

With so = 0 and an E4M3 output, y = 5 · 2^-10 (0x3BA00000) is 2.5 steps of the
subnormal grid 2^-9. The tie rounds to 2 steps, 0x02. y = -2^-12 (0xB9800000)
lies below half the smallest subnormal and rounds to -0, 0x80.

7.7 Example 7, amax
-------------------

A job whose dequantized results include 1.5, +infinity, NaN and -2.0 has an
amax of 2.0 (0x40000000). A job whose results are all NaN or zero commits +0.
