# deliberate test bug: a new cell, which a metal-only patch may not add
$a\
cell eco2_extra BUFx2_ASAP7_75t_L
