# Declare fewer components than the DEF holds
s/^COMPONENTS [0-9]* ;/COMPONENTS 9 ;/
