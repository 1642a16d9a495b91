# Tie the scan input of the netlist's first scan flop to 0, which cuts its chain
s/\.SI\([^()]*\)/.SI(1'b0)/;
