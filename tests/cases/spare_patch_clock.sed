# deliberate test bug: a spare's input on a clock net
$a\
pin spare_c00_buf_0 A clknet_leaf_251__024891_
