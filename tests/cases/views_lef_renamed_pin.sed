# Slice abstract with scan_en renamed, so that its pin no longer matches the layout
/^  PIN scan_en$/,/^  END scan_en$/s/scan_en/scan_enable/
