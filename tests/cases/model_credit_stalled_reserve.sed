# model: credit
# expect: liveness property "every reserve is issued" violated
s/^  !settled | (exists u: vc_t do blocked\[u\] endexists) | held(v) >= reserve(v);$/  !settled | held(v) >= reserve(v);/
