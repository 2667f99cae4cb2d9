# ============================================================================
# patch.txt -- gate-level patch of the NOP on the routed top
# ============================================================================

# Spare gates: label, island, kind, pins. Each takes the first spare of its
# kind in the island that the patch has not used yet.
gate op_low    command_0 NAND2x1_ASAP7_75t_R  A=_23173_ B=_23175_ Y=eco_nop_low
gate wait      command_0 OAI21x1_ASAP7_75t_R  A1=eco_nop_low A2=_23203_ B=_23181_ Y=eco_nop_wait
gate nop       command_0 NOR2x1_ASAP7_75t_R   A=eco_nop_low B=_23203_ Y=eco_nop
gate length_n  command_0 NOR2x1_ASAP7_75t_R   A=eco_nop B=_26823_ Y=eco_nop_error_n
gate length    command_0 INVx1_ASAP7_75t_R    A=eco_nop_error_n Y=eco_nop_error

# Header without data: the header term in front of it leaves out the NOP
move _44033_/B      eco_nop_wait

# Error code bit 1 into packet_error
move _49044_/A1     eco_nop_error
