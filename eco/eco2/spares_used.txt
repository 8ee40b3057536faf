# Spare cells used by ECO 2
# Each line gives a spare, its library cell and the input pins that the change takes off the group's tie nets.
spare_g00_nand2_1 NAND2x1_ASAP7_75t_L A B
spare_g00_nor2_1 NOR2x1_ASAP7_75t_L A B
spare_g00_ao22_1 AO22x1_ASAP7_75t_L A1 A2 B1 B2
