# ============================================================================
# npd_top_eco1.tcl : register file ECO 1 mapped onto spare cells
# ============================================================================

# Each gate takes the free spare of its master nearest the register named
# by its group. A source "cell/PIN" of the released netlist is the net on
# that pin now, and "gate/PIN" the output of another gate of this list.
# Inputs left out stay on the spare's tie-low net.

# ----------------------------------------------------------------------------
# PLL disable interlock
# ----------------------------------------------------------------------------
# Release 1.1 holds ENABLE and STATUS.MAIN_RESET inverted, since both reset
# to 1 on flops that reset to 0: pll_enable_reg/Q is ~ENABLE and
# status_main_reset_reg/Q is ~MAIN_RESET. The flop's data is forced low,
# which keeps ENABLE at 1, while ENABLE is 1 and MAIN_RESET is 0.
# The two flop outputs reach the cluster over 0.5 and 1.5 mm, so each ends on
# an input of double gate area (a NAND with both inputs joined, an inv_2),
# which keeps their antenna ratios under the limit. With single inputs they
# read 218 and 264 against 200. The flop's old data net, routed around the
# held wires, read 220 on an inv_1 and also ends on a joined NAND.
eco_group interlock pll_enable_reg

eco_gate interlock main_reset  sg13g2_nand2_1 {A status_main_reset_reg/Q B status_main_reset_reg/Q}
eco_gate interlock enable      sg13g2_inv_2   {A pll_enable_reg/Q}
eco_gate interlock keep_enable sg13g2_mux2_1  {S main_reset/Y A0 enable/Y}
eco_gate interlock data_high   sg13g2_nand2_1 {A pll_enable_reg/D B pll_enable_reg/D}
eco_gate interlock enable_next sg13g2_nor2_1  {A data_high/Y B keep_enable/X}

eco_drive pll_enable_reg/D enable_next/Y

# ----------------------------------------------------------------------------
# REVISION read at 0x09
# ----------------------------------------------------------------------------
# A read access at address 0000_1001 sets bit 0 of the read data register.
# Release 1.1 reads 0 there, so an OR into the register's data suffices.
eco_group revision {reg_rdata[0]_reg}

eco_gate revision address_76  sg13g2_nor2_1  {A {address[7]_reg/Q} B {address[6]_reg/Q}}
eco_gate revision address_54  sg13g2_nor2_1  {A {address[5]_reg/Q} B {address[4]_reg/Q}}
eco_gate revision address_21  sg13g2_nor2_1  {A {address[2]_reg/Q} B {address[1]_reg/Q}}
eco_gate revision address_30  sg13g2_nand2_1 {A {address[3]_reg/Q} B {address[0]_reg/Q}}
eco_gate revision read_30     sg13g2_nor2_1  {A u_reg_port.write_reg/Q B address_30/Y}
eco_gate revision upper_zero  sg13g2_nand2_1 {A address_76/Y B address_54/Y}
eco_gate revision lower_match sg13g2_nand2_1 {A address_21/Y B read_30/Y}
eco_gate revision address_09  sg13g2_nor2_1  {A upper_zero/Y B lower_match/Y}
eco_gate revision read_miss   sg13g2_nand2_1 {A address_09/Y B access_reg/Q}
eco_gate revision data_low    sg13g2_inv_1   {A {reg_rdata[0]_reg/D}}
eco_gate revision data_next   sg13g2_nand2_1 {A data_low/Y B read_miss/Y}

eco_drive {reg_rdata[0]_reg/D} data_next/Y

# ----------------------------------------------------------------------------
# Antenna jumper
# ----------------------------------------------------------------------------
# The input of fanout8826 collects a cumulative ratio of 199.7 against 200
# up to Metal4, with its diode reached only through Metal5. The net is routed
# again with a jumper.
eco_jumper fanout8826/A

# ----------------------------------------------------------------------------
# Nets moved for pin access
# ----------------------------------------------------------------------------
# Every other routed net is held while the change is routed. The Metal2
# wires of these nets pass over a spare pin that the change uses, or beside
# a read port wire that it needs, and are routed again.
eco_release clknet_leaf_17_north_group_1_clk
eco_release net8945
eco_release _03648_
