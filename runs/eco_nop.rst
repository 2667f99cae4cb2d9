.. ============================================================================
.. eco_nop.rst -- release 1.4 NOP patch on release 1.3's routed top
.. ============================================================================

======================
Release 1.4 NOP patch
======================

1. Change
=========

Release 1.4 takes opcode 0x00 as a no-operation (interface specification,
sections 4.2 and 4.4). A zero word of length 0 is taken and carried out with
no action and no response, and an opcode 0x00 with data is BAD_LENGTH. The
change is made in metal and vias on release 1.3's routed top (commit
5387895), with the spare gates of the command decoder's island, and the tile
does not change. The RTL, model and bench changes are patches under
``eco/nop`` that make applies to a copy in the build folder, so ``make``
still rebuilds release 1.3's databases from the frozen sources. The patch
table is in the specification, section 6.7.

Every run below starts from release 1.3's routed top as make rebuilds it
(``build/engine/flow/final.odb``, built at eight threads). Runs eco-nop-a
to eco-nop are ``make eco-final`` of the working tree, or the same stages
run by hand, at eight threads.

2. Patch plan
=============

The patched RTL was synthesized with the release's synthesis script
(``make eco-synth``, 36,226 cells against release 1.3's 36,186). The names
of its gates and nets differ from the routed netlist's, so the plan was made
by function. ``scripts/eco_terms.py`` simulates a netlist over 16,384
vectors, in which the bits of each bus share a probability of a one drawn
per vector (0.02 to 0.98), so that all-zero bytes such as an opcode of 0x00
and a length of 0 occur in about a fifth of the vectors. Registers keep
their names in both netlists, so the next state of each register, with its
clock gate's enable, can be compared between them. The routed netlist of
release 1.3 against its own synthesized netlist differed in no register;
against the patched RTL's netlist it differed in exactly the registers that
the NOP touches, all in the command decoder:

::

    128 u_control.u_command.skid_word[][] data differs
     64 u_control.u_command.hold_word[] data differs
      8 u_control.u_command.packet_target[] data differs
      8 u_control.u_command.packet_left[] data differs
      8 u_control.u_command.packet_tag[], packet_opcode[], packet_error[] enable differs
      2 u_control.u_command.skid_count[] data differs
      1 u_control.u_command.ready_q, hold_valid data differs

The RTL patch keeps BAD_OPCODE in the error register of a NOP without data,
which nothing reads, so that bit 0 of the error code needs no gate. The
tool's term search then found the parts of the patch in the routed
netlist: the header term ``_23240_`` (a header of length 0 is waiting),
opcode bits 0 and 1 (``_23173_``, ``_23175_``), opcode bits 7 to 2
(``_23203_``), the length term (``_23232_``) and bit 1 of the header's error
code (``_26823_``). With each plan applied, the tool compares the patched
netlist against the patched RTL's netlist. The proof is sign-off's
equivalence check of the routed patch.

3. Runs
=======

The runs that decided the patch are listed below. Slack is the router's
own, with extracted parasitics, through the patch's nets (``paths_*.txt``).

+------------+-------------------------------------+-------------------------------------+--------------------------------------+
| Run        | Change                              | Result                              | Next                                 |
+============+=====================================+=====================================+======================================+
| eco-nop-a  | six gates: the patched terms built  | equal to the patched RTL's netlist  | take the change ahead of the header  |
|            | after the header term, an OAI21     | in every register; setup at SS      | term                                 |
|            | (header of length 0 and not a NOP)  | through ``_47231_`` fell from       |                                      |
|            | for its five loads and an inverter  | +188.5 to +24.2 ps: the length      |                                      |
|            | for the response load; routed on    | decode's path gained the island's   |                                      |
|            | M2 to M4                            | wire twice and two x1 gates         |                                      |
+------------+-------------------------------------+-------------------------------------+--------------------------------------+
| eco-nop-b  | the same, detailed routing held to  | stopped: DRT-0073, 3,977 pins of    | keep the router's full layer range,  |
|            | M2 to M4 by its layer options       | the tiles (the B hops and scan      | and hold the touched nets to M2 to   |
|            |                                     | pins on M5) have no access point    | M4 by a net setting                  |
+------------+-------------------------------------+-------------------------------------+--------------------------------------+
| eco-nop-c  | five gates: the OAI21 replaces the  | equal in every register; 14 nets    | review of the change (design         |
|            | header term's header-waiting input  | touched, no other net changed;      | review, section 6): the AOI21 cost   |
|            | (``_44033_/B``), so all six loads   | worst patched path +108.0 ps setup  | the length decode ``_23232_`` 28.4   |
|            | of the term see the NOP; error bit  | at SS, +51.4 ps hold at FF; design  | ps (+152.4 to +124.0 ps)             |
|            | 1 for a NOP with data by an AOI21   | setup and hold unchanged            |                                      |
|            | on the length decode and an         |                                     |                                      |
|            | inverter                            |                                     |                                      |
+------------+-------------------------------------+-------------------------------------+--------------------------------------+
| eco-nop    | the RTL patch gives every NOP the   | equal in every register; 13 nets    | sign-off                             |
|            | code BAD_LENGTH, so error bit 1     | touched, ``_23232_`` not among      |                                      |
|            | takes a NOR2 of the NOP and the     | them; worst patched path +110.6 ps  |                                      |
|            | release's bit, without the length   | setup at SS, +51.1 ps hold at FF    |                                      |
|            | term                                |                                     |                                      |
+------------+-------------------------------------+-------------------------------------+--------------------------------------+

The critical path of eco-nop-a, from the router's report:

::

     6    6.6   88.7  119.7  889.7 v _44025_/Y (OR5x1_ASAP7_75t_R)
     1    0.6   15.7   53.2  942.9 v _44033_/Y (OR2x2_ASAP7_75t_R)
     1    3.5   56.0   32.7  975.5 ^ _45172_/Y (INVx1_ASAP7_75t_R)
     6    7.7   95.3   62.7 1038.2 v spare_command_0_oai21x1_1/Y (OAI21x1_ASAP7_75t_R)
     2    4.0   81.8   64.9 1103.1 ^ spare_command_0_invx1_1/Y (INVx1_ASAP7_75t_R)
     4    3.4   63.1   95.9 1198.9 ^ _47231_/Y (AO331x1_ASAP7_75t_R)
    ...
                              24.2   slack (MET)

The header term is the OR of the length decode (``_23232_``, late) and
``_23182_``, no header word waiting, whose paths keep +288.0 ps against
+152.4 ps. From eco-nop-c on, the NOP enters on that early input, and the
late length decode reaches the term's loads through release 1.3's own
gates.

4. Nets and layers
==================

The patch touches 13 nets: 5 new (``eco_nop``, ``eco_nop_low``,
``eco_nop_wait``, ``eco_nop_error_n``, ``eco_nop_error``), 6 of the decoder
(``_23173_``, ``_23175_``, ``_23181_``, ``_23182_``, ``_23203_``,
``_26823_``) and the tie nets ``spare_command_0_tie_1`` and ``_tie_2``. A
comparison of the DEF's sections of release 1.3 and eco-nop gave:

::

    COMPONENTS added 0 removed 0 changed 0
    PINS added 0 removed 0 changed 0
    SPECIALNETS added 0 removed 0 changed 0
    NETS added 5 removed 0 changed 8

Every touched net ran on M1 to M4 in release 1.3 and runs on M1 to M4
again. The router moved no neighbour: between the marks of incremental
global routing, only the nets whose pins changed were routed again, and the
detailed router left every other wire as it was. The GDS layers that change
(``scripts/mask_changes.py``, ``masks.txt`` of the hand-off) are listed
below. The other 20 layers of the top cell and every placed cell are
unchanged. Vias stand in the GDS as cells, and each counts on every layer
that it draws.

::

       layer  name              shapes removed  shapes added
       19/0   M1 drawing                    26            31
       20/0   M2 drawing                    81           124
       21/0   V1 drawing                    26            31
       25/0   V2 drawing                    18            44
       30/0   M3 drawing                    53           160
       35/0   V3 drawing                    10            53
       40/0   M4 drawing                    15            83
    7 layers change, 20 layers of the top cell are unchanged; placed cells unchanged

The mask check was seen to fail on a copy of the patched GDS with one
NAND2x1 moved by 54 nm (``FAULT 2 cell placements differ``). The spare
check with the taken spares named (``make eco-spares``) passes, and was seen
to fail twice: with an unused spare named as used (``spare_command_0_xor2x1_1,
named as used, drives nothing`` and its inputs still tied), and with a used
spare left out of the list (``output spare_command_0_oai21x1_1/Y is
connected to _44033_/B``).

5. Timing of the patched paths
==============================

Worst setup slack at SS and hold slack at FF through each net of the patch,
in mode func, before (release 1.3) and after (eco-nop), with extracted
parasitics and the constraints' 5% derates (``make eco-final``). In mode
shift the setup slack of these paths is over 8.8 ns and the hold slack is
the same.

==============================  ===========  ==========  ==========  ==========
Through                         setup 1.3    setup 1.4   hold 1.3    hold 1.4
==============================  ===========  ==========  ==========  ==========
_44033_/B                       +288.0       +186.4      +56.4       +64.6
_49044_/A1                      +205.1       +122.2      +95.2       +115.6
_23173_                         +216.0       +204.7      +53.5       +57.7
_23175_                         +200.3       +187.2      +47.5       +51.1
_23181_                         +288.0       +252.7      +56.4       +64.6
_23182_                         +288.0       +636.8      +56.4       +84.0
_23203_                         +142.4       +110.6      +85.1       +92.7
_26823_                         +169.0       +122.2      +95.2       +116.3
eco_nop                         new          +659.2      new         +115.6
eco_nop_low                     new          +255.7      new         +71.0
eco_nop_wait                    new          +186.4      new         +64.6
eco_nop_error_n, eco_nop_error  new          +122.2      new         +115.6
==============================  ===========  ==========  ==========  ==========

A second build of the patch from the same base, every stage at four threads
where ``make eco-final`` had run them at eight, gave the same database, DEF,
netlist and parasitics, byte for byte.

6. Sign-off of the patched top
==============================

``signoff run signoff/gemm_engine_nop.toml -j 8 --record`` on the eco-nop
layout of commit a79a8ae gave SIGNOFF PASS with 30 checks, 01:57 to 02:34
UTC, and wrote the configuration's figures to ``runs/signoff.csv``. Its
lines for the change:

::

    PASS  frozen       17 of 17 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 1406 s
            note: survivor 11 (all): rtl/gemm_clock_gate.sv:12: ...
            note: survivor 91 (control): rtl/gemm_out_amax.sv:37: ...
            note: survivor 109 (control): rtl/gemm_issue.sv:111: ...
    PASS  drc          3 of 3 items passed, 2198 s
            note: the deck ran on 245 of the die's 1224 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS gemm_engine_nop: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures of the patched top against release 1.3's top are listed below.

=========================  ============  ============
Figure                     release 1.3   release 1.4
=========================  ============  ============
setup slack, SS            +55.8 ps      +55.8 ps
hold slack, FF             +9.1 ps       +9.1 ps
clock skew                 44.5 ps       44.5 ps
power, workload at TT      157.14 mW     157.14 mW
IR drop, VDD               0.92%         0.92%
placed cells               54,941        54,941
wire length                466,120 um    466,210 um
cells added, removed,      -             0, 0, 0, 0
resized, moved
nets rerouted              -             13
mutants caught, all and    29 of 30,     29 of 30,
control                    18 of 20      18 of 20
lines, branches covered    99.6%, 99.5%  99.6%, 99.5%
=========================  ============  ============

The mutants draw the same 50 places as release 1.3's, since the draw comes
from each expression's own text (four of them lie in the patched file, at
shifted lines), and the same three survive. The project's
own checks passed on the patched top (``make eco-own``): flat timing of the
whole array (func SS +34.2 ps setup, FF +11.3 ps hold, every tile-to-tile
hop met), the clock check, the drop at ten bump row offsets (worst 1.39%
VDD at 5 um), the power breakdown (it differs from release 1.3's only in the
5 spares in use), the spare check with the taken spares named, the scan
shift simulation through all 20 chains, the four-state reset checks of the
patched RTL and netlist, and the NOP cases on the routed netlist and on
release 1.3's RTL.

7. Tests
========

The NOP cases of the specification, section 8.6, pass on the patched RTL
(``make eco-bench``) and on the routed netlist (``make eco-bench-netlist``),
and fail on release 1.3's RTL (``make eco-bench-base``) with the first lines
below.

+-----------------------------+-----------+------------------------------------------------------------+
| Case                        | Run       | First failing line on release 1.3                          |
+=============================+===========+============================================================+
| nop_between_packets         | commands  | ERROR cycle 806: response to packet 132: expected          |
|                             |           | 0103008200000000, seen 0e01000000000000                    |
+-----------------------------+-----------+------------------------------------------------------------+
| nop_burst_tail              | commands  | ERROR cycle 855: response to packet 151: expected          |
|                             |           | 0103008a00000008, seen 0e01000000000000                    |
+-----------------------------+-----------+------------------------------------------------------------+
| nop_held_behind_sync        | commands  | ERROR cycle 1042: response to packet 185: expected         |
|                             |           | 0120009447450408, seen 0e01000000000000                    |
+-----------------------------+-----------+------------------------------------------------------------+
| nop_held_behind_run         | commands  | ERROR cycle 1153: response to packet 193: expected         |
|                             |           | 0120009947450408, seen 0e01000000000000                    |
+-----------------------------+-----------+------------------------------------------------------------+
| nop_length_error            | commands  | ERROR cycle 1249: response to packet 196: expected         |
|                             |           | 0e03009a00000000, seen 0e01009a00000000                    |
+-----------------------------+-----------+------------------------------------------------------------+
| nop_rsp_ready_low           | rsp_stall | ERROR cycle 2074: 6 of 24 burst words taken with rsp_ready |
|                             |           | low                                                        |
+-----------------------------+-----------+------------------------------------------------------------+
| nop_queue_full              | rsp_stall | ERROR cycle 2196: 1 responses sent and 6 of 16 words taken |
|                             |           | after one response left a full queue                       |
+-----------------------------+-----------+------------------------------------------------------------+
| nop_first_cycle_after_reset | reset     | ERROR cycle 1956: response to packet 155: expected         |
|                             |           | 0120009847450408, seen 0e01000000000000                    |
+-----------------------------+-----------+------------------------------------------------------------+
| nop_around_reset            | reset     | ERROR cycle 1999: response to packet 167: expected         |
|                             |           | 0120009c47450408, seen 0e01000000000000                    |
+-----------------------------+-----------+------------------------------------------------------------+
| nop_random_fill             | random1   | ERROR cycle 448: response to packet 188: expected          |
|                             |           | 0114009d000f0000, seen 0e0100a900000000                    |
+-----------------------------+-----------+------------------------------------------------------------+
| nop_random_fill             | random2   | ERROR cycle 478: response to packet 67: expected           |
|                             |           | 0108003d00000000, seen 0e01000000000000                    |
+-----------------------------+-----------+------------------------------------------------------------+

On release 1.3 most cases fail on a response, because each zero word is
answered by an ERROR, and the timing checks of the cases (words at
consecutive edges, the word after a held NOP, six words behind a full queue,
the first word at r + 25) give the same edges there. Each timing check was
therefore seen to fail on a mutant of the patched ``gemm_command.sv``, run
by hand with the patched bench: a NOP that waits for every job to complete,
``cmd_ready`` low for one cycle after each NOP, ``cmd_ready`` that ignores a
full response queue (16 words taken behind it, expected 6), and
``cmd_ready`` one cycle late after a reset (the first word at edge r + 26).
The patched control unit bench fails on release 1.3 with ``opcode 80 behind
two NOPs: got 0e01008f00000000, expected 0e01809600000000``. Five of the six
new model tests fail on release 1.3's model; the sixth, a NOP packet cut
off by a reset, fails on a model that frames opcode 0x00 as one word.

The sustained workload still runs at 512 multiply-accumulates a cycle with
no stall on the patched RTL, netlist and sign-off run. The patched benches
take 7.3 s in the simulator and 3.4 s in Verilator for all twelve runs, and
CI's ``ci-eco`` takes 11.6 s.

8. Not checked, and what failed on the way
==========================================

- The calls of the consecutive-edge check that cover only the words ahead of
  a held NOP were not seen to fail on their own. The same check failed in
  five other calls.
- The sign-off command's ``[frozen]`` table takes ``layers`` as the layers
  that stay as made. The first run named M1 to M4 and V1 to V3 there, as the
  layers that the patch may change, and failed ``layer/M1`` to
  ``layer/V3``; the table now holds V4 to M9 and Pad.
- The tool's random comparison is no proof. It found the plans, and
  sign-off's equivalence check proved each routed patch.
- DRC ran on 245 of the die's 1,224 windows, which sign-off draws. The
  patch's nets lie in one corner of the control L.
