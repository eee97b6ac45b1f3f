# Slice netlist with the scan_en port renamed
s/\bscan_en\b/scan_enable/g
