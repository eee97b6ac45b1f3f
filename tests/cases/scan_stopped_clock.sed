# Scan flop with its clock tied low, so that it never leaves its unknown start state
/\\arm_q\[2\]\$_DFF_P_ /,/;/s/\.CLK([^)]*)/.CLK(1'b0)/
