# file: rtl/rtr_buffer_manager.sv
# run: main:dwrr
# expect: lookup_read_within_depth
s/^        head_vc <= next_valid\[v\] ? next_link\[v\] : write_link;$/        head_vc <= next_valid[v] ? link_t'{slot: next_link[v].slot | PTR_BITS'(BUFFER_DEPTH), route: next_link[v].route, eop: next_link[v].eop} : write_link;/
