# Slice DEF with its upper 268 rows gone, so the core shrinks
/^ROW ROW_\(3[0-9][0-9]\|[4-9][0-9][0-9]\) /d
