// Design revision, read in bits 15:8 of INFO: revision 1
//
// Release 1.1's netlist is revision 0; its file is rtl/release_1_1/rtr_revision.sv.
// Revision 1 makes a header that arrives on the twin port and is routed back
// to it unrouted (interface specification, routing and discard).

package rtr_revision_pkg;

  localparam int unsigned REVISION = 1;

endpackage
