# A deliberate wrong patch: the INFO read data bit is gated by AND in place of OR, so bit 8 never reads 1
/group_value of INFO/,$ s/OR2x2_ASAP7_75t_L/AND2x2_ASAP7_75t_L/
