// Design revision, read in bits 15:8 of INFO: revision 0, release 1.1's netlist
//
// Release 1.1 is built from the RTL of rtl/ with this file in place of
// rtl/rtr_revision.sv. At revision 0 a header on the twin port whose route is
// the twin port is routed back to it, as on the other ports.

package rtr_revision_pkg;

  localparam int unsigned REVISION = 0;

endpackage
