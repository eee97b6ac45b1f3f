# Slice constraints naming a port that the slice lacks
0,/get_ports {scan_en}/s//get_ports {scan_enable}/
