# model: buffer
# expect: invariant "every slot is free, being written or in exactly one list" failed
/^            found := appended;$/s/appended/DEPTH/
