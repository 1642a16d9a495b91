// Design revision, read in bits 15:8 of INFO: revision 2, the netlist of
// releases 2.1 and 3.0
//
// Releases 2.1 and 3.0 are built from the RTL of rtl/ with this file in place
// of rtl/rtr_revision.sv. Revision 2 adds the CONTROL register, whose
// ROUTE_LOCK bit refuses ROUTE writes once it is set.

package rtr_revision_pkg;

  localparam int unsigned REVISION = 2;

endpackage
