// Design revision, read in bits 15:8 of INFO: revision 1, the netlist of
// releases 1.2 and 2.0
//
// Release 2.0 is built from the RTL of rtl/ with this file in place of
// rtl/rtr_revision.sv. At revision 1 a header that arrives on the twin port and
// is routed back to it is unrouted, and there is no CONTROL register.

package rtr_revision_pkg;

  localparam int unsigned REVISION = 1;

endpackage
