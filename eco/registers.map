# Spare flops of route-16 that hold ECO 1's registers, and those registers'
# names in the resynthesized patched RTL (build/eco1/synth). The equivalence
# check reads a copy of the ECO's netlist renamed by this map.
spare_slice0_flop u_control.u_regs.clear_pending$_SDFF_PP1_
spare_slice1_flop u_control.u_regs.drop_seen[0]$_DFF_P_
spare_slice2_flop u_control.u_regs.drop_seen[1]$_DFF_P_
spare_slice3_flop u_control.u_regs.drop_seen[2]$_DFF_P_
