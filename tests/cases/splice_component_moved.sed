# Move the spare NAND gate one site east in the routed layout, which the splice must refuse
s/- spare_0_0_2 NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;/- spare_0_0_2 NAND2x1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;/
