# Slice supply netlist with VDD and VSS swapped on the transmit clock select
/ \\u_tx_clock_mux\.u_select /,/;$/{
  s/\.VDD(VDD)/.VDD(VSS)/
  s/\.VSS(VSS)/.VSS(VDD)/
}
