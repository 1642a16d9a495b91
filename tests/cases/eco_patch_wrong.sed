# A deliberate wrong patch: AND and OR are swapped in the INFO group, so read data bit 8 takes the wrong value
/group_value of INFO/,$ {
  s/ AND2x2_ASAP7_75t_L$/ OR2x2_SWAPPED/
  s/ OR2x2_ASAP7_75t_L$/ AND2x2_ASAP7_75t_L/
  s/ OR2x2_SWAPPED$/ OR2x2_ASAP7_75t_L/
}
