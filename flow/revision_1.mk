# Revision 1: the patch applied to release 1.1's routed database
