# file: rtl/rtr_ahb_regs.sv
# run: main:ahb
# expect: AHB: read of 0x1e0 returned 0x00000070, expected 0x00000370
s/{8'(rtr_revision_pkg::REVISION), 8'(BUFFER_DEPTH)};$/{8'(0), 8'(BUFFER_DEPTH)};/
