# model: credit
# expect: credit arrived while the sender is in reset
s/^  CREDIT_INIT_DELAY: 3;$/  CREDIT_INIT_DELAY: 0;/
s/^  MAX_SKEW: 3;$/  MAX_SKEW: 6;/
