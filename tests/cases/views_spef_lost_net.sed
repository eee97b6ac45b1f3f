# Slice parasitics without the first net
/^\*D_NET /,/^\*END/{
  x
  /^done$/{
    x
    b
  }
  x
  /^\*END/{
    x
    s/.*/done/
    x
  }
  d
}
