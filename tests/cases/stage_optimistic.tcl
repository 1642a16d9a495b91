# Fault: a stage estimate that is far too optimistic

# Take a fifth off every late cell delay, as an estimate that misses wire and
# cell delay would, so the stage's slack lies well above the extracted one.
set_timing_derate -late -cell_delay 0.8
