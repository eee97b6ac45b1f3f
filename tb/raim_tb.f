tb/raim_pkg.sv
tb/buffer_chip_pkg.sv
tb/buffer_chip.sv
tb/raim_tb.sv
