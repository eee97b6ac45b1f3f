# Slice constraints without the error flag outputs
s/^set core_flags \[get_ports {dsk_\* err_\*}/set core_flags [get_ports {dsk_*}/
