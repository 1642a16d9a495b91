# file: rtl/rtr_buffer_manager.sv
# run: main:workload
# expect: stack_read_within_depth
s/^      stack_top <= read_slot;$/      stack_top <= read_slot | PTR_BITS'(BUFFER_DEPTH);/
