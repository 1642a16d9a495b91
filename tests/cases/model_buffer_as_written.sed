# model: buffer
# expect: invariant "every slot is free, being written or in exactly one list" failed
s/^  POP_BYPASS: true;$/  POP_BYPASS: false;/
