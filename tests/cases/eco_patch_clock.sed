# A deliberate wrong patch: a new cell's input is tied to a clock net, which applying the patch must refuse
$ a\
pin   eco1_1  A  clknet_leaf_46__016533_
