# Chain cut at one scan flop, whose scan input is tied low
/\\arm_q\[2\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
