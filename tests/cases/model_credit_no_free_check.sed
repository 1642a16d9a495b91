# model: credit
# expect: invariant "occupancy plus outstanding credits within the depth (DR-4)" failed
s/^  NCLASS: 1;$/  NCLASS: 2;/
/^       & phys_free() >= 1$/d
