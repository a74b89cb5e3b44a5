# LANE_STATUS bit 6 deskew_clamped, on the spare island beside the register block
# instance                          pin      net

# Flag register on the settings branch's leaf beside it, reset with the register block
spare_regs_dfrbpq_0                 CLK      clknet_leaf_5__00170_
spare_regs_dfrbpq_0                 RESET_B  net3784
spare_regs_dfrbpq_0                 D        eco_deskew_clamped_d
spare_regs_dfrbpq_0                 Q        eco_deskew_clamped

# Held unless a LANE_STATUS write clears bit 6: _00730_ is low for a LANE_STATUS write, _07323_ is ~wdata[6]
spare_regs_o21ai_0                  A1       _00730_
spare_regs_o21ai_0                  A2       _07323_
spare_regs_o21ai_0                  B1       eco_deskew_clamped
spare_regs_o21ai_0                  Y        eco_deskew_clamped_hold_n

# Set by a DESKEW write above 192: _16210_ is low for a DESKEW write, _16211_ is then low above 192
spare_regs_mux2_0                   S        _16210_
spare_regs_mux2_0                   A1       _16210_
spare_regs_mux2_0                   A0       _16211_
spare_regs_mux2_0                   X        eco_deskew_clamped_set_n
spare_regs_nand2_0                  A        eco_deskew_clamped_set_n
spare_regs_nand2_0                  B        eco_deskew_clamped_hold_n
spare_regs_nand2_0                  Y        eco_deskew_clamped_d

# Read data bit 6: _00729_ decodes address 0x06, _16079_ is the other registers' bit 6
spare_regs_a21oi_0                  A1       _00729_
spare_regs_a21oi_0                  A2       eco_deskew_clamped
spare_regs_a21oi_0                  B1       _16079_
spare_regs_a21oi_0                  Y        eco_read_6_n
spare_regs_inv_0                    A        eco_read_6_n
spare_regs_inv_0                    Y        eco_read_6
_32950_                             A1       eco_read_6
