# model: credit
# expect: pass
s/^  NCLASS: 1;$/  NCLASS: 2;/
