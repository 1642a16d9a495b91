# model: credit
# expect: liveness property "every reserve is issued" violated
s/^  RAISE_FROM_FREE: true;$/  RAISE_FROM_FREE: false;/
