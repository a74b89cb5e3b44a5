# STATUS bit 1 lane_flags, on the spare islands beside the register block and below the step's flags
# instance                          pin      net

# Lane flags 2, 5, 6 and 7
spare_grid06_nor2_0                 A        u_step.lane_flags\[2\]
spare_grid06_nor2_0                 B        u_step.lane_flags\[5\]
spare_grid06_nor2_0                 Y        eco_flags_25_n
spare_grid06_a21oi_0                A1       u_step.lane_flags\[6\]
spare_grid06_a21oi_0                A2       u_step.lane_flags\[6\]
spare_grid06_a21oi_0                B1       u_step.lane_flags\[7\]
spare_grid06_a21oi_0                Y        eco_flags_67_n
spare_grid06_nand2_0                A        eco_flags_25_n
spare_grid06_nand2_0                B        eco_flags_67_n
spare_grid06_nand2_0                Y        eco_flags_2567

# Lane flags 0, 1, 3 and 4
spare_regs_nor2_0                   A        u_step.lane_flags\[0\]
spare_regs_nor2_0                   B        u_step.lane_flags\[1\]
spare_regs_nor2_0                   Y        eco_flags_01_n
spare_regs_a21oi_0                  A1       u_step.lane_flags\[3\]
spare_regs_a21oi_0                  A2       u_step.lane_flags\[3\]
spare_regs_a21oi_0                  B1       u_step.lane_flags\[4\]
spare_regs_a21oi_0                  Y        eco_flags_34_n
spare_regs_nand2_0                  A        eco_flags_01_n
spare_regs_nand2_0                  B        eco_flags_34_n
spare_regs_nand2_0                  Y        eco_flags_0134

# A flag set and STATUS addressed: _01056_ decodes offset 0x002, net1869 is a top register read
spare_regs_o21ai_0                  A1       eco_flags_0134
spare_regs_o21ai_0                  A2       eco_flags_2567
spare_regs_o21ai_0                  B1       _01056_
spare_regs_o21ai_0                  Y        eco_status_1_n
spare_regs_inv_0                    A        eco_status_1_n
spare_regs_inv_0                    Y        eco_status_1
spare_regs_nand2_1                  A        eco_status_1
spare_regs_nand2_1                  B        net1869
spare_regs_nand2_1                  Y        eco_read_1_n
spare_regs_inv_1                    A        eco_read_1_n
spare_regs_inv_1                    Y        eco_read_1

# Read data bit 1: the other sources' bit 1, or the flags term
spare_regs_mux2_0                   S        eco_read_1
spare_regs_mux2_0                   A1       eco_read_1
spare_regs_mux2_0                   A0       _01222_
spare_regs_mux2_0                   X        eco_rdata_1
u_regs.reg_rdata\[1\]$_DFFE_PP0P_   D        eco_rdata_1
