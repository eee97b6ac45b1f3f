# Every second component in the slice DEF swapped to SLVT
0~2s/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)[RL] /\1SL /
