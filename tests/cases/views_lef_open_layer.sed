# Slice abstract with its M4 obstruction taken out, as if a keep-out were opened on a layer the slice uses
/^    LAYER M4 ;$/{
  N
  /\n     RECT /d
}
