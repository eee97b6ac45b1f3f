# Slice DEF with every row from row 300 up gone, so the core shrinks
/^ROW ROW_\(3[0-9][0-9]\|[4-9][0-9][0-9]\) /d
