// Design revision, read in bits 15:8 of INFO: revision 3
//
// Release 1.1's netlist is revision 0; its file is rtl/release_1_1/rtr_revision.sv.
// Revision 1 makes a header that arrives on the twin port and is routed back
// to it unrouted (interface specification, routing and discard); releases 1.2
// and 2.0 are revision 1, with rtl/release_2_0/rtr_revision.sv in place of this
// file. Revision 2 adds the CONTROL register, whose ROUTE_LOCK bit refuses ROUTE
// writes once it is set (interface specification, register map); releases 2.1
// and 3.0 are revision 2, with rtl/release_2_1/rtr_revision.sv. Revision 3 clears
// the transmit sideband and data with the internal reset, and lets an output's
// refill read the weights of the cycle in which it moved to the VC.

package rtr_revision_pkg;

  localparam int unsigned REVISION = 3;

endpackage
