.. ============================================================================
.. tile_route_k8.rst -- first routed tile and its sign-off run
.. ============================================================================

======================================
First routed tile and its sign-off run
======================================

1. Run
======

The placed tile of commit 084b9a6 (K = 8) was taken through the clock tree,
routing and the GDS merge (``make tile-final tile-gds tile-views``), and the
whole sign-off ran on the result (``make tile-signoff``, four cores). The
tree is built from ``clk`` with a skew bound of 40 ps and a clock pin slew
aim of 60 ps, with clock wires estimated on M5. The constraints are read
again behind the tree, so that the port budgets count from the mean register
arrival, and setup and hold are repaired with SS and FF loaded together.
Global and detailed routing use M2 to M6, the rows are filled, and the GDS is
streamed by KLayout with the kit's cell layouts.

The tree has 104 buffers of five levels. Every one of the 26 clock gates
drives its registers through a subtree of its own.

2. First result
===============

With a hold margin of 10 ps in the repairs, every layout and timing check
passed, but the worst hold slack after extraction was 5.9 ps at SS, on the
hop from the A input pins to their pin registers::

    Startpoint: a_in_data[114] (input port clocked by clk)
    Endpoint: a_out_data[114]$_DFF_P_
     0.0200    0.2008 v input external delay
     0.0357    0.2378 v input1235/Y (BUFx2_ASAP7_75t_R)
     0.0031    0.2179 ^ a_out_data[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                0.0059   slack (MET)

The repair on global routes had left these paths at 10.0 ps, and detailed
routing took 4 to 6 ps of it. The pin registers of the A and B inputs sit
behind one clock gate (``u_operand_gate``), and their clock arrives 17 ps
after that of the reference register from which the input budget of 20 ps
counts. The 5% derates on about 200 ps of clock path add another 20 ps. The
top's flat timing of the array reads hold inside a block a few picoseconds
worse than the block alone, so 6 ps left too little.

3. Fix
======

The hold margin of the repairs behind the tree and on global routes was
raised from 10 to 16 ps. This cost 264 more hold buffers and 17 um2, and
3 ps of setup slack at SS.

The sign-off figures before and after the fix are as follows.

+-------------------------------------+---------+---------+
| Figure                              | 10 ps   | 16 ps   |
+=====================================+=========+=========+
| setup slack, func, SS (ps)          | 33.1    | 29.8    |
+-------------------------------------+---------+---------+
| setup slack, func, FF (ps)          | 359.4   | 359.6   |
+-------------------------------------+---------+---------+
| setup slack, shift, SS (ps)         | 4,650.2 | 4,648.1 |
+-------------------------------------+---------+---------+
| hold slack, SS, both modes (ps)     | 5.9     | 16.7    |
+-------------------------------------+---------+---------+
| hold slack, FF, both modes (ps)     | 8.7     | 13.5    |
+-------------------------------------+---------+---------+
| hold slack, TT, both modes (ps)     | 8.3     | 17.2    |
+-------------------------------------+---------+---------+
| total negative slack (ps)           | 0       | 0       |
+-------------------------------------+---------+---------+
| cells, taps aside                   | 22,205  | 22,469  |
+-------------------------------------+---------+---------+
| cell area, taps aside (um2)         | 2,987.2 | 3,004.6 |
+-------------------------------------+---------+---------+
| utilization                         | 61.1%   | 61.4%   |
+-------------------------------------+---------+---------+
| wire length (um)                    | 107,721 | 107,962 |
+-------------------------------------+---------+---------+
| global route overflow               | 0       | 0       |
+-------------------------------------+---------+---------+
| router and DRC violations           | 0       | 0       |
+-------------------------------------+---------+---------+

The clock figures of the second run are given below. The port skew limit is
the larger of 5% of the period and 30 ps.

+--------------------------------------+--------+--------+
| Figure                               | Value  | Limit  |
+======================================+========+========+
| mean register arrival, SS (ps)       | 198.1  |        |
+--------------------------------------+--------+--------+
| mean register arrival, TT (ps)       | 137.4  |        |
+--------------------------------------+--------+--------+
| mean register arrival, FF (ps)       | 103.8  |        |
+--------------------------------------+--------+--------+
| skew over all registers (ps)         | 11.5   |        |
+--------------------------------------+--------+--------+
| port registers from the mean (ps)    | 7.4    | 62.5   |
+--------------------------------------+--------+--------+
| clock pin slew at TT (ps)            | 38.1   | 60     |
+--------------------------------------+--------+--------+

4. Sign-off verdict
===================

The second run ended in ``SIGNOFF OPEN``: 20 checks passed, and the six that
failed (bench, coverage, mutants, gatesim, power and ir) had one cause. The
bench's file list in the tile's design description named only
``tb/gemm_tile_tb.sv``, which imports ``gemm_tb_ref_pkg`` and
``gemm_tb_model_pkg``, so Verilator stopped with ``Reference to
'engine_model' before declaration`` at line 78. These six stood on the
pending list with that reason.

Once the description named both packages, a third whole run on the same
layout passed 25 checks. Mutants caught 25 of 30 (83.3%, at least 85%) with
``+test=tile``, and record failed because ``power_mw`` had no row in the
table of recorded figures, which the second run had written without a
power figure. The power figure was then recorded alone (6.19 mW, from the
bench's newer seeded runs, against 4.13 mW in the third run). With those
seeded runs the mutant check passes, with one survivor, which shows only
when a clock gate's test enable is high, so the pending list holds no row of
the tile.

The figures of the third run that the second could not give are as follows.

+--------------------------------------+--------+--------+
| Figure                               | Value  | Limit  |
+======================================+========+========+
| lines covered                        | 97.4%  | 90%    |
+--------------------------------------+--------+--------+
| branches covered                     | 94.0%  | 90%    |
+--------------------------------------+--------+--------+
| power, ``+test=tile`` (mW)           | 4.13   |        |
+--------------------------------------+--------+--------+
| static drop, each rail               | 0.15%  | 0.5%   |
+--------------------------------------+--------+--------+

The tightest setup paths are all in the first stage of the accumulate
recurrence, as in placement. Each starts at the accumulator or the largest
product exponent and ends at the registered sum or carry of that stage.

+--------------------------------------------+-------------------------+-------+-------+
| Start                                      | End                     | Slack | Cells |
|                                            |                         | (ps)  |       |
+============================================+=========================+=======+=======+
| ``gen_row[0].gen_column[0].u_lane.acc[30]``| ``...u_core.r1_sum[16]``| 29.8  | 22    |
+--------------------------------------------+-------------------------+-------+-------+
| ``gen_row[1].gen_column[0].u_lane.acc[30]``| ``...u_core.r1_sum[13]``| 33.9  | 20    |
+--------------------------------------------+-------------------------+-------+-------+
| ``gen_row[0].gen_column[0].u_lane.acc[30]``| ``...u_core.r1_carry``  | 34.3  | 22    |
|                                            | ``[17]``                |       |       |
+--------------------------------------------+-------------------------+-------+-------+

On the worst of them the accumulator's clock gate puts its launch about
17 ps after the capture of ``r1_sum``, and four full adders in series take
404 ps before the sum register. Cells are counted between the two
registers.

5. Run time
===========

From the placed database to the final one, the three stages took 18 s of
tool time and at most 808 MB (detailed routing). The GDS merge and both
timing views took 11 s. The second whole sign-off took 11 min 17 s on four
cores (45 min of processor time), most of it in the DRC deck and the clock
and constraint sessions, and the third, with the bench, 12 min 8 s. Their
memory was not measured.

6. Not checked
==============

Power and static drop rest on the tile bench's short runs, not on the
sustained workload of the engine. The DRC deck ran on 36 of the die's 64
windows, and 10,785 markers of rules that stock blocks also break
were not judged. The tile's Liberty views were not compared with the flat
layout, and the flat timing of the array with the top was not run.
