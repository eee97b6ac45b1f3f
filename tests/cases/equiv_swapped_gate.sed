# Swapped gate for the equivalence check
0,/XOR2x2_ASAP7_75t_R /s//XNOR2x2_ASAP7_75t_R /
